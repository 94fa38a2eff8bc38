-- Segment link, front end, queue and merge of the event packer, as messages

const
  SEGS: 2;
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 2;
  TAGS: 32;
  HALF: 16;
  TRUTHS: 64;
  BEHIND: 32;
  ROWS: 2;
  DRIFT: 2;
  STALL_DRIFT: 4;

  LOST_MARKERS: 2;
  CORRUPT_WORDS: 1;
  ENABLE_CHANGES: 2;
  RESETS: 1;
  FAULTY: 1;
  PROFILES: 5;
  WINDOW: 2;
  WINDOW_LOST: 1;

  -- The merge compares the tag of the held word with its own frame, so a
  -- stale fe_ahead from a slower clock cannot close a frame twice.
  AHEAD_TAGGED: true;

  -- Frame numbers stand for the design's 24-bit ones, and FAR for its 32
  -- frames (half the tag range), where fe_far is raised and a joining
  -- segment's marker waits at its head.
  FAR: 16;

type
  Seg: 0..SEGS-1;
  Tag: 0..TAGS-1;
  Truth: 0..TRUTHS-1;
  Row: 0..ROWS-1;
  NextRow: 0..ROWS;
  Credit: 0..SKID_DEPTH;
  Window: 1..WINDOW;
  Mode: enum { idle, joining, joined };
  HeadState: enum { missing, later, current_hit };

  -- bad marks a word whose tag was corrupted on the link
  Word: record
    marker: boolean;
    tag: Tag;
    number: Truth;
    truth: Truth;
    row: Row;
    bad: boolean;
  end;

  Buffer: record
    count: 0..2;
    word: array [0..1] of Word;
  end;

  Segment: record
    -- receiver
    frame: Truth;
    next_row: NextRow;
    credits: Credit;

    -- front end
    credits_due: Credit;
    skid: Buffer;
    held_full: boolean;
    held: Word;
    synced: boolean;
    number: Truth;
    stop_marker: boolean;
    ahead: boolean;
    ahead_tag: Tag;
    far: boolean;
    out_full: boolean;
    out: Word;

    -- queue, head at word[0]
    queue: Buffer;
    enabled: boolean;
    mode: Mode;

    -- enabled in a running merge and not joined yet, for the checks only
    enabled_running: boolean;
  end;

var
  seg: array [Seg] of Segment;
  started: boolean;
  frame: Truth;
  window: Window;
  epoch: Truth;

  -- checker state
  truth_known: boolean;
  truth: Truth;
  last_valid: boolean;
  last_row: Row;
  last_seg: Seg;
  tainted: boolean;

  -- environment budgets
  lost_left: 0..LOST_MARKERS;
  corrupt_left: 0..CORRUPT_WORDS;
  enable_left: 0..ENABLE_CHANGES;
  resets_left: 0..RESETS;

-- buffers

procedure push(var b: Buffer; w: Word; limit: 1..2);
begin
  assert b.count < limit "word arrives at a full buffer";
  b.word[b.count] := w;
  b.count := b.count + 1;
end;

procedure pop(var b: Buffer);
begin
  assert b.count > 0 "pop of an empty buffer";
  if b.count = 2 then
    b.word[0] := b.word[1];
  end;
  b.count := b.count - 1;
  undefine b.word[b.count];
end;

procedure empty(var b: Buffer);
begin
  undefine b;
  b.count := 0;
end;

-- frame numbers

-- Every rule uses only differences of tags, frame numbers and true frames,
-- so all of them are shifted to put receiver 0 at true frame 0.
procedure shift_word(var w: Word; k: Truth);
begin
  if !isundefined(w.tag) then
    w.tag := (w.tag + TAGS - k % TAGS) % TAGS;
    w.truth := (w.truth + TRUTHS - k) % TRUTHS;
  end;
  if !isundefined(w.number) then
    w.number := (w.number + TRUTHS - k) % TRUTHS;
  end;
end;

procedure shift_buffer(var b: Buffer; k: Truth);
begin
  for i: 0..1 do
    if i < b.count then
      shift_word(b.word[i], k);
    end;
  end;
end;

