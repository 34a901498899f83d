# Holds a level's floorplan and placed design, and the flow's settings, to the floorplan
# and scan targets of the plan. Every line of the result starts with PASS or FAIL; the
# script exits with 1 if any target is missed and with an error if it cannot check.
source flow/common/kit.tcl
source flow/common/trace.tcl
set level $::env(CHECK_LEVEL)
source flow/$level/settings.tcl

set failures 0
proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr ::failures
  }
}

proc load {def} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::tech_lef
  odb::read_lef $db $::cell_lef
  foreach lef $::env(CHECK_LEFS) {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    error "cannot read $def"
  }
  return [$chip getBlock]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_number {block name} {
  set layer [[[$block getDb] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc signal_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] $box]
      }
    }
  }
  return $pins
}

# targets of the plan, by level
if {$level eq "plane"} {
  set target_top_layer Metal5
  set target_supply_layer TopMetal1
  set target_pin_layers {Metal2 Metal4}
} else {
  set target_top_layer TopMetal1
  set target_supply_layer TopMetal2
  set target_pin_layers {Metal2 Metal3 Metal4 Metal5}
}

# the flow's settings
result [expr {$signal_layer_max eq $target_top_layer}] settings_layers "signal routing up to $signal_layer_max, target $target_top_layer"
result [expr {$supply_pin_layer eq $target_supply_layer}] settings_supply "supply pins on $supply_pin_layer, target $target_supply_layer"
set outside {}
foreach layer $pin_layers {
  if {[lsearch -exact $target_pin_layers $layer] < 0} {
    lappend outside $layer
  }
}
result [expr {[llength $outside] == 0}] settings_pins "pin layers $pin_layers"

set floorplan [load $::env(CHECK_FLOORPLAN)]
set placed [load $::env(CHECK_PLACED)]
set dbu [[$placed getDb] getDbuPerMicron]
set die [$placed getDieArea]
set core [$placed getCoreArea]

# starting utilization: cells and macros over the core
if {$level eq "plane"} {
  set area 0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set start_core [$floorplan getCoreArea]
  set utilization [expr {100.0 * $area / ([$start_core dx] * double([$start_core dy]))}]
  result [expr {abs($utilization - 53.0) <= 2.0}] utilization [format "%.1f%% at the floorplan, target 53 +- 2" $utilization]
  result [expr {$utilization_target == 53.0 && $utilization_tolerance == 2.0}] settings_utilization "$utilization_target +- $utilization_tolerance"
}

# routing layers: no signal pin or wire above the top layer
set top_number [layer_number $placed $target_top_layer]
set high {}
foreach pin [signal_pins $placed] {
  lassign $pin name box
  if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
    lappend high $name
  }
}
foreach net [$placed getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
        lappend high [$net getName]
        break
      }
    }
  }
}
result [expr {[llength $high] == 0}] routing_layers "signals above $target_top_layer: [llength $high] [lrange $high 0 4]"

# supply pins
foreach name {VDD VSS} {
  set bterm [$placed findBTerm $name]
  if {$bterm eq "NULL"} {
    result 0 supply_pins "$name has no pin"
    continue
  }
  set layers {}
  set count 0
  foreach bpin [$bterm getBPins] {
    incr count
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq $target_supply_layer}] supply_pins "$name: $count pins on $layers, target $target_supply_layer"
  set supply_pins($name) [$bterm getBPins]
}

# macros stand clear of each other, and no cell lies within the halo of one
set macros {}
set cells {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set clashes {}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] < [$b getName] && [overlap [$a getBBox] [$b getBBox]]} {
      lappend clashes "[$a getName]/[$b getName]"
    }
  }
}
result [expr {[llength $clashes] == 0}] macro_overlap "[llength $macros] macros, overlapping: $clashes"
set halo [expr {round($macro_halo * $dbu)}]
set inside {}
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[overlap $keepout [$cell getBBox]]} {
      lappend inside [$cell getName]
    }
  }
}
result [expr {$macro_halo >= 5.0 && [llength $inside] == 0}] halo "$macro_halo um around each macro, cells inside: [llength $inside] [lrange $inside 0 4]"

