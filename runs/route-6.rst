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

Detailed routing
----------------

The flow's figure at global routing did not meet the bar set for starting
detailed routing (the margin of 0.3 ns not reached, and correlation-1's
0.3 to 0.5 ns on crowded merge nets). It was routed all the same, at the
start of the next working session, because the one-corner sessions and the
scan_en fix since correlation-1 had removed two of that gap's three causes,
and only sign-off's extraction could tell the third. Detailed routing from
the global-routed database (commit dedff7e's flow; 8 threads) took 1 h 38 min
with its antenna rounds: 18,393 violations after the first iteration, 0 after
the eighth; then three antenna repair and routing rounds (33, 2 and 1 nets
with violations), the last clean.

Sign-off's extraction then stopped on six clock nets with partial
parasitics: nets of the tree's hold-back chains that bear another buffer's
name (insert_buffer numbers buffers and nets from one counter), which
OpenSTA reads as partly unannotated. The final stage now renames such nets
(1f1c006), and the final report and GDS ran again on the same routed
database.

Sign-off on the routed block (``signoff run -D variant=base -j 3 --out
build/signoff/route6``, at 224aa78, not recorded in ``signoff.csv``; the
views were not built for it, so ``rebuilt`` could not run). Worst slack in
ns, one corner to a session:

============  ======  ======  ======  ======  ======  ======
mode          setup                   hold
------------  ----------------------  ----------------------
..            slow    typ     fast    slow    typ     fast
============  ======  ======  ======  ======  ======  ======
func          +0.048  +2.450  +3.028  +0.095  +0.061  +0.043
scan_shift    +14.89  +16.41  +17.27  +0.095  +0.061  +0.043
============  ======  ======  ======  ======  ======  ======

against route-5's -0.706 ns setup and -0.169 ns hold (signoff-3). Every
slack item passed; the one failure of the slack check was the pending row
that no longer had anything under it. DRC, LVS, routing, antennas, the
grid, IR drop, power, equivalence, the gate-level bench and crossings passed.
What failed:

* electrical: SRAM input slew (bank 3 A_DIN[15] 1.531 ns at slow, limit
  0.595; A_ADDR[4] too), load on two read-word registers' outputs (365 fF,
  limit 300), and the eight scan_out gates, which drive their pins without
  a port buffer (532 fF, 3.35 ns);
* clocks: clock pin slew of 183 ps at typ on the two divider flops (limit
  150), whose clock net also carries the 800 um wire to the clk_spi mux's
  scan input; and in scan_shift, 81 of 678 port registers more than 1.2 ns
  from the mean clock arrival (the register port's registers at 1.33 ns
  against a mean of 2.76), because that scan input sits at the distribution
  point, before the clk_core hold-back.

The clock report on the routed block with sign-off's extraction (slow,
fast): clk_core 2.890 to 3.257 ns and 1.264 to 1.449 ns, clk_div2 2.867 to
3.062 and 1.264 to 1.360, clk_div4 3.003 to 3.231 and 1.326 to 1.439;
skew within clk_core 0.367 and 0.184, between domains 0.390 and 0.340 at
slow, 0.185 and 0.175 at fast; seg_clk at its pin 2.945 to 3.271 ns (slow)
and 1.320 to 1.467 ns (fast), out_clk 2.698 to 3.005 and 1.198 to 1.332.
Insertion misses at slow (targets 2.7 and 3.0 ns); everything else passes.
Cell area without fill and SRAMs: 1,159,614 um2 (route-5: 1,187,850).

The timing ECO of eco-4 takes the electrical and clock misses.
