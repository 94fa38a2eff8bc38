// Queue bank for two segments (2b and 2b+1). The front ends' output registers are
// captured once a clk_div4 cycle and written into one two-port SRAM, 256 words a
// segment, or passed straight to the merge when the segment's queue is empty. Port B
// refills the merge's prefetch entries against a per-segment credit of free entries,
// one read a cycle, with the segment granted in the previous cycle served first.
module epk_queue_bank (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        div4_first,
  input  logic [1:0]  seg_enable,
  input  logic [5:0]  merge_tag,
  input  logic [1:0]  fe_valid,
  input  logic [63:0] fe_word,
  input  logic [1:0]  fe_ahead,
  input  logic [1:0]  fe_far,
  output logic [1:0]  bank_ready,
  output logic [1:0]  queue_later,
  input  logic [1:0]  last_grant,
  input  logic [1:0]  prefetch_release,
  output logic        fill_valid,
  output logic        fill_segment,
  output logic [28:0] fill_word
);

  // enables, registered here as in the merge
  logic [1:0] enable;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      enable <= '0;
    else
      enable <= seg_enable;
  end

  localparam logic [2:0] PREFETCH_ENTRIES = 3'd4;

  // capture registers
  logic [31:0] capture_word  [2];
  logic [1:0]  capture_valid;
  logic [1:0]  capture_ahead;
  logic [1:0]  capture_far;
  logic [1:0]  capture_done;

  // queue pointers
  logic [7:0]  write_pointer [2];
  logic [7:0]  read_pointer  [2];
  logic [8:0]  count         [2];
  logic [2:0]  credit        [2];

  // read pipeline
  logic        issue_valid;
  logic        issue_segment;
  logic        data_valid;
  logic        data_segment;
  logic [28:0] read_word;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 2:0 are the segment word's reserved bits.
  logic [31:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        last_read;

  logic [1:0]  pending;
  logic [1:0]  has_credit;
  logic [1:0]  read_wanted;
  logic [1:0]  issue_here;
  logic [1:0]  data_here;
  logic [1:0]  can_bypass;
  logic [1:0]  idle;
  logic [1:0]  held_later;
  logic [1:0]  written;
  logic [1:0]  bypassed;
  logic [1:0]  read_of;
  logic        read_valid;
  logic        read_segment;
  logic        bypass_valid;
  logic        bypass_segment;
  logic        write_valid;
  logic        write_segment;

  // capture, once a clk_div4 cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      capture_word[0] <= '0;
      capture_word[1] <= '0;
      capture_valid   <= '0;
      capture_ahead   <= '0;
      capture_far     <= '0;
    end else if (div4_first) begin
      capture_word[0] <= fe_word[31:0];
      capture_word[1] <= fe_word[63:32];
      capture_valid   <= fe_valid;
      capture_ahead   <= fe_ahead;
      capture_far     <= fe_far;
    end
  end

  // per-segment state
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pending[k]     = capture_valid[k] & !capture_done[k] & enable[k];
      has_credit[k]  = (credit[k] != 3'd0) | prefetch_release[k];
      read_wanted[k] = enable[k] & (count[k] != 9'd0) & has_credit[k];
      issue_here[k]  = issue_valid & (issue_segment == k[0]);
      data_here[k]   = data_valid & (data_segment == k[0]);
      can_bypass[k]  = pending[k] & (count[k] == 9'd0) & !issue_here[k] & !data_valid & has_credit[k];
      idle[k]        = !pending[k] & (count[k] == 9'd0) & !issue_here[k] & !data_here[k];
    end
  end

  // port B arbiter
  always_comb begin
    read_valid   = 1'b1;
    read_segment = 1'b0;
    if (last_grant[0] & read_wanted[0]) begin
      read_segment = 1'b0;
    end else if (last_grant[1] & read_wanted[1]) begin
      read_segment = 1'b1;
    end else if (read_wanted[0] & read_wanted[1]) begin
      read_segment = !last_read;
    end else if (read_wanted[0]) begin
      read_segment = 1'b0;
    end else if (read_wanted[1]) begin
      read_segment = 1'b1;
    end else begin
      read_valid = 1'b0;
    end
  end

  // bypass and port A write, segment 2b first
  assign bypass_valid   = can_bypass[0] | can_bypass[1];
  assign bypass_segment = !can_bypass[0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bypassed[k] = bypass_valid & (bypass_segment == k[0]);
      read_of[k]  = read_valid & (read_segment == k[0]);
    end
  end

  assign write_valid   = (pending[0] & !bypassed[0]) | (pending[1] & !bypassed[1]);
  assign write_segment = !(pending[0] & !bypassed[0]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      written[k] = write_valid & (write_segment == k[0]);
    end
  end

  // SRAM
  epk_sram_2p u_sram (
    .a_clk   (clk_core),
    .a_write (write_valid),
    .a_addr  ({write_segment, write_pointer[write_segment]}),
    .a_wdata (capture_word[write_segment]),
    .b_clk   (clk_core),
    .b_read  (read_valid),
    .b_addr  ({read_segment, read_pointer[read_segment]}),
    .b_rdata (sram_rdata)
  );

  // fill path to the prefetch entries
  assign fill_valid   = data_valid ? enable[data_segment] : bypass_valid;
  assign fill_segment = data_valid ? data_segment : bypass_segment;
  assign fill_word    = data_valid ? read_word : capture_word[bypass_segment][31:3];

  // read data register
  // The macro's clock to read data leaves about 1 ns of the period, so nothing
  // may stand in front of these flops.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_rdata[31:3];
    end
  end

  // read pipeline, a disable kills the segment's reads in flight
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_segment <= 1'b0;
      data_valid    <= 1'b0;
      data_segment  <= 1'b0;
      last_read     <= 1'b1;
    end else begin
      issue_valid   <= read_valid;
      issue_segment <= read_segment;
      data_valid    <= issue_valid & enable[issue_segment];
      data_segment  <= issue_segment;
      if (read_valid) begin
        last_read <= read_segment;
      end
    end
  end

  // queues and credits
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        write_pointer[k] <= '0;
        read_pointer[k]  <= '0;
        count[k]         <= '0;
        credit[k]        <= PREFETCH_ENTRIES;
      end
      capture_done <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (!enable[k]) begin
          write_pointer[k] <= '0;
          read_pointer[k]  <= '0;
          count[k]         <= '0;
          credit[k]        <= PREFETCH_ENTRIES;
        end else begin
          if (written[k]) begin
            write_pointer[k] <= write_pointer[k] + 8'd1;
          end
          if (read_of[k]) begin
            read_pointer[k] <= read_pointer[k] + 8'd1;
          end
          count[k]  <= count[k] + 9'(written[k]) - 9'(read_of[k]);
          credit[k] <= credit[k] + 3'(prefetch_release[k]) - 3'(read_of[k]) - 3'(bypassed[k]);
        end
        capture_done[k] <= !div4_first & (capture_done[k] | written[k] | bypassed[k] | !enable[k]);
      end
    end
  end

  // room and later flags for the front end and merge
  // queue_later uses the merge frame of this cycle, so the merge ignores it in the
  // cycle after its frame has moved.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [5:0] distance;
      distance      = capture_word[k][30:25] - merge_tag;
      held_later[k] = capture_ahead[k] & idle[k] & (capture_far[k] | ((distance != 6'd0) & !distance[5]));
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready  <= '1;
      queue_later <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        bank_ready[k] <= !count[k][8] & !((count[k] == 9'd255) & pending[k]);
      end
      queue_later <= held_later;
    end
  end

endmodule
