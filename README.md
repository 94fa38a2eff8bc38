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

*Routed design, run route-1: four facing pairs of rotated queue SRAMs above the
front ends, the merge in the band above them, the output FIFO SRAM in the
north-west corner and the notch empty.*

## Status

The block is **not signed off**. The figures below come from commit a74d56a
and the runs named in the table (records in [runs/](runs/README.rst)).

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS -0.123 ns routed (flow's extraction), -0.614 ns in sign-off | route-1 |
| hold, slow and fast | 0.05 ns uncertainty | WNS -0.149 ns slow, -0.199 ns fast in sign-off (func) | route-1 |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | bench, commit a2e5416 |
| token bits x100 (workload) | 1500 to 1600 | 1550 | bench, commit a2e5416 |
| size | about 31,000 cells | 50,507 cells without synthesis buffers | place-1 |
| utilization of the L core | 52% at floorplan | 52.0% | place-1 |
| outline | L, 1.2:1, notch 35% x 40% | 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | place-1 |
| global route overflow | none | 0 | route-1 |
| router violations, antennas | none | 0 and 0 | route-1 |
| coverage | 90% lines and branches | 100% lines, 100% branches | function check, commit a2e5416 |
| mutants | 85% all, 70% control | pass (4 survivors listed below) | function check, commit a2e5416 |
| insertion delay | 2.7 ns clk_core, 3.0 ns divided | slow: clk_core 2.137, clk_div2 2.104, clk_div4 3.318 ns (miss); fast: all pass | route-1 |
| skew | 0.6 ns | slow: clk_core 1.911, clk_div4 0.740, clk_core/clk_div2 1.877, clk_core/clk_div4 3.092 ns; fast: 0.952, 0.313, 0.807, 1.332 ns | route-1 |
| seg_clk latency from clk_core | for the chip owner | 2.598 to 2.889 ns slow, 1.135 to 1.262 ns fast | route-1 |
| scan shift through every chain | 8 chains | 8,107 flops on 8 chains of 1013 or 1014, all pass | route-1 |
| LVS | clean | VDD and VSS each in 9 pieces (grid islands, fixed in pdn-1) | signoff-1 |
| IR drop, EM, power, DRC | see the specification | not measured: the final netlist did not build, DRC unfinished | signoff-1 |

Closed: the specification, the protocol models, the RTL, the testbench with
coverage and mutants, the constraints of both modes, the flow through
detailed routing with a GDS (route-1), and CI.

Open:

* route-1 was built before the power grid fix of run pdn-1, so in its layout
  the eight queue SRAMs are islands of the grid. The fix is committed, and the
  corrected grid (route-2) reached global routing with no overflow and was in
  detailed routing at the end of the session.
* Setup at clk_core (the merge's one-cycle grant loop and the SRAM read of
  bank 3, whose clock pin sees 1.56 ns of slew) and hold between clk_core and
  the later clk_div4 registers. A timing ECO on the routed database is the
  next stage.
* Clock insertion delay and skew miss their targets.
* The first whole sign-off run (signoff-1, on route-1) is recorded in
  runs/signoff-1.rst, and each failing check stands in signoff/pending. Its
  netlist checks stopped because the flow had named 643 nets like the cells
  that drive them; the flow now names them apart, and
  ``flow/tie_net_names.tcl`` and the ECO rename them in an older database.
  Its DRC run with the kit's extra rules had not finished at the end of the
  session.
* Hold in scan_shift (-2.07 ns at slow) and removal of spi_rst_n in
  scan_shift: the flow repairs hold only with the functional constraints.
* The hand-off views are not built yet.

The size is 1.6 times the requirements' estimate of 31,000 cells. SKID_DEPTH
is 2, the smallest accepted depth, and the front ends are then 9,522 of the
cells; the merge (about 26,000) and the register file's 35 counters (about
7,600) make up most of the rest. Function was not cut to reach the estimate.

Surviving mutants of the last mutant run, none visible at the ports in
functional mode: the read arbitration state of one queue bank (it changes
only which segment reads first), a clock gate's test enable, the first stage
of the clk_spi reset synchronizer, and a front end's gate enable term that
only saves power.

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
| `make signoff` | every result from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC |

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