if {$level eq "plane"} {
  # ring memories along the north edge with pins facing south, bin banks along the south
  # edge flipped to face north, the bin row set in from the west edge
  set rings [instances_of $placed $ring_master]
  set banks [instances_of $placed $bank_master]
  set ok [expr {[llength $rings] == 2}]
  foreach ring $rings {
    set box [$ring getBBox]
    if {[$ring getOrient] ne "R0" || [$core yMax] - [$box yMax] > $dbu} {
      set ok 0
    }
  }
  result $ok ring_row "[llength $rings] ring memories, [lmap ring $rings {$ring getOrient}] at the north edge"
  set ok [expr {[llength $banks] == 2}]
  set west [$die xMax]
  foreach bank $banks {
    set box [$bank getBBox]
    set west [expr {min($west, [$box xMin])}]
    if {[$bank getOrient] ne "MX" || [$box yMin] - [$core yMin] > $dbu} {
      set ok 0
    }
  }
  result $ok bank_row "[llength $banks] bin banks, [lmap bank $banks {$bank getOrient}] at the south edge"
  set offset [um [expr {$west - [$die xMin]}]]
  result [expr {abs($offset - 70.0) <= 5.0}] bank_offset [format "bin row %.2f um from the west edge, target about 70" $offset]

  # partition pins on the south edge in the opening at the south-west corner
  set astray {}
  set count 0
  foreach pin [signal_pins $placed] {
    lassign $pin name box
    incr count
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] != [$die yMin] || [$box xMax] > [$die xMin] + round(70.0 * $dbu) \
        || [lsearch -exact $target_pin_layers $layer] < 0} {
      lappend astray $name
    }
  }
  result [expr {$count > 0 && [llength $astray] == 0}] pins "$count pin shapes, outside the south-west opening or off Metal2 and Metal4: [llength $astray] [lrange $astray 0 4]"
} else {
  # partitions: plane 1 mirrored beside plane 0 above the band, planes 2 and 3 turned below it
  set planes [instances_of $placed $partition_master]
  set orients [lmap plane $planes {$plane getOrient}]
  result [expr {$orients eq {R0 MY R180 R180}}] partitions "orientations of [lmap plane $planes {$plane getName}]: $orients"
  if {[llength $planes] == 4} {
    lassign [lmap plane $planes {$plane getBBox}] box0 box1 box2 box3
    set upper [um [expr {[$box0 xMin] - [$box1 xMax]}]]
    set lower [um [expr {[$box2 yMin] - [$box3 yMax]}]]
    result [expr {$upper > 0 && $upper < 40 && $lower > 0 && $lower < 40}] channels [format "%.2f um between planes 1 and 0, %.2f um between planes 2 and 3, limit 40" $upper $lower]
  }

  # notch: blocked for cells, for wires on every layer up to a band of the widest spacing
  # (2 um) along its inner edges, and empty
  set notch ""
  foreach blockage [$placed getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    result 0 notch "no placement blockage in the south-east corner"
  } else {
    set share [expr {100.0 * [$notch getDX] * double([$notch getDY]) / ([$die dx] * double([$die dy]))}]
    set layers {}
    foreach obstruction [$placed getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$notch xMin] + 2 * $dbu && [$box yMin] <= [$notch yMin] && [$box xMax] >= [$notch xMax] \
        && [$box yMax] >= [$notch yMax] - 2 * $dbu} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer $notch_layers {
      if {[lsearch -exact $layers $layer] < 0} {
        lappend missing $layer
      }
    }
    set inside {}
    foreach inst [$placed getInsts] {
      if {[overlap $notch [$inst getBBox]]} {
        lappend inside [$inst getName]
      }
    }
    result [expr {[llength $missing] == 0 && [llength $inside] == 0 && $notch_layers eq {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}}] notch \
      [format "%.0f x %.0f um, %.0f%% of the box, unblocked layers: %s, instances inside: %d" [um [$notch getDX]] [um [$notch getDY]] $share $missing [llength $inside]]
    if {[llength $planes] == 4} {
      set strip [um [expr {[$notch xMin] - [$box2 xMax]}]]
      result [expr {$strip > 0 && $strip < 40}] strip [format "%.2f um between the west leg and the notch, limit 40" $strip]
    }

    # sample pins on the notch's inner edges, beside the partitions' pin corners
    set astray {}
    foreach pin [signal_pins $placed] {
      lassign $pin name box
      if {![regexp {^smp([0-3])_} $name -> plane]} {
        continue
      }
      if {$plane < 2} {
        set ok [expr {[$box yMin] == [$notch yMax] \
          && [$box xMin] >= [$notch xMin] && [$box xMax] - [$notch xMin] < 200 * $dbu}]
      } else {
        set corner [[[lindex $planes $plane] getBBox] yMax]
        set ok [expr {[$box xMax] == [$notch xMin] \
          && [$box yMax] <= $corner && $corner - [$box yMin] < 200 * $dbu}]
      }
      if {!$ok} {
        lappend astray $name
      }
    }
    result [expr {[llength $astray] == 0}] sample_pins "not touching the notch edges or far from their corners: [llength $astray] [lrange $astray 0 4]"
  }

  # other pins: interfaces on the west edge, results and flags on the north edge
  set astray {}
  foreach pin [signal_pins $placed] {
    lassign $pin name box
    set west 0
    foreach pattern $west_ports {
      if {[string match $pattern $name]} {
        set west 1
      }
    }
    set north 0
    foreach pattern $north_ports {
      if {[string match $pattern $name]} {
        set north 1
      }
    }
    if {($west && [$box xMin] != [$die xMin]) || ($north && [$box yMax] != [$die yMax]) \
        || (!$west && !$north && ![string match smp* $name])} {
      lappend astray $name
    }
  }
  result [expr {[llength $astray] == 0}] edge_pins "on the wrong edge: [llength $astray] [lrange $astray 0 4]"

  # supply taps: three a rail on the north edge, two on the west edge
  foreach name {VDD VSS} {
    if {![info exists supply_pins($name)]} {
      continue
    }
    set north {}
    set west 0
    foreach bpin $supply_pins($name) {
      set box [lindex [$bpin getBoxes] 0]
      if {[$box xMin] == [$die xMin]} {
        incr west
      } elseif {[$die yMax] - [$box yMax] < $margin_north * $dbu} {
        lappend north [expr {round(6.0 * ([$box xMin] + [$box xMax]) / 2 / [$die dx])}]
      }
    }
    result [expr {[lsort -integer $north] eq {1 3 5} && $west == 2}] supply_taps "$name: north taps at [lsort -integer $north] sixths of the width, $west on the west edge"
  }

  # TopMetal2 lines wider than 5 um keep 5 um to a neighbour beside them for over 50 um
  set tech [[$placed getDb] getTech]
  set top_metal [$tech findLayer TopMetal2]
  set boxes {}
  foreach net [$placed getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
          lappend boxes $box
        }
      }
    }
  }
  set close {}
  set wide [expr {5 * $dbu}]
  foreach a $boxes {
    if {min([$a getDX], [$a getDY]) <= $wide} {
      continue
    }
    foreach b $boxes {
      if {$a eq $b} {
        continue
      }
      set run_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set run_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set gap_x [expr {-$run_x}]
      set gap_y [expr {-$run_y}]
      if {($run_x > 50 * $dbu && $gap_y >= 0 && $gap_y < $wide) || ($run_y > 50 * $dbu && $gap_x >= 0 && $gap_x < $wide)} {
        lappend close [format "%.1f,%.1f" [um [$a xMin]] [um [$a yMin]]]
      }
    }
  }
  result [expr {[llength $boxes] > 0 && [llength $close] == 0}] topmetal2_spacing "[llength $boxes] TopMetal2 shapes, wide ones too close: [llength $close] [lrange $close 0 4]"
}

