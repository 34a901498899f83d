source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
set corners {slow fast}
set stage_input 6_1_cts.odb
set ::clock_tree_built 1
source flow/top/corners.tcl
unset_dont_use $hold_cells
file mkdir $build/reports

# global route
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $build/reports/6_2_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
# Hold waits for the extracted wires. These estimates put the top's registers about
# 0.15 ns later at the fast corner than extraction does, which took 1,000 buffers for
# hold on paths that the extracted layout passes with margin.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
global_connect
check_antennas -report_file $build/reports/6_2_grt_antenna.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_2_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_2_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_2_grt_electrical.rpt
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}

write_db $build/6_2_grt.odb
