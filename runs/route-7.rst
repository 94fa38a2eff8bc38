route-7: the committed flow from an empty build folder, at 12 threads
====================================================================

route-7 is ``make signoff`` (VARIANT eco, ``JOBS=12 HANDOFF=views``) from an
empty build folder at commit 4c8b957: the flow of route-6 (commit dedff7e's
steps from synthesis to global routing, 1f1c006's final stage), now with
every flow step at 12 threads, then the timing ECO (eco-5), the views and
sign-off (signoff-4). The RTL is that of commit a2e5416.

Why a new layout. route-6's databases were lost with the machine that held
them. A rebuild of the same committed flow at 8 threads on this machine did
not give route-6 back: its tree stage read -2.172 ns of setup at slow before
repair (route-6: -1.019 ns) and -0.018 ns after it (route-6: -0.496 ns); that
rebuild was cut by a machine stop during global routing. The flow steps
repeat exactly only at one thread count, and the count used for route-6's
placement is not on record, so route-7 pins 12 threads for every step
(``FLOW_THREADS`` in flow/Makefile) and is a layout of its own.

The flow's own figures, at the slow corner unless stated, with sign-off's
capacitance scaling (logs 4_1_cts, 4_cts_hold_*, 5_1_grt, 5_1_grt_hold_*):

=============================================  ==================================
stage                                          figure
=============================================  ==================================
synthesis to placement                         17 minutes
tree, before repair                            setup -1.167 ns (TNS -433 ns);
                                               hold -1.699 slow, -1.538 typ,
                                               -2.017 fast
tree, after repair                             setup -0.121 ns (TNS -0.20 ns);
                                               hold +0.089 slow, +0.101 typ,
                                               -0.232 fast
one-corner hold passes after the tree          func at fast -0.023 to +0.100
                                               (95 cells); scan_shift -0.888
                                               to +0.100 (slow, 511 cells),
                                               -0.119 to +0.101 (fast, 60)
global routing                                 overflow 0 after extra
                                               iterations, 5,932,072 um,
                                               Metal2 52.5%, Metal3 42.4%
repair at global routing (margins 0.3, 0.15)   setup -1.070 to -0.020 ns over
                                               3,210 endpoints (RSZ-0062: the
                                               margin not reached); 164 hold
                                               buffers
antennas at global routing                     486 violations, 0 left after
                                               four repairs
end of the global routing stage                setup -0.091 ns (TNS -0.09 ns);
                                               hold +0.159 slow, +0.172 typ,
                                               -0.012 fast
=============================================  ==================================

Against route-6 at the end of global routing (setup -0.401 ns, hold -0.051
ns at fast) route-7 stood 0.31 ns nearer closure in setup.

Tree stage, ``scripts/clock_report`` on 4_cts.odb (placement estimate; the
whole report is in ``route-7/clock_report_tree.txt``): at slow clk_core
registers 2.885 to 3.697 ns, so 0.812 ns of skew within clk_core (route-6's
tree: 0.495), and 0.668 and 0.664 ns between clk_core and clk_div2 and
clk_div4 (route-6's tree: 0.438 and 0.469); insertion misses as on route-6.
At fast only clk_core's own skew misses (0.647 ns). The tree builder's
placement of the same committed structure gave a wider clk_core spread than
route-6's; the routed figures follow below.

Hold passes after global routing. The scan_shift pass at fast inserted 280
hold buffers (worst -0.057 ns before, margin 0.15), and its incremental
global route then stopped on a net with GRT-0183 (heap underflow in the 3D
maze routing), which stopped ``make``. Routing every net again in the same
session failed too (GRT-0171, invalid index), so the pass now writes its
repaired placement and routes every net globally again in a session of its
own (flow/global_reroute.tcl). The pass ran again with that change on the
database the first three passes had left (the same one the stopped pass had
read): the incremental route stopped as before, the full route ended with
overflow 0 (Metal2 53.0%, Metal3 42.8%), and scan_shift hold at fast read
-0.008 ns after it (the new wires of every net). The stage's stamp was then
written by hand, as ``make`` writes it after the four passes, and ``make``
went on to detailed routing. The func passes, which ran before that full
route, were not run again on its wires.

Detailed routing (flow of commit 2c96d82, 12 threads): 18,438 violations
after the first iteration, 0 at the end; then antenna repair and routing
rounds with 4, 1 and 0 nets in violation; 1 h 05 min for the whole step
(route-6: 1 h 38 min at 8 threads). Final report: 499,071 instances with
429,624 fill cells; cell area without fill and SRAMs 1,157,370 um2 (route-6:
1,159,614), of which 14,008 repair buffers and delay cells (158,793 um2),
2,040 clock buffers and 559 clock inverters (94,387 um2), 8,127 flops
(515,447 um2) and 985 antenna diodes.

Sign-off on the routed block before the ECO (``signoff run -D variant=base
-j 3 --out build/signoff/route7`` at commit 2c96d82, not recorded in
``signoff.csv``; the views were not built for it). Its verdict was SIGNOFF
FAIL with 26 checks passed; failed: slack, rebuilt (no views), record;
open: clocks, electrical. Worst slack in ns, one corner to a session:

============  ======  ======  ======  ======  ======  ======
mode          setup                   hold
------------  ----------------------  ----------------------
..            slow    typ     fast    slow    typ     fast
============  ======  ======  ======  ======  ======  ======
func          -0.669  pass    pass    -0.006  pass    -0.025
scan_shift    pass    pass    pass    -0.006  pass    -0.025
============  ======  ======  ======  ======  ======  ======

The tool's own lines for the failing groups::

    fail setup/func/slow_1p08V_125C: -0.66923 ns (at least 0), u_merge.prefetch_release[4]$_DFF_PN0_/Q
      to g_bank[2].u_bank.u_sram.u_macro/A_DIN[30]; 7 of 16735 endpoints miss, by 2.359 ns in all
    fail hold/func/fast_1p32V_m40C: -0.024615 ns (at least 0), g_bank[7].u_bank.capture_word[34]$_DFFE_PN0P_/Q
      to g_bank[7].u_bank.u_sram.u_macro/A_DIN[2]; 1 of 16731 endpoints miss, by 0.02462 ns in all
    fail slew/func/slow_1p08V_125C: 40 pins over; worst _142834_/B1 4.891 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 17 pins over; worst _142833_/Y 519.1 fF (at most 300),
      g_bank[3].u_bank.read_word[2]$_DFF_PN0_/Q 489.4 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 212.53 ps (at most 150), u_reg_port.spi_addr[3]$_DFFE_PP_/CLK; 4 of 8127 pins over
    fail port_skew/scan_shift/slow_1p08V_125C/clk_scan: 1.3399 ns (at most 1.2),
      u_reg_port.reg_rdata[17]$_DFFE_PN0P_/CLK at 1.267, mean 2.607; 80 of 679 port registers over

The setup miss is the electrical one: the seven endpoints lie behind a gate
whose output slew is 4.9 ns at slow (an overloaded net of the prefetch
release into the SRAM data pins), which the ECO's func round repairs (its
session read -0.669 ns before and -0.040 ns after repair_design). The hold
misses are func and scan_shift hold into the SRAM A_DIN pins of banks 4
and 7, which the ECO's scan_shift hold repair covers on the same paths.
The clock pin slew at typ falls on two register port flops (spi_addr[0]
and [3], 178 and 213 ps) far from their clk_spi leaf buffer, and on the
divider flops (153 ps); route-6 had it on the divider flops alone. The
scan_shift port skew is route-6's (the register port's scan clock enters
at the distribution point). DRC, LVS, routing, antennas, the grid, IR drop,
power (69.8 mW on the workload), equivalence, the gate-level bench,
crossings, coverage and mutants passed.

The clock report on the routed block with sign-off's extraction (whole
report in ``route-7/clock_report_routed.txt``), against route-6:

==========================  ==============  ==============
figure at slow (ns)         route-7         route-6
==========================  ==============  ==============
clk_core registers          2.621 to 3.259  2.890 to 3.257
clk_div2 registers          2.791 to 3.038  2.867 to 3.062
clk_div4 registers          2.864 to 3.077  3.003 to 3.231
skew within clk_core        0.638 (miss)    0.367
clk_core/clk_div2, /div4    0.468, 0.456    0.390, 0.340
seg_clk at its pin          2.828 to 3.137  2.945 to 3.271
out_clk at its pin          2.649 to 2.944  2.698 to 3.005
==========================  ==============  ==============

At fast every figure passes (clk_core 1.150 to 1.440 ns, skew 0.290 ns).
