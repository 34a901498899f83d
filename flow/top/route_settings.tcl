# partition views after routing, one Liberty file a corner
set partition_views [file dirname $::env(FLOW_BUILD)]/btt_plane/views

# ports
set port_buffer sg13g2_buf_4

# clock tree
# IHP's Liberty caps every pin at a fanout of 8, clock pins too. The tree aims at 150 ps
# at the slow corner, the sign-off limit at the typical one. The partitions' models carry
# their own insertion delay, against which the tree balances the top's registers. A skew
# bound of 150 ps rather than the 300 ps that the port budgets allow took a fifth of the
# hold buffers off the paths between gated branches.
set clock_cluster_size 8
set clock_slew 0.150
set clock_skew 0.150
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# balance of the partitions' registers against the top's
# Routing delays the top's registers more than the partitions' clock pins, by 0.114 to
# 0.188 ns at the slow corner and -0.034 to +0.014 ns at the fast one on five routed
# layouts, so the tree stage aims that much later at the partitions. The repair round on
# the routed layout then adds or takes off stages where the balance still misses.
set balance_buffer sg13g2_buf_2
set balance_allowance {slow 0.150 fast -0.010}
set balance_first_delay {slow 0.090 fast 0.040}
set balance_rounds 4
set balance_mean_limit 0.050
set balance_spread_limit 0.300
set balance_trim_gain 0.05
set balance_trim_limit 0.025
set balance_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set balance_leaf_window 0.100
set balance_leaf_buffer sg13g2_buf_8

# aclk alignment
# Routing delays clk's registers some 0.1 ns more than aclk's at the slow corner. The clk
# tree's long wires slow less from the fast to the slow corner than cells do, so the chain
# uses the strong buffer at a light load, whose delay ratio is nearest the tree's; with
# sg13g2_buf_4 the chain matched the slow corner and left aclk 0.06 ns early at the fast one.
set clock_align_buffer sg13g2_buf_8
set aclk_allowance {slow 0.100 fast 0.000}
set aclk_first_delay {slow 0.060 fast 0.027}

# timing repair
# Setup is repaired to 0.8 ns, so that flat timing on the filled layout, which reads about
# 0.1 ns worse than the top alone, keeps its 0.6 ns.
set setup_margin 0.8
set hold_margin 0.05
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# global route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_layer_min Metal1
set route_layer_max TopMetal1

# fill, plain filler cells only, since the decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction
# Sign-off extracts with the kit's reference rules and scales capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, so the flow's own extraction does the same.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}
