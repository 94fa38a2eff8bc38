place-2: why route-6's placement came out 4 ns short, and what fixed it
=======================================================================

route-6's first placement (commit b4add84) timed at -4.65 ns at the slow
corner with ideal clocks, where route-5's placement reads -1.09 ns under the
same constraints and estimate (three corners, scaled wire capacitance,
scan_en held at 0). The tree stage then started from -5.25 ns and its setup
repair stalled at -3.0 ns on the merge's prefetch registers. Each variant
below places route-6's floorplan (1_* to 3_2 of b4add84) again, and each is
judged with the same script (``report_worst_slack``, ``report_tns`` and a
count of violating paths, at most 5,000) on its 3_place.odb, with scan_en
held at 0 in every case::

    worst path of the first placement (slow, ideal clocks)
    u_merge.prefetch_count[27]/Q  0.863 ns, 156 fF
    _098425_/Y (sg13g2_nor3_2)    1.615 ns, 180 fF, slew 1.774 ns
    ...
    place26234/X (sg13g2_buf_2)   1.008 ns
    u_merge.prefetch[900]/D       arrival 12.467, required 7.818, slack -4.649

==================================================  ========  ==========  ==========
variant                                             WNS ns    TNS ns      paths < 0
==================================================  ========  ==========  ==========
route-5's placement (scan_en free, two corners)     -1.09     -538.5      1,613
route-6 as built (SRAM loads moved, margins 15%)    -4.65     -2,315.1    2,543
without moving cells to the SRAM pins               -4.65     -2,308.2    2,560
and without the 15% slew and capacitance margins    -4.56     -2,683.3    2,570
and with route-5's corners and wire values          -5.49     -4,411.2    2,604
without timing-driven placement                     -17.29    -31,577.9   4,939
route-6 with scan_en free during placement          -0.40     -60.7       397
==================================================  ========  ==========  ==========

The one setting that mattered is whether scan_en is held in the constraints
that global placement reads. route-5 left it free throughout the flow, so the
placer's worst paths were the scan enable's (its log reads "worst slack
-3.4e-09" in both timing-driven rounds, the 3.4 ns input budget of scan_en),
and the merge's nets got moderate weights. With scan_en held, the merge's
paths are the worst, their nets get the highest weights, and the merge comes
out spread over the width above the SRAM row, with wires of up to a
millimetre on X1 and X2 drivers. Two attempts to hold the merge in one
placement region (inclusive and exclusive, 1300 x 720 um over the middle of
the row, the merge's 2,625 flops as members) stopped global placement with
GPL-0305 (divergence). So did a region with the merge's 24,234 cells (its
flops, and the synthesized logic given to the merge by a majority of its net
neighbours, 38% of the same box), inclusive and exclusive, on route-6's
final floorplan with scan_en free.

Fix (commit 055a19c, whose message gives the variant's figures as judged
with scan_en free, -0.88 ns and 88 ns): placement reads the functional SDC with scan_en free
(SCAN_EN_FREE=1, as route-5); the repair after the tree, the one-corner hold
passes and everything after the tree hold it at 0, as sign-off always does.

Not tried: the placer's own weighting options
(``-timing_driven_net_weight_max``, ``-timing_driven_nets_percentage``), a
region without timing-driven placement, and the RTL restructure of the grant
loop. The variants ran in build folders of their
own (3 or 4 threads each); none went past placement.
