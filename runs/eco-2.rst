eco-2: why the ECO's detailed routing stopped, and what changed
===============================================================

eco-1 left the timing ECO stopping in detailed routing with DRT-1231 ("pin
does not have access point"), one new pin per attempt of about eight
minutes. This record follows the causes one at a time, on route-4's routed
block (shift round, in a separate worktree, 6 threads) and on route-5's (the
ECO stage of ``make signoff``, 8 threads).

1. Pin access check. A call of ``pin_access`` after the ECO's placement, and
   a scan of every standard cell pin for preferred access points, found none
   missing, yet the router stopped on the same pin as before
   (delaybuf_20_clk_core_split_3/X). The check told nothing and was dropped.

2. Wires from the antenna check. The failing cell's new net already had a
   wire of 106 elements before detailed routing. ``repair_antennas`` on a
   routed block gives each net without wires a wire along its global route to
   judge antennas, and leaves it in place: 250 of the 574 unrouted nets in the
   shift round on route-4 had one. The router took those nets as routed.
   With those wires removed after the antenna repair (commit dc39e20), the
   router passed the point of every earlier stop with no DRT-1231 at all.

3. Errors that did not converge. The router then ran on, but its errors
   stayed at about 250 from the fourth iteration on, both on route-4 (252,
   251, 250, 246) and in the ECO stage of ``make signoff`` on route-5 (288,
   271, 271, 270), which was stopped there. A report after four iterations
   on route-4 gave 261 errors: 145 on Metal1, 144 of them spacing against the
   VDD and VSS rails, all on clock nets that carry the tree builder's
   non-default rule (double spacing); the rest were Metal2 shorts at access
   vias.

4. Non-default rules. With the rule taken off the 163 clock nets that had
   it, the same database reached 76 errors after five iterations, none of
   them against a supply: 68 Metal2 shorts and 8 spacing errors. Each short
   lay at the access via of a cell that the ECO had changed (repair buffers
   such as fanout52 and wire7), where an old wire of another net crossed the
   cell.

5. Wires over changed cells. With every net whose wires cross a cell that
   needs a new access (718 cells and 2,601 nets in the shift round on
   route-5; 1,233 cells and 7,194 nets on route-4) unrouted as well, route-4's
   shift round went from 835 errors after the first iteration to 3, 2, 2 and
   2 (but see 6). The last two were one short between repair buffer wire7's input via and
   the wire to SRAM bank 3's B_DOUT[16] pin right above it, which no routing
   can mend.

6. Nets without guides. The ECO stage of ``make signoff`` on route-5, with
   the changes of 3 to 5, routed its shift round to 0 errors after four
   iterations (1,016, 52, 41, 0), but with 3,901,084 um of wire against the
   routed block's 4,536,561. The ECO reads the routed block from a DEF, which
   carries no global routing guides, and the router leaves a net without
   guides unrouted and says nothing: only the nets that the incremental
   global route had touched were routed. So the nets unrouted in step 5 stayed
   open, and the low error counts of step 5 on route-4 came partly from
   that; they are no evidence that those changes converge. The run was
   stopped. The DEF step now writes every net's guides to a file (646,211 on
   route-5), and the ECO creates them again after reading the DEF (14 s).

flow/eco.tcl now keeps every net's guides, removes the antenna check's
wires, takes the non-default rule off for the ECO's routing (old clock wires
stay as they are), unroutes the nets that cross changed cells, caps the
router at twenty iterations, and, should errors or a DRT-1231 stop remain,
moves the changed cells under them along their row (ten sites, then twenty
the other way), unroutes their nets and the nets over them, and routes
again, up to six times.

7. The shift round on route-5 with guides. From sign-off's extraction of
   route-5, the round repaired scan_shift hold from -0.184 ns (slow) and
   -0.124 ns (fast) to +0.089 and +0.051 ns by the repair's own timing, with
   135 new, moved or resized cells. Before routing, 244 of 571 unrouted nets
   lost the antenna check's wires, 2,601 nets crossing 718 cells that needed
   new access were unrouted, and 154 clock nets lost their non-default rule.
   The router then reached 0 errors in three iterations (198, 101, 0) with
   4,542,166 um of wire (routed block: 4,536,561). Antenna repair put in 13
   diodes for 8 violations, and the router reached 0 errors again (287, 9, 1,
   0). A second routing pass followed with nothing to repair, because
   ``repair_antennas`` returns true even then; the loop now asks
   ``check_antennas``, which returns 0 on route-5's clean block. The round
   then stopped at its final placement check: the padding that legalization
   had given a new repair buffer (fanout46) failed once fill cells abutted it
   (DPL-0011). The padding is now taken off after legalization (commit
   0f80cce). The round took 61 minutes, and its database was not written.

The ECO stage started again at commit 0f80cce; its outcome is for the next
record.
