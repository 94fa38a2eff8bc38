# Scan flops
# scan_replace runs here, before the power grid, because it crashes on IHP
# once the grid is built. It leaves SCE and SCD open. SCE goes to scan_en now,
# and SCD is stitched by location after global placement. It also passes over
# registers on dont-touch nets (the clock dividers), so their nets are freed
# while it runs.
set kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept $net
  }
}
scan_replace
foreach net $kept {
  $net setDoNotTouch 1
}

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_sdfrbp*" $master]} {
    [$inst findITerm SCE] connect $scan_en
    incr replaced
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match "*gcp*" $master]} {
    lappend plain [$inst getName]
  }
}
puts "Scan flops: $replaced"
if {[llength $plain] > 0} {
  utl::error FLW 911 "[llength $plain] registers have no scan equivalent: [lrange $plain 0 9]"
}
