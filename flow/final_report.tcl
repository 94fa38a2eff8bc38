# Routing obstructions in the final DEF
# The stock final report deletes every routing obstruction before it writes
# the DEF, and stops with ODB-1111 on those that odb keeps as system
# reserved in the routed database. Those are kept, the others deleted.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}

# Net names
# insert_buffer numbers a new buffer and its output net from one counter, so
# the tree's hold-back chains have nets that bear another buffer's name.
# OpenSTA reads sign-off's SPEF for such a net as partly unannotated (six
# clock nets on route-6, whose sign-off extraction stopped on them). A net
# that bears an instance's name, and no port's, gets the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "final report: $renamed nets renamed that bore an instance's name"
