# Local enable registers (Yosys, after the design is read, before synthesis)
# The merge and each queue bank take the segment enables into registers of
# their own (the specification's Segment states section: "the merge and the
# queue banks take the enables into local registers first"), so that the
# enables fan out from beside the logic that uses them. Both registers of a
# segment have the same input, clock and reset, and Yosys's opt_merge joins
# such flops whatever their attributes: in the netlists up to signoff-6 one
# flop, named as the merge's, drove both units, and placement put ten of the
# sixteen in the front-end band, 800 to 900 um across the SRAM row from the
# merge's grant loop, which they start. Here the banks' registers are mapped
# to kit flops before synthesis (flow/local_register_map.v); opt_merge leaves
# cells of the kit alone, so each unit keeps its register. The function is
# unchanged: each bit is the same clocked, reset-low flop as before.
set map [file join [file dirname [info script]] local_register_map.v]
yosys proc {epk_queue_bank$*}
yosys opt_dff {epk_queue_bank$*}
yosys techmap -map $map {epk_queue_bank$*/w:enable} {%ci1:+$adff[Q]}
yosys rename -wire -suffix _local {epk_queue_bank$*/t:sg13g2_dfrbpq_1}
# Eight banks of two segments: sixteen kit flops, or synthesis stops here
yosys select -assert-count 16 {epk_queue_bank$*/t:sg13g2_dfrbpq_1}
