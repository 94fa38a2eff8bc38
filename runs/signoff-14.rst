signoff-14: antenna diodes at the SRAMs and the strict antenna check
=====================================================================

The kit's antenna rule, counted as the process builds the layers, failed on
signoff-13a's layout at SRAM inputs. A driver or diode protects a gate only
from the metal at which it joins the gate's wire, and the SRAMs' own wires
and gates are in their GDS only: neither OpenROAD's ``check_antennas`` nor
sign-off's antenna check sees them, and the kit's KLayout deck lets any
diffusion on the net waive the rule, whatever metal joins it.
``scripts/antenna_strict`` (``make antenna-strict``) runs a copy of the
kit's deck, made at run time, that counts each layer unless diffusion joins
the gate through that layer or a lower one (doc/integration.rst, Antennas
inside the block).

Layouts checked
---------------

.. table:: The strict antenna check, markers by gate (a gate fails on each
   layer from the first one up; both gates of a pin's inverter are listed)

   ================================  =======  ===========================================
   layout                            markers  gates (first failing layer, ratio)
   ================================  =======  ===========================================
   13f435a rebuilt, ECO result       40       out_fifo SRAM (Metal2, 227.7); bank 4 SRAM
                                              (Metal3, 258.4); bank 5 SRAM (Metal3, 233.5);
                                              bank 1 SRAM (Metal4, 216.1)
   14b, routed block before the ECO  20       bank 2 SRAM (Metal2, 217.4); merge gate
                                              _143945_ (Metal4, 200.2)
   14c, routed block before the ECO  0        none
   14c, ECO result                   not run  the ECO's first round stopped (below)
   14d, ECO result                   0        none
   14e, ECO result                   0        none
   ================================  =======  ===========================================

* **13f435a rebuilt**: ``make eco`` at 13f435a (signoff-13's flow) from an
  empty build folder in a second checkout, to have signoff-13a's layout
  again; its first ECO round ended at +0.139 ns as 13a's did. The strict
  check took 30 minutes at 4 threads (``signoff-14/antenna_strict_13f435a.txt``).
  Each gate's Metal2 wire was traced in the GDS (KLayout's net extraction in
  a scratch script outside the repository) to the macro pins it touches:
  bank 4's A_ADDR[7] (net28169) and bank 5's B_ADDR[4] (net27256), whose
  wires reach Metal3 before their driver joins them; the output FIFO's A_BIST_ADDR[2], [3] and
  [7], one tie cell's pins joined by a Metal2 strap; and bank 1's A_DIN[25]
  (net27800).
* **14a** (``make release JOBS=12`` from an empty build folder at 09ab308,
  with a diode at every SRAM input pin and every input that an SRAM output
  drives): stopped in the scan_shift hold pass at fast after global routing.
  The incremental router stopped with GRT-0183 inside the hold repair and
  legalization (437 hold buffers), outside the pass's catch around the end of
  the incremental route. a34e72c takes both into the catch; the reroute
  session legalizes first.
* **14b** (a34e72c, the same build from global routing on): the pass caught
  GRT-0183 and routed every net again (no cell moved, no overflow), and the
  block routed clean. The strict check on its routed block before the ECO
  (``signoff-14/antenna_strict_14b_base.txt``) found two gates. The run was
  then to be stopped in the ECO, but only its top make was stopped: the ECO
  went on (all three rounds routed at their first attempt) and so did
  sign-off with ``--record``. Its slack passed (setup +0.109 ns, hold
  +0.051 ns) and its electrical check failed on six pins at slow, the slew
  at the input of scan_out_gate_1 and its antenna diode ANTENNA_341 (2.567
  ns against 2.507). The build folder was emptied for 14c while its DRC and
  LVS ran, and these and the project's own checks then stopped for missing
  files; its strict check on the ECO result did not run. Its record
  overwrote ``runs/signoff.csv``, which was committed by mistake in 13c259b
  and is signoff-13a's again since the commit that adds this record. The two
  faults that the strict check found:

  * Bank 2's gate at Metal2, 217.4: four BIST address pins on one tie cell.
    The router joined them by a Metal2 strap along the pin edge before its
    Metal3 reached the tie and the diodes, and the strap carried the macro
    wire of four pins to one gate that Metal2 reaches (the macro alone gives
    each pin at most 82.8 at Metal2, read from the SRAM's GDS). A tie cell's
    pins now carry at most 100 of macro wire together, by the LEF's Metal2
    antenna area over the smallest input gate (1fb8329): 693 tie cells
    instead of 585.
  * A merge gate's input at Metal4, 200.2 on the GDS, where
    ``check_antennas`` reads 199.71 against 200. Each ECO round now gives every
    gate pin at 90% of the limit or more, on a layer that no diffusion has
    joined, a diode beside its cell (``flow/antenna_near.py``): 26 pins on
    14b's routed block.
* **14c** (``make release JOBS=12`` from an empty build folder, started at
  1fb8329; the ECO's fix 13c259b was committed before the ECO began): 693 tie cells at the floorplan,
  2,333,189 um2 of cells and SRAMs there (54.2% of the L core, 784 um2 more
  than 13a), 2,808 diodes at SRAM input pins and 264 at the inputs that SRAM
  outputs drive. Global routing ended at +0.151 ns of setup on the flow's
  estimate, with no overflow; its scan_shift hold pass at fast caught
  GRT-0183 and routed every net again (hold +0.076 ns there). Detailed
  routing was clean.

  * The strict antenna check on its routed block (``make antenna-strict``
    with VARIANT=base, in a copy of the files, 30 minutes at 4 threads): no
    marker (``signoff-14/antenna_strict_14c_base.txt``).
  * The ECO's first func round, on sign-off's extraction of that block
    (setup -0.606 ns, TNS -2.046 ns at slow), repaired setup to +0.109 ns on
    its own figures and gave 37 gate pins at 90% of the antenna limit or more
    a diode. Its detailed route then kept 8 Metal5 short markers between
    bank 4's read_word[9] and read_word[12] and net27236 and net27727,
    between x = 1052 and 1190 um at y = 637 to 650 um, through its three
    attempts. For 7 of them neither net had a shape within 1 um in the
    database; one (net27727 and read_word[9] at 1187.0, 645.5) had, so the
    round stopped without a result, as the ECO does on a marker that the
    database bears out. The round's database is kept beside its result
    (``6_final_unfinished.odb``). The release stopped there: no ECO
    result, no views, no sign-off of the whole layout and no release bars.
  * A fresh detailed route of the round's kept database, in a session of
    its own (4 threads, up to 20 iterations, scratch script outside the
    repository), started from 105 violations and ended with none. The round's
    markers thus came from the router's state in that session, as on
    signoff-11a. Since ab306c4 the ECO routes again in a session of its own
    when its third attempt leaves markers that the database bears out.
  * Sign-off on the routed block before the ECO (``signoff run
    signoff/epk.toml -D variant=base -j 12``, 21 minutes;
    ``signoff-14/verdict_14c_base.txt``): SIGNOFF FAIL, 26 passed. DRC
    (main rules), LVS, antenna, routing, IR, power, grid, gatesim and
    equivalence pass with the diodes and the tie cells. What fails is what
    the ECO repairs: setup -0.606 ns at slow on 15 register-port endpoints,
    hold -0.011 ns at fast on one SRAM data input, the clock slew at typ
    on three register-port clock pins (244 ps against 150), the scan
    port skew at slow (1.283 ns against 1.2), the slew and load of the
    scan_out gates; and rebuilt (no views were built) and record (the
    recorded figures are signoff-13a's).

* **14d** (the ECO of ab306c4 on 14c's routed block, then ``make release``'s
  remaining steps in the same build folder; ``make release`` with
  ECO_PARASITICS naming sign-off's extraction of 14c's routed block, which
  the round would otherwise have made again). The files of the checkout
  were given their commit dates first, so that the flow's stages up to the
  routed block, whose inputs had not changed since 1fb8329, were not run
  again; only the GDS merge of the routed block ran again. ab306c4 changes
  two things in the ECO: a round whose third detailed route still has
  markers that the database bears out writes its database and routes it
  again in a session of its own (``flow/eco_reroute.tcl``), and the func
  round's ``repair_design`` runs with test_mode's case analysis lifted, so
  that it sees the slew on test_mode's nets (14b's electrical miss).

  * Func round 1 (21.9 minutes): setup -0.606 ns to +0.109 ns on its own
    figures; ``repair_design`` inserted 86 buffers on 101 nets; 36 gate pins
    at 90% of the antenna limit or more got a diode; 145 cells new, moved
    or resized. Detailed routing was clean at the first attempt, and the
    antenna repair put in 12, 2 and 1 diodes in three passes, after which
    ``check_antennas`` found none.
  * Func round 2 (15.0 minutes), on sign-off's extraction of round 1's
    result (+0.128 ns): 7 buffers, one resize, no near-limit pin, clean at
    the first attempt, one antenna pass (2 diodes).
  * Scan_shift round (22.6 minutes): 10 hold buffers (hold +0.053 ns at
    fast on its own figures). Its detailed route kept two Metal5 markers
    near bank 4's read-word nets (net27727, net27236 and
    g_bank[4].u_bank.read_word[9], at x = 1020 to 1023 um, y = 645 to
    647 um) through three attempts; no shape of their nets lay within 1 um
    of either in the database, so the round went on, as the ECO does for
    such markers. None of 14d's rounds needed the session of its own.
  * ``make signoff``'s first sign-off run stopped at once: the build
    folder's sign-off output held files of 14b's broken run. With that folder
    emptied, ``signoff run signoff/epk.toml -D variant=eco -j 8 --record``
    (18 minutes; ``signoff-14/verdict_14d.txt``): SIGNOFF FAIL, 29 passed,
    failed rebuilt only, since the committed views were signoff-13's. Setup
    +0.130 ns (func, slow), hold +0.052 ns (func and scan_shift, fast);
    electrical, clocks, DRC (0 markers), LVS, antenna, routing and IR pass;
    record N/A (16 figures written to ``runs/signoff.csv``). The views that
    ``make signoff`` had built were then committed (0105a6d).
  * The release bars (``signoff run signoff/epk.toml -D variant=eco --release
    -j 8``, from ``make release``, reading the views as committed in 0105a6d
    and the record as written above; ``signoff-14/verdict_14d_release.txt``):
    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults.
  * The project's own checks: the strict antenna check on the ECO result,
    no marker in the deck's 31 rule categories (23 minutes at 8 threads;
    ``signoff-14/antenna_strict_14d_eco.txt``); scan shift, 8,640 flops on
    8 chains, pass; the four-state check on the RTL and the netlist, pass;
    EM, worst Metal1 at 0.206 of its limit (``signoff-14/em_14d.txt``);
    ``make views-check`` on the committed views, pass; port windows, pass at
    both corners; the clock report, miss at slow
    (``signoff-14/clock_report_slow_14d.txt``, ``clock_report_fast_14d.txt``,
    ``port_windows_*_14d.txt``). EM, views-check and the clock report had
    first failed for the missing sign-off output and were run again after
    the sign-off run above; ``make release`` itself ended with an error for
    that first stop.
  * Clock insertion at slow with sign-off's extraction: clk_core registers
    2.679 to 3.063 ns, SRAM clock pins 2.818 to 3.063 ns (target 2.7),
    clk_div2 2.786 to 3.002 ns and clk_div4 2.874 to 3.124 ns (target 3.0).
    signoff-13a had 2.933, 2.933, 2.937 and 3.011 ns at the top. Every skew
    and the fast corner pass.

* **14e** (``make release JOBS=12`` in a clean clone of 270b814 with an
  empty build folder, 20:29 to 23:39 on the development machine): the same
  layout as 14d. Global routing's scan_shift hold pass caught GRT-0183 and
  routed every net again, as in 14c; the ECO's rounds changed the same cell
  counts as 14d's (145, 8 and 18) and its scan_shift round kept the same two
  markers without shapes. The ECO result's netlist (``6_final.v``) and DEF
  (``6_final.def``) are byte for byte those of 14d. ``make signoff``'s
  sign-off run: SIGNOFF PASS epk, 30 passed, rebuilt passing on the views
  of 0105a6d and record not applicable (the figures it wrote equal the
  committed ``runs/signoff.csv``; ``signoff-14/verdict_14e.txt``). The
  strict antenna check: no marker (22 minutes at 8 threads;
  ``signoff-14/antenna_strict_14e_eco.txt``). Scan shift, the four-state
  check, EM and the views read-back pass; the clock report misses at slow,
  and ``make release`` ends with an error for it. The release bars:
  SIGNOFF PASS epk, 31 passed; not applicable: frozen, levels, faults
  (``signoff-14/verdict_14e_release.txt``).

Not run or not met
------------------

* The ECO's session of its own was run on 14c's kept database as a test (at
  3 threads): its detailed route reached no violation at the first attempt,
  and the round then ended with antenna violations that two repairs left,
  which sign-off's antenna check would fail. No full ECO has used it.
* Clock insertion at slow misses (above; row in signoff/pending), and the
  utilization at the floorplan, 54.2% against 52% (14c).
* signoff-13's layout fails the strict antenna check on four SRAM input
  gates (table above); release 1.0 was not checked with it.
* The strict check reads metal and vias up to TopMetal2 and the kit's
  Ant.a, c, g, h and i rules as the kit's deck does; only the counting of
  diffusion is changed. It does not check the block's ports against the
  chip's wires (doc/integration.rst, Antennas at the pins).
