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

*Placed cells of the signed-off layout variant (route-7 after its ECO,
eco-5), with the wiring hidden, coloured by unit: front ends green, queue
banks yellow, merge cyan, coder and packer magenta, output FIFO red, clock
generation dark green, registers and register port blue. Clock tree and
repair buffers are grey. Logic whose name carries no unit is shown in the
unit of the named flops it connects to. The boxes are the nine SRAMs (banks
0 to 7 and the output FIFO); the notch in the north-east corner is empty.*

## Status

The block is **not signed off**. The last whole sign-off run is signoff-4:
`make signoff` (VARIANT eco, `JOBS=12 HANDOFF=views`) at commit e9a9f6e on
the ECO result of route-7, route-7 being the committed flow run from an
empty build folder at 12 threads (RTL of commit a2e5416). The run was
resumed by hand twice on the way (a router stop in a hold pass, now caught
by the flow, and the ECO's scan_shift round run again alone after a fix),
so it is not one uninterrupted run from an empty folder. Its verdict:

    SIGNOFF FAIL epk (not signed off): 27 passed; failed: slack, clocks; open: electrical

* slack: func setup at slow **-1.006 ns** on 534 endpoints in the merge,
  through fanout buffers (sg13g2_buf_1) that the ECO's func round added and
  timed without wires; hold passed at every mode and corner (+0.053 ns at
  fast). route-7 before the ECO read -0.669 ns on 7 endpoints.
* clocks: every item passed; the check failed only on its pending row,
  which is now removed. signoff/pending now holds rows for slack and
  electrical (with signoff-4's figures) and the clock report, so the next
  run shows those as open rather than failed.
* electrical: the Liberty's limits that the ECO's repair judged by its own
  wire estimates: 300 fF on the read-word register outputs of banks 3 and
  6 (up to 366 fF), and bank 3's SRAM input slew (B_REN, B_MEN, A_ADDR[1]).
* The project's own checks: scan shift, the four-state check (RTL and
  routed netlist), EM and the views read-back (within 3.4 ps, views-3) pass; the clock report fails at slow (insertion,
  and clk_core's skew 0.624 ns against 0.6) and passes at fast.

The figures in the table come from signoff-4 and the project's own scripts
on its layout unless the table names another run. route-6, the layout of
the previous whole sign-off run (slack passed there: +0.048 ns setup,
+0.043 ns hold), was lost with its machine, and a rebuild did not give it
back. Records are in [runs/](runs/README.rst); the runs table ends with
signoff-4.

RTL freeze: commit a2e5416. The RTL has not changed since, and from here an
RTL change needs a reason from a report, a review or a failing test.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS -1.006 ns, 534 endpoints (route-7 before the ECO: -0.669; route-6: +0.048) | signoff-4 |
| hold, func | 0.05 ns uncertainty | +0.132 ns slow, +0.087 ns typ, +0.053 ns fast (bank 1 capture word into SRAM A_DIN) | signoff-4 |
| hold, scan_shift | 0.05 ns uncertainty | +0.132 ns slow, +0.053 ns fast; output hold +0.061 ns fast | signoff-4 |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | signoff-4 |
| token bits x100 (workload) | 1500 to 1600 | 1550 | signoff-4 |
| uncontended latency | at most 32 clk_core cycles | 16.0 cycles, a lone hit from its capture edge to out_data (bench test latency) | signoff-3 |
| divided clocks leave reset in phase with clk_core | in phase | checked in every bench run on every clk_core edge after release, and at every clk_div4 phase by test resets: pass | signoff-4 (bench 16 of 16) |
| size | about 31,000 cells | 50,507 cells without synthesis buffers (sign-off counts 98,495 with them) | place-1, signoff-4 |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | route-5 |
| die area | at most 5,112,000 um2 (bounding box) | 5,111,818 um2, goal passes | signoff-4 |
| L core area | from the floorplan | 4,302,109 um2 | route-5 |
| utilization at floorplan | 52% | 52.3% (54.7% placed) | route-5 |
| global route overflow | none | 0 | route-7 |
| DRC, LVS, antennas | clean | 0 (main rules), clean, 0 | signoff-4 |
| coverage | 90% lines and branches | 100% lines (690), 100% branches (269) | signoff-4 |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | signoff-4 |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | clk_core 2.651 to 3.276, clk_div2 2.939 to 3.188, clk_div4 3.030 to 3.241 ns (miss; three attempts, see Open) | signoff-4 |
| skew within a domain, slow | 0.6 ns | clk_core 0.624 (miss), clk_div2 0.250, clk_div4 0.211 ns | signoff-4 |
| skew between domains, slow | 0.6 ns | clk_core/clk_div2 0.537, clk_core/clk_div4 0.590 ns | signoff-4 |
| insertion and skew, fast | as at slow | all pass: insertion 1.171 to 1.453 ns, skew within 0.282 ns, between 0.272 ns | signoff-4 |
| seg_clk latency from clk_core | for the chip owner | 2.978 to 3.302 ns slow, 1.325 to 1.468 ns fast (out_clk 2.786 to 3.094 and 1.248 to 1.384 ns) | signoff-4 (port windows) |
| data windows at the forwarded clocks | usable by the chip | seg_credit, out_data, out_valid change 0.17 to 1.50 ns after their clock's edge at the pin; inputs need 1.449 ns setup, -0.891 ns hold at seg_clk (slow); pass at both corners | signoff-4 (port windows) |
| scan shift through every chain | 8 chains | 8,107 scan flops on 8 chains, all pass | signoff-4 |
| four-state reset check | no unknown control output | pass on the RTL and on the routed netlist | signoff-4 |
| power, workload | for the chip owner | 69.8 mW | signoff-4 |
| static IR drop | 3% per rail | 0.09% VDD, 0.22% VSS worst | signoff-4 |
| DC electromigration | LEF limits | pass | signoff-4 |

Closed: the specification, the protocol models, the RTL (frozen), the
testbench with coverage and mutants, the constraints of both modes, the flow
from an empty build folder to a GDS with a clean DRC and LVS (route-7, with
the one stop its record names), hold at every mode and corner, the clock
check of sign-off (every item of signoff-4), scan, the four-state check on
the routed netlist, EM, the forwarded-clock windows at both corners, the
hand-off views rebuilt from the judged layout, held equal to the
committed ones by sign-off's rebuilt check and read back within 3.4 ps
(views-3), and CI (`.ci/run` passed in a
clean clone at commit dbd6019 in 26 minutes, with an empty HOME; the
commits after it change records and documents only).

Open (signoff/pending has a row for each):

* Setup at slow, signoff-4: -1.006 ns. The ECO's func round (flow/eco.tcl)
  reads sign-off's SPEF and then repairs with repair_design and
  repair_timing; the nets those commands make have no parasitics in that
  session (its log: EST-0027, no estimated parasitics), so the sg13g2_buf_1
  fanout buffers it chose looked free and cost up to 0.67 ns each once
  routed. The fix: estimate the parasitics of the nets the ECO makes beside
  the SPEF of the rest, and keep the smallest buffers out of its fanout
  repair. In a scratch session that made the repair read -0.645 ns where
  the round had read -0.040, and with 30% margins it left no load over
  300 fF; in the ECO script as a round it stopped with EST-0104
  (inconsistent parasitics state, against the round's incremental global
  route), so the flow does not carry it yet (signoff-4 record). Then the
  ECO and sign-off again (about 2 hours). The same cause moved
  the divided clocks about 0.15 ns later through the ECO's divider buffer.
* Electrical, signoff-4: 300 fF, the Liberty's load limit, exceeded on the
  read-word registers of banks 3 and 6 (361 to 366 fF), and the SRAM's
  input slew limits on bank 3's B_REN, B_MEN and A_ADDR[1] (1.299 ns at
  slow, limit 0.595). The ECO's repair works to the same limits but judges
  nets by its own wire estimates, or none for the nets it makes, which lie
  below the routed wires; the scratch session above found the loads with
  30% margins, and bank 3's A_ADDR[1] needs a buffer at the pin beyond that.
* Clock insertion delay at slow, the project's clock report (signoff-4):
  clk_core 3.276 ns (target 2.7), clk_div2 3.188 and clk_div4 3.241 ns
  (target 3.0), and clk_core's own skew 0.624 ns (target 0.6); the skews
  between domains and the fast corner pass. Three attempts have missed the
  insertion: route-5's tree (2.570, 2.891, 3.149 ns routed, with skew
  misses), route-6's (the skews met, insertion up by the divider, mux and
  hold-back; 3.257, 3.062, 3.231 ns) and tree-3 (branch tree-3, not merged:
  0.3 to 0.4 ns less at the tree stage). What limits it: the divided clocks'
  own cells take about 1.1 ns at slow (divider, mux, clock gate) on top of
  3.4 mm from the west-edge clk_core port to the far front ends, and the
  0.6 ns skew target between domains ties clk_core to them. route-7 rebuilt
  the same tree structure and its clk_core spread came out wider (0.638 ns
  routed, against route-6's 0.367).
* Release 1.0 has not been made: it waits for a signed-off database, and
  the release run from a clean clone (about five hours on this machine)
  has not been started.
* The hand-off views (LEF, Liberty) are those of signoff-4's layout, which
  is not signed off. The models carry no OCV and one (late) clock-to-output
  figure per output (views-2 lists the margins).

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
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC of the layout that VARIANT names (`HANDOFF=views` also refreshes the committed LEF and Liberty) |
| `make port-windows` | the data windows of seg_* and out_* at the pins against seg_clk and out_clk, per corner, on the routed block with sign-off's extraction |
| `make views-check` | reads the committed LEF and Liberty into an empty top and holds pins and arcs to the routed block within 5 ps |

Every flow step runs at 12 threads (FLOW_THREADS in flow/Makefile, pinned:
a step repeats exactly only at the same count); a rebuild from an empty
folder takes about five hours on the 15-core development machine (route-7:
placement 17 minutes, tree and hold passes 35, global routing 35, detailed
routing 65, the ECO 72, views 2, sign-off 50).

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
