source flow/common/kit.tcl
source flow/top/settings.tcl
set block_libs [list [file dirname $::env(FLOW_BUILD)]/btt_plane/btt_plane_slow.lib]
set block_lefs {}
set stage_input 2_floorplan.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# supplies
source flow/top/supplies.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# supply straps of the partitions, in the top's coordinates
# The top's TopMetal1 straps run in line with the partitions' own, one set for each
# position that the partitions' straps take, so that a strap of the top continues each
# partition's strap through the margins, the band and the channels.
set strap_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set core [$block getCoreArea]
set partition_straps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set mirror_x [expr {$orient in {MY R180}}]
  set mirror_y [expr {$orient in {MX R180}}]
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $strap_layer} {
          continue
        }
        set x1 [expr {$mirror_x ? [$master getWidth] - [$shape xMax] : [$shape xMin]}]
        set y1 [expr {$mirror_y ? [$master getHeight] - [$shape yMax] : [$shape yMin]}]
        lappend partition_straps [list $inst $net_name [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
          [expr {[$box xMin] + $x1 + [$shape getDX]}] [expr {[$box yMin] + $y1 + [$shape getDY]}]]
      }
    }
  }
}

# pitch, width and offset of each set, the offset to a strap's centre from the core's edge
set partition_strap_sets {}
foreach net_name {VDD VSS} {
  set lefts {}
  set width 0
  set first [lindex $partition_straps 0 0]
  set first_lefts {}
  foreach strap $partition_straps {
    lassign $strap inst net x1 y1 x2 y2
    if {$net eq $net_name} {
      lappend lefts $x1
      set width [expr {$x2 - $x1}]
      if {$inst eq $first} {
        lappend first_lefts $x1
      }
    }
  }
  set lefts [lsort -integer -unique $lefts]
  set first_lefts [lsort -integer $first_lefts]
  set pitch [expr {[lindex $first_lefts 1] - [lindex $first_lefts 0]}]
  set offsets {}
  foreach left $lefts {
    lappend offsets [expr {($left + $width / 2 - [$core xMin]) % $pitch}]
  }
  foreach offset [lsort -integer -unique $offsets] {
    lappend partition_strap_sets [list $net_name [expr {double($width) / $dbu}] [expr {double($pitch) / $dbu}] \
      [expr {double($offset) / $dbu}]]
  }
}
puts "partition strap sets: $partition_strap_sets"

# TopMetal2 straps across the partitions. A partition fills TopMetal2 only in the lanes of its
# fill settings, rows a fixed pitch apart from its own edge, and its abstract after fill
# blocks TopMetal2 over those rows. The straps take their phase from the lanes in every
# placement: the middle of the widest range of phases in which each strap keeps the kit's
# filler space (TM2Fil.c) to every lane. The partitions' position follows the band's height,
# which follows the top's cell count, so the phase is found again at each run.
set tech [[ord::get_db] getTech]
set fill_layer [$tech findLayer TopMetal2]
# the settings are JSON, read here through Python
set fill_values [exec python3 -c {
import json, sys
settings = json.load(open(sys.argv[1]))
lanes = settings.get("lanes", {}).get("TopMetal2", [])
print(settings["edge_space"], " ".join(" ".join(str(value) for value in lane["free"]) for lane in lanes))
} $partition_fill_settings]
set fill_edge [expr {round([lindex $fill_values 0] * $dbu)}]
set fill_lanes [lrange $fill_values 1 end]
if {[llength $fill_lanes] == 0 || [llength $fill_lanes] % 3 != 0} {
  error "no TopMetal2 lanes in $partition_fill_settings"
}
set fill_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  set mirror_y [expr {[$inst getOrient] in {MX R180}}]
  set height [$master getHeight]
  foreach {pitch low high} $fill_lanes {
    set pitch [expr {round($pitch * $dbu)}]
    set low [expr {round($low * $dbu)}]
    set high [expr {round($high * $dbu)}]
    for {set y 0} {$y + $low < $height - $fill_edge} {incr y $pitch} {
      set y1 [expr {max($fill_edge, $y + $low)}]
      set y2 [expr {min($height - $fill_edge, $y + $high)}]
      if {$y2 <= $y1} {
        continue
      }
      if {$mirror_y} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend fill_rows [list [$inst getName] [expr {[$box xMin] + $fill_edge}] [expr {[$box yMin] + $y1}] \
        [expr {[$box xMax] - $fill_edge}] [expr {[$box yMin] + $y2}]]
    }
  }
}
if {[llength $fill_rows] == 0} {
  error "no partition with TopMetal2 lanes"
}
# Straps of both nets alternate every half pitch, so a phase is taken modulo that step.
set step [expr {round($strap2_pitch / 2 * $dbu)}]
set keep [expr {round(($strap2_width / 2 + $partition_fill_space) * $dbu)}]
set banned {}
foreach row $fill_rows {
  lassign $row inst x1 y1 x2 y2
  set low [expr {$y1 - $keep}]
  set length [expr {$y2 + $keep - $low}]
  if {$length >= $step} {
    error "a TopMetal2 fill lane of $inst leaves no phase for the straps"
  }
  set low [expr {(($low - [$core yMin]) % $step + $step) % $step}]
  if {$low + $length > $step} {
    lappend banned [list $low $step] [list 0 [expr {$low + $length - $step}]]
  } else {
    lappend banned [list $low [expr {$low + $length}]]
  }
}
set banned [lsort -integer -index 0 $banned]
set free {}
set reach [lindex $banned 0 1]
set first_low [lindex $banned 0 0]
foreach range [lrange $banned 1 end] {
  lassign $range low high
  if {$low > $reach} {
    lappend free [list $reach $low]
  }
  set reach [expr {max($reach, $high)}]
}
if {$first_low + $step > $reach} {
  lappend free [list $reach [expr {$first_low + $step}]]
}
if {[llength $free] == 0} {
  error "no phase of the TopMetal2 straps keeps $partition_fill_space um to the partitions' fill lanes"
}
set widest [lindex [lsort -command {apply {{a b} {
  expr {([lindex $b 1] - [lindex $b 0]) - ([lindex $a 1] - [lindex $a 0])}}}} $free] 0]