procedure normalize();
var k: Truth;
begin
  k := seg[0].frame;
  for s: Seg do
    alias g: seg[s] do
      g.frame := (g.frame + TRUTHS - k) % TRUTHS;
      shift_buffer(g.skid, k);
      if g.held_full then shift_word(g.held, k); end;
      if g.synced then g.number := (g.number + TRUTHS - k) % TRUTHS; end;
      if g.ahead then g.ahead_tag := (g.ahead_tag + TAGS - k % TAGS) % TAGS; end;
      if g.out_full then shift_word(g.out, k); end;
      shift_buffer(g.queue, k);
    end;
  end;
  if started then
    frame := (frame + TRUTHS - k) % TRUTHS;
  end;
  if !isundefined(epoch) then
    epoch := (epoch + TRUTHS - k) % TRUTHS;
  end;
  if truth_known then
    truth := (truth + TRUTHS - k) % TRUTHS;
  end;
end;

function offset(t: Tag): Tag;
begin
  return (t + TAGS - frame % TAGS) % TAGS;
end;

function distance(n: Truth): Truth;
begin
  return (n + TRUTHS - frame) % TRUTHS;
end;

-- A corrupted tag is one frame ahead or half the range behind, and only
-- once the front end has synchronized.
function corrupt_tag_ok(s: Seg; t: Tag): boolean;
var c: Tag;
begin
  c := (t + TAGS - seg[s].frame % TAGS) % TAGS;
  return seg[s].synced & (c = 1 | c = HALF);
end;

-- front end

function window_ok(s: Seg; w: Word): boolean;
var o: Truth;
begin
  if !started then
    return !seg[s].stop_marker;
  end;
  o := distance(w.number);
  return o < window | o >= BEHIND;
end;

-- Receivers run at one sensor frame rate. One may run DRIFT frames ahead of
-- another, and an enabled one up to STALL_DRIFT while the other is stalled by
-- the block (no credit held or due, and its classified word held by the
-- window or the queue), so the block is never kept waiting by the model's
-- own bound.
function stalled(o: Seg): boolean;
begin
  alias g: seg[o] do
    return g.enabled & g.credits = 0 & g.credits_due = 0 & g.held_full
      & !g.out_full & !(g.queue.count < QUEUE_DEPTH & window_ok(o, g.held));
  end;
end;

function drift_ok(s: Seg): boolean;
var ahead_by: Truth;
begin
  for o: Seg do
    if o != s then
      ahead_by := (seg[s].frame + 1 + TRUTHS - seg[o].frame) % TRUTHS;
      if ahead_by < TRUTHS / 2 then
        if ahead_by > STALL_DRIFT then
          return false;
        end;
        if ahead_by > DRIFT & !(seg[s].enabled & stalled(o)) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function fe_useful(s: Seg): boolean;
begin
  alias g: seg[s] do
    if g.credits_due > 0 then return true; end;
    if !g.held_full & g.skid.count > 0 then return true; end;
    if g.held_full & !g.enabled then return true; end;
    if g.held_full & !g.out_full & g.queue.count < QUEUE_DEPTH & window_ok(s, g.held) then
      return true;
    end;
    if started & g.stop_marker then return true; end;
    if g.ahead != (g.held_full & started & !g.out_full & !window_ok(s, g.held)) then
      return true;
    end;
    if g.ahead & (g.ahead_tag != g.held.tag | g.far != (distance(g.held.number) >= FAR)) then
      return true;
    end;
    return false;
  end;
end;

-- The first marker after reset sets the epoch. The model numbers it with its
-- true frame, which differs from the design's numbering by a constant.
procedure first_marker(s: Seg; var w: Word);
var d: Tag;
begin
  if exists o: Seg do seg[o].synced end then
    d := (w.tag + TAGS - epoch % TAGS) % TAGS;
    if d >= HALF then
      w.number := (epoch + TRUTHS + d - TAGS) % TRUTHS;
    else
      w.number := (epoch + d) % TRUTHS;
    end;
  else
    w.number := w.truth;
    epoch := w.truth;
  end;
  seg[s].synced := true;
  seg[s].number := (w.number + 1) % TRUTHS;
  if forall o: Seg do seg[o].synced end then
    undefine epoch;
  end;
end;

