// Gather, token coder and packer.
// The gather pairs the merge's items in clk_core, and the coder, on a gated clk_div2, turns
// up to two items a cycle into 8, 16 or 32-bit tokens. The packer appends them byte-aligned
// behind its partial word and hands up to two full words a cycle to the FIFO, padding a
// partial word with ones as soon as nothing follows it.
module epk_coder (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        div2_first,
  input  logic        m_valid,
  input  logic        m_header,
  input  logic [25:0] m_data,
  output logic [1:0]  pk_count,
  output logic [31:0] pk_word0,
  output logic [31:0] pk_word1
);

  // gather, clk_core
  logic        hold_valid;
  logic        hold_header;
  logic [25:0] hold_data;
  logic [1:0]  pair_valid;
  logic [1:0]  pair_header;
  logic [25:0] pair_data [2];

  // coder and packer, gated clk_div2
  logic        coder_clk;
  logic        coder_busy;
  logic [1:0]  capture_valid;
  logic [1:0]  capture_header;
  logic [25:0] capture_data [2];
  logic [10:0] last_row;
  logic [10:0] last_column;
  logic        have_hit;
  logic [63:0] chunk;
  logic [3:0]  chunk_bytes;
  logic [23:0] partial;
  logic [1:0]  partial_bytes;

  // An item that arrives at a clk_div2 rising edge waits in the hold register, so the pair
  // register changes only at the falling edge. No clk_div2 flop then samples a clk_core
  // register that moves on its own edge, which zero-delay simulation would get wrong.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_header <= 1'b0;
      hold_data   <= '0;
    end else if (!div2_first) begin
      hold_valid  <= m_valid;
      hold_header <= m_header;
      if (m_valid) begin
        hold_data <= m_data;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid   <= '0;
      pair_header  <= '0;
      pair_data[0] <= '0;
      pair_data[1] <= '0;
    end else if (div2_first) begin
      pair_valid  <= {m_valid, hold_valid};
      pair_header <= {m_header, hold_header};
      if (hold_valid) begin
        pair_data[0] <= hold_data;
      end
      if (m_valid) begin
        pair_data[1] <= m_data;
      end
    end
  end

  // clock gate
  assign coder_busy = (|pair_valid) | (|capture_valid) | (chunk_bytes != 4'd0) | (partial_bytes != 2'd0) | (pk_count != 2'd0);

  epk_clock_gate u_gate (
    .clk         (clk_div2),
    .enable      (coder_busy),
    .test_enable (scan_en),
    .gated_clk   (coder_clk)
  );

  // pair capture
  always_ff @(posedge coder_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid   <= '0;
      capture_header  <= '0;
      capture_data[0] <= '0;
      capture_data[1] <= '0;
    end else begin
      capture_valid   <= pair_valid;
      capture_header  <= pair_header;
      capture_data[0] <= pair_data[0];
      capture_data[1] <= pair_data[1];
    end
  end

  // token coder
  logic [10:0] row [2];
  logic [10:0] column [2];
  logic [3:0]  subpixel [2];
  logic [10:0] previous_row [2];
  logic [10:0] previous_column [2];
  logic        previous_hit [2];
  logic [11:0] column_step [2];
  logic [31:0] token [2];
  logic [2:0]  token_bytes [2];
  logic [31:0] first_token;
  logic [2:0]  first_bytes;
  logic [31:0] second_token;
  logic [2:0]  second_bytes;
  logic [63:0] chunk_next;

  for (genvar i = 0; i < 2; i++) begin : g_field
    assign row[i]      = capture_data[i][25:15];
    assign column[i]   = capture_data[i][14:4];
    assign subpixel[i] = capture_data[i][3:0];
  end

  always_comb begin
    previous_row[0]    = last_row;
    previous_column[0] = last_column;
    previous_hit[0]    = have_hit;
    previous_row[1]    = last_row;
    previous_column[1] = last_column;
    previous_hit[1]    = have_hit;
    if (capture_valid[0]) begin
      previous_row[1]    = row[0];
      previous_column[1] = column[0];
      previous_hit[1]    = !capture_header[0];
    end

    for (int i = 0; i < 2; i++) begin
      column_step[i] = {1'b0, column[i]} - {1'b0, previous_column[i]};

      if (!capture_valid[i]) begin
        token[i]       = '0;
        token_bytes[i] = 3'd0;
      end else if (capture_header[i]) begin
        token[i]       = {8'b1110_0000, capture_data[i][23:0]};
        token_bytes[i] = 3'd4;
      end else if (previous_hit[i] && row[i] == previous_row[i] && column_step[i][11:3] == 9'd0) begin
        token[i]       = {1'b0, column_step[i][2:0], subpixel[i], 24'd0};
        token_bytes[i] = 3'd1;
      end else if (previous_hit[i] && row[i] == previous_row[i] && column_step[i][11:10] == 2'd0) begin
        token[i]       = {2'b10, column_step[i][9:0], subpixel[i], 16'd0};
        token_bytes[i] = 3'd2;
      end else begin
        token[i]       = {3'b110, row[i], column[i], subpixel[i], 3'b000};
        token_bytes[i] = 3'd4;
      end
    end
  end

  // two tokens into one chunk, first token at the top
  always_comb begin
    if (capture_valid[0]) begin
      first_token  = token[0];
      first_bytes  = token_bytes[0];
      second_token = token[1];
      second_bytes = token_bytes[1];
    end else begin
      first_token  = token[1];
      first_bytes  = token_bytes[1];
      second_token = '0;
      second_bytes = 3'd0;
    end

    case (first_bytes)
      3'd1:    chunk_next = {first_token[31:24], second_token, 24'd0};
      3'd2:    chunk_next = {first_token[31:16], second_token, 16'd0};
      3'd4:    chunk_next = {first_token, second_token};
      default: chunk_next = '0;
    endcase
  end

  always_ff @(posedge coder_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk       <= '0;
      chunk_bytes <= '0;
      last_row    <= '0;
      last_column <= '0;
      have_hit    <= 1'b0;
    end else begin
      chunk       <= chunk_next;
      chunk_bytes <= {1'b0, first_bytes} + {1'b0, second_bytes};
      if (capture_valid[1]) begin
        last_row    <= row[1];
        last_column <= column[1];
        have_hit    <= !capture_header[1];
      end else if (capture_valid[0]) begin
        last_row    <= row[0];
        last_column <= column[0];
        have_hit    <= !capture_header[0];
      end
    end
  end

  // packer
  logic [87:0] window;
  logic [3:0]  total_bytes;
  logic [1:0]  full_words;
  logic [1:0]  tail_bytes;
  logic        input_dry;
  logic        pad;
  logic [31:0] pad_mask;
  logic [31:0] word0_next;
  logic [31:0] word1_next;
  logic [23:0] partial_next;

  always_comb begin
    case (partial_bytes)
      2'd0:    window = {chunk, 24'd0};
      2'd1:    window = {partial[23:16], chunk, 16'd0};
      2'd2:    window = {partial[23:8], chunk, 8'd0};
      default: window = {partial, chunk};
    endcase

    total_bytes = {2'b00, partial_bytes} + chunk_bytes;
    full_words  = total_bytes[3:2];
    tail_bytes  = total_bytes[1:0];

    // Pad only while a third word fits, otherwise the tail waits one more cycle.
    input_dry = !(|capture_valid);
    pad       = input_dry && tail_bytes != 2'd0 && full_words != 2'd2;

    case (tail_bytes)
      2'd1:    pad_mask = 32'h00FF_FFFF;
      2'd2:    pad_mask = 32'h0000_FFFF;
      2'd3:    pad_mask = 32'h0000_00FF;
      default: pad_mask = 32'h0000_0000;
    endcase

    word0_next = window[87:56];
    word1_next = window[55:24];
    if (pad && full_words == 2'd0) begin
      word0_next = window[87:56] | pad_mask;
    end
    if (pad && full_words == 2'd1) begin
      word1_next = window[55:24] | pad_mask;
    end

    case (full_words)
      2'd0:    partial_next = window[87:64];
      2'd1:    partial_next = window[55:32];
      default: partial_next = window[23:0];
    endcase
  end

  always_ff @(posedge coder_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_count      <= '0;
      pk_word0      <= '0;
      pk_word1      <= '0;
      partial       <= '0;
      partial_bytes <= '0;
    end else begin
      pk_count <= full_words + {1'b0, pad};
      pk_word0 <= word0_next;
      pk_word1 <= word1_next;
      if (pad) begin
        partial       <= '0;
        partial_bytes <= 2'd0;
      end else begin
        partial       <= partial_next;
        partial_bytes <= tail_bytes;
      end
    end
  end

endmodule
