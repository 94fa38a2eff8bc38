signoff-5: make signoff on eco-6
================================

signoff-5 is ``make signoff VARIANT=eco JOBS=12 HANDOFF=views`` on the ECO
result of route-7 (eco-6). make started at commit e2b62fb; commit 132a3d1,
which adds only the eco-6 record, was made while the views were built, so
the command read 132a3d1's tree. The views were built from eco-6's layout
(the four sessions side by side), the committed Liberty refreshed from
them (the LEF came out unchanged), then ``signoff run -D variant=eco -j 12
--record`` and the project's own checks ran.

The layout is route-7 (the committed flow from an empty build folder at 12
threads, resumed by hand once after a router stop in a hold pass, see
route-7) and the ECO of commit 7c1c322 on it. The ECO's input stamp was
written again by the Makefile's command after a second ECO run was stopped
in its func round (see eco-6), so this is not one uninterrupted ``make
signoff`` from an empty build folder.

Verdict::

    SIGNOFF PASS epk: 30 passed; not applicable: frozen, levels, faults, record

The three checks that had failed or stayed open in signoff-4, as the tool
printed them::

    PASS  electrical   19 of 19 items passed, 357 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        42 of 42 items passed, 380 s
    PASS  clocks       19 of 19 items passed, 896 s

and the figures that the run wrote to ``runs/signoff.csv`` (``--record``;
the record check then compares nothing in the same run)::

    epk,setup_slack_ns,0.185121
    epk,hold_slack_ns,0.057624
    epk,power_mw,69.825
    epk,cell_area_um2,1.16007e+06
    epk,wire_length_um,4.55547e+06

=============================  ==============================  ==============================
item (sign-off)                signoff-4 (eco-5)               signoff-5 (eco-6)
=============================  ==============================  ==============================
func setup, slow               -1.006 ns, 534 endpoints        +0.185 ns, u_merge
                                                               head_word[389] to
                                                               prefetch[1149]
func setup, typ / fast         passed                          +2.586 / +3.109 ns
func hold, slow / typ / fast   +0.132 / +0.087 / +0.053 ns     +0.137 / +0.090 / +0.058 ns
                                                               (bank capture words into
                                                               SRAM A_DIN)
scan_shift hold, fast          +0.053 ns                       +0.058 ns; output hold
                                                               +0.064 ns (out_data[29])
slew                           4 SRAM pins over at slow        none over; worst bank 5
                               (1.299 ns, limit 0.595)         A_ADDR[4] 0.503 ns (0.595)
load                           8 pins over (366 fF, 300)       none over; worst 258.8 fF
fanout                         passed                          pass (8 of 8)
clock pin slew, typ            passed                          143.3 ps (150), spi_addr[1]
port skew, func slow           passed                          clk_core 0.261 (0.5),
                                                               clk_div2 0.125 (0.511),
                                                               clk_div4 0.109 (1.021) ns
=============================  ==============================  ==============================

Every other check passed as in signoff-4: rebuilt (the committed LEF and
Liberty equal the views built from this layout), DRC (main rules, 590
rules, 0 markers), LVS (498,523 instances, 69,750 nets, 679 ports),
routing (0 opens, shorts or rule violations), antennas, the grid, IR drop
(0.093% VDD, 0.221% VSS), power (69.83 mW on the workload at typ),
equivalence, the gate-level bench (24 items), crossings, coverage (100%
lines and branches), mutants (29 of 30, 19 of 20 control), exceptions,
the SDC checks and the goals (997 hits per 1000 cycles, 1550 token bits
x100, die area 5,111,818 um2).

The project's own checks, as ``make signoff`` ran them after the command:

=====================  ==============================================================
check                  result
=====================  ==============================================================
scan shift             PASS: 8,107 scan flops on 8 chains, every chain shifted
four-state check       PASS on the RTL and on the routed netlist (eco-6)
clock report           FAIL at slow (6 figures), PASS at fast; see below
EM                     PASS (worst Metal1 0.29 of its limit, VSS)
views read-back        PASS at both corners and modes, within 3.4 ps at slow and
                       2.9 ps at fast (out_data), tolerance 5 ps
=====================  ==============================================================

Clock report (``runs/signoff-5/clock_report.txt``), slow: clk_core
registers 2.639 to 3.270 ns (target 2.7), skew 0.630 ns (target 0.6);
clk_div2 2.928 to 3.177 and clk_div4 3.028 to 3.239 ns (target 3.0);
between domains clk_core/clk_div2 0.538 and clk_core/clk_div4 0.600 ns
(target 0.6, met at the bar); the divider flops' clock at 0.760 ns. Fast:
every figure passes (insertion 1.158 to 1.448 ns, skew within 0.291 ns,
between 0.285 ns). The tree is route-7's; the ECO moved it by a few
picoseconds (signoff-4: clk_core 2.651 to 3.276 ns, skew 0.624 ns).
signoff/pending keeps the clock report's row with these figures: the
requirements' insertion targets and clk_core's skew at slow are missed
after three attempts (see the README).

The read-back tables of func at both corners are in
``runs/signoff-5/read_views_func_slow.txt`` and ``read_views_func_fast.txt``.

Release bars on the same build folder (``signoff run signoff/epk.toml -D
variant=eco --release -j 8``, after signoff-5, at commit b8705c6; a trial,
not the release run, which starts from a clean clone)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

The record check compared the run's figures with those that signoff-5
wrote to ``runs/signoff.csv``; every other check gave what signoff-5 gave.
