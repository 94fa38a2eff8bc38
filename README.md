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

*Routed design, run route-4: four facing pairs of rotated queue SRAMs above the
front ends, the merge in the band above them, the output FIFO SRAM in the
north-west corner and the notch empty.*

## Status

The block is **not signed off**. The last whole sign-off run, signoff-2 on the
routed design route-4 (RTL of commit a2e5416, flow of commit c081010), ended
SIGNOFF FAIL with 24 checks passed. The figures below come from that run and
from the project's own scripts on the same database, unless the table names
another run. Records are in [runs/](runs/README.rst).

RTL freeze: commit a2e5416. The RTL has not changed since, and from here an
RTL change needs a reason from a report, a review or a failing test.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS -0.470 ns, 245 endpoints, TNS -35.0 ns | signoff-2 |
| hold, func | 0.05 ns uncertainty | -0.229 ns slow, -0.139 ns fast (scan_in into front-end SCD pins) | signoff-2 |
| hold, scan_shift | 0.05 ns uncertainty | -0.111 ns, output hold -0.249 ns on reg_rdata | signoff-2 |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | signoff-2 |
| token bits x100 (workload) | 1500 to 1600 | 1550 | signoff-2 |
| size | about 31,000 cells | 50,507 cells without synthesis buffers (sign-off counts 98,495 with them) | place-1, signoff-2 |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | route-4 |
| L core area | from the floorplan | 4,302,109 um2 | route-4 |
| utilization at floorplan | 52% | 52.3% (54.7% placed) | route-4 |
| global route overflow | none | 0 | route-4 |
| DRC, LVS, antennas | clean | 0 (main rules), clean, 0 | signoff-2 |
| coverage | 90% lines and branches | 100% lines, 100% branches | signoff-2 |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | signoff-2 |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | clk_core 2.618, clk_div2 2.992, clk_div4 3.673 ns (miss) | route-4 |
| skew within a domain, slow | 0.6 ns | clk_core 0.577, clk_div2 0.360, clk_div4 0.894 ns (miss) | route-4 |
| skew between domains | 0.6 ns | slow 0.951 (clk_core/clk_div2), 1.632 (clk_core/clk_div4); fast 0.371, 0.738 ns | route-4 |
| seg_clk latency from clk_core | for the chip owner | 2.694 to 2.988 ns slow, 1.204 to 1.336 ns fast | route-4 |
| scan shift through every chain | 8 chains | 8,107 flops on 8 chains, all pass | route-4 |
| four-state reset check | no unknown control output | RTL pass; netlist fails on scan_out | route-4 |
| power, workload | for the chip owner | 75.5 mW | signoff-2 |
| static IR drop | 3% per rail | VDD 0.237%, VSS 0.188% (2.84 and 2.26 mV) | ir run on route-4 |
| DC electromigration | LEF limits | pass, worst 0.26 of the limit (Metal1 followpins) | route-4 |

Closed: the specification, the protocol models, the RTL (frozen), the
testbench with coverage and mutants, the constraints of both modes, the flow
to a GDS with a clean DRC and LVS, scan, the clock tree structure for clk_core
and clk_div2, and CI (`.ci/run` passed in a clean clone at commit a6e267b
in 22 minutes, with an empty HOME).

Open (signoff/pending has a row for each failing check):

* Timing. Setup at the slow corner (-0.47 ns) on bank write paths, where
  a chain of placement buffers and two hold delay cells meet the SRAM's setup
  time, and small hold misses in both modes. The ECO stage (flow/eco.tcl, three
  routed rounds: scan_shift hold, func hold at the fast corner alone, func
  setup and electrical at the slow corner alone) targets them. Its first runs
  stopped in detailed routing with DRT-1231 on pins without access points
  (run eco-1). The committed version no longer adds a second buffer on an SRAM
  clock net, keeps a site clear beside every new cell, and moves a new cell
  that the router cannot reach before it routes again, yet it still stopped
  on a new pin in each attempt, mostly on the ECO's copies of the tree
  builder's delay buffers. So `make signoff` has not yet run whole: the hold
  and setup rounds, the ECO's GDS and a sign-off run on it are still to come.
* Electrical: the tree builder's delay buffers drive up to 28 sinks (limit
  8), SRAM address pins see up to 0.665 ns of slew (limit 0.595) and one bank
  read register 356 fF (limit 300). The ECO splits the clock nets and repairs
  with a fanout limit, and since commit 5d61e91 the clock tree hook splits the
  delay buffers itself, so the next full run starts without them.
* Clock pin slew of 312 ps at the typical corner on four register port flops
  (limit 150).
* clk_div4 insertion and skew, and the skew between clk_core and the divided
  clocks. clk_div4's divider sits at the front ends' centre, and even its own
  branch from the root brings clk_div4 out about 0.5 ns after clk_core.
  Holding clk_core back by a buffer chain (route-4) brought clk_core's skew
  under target and clk_div2 inside clk_core's window, and halved the fast
  corner's cross-domain skew.
* The four-state check fails on the netlist, because scan_out shows the last
  flop of a chain in functional mode, and some chains end on registers without
  a reset.
* The hand-off views are not built yet; `make views` builds them from the ECO
  result.

DRC runs the kit's main rules, as at a release: over 5 mm2, the extra rules
had not finished after 90 minutes in signoff-1 (`[decks] extra_rules = false`
in signoff/epk.toml).

The size is 1.6 times the requirements' estimate of 31,000 cells. SKID_DEPTH
is 2, the smallest accepted depth, and the front ends are then 9,522 of the
cells; the merge (about 26,000) and the register file's 35 counters (about
7,600) make up most of the rest. Function was not cut to reach the estimate.

Two mutants survive, neither visible at the ports nor inside the blocks that
the bench may observe: a front end's clock gate test enable inverted, and a
front end's gate enable term stuck, both of which only leave a clock gate open
more often. The bench may not reference the design's hierarchy, so a check on
the gated clock itself is not possible there.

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
| `make signoff` | every result from a clean checkout to the ECO's GDS, then `signoff run --record` and the project's own checks (scan shift, four-state reset, clock report, EM) |
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC |

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
