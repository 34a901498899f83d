# ports
set port_buffer sg13g2_buf_2

# clock tree
# IHP's Liberty caps every pin at a fanout of 8, clock pins too. The tree is built at the
# slow corner to 150 ps at every clock pin, which is the sign-off limit at the typical
# corner, so the typical corner keeps its own margin.
set clock_cluster_size 8
set clock_slew 0.150
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_trunk_buffer sg13g2_buf_16
set clock_branch_buffer sg13g2_buf_8
set clock_gate_pitch 12.0

# timing repair
# Hold into the memories loses about 0.03 ns from the estimates to the routed wires, and
# sign-off read 0.026 ns left after a repair to 0.05 ns. Repair to 0.1 ns keeps about 0.07.
set setup_margin 0.05
set hold_margin 0.1
# The routed wires take up to 0.25 ns from the global route's estimate on the rotation's
# multiplier paths, and flat timing on the filled layout must keep 0.6 ns, so the ECO
# repairs setup on the extracted wires to 0.7 ns.
set routed_setup_margin 0.7
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# global route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_layer_min Metal1
set route_layer_max Metal5

# fill, plain filler cells only, since the decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction
# Sign-off extracts with the kit's reference rules and scales capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, so the flow's own extraction does the same.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}
