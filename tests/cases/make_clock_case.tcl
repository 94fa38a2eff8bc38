# Post-CTS database with one clk_div4 leaf buffer swapped for a delay cell, which scripts/clock_report must miss

read_db $::env(CLOCK_CASE_IN)
set block [ord::get_db_block]

# Walk the buffers below the clk_div4 mux to the leaves that clock flops
set root [[[$block findInst u_clock_gen.u_div4_mux.u_cell] findITerm X] getNet]
set nets [list $root]
set leaves {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      foreach sink [$output getITerms] {
        if {[[[$sink getInst] getMaster] isSequential] && [$sink isClocked]} {
          lappend leaves [$inst getName]
          break
        }
      }
    }
  }
}
if {[llength $leaves] == 0} {
  puts "make_clock_case: no clock buffer below clk_div4 drives a flop"
  exit 1
}

set leaf [lindex [lsort $leaves] 0]
[$block findInst $leaf] swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "make_clock_case: $leaf is now sg13g2_dlygate4sd3_1"
file mkdir [file dirname $::env(CLOCK_CASE_OUT)]
write_db $::env(CLOCK_CASE_OUT)
