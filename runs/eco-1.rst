eco-1: first runs of the timing ECO on route-4
==============================================

``make signoff`` ran the ECO stage (flow/eco.tcl through ``make eco``) on
route-4's routed database. Each round has sign-off extract its input, reads
that extraction, repairs in one mode, and routes the changes again.

Mode switching. A first version repaired scan_shift and func in one
session. The second SDC stopped at once:

::

  Error: func.sdc, 66 seg_word[511] already has an input delay with a reference pin,
  which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

Each round therefore reads one mode. func rounds also read one corner alone,
because with both loaded a divided clock gets the slow corner's latency up to
its divider at the fast corner too (route-3 repaired a fast seg_credit hold
miss of -1.21 ns that sign-off, one corner at a time, does not see).

Setup guard. The fast round has no slow corner loaded. A first guard scaled
every late delay by 2.4, which also delayed the capture clocks of hold checks
and turned 2,900 endpoints into false hold misses of up to -1.55 ns on the
placed block. The committed guard scales late data delays only, and the
placed block's worst clk_core path then read 0.3 ns better at the fast corner
than at the slow one, which the repair's setup margin of 0.4 ns covers.

Shift round. Sign-off's extraction gave the round -0.217 ns (slow) and
-0.161 ns (fast) of scan_shift hold, which the repair cleared:

::

  Timing slow setup WNS  16.466 ns TNS     0.000 ns, hold WNS  -0.217 ns TNS   -4.584 ns
  Timing fast setup WNS  17.784 ns TNS     0.000 ns, hold WNS  -0.161 ns TNS   -4.433 ns
  Timing slow setup WNS  16.466 ns TNS     0.000 ns, hold WNS   0.127 ns TNS    0.000 ns
  Timing fast setup WNS  17.784 ns TNS     0.000 ns, hold WNS   0.053 ns TNS    0.000 ns

The round also split the tree builder's 17 delay buffers that drove more than
eight sinks. With every cell free to move at legalization, 1,415 cells moved
or changed; with the unchanged cells locked, 151.

Detailed routing of the changes stopped each time on a few pins without an
access point, on new and on untouched cells:

::

  [ERROR DRT-1231] Pin delaybuf_20_clk_core_split_3/X does not have access point
  [ERROR DRT-1231] Pin g_bank_5__u_bank_u_sram_u_macro_clock_buffer3/X does not have access point
  Detailed route attempt 1 stopped on 2 pins without access points, whose nets route again
  [ERROR DRT-1231] Pin _174765_/A1 does not have access point
  Detailed route attempt 2 stopped on 1 pins without access points, whose nets route again

The first run gave up after three attempts. The second, with a site kept clear
beside each new cell, stopped on the same pins in the same order, so the
padding did not change the placement around them. A third run also left out
bank 5's second SRAM clock buffer (the first rounds had added it because
antenna diodes hung on the tree hook's own buffer net) and moved each new
cell that the router could not reach by ten sites before routing again. It
stopped once per attempt, on a different pin each time, and in the fourth
attempt on three, one of them an untouched delay buffer of the tree builder:

::

  Detailed route attempt 1 stopped on 1 pins without access points, whose nets route again
  [ERROR DRT-1231] Pin _174765_/A1 does not have access point
  Detailed route attempt 2 stopped on 1 pins without access points, whose nets route again
  [ERROR DRT-1231] Pin delaybuf_13_clk_core_split_1/X does not have access point
  Detailed route attempt 3 stopped on 1 pins without access points, whose nets route again
  [ERROR DRT-1231] Pin delaybuf_29_clk_core/X does not have access point
  [ERROR DRT-1231] Pin u_reg_port.settled\[1\]$_DFF_PN0_/SCD does not have access point
  [ERROR DRT-1231] Pin delaybuf_23_clk_core_split_2/X does not have access point
  Detailed route attempt 4 stopped on 3 pins without access points, whose nets route again

Each attempt reruns the router's pin access and first iterations (about
seven minutes), so this way does not converge within the session. Most of
the pins are the ECO's copies of the tree builder's delay buffers
(sg13g2_buf_16) at the centres of their sinks. The clock tree hook now splits
those buffers before routing (commit 5d61e91), so the next full run brings no
such copies to the ECO. If the router still stops there, the fallback is to
unroute every net and keep the guides, which took 20 minutes on a smaller
block.

Not reached in this session: the hold and setup rounds, the ECO's GDS, and a
sign-off run on it. Every figure of the README therefore still comes from
route-4 and signoff-2.
