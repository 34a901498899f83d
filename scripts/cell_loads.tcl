# Every standard cell must drive a load: an input of a cell, a memory or a partition, or a
# port. Cells without an output (fill, decap, antenna diodes) are left out.
set netlist $::env(LOADS_NETLIST)
set design $::env(LOADS_DESIGN)
set report [open $::env(LOADS_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

foreach lib $::env(LOADS_LIBERTY) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set checked 0
set unloaded {}
foreach cell [get_cells *] {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell eq "" || [get_property $library_cell is_memory] || [get_property $cell is_hierarchical]} {
    continue
  }
  incr checked
  set loaded 0
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      set loaded 1
      break
    }
  }
  if {!$loaded} {
    lappend unloaded "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}

say "$design: $checked cells with an output, [llength $unloaded] drive nothing"
foreach name $unloaded {
  say "FAIL cell_loads $design: $name drives nothing"
}
if {$checked == 0} {
  say "FAIL cell_loads $design: no cell checked"
}
close $report
exit [expr {[llength $unloaded] > 0 || $checked == 0}]
