# epk: frame-aligned event packer

The event packer is the event path of a counting cryo-EM camera's readout ASIC.
Four such ASICs read a 4k x 4k sensor, one quadrant each. In each one, sixteen
segment receivers deliver centroid hits and frame markers, and this block
extends their frame tags, queues them in eight two-port SRAMs, merges them in
frame, row and segment order at one hit per clk_core cycle, delta-codes them
into 8-, 16- and 32-bit tokens and packs those into 32-bit words for the
chip's output link through a ninth SRAM. Registers sit behind a four-phase
request/acknowledge port from the chip's SPI slave.

It is one flat hard block on IHP SG13G2 at 117.5 MHz (clk_core), with clk_div2
and clk_div4 divided on the block, clk_spi asynchronous, an L-shaped outline
and full scan. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review of the plan
is in [doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the chip owner's notes in
[doc/integration.rst](doc/integration.rst).

![placed cells by unit](runs/epk_placed.png)

*Placed cells of signoff-14d's layout (the ECO's result, runs/signoff-14.rst),
with the wiring hidden, coloured by
unit: front ends green, queue banks yellow, merge cyan, coder and packer
magenta, output FIFO red, clock generation dark green, registers and register
port blue. Clock tree and repair buffers are grey. Logic whose name carries
no unit is shown in the unit of the named flops it connects to. The boxes are
the nine SRAMs (banks 0 to 7 and the output FIFO); the notch in the
north-east corner is empty.*

## Targets and results

Figures are of signoff-14d's layout (runs/signoff-14.rst), with the RTL of
24b7197: 14c is `make release JOBS=12` from an empty build folder at 1fb8329
up to the routed block (its ECO stopped), and 14d is the ECO of ab306c4 on
that routed block, followed by the views, `signoff run --record`, the
project's own checks and the release bars, in the same build folder. Rows
that name another run say so; signoff-13a (runs/signoff-13.rst) is the
layout before the antenna diodes at the SRAMs.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS +0.130 ns (sign-off, func, slow) | signoff-14d |
| hold, func and scan_shift | 0.05 ns uncertainty | worst +0.052 ns over every mode and corner | signoff-14d |
| hold, per mode and corner | 0.05 ns uncertainty | func +0.140 slow, +0.092 typ, +0.052 fast; scan_shift +0.132 slow, +0.092 typ, +0.052 fast | signoff-14d |
| slew, load, fanout | Liberty and SRAM pin limits | all pass; worst SRAM input slew 0.416 ns (0.595) at slow, load 254.4 fF (300), fanout 8 (8) | signoff-14d |
| clock slew, typ | 150 ps | 116.1 ps | signoff-14d |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | signoff-14d |
| token bits x100 (workload) | 1500 to 1600 | 1550 | signoff-14d |
| uncontended latency | at most 32 clk_core cycles | 15.9 to 16.0 cycles, a lone hit from its capture edge to out_data (bench test latency), and 16.0 while another segment joins (test join_latency) | signoff-14d (bench 16 of 16) |
| divided clocks leave reset in phase with clk_core | in phase | checked in every bench run on every clk_core edge after release, and at every clk_div4 phase by test resets: pass | signoff-14d |
| size | about 31,000 cells | 55,293 logic cells, buffers and ties aside (111,722 in synthesis with its buffers) | signoff-14d |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | signoff-14d |
| die area | at most 5,112,000 um2 (bounding box) | 5,111,818 um2, goal passes | signoff-14d |
| L core area | from the floorplan | 4,302,109 um2 | signoff-13a |
| utilization at floorplan | 52% | **54.2%, miss** (row in signoff/pending) | signoff-14c |
| global route overflow | none | 0 | signoff-14c |
| DRC, LVS, antennas (sign-off's checks) | clean | 0 (main rules), clean, 0; the extra rules not run on this layout (0 on signoff-13a's, drc-1) | signoff-14d |
| antennas counted as the layers are built, whole GDS with the SRAMs (`make antenna-strict`) | kit's limits (200 metal, 20 vias) | 0 markers in the deck's 31 rule categories, pass (signoff-13a's layout, rebuilt at 13f435a: 40 markers on four SRAM input gates, 216.1 to 258.4 against 200) | signoff-14d |
| coverage | 90% lines and branches | 100% lines (771 of 771), 100% branches (293 of 293) | signoff-14d |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | signoff-14d |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | **miss**: clk_core 2.679 to 3.063 (SRAM pins 2.818 to 3.063), clk_div2 2.786 to 3.002, clk_div4 2.874 to 3.124 ns (row in signoff/pending) | signoff-14d (clock report) |
| skew within a domain, slow | 0.6 ns | clk_core 0.383, clk_div2 0.215, clk_div4 0.251 ns | signoff-14d (clock report) |
| skew between domains, slow | 0.6 ns | clk_core/clk_div2 0.322, clk_core/clk_div4 0.445 ns | signoff-14d (clock report) |
| insertion and skew, fast | as at slow | all pass: insertion 1.165 to 1.383 ns, skew within 0.192 ns, between 0.218 ns | signoff-14d (clock report) |
| seg_clk latency from clk_core | for the chip owner | 2.819 to 3.117 ns slow, 1.235 to 1.366 ns fast (out_clk 2.643 to 2.924 and 1.164 to 1.287 ns) | signoff-14d (clock report) |
| data windows at the forwarded clocks | usable by the chip | seg_credit, out_data, out_valid change 0.38 to 1.63 ns after their clock's edge at the pin; inputs need 1.444 ns setup, -0.896 ns hold at seg_clk (slow); pass at both corners | signoff-14d (port windows) |
| scan shift through every chain | 8 chains | 8,640 scan flops on 8 chains of 1,080, all pass | signoff-14d |
| four-state reset check | no unknown control output | pass on the RTL and on the routed netlist | signoff-14d |
| power, workload | for the chip owner | 71.2 mW | signoff-14d |
| static IR drop | 3% per rail | 0.209% VDD, 0.137% VSS worst | signoff-14d |
| DC electromigration | LEF limits | pass, worst Metal1 at 0.206 of its limit | signoff-14d |

## Status

**Main** (this branch) is signed off on the layout of signoff-14d: the ECO
of ab306c4 on signoff-14c's routed block (14c: `make release JOBS=12` from
an empty build folder at 1fb8329), then the views, sign-off and the release
bars in the same build folder. The release bars' run of the sign-off command
(`signoff run signoff/epk.toml -D variant=eco --release`), with this
layout's views and record as committed in 0105a6d:

    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

