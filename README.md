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

*Placed cells of release-1's layout (the routed block after its timing
ECO), with the wiring hidden, coloured by unit: front ends green, queue
banks yellow, merge cyan, coder and packer magenta, output FIFO red, clock
generation dark green, registers and register port blue. Clock tree and
repair buffers are grey. Logic whose name carries no unit is shown in the
unit of the named flops it connects to. The boxes are the nine SRAMs (banks
0 to 7 and the output FIFO); the notch in the north-east corner is empty.*

## Targets and results

Figures come from release-1 (`make release JOBS=12` in a clean clone of
commit f4b964e, with an empty build folder: the whole flow, the timing ECO,
the views, `signoff run --record` and the project's own scripts, then
`signoff run --release`) and the project's own scripts on its layout,
unless the row names another run. The record is
[runs/release-1.rst](runs/release-1.rst).

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS +0.206 ns (merge head_offset into prefetch); typ +2.323, fast +2.947 ns | release-1 |
| hold, func | 0.05 ns uncertainty | +0.172 ns slow, +0.101 ns typ, +0.055 ns fast (bank 3 read pointer into SRAM B_ADDR) | release-1 |
| hold, scan_shift | 0.05 ns uncertainty | +0.171 ns slow, +0.055 ns fast; output hold +0.062 ns fast | release-1 |
| slew, load, fanout | Liberty and SRAM pin limits | all pass; worst SRAM input slew 0.428 ns (0.595), load 279.4 fF (300), fanout 5 (8) | release-1 |
| clock slew, typ | 150 ps | 75.0 ps | release-1 |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | release-1 |
| token bits x100 (workload) | 1500 to 1600 | 1550 | release-1 |
| uncontended latency | at most 32 clk_core cycles | 16.0 cycles, a lone hit from its capture edge to out_data (bench test latency) | signoff-3 |
| divided clocks leave reset in phase with clk_core | in phase | checked in every bench run on every clk_core edge after release, and at every clk_div4 phase by test resets: pass | release-1 (bench 16 of 16) |
| size | about 31,000 cells | 50,946 logic cells, buffers and ties aside (98,495 in synthesis with its buffers) | release-1 |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | release-1 (floorplan of route-5) |
| die area | at most 5,112,000 um2 (bounding box) | 5,111,818 um2, goal passes | release-1 |
| L core area | from the floorplan | 4,302,109 um2 | route-5 (floorplan unchanged) |
| utilization at floorplan | 52% | 52.3% | route-5 (floorplan unchanged) |
| global route overflow | none | 0 | release-1 |
| DRC, LVS, antennas | clean | 0 (main rules), clean, 0 | release-1 |
| coverage | 90% lines and branches | 100% lines, 100% branches | release-1 |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | release-1 |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | clk_core 2.659 to 3.036, clk_div2 2.812 to 3.077, clk_div4 2.927 to 3.133 ns (miss; three attempts, see Open) | release-1 |
| skew within a domain, slow | 0.6 ns | clk_core 0.377, clk_div2 0.265, clk_div4 0.206 ns | release-1 |
| skew between domains, slow | 0.6 ns | clk_core/clk_div2 0.418, clk_core/clk_div4 0.474 ns | release-1 |
| insertion and skew, fast | as at slow | all pass: insertion 1.183 to 1.409 ns, skew within 0.204 ns, between 0.226 ns | release-1 |
| seg_clk latency from clk_core | for the chip owner | 2.936 to 3.259 ns slow, 1.327 to 1.471 ns fast (out_clk 2.673 to 2.972 and 1.211 to 1.344 ns) | release-1 (clock report, port windows) |
| data windows at the forwarded clocks | usable by the chip | seg_credit, out_data, out_valid change 0.20 to 1.43 ns after their clock's edge at the pin; inputs need 2.122 ns setup, -0.972 ns hold at seg_clk (slow); pass at both corners | release-1 (port windows) |
| scan shift through every chain | 8 chains | 8,107 scan flops on 8 chains, all pass | release-1 |
| four-state reset check | no unknown control output | pass on the RTL and on the routed netlist | release-1 |
| power, workload | for the chip owner | 70.7 mW | release-1 |
| static IR drop | 3% per rail | 0.147% VDD, 0.177% VSS worst | release-1 |
| DC electromigration | LEF limits | pass | release-1 |

