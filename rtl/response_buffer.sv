// Response buffer and output register of one port

module response_buffer (
  input  logic         clock,
  input  logic         test_enable,
  input  logic         port_reset,
  input  logic         logic_reset,
  input  logic         in_valid,
  input  logic [655:0] in_word,
  output logic         response_valid,
  output logic [655:0] response_data,
  input  logic         response_ready,
  output logic         credit_return
);

  // Fifteen entries and the output register hold the sixteen pulls that the credits allow.
  localparam int Entries = 15;
  localparam int WordWidth = 656;

  logic [WordWidth-1:0] entry_word [Entries];
  logic [Entries-1:0]   write_select;
  logic [Entries-1:0]   read_select;
  logic [3:0]           entry_count;
  logic [3:0]           count_kept;
  logic [3:0]           count_taken;
  logic                 output_load;
  logic [WordWidth-1:0] read_word;

  // Write each entry through its own clock gate
  for (genvar index = 0; index < Entries; index++) begin : g_entry
    logic                 entry_clock;
    logic [WordWidth-1:0] stored_word;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (in_valid & write_select[index]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_word <= in_word;
    end

    assign entry_word[index] = stored_word;
  end

  // Move the oldest entry to the output register
  assign output_load = (entry_count != 4'd0) & (~response_valid | response_ready);

  always_ff @(posedge clock) begin
    if (logic_reset) begin
      write_select <= Entries'(1);
      read_select  <= Entries'(1);
      entry_count  <= 4'd0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[Entries-2:0], write_select[Entries-1]};
      end
      if (output_load) begin
        read_select <= {read_select[Entries-2:0], read_select[Entries-1]};
      end
      entry_count <= output_load ? count_taken : count_kept;
    end
  end

  // Work out both next counts from registers
  // resp_ready arrives late in the cycle, so it only chooses between them.
  assign count_kept  = entry_count + {3'd0, in_valid};
  assign count_taken = entry_count + {3'd0, in_valid} - 4'd1;

  // Select the oldest entry
  always_comb begin
    read_word = '0;
    for (int index = 0; index < Entries; index++) begin
      read_word = read_word | ({WordWidth{read_select[index]}} & entry_word[index]);
    end
  end

  // Load the output register
  // Its load depends on resp_ready, which arrives 400 ps into the cycle, so the register
  // takes an enable rather than a clock gate, whose enable must settle before the gate's
  // earlier clock.
  always_ff @(posedge clock) begin
    if (output_load) begin
      response_data <= read_word;
    end
  end

  always_ff @(posedge clock) begin
    if (port_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= output_load | (response_valid & ~response_ready);
    end
  end

  // Return a credit for each response sent
  always_ff @(posedge clock) begin
    if (logic_reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= response_valid & response_ready;
    end
  end

endmodule
