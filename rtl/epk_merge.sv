// Merge of the sixteen segment streams into one stream in frame, row and segment
// order. Each segment has a head register and four prefetch entries refilled by its
// queue bank. Every cycle the merge grants the lowest (row, segment) hit of the current
// frame, closes the frame when every joined head has passed it, or waits for a missing
// head; the granted head reloads from its prefetch entries in the same cycle.
module epk_merge (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [15:0]  seg_enable,
  input  logic         merge_stall,
  input  logic [7:0]   fill_valid,
  input  logic [7:0]   fill_segment,
  input  logic [231:0] fill_word,
  input  logic [15:0]  queue_later,
  output logic [15:0]  prefetch_release,
  output logic         m_valid,
  output logic         m_header,
  output logic [25:0]  m_data,
  output logic [15:0]  hit_grant,
  output logic [23:0]  merge_frame,
  output logic         merge_started
);

  // enables, registered here
  // The register file sits at the far end of the band, so its enables are taken
  // into a local register before they fan out to the heads and prefetch entries.
  logic [15:0]          enable;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      enable <= '0;
    else
      enable <= seg_enable;
  end

  // Words are the segment word without its reserved bits:
  // [28] marker, [27:22] tag, [21:11] row, [10:4] column, [3:0] subpixel.
  // A marker carries bits 23:6 of its frame number in [21:4].
  localparam int WORD_BITS = 29;
  localparam int MARKER = 28;
  localparam int TAG = 22;
  localparam int ROW = 11;

  // heads and prefetch entries
  logic [15:0]          head_valid;
  logic [WORD_BITS-1:0] head_word   [16];
  logic [15:0]          head_current;
  logic [WORD_BITS-1:0] prefetch    [16][4];
  logic [1:0]           prefetch_pointer [16];
  logic [2:0]           prefetch_count [16];
  logic [WORD_BITS-1:0] prefetch_oldest [16];
  logic [15:0]          joined;
  logic [15:0]          joining;
  logic                 frame_step;
  logic                 start_step;
  logic [3:0]           later_settle;

  // start pipeline
  logic [15:0]          enable_seen;
  logic [1:0]           start_settle;
  logic [3:0]           scan_index;
  logic                 scan_done;
  logic [23:0]          scan_relative;
  logic [23:0]          scan_min;
  logic [23:0]          relative [16];
  logic [23:0]          earliest_relative;
  logic [23:0]          earliest_frame;
  logic                 ready_now;

  // per-cycle decisions
  logic [15:0]          head_marker;
  logic [5:0]           head_tag [16];
  logic [15:0]          member;
  logic                 running;
  logic [15:0]          later_empty;
  logic [15:0]          missing;
  logic [15:0]          join_missing;
  logic [15:0]          candidate;
  logic [15:0]          current_hit;
  logic                 any_missing;
  logic                 any_join_missing;
  logic                 any_current;
  logic                 grant_enable;
  logic                 close_enable;
  logic                 start_ready;
  logic                 start_enable;
  logic [23:0]          start_frame;
  logic [5:0]           frame_tag;
  logic [23:0]          next_frame;

  logic [23:0]          frame_after;
  logic [17:0]          frame_upper_after;
  logic [17:0]          frame_upper_before;
  logic [17:0]          upper_distance [16];
  logic [15:0]          upper_negative;
  logic [15:0]          marker_near;
  logic [15:0]          marker_behind;
  logic [15:0]          marker_near_close;
  logic [15:0]          marker_behind_close;
  logic [15:0]          head_steady;
  logic [15:0]          head_judged;
  logic [15:0]          head_near;
  logic [15:0]          head_late;
  logic [15:0]          join_drop;

  logic [10:0]          key [16];
  logic                 lower [16][16];
  logic [15:0]          winner;
  logic [15:0]          grant;

  logic [5:0]           head_distance [16];
  logic [5:0]           prefetch_distance [16];
  logic [5:0]           head_after [16];
  logic [5:0]           prefetch_after [16];
  logic [15:0]          start_drop;
  logic [15:0]          join_now;
  logic [15:0]          pop;
  logic [15:0]          load;
  logic [15:0]          fill_here;
  logic [15:0]          fill_over;
  logic [WORD_BITS-1:0] fill_of [16];
  logic [15:0]          joined_next;
  logic [21:0]          hit_fields;
  logic [3:0]           hit_segment;
  logic [15:0]          joined_behind;

  // head fields and membership
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      head_marker[s] = head_word[s][MARKER];
      head_tag[s]    = head_word[s][TAG +: 6];
      member[s]      = joined[s] & enable[s];
      joining[s]     = !joined[s] & enable[s];
    end
  end

  assign running = |member;

  // head markers against the frame, on full frame numbers
  // Joins use these, so that a segment whose deliveries have parted from the merge
  // by 32 frames or more is never placed by its 6-bit tag alone. A 24-bit subtract
  // is too slow for the grant loop, so the marker's upper 18 bits are compared for
  // equality with the frame's upper bits and with those plus and minus one, which
  // with the 6-bit tags places every marker within 127 frames. Farther ones only
  // need the sign of the upper difference, which a register takes a cycle late: the
  // frame's upper bits move by one at most in a cycle, so that sign stays right. The
  // result is registered against the frame of the next cycle, and a marker that has
  // just reached the head waits two cycles.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [5:0] tag_distance;
      logic       borrow;
      logic       equal;
      logic       above;
      logic       below;
      logic       exact;
      tag_distance = head_tag[s] - frame_tag;
      borrow       = head_tag[s] < frame_tag;
      equal        = head_word[s][21:4] == merge_frame[23:6];
      above        = head_word[s][21:4] == frame_upper_after;
      below        = head_word[s][21:4] == frame_upper_before;
      exact        = (equal & !borrow) | (above & borrow);
      marker_near[s]         = exact & !tag_distance[5];
      marker_behind[s]       = (equal & borrow) | below | (!equal & !above & !below & upper_negative[s]);
      marker_near_close[s]   = (marker_near[s] & (tag_distance != 6'd0)) | (exact & (tag_distance == 6'd32));
      marker_behind_close[s] = marker_behind[s] | (exact & (tag_distance == 6'd0));
      upper_distance[s]      = head_word[s][21:4] - merge_frame[23:6];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      upper_negative <= '0;
      head_steady    <= '0;
      head_judged    <= '0;
      head_near      <= '0;
      head_late      <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        upper_negative[s] <= upper_distance[s][17];
      end
      head_steady <= ~load & {16{!start_enable}};
      head_judged <= ~load & {16{!start_enable}} & head_steady;
      head_near   <= close_enable ? marker_near_close : marker_near;
      head_late   <= close_enable ? marker_behind_close : marker_behind;
    end
  end

  // head states
  // An empty head is later only when the front end holds a word of a later frame and
  // nothing of the segment is on its way. The bank judged that against last cycle's
  // frame, so it is ignored right after a close. After a start it is ignored for 12
  // cycles, because fe_far was judged against the front ends' copy of the frame
  // from before the start until two clk_div4 edges and a capture have passed.
  // A joining segment holds the close, but not the grant, until a marker of the current
  // frame or later stands at its head, so that it joins whatever its phase. Grant and
  // close need a running merge anyway, so the missing terms leave that out.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      later_empty[s] = queue_later[s] & !frame_step & (later_settle == 4'd0) & (prefetch_count[s] == 3'd0);
      join_drop[s]   = joining[s] & head_valid[s] & !start_step & (!head_marker[s] | (head_judged[s] & head_late[s]));
      missing[s]     = member[s] & !head_valid[s] & !later_empty[s];
      join_missing[s] = joining[s] & !head_valid[s] & !later_empty[s]
                      | join_drop[s]
                      | (joining[s] & head_valid[s] & head_marker[s] & !head_judged[s]);
      candidate[s]   = member[s] & head_valid[s] & !head_marker[s];
      current_hit[s] = candidate[s] & head_current[s];
    end
  end

  assign any_missing  = |missing;
  assign any_join_missing = |join_missing;
  assign any_current  = |current_hit;
  assign grant_enable = running & !any_missing & any_current & !merge_stall & !start_step;
  assign close_enable = running & !any_missing & !any_join_missing & !any_current & !merge_stall & !start_step;
  assign start_enable = start_ready & !merge_stall;

  // grant: all pairs of current rows, ties to the lower segment
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      key[s] = head_word[s][ROW +: 11];
    end
    for (int s = 0; s < 16; s++) begin
      for (int t = 0; t < 16; t++) begin
        lower[s][t] = 1'b0;
      end
    end
    for (int s = 0; s < 16; s++) begin
      for (int t = s + 1; t < 16; t++) begin
        lower[s][t] = (key[s] <= key[t]);
      end
    end
    for (int s = 0; s < 16; s++) begin
      winner[s] = current_hit[s];
      for (int t = 0; t < s; t++) begin
        winner[s] = winner[s] & !(current_hit[t] & lower[t][s]);
      end
      for (int t = s + 1; t < 16; t++) begin
        winner[s] = winner[s] & !(current_hit[t] & !lower[s][t]);
      end
      grant[s] = winner[s] & grant_enable;
    end
  end

  // frame after this cycle
  assign frame_tag  = merge_frame[5:0];
  assign next_frame = start_enable ? start_frame : (close_enable ? frame_after : merge_frame);

  // distances from the frame, before and after a close
  // Both are formed from registers, so the late close decision only selects.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      head_distance[s]     = head_tag[s] - frame_tag;
      prefetch_distance[s] = prefetch_oldest[s][TAG +: 6] - frame_tag;
      head_after[s]        = close_enable ? head_distance[s] - 6'd1 : head_distance[s];
      prefetch_after[s]    = close_enable ? prefetch_distance[s] - 6'd1 : prefetch_distance[s];
    end
  end

  // drops, joins and head loads
  // A joining marker of the current frame joins in the cycle that closes that frame
  // too, and is dropped with the joined markers. A marker 32 frames ahead or more
  // waits at the head until the merge comes within 31 frames of it. At a start every
  // enabled head is a marker, the earliest are dropped and their segments join, and
  // the others join by the same rule in the next cycle.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic idle_drop;
      start_drop[s]  = enable[s] & head_valid[s] & (relative[s] == earliest_relative);
      join_now[s]    = joining[s] & running & head_valid[s] & head_marker[s] & head_judged[s] & head_near[s] & !start_step;
      idle_drop      = running ? join_drop[s] : (joining[s] & head_valid[s] & !head_marker[s]);
      pop[s]         = grant[s]
                     | (close_enable & (member[s] | join_now[s]) & head_valid[s] & head_marker[s] & head_current[s])
                     | (start_enable & start_drop[s])
                     | idle_drop;
      load[s]        = enable[s] & (prefetch_count[s] != 3'd0) & (!head_valid[s] | pop[s]);
      joined_next[s] = enable[s] & (joined[s] | join_now[s] | (start_enable & start_drop[s]));
    end
  end

  // fill path from the banks
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      fill_here[s] = fill_valid[s / 2] & (fill_segment[s / 2] == s[0]);
      fill_of[s]   = fill_word[WORD_BITS * (s / 2) +: WORD_BITS];
    end
  end

  // oldest prefetch entry, at the pointer
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      prefetch_oldest[s] = prefetch[s][prefetch_pointer[s]];
    end
  end

  // heads
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        head_word[s] <= '0;
      end
      head_valid   <= '0;
      head_current <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        logic [5:0] distance;
        distance         = load[s] ? prefetch_after[s] : head_after[s];
        head_word[s]    <= load[s] ? prefetch_oldest[s] : head_word[s];
        head_current[s] <= (distance == 6'd0);
        head_valid[s]   <= enable[s] & (load[s] | (head_valid[s] & !pop[s]));
      end
    end
  end

  // prefetch entries
  // Entries stay where they are written, and the pointer names the oldest one. A fill
  // takes the entry after those held at the start of the cycle, so its write does not
  // wait for the head load. The bank's credits keep a fill from meeting four held entries.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        for (int i = 0; i < 4; i++) begin
          prefetch[s][i] <= '0;
        end
        prefetch_pointer[s] <= '0;
        prefetch_count[s]   <= '0;
      end
      prefetch_release <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        logic [1:0] free;
        free = prefetch_pointer[s] + prefetch_count[s][1:0];
        for (int i = 0; i < 4; i++) begin
          if (fill_here[s] & (free == 2'(i))) begin
            prefetch[s][i] <= fill_of[s];
          end
        end
        prefetch_pointer[s] <= prefetch_pointer[s] + 2'(load[s]);
        prefetch_count[s]   <= enable[s] ? prefetch_count[s] - 3'(load[s]) + 3'(fill_here[s]) : 3'd0;
      end
      prefetch_release <= load;
    end
  end

  // segment states and frame
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      joined        <= '0;
      merge_frame   <= '0;
      merge_started <= 1'b0;
      frame_step    <= 1'b0;
      start_step    <= 1'b0;
      later_settle  <= '0;
    end else begin
      joined        <= joined_next;
      merge_frame   <= next_frame;
      merge_started <= |joined_next;
      frame_step    <= start_enable | close_enable;
      start_step    <= start_enable;
      if (start_enable) begin
        later_settle <= 4'd12;
      end else if (later_settle != 4'd0) begin
        later_settle <= later_settle - 4'd1;
      end
    end
  end

  // neighbours of the frame number, kept in registers
  // A close selects them ready-made, so that its late decision meets no carry chain.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_after        <= 24'd1;
      frame_upper_after  <= 18'd1;
      frame_upper_before <= 18'h3FFFF;
    end else if (start_enable) begin
      frame_after        <= start_frame + 24'd1;
      frame_upper_after  <= start_frame[23:6] + 18'd1;
      frame_upper_before <= start_frame[23:6] - 18'd1;
    end else if (close_enable) begin
      frame_after        <= frame_after + 24'd1;
      frame_upper_after  <= frame_after[23:6] + 18'd1;
      frame_upper_before <= frame_after[23:6] - 18'd1;
    end
  end

  // start: earliest enabled marker on full frame numbers
  // Frame numbers are ordered from an eighth of the number range below the stopped
  // merge's frame, so the markers may lie up to 2^23 - 2^21 frames on either side
  // of it. The heads and the frame stand still while the merge waits to start, so
  // one comparator scans the sixteen heads, one a cycle, and the earliest frame and
  // the start frame follow in two register stages. A start thus needs 19 cycles with
  // unchanged enables, and any change starts the scan again.
  always_comb begin
    logic all_markers;
    all_markers = 1'b1;
    for (int s = 0; s < 16; s++) begin
      all_markers  = all_markers & (!enable[s] | (head_valid[s] & head_marker[s]));
      relative[s]  = enable[s] ? {(head_word[s][21:19] - merge_frame[23:21]) ^ 3'b100, head_word[s][18:4], head_tag[s]} : 24'hFFFFFF;
    end
    scan_relative = relative[scan_index];
    ready_now     = !running & (enable != 16'd0) & all_markers;
    start_ready   = ready_now & (enable == enable_seen) & scan_done & (start_settle == 2'd3);
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen       <= '0;
      start_settle      <= '0;
      scan_index        <= '0;
      scan_done         <= 1'b0;
      scan_min          <= '0;
      earliest_relative <= '0;
      earliest_frame    <= '0;
      start_frame       <= '0;
    end else begin
      enable_seen       <= enable;
      earliest_relative <= scan_min;
      earliest_frame    <= {(scan_min[23:21] ^ 3'b100) + merge_frame[23:21], scan_min[20:0]};
      start_frame       <= earliest_frame + 24'd1;
      if (!ready_now | (enable != enable_seen)) begin
        scan_index   <= '0;
        scan_done    <= 1'b0;
        start_settle <= 2'd0;
      end else if (!scan_done) begin
        if ((scan_index == 4'd0) | (scan_relative < scan_min)) begin
          scan_min <= scan_relative;
        end
        scan_index <= scan_index + 4'd1;
        scan_done  <= (scan_index == 4'd15);
      end else if (start_settle != 2'd3) begin
        start_settle <= start_settle + 2'd1;
      end
    end
  end

  // output item
  always_comb begin
    hit_fields  = '0;
    hit_segment = '0;
    for (int s = 0; s < 16; s++) begin
      hit_fields  = hit_fields | (head_word[s][21:0] & {22{winner[s]}});
      hit_segment = hit_segment | (4'(s) & {4{winner[s]}});
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      m_valid   <= 1'b0;
      m_header  <= 1'b0;
      m_data    <= '0;
      hit_grant <= '0;
    end else begin
      m_valid   <= grant_enable | close_enable | start_enable;
      m_header  <= close_enable | start_enable;
      m_data    <= grant_enable ? {hit_fields[21:11], hit_segment, hit_fields[10:0]} : {2'd0, next_frame};
      hit_grant <= grant;
    end
  end

  // A joined head behind the merge has no rule and would stall frame order for good.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      joined_behind[s] = member[s] & head_valid[s] & head_distance[s][5];
    end
  end

  joined_head_behind : assert property (@(posedge clk_core) disable iff (!rst_n) joined_behind == 16'd0);

  // A fill into four held entries would overwrite the oldest; the bank's credits rule it out.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      fill_over[s] = fill_here[s] & prefetch_count[s][2] & !load[s];
    end
  end

  prefetch_overflow : assert property (@(posedge clk_core) disable iff (!rst_n) fill_over == 16'd0);

endmodule
