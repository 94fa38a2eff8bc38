signoff-12: the mended RTL signed off after an ECO change
=========================================================

The layout of the mended RTL (a564856, runs/signoff-11.rst) on signoff-11a's
base stages, with the ECO changed in three ways:

* Setup repair takes no buffer move (c76b417). On signoff-11a the func
  round's first call strung 40 sg13g2_buf_2, each driving only the next,
  within 31 um, on the register port's max-delay path from
  ``u_reg_port.spi_addr`` to ``u_regs.hits`` (sign-off -0.345 ns), and 7 at
  one spot on the merge's prefetch paths (-0.063 ns). Removing such chains
  inside the round stopped with GRT-0703 (7b7f6d4), as the unbuffer move
  had; the chains are now only reported.
* A second func round starts from sign-off's extraction of the first
  round's result (c76b417). The first round read +0.104 ns by its own
  figure and -0.042 ns (TNS -0.127 ns) on sign-off's extraction; the
  second round took that to +0.108 ns by its own figure.
* A detailed-route marker that the written database does not bear out is
  listed and left to sign-off's DRC (7b7f6d4). signoff-11a's Metal5 short
  at (1649.80, 675.68) had no shape of either net within 5 um in the
  database, and a fresh ``detailed_route`` on it (every net kept) reported
  no short. The check was run on that report (1 marker without shapes) and
  on the fresh run's 78 Metal1 and Metal2 spacing markers against the
  supply rails (0 without shapes, since every one has shapes). In
  signoff-12 the scan_shift round routed clean at its first attempt, so the
  check did not come into play.
* The antenna loop's detailed route had lost its argument in 5ee08c7 and
  stopped the round at its first antenna repair (fixed in f26915a).

Runs
----

* **12a**: ``make -f flow/Makefile eco`` at f26915a in signoff-11a's build
  (its base stages from ``make release`` at a564856 from an empty build
  folder; no input of those stages changed since), then ``make signoff
  VARIANT=eco JOBS=8``: every sign-off check passed but rebuilt, which held
  the previous layout's committed Liberty to the rebuild. The views were
  committed (da0fe1d).
* **12b**: ``signoff run signoff/epk.toml -D variant=eco -j 8`` on 12a's
  build at da0fe1d, with the committed views: ``SIGNOFF PASS epk: 31 passed; not applicable:
  frozen, levels, faults`` (``signoff-12/verdict_12b.txt``). ``make views-check``
  on the committed views then passed (``read_views: PASS``).
* **12c**: ``make release JOBS=12`` in a clean clone with an empty build
  folder, started at c76b417; f26915a (the antenna loop's argument) was
  pulled in before its ECO began, and da0fe1d (the views) only after its
  sign-off had read them. Both of its verdicts failed rebuilt alone, with
  the same 3234, 3250, 3214 and 3236 differing Liberty entries as 12a's,
  so its rebuild equals 12a's; 30 checks passed, and the release bars
  passed all but rebuilt (record 18 of 18).

Figures (12a, sign-off)
-----------------------

* setup, func, slow: +0.035 ns; hold, worst over modes and corners:
  +0.036 ns
* DRC (main rules), LVS, antennas: clean; routing, gatesim, equivalence,
  crossings, power (73.7 mW), IR: pass
* cell area 1,329,840 um2, wire 5.51 m, 118,433 synthesis cells, 44,323
  timed endpoints
* the project's own checks: scan_shift_sim PASS (8,656 scan flops on 8
  chains), xcheck PASS on the RTL and the netlist, em_check PASS;
  clock_report MISS on the insertion at slow (clk_core registers 3.257 to
  3.601 ns, SRAM pins up to 3.598 ns against 2.7; clk_div2 up to 3.561 and
  clk_div4 up to 3.396 ns against 3.0; skews pass, clk_core/clk_div4 at
  0.600 ns against 0.60; fast corner passes); views-check failed on 12a
  only because the committed Liberty was the previous layout's (1226
  misses); run again after 12b, it passed.
