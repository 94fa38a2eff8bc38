// Techmap for the queue banks' local enable registers (flow/local_registers.tcl):
// each bit of an asynchronous-reset register (clock rising, reset low, reset
// value 0) becomes one kit flop, so that synthesis keeps it apart from the
// merge's register of the same enable.
(* techmap_celltype = "$adff" *)
module _epk_local_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK, ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  generate
    if (CLK_POLARITY == 1'b1 && ARST_POLARITY == 1'b0 && ARST_VALUE == 0) begin
      genvar i;
      for (i = 0; i < WIDTH; i = i + 1) begin : lane
        sg13g2_dfrbpq_1 ff (.CLK(CLK), .D(D[i]), .RESET_B(ARST), .Q(Q[i]));
      end
    end else begin
      wire _TECHMAP_FAIL_ = 1'b1;
    end
  endgenerate
endmodule
