// Self-checking top-level testbench of the event packer

module epk_tb;

  localparam int SEGMENTS = 16;
  localparam int SKID_DEPTH = 2;
  localparam int FRAME_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h4550_4B01;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_SEG_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FIFO_PEAK = 8'h05;
  localparam logic [7:0] ADDR_FRAMES = 8'h08;
  localparam logic [7:0] ADDR_OUT_WORDS = 8'h09;
  localparam logic [7:0] ADDR_STALLS = 8'h0A;
  localparam logic [7:0] ADDR_HITS = 8'h10;
  localparam logic [7:0] ADDR_TAG_ERRORS = 8'h20;

  typedef struct packed {
    logic [31:0] word;
    logic [31:0] frame;
  } rx_entry_t;

  typedef struct packed {
    logic        marker;
    logic [31:0] frame;
    logic [10:0] row;
    logic [10:0] column;
    logic [3:0]  sub;
  } item_t;

  typedef struct packed {
    logic [7:0]  data;
    logic [1:0]  position;
    logic [63:0] appear;
  } out_byte_t;

  // Decoded item (kind 1 header, 2 hit)
  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  length_code;
    logic [23:0] number;
    logic [10:0] row;
    logic [10:0] column;
    logic [3:0]  sub;
  } decoded_t;

  typedef enum logic [1:0] {SEG_IDLE, SEG_JOINING, SEG_JOINED, SEG_LEAVING} seg_state_t;

  // We keep the receiver queues, stimulus, model and decoder in a class because Verilator copies a module
  // function into every caller, and the bench then grows too large to compile.
  class bench_model;

    string error = "";

    function void failure(string message);
      if (error == "")
        error = message;
    endfunction

    // Random numbers

    int unsigned state = 1;

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % limit);
    endfunction

    // Receiver queues and stimulus

    rx_entry_t queue [SEGMENTS][$];
    bit        silent [SEGMENTS];
    bit        mix_on = 0;
    longint    mix_bits = 0;
    longint    mix_hits = 0;

    function logic [31:0] hit_word(int frame, int row, int column, int sub);
      return {1'b0, 6'(frame), 11'(row), 7'(column), 4'(sub), 3'(next())};
    endfunction

    function logic [31:0] marker_word(int frame);
      return {1'b1, 6'(frame), 25'(next())};
    endfunction

    function void push_word(int s, logic [31:0] word, int frame);
      rx_entry_t entry;
      entry.word = word;
      entry.frame = frame;
      queue[s].push_back(entry);
    endfunction

    function void send_hit(int frame, int row, int column, int sub);
      push_word(column / 128, hit_word(frame, row, column % 128, sub), frame);
    endfunction

    function void send_marker(int s, int frame);
      push_word(s, marker_word(frame), frame);
    endfunction

    function void send_markers(int frame);
      for (int s = 0; s < SEGMENTS; s++)
        send_marker(s, frame);
    endfunction

    function void set_last_tag_bit(int s, int bit_index, bit value);
      queue[s][queue[s].size() - 1].word[25 + bit_index] = value;
    endfunction

    // One raster-ordered frame
    function void send_frame(int frame, int hits, int short_percent, int long_gap, int row_step);
      int row;
      int column;
      int gap;
      int in_row;
      bit short_gap;
      row = below(24);
      while (hits > 0 && row < 2048) begin
        in_row = 1 + below(14);
        column = below(mix_on ? 1400 : 1900);
        for (int k = 0; k < in_row && hits > 0; k++) begin
          gap = 0;
          if (k > 0) begin
            if (mix_on)
              short_gap = mix_bits * 100 > 1550 * mix_hits ? below(100) < 85 : below(100) < 15;
            else
              short_gap = below(100) < short_percent;
            gap = short_gap ? below(8) : 8 + below(long_gap);
            column += gap;
          end
          if (column > 2047)
            break;
          send_hit(frame, row, column, below(16));
          hits--;
          if (mix_on) begin
            mix_bits += k == 0 ? 32 : gap < 8 ? 8 : gap < 1024 ? 16 : 32;
            mix_hits++;
          end
        end
        row += 1 + below(row_step);
      end
      send_markers(frame);
    endfunction

    function bit receivers_empty();
      for (int s = 0; s < SEGMENTS; s++)
        if (!silent[s] && queue[s].size() > 0)
          return 0;
      return 1;
    endfunction

    // Model state

    item_t       items [SEGMENTS][$];
    seg_state_t  seg_state [SEGMENTS];
    int          join_frame [SEGMENTS];
    int          joined_at [SEGMENTS];
    int          held_frame = -1;
    bit          push [SEGMENTS];
    bit          synced [SEGMENTS];
    int          fe_frame [SEGMENTS];
    int          tag_errors [SEGMENTS];
    int          hits [SEGMENTS];
    int          frames;
    int          words;
    bit          started;
    int          merge_frame;
    int          header_offset;
    int          last_header;
    int          epoch;
    bit          epoch_set;
    logic [31:0] shadow_control;
    logic [31:0] shadow_seg_enable;
    logic [31:0] shadow_window;
    logic [15:0] enable_now;

    // Decoder and statistics

    out_byte_t bytes [$];
    bit        in_frame;
    bit        previous_valid;
    int        previous_row;
    int        previous_column;
    longint    header_time [$];
    int        header_number [$];
    int        header_hits [$];
    int        hits_since_header = 0;
    longint    token_bits = 0;
    longint    token_hits = 0;
    int        hits_of_segment [SEGMENTS];
    longint    last_hit_appear = 0;
    int        last_hit_row = 0;
    int        last_hit_column = 0;
    int        watch_row = -1;
    int        watch_count = 0;
    longint    watch_first_ps = 0;
    longint    watch_last_ps = 0;
    bit        keep_items = 0;
    decoded_t  decoded [$];

    function string describe(item_t item);
      if (item.marker)
        return $sformatf("marker of frame %0d", item.frame);
      return $sformatf("hit of frame %0d row %0d column %0d sub %0d", item.frame, item.row, item.column, item.sub);
    endfunction

    function void reset();
      for (int s = 0; s < SEGMENTS; s++) begin
        items[s].delete();
        seg_state[s] = SEG_JOINING;
        join_frame[s] = -1;
        joined_at[s] = -1;
        push[s] = 1;
        synced[s] = 0;
        fe_frame[s] = 0;
        tag_errors[s] = 0;
        hits[s] = 0;
      end
      frames = 0;
      words = 0;
      held_frame = -1;
      started = 0;
      merge_frame = 0;
      header_offset = 0;
      last_header = 0;
      epoch = 0;
      epoch_set = 0;
      shadow_control = 32'h1;
      shadow_seg_enable = 32'hFFFF;
      shadow_window = 32'h7;
      enable_now = 16'hFFFF;
      bytes.delete();
      in_frame = 0;
      previous_valid = 0;
      hits_since_header = 0;
    endfunction

    // Front-end tag check

    function void word(int s, logic [31:0] value, int intended);
      logic [5:0] tag;
      int offset;
      int frame;
      item_t item;
      tag = value[30:25];
      if (!synced[s]) begin
        if (!value[31])
          return;
        synced[s] = 1;
        frame = intended - ((intended - int'(tag)) & 63);
        // The block numbers frames from the first marker after reset, read as its bare tag
        if (!epoch_set) begin
          epoch = frame - int'(tag);
          epoch_set = 1;
        end
      end else begin
        offset = (int'(tag) - fe_frame[s]) & 63;
        if (offset >= 32) begin
          tag_errors[s]++;
          return;
        end
        if (offset != 0)
          tag_errors[s]++;
        frame = fe_frame[s] + offset;
      end
      fe_frame[s] = value[31] ? frame + 1 : frame;
      if (!push[s] || seg_state[s] == SEG_IDLE)
        return;
      if (seg_state[s] == SEG_JOINING && join_frame[s] >= 0) begin
        if (!value[31] || frame < join_frame[s])
          return;
        seg_state[s] = SEG_JOINED;
        join_frame[s] = -1;
        joined_at[s] = frame;
      end
      item.marker = value[31];
      item.frame = frame;
      item.row = value[24:14];
      item.column = 11'(s * 128) + 11'(value[13:7]);
      item.sub = value[6:3];
      items[s].push_back(item);
    endfunction

    // Merge, stepped by the output

    function void update_started();
      for (int s = 0; s < SEGMENTS; s++)
        if (seg_state[s] == SEG_JOINED || seg_state[s] == SEG_LEAVING)
          return;
      started = 0;
    endfunction

    function void commit_idle(int s);
      items[s].delete();
      seg_state[s] = SEG_IDLE;
      update_started();
    endfunction

    function void start(int number);
      int earliest;
      int expected;
      bit any;
      any = 0;
      earliest = 0;
      for (int s = 0; s < SEGMENTS; s++)
        if (seg_state[s] == SEG_LEAVING)
          commit_idle(s);
      for (int s = 0; s < SEGMENTS; s++) begin
        if (seg_state[s] != SEG_JOINING)
          continue;
        while (items[s].size() > 0 && !items[s][0].marker)
          void'(items[s].pop_front());
        if (items[s].size() == 0) begin
          failure($sformatf("the merge started with header %0d while segment %0d had sent no marker", number, s));
          return;
        end
        if (!any || int'(items[s][0].frame) < earliest)
          earliest = items[s][0].frame;
        any = 1;
      end
      if (!any) begin
        failure($sformatf("frame header %0d while no segment is enabled", number));
        return;
      end
      merge_frame = earliest + 1;
      expected = (merge_frame - epoch) & FRAME_MASK;
      if (number != expected)
        failure($sformatf("start header %0d, expected %0d (earliest marker of frame %0d, tag %0d)",
                          number, expected, (earliest - epoch) & FRAME_MASK, earliest & 63));
      header_offset = merge_frame - number;
      for (int s = 0; s < SEGMENTS; s++) begin
        if (seg_state[s] != SEG_JOINING)
          continue;
        joined_at[s] = items[s][0].frame;
        if (int'(items[s][0].frame) < merge_frame)
          void'(items[s].pop_front());
        seg_state[s] = SEG_JOINED;
      end
      started = 1;
    endfunction

    function void close(int number);
      item_t head;
      int expected;
      for (int s = 0; s < SEGMENTS; s++) begin
        if (seg_state[s] != SEG_JOINED && seg_state[s] != SEG_LEAVING)
          continue;
        if (items[s].size() == 0) begin
          if (seg_state[s] == SEG_LEAVING) begin
            commit_idle(s);
            continue;
          end
          failure($sformatf("frame %0d closed while segment %0d had no word at its head", merge_frame - header_offset, s));
          return;
        end
        head = items[s][0];
        if (int'(head.frame) < merge_frame)
          failure($sformatf("segment %0d holds a %s behind frame %0d", s, describe(head), merge_frame));
        if (!head.marker && int'(head.frame) == merge_frame) begin
          if (seg_state[s] == SEG_LEAVING) begin
            commit_idle(s);
            continue;
          end
          failure($sformatf("frame %0d closed before segment %0d's %s", merge_frame - header_offset, s, describe(head)));
        end
        if (head.marker && int'(head.frame) == merge_frame)
          void'(items[s].pop_front());
      end
      merge_frame++;
      expected = (merge_frame - header_offset) & FRAME_MASK;
      if (number != expected)
        failure($sformatf("frame header %0d, expected %0d", number, expected));
    endfunction

    // A start joins every segment here at once, but the block keeps one whose marker is 32 or more frames ahead
    // joining until the merge comes within 31 frames of it. The output is the same, except that the merge stops
    // when every other segment is disabled.
    function bit joins_later(int s);
      return items[s].size() > 0 && items[s][0].marker && int'(items[s][0].frame) - merge_frame >= 32;
    endfunction

    function void header(int number);
      bit joined;
      bit leaving_empty;
      joined = 0;
      leaving_empty = 1;
      for (int s = 0; s < SEGMENTS; s++) begin
        if (seg_state[s] == SEG_JOINED && !joins_later(s))
          joined = 1;
        if (seg_state[s] == SEG_LEAVING && items[s].size() != 0)
          leaving_empty = 0;
      end
      // With every joined segment disabled the merge stopped, and a header that is not the next close starts it
      // again. A restart can give the number of the next close too, but a close needs a marker at every joined head.
      if (started && !joined && (leaving_empty || number != ((merge_frame + 1 - header_offset) & FRAME_MASK))) begin
        for (int s = 0; s < SEGMENTS; s++) begin
          if (seg_state[s] == SEG_LEAVING)
            commit_idle(s);
          if (seg_state[s] == SEG_JOINED)
            seg_state[s] = SEG_JOINING;
        end
        update_started();
      end
      if (!started)
        start(number);
      else
        close(number);
      last_header = number;
      frames++;
    endfunction

    // A joining segment's first granted hit tells us at which marker it joined
    function void resolve_join(int s, int row, int column, int sub);
      for (int i = 1; i < items[s].size(); i++) begin
        if (items[s][i].marker || int'(items[s][i].frame) != merge_frame)
          continue;
        if (items[s][i].row != row || items[s][i].column != column || items[s][i].sub != sub)
          continue;
        if (!items[s][i - 1].marker)
          break;
        joined_at[s] = items[s][i - 1].frame;
        for (int k = 0; k < i; k++)
          void'(items[s].pop_front());
        seg_state[s] = SEG_JOINED;
        return;
      end
      failure($sformatf("hit row %0d column %0d of joining segment %0d in frame %0d is not the first hit after a marker",
                        row, column, s, merge_frame - header_offset));
    endfunction

    function void hit(int row, int column, int sub);
      int s;
      item_t head;
      s = column / 128;
      if (!started) begin
        failure($sformatf("hit row %0d column %0d before the merge started", row, column));
        return;
      end
      if (seg_state[s] == SEG_IDLE) begin
        failure($sformatf("hit row %0d column %0d of disabled segment %0d", row, column, s));
        return;
      end
      if (seg_state[s] == SEG_JOINING && join_frame[s] >= 0) begin
        failure($sformatf("hit row %0d column %0d of segment %0d before it sent a marker of frame %0d or later",
                          row, column, s, join_frame[s]));
        return;
      end
      if (seg_state[s] == SEG_JOINING)
        resolve_join(s, row, column, sub);
      if (error != "")
        return;
      if (items[s].size() == 0) begin
        failure($sformatf("hit row %0d column %0d sub %0d of segment %0d was never sent", row, column, sub, s));
        return;
      end
      head = items[s][0];
      if (head.marker || int'(head.frame) != merge_frame || head.row != row || head.column != column || head.sub != sub)
        failure($sformatf("hit row %0d column %0d sub %0d in frame %0d, expected segment %0d's %s",
                          row, column, sub, merge_frame - header_offset, s, describe(head)));
      for (int t = 0; t < SEGMENTS; t++) begin
        if (t == s || (seg_state[t] != SEG_JOINED && seg_state[t] != SEG_LEAVING))
          continue;
        if (items[t].size() == 0) begin
          if (seg_state[t] == SEG_LEAVING) begin
            commit_idle(t);
            continue;
          end
          failure($sformatf("hit row %0d column %0d granted while segment %0d had no word at its head", row, column, t));
          return;
        end
        head = items[t][0];
        if (int'(head.frame) < merge_frame)
          failure($sformatf("segment %0d holds a %s behind frame %0d", t, describe(head), merge_frame));
        if (!head.marker && int'(head.frame) == merge_frame && (int'(head.row) < row || (int'(head.row) == row && t < s))) begin
          if (seg_state[t] == SEG_LEAVING) begin
            commit_idle(t);
            continue;
          end
          failure($sformatf("hit row %0d of segment %0d granted ahead of segment %0d's %s", row, s, t, describe(head)));
        end
      end
      void'(items[s].pop_front());
      hits[s]++;
    endfunction

    // Block owes an item
    function bit owes();
      bit any;
      bit marker;
      any = 0;
      for (int s = 0; s < SEGMENTS; s++) begin
        if (seg_state[s] == SEG_LEAVING)
          return 0;
        if (seg_state[s] == SEG_JOINING) begin
          if (started)
            return 0;
          marker = 0;
          foreach (items[s][i])
            if (items[s][i].marker)
              marker = 1;
          if (!marker)
            return 0;
          any = 1;
        end
        if (seg_state[s] == SEG_JOINED) begin
          if (items[s].size() == 0)
            return 0;
          any = 1;
        end
      end
      return any;
    endfunction

    function void settle_leaving();
      for (int s = 0; s < SEGMENTS; s++)
        if (seg_state[s] == SEG_LEAVING && !push[s])
          commit_idle(s);
    endfunction

    // Enable changes

    function void enables_request(logic [15:0] next_enable);
      for (int s = 0; s < SEGMENTS; s++) begin
        if (enable_now[s] && !next_enable[s]) begin
          if (seg_state[s] == SEG_JOINED)
            seg_state[s] = SEG_LEAVING;
          else if (seg_state[s] == SEG_JOINING)
            commit_idle(s);
        end
        if (!enable_now[s] && next_enable[s]) begin
          if (seg_state[s] == SEG_LEAVING)
            commit_idle(s);
          items[s].delete();
          seg_state[s] = SEG_JOINING;
          join_frame[s] = started ? held_frame : -1;
          joined_at[s] = -1;
          push[s] = 1;
        end
      end
    endfunction

    function void enables_done(logic [15:0] next_enable);
      for (int s = 0; s < SEGMENTS; s++)
        if (!next_enable[s])
          push[s] = 0;
      enable_now = next_enable;
    endfunction

    // Undo of a write that never happened
    item_t      saved_items [SEGMENTS][$];
    seg_state_t saved_state [SEGMENTS];
    int         saved_join [SEGMENTS];
    bit         saved_push [SEGMENTS];
    bit         saved_started;

    function void enables_save();
      for (int s = 0; s < SEGMENTS; s++) begin
        saved_items[s] = items[s];
        saved_state[s] = seg_state[s];
        saved_join[s] = join_frame[s];
        saved_push[s] = push[s];
      end
      saved_started = started;
    endfunction

    function void enables_undo();
      for (int s = 0; s < SEGMENTS; s++) begin
        items[s] = saved_items[s];
        seg_state[s] = saved_state[s];
        join_frame[s] = saved_join[s];
        push[s] = saved_push[s];
      end
      started = saved_started;
    endfunction

    function void request_begins(logic [7:0] address, logic [31:0] data);
      logic [31:0] control;
      logic [31:0] seg_enable;
      control = address == ADDR_CONTROL ? data : shadow_control;
      seg_enable = address == ADDR_SEG_ENABLE ? data : shadow_seg_enable;
      if (address == ADDR_CONTROL || address == ADDR_SEG_ENABLE) begin
        enables_save();
        enables_request(control[0] ? seg_enable[15:0] : 16'h0);
      end
    endfunction

    function void request_done(logic [7:0] address, logic [31:0] data);
      case (address)
        ADDR_CONTROL: shadow_control = data & 32'h1;
        ADDR_SEG_ENABLE: shadow_seg_enable = data & 32'hFFFF;
        ADDR_WINDOW: shadow_window = data == 0 ? 1 : data > 7 ? 7 : data;
        ADDR_FRAMES: frames = 0;
        ADDR_OUT_WORDS: words = 0;
        default: ;
      endcase
      if (address >= ADDR_HITS && address < ADDR_HITS + SEGMENTS)
        hits[address - ADDR_HITS] = 0;
      if (address >= ADDR_TAG_ERRORS && address < ADDR_TAG_ERRORS + SEGMENTS)
        tag_errors[address - ADDR_TAG_ERRORS] = 0;
      if (address == ADDR_CONTROL || address == ADDR_SEG_ENABLE)
        enables_done(shadow_control[0] ? shadow_seg_enable[15:0] : 16'h0);
    endfunction

    // Decoder

    function void keep(int kind, int number, int row, int column, int sub, int length);
      decoded_t entry;
      if (!keep_items)
        return;
      entry.kind = 4'(kind);
      entry.length_code = length == 8 ? 0 : length == 16 ? 1 : 2;
      entry.number = 24'(number);
      entry.row = 11'(row);
      entry.column = 11'(column);
      entry.sub = 4'(sub);
      decoded.push_back(entry);
    endfunction

    function void token(logic [31:0] value, int length, out_byte_t first, out_byte_t last);
      int row;
      int column;
      int sub;
      int expected_length;
      if (length == 32 && value[31:28] == 4'b1110) begin
        if (value[27:24] != 0)
          failure($sformatf("frame header %08h with bits 27:24 set", value));
        header_time.push_back(first.appear);
        header_number.push_back(value[23:0]);
        header_hits.push_back(hits_since_header);
        hits_since_header = 0;
        in_frame = 1;
        previous_valid = 0;
        keep(1, value[23:0], 0, 0, 0, 32);
        header(value[23:0]);
        return;
      end
      if (!in_frame)
        failure($sformatf("a %0d-bit hit token before any frame header", length));
      if (length == 32) begin
        if (value[2:0] != 0)
          failure($sformatf("32-bit hit token %08h with bits 2:0 set", value));
        row = value[28:18];
        column = value[17:7];
        sub = value[6:3];
      end else begin
        if (!previous_valid) begin
          failure($sformatf("a %0d-bit token with no earlier hit in its frame", length));
          return;
        end
        row = previous_row;
        column = previous_column + (length == 16 ? int'(value[13:4]) : int'(value[6:4]));
        sub = value[3:0];
        if (column > 2047) begin
          failure($sformatf("a %0d-bit token moves the column to %0d", length, column));
          return;
        end
      end
      if (!previous_valid || row != previous_row)
        expected_length = 32;
      else if (column - previous_column >= 0 && column - previous_column <= 7)
        expected_length = 8;
      else if (column - previous_column >= 8 && column - previous_column <= 1023)
        expected_length = 16;
      else
        expected_length = 32;
      if (length != expected_length)
        failure($sformatf("hit row %0d column %0d coded in %0d bits, the shortest code has %0d", row, column, length, expected_length));
      previous_valid = 1;
      previous_row = row;
      previous_column = column;
      token_bits += length;
      token_hits++;
      hits_since_header++;
      hits_of_segment[column / 128]++;
      last_hit_appear = last.appear;
      last_hit_row = row;
      last_hit_column = column;
      if (row == watch_row) begin
        if (watch_count == 0)
          watch_first_ps = last.appear;
        watch_last_ps = last.appear;
        watch_count++;
      end
      keep(2, 0, row, column, sub, length);
      hit(row, column, sub);
    endfunction

    function void decode_bytes();
      out_byte_t first;
      out_byte_t last;
      logic [31:0] value;
      int length;
      while (bytes.size() > 0 && error == "") begin
        first = bytes[0];
        if (first.data[7:4] == 4'hF) begin
          if (first.position == 0)
            failure("an output word of padding alone");
          do begin
            if (bytes[0].data != 8'hFF)
              failure($sformatf("padding byte %02h is not all ones", bytes[0].data));
            void'(bytes.pop_front());
          end while (bytes.size() > 0 && bytes[0].position != 0);
          continue;
        end
        length = !first.data[7] ? 1 : !first.data[6] ? 2 : 4;
        if (bytes.size() < length)
          return;
        value = 0;
        for (int k = 0; k < length; k++)
          value = (value << 8) | 32'(bytes[k].data);
        last = bytes[length - 1];
        for (int k = 0; k < length; k++)
          void'(bytes.pop_front());
        token(value, length * 8, first, last);
      end
    endfunction

    function void output_word(logic [31:0] value, longint appear);
      out_byte_t entry;
      for (int k = 0; k < 4; k++) begin
        entry.data = value[31 - 8 * k -: 8];
        entry.position = 2'(k);
        entry.appear = appear;
        bytes.push_back(entry);
      end
      words++;
      decode_bytes();
    endfunction

  endclass

  bench_model m = new;

  // Ports

  logic         clk_core = 0;
  logic         rst_n = 1;
  logic [511:0] seg_word = '0;
  logic [15:0]  seg_valid = '0;
  logic [15:0]  seg_credit;
  logic         seg_clk;
  logic [31:0]  out_data;
  logic         out_valid;
  logic         out_ready = 1;
  logic         out_clk;
  logic         clk_spi = 0;
  logic         spi_rst_n = 1;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  epk_top dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .seg_word  (seg_word),
    .seg_valid (seg_valid),
    .seg_credit(seg_credit),
    .seg_clk   (seg_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_clk   (out_clk),
    .clk_spi   (clk_spi),
    .spi_rst_n (spi_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks

  real    core_period = 8.51;
  longint period_ps = 8510;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = longint'(core_period * 1000.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // 100 ns against 8.51 ns, so the register port meets every phase of clk_core
  initial begin
    #37.3;
    forever #50.0 clk_spi = ~clk_spi;
  end

  // Run control

  string       test_name = "workload";
  realtime     test_began = 0;
  int unsigned seed = 1;
  bit          reset_done = 0;
  bit          failed = 0;
  longint      core_cycles = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("ERROR at %0d ps in %s: %s", longint'($realtime * 1000.0), test_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int rand_below(int limit);
    return m.below(limit);
  endfunction

  always @(posedge clk_core)
    if (m.error != "")
      fail(m.error);

  // Segment receivers

  int     rx_credits [SEGMENTS];
  int     rx_sent [SEGMENTS];
  int     rx_sent_from [SEGMENTS];
  longint rx_capture [SEGMENTS];
  int     watch_frame = 32'h7FFF_FFFF;
  int     seg_cycles = 0;
  int     credit_first [SEGMENTS];
  int     credit_fourth [SEGMENTS];
  int     rx_marker_frame [SEGMENTS];

  always @(negedge seg_clk) begin
    seg_cycles++;
    if (rst_n && reset_done)
      for (int s = 0; s < SEGMENTS; s++) begin
        if (seg_credit[s] === 1'b1) begin
          rx_credits[s]++;
          if (rx_credits[s] == 1)
            credit_first[s] = seg_cycles;
          if (rx_credits[s] == SKID_DEPTH)
            credit_fourth[s] = seg_cycles;
          if (rx_credits[s] > SKID_DEPTH)
            fail($sformatf("segment %0d holds %0d credits, more than SKID_DEPTH", s, rx_credits[s]));
        end else if (seg_credit[s] !== 1'b0)
          fail($sformatf("seg_credit[%0d] is unknown", s));
      end
  end

  always @(posedge seg_clk) begin
    rx_entry_t entry;
    for (int s = 0; s < SEGMENTS; s++)
      if (seg_valid[s])
        rx_capture[s] = now_ps();
    #2.0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (rst_n && reset_done && !m.silent[s] && rx_credits[s] > 0 && m.queue[s].size() > 0) begin
        entry = m.queue[s].pop_front();
        rx_credits[s]--;
        rx_sent[s]++;
        if (entry.word[31])
          rx_marker_frame[s] = entry.frame;
        if (int'(entry.frame) >= watch_frame)
          rx_sent_from[s]++;
        seg_valid[s] = 1;
        seg_word[32 * s +: 32] = entry.word;
        m.word(s, entry.word, entry.frame);
      end else begin
        seg_valid[s] = 0;
        seg_word[32 * s +: 32] = m.next();
      end
    end
  end

  // Output link

  int          ready_percent = 100;
  int          ready_burst = 1;
  int          ready_run = 0;
  bit          ready_value = 1;
  bit          ready_stop = 0;
  bit          link_pending = 0;
  logic [31:0] link_data = '0;
  longint      link_appear = 0;
  bit          hold_expected = 0;
  logic [31:0] hold_data = '0;
  longint      word_appear = 0;
  longint      transfers = 0;
  longint      last_transfer_ps = 0;
  int          owed_cycles = 0;
  bit          owes_now = 0;
  bit          receivers_idle = 1;

  always @(posedge out_clk) begin
    if (link_pending) begin
      m.output_word(link_data, link_appear);
      transfers++;
      last_transfer_ps = now_ps();
    end
    link_pending = 0;
    #2.0;
    if (ready_run > 0)
      ready_run--;
    else begin
      ready_value = rand_below(100) < ready_percent;
      ready_run = rand_below(ready_burst);
    end
    out_ready = ready_value && !ready_stop;
  end

  always @(negedge out_clk) begin
    if (rst_n && reset_done) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid is unknown");
      if (hold_expected && (out_valid !== 1'b1 || out_data !== hold_data))
        fail($sformatf("out_valid/out_data went from 1/%08h to %b/%08h before the word was taken", hold_data, out_valid, out_data));
      if (out_valid && !hold_expected)
        word_appear = now_ps() - period_ps;
      link_pending = out_valid && out_ready;
      link_data = out_data;
      link_appear = word_appear;
      hold_expected = out_valid && !out_ready;
      hold_data = out_data;
      if (!out_valid && owes_now) begin
        owed_cycles++;
        if (owed_cycles > 300)
          fail("the block sends nothing although every joined segment has a word at its head");
      end else
        owed_cycles = 0;
    end
  end

  always @(posedge clk_core) begin
    owes_now = m.owes();
    receivers_idle = m.receivers_empty();
  end

  // Receiver and link reset

  int     edges_in_reset = 0;
  int     edges_after_release = 0;
  longint last_core_rise = 0;

  always @(negedge rst_n) begin
    seg_valid = '0;
    for (int s = 0; s < SEGMENTS; s++)
      rx_credits[s] = 0;
    link_pending = 0;
    hold_expected = 0;
    edges_in_reset = 0;
    if (reset_done)
      m.reset();
    #0.1;
    if (reset_done && (seg_credit !== '0 || out_valid !== 1'b0))
      fail($sformatf("seg_credit %04h or out_valid %b still high after rst_n fell", seg_credit, out_valid));
  end

  // Divided clocks

  always @(posedge clk_core) begin
    last_core_rise = now_ps();
    core_cycles++;
    if (rst_n)
      edges_after_release++;
    else begin
      edges_after_release = 0;
      edges_in_reset++;
    end
  end

  function automatic void check_divided_edge(string name);
    if (reset_done && now_ps() != last_core_rise)
      fail($sformatf("%s changed at %0d ps, off the clk_core rising edge at %0d ps", name, now_ps(), last_core_rise));
  endfunction

  always @(seg_clk)
    check_divided_edge("seg_clk");

  always @(out_clk)
    check_divided_edge("out_clk");

  // Divided clock phase after release
  always @(negedge clk_core) begin
    if (reset_done) begin
      if (!rst_n) begin
        if (edges_in_reset >= 1 && (seg_clk !== 1'b0 || out_clk !== 1'b0))
          fail($sformatf("seg_clk %b, out_clk %b while rst_n is low", seg_clk, out_clk));
        if (seg_credit !== '0 || out_valid !== 1'b0)
          fail("seg_credit or out_valid high while rst_n is low");
      end else if (edges_after_release < 3) begin
        if (seg_clk !== 1'b0 || out_clk !== 1'b0)
          fail($sformatf("a divided clock is high %0d clk_core edges after rst_n rose", edges_after_release));
      end else begin
        if (out_clk !== ((edges_after_release - 3) % 2 == 0))
          fail($sformatf("out_clk is %b at clk_core edge %0d after rst_n rose", out_clk, edges_after_release));
        if (seg_clk !== ((edges_after_release - 3) % 4 < 2))
          fail($sformatf("seg_clk is %b at clk_core edge %0d after rst_n rose", seg_clk, edges_after_release));
      end
    end
  end

  // Register port protocol

  always @(posedge reg_ack) begin
    if (reset_done) begin
      if (!reg_req)
        fail("reg_ack rose without reg_req");
      if (!rst_n)
        fail("a register access completed while rst_n is low");
      if (!spi_rst_n)
        fail("reg_ack rose while spi_rst_n is low");
    end
  end

  always @(negedge reg_ack)
    if (reset_done && spi_rst_n && reg_req)
      fail("reg_ack fell while reg_req is high");

  logic        ack_sampled = 0;
  logic [31:0] rdata_sampled = '0;

  always @(negedge clk_spi) begin
    if (reset_done && ack_sampled && reg_ack === 1'b1 && !reg_write && reg_rdata !== rdata_sampled)
      fail($sformatf("reg_rdata went from %08h to %08h while reg_ack is high", rdata_sampled, reg_rdata));
    ack_sampled = reg_ack === 1'b1;
    rdata_sampled = reg_rdata;
  end

  always @(negedge clk_spi)
    if (reset_done && !spi_rst_n && reg_ack !== 1'b0)
      fail("reg_ack high while spi_rst_n is low");

  always @(negedge spi_rst_n) begin
    #0.1;
    if (reset_done && reg_ack !== 1'b0)
      fail("reg_ack did not fall at once when spi_rst_n asserted");
  end

  // Register host

  task automatic spi_step();
    @(posedge clk_spi);
    #5.0;
  endtask

  task automatic wait_ack(logic level);
    int count;
    count = 0;
    do begin
      @(negedge clk_spi);
      if (++count > 400)
        fail($sformatf("reg_ack did not go to %b within 400 clk_spi cycles (address %02h)", level, reg_addr));
    end while (reg_ack !== level);
  endtask

  task automatic reg_setup(bit write, logic [7:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  function automatic void request_begins();
    if (reg_write)
      m.request_begins(reg_addr, reg_wdata);
  endfunction

  // Handshake from reg_req rise
  task automatic reg_handshake(output logic [31:0] value);
    request_begins();
    reg_req = 1;
    wait_ack(1);
    value = reg_rdata;
    if (reg_write)
      m.request_done(reg_addr, reg_wdata);
    spi_step();
    reg_req = 0;
    wait_ack(0);
  endtask

  // Host process, tests post requests
  bit          host_request = 0;
  bit          host_write = 0;
  logic [7:0]  host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_value = '0;

  initial begin
    forever begin
      wait (host_request);
      spi_step();
      reg_setup(host_write, host_address, host_data);
      #10.0;
      reg_handshake(host_value);
      host_request = 0;
    end
  end

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    host_write = write;
    host_address = address;
    host_data = data;
    host_request = 1;
    wait (!host_request);
    value = host_value;
  endtask

  task automatic reg_write_value(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_access(0, address, m.next(), value);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  // Waits

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Drain to a quiet output
  task automatic drain(int limit);
    longint start;
    longint quiet;
    start = core_cycles;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk_core);
      if (core_cycles - start > limit)
        fail($sformatf("no quiet output within %0d clk_core cycles", limit));
      if (receivers_idle && !out_valid && !link_pending && !owes_now)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic wait_header(int number, int limit);
    longint start;
    start = core_cycles;
    while (m.header_number.size() == 0 || m.header_number[m.header_number.size() - 1] != number) begin
      @(posedge clk_core);
      if (core_cycles - start > limit)
        fail($sformatf("frame header %0d not out within %0d clk_core cycles", number, limit));
    end
  endtask

  // End-of-test checks

  bit check_request = 0;
  bit check_credits = 0;

  task automatic check_credits_home();
    for (int s = 0; s < SEGMENTS; s++)
      if (rx_credits[s] != SKID_DEPTH)
        fail($sformatf("segment %0d holds %0d credits when quiet, not SKID_DEPTH", s, rx_credits[s]));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] peak;
    forever begin
      wait (check_request);
      m.settle_leaving();
      for (int s = 0; s < SEGMENTS; s++)
        if (m.seg_state[s] == SEG_JOINED && m.items[s].size() > 0)
          fail($sformatf("segment %0d's %s never came out", s, m.describe(m.items[s][0])));
      if (check_credits)
        check_credits_home();
      for (int s = 0; s < SEGMENTS; s++) begin
        expect_reg(ADDR_HITS + 8'(s), m.hits[s]);
        expect_reg(ADDR_TAG_ERRORS + 8'(s), m.tag_errors[s]);
      end
      expect_reg(ADDR_FRAMES, m.frames);
      expect_reg(ADDR_OUT_WORDS, m.words);
      reg_read(ADDR_FIFO_PEAK, peak);
      reg_read(ADDR_STALLS, value);
      if (peak > 512)
        fail($sformatf("FIFO_PEAK reads %0d, more than the FIFO holds", peak));
      if (value != 0 && peak <= 480)
        fail($sformatf("STALLS reads %0d with FIFO_PEAK %0d, at or below the stall level", value, peak));
      reg_read(ADDR_STATUS, value);
      if (value[24] !== m.started || (m.started && value[23:0] !== 24'(m.last_header)))
        fail($sformatf("STATUS reads %08h, expected started %b at frame %0d", value, m.started, m.last_header));
      check_request = 0;
    end
  end

  task automatic finish_checks(bit credits);
    check_credits = credits;
    check_request = 1;
    wait (!check_request);
  endtask

  // Resets

  task automatic reset_block(real low_ns);
    rst_n = 0;
    #(low_ns);
    @(negedge clk_core);
    #1.3;
    rst_n = 1;
  endtask

  // From a random state a reset synchronizer may start low, and the flops behind it then never see a reset edge.
  // So we release each reset for the two edges of its synchronizer and assert it again before the third, which
  // gives that edge while no register runs unreset.
  task automatic start_block();
    rst_n = 1;
    spi_rst_n = 1;
    #1.0;
    rst_n = 0;
    spi_rst_n = 0;
    cycles(4);
    @(negedge clk_core);
    rst_n = 1;
    repeat (2) @(posedge clk_core);
    #1.0;
    rst_n = 0;
    @(negedge clk_spi);
    spi_rst_n = 1;
    repeat (2) @(posedge clk_spi);
    #1.0;
    spi_rst_n = 0;
    cycles(12);
    reset_done = 1;
    m.reset();
    #20.0;
    @(negedge clk_spi);
    spi_rst_n = 1;
    @(negedge clk_core);
    #1.3;
    rst_n = 1;

    // Initial credits
    seg_cycles = 0;
    repeat (12) @(negedge seg_clk);
    for (int s = 0; s < SEGMENTS; s++)
      if (rx_credits[s] != SKID_DEPTH || credit_fourth[s] - credit_first[s] != SKID_DEPTH - 1)
        fail($sformatf("segment %0d got %0d credits after reset, in clk_div4 cycles %0d to %0d",
                       s, rx_credits[s], credit_first[s], credit_fourth[s]));
  endtask

  // Tests

  task automatic test_workload();
    int frames;
    int first;
    int last;
    longint hits;
    longint span_ps;
    int per_kcycle;
    logic [31:0] peak;
    frames = 36;
    m.mix_on = 1;
    m.send_markers(2);
    for (int f = 3; f < 3 + frames; f++)
      m.send_frame(f, 480, 0, 100, 20);
    m.mix_on = 0;
    wait_header(3 + frames, 80000);
    drain(20000);

    // Hits per 1000 clk_core cycles: the hits between the output words that carry the header of the fourth frame and
    // the header after the last frame, over the time between those two words' appearance on out_data in clk_core
    // periods. The first three frames are left out while the queues fill. Each frame costs one close cycle.
    first = 3;
    last = m.header_number.size() - 1;
    hits = 0;
    for (int i = first + 1; i <= last; i++)
      hits += m.header_hits[i];
    span_ps = m.header_time[last] - m.header_time[first];
    per_kcycle = int'((hits * 1000 * period_ps + span_ps / 2) / span_ps);
    $display("FIGURE hits_per_kcycle %0d", per_kcycle);
    $display("FIGURE token_bits_x100 %0d", int'((m.token_bits * 100 + m.token_hits / 2) / m.token_hits));
    reg_read(ADDR_FIFO_PEAK, peak);
    $display("FIGURE fifo_peak %0d", peak);
    $display("workload: %0d hits in %0d frames, measured over %0d hits and %0d clk_core cycles",
             m.token_hits, last, hits, span_ps / period_ps);
    if (m.token_bits * 100 < 1500 * m.token_hits || m.token_bits * 100 > 1600 * m.token_hits)
      fail("the workload's token mix is outside 15 to 16 bits a hit");
    // We fail only far below the goal, where grants are being lost. The goal itself is judged from the figure.
    if (per_kcycle < 950)
      fail($sformatf("%0d hits per 1000 clk_core cycles", per_kcycle));
    finish_checks(1);
  endtask

  task automatic feed_frames(int first, int count, int max_hits, int gap_ns);
    int hits;
    for (int f = first; f < first + count; f++) begin
      hits = rand_below(10) == 0 ? 0 : rand_below(max_hits);
      m.send_frame(f, hits, rand_below(100), rand_below(8) == 0 ? 1100 : 200, 1 + rand_below(30));
      #(real'(rand_below(gap_ns)));
    end
  endtask

  task automatic test_random();
    bit feeding;
    reg_write_value(ADDR_WINDOW, 1 + rand_below(7));
    m.send_markers(2);
    feeding = 1;
    fork
      begin
        feed_frames(3, 80, 260, 2500);
        feeding = 0;
      end

      // Window and link changes
      while (feeding) begin
        cycles(1000 + rand_below(4000));
        ready_percent = 30 + rand_below(71);
        ready_burst = 1 + rand_below(24);
        ready_stop = rand_below(4) == 0;
        if (rand_below(2) == 0)
          reg_write_value(ADDR_WINDOW, 1 + rand_below(7));
      end
    join
    ready_stop = 0;
    drain(80000);
    ready_percent = 100;
    finish_checks(1);
  endtask

  // Sent words from a frame on
  function automatic void watch_from(int from_frame);
    watch_frame = from_frame;
    for (int s = 0; s < SEGMENTS; s++)
      rx_sent_from[s] = 0;
  endfunction

  task automatic check_window_hold(int blocked, int merge_at, int limit);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[24] !== 1'b1 || int'(status[23:0]) != merge_at)
      fail($sformatf("STATUS reads %08h, expected the merge started at frame %0d", status, merge_at));
    for (int s = 0; s < SEGMENTS; s++) begin
      if (s == blocked)
        continue;
      if (rx_sent_from[s] > SKID_DEPTH)
        fail($sformatf("segment %0d sent %0d words of frame %0d or later with window %0d at frame %0d",
                       s, rx_sent_from[s], merge_at + limit, limit, merge_at));
      if (m.queue[s].size() > 0 && int'(m.queue[s][0].frame) < merge_at + limit)
        fail($sformatf("segment %0d still holds a word of frame %0d", s, m.queue[s][0].frame));
    end
  endtask

  task automatic test_window();
    int sent_then;
    reg_write_value(ADDR_WINDOW, 2);
    m.send_markers(2);
    cycles(200);

    // Segment 7 holds frame 3
    m.silent[7] = 1;
    watch_from(5);
    for (int f = 3; f < 12; f++)
      m.send_frame(f, 80, 50, 200, 20);
    cycles(800);
    check_window_hold(7, 3, 2);

    // Window widened while held
    watch_from(8);
    reg_write_value(ADDR_WINDOW, 5);
    cycles(800);
    check_window_hold(7, 3, 5);
    m.silent[7] = 0;
    drain(30000);
    check_credits_home();

    // Queue full behind a held merge
    reg_write_value(ADDR_WINDOW, 7);
    m.silent[7] = 1;
    for (int row = 0; row < 12; row++)
      for (int k = 0; k < 30; k++)
        m.send_hit(12, row * 4, 256 + k * 4, k % 16);
    m.send_frame(12, 60, 50, 200, 40);
    for (int f = 13; f < 16; f++)
      m.send_frame(f, 40, 50, 200, 40);
    cycles(2400);
    sent_then = rx_sent[2];
    cycles(400);
    if (rx_sent[2] != sent_then || m.queue[2].size() == 0)
      fail("segment 2 kept sending with its queue full");
    $display("window: segment 2 stopped after %0d words with its queue full", sent_then);
    m.silent[7] = 0;
    drain(40000);
    finish_checks(1);
  endtask

  task automatic check_tag_errors();
    for (int s = 0; s < SEGMENTS; s++)
      expect_reg(ADDR_TAG_ERRORS + 8'(s), m.tag_errors[s]);
  endtask

  task automatic test_faults();
    longint resumed;
    rx_entry_t marker;
    m.send_markers(2);

    // Empty frames, one lone hit
    m.send_markers(3);
    m.send_markers(4);
    m.send_hit(5, 10, 300, 1);
    m.send_markers(5);
    m.send_frame(6, 120, 40, 200, 10);
    m.send_markers(7);

    // One lost marker per segment
    m.send_frame(8, 150, 40, 200, 10);
    for (int s = 0; s < 8; s++)
      void'(m.queue[s].pop_back());
    m.send_frame(9, 150, 40, 200, 10);
    for (int s = 8; s < SEGMENTS; s++)
      void'(m.queue[s].pop_back());
    m.send_frame(10, 150, 40, 200, 10);

    // Tag bit 3 cleared in frame 11 (001011) reads as behind
    for (int s = 0; s < SEGMENTS; s++) begin
      m.send_hit(11, 5, s * 128 + 3, 2);
      m.set_last_tag_bit(s, 3, 0);
    end
    m.send_frame(11, 100, 40, 200, 10);
    m.send_frame(12, 100, 40, 200, 10);

    // Tag bit 1 set in frame 13 (001101) jumps to frame 15
    for (int s = 0; s < SEGMENTS; s += 2) begin
      m.send_hit(13, 6, s * 128 + 3, 2);
      m.set_last_tag_bit(s, 1, 1);
    end
    for (int f = 13; f < 16; f++)
      m.send_frame(f, 100, 40, 200, 10);

    // Marker of frame 16 (010000) read as frame 20
    m.send_frame(16, 60, 40, 200, 10);
    m.set_last_tag_bit(10, 2, 1);
    for (int f = 17; f < 22; f++)
      m.send_frame(f, 60, 40, 200, 10);
    drain(40000);
    check_tag_errors();
    for (int s = 0; s < SEGMENTS; s++) begin
      reg_write_value(ADDR_TAG_ERRORS + 8'(s), 32'hFFFF_FFFF);
      expect_reg(ADDR_TAG_ERRORS + 8'(s), 0);
    end

    // Eight lost markers in a row
    for (int f = 22; f < 32; f++) begin
      m.send_frame(f, 40, 40, 200, 20);
      marker = m.queue[5].pop_back();
      m.send_hit(f, 1000, 5 * 128 + 9, 3);
      if (f >= 30)
        m.queue[5].push_back(marker);
    end
    drain(40000);
    check_tag_errors();

    // Nine silent frames, then resync
    m.silent[6] = 1;
    for (int f = 32; f < 41; f++)
      m.send_frame(f, 16, 40, 200, 60);
    m.queue[6].delete();
    m.send_frame(41, 16, 40, 200, 60);
    while (m.queue[6].size() > 1)
      void'(m.queue[6].pop_front());
    for (int f = 42; f < 45; f++)
      m.send_frame(f, 16, 40, 200, 60);
    cycles(2000);
    if (m.last_header != 32)
      fail($sformatf("frame header %0d came out while segment 6 was silent in frame 32", m.last_header));
    m.silent[6] = 0;
    resumed = core_cycles;
    wait_header(33, 400);
    $display("faults: frame 33 opened %0d clk_core cycles after segment 6 resumed", core_cycles - resumed);
    drain(40000);
    finish_checks(1);
  endtask

  // Access with transfer counts
  task automatic counted_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value,
                                output longint at_request, output longint at_ack);
    spi_step();
    reg_setup(write, address, data);
    #10.0;
    request_begins();
    reg_req = 1;
    at_request = transfers;
    wait_ack(1);
    at_ack = transfers;
    value = reg_rdata;
    if (write)
      m.request_done(address, data);
    spi_step();
    reg_req = 0;
    wait_ack(0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] unmapped [9];
    logic [7:0] counters [5];
    logic [7:0] address;
    longint clear_request;
    longint clear_ack;
    longint read_request;
    longint read_ack;
    longint words_at;
    int sent_at;
    unmapped = '{8'h06, 8'h07, 8'h0B, 8'h0F, 8'h30, 8'h3F, 8'h40, 8'h81, 8'hFF};
    counters = '{ADDR_FRAMES, ADDR_OUT_WORDS, ADDR_HITS + 8'd4, ADDR_TAG_ERRORS + 8'd15, ADDR_FIFO_PEAK};

    // Reset values
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_SEG_ENABLE, 32'hFFFF);
    expect_reg(ADDR_WINDOW, 32'h7);
    expect_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_FIFO_PEAK, 32'h0);
    expect_reg(ADDR_FRAMES, 32'h0);
    expect_reg(ADDR_OUT_WORDS, 32'h0);
    expect_reg(ADDR_STALLS, 32'h0);
    for (int s = 0; s < SEGMENTS; s++) begin
      expect_reg(ADDR_HITS + 8'(s), 0);
      expect_reg(ADDR_TAG_ERRORS + 8'(s), 0);
    end

    // Writes and limits
    reg_write_value(ADDR_ID, 32'h1234_5678);
    expect_reg(ADDR_ID, ID_VALUE);
    reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'h0);
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFFF_5A5A);
    expect_reg(ADDR_SEG_ENABLE, 32'h5A5A);
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFFF);
    expect_reg(ADDR_SEG_ENABLE, 32'hFFFF);
    reg_write_value(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CONTROL, 32'h0);
    reg_write_value(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_reg(ADDR_CONTROL, 32'h1);
    reg_write_value(ADDR_WINDOW, 3);
    expect_reg(ADDR_WINDOW, 3);
    reg_write_value(ADDR_WINDOW, 8);
    expect_reg(ADDR_WINDOW, 7);
    reg_write_value(ADDR_WINDOW, 2);
    reg_write_value(ADDR_WINDOW, 32'h8000_0002);
    expect_reg(ADDR_WINDOW, 7);
    reg_write_value(ADDR_WINDOW, 32'hFFFF_FFFF);
    expect_reg(ADDR_WINDOW, 7);
    reg_write_value(ADDR_WINDOW, 0);
    expect_reg(ADDR_WINDOW, 1);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_write_value(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 0);
    end
    expect_reg(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_SEG_ENABLE, 32'hFFFF);
    expect_reg(ADDR_WINDOW, 32'h1);

    // Neighbouring addresses
    reg_write_value(ADDR_WINDOW, 5);
    for (int base = 1; base <= 3; base++)
      for (int k = 0; k < 8; k++) begin
        address = 8'(base) ^ 8'(1 << k);
        if (address >= ADDR_CONTROL && address <= ADDR_WINDOW)
          continue;
        reg_write_value(address, 0);
        if (address == 8'h06 || address == 8'h07 || address == 8'h0B || address >= 8'h30)
          expect_reg(address, 0);
      end
    expect_reg(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_SEG_ENABLE, 32'hFFFF);
    expect_reg(ADDR_WINDOW, 32'h5);
    reg_write_value(ADDR_WINDOW, 0);

    // Traffic at window 1
    m.send_markers(2);
    for (int f = 3; f < 9; f++)
      m.send_frame(f, 100, 50, 200, 10);
    drain(30000);
    finish_checks(1);

    // Counter clears
    foreach (counters[i]) begin
      reg_write_value(counters[i], 32'h0000_0123);
      expect_reg(counters[i], 0);
    end

    // Clear under traffic. The bounds allow four words either way, because the counter sits a few cycles
    // behind the port.
    reg_write_value(ADDR_WINDOW, 7);
    for (int f = 9; f < 15; f++)
      m.send_frame(f, 300, 30, 200, 10);
    cycles(800);
    counted_access(1, ADDR_OUT_WORDS, 0, value, clear_request, clear_ack);
    cycles(300);
    counted_access(0, ADDR_OUT_WORDS, 0, value, read_request, read_ack);
    if (clear_ack == clear_request || read_request == clear_ack)
      fail("no output words around the OUT_WORDS clear, so it proves nothing");
    if (longint'(value) + 4 < read_request - clear_ack || longint'(value) > read_ack - clear_request + 4)
      fail($sformatf("OUT_WORDS reads %0d after a clear under traffic, outside %0d to %0d",
                     value, read_request - clear_ack, read_ack - clear_request));
    drain(40000);
    reg_write_value(ADDR_OUT_WORDS, 0);
    for (int s = 0; s < SEGMENTS; s++)
      reg_write_value(ADDR_HITS + 8'(s), 1);
    reg_write_value(ADDR_FRAMES, 0);
    finish_checks(1);

    // Run bit off for 10000 cycles
    reg_write_value(ADDR_CONTROL, 0);
    reg_read(ADDR_STATUS, value);
    if (value[24] !== 1'b0)
      fail($sformatf("STATUS reads %08h with the run bit off", value));
    for (int f = 15; f < 40; f++)
      m.send_frame(f, 60, 50, 200, 10);
    words_at = transfers;
    sent_at = rx_sent[0];
    cycles(10000);
    if (transfers != words_at)
      fail("output words while every segment is disabled");
    if (rx_sent[0] == sent_at || !receivers_idle)
      fail("receivers stopped sending while their segments were disabled");
    expect_reg(ADDR_FRAMES, 0);
    reg_read(ADDR_STATUS, value);
    if (value[24] !== 1'b0)
      fail($sformatf("STATUS reads %08h with the run bit off", value));
    check_credits_home();

    // Run bit on again
    reg_write_value(ADDR_CONTROL, 1);
    m.send_markers(40);
    for (int f = 41; f < 45; f++)
      m.send_frame(f, 100, 50, 200, 10);
    drain(30000);
    if (m.last_header != 45)
      fail($sformatf("the last frame header is %0d, expected 45", m.last_header));
    finish_checks(1);

    // All SEG_ENABLE bits off
    reg_write_value(ADDR_SEG_ENABLE, 0);
    for (int f = 45; f < 50; f++)
      m.send_frame(f, 60, 50, 200, 10);
    words_at = transfers;
    cycles(2000);
    if (transfers != words_at)
      fail("output words with SEG_ENABLE at 0");
    reg_read(ADDR_STATUS, value);
    if (value[24] !== 1'b0)
      fail($sformatf("STATUS reads %08h with SEG_ENABLE at 0", value));
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFFF);
    m.send_markers(50);
    for (int f = 51; f < 54; f++)
      m.send_frame(f, 100, 50, 200, 10);
    drain(30000);
    finish_checks(1);
  endtask

  // Write cut by spi_rst_n
  task automatic interrupted_write(logic [7:0] address, logic [31:0] data, int point, output logic [31:0] after);
    spi_step();
    reg_setup(1, address, data);
    #10.0;
    request_begins();
    reg_req = 1;
    case (point)
      0: #3.0;
      1: begin
        @(posedge clk_spi);
        #20.0;
      end
      2: begin
        wait_ack(1);
        #7.0;
      end
      default: begin
        wait_ack(1);
        spi_step();
        reg_req = 0;
        #10.0;
      end
    endcase
    spi_rst_n = 0;
    reg_req = 0;
    repeat (2) @(posedge clk_spi);
    #30.0;
    spi_rst_n = 1;
    reg_setup(0, address, 0);
    @(posedge clk_spi);
    #5.0;
    reg_handshake(after);
  endtask

  // A request that no clk_spi edge saw cannot have reached clk_core, and an acknowledged one was carried out
  task automatic check_interrupted(int point, logic [31:0] old_value, logic [31:0] written, logic [31:0] after);
    if (after !== old_value && after !== written)
      fail($sformatf("register reads %08h after spi_rst_n cut a write of %08h over %08h", after, written, old_value));
    if (point == 0 && after !== old_value)
      fail($sformatf("a write of %08h cut before any clk_spi edge was carried out", written));
    if (point >= 2 && after !== written)
      fail($sformatf("register reads %08h although the write of %08h was acknowledged", after, written));
    if (after === written)
      $display("resets: spi_rst_n at point %0d, the write was done", point);
    else
      $display("resets: spi_rst_n at point %0d, the write was not done", point);
  endtask

  // Access whose acknowledge is in the clk_spi synchronizer when rst_n falls. The acknowledge must be dropped
  // and the access carried out again after the release, so a read returns the value after reset.
  task automatic caught_access(bit write, logic [31:0] data, int stage, real offset_ns, int low_cycles);
    logic [31:0] value;
    spi_step();
    reg_setup(write, write ? ADDR_WINDOW : ADDR_ID, data);
    fork
      reg_handshake(value);
      begin
        repeat (stage + 1) @(posedge clk_spi);
        #(offset_ns);
        if (reg_ack !== 1'b0)
          fail("reg_ack rose before rst_n fell, so the reset did not catch the acknowledge");
        reset_block(real'(low_cycles) * core_period);
      end
    join
    if (write)
      expect_reg(ADDR_WINDOW, data);
    else if (value !== ID_VALUE)
      fail($sformatf("ID read caught by a %0d-cycle rst_n %0.1f ns after clk_spi edge %0d returned %08h",
                     low_cycles, offset_ns, stage + 1, value));
  endtask

  task automatic caught_accesses();
    int lengths [6];
    int edges;
    int count;
    real offset;
    lengths = '{4, 5, 8, 13, 30, 60};

    // An undisturbed request raised after a clk_spi edge is acknowledged at the fourth edge, so core_ack is in
    // the first synchronizer flop from the second edge and in the second from the third.
    spi_step();
    reg_setup(0, ADDR_ID, 0);
    reg_req = 1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 12) begin
      @(posedge clk_spi);
      edges++;
      #1.0;
    end
    if (edges != 4)
      fail($sformatf("a read raised after a clk_spi edge was acknowledged at edge %0d, not 4", edges));
    spi_step();
    reg_req = 0;
    wait_ack(0);

    count = 0;
    foreach (lengths[i])
      for (int stage = 1; stage <= 2; stage++)
        for (int k = 0; k < 4; k++) begin
          offset = 4.0 + 29.0 * k + real'(rand_below(50)) / 10.0;
          caught_access(0, 0, stage, offset, lengths[i]);
          caught_access(1, 32'(1 + count % 6), stage, offset, lengths[i]);
          count++;
        end
    $display("resets: %0d reads and %0d writes caught by rst_n in the acknowledge synchronizer", count, count);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] after;
    int          edges;
    m.send_markers(2);
    for (int f = 3; f < 80; f++)
      m.send_frame(f, 150, 40, 200, 10);

    // rst_n with a read pending
    reg_write_value(ADDR_WINDOW, 3);
    cycles(1500 + rand_below(300));
    if (m.receivers_empty())
      fail("the traffic ended before rst_n fell");
    fork
      reset_block(400.0 + rand_below(40));
      begin
        #10.0;
        reg_setup(0, ADDR_WINDOW, 0);
        spi_step();
        reg_handshake(value);
        if (value !== 32'h7)
          fail($sformatf("WINDOW read raised during rst_n returned %08h, not the reset value", value));
      end
    join
    cycles(1200 + rand_below(300));

    // rst_n with a write pending
    if (m.receivers_empty())
      fail("the traffic ended before rst_n fell");
    fork
      reset_block(420.0);
      begin
        #10.0;
        reg_setup(1, ADDR_WINDOW, 2);
        spi_step();
        reg_handshake(value);
      end
    join
    expect_reg(ADDR_WINDOW, 2);
    cycles(1400);

    // Read right after rst_n
    if (m.receivers_empty())
      fail("the traffic ended before rst_n fell");
    fork
      reset_block(150.0 + rand_below(100));
      reg_setup(0, ADDR_ID, 0);
    join
    @(posedge clk_spi);
    #5.0;
    reg_handshake(value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read in the first clk_spi cycle after rst_n returned %08h", value));
    expect_reg(ADDR_WINDOW, 7);
    drain(60000);
    finish_checks(1);

    // spi_rst_n at four handshake points
    for (int point = 0; point < 4; point++) begin
      reg_read(ADDR_SEG_ENABLE, old_value);
      written = point % 2 ? 32'hA5A5 : 32'hFFFF;
      if (written == old_value)
        written = 32'h5AFF;
      interrupted_write(ADDR_SEG_ENABLE, written, point, after);
      if (after === written) begin
        m.shadow_seg_enable = written;
        m.enables_done(written[15:0]);
      end else
        m.enables_undo();
      check_interrupted(point, old_value, written, after);
      reg_write_value(ADDR_WINDOW, 4 + point % 3);
      expect_reg(ADDR_WINDOW, 4 + point % 3);
    end
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFFF);
    cycles(200);

    // Traffic with cut WINDOW writes
    for (int f = 80; f < 87; f++)
      m.send_frame(f, 120, 40, 200, 10);
    for (int point = 1; point < 3; point++) begin
      cycles(700);
      reg_read(ADDR_WINDOW, old_value);
      written = old_value == 3 ? 6 : 3;
      interrupted_write(ADDR_WINDOW, written, point, after);
      check_interrupted(point, old_value, written, after);
    end
    drain(40000);
    finish_checks(1);

    // Request held across the release of spi_rst_n
    spi_step();
    spi_rst_n = 0;
    repeat (2) @(posedge clk_spi);
    #20.0;
    spi_rst_n = 1;
    reg_setup(0, ADDR_ID, 0);
    #1.0;
    reg_req = 1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 12) begin
      @(posedge clk_spi);
      edges++;
      #1.0;
    end
    if (reg_ack !== 1'b1)
      fail("no reg_ack within 12 clk_spi edges for a request held from the release of spi_rst_n");
    if (edges != 8)
      fail($sformatf("a request held from the release of spi_rst_n raised reg_ack at clk_spi edge %0d, not 8", edges));
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("ID read across the release of spi_rst_n returned %08h", reg_rdata));
    spi_step();
    reg_req = 0;
    wait_ack(0);

    // rst_n with an acknowledge in the clk_spi synchronizer
    caught_accesses();
    for (int f = 87; f < 92; f++)
      m.send_frame(f, 120, 40, 200, 10);
    drain(40000);
    finish_checks(1);
  endtask

  task automatic lone_hit(int s, int frame, int row, int column, int sub);
    int hits_then;
    int waited;
    longint delay;
    hits_then = m.token_hits;
    waited = 0;
    m.send_hit(frame, row, column, sub);
    while (m.token_hits == hits_then) begin
      @(posedge clk_core);
      if (++waited > 300)
        fail($sformatf("lone hit of segment %0d not out after 300 clk_core cycles", s));
    end
    if (m.last_hit_row != row || m.last_hit_column != column)
      fail($sformatf("lone hit came out as row %0d column %0d", m.last_hit_row, m.last_hit_column));
    delay = m.last_hit_appear - rx_capture[s];
    $display("latency: segment %0d's lone hit on out_data %0.1f clk_core cycles after its capture edge",
             s, real'(delay) / real'(period_ps));
    if (delay > 32 * period_ps)
      fail($sformatf("lone hit of segment %0d reached out_data %0d ps after its capture edge", s, delay));
  endtask

  // Each frame opens with 19 hits of segment 3, then three of segment 0 and one of segment 2. Port B serves the
  // segment granted last and otherwise alternates, so with every queue stocked segment 3 gets the first read of
  // bank 1 after each close and never waits, and a frame takes 23 grants and a close, 24 clk_core cycles. At 36
  // bytes a frame the headers keep their place in the output words, so their spacing on out_data is exact.
  task automatic close_streaks(int first, int frames);
    int opened;
    longint span;
    longint expected;

    // Queues stocked behind a silent segment 8
    m.silent[8] = 1;
    m.send_markers(first);
    for (int f = first + 1; f < first + 12; f++) begin
      for (int k = 0; k < 19; k++)
        m.send_hit(f, 0, 3 * 128 + k, k % 16);
      for (int k = 0; k < 3; k++)
        m.send_hit(f, 1, k, k);
      m.send_hit(f, 2, 2 * 128 + 9, 5);
      m.send_markers(f);
    end
    cycles(2000);
    m.silent[8] = 0;

    // Timed from the second frame, because the first waits for segment 8
    wait_header(first + 2 + frames, 3000);
    opened = 0;
    while (m.header_number[opened] != first + 2)
      opened++;
    span = m.header_time[opened + frames] - m.header_time[opened];
    expected = frames * 24 * period_ps;
    $display("latency: %0d frames with a 19-hit streak after each close took %0.1f clk_core cycles on out_data",
             frames, real'(span) / real'(period_ps));
    if (span > expected + 2 * period_ps)
      fail($sformatf("%0d frames of 23 hits took %0d ps between headers, more than a grant or close every cycle (%0d ps)",
                     frames, span, expected));
    drain(20000);
    finish_checks(1);
  endtask

  task automatic test_latency();
    int waited;
    m.send_markers(2);
    for (int f = 3; f < 5; f++)
      m.send_frame(f, 40, 50, 200, 30);
    drain(20000);

    // Lone hits
    for (int s = 0; s < SEGMENTS; s++)
      if (s != 6)
        m.send_marker(s, 5);
    cycles(300);
    lone_hit(6, 5, 100, 6 * 128 + 5, 9);
    cycles(100);
    lone_hit(6, 5, 100, 6 * 128 + 9, 3);
    m.send_marker(6, 5);
    for (int s = 0; s < SEGMENTS; s++)
      if (s != 15)
        m.send_marker(s, 6);
    cycles(300);
    lone_hit(15, 6, 2047, 2047, 15);
    m.send_marker(15, 6);
    for (int s = 1; s < SEGMENTS; s++)
      m.send_marker(s, 7);
    cycles(300);
    lone_hit(0, 7, 0, 0, 0);
    m.send_marker(0, 7);

    // Credits home when quiet
    cycles(200);
    drain(5000);
    check_credits_home();

    // Six wins of segment 10
    m.silent[3] = 1;
    for (int k = 0; k < 6; k++)
      m.send_hit(8, 20, 10 * 128 + 2 * k, k);
    for (int s = 0; s < SEGMENTS; s++)
      if (s != 10)
        m.send_hit(8, 21 + s, s * 128 + 64, 1);
    m.send_markers(8);
    cycles(400);
    m.silent[3] = 0;
    drain(5000);

    // 120 wins on one row
    m.silent[3] = 1;
    for (int s = 0; s < 10; s++)
      m.send_hit(9, 5, s * 128 + 7, 2);
    for (int k = 0; k < 120; k++)
      m.send_hit(9, 30, 10 * 128 + k, k % 16);
    for (int s = 0; s < SEGMENTS; s++)
      if (s != 10)
        m.send_hit(9, 40 + s, s * 128 + 1, 1);
    m.send_markers(9);
    // At two credits a receiver sends one word every second clk_div4 cycle, so wait
    // for segment 10's receiver to empty before the grants are timed.
    waited = 0;
    while (m.queue[10].size() > 0) begin
      @(posedge clk_core);
      if (++waited > 4000)
        fail("segment 10's receiver did not send its words");
    end
    cycles(200);
    m.watch_row = 30;
    m.watch_count = 0;
    m.silent[3] = 0;
    waited = 0;
    while (m.watch_count < 120) begin
      @(posedge clk_core);
      if (++waited > 3000)
        fail($sformatf("%0d of the 120 hits on row 30 came out", m.watch_count));
    end
    m.watch_row = -1;
    $display("latency: 120 hits of one segment on one row spread over %0.1f clk_core cycles on out_data",
             real'(m.watch_last_ps - m.watch_first_ps) / real'(period_ps));
    if (m.watch_last_ps - m.watch_first_ps > 127 * period_ps)
      fail("120 hits of one segment on one row were not granted back to back");
    drain(5000);
    finish_checks(1);

    // Streaks right after a close
    close_streaks(10, 5);

    // Resets at every clk_div4 phase
    for (int k = 0; k < 4; k++) begin
      cycles(k + 5);
      #(1.1 + k * 1.7);
      reset_block(50.0 + k * core_period);
      cycles(40);
    end
    m.send_markers(20);
    m.send_frame(21, 60, 50, 200, 20);
    drain(20000);
    finish_checks(1);
  endtask

  // Enable segments while a silent segment holds the merge at its current frame, so that the model knows where
  // they join: at their first marker of that frame or later
  task automatic enable_held(logic [15:0] value, int blocker, int first_frame, int frames, int hits);
    if (m.merge_frame != first_frame)
      fail($sformatf("the merge waits at frame %0d, not %0d", m.merge_frame, first_frame));
    m.silent[blocker] = 1;
    m.held_frame = m.merge_frame;
    reg_write_value(ADDR_SEG_ENABLE, value);
    for (int f = first_frame; f < first_frame + frames; f++)
      m.send_frame(f, hits, 50, 200, 10);
    cycles(1500);
    m.silent[blocker] = 0;
    m.held_frame = -1;
    drain(40000);
  endtask

  task automatic check_hits_since(int s, int previous);
    if (m.hits_of_segment[s] == previous)
      fail($sformatf("no hit of segment %0d after it was enabled again", s));
  endtask

  task automatic test_enables();
    logic [31:0] value;
    int hits_nine;
    int hits_eleven;
    m.send_markers(2);
    for (int f = 3; f < 6; f++)
      m.send_frame(f, 100, 50, 200, 10);
    drain(20000);

    // Receiver 4 silent mid-frame
    m.send_frame(6, 150, 50, 200, 10);
    m.queue[4].delete();
    for (int k = 0; k < 3; k++)
      m.send_hit(6, k, 4 * 128 + 10, k);
    wait (m.queue[4].size() == 0);
    m.silent[4] = 1;
    m.send_frame(7, 80, 50, 200, 10);
    cycles(2000);
    if (m.last_header != 6)
      fail("frame 6 closed while segment 4 was silent");
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFEF);
    wait_header(8, 3000);
    m.silent[4] = 0;

    // Segment 9 off for 100 frames
    reg_write_value(ADDR_SEG_ENABLE, 32'hFDEF);
    for (int f = 8; f < 108; f++)
      m.send_frame(f, 8, 50, 200, 100);
    drain(40000);
    hits_nine = m.hits_of_segment[9];
    enable_held(16'hFFFF, 0, 108, 6, 200);
    check_hits_since(9, hits_nine);
    expect_reg(ADDR_TAG_ERRORS + 8'd9, 0);
    finish_checks(1);

    // All off and on again
    reg_write_value(ADDR_SEG_ENABLE, 0);
    for (int f = 114; f < 117; f++)
      m.send_frame(f, 60, 50, 200, 10);
    drain(20000);
    reg_read(ADDR_STATUS, value);
    if (value[24] !== 1'b0)
      fail($sformatf("STATUS reads %08h with every segment disabled", value));
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFFF);
    for (int f = 117; f < 122; f++)
      m.send_frame(f, 200, 50, 200, 6);
    drain(20000);
    finish_checks(1);

    // Segment 11 joins while lagging
    reg_write_value(ADDR_SEG_ENABLE, 32'hF7FF);
    m.silent[11] = 1;
    for (int f = 122; f < 130; f++)
      m.send_frame(f, 80, 50, 200, 10);
    drain(40000);
    hits_eleven = m.hits_of_segment[11];
    m.silent[0] = 1;
    m.held_frame = m.merge_frame;
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFFF);
    m.silent[11] = 0;
    for (int f = 130; f < 134; f++)
      m.send_frame(f, 120, 50, 200, 10);
    cycles(2500);
    m.silent[0] = 0;
    m.held_frame = -1;
    drain(40000);
    check_hits_since(11, hits_eleven);
    expect_reg(ADDR_TAG_ERRORS + 8'd11, 0);
    finish_checks(1);

    // Disable with frames queued ahead
    m.silent[1] = 1;
    for (int f = 134; f < 140; f++)
      m.send_frame(f, 120, 50, 200, 10);
    cycles(2500);
    reg_write_value(ADDR_SEG_ENABLE, 32'hFEFF);
    m.silent[1] = 0;
    wait_header(136 - m.header_offset, 20000);
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFFF);
    drain(40000);
    for (int f = 140; f < 144; f++)
      m.send_frame(f, 120, 50, 200, 10);
    drain(40000);
    finish_checks(1);

    // Half of every bank disabled
    reg_write_value(ADDR_SEG_ENABLE, 32'h5555);
    for (int f = 144; f < 148; f++)
      m.send_frame(f, 150, 50, 200, 10);
    drain(40000);
    finish_checks(1);
    reg_write_value(ADDR_SEG_ENABLE, 32'hAAAA);
    for (int f = 148; f < 152; f++)
      m.send_frame(f, 150, 50, 200, 10);
    drain(40000);
    finish_checks(1);
    enable_held(16'hFFFF, 1, 152, 4, 150);
    for (int s = 0; s < SEGMENTS; s += 2)
      if (m.seg_state[s] != SEG_JOINED)
        fail($sformatf("segment %0d did not join at frame 152", s));
    finish_checks(1);

    // Lost markers at window limit 1
    reg_write_value(ADDR_WINDOW, 0);
    for (int s = 0; s < SEGMENTS; s++) begin
      m.send_frame(156 + s, 80, 50, 200, 10);
      void'(m.queue[s].pop_back());
    end
    m.send_frame(172, 80, 50, 200, 10);
    drain(40000);
    for (int s = 0; s < SEGMENTS; s++)
      if (m.tag_errors[s] == 0)
        fail($sformatf("segment %0d's lost marker gave no tag error in the bench's model", s));
    finish_checks(1);

    // Start with six segments enabled
    reg_write_value(ADDR_SEG_ENABLE, 0);
    for (int f = 173; f < 176; f++)
      m.send_frame(f, 60, 50, 200, 10);
    drain(20000);
    reg_write_value(ADDR_SEG_ENABLE, 32'h4A52);
    for (int f = 176; f < 181; f++)
      m.send_frame(f, 120, 50, 200, 10);
    wait_header(177 - m.header_offset, 5000);
    drain(40000);
    finish_checks(1);
  endtask

  // After a reset every segment but the holder sends its first marker and four frames. The merge must not start,
  // and each front end must hold after its first marker. Then the holder's first marker comes, one frame earlier
  // or two frames later than the others'. A later first marker stays at the holder's head through the start, so
  // the merge must close the two frames up to it even while the holder pauses there.
  // The leader's first marker, of frame 64 (tag 0), reaches its input register alone and sets the epoch. Every
  // other segment's first marker is of frame 63, so their frame numbers lie just below zero, and the start must
  // order them across the wrap of the 24-bit numbers for every segment but the leader.
  task automatic start_below_zero(int leader);
    int sent_at;
    reset_block(200.0);
    cycles(80);
    for (int s = 0; s < SEGMENTS; s++)
      m.silent[s] = s != leader;
    sent_at = rx_sent[leader];
    m.send_marker(leader, 64);
    wait (rx_sent[leader] == sent_at + 1);
    cycles(40);
    for (int s = 0; s < SEGMENTS; s++)
      if (s != leader)
        m.send_marker(s, 63);
    for (int f = 64; f < 68; f++)
      m.send_frame(f, 80, 50, 200, 10);
    while (m.queue[leader].size() > 0 && !(m.queue[leader][0].word[31] && int'(m.queue[leader][0].frame) == 64))
      void'(m.queue[leader].pop_front());
    void'(m.queue[leader].pop_front());
    for (int s = 0; s < SEGMENTS; s++)
      m.silent[s] = 0;
    drain(40000);
    finish_checks(1);
  endtask

  task automatic staggered_start(int holder, int first, bit holder_earlier, bit holder_pauses = 0);
    logic [31:0] status;
    longint words_at;
    int headers_at;
    int sent_at;
    int to_marker;
    rx_entry_t entry;
    reset_block(200.0);
    cycles(80);
    words_at = transfers;
    headers_at = m.header_number.size();
    m.silent[holder] = 1;
    watch_from(first + 1);
    m.send_markers(first);
    for (int f = first + 1; f < first + 5; f++)
      m.send_frame(f, 80, 50, 200, 10);
    cycles(1500);
    if (transfers != words_at || m.header_number.size() != headers_at)
      fail($sformatf("output while segment %0d had sent no marker", holder));
    reg_read(ADDR_STATUS, status);
    if (status[24] !== 1'b0)
      fail($sformatf("STATUS reads %08h while segment %0d had sent no marker", status, holder));
    for (int s = 0; s < SEGMENTS; s++)
      if (s != holder && rx_sent_from[s] > SKID_DEPTH)
        fail($sformatf("segment %0d sent %0d words past its first marker while the merge was stopped", s, rx_sent_from[s]));

    if (holder_earlier) begin
      for (int k = 2; k >= 0; k--) begin
        entry.word = m.hit_word(first, 50 + k, holder * 128 + 9, k);
        entry.frame = first;
        m.queue[holder].push_front(entry);
      end
      entry.word = m.marker_word(first - 1);
      entry.frame = first - 1;
      m.queue[holder].push_front(entry);
    end else begin
      while (m.queue[holder].size() > 0 && !(m.queue[holder][0].word[31] && int'(m.queue[holder][0].frame) == first + 1))
        void'(m.queue[holder].pop_front());
      void'(m.queue[holder].pop_front());
    end

    // Holder paused after its first marker
    if (holder_pauses) begin
      to_marker = 1;
      while (!m.queue[holder][to_marker - 1].word[31])
        to_marker++;
      sent_at = rx_sent[holder];
      m.silent[holder] = 0;
      wait (rx_sent[holder] == sent_at + to_marker);
      m.silent[holder] = 1;
      wait_header(first + 3, 3000);
    end
    m.silent[holder] = 0;
    drain(40000);
    finish_checks(1);
  endtask

  // Test-mode clocks
  task automatic check_test_mode();
    reset_done = 0;
    test_mode = 1;
    scan_en = 1;
    cycles(4);
    repeat (16) begin
      @(posedge clk_core);
      #1.0;
      if (seg_clk !== 1'b1 || out_clk !== 1'b1)
        fail($sformatf("seg_clk %b, out_clk %b after a clk_core rising edge in test mode", seg_clk, out_clk));
      @(negedge clk_core);
      #1.0;
      if (seg_clk !== 1'b0 || out_clk !== 1'b0)
        fail($sformatf("seg_clk %b, out_clk %b after a clk_core falling edge in test mode", seg_clk, out_clk));
    end
    test_mode = 0;
    scan_en = 0;
    start_block();
  endtask

  task automatic restart_waits(int last, int frame);
    int headers_at;
    reg_write_value(ADDR_SEG_ENABLE, 0);
    reg_write_value(ADDR_SEG_ENABLE, 32'hFFFF);
    headers_at = m.header_number.size();
    m.silent[last] = 1;
    m.send_frame(frame, 200, 50, 200, 6);
    cycles(600);
    if (m.header_number.size() != headers_at)
      fail($sformatf("the merge started before segment %0d delivered its marker", last));
    m.silent[last] = 0;
    m.send_frame(frame + 1, 100, 50, 200, 10);
    drain(20000);
    if (m.last_header != ((frame + 2 - m.header_offset) & FRAME_MASK))
      fail($sformatf("the last header after a restart at frame %0d is %0d", frame, m.last_header));
  endtask

  task automatic test_starts();
    m.send_markers(2);
    for (int f = 3; f < 8; f++)
      m.send_frame(f, 100, 50, 200, 10);
    drain(20000);
    finish_checks(1);
    // Staggered first markers
    for (int s = 0; s < SEGMENTS; s++)
      staggered_start(s, 10 + 4 * s, 1);
    staggered_start(0, 62, 0);
    // The others' first markers have tag 0 and the holder's is one frame earlier, so its frame number lies just
    // below zero and the start must order it across the wrap of the 24-bit numbers.
    staggered_start(7, 64, 1);
    start_below_zero(0);
    start_below_zero(9);
    staggered_start(9, 33, 0);
    staggered_start(5, 40, 0, 1);

    // Restarts, one segment last
    for (int s = 0; s < SEGMENTS; s++)
      restart_waits(s, 50 + 2 * s);
    check_test_mode();
    m.send_markers(70);
    for (int f = 71; f < 75; f++)
      m.send_frame(f, 100, 50, 200, 10);
    drain(20000);
    finish_checks(1);
  endtask

  task automatic test_stalls();
    logic [31:0] value;
    m.send_markers(2);
    for (int f = 3; f < 16; f++)
      m.send_frame(f, 400, 30, 200, 8);
    cycles(300);
    ready_stop = 1;
    cycles(4000);
    ready_stop = 0;
    cycles(1000);
    ready_stop = 1;
    cycles(3000);
    ready_stop = 0;
    ready_percent = 50;
    ready_burst = 4;
    cycles(3000);
    ready_percent = 100;
    ready_burst = 1;
    drain(60000);
    reg_read(ADDR_STALLS, value);
    if (value == 0)
      fail("STALLS reads 0 after long out_ready stalls");
    reg_read(ADDR_FIFO_PEAK, value);
    if (value <= 480 || value > 512)
      fail($sformatf("FIFO_PEAK reads %0d after long out_ready stalls", value));
    $display("stalls: FIFO_PEAK %0d", value);
    finish_checks(1);
    reg_write_value(ADDR_STALLS, 0);
    expect_reg(ADDR_STALLS, 0);
  endtask

  // Paced receivers

  int sent_hits [SEGMENTS][1024];
  int density [SEGMENTS];
  int sensor_frame = 0;
  int sensor_last = 0;

  // One segment's hits of a frame, one a row, so that most of them take 32-bit tokens
  function automatic void segment_hits(int s, int frame, int hits);
    int row;
    int stride;
    stride = 2040 / (hits + 1);
    row = 0;
    for (int k = 0; k < hits; k++) begin
      row += 1 + rand_below(stride);
      m.send_hit(frame, row, s * 128 + rand_below(128), rand_below(16));
    end
    sent_hits[s][frame % 1024] += hits;
  endfunction

  function automatic int hits_after(int s, int frame, int last);
    int total;
    total = 0;
    for (int f = frame + 1; f <= last; f++)
      total += sent_hits[s][f % 1024];
    return total;
  endfunction

  task automatic clear_sent();
    for (int s = 0; s < SEGMENTS; s++)
      for (int f = 0; f < 1024; f++)
        sent_hits[s][f] = 0;
  endtask

  // Every frame's words reach the receivers at the frame's start, and each receiver sends them as its credits
  // allow. A density of -1 gives zero or one hit a frame.
  task automatic sensor(int first, int period);
    for (int f = first; f <= sensor_last; f++) begin
      for (int s = 0; s < SEGMENTS; s++)
        if (density[s] != 0) begin
          segment_hits(s, f, density[s] < 0 ? rand_below(2) : density[s]);
          m.send_marker(s, f);
        end
      sensor_frame = f;
      cycles(period);
    end
  endtask

  // One to three hits at the frame's start and the marker 200 clk_core cycles later, a frame every 400
  task automatic marker_stream(int s, int first, int last, int lag);
    cycles(lag);
    for (int f = first; f <= last; f++) begin
      segment_hits(s, f, 1 + rand_below(3));
      cycles(200);
      m.send_marker(s, f);
      cycles(200);
    end
  endtask

  // The receivers of the segments in held pause while the write is on its way, so that none of their words
  // meets the change of the enables and the model knows which of them the block saw enabled
  task automatic fenced_write(logic [7:0] address, logic [31:0] data, logic [15:0] held);
    bit was_silent [SEGMENTS];
    for (int s = 0; s < SEGMENTS; s++) begin
      was_silent[s] = m.silent[s];
      if (held[s])
        m.silent[s] = 1;
    end
    repeat (3) @(posedge seg_clk);
    reg_write_value(address, data);
    for (int s = 0; s < SEGMENTS; s++)
      m.silent[s] = was_silent[s];
  endtask

  // Segment 10 runs alone, and segment 11's receiver streams the same frames, lagging by some clk_core cycles.
  // Segment 11 is enabled with the merge at frame 6, after the close of frame 5 and before the markers of frame 6,
  // so it must join at its marker of frame 6 and give every hit of frames 7 to 17 in its own frame.
  task automatic late_join(int lag);
    logic [31:0] status;
    int hits_then;
    int owed;
    reset_block(200.0);
    cycles(80);
    reg_write_value(ADDR_SEG_ENABLE, 32'h0400);
    clear_sent();
    hits_then = m.hits_of_segment[11];
    fork
      marker_stream(10, 2, 17, 0);
      marker_stream(11, 2, 17, lag);
      begin
        cycles(3 * 400 + 260);
        if (m.merge_frame != 6)
          fail($sformatf("the merge is at frame %0d, not 6, when segment 11 is enabled", m.merge_frame));
        m.held_frame = 6;
        reg_write_value(ADDR_SEG_ENABLE, 32'h0C00);
        m.held_frame = -1;
        reg_read(ADDR_STATUS, status);
        if (status !== {8'h01, 24'(6 - m.header_offset)})
          fail($sformatf("STATUS reads %08h after segment 11 was enabled, expected the merge at frame %0d",
                         status, 6 - m.header_offset));
      end
    join
    drain(40000);
    finish_checks(1);
    owed = hits_after(11, 6, 17);
    if (m.joined_at[11] != 6 || m.hits_of_segment[11] - hits_then != owed)
      fail($sformatf("segment 11, lagging by %0d clk_core cycles, joined at frame %0d and gave %0d hits; it should join at frame 6 and give the %0d hits of frames 7 to 17",
                     lag, m.joined_at[11], m.hits_of_segment[11] - hits_then, owed));
    $display("joins: segment 11 lagging by %0d clk_core cycles joined at frame 6 and gave %0d hits", lag, owed);
  endtask

  // +part=N runs only part N of a test made of parts
  int only_part = -1;

  function automatic bit part_wanted(int number);
    return only_part < 0 || only_part == number;
  endfunction

  task automatic test_joins();
    int lags [5];
    lags = '{0, 4, 300, 400, 1200};
    foreach (lags[i])
      if (part_wanted(i))
        late_join(lags[i]);
  endtask

  // Segment 9 runs alone from frame 61, and segment 12 is enabled with the merge at frame 61. Segment 12's receiver
  // sends a hit of frame 61, which its joining head drops, and then nothing until its marker of frame 61, pause
  // clk_core cycles after segment 9's lone hit of frame 61. A joining segment holds the close but not the grant, so
  // that hit must reach out_data within 32 clk_core cycles, frame 61 must stay open until segment 12's marker, and
  // segment 12 must join there and give every later hit in its own frame.
  task automatic join_latency_case(int pause);
    int sent_then;
    int hits_then;
    int owed;
    reset_block(200.0);
    cycles(80);
    reg_write_value(ADDR_SEG_ENABLE, 32'h0200);
    clear_sent();
    hits_then = m.hits_of_segment[12];

    // Markers of frame 60 on one seg_clk edge
    sent_then = rx_sent[12];
    m.send_marker(9, 60);
    m.send_marker(12, 60);
    wait (rx_sent[12] != sent_then);
    @(posedge seg_clk);
    #1.0;
    if (m.queue[9].size() != 0 || rx_capture[9] != now_ps() - 1000 || rx_capture[12] != now_ps() - 1000)
      fail("the markers of frame 60 of segments 9 and 12 were not sent on the same seg_clk edge");
    wait_header(61, 2000);

    // Segment 12 enabled while the merge waits at frame 61
    if (m.merge_frame != 61)
      fail($sformatf("the merge is at frame %0d, not 61, when segment 12 is enabled", m.merge_frame));
    m.held_frame = 61;
    reg_write_value(ADDR_SEG_ENABLE, 32'h1200);
    m.held_frame = -1;

    // Hit that the joining head drops
    #900.0;
    sent_then = rx_sent[12];
    m.send_hit(61, 1305, 12 * 128 + 77, 6);
    #850.0;
    if (rx_sent[12] != sent_then + 1)
      fail("segment 12's receiver did not send its hit of frame 61");

    // Lone hit of segment 9 while segment 12 joins
    sent_then = rx_sent[9];
    fork
      begin
        lone_hit(9, 61, 404, 9 * 128 + 31, 11);
        m.send_marker(9, 61);
      end
      begin
        wait (rx_sent[9] != sent_then);
        cycles(pause);
        if (m.last_header != 61)
          fail($sformatf("frame 61 closed %0d clk_core cycles after segment 9's hit, before segment 12's marker of frame 61",
                         pause));
        m.send_marker(12, 61);
      end
    join

    // Later frames of both
    for (int f = 62; f < 66; f++) begin
      segment_hits(9, f, 2 + rand_below(6));
      segment_hits(12, f, 2 + rand_below(6));
      m.send_marker(9, f);
      m.send_marker(12, f);
    end
    drain(40000);
    finish_checks(1);
    owed = hits_after(12, 61, 65);
    if (m.joined_at[12] != 61 || m.hits_of_segment[12] - hits_then != owed)
      fail($sformatf("segment 12 joined at frame %0d and gave %0d hits; it should join at frame 61 and give the %0d hits of frames 62 to 65",
                     m.joined_at[12], m.hits_of_segment[12] - hits_then, owed));
    $display("join_latency: segment 12's marker %0d clk_core cycles after the hit, joined at frame 61 and gave %0d hits",
             pause, owed);
  endtask

  task automatic test_join_latency();
    int pauses [4];
    pauses = '{100, 350, 800, 1500};
    foreach (pauses[i])
      if (part_wanted(i))
        join_latency_case(pauses[i]);
  endtask

  // Segment 5 runs alone while the output stalls, and segment 2's receiver, disabled, keeps pace with the sensor.
  // Segment 2 is enabled once it is 60 frames ahead of the stopped merge. It must join at its first marker of the
  // merge's frame or later and then give every hit in its own frame.
  task automatic join_after_stall();
    logic [31:0] status;
    logic [31:0] again;
    int frame;
    int hits_then;
    int owed;
    reset_block(200.0);
    cycles(80);
    reg_write_value(ADDR_SEG_ENABLE, 32'h0020);
    clear_sent();
    sensor_last = 1000;
    hits_then = m.hits_of_segment[2];
    fork
      sensor(2, 100);
      begin
        wait_header(7, 20000);
        ready_stop = 1;
        status = 0;
        do begin
          again = status;
          cycles(300);
          reg_read(ADDR_STATUS, status);
        end while (status != again || rx_marker_frame[2] - (int'(status[23:0]) + m.header_offset) < 60);
        frame = int'(status[23:0]) + m.header_offset;
        m.held_frame = frame;
        fenced_write(ADDR_SEG_ENABLE, 32'h0024, 16'h0004);
        m.held_frame = -1;
        reg_read(ADDR_STATUS, again);
        if (again != status)
          fail($sformatf("STATUS went from %08h to %08h while out_ready was low", status, again));
        $display("restarts: segment 2 enabled with the merge stalled at frame %0d and its receiver at frame %0d",
                 status[23:0], rx_marker_frame[2] - m.header_offset);
        cycles(3000);
        ready_stop = 0;
        sensor_last = sensor_frame + 12;
      end
    join
    drain(100000);
    finish_checks(1);
    owed = hits_after(2, m.joined_at[2], sensor_last);
    if (m.joined_at[2] < frame || m.hits_of_segment[2] - hits_then != owed)
      fail($sformatf("segment 2 joined at frame %0d and gave %0d hits; its receiver sent %0d after that marker",
                     m.joined_at[2] - m.header_offset, m.hits_of_segment[2] - hits_then, owed));
    $display("restarts: segment 2 joined at frame %0d and gave %0d hits", m.joined_at[2] - m.header_offset, owed);
  endtask

  // Segments 7 (sparse) and 9 (dense) run while the output stalls, so segment 9's receiver builds a backlog of
  // about 100 frames. Segment 9 is disabled as the output resumes, and the merge runs on with segment 7 up to the
  // sensor while segment 9's backlog is dropped at its credit rate. Segment 9 is enabled again with its receiver
  // still 33 or more frames behind the merge, held at a frame by a pause of segment 7. Its markers from there to
  // the merge frame are behind and must be dropped, although many of their tags lie 0 to 31 ahead of the merge's,
  // and it must join at its marker of the merge's frame.
  task automatic rejoin_behind();
    logic [31:0] status;
    logic [31:0] again;
    int frame;
    int hits_then;
    int owed;
    reset_block(200.0);
    cycles(80);
    reg_write_value(ADDR_SEG_ENABLE, 32'h0280);
    clear_sent();
    sensor_last = 1000;
    fork
      sensor(2, 200);
      begin
        wait_header(7, 20000);
        ready_stop = 1;
        status = 0;
        do begin
          again = status;
          cycles(300);
          reg_read(ADDR_STATUS, status);
        end while (status != again || sensor_frame - (int'(status[23:0]) + m.header_offset) < 100);
        fenced_write(ADDR_SEG_ENABLE, 32'h0080, 16'h0200);
        ready_stop = 0;

        // Merge level with the sensor on segment 7 alone, then held by a pause of segment 7
        do begin
          cycles(300);
          reg_read(ADDR_STATUS, status);
        end while (sensor_frame - (int'(status[23:0]) + m.header_offset) > 3);
        m.silent[7] = 1;
        status = 0;
        do begin
          again = status;
          cycles(300);
          reg_read(ADDR_STATUS, status);
        end while (status != again);
        frame = int'(status[23:0]) + m.header_offset;
        if (frame - rx_marker_frame[9] < 33)
          fail($sformatf("segment 9's receiver is at frame %0d, only %0d frames behind the merge", rx_marker_frame[9] - m.header_offset, frame - rx_marker_frame[9]));
        hits_then = m.hits_of_segment[9];
        m.held_frame = frame;
        fenced_write(ADDR_SEG_ENABLE, 32'h0280, 16'h0200);
        m.held_frame = -1;
        $display("restarts: segment 9 enabled with the merge at frame %0d and its receiver at frame %0d",
                 status[23:0], rx_marker_frame[9] - m.header_offset);
        m.silent[7] = 0;
        sensor_last = sensor_frame + 100;
      end
    join
    drain(100000);
    finish_checks(1);
    owed = hits_after(9, m.joined_at[9], sensor_last);
    if (m.joined_at[9] != frame || m.hits_of_segment[9] - hits_then != owed)
      fail($sformatf("segment 9 joined at frame %0d and gave %0d hits; its receiver sent %0d after that marker",
                     m.joined_at[9] - m.header_offset, m.hits_of_segment[9] - hits_then, owed));
    $display("restarts: segment 9 joined at frame %0d and gave %0d hits", m.joined_at[9] - m.header_offset, owed);
  endtask

  // Output stalled until the sensor is apart frames ahead of the merge, then the run bit off
  task automatic stop_apart(int period, int apart, output logic [31:0] status);
    logic [31:0] again;
    int quiet;
    wait_header(7, 20000);
    ready_stop = 1;
    status = 0;
    do begin
      again = status;
      cycles(period);
      reg_read(ADDR_STATUS, status);
    end while (status != again || sensor_frame - (int'(status[23:0]) + m.header_offset) < apart);
    reg_write_value(ADDR_CONTROL, 0);
    ready_stop = 0;

    // Output drained and segment 7 level with the sensor
    quiet = 0;
    while (quiet < 50) begin
      @(posedge clk_core);
      quiet = m.queue[7].size() == 0 && !out_valid && !link_pending ? quiet + 1 : 0;
    end
    cycles(100 + rand_below(1400));
  endtask

  // The enabled segments run at their own hit rates while the output stalls. CONTROL.run then goes to 0, and to
  // 1 again once segment 7's sparse receiver is level with the sensor, while the dense ones still drain their
  // backlogs. Each segment must join at its first marker after the restart and give every later hit in its own
  // frame.
  task automatic restart_after_stall(logic [15:0] enables, int period, int apart);
    logic [31:0] status;
    int hits_then [SEGMENTS];
    int owed;
    reset_block(200.0);
    cycles(80);
    reg_write_value(ADDR_SEG_ENABLE, 32'(enables));
    clear_sent();
    sensor_last = 1000;
    fork
      sensor(2, period);
      begin
        stop_apart(period, apart, status);
        for (int s = 0; s < SEGMENTS; s++)
          hits_then[s] = m.hits_of_segment[s];
        $display("restarts: stopped at frame %0d, restarted with the sensor at frame %0d", status[23:0],
                 sensor_frame - m.header_offset);
        for (int s = 0; s < SEGMENTS; s++)
          if (enables[s])
            $display("restarts: segment %0d's receiver at frame %0d", s, rx_marker_frame[s] - m.header_offset);
        fenced_write(ADDR_CONTROL, 1, enables);
        sensor_last = sensor_frame + 6;
      end
    join
    drain(100000);
    finish_checks(1);
    for (int s = 0; s < SEGMENTS; s++) begin
      if (!enables[s])
        continue;
      owed = hits_after(s, m.joined_at[s], sensor_last);
      if (m.joined_at[s] < 0 || m.hits_of_segment[s] - hits_then[s] != owed)
        fail($sformatf("segment %0d joined at frame %0d after the restart and gave %0d hits; its receiver sent %0d after that marker",
                       s, m.joined_at[s] - m.header_offset, m.hits_of_segment[s] - hits_then[s], owed));
    end
  endtask

  // A restart as in the two-segment case above leaves segment 7 joining, with a marker 32 or more frames ahead of
  // the merge at its head and its next hit held in the front end. Disabling segment 9, the only joined segment,
  // stops the merge, and it starts again a few cycles later at the frame after segment 7's marker. The front end
  // judged the held hit against the frame from before that start, so the merge must not yet take segment 7's
  // empty head as later. Every hit of segment 7 from the start on must come out in its own frame.
  task automatic restart_from_joining(int delay);
    logic [31:0] status;
    logic [31:0] again;
    int far_frame;
    int hits_then;
    int headers_at;
    int waited;
    int owed;
    int apart;
    reset_block(200.0);
    cycles(80);
    reg_write_value(ADDR_SEG_ENABLE, 32'h0280);
    clear_sent();
    sensor_last = 1000;
    fork
      sensor(2, 200);
      begin
        // A receiver sends SKID_DEPTH words every four clk_div4 cycles, one a cycle at most, so above depth 2 segment
        // 9 drains more of its backlog while stopped and the merge gains faster on segment 7's marker. The stall goes
        // on 10 frames longer per credit above two, up to four, to keep that marker about 50 frames ahead.
        apart = 58 + 10 * ((SKID_DEPTH < 4 ? SKID_DEPTH : 4) - 2);
        stop_apart(200, apart, status);
        hits_then = m.hits_of_segment[7];
        fenced_write(ADDR_CONTROL, 1, 16'h0280);
        sensor_last = sensor_frame + 8;

        // Merge held below segment 7's marker by a silent segment 9, once a hit and the rest of a full skid buffer
        // wait behind that marker and segment 7's receiver has no credit left
        waited = 0;
        while (!m.started || m.items[7].size() != SKID_DEPTH + 1 || m.items[7][1].marker || rx_credits[7] != 0) begin
          @(posedge clk_core);
          if (++waited > 5000)
            fail("segment 7 sent no hit after its marker within 5000 clk_core cycles of the restart");
        end
        m.silent[9] = 1;
        far_frame = m.joined_at[7];
        status = 0;
        do begin
          again = status;
          cycles(300);
          reg_read(ADDR_STATUS, status);
        end while (status != again);
        if (far_frame - (int'(status[23:0]) + m.header_offset) < 32)
          fail($sformatf("segment 7's marker of frame %0d is less than 32 frames ahead of the merge at frame %0d",
                         far_frame - m.header_offset, status[23:0]));
        $display("restarts: segment 7 waits with its marker of frame %0d, the merge at frame %0d",
                 far_frame - m.header_offset, status[23:0]);
        cycles(delay);
        headers_at = m.header_number.size();
        fenced_write(ADDR_SEG_ENABLE, 32'h0080, 16'h0200);
        m.silent[9] = 0;
      end
    join
    drain(100000);
    finish_checks(1);
    if (m.header_number.size() <= headers_at || m.header_number[headers_at] != ((far_frame + 1 - m.header_offset) & FRAME_MASK))
      fail($sformatf("the first header after segment 9 was disabled is not the start at frame %0d", far_frame + 1 - m.header_offset));
    owed = hits_after(7, far_frame, sensor_last);
    if (m.joined_at[7] != far_frame || m.hits_of_segment[7] - hits_then != owed)
      fail($sformatf("segment 7 restarted the merge at frame %0d and gave %0d hits; its receiver sent %0d after its marker of frame %0d",
                     m.joined_at[7] + 1 - m.header_offset, m.hits_of_segment[7] - hits_then, owed, far_frame - m.header_offset));
    $display("restarts: segment 7 restarted the merge at frame %0d and gave %0d hits", far_frame + 1 - m.header_offset, owed);
  endtask

  task automatic test_restarts();
    for (int s = 0; s < SEGMENTS; s++)
      density[s] = 0;
    density[5] = 30;
    density[2] = 2;
    if (part_wanted(0))
      join_after_stall();

    // Two segments, then three
    density[5] = 0;
    density[2] = 0;
    density[7] = -1;
    density[9] = 20;
    if (part_wanted(1))
      restart_after_stall(16'h0280, 200, 58);
    density[3] = 10;
    if (part_wanted(2))
      restart_after_stall(16'h0288, 250, 87);

    // Segment 9 disabled while segment 7 waits to join, the write at three points in time
    density[3] = 0;
    density[7] = 2;
    if (part_wanted(3))
      restart_from_joining(0);
    if (part_wanted(4))
      restart_from_joining(100);
    if (part_wanted(5))
      restart_from_joining(150);

    // Segment 7 more than 64 frames ahead of segment 9 at the restart, so that its marker's tag alone would place
    // it within 31 frames of the merge
    density[7] = -1;
    if (part_wanted(6))
      restart_after_stall(16'h0280, 200, 100);

    // Segment 9 enabled again while its receiver is far behind the merge
    density[9] = 10;
    if (part_wanted(7))
      rejoin_behind();
  endtask

  logic [39:0] case_words [0:8191];
  logic [39:0] case_expect [0:8191];
  logic [31:0] case_counts [0:31];

  task automatic test_crosscheck();
    string folder;
    int total;
    int count;
    decoded_t item;
    logic [39:0] entry;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    for (int i = 0; i < 8192; i++) begin
      case_words[i] = '0;
      case_expect[i] = '0;
    end
    for (int i = 0; i < 32; i++)
      case_counts[i] = '1;
    $readmemh({folder, "/cross_words.hex"}, case_words);
    $readmemh({folder, "/cross_expect.hex"}, case_expect);
    $readmemh({folder, "/cross_counts.hex"}, case_counts);
    total = 0;
    while (total < 8192 && case_words[total][39:36] == 1) begin
      m.push_word(case_words[total][35:32], case_words[total][31:0], 10);
      total++;
    end
    count = 0;
    while (count < 8192 && case_expect[count][39:36] != 0)
      count++;
    if (total == 0 || count == 0)
      fail("the cross-check case is empty");
    m.keep_items = 1;
    ready_percent = 70;
    ready_burst = 6;
    drain(80000);
    ready_percent = 100;

    // Against the Python model
    for (int i = 0; i < count || i < m.decoded.size(); i++) begin
      if (i >= m.decoded.size())
        fail($sformatf("the block stopped after %0d of the Python model's %0d items", i, count));
      if (i >= count)
        fail($sformatf("the block sent %0d items, the Python model %0d", m.decoded.size(), count));
      item = m.decoded[i];
      entry = case_expect[i];
      if (item.kind == 1 && (entry[39:36] != 1 || entry[23:0] != item.number))
        fail($sformatf("item %0d: header %0d, the Python model has %010h", i, item.number, entry));
      if (item.kind == 2 && (entry[39:36] != 2 || entry[33:32] != item.length_code || entry[25:15] != item.row ||
                             entry[14:4] != item.column || entry[3:0] != item.sub))
        fail($sformatf("item %0d: hit row %0d column %0d sub %0d, code %0d, the Python model has %010h",
                       i, item.row, item.column, item.sub, item.length_code, entry));
      if (failed)
        break;
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      if (m.tag_errors[s] != int'(case_counts[s]))
        fail($sformatf("the bench's model gives segment %0d %0d tag errors, the Python model %0d",
                       s, m.tag_errors[s], case_counts[s]));
      if (m.hits[s] != int'(case_counts[16 + s]))
        fail($sformatf("segment %0d gave %0d hits, the Python model %0d", s, m.hits[s], case_counts[16 + s]));
    end
    if (!failed)
      $display("crosscheck: %0d words in, %0d items out, as the Python model has them", total, count);
    finish_checks(1);
  endtask

  // Tests of one run, from the block as the previous one left it

  task automatic run_test(string name);
    test_name = name;
    test_began = $realtime;
    case (name)
      "workload": test_workload();
      "random": test_random();
      "window": test_window();
      "faults": test_faults();
      "registers": test_registers();
      "resets": test_resets();
      "latency": test_latency();
      "enables": test_enables();
      "stalls": test_stalls();
      "crosscheck": test_crosscheck();
      "starts": test_starts();
      "joins": test_joins();
      "join_latency": test_join_latency();
      "restarts": test_restarts();
      default: fail($sformatf("unknown test %s", name));
    endcase
    for (int s = 0; s < SEGMENTS; s++)
      m.silent[s] = 0;
    ready_percent = 100;
    ready_burst = 1;
    ready_stop = 0;
    m.held_frame = -1;
    m.watch_row = -1;
    m.keep_items = 0;
    watch_frame = 32'h7FFF_FFFF;
  endtask

  // Main

  initial begin
    longint limit_ns;
    string run_name;
    string part;
    string names [$];
    run_name = test_name;
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", only_part));
    m.state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (m.state == 0)
      m.state = 1;
    for (int s = 0; s < SEGMENTS; s++) begin
      rx_credits[s] = 0;
      rx_sent[s] = 0;
      rx_sent_from[s] = 0;
      rx_capture[s] = 0;
      credit_first[s] = 0;
      credit_fourth[s] = 0;
      rx_marker_frame[s] = -1;
      m.silent[s] = 0;
      m.hits_of_segment[s] = 0;
    end
    m.reset();

    // A run may name several tests, comma-separated
    part = "";
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        names.push_back(part);
        part = "";
      end else
        part = {part, run_name.substr(i, i)};

    limit_ns = 3_000_000;
    fork
      forever begin
        #10000.0;
        if ($realtime - test_began > real'(limit_ns))
          fail($sformatf("watchdog: the test did not finish within %0d ns", limit_ns));
      end
    join_none

    start_block();
    foreach (names[i])
      run_test(names[i]);
    if (!failed) begin
      $display("%s: %0d hits, %0d frame headers, %0d output words, %0d clk_core cycles",
               run_name, m.token_hits, m.header_number.size(), transfers, core_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
