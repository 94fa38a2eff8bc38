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
