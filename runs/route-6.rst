route-6: the flow that repairs what sign-off times
===================================================

route-6 is the first run of the flow with sign-off's corners and capacitance
scaling, scan_en held from the tree on, hold repaired one corner at a time
in both modes, registers at the SRAM pins, the scan_out gates and the new
clock tree. It was started five times; the first four stopped at or before
the tree stage, each for a cause that the next commit mended.

=========  ========  ==============================================================
attempt    commit    how it ended
=========  ========  ==============================================================
1          efc8427   stopped in global placement to add the margins that
                     correlation-1 gave (7a6b80e)
2          7a6b80e   tree stage: setup repair reached -0.234 ns, then hold repair
                     stalled at -1.372 ns on seg_credit[6] (over 700 iterations,
                     10 minutes without progress on that endpoint)
3          22327eb   restarted from attempt 2's placement: setup repaired to
                     +0.052 ns; hold repair stalled at -0.905 ns on the output
                     FIFO's A_DIN[11] (TNS fixed at -280 ns)
4          b4add84   from an empty build folder with the new tree: placement at
                     -4.65 ns, setup repair stalled at -3.0 ns on the merge's
                     prefetch registers
5          055a19c   from an empty build folder, to global routing (below)
=========  ========  ==============================================================

Attempt 2. With three corners in one session, the forwarded clocks' latency
mixes the corners, and seg_credit's output hold against seg_clk read
-1.37 ns; sign-off, one corner at a time, passed it on route-5. The repair
after the tree now leaves hold on the forwarded clocks' ports to the
one-corner passes (flow/hold_pass.tcl), which follow the tree and global
routing in both modes (22327eb).

Attempt 3. The SRAM hook had moved each write-data multiplexer to its A_DIN
pin with its data registers, and their shared select went along. A hold
buffer at the pin then lengthened the select's setup path (from the merge's
enable registers, -0.234 ns), so the repair found no legal move. Only
registers that drive an input directly and the loads of B_DOUT move now
(b4add84).

Attempt 4. Placement itself had come out 4 ns short; run place-2 found the
cause in the placer's weighting once scan_en is held (055a19c). Its new tree
balanced the four branches at the distribution point at slow (placement
estimate, before repair):

=================  ==========  ==========  ==========
branch             registers   before      after balance
=================  ==========  ==========  ==========
clk_core, main     3,926       2.782-3.194  2.919-3.332
clk_core, south    1,331       2.685-2.953  3.120-3.388
clk_div4           2,352       3.135-3.340  3.135-3.340
clk_div2           429         3.117-3.404  3.117-3.404
=================  ==========  ==========  ==========

so every register of the three synchronous clocks fell within 0.485 ns of
the others (2.919 to 3.404 ns) at the tree stage, against 1.229 ns on route-5
routed. Insertion stays above the targets (2.7 ns for clk_core, 3.0 ns for
the divided clocks).

Attempt 5, from synthesis to global routing (commit 055a19c; the hold
passes after global routing ran again at dedff7e, below). All figures are
the flow's own, at the slow corner unless stated, with sign-off's
capacitance scaling:

=============================================  ==================================
stage                                          figure
=============================================  ==================================
placement (ideal clocks, scan_en held)         WNS -0.29 ns, TNS -13.6 ns
tree, before repair                            setup -1.019 ns (TNS -296 ns);
                                               hold -1.724 slow, -2.002 fast
tree, after repair                             setup -0.496 ns (TNS -0.82 ns);
                                               hold +0.109 slow, +0.124 typ,
                                               -0.138 fast
one-corner hold passes after the tree          func ports at fast -0.002 to
                                               +0.099; scan_shift -1.239 to
                                               +0.099 (slow), -0.089 to +0.101
                                               (fast)
global routing                                 overflow 0 after extra
                                               iterations, 6,106,701 um,
                                               Metal2 54.9%, Metal3 43.8%
repair at global routing (margins 0.3, 0.15)   setup -1.969 to -0.003 ns over
                                               2,715 endpoints (RSZ-0062: the
                                               margin not reached), 324 cells
                                               resized, 37 buffers; 163 hold
                                               buffers
antennas at global routing                     96 jumpers, 595 diodes, 0 left
end of the stage                               setup -0.401 ns (TNS -0.83 ns);
                                               hold +0.152 slow, +0.129 typ,
                                               -0.051 fast
one-corner hold passes after global routing    scan_shift -0.074 to +0.153
                                               (slow), -0.043 to +0.145 (fast);
                                               func ports +0.151 (fast)
design area with the SRAMs                     2,357,767 um2 placed,
                                               2,515,024 um2 at global routing
                                               (3,131 delay cells)
=============================================  ==================================

Tree stage, scripts/clock_report on 4_cts.odb (placement estimate, which
read clk_core about 0.5 ns over the routed tree on route-5; the whole report
is in ``route-6/clock_report_tree.txt``): every skew passes at both corners,
0.495 ns within clk_core and 0.438 and 0.469 ns between clk_core and the
divided clocks at slow; insertion misses at slow (clk_core 3.643, clk_div2
3.585, clk_div4 3.616 ns against 2.7 and 3.0) and passes at fast. out_clk
reaches its pin 3.09 to 3.47 ns after the clk_core edge at slow, against
6.47 to 7.15 ns on route-5.

The first run of the hold passes after global routing stopped at the
scan_shift pass at slow: its 13 hold buffers left congestion that the
incremental global route would not accept (GRT-0116). The pass now leaves
that congestion to the detailed router (dedff7e); run again, it ended with
GRT-0115 (congestion left), whose size the run did not report.

Not done: detailed routing. The flow's setup at global routing (-0.401 ns
on a few endpoints, with the margin of 0.3 ns not reached) lies inside the
0.3 to 0.5 ns that correlation-1 found the flow optimistic on crowded merge
nets, and the congestion that the last hold pass left was not measured, so
the run did not meet the bar for starting detailed routing. Nothing of
route-6 was extracted or judged by sign-off. The runs used 8 threads, beside
other runs of up to 4 threads each on the same machine.
