route-1: the first routed GDS
=============================

This run took the RTL of commit a2e5416 from synthesis to a GDS with ORFS, the
hooks in flow/ and 8 threads. Its floorplan differs from route-0's by a soft
placement blockage over each bank channel, and its global route puts the SRAM
tie cells back at their pins first (``flow/pre_global_route.tcl``). It was
floorplanned before the power grid fix of run pdn-1, so the queue SRAMs are
islands of the grid in this layout.

Global route. No overflow (Metal2 54%, Metal3 44%, Metal4 26%, Metal5 12% of
the derated capacity), 6.07 m of wire. Routing took 1.1 minutes and pin access
2.7, against 12 minutes and 1556 overflows in route-0. Global placement had
carried the tie cells a median 460 um away from the SRAM pins they tie, and
the hook brings them back to a median of 18 um.

Detailed route. The router ended with no violations after seven iterations
(19,174 after the first), 4.63 m of wire. The antenna repair added 40 diodes
and the rerouted nets were clean, so ``check_antennas`` reports nothing.

Timing. Figures at the slow and fast corners, from the flow's own summary
(``flow/timing_summary.tcl``). The routed figures come from an OpenRCX
extraction with the nominal rules, read into both corners.

==================  ======================  ======================
stage               slow setup / hold ns    fast setup / hold ns
==================  ======================  ======================
tree, before repair -2.061 / -1.687         +1.519 / -1.747
tree, after repair  -0.715 / +0.065         +1.973 / -0.586
global route        -0.783 / -1.021         +2.539 / -1.360
routed, extracted   -0.123 / -0.499         +2.454 / -1.002
==================  ======================  ======================

The worst setup path at global route was the SRAM read of bank 3. Its clock
pin hangs on the leaf of its read-data registers, which now sit at the channel
mouth, and the clock reached B_CLK with 1.56 ns of slew over about 2 mm of
wire. The read access grew from 6.6 to 7.5 ns with that slew. The hold misses
are the scan enable into front-end SCE pins (the clk_div4 registers are about
1 ns later than the clk_core mean) and the segment port. Detailed routing was
started at -0.78 ns, over the 5% of the period aimed at, so that the block had
a routed GDS in time. The ECO stage takes the remaining violations.

Size. 70,832 cells without fill take 1,188,581 um2, 51% of the core with the
SRAMs: 15,385 repair buffers (181,485 um2, much of it hold delay), 2,291
clock buffers and 688 clock inverters, 661 antenna cells.

Runtimes: clock tree 7.6 minutes, global route 8.2, detailed route 27.4 with
one antenna round, final report 1.4, GDS 1.

Failed or unchecked. The 6_final.spef of this run leaves 643 nets without
parasitics (STA-1652), because the hooks named those nets like the cells that
drive them (split clock buffers, divider branches, SRAM ties), and the SPEF
name map then holds the name twice. The routed figures above come from a
session with those nets renamed. The final report's own deletion of routing
obstructions stopped on obstructions that odb keeps as system reserved
(ODB-1111); ``flow/final_report.tcl`` keeps those. The clock report misses
its targets (``scripts/clock_report`` on 4_cts.odb, slow corner):

=========  ========================  ======  =========
clock      register arrival ns       target  skew ns
=========  ========================  ======  =========
clk_core   2.05 to 2.87 (dividers    2.7     2.52
           0.35 and 1.33)
clk_div2   1.93 to 2.29              3.0     0.36
clk_div4   3.30 to 4.00              3.0     0.70
=========  ========================  ======  =========

Between domains the report gives 1.94 ns (clk_core/clk_div2) and 3.65 ns
(clk_core/clk_div4), against 0.6. The divider flops count as clk_core
registers, and they must be clocked early, ahead of their mux and the whole
divided tree. At the fast corner only the skews miss.
