// Event packer top
module epk_top #(
  parameter int SKID_DEPTH = 2
) (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [511:0] seg_word,
  input  logic [15:0]  seg_valid,
  output logic [15:0]  seg_credit,
  output logic         seg_clk,

  output logic [31:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_clk,

  input  logic         clk_spi,
  input  logic         spi_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after placement, so scan_in has no load in the RTL.
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int FILL_BITS = 29;

  // clocks and resets
  logic         clk_div2;
  logic         clk_div4;
  logic         clk_spi_mux;
  logic         rst_core_n;
  logic         rst_spi_n;
  logic         div2_first;
  logic         div4_first;

  // register outputs
  logic [15:0]  seg_enable;
  logic [2:0]   window_limit;

  // front ends to banks and merge
  logic [15:0]  fe_valid;
  logic [511:0] fe_word;
  logic [15:0]  fe_ahead;
  logic [15:0]  fe_far;
  logic [15:0]  first_marker;
  logic [5:0]   first_tag [16];
  logic [5:0]   first_tag_now;
  logic         epoch_valid;
  logic [5:0]   epoch_saved;
  logic [5:0]   epoch_now;
  logic [15:0]  tag_error;
  logic [15:0]  bank_ready;

  // banks and merge
  logic [7:0]   fill_valid;
  logic [7:0]   fill_segment;
  logic [8*FILL_BITS-1:0] fill_word;
  logic [15:0]  queue_later;
  logic [15:0]  prefetch_release;

  // merge outputs
  logic         m_valid;
  logic         m_header;
  logic [25:0]  m_data;
  logic [15:0]  hit_grant;
  logic [23:0]  merge_frame;
  logic         merge_started;

  // coder and FIFO
  logic [1:0]   pk_count;
  logic [31:0]  pk_word0;
  logic [31:0]  pk_word1;
  logic         merge_stall;
  logic [9:0]   fifo_level;
  logic         out_word;

  // register handshake
  logic         spi_req;
  logic         spi_write;
  logic [7:0]   spi_addr;
  logic [31:0]  spi_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;

  epk_clock_gen u_clock_gen (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .clk_spi     (clk_spi),
    .spi_rst_n   (spi_rst_n),
    .test_mode   (test_mode),
    .clk_div2    (clk_div2),
    .clk_div4    (clk_div4),
    .clk_spi_mux (clk_spi_mux),
    .rst_core_n  (rst_core_n),
    .rst_spi_n   (rst_spi_n),
    .div2_first  (div2_first),
    .div4_first  (div4_first)
  );

  // forwarded clocks
  epk_clock_buffer u_seg_clk_buffer (
    .clk_in  (clk_div4),
    .clk_out (seg_clk)
  );

  epk_clock_buffer u_out_clk_buffer (
    .clk_in  (clk_div2),
    .clk_out (out_clk)
  );

  // front ends
  for (genvar s = 0; s < 16; s++) begin : g_frontend
    epk_frontend #(
      .SKID_DEPTH (SKID_DEPTH)
    ) u_frontend (
      .clk_div4      (clk_div4),
      .rst_n         (rst_core_n),
      .scan_en       (scan_en),
      .seg_word      (seg_word[32*s +: 32]),
      .seg_valid     (seg_valid[s]),
      .seg_credit    (seg_credit[s]),
      .enable        (seg_enable[s]),
      .merge_started (merge_started),
      .merge_frame   (merge_frame),
      .window_limit  (window_limit),
      .epoch_now     (epoch_now),
      .epoch_saved   (epoch_saved),
      .bank_ready    (bank_ready[s]),
      .first_marker  (first_marker[s]),
      .first_tag     (first_tag[s]),
      .fe_valid      (fe_valid[s]),
      .fe_word       (fe_word[32*s +: 32]),
      .fe_ahead      (fe_ahead[s]),
      .fe_far        (fe_far[s]),
      .tag_error     (tag_error[s])
    );
  end

  // epoch of the frame numbers
  // The first marker that any front end takes after reset keeps its tag as its
  // frame number, and the others place their first markers against it. Front ends
  // that take their first marker in the same cycle follow the lowest-numbered one.
  always_comb begin
    first_tag_now = '0;
    for (int s = 15; s >= 0; s--) begin
      if (first_marker[s]) begin
        first_tag_now = first_tag[s];
      end
    end
  end

  assign epoch_now = epoch_valid ? epoch_saved : first_tag_now;

  always_ff @(posedge clk_div4 or negedge rst_core_n) begin
    if (!rst_core_n) begin
      epoch_valid <= 1'b0;
      epoch_saved <= '0;
    end else if (!epoch_valid & (first_marker != 16'd0)) begin
      epoch_valid <= 1'b1;
      epoch_saved <= first_tag_now;
    end
  end

  // queue banks, bank b holds segments 2b and 2b+1
  for (genvar b = 0; b < 8; b++) begin : g_bank
    epk_queue_bank u_bank (
      .clk_core         (clk_core),
      .rst_n            (rst_core_n),
      .div4_first       (div4_first),
      .seg_enable       (seg_enable[2*b +: 2]),
      .merge_tag        (merge_frame[5:0]),
      .fe_valid         (fe_valid[2*b +: 2]),
      .fe_word          (fe_word[64*b +: 64]),
      .fe_ahead         (fe_ahead[2*b +: 2]),
      .fe_far           (fe_far[2*b +: 2]),
      .bank_ready       (bank_ready[2*b +: 2]),
      .queue_later      (queue_later[2*b +: 2]),
      .last_grant       (hit_grant[2*b +: 2]),
      .prefetch_release (prefetch_release[2*b +: 2]),
      .fill_valid       (fill_valid[b]),
      .fill_segment     (fill_segment[b]),
      .fill_word        (fill_word[FILL_BITS*b +: FILL_BITS])
    );
  end

  epk_merge u_merge (
    .clk_core         (clk_core),
    .rst_n            (rst_core_n),
    .seg_enable       (seg_enable),
    .merge_stall      (merge_stall),
    .fill_valid       (fill_valid),
    .fill_segment     (fill_segment),
    .fill_word        (fill_word),
    .queue_later      (queue_later),
    .prefetch_release (prefetch_release),
    .m_valid          (m_valid),
    .m_header         (m_header),
    .m_data           (m_data),
    .hit_grant        (hit_grant),
    .merge_frame      (merge_frame),
    .merge_started    (merge_started)
  );

  epk_coder u_coder (
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .div2_first (div2_first),
    .m_valid    (m_valid),
    .m_header   (m_header),
    .m_data     (m_data),
    .pk_count   (pk_count),
    .pk_word0   (pk_word0),
    .pk_word1   (pk_word1)
  );

  epk_out_fifo u_out_fifo (
    .clk_core    (clk_core),
    .clk_div2    (clk_div2),
    .rst_n       (rst_core_n),
    .div2_first  (div2_first),
    .pk_count    (pk_count),
    .pk_word0    (pk_word0),
    .pk_word1    (pk_word1),
    .merge_stall (merge_stall),
    .fifo_level  (fifo_level),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_word    (out_word)
  );

  epk_regs u_regs (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .div2_first    (div2_first),
    .div4_first    (div4_first),
    .spi_req       (spi_req),
    .spi_write     (spi_write),
    .spi_addr      (spi_addr),
    .spi_wdata     (spi_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .seg_enable    (seg_enable),
    .window_limit  (window_limit),
    .merge_frame   (merge_frame),
    .merge_started (merge_started),
    .hit_grant     (hit_grant),
    .tag_error     (tag_error),
    .frame_open    (m_valid & m_header),
    .merge_stalled (merge_stall),
    .out_word      (out_word),
    .fifo_level    (fifo_level)
  );

  epk_reg_port u_reg_port (
    .clk_spi    (clk_spi_mux),
    .rst_n      (rst_spi_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .spi_req    (spi_req),
    .spi_write  (spi_write),
    .spi_addr   (spi_addr),
    .spi_wdata  (spi_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  assign scan_out = 8'd0;

endmodule
