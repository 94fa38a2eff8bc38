Protocol models
===============

The segment link and the merge's ordering and blocking rules were model-checked
with rumur before the merge and queue-bank RTL was written. There are two
Murphi models. ``model/epk_link.m`` has the messages of the segment link, the
front end, the queue and the merge. ``model/epk_refill.m`` has the refill
pipeline between one queue bank and the merge, one clk_core cycle per rule.
``model/run_models.sh`` builds and runs both and fails on any error,
counterexample, uncovered cover property or time-out (1,200 s each). It needs
the Debian package ``rumur`` (``apt-get install -y rumur``) and writes its C
files, binaries and logs to ``build/model/``.

.. code-block:: sh

   model/run_models.sh          # both models, 4 threads
   MODELS=epk_refill model/run_models.sh

In both models a message that the receiving state does not expect is an
assertion, and a Murphi range overflow (a negative credit count, say) is an
error too.

Link model
----------

Two segments run end to end. Each receiver sends hits and markers against
credits. Each front end has its skid buffer, the classified word at its head,
its full frame number, the stopped-merge marker flag, ``fe_ahead`` with
``fe_far``, and the output register. The bank write takes the output register
into the segment's queue. The merge has the idle, joining and joined states,
the start, grant and close rules, and the join rule, in which a joining
segment takes part in the wait. Every step of a unit is one rule, and the rules
interleave freely, so the merge can run any number of cycles between two
front-end cycles.

.. table:: Link model sizes

   ====================  =======  ==================================================
   item                  value    note
   ====================  =======  ==================================================
   segments              2
   SKID_DEPTH            2
   queue                 2        words per segment, head included, bank output
                                  register counted in ``bank_ready``
   frame tags            32       ahead 1 to 15, behind 16 to 31
   frame numbers         64       behind at 32 to 63, standing for the 24-bit numbers
   far limit             16       stands for the design's 32 frames
   window limit          2        1 in the lost-marker profile
   rows                  2        at most one hit per row and frame
   receiver drift        2        4 while the other receiver is stalled by the block
   ====================  =======  ==================================================

Tags are modulo 32 rather than 8. With 8 tags the model's own bounds broke
first: a disabled receiver runs DRIFT frames ahead, a queue can hold six
frames of markers, and together they reach half the tag range, where a word
aliases from behind to ahead. That is a property of the scaled model, not of
the design, whose 64 tags cover the same situations with room to spare.

The receivers share one sensor frame clock, so the model does not let one run
more than DRIFT frames ahead of the other. A receiver that the block is waiting
for must never be held back by this bound, so an enabled receiver may run up to
four frames ahead while the other is stalled (no credit held or due, and its
classified word held by the window or the queue). Every rule uses only tag and
frame differences, so after each marker all frame numbers are shifted to put
receiver 0 at frame 0, which removes up to a factor of 64 from the state
count. The model numbers frames from the true frame of the first marker after
reset, which differs from the design's epoch by a constant, and every other
front end takes the number nearest to it.

The environment has five profiles, chosen in the start state, each with its
own budget: two lost markers on segment 1 at window limit 1, one corrupted tag
on segment 1 (one frame ahead or half the range behind, after the front end
has synchronized), two enable changes, one rst_n in mid-traffic, and two enable
changes starting with segment 1 disabled. Receivers start at frame 0 or 1,
each either at the start of a frame or about to send its marker. At any point
the environment can go quiet, which sets every budget to zero.

Checks:

* ``credits owned once``: receiver credits + skid words + held word + credits
  due = SKID_DEPTH in every state, so they never exceed it.
* ``joined head never behind the merge``: a word behind the merge at a joined
  head would be lost, and the plan gives no rule for it.
* hits are granted in (row, segment) order within a frame, and every hit and
  every marker closed by the merge has the true frame of the merge's frame
  number (the merge frame must equal the true frame). Hits with corrupted tags are
  exempt, and so is the rest of a frame in which one was granted.
* ``merge frame is the true frame``, ``enable and mode agree``,
  ``started while a segment is joined``, ``queue within bank room``.
* A close asserts that no joining segment still has to deliver its marker of
  the frame being closed, that is, its receiver has not sent it or it is still
  in the skid buffer, the held or output register, or the queue.
* Liveness: from every state, with the environment quiet, a state is reachable
  in which no segment is joining and the merge can grant or close, or no
  segment is enabled. Rumur's ``stuck`` deadlock detection is on as well.
* Cover properties: a segment enabled in a running merge joins, also at the
  close of its marker's frame with the receivers in the same phase, and a
  start leaves a segment joining.

