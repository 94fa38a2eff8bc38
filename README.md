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

The block is **not signed off**. The last sign-off run is signoff-3: `make
signoff` whole, from an empty build folder at commit 50c8973, on the routed
design route-5 (RTL of commit a2e5416). Its verdict was SIGNOFF FAIL with 26
checks passed, and slack, clocks and electrical open under their pending
rows. The figures in the table come from that run and from the project's own
scripts on route-5, unless the table names another run. Records are in
[runs/](runs/README.rst).

Since signoff-3 the flow was reworked to repair what sign-off times
(correlation-1, place-2, route-6): sign-off's three corners with its
capacitance scaling, scan_en held from the clock tree on as at sign-off,
margins at global routing from the measured gap, hold repaired one corner to
a session in both modes, registers at the SRAM pins, scan_out gated by
test_mode, and a new clock tree with the dividers at one distribution point.
route-6 ran this flow from synthesis to global routing at commit 055a19c,
with its one-corner hold passes after global routing at dedff7e; it was not
routed, so no sign-off run has judged it, and the pending rows still give
signoff-3's figures.

The timing ECO now works on the routed database with sign-off's corners and
extraction in one session (eco-3), and its repair reaches sign-off's figures
there, but its detailed routing on route-5 still stopped on four Metal5
shorts of one new net, so no ECO round has written a database. The
Makefile's VARIANT stays `base`.

RTL freeze: commit a2e5416. The RTL has not changed since, and from here an
RTL change needs a reason from a report, a review or a failing test.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS -0.706 ns, 533 endpoints, TNS -121.2 ns | signoff-3 |
| hold, func | 0.05 ns uncertainty | -0.169 ns slow, -0.049 ns fast (bank 3 capture words into SRAM A_DIN) | signoff-3 |
| hold, scan_shift | 0.05 ns uncertainty | -0.092 ns fast, output hold -0.185 ns on 31 reg_rdata outputs | signoff-3 |
| setup and hold, flow's own estimate at global routing | for the next routed run | setup -0.401 ns at slow (TNS -0.83 ns), hold +0.152 ns at slow and -0.051 ns at fast in func (the three-corner session, which reads fast hold on the divided clocks pessimistically), +0.153 and +0.145 ns in scan_shift after the one-corner passes | route-6 |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | signoff-3 |
| token bits x100 (workload) | 1500 to 1600 | 1550 | signoff-3 |
| uncontended latency | at most 32 clk_core cycles | 16.0 cycles, a lone hit from its capture edge to out_data (bench test latency) | signoff-3 |
| divided clocks leave reset in phase with clk_core | in phase | checked in every bench run on every clk_core edge after release, and at every clk_div4 phase by test resets: pass | signoff-3 |
| size | about 31,000 cells | 50,507 cells without synthesis buffers (sign-off counts 98,495 with them) | place-1, signoff-3 |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | route-5 |
| die area | at most 5,112,000 um2 (bounding box) | 5,111,818 um2 from the outline; sign-off's goal check was added to the limits after signoff-3 and has not run | route-5 |
| L core area | from the floorplan | 4,302,109 um2 | route-5 |
| utilization at floorplan | 52% | 52.3% (54.7% placed) | route-5 |
| global route overflow | none | 0 (route-5 routed; route-6 at global routing) | route-5, route-6 |
| DRC, LVS, antennas | clean | 0 (main rules), clean, 0 | signoff-3 |
| coverage | 90% lines and branches | 100% lines, 100% branches | signoff-3 |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | signoff-3 |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | routed: clk_core 2.570, clk_div2 2.891, clk_div4 3.149 ns (miss); new tree at the tree stage: 3.643, 3.585, 3.616 ns (miss, placement estimate) | route-5, route-6 |
| skew within a domain, slow | 0.6 ns | routed: clk_core 0.650 (miss); new tree at the tree stage: 0.495, 0.288, 0.219 ns | route-5, route-6 |
| skew between domains, slow | 0.6 ns | routed: 0.971 (clk_core/clk_div2), 1.229 (clk_core/clk_div4), miss; new tree at the tree stage: 0.438, 0.469 ns | route-5, route-6 |
| insertion and skew, fast | as at slow | all pass (routed, and the new tree at the tree stage) | route-5, route-6 |
| seg_clk latency from clk_core | for the chip owner | routed 2.748 to 3.046 ns slow, 1.224 to 1.357 ns fast | route-5 |
| scan shift through every chain | 8 chains | 8,107 flops on 8 chains, all pass | route-5 |
| four-state reset check | no unknown control output | RTL pass; netlist fails on scan_out (route-5; gated since route-6, not yet on a routed netlist) | route-5 |
| power, workload | for the chip owner | 75.5 mW | signoff-3 |
| static IR drop | 3% per rail | VDD 0.14%, VSS 0.24% | signoff-3 |
| DC electromigration | LEF limits | pass, worst 0.278 of the limit (Metal1 followpins) | route-5 |

