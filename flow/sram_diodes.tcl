# Antenna diodes at the SRAMs, before global routing
# The SRAM's GDS holds metal and gates that neither its LEF nor OpenROAD's
# check_antennas sees: an input's own wire inside the macro takes up to 41%
# of the kit's cumulative ratio of 200, and its output drivers join the
# block's wires only through the macro's metal. The kit's antenna rule,
# counted as the process builds the layers (a driver or diode protects a gate
# only from the metal level at which it joins the gate's wire), failed on
# three SRAM input nets of signoff-13a's layout whose routes came back down
# to the pin from a higher metal. repair_antennas, which cannot see those
# areas, left such nets even with a margin of 45%, and a new route moves the
# faults to other nets. So every SRAM input pin gets an sg13g2_antennanp of
# its own beside the pin, and every standard-cell input that an SRAM output
# drives gets one beside its cell. The diode's short wire joins the gate at
# the lowest metal the router uses there.
#
# A diode starts just outside the macro in front of its pin (or on its cell)
# and detailed placement, run after this script, puts it on the nearest free
# site, outside the macro's halo.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "sram_diodes: no sg13g2_antennanp in the libraries"
}
set diode_w [$diode getWidth]
set diode_h [$diode getHeight]

proc sram_diode_add {block master name net x y} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "sram_diodes: could not create $name"
  }
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    error "sram_diodes: $name has no pin A"
  }
  $pin connect $net
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set n_in 0
set n_out 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set sig [[$iterm getMTerm] getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
      error "sram_diodes: no shape for [$macro getName]/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, outside the macro's pin edge
      switch $orient {
        R90     { set x [expr {[$box xMax] + $dbu}]; set y [expr {$py - $diode_h / 2}] }
        R270    { set x [expr {[$box xMin] - $dbu - $diode_w}]; set y [expr {$py - $diode_h / 2}] }
        R0      { set x [expr {$px - $diode_w / 2}]; set y [expr {[$box yMin] - $dbu - $diode_h}] }
        default { error "sram_diodes: [$macro getName] has orientation $orient, which this script does not place" }
      }
      sram_diode_add $block $diode sram_in_diode_$n_in $net $x $y
      incr n_in
    } elseif {[$iterm isOutputSignal]} {
      # Beside every standard-cell input on the output's net
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || ![$sink isInputSignal]
            || [string match sg13g2_antenna* [$master getName]]} {
          continue
        }
        set cbox [$cell getBBox]
        sram_diode_add $block $diode sram_out_diode_$n_out $net [$cbox xMax] [$cbox yMin]
        incr n_out
      }
    }
  }
}
global_connect
puts "sram_diodes: $n_in diodes at SRAM input pins, $n_out at the inputs that SRAM outputs drive, on [llength $macros] macros"
if {[llength $macros] != 9 || $n_in == 0 || $n_out == 0} {
  error "sram_diodes: expected nine SRAMs with input pins and loaded outputs"
}
