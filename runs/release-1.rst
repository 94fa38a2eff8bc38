release-1: release 1.0 from a clean clone
=========================================

What ran: ``make release JOBS=12`` in a fresh clone of commit f4b964e,
with an empty build folder (a real folder inside the clone) and an empty
HOME, on the 15-core development machine, from 01:19 to 05:34 (make ended with exit 2, since both verdicts failed). The
target runs ``make signoff VARIANT=eco`` (the whole flow from synthesis,
the timing ECO, the views, ``signoff run --record`` and the project's own
scripts, the committed views not refreshed), then ``signoff run
signoff/epk.toml -D variant=eco --release``.

The flow ran to its end without a stop and without a hand (12 threads):

======================  ========  ==============================================
stage                   minutes   figures (flow's own, slow unless stated)
======================  ========  ==============================================
synthesis               1.5       98,495 cells
floorplan and grid      0.5
placement               11.5      after legalization WNS -1.684 ns (no tree)
clock tree              13        WNS -0.004 ns, hold +0.100 ns
tree hold passes        3.5       one mode and corner a session
global routing          30        overflow 0; WNS -0.368 ns (one endpoint)
global route hold       3.5       no router stop this time
detailed routing        47        0 violations
GDS and report          3
ECO, func round         30        sign-off's SPEF: WNS +0.170 ns before,
                                  +0.090 ns after repair (0.1 ns margin)
ECO, scan_shift round   26        hold +0.183 / +0.107 / +0.058 ns
======================  ========  ==============================================

The layout is not signoff-5's. Placement already differed from route-7's
(legalized HPWL 4,102,122 um against 4,093,751 um) although synthesis and
the first floorplan step gave the same files byte for byte. The macro step
removes the tie cells that it replaces in the order of their handles, and
a handle's text is its address, which changes from run to run: two runs of
that step from one floorplan database, in one folder, gave two different
databases (the same instances, placed alike, but created in another order),
and global placement then went its own way. repro-1, which started from
route-7's clock tree database, did not reach this step. The fix (removal
in the order of names, with two runs of the floorplan steps then giving one
database byte for byte) comes after this release, since the release's
tree must stay the one that ran.

