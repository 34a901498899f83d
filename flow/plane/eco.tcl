source flow/common/kit.tcl
source flow/plane/settings.tcl
source flow/plane/route_settings.tcl
set corners {slow fast}
set stage_input 6_3_route.odb
set ::clock_tree_built 1
source flow/plane/corners.tcl
unset_dont_use $hold_cells
file mkdir $build/reports
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc count_misses {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "setup %.3f ns, hold %.3f ns, %d limit misses" $setup $hold $limits]
  return [expr {($setup < $::routed_setup_margin) + ($hold < 0) + $limits}]
}

# misses on the extracted wires
read_routed_parasitics $build/6_4_eco_routed
set misses [count_misses]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_4_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_4_eco_hold_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_4_eco_electrical_before.rpt

# repair round
# Only new and resized cells may move, and only nets whose pins changed lose their wires,
# so the rest of the routing stays as it is.
if {$misses > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_timing -hold -hold_margin $hold_margin

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $changed] cells changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
    -output_drc $build/reports/6_4_eco_drc.rpt
  check_placement
  global_connect

  read_routed_parasitics $build/6_4_eco_routed
  count_misses
} else {
  puts "eco: nothing to repair"
}

# reports
check_antennas -report_file $build/reports/6_4_eco_antenna.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_4_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_4_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_4_eco_electrical.rpt
report_design_area
report_tns
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}

write_db $build/6_4_eco.odb
