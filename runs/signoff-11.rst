signoff-11: the RTL mend of joins, restarts and the register port, laid out
===========================================================================

Three defects of the RTL were found at the block's ports against the
specification, and they were mended together and laid out once.

* A segment enabled in a running merge never joined when its receiver was
  level with the joined receivers or behind them: each of its markers
  reached the head just after the joined segments' markers had closed that
  frame, and was dropped as behind.
* The join, the start's search for the earliest marker and the front ends'
  window judged 6-bit tags against the merge frame, while a long output
  stall (a disabled segment's words are dropped at once) or a stop (each
  receiver drains its backlog at its own rate) lets deliveries part by 32
  frames or more. A segment then joined 64 frames off, a restart put hits
  in the wrong frame, or a joined head went behind the merge.
* A register read that clk_core answered just before rst_n fell was
  acknowledged while rst_n was low, with reg_rdata at its reset value, and a
  write caught the same way was acknowledged and then undone by the reset.

Tests first
-----------

Each defect got a bench test at the ports before the mend, and each failed
on the RTL of 0d6b04a (signoff-10's layout):

* ``test=joins`` (in the run ``test=enables,joins``), a second receiver in
  the same phase as the joined one, or 4, 300, 400 or 1200 clk_core cycles
  behind::

    ERROR at 20002000 ps in joins: hit row 708 of segment 10 granted ahead of segment 11's hit of frame 7 row 545 column 1522 sub 2
    segment 11 holds a marker of frame 6 behind frame 7

* ``test=restarts`` (in the run ``test=starts,restarts``), a join after a
  long stall, and stops and starts with receivers 40 to 90 frames apart::

    ERROR at 110515000 ps in restarts: hit row 581 column 288 sub 2 in frame 23, expected segment 2's marker of frame 86
    start header 32, expected 44 (earliest marker of frame 43, tag 43)
    hit row 718 column 964 sub 2 in frame 57, expected segment 7's marker of frame 119

* ``test=resets``, 48 reads of ID and 48 writes of WINDOW with rst_n falling
  while the acknowledge is in the clk_spi synchronizer::

    ERROR at 232537000 ps in resets: ID read caught by a 4-cycle rst_n 35.6 ns after clk_spi edge 3 returned 00000000
    ERROR at 216987000 ps in resets: a register access completed while rst_n is low

Mend
----

* Front ends keep 24-bit frame numbers. The first marker in any front end's
  input register after reset sets the epoch, and a marker leaves the front
  end with the upper bits of its frame number in its unused bits. The
  window compares 24-bit numbers against a clk_div4 copy of the merge frame
  and started flag, and ``fe_far`` marks a held word 32 or more frames
  ahead.
* The merge judges a joining head's marker on its full frame number,
  registered against the next cycle's frame. A joining segment takes part
  in the wait until a marker of the current frame or later is at its head,
  and a marker 32 or more frames ahead waits there. The start orders the
  markers on full frame numbers and leaves the segments that are not at the
  earliest marker joining.
* The core reset also clears the register port's acknowledge synchronizer
  on the clk_spi side, so the waiting request is carried out again after
  the release. The crossing declarations of the handshake and the hold
  false paths between clk_core and clk_spi state what they now rest on.

Placement of the first version (464373f) put two 24-bit compares on
single-cycle paths, at -7.86 and -11.15 ns; place-3 (runs/place-3.rst)
records them and the restructuring that brought the worst placement
endpoint to -1.06 ns, against -1.57 ns for the RTL before the change.

Attempts
--------

Each attempt was ``make release JOBS=12`` in a clean clone with an empty
build folder; the first two were stopped once their paths had been read.

* **11a-1** at a405142, stopped in detailed routing. After global routing
  the flow read -0.607 ns of setup at slow, TNS -157.6 ns
  (``grt_a405142.txt``): ``u_merge.m_data[22]`` at -0.61 ns, where
  synthesis had folded the late close decision into the carry of
  ``merge_frame + 1``, and ``u_merge.head_late[13]`` at -0.45 ns behind a
  24-bit subtract of the merge frame. Fix (2f38120): the frame's
  neighbours in registers, and the join judgement by equality of the
  marker's upper 18 bits with the frame's and with those plus and minus one.
* **11a-2** at 2f38120, stopped after the global-route repair. The tree
  stage now ended at +0.024 ns, but the repair after global routing began
  at -0.947 ns on ``u_merge.quarter_min[9]`` and stalled at -0.560 ns on
  ``u_merge.quarter_min[45]``, the start search's compare tree. Fix
  (a564856): the search scans the sixteen heads with one comparator, one a
  cycle (a start needs 19 cycles instead of 3).
* **11a** at a564856 (``make release JOBS=12``, 1 hour 45 minutes to its
  end). Global routing's repair ended at -0.037 ns, and after the hold
  passes the flow read -0.415 ns (TNS -24.9 ns). The ECO's func round
  started from -0.763 ns on sign-off's extraction and ended at +0.101 ns
  by its own figure (12.1 minutes). Its scan_shift round stopped: three
  detailed routes each left one Metal5 short between the bank 5 reset
  fanout ``net47104`` and ``g_bank[5].u_bank.capture_word[41]`` at
  (1649.80, 675.68)::

    Error: eco.tcl, 798 ECO: detailed route attempt 3 left 1 violations; the round stops without a result

  So ``make signoff`` stopped, and the release bars had no layout to judge.
* **11b to 11d**: ``make eco-scan-shift`` on 11a's build (its func round's
  result kept; the func round's code changed only in parts that it never
  reached). 63e9c57 rerouted the nets on the short's layer within 10 um,
  and the same short came back; 7a61e0e (25 um, Metal4 and Metal5) gave 4
  nets and the same short; 5ee08c7 gives the router its full 64
  iterations from the second attempt on.

