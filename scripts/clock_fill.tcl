source flow/common/kit.tcl
set level $::env(CLOCK_LEVEL)
source flow/$level/settings.tcl
set build $::env(CLOCK_BUILD)
set out [open $::env(CLOCK_REPORT) w]
set reach 10.0

# libraries, layout and the functional mode
read_liberty $cell_lib
foreach master $macro_masters {
  read_liberty [sram_lib $master]
}
if {$level eq "top"} {
  read_liberty [file dirname $build]/btt_plane/views/${partition_master}_slow.lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set block [ord::get_db_block]

# clock nets by the timing graph
# The walk also follows arcs that the mode's constants disable, since those wires carry a
# clock in another mode.
proc loads_of {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

proc outputs_of {pin} {
  set outputs {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "combinational"} {
        lappend outputs [$edge to_pin]
      }
    }
    $edges finish
  }
  return [lsort -unique $outputs]
}

set walked {}
set drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend drivers $source
  }
}
if {[llength $drivers] == 0} {
  error "clock nets: no clock source in $design"
}
set seen {}
while {[llength $drivers] > 0} {
  set drivers [lassign $drivers driver]
  foreach load [loads_of $driver] {
    dict set walked [get_full_name [$load net]] 1
    foreach output [outputs_of $load] {
      if {![dict exists $seen $output]} {
        dict set seen $output 1
        lappend drivers $output
      }
    }
  }
}

# clock nets by signal type and name
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  set marked [expr {[$net getSigType] eq "CLOCK"}]
  set named [string match clknet_* $name]
  set found [dict exists $walked $name]
  if {$marked || $named || $found} {
    dict set nets $name [list $net $marked $named $found]
  }
}
foreach name [dict keys $walked] {
  if {![dict exists $nets $name]} {
    error "clock nets: the walk found $name, which the database does not hold"
  }
}

# fill shapes binned by routing level
set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing [$layer getRoutingLevel] [$layer getName]
  }
}
set bin [expr {round($reach * [$block getDbUnitsPerMicron])}]
array set bins {}
set fills 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set level_number [[$fill getTechLayer] getRoutingLevel]
  set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  for {set x [expr {[$rect xMin] / $bin}]} {$x <= [$rect xMax] / $bin} {incr x} {
    for {set y [expr {[$rect yMin] / $bin}]} {$y <= [$rect yMax] / $bin} {incr y} {
      lappend bins($level_number,$x,$y) $box
    }
  }
  incr fills
}
if {$fills == 0} {
  error "clock nets: $build/6_final.odb holds no fill"
}

# metal of a net's wires and vias
proc metal_of {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [[$shape getVia] getTechVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list via [$layer getRoutingLevel] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend shapes [list wire [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# gap between two boxes, 0 where they overlap
proc gap {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  set dx [expr {max(0, max($u1 - $x2, $x1 - $u2))}]
  set dy [expr {max(0, max($v1 - $y2, $y1 - $v2))}]
  return [expr {hypot($dx, $dy)}]
}

# nearest fill below, on and above each shape's layer
proc nearest_fill {shapes} {
  set nearest {}
  foreach kind {wire via} {
    foreach side {below same above} {
      dict set nearest $kind,$side ""
    }
  }
  foreach shape $shapes {
    set box [lassign $shape kind level_number]
    lassign $box x1 y1 x2 y2
    foreach side {below same above} step {-1 0 1} {
      set target [expr {$level_number + $step}]
      for {set x [expr {$x1 / $::bin - 1}]} {$x <= $x2 / $::bin + 1} {incr x} {
        for {set y [expr {$y1 / $::bin - 1}]} {$y <= $y2 / $::bin + 1} {incr y} {
          if {![info exists ::bins($target,$x,$y)]} continue
          foreach fill $::bins($target,$x,$y) {
            set distance [gap $box $fill]
            set best [dict get $nearest $kind,$side]
            if {$best eq "" || $distance < $best} {
              dict set nearest $kind,$side $distance
            }
          }
        }
      }
    }
  }
  return $nearest
}

proc micrometres {value} {
  if {$value eq "" || $value > $::reach * [$::block getDbUnitsPerMicron]} {
    return [format ">%.0f" $::reach]
  }
  return [format %.2f [expr {$value / double([$::block getDbUnitsPerMicron])}]]
}

puts $out "# net marked named walked shapes wire_below wire_same wire_above via_below via_same via_above (um)"
set counts [dict create marked 0 named 0 walked 0]
foreach name [lsort [dict keys $nets]] {
  lassign [dict get $nets $name] net marked named found
  set shapes [metal_of $net]
  set nearest [nearest_fill $shapes]
  set gaps [lmap key [dict keys $nearest] {micrometres [dict get $nearest $key]}]
  if {[llength $shapes] == 0} {
    set gaps [lrepeat 6 -]
  }
  puts $out [format "%s %d %d %d %d %s" $name $marked $named $found [llength $shapes] [join $gaps]]
  foreach key {marked named walked} value [list $marked $named $found] {
    dict incr counts $key $value
  }
}
close $out
puts "clock nets of $design: [dict size $nets], [dict get $counts marked] marked as clock,\
  [dict get $counts named] named clknet_, [dict get $counts walked] on the walk from the clock sources, $fills fill shapes"
