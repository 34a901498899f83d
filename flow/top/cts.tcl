source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
set corners {slow fast}
set stage_input 5_place.def
source flow/top/corners.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
unset_dont_use $hold_cells
file mkdir $build/reports

# port buffers
# The repairs after the tree take buffers off and rebuild them, and once took trst_n's port
# buffer off with them, which left its synchronizers on the pin, so each port's buffer and
# the net from its pin are kept as they are.
buffer_ports -buffer_cell $port_buffer
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} {
    set_dont_touch [[lindex $cells 0] getName]
    set_dont_touch [$net getName]
  }
}
detailed_placement

# tree
# The partitions' models give the insertion delay inside each partition, so the tree
# reaches their clock pins early by that much and the top's registers late. Where it
# settles is measured and evened out below.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_slew $clock_slew -max_skew $clock_skew \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -no_gate_clones
report_cts -out_file $build/reports/6_1_cts_tree.rpt

# constraints with the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# partitions against the top's registers
source flow/top/balance.tcl
set balance_added [balance_rounds $balance_allowance $balance_first_delay {estimate_parasitics -placement}]
puts "balance: $balance_added stages ahead of the partitions' clock pins"

# aclk against clk
# The chip aligns the two clocks at their pins, but the core tree reaches the registers
# some 2.8 ns after its pin, while the small aclk tree takes 0.4 ns. Buffers at the aclk
# port bring its mean arrival to that of clk's registers, so that the paths between the
# two need no hold padding.
balance_aclk $aclk_allowance $aclk_first_delay {estimate_parasitics -placement}
report_worst_slack -max
report_worst_slack -min

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_clock_skew > $build/reports/6_1_cts_skew.rpt
report_clock_latency >> $build/reports/6_1_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_1_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_1_cts_electrical.rpt
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}

write_db $build/6_1_cts.odb
write_def $build/6_1_cts.def
