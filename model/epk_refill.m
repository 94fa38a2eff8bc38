-- Refill pipeline of one queue bank and its two segments in the merge, per clk_core cycle

const
  QUEUE_DEPTH: 4;
  PREFETCH: 4;
  MAX_WORDS: QUEUE_DEPTH + PREFETCH + 4;
  ENABLE_CHANGES: 2;
  RUN: 6;

  -- Port B serves the segment granted in the previous cycle first. With
  -- plain round robin a neighbour's prefetch fill costs the streaming
  -- segment a bubble.
  GRANT_PRIORITY: true;

  -- A disable clears the in-flight read stages of its segment.
  KILL_IN_FLIGHT: true;

type
  Seg: 0..1;
  Choice: 0..2;
  Phase: 0..3;
  Seq: 0..MAX_WORDS;
  Slot: 0..QUEUE_DEPTH-1;
  Count: 0..QUEUE_DEPTH;
  Fill: 0..PREFETCH;
  Credit: 0..PREFETCH;

  -- Words carry their sequence number within their segment, counted from
  -- the next word that the merge must grant.
  Stage: record
    valid: boolean;
    seg: Seg;
    seq: Seq;
  end;

  Bank: record
    word: array [Slot] of Seq;
    read_pointer: Slot;
    write_pointer: Slot;
    count: Count;
    capture_valid: boolean;
    capture: Seq;
    credit: Credit;
  end;

  Merge: record
    head_valid: boolean;
    head: Seq;
    prefetch_count: Fill;
    prefetch: array [0..PREFETCH-1] of Seq;
    release: boolean;
    enabled: boolean;
    next_seq: Seq;
    run: 0..RUN;
    starved: boolean;
  end;

var
  phase: Phase;
  bank: array [Seg] of Bank;
  merge: array [Seg] of Merge;
  issue: Stage;
  read_data: Stage;
  last_read: Seg;
  last_grant_valid: boolean;
  last_grant: Seg;
  enable_left: 0..ENABLE_CHANGES;

  -- coverage of the last cycle
  bypassed: boolean;
  killed: boolean;

-- helpers

function words_of(s: Seg): Seq;
var n: Seq;
begin
  n := bank[s].count + merge[s].prefetch_count;
  if bank[s].capture_valid then n := n + 1; end;
  if merge[s].head_valid then n := n + 1; end;
  if issue.valid & issue.seg = s then n := n + 1; end;
  if read_data.valid & read_data.seg = s then n := n + 1; end;
  return n;
end;

function credit_due(s: Seg): Credit;
begin
  return bank[s].credit + (merge[s].release ? 1 : 0);
end;

function read_wanted(s: Seg): boolean;
begin
  return merge[s].enabled & bank[s].count > 0 & credit_due(s) > 0;
end;

function can_bypass(s: Seg): boolean;
begin
  return merge[s].enabled & bank[s].capture_valid & bank[s].count = 0
    & !(issue.valid & issue.seg = s) & !read_data.valid
    & credit_due(s) > 0;
end;

procedure renumber(s: Seg);
begin
  -- after a grant every word of the segment moves one place forward
  for i: Slot do
    if !isundefined(bank[s].word[i]) then
      bank[s].word[i] := bank[s].word[i] - 1;
    end;
  end;
  if bank[s].capture_valid then bank[s].capture := bank[s].capture - 1; end;
  if merge[s].head_valid then merge[s].head := merge[s].head - 1; end;
  for i: 0..PREFETCH-1 do
    if i < merge[s].prefetch_count then
      merge[s].prefetch[i] := merge[s].prefetch[i] - 1;
    end;
  end;
  if issue.valid & issue.seg = s then issue.seq := issue.seq - 1; end;
  if read_data.valid & read_data.seg = s then read_data.seq := read_data.seq - 1; end;
  merge[s].next_seq := merge[s].next_seq - 1;
end;

