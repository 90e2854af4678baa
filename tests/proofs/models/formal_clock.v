// Clock of a proof that toggles at every step of the solver, for k-induction on gated clocks
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