Its first sign-off run (`--record`) passed every check but rebuilt, which
held the views committed before to the rebuild; those were then replaced by
this layout's, with the figures that run recorded in runs/signoff.csv. The
layout passes the kit's antenna rule counted as the layers are built on the
whole GDS, SRAMs included (`make antenna-strict`: no marker, 23 minutes at 8
threads). The project's own checks on it: scan shift, the four-state check,
EM, the views read-back and the port windows pass; the clock report misses
on the insertion at slow, now on clk_div2 too (Open). The utilization at the floorplan misses
too (Open). Figures and records: runs/signoff-14.rst.

The flow puts an antenna diode beside every SRAM input pin and every input
that an SRAM output drives, holds each SRAM tie cell's pins to half the
antenna limit of macro wire, and has the ECO put a diode at every gate pin
at 90% of the limit or more. signoff-13's layout, the one before these,
breaks the strict antenna rule on four SRAM input gates that neither
sign-off's antenna check nor OpenROAD's sees (runs/signoff-14.rst).

`make release JOBS=12` of 270b814 in a clean clone with an empty build
folder (signoff-14e, 3 h 10 min) rebuilt the same layout: the ECO result's
netlist and DEF are byte for byte 14d's. Its sign-off run and its release
bars passed (SIGNOFF PASS, 31 passed with the release bars), and so did its
strict antenna check; `make release` itself ends with an error, for the
clock report's miss.

