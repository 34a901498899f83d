source flow/common/kit.tcl
source flow/top/settings.tcl
set block_libs [list [file dirname $::env(FLOW_BUILD)]/btt_plane/btt_plane_slow.lib]
set block_lefs [list [file dirname $::env(FLOW_BUILD)]/btt_plane/btt_plane.lef]
set stage_input netlist
source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# outline from the partition's abstract
set partition [$db findMaster $partition_master]
set plane_width [microns [$partition getWidth]]
set plane_height [microns [$partition getHeight]]
if {$band_height eq "auto"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $partition_master} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set band_width [expr {$margin_west + 2 * $plane_width + $channel + $margin_east}]
  set band_height [expr {$area / ($band_utilization / 100.0) / $band_width}]
  puts [format "band %.2f um high for %.0f um2 of cells and memories" $band_height $area]
}
set notch_x [expr {$margin_west + $plane_width + $channel}]
set notch_y [snap [expr {$margin_south + 2 * $plane_height + $leg_channel}] 0.42]
set band_top [snap [expr {$notch_y + $band_height}] 0.42]
set die_width [snap [expr {$notch_x + $plane_width + $margin_east}] 0.48]
set die_height [snap [expr {$band_top + $plane_height + $margin_north}] 0.42]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# notch: no cells and no wires on any layer
# A layer's blockage starts one spacing of that layer inside the notch's inner edges. The
# sample pins, which touch the notch, then keep their spacing to it, and no wire fits in between.
set notch [list [expr {round($notch_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer $notch_layers {
  set tech_layer [[$db getTech] findLayer $layer]
  set spacing [$tech_layer getSpacing]
  lassign $notch x1 y1 x2 y2
  set obstruction [odb::dbObstruction_create $block $tech_layer [expr {$x1 + $spacing}] $y1 $x2 [expr {$y2 - $spacing}]]
  $obstruction setEffectiveWidth [$tech_layer getWidth]
}

# the ring's strips along the west and north edges hold no cells
set die_top [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block 0 0 [expr {round($margin_west * $dbu)}] $die_top
odb::dbBlockage_create $block 0 [expr {$die_top - round($margin_north * $dbu)}] [expr {round($die_width * $dbu)}] $die_top

# partitions by plane number: 1 mirrored and 0 above the band, 2 and 3 turned below it
set planes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend planes [$inst getName]
  }
}
set planes [lsort -dictionary $planes]
if {[llength $planes] != 4} {
  error "expected four partitions, found $planes"
}
set east_x [expr {$margin_west + $plane_width + $channel}]
set lower_y [snap [expr {$margin_south + $plane_height + $leg_channel}] 0.42]
place_macro -macro_name [lindex $planes 0] -location [list $east_x $band_top] -orientation R0 -exact
place_macro -macro_name [lindex $planes 1] -location [list $margin_west $band_top] -orientation MY -exact
place_macro -macro_name [lindex $planes 2] -location [list $margin_west $lower_y] -orientation R180 -exact
place_macro -macro_name [lindex $planes 3] -location [list $margin_west $margin_south] -orientation R180 -exact

# Soft blockages keep logic out of the channels and the strip, which carry nets between
# the partitions' pin corners and the band with repeaters only.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]]
  $blockage setSoft
}
set leg_east [expr {$margin_west + $plane_width}]
soft_blockage $leg_east $band_top $east_x $die_height
soft_blockage $margin_west [expr {$margin_south + $plane_height}] $leg_east $lower_y
soft_blockage $leg_east 0 $notch_x $notch_y

# history memories on the south edge of the band east of the sample pins, pins facing north
set x [snap [expr {$notch_x + 2 * $sample_pin_offset + 36 * $sample_pin_pitch + $memory_offset}] 0.48]
foreach master $macro_masters {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$notch_y + $macro_halo}]] -orientation MX -exact
    set x [snap [expr {$x + [microns [[$inst getMaster] getWidth]] + $memory_gap}] 0.48]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows clear of the macros by the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Removes the part of every row that lies in a box, in microns.
proc clear_rows {x1 y1 x2 y2} {
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}] x1 y1 x2 y2
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - [$box xMin]) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block $name $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$x + (($x2 - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

# The rail along the north edge would bring its vias up to the straps right beside the
# result and flag pins there, so the row under it goes.
clear_rows 0 [expr {$die_height - $row_height}] $die_width $die_height

# No rows in the notch, nor in the row along its edges, where the sample pins stand.
clear_rows [expr {$notch_x - $row_height}] 0 $die_width [expr {$notch_y + $row_height}]

# The strip keeps rows only in a pocket south of the pin corner of u_plane3, for its sample
# registers and repeaters. Elsewhere in the strip the rails would need straps, whose vias
# down to Metal1 take a third of the tracks that the nets of u_plane3 need on their way north.
set pocket_top [expr {$margin_south + $plane_height - $pocket_gap}]
clear_rows $leg_east 0 $notch_x [expr {$pocket_top - $pocket_height}]
clear_rows $leg_east $pocket_top $notch_x $notch_y

# sample pins on the notch's inner edges, each plane beside its partition's pin corner
# Each pin touches the notch, so that the neighbour's wires reach it from there.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
proc sample_ports {plane} {
  set names {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "smp${plane}_data\[$bit\]"
  }
  lappend names smp${plane}_valid smp${plane}_turn
  return $names
}

set x [expr {$notch_x + $sample_pin_offset}]
set index 0
foreach plane {1 0} {
  foreach port [sample_ports $plane] {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list [snap $x 0.48] [expr {$notch_y + 0.5}]] -pin_size {0.2 1.0}
    set x [expr {$x + $sample_pin_pitch}]
    incr index
  }
}

foreach plane {2 3} corner [list $notch_y [expr {$margin_south + $plane_height}]] offset $side_pin_offsets {
  set y [expr {$corner - $offset}]
  set index 0
  foreach port [sample_ports $plane] {
    set layer [lindex $side_pin_layers [expr {$index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list [expr {$notch_x - 0.5}] [snap $y 0.42]] -pin_size {1.0 0.2}
    set y [expr {$y - $side_pin_pitch}]
    incr index
  }
}

# the other signal pins on the west and north edges
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
# The west pins stand at the band's west end beside the AXI slave, TAP and resets, and
# the north pins at the head of the channel that carries the results up from the band.
set_io_pin_constraint -pin_names [ports_like $west_ports] -region left:$notch_y-$band_top
set_io_pin_constraint -pin_names [ports_like $north_ports] \
  -region top:[expr {$leg_east - $north_pin_reach}]-[expr {$east_x + $north_pin_reach}]
place_pins -hor_layers $side_pin_layers -ver_layers $pin_layers \
  -exclude bottom:* -exclude right:*

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
