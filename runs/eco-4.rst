eco-4: the timing ECO on route-6
================================

eco-4 runs the ECO (``make eco``, flow/eco.tcl) on route-6's routed database
(the layout of run route-6; see that record), with sign-off's extraction of
route-6 as the func round's input (``ECO_PARASITICS``, the parasitics of
the extraction run that ``make eco`` starts). Sign-off had passed route-6's
slack at every mode and corner (+0.048 ns setup at slow, +0.043 ns hold at
fast), and failed it on electrical and clock figures only (route-6 record).
The ECO was started six times in the same working session; each stop
named a cause that the next commit mended.

=========  ========  ================================================================
attempt    commit    how it ended
=========  ========  ================================================================
0          b840a83   stopped at its input: sign-off's parasitics check found six
                     nets with partial parasitics (see route-6)
1          1f1c006   stopped by hand in its setup repair: the session read -2.085 ns
                     at slow on scan enable (SCE) pins
2          ef6b4fc   stopped by hand before its hold repair: the session read func
                     hold -1.011 ns at slow (TNS -499 ns) on seg_word inputs
3          bddbe83   stopped by hand after 2 minutes: 40 output ports got a buffer,
                     where sign-off had named 8
4          ce2e2ea   func round stopped by its time budget before its second
                     antenna repair (40 of 60 minutes gone)
5          1c1b3a8   see below
=========  ========  ================================================================

Attempt 1. The flow's configuration leaves scan_en free for placement
(SCAN_EN_FREE), and every later stage sets it to 0 before it reads the
functional constraints; the ECO did not, so its session timed the scan
enable's paths, which sign-off holds at 0 in func, and its repair began on
them. The ECO now sets it to 0 as the other stages do.

Attempt 2. With three corners in one session, the forwarded clocks' latency
mixes the corners. A one-corner session of route-6 (slow libraries and
sign-off's slow extraction, func constraints) read the worst hold at +0.09
ns; the same with the three corners loaded read -1.01 ns at slow on
seg_word[466] into g_frontend[14]'s input register, which sign-off passes.
The func round now repairs slew, load, fanout and setup, and leaves func
hold to the flow's one-corner passes before routing and to sign-off; the
scan_shift round, whose clocks all come from clk_core, still repairs hold.

Attempt 3. The new port buffer step took a port driven by anything but a
plain buffer as unbuffered; reg_ack and 31 reg_rdata ports are driven by
delay cells from the flow's hold repair, which sign-off counts as buffers.
Delay cells now count.

Attempt 4. The func round changed 62 cells (8 port buffers, 52 buffers of
repair_design for 7 slew, 31 fanout and 3 capacitance violations, 2
resized by the setup repair, which took the session's slow setup from
-0.051 to +0.085 ns). Routing: 49 nets unrouted and 66 more crossing the
changed cells, pin access and routing 1,833, 211, 188, 1 and 0 violations
in 19 minutes; antenna check 7 nets, repair and routing (286, 13, 5, 0) in
another 19 minutes; antenna check 2 nets; the budget of 60 minutes then
stopped the round before a second repair. Up to four repairs are now
allowed, and this run was given ``ECO_MINUTES=150``.

Attempt 5 (commit 1c1b3a8, ``make eco ECO_PARASITICS=build/signoff/eco_input_func/parasitics
ECO_MINUTES=150``, 8 threads) repeated attempt 4's func round exactly up to
its second antenna repair, which left one net; a third repair followed.
The scan_shift round adds, before its hold repair, a clock buffer of its
own for the two divider flops and delay cells at the clk_spi mux's scan
input (route-6 record: 183 ps of clock slew at typ on the dividers, and the
register port's scan clock 1.3 to 1.5 ns before the mean). Tried on
route-6 in a one-corner scratch session (slow, sign-off's extraction,
scan_shift constraints) before the round ran::

    ECO: divider outputs at 0.968 ns with a sg13g2_buf_4, 1.001 ns before their clock buffer
    ECO: register port clock at 1.420 ns on average (85 pins), all registers at 2.902 ns, 0 buffers
    ECO: register port clock at 1.377 ns on average (85 pins), all registers at 2.902 ns, 1 buffers
    ECO: register port clock at 1.575 ns on average (85 pins), all registers at 2.902 ns, 2 buffers
    ...
    ECO: register port clock at 2.365 ns on average (85 pins), all registers at 2.902 ns, 6 buffers

With plain buf_2 cells (first try) twelve were not enough (2.249 ns after
eleven), so the chain takes sg13g2_dlygate4sd1_1. The divider buffer's
size is the one that keeps the dividers' outputs nearest their old time,
33 ps earlier at slow with a buf_4, so that the divided clocks keep their
place against clk_core in func, which this round does not time.

How attempt 5 ended: the machine was stopped while its scan_shift round
ran, and route-6's databases were lost with it (they were never committed;
build/ lies outside the repository). The func round had finished (62 cells
changed, detailed routing clean, no antenna violation, 73.8 minutes). The
scan_shift round, the final report and GDS of the ECO variant and a sign-off
run on it were not reached.

The ECO was not tried again on route-6, whose layout no longer exists. Its
next run is the one that ``make signoff`` (VARIANT eco) starts after a
rebuild from an empty build folder; a rebuild of the same committed flow
on this machine did not give route-6's layout back (its tree stage read
-2.172 ns of setup at slow before repair, where route-6 read -1.019 ns), so
that run is a new layout with records of its own (route-7, eco-5).
