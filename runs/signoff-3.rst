signoff-3: make signoff whole, on route-5
==========================================

``make signoff`` ran whole on route-5's routed block (base variant): the
target rebuilt every result from an empty build folder to the GDS, wrote the
feed points from the routed grid, ran ``signoff run signoff/epk.toml -D
variant=base -j 8 --record`` (40 minutes) and then the project's own checks.
The ECO stage was left out of this run, because its detailed routing did not
converge (eco-2); the Makefile's VARIANT names the layout that sign-off
judges, base until the ECO routes clean. The verdict lines are in
``verdicts.txt``; the figures went to ``../signoff.csv``.

Verdict: SIGNOFF FAIL, not signed off. 26 checks passed: lock, design, size,
structure, bench, coverage, crossings, placement, equiv, parasitics,
corners, grid, antenna, macros, power, exceptions, constrained, sdc,
gatesim, routing, ir, rtl, mutants, drc, lvs and goals. Not applicable:
frozen, rebuilt, levels and faults. Open under their pending rows: slack,
clocks and electrical. record failed only because its pending row was
stale once the run had written ``runs/signoff.csv``; that row is removed.

DRC ran the kit's main rules without a marker; its extra rules were not run
(decks.extra_rules is false, as they had not finished after 90 minutes in
signoff-1), and density was not checked. The SRAM is a black box to DRC and
LVS. Power on the workload is 75.5 mW at 8.51 ns. The static drop is 0.14%
on VDD and 0.24% on VSS.

Open:

============  ==============================================================================
check         figure
============  ==============================================================================
slack         func setup -0.706 ns at slow, 533 of 16,734 endpoints, 121.2 ns in all
              (u_merge head offsets into the prefetch registers); func hold -0.169 ns at
              slow, -0.080 ns typical, -0.049 ns fast (bank 3 capture words into SRAM
              A_DIN); scan_shift output hold -0.185 ns on 31 of the 90 reg_rdata
              outputs, and hold -0.092 ns at fast (register handshake request into its
              synchronizer)
electrical    slew up to 0.976 ns on SRAM A_DIN pins (limit 0.595) at 22 pins, and up
              to 104 fF on SRAM B_DOUT nets (limit 64) at 12, at slow
clocks        clock pin slew 220 ps at the typical corner on five bank 0 capture
              registers (limit 150)
============  ==============================================================================

Against signoff-2 (route-4): the tree builder's delay buffers no longer
break the fanout limit and the read register's 356 fF is gone, since the
tree hook now splits those buffers; setup is 0.24 ns worse, on other paths
(merge head offsets instead of the merge enables to bank 6); func hold on
scan_in is gone; the SRAM input slew and output load are new misses.

The project's own checks on the same database are in ``../route-5/``: scan
shift passes on all chains; the clock report misses four figures at slow
and passes at fast; EM passes at 0.278 of the limit; the four-state check
passes on the RTL and fails on the netlist (scan_out). A first version of
the target stopped its own checks at the first failing one; it now runs all
four (``make -k``), and the clock report and EM check above ran by hand
after the run, with the same Makefile targets.
