signoff-1: the first whole sign-off run, on route-1
===================================================

``signoff run signoff/epk.toml -j 8`` ran on route-1's synthesized netlist,
routed database and GDS (RTL of commit a2e5416, built before the power grid
fix of pdn-1). Its verdict lines and failures are in ``verdicts.txt``; every
failing check has a row in signoff/pending.

Passed: lock, design, bench (12 runs), coverage, mutants, size, placement,
antenna, routing, corners, sdc, constrained and exceptions. gatesim passed
every run on the synthesized netlist from three random starts and from all
ones.

The final netlist that the command writes from the database did not read into
Yosys or Icarus: ``Failed to detect width for identifier
\g_bank[0].u_bank.u_sram.u_macro_tie_25``. The flow had named 643 nets (the
SRAM tie nets, split clock buffers and divider branches) like the cells that
drive them, so the netlist declared those names twice. rtl, structure,
crossings, equiv, the final-netlist part of gatesim, power and ir could
therefore not run, and the same nets had no parasitics. The flow now names
such nets apart (``flow/macros.tcl``), and ``flow/tie_net_names.tcl`` and the
ECO rename them in a database built before.

grid, macros and lvs failed on the grid islands of pdn-1: ``VDD is in 9
pieces, the smallest with g_bank[0].u_bank.u_sram.u_macro/VDD!``.

Timing, with the command's own extraction:

======================  =========  =========  ==================================================
item                    slow ns    fast ns    worst path
======================  =========  =========  ==================================================
setup, func             -0.614     pass       u_merge.head_offset to u_merge.prefetch
hold, func              -0.149     -0.199     bank capture registers to SRAM A_DIN and A_MEN
hold, scan_shift        -2.066     -0.924     u_coder.pair_data to u_coder.capture_data
removal, scan_shift     -1.653     -0.707     spi_rst_n to the clk_spi reset synchronizer
======================  =========  =========  ==================================================

In scan_shift every divided domain runs on the scan clock, but the flow
repairs hold only with the functional constraints, so the crossings that are
a full clk_core cycle apart in func become same-edge paths with the divided
trees' extra insertion delay. The next run must repair hold with the
scan_shift constraints too.

clocks failed on clock pin slew at the typical corner (164 ps against 150)
and on the port registers' spread in scan_shift (2.64 ns against 1.2).
electrical failed on SRAM input slew (0.707 ns against 0.595 at bank 7),
bank read-register loads (369 fF against 300) and clock delay buffers with a
fanout of 15 (limit 8).

The run took about 15 minutes for everything but drc, whose extra rules were
still running after 60 minutes of CPU each when this record was written.
