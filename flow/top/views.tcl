source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/fill_apply.tcl
set view $::env(FLOW_VIEW)
set stage_input 6_final.odb
set ::clock_tree_built 1
set views $::env(FLOW_BUILD)/views
file mkdir $views

if {$view eq "layout"} {
  set corners {slow}
  source flow/top/corners.tcl

  # abstract, netlist and constraints
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [concat $fill_cells $decap_cells] $views/$design.v
  write_sdc $views/$design.sdc

  # notch of the neighbour's block, from its placement blockage in the floorplan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  if {[llength $boxes] != 1} {
    error "expected one placement blockage at the south-east corner, found $boxes"
  }
  set notch [lindex $boxes 0]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

  # Returns the parts of a box outside a cut, as boxes.
  proc box_outside {box cut} {
    lassign $box x1 y1 x2 y2
    lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
    if {$cut_x1 >= $x2 || $cut_x2 <= $x1 || $cut_y1 >= $y2 || $cut_y2 <= $y1} {
      return [list $box]
    }
    set parts {}
    if {$x1 < $cut_x1} {
      lappend parts [list $x1 $y1 $cut_x1 $y2]
    }
    if {$cut_x2 < $x2} {
      lappend parts [list $cut_x2 $y1 $x2 $y2]
    }
    set middle_x1 [expr {max($x1, $cut_x1)}]
    set middle_x2 [expr {min($x2, $cut_x2)}]
    if {$y1 < $cut_y1} {
      lappend parts [list $middle_x1 $y1 $middle_x2 $cut_y1]
    }
    if {$cut_y2 < $y2} {
      lappend parts [list $middle_x1 $cut_y2 $middle_x2 $y2]
    }
    return $parts
  }

  # L outline on the overlap layer, and no blockage in the notch
  # The blockages reach past the die's south edge where the ring's vias do, so the cut runs
  # out to their own south and east edges, which leaves nothing under the neighbour either.
  set input [open $views/$design.lef]
  set lines [split [read $input] \n]
  close $input
  set output [open $views/$design.lef w]
  set in_obstruction 0
  set cuts 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
      puts $output $line
      puts $output "    LAYER OVERLAP ;"
      foreach part [box_outside $outline $notch] {
        puts $output [format "     RECT %.3f %.3f %.3f %.3f ;" {*}$part]
      }
      continue
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line match indent x1 y1 x2 y2]} {
      lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
      set cut [list $notch_x1 [expr {min($y1, $notch_y1)}] [expr {max($x2, $notch_x2)}] $notch_y2]
      foreach part [box_outside [list $x1 $y1 $x2 $y2] $cut] {
        puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$part]
      }
      incr cuts
      continue
    } elseif {$in_obstruction && ![regexp {^\s*LAYER\s+\S+\s*;} $line]} {
      error "abstract: cannot cut the notch out of '$line'"
    }
    puts $output $line
  }
  close $output
  if {$cuts == 0} {
    error "abstract: no blockage found in $views/$design.lef"
  }
  puts [format "abstract: notch %.3f %.3f %.3f %.3f cut out of %d blockages" {*}$notch $cuts]

  # antenna areas of the pins, the partitions' from their own abstract
  source flow/common/abstract.tcl
  add_pin_antenna_areas $views/$design.lef [list $cell_lef $partition_views/$partition_master.lef]
} else {
  # One corner a session, and no driving cells from the SDC, since the model would count
  # the slow clock driver into every arc of the other corners.
  set corners [list $view]
  set ::env(TIMING_VIEW) 1
  source flow/top/corners.tcl
  read_routed_parasitics $views/$design
  write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
}
