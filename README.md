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

*Placed cells of the layout variant that signoff-5 judged (route-7 after
its ECO, eco-6), with the wiring hidden, coloured by unit: front ends green, queue
banks yellow, merge cyan, coder and packer magenta, output FIFO red, clock
generation dark green, registers and register port blue. Clock tree and
repair buffers are grey. Logic whose name carries no unit is shown in the
unit of the named flops it connects to. The boxes are the nine SRAMs (banks
0 to 7 and the output FIFO); the notch in the north-east corner is empty.*

## Status

The sign-off command passes: the last whole sign-off run, signoff-5, is
`make signoff` (VARIANT eco, `JOBS=12 HANDOFF=views`) on eco-6, the timing
ECO's result on route-7, route-7 being the committed flow run from an empty
build folder at 12 threads (RTL of commit a2e5416). make started at commit
e2b62fb, and the command read the tree of commit 132a3d1, which adds only a
record. Its verdict:

    SIGNOFF PASS epk: 30 passed; not applicable: frozen, levels, faults, record

The block is **not yet released**, and three things stand between this run
and a signed-off hand-off:

* The requirements' clock targets at the slow corner, which the command
  does not measure and the project's clock report does, are missed:
  insertion 3.270 ns for clk_core (2.7) and up to 3.239 ns for the divided
  clocks (3.0), and clk_core's own skew 0.630 ns (0.6). Three attempts have
  missed them; the row stays in signoff/pending (see Open).
* signoff-5 is not one uninterrupted `make signoff` from an empty build
  folder: route-7 was resumed by hand once after a router stop in a hold
  pass (the flow now catches that stop), and the ECO's input stamp was
  written again by the Makefile's own command after a second ECO run with
  a since-reverted change was stopped before it touched the ECO's result
  (runs/eco-6.rst).
* Release 1.0 (a clean clone, `make signoff`, then `signoff run --release`)
  has not been run.

The project's own checks on signoff-5's layout: scan shift through all 8
chains, the four-state check on the RTL and the routed netlist, EM and the
views read-back (within 3.4 ps) pass; the clock report fails at slow (the
figures above) and passes at fast.

The figures in the table come from signoff-5 and the project's own scripts
on its layout unless the table names another run. Records are in
[runs/](runs/README.rst); the runs table ends with signoff-5.

RTL freeze: commit a2e5416. The RTL has not changed since, and from here an
RTL change needs a reason from a report, a review or a failing test.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS +0.185 ns (merge head_word into prefetch); typ +2.586, fast +3.109 ns | signoff-5 |
| hold, func | 0.05 ns uncertainty | +0.137 ns slow, +0.090 ns typ, +0.058 ns fast (bank capture words into SRAM A_DIN) | signoff-5 |
| hold, scan_shift | 0.05 ns uncertainty | +0.137 ns slow, +0.058 ns fast; output hold +0.064 ns fast | signoff-5 |
| slew, load, fanout | Liberty and SRAM pin limits | all pass; worst SRAM input slew 0.503 ns (0.595), load 258.8 fF (300), fanout 8 (8) | signoff-5 |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | signoff-5 |
| token bits x100 (workload) | 1500 to 1600 | 1550 | signoff-5 |
| uncontended latency | at most 32 clk_core cycles | 16.0 cycles, a lone hit from its capture edge to out_data (bench test latency) | signoff-3 |
| divided clocks leave reset in phase with clk_core | in phase | checked in every bench run on every clk_core edge after release, and at every clk_div4 phase by test resets: pass | signoff-5 (bench 16 of 16) |
| size | about 31,000 cells | 50,946 logic cells, buffers and ties aside (98,495 in synthesis with its buffers) | signoff-5 |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | route-5 |
| die area | at most 5,112,000 um2 (bounding box) | 5,111,818 um2, goal passes | signoff-5 |
| L core area | from the floorplan | 4,302,109 um2 | route-5 |
| utilization at floorplan | 52% | 52.3% (54.7% placed) | route-5 |
| global route overflow | none | 0 | route-7 |
| DRC, LVS, antennas | clean | 0 (main rules), clean, 0 | signoff-5 |
| coverage | 90% lines and branches | 100% lines (690), 100% branches (269) | signoff-5 |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | signoff-5 |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | clk_core 2.639 to 3.270, clk_div2 2.928 to 3.177, clk_div4 3.028 to 3.239 ns (miss; three attempts, see Open) | signoff-5 |
| skew within a domain, slow | 0.6 ns | clk_core 0.630 (miss), clk_div2 0.249, clk_div4 0.211 ns | signoff-5 |
| skew between domains, slow | 0.6 ns | clk_core/clk_div2 0.538, clk_core/clk_div4 0.600 ns | signoff-5 |
| insertion and skew, fast | as at slow | all pass: insertion 1.158 to 1.448 ns, skew within 0.291 ns, between 0.285 ns | signoff-5 |
| seg_clk latency from clk_core | for the chip owner | 2.975 to 3.300 ns slow, 1.324 to 1.467 ns fast (out_clk 2.776 to 3.083 and 1.244 to 1.380 ns) | signoff-5 (port windows) |
| data windows at the forwarded clocks | usable by the chip | seg_credit, out_data, out_valid change 0.17 to 1.50 ns after their clock's edge at the pin; inputs need 1.449 ns setup, -0.891 ns hold at seg_clk (slow); pass at both corners | signoff-5 (port windows) |
| scan shift through every chain | 8 chains | 8,107 scan flops on 8 chains, all pass | signoff-5 |
| four-state reset check | no unknown control output | pass on the RTL and on the routed netlist | signoff-5 |
| power, workload | for the chip owner | 69.8 mW | signoff-5 |
| static IR drop | 3% per rail | 0.09% VDD, 0.22% VSS worst | signoff-5 |
| DC electromigration | LEF limits | pass | signoff-5 |

