signoff-2: the whole sign-off on route-4
=========================================

``signoff run signoff/epk.toml -D variant=base -j 6`` judged route-4's
synthesized netlist, routed database and GDS (RTL of commit a2e5416, flow of
commit c081010, configuration of commit ea35e2f) before any ECO. It took 38
minutes beside an ECO run. The verdict lines are in ``verdicts.txt``.

Passed: lock, design, size, structure, bench, coverage, mutants, gatesim,
equiv, rtl, placement, grid, macros, routing, antenna, parasitics, corners,
power, lvs, drc, sdc, constrained, exceptions and goals. The netlist checks
that stopped in signoff-1 on nets named like their cells all ran and passed,
and the grid and LVS faults of route-1 are gone: VDD and VSS are each one
piece and every SRAM supply pin reaches them. DRC ran the kit's main rules
without a marker; the extra rules were left out as at a release, because
they had not finished after 90 minutes in signoff-1. Power on the workload is
75.5 mW at 8.51 ns.

Failed:

============  ==============================================================================
check         figure
============  ==============================================================================
slack         func setup -0.470 ns at slow, 245 endpoints (merge enables through a chain of
              placement buffers and two hold delay cells to bank 6's A_DIN); func hold
              -0.229 ns at slow and -0.139 ns at fast on scan_in into front-end SCD pins;
              scan_shift hold -0.111 ns (register handshake request into its synchronizer)
              and output hold -0.249 ns on 31 of the reg_rdata outputs
electrical    fanout up to 28 on the tree builder's delay buffers (limit 8), slew up to
              0.665 ns on SRAM address pins (limit 0.595), 356 fF on a bank read register
              (limit 300)
clocks        clock pin slew 312 ps at the typical corner on four register port flops
              (limit 150); the port registers' spread now passes in scan_shift
crossings     scan_out[7] shows the register port address flop that ends scan chain 7;
              passed once the crossing entry for scan_out was added (commit 612f877, a
              crossings run of its own on the same database)
ir            two feed points lay on no TopMetal1 strap, because signoff/epk.power.toml was
              still the one generated from route-1; generated again from route-4
record        no runs/signoff.csv yet
============  ==============================================================================

The timing misses are what the ECO stage targets. Before it, the flow's own
figures at global route read -0.059 ns of setup, so the sign-off extraction
(capacitance scaled by 1.12 at the slow corner) and the SRAM's setup time
cost about 0.4 ns on the bank write paths.

Own checks on route-4: the scan shift simulation passes on all eight chains
(``../route-4/scan_shift_sim.txt``). The clock report (``../route-4/``)
passes clk_core's insertion (2.618 ns) and skew (0.577 ns) at the slow
corner, and misses clk_div4's insertion (3.673 ns against 3.0), its skew
(0.894 ns) and the cross-domain skew (0.951 ns clk_core/clk_div2, 1.632 ns
clk_core/clk_div4; at the fast corner only clk_core/clk_div4, 0.738 ns). The
four-state check passes on the RTL and fails on the netlist: scan_out carries
the last flop of each chain in functional mode too, and is unknown after
reset wherever a chain ends on a register without a reset, such as the
register port's address flop at the end of chain 7
(``../route-4/xcheck_netlist.txt``).

With feed points generated again from route-4 (commit a6e267b), a run of
power and ir alone on the same database passed: the static drop is 0.237% on
VDD and 0.188% on VSS (2.84 and 2.26 mV, at clock tree leaf buffers), and
``scripts/em_check.py`` on its current files passes with the worst segment at
0.26 of its limit, on a Metal1 followpin (``../route-4/em_check.txt``).
