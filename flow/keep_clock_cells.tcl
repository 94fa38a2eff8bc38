# Clock buffers of the forwarded clocks
# seg_clk and out_clk leave through a kit buffer that the RTL instantiates by
# name. ABC's own buffers have names that begin with an underscore, so only
# the wrapper's buffers are kept out of buffer removal.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string index [$inst getName] 0] != "_" && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
}
puts "Kept $kept clock buffers"

# Divider outputs
# The clk_div2 divider flop also drives div2_first, so its output net is both
# the source of a generated clock (through the test mux) and a data net of
# about fifty loads. Rebuffering that net during timing-driven placement
# stopped OpenSTA with an assertion (RequiredCmp::requiredsSave). The data
# loads move behind a buffer of their own, and the net from each divider flop
# to its mux is kept as it is. Buffer removal leaves the new buffer alone
# because its input net is dont-touch.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string index [$inst getName] 0] == "_" || ![string match "sg13g2_mux2_*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm A0] getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] != $inst} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  if {[llength $loads] > 0} {
    insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_2 \
      -buffer_name "[$net getName]_data_buffer" -net_name "[$net getName]_data"
  }
  set_dont_touch [get_nets [$net getName]]
  puts "Divider net [$net getName] kept, [llength $loads] data loads behind a buffer"
}
