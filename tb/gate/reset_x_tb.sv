// Four-state reset bench of the top

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.851;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 1.3;
  localparam int  RESET_CYCLES = 8;
  localparam int  OUTPUTS = 9;
  localparam int  RING_OUTPUT = 8;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [3:0]   request_valid = '0;
  logic [319:0] request_data = '0;
  logic [3:0]   response_ready = '1;
  logic         ring_in_valid = 1'b0;
  logic [44:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic [3:0]   request_ready;
  logic [3:0]   response_valid;
  logic         ring_out_valid;
  logic [655:0] response_data [4];
  logic [44:0]  ring_out_data;
  logic [15:0]  scan_out;

  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS] = '{"req0_ready", "req1_ready", "req2_ready", "req3_ready",
                                          "resp0_valid", "resp1_valid", "resp2_valid", "resp3_valid",
                                          "ring_out_valid"};

  bit  apply_reset = 1'b1;
  int  idle_cycles = 2000;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;
  bit  finished = 1'b0;
  int  core_edges = 0;
  int  ring_edges = 0;
  int  core_release_edge = -1;
  int  samples [OUTPUTS];
  int  unknown [OUTPUTS];
  int  first_unknown_edge [OUTPUTS];
  int  known_from_edge [OUTPUTS];
  int  rose_at_edge [OUTPUTS];
  int  unknown_events;

  kanawha_agg u_dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (request_valid[0]),
    .req0_data      (request_data),
    .req0_ready     (request_ready[0]),
    .req1_valid     (request_valid[1]),
    .req1_data      (request_data),
    .req1_ready     (request_ready[1]),
    .req2_valid     (request_valid[2]),
    .req2_data      (request_data),
    .req2_ready     (request_ready[2]),
    .req3_valid     (request_valid[3]),
    .req3_data      (request_data),
    .req3_ready     (request_ready[3]),
    .resp0_valid    (response_valid[0]),
    .resp0_data     (response_data[0]),
    .resp0_ready    (response_ready[0]),
    .resp1_valid    (response_valid[1]),
    .resp1_data     (response_data[1]),
    .resp1_ready    (response_ready[1]),
    .resp2_valid    (response_valid[2]),
    .resp2_data     (response_data[2]),
    .resp2_ready    (response_ready[2]),
    .resp3_valid    (response_valid[3]),
    .resp3_data     (response_data[3]),
    .resp3_ready    (response_ready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign control = {ring_out_valid, response_valid, request_ready};

  // Run both clocks from time 0, the ring clock unrelated to the core clock
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Count edges
  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Record one output in its own clock's sample
  function automatic void sample(int index, int edge_count);
    if (!$isunknown(control[index]) && known_from_edge[index] < 0) begin
      known_from_edge[index] = edge_count;
    end
    if (control[index] === 1'b1 && rose_at_edge[index] < 0) begin
      rose_at_edge[index] = edge_count;
    end
    if ((index == RING_OUTPUT) ? ring_checking : core_checking) begin
      samples[index]++;
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) begin
          first_unknown_edge[index] = edge_count;
        end
        unknown[index]++;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    for (int index = 0; index < RING_OUTPUT; index++) begin
      sample(index, core_edges);
    end
  end

  always @(negedge ring_clk) begin
    sample(RING_OUTPUT, ring_edges);
  end

  // Catch an unknown value between samples too
  always @(control) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (((index == RING_OUTPUT) ? ring_checking : core_checking) && !finished && $isunknown(control[index])) begin
        unknown_events++;
      end
    end
  end

  // Hold the core reset for its minimum length
  task automatic core_reset();
    rst_n = apply_reset ? 1'b0 : 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_checking = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    core_release_edge = core_edges;
  endtask

  // Hold the ring reset for its minimum length
  task automatic ring_reset();
    ring_rst_n = apply_reset ? 1'b0 : 1'b1;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    ring_checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    bit failed;

    if ($test$plusargs("no_reset")) begin
      apply_reset = 1'b0;
    end
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown_edge[index] = -1;
      known_from_edge[index] = -1;
      rose_at_edge[index] = -1;
    end
    unknown_events = 0;
    fork
      core_reset();
      ring_reset();
    join_none
    if (apply_reset) begin
      $display("resets asserted for %0d cycles of their own clocks, then %0d idle core_clk cycles",
               RESET_CYCLES, idle_cycles);
    end else begin
      $display("resets never asserted, then %0d idle core_clk cycles", idle_cycles);
    end

    // Idle after both resets have ended
    wait (core_checking && ring_checking && ring_rst_n === 1'b1);
    repeat (idle_cycles) @(posedge core_clk);
    @(negedge core_clk);
    finished = 1'b1;

    // Report every control output
    failed = unknown_events != 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      bit output_failed;
      output_failed = unknown[index] != 0 || samples[index] == 0;
      failed |= output_failed;
      $display("output %s %s samples %0d unknown %0d first_unknown %0d known_from %0d rose_at %0d last %b %s",
               names[index], index == RING_OUTPUT ? "ring_clk" : "core_clk", samples[index], unknown[index],
               first_unknown_edge[index], known_from_edge[index], rose_at_edge[index], control[index],
               output_failed ? "FAIL" : "PASS");
    end
    $display("core reset released after core_clk edge %0d, unknown values between samples %0d",
             core_release_edge, unknown_events);
    if (failed) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
