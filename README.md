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

![routed layout](runs/epk_routed.png)

*Routed design, run route-5: four facing pairs of rotated queue SRAMs above the
front ends, the merge in the band above them, the output FIFO SRAM in the
north-west corner and the notch empty.*

## Status

The block is **not signed off**. `make signoff` ran whole for the first time
in signoff-3: from an empty build folder at commit 50c8973 it built the
routed design route-5 (RTL of commit a2e5416) to a GDS, ran `signoff run
--record` on it and then the project's own checks. The verdict was SIGNOFF
FAIL with 26 checks passed, and slack, clocks and electrical open under their
pending rows. The figures below come from that run and from the project's own
scripts on the same database (route-5), unless the table names another run.
Records are in [runs/](runs/README.rst).

The routed block itself (the base variant) is what sign-off judged: the timing
ECO does not route clean yet (see Open), so the Makefile's VARIANT is `base`
until it does, and `make signoff VARIANT=eco` judges the ECO's result.

RTL freeze: commit a2e5416. The RTL has not changed since, and from here an
RTL change needs a reason from a report, a review or a failing test.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS -0.706 ns, 533 endpoints, TNS -121.2 ns | signoff-3 |
| hold, func | 0.05 ns uncertainty | -0.169 ns slow, -0.049 ns fast (bank 3 capture words into SRAM A_DIN) | signoff-3 |
| hold, scan_shift | 0.05 ns uncertainty | -0.092 ns fast, output hold -0.185 ns on 31 reg_rdata outputs | signoff-3 |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | signoff-3 |
| token bits x100 (workload) | 1500 to 1600 | 1550 | signoff-3 |
| size | about 31,000 cells | 50,507 cells without synthesis buffers (sign-off counts 98,495 with them) | place-1, signoff-3 |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | route-5 |
| L core area | from the floorplan | 4,302,109 um2 | route-5 |
| utilization at floorplan | 52% | 52.3% (54.7% placed) | route-5 |
| global route overflow | none | 0 | route-5 |
| DRC, LVS, antennas | clean | 0 (main rules), clean, 0 | signoff-3 |
| coverage | 90% lines and branches | 100% lines, 100% branches | signoff-3 |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | signoff-3 |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | clk_core 2.570, clk_div2 2.891, clk_div4 3.149 ns (miss) | route-5 |
| skew within a domain, slow | 0.6 ns | clk_core 0.650 (miss), clk_div2 0.315, clk_div4 0.407 ns | route-5 |
| skew between domains | 0.6 ns | slow 0.971 (clk_core/clk_div2), 1.229 (clk_core/clk_div4), miss; fast 0.380, 0.514 ns | route-5 |
| insertion and skew, fast | as at slow | all pass | route-5 |
| seg_clk latency from clk_core | for the chip owner | 2.748 to 3.046 ns slow, 1.224 to 1.357 ns fast | route-5 |
| scan shift through every chain | 8 chains | 8,107 flops on 8 chains, all pass | route-5 |
| four-state reset check | no unknown control output | RTL pass; netlist fails on scan_out | route-5 |
| power, workload | for the chip owner | 75.5 mW | signoff-3 |
| static IR drop | 3% per rail | VDD 0.14%, VSS 0.24% | signoff-3 |
| DC electromigration | LEF limits | pass, worst 0.278 of the limit (Metal1 followpins) | route-5 |

Closed: the specification, the protocol models, the RTL (frozen), the
testbench with coverage and mutants, the constraints of both modes, the flow
from an empty build folder to a GDS with a clean DRC and LVS, scan, the
clock tree structure, a whole run of `make signoff` (signoff-3), and CI
(`.ci/run` passed in a clean clone at commit 58e4d83 in 29 minutes, with an
empty HOME, on a machine shared with an ECO run).

Open (signoff/pending has a row for each failing check):

* Timing. Setup at the slow corner (-0.706 ns) on the merge's head offsets
  into its prefetch registers, hold of -0.17 ns at slow on bank 3's SRAM
  inputs, and in scan_shift output hold on reg_rdata (-0.185 ns) and a hold
  miss of -0.092 ns at fast. The timing ECO (flow/eco.tcl, `make eco`: three
  routed rounds, scan_shift hold at both corners, func hold at the fast
  corner alone, func setup and electrical at the slow corner alone, each on
  sign-off's own extraction) targets them. Its repair works (the shift round
  takes scan_shift hold from -0.184/-0.124 ns to +0.089/+0.051 ns). Its
  detailed routing on the routed block stopped or stalled for four causes,
  each found and mended in run eco-2: wires that the antenna check leaves on
  unrouted nets (DRT-1231), the tree builder's double-spacing rule on
  rerouted clock nets, old wires over changed cells, and the guides that the
  DEF loses. With those mended, the shift round on route-5 routed clean with
  its antennas repaired, and then stopped on a placement padding check, now
  mended too. No ECO round has yet written its database, so no sign-off run
  has judged an ECO result.
* Electrical: SRAM A_DIN slew up to 0.976 ns (limit 0.595) and SRAM B_DOUT
  load up to 104 fF (limit 64). The ECO's electrical repair targets them.
* Clock pin slew of 220 ps at the typical corner on five bank 0 capture
  registers (limit 150).
* clk_div4 insertion (3.149 ns), clk_core skew (0.650 ns) and the skew
  between clk_core and the divided clocks at the slow corner (0.971 and
  1.229 ns). clk_div4's divider sits at the front ends' centre, and even its
  own branch from the root brings clk_div4 out after clk_core. The fast
  corner meets every figure.
* The four-state check fails on the netlist, because scan_out shows the last
  flop of a chain in functional mode, and some chains end on registers without
  a reset.
* The hand-off views were built once, of route-5 (run views-1), but not yet
  read back at a chip top or compared against the block's own timing.

DRC runs the kit's main rules, as at a release: over 5 mm2, the extra rules
had not finished after 90 minutes in signoff-1 (`[decks] extra_rules = false`
in signoff/epk.toml). Density was not checked.

The size is 1.6 times the requirements' estimate of 31,000 cells. SKID_DEPTH
is 2, the smallest accepted depth, and the front ends are then 9,522 of the
cells; the merge (about 26,000) and the register file's 35 counters (about
7,600) make up most of the rest. Function was not cut to reach the estimate.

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
| `make eco` | the timing ECO on the routed block, again only when its inputs' content changed |
| `make signoff` | every result from a clean checkout to the GDS of the layout that VARIANT names (`base`, or `eco` for the ECO's), then `signoff run --record` and the project's own checks (scan shift, four-state reset, clock report, EM) |
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC of the layout that VARIANT names |

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