The RTL of this layout is 24b7197. Since RTL freeze (a2e5416) it changed
for four defects that bench tests at the ports found against the
specification, each with a test that failed before the mend and passes
after it (doc/design_review.rst, P1 to P4), and the merge lost two parts
that the function does not need (runs/signoff-13.rst). A segment
enabled in a running merge now joins whatever the phase of its receiver,
joins, restarts and the window judge full frame numbers, no register read is
acknowledged across rst_n, and a joining segment holds the close of the
frame but no longer the grant of the joined segments' hits.

**Release 1.0** (tag v1.0) is release-1's layout, an older one (records in
runs/release-1.rst), which passed the release bars. It was not checked with
the strict antenna check.

Closed on main: the specification and interface with the mended rules, the
protocol models (doc/models.rst), the testbench with its tests, coverage and
mutants, every bench run at SKID_DEPTH 3, 4 and 8 (`make bench-depths`, 36
of 36 since 4756c41), lint of rtl/ with Verilator -Wall (`make lint`, one
waiver with its reason in tests/cases/lint_waivers.vlt), the proofs that the
two surviving mutants are equal at the front end's ports (`make
mutant-proofs`), the strict antenna check with its self-test (`make
antenna-strict`, `make antenna-strict-selftest`, in CI), CI (`.ci/run`;
this landing's run is made by the landing itself), and on signoff-14d's
layout: a GDS with a clean DRC and LVS, the timing ECO, every check of the
sign-off command and the release bars, the strict antenna check, scan, the
four-state check, EM, the forwarded-clock windows and the hand-off views.

Open (signoff/pending has a row for the first two; the others are
the project's own):

* Utilization at the floorplan is 54.2% against 52% (signoff-14c, as 13a). The RTL
  mend after RTL freeze added about 100,000 um2 of cells inside an outline
  that the specification's die-area limit holds. Three attempts have missed
  it: the start's search as a serial scan (55.0% to 54.7%), the merge
  without its offset keys and prefetch shift (54.7% to 54.2%), and the other
  synthesis script, which gave 54.5% and slower logic (runs/area-1.rst). The
  8,640 scan flops are 56% of the cell area, and another 95,000 um2 of cells
  would have to go for 52%.
* Clock insertion at slow (signoff-14d's clock report, sign-off's
  extraction): clk_core registers 2.679 to 3.063 ns and SRAM clock pins up
  to 3.063 ns against 2.7, clk_div2 up to 3.002 ns and clk_div4 up to 3.124
  ns against 3.0. signoff-13a, before the SRAM diodes and the extra tie
  cells, had 2.933, 2.933, 2.937 (clk_div2, then a pass) and 3.011 ns; the
  cause of the 0.06 to 0.11 ns rise was not analysed. This is below the
  figures before the RTL mend (signoff-9d: 3.012, 3.084 and
  3.095 ns) and signoff-12a's (3.601, 3.561, 3.396 ns). Four trees have
  missed the target: route-5's, route-6's, tree-3 and signoff-13's, whose
  code signoff-14 keeps. What limits it is the divided clocks' own cells (divider,
  mux and clock gate, about 1 ns at slow) on top of about 3 mm from the
  west-edge clk_core port to the far front ends, while the 0.6 ns limit
  between domains ties clk_core to them.
* The hand-off models carry no OCV and one (late) clock-to-output figure
  per output (views-2 lists the margins), and the LEF abstract carries no
  antenna figures (`make pin-antenna` lists them; doc/integration.rst says
  what the chip must do).

Weaknesses found and not settled:

* Sign-off's antenna check and OpenROAD's `check_antennas` do not see the
  SRAMs' own wires and gates, nor count a diode only from the metal that
  joins it; `make antenna-strict` is the project's own check for that and
  reads the GDS. It takes 23 to 30 minutes. The ECO's diodes near the limit
  take 90% of it as the threshold, from one net that `check_antennas` read at
  199.71 and the GDS at 200.2; a net whose two figures differ by more would
  be found only by the strict check.
* The ECO's second routing session (flow/eco_reroute.tcl), for markers
  that the database bears out after three attempts, ran on signoff-14c's
  kept database as a test (no violation after its first attempt; the round
  then ended with antenna violations left after two repairs, which would
  fail sign-off's antenna check), not inside a full ECO: none of 14d's
  rounds needed it. 14d's scan_shift round ended with two Metal5 markers
  that no shape in the database bears out, near bank 4's read-word nets;
  sign-off's DRC and routing checks found no violation in the layout.

* The merge of 6045324 (offset keys and prefetch shift removed) was checked
  by the bench, coverage, mutants and sign-off's checks, not by a formal
  equivalence against the earlier merge. One case differs: a fill into four
  held prefetch entries would overwrite the oldest where the earlier merge
  dropped the word. The bank's credits rule it out (refill model), and
  `prefetch_overflow` asserts it in every simulation.
* The register port's mend leaves a timing-level race: if rst_n falls
  within a few ns of the clk_spi edge at which the port takes the
  acknowledge, that edge's flops can see the clears of the core reset arrive
  unevenly. Sign-off does not judge reset-domain crossings, and the bench
  does not reach it. The integration notes ask the chip to discard a read
  acknowledged around a core reset.
* The link model (228 s on 4 threads, limit 1,200 s, doc/models.rst) does
  not reach the far cases (32 or more frames apart) of the mended rules. Only
  the bench's starts and restarts tests exercise them.
* `make lint` sees the kit cells and the SRAM only as port-only stand-ins
  (tests/cases/lint_cells.v), which check port names, directions and widths,
  and lints rtl/ at the block's SKID_DEPTH alone. The kit's own models are
  not linted.
* The ECO repairs setup without buffer moves, because with the unbuffer
  move the router stopped with GRT-0703 after a buffer removal (signoff-6a,
  7d), and the rebuffer move strung chains of 10 to 40 buffers that sign-off
  timed far worse than the ECO (signoff-9a, 11a). Why the repair builds such
  chains was not found; the ECO reports any it finds (none in signoff-13 or 14d).
* The ECO's figure and sign-off's differ (correlation-2): placement
  estimates of the nets that the ECO makes or changes scatter from 0.74 to
  1.22 times the routed wire. A second func round therefore repairs on
  sign-off's extraction of the first round's result.
* Some paths detour across the SRAM row (runs/signoff-8.rst). Placement
  keeps the merge's logic apart from the banks' only by their connections.

Sign-off's DRC runs the kit's main rules, as at a release: over 5 mm2, the
extra rules had not finished after 90 minutes in signoff-1 (`[decks]
extra_rules = false` in signoff/epk.toml). `make drc-extra` runs the extra
rules too, and passed on signoff-13a's layout in 59 minutes with 862 rules
and no marker (runs/drc-1.rst). Density was not checked: the block carries
no metal fill, which the integration notes leave to the chip.

The size is 1.8 times the requirements' estimate of 31,000 cells: sign-off's
size check counts 55,293 logic cells (signoff-14d). SKID_DEPTH is 2, the
smallest accepted depth. The 24-bit frame numbers of the mended RTL, the
joins' judgement on them and the start search, and the register file's 35
counters (about 7,600 cells) make most of the difference. The merge's units
synthesis is 24,885 cells (24b7197).

Two mutants survive the mutant run: front end 14's clock gate with its test
enable inverted, and front end 0's gate enable with the stop flag stuck at 1
in its term. Neither can be seen at the ports in any mode. A front end's gate
is closed only in cycles in which none of its registers would change except
fe_word, which would then load an idle input word, and the queue bank reads
that word only while fe_valid or fe_ahead is high. In functional mode both
mutants open the gate in such cycles. In scan shift the inverted test enable
leaves the gate to its functional enable, which would stop shifting through
the front end on the netlist, but the RTL that the mutant run simulates has no
chains and ties scan_out low. Only a receiver that sends more words than it
has credits for, which the interface forbids, would make the mutants change
fe_ahead. The bench may not reference the design's hierarchy, so a check on
the gated clock itself is not possible there.

`make mutant-proofs` (0dded77, part of CI, 12 s) proves with SymbiYosys, by
k-induction over 16 clk_div4 cycles, that one front end and a copy of it with
either mutant give the same outputs in every cycle, fe_word being compared
while fe_valid or fe_ahead is high. The inputs are free but for two
assumptions: rst_n is low at the start and resets the receiver with the block
(Event packer specification, Clocks and resets), and the receiver sends a
word only against a credit that it has counted at an earlier rising edge
(Interface, Segment port). scan_en is free too, so both modes and the
switches between them are covered. The kit's clock gate enters as its
function, a latch that is open while clk_div4 is low. A cover run of the same
miter reaches cycles in which the two gates and the two fe_word registers
differ, so the mutants are exercised. The proof covers the RTL of one front end.
That the rest of the block reads fe_word only in those cycles rests on the
queue bank's code, and the netlist's scan chains are outside it.

flow/tie_net_names.tcl is kept outside the build and CI: it renames the tie
nets of a database built before 603cf8a, which named them apart from their
cells, and runs at that commit.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts with the IHP SG13G2 platform and PDK, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout (with the kit's
antenna deck) for `make antenna-strict`, SymbiYosys with Yices for
`make mutant-proofs`, and rumur for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | lint, bench, coverage and mutants, the bench at SKID_DEPTH 3, 4 and 8, the mutant proofs, the strict antenna check's self-test, the flow through placement, early sign-off, floorplan check |
| `make lint` | Verilator -Wall on rtl/ against port-only kit cells, with the waivers of tests/cases/lint_waivers.vlt |
| `make function` | bench, coverage and mutants in one sign-off run |
| `make bench-depths` | every run of the bench at SKID_DEPTH 3, 4 and 8, on a copy of the testbench built with Verilator (about 100 s at 4 threads); all 36 pass since 4756c41 |
| `make mutant-proofs` | k-induction proofs that the front end's two surviving mutants are equal to it at its ports |
| `make drc-extra` | sign-off's drc check with the kit's extra rules on the built layout (about an hour, outside CI and the release) |
| `make model` | the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | the flow through clock tree, routing and GDS |
| `make eco` | the timing ECO on the routed database (func, then scan_shift, on sign-off's extraction), again only when its inputs' content changed |
| `make eco-scan-shift` | the ECO's scan_shift round alone on its func round's result, for a change that only that round reads |
| `make area-breakdown` | cell area by kind at each stage, and the delay cells by the clocks they serve |
| `make signoff` | every result from a clean checkout to the GDS of the layout that VARIANT names (`eco`, the default, for the ECO's result, or `base` for the routed block before it), then the views, `signoff run --record` and the project's own checks (scan shift, four-state reset, clock report, EM, views read-back, strict antenna check) |
| `make release` | in a clean clone: `make signoff` without refreshing the committed views, then `signoff run --release` (the release bars); both verdicts printed as they come |
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC of the layout that VARIANT names (`HANDOFF=views` also refreshes the committed LEF and Liberty) |
| `make port-windows` | the data windows of seg_* and out_* at the pins against seg_clk and out_clk, per corner, on the routed block with sign-off's extraction |
| `make pin-antenna` | gate and diffusion area on each port's net inside the routed block, for the chip's antenna check (a report; the LEF carries none) |
| `make antenna-strict` | the kit's antenna rule counted as the layers are built, on the whole GDS of the layout that VARIANT names, SRAM macros included, each flagged gate named by its instance (about 30 minutes; part of `make signoff`) |
| `make antenna-strict-selftest` | the strict antenna check on three small layouts of tests/cases/antenna_cases.py: it must flag two and pass one (part of `make ci`) |
| `make views-check` | reads the committed LEF and Liberty into an empty top and holds pins and arcs to the routed block within 5 ps |

Every flow step runs at 12 threads (FLOW_THREADS in flow/Makefile, pinned:
a step repeats exactly only at the same count). In signoff-13a, on the
15-core development machine shared with other jobs, synthesis, floorplan and
placement took 6 minutes, the tree and its hold passes 5, global routing 7,
detailed routing 15, the ECO with its three rounds and two extractions 28,
views 4, sign-off 12 and the project's own checks about 2, and `make release` 21
minutes more for the release bars.

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
