route-3: the route-2 flow rebuilt from synthesis
================================================

This run rebuilt the block from the RTL of commit a2e5416 with the flow of
commit 29327b5 (the hooks of route-2), ORFS and 8 threads, because the build
folder of route-2 was gone. Synthesis, floorplan and placement took 13
minutes, and its placed database (3_place.odb) is also the start of route-4.

The clock tree hook left clk_core and the divided clocks far apart. Its log
at the placement estimate:

::

  Divider u_clock_gen.div2_q$_SDFF_PN0_/CLK on clk_core_trunk37658: target 0.843 ns, now 0.353 ns;
    clk_div2 1.926 to 2.278 ns, clk_core 2.107 to 2.845 ns
  Divider u_clock_gen.div4_q$_SDFF_PN0_/CLK on u_clock_gen.div4_q$_SDFF_PN0__branch_4_net: target -0.139 ns,
    now 1.334 ns; clk_div4 3.294 to 4.130 ns, clk_core 2.175 to 2.914 ns

clk_div4 needed a divider tap 0.14 ns before the clk_core port edge, so it
came out about a nanosecond after clk_core whatever the tap. The hold repair
after the tree then ran for 23 minutes, most of it on the seg_credit outputs
at the fast corner (-1.21 ns), which it never moved. With both corners loaded
in one session, a divided clock gets the slow corner's latency up to its
divider at the fast corner too, so that figure was not sign-off's.

==================  ======================  ======================
stage               slow setup / hold ns    fast setup / hold ns
==================  ======================  ======================
tree, before repair -2.343 / -1.700         +1.329 / -1.696
tree, after repair  -0.241 / -0.690         +1.900 / -1.211
global route        -0.021 / -0.573         +2.411 / -0.985
==================  ======================  ======================

The fast corner's hold TNS was -2,350 ns before the repair, -356 after it
and -401 at global route. Global route had no overflow (Metal2 52%, Metal3
42% of resources).

The run was stopped in detailed routing once route-4, built from the same
placement with the new clock hook, had reached global route with a quarter of
this run's fast-corner hold TNS. Nothing after global route was measured.