procedure fe_tick(s: Seg);
var w: Word; d: Tag;
begin
  alias g: seg[s] do

    -- credit pulse, counted by the receiver on the same edge
    if g.credits_due > 0 then
      g.credits_due := g.credits_due - 1;
      g.credits := g.credits + 1;
    end;

    -- classify
    if !g.held_full & g.skid.count > 0 then
      w := g.skid.word[0];
      pop(g.skid);
      if !g.synced then
        if w.marker then
          first_marker(s, w);
          g.held := w;
          g.held_full := true;
        else
          g.credits_due := g.credits_due + 1;
        end;
      else
        d := (w.tag + TAGS - g.number % TAGS) % TAGS;
        if d >= HALF then
          g.credits_due := g.credits_due + 1;
        else
          w.number := (g.number + d) % TRUTHS;
          if w.marker then
            g.number := (w.number + 1) % TRUTHS;
          else
            g.number := w.number;
          end;
          g.held := w;
          g.held_full := true;
        end;
      end;
    end;

    -- forward or drop
    if g.held_full then
      if !g.enabled then
        g.held_full := false;
        undefine g.held;
        g.credits_due := g.credits_due + 1;
      elsif !g.out_full & g.queue.count < QUEUE_DEPTH & window_ok(s, g.held) then
        if !started & g.held.marker then
          g.stop_marker := true;
        end;
        g.out := g.held;
        g.out_full := true;
        g.held_full := false;
        undefine g.held;
        g.credits_due := g.credits_due + 1;
      end;
    end;
    if started then
      g.stop_marker := false;
    end;

    -- fe_ahead and fe_far
    g.ahead := g.held_full & started & !g.out_full & !window_ok(s, g.held);
    if g.ahead then
      g.ahead_tag := g.held.tag;
      g.far := distance(g.held.number) >= FAR;
    else
      undefine g.ahead_tag;
      g.far := false;
    end;
  end;
end;

-- merge

function head_state(s: Seg): HeadState;
var w: Word; o: Tag;
begin
  alias g: seg[s] do
    if g.queue.count = 0 then
      if g.ahead & !g.out_full then
        if !AHEAD_TAGGED | g.far then
          return later;
        end;
        o := offset(g.ahead_tag);
        if o >= 1 & o < HALF then
          return later;
        end;
      end;
      return missing;
    end;
    w := g.queue.word[0];
    o := offset(w.tag);
    if o = 0 & !w.marker then
      return current_hit;
    end;
    return later;
  end;
end;

-- A joining segment holds the close like a missing joined head while its
-- head is empty and not later, or holds a word that it drops.
function joining_missing(s: Seg): boolean;
begin
  alias g: seg[s] do
    if g.queue.count = 0 then
      return head_state(s) = missing;
    end;
    return !g.queue.word[0].marker | distance(g.queue.word[0].number) >= BEHIND;
  end;
end;

function joins(s: Seg): boolean;
begin
  alias g: seg[s] do
    return g.mode = joining & g.queue.count > 0 & g.queue.word[0].marker
      & distance(g.queue.word[0].number) < FAR;
  end;
end;

function mark_of(w: Word): boolean;
begin
  return w.marker & !w.bad & w.truth = frame;
end;

-- The segment's receiver has not sent its marker of the merge frame yet, or
-- the marker is on its way to the merge.
function marker_pending(s: Seg): boolean;
var sent: Truth;
begin
  alias g: seg[s] do
    sent := (g.frame + TRUTHS - frame) % TRUTHS;
    if sent = 0 | sent >= BEHIND then
      return true;
    end;
    return (exists i: 0..1 do i < g.skid.count & mark_of(g.skid.word[i]) end)
      | (g.held_full & mark_of(g.held))
      | (g.out_full & mark_of(g.out))
      | (exists i: 0..1 do i < g.queue.count & mark_of(g.queue.word[i]) end);
  end;
end;

function none_missing(): boolean;
begin
  return forall s: Seg do
    (seg[s].mode != joined | head_state(s) != missing)
    & (seg[s].mode != joining | !joining_missing(s))
  end;
end;

-- The grant waits for the joined heads alone; a joining segment holds the
-- close.
function joined_none_missing(): boolean;
begin
  return forall s: Seg do
    seg[s].mode != joined | head_state(s) != missing
  end;
