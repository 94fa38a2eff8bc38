repro-1: route-7's routing again, without a hand
=================================================

route-7 was resumed by hand once: its scan_shift hold pass at fast after
global routing stopped on a router error (GRT-0183), the pass was changed to
catch it and route every net again in a session of its own (commit
2c96d82), and that pass was rerun by hand on the database the first three
passes had left, its stamp written by hand. A release run from a clean
clone takes the committed path without a hand, so repro-1 checks that this
path gives route-7's database.

What ran: route-7's results up to the clock tree stage (``4_cts.odb`` with
its hold stamp, and every earlier stage) copied with their dates into a
variant of their own (repro), then ``make -f flow/Makefile grt
FLOW_VARIANT=repro`` at commit 7904df7 (12 threads): global routing and the
four hold passes, as a clean rebuild runs them.

The scan_shift pass at fast stopped in its incremental global route as in
route-7, and the pass went on by itself::

    [ERROR GRT-0183] Net _036293_: heap underflow during 3D maze routing.
    hold_pass: the incremental global route stopped (GRT-0183); every net is routed again
    Metal2          273079        144688           52.98%             0 /  0 /  0
    Metal3          473510        202536           42.77%             0 /  0 /  0
    Timing fast setup WNS  17.270 ns TNS     0.000 ns, hold WNS  -0.008 ns TNS   -0.008 ns

make wrote the stage's stamp itself and ended without an error. The stage
took 24 minutes (global routing 19, the four passes 5, the full route
inside the last pass included).

Comparison with route-7's ``5_1_grt.odb`` (a one-off OpenDB script, not
kept in the repository, that reads both and compares every instance's
name, master, location and orientation, every net's pins and every net's
route guides):

==========================  ==========  ==========
figure                      route-7     repro-1
==========================  ==========  ==========
instances                   69,098      69,098, all equal
nets                        68,883      68,883, pins equal
route guides                636,363     636,363, every net's equal
file size (bytes)           68,263,006  68,261,998
==========================  ==========  ==========

The two databases hold the same placement, netlist and guides; the files
differ in 1,008 bytes of something that the comparison does not read.

Detailed routing then ran on the repro database (``make -f flow/Makefile
route FLOW_VARIANT=repro``, 12 threads, 53 minutes with the flow's antenna
repairs). Its violation counts, iteration by iteration, were route-7's
(18,438, 3,686, 3,002, 42, 0 in the first route, and the same sequence in
each of the three reroutes after antenna repair), and the routed database
is byte for byte route-7's::

    c85e670c34d5f3c5eac26795c4cd0897024fefc2  base/5_route.odb
    c85e670c34d5f3c5eac26795c4cd0897024fefc2  repro/5_route.odb

So the committed flow, without a hand, gives route-7's routed block from
route-7's clock tree database. The stages before it (synthesis to the
clock tree) ran in route-7 from an empty build folder without a stop. Not
run here: those stages again, the finish stage, the ECO and sign-off; a
clean-clone release run covers them.

Later: release-1 found that the stages before the clock tree do not
repeat. Synthesis and the first floorplan step gave route-7's files byte
for byte, but the macro step did not (it removed tie cells in the order of
their handles' addresses), and the placement differed from there on. What
repro-1 shows holds from a given clock tree database only.
