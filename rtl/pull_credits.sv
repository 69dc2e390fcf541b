// Pull credits of one port

module pull_credits (
  input  logic clock,
  input  logic logic_reset,
  input  logic credit_take,
  input  logic credit_return,
  output logic credit_available
);

  // One credit for each edge of the sixteen-edge credit loop, so a port that pulls every
  // cycle never waits for one and leaves no standing backlog.
  localparam logic [4:0] CreditCount = 5'd16;

  logic [4:0] credits;
  logic       credits_many;
  logic       credits_one;

  // Take at dispatch, return after the response leaves
  always_ff @(posedge clock) begin
    if (logic_reset) begin
      credits <= CreditCount;
    end else begin
      credits <= credits + {4'd0, credit_return} - {4'd0, credit_take};
    end
  end

  // Register the flag of a free credit
  // The flag is decoded from the count before the take, which keeps the dispatch loop short.
  assign credits_many = (credits > 5'd1);
  assign credits_one = (credits == 5'd1);

  always_ff @(posedge clock) begin
    if (logic_reset) begin
      credit_available <= 1'b1;
    end else begin
      credit_available <= credits_many | credit_return | (credits_one & ~credit_take);
    end
  end

endmodule
