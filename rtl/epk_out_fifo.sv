// Output FIFO and output port.
// Packed words queue in one two-port SRAM, written on clk_core and read on clk_div2 into a
// four-word ring in front of the output register, and they skip the SRAM while it holds
// nothing. out_ready only enables the output register group, so every read and bypass
// decision is taken from registers, and the ring covers the read loop at one word a cycle.
module epk_out_fifo (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        div2_first,
  input  logic [1:0]  pk_count,
  input  logic [31:0] pk_word0,
  input  logic [31:0] pk_word1,
  output logic        merge_stall,
  output logic [9:0]  fifo_level,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_word
);

  // Stalling above 480 words keeps the SRAM well below 511 words with every item in flight
  // counted, so a word written at a clk_div2 edge never shares its address with a read.
  localparam int STALL_LEVEL = 480;

  logic [9:0]  head;
  logic [9:0]  tail;
  logic        read_pending;
  logic [31:0] sram_rdata;
  logic [31:0] ring [4];
  logic [2:0]  fill_pointer;
  logic [2:0]  take_pointer;

  logic [2:0]  ring_count;
  logic        ring_empty;
  logic        sram_empty;
  logic        bypass;
  logic [1:0]  sram_writes;
  logic [1:0]  incoming;
  logic [31:0] incoming_word0;
  logic        direct;
  logic [1:0]  ring_writes;
  logic        read_issue;
  logic        output_enable;

  // queue state, all from clk_div2 registers
  always_comb begin
    ring_count = fill_pointer - take_pointer;
    ring_empty = ring_count == 3'd0;
    sram_empty = head == tail;

    bypass      = sram_empty && !read_pending && pk_count != 2'd0 && ({1'b0, ring_count} + {2'b00, pk_count}) <= 4'd4;
    sram_writes = bypass ? 2'd0 : pk_count;

    if (read_pending) begin
      incoming       = 2'd1;
      incoming_word0 = sram_rdata;
    end else if (bypass) begin
      incoming       = pk_count;
      incoming_word0 = pk_word0;
    end else begin
      incoming       = 2'd0;
      incoming_word0 = pk_word0;
    end

    // An empty output register takes the next word whatever out_ready does.
    direct      = !out_valid && ring_empty && incoming != 2'd0;
    ring_writes = incoming - {1'b0, direct};

    // Leave room for the word that this read returns next cycle.
    read_issue = !sram_empty && ({1'b0, ring_count} + {2'b00, ring_writes}) <= 4'd3;
  end

  // write port, one word in each clk_core half of the period
  logic        sram_write;
  logic [8:0]  sram_waddr;
  logic [31:0] sram_wdata;

  always_comb begin
    if (div2_first) begin
      sram_write = sram_writes != 2'd0;
      sram_waddr = tail[8:0];
      sram_wdata = pk_word0;
    end else begin
      sram_write = sram_writes == 2'd2;
      sram_waddr = tail[8:0] + 9'd1;
      sram_wdata = pk_word1;
    end
  end

  epk_sram_2p u_sram (
    .a_clk   (clk_core),
    .a_write (sram_write),
    .a_addr  (sram_waddr),
    .a_wdata (sram_wdata),
    .b_clk   (clk_div2),
    .b_read  (read_issue),
    .b_addr  (head[8:0]),
    .b_rdata (sram_rdata)
  );

  // pointers and read side
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      read_pending <= 1'b0;
      fill_pointer <= '0;
    end else begin
      tail         <= tail + {8'd0, sram_writes};
      head         <= head + {9'd0, read_issue};
      read_pending <= read_issue;
      fill_pointer <= fill_pointer + {1'b0, ring_writes};
    end
  end

  // ring
  always_ff @(posedge clk_div2) begin
    if (direct) begin
      if (incoming == 2'd2) begin
        ring[fill_pointer[1:0]] <= pk_word1;
      end
    end else begin
      if (incoming != 2'd0) begin
        ring[fill_pointer[1:0]] <= incoming_word0;
      end
      if (incoming == 2'd2) begin
        ring[fill_pointer[1:0] + 2'd1] <= pk_word1;
      end
    end
  end

  // output register group, enabled by out_ready or an empty output
  assign output_enable = out_ready || !out_valid;

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_data     <= '0;
      take_pointer <= '0;
    end else if (output_enable) begin
      out_valid <= !ring_empty || direct;
      if (!ring_empty) begin
        out_data     <= ring[take_pointer[1:0]];
        take_pointer <= take_pointer + 3'd1;
      end else if (direct) begin
        out_data <= incoming_word0;
      end
    end
  end

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= 1'b0;
    end else begin
      out_word <= out_valid && out_ready;
    end
  end

  // level and stall, clk_core
  logic [9:0] level_next;

  assign level_next = tail - head + {9'd0, read_pending} + {7'd0, ring_count};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fifo_level  <= '0;
      merge_stall <= 1'b0;
    end else begin
      fifo_level  <= level_next;
      merge_stall <= level_next > 10'(STALL_LEVEL);
    end
  end

endmodule
