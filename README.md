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

*Placed cells of the layout of the mended RTL (signoff-11a, `make release` at
a564856 from an empty build folder; the ECO's func round result, whose
scan_shift round did not finish), with the wiring hidden, coloured by unit:
front ends green, queue banks yellow, merge cyan, coder and packer magenta,
output FIFO red, clock generation dark green, registers and register port
blue. Clock tree and repair buffers are grey. Logic whose name carries no unit
is shown in the unit of the named flops it connects to. The boxes are the nine
SRAMs (banks 0 to 7 and the output FIFO); the notch in the north-east corner is
empty.*

## Targets and results

**The table below is of the previous layout** (signoff-9d and signoff-10a,
RTL 0d6b04a, before the RTL mend of signoff-11), which passed the sign-off
command. The mended RTL (a564856) has been laid out once (signoff-11a) and is
**not signed off**; its figures are in Status and runs/signoff-11.rst. Rows
that name an older run are of an earlier layout or of the RTL alone, as the
row says. Function figures of the mended RTL, at 3004390 (same RTL as
a564856): bench 16 of 16, coverage 100% lines (766 of 766) and branches (296
of 296), mutants 29 of 30 and 19 of 20 caught.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow | 8.51 ns period | WNS +0.034 ns (sign-off, func, slow) | signoff-9d |
| hold, func and scan_shift | 0.05 ns uncertainty | worst +0.052 ns over every mode and corner | signoff-9d |
| hold, per mode and corner | 0.05 ns uncertainty | func +0.237 slow, +0.141 typ, +0.065 fast; scan_shift +0.201 slow, +0.106 typ, +0.052 fast; output hold worst +0.082 ns (scan_shift, fast) | signoff-9d |
| slew, load, fanout | Liberty and SRAM pin limits | all pass; worst SRAM input slew 0.512 ns (0.595) at slow, load 265.4 fF (300), fanout 5 (8) | signoff-9d |
| clock slew, typ | 150 ps | 86.2 ps | signoff-9d |
| throughput (workload) | at least 995 hits per 1000 cycles | 997 | signoff-9d |
| token bits x100 (workload) | 1500 to 1600 | 1550 | signoff-9d |
| uncontended latency | at most 32 clk_core cycles | 16.0 cycles, a lone hit from its capture edge to out_data (bench test latency) | signoff-3 |
| divided clocks leave reset in phase with clk_core | in phase | checked in every bench run on every clk_core edge after release, and at every clk_div4 phase by test resets: pass | signoff-9d (bench 16 of 16) |
| size | about 31,000 cells | 51,145 logic cells, buffers and ties aside (98,969 in synthesis with its buffers) | signoff-9d |
| outline | L, 1.2:1, notch 35% x 40% | die 2476.80 x 2063.88 um, notch 866.88 x 824.04 um | signoff-9d (floorplan of route-5) |
| die area | at most 5,112,000 um2 (bounding box) | 5,111,818 um2, goal passes | signoff-9d |
| L core area | from the floorplan | 4,302,109 um2 | route-5 (floorplan unchanged) |
| utilization at floorplan | 52% | 52.3% | route-5 (floorplan unchanged) |
| global route overflow | none | 0 | signoff-9d |
| DRC, LVS, antennas | clean | 0 (main rules), clean, 0 | signoff-9d |
| coverage | 90% lines and branches | 100% lines (690 of 690), 100% branches (269 of 269) | signoff-9d |
| mutants | 85% all, 70% control | pass, 29 of 30 and 19 of 20 caught | signoff-9d |
| insertion delay, slow | 2.7 ns clk_core, 3.0 ns divided | clk_core 2.584 to 3.012 (SRAM pins 2.892 to 2.963), clk_div2 2.882 to 3.084, clk_div4 2.915 to 3.095 ns (miss; see Open) | signoff-9d |
| skew within a domain, slow | 0.6 ns | clk_core 0.428, clk_div2 0.202, clk_div4 0.180 ns | signoff-9d |
| skew between domains, slow | 0.6 ns | clk_core/clk_div2 0.500, clk_core/clk_div4 0.510 ns | signoff-9d |
| insertion and skew, fast | as at slow | all pass: insertion 1.137 to 1.370 ns, skew within 0.202 ns, between 0.232 ns | signoff-9d |
| seg_clk latency from clk_core | for the chip owner | 2.801 to 3.112 ns slow, 1.255 to 1.395 ns fast (out_clk 2.716 to 3.028 and 1.202 to 1.337 ns) | signoff-9d (clock report) |
| data windows at the forwarded clocks | usable by the chip | seg_credit, out_data, out_valid change 0.19 to 1.58 ns after their clock's edge at the pin; inputs need 2.082 ns setup, -1.465 ns hold at seg_clk (slow); pass at both corners | signoff-10a (port windows) |
| scan shift through every chain | 8 chains | 8,123 scan flops on 8 chains, all pass | signoff-9d |
| four-state reset check | no unknown control output | pass on the RTL and on the routed netlist | signoff-9d |
| power, workload | for the chip owner | 71.3 mW | signoff-9d |
| static IR drop | 3% per rail | 0.132% VDD, 0.175% VSS worst | signoff-9d |
| DC electromigration | LEF limits | pass | signoff-9d |

