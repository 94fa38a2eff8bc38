signoff-9: the branches judged by their registers, from an empty folder
=======================================================================

Machine: the 15-core machine of signoff-8, 12 threads for every flow step
unless stated. signoff-9a ran on 2026-12-23 from 07:09; the machine was
then replaced, and its build folder and logs were lost with it. The figures
of signoff-9a below are the ones read from its logs and reports during the
run and noted then; its tool lines could not be copied afterwards, so this
record quotes none of them. signoff-9b ran on the new machine.

signoff-9a: ``make release`` at 2b636d0
---------------------------------------

``make release JOBS=12`` in a clean clone of commit 2b636d0 (signoff-8u's
balance, the branches judged by their registers alone, rebased on main at
3d5bf06), with an empty build folder.

The tree stage took signoff-8u's balance on the placement that the flow
builds from nothing (the same placement as signoff-8a's): the south
branch held back by 4 buffers, the main branch by 2, clk_div2 by 2 and
clk_div4 by none, with the branches after balance at 2.967 to 3.213 ns
(south), 2.822 to 3.206 (main registers), 3.061 to 3.247 (clk_div4) and
3.029 to 3.254 ns (clk_div2), as in signoff-8u. After global routing and
its hold passes, the flow read -0.320 ns of setup at slow (TNS -3.8 ns),
and hold +0.218 ns at slow and +0.088 ns at fast.

The ECO's func round started from -0.239 ns (sign-off's extraction of the
routed block; ``u_merge.prefetch[722]``, through ``_162371_``, a
``sg13g2_nand3_1`` beside bank 5 that drives 86 fF with 1.18 ns of slew,
the detour of signoff-8b). Its first setup repair call ended at -0.178 ns,
and the further calls, which then still took the buffer move, read
-0.138, -0.106, -0.085, -0.044 and -0.011 ns; 253 cells were changed and
482 nets routed again, in 11.9 minutes, and the scan_shift round took
4.9 minutes.

Sign-off failed on three checks: slack, electrical and rebuilt.

* slack: setup at func, slow, -0.274 ns on 13 of 16,766 endpoints (TNS
  -0.628 ns), from ``g_bank[6].u_bank.queue_later[0]`` to
  ``u_merge.merge_started``; then -0.062 ns (``u_merge.enable[11]`` to
  ``u_merge.prefetch[732]``), -0.059 (``prefetch[797]``) and -0.048 and
  -0.038 ns (``g_bank[5].u_bank.queue_later[0]`` to ``prefetch[738]`` and
  ``[743]``). The worst paths run through two chains that the ECO's later
  repair calls had strung: ``rebuffer39246`` to ``rebuffer39266``, 21
  ``sg13g2_buf_2`` that sign-off timed at about 2.3 ns, and
  ``rebuffer39221`` to ``rebuffer39239``, 10 of them at about 1.2 ns,
  between two gates 21 um apart (``_119665_`` at (1398.7, 1111.3) um and
  ``_155778_`` at (1419.8, 1111.3) um). The ECO session had read those
  calls as gains. Why it did is not known: the session timed the new nets
  by the placement estimate until they were routed, and no test session
  compared its figure for the chain with sign-off's. Hold passed
  (+0.053 ns at fast).
* electrical: the port check found ``scan_in[4]`` meeting logic with no
  buffer. The ECO's input port step (commit c713c20) had logged a buffer
  for it, but had built the load pins' names from the database, with the
  escaped brackets of a bus register, which the timer does not find
  (STA-0363), and the buffer went in front of no load. The step is wrong
  on main too; it found no port to buffer on main's layout (signoff-8c),
  so main's layout does not show it.
* rebuilt: the views of a new layout differ from the committed ones, as
  expected in a release run of a changed flow.

Cell area 1.1799e+06 um2, wire 4.5653e+06 um, power 71.31 mW.

The project's clock report on that layout, with sign-off's extraction:

=========================  =========  ==========  ==========
figure                     target     signoff-8c  signoff-9a
=========================  =========  ==========  ==========
clk_core insertion, slow   2.70       3.285       3.013
clk_core SRAM pins, slow   2.70       2.913       2.960
clk_div2 insertion, slow   3.00       3.148       3.088
clk_div4 insertion, slow   3.00       3.147       3.094
clk_core skew in domain    0.60       0.733       0.428
clk_div2 skew in domain    0.60       0.192       0.202
clk_div4 skew in domain    0.60       0.222       0.181
clk_core / clk_div2        0.60       0.596       0.502
clk_core / clk_div4        0.60       0.595       0.509
=========================  =========  ==========  ==========