Words move and are never copied, and the merge drops a joined segment's hit
only through a disable, a reset or the behind-head case above. With the order
and frame checks this gives the data property: every hit kept by the front end
of a joined segment is granted exactly once, in its own frame. With the close
assertion, a segment enabled in a running merge joins at its first marker of
the merge's frame or a later one.

Left out: the register port, merge_stall and the coder, tag error counters,
SKID_DEPTH above 2, more than two segments, a WINDOW write, and the clk_div4
to clk_core timing (any interleaving is allowed, which covers it). The
receiver-to-skid word wire has no delay, and a credit pulse reaches the
receiver's count on the edge that sends it. Corruption is limited to one tag,
one frame ahead or 16 behind, after synchronization. Within the drift bounds,
markers and held words come at most 5 and 6 frames ahead of the merge, so
``fe_far`` and the wait of a joining marker 16 or more frames ahead are in the
model but never reached, and neither are deliveries 32 or more frames apart.
The front ends take their first markers in separate rules, so the tie rule of
the epoch is not modelled. The merge's 12-cycle hold of the later flags after a
start rests on clk_div4 timing, which the model does not have; testbench case
15 covers it.

Refill model
------------

One queue bank holds segments 0 and 1, with one SRAM of four words per segment
(read port B, write port A), a capture register per segment, the read issue
stage and the read data register, and the fill path into the merge. The merge
side has each segment's head register, four prefetch entries and the release
register. A phase counter gives the clk_div4 phase. The environment chooses, in
every cycle, the grant (segment 0, segment 1, or elsewhere or stalled), in the
capture cycle whether each front end delivers a word (only while
``bank_ready``), and at most two enable changes in the whole run. Each word
carries its sequence number within its segment, counted from the next word the
merge must grant.

Checks:

* ``prefetch credits owned once``: credit + release + prefetch entries + reads
  in flight = 4 for each segment. Overflow and underflow of the prefetch
  entries and credit counter are assertions and range errors.
* ``words in queue order`` and ``no word lost or repeated``: the head is always
  the next word due, and the words present are exactly the ones sent and not
  yet granted. A grant of any other word is an assertion.
* Port use: one read a cycle is structural. A read and a write of one SRAM
  address in one cycle, and a bypass meeting read data on the fill path, are
  assertions.
* ``a primed segment wins every cycle``: a segment granted from a primed state
  (head and four prefetch entries full, words in its queue) and then granted
  every cycle keeps a valid head as long as its queue was never empty at the
  start of a streak cycle.
* ``nothing in flight for a disabled segment``.
* Liveness: from every state, a state is reachable in which every word has been
  granted.
* Cover properties: six grants in six cycles, a bypass, a disable with a read
  in flight, both segments primed at once.

Left out: the other banks (their grants are the "elsewhere" choice), the
front-end classification, merge ordering (the link model has it), SRAM depth
above four words per segment, and merge_stall as a distinct input.

Refill credit protocol
~~~~~~~~~~~~~~~~~~~~~~

This is the design the merge and the queue bank implement. The bank keeps, per
segment, a count of prefetch entries that it may still fill. A release frees
an entry when a prefetch entry moves into the head, not when the head is
granted.

.. table:: Refill signals and registers

   ========================  ==========  ==========================================================
   name                      owner       meaning
   ========================  ==========  ==========================================================
   ``prefetch_credit[s]``    bank        prefetch entries the bank may still fill, 0 to 4, reset 4
   ``release[s]``            merge       registered, high for one cycle after entry 0 moved to the
                                         head of segment s
   ``read_issue``            bank        valid, segment, word: address latched in the SRAM
   ``read_data``             bank        valid, segment, word: SRAM output register, no logic in
                                         front
   ``capture[s]``            bank        valid and word from the front end, loaded in the
                                         ``div4_first`` cycle
   ``last_grant``            merge       valid and segment granted in the previous cycle
   ``last_read``             bank        segment of the last port B read, for round robin
   ========================  ==========  ==========================================================

In every clk_core cycle the bank and the merge do the following, all from the
register values at the start of the cycle.

1. A segment wants a read when it is enabled, its queue holds a word and
   ``prefetch_credit[s] + release[s] > 0``. Port B serves ``last_grant`` if it
   wants a read, otherwise the one segment that wants a read, otherwise the
   segment after ``last_read``. The read decrements the queue count and takes
   the read pointer's word into ``read_issue``.
2. A segment may bypass when it is enabled, ``capture[s]`` is valid, its queue
   is empty, ``read_issue`` holds no read of it, ``read_data`` is empty and
   ``prefetch_credit[s] + release[s] > 0``. Segment ``2b`` goes first. The
   bypassed word goes onto the fill path in this cycle.
