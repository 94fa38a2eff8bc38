// Function of the kit's latch-based clock gate, for the front-end proofs
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule
