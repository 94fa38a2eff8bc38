// Clock dividers, test muxes and reset release.
// The dividers are plain clk_core flops with a synchronous reset from the released core
// reset, so both divided clocks stop low and start together on the first clk_core edge
// after the release, without a runt pulse. Each divided clock and clk_spi passes a mux cell
// that selects clk_core in scan shift.
module epk_clock_gen (
  input  logic clk_core,
  input  logic rst_n,
  input  logic clk_spi,
  input  logic spi_rst_n,
  input  logic test_mode,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_spi_mux,
  output logic rst_core_n,
  output logic rst_spi_n,
  output logic div2_first,
  output logic div4_first
);

  logic div2_q;
  logic div4_q;
  logic div4_first_q;
  // A register of its own, so that the divider flop that drives the clk_div2 mux
  // carries no data loads. It toggles on itself to keep synthesis from merging it
  // with the divider.
  (* keep *) logic div2_first_q;

  // core reset release
  epk_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // dividers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      div2_q       <= 1'b0;
      div4_q       <= 1'b0;
      div4_first_q <= 1'b0;
      div2_first_q <= 1'b0;
    end else begin
      div2_q       <= ~div2_q;
      div4_q       <= div4_q ^ ~div2_q;
      div4_first_q <= ~div2_q & ~div4_q;
      div2_first_q <= ~div2_first_q;
    end
  end

  assign div2_first = div2_first_q;
  assign div4_first = div4_first_q;

  // test muxes
  epk_clock_mux u_div2_mux (
    .clk0    (div2_q),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_div2)
  );

  epk_clock_mux u_div4_mux (
    .clk0    (div4_q),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_div4)
  );

  epk_clock_mux u_spi_mux (
    .clk0    (clk_spi),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_spi_mux)
  );

  // register port reset release
  epk_reset_sync u_spi_reset (
    .clk       (clk_spi_mux),
    .rst_n     (spi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_spi_n)
  );

endmodule
