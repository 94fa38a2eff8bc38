# Dumps, for each port of the routed block, the instance pins on its net:
# port, direction, instance, master, pin, pin direction (tab separated).
# Run by scripts/pin_antenna, which joins the dump with the kit's LEF.
foreach name {PIN_ANTENNA_ODB PIN_ANTENNA_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_antenna: FAIL: $name is not set"
    exit 2
  }
}
read_db $::env(PIN_ANTENNA_ODB)
set block [ord::get_db_block]
set out [open $::env(PIN_ANTENNA_OUT) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    puts $out [join [list [$bterm getName] [$bterm getIoType] - - - -] "\t"]
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    puts $out [join [list [$bterm getName] [$bterm getIoType] [$inst getName] \
      [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]] "\t"]
  }
}
close $out
