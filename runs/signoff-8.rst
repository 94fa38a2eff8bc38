signoff-8: from-empty releases, and the clock branch balance
============================================================

Machine: the 15-core machine of signoff-7, 2026-12-23 from 01:48, 12
threads for every flow step unless stated.

signoff-8a: ``make release`` at e174805
---------------------------------------

``make release JOBS=12`` in a clean clone of commit e174805 (main after
signoff-7), with an empty build folder: the whole flow, the timing ECO, the
views, ``signoff run --record`` and the project's own scripts, then
``signoff run --release`` on the same build. From 01:50 to 03:47.

The run repeated signoff-7's layout. Its stage logs gave the same figures
as signoff-7d's at every stage (placement HPWL 4,117,603.6 um after
legalization, global routing slow setup -3.171 ns, TNS -35.860 ns), and
sign-off's figures equal signoff-7g's to the last digit (setup
+0.082862 ns, hold +0.045671 ns, cell area 1.1802e+06 um2). The databases
differ byte for byte from signoff-7's, since the netlist and database carry
the checkout's path (``/work/main`` against the clone's) in source
attributes; the figures were compared, not the files. Sign-off's verdict,
as printed::

    SIGNOFF PASS epk: 30 passed; not applicable: frozen, levels, faults, record

The ``--record`` run wrote ``runs/signoff.csv`` equal to the committed one
(signoff-7g's), and the views that the run built equal the committed ones:
the clone's checkout had no change after the run. The release bars on the
same build, as printed::

    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

with the lock compared (2 of 2), the rebuilt views equal (5 of 5) and the
record check holding every figure to signoff-7g's (18 of 18). ``make
release`` itself ended with an error, because the project's clock report
failed inside ``make signoff`` (below).

The project's own checks: scan shift (8 chains), the four-state check on
the RTL and the routed netlist, EM and the views read-back pass; the clock
report fails at slow with signoff-7g's figures (insertion up to 3.285 ns,
clk_core skew within the domain 0.733 ns).

The cause of the clk_core skew
------------------------------

A script (outside the repository) read signoff-7g's routed database with
sign-off's slow extraction and the functional constraints, listed every
register's clock arrival from the clk_core port edge and walked each clock
pin's tree up to the port. clk_core's registers fall in two groups, by the
branch that the tree stage's structure gives them at the distribution
point:

==============  =========  ==================  ===========================
branch          registers  arrival, slow, ns   hold-back buffers at point
==============  =========  ==================  ===========================
clk_core_main   3,962      2.552 to 2.820      1
clk_core_south  1,294      3.035 to 3.285      6
clk_div4        2,352      2.925 to 3.147      0
clk_div2        429        2.956 to 3.148      2
==============  =========  ==================  ===========================

(clk_core's 17 SRAM clock pins, on the main branch, read 2.839 to
2.913 ns.) The south branch (the queue banks' registers and the prefetch
registers below the SRAM row) came 0.14 ns past the latest divided clock,
and 0.733 ns after the main branch's earliest register.

The tree stage's branch balance (``flow/post_cts.tcl``) holds each
branch back with small buffers at the distribution point until its latest
register comes within a buffer's delay of the latest register of all
(the target). The stage's log of signoff-7d:

.. code-block:: text

    Branches before balance: clk_core_south    1294 registers 2.629 to 2.875 ns
    Branches before balance: clk_core_main     3979 registers 2.685 to 3.211 ns
    Branches before balance: clk_div4          2352 registers 3.061 to 3.247 ns
    Branches before balance: clk_div2           429 registers 2.819 to 3.045 ns
    Branches after balance: clk_core_south    1294 registers 3.164 to 3.410 ns
    clk_core_south held back by 6 buffers

The target was 3.247 ns, and the south branch ended 0.163 ns past it. The
balance then took one buffer a branch in each of its first two rounds, and
in the third as many as the rest of the distance divided by the rise that
the branch's second buffer gave. The test below logs each round; on the
same placement its first two rounds are those of signoff-7d, and the south
branch's second buffer rose 0.031 ns, because the main branch's first
buffer, inserted in the same round, unloaded the point for every branch.
The rise was clamped to 0.05 ns, and the third round took
floor(0.231 / 0.05 + 0.25) = 4 buffers at once, of 0.099 ns each: six in
all, where four reach the target.

