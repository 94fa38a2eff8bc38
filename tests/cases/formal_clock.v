// clk_div4 for the front-end proofs, one edge per solver step
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