## Status

**Main** (this branch) holds the RTL mend of three defects found at the ports
(runs/signoff-11.rst): joins that never happened for a receiver level with
the joined ones or behind them; joins, restarts and the window judged on
6-bit tags while deliveries can part by 32 frames or more (front ends now keep
24-bit frame numbers); and a register read acknowledged across rst_n with a
reset value. Each has a bench test that failed before the mend and passes
after it.

Its layout is **signed off by the sign-off command** (runs/signoff-12.rst):
signoff-11a's base stages (`make release` at a564856 from an empty build
folder) with the ECO of f26915a, which makes no buffer move in setup repair,
repairs setup in a second func round on sign-off's extraction of the first,
and lists router markers that the database does not bear out. On that
layout, with the committed views of da0fe1d (signoff-12b, `signoff run
signoff/epk.toml -D variant=eco`):

    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

* setup, func, slow: +0.035 ns; hold, worst over modes and corners: +0.036 ns;
* DRC (main rules), LVS and antennas clean; power 73.7 mW; cell area
  1,329,840 um2, wire 5.51 m (signoff-12a);
* project checks on signoff-12a: scan shift through 8 chains (8,656 scan
  flops), four-state check on RTL and netlist, EM: pass; clock report: MISS
  on the insertion at slow (row in signoff/pending, figures below in Open);
* `make release JOBS=12` from an empty build folder (signoff-12c, started at
  c76b417 with f26915a pulled in before its ECO) rebuilt the same layout: its
  Liberty differs from the previous committed views in exactly the entries
  that signoff-12a's does; it read the committed views before da0fe1d, so
  both of its verdicts failed rebuilt alone (30 checks and the release bars
  otherwise passed). A from-empty release after da0fe1d was not run.

The table above is still the previous layout's; signoff-12's figures are in
runs/signoff-12.rst. The layout picture is of signoff-11a's func round result
(the same placement before the last two ECO rounds).

Utilization at the floorplan is 54.7% against the 52% starting target (row
in signoff/pending; the die is held by the specification's die-area limit).
The views in views/ and the table above are of the previous layout. Next
steps: clear the scan_shift round's short (for example by a placement change
of bank 5's reset fanout before routing), then `make signoff` and the views.

**Release 1.0** (tag v1.0) is release-1's layout, an older one (records in
runs/release-1.rst), which passed the release bars.

RTL freeze: commit a2e5416. The RTL changed after it for three defects that
bench tests at the ports found against the specification (runs/signoff-11.rst):
a segment enabled in a running merge never joined when its receiver was level
with the joined ones or behind them; joins, restarts and the window judged
6-bit tags while deliveries can part by 32 frames or more; and a register read
answered just before rst_n fell was acknowledged while rst_n was low with a
reset value. The RTL of this layout is a564856; later commits change the
bench and the documents only.

Closed on the previous layout (signoff-10a, RTL 0d6b04a), and still to be
repeated on the mended RTL: the flow from an empty build folder to a GDS with
a clean DRC and LVS, the timing ECO, every check of the sign-off command,
scan, the four-state check, EM, the forwarded-clock windows, the hand-off
views and the correlation of the flow's figures with sign-off's. Closed on
main: the specification and interface with the mended rules, the protocol
models (link model on the mended rules, 251 s), the testbench with its new
tests, coverage and mutants, and CI (`.ci/run`; this landing's run is made by
the landing itself).

Open (signoff/pending has rows for the clock insertion and the utilization):

* Utilization at the floorplan, 54.7% against 52% (signoff-11a).
* Clock insertion at slow, the project's clock report (signoff-12a):
  clk_core registers 3.257 to 3.601 ns and SRAM clock pins up to 3.598 ns
  (target 2.7), clk_div2 up to 3.561 and clk_div4 up to 3.396 ns (target
  3.0); signoff-9d, before the RTL mend, had 3.012, 3.084 and 3.095 ns.
  The skews pass (clk_core 0.344 ns within, clk_core/clk_div4 0.600 ns
  against 0.60 at slow), and the fast corner passes.
  Three attempts have missed the insertion: route-5's tree, route-6's and
  tree-3 (runs/tree-3.rst); the branch balance of signoff-8b, 8u and 9
  lowered it (3.285 to 3.012 ns on clk_core). What limits it: the divided
  clocks' own cells take about 1.1 ns at slow (divider, mux, clock gate) on
  top of 3.4 mm from the west-edge clk_core port to the far front ends, and
  the 0.6 ns target between domains ties clk_core to them; the main
  branch's own spread (about 0.4 ns) then puts clk_core's latest register
  above 2.7 ns. The block is not signed off in full while this row stays
  in signoff/pending.
