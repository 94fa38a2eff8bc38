Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner unless stated.

==========  ===========  ==================  ========  ==========  ========  ========  =========  ============
run         RTL commit   stage reached       WNS ns    TNS ns      hold ns   overflow  DRC        cell area um2
==========  ===========  ==================  ========  ==========  ========  ========  =========  ============
place-0     36d8e6a      global route        -1.977    -341.1      n/a       0         not run    not kept
place-1     7a822a2      global route        -4.434    -1634.2     n/a       42        not run    882,049
route-0     a2e5416      global route        -0.518    -43.6       +0.104    1556      not run    +3.4%
route-pdn   a2e5416      clock tree repair   -1.100    -250.8      -1.576    n/a       not run    n/a
route-1     a2e5416      GDS                 -0.123    -0.4        -0.499    0         0          1,188,581
route-2     a2e5416      GDS                 -0.060    -0.1        -0.300    0         0          1,188,367
route-3     a2e5416      global route        -0.021    -0.0        -0.573    0         not run    n/a
route-4     a2e5416      GDS                 -0.470    -35.0       -0.229    0         0          1,196,100
eco-1       a2e5416      ECO detailed route  n/a       n/a         n/a       n/a       not run    n/a
route-5     a2e5416      GDS                 -0.706    -121.2      -0.185    0         0          1,187,850
eco-2       a2e5416      ECO detailed route  n/a       n/a         n/a       n/a       not run    n/a
place-2     a2e5416      placement           -0.40     -60.7       n/a       n/a       not run    n/a
eco-3       a2e5416      ECO detailed route  n/a       n/a         n/a       n/a       4 shorts   n/a
route-6     a2e5416      GDS                 +0.048    0.0         +0.043    0         0          1,159,614
tree-3      a2e5416      global route        -0.152    -2.6        -0.014    0         not run    n/a
eco-4       a2e5416      ECO detailed route  n/a       n/a         n/a       n/a       0          n/a
route-7     a2e5416      GDS                 -0.669    -2.4        -0.025    0         0          1,157,370
eco-5       a2e5416      ECO GDS             -1.006    -181.5      +0.053    n/a       0          1,158,530
eco-6       a2e5416      ECO GDS             +0.185    0.0         +0.058    n/a       0          1,160,066
release-1   a2e5416      release             +0.206    0.0         +0.055    0         0          1,162,795
repeat-1    a2e5416      placement, twice    n/a       n/a         n/a       n/a       not run    n/a
signoff-6   a2e5416      ECO, 6a stopped     -1.699    -301.2      n/a       n/a       0          n/a
signoff-6   a2e5416      GRT, 6b stopped     -1.595    n/a         n/a       n/a       not run    n/a
signoff-6   a2e5416      GRT, 6c             -0.973    -38.4       +0.148    0         not run    n/a
signoff-7   a2e5416      tree, 7a stopped    -1.608    -847.3      n/a       n/a       not run    n/a
signoff-7   a2e5416      placement, 7b       -6.232    -3512.7     n/a       n/a       not run    n/a
signoff-7   a2e5416      GRT, 7c stopped     -0.258    n/a         n/a       n/a       not run    n/a
signoff-7   a2e5416      GRT, 7d             -3.171    -25.2       +0.150    n/a       not run    n/a
signoff-7   a2e5416      sign-off, 7g        +0.083    0.0         +0.046    n/a       0          1,180,180
signoff-8   a2e5416      release, 8a         +0.083    0.0         +0.046    0         0          1,180,180
signoff-8   a2e5416      GRT, 8t             -0.199    -0.2        +0.149    0         not run    n/a
signoff-8   a2e5416      sign-off, 8b        -0.020    -0.02       +0.077    0         0          1,175,034
signoff-8   a2e5416      GRT, 8u             -0.320    -0.3        +0.145    0         not run    n/a
signoff-8   a2e5416      release, 8c         +0.083    0.0         +0.046    0         0          1,180,180
signoff-9   a2e5416      sign-off, 9a        -0.274    -0.63       +0.053    0         0          1,179,900
signoff-9   a2e5416      release, 9b         -0.022    -0.02       +0.053    0         0          1,179,400
signoff-9   a2e5416      sign-off, 9c        +0.034    0.0         +0.052    0         0          1,179,380
signoff-9   a2e5416      release, 9d         +0.034    0.0         +0.052    0         0          1,179,380
signoff-10  a2e5416      release, 10a        +0.034    0.0         +0.052    0         0          1,179,380
signoff-10  a2e5416      sign-off, 10b       +0.034    0.0         +0.052    0         0          1,179,380
signoff-10  a2e5416      release, 10c        +0.034    0.0         +0.052    0         0          1,179,380
place-3     464373f      placement           -11.151   not read    n/a       n/a       not run    n/a
place-3     c0e1fbd      placement           -1.06     not read    n/a       n/a       not run    n/a
signoff-11  a405142      global route        -0.607    -157.6      n/a       0         not run    n/a
signoff-11  2f38120      global route        -0.560    -48.6       n/a       n/a       not run    n/a
signoff-11  a564856      ECO func, 11e       -0.345    -1.01       -0.286    0         not run    1,329,000
signoff-12  a564856      sign-off, 12a       +0.035    0.0         +0.036    0         0          1,329,840
signoff-13  24b7197      release, 13a        +0.141    0.0         +0.049    0         0          1,234,293
area-1      24b7197      placement           -3.364    -8049.8     n/a       n/a       not run    1,088,883
drc-1       24b7197      DRC, extra rules    n/a       n/a         n/a       n/a       0          n/a
signoff-14  24b7197      GRT, 14a stopped    n/a       n/a         n/a       n/a       not run    n/a
signoff-14  24b7197      ECO func, 14b stop  n/a       n/a         n/a       0         not run    n/a
signoff-14  24b7197      ECO func, 14c stop  -0.606    -2.05       -0.011    0         0          1,251,300
signoff-14  24b7197      release, 14d        +0.130    0.0         +0.052    0         0          1,253,781
signoff-14  24b7197      release, 14e        +0.130    0.0         +0.052    0         0          1,253,781
==========  ===========  ==================  ========  ==========  ========  ========  =========  ============

