tree-3: where route-6's 3.6 ns of insertion delay goes, and 0.3 to 0.4 ns less
===============================================================================

tree-3 is the third attempt at the clock tree's insertion delay, after
route-5's tree and route-6's. It reads route-6's tree level by level, then
builds the tree stage again from route-6's placement (its ``3_place.odb``,
commit 055a19c) with two changes to ``flow/post_cts.tcl`` that cut the
insertion delay and a third that wins back the skew they cost. The flow
change is on branch ``tree-3`` (commits 1fcbe97, a16ce93 and cb1bbb3, on top
of b840a83) and is not merged.

Reading route-6's tree
----------------------

route-6's ``4_cts.odb`` was timed at the slow corner with the flow's layer
values (``flow/layer_rc.tcl``, wire capacitance times 1.12), in the clock
report's terms: latest rising arrival from the clk_core port edge, with the
SDC's derates. This reads each clock about 0.12 ns later than
``scripts/clock_report``, which takes the platform's values unscaled. Every
branch is balanced to the slowest one, so the path to explain is the
slowest one that no balancing buffer lengthens. It ends at a clk_div4
register behind a front end's clock gate:

==============================================================  ========  ========
stage                                                           delay ns  arrival
==============================================================  ========  ========
trunk to the distribution point, 3 x buf_16 over 1,400 um       0.774     0.774
divider flop (sdfrbpq_1), clock to Q                            0.496     1.270
divider's clock mux (mux2_2)                                    0.250     1.520
clk_div4 trunk, 2 x buf_16 over 970 um                          0.542     2.062
tree to the 16 clock gates, 3 x buf_16 (last net 1,206 um)      0.742     2.804
front end 8's clock gate (slgcp_1)                              0.337     3.141
three buf_16 levels under the gate                              0.507     3.648
==============================================================  ========  ========

The latest register of all, a merge register south of the SRAM row at
3.755 ns, carries 1.53 ns of padding: 0.68 ns in the five buf_2 that hold
clk_core back against the dividers, 0.62 ns in five more from the branch
balance, and 0.23 ns in two of the tree builder's delay buffers. Its other
2.22 ns are the same trunk, two repeaters to the south and a tree of six
levels. Along each traced path the wires themselves take 0.58 to 0.72 ns
and the cells 2.9 to 3.2 ns, over 14 to 23 cells.

The cause has three parts:

* The point's net also fed the scan input of the clk_spi mux, which stands
  by the register port about 800 um away. With that wire, the last trunk
  stage took 0.35 ns instead of 0.22 ns, and its 0.36 ns of slew at the
  dividers' clock pins put their clock-to-Q at 0.50 ns instead of 0.41 ns.
  Every clock was 0.21 ns later for it.
* The tree builder pads each clock up to its slowest clock gate subtree as
  its own model sees it, and overshoots. Once the first cause was removed,
  clk_div4's latest padded register came 0.20 ns after its latest register
  with no delay buffer above it (with Metal4's values, which the branch
  balance uses), and the branch balance lifted every other branch to that
  register.
* The rest is structural. The divided clocks' own cells (divider, mux and
  clock gate) take 1.08 ns at slow, on top of about 3.4 mm from the
  west-edge port to the far front ends. Without its hold-back, clk_core's
  own tree ends at about 2.35 ns on the clock report's values once the
  first cause is removed, but the 0.6 ns limit on the skew between domains
  ties it to the divided clocks.

