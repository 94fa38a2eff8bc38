# Registers at the SRAM pins
# Global placement left the registers that load an SRAM output up to a
# millimetre from the pin, which broke the SRAM's 64 fF limit at B_DOUT. The
# loads of each output, with the gates between them and their registers, go
# in front of the pin, just outside the halo, and so does a register that
# drives an input directly. The long wire then lies on the far side of those
# cells, where repair can buffer it. Input pins behind logic keep their
# drivers: moved to the pin, a write-data multiplexer took its shared select
# along, and hold repair at the pin then met the select's setup path (route-6's
# first tree stage stalled at -0.905 ns of hold on an SRAM's A_DIN).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outside [expr {16 * $dbu}]
set depth 3

proc movable {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$inst isFixed] && ![string match "sg13g2_tie*" [$master getName]]}
}

proc sequential {inst} {
  expr {[[$inst getMaster] isSequential]}
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne $direction} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Register driving an input pin directly
proc input_cone {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![movable [$driver getInst]] || ![sequential [$driver getInst]]} {
    return {}
  }
  return [list [[$driver getInst] getName]]
}

# Loads of an output pin, up to their registers
proc output_cone {iterm depth} {
  set cone {}
  set front {}
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[$load getIoType] eq "INPUT" && [movable $inst] && [$inst getName] ni $cone} {
      lappend cone [$inst getName]
      lappend front $inst
    }
  }
  for {set level 1} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      if {[sequential $inst]} {
        continue
      }
      set outputs [signal_iterms $inst OUTPUT]
      if {[llength $outputs] != 1} {
        continue
      }
      set loads {}
      foreach other [[[lindex $outputs 0] getNet] getITerms] {
        if {[$other getIoType] eq "INPUT"} {
          lappend loads [$other getInst]
        }
      }
      if {[llength $loads] == 1 && [movable [lindex $loads 0]] && [[lindex $loads 0] getName] ni $cone} {
        lappend cone [[lindex $loads 0] getName]
        lappend next [lindex $loads 0]
      }
    }
    set front $next
  }
  return $cone
}

set moved 0
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
foreach sram $srams {
  set macro [sta::sta_to_db_inst $sram]
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set cone [input_cone $iterm]
    } else {
      set cone [output_cone $iterm $depth]
    }
    lassign [$iterm getAvgXY] ok x y
    foreach name $cone {
      set inst [$block findInst $name]
      switch [$macro getOrient] {
        R90     { set x [expr {[$box xMax] + $outside}] }
        R270    { set x [expr {[$box xMin] - $outside - [[$inst getMaster] getWidth]}] }
        default { set y [expr {[$box yMin] - $outside - [[$inst getMaster] getHeight]}] }
      }
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "Moved $moved cells to the SRAM pins they drive or load"
