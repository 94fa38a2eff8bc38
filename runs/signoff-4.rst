signoff-4: make signoff on the ECO result of route-7
====================================================

signoff-4 is ``make signoff VARIANT=eco JOBS=12 HANDOFF=views`` at commit
e9a9f6e on the ECO result of route-7 (eco-5): the views were built from it
(the four sessions side by side, two minutes), the committed LEF and
Liberty refreshed from them, then ``signoff run -D variant=eco -j 12
--record`` and the project's own checks. The build folder had been empty at
route-7's start; the run was resumed by hand twice on the way (route-7's
hold pass after a router stop, and eco-5's scan_shift round alone, see
their records), so it is not one uninterrupted ``make signoff`` from an
empty build folder.

Verdict::

    SIGNOFF FAIL epk (not signed off): 27 passed; failed: slack, clocks; open: electrical;
      not applicable: frozen, levels, faults, record

The failing checks as the tool printed them (the electrical lines cut after
their worst pins)::

    PASS  rebuilt      5 of 5 items passed, 4 s
    OPEN  electrical   9 of 19 items passed, 522 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst g_bank[3].u_bank.u_sram.u_macro/B_REN 1.299 ns
          (at most 0.5952), g_bank[3].u_bank.u_sram.u_macro/B_MEN 1.299 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 8 pins over; worst g_bank[6].u_bank.read_word[5]$_DFF_PN0_/Q
          365.8 fF (at most 300), g_bank[3].u_bank.read_word[3]$_DFF_PN0_/Q 360.7 fF (at most 300)
        fail slew/func/fast_1p32V_m40C: 3 pins over; worst g_bank[3].u_bank.u_sram.u_macro/A_ADDR[1] 0.5725 ns
          (at most 0.38), g_bank[3].u_bank.u_sram.u_macro/B_REN 0.4561 ns (at most 0.38)
    FAIL  slack        41 of 42 items passed, 536 s
        fail setup/func/slow_1p08V_125C: -1.0056 ns (at least 0), u_merge.enable[2]$_DFF_PN0_/Q to
          u_merge.head_word[45]$_DFFE_PN0P_/D; 534 of 16735 endpoints miss, by 181.5 ns in all
    FAIL  clocks       19 of 20 items passed, 1136 s
        fail pending/*: nothing fails under the pending row epk:clocks: remove the row

Clocks. Every clock item passed: the scan_shift round's divider buffer and
its two clock buffers at the register port took the clock pin slew at typ
under 150 ps, and its delay cells at the clk_spi mux's scan input brought
the register port's registers within 1.2 ns of the mean in scan_shift.
The check failed only on its pending row, which is now removed.

Hold passed at every mode and corner, and setup at typ and fast; func setup
at slow failed by 1.006 ns.

Cause of the setup miss. The ECO's func round repaired slew, load and
fanout with repair_design before its setup repair, in a session that had
read sign-off's SPEF. The nets that repair_design made had no parasitics
in that session (the log: ``[WARNING EST-0027] no estimated parasitics.
Using wire load models.``, and the kit defines no wire load), so the
session timed them without wires and read +0.131 ns of setup at the end.
Its fanout buffers were sg13g2_buf_1 cells; routed, they drive up to 125 fF
(fanout42754: 0.635 ns, fanout42753: 0.672 ns, fanout42817: 0.483 ns on
the worst path, from u_merge.enable[2] into the merge's head registers),
and four of them lie on all 20 worst paths of the report. Before the ECO,
route-7 read -0.669 ns on 7 endpoints behind one overloaded gate. The fix
is in the ECO's timing of the nets it makes: estimate their parasitics
from their placement (or their global route) beside sign-off's SPEF for
the rest, and keep the smallest buffers out of its fanout repair.

What was tried after the run, none of it committed to the flow:

* A scratch session on route-7 (three corners, func constraints, sign-off's
  extraction of route-7): ``estimate_parasitics -placement`` first, then
  the SPEF of each corner. Its timing equalled the SPEF's alone (-0.669 ns
  at slow), and after ``repair_design`` (sg13g2_buf_1 set dont_use) it read
  -0.645 ns, where the ECO's round had read -0.040 ns: the session now sees
  the wires of the nets it makes. With ``-cap_margin 30 -slew_margin 30``
  no load over 300 fF was left (8 before, among them the read-word
  registers); bank 3's A_ADDR[1] slew (0.82 ns, limit 0.60) and the scan_out
  gates (which the port buffer step takes) were.
* The same in flow/eco.tcl, run as a func round of its own (``make -f
  flow/Makefile eco ECO_VARIANT=ecotest ECO_MINUTES=20``, on route-7): the
  round stopped at its repair with ``[ERROR EST-0104] inconsistent
  parasitics state``, both with the placement estimate before the SPEF and
  with ``global_route -start_incremental`` and a global-route estimate
  before it. The round's incremental global route and the estimate do not
  go together as written; that is the next thing to solve, and the ECO and
  sign-off then take about two hours.

Electrical. The func round's repair_design found 12 slew, 39 fanout and 11
capacitance violations and repaired them. Sign-off holds the design to the
Liberty's and the SDC's limits, the same that the repair uses; what is left
(300 fF on the read-word register outputs of banks 3 and 6, and the SRAM's
input slew limits on bank 3's B_REN, B_MEN and A_ADDR[1]) lies on nets that
the repair judged by its own wire estimates, below the routed wires, or
made itself and timed without any wire; B_REN and B_MEN were not over their
limit before the ECO.

Figures that the run wrote to ``runs/signoff.csv`` (``--record``; the
record check then compares nothing in the same run)::

    figures: bench_hits_per_kcycle=997 bench_token_bits_x100=1550 bench_fifo_peak=6 synth_cells=98495
      die_area_um2=5.1118e+06 core_area_um2=5.0165e+06 cell_area_um2=1.1585e+06 wire_length_um=4.5592e+06
      power_mw=69.827 period_ns=8.51 setup_slack_ns=-1.0056 hold_slack_ns=0.052521 timed_endpoints=41579
      exceptions=10 excepted_endpoints=2476 max_delays_ns=8.51

Everything else passed: rebuilt (the committed LEF and Liberty equal the
views built from this layout), DRC (main rules), LVS, routing, antennas,
the grid, IR drop, power, equivalence, the gate-level bench, crossings,
coverage, mutants, exceptions and the SDC checks.

The project's own checks, as ``make signoff`` ran them after the command:

=====================  ==============================================================
check                  result
=====================  ==============================================================
scan shift             PASS: every chain of the routed netlist traced and shifted
four-state check       PASS on the RTL and on the routed netlist
clock report           FAIL at slow (6 figures), PASS at fast; see below
EM                     PASS
views read-back        PASS at both corners and modes, within 3.4 ps (views-3)
=====================  ==============================================================

Clock report (``runs/signoff-4/clock_report.txt``), slow: clk_core registers
2.651 to 3.276 ns, skew 0.624 ns; clk_div2 2.939 to 3.188, clk_div4 3.030
to 3.241; between domains 0.537 and 0.590 ns; the divider flops' clock at
0.759 ns. Against route-7 before the ECO the divided clocks arrive about
0.15 ns later: the ECO's divider clock buffer was sized in a session that
timed its new net without a wire (the same cause as the setup miss), and
read 4 ps of change where the routed layout has about 150.

Port windows (``runs/signoff-4/port_windows.txt``, ``scripts/port_windows``
with the views' extraction of this layout) pass at both corners.