The estimate gives every clock net the platform's clock wire values
(2.49 ohm and 0.145 fF per um, Metal2's resistance and four times
Metal4's), and the flow gives the router no clock layers: route-5's routed
clock wires lay 34% on Metal2, 38% on Metal3, 20% on Metal4 and 9% on
Metal5 (258 mm). Given Metal4's values for the clock wires, the same
session reads route-6's clocks 0.33 to 0.40 ns earlier. The wire
resistance is therefore a third to a half of the overshoot over the
targets, and the number of stages is the rest.

Change
------

* The clk_spi scan input takes the point's net through a buf_8 at the point
  (1fcbe97). The dividers' clock pins now see 0.13 ns of slew and arrive at
  0.619 ns on the clock report (0.734 ns before).
* Before the branch balance, a tree builder delay buffer is taken out where
  the registers below it stay within 0.05 ns of the latest register of their
  branch with no delay buffer above it, at most one on a path per round
  (a16ce93). It took out 9 of the 67 that the tree builder had inserted.
* With the two changes above, clk_core's earliest registers came 0.59 ns
  before clk_div4's latest on the clock report. They are registers that the
  tree builder hangs straight on a buffer one level above its leaves.
  Registers more than 0.3 ns ahead of their branch's latest (with Metal4's
  values) now get a buf_8 of their own (cb1bbb3): 41 registers behind 34
  buffers.

The tree stage ran twice, in build folders of its own from route-6's
placement results, with 4 threads: run 1 with the first two changes and
run 2 with all three. The spi tap alone was built once without the timing
repair, which leaves the clock tree alone (the same build with route-6's
scripts gave route-6's clock report figure for figure).

Results
-------

``scripts/clock_report`` on each ``4_cts.odb``, placement estimate, in ns
(targets: insertion 2.7 for clk_core and 3.0 for the divided clocks, skew
0.6). Run 2's whole report is in ``tree-3/clock_report_tree.txt``.

=====================  ========  ========  ========  ========
figure                 route-6   spi tap   run 1     run 2
=====================  ========  ========  ========  ========
**slow**
clk_core insertion     3.643     3.459     3.231     3.231
clk_div2 insertion     3.585     3.407     3.267     3.268
clk_div4 insertion     3.616     3.421     3.310     3.311
clk_core skew          0.495     0.509     0.510     0.386
clk_div2 skew          0.288     0.288     0.288     0.288
clk_div4 skew          0.219     0.219     0.257     0.257
clk_core/clk_div2      0.438     0.457     0.546     0.424
clk_core/clk_div4      0.469     0.472     0.589     0.467
**fast**
clk_core insertion     1.946     1.805     1.716     1.716
clk_div2 insertion     1.919     1.780     1.722     1.723
clk_div4 insertion     1.991     1.847     1.794     1.795
clk_core skew          0.350     0.350     0.357     0.305
clk_div2 skew          0.174     0.174     0.174     0.174
clk_div4 skew          0.209     0.209     0.214     0.214
clk_core/clk_div2      0.323     0.325     0.364     0.312
clk_core/clk_div4      0.395     0.391     0.436     0.384
=====================  ========  ========  ========  ========

Every skew stays within its target at both corners, and in run 2 every one
is at or below route-6's except clk_div4's own (0.257 against 0.219 ns at
slow, 0.214 against 0.209 ns at fast).

seg_clk now reaches its pin 2.922 to 3.269 ns after the clk_core edge at
slow and out_clk 2.803 to 3.151 ns (route-6: 3.258 to 3.640 and 3.091 to
3.468 ns).

Read with Metal4's values for the clock wires (a copy of the report script,
outside the repository), run 2 gives 2.959 ns for clk_core, 2.949 ns for
clk_div2 and 2.982 ns for clk_div4 at slow, skews of 0.314 ns or less,
where route-6 gives 3.386, 3.270 and 3.325 ns.

The tree stage's own timing at the end of ``4_1_cts.log`` (three corners,
scan_en held)::

    route-6  Timing slow setup WNS  -0.496 ns TNS    -0.822 ns, hold WNS   0.109 ns TNS    0.000 ns
    route-6  Timing typ  setup WNS   1.724 ns TNS     0.000 ns, hold WNS   0.124 ns TNS    0.000 ns
    route-6  Timing fast setup WNS   2.675 ns TNS     0.000 ns, hold WNS  -0.138 ns TNS   -5.926 ns
    run 2    Timing slow setup WNS  -0.163 ns TNS    -0.249 ns, hold WNS   0.096 ns TNS    0.000 ns
    run 2    Timing typ  setup WNS   1.852 ns TNS     0.000 ns, hold WNS   0.115 ns TNS    0.000 ns
    run 2    Timing fast setup WNS   2.736 ns TNS     0.000 ns, hold WNS  -0.071 ns TNS   -2.207 ns