lassign $widest low high
set grid [expr {2 * [$tech getManufacturingGrid]}]
set middle [expr {($low + $high) / 2 / $grid * $grid}]
set strap2_offset [expr {double($middle % $step) / $dbu}]
puts [format "TopMetal2 strap phase %.3f um, in a range of %.3f um; at least %.3f um beyond the filler space to any lane" \
  $strap2_offset [expr {double($high - $low) / $dbu}] [expr {double(min($middle - $low, $high - $middle)) / $dbu}]]

# rails, TopMetal1 straps up and TopMetal2 straps across, with the ring on the west and north edges
set ring_span [expr {2 * $ring_width + $ring_spacing}]
set north_ring [expr {$die_height - $ring_inset - $ring_span}]
# The straps stop 5 um short of the ring, whose lines are wider than 5 um.
set strap2_span [expr {$strap2_pitch / 2 + $strap2_width}]
set strap2_count [expr {int(($north_ring - 5.0 - $strap2_span - $strap2_offset) / $strap2_pitch) + 1}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $ring_width -spacing $ring_spacing \
  -pitch $die_width -offset $ring_inset -number_of_straps 1
foreach strap $partition_strap_sets {
  lassign $strap net width pitch offset
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset -nets $net
}
add_pdn_stripe -grid core -layer TopMetal2 -width $ring_width -spacing $ring_spacing \
  -pitch $die_height -offset $north_ring -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $strap2_width -pitch $strap2_pitch -offset $strap2_offset \
  -number_of_straps $strap2_count
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions, joined from TopMetal2 to their TopMetal1 pins
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Metal5 straps across the memories' Metal4 supply pins
define_pdn_grid -name memory -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch -offset $memory_strap_offset
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# Every TopMetal2 wire of the grid, the ring too, keeps the filler space to each lane.
set space [expr {round($partition_fill_space * $dbu)}]
set closest ""
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $fill_layer} {
        continue
      }
      foreach row $fill_rows {
        lassign $row inst x1 y1 x2 y2
        set dx [expr {max(0, max($x1 - [$wire xMax], [$wire xMin] - $x2))}]
        set dy [expr {max(0, max($y1 - [$wire yMax], [$wire yMin] - $y2))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$closest eq "" || $distance < $closest} {
          set closest $distance
        }
        if {$distance < $space} {
          error [format "TopMetal2 of $net_name at y %.3f to %.3f is %.3f um from a fill lane of $inst" \
            [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}] [expr {$distance / $dbu}]]
        }
      }
    }
  }
}
puts [format "TopMetal2 of the grid: at least %.3f um from the partitions' fill lanes" [expr {$closest / $dbu}]]

# The top's own TopMetal1 over each partition strap, reaching past the partition's edges
# to the top's straps in line with it.
set reach [expr {round($partition_strap_reach * $dbu)}]
foreach net_name {VDD VSS} {
  set overlay($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach strap $partition_straps {
  lassign $strap inst net x1 y1 x2 y2
  set box [$inst getBBox]
  set bottom [expr {max([$core yMin], [$box yMin] - $reach)}]
  set top [expr {min([$core yMax], [$box yMax] + $reach)}]
  odb::dbSBox_create $overlay($net) $strap_layer $x1 $bottom $x2 $top STRIPE
}
puts "partition straps covered: [llength $partition_straps]"

# Supply taps are the top's TopMetal2 pins, five a rail: three on the north ring near a sixth,
# a half and five sixths of the width, and two at the west end of the straps beside planes 2 and 3.
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal2]
set half [expr {round($tap_length * $dbu / 2)}]
set west_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master && [$inst getOrient] eq "R180"} {
    set box [$inst getBBox]
    lappend west_rows [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $west_rows] != 2} {
  error "expected two partitions in the west leg"
}

foreach net_name {VDD VSS} kind {POWER GROUND} {
  set net [$block findNet $net_name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_layer && ![$box isVia]} {
        lappend boxes $box
      }
    }
  }

  # pdngen leaves a pin of its own on each supply net, which the taps replace
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType $kind
  $bterm setIoType INOUT
  $bterm setSpecial

  # north ring: the highest TopMetal2 wire of the net
  set ring [lindex [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $boxes] 0]
  foreach share {0.1667 0.5 0.8333} {
    # on the 5 nm drawing grid, which the pin's edges must keep too
    set grid [expr {2 * [$tech getManufacturingGrid]}]
    set x [expr {round($die_width * $share * $dbu / $grid) * $grid}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer [expr {$x - $half}] [$ring yMin] [expr {$x + $half}] [$ring yMax]
    $pin setPlacementStatus FIRM
  }

  # west edge: the strap of the net nearest the middle of each partition there
  foreach middle $west_rows {
    set best ""
    foreach box $boxes {
      if {[$box xMin] > 0 || [$box getDX] < [$box getDY]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer 0 [$best yMin] [expr {2 * $half}] [$best yMax]
    $pin setPlacementStatus FIRM
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
