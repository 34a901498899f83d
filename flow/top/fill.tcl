source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/fill_apply.tcl
set corners {slow fast}
set stage_input 6_5_finish.odb
set ::clock_tree_built 1
source flow/top/corners.tcl
file mkdir $build/reports

# the fill that the fill stage worked out on the routed layout
fill_apply_decaps $build/fill/decaps.txt
fill_apply_metal $build/fill/metal.txt
global_connect
check_placement

# timing on the filled layout, extracted with the fill in
read_routed_parasitics $build/6_final_routed
puts [format "fill: setup %.3f ns, hold %.3f ns on the filled layout" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_final_hold.rpt
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}

# the fillers' rails and the fill must not touch the routing
drt::check_drc -output_file $build/reports/6_final_drc.rpt
check_antennas -report_file $build/reports/6_final_antenna.rpt

# final views of the layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $build/6_final.v