end;

function any_hit(): boolean;
begin
  return exists s: Seg do seg[s].mode = joined & head_state(s) = current_hit end;
end;

function merge_moves(): boolean;
begin
  return started & none_missing();
end;

procedure check_marker(w: Word);
begin
  if !w.bad then
    if truth_known then
      assert w.truth = truth "marker closes a frame under a wrong frame number";
    else
      truth := w.truth;
      truth_known := true;
    end;
  end;
end;

procedure stop_if_none_joined();
begin
  if !exists s: Seg do seg[s].mode = joined end then
    for s: Seg do
      seg[s].enabled_running := false;
    end;
    started := false;
    undefine frame;
    truth_known := false;
    undefine truth;
    last_valid := false;
    undefine last_row;
    undefine last_seg;
    tainted := false;
  end;
end;

-- reset

procedure reset_block();
begin
  for s: Seg do
    alias g: seg[s] do
      g.credits := 0;
      g.credits_due := SKID_DEPTH;
      empty(g.skid);
      g.held_full := false;
      undefine g.held;
      g.synced := false;
      undefine g.number;
      g.stop_marker := false;
      g.ahead := false;
      undefine g.ahead_tag;
      g.far := false;
      g.out_full := false;
      undefine g.out;
      empty(g.queue);
      g.enabled := true;
      g.mode := joining;
      g.enabled_running := false;
    end;
  end;
  started := false;
  undefine frame;
  undefine epoch;
  truth_known := false;
  undefine truth;
  last_valid := false;
  undefine last_row;
  undefine last_seg;
  tainted := false;
end;

-- Each profile draws on its own environment budget: 0 loses markers,
-- 1 corrupts one tag, 2 disables and enables, 3 resets the block, and 4
-- starts with segment 1 disabled (SEG_ENABLE written at once after reset)
-- and then disables and enables. Markers are lost and tags corrupted on
-- segment FAULTY only.
ruleset profile: 0..PROFILES-1; first: 0..1; row0: 0..1; row1: 0..1 do
  startstate "after reset"
    reset_block();
    seg[0].frame := 0;
    seg[0].next_row := row0 * ROWS;
    seg[1].frame := first;
    seg[1].next_row := row1 * ROWS;
    window := WINDOW;
    lost_left := 0;
    corrupt_left := 0;
    enable_left := 0;
    resets_left := 0;
    if profile = 0 then
      lost_left := LOST_MARKERS;
      window := WINDOW_LOST;
    elsif profile = 1 then
      corrupt_left := CORRUPT_WORDS;
    elsif profile = 2 then
      enable_left := ENABLE_CHANGES;
    elsif profile = 3 then
      resets_left := RESETS;
    else
      enable_left := ENABLE_CHANGES;
      seg[1].enabled := false;
      seg[1].mode := idle;
    end;
  end;
end;

-- receivers

-- A word enters the skid buffer on the seg_clk edge that sends it.
procedure send(s: Seg; w: Word);
begin
  assert seg[s].skid.count + (seg[s].held_full ? 1 : 0) < SKID_DEPTH
    "skid buffer overflow";
  seg[s].credits := seg[s].credits - 1;
  push(seg[s].skid, w, SKID_DEPTH);
end;

