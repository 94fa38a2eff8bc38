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
  input  logic [23:0] merge_frame,
  input  logic [2:0]  window_limit,
  input  logic [5:0]  epoch_now,
  input  logic [5:0]  epoch_saved,
  input  logic        bank_ready,
  output logic        first_marker,
  output logic [5:0]  first_tag,
  output logic        fe_valid,
  output logic [31:0] fe_word,
  output logic        fe_ahead,
  output logic        fe_far,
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
  logic [23:0]   frame;
  logic          stop_marker_sent;
  logic [CW-1:0] credit_due;
  logic [CW-1:0] credit_store;
  logic          credit_pending;

  logic          head_valid;
  logic [31:0]   head_word;
  logic          head_marker;
  logic [5:0]    head_tag;
  logic [5:0]    tag_distance;
  logic [5:0]    epoch_distance;
  logic [5:0]    window_distance;
  logic [23:0]   word_frame;
  logic [23:0]   window_frame;
  logic [23:0]   merge_offset;
  logic          behind;
  logic          far;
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
  assign tag_distance = head_tag - frame[5:0];
  assign keep         = synced ? !tag_distance[5] : head_marker;
  assign tag_mismatch = synced & (tag_distance != 6'd0);

  // full frame number of the head word
  // The first marker after reset is placed within -32 to 31 frames of the epoch,
  // the first marker that any front end took.
  assign epoch_distance = head_tag - epoch_now;
  assign word_frame     = synced ? frame + 24'(tag_distance)
                                 : {18'd0, epoch_now} + {{18{epoch_distance[5]}}, epoch_distance};

  // The window takes the first marker against the saved epoch alone, because
  // epoch_now depends on the other front ends' decisions in this cycle. The
  // merge starts only after some front end has taken a marker, so the saved
  // epoch is set whenever the window is in use.
  assign window_distance = head_tag - epoch_saved;
  assign window_frame    = synced ? word_frame
                                  : {18'd0, epoch_saved} + {{18{window_distance[5]}}, window_distance};

  assign first_marker = !synced & leave & head_marker;
  assign first_tag    = head_tag;

  // window
  // A word behind the merge goes on, and the merge drops it itself.
  assign merge_offset = window_frame - merge_frame;
  assign behind       = merge_offset[23];
  assign far          = !behind & (merge_offset[22:5] != 18'd0);
  assign window_open  = merge_started ? (behind | ((merge_offset[23:3] == 21'd0) & (merge_offset[2:0] < window_limit)))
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

  // frame number
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      frame  <= '0;
    end else if (leave & keep) begin
      synced <= 1'b1;
      frame  <= word_frame + 24'(head_marker);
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
  // fe_word loads the head word in every open cycle, a marker with its frame
  // number's upper bits in its unused bits 24:7. While fe_ahead is high it holds
  // the word that the window keeps back, and the bank compares that word's tag with
  // the merge frame unless fe_far says that it is 32 frames ahead or more.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid  <= 1'b0;
      fe_word   <= '0;
      fe_ahead  <= 1'b0;
      fe_far    <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      fe_valid  <= forward;
      fe_word   <= head_marker ? {head_word[31:25], word_frame[23:6], head_word[6:0]} : head_word;
      fe_ahead  <= window_hold;
      fe_far    <= window_hold & far;
      tag_error <= leave & tag_mismatch;
    end
  end

endmodule
