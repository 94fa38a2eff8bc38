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
