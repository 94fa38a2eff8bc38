Event packer specification
==========================

The event packer takes the hit streams of the sixteen segment receivers of one
sensor quadrant (2048 x 2048 pixels, sixteen strips of 128 columns), merges them
into one stream in frame, row and segment order, delta-codes the hits and hands
32-bit words to the chip's output link. It is one flat hard block, ``epk``
(top module ``epk_top``), on IHP SG13G2 at 117.5 MHz, with nine two-port
512x32 SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``): eight hold the segment
queues and one the output FIFO.

This document is the specification. Ports and registers are tabulated in
``doc/interface.rst``, and the review of the plan is kept in
``doc/design_review.rst``.

Data flow
---------

A segment receiver sends 32-bit words against credits. Its front end checks the
word's frame tag, keeps it in a small skid buffer and passes it on to its queue
bank when the window allows. Each queue bank holds two segments' queues in one
SRAM. The merge keeps a head word and four prefetched words per segment, and
grants one hit per clk_core cycle, lowest frame first, then lowest row, then
lowest segment. The gather pairs the granted items, the coder turns each into a
token, and the packer appends the tokens into 32-bit words for the output FIFO,
which the output port drains one word per clk_div2 cycle.

.. table:: Units

   ==================  =========================  ======  =====================================
   module              clock                      copies  job
   ==================  =========================  ======  =====================================
   epk_frontend        clk_div4, gated            16      credits, tag check, skid, window
   epk_queue_bank      clk_core                   8       two 256-word queues in one SRAM
   epk_merge           clk_core                   1       heads, prefetch, grant, frame close
   epk_coder           clk_core and clk_div2      1       gather, token coder, packer
   epk_out_fifo        clk_core write, clk_div2   1       output FIFO and output port
   epk_regs            clk_core                   1       registers and counters
   epk_reg_port        clk_spi                    1       four-phase register handshake
   epk_clock_gen       clk_core                   1       dividers, test muxes, reset release
   ==================  =========================  ======  =====================================

Kit cells and macros stand only behind wrappers: ``epk_sram_2p``,
``epk_clock_gate`` (``sg13g2_slgcp_1``), ``epk_clock_mux``,
``epk_clock_buffer``, ``epk_sync`` and ``epk_reset_sync``.

Word formats
------------

Segment word
~~~~~~~~~~~~

==========  ===========================================================
bits        hit (bit 31 = 0)
==========  ===========================================================
31          0
30:25       frame tag (frame number modulo 64)
24:14       row, 0 to 2047
13:7        column within the strip, 0 to 127
6:3         subpixel (x in 6:5, y in 4:3)
2:0         reserved, ignored
==========  ===========================================================

A word with bit 31 at 1 is a marker. It closes the frame whose tag is in
[30:25], and its other bits are ignored. A receiver sends one marker for every
frame, empty frames too. Within a frame a receiver sends its hits in raster
order (row, then column). The global column of a hit is
``segment * 128 + column``.

Tokens and header
~~~~~~~~~~~~~~~~~

Each frame opens with a 32-bit header, followed by one token per hit of the
frame. A hit is coded against the previous hit of the same frame (row ``r0``,
global column ``c0``). With ``dc = column - c0``, the coder uses the shortest
code that fits.

=======  ==========================================  ========================================
length   bits, most significant first                used when
=======  ==========================================  ========================================
8        ``0``, dc[2:0], sub[3:0]                    same row, 0 <= dc <= 7
16       ``10``, dc[9:0], sub[3:0]                   same row, 8 <= dc <= 1023
32       ``110``, row[10:0], col[10:0], sub[3:0],    first hit of the frame, a new row,
         ``000``                                     or any other hit
32       ``1110``, ``0000``, frame[23:0]             frame header
=======  ==========================================  ========================================

Tokens are appended most significant bit first into 32-bit words, starting at
bit 31 of a word, and a token may straddle two words. When the packer runs dry
with a partial word, it fills the rest of that word with ones and hands it
over, so a lone hit is not held back. A decoder that reads ``1111`` with eight
or more bits left in a word, or has fewer than eight bits left, skips to the
next word. Where padding falls depends on timing, so a checker compares the
decoded sequence of headers and hits and never the raw words.