Before the repair the slow corner read -1.019 ns of setup (TNS -296.0 ns)
and -1.724 ns of hold on route-6, against -0.939 ns (TNS -139.3 ns) and
-1.515 ns on run 2. Run 1 ended at -0.168 ns of setup and -0.071 ns of
hold at fast.

The one-corner hold passes of ``make cts`` then ran on run 2's database,
which leaves the clock report's figures unchanged:

======================  ==============================  ==============================
hold WNS (ns) of pass   route-6                         run 2
======================  ==============================  ==============================
func, slow              +0.269                          +0.270
func, fast              -0.002 to +0.099, 163 buffers   +0.001 to +0.099, 155 buffers
scan_shift, slow        -1.239 to +0.099, 152 buffers   -0.801 to +0.100, 58 buffers
scan_shift, fast        -0.089 to +0.101, 374 buffers   -0.108 to +0.101, 427 buffers
======================  ==============================  ==============================

Lines from run 2's log::

    Scan clock of u_clock_gen.u_spi_mux.u_cell on clk_spi_scan_tap
    Removed 9 tree builder delay buffers
    41 early registers behind 34 buffers of their own
    Branches after balance: clk_core_main     3901 registers 2.654 to 2.953 ns
    Branches after balance: clk_core_south    1356 registers 2.758 to 2.921 ns
    Branches after balance: clk_div4          2352 registers 2.847 to 2.995 ns
    Branches after balance: clk_div2           429 registers 2.757 to 2.975 ns

Global routing of run 2
-----------------------

Run 2's database went on through global routing (``do-5_1_grt`` and the
one-corner hold passes of ``make grt``, 4 threads, in the branch's worktree;
commit b9fd7e7 of the branch makes the thread count a setting). At the end
of the global routing stage, three corners in one session with sign-off's
capacitance scaling::

    route-6  Timing slow setup WNS  -0.401 ns TNS    -0.834 ns, hold WNS   0.152 ns TNS    0.000 ns
    run 2    Timing slow setup WNS  -0.152 ns TNS    -2.561 ns, hold WNS   0.353 ns TNS    0.000 ns
    run 2    Timing typ  setup WNS   1.902 ns TNS     0.000 ns, hold WNS   0.173 ns TNS    0.000 ns
    run 2    Timing fast setup WNS   2.780 ns TNS     0.000 ns, hold WNS  -0.014 ns TNS   -0.014 ns

The hold passes in func at both corners and in scan_shift at slow ended;
the last, scan_shift at fast, stopped in its incremental global route::

    [ERROR GRT-0183] Net net42502: heap underflow during 3D maze routing.

so run 2 has no global-routed database with all its hold passes. That
error is the router's (GRT-0183), on a net that the pass had just changed;
it was not looked into further.

For scale: route-6's clock report fell by 0.29 to 0.39 ns at slow between
the tree stage's estimate and sign-off's extraction of the routed block
(clk_core 3.643 to 3.257 ns, clk_div2 3.585 to 3.062, clk_div4 3.616 to
3.231). The same fall would bring run 2 to about 2.85 ns for clk_core and
2.9 ns for the divided clocks: an estimate, not a measurement.

Still open
----------

Insertion still misses at slow on the clock report, by 0.53 ns on clk_core
and 0.27 and 0.31 ns on the divided clocks. All figures are placement
estimates at the tree stage: nothing of tree-3 was routed or extracted.
Clock wires on Metal4 and Metal5 (a clock layer range for the router, or a
non-default rule) were not tried, since only a routed run can show their
effect. The three changes were judged only on route-6's placement.
