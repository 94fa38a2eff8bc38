// epk_frontend against a mutant copy of it, for scripts/mutant_proofs
module frontend_miter #(
  parameter int SKID_DEPTH = 2
) (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] seg_word,
  input  logic        seg_valid,
  input  logic        enable,
  input  logic        merge_started,
  input  logic [23:0] merge_frame,
  input  logic [2:0]  window_limit,
  input  logic [5:0]  epoch_tag,
  input  logic        bank_ready
);

  logic        clk_div4;
  logic        running = 1'b0;
  logic [3:0]  credits;

  logic        original_seg_credit;
  logic        original_in_marker;
  logic [5:0]  original_in_tag;
  logic        original_fe_valid;
  logic [31:0] original_fe_word;
  logic        original_fe_ahead;
  logic        original_fe_far;
  logic        original_tag_error;

  logic        mutant_seg_credit;
  logic        mutant_in_marker;
  logic [5:0]  mutant_in_tag;
  logic        mutant_fe_valid;
  logic [31:0] mutant_fe_word;
  logic        mutant_fe_ahead;
  logic        mutant_fe_far;
  logic        mutant_tag_error;

  formal_clock u_clock (
    .clk (clk_div4)
  );

  epk_frontend #(
    .SKID_DEPTH (SKID_DEPTH)
  ) original (
    .clk_div4      (clk_div4),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .seg_word      (seg_word),
    .seg_valid     (seg_valid),
    .seg_credit    (original_seg_credit),
    .enable        (enable),
    .merge_started (merge_started),
    .merge_frame   (merge_frame),
    .window_limit  (window_limit),
    .epoch_tag     (epoch_tag),
    .bank_ready    (bank_ready),
    .in_marker     (original_in_marker),
    .in_tag        (original_in_tag),
    .fe_valid      (original_fe_valid),
    .fe_word       (original_fe_word),
    .fe_ahead      (original_fe_ahead),
    .fe_far        (original_fe_far),
    .tag_error     (original_tag_error)
  );

  epk_frontend_mutant #(
    .SKID_DEPTH (SKID_DEPTH)
  ) mutant (
    .clk_div4      (clk_div4),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .seg_word      (seg_word),
    .seg_valid     (seg_valid),
    .seg_credit    (mutant_seg_credit),
    .enable        (enable),
    .merge_started (merge_started),
    .merge_frame   (merge_frame),
    .window_limit  (window_limit),
    .epoch_tag     (epoch_tag),
    .bank_ready    (bank_ready),
    .in_marker     (mutant_in_marker),
    .in_tag        (mutant_in_tag),
    .fe_valid      (mutant_fe_valid),
    .fe_word       (mutant_fe_word),
    .fe_ahead      (mutant_fe_ahead),
    .fe_far        (mutant_fe_far),
    .tag_error     (mutant_tag_error)
  );

  // reset at the start
  always_ff @(posedge clk_div4) begin
    running <= 1'b1;
  end

  always_comb begin
    if (!running) begin
      assume (!rst_n);
    end
  end

  // receiver
  // It is reset with rst_n and counts a credit pulse at the rising edge that
  // ends it, so the credit can be spent from the next cycle on.
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 4'(original_seg_credit) - 4'(seg_valid);
    end
  end

  always_comb begin
    assume (!seg_valid || credits != '0);
  end

  // ports
  // The queue bank reads fe_word only while fe_valid or fe_ahead is high.
  always_comb begin
    assert (mutant_seg_credit == original_seg_credit);
    assert (mutant_in_marker == original_in_marker);
    assert (mutant_in_tag == original_in_tag);
    assert (mutant_fe_valid == original_fe_valid);
    assert (mutant_fe_ahead == original_fe_ahead);
    assert (mutant_fe_far == original_fe_far);
    assert (mutant_tag_error == original_tag_error);
    if (original_fe_valid || original_fe_ahead) begin
      assert (mutant_fe_word == original_fe_word);
    end
  end

  // lemmas: registers alike, fe_word aside
  // Induction needs them, because a difference in a register can stay hidden
  // through any number of idle cycles before a word shows it.
  always_comb begin
    assert (mutant.in_valid == original.in_valid);
    assert (mutant.in_word == original.in_word);
    for (int i = 0; i < SKID_DEPTH; i++) begin
      assert (mutant.skid_word[i] == original.skid_word[i]);
    end
    assert (mutant.skid_read == original.skid_read);
    assert (mutant.skid_write == original.skid_write);
    assert (mutant.skid_count == original.skid_count);
    assert (mutant.synced == original.synced);
    assert (mutant.frame == original.frame);
    assert (mutant.stop_marker_sent == original.stop_marker_sent);
    assert (mutant.credit_store == original.credit_store);
  end

  // lemmas: credits in circulation, and the outputs that keep the gate open
  always_comb begin
    assert (32'(credits) + 32'(original.in_valid) + 32'(original.skid_count) + 32'(original.credit_due)
            + 32'(original_seg_credit) == 32'(SKID_DEPTH));
    assert (!original_fe_valid || original.credit_pending);
    assert (!original_tag_error || original.credit_pending);
    assert (!original_fe_ahead || !original.skid_empty);
    assert (!original_fe_far || original_fe_ahead);
  end

  // reach: the gates apart, fe_word apart, a hit passed on, a word held
  always_comb begin
    cover (mutant.clk_gated != original.clk_gated);
    cover (mutant_fe_word != original_fe_word);
    cover (original_fe_valid && !original_fe_word[31]);
    cover (original_fe_ahead);
  end

endmodule