Closed: the specification, the protocol models, the RTL (frozen), the
testbench with coverage and mutants, the constraints of both modes, the flow
from an empty build folder to a GDS with a clean DRC and LVS (route-5), scan,
a whole run of `make signoff` (signoff-3), the hand-off views of route-5 read
back within 5 ps (views-2), and CI (`.ci/run` passed in a clean clone at
commit dedff7e in 30 minutes, with an empty HOME; the commits after it change only documents and run records).

Open (signoff/pending has a row for each failing check):

* Timing, as sign-off last judged it (signoff-3 on route-5): setup at slow
  -0.706 ns on the merge's head offsets into its prefetch registers, func
  hold -0.17 ns at slow on bank 3's SRAM inputs, and in scan_shift output
  hold on reg_rdata (-0.185 ns) and a hold miss of -0.092 ns at fast.
  correlation-1 traced the gap between the flow (-0.107 ns at global route)
  and sign-off to three causes: the flow had no capacitance scaling, its
  repair had stalled on scan_en paths that sign-off never times, and the
  merge's crowded nets come out of extraction with up to twice the
  estimated capacitance. route-6 carries the fixes to global routing, where
  the flow reads setup -0.401 ns at slow on a few endpoints and hold +0.152 ns at slow and -0.051 ns at fast in func (the three-corner session, which reads fast hold on the divided clocks pessimistically), +0.153 and +0.145 ns in scan_shift after the one-corner passes;
  with the 0.3 to 0.5 ns that crowded merge nets lost in correlation-1, setup
  is not yet near closure there. The merge is spread over the whole width
  above the SRAM row, with some prefetch registers south of it; keeping it
  together failed in global placement (GPL-0305, place-2), and the RTL
  restructure of the grant loop (the pairwise key comparisons kept in
  registers) has not been made.
* The timing ECO (eco-3) repairs to sign-off's figures in its own session,
  but its detailed routing stopped on four Metal5 shorts of one new net on
  route-5, so no ECO round has written a database.
* Electrical (signoff-3): SRAM A_DIN slew up to 0.976 ns (limit 0.595) and
  SRAM B_DOUT load up to 104 fF (limit 64). From route-6 the B_DOUT loads sit
  at their pins and the flow repairs with sign-off's capacitance scaling and
  15% margins; not yet judged on a routed layout.
* Clock pin slew of 220 ps at the typical corner on five bank 0 capture
  registers (signoff-3, limit 150). The new tree runs the registers below the
  SRAM row on a branch of their own; not yet judged on a routed layout.
* Clock tree targets. Routed route-5 misses clk_core skew (0.650 ns),
  clk_div4 insertion (3.149 ns) and the skew between domains (0.971 and
  1.229 ns) at slow. The new tree (route-6) puts the dividers and a matched
  clk_core hold-back at one distribution point: at the tree stage every
  skew passes at both corners (0.495 ns within clk_core, 0.438 and 0.469 ns
  between domains at slow), but insertion rises to 3.6 ns at slow on the
  placement estimate (about 3.1 ns expected routed), over 2.7 and 3.0 ns.
  That is one attempt at the new structure; the port trunk (0.5 ns), the
  matched hold-back (0.6 ns) and the trees (1.2 to 1.5 ns) set it.
* The four-state check fails on route-5's netlist (scan_out). Each scan_out
  is gated by test_mode from route-6 on; not yet on a routed netlist.
* Hand-off views: views/ holds route-5's LEF and Liberty (views-2), read back
  within 5 ps. The models carry no OCV and one (late) clock-to-output figure
  per output (views-2 lists the margins). The forwarded-clock windows of the
  new tree are in doc/integration.rst as tree-stage figures.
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
| `make views-check` | reads the committed LEF and Liberty into an empty top and holds pins and arcs to the routed block within 5 ps |

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
