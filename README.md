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

*Placed cells of run route-6 at global routing, with the wiring hidden,
coloured by unit: front ends green, queue banks yellow, merge cyan, coder and
packer magenta, output FIFO red, clock generation dark green, registers and
register port blue. Clock tree and repair buffers are grey. Logic whose name
carries no unit is shown in the unit of the named flops it connects to. The
boxes are the nine SRAMs (banks 0 to 7 and the output FIFO); the notch in the
north-east corner is empty.*

## Status

The block is **not signed off**. Work in progress at the time of writing:
route-7, the committed flow run from an empty build folder at 12 threads
(commit 4c8b957, resumed at 2c96d82 after a router stop in a hold pass, see
its record), was routed clean and judged by sign-off before the ECO:
SIGNOFF FAIL with 26 checks passed, slack (-0.669 ns setup at slow behind
an electrical miss, -0.025 ns hold at fast into two SRAM data pins),
electrical and clocks open, `rebuilt` failed (no views built for that run)
and `record` failed (a new layout's figures). The timing ECO on it (eco-5)
ran both rounds clean, and `make signoff` (VARIANT eco) on its result,
with the views rebuilt, is running (signoff-4). route-6, the previous
layout, was lost with its machine; the figures in the table below are
route-6's unless a row names another run. Records are in
[runs/](runs/README.rst).

RTL freeze: commit a2e5416. The RTL has not changed since, and from here an
RTL change needs a reason from a report, a review or a failing test.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS +0.048 ns (route-5: -0.706 ns) | route-6 (sign-off, -j 3) |
| hold, func | 0.05 ns uncertainty | +0.095 ns slow, +0.061 ns typ, +0.043 ns fast (bank 0 capture word into SRAM A_DIN) | route-6 (sign-off, -j 3) |
| hold, scan_shift | 0.05 ns uncertainty | +0.095 ns slow, +0.043 ns fast; setup +14.89 ns | route-6 (sign-off, -j 3) |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | route-6 (sign-off, -j 3) |
| token bits x100 (workload) | 1500 to 1600 | 1550 | route-6 (sign-off, -j 3) |
| uncontended latency | at most 32 clk_core cycles | 16.0 cycles, a lone hit from its capture edge to out_data (bench test latency) | signoff-3 |
| divided clocks leave reset in phase with clk_core | in phase | checked in every bench run on every clk_core edge after release, and at every clk_div4 phase by test resets: pass | signoff-3 |
| size | about 31,000 cells | 50,507 cells without synthesis buffers (sign-off counts 98,495 with them) | place-1, signoff-3 |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | route-5 |
| die area | at most 5,112,000 um2 (bounding box) | 5,111,818 um2, goal passes | route-6 (sign-off, -j 3) |
| L core area | from the floorplan | 4,302,109 um2 | route-5 |
| utilization at floorplan | 52% | 52.3% (54.7% placed) | route-5 |
| global route overflow | none | 0 | route-6 |
| DRC, LVS, antennas | clean | 0 (main rules), clean, 0 | route-6 (sign-off, -j 3) |
| coverage | 90% lines and branches | 100% lines, 100% branches | route-6 (sign-off, -j 3) |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | route-6 (sign-off, -j 3) |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | clk_core 2.890 to 3.257, clk_div2 2.867 to 3.062, clk_div4 3.003 to 3.231 ns (miss; three attempts, see Open) | route-6 |
| skew within a domain, slow | 0.6 ns | clk_core 0.367, clk_div2 0.196, clk_div4 0.228 ns | route-6 |
| skew between domains, slow | 0.6 ns | clk_core/clk_div2 0.390, clk_core/clk_div4 0.340 ns | route-6 |
| insertion and skew, fast | as at slow | all pass: insertion 1.264 to 1.449 ns, skew within 0.184 ns, between 0.185 ns | route-6 |
| seg_clk latency from clk_core | for the chip owner | 2.945 to 3.271 ns slow, 1.320 to 1.467 ns fast (out_clk 2.698 to 3.005 and 1.198 to 1.332 ns) | route-6 |
| scan shift through every chain | 8 chains | 8,107 flops on 8 chains, all pass | route-6 |
| four-state reset check | no unknown control output | pass on the RTL and on the routed netlist | route-6 |
| power, workload | for the chip owner | 69.9 mW | route-6 (sign-off, -j 3) |
| static IR drop | 3% per rail | 0.21% worst | route-6 (sign-off, -j 3) |
| DC electromigration | LEF limits | pass, worst 0.278 of the limit (Metal1 followpins) | route-5 |

Closed: the specification, the protocol models, the RTL (frozen), the
testbench with coverage and mutants, the constraints of both modes, the flow
from an empty build folder to a GDS with a clean DRC and LVS, slack at every
mode and corner (route-6, whole sign-off run), scan, the four-state check on
the routed netlist, a whole run of `make signoff` (signoff-3, route-5), the
hand-off views of route-5 read back within 5 ps (views-2), and CI (`.ci/run`
passed in a clean clone at commit 99cc130 in 26 minutes, with an empty HOME;
the commits after it change the ECO script, records and documents, none of
which CI runs).

Open (signoff/pending has a row for each failing check):

* Electrical (route-6): SRAM input slew (bank 3 A_DIN[15] 1.531 ns at slow,
  limit 0.595), 365 fF on two read-word register outputs (limit 300), and
  the eight scan_out gates driving their pins with no port buffer. The
  ECO's func round (eco-4) buffers those ports and repairs the rest; its
  result has not been judged by sign-off yet.
* Clocks (route-6): clock pin slew of 183 ps at the typical corner on the two
  divider flops (limit 150), whose clock net also carries the 800 um wire to
  the clk_spi mux's scan input; and in scan_shift the register port's
  registers, clocked through that input, arrive 1.3 to 1.5 ns before the
  mean (81 of 678 port registers over sign-off's 1.2 ns). The ECO's
  scan_shift round gives the dividers a clock buffer of their own, sized so
  that the divided clocks keep their time, and delays that scan input with
  delay cells at the mux; not yet judged by sign-off.
* Clock insertion delay at slow, the project's clock report: route-6 routed
  reads clk_core 3.257 ns (target 2.7) and the divided clocks 3.062 and
  3.231 ns (target 3.0); every skew and the fast corner pass. Three attempts
  have missed it: route-5's tree (2.570, 2.891, 3.149 ns routed, with skew
  misses), route-6's (the skews met, insertion up by the divider, mux and
  hold-back) and tree-3 (branch tree-3, not merged: the spi tap buffered,
  the tree builder's overshooting delay buffers trimmed, early registers
  buffered; 0.3 to 0.4 ns less at the tree stage, 3.23 to 3.31 ns on the
  placement estimate, about 2.85 to 2.9 ns expected routed). What limits it:
  the divided clocks' own cells take 1.08 ns at slow (divider, mux, clock
  gate) on top of 3.4 mm from the west-edge clk_core port to the far front
  ends, and the 0.6 ns skew target between domains ties clk_core to them.
  The next step is tree-3 routed, with clock wires on Metal4 and Metal5.
* Hand-off views: views/ holds route-5's LEF and Liberty (views-2), read back
  within 5 ps; they must be rebuilt from the layout that is signed off. The
  models carry no OCV and one (late) clock-to-output figure per output
  (views-2 lists the margins). The forwarded-clock windows
  (`make port-windows`) have been run on route-5 only (in development).
* Release 1.0 has not been made: it waits for a signed-off (or best routed)
  database of the new flow.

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
| `make signoff` | every result from a clean checkout to the GDS of the layout that VARIANT names (`base`, or `eco` for the ECO's), then the views, `signoff run --record` and the project's own checks (scan shift, four-state reset, clock report, EM, views read-back) |
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC of the layout that VARIANT names (`HANDOFF=views` also refreshes the committed LEF and Liberty) |
| `make port-windows` | the data windows of seg_* and out_* at the pins against seg_clk and out_clk, per corner, on the routed block with sign-off's extraction |
| `make views-check` | reads the committed LEF and Liberty into an empty top and holds pins and arcs to the routed block within 5 ps |

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
