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

# A layer that only the partition's fill occupies (TopMetal2, where the level above lays its
# supply straps across the partition) is blocked in the abstract only where that fill lies,
# so that the level above keeps its lanes between the rows of fill and its own spacing to them.
# The fill comes from the fill stage's list of metal fill shapes, in database units.
proc block_fill_only {lef_file layer_name fill_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # rows of fill: each y range with the x range that its shapes cover
  set rows {}
  set input [open $fill_file]
  while {[gets $input line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {$name ne $layer_name} continue
    set key "$y1 $y2"
    if {[dict exists $rows $key]} {
      lassign [dict get $rows $key] left right
      dict set rows $key [list [expr {min($left, $x1)}] [expr {max($right, $x2)}]]
    } else {
      dict set rows $key [list $x1 $x2]
    }
  }
  close $input
  if {[dict size $rows] == 0} {
    error "no $layer_name fill in $fill_file"
  }

  set input [open $lef_file]
  set lines [split [read $input] \n]
  close $input
  set output [open $lef_file w]
  set in_obstruction 0
  set layer_now ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line match layer_now]} {
    } elseif {$in_obstruction && $layer_now eq $layer_name \
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line match indent bx1 by1 bx2 by2]} {
      foreach key [lsort -integer -index 0 [dict keys $rows]] {
        lassign $key y1 y2
        lassign [dict get $rows $key] x1 x2
        puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent \
          [expr {max($bx1, $x1 / double($dbu))}] [expr {max($by1, $y1 / double($dbu))}] \
          [expr {min($bx2, $x2 / double($dbu))}] [expr {min($by2, $y2 / double($dbu))}]]
      }
      incr replaced
      continue
    }
    puts $output $line
  }
  close $output
  if {$replaced != 1} {
    error "expected one $layer_name blockage in $lef_file, found $replaced"
  }
  puts "abstract: $layer_name blocked over [dict size $rows] rows of fill"
}
