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
