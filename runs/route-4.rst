route-4: clk_core held back, divided clocks centred on it
=========================================================

This run started from route-3's placed database (RTL of commit a2e5416) and
built the clock tree with the hook of commit c081010, then routed with ORFS
and 8 threads. Its results are the base variant of the later ECO and
sign-off runs.

Cause. In route-3 the clk_div2 divider was tapped right after the clk_core
root, and clk_div4 still came out about a nanosecond after clk_core. The
divided registers see the divider's clock-to-output, the mux and their own
tree on top of the divider's clock arrival, so no tap on the clk_core tree
can bring them level with clk_core's registers unless clk_core itself comes
later. In scan shift the muxes took clk_core from whatever leaf the tree
builder had given their second input, up to 2 ns off.

Fix. A chain of three buffers after the root buffer holds the clk_core tree
back until its latest register is at 3.2 ns at the placement estimate. A
divider whose best tap is its own branch from the root gets buffers at the
branch end until it reaches its target. Each divided clock's mux takes its
scan clock from its divider's tap, and the clk_spi mux from the clk_core
buffer that centres the register port's registers. From the hook's log:

::

  clk_core delay chain of 3 buffers: clk_core registers 2.463 to 3.202 ns
  Divider u_clock_gen.div2_q$_SDFF_PN0_/CLK on u_clock_gen.div2_q$_SDFF_PN0__branch_2_net: target 1.200 ns,
    now 1.240 ns; clk_div2 2.685 to 3.037 ns, clk_core 2.463 to 3.202 ns
  Divider u_clock_gen.div4_q$_SDFF_PN0_/CLK on u_clock_gen.div4_q$_SDFF_PN0__branch_4_net: target 0.170 ns,
    now 1.093 ns; clk_div4 3.053 to 3.889 ns, clk_core 2.484 to 3.223 ns

clk_div2 now sits inside clk_core's window. clk_div4 still cannot: its
target of 0.17 ns lies before the earliest point that a 2.8 mm branch from
the root can reach.

Results against route-3, from the flow's own timing (both corners loaded in
one session, see route-3 for what that does at the fast corner):

==================  ======================  ======================  ======================
stage               route-3 slow            route-4 slow            route-4 fast
                    setup / hold ns         setup / hold ns         setup / hold ns
==================  ======================  ======================  ======================
tree, before repair -2.343 / -1.700         -0.609 / -1.349         +2.091 / -1.172
tree, after repair  -0.241 / -0.690         -0.319 / +0.103         +2.096 / -0.439
global route        -0.021 / -0.573         -0.059 / -0.431         +2.393 / -0.660
==================  ======================  ======================  ======================

The fast corner's hold TNS was -15.3 ns after the tree repair (route-3:
-356) and -105 ns at global route (route-3: -401), and the hold repair after
the tree took 14 minutes instead of 23. Global route had no overflow (Metal2
54%, Metal3 44%). Detailed routing reached 0 violations in six iterations
(48 minutes, on a machine shared with route-3 for its first half), then
repaired 22 antenna violations.

Not measured here: sign-off timing and the routed clock figures, which are in
the ECO and sign-off records.
