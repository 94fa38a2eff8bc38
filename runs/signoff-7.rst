signoff-7: the merge's enable registers, and scan_en at placement
=================================================================

Machine: a new 15-core machine of the same kind, 2026-12-22 from 18:51,
12 threads for every flow step unless stated. The build folder started
empty.

Placement repeats
-----------------

``make place`` at commit d9daa51 from an empty build folder gave
``3_5_place_dp.odb`` d918ea9147da, as in repeat-1 and signoff-6a: the
placement repeats on a third machine.

The cause read from that placement
----------------------------------

A script (outside the repository) read the placement with the functional
constraints and scan_en held at 0, the three corners, the flow's wire
values and the placement estimate, ideal clocks, before any repair, and
listed for the worst paths the cell and wire delay and the spread of
their cells. At the slow corner clk_core read WNS -4.071 ns, TNS -994.6 ns
(2,081 endpoints). The worst paths start at ``u_merge.enable[1]``, placed at
(478, 1108) um, and ``u_merge.enable[3]``, at (612, 268) um, and the walk
of the synthesized netlist showed why: the flop named
``u_merge.enable[1]`` drives the net ``g_bank[0].u_bank.enable[1]``. The
merge and each queue bank register the segment enables locally (the
specification's Segment states section), and the two registers of a
segment have the same input, clock and reset, so Yosys's ``opt_merge``
joined each pair into one flop serving both units. Of the sixteen, ten
lay in the front-end band (y 155 to 306 um), 800 to 1,000 um across the
SRAM row from the merge's heads (y 1,100 to 1,250 um), and the grant loop
started at them. signoff-6b's tree stage had its worst path start at one
(``u_merge.enable[0]``, at (361, 265) um).

A test in a scratch folder showed that neither a ``keep`` attribute on the
register's wire nor one on the flop cell stops ``opt_merge`` from joining
two such flops, while a flop that is already a kit cell is left alone.

Fix 1: local enable registers (commit 466b5dc)
----------------------------------------------

``flow/local_registers.tcl`` runs in synthesis after the design is read
(``SYNTH_CANONICALIZE_TCL``): the queue banks' ``enable`` registers are
mapped to kit flops (``flow/local_register_map.v``, one
``sg13g2_dfrbpq_1`` a bit, named ``enable[k]_local``), and the script
asserts that there are sixteen. Its first version selected nothing (a
selection given as one Tcl word) and synthesis stopped on that assertion
("selection contains 0 elements instead of the asserted 16"), so the check
was seen to fail. After the fix the netlist has 16 more flops (8,123 scan
flops on the 8 chains) and all sixteen merge enables lie in the merge
(y 1,077 to 1,247 um).

signoff-7a: ``make signoff VARIANT=eco JOBS=12 HANDOFF=views`` at 466b5dc,
after ``make place`` from an empty build folder. Placement (same script):

=====================================  ========  ==========  =========  =============
placement                              WNS ns    TNS ns      endpoints  HPWL um
=====================================  ========  ==========  =========  =============
d9daa51 (merged enables)               -4.071    -994.6      2,081      4,248,437
466b5dc (local enables), signoff-7a    -2.535    -2,711.0    2,478      4,345,704
=====================================  ========  ==========  =========  =============

The tree stage (flow's figures, slow): before repair -2.983 ns (signoff-6a:
-4.467); the stock repair stopped at -1.659 ns; after the stage's hold
repair -2.347 ns; chains of 25, 40, 10 and 33 rebuffer cells (108) removed,
-1.681 ns; setup repaired again without buffer moves, -1.608 ns, TNS
-847.3 ns (signoff-6b: -0.894 ns, -45.2 ns). The run was stopped in global
routing. The worst path after the stage (placement estimate):
``u_merge.head_word[133]`` to ``u_merge.prefetch[1157]``, -1.334 ns, with
7.9 ns in cells and 1.3 ns in wires over a box from y 295 to 1,822 um: the
granted segment 9's load signal, a ``sg13g2_nand2_2`` on 311 fF (1.0 ns),
reaching segment 9's prefetch entries on both sides of the SRAM row.
Segment 8's four entries, segment 9's first two and its entry count lay
in the front-end band below banks 3 and 4; the same count register
(``u_merge.prefetch_count[27]``) started route-6's first worst path in
place-2.

signoff-7b: move those registers above the row (not kept)
---------------------------------------------------------

A post-global-placement step moved every merge head, prefetch and count
register lying below the SRAM row to just above it, at its own x, with the
gates in front of its D pin that drive nothing else (three levels): 177
registers and 679 gates on signoff-7a's global placement. The placement
then read -6.232 ns and TNS -3,512.7 ns (2,617 endpoints), wire length
4,755,589 um (+9%): the unnamed logic of segment 9's state stayed below the
row, and its paths crossed the row twice. The run was stopped at
placement and the step reverted (commit e5f9e2c).

Placement studies from signoff-7a's floorplan
---------------------------------------------

Each ran global and detailed placement again from signoff-7a's
``3_2_place_iop.odb`` in a variant folder of its own, 12 threads, and was
judged by the same script. A placement from the same inputs in another
variant folder gave the same ``3_3_place_gp.odb`` byte for byte
(70b754b1f78e), so the differences below are the settings'.

=================================================  ========  ==========  =========  =============
variant                                            WNS ns    TNS ns      endpoints  HPWL um
=================================================  ========  ==========  =========  =============
signoff-7a as built (scan_en free)                 -2.535    -2,711.0    2,478      4,345,704
scan_en held from global placement on              -2.169    -75.2       124        3,927,228
PLACE_DENSITY 0.70 instead of 0.62 (scan_en free)  -3.290    -591.1      970        4,040,666
=================================================  ========  ==========  =========  =============

With scan_en held the worst clk_core paths are reset recovery paths from
the core reset synchronizer (-2.169 ns, which the tree stage buffers), and
the worst merge path is -1.570 ns (``g_bank[5].u_bank.queue_later[0]`` to
``u_merge.prefetch[722]``). place-2 had found the opposite on route-6's
floorplan (-4.65 ns held, -0.40 ns free), while the enable registers were
joined; that study was not repeated with them joined on this floorplan, so
which of the two changes made the difference is not shown.

Fix 2: placement holds scan_en (commit 271c9dc, replaced by fix 3)
-------------------------------------------------------------------

``SCAN_EN_FREE = 0`` in flow/config.mk: every stage of the flow read the
functional constraints with scan_en held at 0, as sign-off does.

signoff-7c: ``make signoff VARIANT=eco JOBS=12 HANDOFF=views`` at commit
271c9dc from an empty build folder, from 20:58 (flow/eco.tcl's comment was
brought up to date in 3d90515 while the run was in global routing, before
the ECO read it; no other file changed during the run). Flow's own
figures, slow:

==============================================  ========================================
step                                            figures
==============================================  ========================================
placement (same script)                         -2.169 ns, TNS -75.2 ns, 124 endpoints;
                                                HPWL 3,927,230 um (release-1: 4,102,122)
tree stage, before repair                       -3.481 ns, TNS -1,653.6 ns
stock repair                                    -0.837 ns (45 endpoints under the margin)
after the stage's hold repair                   -0.893 ns, TNS -296.0 ns
rebuffer chains of 20, 5 and 15 removed         -0.963 ns, TNS -289.7 ns
setup repaired again without buffer moves       -0.847 ns, TNS -1.4 ns (stage: 18 minutes)
one-corner hold passes                          -0.847 ns, TNS -1.2 ns; hold +0.100 ns
                                                or better at every pass
global routing, stock repair                    -0.258 ns, one endpoint
                                                (release-1: -0.368 ns)
==============================================  ========================================

The endpoint left after the tree stage is ``u_merge.prefetch[722]``
(segment 6's first prefetch entry, at (1482, 1818) um): its path ends in a
``sg13g2_nand3_1`` on 100 fF (1.09 ns) and a 0.57 ns wire buffer, the
entry's D logic lying 1,500 um below it near bank 3's capture registers.

At 22:24 global routing had repaired antennas once (99 jumpers on 83
nets, 553 diodes) and was still in the antenna check after 85 minutes of
the stage (release-1's whole stage: 16 to 37 minutes); a backtrace showed
one thread in the checker's per-net polygon work. A look at the tree
stage's database then showed the cause of a worse fault: the port scan_en
drove all 8,140 scan enable pins on one net. With scan_en held from the
floorplan on, repair_design, which buffers where the timing graph carries
a slew, saw none on the constant net and left it unbuffered; in
scan_shift that net could not meet sign-off's slew limit. Whether that net
was also the one that slowed the antenna check was not shown. The run was
stopped at 22:39.

Fix 3 (commit 2c61343): scan_en is free again up to the resizing after
global placement (``SCAN_EN_FREE = 1``), and global placement alone holds
it (``flow/pre_global_place.tcl``), as in the placement study above.

signoff-7d: ``make signoff VARIANT=eco JOBS=12 HANDOFF=views`` at 2c61343
from an empty build folder, from 22:40.

Flow's own figures, slow:

==============================================  ========================================
step                                            figures
==============================================  ========================================
placement (same script)                         -2.194 ns, TNS -76.3 ns, 130 endpoints;
                                                HPWL 4,069,379 um (the scan enable tree
                                                included); global placement byte for
                                                byte 7c's (03e682d1f27c)
tree stage                                      before repair -3.421 ns; stock repair
                                                -1.016 ns; after its hold repair
                                                -1.068 ns; chains of 19 and 5 removed,
                                                -1.153 ns; repaired again, -1.038 ns,
                                                TNS -2.3 ns
global routing, stock repair                    -0.820 ns, one endpoint
                                                (``u_merge.prefetch[722]``)
after the antenna repair (584, 17 and 4         -3.171 ns, TNS -35.9 ns; after the hold
diodes, one jumper)                             passes TNS -25.2 ns; hold +0.150 ns or
                                                better at every pass; stage 7 minutes
==============================================  ========================================

The worst path after global routing (global-route parasitics, slow,
propagated clocks) runs from ``g_bank[2].u_bank.enable[0]_local`` to
``u_merge.prefetch[1322]`` at -3.156 ns: bank 2's bypass multiplexer
``_167014_`` (``sg13g2_a221oi_1`` at (817, 302) um, beside the capture
registers it selects) drives 325 fF up the channel to a buffer at (876,
677) um, with a slew of 6.3 ns and 4.7 ns of delay. The stage's repair had
ended at -0.820 ns; what the antenna repair changed on that net (it also
carries a diode) was not read. The last hold pass (scan_shift, fast)
again ended with ``GRT-0115`` (global routing finished with congestion).

Detailed routing took 14 minutes. The ECO's func round then read sign-off's
extraction of the routed block at -4.200 ns (slow); its electrical repair
(44 slew, 35 fanout and 56 capacitance violations; 127 buffers, 13 cells
resized) took that to -0.565 ns, TNS -51.6 ns, and its setup repair to
-0.153 ns on 302 endpoints under the 0.1 ns margin, when it stopped after
63 iterations with ``[ERROR GRT-0703] No segment was found in the routing
that connects to the pin position`` (23:24), as signoff-6a's ECO had
stopped. The repair's table shows one buffer removed by then.

Fix 4 (commits abc2642, 877cf28): the ECO's setup repair runs without the
unbuffer move (``-sequence "sizeup,swap,buffer,clone,split"``). That the
removal caused the stop is assumed, not shown: a removal joins two routed
nets whose wires meet at the removed buffer's pins.

signoff-7e: ``make signoff VARIANT=eco JOBS=12 HANDOFF=views`` at abc2642
on signoff-7d's build folder from 23:33, so that the ECO (whose inputs had
changed) and everything after it run again; flow/eco.tcl's comment was
corrected (877cf28) while sign-off's extraction ran, before the ECO read
the file.

signoff-7e's ECO func round read sign-off's extraction at -4.200 ns again
(same layout), its electrical repair gave -0.565 ns as before, and its
setup repair without the unbuffer move reached **+0.106 ns at slow, TNS
0** after 24 resizes and 2 pin swaps, with no stop (flow's figures in the
ECO session, on sign-off's extraction with the new nets estimated from
their placement). Its routing then had 17 nets over the antenna limit;
the first repair (25 diodes) left one, and repairs 2 to 4 each put one
diode on one net and routed again, after which the report still named a
reset net (bank 1's read and write registers), Metal2 ratio 279 against
200 at ``g_bank[1].u_bank.read_word[11]``'s reset pin, and the round
stopped by its own rule (four repairs), at 23:52, without a result.

Fix 5 (commits 37b21b9, 2806194): the ECO's antenna repair works to 30%
below the limit, as global routing's does, so that a detailed route's
longer wire stays under it.

signoff-7f: ``make signoff VARIANT=eco JOBS=12 HANDOFF=views`` at 37b21b9
on the same build folder from 23:53 (the ECO and everything after it);
flow/eco.tcl's comment was corrected (2806194) while sign-off's
extraction ran, before the ECO read the file.

signoff-7f's func round ran as signoff-7e's up to its antennas (setup
+0.106 ns again; 17 nets over the limit, 25 diodes in the first repair,
the same count as without the margin), and repairs 2 to 4 again put one
diode each on the same reset net, whose ratio stayed 279.01 against 200;
the round stopped at 00:21 by the same rule.

Fix 6 (commit 3e75f51): a net that an antenna repair leaves as it was is
listed (``ECO: ANTENNA VIOLATIONS REMAIN``, with its report) and the round
goes on to its result, so that sign-off's antenna check judges it and
fails, and the other checks run. Why the diodes do not reach that pin was
not found.

signoff-7g: ``make signoff VARIANT=eco JOBS=12 HANDOFF=views
ECO_PARASITICS=...`` at 3e75f51 on the same build folder from 00:22, the
func round reading the extraction of the unchanged routed block that
sign-off's parasitics step had made for signoff-7f's ECO.

Result (signoff-7g)
-------------------

The func round (15 minutes) reached setup +0.106 ns at slow again; its
antenna repairs stopped after two with the one reset net listed
(``ECO: ANTENNA VIOLATIONS REMAIN after 2 repairs``). The scan_shift round
(15 minutes) repaired hold (+0.079 ns slow, +0.051 ns fast in its session),
routed again, found two nets over the antenna limit, and after two repairs
(2 diodes, then 1) none: its database, the one signed off, has no antenna
violation by the router's check. Views, sign-off and the project's own
checks followed. Sign-off's verdict, as printed::

    SIGNOFF PASS epk: 30 passed; not applicable: frozen, levels, faults, record

with the lock compared and the rebuilt views equal (5 of 5; the views had
been built from this layout first, ``HANDOFF=views``); the record check was
not applicable, since ``--record`` wrote the figures to
``runs/signoff.csv``. Excerpts: ``runs/signoff-7/verdict.txt``,
``runs/signoff-7/slack_electrical.txt``, ``runs/signoff-7/clock_report.txt``;
the signed-off layout's cells by unit (``flow/picture.tcl`` on its
database): ``runs/signoff-7/epk_placed.png``.

========================================  ======================================
figure (sign-off)                         signoff-7g
========================================  ======================================
setup, func, slow                         +0.083 ns (``u_merge.head_word[332]``
                                          to ``u_merge.prefetch[570]``); typ
                                          +2.298, fast +2.887 ns
hold, func                                +0.078 slow, +0.062 typ, +0.046 ns fast
hold, scan_shift                          +0.078 slow, +0.062 typ, +0.046 ns fast
worst SRAM input slew, slow               0.466 ns (limit 0.595)
worst load, slow                          252.1 fF (limit 300)
clock slew, typ                           133.5 ps (limit 150)
power, workload                           71.4 mW
cell area                                 1,180,180 um2
wire length                               4,582,620 um
synthesis cells                           98,969 (release-1: 98,495)
========================================  ======================================

The project's own checks on this layout (``make signoff``'s own part):
scan shift through all 8 chains passes, the four-state check passes (RTL
and routed netlist), EM passes, the views read back (pass). The clock
report fails at slow: insertion clk_core 2.552 to 3.285 ns (target 2.7),
clk_div2 2.956 to 3.148 and clk_div4 2.925 to 3.147 ns (target 3.0), SRAM
clock pins 2.839 to 3.108 ns, and clk_core's skew within the domain
0.733 ns (target 0.6; release-1 0.377); the skews between domains (0.596
and 0.595 ns) and every figure at fast pass. ``make port-windows
VARIANT=eco`` on this layout afterwards (01:34): pass at both corners
(``PORT WINDOWS PASS`` twice, ``port_windows: PASS``).

How the build was made: the build folder was empty at signoff-7d (commit
2c61343), whose flow made every stage up to the routed block; the ECO,
views and sign-off ran at 3e75f51 in signoff-7g, after the ECO had stopped
twice (7d, 7e/7f). Between those commits only flow/eco.tcl and documents
changed, so a from-empty ``make signoff`` at 3e75f51 reads the same inputs
at every stage before the ECO; that it gives this layout again (the flow
repeats byte for byte at 12 threads up to placement, repeat-1 and here)
has not been run.
