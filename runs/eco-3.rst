eco-3: the timing ECO on the routed database
============================================

eco-1 and eco-2 ran the ECO on a DEF of the routed block, which lost the
global routing guides and needed them written out and read back, and whose
rounds each loaded one corner with a derate standing in for the other. The
ECO now reads route-5's 6_final.odb itself (read_db keeps every net's
guides, so flow/eco_def.tcl is gone) and runs two rounds, func and then
scan_shift, each in one session with sign-off's three corners (slow, typ,
fast), sign-off's extraction of its input read by ``read_spef -corner``, and
the mode's own SDC. A round repairs, legalizes with the unchanged cells
locked, unroutes what changed and routes incrementally (global_route
``-start_incremental`` and ``-end_incremental``, detailed_route), then
repairs and checks antennas, fills and reconnects the supplies. It stops with
a plain message when a step would run past ECO_MINUTES, and when routing
still fails after three attempts.

These runs used ``make -f flow/Makefile eco FLOW_VARIANT=base
ECO_VARIANT=ecodev ECO_THREADS=4 ECO_PARASITICS=build/signoff/epk/parasitics``
(signoff-3's extraction of route-5), on 4 threads of a shared machine.

Timing in one session
---------------------

Sign-off times one corner to a session. With sign-off's SPEF, the ECO's
three-corner session gave these worst slacks before any repair (ns):

==============================  ==========  ==========
figure                          session     signoff-3
==============================  ==========  ==========
func setup, slow                -0.706      -0.706
func hold, slow                 -0.169      -0.169
func hold, typ                  -0.477      -0.080
func hold, fast                 -0.812      -0.049
scan_shift hold, slow           -0.179      -0.185
scan_shift hold, typ            -0.160      -0.159
scan_shift hold, fast           -0.144      -0.134
spi_req synchronizer, fast      -0.09       -0.092
==============================  ==========  ==========

func at slow and scan_shift at every corner agree within 10 ps. The func
typ and fast figures are the known mixing of corners on the divided clocks:
their latency up to the divider is the slow corner's, so clk_div2, clk_div4
and seg_clk paths show hold misses (fast TNS -65 ns) that sign-off does not
see. The func round repairs those too. That costs delay cells, not slack,
because setup is checked at the slow corner in the same session.

func round
----------

The repair, by the session's own timing (sign-off's parasitics on old nets,
none on new ones):

======================  =====================  =====================  =====================
step                    slow setup / hold ns   typ setup / hold ns    fast setup / hold ns
======================  =====================  =====================  =====================
before                  -0.706 / -0.169        +2.072 / -0.477        +3.015 / -0.812
repair_design           -0.706 / -0.169        +2.072 / -0.477        +3.015 / -0.812
repair_timing -setup    +0.053 / -0.169        +2.072 / -0.477        +3.015 / -0.812
hold repair             +0.008 / +0.089        +2.072 / +0.081        +3.015 / -0.362
======================  =====================  =====================  =====================

``repair_design`` inserted 53 buffers for 22 slew, 20 fanout and 13
capacitance violations (the SRAM A_DIN and B_DOUT nets among them). Setup
repair resized 57 cells and swapped pins on 11, and ended at +0.053 ns.
Hold repair added about 370 buffers, most of them for the false
divided-clock misses at typ and fast, and stopped with RSZ-0064 on
g_frontend[14].u_frontend.skid_word[34]/SCD at fast, which is one of those;
the leftover pass gave it two delay cells. In all 481 cells were new or
resized, and legalization moved those alone. Loading, repair and
legalization took 7 to 10 minutes.

Routing. The first version unrouted, as eco-2 did, every net with a wire
over any cell on an unrouted net: 8,497 nets over 2,307 cells. Pin access
took 14 min 52 s on 4 threads, and the first routing iteration 13 minutes,
with 9,679 violations; the second took about ten minutes more, and the run
was stopped there. Only cells that the ECO moves or resizes get a new
access via, and only Metal1 and Metal2 wires cross it, so the rule now
takes those alone: 619 nets. With it:

::

  ECO: 481 cells new, moved or resized; 579 nets unrouted
  ECO: 619 nets cross the changed cells on Metal1 or Metal2, and route again
  ECO: 4 unrouted nets route with the default rule
  [INFO DRT-0267] cpu time = 01:00:25, elapsed time = 00:15:45, memory = 3000.72 (MB), peak = 3024.67 (MB)

Pin access took 15 min 45 s and the iterations 9.0, 7.0, 1.7 and 1.5
minutes, with 3,316, 431, 330 and 4 violations; the last four stayed through
iteration 20 (3 minutes more). They were Metal5
shorts between one new repair_design net (net43842, near SRAM bank 5) and
four old nets:

::

  violation type: Short
	srcs: net:_014655_ net:net43842
	bbox = (1734.1600, 675.2600) - (1734.3600, 675.4600) on Layer Metal5
  Error: eco.tcl, 303 ECO: detailed routing left 4 violations (see .../6_0_eco_func_drc.rpt);
    the round stops without a result

The router now gets up to three attempts. After an attempt that leaves
violations, the nets that they name lose their wires. After a DRT-1231 stop,
the nets on the named pins and the nets over their cells lose theirs. A round
that still fails writes its database beside the result, as
``*_unfinished.odb``, so that it can be looked at.

With that change (and ECO_MINUTES=80) the round ran again. The first attempt
ended on the same four shorts, the five nets were unrouted, and the second
attempt (pin access 12 min 34 s) went 42, 24, 8 and then 4 violations, the
same four, through iteration 20. The time check then stopped the round at
69 minutes, before a third attempt:

::

  ECO: detailed route attempt 1 left 4 violations; 5 nets on them route again
  ECO: detailed route attempt 2 at 41.8 minutes
  ECO: detailed route attempt 2 left 4 violations; 5 nets on them route again
  Error: eco.tcl, 320 ECO: detailed route attempt 3 needs about 25 minutes, and 69 of the round's 80 are gone;
    the round stops without a result

So the shorts do not come from old wires: net43842 routed afresh still
crosses the same four nets' Metal5 shapes, which points at its new guide.
The next step is to give such a net new guides (or move its buffer) before
the retry, and to check that first on net43842 alone. A stop by the time
check writes no database, so this one can't be looked at.

Time limit. With ECO_MINUTES=5 the round stopped before its repair:

::

  ECO: repair at 2.3 minutes
  Error: eco.tcl, 63 ECO: repair needs about 10 minutes, and 2 of the round's 5 are gone;
    the round stops without a result

Not checked
-----------

- The scan_shift round, the antenna repair after routing, fill,
  ``make do-6_report do-gds`` on the ECO variant and a sign-off run on an ECO
  result: no round has written its database yet. The scan_shift repair
  itself is the same ``repair_timing -hold`` and delay-cell pass as in func,
  on a session that matched sign-off within 10 ps.
- The DRT-1231 retry: no attempt stopped on a pin without an access point.
- The guide check before detailed routing: it never found a net to route
  without guides, and it was not run on a bad input.
- Slew, capacitance and fanout after the repair: the session prints them
  only at the end of a round.
- The time budget: at 4 threads on a shared machine a func round with one
  routing retry needs about 80 minutes (pin access alone takes 13 to 16
  minutes an attempt). ECO_MINUTES is 60 by default, for the 8 threads of
  ``make eco``, and these runs set 80. Whether 8 threads bring a round under
  an hour was not measured.
