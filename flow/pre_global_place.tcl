# scan_en held for global placement alone
# The stages up to global placement, and the resizing after it, read the
# functional constraints with scan_en free, since repair_design buffers a
# net only where the timing graph carries a slew: on a net held constant by
# case analysis it sees none, and with scan_en held from the floorplan on
# (signoff-7c) the port drove all 8,140 scan enable pins on one net. Global
# placement itself reads scan_en held at 0, as the tree stage and sign-off
# do, so that its timing-driven net weights go to the functional paths: on
# signoff-7a's floorplan that gave -2.17 ns and 75 ns of TNS against
# -2.54 ns and 2,711 ns with scan_en free (slow, ideal clocks, before
# repair) and 10% less wire.
set_case_analysis 0 [get_ports scan_en]