3. The fill path carries ``read_data`` if valid, otherwise the bypassed word,
   and the merge writes it into the first free prefetch entry at the end of
   the cycle.
4. Port A writes one capture register that was not bypassed, segment ``2b``
   first, at the write pointer. A word written in cycle c can be read from
   cycle c+1.
5. ``prefetch_credit[s]`` becomes ``prefetch_credit[s] + release[s]``, minus
   one for a read of s, minus one for a bypass of s.
6. In the merge, a granted head is cleared. A head that is empty (or was just
   granted) loads the oldest prefetch entry when there is one, and
   ``release[s]`` is set for the next cycle. The fill word goes in behind the
   entries held at the start of the cycle. The model keeps the entries as a
   queue, and the RTL writes them in place and reads the oldest through a
   pointer, which gives the same order.
7. ``read_data`` takes ``read_issue``, ``read_issue`` takes this cycle's read,
   and the capture registers load in the ``div4_first`` cycle.

A disable flushes segment s in the next cycle: queue pointers and count to 0,
capture dropped, ``prefetch_credit[s]`` to 4, head, prefetch entries and
``release[s]`` cleared, and ``read_issue`` and ``read_data`` cleared where
they hold a read of s. ``bank_ready[s]`` is high while the queue count is below
its depth in the ``div4_first`` cycle, and the capture register is always
empty by then because a capture is either bypassed or written within two
cycles.

With a grant at cycle t, the release is seen in t+1 and the read issued then,
the data is registered at the end of t+2, the prefetch entry is written at the
end of t+3 and the head loaded at the end of t+4, so the word can be granted in
t+5. The head and four prefetch entries cover the grants of t to t+4, which is
why port B must go to the streaming segment first. In a steady streak every
cycle has one release, one read issued, one read in the data register and one
prefetch entry, and the credit count is zero.

Decisions for the specification
-------------------------------

Each rule below was needed for the models to pass. The first three correct or
complete the *Event packer specification*.

1. **fe_ahead carries its tag.** The front end sends ``fe_ahead`` with the tag
   of its held word (``fe_ahead_tag``), and an empty joined head is later only
   when ``(fe_ahead_tag - merge frame) mod 64`` is 1 to 31, compared by the
   merge in the current cycle. A held word 32 or more frames ahead is later
   through ``fe_far``. As written in "Segment link and front end" and
   "Merge", ``fe_ahead`` is computed in clk_div4 against the merge frame of
   that edge. The merge can close two frames within one clk_div4 period, so
   the second close trusts a stale ``fe_ahead`` and leaves the front end's word
   behind the merge (testbench case 1).
2. **The stopped merge drops hits at joining heads.** While the merge is
   stopped, a joining segment drops every hit that reaches its head and keeps
   the first marker. The plan's start rule waits for a marker at every
   enabled head, but a segment enabled in mid-frame first forwards the hits
   before its marker, so with all other segments disabled the merge never
   starts (testbench case 4).
3. **The stopped-merge marker flag.** The front end's flag "one marker
   forwarded while the merge is stopped" is cleared while the segment is
   disabled, by reset, and whenever the merge is started. Without the clear on
   disable, a segment disabled and enabled again while the merge is stopped
   holds every word and the merge never starts (testbench case 5).
4. The earliest marker at a start is found on full frame numbers. The
   segments at the earliest marker join, and the others stay joining with
   their markers at their heads.
5. A joining segment holds the close but not the grant. It is missing while
   its head is empty and not later, or while its head holds a word that it
   drops (a hit, or a marker behind the merge). It joins at a marker 0 to 31 frames ahead of
   the current frame, also in the cycle of a close, where a marker of the
   closed frame is dropped with the close. A marker 32 or more frames ahead
   waits at its head.
6. A word behind the merge never reaches a joined head with rules 1 to 3 in
   place, and the RTL must assert it. The plan has no action for such a word
   (it is neither missing nor a hit of the current frame, so the merge would
   close frames on it without end).
7. The front end classifies each word once, when it leaves the skid buffer
   for the held-word register, and updates its tag then. The credit goes back
   when the word leaves the held-word register, whether forwarded or dropped.
8. The refill credit protocol above, including port B priority to the segment
   granted in the previous cycle and the flush of in-flight reads on disable.

Results
-------

