# The abstract's blockage on TopMetal1 leaves the supply straps open, so that the level
# above can lay its own TopMetal1 over them. The straps then carry current across the
# partition in the level above's drop analysis, as they do in silicon.
proc open_supply_straps {lef_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set gap [expr {[$layer getSpacing] / double($dbu)}]

  # x ranges of the straps, widened by the layer's spacing
  set ranges {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box getDY] > [$box getDX]} {
          lappend ranges [list [expr {[$box xMin] / double($dbu) - $gap}] [expr {[$box xMax] / double($dbu) + $gap}]]
        }
      }
    }
  }
  if {[llength $ranges] == 0} {
    error "no TopMetal1 supply straps in [$block getName]"
  }
  set ranges [lsort -real -index 0 $ranges]

  set input [open $lef_file]
  set lines [split [read $input] \n]
  close $input
  set output [open $lef_file w]
  set in_obstruction 0
  set layer_name ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line match layer_name]} {
    } elseif {$in_obstruction && $layer_name eq "TopMetal1" \
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line match indent x1 y1 x2 y2]} {
      set left $x1
      foreach range $ranges {
        lassign $range strap_left strap_right
        if {$strap_left > $left} {
          puts $output [format "%sRECT %.3f %s %.3f %s ;" $indent $left $y1 $strap_left $y2]
        }
        set left [expr {max($left, $strap_right)}]
      }
      if {$left < $x2} {
        puts $output [format "%sRECT %.3f %s %s %s ;" $indent $left $y1 $x2 $y2]
      }
      incr replaced
      continue
    }
    puts $output $line
  }
  close $output
  if {$replaced != 1} {
    error "expected one TopMetal1 blockage in $lef_file, found $replaced"
  }
  puts "abstract: TopMetal1 open over [llength $ranges] supply straps"
}
