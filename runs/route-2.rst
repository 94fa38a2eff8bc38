route-2: routed GDS on the corrected power grid
===============================================

This run took the RTL of commit a2e5416 from the floorplan to a GDS with the
power grid of pdn-1, ORFS, the hooks in flow/ and 8 threads, on a machine
shared with the sign-off run signoff-1. Against route-1
the clock tree hook drives each SRAM's clock pins from a strong buffer beside
its leaf driver, buffers test_mode at its port, and names the nets it creates
apart from their cells. Hold is not repaired at global route any more, where
route-1's repair ran 2,750 rounds without gain.

Results. No global route overflow, no router violations, no antenna
violations (751 antenna cells after four antenna rounds). Figures from an
OpenRCX extraction with the nominal rules, read into both corners, with every
net annotated:

==================  ======================  ======================
stage               slow setup / hold ns    fast setup / hold ns
==================  ======================  ======================
tree, before repair -2.808 / -1.577         +1.038 / -1.751
tree, after repair  -0.289 / +0.100         +1.901 / -0.565
global route        -0.539 / -0.519         +2.421 / -0.637
routed, extracted   -0.060 / -0.300         +2.883 / -0.882
==================  ======================  ======================

The two setup misses are merge prefetch registers (-0.06 and -0.01 ns). The
hold misses are scan_en into front-end SCE pins (-0.88 ns at the fast
corner), the seg_credit outputs (-0.21), bank 6's SRAM write port (-0.09)
and the reset removal of front end 0 (-0.09). The fast corner's hold TNS is
-698.7 ns. Electrical misses: placement buffers with a fanout of up to 28
against 8, 2.78 ns of slew at the clk_div4 divider's D input (2.51) and up to
0.75 ns at three SRAM data inputs (0.60).

Clock tree, routed (``scripts/clock_report`` with this run's SPEF):

=========  ==========================  ======  =========  =========
clock      register arrival ns, slow   target  skew slow  skew fast
=========  ==========================  ======  =========  =========
clk_core   0.22 to 2.24, mean 1.73     2.7     2.02       1.09
clk_div2   1.71 to 1.94                3.0     0.23       0.12
clk_div4   2.78 to 3.09                3.0     0.32       0.14
=========  ==========================  ======  =========  =========

Between domains the report gives 1.72 ns (clk_core/clk_div2) and 2.88 ns
(clk_core/clk_div4) at the slow corner, 0.77 and 1.31 at the fast one. The
earliest clk_core register is the clk_div2 divider, tapped off the root at
0.22 ns. clk_div4 misses its insertion target by 0.09 ns.

Size: 70,803 cells without fill take 1,188,367 um2, 51% of the core with the
SRAMs, including 15,232 repair buffers (178,738 um2) and 2,329 clock buffers.

Runtimes: clock tree 35 minutes, of them about 25 in hold repair on a machine
shared with sign-off runs, global route 9.8, detailed route 49 with four
antenna rounds, final report and GDS 2.

Failed or unchecked. The clock report on this run's tree before routing read
route-1's sign-off SPEF, which the script then took whenever it existed, and
is not kept. DRC, LVS and the sign-off run of this GDS are not run yet.