Frame numbers
-------------

The merge keeps the 24-bit number of the current frame. After a start (see
below) it takes the frame that follows the earliest marker delivered, and it
counts up by one at every frame close. Every front end keeps its segment's
24-bit frame number and advances it on markers, in the way that the streaming
readout in *Streaming data acquisition system for a silicon tracking system*
(chapter 4, section 4.5) extends short time stamps from its epoch messages.

The first marker that reaches any front end's input register after reset sets
the numbering: its frame number is its tag with the upper 18 bits at zero.
Every front end numbers its own first marker as the frame nearest to that one,
from 32 frames before it to 31 after it. When markers reach several input
registers in the same clk_div4 cycle and none has before, the lowest-numbered
segment among them sets the reference. No front end can take a marker before
one has reached its input register, so the reference is there when the first
marker is taken.

A marker leaves its front end with frame[23:6] in its bits 24:7, which the
segment port ignores, so the merge knows the full frame number of every
marker. A hit keeps only its tag. Offsets between frame numbers are taken
modulo 2^24, and an offset of 2^23 or more means behind. With the merge
started, the window passes a word only when it is fewer frames ahead of the
merge frame than the window limit, or behind it, and a joining segment drops
every hit at its head. A hit at a joined head is therefore 0 to 6 frames ahead
of the merge frame, and its full frame number is the merge's frame plus
``(tag - merge frame) mod 64``.

Segment link and front end
--------------------------