Fix: one buffer a round (commit d8eb9fe)
----------------------------------------

The balance takes at most one buffer a branch in each round, times the
branches again after each round, and measures a branch's step on its last
buffer (from its second on); a buffer is taken while the branch is more
than three quarters of its step short of the target. The target and the
structure are unchanged.

signoff-8t: the tree and global routing stages with the fix, on signoff-7d's
placement (a test build: a clone with the fix and signoff-7d's results up
to placement, ``do-cts``, the hold passes, ``do-5_1_grt`` and the hold
passes, at 2 threads). The tree stage's log:

.. code-block:: text

    Balance round 0: clk_core_south   2.739 to 2.985 ns, 1 buffers, rise 0.110 ns
    Balance round 1: clk_core_south   2.770 to 3.016 ns, 2 buffers, rise 0.031 ns
    Balance round 2: clk_core_south   2.868 to 3.114 ns, 3 buffers, rise 0.099 ns
    Balance round 3: clk_core_south   2.967 to 3.213 ns, 4 buffers, rise 0.099 ns
    Branches after balance: clk_core_south    1294 registers 2.967 to 3.213 ns
    Branches after balance: clk_core_main     3979 registers 2.723 to 3.250 ns
    Branches after balance: clk_div4          2352 registers 3.061 to 3.247 ns
    Branches after balance: clk_div2           429 registers 3.029 to 3.254 ns

The other branches took the same buffers as in signoff-7d. The same
script on the two tree databases, with the placement estimate and
Metal4's clock wire values that the balance uses, read the south branch's
registers 0.217 ns earlier (2.985 to 3.231 against 3.203 to 3.448 ns) and
every other branch within 0.01 ns. The flow's own figures (slow, after
the hold passes):

======================================  ==================  ==================
stage                                   signoff-7d          signoff-8t
======================================  ==================  ==================
tree, after repair                      -1.038 ns, -2.3     -0.819 ns, -1.2
global routing, after antenna repair    -3.171 ns, -35.9    -0.199 ns, -4.2
global routing, after the hold passes   -3.171 ns, -25.2    -0.199 ns, -0.2
======================================  ==================  ==================

