# Placed block: legal cells and macros, every supply pin on the grid
read_db $::env(PLACED_ODB)
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "grid and placement check passed"
