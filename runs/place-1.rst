place-1: first placement of the full design
===========================================

The first full runs went from synthesis through global placement, the pin
access step on the rotated macros and a global route for congestion, with ORFS,
the hooks in flow/ and 8 threads. place-0 placed the RTL of commit 36d8e6a
(SKID_DEPTH 4), and place-1 the RTL of commit 7a822a2 (SKID_DEPTH 2), both
before the enables were registered at the merge. Both used the same floorplan
settings apart from timing-driven placement, which place-1 had on.

Size. Synthesis gave 50,507 cells without the ABC buffers (8,090 flops, 17
clock gates). At the floorplan the cells take 882,049 um2 and the nine SRAMs
1,355,851 um2, so the L core of 4,302,109 um2 is at 52.0%. The die is
2476.80 x 2063.88 um with a notch of 866.88 x 824.04 um.

Pin access and congestion. The router's pin access step found an access point
for every macro pin (``#macroNoAp = 0``), after each rotated macro was moved by
less than one track so that its Metal2 pins lie on the routing grid. Global
routing ended with 42 overflows, most on Metal4 at the mouth of the channel of
banks 2 and 3 (``global_route.txt``).

Timing. Before any timing repair the slow corner reads (``slack_slow.txt`` in
each run's folder):

========  =================  =================
clock     place-0 WNS / TNS  place-1 WNS / TNS
========  =================  =================
clk_core  -1.977 / -341.1    -4.434 / -1634.2
clk_div4  -0.394 / -23.4     +0.220 / 0
clk_div2  +0.974 / 0         +0.688 / 0
========  =================  =================

In place-0 the worst path is the grant loop (``head_word`` to
``head_marker``), with the register file's ``seg_enable`` into the merge's
prefetch enables next. In place-1 the register file went to the east end of
the band and ``seg_enable`` then crossed about 1 mm into the merge's head and
prefetch enables, at -4.43 ns (``worst_paths.txt``). The RTL now takes the
enables into a local register in the merge and in each queue bank (commit
a2e5416), so that path is one register to another.

Failed or unchecked. ``check_power_grid`` fails on VDD and VSS with about 1000
unconnected Metal1 rail shapes in the north-west, below the FIFO SRAM
(``power_grid.txt``). test_mode, held by case analysis, reaches 2.9 ns of slew
at the clk_spi mux against a limit of 2.51 ns. Both are open for the next run.
