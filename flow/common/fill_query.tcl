# What the fill stage needs from the database, found by query, written as lines of text in
# database units: the die, the placement blockages, every macro (memories and partitions),
# the routing obstructions by layer, the supply nets, the nets that carry a clock (the tree's
# own nets, the balance stages' included, which the tree builder and the balance step mark as
# clock nets), and each signal net whose driver's setup slack lies under slack_limit ns at
# the worst corner loaded, with that slack.
proc fill_query {file slack_limit} {
  set block [ord::get_db_block]
  set out [open $file w]
  set die [$block getDieArea]
  puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts $out "BLOCKAGE [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "OBSTRUCTION [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out "MACRO [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr macros
    }
  }
  set clocks 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      puts $out "SUPPLYNET [$net getName]"
    } elseif {[$net getSigType] eq "CLOCK"} {
      puts $out "CLOCKNET [$net getName]"
      incr clocks
    }
  }
  set slow 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $slack_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    puts $out "SLACK [get_full_name $net] [format %.3f $slack]"
    incr slow
  }
  close $out
  if {$clocks == 0} {
    error "fill: no net of [$block getName] is marked as a clock net"
  }
  puts "fill query: $macros macros, $clocks clock nets, $slow nets under $slack_limit ns of setup slack"
}