ruleset s: Seg do

  ruleset r: Row do
    rule "receiver sends hit"
      seg[s].credits > 0 & seg[s].next_row <= r
    ==>
    var w: Word;
    begin
      undefine w;
      w.marker := false;
      w.tag := seg[s].frame % TAGS;
      w.truth := seg[s].frame;
      w.row := r;
      w.bad := false;
      send(s, w);
      seg[s].next_row := r + 1;
    end;
  end;

  rule "receiver sends marker"
    seg[s].credits > 0 & drift_ok(s)
  ==>
  var w: Word;
  begin
    undefine w;
    w.marker := true;
    w.tag := seg[s].frame % TAGS;
    w.truth := seg[s].frame;
    w.bad := false;
    send(s, w);
    seg[s].frame := (seg[s].frame + 1) % TRUTHS;
    seg[s].next_row := 0;
    normalize();
  end;

  rule "marker lost"
    s = FAULTY & lost_left > 0 & drift_ok(s)
  ==>
  begin
    lost_left := lost_left - 1;
    seg[s].frame := (seg[s].frame + 1) % TRUTHS;
    seg[s].next_row := 0;
    normalize();
  end;

  ruleset t: Tag do
    rule "hit with corrupted tag"
      s = FAULTY & corrupt_left > 0 & seg[s].credits > 0 & seg[s].next_row < ROWS
      & corrupt_tag_ok(s, t)
    ==>
    var w: Word;
    begin
      corrupt_left := corrupt_left - 1;
      undefine w;
      w.marker := false;
      w.tag := t;
      w.truth := seg[s].frame;
      w.row := seg[s].next_row;
      w.bad := true;
      send(s, w);
      seg[s].next_row := seg[s].next_row + 1;
    end;

    rule "marker with corrupted tag"
      s = FAULTY & corrupt_left > 0 & seg[s].credits > 0 & drift_ok(s)
      & corrupt_tag_ok(s, t)
    ==>
    var w: Word;
    begin
      corrupt_left := corrupt_left - 1;
      undefine w;
      w.marker := true;
      w.tag := t;
      w.truth := seg[s].frame;
      w.bad := true;
      send(s, w);
      seg[s].frame := (seg[s].frame + 1) % TRUTHS;
      seg[s].next_row := 0;
      normalize();
    end;
  end;

-- front end

  rule "front end cycle"
    fe_useful(s)
  ==>
  begin
    fe_tick(s);
  end;

-- queue bank

  rule "bank writes word"
    seg[s].out_full
  ==>
  begin
    push(seg[s].queue, seg[s].out, QUEUE_DEPTH);
    seg[s].out_full := false;
    undefine seg[s].out;
  end;

-- merge, per segment

  rule "joining head dropped or joined"
    started & seg[s].mode = joining & seg[s].queue.count > 0
    & (joins(s) | joining_missing(s))
  ==>
  begin
    if joins(s) then
      cover "segment enabled in a running merge joins" seg[s].enabled_running;
      seg[s].mode := joined;
      seg[s].enabled_running := false;
    else
      pop(seg[s].queue);
    end;
  end;

  rule "hit dropped while stopped"
    !started & seg[s].mode = joining & seg[s].queue.count > 0
    & !seg[s].queue.word[0].marker
  ==>
  begin
    pop(seg[s].queue);
  end;

-- register writes

  rule "disable"
    enable_left > 0 & seg[s].enabled
  ==>
  begin
    enable_left := enable_left - 1;
    seg[s].enabled := false;
    seg[s].mode := idle;
    empty(seg[s].queue);
    seg[s].out_full := false;
    undefine seg[s].out;
    seg[s].stop_marker := false;
    seg[s].enabled_running := false;
    stop_if_none_joined();
  end;

  rule "enable"
    enable_left > 0 & !seg[s].enabled
  ==>
  begin
    enable_left := enable_left - 1;
    seg[s].enabled := true;
    seg[s].mode := joining;
    seg[s].enabled_running := started;
  end;

end;

-- merge

rule "grant"
  started & joined_none_missing() & any_hit()
==>
var best: Seg; found: boolean; w: Word;
begin
  found := false;
  for s: Seg do
    if seg[s].mode = joined & head_state(s) = current_hit then
      if !found | seg[s].queue.word[0].row < seg[best].queue.word[0].row then
        best := s;
        found := true;
      end;
    end;
  end;
  w := seg[best].queue.word[0];
  pop(seg[best].queue);

  if w.bad then
    tainted := true;
  else
    if truth_known then
      assert w.truth = truth "hit granted under a wrong frame number";
    else
      truth := w.truth;
      truth_known := true;
    end;
    if last_valid & !tainted then
      assert last_row < w.row | (last_row = w.row & last_seg < best)
        "hits granted out of row and segment order";
    end;
    last_valid := true;
    last_row := w.row;
    last_seg := best;
  end;
end;

rule "close"
  merge_moves() & !any_hit()
