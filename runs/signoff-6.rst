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

From signoff-6a's placement (unchanged flow up to there), the tree stage
onward again, with the fix: ``make signoff VARIANT=eco JOBS=12
HANDOFF=views`` from 15:42, the stage results from the tree on removed
first. Its figures are added here when it has run; until then this record
has no sign-off verdict for the post-fix layout.