# scan chains: from scan_in[i] through each scan flop's SCD and Q, past buffers, to scan_out[i]
set scan_masters [dict values $scan_twins]
set flops 0
foreach inst [$placed getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    incr flops
  }
}

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A"} {
      lappend loads {*}[chain_loads [[$inst findITerm X] getNet]]
    } elseif {[[$inst getMaster] getName] eq $::lockup_master && $pin eq "D"} {
      lappend loads $inst
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

if {$scan_chains == 0} {
  result 0 scan_chains "$flops scan flops and no chains stitched"
} else {
  set lengths {}
  set broken {}
  set unlatched {}
  set seen 0
  set heads {}
  if {[llength $scan_chain_sources] == 0} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set bterm [$placed findBTerm "scan_in\[$chain\]"]
      lappend heads [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
  } else {
    foreach partition [instances_of $placed $partition_master] {
      foreach pin $scan_chain_sources {
        set iterm [$partition findITerm $pin]
        lappend heads [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
    }
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [lindex $heads $chain]
    if {$net eq ""} {
      set net NULL
    }
    set length 0
    set clock ""
    set latched 0
    while {$net ne "NULL"} {
      if {[reaches_port $net "scan_out\[$chain\]"]} {
        break
      }
      set next [chain_loads $net]
      if {[llength $next] != 1 || $length > $flops} {
        lappend broken "$chain after $length flops"
        break
      }
      set inst [lindex $next 0]
      set net [[$inst findITerm Q] getNet]
      if {[[$inst getMaster] getName] eq $lockup_master} {
        set latched 1
        continue
      }
      incr length

      # a change of clock along the chain needs a lockup latch
      set port [clock_port [$inst findITerm CLK]]
      if {$clock ne "" && $port ne $clock && !$latched} {
        lappend unlatched "$chain at [$inst getName] ($clock to $port)"
      }
      set clock $port
      set latched 0
    }
    if {$net eq "NULL"} {
      lappend broken "$chain at its input"
    }
    lappend lengths $length
    incr seen $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {[llength $broken] == 0 && $seen == $flops && $spread <= 1}] scan_chains \
    "$flops scan flops, chains of $lengths, broken: $broken"
  result [expr {[llength $unlatched] == 0}] scan_lockup \
    "clock changes without a lockup latch: [llength $unlatched] [lrange $unlatched 0 3]"
}

if {$failures > 0} {
  puts "$failures floorplan targets missed"
  exit 1
}
puts "all floorplan targets met"
