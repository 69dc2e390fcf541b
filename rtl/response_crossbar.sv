// Response crossbar from the slices to the ports

module response_crossbar (
  input  logic                  clock,
  input  logic                  test_enable,
  input  logic                  logic_reset,
  input  logic [3:0]            pull_valid,
  input  logic [3:0][1:0]       pull_port,
  input  logic [3:0][15:0]      pull_tag,
  input  logic [3:0][511:0]     pull_sums,
  input  logic [3:0][127:0]     pull_versions,
  output logic [3:0]            response_valid,
  output logic [3:0][655:0]     response_word
);

  localparam int WordWidth = 656;

  logic [3:0][WordWidth-1:0] pull_word;
  logic [3:0][WordWidth-1:0] slice_word;
  logic [3:0][3:0]           slice_select;

  // Capture every slice's pull beside its pins. The wire from the western slices takes
  // most of a cycle, so the 4:1 selection and the wire to the ports get the next one.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic                 capture_clock;
    logic [WordWidth-1:0] captured_word;
    logic [3:0]           pull_select;
    logic [3:0]           captured_select;

    // Assemble the slice response
    assign pull_word[slice] = {pull_tag[slice], pull_versions[slice], pull_sums[slice]};

    // Capture the word on a pull
    clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (pull_valid[slice]),
      .test_enable (test_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured_word <= pull_word[slice];
    end

    // Decode and capture the port of the pull
    for (genvar port = 0; port < 4; port++) begin : g_decode
      assign pull_select[port] = pull_valid[slice] & (pull_port[slice] == 2'(port));
    end

    always_ff @(posedge clock) begin
      if (logic_reset) begin
        captured_select <= '0;
      end else begin
        captured_select <= pull_select;
      end
    end

    assign slice_word[slice] = captured_word;
    assign slice_select[slice] = captured_select;
  end

  // Pulls of one port leave the slices in different cycles, so the multiplexer needs no arbiter.
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [3:0]           select;
    logic [WordWidth-1:0] selected;
    logic                 response_clock;
    logic [WordWidth-1:0] response_register;

    // Pick the slice that answers this port
    for (genvar slice = 0; slice < 4; slice++) begin : g_select
      assign select[slice] = slice_select[slice][port];
    end

    always_comb begin
      selected = '0;
      for (int slice = 0; slice < 4; slice++) begin
        selected = selected | ({WordWidth{select[slice]}} & slice_word[slice]);
      end
    end

    // Register the response
    clock_gate u_response_gate (
      .clock       (clock),
      .enable      (|select),
      .test_enable (test_enable),
      .gated_clock (response_clock)
    );

    always_ff @(posedge response_clock) begin
      response_register <= selected;
    end

    assign response_word[port] = response_register;

    always_ff @(posedge clock) begin
      if (logic_reset) begin
        response_valid[port] <= 1'b0;
      end else begin
        response_valid[port] <= |select;
      end
    end
  end

endmodule
