source flow/common/kit.tcl
source flow/plane/settings.tcl
source flow/plane/route_settings.tcl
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
  write_verilog -remove_cells $fill_cells $views/$design.v
  write_sdc $views/$design.sdc

  # antenna areas of the pins
  # The abstract states no gate or diffusion behind a pin, so the level above would see
  # none on a net that ends here. Each signal pin gets the areas of the cells on its net,
  # as the cell library states them.
  set cell_areas {}
  set input [open $cell_lef]
  foreach line [split [read $input] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line match macro]} {
      continue
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line match pin]} {
      continue
    } elseif {[regexp {ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line match kind area]} {
      dict set cell_areas $macro/$pin $kind $area
    }
  }
  close $input

  set block [ord::get_db_block]
  set areas {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [dict exists $cell_areas $key GATE]} {
        set gate [expr {$gate + [dict get $cell_areas $key GATE]}]
      }
      if {[dict exists $cell_areas $key DIFF]} {
        set diffusion [expr {$diffusion + [dict get $cell_areas $key DIFF]}]
      }
    }
    dict set areas [$bterm getName] [list $gate $diffusion]
  }
  set input [open $views/$design.lef]
  set lines [split [read $input] \n]
  close $input
  set output [open $views/$design.lef w]
  set pin ""
  foreach line $lines {
    puts $output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line match name]} {
      set pin $name
    } elseif {[regexp {^\s*USE SIGNAL} $line] && [dict exists $areas $pin]} {
      lassign [dict get $areas $pin] gate diffusion
      if {$gate > 0} {
        puts $output "    ANTENNAMODEL OXIDE1 ;"
        puts $output [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$diffusion > 0} {
        puts $output [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
      }
    }
  }
  close $output
} else {
  # One corner a session, and no driving cells from the SDC, since the model would count
  # the slow clock driver into every arc of the other corners.
  set corners [list $view]
  set ::env(TIMING_VIEW) 1
  source flow/plane/corners.tcl
  read_routed_parasitics $views/$design
  write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
}
