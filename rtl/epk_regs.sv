// Register file and event counters, clk_core side of the register handshake.
// A rise of the synchronised request starts one access, which reads the value from before
// that cycle's updates and raises the acknowledge level. The acknowledge falls once the
// request has fallen. Any write to a counter clears it, and the clear wins over an event.
module epk_regs (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        div2_first,
  input  logic        div4_first,
  input  logic        spi_req,
  input  logic        spi_write,
  input  logic [7:0]  spi_addr,
  input  logic [31:0] spi_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic [15:0] seg_enable,
  output logic [2:0]  window_limit,
  input  logic [23:0] merge_frame,
  input  logic        merge_started,
  input  logic [15:0] hit_grant,
  input  logic [15:0] tag_error,
  input  logic        frame_open,
  input  logic        merge_stalled,
  input  logic        out_word,
  input  logic [9:0]  fifo_level
);

  localparam logic [31:0] BLOCK_ID = 32'h4550_4B01;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL    = 8'h01;
  localparam logic [7:0] ADDR_SEG_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_WINDOW     = 8'h03;
  localparam logic [7:0] ADDR_STATUS     = 8'h04;
  localparam logic [7:0] ADDR_FIFO_PEAK  = 8'h05;
  localparam logic [7:0] ADDR_FRAMES     = 8'h08;
  localparam logic [7:0] ADDR_OUT_WORDS  = 8'h09;
  localparam logic [7:0] ADDR_STALLS     = 8'h0A;

  logic        request;
  logic        access;
  logic        write;
  logic        run;
  logic [15:0] segments;
  logic [9:0]  fifo_peak;
  logic [31:0] frames;
  logic [31:0] out_words;
  logic [31:0] stalls;
  logic [31:0] hits [16];
  logic [31:0] tag_errors [16];

  // request level from clk_spi
  epk_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (spi_req),
    .q     (request)
  );

  // We keep every access off the clk_core edge that is also a clk_div4 rising edge, so the
  // front ends never see seg_enable or window_limit change under their own edge. Zero-delay
  // simulation would otherwise hand them the new value one clk_core cycle early.
  logic [1:0] div4_phase;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      div4_phase <= 2'd3;
    end else if (div4_first) begin
      div4_phase <= 2'd1;
    end else begin
      div4_phase <= div4_phase + 2'd1;
    end
  end

  assign access = request && !core_ack && div4_phase != 2'd3;
  assign write  = access && spi_write;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!request) begin
      core_ack <= 1'b0;
    end
  end

  // read data, taken before this cycle's updates
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!spi_write) begin
      case (spi_addr)
        ADDR_ID:         read_value = BLOCK_ID;
        ADDR_CONTROL:    read_value = {31'd0, run};
        ADDR_SEG_ENABLE: read_value = {16'd0, segments};
        ADDR_WINDOW:     read_value = {29'd0, window_limit};
        ADDR_STATUS:     read_value = {7'd0, merge_started, merge_frame};
        ADDR_FIFO_PEAK:  read_value = {22'd0, fifo_peak};
        ADDR_FRAMES:     read_value = frames;
        ADDR_OUT_WORDS:  read_value = out_words;
        ADDR_STALLS:     read_value = stalls;
        default: begin
          if (spi_addr[7:4] == 4'h1) begin
            read_value = hits[spi_addr[3:0]];
          end else if (spi_addr[7:4] == 4'h2) begin
            read_value = tag_errors[spi_addr[3:0]];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else if (access) begin
      core_rdata <= read_value;
    end
  end

  // control registers
  logic        run_next;
  logic [15:0] segments_next;

  always_comb begin
    run_next      = run;
    segments_next = segments;
    if (write && spi_addr == ADDR_CONTROL) begin
      run_next = spi_wdata[0];
    end
    if (write && spi_addr == ADDR_SEG_ENABLE) begin
      segments_next = spi_wdata[15:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b1;
      segments     <= 16'hFFFF;
      seg_enable   <= 16'hFFFF;
      window_limit <= 3'd7;
    end else begin
      run        <= run_next;
      segments   <= segments_next;
      seg_enable <= segments_next & {16{run_next}};
      if (write && spi_addr == ADDR_WINDOW) begin
        if (spi_wdata == 32'd0) begin
          window_limit <= 3'd1;
        end else if (spi_wdata > 32'd7) begin
          window_limit <= 3'd7;
        end else begin
          window_limit <= spi_wdata[2:0];
        end
      end
    end
  end

  // counters
  logic clear_peak;
  logic clear_frames;
  logic clear_out_words;
  logic clear_stalls;

  assign clear_peak      = write && spi_addr == ADDR_FIFO_PEAK;
  assign clear_frames    = write && spi_addr == ADDR_FRAMES;
  assign clear_out_words = write && spi_addr == ADDR_OUT_WORDS;
  assign clear_stalls    = write && spi_addr == ADDR_STALLS;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fifo_peak <= '0;
      frames    <= '0;
      out_words <= '0;
      stalls    <= '0;
    end else begin
      if (clear_peak) begin
        fifo_peak <= '0;
      end else if (fifo_level > fifo_peak) begin
        fifo_peak <= fifo_level;
      end

      if (clear_frames) begin
        frames <= '0;
      end else if (frame_open) begin
        frames <= frames + 32'd1;
      end

      // out_word lasts a whole clk_div2 cycle, so count it in the first clk_core half only
      if (clear_out_words) begin
        out_words <= '0;
      end else if (out_word && div2_first) begin
        out_words <= out_words + 32'd1;
      end

      if (clear_stalls) begin
        stalls <= '0;
      end else if (merge_stalled) begin
        stalls <= stalls + 32'd1;
      end
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_segment
    logic clear_hits;
    logic clear_tag_errors;

    assign clear_hits       = write && spi_addr == {4'h1, 4'(s)};
    assign clear_tag_errors = write && spi_addr == {4'h2, 4'(s)};

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        hits[s]       <= '0;
        tag_errors[s] <= '0;
      end else begin
        if (clear_hits) begin
          hits[s] <= '0;
        end else if (hit_grant[s]) begin
          hits[s] <= hits[s] + 32'd1;
        end

        if (clear_tag_errors) begin
          tag_errors[s] <= '0;
        end else if (tag_error[s] && div4_first) begin
          tag_errors[s] <= tag_errors[s] + 32'd1;
        end
      end
    end
  end

endmodule