* The hand-off models carry no OCV and one (late) clock-to-output figure
  per output (views-2 lists the margins), and the LEF abstract carries no
  antenna figures (`make pin-antenna` lists them; doc/integration.rst says
  what the chip must do).

Weaknesses found and not settled:

* The register port's mend leaves a timing-level race: if rst_n falls
  within a few ns of the clk_spi edge at which the port takes the
  acknowledge, that edge's flops can see the clears of the core reset arrive
  unevenly. Sign-off does not judge reset-domain crossings, and the bench
  does not reach it.
* The link model takes 251 s of its 300 s limit (doc/models.rst), so a
  slower or busier machine can time it out. It does not reach the far
  cases (32 or more frames apart) of the mended rules; the bench's
  restarts test covers those.
* `make lint` stops on the cell library's models with the Verilator of this
  machine (MODMISSING on the kit cells and the SRAM); the same lint with the
  library files given with `-v` stops on errors in the kit's own models and
  reports nothing in rtl/. Sign-off's design and bench checks ran.
* The ECO repairs setup without the unbuffer move, because with it the
  router stopped with GRT-0703 after a buffer removal (signoff-6a, 7d); the
  cause named in flow/eco.tcl is assumed, not shown.
* One reset net in bank 1 kept an antenna ratio of 279 against 200 through
  three repairs in signoff-7e and 7f; the later routing cleared it, and the
  cause was not found.
* Some paths detour across the SRAM row: on signoff-8b's layout the worst
  ran from bank 5's register in the bottom band through the merge to a gate
  beside bank 5 and up 1,500 um to a prefetch register at the top edge
  (runs/signoff-8.rst). Placement keeps the merge's logic apart from the
  banks' only by their connections.
* The ECO's input port step of c713c20 built load pin names that the timer
  does not find, so on signoff-9a's layout scan_in[4] kept no buffer while
  the log said it had one; fixed in 9803696 (it now fails if a port stays
  bare).
* Until 95e4d15 the ECO timed each net that its hand steps changed (port
  buffers, SRAM slew buffers) with the SPEF's wire of the net as it was, so
  those paths read pessimistic in the ECO; now such nets are estimated.
* The ECO's figure and sign-off's differ: +0.115 ns against +0.034 ns on
  signoff-9c and 9d. correlation-2 (runs/correlation-2.rst) traced it path
  by path: placement estimates of the nets that the ECO makes or changes
  scatter from 0.74 to 1.22 times the routed wire (10th to 90th
  percentile, no bias in sum), and nets routed again after the ECO can
  come out longer (one from 64.9 to 103.4 fF). Sign-off's worst endpoint
  read +0.164 ns in the ECO, above its 0.1 ns margin, so the repair never
  took it. Since c76b417 a second func round repairs on sign-off's
  extraction of the first round's routed result (signoff-12).
* Until 3aee8bb the ECO timed the nets that its own port, SRAM slew and
  long-wire buffers drive with no wire, since reading the SPEF took their
  estimate away (correlation-2; 15 nets on signoff-9d, none on its 35
  worst endpoints).
* On signoff-9a the ECO's later repair calls strung chains of 10 and 21
  buffers that the ECO read as gains and sign-off timed at 1.2 and 2.3 ns;
  since c76b417 no call takes the buffer move (signoff-11a's first call
  strung 40 buffers within 31 um on a max-delay path that sign-off then
  read at -0.345 ns). Each chain buffer timed by its placement reads a few
  ps short; why the repair builds such chains was not found.

DRC runs the kit's main rules, as at a release: over 5 mm2, the extra rules
had not finished after 90 minutes in signoff-1 (`[decks] extra_rules = false`
in signoff/epk.toml). Density was not checked.

The size is 2.0 times the requirements' estimate of 31,000 cells: sign-off's
size check counts 60,491 logic cells at c0e1fbd (51,145 before the RTL mend).
SKID_DEPTH is 2, the smallest accepted depth. In the synthesis with the
hierarchy kept (cc5ae3d) each front end has 1,079 cells (595 before the mend)
and the merge 36,839 (26,380 before); the 24-bit frame numbers, the joins'
judgement on them and the start search make the difference, and the register
file's 35 counters (about 7,600) most of the rest. The specification's Merge
size section names two parts of the merge that the function does not need
(about 5,200 cells in trial syntheses); they stay, and removing them is the
next step for the utilization row in signoff/pending.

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
folder to the end of `make signoff` took 1 hour 38 minutes on the 15-core
development machine (signoff-8a: synthesis, floorplan and placement 6
minutes, tree and hold passes 9, global routing and hold passes 9,
detailed routing 13, the ECO with its two extractions 32, views 3,
sign-off 14 and the project's own checks 11), and `make release` 18
minutes more for the release bars.

build/ is a link to a folder under /var/cache on the development machine and is
never committed; CI and a release run start with it empty.

The block is flat (one level, epk), so there is no flat timing across a
hierarchy to check.
