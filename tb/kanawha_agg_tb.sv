// Kanawha-AGG top-level testbench

module kanawha_agg_tb;
  import agg_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CANDIDATES = 8;
  localparam int CLEAR_CYCLES = 128;

  // Collision-round updates of test=collide that must move a sum (47 of 72 do in sign-off's run)
  localparam int COLLISION_MOVED_FLOOR = 40;

  // Design ports
  logic core_clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic req_valid [PORTS];
  logic [319:0] req_data [PORTS];
  logic req_ready [PORTS];
  logic resp_valid [PORTS];
  logic [655:0] resp_data [PORTS];
  logic resp_ready [PORTS];
  logic ring_in_valid;
  logic [44:0] ring_in_data;
  logic ring_out_valid;
  logic [44:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  kanawha_agg dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_ready     (req_ready[3]),
    .resp0_valid    (resp_valid[0]),
    .resp0_data     (resp_data[0]),
    .resp0_ready    (resp_ready[0]),
    .resp1_valid    (resp_valid[1]),
    .resp1_data     (resp_data[1]),
    .resp1_ready    (resp_ready[1]),
    .resp2_valid    (resp_valid[2]),
    .resp2_data     (resp_data[2]),
    .resp2_ready    (resp_ready[2]),
    .resp3_valid    (resp_valid[3]),
    .resp3_data     (resp_data[3]),
    .resp3_ready    (resp_ready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;
  real config_window_ns;
  longint cycle;
  longint ring_cycle;
  longint unsigned prng_state;
  bit clocks_started;

  // Core reset tracking
  int core_low_edges;
  bit core_judged;
  bit core_closed;
  longint core_hold_until;
  longint wake_deadline;
  bit awaiting_ready [PORTS];
  longint ready_rise_cycle [PORTS];
  bit core_config_pending;
  int core_resets_seen;

  // Ring reset tracking
  int ring_low_edges;
  bit ring_judged;
  bit ring_closed;
  bit ring_in_reset;
  longint ring_send_from;
  longint ring_release_cycle;
  int ring_resets_seen;

  // Request and response stimulus
  issue_item_t issue_q [PORTS][$];
  bit presenting [PORTS];
  int idle_cycles [PORTS];
  int resp_ready_percent [PORTS];
  bit exact_mode [PORTS];
  bit ready_strict;
  bit collision_mode;
  bit junk_data;
  bit offer_pending [PORTS];
  longint accepted_total [PORTS];
  longint updates_accepted [PORTS];
  longint responses_done [PORTS];
  bit log_accepts [PORTS];
  realtime accept_log [PORTS][$];
  bit capture [PORTS];
  logic [655:0] observed [PORTS][$];
  logic [655:0] last_offer [PORTS];
  int last_chunk [PORTS];

  // Ring stimulus
  ring_item_t ring_issue_q[$];
  ring_expect_t ring_expect_q[$];
  longint frames_checked;

  // Reference state of the slots and the core configuration
  slot_model slots [CHUNKS];
  config_set config_candidates [SLICES][$];
  realtime window_end [SLICES];
  expected_response expect_q [PORTS][$];
  pending_operation arbitration_fifo [PORTS][$];
  int rr_pointer [SLICES];
  bit pointer_known [SLICES];
  longint stale_low [SLICES];
  longint stale_high [SLICES];
  longint nan_low [SLICES];
  longint nan_high [SLICES];
  longint opcode_errors [PORTS];
  longint address_errors [PORTS];
  longint pulls_checked;
  longint exact_pulls_checked;
  longint pull_latency_longest;

  // Updates of the random collision rounds, as the reference model applies them
  bit count_collisions;
  longint collision_updates;
  longint collision_accepted;
  longint collision_moved;

  // Pulls of the stream test, in the order they were accepted
  bit stream_on;
  int stream_length;
  int stream_accepted;
  int stream_answered;
  longint stream_accept_cycle[$];
  longint stream_first_accept;
  longint stream_first_answer;
  longint stream_last_answer;

  // Earliest dispatch of each port, for telling which pulls meet no contention
  longint dispatch_free [PORTS];
  longint credit_free [PORTS][$];

  // Reference state of the ring registers
  int ring_bound [SLICES];
  logic [15:0] ring_scale [SLICES][LANES];
  logic [5:0] ring_exponent [SLICES][LANES];
  bit ring_freeze [SLICES];
  config_set frozen_set [SLICES];
  logic [31:0] ring_scratch;
  bit counters_exact;
  bit status_exact;
  realtime status_stable_from;

  // Scripted same-cycle requests
  typedef struct {
    int wait_cycles;
    bit has [PORTS];
    logic [319:0] word [PORTS];
  } script_group_t;

  script_group_t script_q[$];
  int script_wait_left;
  int script_outstanding;
  bit script_active;

  // Ring clock stop and probe reads
  bit ring_clock_stopped;
  bit history_on;
  realtime history_time[$];
  longint history_low [SLICES][$];
  longint history_high [SLICES][$];
  longint age_reads_checked;
  int record_node[$];
  logic [31:0] record_data[$];

  // Optional trace of one chunk
  int trace_chunk;
  int trace_lag;
  logic [31:0] trace_value;
  bit trace_nan;

  // Stop the run on the first failure
  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    $error("%s", message);
    $finish;
  endfunction

  // Draw pseudo-random numbers from the run's own generator
  function automatic int unsigned random32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  function automatic logic [255:0] random_bits256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic logic [319:0] random_bits320();
    logic [319:0] value;
    for (int i = 0; i < 10; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // Generate the two clocks
  // The period is read again every cycle, because the clock range run changes it under reset.
  task automatic run_core_clock();
    int period_ps;
    int high_ps;
    forever begin
      period_ps = int'(period_ns * 1000.0);
      high_ps = period_ps / 2;
      #(high_ps * 1ps);
      core_clk = 1'b1;
      #((period_ps - high_ps) * 1ps);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    int phase_ps;
    phase_ps = 1 + random_below(9000);
    #(phase_ps * 1ps);
    forever begin
      wait (!ring_clock_stopped);
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  // Decode helpers
  function automatic int chunk_of(logic [319:0] word);
    return int'(word[290:280]);
  endfunction

  function automatic logic [31:0] chunk_address(int chunk);
    return 32'(chunk & 11'h7FF);
  endfunction

  // Effective configuration that the ring registers ask for
  function automatic config_set ring_live_set(int s);
    config_set settings;
    settings = new();
    settings.bound = ring_bound[s];
    for (int i = 0; i < LANES; i++) begin
      settings.scale[i] = ring_scale[s][i];
      settings.exponent[i] = ring_exponent[s][i];
    end
    return settings;
  endfunction

  function automatic config_set ring_effective_set(int s);
    if (ring_freeze[s]) return frozen_set[s].copy();
    return ring_live_set(s);
  endfunction

  function automatic void add_candidate(int s, config_set settings);
    for (int i = 0; i < config_candidates[s].size(); i++) begin
      if (config_candidates[s][i].same(settings)) return;
    end
    config_candidates[s].push_back(settings);
  endfunction

  function automatic void set_single_candidate(int s, config_set settings);
    config_candidates[s].delete();
    config_candidates[s].push_back(settings);
  endfunction

  // Return the ring registers to their defaults
  function automatic void ring_registers_default();
    for (int s = 0; s < SLICES; s++) begin
      ring_bound[s] = DEFAULT_BOUND;
      ring_freeze[s] = 0;
      for (int i = 0; i < LANES; i++) begin
        ring_scale[s][i] = BF16_ONE;
        ring_exponent[s][i] = 6'(DEFAULT_EXPONENT);
      end
      frozen_set[s] = ring_live_set(s);
    end
    ring_scratch = '0;
  endfunction

  // Return the core reference state to its reset value
  function automatic void core_model_reset();
    for (int c = 0; c < CHUNKS; c++) begin
      slots[c] = new();
    end
    for (int s = 0; s < SLICES; s++) begin
      stale_low[s] = 0;
      stale_high[s] = 0;
      nan_low[s] = 0;
      nan_high[s] = 0;
      rr_pointer[s] = 0;
      pointer_known[s] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      opcode_errors[p] = 0;
      address_errors[p] = 0;
      expect_q[p].delete();
      arbitration_fifo[p].delete();
      offer_pending[p] = 0;
      dispatch_free[p] = 0;
      credit_free[p].delete();
    end
  endfunction

  // Apply one operation to the reference state
  function automatic void execute_operation(logic [319:0] word, expected_response response);
    logic [7:0] opcode;
    logic [31:0] address;
    logic [7:0] iteration;
    int chunk;
    int s;
    slot_state next_states[$];
    slot_state result;
    int stale;
    int nans;
    int stale_min;
    int stale_max;
    int nan_min;
    int nan_max;
    bit duplicate;
    bit moved;
    bit moved_always;

    opcode = word[319:312];
    address = word[311:280];
    iteration = word[263:256];
    chunk = int'(address[10:0]);
    s = int'(address[1:0]);
    if (chunk == trace_chunk) begin
      $display("TRACE %0.3f ns cycle %0d chunk %0h opcode %0d iteration %0d, %0d states, %0d sets (bound %0d exponent %0d scale0 %h)",
               $realtime, cycle, chunk, opcode, iteration, slots[chunk].candidate.size(),
               config_candidates[s].size(), config_candidates[s][0].bound,
               config_candidates[s][0].exponent[address[10:7]], config_candidates[s][0].scale[0]);
      if (opcode == OP_UPDATE && slots[chunk].candidate.size() > 0) begin
        for (int i = 0; i < LANES; i++) begin
          trace_lag = lag_of(slots[chunk].candidate[0].version[i], iteration);
          trace_nan = scale_element(word[16*i +: 16], config_candidates[s][0].scale[(trace_lag < 0) ? 0 : (trace_lag > 15 ? 15 : trace_lag)],
                                 config_candidates[s][0].exponent[address[10:7]], trace_value);
          $display("TRACE   lane %0d sum %h version %h lag %0d element %h factor %h -> %h nan %0d", i,
                   slots[chunk].candidate[0].sum[i], slots[chunk].candidate[0].version[i], trace_lag, word[16*i +: 16],
                   config_candidates[s][0].scale[(trace_lag < 0) ? 0 : (trace_lag > 15 ? 15 : trace_lag)], trace_value, trace_nan);
        end
      end
    end

    if (opcode == OP_CLEAR) begin
      slots[chunk].candidate.delete();
      slots[chunk].candidate.push_back(apply_clear(iteration));
      slots[chunk].unknown = 0;
    end else if (opcode == OP_PULL) begin
      response.resolved = 1;
      response.any_data = slots[chunk].unknown;
      for (int i = 0; i < slots[chunk].candidate.size(); i++) begin
        response.candidate.push_back(slots[chunk].candidate[i].response(response.tag));
      end
    end else if (opcode == OP_UPDATE) begin
      if (count_collisions) collision_updates++;
      if (slots[chunk].unknown) begin
        stale_high[s] += LANES;
        nan_high[s] += LANES;
        return;
      end
      stale_min = LANES + 1;
      stale_max = -1;
      nan_min = LANES + 1;
      nan_max = -1;
      moved_always = 1;
      for (int i = 0; i < slots[chunk].candidate.size(); i++) begin
        for (int j = 0; j < config_candidates[s].size(); j++) begin
          result = apply_update(slots[chunk].candidate[i], config_candidates[s][j], address,
                                iteration, word[255:0], stale, nans);
          moved = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (result.sum[lane] !== slots[chunk].candidate[i].sum[lane]) moved = 1;
          end
          if (!moved) moved_always = 0;
          if (stale < stale_min) stale_min = stale;
          if (stale > stale_max) stale_max = stale;
          if (nans < nan_min) nan_min = nans;
          if (nans > nan_max) nan_max = nans;
          duplicate = 0;
          for (int k = 0; k < next_states.size(); k++) begin
            if (next_states[k].same(result)) duplicate = 1;
          end
          if (!duplicate) next_states.push_back(result);
        end
      end
      stale_low[s] += stale_min;
      stale_high[s] += stale_max;
      nan_low[s] += nan_min;
      nan_high[s] += nan_max;

      // Count an update as moving a sum only where it does so in every possible state
      if (count_collisions && stale_min < LANES) collision_accepted++;
      if (count_collisions && moved_always) collision_moved++;
      if (next_states.size() > MAX_CANDIDATES) begin
        slots[chunk].unknown = 1;
        slots[chunk].candidate.delete();
      end else begin
        slots[chunk].candidate = next_states;
      end
    end
  endfunction

  // Record one accepted request
  function automatic void on_accept(int p, logic [319:0] word);
    logic [7:0] opcode;
    logic [31:0] address;
    expected_response response;
    pending_operation operation;
    longint dispatch;

    opcode = word[319:312];
    address = word[311:280];
    accepted_total[p]++;
    if (log_accepts[p]) accept_log[p].push_back($realtime);
    if (!(opcode inside {OP_UPDATE, OP_PULL, OP_CLEAR})) begin
      opcode_errors[p]++;
      return;
    end
    if (address[31:11] != '0) begin
      address_errors[p]++;
      return;
    end
    if (opcode == OP_UPDATE) updates_accepted[p]++;

    // Find the earliest dispatch behind the port's earlier requests and, for a pull, a free credit
    dispatch = cycle + 2;
    if (dispatch_free[p] > dispatch) dispatch = dispatch_free[p];
    if (opcode == OP_PULL) begin
      while (credit_free[p].size() > 0 && credit_free[p][0] <= dispatch) void'(credit_free[p].pop_front());
      if (credit_free[p].size() >= PULL_CREDITS) begin
        dispatch = credit_free[p][credit_free[p].size() - PULL_CREDITS];
        while (credit_free[p].size() > 0 && credit_free[p][0] <= dispatch) void'(credit_free[p].pop_front());
      end
      credit_free[p].push_back(dispatch + CREDIT_LOOP);
    end
    dispatch_free[p] = dispatch + 1;

    // Hold only a pull that meets no contention to the exact latency
    response = null;
    if (opcode == OP_PULL) begin
      response = new();
      response.port = p;
      response.chunk = int'(address[10:0]);
      response.accept_cycle = cycle;
      response.exact = exact_mode[p] && (dispatch == cycle + 2);
      response.tag = word[279:264];
      expect_q[p].push_back(response);
    end

    if (collision_mode) begin
      operation = new();
      operation.port = p;
      operation.slice = int'(address[1:0]);
      operation.word = word;
      operation.accept_cycle = cycle;
      operation.response = response;
      arbitration_fifo[p].push_back(operation);
    end else begin
      execute_operation(word, response);
      pointer_known[address[1:0]] = 0;
    end
  endfunction

  // Grant queue heads per slice by the round-robin rule
  function automatic void arbitration_step();
    int contenders;
    int grant;
    int p;
    for (int s = 0; s < SLICES; s++) begin
      contenders = 0;
      grant = -1;
      for (int k = 0; k < PORTS; k++) begin
        p = (rr_pointer[s] + k) % PORTS;
        if (arbitration_fifo[p].size() > 0) begin
          if (arbitration_fifo[p][0].slice == s && arbitration_fifo[p][0].accept_cycle + 2 <= cycle) begin
            contenders++;
            if (grant < 0) grant = p;
          end
        end
      end
      if (grant >= 0) begin
        if (contenders > 1 && !pointer_known[s]) begin
          fail($sformatf("bench: arbitration order of slice %0d is unknown", s));
        end
        execute_operation(arbitration_fifo[grant][0].word, arbitration_fifo[grant][0].response);
        arbitration_fifo[grant].pop_front();
        rr_pointer[s] = (grant + 1) % PORTS;
        pointer_known[s] = 1;
      end
    end
  endfunction

  // Core reset has acted on the logic
  function automatic void on_core_reset_acted();
    core_judged = 1;
    core_resets_seen++;
    core_model_reset();
    for (int p = 0; p < PORTS; p++) begin
      awaiting_ready[p] = 1;
    end
    wake_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    core_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    core_config_pending = 1;
    for (int s = 0; s < SLICES; s++) begin
      if (ring_closed) begin
        config_set defaults;
        defaults = new();
        set_single_candidate(s, defaults);
      end else begin
        set_single_candidate(s, ring_effective_set(s));
      end
    end
    $display("[%0.1f ns] core reset acted", $realtime);
  endfunction

  function automatic void on_core_release();
    core_hold_until = cycle + CLEAR_CYCLES;
    wake_deadline = cycle + 256;
  endfunction

  function automatic void on_ports_ready();
    core_config_pending = 0;
    status_stable_from = $realtime + 30.0 * ring_period_ns;
  endfunction

  // Ring reset has acted on the ring logic
  function automatic void on_ring_reset_acted();
    ring_judged = 1;
    ring_resets_seen++;
    ring_in_reset = 1;
    ring_expect_q.delete();
    ring_registers_default();
    if (core_config_pending) begin
      for (int s = 0; s < SLICES; s++) begin
        config_set defaults;
        defaults = new();
        add_candidate(s, defaults);
      end
    end
    $display("[%0.1f ns] ring reset acted", $realtime);
  endfunction

  function automatic void on_ring_release();
    ring_in_reset = 0;
    ring_release_cycle = ring_cycle;
    ring_send_from = ring_cycle + 3;
    status_stable_from = $realtime + 30.0 * ring_period_ns;
    for (int s = 0; s < SLICES; s++) begin
      add_candidate(s, ring_effective_set(s));
      window_end[s] = $realtime + config_window_ns;
    end
  endfunction

  // Describe a mismatching response
  function automatic string response_difference(logic [655:0] got, logic [655:0] want);
    string text;
    text = "";
    if (got[655:640] !== want[655:640]) text = {text, $sformatf(" tag %h/%h", got[655:640], want[655:640])};
    for (int i = 0; i < LANES; i++) begin
      if (got[32*i +: 32] !== want[32*i +: 32]) begin
        text = {text, $sformatf(" sum%0d %h/%h", i, got[32*i +: 32], want[32*i +: 32])};
      end
      if (got[512 + 8*i +: 8] !== want[512 + 8*i +: 8]) begin
        text = {text, $sformatf(" ver%0d %h/%h", i, got[512 + 8*i +: 8], want[512 + 8*i +: 8])};
      end
    end
    return text;
  endfunction

  // Check one response port at a sampling edge
  function automatic void check_response(int p);
    logic valid;
    logic ready;
    bit matched;
    expected_response head;

    valid = resp_valid[p];
    ready = resp_ready[p];
    if (!core_judged) return;
    if ($isunknown(valid)) fail($sformatf("resp%0d_valid is unknown", p));
    if (core_closed) begin
      if (valid) fail($sformatf("resp%0d_valid high while its reset is asserted", p));
      return;
    end

    head = (expect_q[p].size() > 0) ? expect_q[p][0] : null;
    if (valid) begin
      if (head == null) fail($sformatf("resp%0d_valid high with no pull outstanding", p));
      if (!head.resolved) fail($sformatf("bench: resp%0d answered before its pull was modelled", p));
      if (cycle < head.accept_cycle + PULL_LATENCY + 1) begin
        fail($sformatf("resp%0d arrived %0d cycles after its pull, below the pipeline's %0d",
                       p, cycle - head.accept_cycle - 1, PULL_LATENCY));
      end
      if (head.exact && !head.seen && cycle != head.accept_cycle + PULL_LATENCY + 1) begin
        fail($sformatf("resp%0d latency %0d, expected %0d", p, cycle - head.accept_cycle - 1,
                       PULL_LATENCY));
      end
      if (offer_pending[p] && resp_data[p] !== last_offer[p]) begin
        fail($sformatf("resp%0d_data changed while waiting for ready", p));
      end
      if (head.exact && !head.seen) begin
        exact_pulls_checked++;
        if (cycle - head.accept_cycle - 1 > pull_latency_longest) begin
          pull_latency_longest = cycle - head.accept_cycle - 1;
        end
      end
      head.seen = 1;
      matched = 0;
      if (head.any_data) begin
        matched = (resp_data[p][655:640] === head.tag);
      end else begin
        for (int i = 0; i < head.candidate.size(); i++) begin
          if (resp_data[p] === head.candidate[i]) matched = 1;
        end
      end
      if (!matched) begin
        for (int k = 1; k < expect_q[p].size(); k++) begin
          for (int i = 0; i < expect_q[p][k].candidate.size(); i++) begin
            if (resp_data[p] === expect_q[p][k].candidate[i]) begin
              $display("BENCH note: resp%0d data equals the pull %0d places later (chunk %0h, accepted at cycle %0d)",
                       p, k, expect_q[p][k].chunk, expect_q[p][k].accept_cycle);
            end
          end
        end
        fail($sformatf("resp%0d data of chunk %0h accepted at cycle %0d differs (got/want):%s",
                       p, head.chunk, head.accept_cycle,
                       head.any_data ? " tag" :
                       response_difference(resp_data[p], head.candidate[0])));
      end
      last_offer[p] = resp_data[p];
      if (ready === 1'b1) begin
        expect_q[p].pop_front();
        responses_done[p]++;
        pulls_checked++;
        if (capture[p]) observed[p].push_back(resp_data[p]);
        offer_pending[p] = 0;
      end else begin
        offer_pending[p] = 1;
      end
    end else begin
      if (offer_pending[p]) fail($sformatf("resp%0d_valid fell before its transfer", p));
      if (head != null && head.exact && !head.seen && cycle >= head.accept_cycle + PULL_LATENCY + 1) begin
        fail($sformatf("resp%0d late: no response %0d cycles after the pull", p, PULL_LATENCY));
      end
    end
  endfunction

  // Hold port 0 to one pull a cycle and every pull of the stream to the exact latency
  // This runs ahead of the port checks, so that a miss is reported with the pull that made it.
  function automatic void check_stream();
    longint latency;
    int index;
    if (!stream_on || !core_judged || core_closed) return;

    // Answer the oldest pull
    if (stream_accept_cycle.size() > 0) begin
      index = stream_answered;
      latency = cycle - stream_accept_cycle[0] - 1;
      if (resp_valid[0] === 1'b1) begin
        if (latency != PULL_LATENCY) begin
          fail($sformatf("pull_stream: pull %0d (chunk %03h) accepted on stream edge %0d (cycle %0d) shows resp0_valid %0d cycles after acceptance, expected %0d",
                         index, index, stream_accept_cycle[0] - stream_first_accept, stream_accept_cycle[0],
                         latency, PULL_LATENCY));
        end
        if (resp_ready[0] !== 1'b1) fail("bench: resp0_ready low during the stream");
        if (stream_answered == 0) stream_first_answer = cycle;
        stream_last_answer = cycle;
        stream_answered++;
        exact_pulls_checked++;
        if (latency > pull_latency_longest) pull_latency_longest = latency;
        void'(stream_accept_cycle.pop_front());
        if (stream_answered % 300 == 0) begin
          $display("[%0.1f ns] pull_stream: %0d pulls answered", $realtime, stream_answered);
        end
      end else if (latency > 8 * CREDIT_LOOP) begin
        fail($sformatf("pull_stream: pull %0d (chunk %03h) accepted on stream edge %0d (cycle %0d) has no resp0_valid after %0d cycles",
                       index, index, stream_accept_cycle[0] - stream_first_accept, stream_accept_cycle[0], latency));
      end
    end

    // Take one pull on every edge from the first offer to the last
    if (stream_accepted < stream_length && (stream_accepted > 0 || req_valid[0] === 1'b1)) begin
      if (req_valid[0] !== 1'b1) fail($sformatf("bench: stream pull %0d not offered", stream_accepted));
      if (req_ready[0] !== 1'b1) begin
        fail($sformatf("pull_stream: req0_ready low on stream edge %0d (cycle %0d) with pull %0d offered",
                       (stream_accepted > 0) ? cycle - stream_first_accept : 0, cycle, stream_accepted));
      end
      if (stream_accepted == 0) stream_first_accept = cycle;
      stream_accept_cycle.push_back(cycle);
      stream_accepted++;
    end
  endfunction

  // Check one request port's ready at a sampling edge
  function automatic void check_ready(int p);
    logic ready;
    ready = req_ready[p];
    if (!core_judged) return;
    if ($isunknown(ready)) fail($sformatf("req%0d_ready is unknown", p));
    if (core_closed || cycle <= core_hold_until) begin
      if (ready) fail($sformatf("req%0d_ready high while the core is in reset or clearing", p));
    end else if (awaiting_ready[p]) begin
      if (ready) begin
        awaiting_ready[p] = 0;
        ready_rise_cycle[p] = cycle;
        if (core_config_pending) on_ports_ready();
      end else if (cycle > wake_deadline) begin
        fail($sformatf("req%0d_ready did not rise after the reset", p));
      end
    end else if (ready_strict && !ready) begin
      fail($sformatf("req%0d_ready fell under traffic that never fills the queue", p));
    end
  endfunction

  // Core clock edge: sample, check, then drive
  always @(posedge core_clk) begin
    logic sampled_reset;
    bit accepted;

    cycle = cycle + 1;

    // Allow the landing its time once the ring clock runs again
    if (ring_clock_stopped && wake_deadline != 64'h7FFF_FFFF_FFFF_FFFF) wake_deadline = cycle + 256;

    // Follow the core reset
    sampled_reset = rst_n;
    core_closed = (core_low_edges >= 3);
    if (core_low_edges == 3) on_core_reset_acted();
    if (sampled_reset === 1'b0) begin
      core_low_edges++;
    end else begin
      if (core_low_edges >= 3) on_core_release();
      core_low_edges = 0;
    end

    // Check the outputs and take accepted requests
    check_stream();
    for (int p = 0; p < PORTS; p++) begin
      check_ready(p);
      check_response(p);
      accepted = (req_valid[p] === 1'b1) && (req_ready[p] === 1'b1);
      if (accepted) begin
        on_accept(p, req_data[p]);
        last_chunk[p] = chunk_of(req_data[p]);
        issue_q[p].pop_front();
        presenting[p] = 0;
        if (script_active && script_outstanding > 0) script_outstanding--;
      end
    end

    script_step();

    // Record the reference counters for the snapshot age check
    if (history_on) begin
      history_time.push_back($realtime);
      for (int s = 0; s < SLICES; s++) begin
        history_low[s].push_back(stale_low[s]);
        history_high[s].push_back(stale_high[s]);
      end
    end

    // Present the next requests and drive the response ready
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p]) begin
        if (issue_q[p].size() > 0 && idle_cycles[p] >= issue_q[p][0].gap) begin
          req_valid[p] <= 1'b1;
          req_data[p] <= issue_q[p][0].word;
          presenting[p] = 1;
          idle_cycles[p] = 0;
        end else begin
          req_valid[p] <= 1'b0;
          if (junk_data) req_data[p] <= random_bits320();
          idle_cycles[p]++;
        end
      end
      resp_ready[p] <= (random_below(100) < resp_ready_percent[p]);
    end

    if (collision_mode) arbitration_step();

    // Close configuration windows that have passed
    for (int s = 0; s < SLICES; s++) begin
      if (config_candidates[s].size() > 1 && !ring_in_reset && !ring_closed
          && $realtime >= window_end[s]) begin
        set_single_candidate(s, ring_effective_set(s));
      end
    end
  end

  // Ring clock edge: sample, check, then drive
  always @(posedge ring_clk) begin
    logic sampled_reset;
    ring_item_t item;
    ring_expect_t entry;

    ring_cycle = ring_cycle + 1;

    // Follow the ring reset
    sampled_reset = ring_rst_n;
    ring_closed = (ring_low_edges >= 3);
    if (ring_low_edges == 3) on_ring_reset_acted();
    if (sampled_reset === 1'b0) begin
      ring_low_edges++;
    end else begin
      if (ring_low_edges >= 3) on_ring_release();
      ring_low_edges = 0;
    end

    // Check the ring output
    if (ring_judged) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_closed) begin
        if (ring_out_valid) fail("ring_out_valid high while the ring reset is asserted");
      end else begin
        if (ring_expect_q.size() > 0 && ring_expect_q[0].due == ring_cycle) begin
          entry = ring_expect_q.pop_front();
          if (ring_out_valid !== 1'b1) begin
            fail($sformatf("ring frame %h missing at ring_out", entry.expected));
          end
          if (((ring_out_data ^ entry.expected) & entry.mask) !== 45'd0) begin
            fail($sformatf("ring frame %h, expected %h (mask %h)", ring_out_data, entry.expected, entry.mask));
          end
          if (entry.use_range) begin
            if (longint'(ring_out_data[31:0]) < entry.low || longint'(ring_out_data[31:0]) > entry.high) begin
              fail($sformatf("ring read %h of address %h returned %0d, expected %0d to %0d",
                             ring_out_data[42:40], ring_out_data[39:32], ring_out_data[31:0],
                             entry.low, entry.high));
            end
          end
          if (entry.probe_kind == PROBE_AGE) begin
            check_snapshot_age(entry.probe_slice, ring_out_data[31:0]);
          end else if (entry.probe_kind == PROBE_RECORD) begin
            record_node.push_back(entry.probe_slice);
            record_data.push_back(ring_out_data[31:0]);
          end
          frames_checked++;
        end else if (ring_out_valid) begin
          fail($sformatf("unexpected ring frame %h", ring_out_data));
        end
      end
    end

    // Present the next frame
    if (ring_rst_n === 1'b1 && ring_judged && !ring_in_reset && ring_cycle >= ring_send_from
        && ring_issue_q.size() > 0) begin
      item = ring_issue_q.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= item.frame;
      entry.due = ring_cycle + 1 + RING_LATENCY;
      entry.expected = item.expected;
      entry.mask = item.mask;
      entry.use_range = item.use_range;
      entry.low = item.low;
      entry.high = item.high;
      entry.probe_kind = item.probe_kind;
      entry.probe_slice = item.probe_slice;
      ring_expect_q.push_back(entry);
      if (item.window_slice >= 0) window_end[item.window_slice] = $realtime + config_window_ns;
    end else begin
      ring_in_valid <= 1'b0;
      if (junk_data) ring_in_data <= 45'(random_bits256());
    end
  end

  // Model a frame that reaches its node
  function automatic void ring_model_read(int node, logic [7:0] address, output logic [31:0] value,
                                          output logic [31:0] mask, output bit use_range,
                                          output longint low, output longint high);
    int s;
    bit stable;
    value = '0;
    mask = 32'hFFFF_FFFF;
    use_range = 0;
    low = 0;
    high = 0;
    stable = status_exact && ($realtime >= status_stable_from) && !core_closed && !ring_in_reset
             && !awaiting_ready[0] && !awaiting_ready[1] && !awaiting_ready[2] && !awaiting_ready[3];
    if (node == 0) begin
      if (address == RA_TOP_STATUS) begin
        value = 32'h1F;
        if (!stable) mask = 32'hFFFF_FFE0;
      end else if (address >= RA_OPCODE_ERRORS && address < RA_OPCODE_ERRORS + 4) begin
        mask = 32'h0;
        if (counters_exact) begin
          use_range = 1;
          low = opcode_errors[address - RA_OPCODE_ERRORS];
          high = low;
        end
      end else if (address >= RA_ADDRESS_ERRORS && address < RA_ADDRESS_ERRORS + 4) begin
        mask = 32'h0;
        if (counters_exact) begin
          use_range = 1;
          low = address_errors[address - RA_ADDRESS_ERRORS];
          high = low;
        end
      end else if (address == RA_SCRATCH) begin
        value = ring_scratch;
      end
    end else begin
      s = node - 1;
      if (address == RA_BOUND) begin
        value = 32'(ring_bound[s]);
      end else if (address == RA_STATUS) begin
        value = 32'h1;
        if (!stable) mask = 32'hFFFF_FFFE;
      end else if (address == RA_FREEZE) begin
        value = 32'(ring_freeze[s]);
      end else if (address >= RA_SCALE && address < RA_SCALE + 16) begin
        value = 32'(ring_scale[s][address - RA_SCALE]);
      end else if (address >= RA_EXPONENT && address < RA_EXPONENT + 16) begin
        value = 32'(ring_exponent[s][address - RA_EXPONENT]);
      end else if (address == RA_STALE_COUNT || address == RA_NAN_COUNT) begin
        mask = 32'h0;
        if (counters_exact) begin
          use_range = 1;
          low = (address == RA_STALE_COUNT) ? stale_low[s] : nan_low[s];
          high = (address == RA_STALE_COUNT) ? stale_high[s] : nan_high[s];
        end
      end
    end
  endfunction

  function automatic int ring_model_write(int node, logic [7:0] address, logic [31:0] data);
    int s;
    config_set prior_set;
    config_set latter_set;
    if (node == 0) begin
      if (address == RA_SCRATCH) ring_scratch = data;
      return -1;
    end
    s = node - 1;
    prior_set = ring_effective_set(s);
    if (address == RA_BOUND) begin
      ring_bound[s] = int'(data[3:0]);
    end else if (address == RA_FREEZE) begin
      if (data[0] && !ring_freeze[s]) frozen_set[s] = ring_live_set(s);
      ring_freeze[s] = data[0];
    end else if (address >= RA_SCALE && address < RA_SCALE + 16) begin
      ring_scale[s][address - RA_SCALE] = data[15:0];
    end else if (address >= RA_EXPONENT && address < RA_EXPONENT + 16) begin
      ring_exponent[s][address - RA_EXPONENT] = data[5:0];
    end
    latter_set = ring_effective_set(s);
    if (prior_set.same(latter_set)) return -1;
    add_candidate(s, latter_set);
    window_end[s] = 64'h7FFF_FFFF_FFFF_FFFF;
    return s;
  endfunction

  // Queue one frame with its expected output
  task automatic ring_send(logic [44:0] frame);
    ring_item_t item;
    logic [31:0] value;
    logic [31:0] data_mask;
    int node;
    item.frame = frame;
    item.mask = {45{1'b1}};
    item.window_slice = -1;
    item.use_range = 0;
    item.low = 0;
    item.high = 0;
    item.probe_kind = PROBE_NONE;
    item.probe_slice = 0;
    if (frame[44]) begin
      item.expected = frame;
    end else if (frame[42:40] > 3'd4) begin
      item.expected = frame;
      item.expected[42:40] = frame[42:40] - 3'd5;
    end else begin
      node = int'(frame[42:40]);
      if (frame[43]) begin
        item.window_slice = ring_model_write(node, frame[39:32], frame[31:0]);
        item.expected = {1'b1, 1'b1, 3'd0, frame[39:0]};
      end else begin
        ring_model_read(node, frame[39:32], value, data_mask, item.use_range, item.low, item.high);
        item.expected = {1'b1, 1'b0, 3'd0, frame[39:32], value};
        item.mask = {13'h1FFF, data_mask};
      end
    end
    ring_issue_q.push_back(item);
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data);
    ring_send(make_frame(1, node, address, data));
  endtask

  task automatic ring_read(int node, logic [7:0] address);
    ring_send(make_frame(0, node, address, 32'h0));
  endtask

  task automatic ring_wait_idle();
    while (ring_issue_q.size() > 0 || ring_expect_q.size() > 0) @(posedge ring_clk);
  endtask

  // Wait until every slice applies exactly one known set
  task automatic wait_config_settled();
    bit settled;
    ring_wait_idle();
    do begin
      @(negedge core_clk);
      settled = 1;
      for (int s = 0; s < SLICES; s++) begin
        if (config_candidates[s].size() != 1) settled = 0;
      end
    end while (!settled);
  endtask

  // Program a whole set into one slice, writing only what differs
  task automatic program_set(int s, config_set settings, bit use_freeze);
    if (use_freeze) ring_write(s + 1, RA_FREEZE, 32'h1);
    if (ring_bound[s] != settings.bound) ring_write(s + 1, RA_BOUND, 32'(settings.bound));
    for (int i = 0; i < LANES; i++) begin
      if (ring_scale[s][i] !== settings.scale[i]) ring_write(s + 1, RA_SCALE + 8'(i), 32'(settings.scale[i]));
    end
    for (int i = 0; i < LANES; i++) begin
      if (ring_exponent[s][i] !== settings.exponent[i]) begin
        ring_write(s + 1, RA_EXPONENT + 8'(i), 32'(settings.exponent[i]));
      end
    end
    if (use_freeze) ring_write(s + 1, RA_FREEZE, 32'h0);
  endtask

  // Admit a set ahead of a change, because a request can wait in its queue past the change
  task automatic announce_set(int s, config_set settings);
    add_candidate(s, settings);
    window_end[s] = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic program_set_announced(int s, config_set settings);
    announce_set(s, settings);
    wait_cycles(150);
    program_set(s, settings, 1);
  endtask

  // Read every counter and compare it with the reference
  task automatic check_counters();
    counters_exact = 1;
    for (int s = 0; s < SLICES; s++) ring_read(s + 1, RA_STALE_COUNT);
    for (int s = 0; s < SLICES; s++) ring_read(s + 1, RA_NAN_COUNT);
    for (int p = 0; p < PORTS; p++) ring_read(0, RA_OPCODE_ERRORS + 8'(p));
    for (int p = 0; p < PORTS; p++) ring_read(0, RA_ADDRESS_ERRORS + 8'(p));
    counters_exact = 0;
    ring_wait_idle();
    $display("[%0.1f ns] counters match: stale %0d/%0d/%0d/%0d nan %0d/%0d/%0d/%0d",
             $realtime, stale_low[0], stale_low[1], stale_low[2], stale_low[3],
             nan_low[0], nan_low[1], nan_low[2], nan_low[3]);
  endtask

  // Core-side helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic push(int p, logic [319:0] word, int gap);
    issue_item_t item;
    item.word = word;
    item.gap = gap;
    issue_q[p].push_back(item);
  endtask

  task automatic wait_all_ready();
    while (awaiting_ready[0] || awaiting_ready[1] || awaiting_ready[2] || awaiting_ready[3]
           || !core_judged) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_issued();
    bit busy;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (issue_q[p].size() > 0 || presenting[p]) busy = 1;
      end
    end while (busy);
  endtask

  // Wait until every request has passed the slices
  task automatic drain();
    bit busy;
    for (int p = 0; p < PORTS; p++) resp_ready_percent[p] = 100;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (issue_q[p].size() > 0 || presenting[p] || expect_q[p].size() > 0
            || arbitration_fifo[p].size() > 0) busy = 1;
      end
    end while (busy);
    wait_cycles(4);
  endtask

  // Pull the last chunk of every port, so that all earlier requests are known to be done
  task automatic fence();
    for (int p = 0; p < PORTS; p++) begin
      push(p, make_request(OP_PULL, chunk_address(last_chunk[p]), 16'hFE00 + 16'(p), 8'h0, '0), 0);
    end
    drain();
  endtask

  task automatic settle_counters();
    fence();
    repeat (30) @(posedge ring_clk);
  endtask

  // Reset pulses
  task automatic pulse_core_reset(int edges_low, real offset_ns);
    @(posedge core_clk);
    #(offset_ns);
    rst_n = 1'b0;
    repeat (edges_low) @(posedge core_clk);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int edges_low, real offset_ns);
    @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b0;
    repeat (edges_low) @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b1;
  endtask

  // Apply both resets at their minimum length from time zero and wait for the ports
  task automatic power_up(bit hold_core_for_ring);
    fork
      begin
        repeat (8) @(posedge core_clk);
        if (hold_core_for_ring) wait (ring_rst_n === 1'b1);
        #(0.1);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #(1.0);
        ring_rst_n = 1'b1;
      end
    join
    wait_all_ready();
    $display("[%0.1f ns] ports ready after power-up", $realtime);
  endtask

  // Random element values, mostly moderate, some special
  function automatic logic [15:0] random_element();
    int unsigned pick;
    logic sign;
    logic [6:0] mantissa;
    pick = random_below(100);
    sign = random32() & 1;
    mantissa = 7'(random32());
    if (pick < 70) return {sign, 8'(112 + random_below(24)), mantissa};
    if (pick < 77) return {sign, 8'(136 + random_below(119)), mantissa};
    if (pick < 83) return {sign, 8'(1 + random_below(111)), mantissa};
    if (pick < 87) return {sign, 15'h0};
    if (pick < 90) return {sign, 8'h00, (mantissa == 0) ? 7'h1 : mantissa};
    if (pick < 93) return {sign, 8'hFF, 7'h0};
    if (pick < 95) return {sign, 8'hFF, (mantissa == 0) ? 7'h40 : mantissa};
    return 16'(random32());
  endfunction

  function automatic logic [255:0] random_elements();
    logic [255:0] value;
    for (int i = 0; i < LANES; i++) value[16*i +: 16] = random_element();
    return value;
  endfunction

  function automatic logic [255:0] moderate_elements();
    logic [255:0] value;
    for (int i = 0; i < LANES; i++) begin
      value[16*i +: 16] = {1'(random32()), 8'(118 + random_below(12)), 7'(random32())};
    end
    return value;
  endfunction

  function automatic logic [15:0] random_factor();
    int unsigned pick;
    pick = random_below(100);
    if (pick < 60) return {1'b0, 8'(125 + random_below(5)), 7'(random32())};
    if (pick < 72) return BF16_ONE;
    if (pick < 77) return 16'h0000;
    if (pick < 80) return 16'h0005;
    if (pick < 83) return 16'h7F80;
    if (pick < 86) return 16'h7FC1;
    if (pick < 90) return {1'b1, 8'(125 + random_below(5)), 7'(random32())};
    return {1'b0, 8'(100 + random_below(60)), 7'(random32())};
  endfunction

  function automatic config_set random_set();
    config_set settings;
    settings = new();
    settings.bound = (random_below(4) == 0) ? int'(random_below(16)) : int'(4 + random_below(12));
    for (int i = 0; i < LANES; i++) begin
      settings.scale[i] = random_factor();
      if (random_below(10) == 0) settings.exponent[i] = (random_below(2) == 0) ? 6'd0 : 6'd63;
      else settings.exponent[i] = 6'(4 + random_below(24));
    end
    return settings;
  endfunction

  // Slot version used to aim an update's lag
  function automatic logic [7:0] slot_version(int chunk);
    if (slots[chunk].unknown || slots[chunk].candidate.size() == 0) return 8'(random32());
    return slots[chunk].candidate[0].version[0];
  endfunction

  function automatic logic [7:0] aimed_iteration(int chunk);
    int lag;
    int bound;
    int unsigned pick;
    bound = config_candidates[chunk & 3][0].bound;
    pick = random_below(20);
    case (pick)
      0: lag = -128;
      1: lag = -127;
      2: lag = -int'(random_below(100));
      3: lag = 127;
      4: lag = bound;
      5: lag = bound + 1;
      6: lag = 15;
      7: lag = 16;
      8: lag = int'(random_below(128));
      9: lag = -1;
      10: lag = 1;
      11: lag = 2;
      default: lag = int'(random_below(bound + 1)) - int'(random_below(3));
    endcase
    return slot_version(chunk) - 8'(lag);
  endfunction

  // Ownership of chunks by ports within a random phase
  int owner_of_group [4];
  int hot_chunk [PORTS][6];
  int op_weight_update;
  int op_weight_pull;
  int op_weight_clear;
  int op_weight_bad;

  function automatic int owned_chunk(int p);
    int group;
    for (int g = 0; g < 4; g++) if (owner_of_group[g] == p) group = g;
    return int'({7'(random32()), 2'(group), 2'(random32())});
  endfunction

  function automatic int pick_chunk(int p);
    int unsigned pick;
    pick = random_below(100);
    if (pick < 30) return last_chunk[p];
    if (pick < 75) return hot_chunk[p][random_below(6)];
    return owned_chunk(p);
  endfunction

  function automatic void choose_hot_chunks(int p);
    int base;
    base = owned_chunk(p);
    hot_chunk[p][0] = base;
    hot_chunk[p][1] = base ^ 11'h600;
    hot_chunk[p][2] = base ^ 11'h1F0;
    hot_chunk[p][3] = base ^ 11'h001;
    hot_chunk[p][4] = base ^ 11'h180;
    hot_chunk[p][5] = owned_chunk(p);
    last_chunk[p] = base;
  endfunction

  function automatic logic [319:0] random_request(int p);
    int unsigned pick;
    int chunk;
    logic [31:0] address;
    logic [7:0] opcode;
    pick = random_below(op_weight_update + op_weight_pull + op_weight_clear + op_weight_bad);
    chunk = pick_chunk(p);
    address = chunk_address(chunk);
    if (pick < op_weight_update) begin
      return make_request(OP_UPDATE, address, 16'(random32()), aimed_iteration(chunk), random_elements());
    end
    pick -= op_weight_update;
    if (pick < op_weight_pull) begin
      return make_request(OP_PULL, address, 16'(random32()), 8'(random32()), random_bits256());
    end
    pick -= op_weight_pull;
    if (pick < op_weight_clear) begin
      return make_request(OP_CLEAR, address, 16'(random32()), slot_version(chunk) + 8'(random_below(4)),
                          random_bits256());
    end
    // Requests that the top drops and counts
    if (random_below(2) == 0) begin
      do opcode = 8'(random32()); while (opcode inside {OP_UPDATE, OP_PULL, OP_CLEAR});
      address = (random_below(2) == 0) ? chunk_address(chunk) : random32();
      return make_request(opcode, address, 16'(random32()), 8'(random32()), random_bits256());
    end
    address = chunk_address(chunk) | (32'h800 << random_below(21));
    if (random_below(3) == 0) address = address | (random32() & 32'hFFFF_F800);
    opcode = OP_UPDATE + 8'(random_below(3));
    return make_request(opcode, address, 16'(random32()), 8'(random32()), random_elements());
  endfunction

  // Keep every port fed with random requests for a number of cycles
  task automatic random_traffic(int cycles, int max_gap);
    repeat (cycles) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (issue_q[p].size() == 0) begin
          push(p, random_request(p), (random_below(3) == 0) ? int'(random_below(max_gap + 1)) : 0);
        end
      end
    end
  endtask

  // Pick an ownership map, hot chunks and response backpressure for one phase
  task automatic new_phase(bit backpressure);
    int order [4];
    int swap;
    int other;
    for (int g = 0; g < 4; g++) order[g] = g;
    for (int g = 3; g > 0; g--) begin
      other = int'(random_below(g + 1));
      swap = order[g];
      order[g] = order[other];
      order[other] = swap;
    end
    for (int g = 0; g < 4; g++) owner_of_group[g] = order[g];
    for (int p = 0; p < PORTS; p++) choose_hot_chunks(p);
    for (int p = 0; p < PORTS; p++) begin
      if (!backpressure) begin
        resp_ready_percent[p] = 100;
      end else begin
        case (random_below(5))
          0: resp_ready_percent[p] = 100;
          1: resp_ready_percent[p] = 80;
          2: resp_ready_percent[p] = 45;
          3: resp_ready_percent[p] = 15;
          default: resp_ready_percent[p] = 3;
        endcase
      end
    end
  endtask

  // Same-chunk requests from several ports, from idle, ordered by the round-robin rule
  task automatic collision_rounds(int rounds);
    int chunk;
    int offset [PORTS];
    bit joins [PORTS];
    int members;
    logic [7:0] opcode;
    logic [319:0] word;
    drain();
    collision_mode = 1;

    // Give every slice a lone request so that its pointer is known
    @(negedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      chunk = int'({9'(random32()), 2'(s)});
      push(int'(random_below(PORTS)), make_request(OP_PULL, chunk_address(chunk), 16'h0, 8'h0, '0), 3);
    end
    drain();
    collision_updates = 0;
    collision_accepted = 0;
    collision_moved = 0;
    count_collisions = 1;
    for (int r = 0; r < rounds; r++) begin
      chunk = int'(random32() & 11'h7FF);
      members = 0;
      for (int p = 0; p < PORTS; p++) begin
        joins[p] = (random_below(4) != 0);
        offset[p] = (random_below(2) == 0) ? 0 : int'(random_below(3));
        if (joins[p]) members++;
      end
      if (members < 2) begin
        joins[0] = 1;
        joins[3] = 1;
        offset[0] = 0;
        offset[3] = 0;
      end
      for (int t = 0; t < 3; t++) begin
        @(negedge core_clk);
        for (int p = 0; p < PORTS; p++) begin
          if (joins[p] && offset[p] == t) begin
            case (random_below(5))
              0, 1: opcode = OP_UPDATE;
              2, 3: opcode = OP_PULL;
              default: opcode = OP_CLEAR;
            endcase
            if (opcode == OP_UPDATE) begin
              word = make_request(opcode, chunk_address(chunk), 16'(random32()), aimed_iteration(chunk),
                                  moderate_elements());
            end else begin
              word = make_request(opcode, chunk_address(chunk), 16'(random32()),
                                  slot_version(chunk) + 8'(random_below(3)), moderate_elements());
            end
            push(p, word, 0);
            last_chunk[p] = chunk;
          end
        end
      end
      wait_cycles(8);
    end
    drain();
    count_collisions = 0;
    collision_mode = 0;
    $display("[%0.1f ns] collision rounds: %0d updates, %0d with an element in the window, %0d moving a sum",
             $realtime, collision_updates, collision_accepted, collision_moved);
  endtask

  // Watchdog
  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
  endtask

  // Feed one scripted group of same-cycle requests once the previous group is accepted
  function automatic void script_step();
    script_group_t group;
    if (!script_active || script_outstanding > 0 || script_q.size() == 0) return;
    if (script_wait_left < 0) script_wait_left = script_q[0].wait_cycles;
    if (script_wait_left > 0) begin
      script_wait_left--;
      return;
    end
    group = script_q.pop_front();
    script_wait_left = -1;
    for (int p = 0; p < PORTS; p++) begin
      if (group.has[p]) begin
        issue_item_t item;
        item.word = group.word[p];
        item.gap = 0;
        issue_q[p].push_back(item);
        script_outstanding++;
      end
    end
  endfunction

  // Ring activity beside random traffic
  bit ring_activity_on;

  task automatic ring_activity();
    int unsigned pick;
    int node;
    if ($test$plusargs("quiet_ring")) return;
    while (ring_activity_on) begin
      repeat (1 + random_below(12)) @(negedge ring_clk);
      if (!ring_activity_on || ring_rst_n !== 1'b1 || ring_in_reset) continue;
      if (ring_issue_q.size() > 2) continue;
      pick = random_below(100);
      node = int'(random_below(5));
      if (pick < 30) begin
        ring_read(1 + random_below(4), RA_SCALE + 8'(random_below(16)));
      end else if (pick < 45) begin
        ring_read(1 + random_below(4), (random_below(2) == 0) ? RA_BOUND : RA_EXPONENT + 8'(random_below(16)));
      end else if (pick < 55) begin
        ring_read(node, (node == 0) ? RA_TOP_STATUS : RA_STATUS);
      end else if (pick < 65) begin
        ring_write(0, RA_SCRATCH, random32());
        ring_read(0, RA_SCRATCH);
      end else if (pick < 75) begin
        ring_read(node, (node == 0) ? RA_OPCODE_ERRORS + 8'(random_below(8)) : RA_STALE_COUNT + 8'(random_below(2)));
      end else if (pick < 82) begin
        ring_read(node, 8'h40 + 8'(random_below(192)));
      end else if (pick < 88) begin
        ring_send({1'b1, 44'(random_bits256())});
      end else if (pick < 94) begin
        ring_send({1'b0, 1'(random32()), 3'(5 + random_below(3)), 40'(random_bits256())});
      end else begin
        ring_write(node, (node == 0) ? RA_TOP_STATUS : RA_STATUS, random32());
      end
    end
  endtask

  // Sustained workload: four updates a cycle, one to each slice
  task automatic test_workload();
    int steady_cycles;
    longint start_count;
    longint end_count;
    longint start_cycle;
    longint end_cycle;
    real start_ns;
    real end_ns;
    real rate;
    int s;
    int chunk;

    steady_cycles = 3000;
    power_up(0);
    ready_strict = 1;
    for (int p = 0; p < PORTS; p++) begin
      exact_mode[p] = 1;
      resp_ready_percent[p] = 100;
    end

    // Queue the update stream
    @(negedge core_clk);
    for (int i = 0; i < steady_cycles; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        s = (p + i) % SLICES;
        chunk = int'({9'(random32()), 2'(s)});
        push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'(random32()), 8'(i / 64),
                             moderate_elements()), 0);
      end
    end
    $display("[%0.1f ns] workload: %0d updates a port queued", $realtime, steady_cycles);

    // Measure over a steady window
    wait_cycles(400);
    start_cycle = cycle;
    start_ns = $realtime;
    start_count = updates_accepted[0] + updates_accepted[1] + updates_accepted[2] + updates_accepted[3];
    wait_cycles(steady_cycles - 800);
    end_cycle = cycle;
    end_ns = $realtime;
    end_count = updates_accepted[0] + updates_accepted[1] + updates_accepted[2] + updates_accepted[3];
    rate = real'(end_count - start_count) * real'(LANES) / (real'(end_cycle - start_cycle) * period_ns);
    if (end_count - start_count != 4 * (end_cycle - start_cycle)) begin
      fail($sformatf("workload accepted %0d updates in %0d cycles, expected four a cycle",
                     end_count - start_count, end_cycle - start_cycle));
    end
    $display("FIGURE peak_gelem_per_s %0.3f", rate);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    wait_issued();

    // Pull every slot back, one slice per port in each busy cycle
    for (int i = 0; i < SLOTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        s = (p + i) % SLICES;
        push(p, make_request(OP_PULL, chunk_address(int'({9'(i), 2'(s)})), 16'(i), 8'h0, '0), 0);
      end
    end
    drain();
    $display("[%0.1f ns] workload: all %0d slots pulled back", $realtime, CHUNKS);
    settle_counters();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // One request a cycle a port, half updates and half pulls of the chunk just updated
  task automatic mixed_stream(int pairs, bit aimed);
    int s;
    int chunk;
    @(negedge core_clk);
    for (int k = 0; k < pairs; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        s = (p + k) % SLICES;
        chunk = int'({9'(random32()), 2'(s)});
        push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'(random32()),
                             aimed ? aimed_iteration(chunk) : slot_version(chunk), moderate_elements()), 0);
        push(p, make_request(OP_PULL, chunk_address(chunk), 16'(random32()), 8'h0, random_bits256()), 0);
      end
    end
  endtask

  // Pull bursts on one port and on all four, each against the pull latency
  task automatic pull_bursts(bit all_ports);
    int lengths [14] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 20};
    int s;
    int first;
    for (int b = 0; b < 14; b++) begin
      drain();
      @(negedge core_clk);
      first = b % PORTS;
      for (int p = 0; p < PORTS; p++) begin
        if (!all_ports && p != first) continue;
        for (int i = 0; i < lengths[b]; i++) begin
          s = all_ports ? (p + i) % SLICES : int'(random_below(SLICES));
          push(p, make_request(OP_PULL, chunk_address(int'({9'(random32()), 2'(s)})), 16'(i), 8'h0, '0), 0);
        end
      end
    end
    drain();
  endtask

  // Stall port 0 behind a number of pulls with an update of a fresh slot after them, then
  // pull that slot from port 1. The update needs no credit, so it reaches the slot only when
  // every pull ahead of it found one.
  task automatic credit_probe(int pulls_ahead);
    int chunk;
    logic [15:0] tag;
    logic [655:0] old_response;
    logic [655:0] new_response;
    bit blocked;

    blocked = (pulls_ahead > PULL_CREDITS);
    chunk = int'({9'(random32()), 2'(1)});
    tag = 16'hC000 + 16'(pulls_ahead);

    // Clear the slot from port 1
    push(1, make_request(OP_CLEAR, chunk_address(chunk), 16'h0, 8'd50, '0), 0);
    drain();
    if (slots[chunk].unknown || slots[chunk].candidate.size() != 1) fail("bench: the probe's slot is not known");
    old_response = slots[chunk].candidate[0].response(tag);

    // Hold port 0's responses and queue the pulls and the update
    exact_mode[0] = 0;
    resp_ready_percent[0] = 0;
    @(negedge core_clk);
    for (int i = 0; i < pulls_ahead; i++) begin
      push(0, make_request(OP_PULL, chunk_address(int'({9'(random32()), 2'(i % SLICES)})), 16'(i), 8'h0, '0), 0);
    end
    push(0, make_request(OP_UPDATE, chunk_address(chunk), 16'hC0DE, 8'd50, moderate_elements()), 0);
    wait_issued();
    new_response = slots[chunk].candidate[0].response(tag);
    if (new_response === old_response) fail("bench: the probe's update leaves its slot unchanged");
    wait_cycles(40);

    // Pull the slot from port 1, which expects the update only if it was dispatched
    push(1, make_request(OP_PULL, chunk_address(chunk), tag, 8'h0, '0), 0);
    while (expect_q[1].size() == 0) @(negedge core_clk);
    if (blocked) begin
      expect_q[1][0].candidate.delete();
      expect_q[1][0].candidate.push_back(old_response);
    end
    while (expect_q[1].size() > 0) @(negedge core_clk);
    if (blocked) $display("[%0.1f ns] pulls: update behind %0d stalled pulls still waits", $realtime, pulls_ahead);
    else $display("[%0.1f ns] pulls: update behind %0d stalled pulls has landed", $realtime, pulls_ahead);

    // Release port 0
    drain();
    exact_mode[0] = 1;
  endtask

  task automatic test_pulls();
    longint accepted_before;
    longint accepted_full;
    longint rate_start_cycle;
    longint rate_start_count;
    longint rate_count;
    longint exact_before;
    real rate;
    int s;
    power_up(0);
    ready_strict = 1;
    for (int p = 0; p < PORTS; p++) begin
      exact_mode[p] = 1;
      resp_ready_percent[p] = 100;
    end

    // Even mix at the full rate
    $display("[%0.1f ns] pulls: 1:1 update and pull mix on all ports", $realtime);
    mixed_stream(200, 1);
    drain();

    $display("[%0.1f ns] pulls: bursts on one port", $realtime);
    pull_bursts(0);
    $display("[%0.1f ns] pulls: bursts on all four ports", $realtime);
    pull_bursts(1);

    // Measure one port pulling every cycle
    // Count responses over whole credit loops. Every pull finds a credit, so the credit model
    // holds each of them to the exact latency.
    $display("[%0.1f ns] pulls: port 0 pulls every cycle", $realtime);
    exact_before = exact_pulls_checked;
    @(negedge core_clk);
    for (int i = 0; i < 400; i++) begin
      push(0, make_request(OP_PULL, chunk_address(int'({9'(random32()), 2'(i % SLICES)})), 16'(i), 8'h0, '0), 0);
    end
    wait_cycles(100);
    rate_start_cycle = cycle;
    rate_start_count = responses_done[0];
    wait_cycles(12 * CREDIT_LOOP);
    rate_count = responses_done[0] - rate_start_count;
    rate = real'(rate_count) / real'(cycle - rate_start_cycle);
    $display("[%0.1f ns] pulls: port 0 returned %0d pulls in %0d cycles", $realtime, rate_count,
             cycle - rate_start_cycle);
    $display("FIGURE pull_rate_per_cycle %0.4f", rate);
    if (rate_count != cycle - rate_start_cycle) begin
      fail($sformatf("port 0 returned %0d pulls in %0d cycles, expected one a cycle", rate_count,
                     cycle - rate_start_cycle));
    end
    drain();
    if (exact_pulls_checked - exact_before != 400) begin
      fail($sformatf("bench: %0d of port 0's 400 pulls were held to the exact latency",
                     exact_pulls_checked - exact_before));
    end

    // Dispatch exactly the credits behind a stalled response port
    $display("[%0.1f ns] pulls: port 0 stalled behind %0d and %0d pulls", $realtime, PULL_CREDITS, PULL_CREDITS + 1);
    credit_probe(PULL_CREDITS);
    credit_probe(PULL_CREDITS + 1);

    // Fill port 0 behind a stalled response port
    $display("[%0.1f ns] pulls: port 0 stalled until its queue is full", $realtime);
    ready_strict = 0;
    exact_mode[0] = 0;
    resp_ready_percent[0] = 0;
    accepted_before = accepted_total[0];
    @(negedge core_clk);
    for (int i = 0; i < 120; i++) begin
      push(0, make_request(OP_PULL, chunk_address(int'(random32() & 11'h7FF)), 16'(i), 8'h0, '0), 0);
    end
    wait_cycles(40);

    // Other ports keep their latency while port 0 is blocked
    for (int k = 0; k < 60; k++) begin
      for (int p = 1; p < PORTS; p++) begin
        s = (p + k) % SLICES;
        push(p, make_request(OP_PULL, chunk_address(int'({9'(random32()), 2'(s)})), 16'(k), 8'h0, '0), 0);
      end
    end
    while (req_ready[0] !== 1'b0) @(negedge core_clk);
    wait_cycles(150);
    accepted_full = accepted_total[0] - accepted_before;
    $display("[%0.1f ns] pulls: port 0 took %0d requests before its ready fell", $realtime, accepted_full);
    // The ready may fall with two entries free, and the input, head and prefetch registers hold more
    if (accepted_full < PULL_CREDITS + QUEUE_ENTRIES - 2 || accepted_full > PULL_CREDITS + QUEUE_ENTRIES + 4) begin
      fail($sformatf("port 0 took %0d requests behind a stalled response port, expected %0d credits and a %0d-entry queue",
                     accepted_full, PULL_CREDITS, QUEUE_ENTRIES));
    end
    if (req_ready[0] !== 1'b0) fail("req0_ready rose while its queue was full");
    for (int p = 1; p < PORTS; p++) begin
      while (issue_q[p].size() > 0 || presenting[p] || expect_q[p].size() > 0) @(negedge core_clk);
    end
    exact_mode[0] = 0;
    resp_ready_percent[0] = 100;
    drain();

    // Every credit is back
    exact_mode[0] = 1;
    ready_strict = 1;
    $display("[%0.1f ns] pulls: bursts after the stall", $realtime);
    pull_bursts(1);
    mixed_stream(60, 0);
    drain();
    settle_counters();
    check_counters();
  endtask

  // Port 0 pulls chunks 0, 1, 2 and on, one on every edge, and nothing else is sent
  task automatic test_pull_stream();
    real rate;
    power_up(0);
    ready_strict = 1;
    for (int p = 0; p < PORTS; p++) resp_ready_percent[p] = 100;

    // Leave the latency to the stream check, which names the pull that misses
    exact_mode[0] = 0;

    // Queue the stream
    @(negedge core_clk);
    stream_length = 1200;
    stream_accepted = 0;
    stream_answered = 0;
    stream_accept_cycle.delete();
    stream_on = 1;
    for (int i = 0; i < stream_length; i++) begin
      push(0, make_request(OP_PULL, chunk_address(i), 16'(i), 8'h0, '0), 0);
    end
    $display("[%0.1f ns] pull_stream: %0d pulls queued on port 0", $realtime, stream_length);

    // Wait for the last response
    while (stream_answered < stream_length) @(negedge core_clk);
    stream_on = 0;
    rate = real'(stream_answered) / real'(stream_last_answer - stream_first_answer + 1);
    $display("[%0.1f ns] pull_stream: %0d pulls accepted on consecutive edges and answered in %0d cycles, each %0d cycles after acceptance",
             $realtime, stream_answered, stream_last_answer - stream_first_answer + 1, PULL_LATENCY);
    $display("FIGURE pull_rate_per_cycle %0.4f", rate);
    if (stream_last_answer - stream_first_answer + 1 != stream_answered) begin
      fail($sformatf("pull_stream: %0d pulls answered in %0d cycles, expected one a cycle", stream_answered,
                     stream_last_answer - stream_first_answer + 1));
    end
    drain();
  endtask

  // Read back the register map, then check that every operation sees one whole set
  task automatic check_register_map();
    logic [7:0] unknown_slice [6] = '{8'h03, 8'h0F, 8'h32, 8'h40, 8'h7F, 8'hFF};
    logic [7:0] unknown_top [5] = '{8'h01, 8'h0F, 8'h18, 8'h21, 8'hFF};
    config_set defaults;

    // Defaults after reset
    repeat (35) @(posedge ring_clk);
    for (int node = 1; node <= SLICES; node++) begin
      ring_read(node, RA_BOUND);
      ring_read(node, RA_STATUS);
      ring_read(node, RA_FREEZE);
      for (int i = 0; i < LANES; i++) ring_read(node, RA_SCALE + 8'(i));
      for (int i = 0; i < LANES; i++) ring_read(node, RA_EXPONENT + 8'(i));
      for (int i = 0; i < 6; i++) ring_read(node, unknown_slice[i]);
    end
    ring_read(0, RA_TOP_STATUS);
    ring_read(0, RA_SCRATCH);
    for (int i = 0; i < 5; i++) ring_read(0, unknown_top[i]);
    ring_wait_idle();

    // Writes, truncation and read-only registers
    ring_write(0, RA_SCRATCH, 32'hA5C3_0F96);
    ring_read(0, RA_SCRATCH);
    ring_write(0, RA_SCRATCH, 32'h5A3C_F069);
    ring_read(0, RA_SCRATCH);
    ring_write(0, RA_TOP_STATUS, 32'h0);
    ring_read(0, RA_TOP_STATUS);
    ring_write(0, 8'h21, 32'hFFFF_FFFF);
    ring_read(0, 8'h21);
    ring_write(0, RA_OPCODE_ERRORS, 32'h1234);
    ring_write(0, RA_ADDRESS_ERRORS + 8'd3, 32'h1234);
    for (int node = 1; node <= SLICES; node++) begin
      ring_write(node, RA_BOUND, 32'hFFFF_FFF0 | 32'(node + 5));
      ring_read(node, RA_BOUND);
      ring_write(node, RA_SCALE + 8'(node), 32'hABCD_3F81);
      ring_read(node, RA_SCALE + 8'(node));
      ring_write(node, RA_EXPONENT + 8'(15 - node), 32'hFFFF_FFFF);
      ring_read(node, RA_EXPONENT + 8'(15 - node));
      ring_write(node, RA_FREEZE, 32'hFFFF_FFFE);
      ring_read(node, RA_FREEZE);
      ring_write(node, RA_STATUS, 32'h0);
      ring_read(node, RA_STATUS);
      ring_write(node, RA_STALE_COUNT, 32'h55);
      ring_write(node, RA_NAN_COUNT, 32'h55);
      ring_write(node, 8'h03, 32'hFFFF_FFFF);
      ring_read(node, 8'h03);
    end

    // Frames that pass every node
    for (int i = 0; i < 6; i++) begin
      ring_send({1'b1, 44'(random_bits256())});
      ring_send({1'b0, 1'(random32()), 3'(5 + (i % 3)), 40'(random_bits256())});
    end
    ring_wait_idle();
    defaults = new();
    for (int s = 0; s < SLICES; s++) program_set(s, defaults, 0);
    wait_config_settled();
    settle_counters();
    check_counters();
  endtask

  task automatic test_config();
    power_up(0);
    check_register_map();
    $display("[%0.1f ns] config: register map checked", $realtime);
    config_transitions();
  endtask

  // Updates that expose which set each one used
  task automatic config_transitions();
    localparam int BLOCKS = 160;
    localparam int TRANSITIONS = 4;
    int chunk [PORTS];
    logic [15:0] element [PORTS][BLOCKS * LANES];
    int lags [3] = '{10, 2, 0};
    config_set old_set;
    config_set new_set;
    realtime queued_at [TRANSITIONS];
    logic [7:0] base_version;
    logic [31:0] value_old;
    logic [31:0] value_new;
    logic [31:0] delta;
    logic [31:0] previous [LANES];
    bit used_new;
    bit last_new;
    int flips;
    int update;
    int lag;
    int group;
    longint stale_expected;
    realtime flip_time;
    bit nan_flag;

    // Sets that differ in bound, scale and exponent
    old_set = new();
    new_set = new();
    new_set.bound = 3;
    new_set.scale[0] = 16'h3F40;
    new_set.scale[2] = 16'h4000;
    new_set.scale[10] = 16'h3F00;
    new_set.exponent[5] = 6'd8;

    // Clear one chunk a slice
    base_version = 8'd100;
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      chunk[p] = int'({4'd5, 5'(random32()), 2'(p)});
      push(p, make_request(OP_CLEAR, chunk_address(chunk[p]), 16'h0, base_version, '0), 0);
      last_chunk[p] = chunk[p];
    end
    drain();
    for (int s = 0; s < SLICES; s++) begin
      stale_low[s] = 0;
      stale_high[s] = 0;
    end

    // Queue a stream of blocks: sixteen updates, each with one nonzero lane, then a pull
    for (int p = 0; p < PORTS; p++) begin
      capture[p] = 1;
      log_accepts[p] = 1;
      observed[p].delete();
      accept_log[p].delete();
      for (int b = 0; b < BLOCKS; b++) begin
        for (int i = 0; i < LANES; i++) begin
          logic [255:0] elements;
          update = b * LANES + i;
          element[p][update] = {1'(random32()), 8'd127, 7'(random32())};
          elements = '0;
          elements[16*i +: 16] = element[p][update];
          push(p, make_request(OP_UPDATE, chunk_address(chunk[p]), 16'(update),
                               base_version - 8'(lags[update % 3]), elements), 0);
        end
        push(p, make_request(OP_PULL, chunk_address(chunk[p]), 16'(b), 8'h0, '0), 0);
      end
    end
    $display("[%0.1f ns] config: %0d update blocks a port queued", $realtime, BLOCKS);

    // Swap the sets under freeze while the stream runs
    // The spacing follows the core period, so that every swap lands inside the stream.
    for (int t = 0; t < TRANSITIONS; t++) begin
      #((t == 0 ? 150.0 : 500.0) * period_ns / 0.851);
      queued_at[t] = $realtime;
      for (int s = 0; s < SLICES; s++) ring_write(s + 1, RA_FREEZE, 32'h1);
      for (int s = 0; s < SLICES; s++) program_set(s, (t % 2 == 0) ? new_set : old_set, 0);
      for (int s = 0; s < SLICES; s++) ring_write(s + 1, RA_FREEZE, 32'h0);
      $display("[%0.1f ns] config: transition %0d queued", $realtime, t);
    end
    drain();

    // Classify each update by the set it used
    for (int p = 0; p < PORTS; p++) begin
      if (observed[p].size() != BLOCKS) fail($sformatf("config: port %0d returned %0d of %0d pulls", p,
                                                        observed[p].size(), BLOCKS));
      for (int i = 0; i < LANES; i++) previous[i] = '0;
      last_new = 0;
      flips = 0;
      stale_expected = 0;
      group = (chunk[p] >> 7) & 15;
      for (int b = 0; b < BLOCKS; b++) begin
        for (int i = 0; i < LANES; i++) begin
          update = b * LANES + i;
          lag = lags[update % 3];
          if (observed[p][b][512 + 8*i +: 8] !== base_version) begin
            fail($sformatf("config: port %0d block %0d lane %0d version %h", p, b, i,
                           observed[p][b][512 + 8*i +: 8]));
          end
          delta = observed[p][b][32*i +: 32] - previous[i];
          previous[i] = observed[p][b][32*i +: 32];
          nan_flag = scale_element(element[p][update], old_set.scale[lag], old_set.exponent[group], value_old);
          if (lag > new_set.bound) value_new = '0;
          else nan_flag = scale_element(element[p][update], new_set.scale[lag], new_set.exponent[group], value_new);
          if (delta === value_old) used_new = 0;
          else if (delta === value_new) used_new = 1;
          else fail($sformatf("config: port %0d update %0d (lag %0d) added %h, old set gives %h, new set %h",
                              p, update, lag, delta, value_old, value_new));
          if (used_new && lag > new_set.bound) stale_expected += LANES;
          if (update > 0 && used_new != last_new) begin
            flip_time = accept_log[p][b * (LANES + 1) + i];
            if (flips >= TRANSITIONS) fail($sformatf("config: port %0d switched sets more often than written", p));
            if (flip_time < queued_at[flips] - 10.0
                || flip_time > queued_at[flips] + 28.0 * ring_period_ns + config_window_ns) begin
              fail($sformatf("config: port %0d switch %0d at %0.1f ns is outside its write window",
                             p, flips, flip_time));
            end
            flips++;
          end
          last_new = used_new;
        end
      end
      if (flips != TRANSITIONS) fail($sformatf("config: port %0d saw %0d set changes, expected %0d",
                                               p, flips, TRANSITIONS));
      stale_low[p] = stale_expected;
      stale_high[p] = stale_expected;
      capture[p] = 0;
      log_accepts[p] = 0;
      $display("[%0.1f ns] config: slice %0d used one whole set per update, %0d set changes",
               $realtime, p, flips);
    end
    for (int s = 0; s < SLICES; s++) begin
      nan_low[s] = 0;
      nan_high[s] = 0;
    end
    settle_counters();
    check_counters();
  endtask

  // Per-slice probe chunks in exponent group 0
  int probe_chunk [SLICES];

  function automatic config_set programmed_set();
    config_set settings;
    settings = new();
    settings.bound = 4;
    settings.scale[0] = 16'h4000;
    settings.scale[3] = 16'h3F00;
    settings.exponent[0] = 6'd12;
    return settings;
  endfunction

  task automatic program_all(config_set settings);
    for (int s = 0; s < SLICES; s++) program_set(s, settings, 0);
  endtask

  // Push requests whose results depend on the set in use
  task automatic push_probe(int p, bit first_after_reset);
    int chunk;
    logic [7:0] version;
    chunk = probe_chunk[p];
    if (first_after_reset) begin
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h1, 8'd246, moderate_elements()), 0);
      push(p, make_request(OP_PULL, chunk_address(chunk), 16'h2, 8'd0, '0), 0);
    end
    push(p, make_request(OP_CLEAR, chunk_address(chunk), 16'h3, 8'd50, '0), 0);
    push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h4, 8'd50, moderate_elements()), 0);
    push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h5, 8'd47, moderate_elements()), 0);
    push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h6, 8'd45, moderate_elements()), 0);
    push(p, make_request(OP_PULL, chunk_address(chunk), 16'h7, 8'd0, '0), 0);
    last_chunk[p] = chunk;
  endtask

  // Replace what waits at the ports while they are closed
  task automatic replace_waiting(bit first_after_reset);
    while (!core_closed) @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      issue_q[p].delete();
      presenting[p] = 0;
      push_probe(p, first_after_reset);
    end
  endtask

  // Keep probes going on every port for a while
  task automatic probe_traffic(realtime duration);
    realtime stop_at;
    stop_at = $realtime + duration;
    while ($realtime < stop_at) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (issue_q[p].size() == 0) push_probe(p, 0);
      end
    end
  endtask

  task automatic test_reset_config();
    config_set settings;
    config_set defaults;
    realtime release_at;
    power_up(0);
    for (int s = 0; s < SLICES; s++) probe_chunk[s] = int'({4'h0, 5'(random32()), 2'(s)});
    settings = programmed_set();
    defaults = new();

    // Core reset alone after programming, then the first update's drop decision
    program_all(settings);
    wait_config_settled();
    for (int p = 0; p < PORTS; p++) push_probe(p, 0);
    drain();
    $display("[%0.1f ns] reset_config: core reset alone after programming", $realtime);
    fork
      pulse_core_reset(8, 0.1);
      replace_waiting(1);
    join
    wait_all_ready();
    drain();
    settle_counters();
    check_counters();

    // Ring reset alone after drops, then a counter read
    $display("[%0.1f ns] reset_config: ring reset alone with probes running", $realtime);
    fork
      probe_traffic(300.0);
      begin
        #(40.0);
        pulse_ring_reset(8, 0.1);
      end
    join
    fence();
    wait_config_settled();
    for (int node = 1; node <= SLICES; node++) begin
      ring_read(node, RA_BOUND);
      ring_read(node, RA_SCALE);
      ring_read(node, RA_SCALE + 8'd3);
      ring_read(node, RA_EXPONENT);
    end
    settle_counters();
    check_counters();

    // Both resets together, ring released 200 ns after the core
    $display("[%0.1f ns] reset_config: both resets, ring released 200 ns late", $realtime);
    program_all(settings);
    wait_config_settled();
    fork
      begin
        @(posedge core_clk);
        #(0.1);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        #(0.1);
        rst_n = 1'b1;
        release_at = $realtime;
        #(200.0);
        ring_rst_n = 1'b1;
      end
      replace_waiting(1);
      begin
        wait (core_closed);
        wait_all_ready();
        if (ring_rst_n !== 1'b0) fail("ports waited for the ring reset to end");
      end
    join
    drain();
    wait_config_settled();
    settle_counters();
    check_counters();

    // Ring reset first, then the core, so the defaults must stand
    $display("[%0.1f ns] reset_config: core reset inside a ring reset", $realtime);
    program_all(settings);
    wait_config_settled();
    fork
      begin
        @(posedge ring_clk);
        #(0.1);
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        pulse_core_reset(8, 0.1);
        #(200.0);
        ring_rst_n = 1'b1;
      end
      replace_waiting(1);
      begin
        wait (core_closed);
        wait_all_ready();
        if (ring_rst_n !== 1'b0) fail("ports waited for the ring reset to end");
        for (int s = 0; s < SLICES; s++) begin
          if (config_candidates[s].size() != 1 || !config_candidates[s][0].same(defaults)) begin
            fail("bench: defaults expected after a core reset inside a ring reset");
          end
        end
      end
    join
    drain();
    wait_config_settled();
    settle_counters();
    check_counters();

    core_reset_sweep(settings);

    // Ring reset in each ring cycle of the transfer round
    $display("[%0.1f ns] reset_config: ring reset swept across the transfer round", $realtime);
    for (int k = 0; k < 12; k++) begin
      program_all(settings);
      wait_config_settled();
      fork
        probe_traffic(260.0 + 10.0 * k);
        begin
          repeat (k + 1) @(posedge ring_clk);
          #(0.1 + 0.77 * k);
          pulse_ring_reset(8, 0.1);
        end
      join
      fence();
      wait_config_settled();
    end
    settle_counters();
    check_counters();

    landing_with_ring_stopped();
    settle_counters();
    check_counters();
  endtask

  // Core reset in each phase of the transfer round
  task automatic core_reset_sweep(config_set settings);
    int offset;
    $display("[%0.1f ns] reset_config: core reset swept across the transfer round", $realtime);
    program_all(settings);
    wait_config_settled();
    for (int k = 0; k < 32; k++) begin
      @(posedge ring_clk);
      offset = 3 * k + k % 3;
      repeat (offset) @(posedge core_clk);
      fork
        pulse_core_reset(8, 0.1);
        replace_waiting(1);
      join
      wait_all_ready();
      drain();
    end
    settle_counters();
    check_counters();
  endtask

  // Stop the ring clock across a core reset, so that the first transfer lands after the clear
  // The round that lands the first transfer captures the status before slice_ready rises, so
  // every slice must report not ready for that one round.
  task automatic landing_with_ring_stopped();
    int zeros [SLICES];
    int last [SLICES];
    string reads [SLICES];
    $display("[%0.1f ns] reset_config: core reset while the ring clock stands", $realtime);
    for (int t = 0; t < 8; t++) begin
      ring_wait_idle();
      repeat (13 + t) @(posedge ring_clk);
      #(2.0);
      ring_clock_stopped = 1;
      pulse_core_reset(8, 0.1);
      wait_cycles(300);

      // Read every slice's status from the first ring edges, farthest node first
      // so that all four nodes are sampled on the same edges, every fourth one.
      record_node.delete();
      record_data.delete();
      for (int k = 0; k < 24; k++) ring_probe_read(SLICES - k % SLICES, RA_STATUS, PROBE_RECORD);
      ring_clock_stopped = 0;
      ring_wait_idle();
      wait_all_ready();
      for (int s = 0; s < SLICES; s++) begin
        zeros[s] = 0;
        last[s] = -1;
        reads[s] = "";
      end
      for (int i = 0; i < record_node.size(); i++) begin
        if (record_data[i] == 0) zeros[record_node[i]]++;
        last[record_node[i]] = int'(record_data[i]);
        reads[record_node[i]] = {reads[record_node[i]], $sformatf(" %0d", record_data[i])};
      end
      for (int s = 0; s < SLICES; s++) begin
        if (zeros[s] == 0) fail($sformatf("slice %0d reported ready in the round that landed its first transfer (reads%s)",
                                          s, reads[s]));
        if (last[s] != 1) fail($sformatf("slice %0d status %0d after its ports opened", s, last[s]));
      end
    end
  endtask

  // Traffic on every port, one request a cycle, and a ring frame every ring cycle
  bit edge_traffic_on;
  int edge_step;

  task automatic edge_traffic();
    int s;
    int chunk;
    while (edge_traffic_on) begin
      @(negedge core_clk);
      if (issue_q[0].size() == 0 && issue_q[1].size() == 0 && issue_q[2].size() == 0 && issue_q[3].size() == 0) begin
        for (int p = 0; p < PORTS; p++) begin
          s = (p + edge_step / 2) % SLICES;
          if (edge_step % 2 == 0) begin
            chunk = int'({9'(random32()), 2'(s)});
            last_chunk[p] = chunk;
            push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'(edge_step), slot_version(chunk),
                                 moderate_elements()), 0);
          end else begin
            push(p, make_request(OP_PULL, chunk_address(last_chunk[p]), 16'(edge_step), 8'h0, '0), 0);
          end
        end
        edge_step++;
      end
    end
  endtask

  task automatic edge_frames();
    while (edge_traffic_on) begin
      @(negedge ring_clk);
      if (ring_issue_q.size() == 0) ring_read(1 + random_below(4), RA_SCALE + 8'(random_below(16)));
    end
  endtask

  task automatic test_reset_edge();
    power_up(0);
    ready_strict = 1;
    for (int p = 0; p < PORTS; p++) begin
      exact_mode[p] = 1;
      resp_ready_percent[p] = 100;
    end
    edge_traffic_on = 1;
    edge_step = 0;
    fork
      edge_traffic();
      edge_frames();
      begin
        for (int k = 0; k < 3; k++) begin
          wait_cycles(60 + 7 * k);
          $display("[%0.1f ns] reset_edge: core reset 100 ps after an edge", $realtime);
          pulse_core_reset(8, 0.1);
          wait_all_ready();
          wait_cycles(40);
          repeat (3 + k) @(posedge ring_clk);
          $display("[%0.1f ns] reset_edge: ring reset 100 ps after a ring edge", $realtime);
          pulse_ring_reset(8, 0.1);
          repeat (12) @(posedge ring_clk);
          $display("[%0.1f ns] reset_edge: both resets 100 ps after an edge", $realtime);
          @(posedge core_clk);
          #(0.1);
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
          fork
            begin
              repeat (8) @(posedge core_clk);
              #(0.1);
              rst_n = 1'b1;
            end
            begin
              repeat (8) @(posedge ring_clk);
              #(0.1);
              ring_rst_n = 1'b1;
            end
          join
          wait_all_ready();
          wait_cycles(40);
        end

        // A response held by backpressure when the reset asserts
        $display("[%0.1f ns] reset_edge: core reset while resp3 waits for ready", $realtime);
        exact_mode[3] = 0;
        resp_ready_percent[3] = 0;
        wait_cycles(30);
        pulse_core_reset(8, 0.1);
        resp_ready_percent[3] = 100;
        wait_all_ready();
        wait_cycles(20);
        edge_traffic_on = 0;
      end
    join
    exact_mode[3] = 0;
    drain();
    exact_mode[3] = 1;
    settle_counters();
    check_counters();
  endtask

  task automatic test_reset_traffic();
    int s;
    config_set settings;
    power_up(1);

    // Write every slot
    for (int p = 0; p < PORTS; p++) resp_ready_percent[p] = 100;
    @(negedge core_clk);
    for (int i = 0; i < SLOTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        s = (p + i) % SLICES;
        push(p, make_request(OP_UPDATE, chunk_address(int'({9'(i), 2'(s)})), 16'h0, 8'd50,
                             moderate_elements()), 0);
      end
    end
    wait_issued();
    $display("[%0.1f ns] reset_traffic: every slot written", $realtime);

    // Core reset alone in mid-traffic, then every slot must read back cleared
    new_phase(1);
    fork
      random_traffic(400, 3);
      begin
        wait_cycles(200);
        $display("[%0.1f ns] reset_traffic: core reset alone", $realtime);
        pulse_core_reset(8, 0.3);
      end
    join
    fence();
    for (int p = 0; p < PORTS; p++) exact_mode[p] = 1;
    @(negedge core_clk);
    for (int i = 0; i < SLOTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        s = (p + i) % SLICES;
        push(p, make_request(OP_PULL, chunk_address(int'({9'(i), 2'(s)})), 16'(i), 8'h0, '0), 0);
      end
    end
    drain();
    for (int p = 0; p < PORTS; p++) exact_mode[p] = 0;
    $display("[%0.1f ns] reset_traffic: every slot read back after the reset", $realtime);
    settle_counters();
    check_counters();

    // Ring reset alone in mid-traffic
    settings = random_set();
    program_all(settings);
    wait_config_settled();
    new_phase(0);
    ring_activity_on = 1;
    fork
      ring_activity();
      random_traffic(500, 3);
      begin
        wait_cycles(150);
        ring_activity_on = 0;
        ring_wait_idle();
        for (int slice = 0; slice < SLICES; slice++) begin
          config_set defaults;
          defaults = new();
          announce_set(slice, defaults);
        end
        wait_cycles(150);
        $display("[%0.1f ns] reset_traffic: ring reset alone", $realtime);
        pulse_ring_reset(8, 0.3);
      end
    join
    fence();
    wait_config_settled();
    for (int node = 1; node <= SLICES; node++) begin
      ring_read(node, RA_BOUND);
      ring_read(node, RA_SCALE + 8'(random_below(16)));
      ring_read(node, RA_EXPONENT + 8'(random_below(16)));
    end
    settle_counters();
    check_counters();

    // Both resets together in mid-traffic
    program_all(random_set());
    wait_config_settled();
    new_phase(1);
    fork
      random_traffic(600, 3);
      begin
        wait_cycles(200);
        $display("[%0.1f ns] reset_traffic: both resets together", $realtime);
        @(posedge core_clk);
        #(0.3);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
          begin
            repeat (8) @(posedge core_clk);
            #(0.3);
            rst_n = 1'b1;
          end
          begin
            repeat (8) @(posedge ring_clk);
            #(0.3);
            ring_rst_n = 1'b1;
          end
        join
      end
    join
    fence();
    wait_config_settled();
    new_phase(1);
    random_traffic(300, 2);
    settle_counters();
    check_counters();
  endtask

  // Arithmetic at the edges of every operand and of the sum
  task automatic arithmetic_cases();
    logic [15:0] specials [16] = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h7F80, 16'hFF80, 16'h7FC0,
                                   16'h7F7F, 16'hFF7F, 16'h0080, 16'h8080, 16'h3F80, 16'hBFC0, 16'h4F00,
                                   16'h4EFF, 16'h3F01};
    logic [15:0] factors [16] = '{16'h3F80, 16'h0000, 16'h0001, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F7F,
                                  16'h0080, 16'hBF80, 16'h3F00, 16'h8000, 16'h8001, 16'h4B00, 16'h3380,
                                  16'hFFC1, 16'h3FFF};
    logic [5:0] exponents [16] = '{6'd0, 6'd63, 6'd16, 6'd31, 6'd1, 6'd40, 6'd8, 6'd24, 6'd0, 6'd63, 6'd12,
                                   6'd20, 6'd2, 6'd50, 6'd16, 6'd30};
    logic [7:0] fields [16] = '{8'd1, 8'd2, 8'd4, 8'd8, 8'd16, 8'd32, 8'd64, 8'd128, 8'd254, 8'd253, 8'd251,
                                8'd247, 8'd239, 8'd223, 8'd191, 8'd127};
    logic [7:0] field;
    config_set settings;
    logic [255:0] elements;
    int chunk;
    logic [7:0] version;

    settings = new();
    settings.bound = 15;
    for (int i = 0; i < LANES; i++) begin
      settings.scale[i] = factors[i];
      settings.exponent[i] = exponents[i];
    end
    program_all(settings);
    wait_config_settled();

    // Every factor with every exponent group, each element in every lane
    @(negedge core_clk);
    for (int g = 0; g < 16; g++) begin
      for (int st = 0; st < 16; st++) begin
        for (int p = 0; p < PORTS; p++) begin
          chunk = int'({4'(g), 3'(st >> 1), 2'(st & 1), 2'(p)});
          for (int i = 0; i < LANES; i++) elements[16*i +: 16] = specials[(i + g + st + p) % 16];
          push(p, make_request(OP_CLEAR, chunk_address(chunk), 16'h0, 8'd100, '0), 0);
          push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'(100 - st), elements), 0);
          push(p, make_request(OP_PULL, chunk_address(chunk), 16'(g * 16 + st), 8'h0, '0), 0);
        end
      end
    end
    drain();
    $display("[%0.1f ns] arithmetic: special operands checked", $realtime);

    // Saturation at both ends, then lags at the window's edges
    for (int p = 0; p < PORTS; p++) begin
      chunk = int'({4'd9, 5'(p * 3), 2'(p)});
      push(p, make_request(OP_CLEAR, chunk_address(chunk), 16'h0, 8'd200, '0), 0);
      for (int k = 0; k < 10; k++) begin
        for (int i = 0; i < LANES; i++) elements[16*i +: 16] = (k < 4) ? 16'h7F7F : ((i % 2) ? 16'hFF7F : 16'hCF00);
        push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd200, elements), 0);
        push(p, make_request(OP_PULL, chunk_address(chunk), 16'(k), 8'h0, '0), 0);
      end
      chunk = int'({4'd2, 5'(p * 5 + 1), 2'(p)});
      push(p, make_request(OP_CLEAR, chunk_address(chunk), 16'h0, 8'd100, '0), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd229, moderate_elements()), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd100, moderate_elements()), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd101, moderate_elements()), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd229, moderate_elements()), 0);
      push(p, make_request(OP_PULL, chunk_address(chunk), 16'h1, 8'h0, '0), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd101, moderate_elements()), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd229 - 8'd127, moderate_elements()), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd229 + 8'd127, moderate_elements()), 0);
      push(p, make_request(OP_PULL, chunk_address(chunk), 16'h2, 8'h0, '0), 0);
      push(p, make_request(OP_CLEAR, chunk_address(chunk), 16'h0, 8'd250, '0), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd5, moderate_elements()), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd250, moderate_elements()), 0);
      push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd4, moderate_elements()), 0);
      push(p, make_request(OP_PULL, chunk_address(chunk), 16'h3, 8'h0, '0), 0);
    end
    drain();
    $display("[%0.1f ns] arithmetic: saturation and lag window checked", $realtime);

    // Exponent fields with one bit set or one bit clear, first in the factor, then in the element
    for (int round = 0; round < 2; round++) begin
      settings = new();
      settings.bound = 15;
      for (int st = 0; st < LANES; st++) begin
        field = (round == 0) ? fields[st] : partner_field(fields[st]);
        settings.scale[st] = {1'(random32()), field, 7'(random32())};
      end
      program_all(settings);
      wait_config_settled();
      @(negedge core_clk);
      for (int st = 0; st < LANES; st++) begin
        for (int p = 0; p < PORTS; p++) begin
          chunk = int'({4'h0, 5'(st + 16 * round), 2'(p)});
          field = (round == 0) ? partner_field(fields[st]) : fields[st];
          for (int i = 0; i < LANES; i++) elements[16*i +: 16] = {1'(random32()), field, 7'(random32())};
          push(p, make_request(OP_CLEAR, chunk_address(chunk), 16'h0, 8'd100, '0), 0);
          push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'(100 - st), elements), 0);
          push(p, make_request(OP_PULL, chunk_address(chunk), 16'(st), 8'h0, '0), 0);
        end
      end
      drain();
    end
    $display("[%0.1f ns] arithmetic: exponent fields checked bit by bit", $realtime);
  endtask

  // Exponent field that keeps a product of the given field visible after conversion
  function automatic logic [7:0] partner_field(logic [7:0] field);
    int other;
    other = 250 - int'(field);
    if (other < 1) other = 1;
    if (other > 254) other = 254;
    return 8'(other);
  endfunction

  // A head that loses arbitration while its port's next requests stream in behind it
  // The port's second update must reach the arbiter one cycle after the first, ahead of a
  // pull from the next port that arrives at its head one cycle later.
  task automatic stalled_head_rounds();
    int winner;
    int late;
    int s;
    int chunk;
    expected_response late_pull;
    drain();
    collision_mode = 1;
    for (int q = 0; q < PORTS; q++) begin
      winner = (q + 2) % PORTS;
      late = (q + 1) % PORTS;
      s = int'(random_below(SLICES));
      chunk = int'({9'(random32()), 2'(s)});

      // Point the slice's arbiter at the winner
      @(negedge core_clk);
      push(late, make_request(OP_PULL, chunk_address(chunk), 16'h0, 8'h0, '0), 0);
      drain();

      // Collide the winner and the stalled port, then stream both ports
      // Each update is one iteration ahead of the slot and moves its versions on, so the late
      // pull shows the order even under a set whose factors scale every element to zero.
      @(negedge core_clk);
      push(winner, make_request(OP_CLEAR, chunk_address(chunk), 16'h1, 8'd60, '0), 0);
      push(q, make_request(OP_UPDATE, chunk_address(chunk), 16'h2, 8'd61, moderate_elements()), 0);
      push(q, make_request(OP_UPDATE, chunk_address(chunk), 16'h3, 8'd62, moderate_elements()), 0);
      push(q, make_request(OP_PULL, chunk_address(chunk ^ 1), 16'h4, 8'h0, '0), 0);
      for (int i = 0; i < 3; i++) push(late, make_request(OP_PULL, chunk_address(chunk ^ 2), 16'(5 + i), 8'h0, '0), 0);
      push(late, make_request(OP_PULL, chunk_address(chunk), 16'h8, 8'h0, '0), 0);
      for (int p = 0; p < PORTS; p++) last_chunk[p] = chunk;

      // Keep the late pull's expected response
      late_pull = null;
      while (late_pull == null) begin
        @(negedge core_clk);
        if (expect_q[late].size() > 0 && expect_q[late][$].tag == 16'h8) late_pull = expect_q[late][$];
      end
      drain();

      // Check that the late pull depends on the second update
      if (!late_pull.resolved || late_pull.any_data || late_pull.candidate.size() == 0) begin
        fail($sformatf("bench: the late pull of stalled-head round %0d has no known slot", q));
      end
      for (int i = 0; i < late_pull.candidate.size(); i++) begin
        if (late_pull.candidate[i][512 +: 8] !== 8'd62) begin
          fail($sformatf("bench: the late pull of stalled-head round %0d does not follow the second update", q));
        end
      end
      $display("[%0.1f ns] collide: port %0d stalled behind port %0d, its second update ahead of port %0d's pull",
               $realtime, q, winner, late);
    end
    collision_mode = 0;
  endtask

  // Random set for the collision rounds
  // A factor outside 0.25 to 8 (zero, subnormal, infinite, NaN or far from one) is replaced by
  // one of the same sign between 0.5 and 1, so every accepted update of the rounds moves a sum.
  // No draw is added, and the odd mantissa keeps the new factor apart from 1.0 and from the
  // arithmetic set's factors. program_set() skips a write of the value that the ring holds, so
  // a new factor equal to one of them would change the frame count and shift the random stream
  // of the rest of the test.
  function automatic config_set collision_set();
    config_set settings;
    settings = random_set();
    for (int i = 0; i < LANES; i++) begin
      if (!(settings.scale[i][14:7] inside {[8'd125 : 8'd129]})) begin
        settings.scale[i] = {settings.scale[i][15], 8'd126, settings.scale[i][6:1], 1'b1};
      end
    end
    return settings;
  endfunction

  task automatic test_collide();
    int chunk;
    int lone_port;

    // First cycle after power-up: four ports on one chunk
    collision_mode = 1;
    fork
      power_up(0);
      begin
        wait (core_judged);
        @(negedge core_clk);
        chunk = int'(random32() & 11'h7FF);
        push(0, make_request(OP_UPDATE, chunk_address(chunk), 16'h10, 8'd0, moderate_elements()), 0);
        push(1, make_request(OP_PULL, chunk_address(chunk), 16'h11, 8'd0, '0), 0);
        push(2, make_request(OP_UPDATE, chunk_address(chunk), 16'h12, 8'd0, moderate_elements()), 0);
        push(3, make_request(OP_PULL, chunk_address(chunk), 16'h13, 8'd0, '0), 0);
        for (int p = 0; p < PORTS; p++) last_chunk[p] = chunk;
      end
    join
    drain();
    collision_mode = 0;
    $display("[%0.1f ns] collide: first access after power-up ordered", $realtime);

    program_all(collision_set());
    wait_config_settled();
    collision_rounds(60);
    if (collision_moved < COLLISION_MOVED_FLOOR) begin
      fail($sformatf("bench: %0d collision-round updates moved a sum, fewer than %0d", collision_moved,
                     COLLISION_MOVED_FLOOR));
    end
    $display("[%0.1f ns] collide: random collision rounds done", $realtime);
    stalled_head_rounds();
    $display("[%0.1f ns] collide: stalled heads with requests behind them ordered", $realtime);

    // Leave every pointer away from zero, then reset and collide again
    collision_mode = 1;
    lone_port = 1 + int'(random_below(3));
    @(negedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      push(lone_port, make_request(OP_PULL, chunk_address(int'({9'(random32()), 2'(s)})), 16'h0, 8'h0, '0), 2);
    end
    drain();
    fork
      pulse_core_reset(8, 0.1);
      begin
        while (!core_closed) @(negedge core_clk);
        chunk = int'(random32() & 11'h7FF);
        for (int p = 0; p < PORTS; p++) begin
          issue_q[p].delete();
          presenting[p] = 0;
          if (p % 2 == 0) begin
            push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'(p), 8'd0, moderate_elements()), 0);
          end else begin
            push(p, make_request(OP_PULL, chunk_address(chunk), 16'(p), 8'd0, '0), 0);
          end
          last_chunk[p] = chunk;
        end
      end
    join
    drain();
    collision_mode = 0;
    $display("[%0.1f ns] collide: first access after a core reset ordered from port 0", $realtime);

    arithmetic_cases();

    // A first update at iteration 200 after reset, with and without a clear
    fork
      pulse_core_reset(8, 0.1);
      begin
        while (!core_closed) @(negedge core_clk);
        for (int p = 0; p < PORTS; p++) begin
          issue_q[p].delete();
          presenting[p] = 0;
          chunk = int'({9'(random32()), 2'(p)});
          push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd200, moderate_elements()), 0);
          push(p, make_request(OP_PULL, chunk_address(chunk), 16'h1, 8'h0, '0), 0);
          chunk = chunk ^ 11'h7FC;
          push(p, make_request(OP_CLEAR, chunk_address(chunk), 16'h0, 8'd200, '0), 0);
          push(p, make_request(OP_UPDATE, chunk_address(chunk), 16'h0, 8'd200, moderate_elements()), 0);
          push(p, make_request(OP_PULL, chunk_address(chunk), 16'h2, 8'h0, '0), 0);
          last_chunk[p] = chunk;
        end
      end
    join
    drain();
    settle_counters();
    check_counters();
  endtask

  task automatic test_random();
    config_set settings;
    power_up(0);
    if (seed % 2 == 0) begin
      op_weight_update = 35;
      op_weight_pull = 45;
      op_weight_clear = 10;
      op_weight_bad = 10;
    end
    for (int s = 0; s < SLICES; s++) program_set(s, random_set(), 1);
    wait_config_settled();
    ring_activity_on = 1;
    fork
      ring_activity();
      begin
        for (int phase = 0; phase < 6; phase++) begin
          new_phase(phase != 0 && phase != 3);
          $display("[%0.1f ns] random: phase %0d, ready %0d/%0d/%0d/%0d %%", $realtime, phase,
                   resp_ready_percent[0], resp_ready_percent[1], resp_ready_percent[2], resp_ready_percent[3]);
          if (phase == 3) begin
            fork
              random_traffic(500, 4);
              begin
                wait_cycles(100);
                ring_activity_on = 0;
                program_set_announced(int'(random_below(4)), random_set());
                program_set_announced(int'(random_below(4)), random_set());
              end
            join
            ring_wait_idle();
            ring_activity_on = 1;
            fork
              ring_activity();
            join_none
          end else begin
            random_traffic(500, 4);
          end
          fence();
          if (phase % 2 == 1) collision_rounds(10);
        end
        ring_activity_on = 0;
      end
    join
    ring_wait_idle();
    wait_config_settled();
    settle_counters();
    check_counters();
  endtask

  // Directed cases written by the reference model
  localparam int CASE_LINES = 4096;
  logic [331:0] case_requests [CASE_LINES];
  logic [659:0] case_responses [CASE_LINES];
  logic [47:0] case_frames [1024];
  logic [31:0] case_counts [16];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  string case_dir;

  task automatic run_case(string name, bit first);
    string base;
    int requests;
    int responses;
    int frames;
    int index;
    int want_count [PORTS];
    script_group_t group;
    logic [31:0] value;
    logic [3:0] port;
    bit busy;

    base = {case_dir, "/", name};
    foreach (case_requests[i]) case_requests[i] = '1;
    foreach (case_responses[i]) case_responses[i] = '1;
    foreach (case_frames[i]) case_frames[i] = '1;
    foreach (case_counts[i]) case_counts[i] = 'x;
    if (!file_exists({base, ".cfg.mem"}) || !file_exists({base, ".req.mem"})
        || !file_exists({base, ".rsp.mem"}) || !file_exists({base, ".cnt.mem"})) begin
      fail($sformatf("case %s: a file is missing under %s", name, case_dir));
    end
    $readmemh({base, ".cfg.mem"}, case_frames);
    $readmemh({base, ".req.mem"}, case_requests);
    $readmemh({base, ".rsp.mem"}, case_responses);
    $readmemh({base, ".cnt.mem"}, case_counts);
    frames = 0;
    while (frames < 1024 && case_frames[frames] !== '1) frames++;
    requests = 0;
    while (requests < CASE_LINES && case_requests[requests][331:328] !== 4'hF) requests++;
    responses = 0;
    while (responses < CASE_LINES && case_responses[responses][659:656] !== 4'hF) responses++;
    for (int i = 0; i < 16; i++) begin
      if ($isunknown(case_counts[i])) fail($sformatf("case %s: the count file has fewer than 16 lines", name));
    end

    // Start every case from both resets
    if (!first) begin
      @(posedge core_clk);
      #(0.1);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fork
        begin
          repeat (8) @(posedge core_clk);
          #(0.1);
          rst_n = 1'b1;
        end
        begin
          repeat (8) @(posedge ring_clk);
          #(0.1);
          ring_rst_n = 1'b1;
        end
      join
      wait_all_ready();
    end
    while (ring_in_reset || ring_cycle < ring_send_from) @(posedge ring_clk);
    $display("[%0.1f ns] case %s: %0d frames, %0d requests, %0d responses", $realtime, name, frames,
             requests, responses);

    // Configure through the ring
    for (int i = 0; i < frames; i++) ring_send(case_frames[i][44:0]);
    wait_config_settled();

    // Group same-cycle requests and play them
    collision_mode = 1;
    for (int p = 0; p < PORTS; p++) begin
      capture[p] = 1;
      observed[p].delete();
      resp_ready_percent[p] = 100;
      want_count[p] = 0;
    end
    index = 0;
    while (index < requests) begin
      for (int p = 0; p < PORTS; p++) group.has[p] = 0;
      group.wait_cycles = int'(case_requests[index][327:320]);
      do begin
        port = case_requests[index][331:328];
        if (port > 3) fail($sformatf("case %s: request line %0d names port %0d", name, index, port));
        group.has[port] = 1;
        group.word[port] = case_requests[index][319:0];
        index++;
      end while (index < requests && case_requests[index][327:320] == 8'd0
                 && !group.has[case_requests[index][331:328] & 3]);
      script_q.push_back(group);
    end
    script_wait_left = -1;
    script_outstanding = 0;
    script_active = 1;
    do begin
      @(negedge core_clk);
      busy = (script_q.size() > 0 || script_outstanding > 0);
    end while (busy);
    script_active = 0;
    drain();
    collision_mode = 0;

    // Compare the responses port by port
    for (int i = 0; i < responses; i++) begin
      port = case_responses[i][659:656];
      if (port > 3) fail($sformatf("case %s: response line %0d names port %0d", name, i, port));
      if (want_count[port] >= observed[port].size()) begin
        fail($sformatf("case %s: port %0d returned %0d responses, the case has more", name, port,
                       observed[port].size()));
      end
      if (observed[port][want_count[port]] !== case_responses[i][655:0]) begin
        fail($sformatf("case %s: port %0d response %0d differs (got/want):%s", name, port, want_count[port],
                       response_difference(observed[port][want_count[port]], case_responses[i][655:0])));
      end
      want_count[port]++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (observed[p].size() != want_count[p]) begin
        fail($sformatf("case %s: port %0d returned %0d responses, the case has %0d", name, p,
                       observed[p].size(), want_count[p]));
      end
      capture[p] = 0;
    end

    // Compare the counters read through the ring
    settle_counters();
    for (int i = 0; i < 16; i++) begin
      if (i < 4) ring_read_expect(i + 1, RA_STALE_COUNT, case_counts[i]);
      else if (i < 8) ring_read_expect(i - 3, RA_NAN_COUNT, case_counts[i]);
      else if (i < 12) ring_read_expect(0, RA_OPCODE_ERRORS + 8'(i - 8), case_counts[i]);
      else ring_read_expect(0, RA_ADDRESS_ERRORS + 8'(i - 12), case_counts[i]);
    end
    ring_wait_idle();
    check_counters();
    $display("[%0.1f ns] case %s passed", $realtime, name);
  endtask

  task automatic test_cases();
    string list;
    string name;
    bit first;
    if (!$value$plusargs("case=%s", list)) fail("cases: no +case= list given");
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    power_up(0);
    first = 1;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) run_case(name, first);
        first = 0;
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask

  // Queue a counter read with an exact expected value
  task automatic ring_read_expect(int node, logic [7:0] address, longint value);
    ring_item_t item;
    item.frame = make_frame(0, node, address, 32'h0);
    item.expected = {1'b1, 1'b0, 3'd0, address, 32'(value)};
    item.mask = {45{1'b1}};
    item.window_slice = -1;
    item.use_range = 0;
    item.low = 0;
    item.high = 0;
    item.probe_kind = PROBE_NONE;
    item.probe_slice = 0;
    ring_issue_q.push_back(item);
  endtask

  // Queue a read that is checked or recorded where it leaves the ring
  task automatic ring_probe_read(int node, logic [7:0] address, int kind);
    ring_item_t item;
    item.frame = make_frame(0, node, address, 32'h0);
    item.expected = {1'b1, 1'b0, 3'd0, address, 32'h0};
    item.mask = {13'h1FFF, 32'h0};
    item.window_slice = -1;
    item.use_range = 0;
    item.low = 0;
    item.high = 0;
    item.probe_kind = kind;
    item.probe_slice = node - 1;
    ring_issue_q.push_back(item);
  endtask

  // Reference stale count of one slice at a given time
  function automatic longint history_at(int s, realtime when, bit upper);
    for (int i = history_time.size() - 1; i >= 0; i--) begin
      if (history_time[i] <= when) return upper ? history_high[s][i] : history_low[s][i];
    end
    fail("bench: snapshot age read reaches back before the counter history");
    return 0;
  endfunction

  // A counter copy must come from a capture at least two ring cycles before the round's end
  // The round ends a full ring cycle before the node samples the copy, and the acknowledge
  // crosses two ring flops after the capture, so the snapshot is at least 30 ns older than
  // the read. The check allows 25 ns, and a copy at most two rounds old.
  function automatic void check_snapshot_age(int s, logic [31:0] value);
    realtime sampled;
    longint newest;
    longint oldest;
    sampled = $realtime - real'(5 - s) * ring_period_ns;
    newest = history_at(s, sampled - 25.0, 1);
    oldest = history_at(s, sampled - 200.0, 0);
    if (longint'(value) > newest || longint'(value) < oldest) begin
      fail($sformatf("slice %0d stale count copy %0d read at %0.1f ns, expected %0d to %0d from the snapshot of a completed round",
                     s, value, sampled, oldest, newest));
    end
    age_reads_checked++;
  endfunction

  // Freeze holds only the transfer register, so the rounds go on
  task automatic test_freeze();
    config_set before_freeze;
    power_up(0);
    for (int s = 0; s < SLICES; s++) probe_chunk[s] = int'({4'h0, 5'(random32()), 2'(s)});
    program_all(programmed_set());
    wait_config_settled();
    settle_counters();
    check_counters();

    // Counters and status stay fresh while slice 2 is frozen
    $display("[%0.1f ns] freeze: drops counted while slice 2 is frozen", $realtime);
    ring_write(3, RA_FREEZE, 32'h1);
    ring_wait_idle();
    repeat (20) @(posedge ring_clk);
    for (int p = 0; p < PORTS; p++) push_probe(p, 0);
    settle_counters();
    check_counters();
    for (int node = 0; node <= SLICES; node++) ring_read(node, (node == 0) ? RA_TOP_STATUS : RA_STATUS);
    ring_wait_idle();

    // Writes under freeze read back at once but leave the active set alone
    $display("[%0.1f ns] freeze: writes collected under freeze", $realtime);
    before_freeze = ring_effective_set(2);
    ring_write(3, RA_BOUND, 32'h6);
    ring_write(3, RA_SCALE + 8'd5, 32'h4040);
    ring_write(3, RA_EXPONENT, 32'h9);
    ring_read(3, RA_BOUND);
    ring_read(3, RA_SCALE + 8'd5);
    ring_read(3, RA_EXPONENT);
    ring_wait_idle();
    if (!ring_effective_set(2).same(before_freeze)) fail("bench: writes under freeze changed the expected set");
    probe_traffic(200.0);
    fence();

    // A core reset under freeze lands the set from before the freeze and opens as usual
    $display("[%0.1f ns] freeze: core reset while slice 2 is frozen", $realtime);
    fork
      pulse_core_reset(8, 0.1);
      replace_waiting(1);
    join
    wait_all_ready();
    drain();
    repeat (20) @(posedge ring_clk);
    for (int node = 0; node <= SLICES; node++) ring_read(node, (node == 0) ? RA_TOP_STATUS : RA_STATUS);
    settle_counters();
    check_counters();

    // The set written under freeze lands together once freeze returns to 0
    $display("[%0.1f ns] freeze: slice 2 released", $realtime);
    ring_write(3, RA_FREEZE, 32'h0);
    probe_traffic(400.0);
    fence();
    wait_config_settled();
    for (int p = 0; p < PORTS; p++) push_probe(p, 0);
    drain();
    settle_counters();
    check_counters();

    freeze_after_write();
    settle_counters();
    check_counters();

    snapshot_age();
    settle_counters();
    check_counters();
  endtask

  // A write one ring cycle ahead of freeze stays out of the frozen set
  // The transfer register loads only when a round starts, so the write is held back unless a
  // round starts on the freeze edge. The tries step through the round by one ring cycle each.
  task automatic freeze_after_write();
    localparam int TRIES = 6;
    config_set base_set [SLICES];
    config_set written_set [SLICES];
    int without_write [SLICES];
    int chunk [PORTS];
    logic [255:0] ones;
    logic [31:0] value;
    longint start_ring;
    bit with_write;

    $display("[%0.1f ns] freeze: writes one ring cycle ahead of freeze", $realtime);
    for (int i = 0; i < LANES; i++) ones[16*i +: 16] = BF16_ONE;
    for (int s = 0; s < SLICES; s++) begin
      base_set[s] = ring_effective_set(s);
      written_set[s] = base_set[s].copy();
      written_set[s].bound = 0;
      if (base_set[s].bound < 1 || ring_freeze[s]) fail("bench: freeze_after_write needs a bound above 0 and no freeze");
      if (scale_element(BF16_ONE, base_set[s].scale[1], base_set[s].exponent[0], value) || value == 0) begin
        fail("bench: freeze_after_write needs a nonzero sum at staleness 1");
      end
      without_write[s] = 0;
      chunk[s] = int'({4'h0, 5'(random32()), 2'(s)});
      last_chunk[s] = chunk[s];
    end

    @(posedge ring_clk);
    start_ring = ring_cycle;
    for (int t = 0; t < TRIES; t++) begin
      // Write the bound and freeze on consecutive ring cycles
      for (int s = 0; s < SLICES; s++) announce_set(s, written_set[s]);
      while (ring_cycle < start_ring + 121 * t) @(posedge ring_clk);
      for (int s = 0; s < SLICES; s++) begin
        ring_write(s + 1, RA_BOUND, 32'(written_set[s].bound));
        ring_write(s + 1, RA_FREEZE, 32'h1);
      end
      ring_wait_idle();
      for (int s = 0; s < SLICES; s++) window_end[s] = 64'h7FFF_FFFF_FFFF_FFFF;
      repeat (20) @(posedge ring_clk);

      // Probe with a lag of 1, which only the written bound drops
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        capture[p] = 1;
        observed[p].delete();
        push(p, make_request(OP_CLEAR, chunk_address(chunk[p]), 16'h0, 8'd100, '0), 0);
        push(p, make_request(OP_UPDATE, chunk_address(chunk[p]), 16'h0, 8'd99, ones), 0);
        push(p, make_request(OP_PULL, chunk_address(chunk[p]), 16'(t), 8'h0, '0), 0);
      end
      drain();
      for (int p = 0; p < PORTS; p++) begin
        if (observed[p].size() != 1) fail($sformatf("freeze: port %0d returned %0d probe pulls", p, observed[p].size()));
        with_write = (observed[p][0][511:0] === 512'd0);
        if (with_write) begin
          stale_low[p] += LANES;
        end else begin
          stale_high[p] -= LANES;
          without_write[p]++;
        end
        capture[p] = 0;
      end
      $display("[%0.1f ns] freeze: try %0d, frozen sets without the write %0d/%0d/%0d/%0d", $realtime, t,
               without_write[0], without_write[1], without_write[2], without_write[3]);

      // Restore the bound and lift the freeze
      for (int s = 0; s < SLICES; s++) begin
        ring_write(s + 1, RA_BOUND, 32'(base_set[s].bound));
        ring_write(s + 1, RA_FREEZE, 32'h0);
      end
      wait_config_settled();
    end
    for (int s = 0; s < SLICES; s++) begin
      if (without_write[s] < TRIES / 2) begin
        fail($sformatf("freeze: slice %0d froze a write made after its round started in %0d of %0d tries",
                       s, TRIES - without_write[s], TRIES));
      end
    end
  endtask

  // Counter reads while every slice drops sixteen elements a cycle
  task automatic snapshot_age();
    int chunk [PORTS];
    longint checked_before;

    $display("[%0.1f ns] freeze: counter copies against the age of their snapshot", $realtime);
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      chunk[p] = int'({9'(random32()), 2'(p)});
      push(p, make_request(OP_CLEAR, chunk_address(chunk[p]), 16'h0, 8'd120, '0), 0);
      last_chunk[p] = chunk[p];
    end
    drain();
    history_time.delete();
    for (int s = 0; s < SLICES; s++) begin
      history_low[s].delete();
      history_high[s].delete();
    end
    history_on = 1;
    repeat (25) @(posedge ring_clk);

    // Stream updates with a lag of 20, and read each slice's count on consecutive ring cycles
    checked_before = age_reads_checked;
    @(negedge core_clk);
    for (int i = 0; i < 800; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        push(p, make_request(OP_UPDATE, chunk_address(chunk[p]), 16'(i), 8'd100, moderate_elements()), 0);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 14; k++) ring_probe_read(s + 1, RA_STALE_COUNT, PROBE_AGE);
    end
    ring_wait_idle();
    drain();
    history_on = 0;
    if (age_reads_checked - checked_before != 4 * 14) fail("bench: snapshot age reads went missing");
    $display("[%0.1f ns] freeze: %0d counter copies were at least two ring cycles old", $realtime,
             age_reads_checked - checked_before);
  endtask

  // Core clock at each end of its range against ring_clk
  // The fast end is 14 times ring_clk, rounded up to a whole picosecond so that it stays inside.
  localparam real FAST_EDGE_NS = 0.715;
  localparam real SLOW_EDGE_NS = 2.5;

  // Change the core clock period while rst_n holds the core in reset
  task automatic change_core_period(real new_period_ns);
    $display("[%0.1f ns] clock_range: core_clk period from %0.3f ns to %0.3f ns under rst_n", $realtime,
             period_ns, new_period_ns);
    @(posedge core_clk);
    #(0.1);
    rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    period_ns = new_period_ns;
    repeat (8) @(posedge core_clk);
    #(0.1);
    rst_n = 1'b1;
    wait_all_ready();
  endtask

  // Run the transfer and freeze checks at the fast end from power-up, then at the slow end
  task automatic test_clock_range();
    config_set defaults;
    power_up(0);
    for (int s = 0; s < SLICES; s++) probe_chunk[s] = int'({4'h0, 5'(random32()), 2'(s)});
    for (int step = 0; step < 2; step++) begin
      if (step == 1) change_core_period(SLOW_EDGE_NS);
      $display("[%0.1f ns] clock_range: core_clk at %0.2f times ring_clk", $realtime, ring_period_ns / period_ns);
      defaults = new();
      program_all(defaults);
      wait_config_settled();
      config_transitions();
      core_reset_sweep(programmed_set());
      freeze_after_write();
      settle_counters();
      check_counters();
      snapshot_age();
      settle_counters();
      check_counters();
    end
  endtask

  // Time limit of one test
  function automatic real test_limit_ns(string name);
    case (name)
      "workload": return 12000.0;
      "pulls": return 12000.0;
      "pull_stream": return 4000.0;
      "config": return 20000.0;
      "reset_config": return 40000.0;
      "reset_edge": return 20000.0;
      "reset_traffic": return 30000.0;
      "collide": return 20000.0;
      "random": return 40000.0;
      "cases": return 200000.0;
      "freeze": return 20000.0;
      "clock_range": return 120000.0;
      default: return 1000.0;
    endcase
  endfunction

  // Fail on a response or ring frame still owed
  function automatic void check_outstanding();
    for (int p = 0; p < PORTS; p++) begin
      if (expect_q[p].size() > 0) fail($sformatf("resp%0d still owes %0d responses", p, expect_q[p].size()));
    end
    if (ring_expect_q.size() > 0) fail("ring frames still outstanding");
  endfunction

  // Assert both resets and return the stimulus to its defaults, so that the next test's
  // power-up releases them as it does at time zero
  task automatic restart();
    check_outstanding();
    @(posedge core_clk);
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ready_strict = 0;
    collision_mode = 0;
    stream_on = 0;
    for (int p = 0; p < PORTS; p++) begin
      resp_ready_percent[p] = 100;
      exact_mode[p] = 0;
      log_accepts[p] = 0;
      capture[p] = 0;
    end
  endtask

  // Run the tests of a comma-separated list in order, each from both resets
  // A list lets one bench run hold several tests, because sign-off allows twelve runs.
  task automatic run_test();
    real limit_ns;
    string names[$];
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end

    limit_ns = 0.0;
    foreach (names[k]) limit_ns += test_limit_ns(names[k]);
    if (test_name != "clock_range") limit_ns = limit_ns * period_ns / 0.851;
    fork
      watchdog(limit_ns);
    join_none

    foreach (names[k]) begin
      if (k > 0) begin
        $display("[%0.1f ns] both resets for test %s", $realtime, names[k]);
        restart();
      end
      case (names[k])
        "workload": test_workload();
        "pulls": test_pulls();
        "pull_stream": test_pull_stream();
        "config": test_config();
        "reset_config": test_reset_config();
        "reset_edge": test_reset_edge();
        "reset_traffic": test_reset_traffic();
        "collide": test_collide();
        "random": test_random();
        "cases": test_cases();
        "freeze": test_freeze();
        "clock_range": if (names.size() == 1) test_clock_range(); else fail("clock_range runs alone");
        default: fail($sformatf("unknown test %s", names[k]));
      endcase
    end
  endtask

  // Main sequence
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      resp_ready[p] = 1'b0;
      presenting[p] = 0;
      idle_cycles[p] = 0;
      resp_ready_percent[p] = 100;
      exact_mode[p] = 0;
      offer_pending[p] = 0;
      accepted_total[p] = 0;
      updates_accepted[p] = 0;
      responses_done[p] = 0;
      log_accepts[p] = 0;
      capture[p] = 0;
      last_offer[p] = '0;
      last_chunk[p] = p;
      awaiting_ready[p] = 1;
      ready_rise_cycle[p] = 0;
      issue_q[p].delete();
      observed[p].delete();
      accept_log[p].delete();
    end
    cycle = 0;
    ring_cycle = 0;
    core_low_edges = 0;
    core_judged = 0;
    core_closed = 0;
    core_hold_until = 0;
    wake_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    core_config_pending = 1;
    core_resets_seen = 0;
    ring_low_edges = 0;
    ring_judged = 0;
    ring_closed = 0;
    ring_in_reset = 1;
    ring_send_from = 0;
    ring_release_cycle = 0;
    ring_resets_seen = 0;
    ready_strict = 0;
    collision_mode = 0;
    junk_data = 1;
    frames_checked = 0;
    pulls_checked = 0;
    exact_pulls_checked = 0;
    pull_latency_longest = 0;
    stream_on = 0;
    stream_length = 0;
    stream_accepted = 0;
    stream_answered = 0;
    counters_exact = 0;
    status_exact = 1;
    status_stable_from = 0.0;
    ring_issue_q.delete();
    ring_expect_q.delete();
    script_q.delete();
    script_active = 0;
    script_outstanding = 0;
    script_wait_left = -1;
    ring_activity_on = 0;
    ring_clock_stopped = 0;
    history_on = 0;
    age_reads_checked = 0;
    edge_traffic_on = 0;
    edge_step = 0;
    op_weight_update = 50;
    op_weight_pull = 30;
    op_weight_clear = 8;
    op_weight_bad = 8;
    for (int g = 0; g < 4; g++) owner_of_group[g] = g;
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 0; h < 6; h++) hot_chunk[p][h] = p;
    end
    ring_registers_default();
    core_model_reset();
    for (int s = 0; s < SLICES; s++) begin
      config_set defaults;
      defaults = new();
      set_single_candidate(s, defaults);
      window_end[s] = 0.0;
    end

    // Read the run's settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_chunk=%d", trace_chunk)) trace_chunk = -1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.851;
    if (test_name == "clock_range") period_ns = FAST_EDGE_NS;
    ring_period_ns = 10.0;
    config_window_ns = 22.0 * ring_period_ns;
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    if (prng_state == 0) prng_state = 1;
    $display("BENCH test %s seed %0d core period %0.3f ns ring period %0.1f ns",
             test_name, seed, period_ns, ring_period_ns);

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    run_test();

    // Nothing may stay outstanding at the end
    check_outstanding();
    if (exact_pulls_checked > 0) $display("FIGURE pull_latency_cycles %0d", pull_latency_longest);
    $display("BENCH checked %0d pulls and %0d ring frames in %0d core cycles",
             pulls_checked, frames_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