(slow, ns; the clk_core registers at 2.585 to 3.013 ns, clk_div2 2.886 to
3.088, clk_div4 2.913 to 3.094.) The report printed five figures over
target, all insertion. Every skew figure passes, with 0.09 to 0.17 ns to
spare, and the fast corner passes (insertion 1.138 to 1.369 ns, skew
within 0.202 ns, between 0.216 and 0.232 ns). The forwarded clocks: seg_clk
2.800 to 3.112 ns, out_clk 2.722 to 3.033 ns at slow.

The project's other checks: scan shift (8 chains, 8,123 scan flops), the
four-state check on the RTL and the routed netlist, and EM pass; the views
check failed, since the committed views are main's layout. The release
bars were not run, as sign-off had failed.

What the worst path is: the one read on signoff-9b (below), which built
the same layout up to the ECO, shows it. It is not the tree's branch
offsets: the worst paths into ``u_merge.prefetch[722]`` start on the south
branch (bank 5's ``queue_later[0]``) and on the main branch
(``u_merge.enable[11]``, ``u_merge.frame_step``) and end on the main branch,
so a later south branch would make them worse, not better.

Fix: ECO (commit 9803696)
-------------------------

* The input port step takes the load pins from the timer (the pins of the
  port's net, less its antenna diodes), and stops with an error when the
  timer finds none or when the port still meets logic bare after the
  insertion. Both errors were seen on bad inputs in test sessions on
  signoff-9a's block (a net name that the timer does not find, and an
  insertion in front of no load), and the good version buffered
  ``scan_in[4]`` there (``input_port_buffer_039051 sg13g2_buf_4``).
* The setup repair calls after the first make no buffer move (sizing, pin
  swaps, cloning and load splits, which make no chain), and go on while
  the worst slack is short of the 0.1 ns margin and a call gains 5 ps,
  twelve at most.
* After the repair the ECO prints how many cells stand in chains of five
  rebuffer cells or more.

signoff-9b: ``make release`` at 9803696
---------------------------------------

``make release JOBS=12`` in a clean clone of commit 9803696, with an empty
build folder, on the new machine, from 08:56 to 10:31. Every stage up
to the ECO gave signoff-9a's figures (the same balance, -0.320 ns of setup
after global routing and its hold passes, the ECO's input at -0.239 ns).
The ECO's func round, as logged::

    ECO: input port scan_in[4] gets a buffer of its own (1 loads)
    ECO: 1 input ports get a buffer of their own
    Timing slow setup WNS  -0.178 ns TNS    -0.178 ns, hold WNS  -0.288 ns TNS -118.697 ns
    ECO: setup repair call 2, -0.178 to -0.177 ns
    ECO: 0 cells in rebuffer chains of five or more after setup repair
    ECO: round func done in 11.2 minutes

(hold at slow in that three-corner session; the hold passes and the
scan_shift round repair hold one corner a session.) Without the buffer move
the second call gained 1 ps, and no chain was made. Sign-off, as printed::

    SIGNOFF FAIL epk (not signed off): 28 passed; failed: slack, rebuilt; not applicable: frozen, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.022169 ns (at least 0), u_merge.enable[11]$_DFF_PN0_/Q to u_merge.prefetch[722]$_DFFE_PN0P_/D; 1 of 16766 endpoints miss, by 0.02217 ns in all

The electrical check passed (19 of 19, the port check with it), hold
+0.05252 ns, cell area 1.1794e+06 um2, wire 4.5644e+06 um, power
71.304 mW; rebuilt failed as expected. The release bars on the same build
gave the same two failures (``29 passed; failed: slack, rebuilt``). The
project's own checks: scan shift, the four-state check and EM pass; the
views check fails (the committed views are main's); the clock report, at
slow:

.. code-block:: text

    clk_core   registers   5273   2.584   2.792   3.013    2.70  MISS
    clk_div2   registers    429   2.884   2.996   3.086    3.00  MISS
    clk_div4   registers   2352   2.914   2.982   3.094    3.00  MISS
    clk_core   SRAM          17   2.897   2.922   2.964    2.70  MISS
    clk_div2   SRAM           1   3.035   3.035   3.035    3.00  MISS
    clk_core                 0.429    0.60  pass
    clk_div2                 0.202    0.60  pass
    clk_div4                 0.180    0.60  pass
    clk_core/clk_div2        0.502    0.60  pass
    clk_core/clk_div4        0.510    0.60  pass
    CLOCK REPORT MISS: 5 figures over target

every skew within 0.6 ns, the insertion missed as on signoff-9a.

The worst path, read on the ECO's input (the base layout with sign-off's
slow extraction, a script outside the repository): 35 cells from
``u_merge.enable[11]`` (or bank 5's ``queue_later[0]``) through the merge's
grant logic, where one stage takes 0.96 ns:

.. code-block:: text

     1    0.086    1.175    0.964   10.053 v _162371_/Y (sg13g2_nand3_1)
                   1.176    0.021   10.074 v wire33437/A (sg13g2_buf_8)
     2    0.185    0.193    0.487   10.560 v wire33437/X (sg13g2_buf_8)
                                    -0.239   slack (VIOLATED)

``_162371_`` stands at (1555.7, 317.5) um beside bank 5, next to two of its
inputs, and drives 457 um of wire up to the repeater ``wire33437`` at
(1536.0, 774.9) um, which drives 900 um more to the gate in front of the
prefetch register at (1491.8, 1667.0) um. The kit has one size of that
gate, and the setup repair, with or without the buffer move, left the
stage so.

A second fault came out of the same reading: a test session on that input
put a ``sg13g2_buf_8`` beside ``_162371_`` before the ECO's estimate step,
as the ECO's hand steps do, and read the path at -0.441 ns. After the
estimate, the ECO reads sign-off's SPEF over every net it knows, and the
SPEF annotated the gate's net, now 2 um to the new buffer, with the 86 fF of
the old wire, which the buffer's own net carried again as an estimate.
With that one net estimated from its placement again
(``est::estimate_parasitic_net``) the same session read the path at
+0.611 ns. The ECO's other hand steps (port buffers, SRAM input slew
buffers) change nets in the same way, so every ECO so far timed those nets
with their old wires; on signoff-8c's layout they were eight output port
buffers, the paths through which pass at sign-off.

Fix: ECO (commit 95e4d15)
-------------------------

* Long-wire drivers: on the worst path of each endpoint short of the
  0.1 ns setup margin, every cell output with more than 0.75 ns of slew
  (buffers, inverters and delay cells aside, which the repair sizes, and
  nets that reach a port) gets a ``sg13g2_buf_8`` beside the pin, which
  takes all its loads.
* After the SPEF is read, each net whose pins differ from the routed
  block's is estimated from its placement again.

signoff-9c: ``make signoff`` at 95e4d15 on signoff-9b's build
-------------------------------------------------------------

``make signoff VARIANT=eco JOBS=12`` in signoff-9b's clone after a pull of
95e4d15: only the ECO's inputs had changed, so the ECO ran again on the
same routed block, then the views, sign-off and the project's checks. The
func round, as logged::

    ECO: _162371_/Y (sg13g2_nand3_1) drives its wire with 1.18 ns of slew; long_wire_buffer_0 takes its 1 loads
    ECO: 5 buffers for long-wire drivers
    ECO: 15 changed nets are timed by their placement, not by the SPEF
    Timing slow setup WNS  -0.128 ns TNS    -3.457 ns, hold WNS  -0.288 ns TNS -118.717 ns
    Timing slow setup WNS   0.115 ns TNS     0.000 ns, hold WNS  -0.288 ns TNS -118.697 ns
    ECO: round func done in 13.2 minutes

Sign-off, as printed::

    SIGNOFF FAIL epk (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

setup +0.033844 ns, hold +0.052465 ns, cell area 1.1794e+06 um2, wire
4.5639e+06 um, power 71.294 mW; rebuilt failed only because the committed
views were main's. Its views and ``runs/signoff.csv`` are committed at
70779e3.

signoff-9d: ``make release`` at 95e4d15
---------------------------------------

``make release JOBS=12`` in a clean clone of 95e4d15 with an empty build
folder, from 11:57, beside signoff-9c. Verdicts, as printed::

    SIGNOFF FAIL epk (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL epk (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults

Every figure equals signoff-9c's; the ``runs/signoff.csv`` that it wrote
equals the one committed at 70779e3, and the LEF and the four Liberty
files that it built equal the committed ones byte for byte. rebuilt failed
because the views at 95e4d15 were main's previous ones. The project's
checks: scan shift (8 chains, 8,123 flops), the four-state check on RTL
and netlist, EM pass; the clock report passes at fast and misses five
insertion figures at slow (clk_core registers 2.584 to 3.012 ns, SRAM pins
2.892 to 2.963, clk_div2 2.882 to 3.084, clk_div4 2.915 to 3.095), with
every skew met (within clk_core 0.428, between 0.500 and 0.510 ns; at fast
0.202, 0.216 and 0.232 ns). The views read-back failed, reading the views
of 95e4d15.

Then, on signoff-9c's build at 70779e3 (its views committed), the
release bars, as printed::

    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

and ``make views-check`` (pass at both modes and corners) and ``make
port-windows VARIANT=eco`` (pass at both corners; seg_clk 2.801 to
3.112 ns and out_clk 2.716 to 3.028 ns at slow; outputs change 0.491 to
1.581 ns after their clock's edge at slow, 0.193 to 0.615 ns at fast;
seg_word and seg_valid need 2.082 ns setup and -1.465 ns hold at slow).
