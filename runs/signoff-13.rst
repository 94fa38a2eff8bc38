signoff-13: the grant, merge size and clock tree changes laid out together
===========================================================================

This layout carries three changes on top of the mended RTL of signoff-11 and
signoff-12.

* The grant no longer waits for a joining segment (eafb14e). A segment
  enabled in a running merge counted as missing while its head was empty or
  held a word that it dropped, and the grant waited on every missing segment.
  Each joined hit then waited for the joining segment's marker of the merge
  frame, up to a frame. In the bench case ``test=join_latency`` on the old
  merge, segment 9's lone hit reached out_data 1,004 ns (118 cycles) after
  its capture edge, 18 cycles after segment 12's marker, or not within 300
  cycles with longer pauses. Now only the close waits for a joining segment,
  and the hit is out after 16 cycles in every case.
* The merge drops the two parts that the specification's Merge size section
  named (6045324). Candidates are qualified by their current flag and compared
  on 11-bit rows, and the prefetch entries are written in place and read
  through a pointer. ``prefetch_overflow`` (24b7197) asserts that no fill
  meets four held entries. It fired in bench runs starts,restarts and random
  seed 2 with the bank's prefetch credit set to 5 in a scratch copy.
* The clock tree (0beca30). On signoff-12's placement every branch was held
  back to clk_div4's latest register, which came late for three reasons. The
  clk_spi mux's scan input hung on the distribution point's net 800 um away
  (0.27 ns of wire and a slow edge ahead of the dividers). clk_div4's copy of
  the merge state, placed beside the merge, stretched the tree builder's
  clk_div4 region over the SRAM row. The tree builder padded ungated
  registers with delay buffers against the platform's clock wire values,
  about four times Metal4's. The scan tap now has a buf_8, each divided trunk
  ends at the centre of its registers on the side of the row that holds most
  of them with a branch of its own across the row, the tree is built with
  Metal4's clock wire values, and surplus delay buffers are taken out before
  the balance. On signoff-12's placement the estimate after the tree went
  from clk_core 3.506 to 3.927 ns to 2.845 to 3.266 ns, and clk_core/clk_div4
  skew from 0.803 to 0.341 ns.

.. table:: The merge before and after 6045324

   ==========================================  =========  =========
   figure                                      eafb14e    6045324
   ==========================================  =========  =========
   merge cells, units synthesis                   35,671     24,885
   of which buffers from synthesis                 7,787      2,481
   merge flops                                     2,807      2,791
   merge area, units synthesis (um2)             448,918    327,980
   block cells at the floorplan                   60,176     55,977
   cells and SRAMs at the floorplan (um2)      2,353,485  2,328,221
   utilization at the floorplan                    54.7%      54.1%
   ==========================================  =========  =========

The units synthesis is ``make -f flow/Makefile units``; the floorplan columns
are scratch placements of each commit. Without the buffers, the merge has
5,480 cells fewer in the units synthesis, and the floorplan holds 4,199 cells
and 25,264 um2 fewer. signoff-13a, placed from the RTL of 24b7197 (6045324
plus the ``prefetch_overflow`` assertion), has 2,332,405 um2 at the
floorplan, 54.2%, 4,184 um2 more than the scratch placement of 6045324; the
cause of that difference was not traced. The units synthesis of 24b7197
gives the merge the same 24,885 cells and 327,980 um2 as 6045324.

Runs
----

* **13a**: ``make release JOBS=12`` in a clean clone with an empty build
  folder. Synthesis, floorplan and placement ran at c0754f9, and the run was
  stopped in global routing and started again from the clock tree at 6c39e38,
  which adds only the clock tree change (flow/cts.tcl and flow/post_cts.tcl).
  Both runs used the RTL of 24b7197. Both verdicts failed rebuilt alone,
  because the clone's committed Liberty was signoff-12's (3,278, 3,290,
  3,217 and 3,234 differing entries). Every other check passed, and so did the
  release bars (record 18 of 18). The views were committed in bbec567.
* **13b**: ``signoff run signoff/epk.toml -D variant=eco -j 12`` on 13a's
  build at bbec567, with the committed views. Its first run passed rebuilt
  and failed record alone, because the clone's runs/signoff.csv was still
  signoff-12's. Run again at 7a02cc0 with 13a's record committed, it gave
  ``SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults``
  (``signoff-13/verdict_13b.txt``). ``make views-check`` on the committed
  views then passed at both corners and in both modes (``read_views: PASS``).

The ECO's rounds, on sign-off's extraction of their inputs:

=============================  ==================  ===================
round                          setup at start      setup at end
=============================  ==================  ===================
func, on the routed block      -0.131 ns           +0.139 ns
func, on round 1's result      +0.137 ns           +0.137 ns
scan_shift, hold               hold +0.003 ns      hold +0.137 ns slow
=============================  ==================  ===================

Each round routed clean at its first detailed route attempt, and no round
found a clustered rebuffer chain.

Figures (13a, sign-off)
-----------------------

.. table:: signoff-12a against signoff-13a

   ==================================  ==================  ==================
   figure                              signoff-12a         signoff-13a
   ==================================  ==================  ==================
   setup, func, slow                   +0.035 ns           +0.141 ns
   hold, worst mode and corner         +0.036 ns           +0.049 ns
   utilization at the floorplan        54.7%               54.2%
   cell area                           1,329,840 um2       1,234,293 um2
   synthesis cells                     118,433             111,722
   logic cells without buffers, ties   60,491              55,293
   wire                                5.51 m              5.02 m
   power, workload                     73.7 mW             71.2 mW
   clk_core registers, slow            3.257 to 3.601 ns   2.604 to 2.933 ns
   clk_div2 registers, slow            up to 3.561 ns      up to 2.937 ns
   clk_div4 registers, slow            up to 3.396 ns      up to 3.011 ns
   clk_core/clk_div4 skew, slow        0.600 ns            0.407 ns
   ==================================  ==================  ==================

* DRC (main rules), LVS and antennas clean; routing, gatesim, equivalence,
  crossings, IR (0.170%) and power pass; global route overflow 0.
* The project's own checks: scan_shift_sim PASS (8,640 scan flops on 8
  chains of 1,080), xcheck PASS on the RTL and the netlist, em_check PASS,
  port windows PASS at both corners (``signoff-13/port_windows_*.txt``).
  The clock report misses at slow (``signoff-13/clock_report_slow.txt``).
  clk_core registers are at 2.604 to 2.933 ns and SRAM clock pins up to
  2.933 ns, against 2.7, and clk_div4 is up to 3.011 ns against 3.0.
  clk_div2, every skew and the fast corner pass.
* Bench 16 of 16, coverage 771 of 771 lines and 293 of 293 branches,
  mutants 29 of 30 and 19 of 20 caught. The two survivors are the front-end
  clock gate ones listed in the README.

Not run or not met
------------------

* The bench runs at SKID_DEPTH 2 only. ``test=join_latency`` was also run
  at SKID_DEPTH 8 in a scratch build outside the repository (pass).
* Utilization at the floorplan stays above 52% (signoff/pending).
* The clock insertion at slow is back below signoff-9d's figures but still
  misses the targets (signoff/pending).
