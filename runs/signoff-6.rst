signoff-6: the first from-empty build after the determinism fix
===============================================================

What ran: ``make signoff VARIANT=eco JOBS=12 HANDOFF=views`` in the
repository at commit b602433, with an empty build folder, on a new
15-core machine of the same kind, from 11:27 (2026-12-22). 12 threads for
every flow step.

First attempt (signoff-6a)
--------------------------

Synthesis to placement gave every database byte for byte as in repeat-1
(``3_5_place_dp.odb`` d918ea9147da, ``3_3_place_gp.odb`` 3284f9aca73f), so
the placement repeats across machines as well as within one.

The later stages ran without a stop, but to a much worse layout than
release-1's (flow's own figures, slow unless stated):

=======================  ========  =========================================
stage                    minutes   figures
=======================  ========  =========================================
clock tree and repair    32        before repair WNS -4.467 ns (5,075
                                   endpoints); after WNS -1.828 ns (release-1:
                                   -0.004 ns, 13 minutes)
global routing           16        WNS -2.128 ns, TNS -1077.8 ns
                                   (release-1: -0.368 ns, one endpoint)
detailed routing         16        0 violations
ECO, func round          5         sign-off's extraction of the routed
                                   block: setup -1.699 ns at slow, SRAM input
                                   slew up to 1.62 ns (limit 0.595); stopped
                                   in repair_timing with
                                   ``[ERROR GRT-0703] No segment was found in
                                   the routing that connects to the pin
                                   position.``
=======================  ========  =========================================

Nothing later ran (no views, no sign-off verdict, no own checks): the ECO
is the first step whose failure stops ``make signoff``.

The cause, read from the routed block with sign-off's extraction at slow
(one corner, ``report_checks``): the worst path, u_merge.prefetch_count[16]
to u_merge.head_current[7] at -1.699 ns, runs through 42 buffers in a row,
``rebuffer39915`` to ``rebuffer39818``, each driving only the next (loads
of 3 to 14 fF), about 4.9 ns of the path::

     2    0.009    0.165    0.173    6.635 v _109590_/Y (sg13g2_nand3_1)
                   0.165    0.001    6.636 v rebuffer39915/A (sg13g2_buf_1)
     1    0.009    0.061    0.183    6.818 v rebuffer39915/X (sg13g2_buf_1)
    ...
                   0.030    0.001   11.427 v rebuffer39818/A (sg13g2_buf_1)
     1    0.005    0.041    0.105   11.533 v rebuffer39818/X (sg13g2_buf_1)
    ...
                                    -1.699   slack (VIOLATED)

A netlist walk over each stage's database (rebuffer cells whose output
drives exactly one pin, the next rebuffer cell's input) found:

============  =================================  ================
database      chains of 5 or more                rebuffer cells
============  =================================  ================
4_1_cts       one of 42                          115
5_1_grt       42, 8 and 30 (80 cells)            212
6_final       42, 8 and 30 (80 cells)            212
============  =================================  ================

The chain came from the setup repair at the tree stage (its numbers lie
between the tree's own cells and the stage's hold buffers), and global
routing's repair added two more. The clock tree itself was not the cause:
the project's clock report on this routed block (flow's extraction) gave
skews within 0.515 ns and between domains within 0.460 ns at slow, and
insertion 2.802 to 3.317 ns (clk_core), near release-1's.

Fix (flow/rebuffer_chains.tcl): after the tree stage's repair and after
the stock repair at global routing, every chain of five or more such
cells is found by that walk and removed (``remove_buffers`` with the
names; never without, since with no argument it strips every buffer), and
setup is repaired again with the same margins but without the buffer move
(``-sequence unbuffer,sizeup,swap,clone``). Hold is repaired after each
stage one mode and corner at a time, as before. On signoff-6a's global
route database the walk named the three chains and ``remove_buffers``
took out exactly their 80 cells (69,622 to 69,542 instances), leaving no
chain. The ECO is unchanged: its repair works on sign-off's extraction,
where a removal would leave a net without parasitics.

Second attempt (signoff-6b)
---------------------------

From signoff-6a's placement (the flow unchanged up to there), the tree
stage onward again with the fix (commit 2097744): ``make signoff
VARIANT=eco JOBS=12 HANDOFF=views`` from 15:42, the results from the tree
stage on removed first. Flow's own figures, slow:

==============================================  =====================================
step                                            WNS, TNS
==============================================  =====================================
tree stage, stock repair (as in 6a)             -1.828 ns, -472.6 ns
the chain of 42 removed                         -0.948 ns, -465.7 ns
setup repaired again without buffer moves       -0.894 ns, -45.2 ns (stage: 55 minutes)
one-corner hold passes                          -0.893 ns, -43.1 ns
global routing, stock repair (at its end)       about -0.93 ns; it built a chain of 26
that chain removed                              -1.700 ns, -224.6 ns
setup repaired again without buffer moves       -1.595 ns after 1,381 iterations
==============================================  =====================================

The run was stopped there at 17:40, in global routing's repair, since it
could not reach a sign-off verdict before the session's end and its
result was already far from closure. Nothing after global routing ran.

What it shows:

* At the tree stage, removing the chain and repairing again gained 0.93 ns
  of WNS and cut TNS tenfold. The 42 cells zigzag 1,349 um inside a
  220 x 80 um box (a delay line, not repeaters).
* After global routing the same removal lost 0.77 ns, and the repair
  without buffer moves could not win it back. That chain (26 cells; in
  signoff-6a's database, the similar chain of 30 lay inside 27 x 23 um)
  was not on a long wire either, so the shape alone does not tell a
  harmful chain from one that the path needs; the cause of the loss was not
  found. The global routing part of the fix is taken out again
  (flow/global_route.tcl as at b602433); the tree stage keeps it.
* Even without the chain, the tree stage read -0.894 ns where release-1's
  read -0.004 ns. The worst path after it (placement estimate, nominal RC:
  u_merge.enable[0] to u_merge.prefetch[1018], -0.474 ns) spends about
  2.1 ns on one net: a sg13g2_nand2_2 driving 319 fF (slew 1.475 ns), then
  a 0.59 ns wire to a buffer, the same grant loop crossing to a prefetch
  register far from it. The placement after the determinism fix is longer
  than release-1's (legalized HPWL 4,248,437 um against 4,102,122), and
  that, not the tree, is where the flow now starts behind.

The committed flow at global routing (signoff-6c)
-------------------------------------------------

With the global routing part taken out (commit 3d11a31), ``make -f
flow/Makefile grt`` ran from signoff-6b's tree stage database (18:00 to
18:35, 12 threads). Flow's own figures at slow: -0.973 ns, TNS -130.6 ns
after the stage's stock repair (37 minutes; its global route had no
overflow), -0.973 ns and TNS -38.4 ns after the one-corner hold passes,
hold +0.148 ns or better at every pass. The last pass (scan_shift, fast)
ended its incremental route with ``[WARNING GRT-0115] Global routing
finished with congestion``, which was not read further. Detailed routing,
the ECO and sign-off did not run: release-1 entered its ECO from -0.368 ns
at this point, and this layout is 0.6 ns further off.

Where this leaves main: no from-empty build after v1.0 has a sign-off
verdict. Release 1.0 (release-1) keeps its figures, views and
``runs/signoff.csv``.