## Status

**Release 1.0** (tag v1.0) is release-1's layout. Its verdicts, as the
command printed them:

* `make release` in a clean clone of commit f4b964e, first the whole
  `make signoff` from an empty build folder (flow, ECO, views, `signoff
  run --record`), then the release bars on the same build:

      SIGNOFF FAIL epk (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
      SIGNOFF FAIL epk (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults

  The only failing check is rebuilt: the committed Liberty files were those
  of signoff-5's layout, and the clean rebuild made a layout of its own
  (see Open: the flow does not repeat a layout). The lock check was not
  applicable in the clone, which had no copy of the specification's limits
  beside it.
* The views that release-1 built were then committed (commit 4825620, with
  the figures its `--record` wrote), and `signoff run signoff/epk.toml -D
  variant=eco --release -j 8` ran at that commit on release-1's build folder,
  unchanged:

      SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

  with the lock compared (2 of 2), the rebuilt views equal (5 of 5) and
  the record check holding every figure to release-1's (18 of 18).

The tagged commit adds to 4825620 only records, documents, the new
`make pin-antenna` report's figures and the reason text of the pending
clock row. The release bars ran once more at the tag's tree, on the same
build: SIGNOFF PASS epk, 31 passed (runs/release-1.rst).

On main after v1.0, signoff-7g's layout also passes the sign-off command
(`SIGNOFF PASS epk: 30 passed`, see Open for how it was built), and the
committed views and `runs/signoff.csv` are that layout's.

The block passes the sign-off command, and the hand-off views are built
from that layout and read back within 3.5 ps. It is **not signed off in
full**: the requirements' clock insertion targets at the slow corner, which
the command does not measure and the project's clock report does, are
missed after three attempts, and the row stays in signoff/pending.

The project's own checks on release-1's layout: scan shift through all 8
chains, the four-state check on the RTL and the routed netlist, EM, the
port windows at both corners and the views read-back (against the views
of 4825620) pass; the clock report fails at slow on four insertion figures
and passes at fast.

RTL freeze: commit a2e5416. The RTL has not changed since, and from here an
RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the protocol models, the RTL (frozen), the
testbench with coverage and mutants, the constraints of both modes, the flow
from an empty build folder to a GDS with a clean DRC and LVS without a stop
or a hand (release-1), the timing ECO on the routed database (release-1:
func 30 minutes, scan_shift 26), every check of the sign-off command
(release-1's bars at 4825620: setup and hold at every mode and corner,
slew, load and fanout, the clock checks, DRC, LVS, IR, power), scan, the
four-state check on the routed netlist, EM, the forwarded-clock windows at
both corners, the hand-off views built from the released layout, held
equal to the committed ones by sign-off's rebuilt check and read back
within 3.5 ps, and CI (`.ci/run` passed in a clean clone of v1.0 in 20
minutes, with an empty HOME).

Open (signoff/pending has a row for the first):

* Clock insertion delay at slow, the project's clock report (release-1):
  clk_core registers and SRAM clock pins up to 3.036 ns (target 2.7),
  clk_div2 up to 3.077 and clk_div4 up to 3.133 ns (target 3.0). Every
  skew within and between domains (0.377 ns at most within, 0.474 ns
  between) and the fast corner pass. Three attempts have missed the
  insertion: route-5's tree (2.570, 2.891, 3.149 ns routed, with skew
  misses), route-6's (the skews met, insertion up by the divider, mux and
  hold-back; 3.257, 3.062, 3.231 ns) and tree-3 (branch tree-3, not
  merged: 0.3 to 0.4 ns less at the tree stage). The same structure
  rebuilt gave 3.270 ns with 0.630 ns of clk_core skew on route-7
  (signoff-5), 3.036 ns on release-1, and 3.285 ns with 0.733 ns of
  clk_core skew on main's signoff-7g layout. What limits it: the divided
  clocks' own cells take about 1.1 ns at slow (divider, mux, clock gate)
  on top of 3.4 mm from the west-edge clk_core port to the far front ends,
  and the 0.6 ns skew target between domains ties clk_core to them.
