route-2: the corrected power grid, routed
=========================================

This run took the RTL of commit a2e5416 from synthesis with the corrected
power grid of pdn-1, the clock tree hooks and repair of route-1, on a machine
shared with the sign-off run signoff-1. The session ended during its detailed
route, so it has no GDS and no sign-off run yet.

The clock tree stage took 38 minutes, most of it post-tree hold repair (5,397
endpoints). Figures from the flow's own timing summary:

===================  ======================  ======================
stage                slow setup / hold ns    fast setup / hold ns
===================  ======================  ======================
tree, after repair   -0.289 / +0.100         +1.901 / -0.565
global route         -0.539 / -0.519         +2.421 / -0.637
===================  ======================  ======================

Global routing ended with no overflow. The detailed router was at 121
violations after its first iterations when the session ended. The fast-corner
hold left after the tree is on scan_en into the front ends' SCE pins, as in
route-1.
