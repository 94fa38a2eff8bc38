# Tie nets of a database built before flow/macros.tcl named them apart from their cells
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "renamed $renamed nets"

write_db $::env(ODB_OUT)
