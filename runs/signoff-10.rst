signoff-10: main's layout from an empty build folder, with the committed views
==============================================================================

signoff-9d had rebuilt the layout of signoff-9c from an empty build folder,
but its views check failed, since the views committed at the time were the
previous layout's. Those views were committed at 70779e3. signoff-10 asks
whether ``make release`` from an empty build folder now passes as it
stands, and whether the ECO fix of 3aee8bb (correlation-2) changes the
layout.

Runs
----

* **10a**: ``make release JOBS=12`` in a clean clone of commit 98d62d0 with
  an empty build folder (15:26 to 17:23 on the 15-core development
  machine, 1 hour 57 minutes; an analysis session of 2 to 4 threads ran
  beside it). The ECO's func round took 14.3 minutes and its scan_shift
  round 5.2.
* **10b**: ``make signoff JOBS=12`` at commit 3aee8bb on signoff-9d's build
  (the base layout of 95e4d15, which is also 10a's): the ECO again with
  the nets that its hand steps make estimated, then views and sign-off.
  Its func round reported "15 changed nets and 15 new nets are timed by
  their placement", and took 16.6 minutes (beside 10a's sign-off).

* **10c**: ``make release JOBS=12`` in a clean clone of commit c15a93f
  (which holds the ECO fix) with an empty build folder (17:30 to 19:43, 2
  hours 12 minutes; the ECO's func round took 19.7 minutes and its
  scan_shift round 6.3, with 10b's sign-off and a port window run beside
  them at first).

The verdicts of 10a, as printed (``signoff-10/verdict_10a.txt``)::

    SIGNOFF PASS epk: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

10b printed the first line too, and 10c both lines
(``signoff-10/verdict_10c.txt``). All three give signoff-9d's figures, each
equal: setup +0.033844 ns, hold +0.052465 ns, cell area 1,179,384 um2,
wire 4,563,860 um, 71.294 mW, 41,658 timed endpoints; ``runs/signoff.csv``
came out unchanged in each, and the rebuilt check found the views equal to
those committed at 70779e3. On this layout the ECO fix changed nothing:
the same 187 cells new, moved or resized, and the same figures. The
layout, the views and the records committed are therefore those of
signoff-9c, 9d, 10a, 10b and 10c alike.

The project's own checks in 10a, 10b and 10c: scan shift through all 8 chains
(8,123 flops), the four-state check on the RTL and the routed netlist, EM
(worst Metal1 at 0.224 of its limit on VDD, ``signoff-10/em_check.txt``) and
the views read-back at both modes and corners pass. The clock report
passes at fast and misses at slow only the five insertion figures of
signoff-9d, equal line for line (``signoff-9/clock_report_slow.txt``);
``make`` therefore ends with status 2. ``make port-windows`` on 10a's
build passes at both corners (``signoff-10/port_windows_slow.txt`` and
``port_windows_fast.txt``): seg_credit, out_data and out_valid change 0.19
to 1.58 ns after their clock's edge at the pin, and the inputs need
2.082 ns of setup and -1.465 ns of hold at seg_clk at slow.

=========================  ==========  ===========  ===========
figure                     signoff-9d  signoff-10a  signoff-10c
=========================  ==========  ===========  ===========
setup, func, slow (ns)     +0.033844   +0.033844    +0.033844
hold, worst (ns)           +0.052465   +0.052465    +0.052465
rebuilt                    fail        pass         pass
release bars               fail        pass         pass
clock report, slow         5 misses    5 misses     5 misses
=========================  ==========  ===========  ===========
