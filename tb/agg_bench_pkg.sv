// Aggregation bench types and reference arithmetic

package agg_bench_pkg;

  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int SLOTS = 512;
  localparam int CHUNKS = SLICES * SLOTS;
  localparam int LANES = 16;

  // Pull latency in edges from the accepting edge to the port output register
  localparam int PULL_LATENCY = 15;

  // Pull credits and ingress queue entries of one port
  localparam int PULL_CREDITS = 16;
  localparam int QUEUE_ENTRIES = 64;

  // Edges from a credit's take at dispatch to its next take, with respP_ready high
  localparam int CREDIT_LOOP = 16;

  // Ring latency in ring_clk edges from the sampling edge to the exit register
  localparam int RING_LATENCY = 6;

  localparam logic [7:0] OP_UPDATE = 8'h01;
  localparam logic [7:0] OP_PULL = 8'h02;
  localparam logic [7:0] OP_CLEAR = 8'h03;

  localparam logic [15:0] BF16_ONE = 16'h3F80;
  localparam int DEFAULT_BOUND = 15;
  localparam int DEFAULT_EXPONENT = 16;

  localparam logic signed [31:0] SUM_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] SUM_MIN = -32'sh8000_0000;

  // Ring register addresses
  localparam logic [7:0] RA_BOUND = 8'h00;
  localparam logic [7:0] RA_STATUS = 8'h01;
  localparam logic [7:0] RA_FREEZE = 8'h02;
  localparam logic [7:0] RA_SCALE = 8'h10;
  localparam logic [7:0] RA_EXPONENT = 8'h20;
  localparam logic [7:0] RA_STALE_COUNT = 8'h30;
  localparam logic [7:0] RA_NAN_COUNT = 8'h31;
  localparam logic [7:0] RA_TOP_STATUS = 8'h00;
  localparam logic [7:0] RA_OPCODE_ERRORS = 8'h10;
  localparam logic [7:0] RA_ADDRESS_ERRORS = 8'h14;
  localparam logic [7:0] RA_SCRATCH = 8'h20;

  // Build a request word
  function automatic logic [319:0] make_request(logic [7:0] opcode, logic [31:0] address,
                                                logic [15:0] worker, logic [7:0] iteration,
                                                logic [255:0] elements);
    return {opcode, address, worker, iteration, elements};
  endfunction

  // Build a ring frame
  function automatic logic [44:0] make_frame(bit write, int hop, logic [7:0] address,
                                             logic [31:0] data);
    logic [2:0] hop_bits;
    hop_bits = 3'(hop);
    return {1'b0, write, hop_bits, address, data};
  endfunction

  // One configuration set of a slice
  class config_set;
    int bound;
    logic [15:0] scale[LANES];
    logic [5:0] exponent[LANES];

    function new();
      bound = DEFAULT_BOUND;
      for (int i = 0; i < LANES; i++) begin
        scale[i] = BF16_ONE;
        exponent[i] = 6'(DEFAULT_EXPONENT);
      end
    endfunction

    function config_set copy();
      config_set other;
      other = new();
      other.bound = bound;
      for (int i = 0; i < LANES; i++) begin
        other.scale[i] = scale[i];
        other.exponent[i] = exponent[i];
      end
      return other;
    endfunction

    function bit same(config_set other);
      if (other.bound != bound) return 0;
      for (int i = 0; i < LANES; i++) begin
        if (other.scale[i] !== scale[i]) return 0;
        if (other.exponent[i] !== exponent[i]) return 0;
      end
      return 1;
    endfunction
  endclass

  // One possible content of a chunk slot
  class slot_state;
    logic [31:0] sum[LANES];
    logic [7:0] version[LANES];

    function new();
      for (int i = 0; i < LANES; i++) begin
        sum[i] = '0;
        version[i] = '0;
      end
    endfunction

    function slot_state copy();
      slot_state other;
      other = new();
      for (int i = 0; i < LANES; i++) begin
        other.sum[i] = sum[i];
        other.version[i] = version[i];
      end
      return other;
    endfunction

    function bit same(slot_state other);
      for (int i = 0; i < LANES; i++) begin
        if (other.sum[i] !== sum[i]) return 0;
        if (other.version[i] !== version[i]) return 0;
      end
      return 1;
    endfunction

    function logic [655:0] response(logic [15:0] tag);
      logic [655:0] word;
      word = '0;
      for (int i = 0; i < LANES; i++) begin
        word[32*i +: 32] = sum[i];
        word[512 + 8*i +: 8] = version[i];
      end
      word[655:640] = tag;
      return word;
    endfunction
  endclass

  // Saturate a wide sum to 32 bits
  function automatic logic [31:0] saturate32(longint value);
    if (value > longint'(SUM_MAX)) return SUM_MAX;
    if (value < longint'(SUM_MIN)) return SUM_MIN;
    return 32'(value);
  endfunction

  // Multiply an element by its factor and convert it with the tensor exponent
  function automatic bit scale_element(logic [15:0] element, logic [15:0] factor,
                                       logic [5:0] exponent, output logic [31:0] value);
    bit sign;
    bit a_zero, b_zero, a_inf, b_inf, a_nan, b_nan;
    longint unsigned product;
    longint unsigned magnitude;
    int shift;

    sign = element[15] ^ factor[15];
    a_zero = (element[14:7] == 8'd0);
    b_zero = (factor[14:7] == 8'd0);
    a_inf = (element[14:7] == 8'hFF) && (element[6:0] == 7'd0);
    b_inf = (factor[14:7] == 8'hFF) && (factor[6:0] == 7'd0);
    a_nan = (element[14:7] == 8'hFF) && (element[6:0] != 7'd0);
    b_nan = (factor[14:7] == 8'hFF) && (factor[6:0] != 7'd0);
    value = '0;

    // Classify the product
    if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) begin
      return 1;
    end
    if (a_inf || b_inf) begin
      value = sign ? SUM_MIN : SUM_MAX;
      return 0;
    end
    if (a_zero || b_zero) begin
      return 0;
    end

    // Round the exact product to nearest, ties away from zero
    product = longint'({1'b1, element[6:0]}) * longint'({1'b1, factor[6:0]});
    shift = int'(element[14:7]) + int'(factor[14:7]) - 268 + int'(exponent);
    if (shift > 20) begin
      magnitude = 64'h1_0000_0000;
    end else if (shift >= 0) begin
      magnitude = product << shift;
    end else if (shift < -40) begin
      magnitude = 0;
    end else begin
      magnitude = (product + (64'd1 << (-shift - 1))) >> (-shift);
    end

    // Saturate by sign
    if (sign) begin
      if (magnitude >= 64'h8000_0000) value = SUM_MIN;
      else value = 32'(-longint'(magnitude));
    end else begin
      if (magnitude >= 64'h7FFF_FFFF) value = SUM_MAX;
      else value = 32'(magnitude);
    end
    return 0;
  endfunction

  // Signed lag of a version against an iteration
  function automatic int lag_of(logic [7:0] version, logic [7:0] iteration);
    logic [7:0] difference;
    difference = version - iteration;
    return int'($signed(difference));
  endfunction

  // Apply an update to one slot state under one configuration
  function automatic slot_state apply_update(slot_state prior, config_set settings,
                                             logic [31:0] address, logic [7:0] iteration,
                                             logic [255:0] elements, output int stale,
                                             output int nans);
    slot_state latter;
    int lag;
    int staleness;
    logic [31:0] converted;
    logic [3:0] group;

    latter = prior.copy();
    stale = 0;
    nans = 0;
    group = address[10:7];
    for (int i = 0; i < LANES; i++) begin
      lag = lag_of(prior.version[i], iteration);
      if (lag > settings.bound) begin
        stale++;
      end else begin
        staleness = (lag < 0) ? 0 : lag;
        if (lag < 0) latter.version[i] = iteration;
        if (scale_element(elements[16*i +: 16], settings.scale[staleness],
                          settings.exponent[group], converted)) begin
          nans++;
        end else begin
          latter.sum[i] = saturate32(longint'($signed(prior.sum[i])) +
                                    longint'($signed(converted)));
        end
      end
    end
    return latter;
  endfunction

  // Apply a clear
  function automatic slot_state apply_clear(logic [7:0] iteration);
    slot_state latter;
    latter = new();
    for (int i = 0; i < LANES; i++) latter.version[i] = iteration;
    return latter;
  endfunction

  // Possible contents of one slot
  class slot_model;
    slot_state candidate[$];
    bit unknown;

    function new();
      slot_state initial_state;
      initial_state = new();
      candidate.push_back(initial_state);
      unknown = 0;
    endfunction
  endclass

  // One pull awaiting its response
  class expected_response;
    int port;
    int chunk;
    longint accept_cycle;
    bit exact;
    bit resolved;
    bit any_data;
    bit seen;
    logic [15:0] tag;
    logic [655:0] candidate[$];

    function new();
      port = 0;
      chunk = 0;
      accept_cycle = 0;
      exact = 0;
      resolved = 0;
      any_data = 0;
      seen = 0;
      tag = '0;
    endfunction
  endclass

  // One accepted request waiting for its grant in the arbitration model
  class pending_operation;
    int port;
    int slice;
    logic [319:0] word;
    longint accept_cycle;
    expected_response response;

    function new();
      port = 0;
      slice = 0;
      word = '0;
      accept_cycle = 0;
      response = null;
    endfunction
  endclass

  typedef struct {
    logic [319:0] word;
    int gap;
  } issue_item_t;

  typedef struct {
    logic [44:0] frame;
    logic [44:0] expected;
    logic [44:0] mask;
    int window_slice;
    bit use_range;
    longint low;
    longint high;
    int probe_kind;
    int probe_slice;
  } ring_item_t;

  typedef struct {
    longint due;
    logic [44:0] expected;
    logic [44:0] mask;
    bit use_range;
    longint low;
    longint high;
    int probe_kind;
    int probe_slice;
  } ring_expect_t;

  // Ring reads checked or recorded when they leave the ring
  localparam int PROBE_NONE = 0;
  localparam int PROBE_AGE = 1;
  localparam int PROBE_RECORD = 2;

endpackage