First verdict, ``make signoff`` (``signoff run -D variant=eco -j 12
--record``), as printed::

    FAIL  rebuilt      1 of 5 items passed, 3 s
            fail views/epk_top_func_fast.lib: 3133 entries differ from build/views/epk_top_func_fast.lib: ...
    SIGNOFF FAIL epk (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

The committed Liberty files were those of signoff-5's layout, and the
rebuilt check holds them to the views of the layout it judges; the LEF
came out equal. The lock check was not applicable: the clone stood where
no copy of the specification's limits was beside it to compare. Every
other check passed.

Second verdict, the release bars (``signoff run signoff/epk.toml -D
variant=eco --release -j 12``, same clone and build)::

    FAIL  rebuilt      1 of 5 items passed, 3 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL epk (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults

The record check held the run's figures to those that the first verdict's
run had just written to the clone's ``runs/signoff.csv``.

The project's own scripts in ``make signoff`` on this layout:

=====================  ==============================================================
check                  result
=====================  ==============================================================
scan shift             PASS: 8,107 scan flops on 8 chains, every chain shifted
four-state check       PASS on the RTL and on the routed netlist
clock report           FAIL at slow (4 insertion figures), PASS at fast; see below
EM                     PASS
views read-back        FAIL against the committed views of signoff-5's layout
                       (1,199 to 1,224 arcs over the 5 ps tolerance a session)
=====================  ==============================================================

Views of this layout: the LEF and the four Liberty files that release-1
built (``build/views``) were copied into views/ (commit 4825620, with the
figures that its ``--record`` wrote in ``runs/signoff.csv``), which is
what ``make signoff HANDOFF=views`` does. On release-1's build folder,
unchanged, a second clone at commit 4825620 (its build folder a link to
release-1's, beside the repository's usual place) then ran:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

Every other check passed as in the first run (DRC 590 rules with 0
markers, LVS of 497,492 instances, 69,940 nets and 679 ports).

and ``make views-check`` (read-back of the committed views against the
routed block, its own folder): PASS at both modes and corners, within
3.5 ps at slow and 3.1 ps at fast (out_data), tolerance 5 ps.

Sign-off's figures (``signoff run --record``, release-1)::

    epk,setup_slack_ns,0.206316
    epk,hold_slack_ns,0.054649
    epk,power_mw,70.7342
    epk,cell_area_um2,1.16279e+06
    epk,wire_length_um,4.56115e+06

=============================  ==============================  ==============================
item (sign-off)                signoff-5 (eco-6 of route-7)    release-1
=============================  ==============================  ==============================
func setup, slow               +0.185 ns                       +0.206 ns, u_merge
                                                               head_offset[22] to
                                                               prefetch[893]
func setup, typ / fast         +2.586 / +3.109 ns              +2.323 / +2.947 ns
func hold, slow / typ / fast   +0.137 / +0.090 / +0.058 ns     +0.172 / +0.101 / +0.055 ns
                                                               (bank 3 read pointer into
                                                               SRAM B_ADDR[0])
scan_shift hold, fast          +0.058 ns; output +0.064 ns     +0.055 ns; output +0.062 ns
slew, slow                     0.503 ns (0.595)                0.428 ns (0.595), bank 2
                                                               B_ADDR[3]
load                           258.8 fF (300)                  279.4 fF (300)
fanout                         8 (8)                           5 (8)
clock pin slew, typ            143.3 ps (150)                  75.0 ps (150)
IR drop VDD / VSS              0.093% / 0.221%                 0.147% / 0.177%
power, workload                69.83 mW                        70.73 mW
cell area                      1,160,070 um2                   1,162,795 um2
DRC / LVS / routing            0 / clean / 0                   0 / clean / 0
=============================  ==============================  ==============================

Clock report (``runs/release-1/clock_report.txt``), slow: clk_core
registers 2.659 to 3.036 ns (target 2.7), clk_div2 2.812 to 3.077 and
clk_div4 2.927 to 3.133 ns (target 3.0), clk_core SRAM clock pins up to
3.036 ns (2.7); skew within clk_core 0.377 ns, between domains 0.418 and
0.474 ns, all within 0.6. Fast: every figure passes. Against signoff-5,
clk_core's latest register is 0.23 ns earlier and its skew passes; the
insertion targets are still missed, by 0.34 ns (clk_core) and 0.13 ns
(clk_div4).

Port windows (``runs/release-1/port_windows.txt``, ``make port-windows``
on this layout): PORT WINDOWS PASS at both corners; seg_credit changes
0.806 to 1.415 ns after the seg_clk edge at the pin (slow), out_data and
out_valid 0.539 to 1.430 ns after out_clk; seg_word and seg_valid need
2.122 ns setup and -0.972 ns hold at seg_clk's pin at slow.

Hand-off files of release 1.0, as ``make views`` built them in release-1
(``build/views``; GDS, netlist, SPEF and SDC are not committed, the LEF
and Liberty files are, in views/ since commit 4825620). Their SHA-1 sums
are in ``runs/release-1/views.sha1``::

    b23061568dee2d1bb9262ac5b398fabda79a0035  epk_top.gds
    57d78ae1cc7bfdb2f036e381988c0370fc5bbbdc  epk_top.v
    d05fa02b0af4be73c57501b19d1d21d7cbb9e695  epk_top.lef

Antenna figures of the ports (``make pin-antenna`` on this layout, a
report and not a check; ``runs/release-1/pin_antenna.txt``): of 585
inputs, 9 have an antenna diode inside; gate area on an input's net 0.1092
to 1.4508 um2 (clk_core); outputs driven with 0.68 to 2.83 um2 of drain
diffusion.

What this run leaves open: the clock insertion targets at slow (pending,
see the README), and a flow that repeats its layout. Until the second is
shown, ``make release`` from a clean clone will build a layout whose
Liberty differs from the committed one, and its first verdict will fail
on rebuilt as here; the release then takes the views of the layout that
it built, as done above.

After the tag, at v1.0's tree (commit c5fb196) and on release-1's build,
unchanged, the release bars ran once more (``signoff run signoff/epk.toml
-D variant=eco --release -j 6``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epk: 31 passed; not applicable: frozen, levels, faults

and CI (``bash .ci/run`` in a clean clone of v1.0, ``env -i`` with PATH,
PDK_ROOT and an empty HOME) passed in 20 minutes.
