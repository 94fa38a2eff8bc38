route-5: the whole flow from a clean build, the tree hook splitting delay buffers
================================================================================

``make signoff`` started on an empty build folder at commit 50c8973 (RTL of
commit a2e5416, clock tree hook of commit 5d61e91) and ran synthesis,
floorplan, scan, placement, the clock tree, global and detailed routing and
the GDS with ORFS at 8 threads: 7,790 s from synthesis to GDS. Its ECO stage
was then stopped (see eco-2), and the routed block itself, the base variant,
was signed off (signoff-3).

Clock tree. The hook split every tree builder buffer that drove more than
eight sinks right after the tree, the latency-balancing delay buffers
included; a check of the tree's database afterwards found no clock buffer
with more than eight sinks. From the hook's log:

::

  clk_core delay chain of 2 buffers: clk_core registers 2.335 to 3.209 ns
  Divider u_clock_gen.div2_q$_SDFF_PN0_/CLK on u_clock_gen.div2_q$_SDFF_PN0__branch_2_net: target 1.085 ns,
    now 1.114 ns; clk_div2 2.592 to 2.927 ns, clk_core 2.335 to 3.209 ns
  Divider u_clock_gen.div4_q$_SDFF_PN0_/CLK on u_clock_gen.div4_q$_SDFF_PN0__branch_4_net: target 0.328 ns,
    now 1.094 ns; clk_div4 3.063 to 3.384 ns, clk_core 2.355 to 3.230 ns

The flow's own timing (both corners loaded in one session; the fast hold
figures carry the divided clocks' slow latency, see route-3):

==================  ======================  ======================
stage               slow setup / hold ns    fast setup / hold ns
==================  ======================  ======================
tree, before repair -3.392 / -1.569         +0.661 / -1.694
tree, after repair  -0.230 / +0.101         +2.029 / -0.300
global route        -0.107 / -0.140         +2.355 / -0.474
==================  ======================  ======================

Global route had no overflow (Metal2 53.5%, Metal3 43.3%, Metal4 25.9%,
Metal5 12.2%). Detailed routing reached 0 violations in 2,873 s, then two
rounds of antenna repair (44 and 4 diodes) each routed clean again.

Sign-off's figures for this database are in signoff-3. The project's own
checks on it, in this folder:

- ``scan_shift_sim.txt``: all eight chains (8,107 scan flops) pass.
- ``clock_report_slow.txt``, ``clock_report_fast.txt``: at slow clk_core's
  insertion is 2.570 ns (target 2.7), clk_div2's 2.891 ns and clk_div4's
  3.149 ns (target 3.0, missed); skew within clk_core 0.650 ns (target 0.6,
  missed), clk_div2 0.315 ns, clk_div4 0.407 ns; between clk_core and
  clk_div2 0.971 ns and clk_div4 1.229 ns (target 0.6, missed). The fast
  corner passes every figure. Against route-4, clk_div4's insertion fell from
  3.673 to 3.149 ns and its skew from 0.894 to 0.407 ns, and clk_core's skew
  rose from 0.577 to 0.650 ns.
- Forwarded clocks from the clk_core port edge: seg_clk 2.748 to 3.046 ns
  at slow and 1.224 to 1.357 ns at fast; out_clk 6.465 to 7.150 ns and
  2.851 to 3.153 ns.
- ``em_check.txt``: passes; the worst segment is at 0.278 of its limit, on
  a Metal1 followpin of VSS.
- ``xcheck_netlist.txt``: fails as on route-4; scan_out is unknown after
  reset in functional mode, since it shows the last flop of each chain.