route-4's and route-5's figures are sign-off's own (runs signoff-2 and
signoff-3), with its extraction; the rows above them give the flow's.
signoff-1, signoff-2 and signoff-3 are whole sign-off runs on route-1,
route-4 and route-5; signoff-3 is the first whole run of ``make signoff``
from an empty build folder. ``signoff.csv`` holds the figures that
``make signoff`` (``signoff run --record``) wrote in signoff-3.
views-1 records the hand-off views that ``make views`` built of route-5, and
views-2 their rebuild and read-back. correlation-1 sets the flow's slack
beside sign-off's on route-5, place-2 is the placement study behind route-6,
and route-6 is the first routed run of that flow: its row gives sign-off's
figures on the routed block (a whole sign-off run at -j 3, not recorded in
``signoff.csv``; hold at fast), and its record the flow's own at global
routing. eco-3 is the ECO on the routed database of route-5; its func round
stopped in detailed routing. tree-3 is the third attempt at the clock tree's
insertion delay (on branch tree-3, not merged): the tree stage again from
route-6's placement, then global routing, with the flow's figures at the
end of that stage (hold at fast). eco-4 is the ECO on route-6's routed
database (cut by a machine stop in its scan_shift round; route-6's
databases were lost with it). route-7 is the committed flow from an empty
build folder at 12 threads, a new layout; its row gives sign-off's figures
on the routed block before the ECO (a whole run at -j 3, not recorded; hold
at fast), and its record the flow's figures stage by stage.
eco-5 is the ECO on route-7's routed database, and signoff-4 the whole
``make signoff`` on its result (recorded in ``signoff.csv``); eco-5's row
gives signoff-4's figures (hold at fast). views-3 reads back the views
that signoff-4 built. eco-6 is the ECO on route-7 again, with the nets it
makes estimated from their placement, and signoff-5 the whole ``make
signoff`` on its result (SIGNOFF PASS, recorded in ``signoff.csv``, with
the views' read-back); eco-6's row gives signoff-5's figures (hold at
fast), and its record ends with a trial of the release bars on the same
build. repro-1 runs route-7's global and detailed routing again by the
committed flow alone (route-7 had been resumed by hand there) and compares
the results with route-7's (the routed database is byte for byte the
same). release-1 is release 1.0: ``make release`` in a clean clone, the
whole flow, ECO, views and sign-off from an empty build folder, then the
release bars; its row gives sign-off's figures (hold at fast), and its
record the verdicts, the views and the project's own checks. Its layout
is a new one: the flow's macro step did not repeat (see release-1).
repeat-1 runs the flow twice from synthesis to placement after the fix
and compares the stages' databases (all equal). signoff-6 is the first
``make signoff`` from an empty build folder after that fix; its first
attempt stopped in the ECO, and its row gives sign-off's extraction of the
routed block as the ECO's session read it (slow; hold not comparable, with
three corners in one session); its second attempt, signoff-6b, was stopped
in global routing's repair, and its row gives the flow's figure there;
signoff-6c is the committed flow's global routing stage on 6b's tree (flow's
figures after the hold passes, hold at slow).
signoff-7 keeps the merge's and the queue banks' enable registers apart
in synthesis and holds scan_en in global placement; its row 7a is the
tree stage with the first change alone (flow's figures), 7b a register
move judged at placement (before repair, ideal clocks) and reverted, 7c
the flow's global routing repair with scan_en held from the floorplan on
(stopped: scan enable unbuffered), 7d global routing from an empty build
folder with the fix (flow's figures after the hold passes), and 7g
sign-off of the layout after the ECO (SIGNOFF PASS; hold at fast).
signoff-8 gives the from-empty release runs: 8a ``make release`` at
e174805 (signoff-7's layout again, SIGNOFF PASS and the release bars
pass), 8t a test of a new clock branch balance on signoff-7d's placement
(tree and global routing, flow's figures after the hold passes, hold at
fast), 8b ``make release`` with that balance (sign-off fails setup by
0.020 ns and a port check; reverted), 8u the same test with the branches
judged by their registers (branch balance-registers), and 8c ``make release`` at c713c20
with the ECO's input port buffers and repeated setup repair. Rows 8a, 8b
and 8c give sign-off's figures (hold at fast).
signoff-9 takes the branch balance by registers from an empty folder: 9a
``make release`` at 2b636d0 (sign-off fails setup on ECO buffer chains and
a bare scan input; its build was lost with the machine), 9b at 9803696
(setup -0.022 ns on one endpoint), 9c the ECO of 95e4d15 on 9b's build and
9d ``make release`` at 95e4d15, which repeats 9c. Rows give sign-off's
figures (hold at fast).
correlation-2 sets the ECO's own setup figures beside sign-off's on
signoff-9d's layout, path by path (analysis sessions, no row).
signoff-10 repeats main's layout from an empty build folder with the
committed views: 10a ``make release`` at 98d62d0 (SIGNOFF PASS, and the
release bars pass), 10b ``make signoff`` at 3aee8bb on signoff-9d's build,
with the ECO fix that correlation-2 found (the same layout), and 10c
``make release`` at c15a93f, with that fix (the same layout, SIGNOFF PASS
and the release bars pass). Rows give
sign-off's figures (hold at fast).
place-3 places the RTL on full frame numbers (flow's figures with placement
parasitics; the RTL commit column names the RTL placed). signoff-11 lays out
the mended RTL: two attempts stopped after global routing (flow's figures),
and 11a at a564856 reached the ECO, whose scan_shift round stopped on one
Metal5 short; the row gives sign-off's figures on the func round's result
(11e, hold at slow). signoff-12 signs off the mended RTL with the ECO
changed (no buffer move, a second func round on sign-off's extraction): 12a
the ECO and ``make signoff`` at f26915a on 11a's base, 12b sign-off with the
committed views of da0fe1d, 12c ``make release`` from an empty build folder
(the same layout; it read the views from before da0fe1d). signoff-13 lays
out the merge that no longer lets a joining segment hold the grant, without
the offset keys and the prefetch shift, with the clock tree's fixes at the
SRAM row and the clk_spi scan tap: 13a ``make release`` from an empty build
folder (placement at c0754f9, the clock tree onward at 6c39e38, both with
the RTL of 24b7197), 13b sign-off on 13a's build with the committed views of
bbec567. area-1 places the same RTL with the other ABC script
(``ABC_AREA = 0``), which gave more area at the floorplan (54.5%) and slower
logic, and was dropped. drc-1 runs the kit's extra DRC rules on 13a's
layout, with no marker. signoff-14 adds antenna diodes at the SRAMs and the
strict antenna check: 14a stopped in a hold pass after global routing
(GRT-0183), 14b was stopped in the ECO after the strict check of its routed
block, and 14c's ECO stopped in its first round's detailed routing; its row
gives sign-off's figures on its routed block before the ECO. 14d is the ECO
of ab306c4 on 14c's routed block with the views, sign-off, the release bars
and the project's own checks after it, in the same build folder: SIGNOFF
PASS, and no strict antenna marker. 14e is ``make release`` of 270b814 from
an empty build folder in a clean clone, which rebuilt 14d's layout byte for
byte and passed sign-off and the release bars. The records end with
signoff-14.