(WNS, TNS.) signoff-7d's global routing figure came from its antenna
repair (a path through bank 2's bypass mux, signoff-7). In signoff-8t
repair_timing ended at -0.159 ns, and the antenna repair after it (595
diodes in its first two passes, then one a pass on one net that it left
over the limit) took the figure to -0.199 ns. A second variant, which held
each branch back until its window sat in the middle of the window of all
branches, took no buffer on the main and divided branches: the main
branch's earliest register would then come about 0.1 ns earlier than
signoff-7g's, which takes the skew between clk_core and clk_div4 past
0.6 ns. It was stopped after the tree stage and not kept.

signoff-8b: ``make release`` at d8eb9fe
---------------------------------------

``make release JOBS=12`` in a clean clone of commit d8eb9fe, with an empty
build folder, from 02:59. Up to global routing the run gave signoff-8t's
figures (the same balance, -0.199 ns after the hold passes). The ECO's func
round started from -0.479 ns (sign-off's extraction of the routed block)
and its setup repair ended at -0.203 ns on one endpoint::

    ECO: round func done in 19.6 minutes
    Timing slow setup WNS  -0.203 ns TNS    -0.203 ns, hold WNS  -0.775 ns TNS -165.287 ns

(hold at slow in that three-corner session; the hold passes and the
scan_shift round repair hold one corner a session). Sign-off, as printed::

    SIGNOFF FAIL epk (not signed off): 27 passed; failed: slack, electrical, rebuilt; not applicable: frozen, levels, faults, record

* slack: ``setup/func/slow_1p08V_125C: -0.020449 ns (at least 0),
  g_bank[5].u_bank.queue_later[0]$_DFF_PN0_/Q to
  u_merge.prefetch[722]$_DFFE_PN0P_/D; 1 of 16766 endpoints miss``. The
  path runs from bank 5's register in the bottom band through the merge's
  logic (y 1,100 um) down to ``_162371_``, a ``sg13g2_nand3_1`` at
  (1556, 318) um beside bank 5, and up again through a repeater at
  (1536, 775) to the prefetch register at (1482, 1818) um: the gate drives
  82 fF with 1.1 ns of slew. Every other figure of the slack check
  passed (hold +0.077 ns fast, +0.255 slow).
* electrical: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: scan_in[4]``. scan_in[4] drives ``g_bank[0].u_bank.read_pointer[1]``'s
  SCD pin alone from placement on (``3_place.odb``); scan inputs come
  from the scan stitch after placement, and no step gives them a buffer.
  On signoff-8a's layout (the same placement) a hold pass after global
  routing had put a delay cell (``hold38871``) between scan_in[4] and that
  pin, which the check counts as a buffer.
* rebuilt: the views of a new layout differ from the committed ones, as
  expected in a release run of a changed flow.

The run was stopped during the project's own checks, after sign-off, so
its scan shift, four-state, EM and views checks did not run and its
release bars were not run. The project's clock report was then run by
hand on its build; at slow:

=========================  =========  ==========  ========
figure, slow               target     signoff-8a  signoff-8b
=========================  =========  ==========  ========
clk_core insertion, max    2.70       3.285       3.050
clk_div2 insertion, max    3.00       3.148       3.123
clk_div4 insertion, max    3.00       3.147       3.092
clk_core SRAM pins, max    2.70       2.913       2.866
clk_core skew in domain    0.60       0.733       0.547
clk_core / clk_div2        0.60       0.596       0.620
clk_core / clk_div4        0.60       0.595       0.589
=========================  =========  ==========  ========

The fix met clk_core's skew within the domain and lowered every insertion
figure, but the skew between clk_core and clk_div2 went 0.020 ns past its
target: the main branch's earliest register read 2.503 ns against 2.552 on
signoff-8a, and clk_div2's latest 3.123 ns. On both layouts the pair of
the main branch's earliest register and the divided clocks' latest is
within 0.02 ns of the 0.6 ns target, so neither balance leaves margin
between domains; the balance estimate reads the main branch's SRAM clock
pins 0.2 to 0.3 ns late (3.216 ns estimated against 2.897 routed on
signoff-7g) and its registers 0.15 ns late, which decides how far the main
branch is held back. That is not fixed here.

The balance change was reverted (commit ec7ec76), since the flow must
build a layout that passes sign-off from an empty folder and signoff-8b's
does not.

signoff-8u: the branches judged by their registers (branch balance-registers)
------------------------------------------------------------------------------

The third attempt at clk_core's skew on main's layout: the balance of
d8eb9fe, with each branch's window taken over its registers alone, as the
clock report's skew targets count them, so that the main branch's SRAM
clock pins (read 0.2 to 0.3 ns late by the estimate) no longer make it
seem as late as the target. A test build as signoff-8t (signoff-7d's
placement, tree and global routing stages and their hold passes, at 3
threads). The tree stage's log:

.. code-block:: text

    Branches after balance: clk_core_south    1294 registers 2.967 to 3.213 ns
    Branches after balance: clk_core_main     3962 registers 2.822 to 3.206 ns
    Branches after balance: clk_div4          2352 registers 3.061 to 3.247 ns
    Branches after balance: clk_div2           428 registers 3.029 to 3.254 ns
    clk_core_south held back by 4 buffers
    clk_core_main held back by 2 buffers

The same script on the tree database, against signoff-7d's and signoff-8t's
(placement estimate, Metal4 clock wires; ns at slow):

==============  ==============  ==============  ==============
branch          signoff-7d      signoff-8t      signoff-8u
==============  ==============  ==============  ==============
main registers  2.707 to 3.077  2.707 to 3.077  2.811 to 3.181
south           3.203 to 3.448  2.985 to 3.231  2.973 to 3.219
clk_div4        3.007 to 3.193  3.007 to 3.193  3.007 to 3.193
clk_div2        3.008 to 3.233  2.998 to 3.223  2.983 to 3.208
SRAM pins       3.008 to 3.216  3.008 to 3.216  3.112 to 3.320
==============  ==============  ==============  ==============

Taking the estimate's error per branch as signoff-7g read it after routing
(main registers 0.155 ns early, south 0.168, clk_div4 0.05 to 0.08,
clk_div2 0.05 to 0.09), the routed windows would be about 2.66 to 2.92 ns
(main), 2.81 to 3.05 (south), 2.93 to 3.15 (clk_div4) and 2.93 to 3.12 ns
(clk_div2): about 0.40 ns within clk_core and 0.46 to 0.49 ns between
domains. That is an extrapolation, not a measurement. The flow's figures
at slow: -0.713 ns (TNS -1.4) after the tree stage, -0.320 ns (TNS -3.8)
after global routing's antenna repair and -0.320 ns (TNS -0.3) after the
hold passes, the worst endpoint again ``u_merge.prefetch[722]``. The
variant is committed on the branch balance-registers (2cf78d6, on
c713c20) and was not taken to detailed routing or sign-off in this
session, which had no time left for another run from an empty folder.

ECO: input port buffers and repeated setup repair (commit c713c20)
-------------------------------------------------------------------

From signoff-8b, two changes to the ECO's func round, each general:

* Every input port other than the clock ports whose net reaches logic
  other than a buffer or delay cell gets a ``sg13g2_buf_4`` of its own
  beside the pin; the antenna diode stays on the port's net.
* A setup repair call ends after one walk over the violating endpoints.
  A test session on signoff-8b's routed block (its func round with the
  new code, stopped after the repair) gave::

      ECO: input port clk_spi gets a buffer of its own (1 loads)
      ECO: input port scan_in[4] gets a buffer of its own (1 loads)
      ECO: setup repair call 2, -0.203 to -0.123 ns
      ECO: setup repair call 3, -0.123 to -0.094 ns
      ECO: setup repair call 4, -0.094 to -0.088 ns
      ECO: setup repair call 5, -0.088 to -0.078 ns
      ECO: setup repair call 6, -0.078 to -0.072 ns

  That session's code also buffered clk_spi, a clock port; the committed
  code leaves the clock ports out. Calls go on while one gains 5 ps or
  more, six at most. The remaining -0.072 ns is the bank 5 path above,
  whose last gate has no larger size in the kit and whose wire crosses
  1,500 um; the ECO does not move cells.

On signoff-8a's routed block neither step changes anything (a check of the
first step on its database found no input port to buffer, and its first
setup repair call ended at +0.106 ns), so a release run at c713c20 is
expected to build signoff-8a's layout again.

