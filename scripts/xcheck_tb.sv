// Four-state check of epk_top's outputs after reset, run by scripts/xcheck
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real SPI_PERIOD_NS = 100.0;
  localparam int RESET_CYCLES = 12;
  localparam int CHECKED_CYCLES = 800;
  localparam int REPORTED = 10;

  logic         clk_core = 1'b0;
  logic         clk_spi = 1'b0;
  logic         rst_n = 1'b0;
  logic         spi_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic [7:0]   reg_addr = '0;

  logic [15:0]  seg_credit;
  logic         seg_clk;
  logic [31:0]  out_data;
  logic         out_valid;
  logic         out_clk;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  epk_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .seg_word('0),
    .seg_valid('0),
    .seg_credit(seg_credit),
    .seg_clk(seg_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_clk(out_clk),
    .clk_spi(clk_spi),
    .spi_rst_n(spi_rst_n),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(SPI_PERIOD_NS / 2) clk_spi = ~clk_spi;

  // Output checks
  // Sampled on both clk_core edges from the release of both resets. A data
  // bus is checked only while its valid or acknowledge is high.
  logic checking = 1'b0;
  int   samples = 0;
  int   errors = 0;
  int   reads = 0;

  task automatic check(string port, logic [31:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORTED)
        $display("unknown %s = %h at %0.2f ns", port, value, $realtime);
    end
  endtask

  always @(clk_core) begin
    if (checking) begin
      samples++;
      check("seg_credit", 32'(seg_credit));
      check("seg_clk", 32'(seg_clk));
      check("out_valid", 32'(out_valid));
      check("out_clk", 32'(out_clk));
      check("reg_ack", 32'(reg_ack));
      check("scan_out", 32'(scan_out));
      if (out_valid === 1'b1)
        check("out_data", out_data);
      if (reg_ack === 1'b1)
        check("reg_rdata", reg_rdata);
    end
  end

  // Stimulus
  // Register reads of ID and STATUS halfway through, so that reg_rdata is
  // seen under reg_ack
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_spi);
    rst_n = 1'b1;
    spi_rst_n = 1'b1;
    checking = 1'b1;

    repeat (CHECKED_CYCLES / 2) @(posedge clk_core);
    for (int i = 0; i < 2; i++) begin
      @(negedge clk_spi);
      reg_addr = i == 0 ? 8'h00 : 8'h04;
      reg_req = 1'b1;
      fork
        wait (reg_ack === 1'b1);
        repeat (40) @(posedge clk_spi);
      join_any
      disable fork;
      @(negedge clk_spi);
      reg_req = 1'b0;
      if (reg_ack === 1'b1) begin
        reads++;
        $display("read 0x%h = 0x%h", reg_addr, reg_rdata);
      end
      fork
        wait (reg_ack === 1'b0);
        repeat (40) @(posedge clk_spi);
      join_any
      disable fork;
    end

    while (samples < 2 * CHECKED_CYCLES)
      @(posedge clk_core);
    checking = 1'b0;

    $display("%0d samples over %0d clk_core cycles, %0d of 2 register reads acknowledged, %0d unknown values",
             samples, samples / 2, reads, errors);
    if (errors == 0 && reads == 2)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