* The flow does not repeat a layout: the macro step removed the tie cells
  that it replaces in the order of their handles, whose text is an address
  that changes from run to run, so two runs from one floorplan gave
  databases built in another order, and placement differed from there on
  (release-1 against route-7). So `make release` from the v1.0 tag builds
  a layout of its own, whose views will not equal the committed ones. The
  fix (removal in the order of names; the ECO's hold leftovers and rerouted
  nets by name too) is on main after v1.0 (commit 9f4863d, merged in
  c945b5a): two runs of the floorplan steps then gave one database byte for
  byte, and two whole runs from synthesis to placement gave every stage's
  database byte for byte (repeat-1). Not yet run twice: the clock tree
  stage and the ECO. repro-1 showed global and detailed routing
  repeating byte for byte from one clock tree database. The ECO's part of
  the fix has not run yet. The fix changes the order itself, so a rebuild
  from main gives neither route-7's nor release-1's layout: the next
  sign-off run refreshes the committed views (`HANDOFF=views`) first.
* Main after v1.0 (runs/signoff-7.rst): the layout of signoff-7g passes
  sign-off (`SIGNOFF PASS epk: 30 passed`; setup +0.083 ns at slow, hold
  +0.046 ns at fast, clock slew 133.5 ps at typ), and the committed views
  and `runs/signoff.csv` are now that layout's (release 1.0's stay in the
  tag v1.0). It was not made by one uninterrupted `make signoff`: the
  build folder was empty at signoff-7d (commit 2c61343), which made every
  stage up to the routed block, and the ECO stopped twice before
  signoff-7g ran the ECO, views and sign-off at 3e75f51; between the two
  commits only flow/eco.tcl changed. A single from-empty run at the
  current commit has not been made. What changed on the way: synthesis
  keeps the merge's and the queue banks' enable registers apart
  (flow/local_registers.tcl; synthesis had joined each pair into one flop
  serving both units, 800 to 1,000 um from the grant loop), global
  placement holds scan_en at 0 (flow/pre_global_place.tcl), and the ECO
  repairs setup without the unbuffer move (it had stopped with GRT-0703
  after removing a buffer, in signoff-6a and 7d) and lists a net that its
  antenna repair leaves unchanged instead of stopping (one reset net in
  7e and 7f; the scan_shift round's routing then cleared it, and sign-off's
  antenna check passes). On this layout the project's clock report also
  misses clk_core's skew within the domain at slow (0.733 ns against 0.6;
  release-1 0.377), besides the insertion figures. The port windows pass at both corners
  on it.
* The hand-off models carry no OCV and one (late) clock-to-output figure
  per output (views-2 lists the margins), and the LEF abstract carries no
  antenna figures (`make pin-antenna` lists them; doc/integration.rst says
  what the chip must do).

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
| `make pin-antenna` | gate and diffusion area on each port's net inside the routed block, for the chip's antenna check (a report; the LEF carries none) |
| `make views-check` | reads the committed LEF and Liberty into an empty top and holds pins and arcs to the routed block within 5 ps |

Every flow step runs at 12 threads (FLOW_THREADS in flow/Makefile, pinned:
a step repeats exactly only at the same count); a rebuild from an empty
folder takes about four hours on the 15-core development machine
(release-1: synthesis and floorplan 3 minutes, placement 12, tree and hold
passes 16, global routing and hold passes 34, detailed routing 47, the ECO
56, views 7, sign-off 25 and the project's own checks 17), and `make
release` half an hour more for the release bars.

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
