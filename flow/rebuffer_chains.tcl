# Chains of repair buffers, after the tree stage's repair (flow/repair_cts.tcl)
# repair_timing can string its rebuffer cells one behind another, each
# driving only the next, and then fail on the path that runs through them.
# The first from-empty build after the placement order was made deterministic
# (signoff-6, commit b602433) came out of the tree stage with a chain of 42
# such buffers, about 4.9 ns at slow, on the merge's grant loop
# (u_merge.prefetch_count into u_merge.head_current), and global routing
# added chains of 8 and 30; sign-off's extraction then read -1.70 ns.
# Removing the tree stage's chain and repairing again took that stage from
# -1.828 to -0.894 ns (signoff-6b). The same removal after global routing's
# repair made it worse there (a chain of 26: -0.93 to -1.70 ns, and the
# repair without buffering only back to -1.60), so only the tree stage
# calls it.
# A chain is found by its netlist shape: rebuffer cells whose output drives
# exactly one pin, the next rebuffer cell's input. Chains of at least
# min_length cells are removed, and the caller repairs setup again without
# buffer moves.

proc rebuffer_chain_names {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]
        || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match rebuffer* [$load getName]]
        && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set next [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set names {}
  foreach start [lsort [dict keys $next]] {
    if {[dict exists $has_previous $start]} {
      continue
    }
    set chain [list $start]
    set current $start
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend chain $current
    }
    if {[llength $chain] >= $min_length} {
      puts "Rebuffer chain of [llength $chain] cells from $start to $current"
      lappend names {*}$chain
    }
  }
  return $names
}

# The cells of chains of at least min_length cells whose cells all lie in a
# box of at most size um on each side (delay, not repeaters along a wire),
# where the worst setup slack at the chain's output is below max_slack ns,
# with the slack of each chain printed. The ECO reports them.
proc clustered_rebuffer_chain_names {min_length size max_slack} {
  set block [ord::get_db_block]
  set micron [[$block getTech] getLefUnits]
  set names {}
  set chain {}
  foreach name [concat [rebuffer_chain_names $min_length] {{}}] {
    set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
    # rebuffer_chain_names lists each chain from its first cell on; a cell
    # whose input is not driven by the cell before it starts the next chain.
    if {$inst ne "NULL" && [llength $chain] > 0} {
      set previous [$block findInst [lindex $chain end]]
      set driven [[[$inst findITerm A] getNet] getName]
      if {$driven eq [[[$previous findITerm X] getNet] getName]} {
        lappend chain $name
        continue
      }
    }
    if {[llength $chain] >= $min_length} {
      set xs {}
      set ys {}
      foreach cell $chain {
        lassign [[$block findInst $cell] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
      set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
      set slack [get_property [get_pins [lindex $chain end]/X] slack_max]
      if {$width <= $size && $height <= $size && $slack < $max_slack} {
        puts [format "Clustered rebuffer chain of %d cells from %s to %s in %.1f x %.1f um, setup slack %.3f ns" \
          [llength $chain] [lindex $chain 0] [lindex $chain end] $width $height $slack]
        lappend names {*}$chain
      }
    }
    set chain [expr {$inst eq "NULL" ? {} : [list $name]}]
  }
  return $names
}

# Removes the chains and returns the number of cells removed. remove_buffers
# with no argument would remove every buffer, the clock tree's too, so it is
# called only with names.
proc remove_rebuffer_chains {min_length} {
  set names [rebuffer_chain_names $min_length]
  if {[llength $names] == 0} {
    puts "Rebuffer chains: none of $min_length cells or more"
    return 0
  }
  remove_buffers {*}$names
  puts "Rebuffer chains: [llength $names] cells removed"
  return [llength $names]
}

# Setup repair after a removal: the same margins, without the buffer move that
# builds the chains
proc repair_setup_without_buffering {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
    -sequence "unbuffer,sizeup,swap,clone" -verbose
}