procedure flush(s: Seg);
begin
  undefine bank[s].word;
  bank[s].read_pointer := 0;
  bank[s].write_pointer := 0;
  bank[s].count := 0;
  bank[s].capture_valid := false;
  undefine bank[s].capture;
  bank[s].credit := PREFETCH;
  merge[s].head_valid := false;
  undefine merge[s].head;
  merge[s].prefetch_count := 0;
  undefine merge[s].prefetch;
  merge[s].release := false;
  merge[s].run := 0;
  merge[s].starved := false;
  if (issue.valid & issue.seg = s) | (read_data.valid & read_data.seg = s) then
    killed := true;
  end;
  if KILL_IN_FLIGHT then
    if issue.valid & issue.seg = s then
      issue.valid := false;
      undefine issue.seg;
      undefine issue.seq;
    end;
    if read_data.valid & read_data.seg = s then
      read_data.valid := false;
      undefine read_data.seg;
      undefine read_data.seq;
    end;
  end;
  merge[s].next_seq := 0;
end;

startstate "after reset"
  bypassed := false;
  killed := false;
  undefine issue;
  issue.valid := false;
  undefine read_data;
  read_data.valid := false;
  for s: Seg do
    flush(s);
    merge[s].enabled := true;
  end;
  phase := 0;
  last_read := 1;
  last_grant_valid := false;
  undefine last_grant;
  enable_left := ENABLE_CHANGES;
end;

-- One rule is one clk_core cycle. The environment chooses the grant
-- (0, 1 or 2 for a grant elsewhere or a stall), the front-end words
-- offered in the capture cycle, and at most one enable change.

ruleset grant: Choice; arrive0: boolean; arrive1: boolean; toggle: Choice do
rule "clk_core cycle"
  (grant = 2 | (merge[grant].enabled & merge[grant].head_valid))
  & (phase = 0 | (!arrive0 & !arrive1))
  & (!arrive0 | (merge[0].enabled & bank[0].count < QUEUE_DEPTH))
  & (!arrive1 | (merge[1].enabled & bank[1].count < QUEUE_DEPTH))
  & (toggle = 2 | enable_left > 0)
==>
var
  read_valid: boolean;
  read_seg: Seg;
  read_address: Slot;
  bypass_valid: boolean;
  bypass_seg: Seg;
  fill: Stage;
  write_done: boolean;
  granted: array [Seg] of boolean;
  next_issue: Stage;
  primed: array [Seg] of boolean;
  queue_empty: array [Seg] of boolean;
