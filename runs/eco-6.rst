eco-6: the timing ECO on route-7 with the new nets estimated
==============================================================

eco-6 is the timing ECO (flow/eco.tcl of commit 7c1c322, ``make eco`` as
``make signoff`` starts it, 12 threads, 120 minutes a round) on route-7's
routed database, each round on sign-off's extraction of its input. It is
eco-5 with the change that signoff-4 called for.

Cause (signoff-4): the func round read sign-off's SPEF and nothing else, so
the nets that repair_design and repair_timing made had no parasitics
(EST-0027). Its sg13g2_buf_1 fanout buffers looked free and cost up to
0.67 ns each once routed (-1.006 ns at sign-off against +0.131 ns in the
session), and the loads and slews that it judged by its own wire estimates
stayed over the Liberty's limits.

Fix (flow/eco.tcl, func round only):

* every net is estimated from its placement (``estimate_parasitics
  -placement``) and the SPEF of each corner then annotates the nets that it
  knows, so that a net made later gets the estimate and the rest keep
  sign-off's figures;
* ``insert_buffer`` stops with ``[ERROR EST-0104] inconsistent parasitics
  state`` once an estimate is set (seen in three test sessions on route-7,
  and the cause of the stop that signoff-4 records), so the two steps that
  insert buffers by hand run before the estimate, on the SPEF alone, and
  the SPEF is read again after it;
* a new step puts a buffer beside each SRAM input that the SPEF puts over
  the SRAM's slew limit at any corner (repair_design, judging the net by
  its own estimate, had left bank 3's A_ADDR[1] at 0.82 ns);
* sg13g2_buf_1 is dont_use in the round, and the repair keeps 30% of each
  slew and load limit and 0.1 ns of setup in hand.

scan_shift repairs hold only and keeps the SPEF alone, as in eco-5.

func round, the session's own figures (three corners, sign-off's
extraction of route-7)::

    Timing slow setup WNS  -0.669 ns TNS    -2.497 ns, hold WNS  -0.955 ns TNS -468.155 ns
    ECO: 8 output ports get a buffer of their own
    ECO: SRAM input g_bank[2].u_bank.u_sram.u_macro/A_DIN[26] at 0.92 ns of slew at slow (at most 0.60)
    ECO: SRAM input g_bank[2].u_bank.u_sram.u_macro/A_DIN[27] at 0.90 ns of slew at slow (at most 0.60)
    ECO: SRAM input g_bank[3].u_bank.u_sram.u_macro/A_ADDR[1] at 0.82 ns of slew at slow (at most 0.60)
    ECO: SRAM input g_bank[3].u_bank.u_sram.u_macro/B_ADDR[6] at 0.60 ns of slew at slow (at most 0.60)
    ...
    ECO: 4 buffers for SRAM input slew
    [INFO RSZ-0034] Found 41 slew violations.
    [INFO RSZ-0035] Found 39 fanout violations.
    [INFO RSZ-0036] Found 33 capacitance violations.
    [INFO RSZ-0038] Inserted 112 buffers in 95 nets.
    Timing slow setup WNS  -0.645 ns TNS   -73.854 ns, hold WNS  -0.955 ns TNS -468.155 ns
        final |       2 |      16 |        0 |      0 |     0 |    +0.0% |    0.106 | ...
    ECO: 158 cells new, moved or resized; 208 nets unrouted
    ECO: 275 nets cross the changed cells on Metal1 or Metal2, and route again
    ECO: round func done in 46.5 minutes

After repair_design the session read -0.645 ns (eco-5's read -0.040 ns at
the same point, with its new nets unwired); repair_timing took it to
+0.106 ns. Detailed routing was clean at the first attempt, with two
antenna repairs. The hold figures are those of three corners in one session
(see eco-4); func hold is not repaired in this round.

The session's last report listed five drivers over the fanout limit of 8
(fanout42814 with 15 pins). A read of the routed database showed that the
excess pins are antenna diodes that the round's antenna repair added (7 of
fanout42814's 15, 9 of place36710's 12); sign-off counts a diode as load
and not as fanout, and passed every fanout item (below). A change made on
the first reading (commit aeed178: a second repair pass and
``-skip_buffer_removal``) was reverted in commit e2b62fb before it ran to an
end; its run was stopped in its func round, which writes only to the
folder eco_func, and the folder of the ECO's result was left as eco-6 wrote
it. The ECO's input stamp, which that run had deleted on starting, was
written again by the Makefile's own command on the same inputs
(flow/eco.tcl then equal to commit 7c1c322's).

scan_shift round, on the func round's result with sign-off's extraction of
it::

    ECO: divider outputs at 0.989 ns with a sg13g2_buf_4, 0.995 ns before their clock buffer
    ECO: register port clock at 2.180 ns on average (85 pins), all registers at 2.744 ns, 5 buffers
    ECO: 2 clock buffers for clock pin slew
    Timing slow setup WNS  15.161 ns TNS     0.000 ns, hold WNS   0.144 ns TNS    0.000 ns
    Timing fast setup WNS  17.322 ns TNS     0.000 ns, hold WNS   0.059 ns TNS    0.000 ns
    ECO: 12 cells new, moved or resized; 7 nets unrouted
    ECO: round scan_shift done in 28.9 minutes

Both rounds took 75 minutes.

Sign-off's parasitics, slack and electrical checks on the result
(``signoff run signoff/epk.toml -D variant=eco --only
parasitics,slack,electrical -j 12``, SIGNOFF PARTIAL, 4 minutes)::

    PASS  electrical   19 of 19 items passed, 233 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  parasitics   3 of 3 items passed, 234 s
    PASS  slack        42 of 42 items passed, 235 s
    figures: period_ns=8.51 setup_slack_ns=0.18512 hold_slack_ns=0.057624

=========================  ==========================  =========================
figure (sign-off)          signoff-4 (eco-5)           eco-6
=========================  ==========================  =========================
func setup, slow           -1.006 ns, 534 endpoints    +0.185 ns (u_merge
                                                       head_word[389] to
                                                       prefetch[1149])
hold, worst corner         +0.053 ns fast              +0.058 ns fast (bank 1
                                                       capture word, A_DIN[2])
slew, slow                 4 pins over (bank 3 B_REN   none over; worst bank 5
                           1.299 ns, limit 0.595)      A_ADDR[4] 0.503 ns
load, slow                 8 pins over (366 fF,        none over; worst
                           limit 300)                  258.8 fF
fanout                     pass                        pass (worst 8 of 8)
=========================  ==========================  =========================

The whole sign-off run on this result is signoff-5.
