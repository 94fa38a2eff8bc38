// Scan shift flush of the epk_top netlist, driven by scripts/scan_shift_sim.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int TAIL = 48;

  logic clk_core = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  epk_top dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .seg_word('0),
    .seg_valid('0),
    .seg_credit(),
    .seg_clk(),
    .out_data(),
    .out_valid(),
    .out_ready(1'b0),
    .out_clk(),
    .clk_spi(1'b0),
    .spi_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SCAN_PERIOD_NS / 2) clk_core = ~clk_core;

  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;

  // 0011 over the whole chain, then a single one whose place differs per
  // chain, so that a chain of the wrong length or two chains swapped show up
  function automatic logic pattern(int chain, int cycle);
    if (cycle < length[chain])
      return logic'(cycle % 4 >= 2);
    return logic'(cycle == length[chain] + 3 + chain);
  endfunction

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string key;
      key = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(key, length[c]))
        length[c] = 0;
      key = $sformatf("invert%0d=%%d", c);
      if (!$value$plusargs(key, invert[c]))
        invert[c] = 0;
      errors[c] = 0;
      first_error[c] = -1;
      if (2 * length[c] + TAIL > cycles)
        cycles = 2 * length[c] + TAIL;
    end

    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern(c, 0);

    // Bit t enters at rising edge t and leaves the chain's last flop at
    // rising edge t + length - 1
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        int sent;
        sent = t - length[c] + 1;
        if (length[c] > 0 && sent >= 0) begin
          logic expected;
          expected = pattern(c, sent) ^ logic'(invert[c]);
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0)
              first_error[c] = sent;
          end
        end
        scan_in[c] = pattern(c, t + 1);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0)
        $display("chain %0d not simulated", c);
      else if (errors[c] == 0)
        $display("chain %0d pass, %0d bits compared", c, cycles - length[c] + 1);
      else
        $display("chain %0d FAIL, %0d of %0d bits wrong, first at bit %0d", c, errors[c], cycles - length[c] + 1, first_error[c]);
    end
    $display("SCAN DONE after %0d shift cycles", cycles);
    $finish;
  end

endmodule