.. table:: Model runs of the models at eafb14e (4 threads, rumur v2025.02.02)

   ===========  ==========  ======  =======
   model        states      time    verdict
   ===========  ==========  ======  =======
   epk_link     14,527,374  228 s   pass
   epk_refill   867,876     34 s    pass
   ===========  ==========  ======  =======

The times include rumur's liveness pass, which runs on one thread after the
search (about 160 s of the link model's time). The limit of 1,200 s each
leaves room for a slower or busier machine: on one that shared its cores with
a layout run, the link model took 279 s.

Planted bugs
~~~~~~~~~~~~

Each bug was planted in a scratch copy of a model and none was kept. Every one
gives a counterexample.

.. table:: Planted bugs

   =========================================  =========================================  ==========
   change                                     result                                     length
   =========================================  =========================================  ==========
   link: ``fe_ahead`` without its tag (the    joined head behind the merge after two     23 steps
   plan as written)                           closes on one ``fe_ahead``
   link: initial credits only after the       liveness: nothing can be sent after reset  start state
   first marker (the first-cut plan)
   link: no ``fe_ahead``                      liveness: lost marker at window limit 1    18 steps
                                              waits for ever
   link: join at any marker (earlier model)   joined head behind the merge after a       14 steps
                                              lagging segment is enabled
   link: joining segments outside the wait,   close passes a frame whose marker a        11 steps
   judged against the frame after the close   joining segment has still to deliver
   link: far limit 4 instead of 16            joined head behind the merge: the first    26 steps
                                              close after an immediate restart trusts a
                                              stale ``fe_far``
   link: stopped merge keeps hits at heads    deadlock, enabled in mid-frame while the   22 steps
                                              other segment is disabled
   link: marker flag kept over a disable      deadlock, disabled and enabled while       17 steps
                                              stopped
   refill: port B round robin only            streaming segment's head empty in a        36 steps
                                              primed streak
   refill: in-flight reads kept on disable    prefetch credits exceed 4                  4 steps
   refill: credit count starts at 5, with     prefetch overflow                          27 steps
   the ownership invariant switched off
   refill: bypass with a read of the          word granted out of order                  29 steps
   segment in the issue stage
   =========================================  =========================================  ==========

Testbench cases
---------------

Each counterexample becomes a directed testbench case.

1. WINDOW = 1. Both segments send the marker of frame F and then a hit of
   frame F+1, which the window holds. The merge must close F, wait for the
   F+1 hits and grant them in frame F+1 before it closes F+1.
2. Right after rst_n, with no word sent, every front end pulses seg_credit
   SKID_DEPTH times.
3. WINDOW = 1, one segment loses the marker of frame F. The merge closes F
   (the segment's head is later through ``fe_ahead``) and output goes on.
4. All segments but one disabled and the merge stopped, then enable one
   segment in the middle of a frame. Its hits before the first marker are
   dropped and output resumes at the next frame.
5. With the merge stopped, a segment forwards its marker, is disabled and
   enabled again. The merge starts and output resumes.
6. Disable a segment, let its receiver fall two frames behind the others, and
   enable it. It joins at its first marker at or after the merge frame and no
   hit comes out under a wrong frame number.
7. One segment loses two markers in a row. Its front end resynchronizes at
   the next word it receives, with one tag error, and the merge does not
   hang.
8. One corrupted tag one frame ahead, and one half the range behind, on a
   synchronized segment.
9. rst_n in mid-traffic with the receivers reset, as in the reset rules.
10. One segment granted for more than six consecutive cycles from a primed
    state while its bank neighbour refills an empty head. No bubble.
11. Disable a segment while a port B read of it is in flight, then enable it
    again. No stale word reaches its prefetch entries and its credit is 4.
12. A word arriving for a segment in the cycle after its last queued word was
    read. It must not bypass that word.
13. Prefetch entries full with words in the queue. No read is issued until a
    release.
14. Enable a segment while the merge runs, with its receiver in the same phase
    as the joined segments (each marker on the same seg_clk edge). It joins at
    a marker of the merge's frame or a later one, and its hits of the frames
    after it come out in their own frames.
15. A joining segment waits with a marker 32 or more frames ahead at its head
    and a held word with ``fe_far``. Every joined segment is disabled, and the
    merge starts again at once from that marker. The first close must not
    trust ``fe_far`` from before the start.

Open points
-----------

A segment that loses 32 or more markers in a row sees its words as behind and
drops them until its tags wrap, and its frame number then stays 64 frames
behind its stream. The window passes its words as behind from then on, and a
later join or start judges its markers 64 frames behind. No rule with 6-bit
tags can tell this case apart, so the supported range is fewer than 32 lost
markers in a row, and only rst_n recovers from more.