begin
  bypassed := false;
  killed := false;
  for s: Seg do
    granted[s] := grant = s;
    primed[s] := merge[s].head_valid & merge[s].prefetch_count = PREFETCH
      & bank[s].count > 0;
    queue_empty[s] := bank[s].count = 0;
  end;

  -- port B arbiter
  read_valid := false;
  if GRANT_PRIORITY & last_grant_valid & read_wanted(last_grant) then
    read_valid := true;
    read_seg := last_grant;
  elsif read_wanted(0) & read_wanted(1) then
    read_valid := true;
    read_seg := 1 - last_read;
  elsif read_wanted(0) then
    read_valid := true;
    read_seg := 0;
  elsif read_wanted(1) then
    read_valid := true;
    read_seg := 1;
  end;

  -- bypass, lower segment first
  bypass_valid := false;
  for s: Seg do
    if !bypass_valid & can_bypass(s) then
      bypass_valid := true;
      bypass_seg := s;
    end;
  end;

  -- fill path into the prefetch entries
  undefine fill;
  fill.valid := false;
  if read_data.valid then
    fill := read_data;
    assert !bypass_valid "bypass and read data meet on the fill path";
  elsif bypass_valid then
    bypassed := true;
    fill.valid := true;
    fill.seg := bypass_seg;
    fill.seq := bank[bypass_seg].capture;
  end;

  -- read issue
  undefine next_issue;
  next_issue.valid := false;
  if read_valid then
    alias b: bank[read_seg] do
      assert b.count > 0 "read of an empty queue";
      read_address := b.read_pointer;
      next_issue.valid := true;
      next_issue.seg := read_seg;
      next_issue.seq := b.word[b.read_pointer];
      undefine b.word[b.read_pointer];
      b.read_pointer := (b.read_pointer + 1) % QUEUE_DEPTH;
      b.count := b.count - 1;
    end;
    last_read := read_seg;
  end;

  -- port A write, at most one a cycle, lower segment first
  write_done := false;
  for s: Seg do
    alias b: bank[s] do
      if b.capture_valid & !(bypass_valid & bypass_seg = s) & !write_done then
        assert !(read_valid & read_seg = s & read_address = b.write_pointer)
          "read and write of one address";
        b.word[b.write_pointer] := b.capture;
        b.write_pointer := (b.write_pointer + 1) % QUEUE_DEPTH;
        b.count := b.count + 1;
        b.capture_valid := false;
        undefine b.capture;
        write_done := true;
      end;
    end;
  end;
  if bypass_valid then
    bank[bypass_seg].capture_valid := false;
    undefine bank[bypass_seg].capture;
  end;

  -- credits
  for s: Seg do
    bank[s].credit := credit_due(s)
      - ((read_valid & read_seg = s) ? 1 : 0)
      - ((bypass_valid & bypass_seg = s) ? 1 : 0);
  end;

  -- merge heads and prefetch entries
  for s: Seg do
    alias m: merge[s] do
      m.release := false;
      if granted[s] then
        assert m.head = 0 "word granted out of order";
        m.head_valid := false;
        undefine m.head;
      end;
      if !m.head_valid & m.prefetch_count > 0 then
        m.head_valid := true;
        m.head := m.prefetch[0];
        for i: 0..PREFETCH-2 do
          if i + 1 < m.prefetch_count then
            m.prefetch[i] := m.prefetch[i + 1];
          end;
        end;
        m.prefetch_count := m.prefetch_count - 1;
        undefine m.prefetch[m.prefetch_count];
        m.release := true;
      end;
      if fill.valid & fill.seg = s then
        assert m.prefetch_count < PREFETCH "prefetch overflow";
        m.prefetch[m.prefetch_count] := fill.seq;
        m.prefetch_count := m.prefetch_count + 1;
      end;
    end;
  end;

  -- pipeline registers
  read_data := issue;
  issue := next_issue;

  -- capture registers take the front-end words
  for s: Seg do
    if (s = 0 & arrive0) | (s = 1 & arrive1) then
      alias b: bank[s] do
        assert !b.capture_valid "capture register still full";
        b.capture_valid := true;
        b.capture := merge[s].next_seq;
        merge[s].next_seq := merge[s].next_seq + 1;
      end;
    end;
  end;

  -- back-to-back grants from a primed segment, until its queue runs dry
  for s: Seg do
    alias m: merge[s] do
      if granted[s] & (m.run > 0 | primed[s]) then
        if m.run < RUN then m.run := m.run + 1; end;
        if queue_empty[s] then m.starved := true; end;
      else
        m.run := 0;
        m.starved := false;
      end;
    end;
  end;

  if grant = 2 then
    last_grant_valid := false;
    undefine last_grant;
  else
    last_grant_valid := true;
    last_grant := grant;
    renumber(grant);
  end;

  -- enable changes act from the next cycle
  if toggle != 2 then
    enable_left := enable_left - 1;
    if merge[toggle].enabled then
      merge[toggle].enabled := false;
      flush(toggle);
    else
      merge[toggle].enabled := true;
    end;
    if last_grant_valid & last_grant = toggle then
      last_grant_valid := false;
      undefine last_grant;
    end;
  end;

  phase := (phase + 1) % 4;
end;
end;

-- checks

invariant "prefetch credits owned once"
  forall s: Seg do
    bank[s].credit + (merge[s].release ? 1 : 0) + merge[s].prefetch_count
      + ((issue.valid & issue.seg = s) ? 1 : 0)
      + ((read_data.valid & read_data.seg = s) ? 1 : 0) = PREFETCH
  end;

invariant "words in queue order"
  forall s: Seg do
    !merge[s].head_valid | merge[s].head = 0
  end;

invariant "no word lost or repeated"
  forall s: Seg do merge[s].next_seq = words_of(s) end;

invariant "a primed segment wins every cycle"
  forall s: Seg do
    merge[s].run = 0 | merge[s].starved | merge[s].head_valid
  end;

invariant "nothing in flight for a disabled segment"
  forall s: Seg do
    merge[s].enabled | words_of(s) = 0
  end;

liveness "every word is granted"
  forall s: Seg do words_of(s) = 0 end;

cover "six grants in six cycles" exists s: Seg do merge[s].run = RUN end;
cover "bypass into the prefetch entries" bypassed;
cover "disable with a read in flight" killed;
cover "both segments primed" forall s: Seg do merge[s].prefetch_count = PREFETCH end;