==>
begin
  for s: Seg do
    if joins(s) then
      if distance(seg[s].queue.word[0].number) = 0 then
        cover "segment enabled in a running merge joins at the close of its marker's frame"
          seg[s].enabled_running;
      end;
      seg[s].mode := joined;
      seg[s].enabled_running := false;
    end;
    if seg[s].mode = joining then
      assert !marker_pending(s)
        "merge closes a frame whose marker a joining segment has still to deliver";
    end;
    if seg[s].mode = joined & seg[s].queue.count > 0 then
      alias w: seg[s].queue.word[0] do
        if w.marker & distance(w.number) = 0 then
          check_marker(w);
          pop(seg[s].queue);
        end;
      end;
    end;
  end;
  frame := (frame + 1) % TRUTHS;
  if truth_known then
    truth := (truth + 1) % TRUTHS;
  end;
  last_valid := false;
  undefine last_row;
  undefine last_seg;
  tainted := false;
end;

rule "start"
  !started
  & (exists s: Seg do seg[s].enabled end)
  & (forall s: Seg do !seg[s].enabled
       | (seg[s].queue.count > 0 & seg[s].queue.word[0].marker) end)
==>
var reference: Seg; found: boolean; earliest: -BEHIND..BEHIND; o: -BEHIND..BEHIND; d: Truth;
begin
  -- earliest marker, counted from the lowest enabled segment
  found := false;
  for s: Seg do
    if seg[s].enabled & !found then
      reference := s;
      found := true;
    end;
  end;
  earliest := 0;
  for s: Seg do
    if seg[s].enabled then
      d := (seg[s].queue.word[0].number + TRUTHS - seg[reference].queue.word[0].number) % TRUTHS;
      if d >= BEHIND then
        o := d - TRUTHS;
      else
        o := d;
      end;
      if o < earliest then
        earliest := o;
      end;
    end;
  end;
  frame := (seg[reference].queue.word[0].number + TRUTHS + earliest + 1) % TRUTHS;
  started := true;
  truth_known := false;
  undefine truth;
  last_valid := false;
  tainted := false;

  -- segments at the earliest marker join, the others go on joining
  for s: Seg do
    if seg[s].enabled then
      alias w: seg[s].queue.word[0] do
        if distance(w.number) = TRUTHS - 1 then
          seg[s].mode := joined;
          if !w.bad then
            if truth_known then
              assert (w.truth + 1) % TRUTHS = truth "start markers disagree";
            else
              truth := (w.truth + 1) % TRUTHS;
              truth_known := true;
            end;
          end;
          pop(seg[s].queue);
        else
          cover "start leaves a segment joining" true;
        end;
      end;
    end;
  end;
end;

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_block();
end;

rule "environment goes quiet"
  lost_left > 0 | corrupt_left > 0 | enable_left > 0 | resets_left > 0
==>
begin
  lost_left := 0;
  corrupt_left := 0;
  enable_left := 0;
  resets_left := 0;
end;

-- checks

invariant "credits owned once"
  forall s: Seg do
    seg[s].credits + seg[s].skid.count
    + (seg[s].held_full ? 1 : 0) + seg[s].credits_due = SKID_DEPTH
  end;

invariant "joined head never behind the merge"
  forall s: Seg do
    seg[s].mode != joined | seg[s].queue.count = 0
    | (seg[s].queue.word[0].marker & distance(seg[s].queue.word[0].number) < BEHIND)
    | (!seg[s].queue.word[0].marker & offset(seg[s].queue.word[0].tag) < HALF)
  end;

invariant "enable and mode agree"
  forall s: Seg do seg[s].enabled = (seg[s].mode != idle) end;

invariant "started while a segment is joined"
  started = (exists s: Seg do seg[s].mode = joined end);

invariant "merge frame is the true frame"
  !started | !truth_known | truth = frame;

invariant "queue within bank room"
  forall s: Seg do
    seg[s].queue.count + (seg[s].out_full ? 1 : 0) <= QUEUE_DEPTH
  end;

liveness "merge keeps moving and joining segments join once the environment is quiet"
  lost_left = 0 & corrupt_left = 0 & enable_left = 0 & resets_left = 0
  & ((merge_moves() & !exists s: Seg do seg[s].mode = joining end)
     | !exists s: Seg do seg[s].enabled end);
