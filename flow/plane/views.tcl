source flow/common/kit.tcl
source flow/plane/settings.tcl
source flow/plane/route_settings.tcl
source flow/common/fill_apply.tcl
set view $::env(FLOW_VIEW)
set stage_input 6_final.odb
set ::clock_tree_built 1
set views $::env(FLOW_BUILD)/views
file mkdir $views

if {$view eq "layout"} {
  set corners {slow}
  source flow/plane/corners.tcl

  # abstract, netlist and constraints
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  source flow/plane/abstract_straps.tcl
  open_supply_straps $views/$design.lef
  block_fill_only $views/$design.lef TopMetal2 $build/fill/metal.txt
  write_verilog -remove_cells [concat $fill_cells $decap_cells] $views/$design.v
  write_sdc $views/$design.sdc

  # antenna areas of the pins
  source flow/common/abstract.tcl
  add_pin_antenna_areas $views/$design.lef [list $cell_lef]
} else {
  # One corner a session, and no driving cells from the SDC, since the model would count
  # the slow clock driver into every arc of the other corners.
  set corners [list $view]
  set ::env(TIMING_VIEW) 1
  source flow/plane/corners.tcl
  read_routed_parasitics $views/$design
  write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
}