signoff-8c: ``make release`` at c713c20
---------------------------------------

``make release JOBS=12`` in a clean clone of commit c713c20, with an empty
build folder, from 04:52 to 06:55. The ECO's new steps did nothing on
this routed block, as expected::

    ECO: 0 input ports get a buffer of their own
    ECO: round func done in 15.9 minutes

(no further setup repair call: the first ended at +0.106 ns, as in
signoff-8a). Every stage gave signoff-8a's figures, and sign-off's figures
equal signoff-8a's and signoff-7g's to the last digit (setup +0.082862 ns,
hold +0.045671 ns, cell area 1.1802e+06 um2, wire 4.5826e+06 um, power
71.396 mW). The ``--record`` run wrote ``runs/signoff.csv`` equal to the
committed one, and the views equal the committed ones (the clone's checkout
had no change after the run). Verdicts, as printed::

    SIGNOFF PASS epk: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

The first is ``make signoff``'s, the second the release bars' on the same
build, with the lock compared (2 of 2), the rebuilt views equal (5 of 5)
and the record check holding every figure to ``runs/signoff.csv`` (18 of
18). Timing: make signoff ended at 06:47 (1 hour 55 minutes, with two test
sessions sharing the machine for the first 45), the bars took 8 minutes. The project's own checks in ``make signoff``: scan shift through
all 8 chains (8,123 scan flops) pass, the four-state check passes on the
RTL and the routed netlist, EM passes, the views read back (pass at both
modes and corners); the clock report prints ``CLOCK REPORT MISS: 6
figures over target`` at slow and passes at fast, with signoff-8a's
figures. ``make port-windows VARIANT=eco`` afterwards: pass at both
corners, with signoff-8a's figures. Excerpts: ``runs/signoff-8/verdict.txt``,
``runs/signoff-8/slack_electrical.txt``, ``runs/signoff-8/clock_report.txt``,
``runs/signoff-8/port_windows.txt``.

This is the layout handed off from main: its views and ``runs/signoff.csv``
are the committed ones.
