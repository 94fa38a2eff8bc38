# Net pins of a database, one line a net
read_db $::env(ODB)
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  puts $out "[$net getName]\t[lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]"
}
close $out
