# Registers at the SRAM pins
# Global placement left the cells that drive an SRAM input or load an SRAM
# output up to a millimetre from the pin, which broke the SRAM's own limits
# (0.595 ns of slew at A_DIN, 64 fF at B_DOUT). The cells next to each signal
# pin go in front of it, just outside the halo: the driver of an input with
# the registers and gates that feed only it, and the loads of an output with
# the gates between them and their registers. The long wire then lies on the
# far side of those cells, where repair can buffer it.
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

# Cells whose outputs reach only the given cells or the pin
proc exclusive {inst cone} {
  foreach output [signal_iterms $inst OUTPUT] {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[$load getName] ni $cone && ![[$load getMaster] isBlock]} {
        return 0
      }
    }
  }
  return 1
}

# Fan-in cone of an input pin
proc input_cone {iterm depth} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![movable [$driver getInst]]} {
    return {}
  }
  set cone [list [[$driver getInst] getName]]
  set front [list [$driver getInst]]
  for {set level 1} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      if {[sequential $inst]} {
        continue
      }
      foreach input [signal_iterms $inst INPUT] {
        set source [[$input getNet] getFirstOutput]
        if {$source eq "NULL"} {
          continue
        }
        set candidate [$source getInst]
        if {[$candidate getName] in $cone || ![movable $candidate]} {
          continue
        }
        if {[exclusive $candidate $cone]} {
          lappend cone [$candidate getName]
          lappend next $candidate
        }
      }
    }
    set front $next
  }
  return $cone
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
      set cone [input_cone $iterm $depth]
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