seg_word and seg_valid are sampled on the rising edge of seg_clk (clk_div4).
A credit is a one-cycle pulse on seg_credit. A receiver holds a credit count,
zero after reset, sends a word only against a credit and spends one credit a
word. The front end issues SKID_DEPTH credit pulses right after reset, one per
clk_div4 cycle, and one more for every word that leaves its skid buffer,
whether forwarded or dropped. The skid buffer therefore never overflows, and the
outstanding credits plus the words in flight never exceed SKID_DEPTH. SKID_DEPTH
is a parameter of 2 to 8, and this design uses 2, the depth that brings
the block nearest its planned size. A credit comes back four clk_div4 cycles
after its word was sent (input register, skid buffer, credit register, the
receiver's count), so one segment sends at most SKID_DEPTH/4 words a clk_div4
cycle, one every second cycle at depth 2. The queues absorb a segment's bursts
above that rate, and sixteen segments together still offer eight words for
every four that the merge can grant.

The front end takes one word a clk_div4 cycle off the head of its skid buffer
and classifies it against its frame number ``f``, with
``d = (tag - f[5:0]) mod 64``. A kept word's frame number is ``f + d``.

=============================  =====================================  ===================================
word                           action                                 frame number afterwards
=============================  =====================================  ===================================
any word before the first      dropped, not counted                   marker: its frame + 1, synchronized
marker after reset             (the first marker itself is kept)
hit, d = 0                     kept                                   unchanged
hit, 1 <= d <= 31              kept, one tag error                    ``f + d``
marker, d = 0                  kept                                   ``f + 1``
marker, 1 <= d <= 31           kept, one tag error                    ``f + d + 1``
any word, 32 <= d <= 63        dropped, one tag error                 unchanged
=============================  =====================================  ===================================

Markers are authoritative. A word ahead of the frame number means lost markers,
and the front end moves forward to it. A word behind is stale and is dropped.
This covers up to 31 lost markers in a row. A longer loss cannot be told from
a stale word, so the segment's words are dropped until its tags come round
again. A tag corrupted to a frame ahead moves the front end forward too. The
segment's words are then dropped until its stream reaches that frame, and
the merge waits for the segment meanwhile, up to 31 frames.

A kept word leaves the skid buffer for its queue bank when all of these hold:

* the segment is enabled (``enable``, the CONTROL run bit and its SEG_ENABLE
  bit),
* the queue bank has room (``bank_ready``),
* the window allows it: with the merge started, the word's offset
  ``(frame - merge frame) mod 2^24`` is below the window limit, or 2^23 or
  more (behind the merge). The front ends read a copy of the merge frame and
  the started flag that is taken together on every clk_div4 edge. The copy can
  lag the merge by a few closes, which only holds a word longer, and a start
  is never seen with the frame from before it. While the merge is stopped, the front end forwards
  words up to and including one marker and then holds the rest. The flag
  that records this marker is cleared by reset, while the segment is
  disabled and whenever the merge is started.

A kept word of a disabled segment is dropped at once and its credit returned.
Tag errors are counted while a segment is disabled too, but words before the
first marker after reset are not. The frame number moves and the credit returns
when the word leaves the skid buffer.
A word held by the window stops the skid buffer and its credits. While it is
held and the front end's output register is empty, the front end raises
``fe_ahead`` together with the held word's tag (``fe_ahead_tag``), and also
``fe_far`` when the held word is 32 or more frames ahead of the merge frame.
The tag is compared with the merge's current frame in the cycle of use,
because the merge can close two frames within one clk_div4 period and a flag
judged against an older frame would let it pass a frame that the held word
belongs to. fe_ahead and fe_far are raised only while the merge is
started.

The skid buffer, the output register and the tag logic run on a gated clock.
The input registers for seg_word and seg_valid run on the free clk_div4, and
the gate is open while the input register holds a word, the skid buffer or
output register holds one, or a credit is due.

Queue banks
-----------

Bank ``b`` holds segments ``2b`` and ``2b+1``, 256 words each, in one
two-port SRAM (port A writes, port B reads). The front ends' output registers
change on clk_div4 edges. The bank captures them in clk_core registers on the
clk_core edge after that clk_div4 edge and writes them on port A in the next two
clk_core cycles. Port B reads for either segment whose prefetch entries in the
merge have room. The read data is registered beside the macro with no logic in
front of the register, because the macro leaves about 1 ns of the period after
its access. An empty queue passes a word to the prefetch path straight after
the capture register. ``bank_ready`` is a register, high while the queue's count plus a captured word
not yet written is below 256, so a queue never overflows with the one word
that a front end may launch before it sees the change. A disabled segment's queue is
emptied and its writes are discarded.

Merge
-----

Each segment has a head register and four prefetch entries. A fill is written
in place, behind the entries held at the start of the cycle, and a 2-bit
pointer per segment names the oldest entry, which a 4-way multiplexer passes to
the head. A head load thus reaches only the pointer, the count and the head,
and the fill write does not wait for it. The refill loop is five clk_core
cycles (release registered, read issued, read data registered, prefetch entry
written, head loaded), so one segment can win every cycle.

A segment is *idle* while disabled, *joining* after it is enabled, and
*joined* once it takes part. A joining head's marker is judged on its full
frame number against the merge's current frame before this cycle's close. The
judgement is registered, so a marker that has just reached a joining head
waits two cycles before it joins or is dropped.
While the merge is started, a joining segment drops, without a grant, the hits
that reach its head and the markers behind the current frame. A marker of the
current frame or up to 31 frames ahead joins the segment in the cycle in which
it reaches the head, and it stays there as a joined head. If it is of the
current frame and the merge closes that frame in the same cycle, it is dropped
with the close, like the joined segments' markers of that frame. A marker 32 or
more frames ahead stays at the head, and the segment joins once the merge has
come within 31 frames of it. A segment enabled while the merge is at frame F
therefore joins at its first marker of frame F or later, and every hit after
that marker comes out in its own frame. While the merge is stopped, a joining
segment drops every hit and keeps its first marker at the head.

A disable takes effect two clk_core cycles after the register write, because the
merge and the queue banks take the enables into local registers first:
the segment is idle, its head, prefetch entries and queue are emptied, and it
leaves the grant and close conditions.

The merge is *started* while at least one segment is joined. With no segment
joined it is stopped, and it starts again when every enabled segment has a
marker at its head (each front end forwards only up to its first marker while
the merge is stopped). The earliest of those markers is the one with the
lowest full frame number, counted from 2^23 frames below the stopped merge's
frame rounded down to a multiple of 2^21, so the markers may lie up to
2^23 - 2^21 frames on either side of that frame. The merge takes the frame after it as its current
frame and emits the header of that frame, and the markers of the earliest frame
are dropped and their segments join. Every other enabled segment keeps its
marker at the head and joins by the rule above, at once when the marker is at
most 31 frames ahead. The search for the earliest marker scans the sixteen
heads with one comparator, one head a cycle, and two register stages follow,
so a start needs 19 cycles with unchanged enables. It waits while
merge_stall is high, and grant and close wait one cycle after it while the
heads' current flags are set. This happens after reset and whenever segments are
enabled again after all were disabled. At the first start after reset the
frame number's low 6 bits are the earliest tag plus one, and its upper bits
follow the numbering given under Frame numbers. A later start goes on from the
frames before it. For example, a merge stopped at frame 57 whose earliest
delivered marker is of frame 71 starts at frame 72.

A segment's head is *later* when it is a marker of the current frame, a word
of a later frame, or empty with ``fe_ahead`` raised and the held word of a
later frame (``fe_far`` raised, or ``fe_ahead_tag`` 1 to 31 frames ahead of
the current frame), and no word of the segment in its bank, its prefetch
entries or in flight between them. For 12 cycles after a start an empty head
is never later, because ``fe_far`` may still be judged against the front
ends' copy of the frame from before the start until two clk_div4 edges and a
bank capture have passed. A joined segment is *missing* when its head
is empty and not later. A joining segment is missing when its head is empty and
not later, or holds a word that it drops in this cycle. A missing joining
segment holds the close but not the grant, so the current frame stays open
until a marker of that frame or a later one reaches the joining head, while
the joined segments' hits go on. The merge does one of three things in a
cycle, unless ``merge_stall`` is high:

* **grant**: no joined segment is missing and at least one joined head is a
  hit of the current frame. The hit with the lowest (row, segment) among them
  is granted, sent to the gather and replaced from the prefetch entries in the
  same cycle.
* **close**: no segment is missing and no joined head is a hit of the
  current frame. The markers of the current frame are dropped from the heads,
  the frame number counts up, and the header of the new frame is sent to the
  gather.
* **wait**: a joined segment is missing, or no joined head is a hit of the
  current frame and a joining segment is missing. An empty joined segment thus
  blocks every grant until its next word arrives, and a silent one blocks until
  it is disabled.

A word behind the merge cannot reach a joined head, and the RTL asserts this.

The grant compares the 11-bit rows of the joined heads that hold a hit of the
current frame, all pairs in one cycle (120 comparators), with ties to the lower
segment. Each head has a current flag, registered from the distance between
its tag and the next cycle's frame, so the compare waits for no tag arithmetic
and a hit of a later frame never takes part, however low its row.

The receivers must stay within 16 frames of each other in the sensor's
frames, whatever the block lets each deliver. The front ends number their
first markers after reset against each other, which needs them within 32
frames. The close of the current frame waits for a joining segment that is
behind it, and this rule keeps that wait bounded.

Gather, coder and packer
------------------------

The merge sends one item a clk_core cycle at most: a frame header (24-bit
frame number) or a hit (row, global column, subpixel). The gather pairs the
items in clk_core, and clk_div2 takes a pair in a register with no logic in
front of it. The coder forms up to two tokens a clk_div2 cycle, and the packer
appends up to 64 bits a cycle and hands up to two 32-bit words a clk_div2 cycle
to the output FIFO. The coder runs on a gated clk_div2, open while any stage
holds an item or a token, the packer holds bits, or a pair is waiting.

Output FIFO and port
--------------------

The FIFO's write port runs on clk_core and writes the packer's words in the two
clk_core cycles of a clk_div2 period. Its read port runs on clk_div2. When the
FIFO holds more than 480 of its 512 words, ``merge_stall`` stops the merge; the
32 words left cover every item in flight. The level counts the words in the
FIFO, not the word on out_data. An empty FIFO is bypassed.

out_data and out_valid come from clk_div2 registers. A word transfers at each
rising edge of out_clk at which out_valid and out_ready are both high. Once
raised, out_valid stays high and out_data stays unchanged until the word has
transferred. out_ready may change at any time and drives only the enable of
the output registers.

Throughput and latency
----------------------

One grant a clk_core cycle is 117.5 Mhits/s. At 16 bits a token that is exactly
one 32-bit word a clk_div2 cycle, so headers and bursts of 32-bit tokens are
absorbed by the FIFO. A close costs one cycle a frame. The workload run prints
``FIGURE hits_per_kcycle N`` (hits granted per 1000 clk_core cycles over whole
frames) and ``FIGURE token_bits_x100 N`` (100 times the token bits per hit,
headers left out); the goals are at least 995 and 1500 to 1600.

For a hit whose row the other joined segments have passed (their heads are
later rows or later frames), the word holding the last bit of its token is on
out_data with out_valid high, within 32 clk_core cycles of the clk_div4 edge
that samples the hit, with the FIFO empty and out_ready high.

Clocks and resets
-----------------

=========  =================================  =========  ==============================================
clock      source                             period     clocks
=========  =================================  =========  ==============================================
clk_core   port clk_core, west edge           8.51 ns    queue banks, merge, gather, FIFO write, registers
clk_div2   divide-by-2 of clk_core            17.02 ns   coder, packer, FIFO read, output port
clk_div4   divide-by-4 of clk_core            34.04 ns   front ends, segment port
clk_spi    port clk_spi, east edge            100 ns     register handshake
seg_clk    port seg_clk, clk_div4 forwarded              segment receivers, outside the block
out_clk    port out_clk, clk_div2 forwarded              output link, outside the block
=========  =================================  =========  ==============================================

The dividers are two clk_core flops with a synchronous reset. clk_div2 toggles
on every clk_core edge, and clk_div4 toggles on the edges at which clk_div2
rises. Both rise together on the first clk_core edge after the internal reset
ends, which is the third rising edge of clk_core after rst_n rises, and then on
every second and fourth edge. Each divided clock passes a clock mux that
selects clk_core when test_mode is 1; clk_spi has one too.

Crossings among clk_core, clk_div2 and clk_div4 are timed single-cycle paths,
launched from a register. Where a slower clock's register is read in
clk_core, the reading register is enabled once a slower cycle by a phase signal
of the divider (``div2_first``, ``div4_first``: high in the clk_core cycle that
begins at a rising edge of that divided clock), so each word is taken once.
A clk_core register that a clk_div2 or clk_div4 register reads changes only
in a clk_core cycle that does not begin at a rising edge of that divided clock
(it is loaded when ``div2_first`` or ``div4_first`` is high, or held otherwise).
The hardware would take the old value at a shared edge anyway, but a zero-delay
simulation takes the new one, and this rule keeps the two alike.
clk_spi meets clk_core only in the register handshake.

``rst_n`` resets clk_core, clk_div2 and clk_div4 together. It asserts at once
and is released on clk_core through a reset synchronizer; the divided domains
take the released reset from clk_core. While it is low the divided clocks and
the forwarded clocks stay low, seg_credit and out_valid are low and no register
access completes. The segment receivers and the output link must be reset with
it. ``spi_rst_n`` resets the clk_spi side of the register port, through its
own synchronizer. The core reset also clears the acknowledge synchronizer on
the clk_spi side, so an acknowledge in flight when rst_n falls is discarded and
the waiting request is carried out again after the release. That synchronizer
leaves the core reset while core_ack is still low, because clk_core takes no
request for three of its cycles after the release. In scan shift (test_mode
high) the synchronizers' outputs are held inactive.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* rst_n in mid-traffic: every word in the block is lost, the registers return
  to their reset values, and after release each front end issues its
  SKID_DEPTH credits again, drops words up to its first marker and the merge
  starts as described above. A register request that is high when rst_n ends
  is carried out after the release, on the reset register values. This
  includes a request that clk_core had carried out before rst_n fell but whose
  reg_ack had not yet risen, because that acknowledge is discarded.
* spi_rst_n in mid-handshake: reg_ack falls and the clk_spi side becomes idle.
  An access whose request had reached clk_core is carried out whole, and one
  that had not is not carried out at all. The address, data and direction
  holding registers have no reset and are loaded only for a new request after
  the previous request's acknowledge has been seen low, so clk_core never sees
  them change under a request. A new request after the reset waits until
  clk_core has dropped its acknowledge.

Modes
-----

``func`` has test_mode and scan_en at 0. ``scan_shift`` has both at 1 and one
clock, the scan clock on port clk_core at 25 MHz: the clock muxes put every
flop on it, and every clock gate passes the clock through its test enable
(scan_en). Eight scan chains run from scan_in[7:0] to scan_out[7:0]. In the RTL
scan_out is tied low and the chains are stitched after placement. Each chain
end reaches its scan_out through an AND gate with test_mode, so scan_out stays
low in ``func`` as in the RTL. Some chains end on flops without a reset, and
without the gate scan_out would be unknown after a functional reset.

Floorplan
---------

The outline is an L whose bounding box is 1.2 wide to 1 high, with the
north-east corner (35% of the width, 40% of the height) cut out for the sensor
bias DAC. Nothing of the block lies in the notch: every routing layer has an
obstruction there, the rows stop at its edges and the power grid leaves it
out.

.. table:: Regions, from south to north

   =====================  ==============================================================
   region                 contents
   =====================  ==============================================================
   front-end band         the sixteen front ends in segment order, west to east, each
                          beside its sixteenth of the south edge
   queue SRAM row         eight rotated queue SRAMs (219.77 um wide, 685.49 um tall) in
                          four facing pairs from y = 320 um, with a 140 um bank channel
                          between the pin edges of each pair
   merge band             the merge over the middle of the block, the register file at
                          the east end beside the register pins
   upper part             gather, coder, packer and the output FIFO SRAM (upright, pin
                          edge down) in the north-west corner, beside the output pins
   =====================  ==============================================================

Pair ``p`` holds banks ``2p`` (turned R90, pins facing east) and ``2p+1``
(R270, pins facing west) and stands over the strips of segments ``4p`` to
``4p+3``. The segment bus runs straight up from the front ends into the bank
channel and crosses no macro, and the read data registers stand in the
channel beside the pins. Neighbouring pairs stand back to back, their halos
apart. Each macro is shifted by less than one track so that its Metal2 pins lie
on the routing grid, which the router's pin access needs.

Each SRAM input pin has an antenna diode (sg13g2_antennanp) of its own beside
it, just outside the macro's halo, and each cell input that an SRAM output
drives has one beside its cell: 2,808 and 264 diodes. The macros' own wires
and gates are in their GDS only, and an input's wire inside the macro takes up
to 41% of the kit's antenna ratio; the diode joins the gate's wire at the
lowest metal that the router uses there, before the route's higher metal
does. A tie cell serves up to four neighbouring tied SRAM pins of one value,
whose macro wire together stays under half the antenna limit (693 tie
cells), since the router can join them by a Metal2 strap before the tie
cell's wire reaches them. The timing ECO puts a diode beside every gate pin
whose antenna ratio reaches 90% of the limit on a layer that no diffusion has
joined yet.

=================  =======================================================
edge               pins
=================  =======================================================
south              seg_word, seg_valid and seg_credit of segment s in the
                   s-th sixteenth, west to east; seg_clk at the middle
west               clk_core and rst_n at the merge band; out_data,
                   out_valid, out_ready and out_clk above it
east               reg_*, clk_spi and spi_rst_n, below the notch
north              test_mode, scan_en, scan_in, scan_out, west of the notch
=================  =======================================================

Signals use Metal2 to Metal5. The power grid has Metal1 rails, Metal5 straps
along the rows and TopMetal1 straps (2.2 um every 75.6 um) that are the block's
supply pins. The rotated SRAMs' Metal4 supply pins run east to west and are
crossed by TopMetal1 straps every 40 um, and the upright FIFO SRAM's by Metal5
straps. TopMetal2 is the chip's.

Sizes and margins
-----------------

Size. Sign-off's size check counts 55,293 cells in signoff-14d, synthesis
buffers and tie cells aside, of which 8,640 are flops, so the requirements'
estimate of 31,000 cells was low. In the synthesis with the module hierarchy
kept, without its buffers, the merge has 22,404 cells, the sixteen front ends
16,509 (about 1,030 each at SKID_DEPTH 2), the eight queue banks' pointers and registers 7,824 and the register
file with its 35 counters 7,557.

Outline. The outline is sized from the cells of the first full synthesis (run
place-1, 7a822a2). With scan flops they took 882,049 um2 and the nine SRAMs
1,355,851 um2 (each 685.49 x 219.77 um). At 52% utilization the L core must
hold 2,237,900 / 0.52 = 4.30 mm2. The core of an L with bounding box W x H is
W H (1 - 0.35 x 0.40) = 0.86 W H, so with W = 1.2 H and the core margins the
die is 2476.80 x 2063.88 um and the notch 866.88 x 824.04 um. That bounding
box is the limit of the die area, so the outline stays, and the cells of the
mended RTL bring the utilization at the floorplan to 54.2% (Merge size).

SRAM read. Port B's clock to data is 6.6 ns at the slow corner. With 5% derate
(6.93 ns) and 0.256 ns of setup uncertainty, a register beside the macro has
about 1.3 ns of the 8.51 ns period for its setup time and clock skew, so no
logic may stand between the macro and that register.

Ports. A segment input arrives 14 ns after the seg_clk edge at the pin and
leaves 20 ns of the 34.04 ns clk_div4 period to the input register, so the
input register may stand anywhere in the front-end band. seg_credit must leave
its register within 34.04 - 14 = 20 ns. out_data and out_valid have 17.02 -
7.5 = 9.5 ns after the mean clk_div2 arrival, and out_ready's 8.5 ns leaves 8.5
ns for its gate to the enables of the output registers.

Clock trees. clk_core enters on the west edge at the merge band, where a
strong buffer drives its trunk. The clk_div2 and clk_div4 dividers are
clk_core flops, so a divided register sees the divider's clock-to-output, its
mux and a tree of its own on top of the divider's own clock arrival. Each
divider is therefore tapped off the clk_core tree where its domain comes out
centred on the clk_core registers, and a short chain of buffers after the root
buffer holds the whole clk_core tree back by the dividers' clock-to-output and
mux (five buffers, about 0.65 ns at slow), so that such a tap exists ahead of
it. The clk_div4 divider sits at the centre of the front ends, about 2.8 mm of
wire from the root, and even its own branch from the root buffer brings clk_div4
out later than clk_core. Each divided clock's trunk ends at the centre of its
registers on the side of the SRAM row that holds most of them, and the few
across the row (clk_div4's copy of the merge state beside the merge) get a
branch of their own from the trunk's end. The clk_spi mux takes its scan clock
from its tap through a buffer, so that the tap's edge stays sharp for the
dividers. The targets are 2.7 ns of insertion
delay for clk_core and 3.0 ns for the divided clocks, with at most 0.6 ns of
skew within a domain and between communicating domains, at both corners. The
divider flops, whose taps are early on purpose, count as the divided clocks'
sources and not as clk_core registers in these figures.

In scan shift each mux passes clk_core from its second input. A divided
clock's mux takes it from its divider's tap, so the shift clock reaches the
divided registers about one clock-to-output before the functional clock does,
and the clk_spi mux takes it from the clk_core buffer that centres the
register port's registers on clk_core's. Shift paths between the domains then
see the same skew as in function.

Merge size
~~~~~~~~~~

In the synthesis with the module hierarchy kept (``make -f flow/Makefile
units``), the merge of signoff-13's RTL (24b7197) has 24,885 cells and
327,980 um2: 2,791 flops, 19,613 logic cells and 2,481 buffers from synthesis,
which the flow removes before placement.

The kit has no flop with an enable, so every register bit that holds its value has a multiplexer in front
of it: each of the 64 prefetch entries of 29 bits chooses between its own value
and the fill word, and each of the sixteen heads between its own value and the
oldest entry from its 4-way multiplexer. The grant's 120 comparators each
compare two 11-bit rows, and the start search compares 24-bit frame numbers
with one comparator. Scan and reset add no cells. Scan flops replace the flops
one for one after the floorplan (63.50 instead of 48.99 um2 each), every flop
resets on rst_n, and the merge has no tie cell.

At the floorplan of signoff-14c, the block's cells, its tie cells and the
nine SRAMs take 2,333,189 of the core's 4,302,109 um2, a utilization of
54.2%, above the
specification's 52% (signoff/pending and the README list it as a miss).