Closed: the specification, the protocol models, the RTL (frozen), the
testbench with coverage and mutants, the constraints of both modes, the flow
from an empty build folder to a GDS with a clean DRC and LVS (route-7, with
the one stop its record names), the timing ECO on the routed database
(eco-6: the nets that it makes are estimated from their placement under
sign-off's SPEF), every check of the sign-off command (signoff-5: setup and
hold at every mode and corner, slew, load and fanout, the clock checks),
scan, the four-state check on the routed netlist, EM, the forwarded-clock
windows at both corners, the hand-off views rebuilt from the judged layout,
held equal to the committed ones by sign-off's rebuilt check and read back
within 3.4 ps (signoff-5), and CI (`.ci/run` passed in a clean clone at
commit d4c82c9 in 26 minutes, with an empty HOME; the commits after it
change records, documents and the release target only).

Open (signoff/pending has a row for the first):

* Clock insertion delay at slow, the project's clock report (signoff-5):
  clk_core 3.270 ns (target 2.7), clk_div2 3.177 and clk_div4 3.239 ns
  (target 3.0), and clk_core's own skew 0.630 ns (target 0.6); the skews
  between domains (0.538, and 0.600 at the bar) and the fast corner pass.
  Three attempts have missed the insertion: route-5's tree (2.570, 2.891,
  3.149 ns routed, with skew misses), route-6's (the skews met, insertion
  up by the divider, mux and hold-back; 3.257, 3.062, 3.231 ns) and tree-3
  (branch tree-3, not merged: 0.3 to 0.4 ns less at the tree stage). What
  limits it: the divided clocks' own cells take about 1.1 ns at slow
  (divider, mux, clock gate) on top of 3.4 mm from the west-edge clk_core
  port to the far front ends, and the 0.6 ns skew target between domains
  ties clk_core to them. route-7 rebuilt the same tree structure and its
  clk_core spread came out wider (0.630 ns routed, against route-6's
  0.367).
* Release 1.0 has not been made: the release run from a clean clone
  (`make release`: `make signoff`, about five hours on this machine, then
  `signoff run --release`) has not been started. A trial of the release
  bars on signoff-5's build folder gave SIGNOFF PASS, 31 passed, the
  record check comparing its figures with signoff-5's (runs/signoff-5.rst).
  repro-1 ran route-7's global and detailed routing again by the committed
  flow alone (route-7 had been resumed by hand once there): the routed
  database came out byte for byte route-7's.
* The hand-off views (LEF, Liberty) are those of signoff-5's layout. The
  models carry no OCV and one (late) clock-to-output figure per output
  (views-2 lists the margins).

DRC runs the kit's main rules, as at a release: over 5 mm2, the extra rules
had not finished after 90 minutes in signoff-1 (`[decks] extra_rules = false`
in signoff/epk.toml). Density was not checked.

The size is 1.6 times the requirements' estimate of 31,000 cells. SKID_DEPTH
is 2, the smallest accepted depth, and the front ends are then 9,522 of the
cells; the merge (about 26,000) and the register file's 35 counters (about
7,600) make up most of the rest. Function was not cut to reach the estimate.
The specification's Merge size section breaks the merge down by function and
names two parts that the function does not need (about 5,200 cells in trial
syntheses); they stay, because the RTL is frozen and no report has yet made
them a reason to change it.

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
the gated clock itself is not possible there. A k-induction proof of one front end
against each mutant (SymbiYosys, outside the repository, every input free and
a receiver that keeps the credit rule) found the ports equal; it is not part
of the project's checks.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts with the IHP SG13G2 platform and PDK, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, and rumur for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | bench, coverage and mutants, the flow through placement, early sign-off, floorplan check |
| `make function` | bench, coverage and mutants in one sign-off run |
| `make model` | the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | the flow through clock tree, routing and GDS |
| `make eco` | the timing ECO on the routed database (func, then scan_shift, on sign-off's extraction), again only when its inputs' content changed |
| `make eco-scan-shift` | the ECO's scan_shift round alone on its func round's result, for a change that only that round reads |
| `make area-breakdown` | cell area by kind at each stage, and the delay cells by the clocks they serve |
| `make signoff` | every result from a clean checkout to the GDS of the layout that VARIANT names (`eco`, the default, for the ECO's result, or `base` for the routed block before it), then the views, `signoff run --record` and the project's own checks (scan shift, four-state reset, clock report, EM, views read-back) |
| `make release` | in a clean clone: `make signoff` without refreshing the committed views, then `signoff run --release` (the release bars); both verdicts printed as they come |
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC of the layout that VARIANT names (`HANDOFF=views` also refreshes the committed LEF and Liberty) |
| `make port-windows` | the data windows of seg_* and out_* at the pins against seg_clk and out_clk, per corner, on the routed block with sign-off's extraction |
| `make views-check` | reads the committed LEF and Liberty into an empty top and holds pins and arcs to the routed block within 5 ps |

Every flow step runs at 12 threads (FLOW_THREADS in flow/Makefile, pinned:
a step repeats exactly only at the same count); a rebuild from an empty
folder takes about five hours on the 15-core development machine (route-7:
placement 17 minutes, tree and hold passes 35, global routing 35, detailed
routing 65, the ECO 75 in eco-6, views 2, sign-off 30 and the
project's own checks 25 in signoff-5).

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