Found on the way
----------------

* The link model, updated to the mended rules, reached a joined head behind
  the merge with its far limit scaled down: a joining segment waits with a
  far marker and a held word with ``fe_far``, every joined segment is
  disabled, and the merge starts again at once from that marker; the first
  close trusted ``fe_far`` from before the start. The merge now ignores the
  banks' later flags for 12 cycles after a start (a405142), and the bench's
  ``restarts`` parts 3 to 5 make it happen at the ports. On the merge from
  before a405142::

    [2708618000] %Error: epk_merge.sv:395: Assertion failed in epk_tb.dut.u_merge.joined_head_behind: 'assert' failed.

* The mutant run at c0e1fbd kept a survivor in segment 4's start offset
  (bit 2 of its 3-bit top offset stuck at 0). ``start_below_zero`` now
  starts with every segment but a leader numbered just below zero; with the
  survivor applied by hand::

    ERROR at 1106448000 ps in starts: hit row 38 of segment 5 granted ahead of segment 4's hit of frame 64 row 38 column 623 sub 1

* The register port's mend leaves one timing-level race: if rst_n falls
  within a few ns of the clk_spi edge at which the port takes the
  acknowledge, that edge's flops can see the clears arrive unevenly.
  Sign-off does not judge reset-domain crossings, and the bench does not
  reach it.

Result
------

The third change left the same short (``eco_scan_shift_drc.txt``), so the
scan_shift round has no result, and the block has no signed-off layout of
this RTL. Sign-off was run on the func round's result instead
(**11e**, ``signoff run -D variant=eco_func`` on 11a's build; verdict in
``verdict_11e.txt``)::

    SIGNOFF FAIL epk (not signed off): 25 passed; failed: drc, lvs, slack, clocks, rebuilt, record

=============================  ==============  ==================
figure                         signoff-10a     signoff-11e
=============================  ==============  ==================
RTL                            0d6b04a         a564856
setup, func, slow (ns)         +0.034          -0.345 (17 endpoints)
hold, worst (ns)               +0.052          -0.286 (bank 5 SRAM inputs)
cell area (um2)                1,179,384       1,329,000
wire length (um)               4,563,860       5,509,600
power, workload (mW)           71.3            73.7
utilization at floorplan       52.3%           54.7%
=============================  ==============  ==================

The setup misses are the register port's max-delay paths into the counters
(worst ``u_reg_port.spi_addr[0]`` to ``u_regs.hits[419]``); the hold misses
and the clock pin slew at ``merge_started_div4`` are what the scan_shift round
repairs, and the clk_scan port skew (1.818 ns against 1.2) is set by that
round's register port clock chain. DRC and LVS could not run, because the
func round writes no GDS. Structure, crossings (with the register port's new
entries), equivalence, gatesim, routing, antennas, power, IR, the grid, the
macros, corners and the goals passed. Not run on this layout: views, the
project's own scan, four-state, clock report, EM and port window scripts.
