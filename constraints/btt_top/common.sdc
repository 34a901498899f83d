set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# aclk against clk
# The chip aligns each aclk edge with every other clk edge within 100 ps at the pins,
# so paths between the two are timed with those 100 ps added to their uncertainty.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.35 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# Each output meets a repeater of the chip within 200 um: 200 um of wire at 0.18 fF/um
# and a 3.5 fF input come to 40 fF.
# The timing views are written without drivers, since the model would count the clock
# driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk tck}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n aresetn trst_n}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {smp* res_ready tms tdi scan_en test_mode scan_in*}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports s_axi_* -filter "direction == input"]
}
set_load 0.040 [all_outputs]

source /opt/signoff/sdc.tcl

# samples
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.0 [get_ports smp*]
set_input_delay {*}$core -min 0.0 [get_ports smp*]

# results and flags
set_output_delay {*}$core -max 4.5 [get_ports {res_data* res_valid flag_*}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data* res_valid flag_*}]
set_input_delay {*}$core -max 4.5 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

# scan
# scan_en runs unregistered from the west edge to every partition, up to 2.8 mm away,
# where the partition's own budget keeps 4.0 ns outside its pins. The chip's test
# controller beside the west edge therefore gets 1.0 ns, and the top the rest.
set_input_delay {*}$core -max 1.0 [get_ports scan_en]
set_input_delay {*}$core -max 4.0 [get_ports {test_mode scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# AXI4-Lite
set bus [at_mean_arrival aclk]
set_input_delay {*}$bus -max 7.5 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$bus -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$bus -max 7.5 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$bus -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# JTAG
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 10.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# resets
# The reset pins are asynchronous and each meets only its own two-stage synchronizer,
# or the scan bypass in test mode, so each is bounded to one core period from the pin
# and its hold check against an edge is cut.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n aresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n aresetn trst_n}]

# tck crossings
# tck is asynchronous, and every path between it and the core clocks ends on a two-stage
# synchronizer or on data that a synchronized handshake holds still. Each is bounded to
# one core period, so that the data settles before its flag is seen, and its hold check,
# which has no meaning between unrelated clocks, is cut.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk aclk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_false_path -hold -from [get_clocks {clk aclk}] -to [get_clocks tck]
