// Front end of one segment. The receiver's words land in an input register on the
// free clk_div4 and then in a small skid buffer, whose head word is checked against
// the segment's frame tag and is dropped, held by the window or sent to the queue bank.
// Every word that leaves the skid buffer returns a credit to the receiver. The rest of
// the unit runs on a gated clk_div4 that stays open while anything is pending.
module epk_frontend #(
  parameter int SKID_DEPTH = 2
) (
  input  logic        clk_div4,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] seg_word,
  input  logic        seg_valid,
  output logic        seg_credit,
  input  logic        enable,
  input  logic        merge_started,
  input  logic [5:0]  merge_tag,
  input  logic [2:0]  window_limit,
  input  logic        bank_ready,
  output logic        fe_valid,
  output logic [31:0] fe_word,
  output logic        fe_ahead,
  output logic        tag_error
);

  localparam int PW = $clog2(SKID_DEPTH);
  localparam int CW = $clog2(SKID_DEPTH + 1);
  localparam logic [PW-1:0] LAST_ENTRY = PW'(SKID_DEPTH - 1);
  localparam logic [CW-1:0] INITIAL_CREDITS = CW'(SKID_DEPTH);

  logic          clk_gated;
  logic          gate_enable;

  logic          in_valid;
  logic [31:0]   in_word;

  logic [31:0]   skid_word [SKID_DEPTH];
  logic [PW-1:0] skid_read;
  logic [PW-1:0] skid_write;
  logic [CW-1:0] skid_count;
  logic          skid_empty;
  logic          skid_push;
  logic          skid_pop;

  logic          synced;
  logic [5:0]    frame_tag;
  logic          stop_marker_sent;
  logic [CW-1:0] credit_due;
  logic [CW-1:0] credit_store;
  logic          credit_pending;

  logic          head_valid;
  logic [31:0]   head_word;
  logic          head_marker;
  logic [5:0]    head_tag;
  logic [5:0]    tag_distance;
  logic [5:0]    merge_offset;
  logic          keep;
  logic          tag_mismatch;
  logic          window_open;
  logic          forward;
  logic          drop;
  logic          leave;
  logic          window_hold;

  // input register, free clock
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word  <= '0;
    end else begin
      in_valid <= seg_valid;
      in_word  <= seg_word;
    end
  end

  // clock gate
  // A set stop flag waits for merge_started or a disable to clear it, so the gate
  // must open for that even with nothing else to do.
  assign credit_pending = (credit_due != '0);
  assign gate_enable    = in_valid
                        | !skid_empty
                        | seg_credit
                        | credit_pending
                        | (stop_marker_sent & (merge_started | !enable));

  epk_clock_gate u_gate (
    .clk         (clk_div4),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // head of the skid, bypassed when empty
  assign skid_empty = (skid_count == '0);
  assign head_valid = skid_empty ? in_valid : 1'b1;
  assign head_word  = skid_empty ? in_word : skid_word[skid_read];

  // tag check
  assign head_marker  = head_word[31];
  assign head_tag     = head_word[30:25];
  assign tag_distance = head_tag - frame_tag;
  assign keep         = synced ? !tag_distance[5] : head_marker;
  assign tag_mismatch = synced & (tag_distance != 6'd0);

  // window
  // Offsets of 32 and up are words behind the merge, which the merge drops itself.
  assign merge_offset = head_tag - merge_tag;
  assign window_open  = merge_started ? (merge_offset[5] | ((merge_offset[4:3] == 2'b00) & (merge_offset[2:0] < window_limit)))
                                      : !stop_marker_sent;

  // head decision
  assign forward     = head_valid & keep & enable & bank_ready & window_open;
  assign drop        = head_valid & (!keep | !enable);
  assign leave       = forward | drop;
  assign window_hold = head_valid & keep & enable & merge_started & !window_open;

  // skid buffer
  assign skid_push = in_valid & !(skid_empty & leave);
  assign skid_pop  = leave & !skid_empty;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid_word[i] <= '0;
      end
    end else if (skid_push) begin
      skid_word[skid_write] <= in_word;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= (skid_write == LAST_ENTRY) ? '0 : skid_write + 1'b1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == LAST_ENTRY) ? '0 : skid_read + 1'b1;
      end
      skid_count <= skid_count + CW'(skid_push) - CW'(skid_pop);
    end
  end

  // frame tag
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      synced    <= 1'b0;
      frame_tag <= '0;
    end else if (leave & keep) begin
      synced    <= 1'b1;
      frame_tag <= head_tag + 6'(head_marker);
    end
  end

  // stopped merge: one marker through
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      stop_marker_sent <= 1'b0;
    end else if (merge_started | !enable) begin
      stop_marker_sent <= 1'b0;
    end else if (forward & head_marker) begin
      stop_marker_sent <= 1'b1;
    end
  end

  // credits
  // The count is stored XOR SKID_DEPTH so that every flop of the unit resets to zero.
  // clk_div4 is stopped during reset, and a simulation that starts these flops at zero
  // without a reset edge then still begins with SKID_DEPTH credits due.
  assign credit_due = credit_store ^ INITIAL_CREDITS;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      credit_store <= '0;
      seg_credit   <= 1'b0;
    end else begin
      credit_store <= (credit_due - CW'(credit_pending) + CW'(leave)) ^ INITIAL_CREDITS;
      seg_credit   <= credit_pending;
    end
  end

  // output registers
  // fe_word loads the head word in every open cycle. While fe_ahead is high it holds
  // the word that the window keeps back, and the bank compares that word's tag with
  // the merge frame.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid  <= 1'b0;
      fe_word   <= '0;
      fe_ahead  <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      fe_valid  <= forward;
      fe_word   <= head_word;
      fe_ahead  <= window_hold;
      tag_error <= leave & tag_mismatch;
    end
  end

endmodule
