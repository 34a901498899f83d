run,level,stage_reached,setup_slack_ns,setup_tns_ns,hold_slack_ns,timing_from,global_route_overflow,drc_markers,design_area_um2,record
btt_plane_route,btt_plane,whole sign-off,1.038,0,0.062,sign-off,0,0,977250,Plane partition first routed layout
btt_plane_clock_tree,btt_plane,sign-off of slack electrical clocks,0.778,0,0.026,sign-off,0,not run,973866,Plane partition clock-tree trunk
btt_plane_hold,btt_plane,whole sign-off,0.771,0,0.075,sign-off,0,0,974908,Plane partition hold margin into the memories
btt_plane_final,btt_plane,whole sign-off,0.792,0,0.064,sign-off,0,0,974151,Plane partition clock-tree trunk
btt_top_place_scan_budget,btt_top,global placement,0.00,0,not timed,placement (ideal clocks),not run,not run,not recorded,Top placed timing (scan enable budget shared)
btt_top_final,btt_top,sign-off groups (18),0.791,0,0.073,sign-off,0 in channels and strip,0,538550,Top clock tree routing and GDS
btt_plane_signoff_pass,btt_plane,whole sign-off (SIGNOFF PASS),0.792,0,0.064,sign-off,0,0,974151,Partition btt_plane whole sign-off
btt_top_scan_lockup,btt_top,routed (flow),0.945,0,0.070,flow after repair round,0 in channels and strip,0,not recorded,Top scan chains across clk and aclk
btt_top_first_signoff,btt_top,whole sign-off (drop 6.0%; 16 DRC markers),1.194,0,0.073,sign-off,0 in channels and strip,16,542923,Top first whole sign-off
btt_top_straps,btt_top,whole sign-off,0.945,0,0.049,sign-off,0,0,541188,Top static drop
make_signoff_clean,btt_plane,whole sign-off (SIGNOFF PASS),0.792,0,0.064,sign-off,0,0,974151,make signoff from an empty build folder
make_signoff_clean,btt_top,whole sign-off (SIGNOFF PASS),0.945,0,0.049,sign-off,0,0,541190,make signoff from an empty build folder
release_1_0_first,btt_plane,release-bar sign-off (SIGNOFF PASS),0.750,0,0.047,sign-off,0,0,974777,Release 1.0
release_1_0_first,btt_top,release-bar sign-off (SIGNOFF PASS); flat hold missed in make signoff,0.674,0,0.055,sign-off,0,0,543774,Release 1.0
release_1_0_first_flat,btt_top,flat timing (FAIL: hold -0.031 ns func fast),0.651,0,-0.031,flat timing,0,not run,not recorded,"Top, hold from scan_en in flat timing"
top_scan_en_hold,btt_top,whole sign-off (SIGNOFF PASS) and flat timing (PASS),0.877,0,0.053,sign-off,0,0,544396,Release 1.0
btt_plane_flat_gap,btt_plane,sign-off slack and corners with the kit's cell Liberty,0.730,0,0.051,sign-off,0,not run,not recorded,"Plane partition, flat setup slack against sign-off"
btt_top_hold_paths,btt_top,hold path list of top and flat (PASS),not run,not run,0.049,flat timing,0,not run,not recorded,"Top and flat design, worst hold paths at the fast corner"
activity_simulator,btt_top,power ratios with activity from the simulator (PASS),not run,not run,not run,not run,0,not run,not recorded,Activity runs in the simulator
unit_sizes,btt_top,synthesis with every module kept,not run,not run,not run,not run,not run,not run,not recorded,Cells of each unit at both levels
top_scan_en_hold_release,btt_top,release-bar sign-off (SIGNOFF PASS),0.877,0,0.053,sign-off,0,0,544396,Release 1.0
btt_top_drc_extra,btt_top,DRC with the extra rules (PASS),not run,not run,not run,not run,0,0,544396,"Top, DRC with the deck's extra rules"
btt_top_clock_spread,btt_top,flat clock tree traced on two layouts and eight repeated tree stages,not run,not run,not run,not run,not run,not run,not recorded,"Top and flat design, spread of the clk tree"
btt_top_antenna_strict,btt_top,antenna check with diffusions joined per metal (PASS),not run,not run,not run,not run,not run,0,544396,Top antennas across the partitions' edges
release_1_0,btt_plane,release-bar sign-off (SIGNOFF PASS) in make release from an empty build,0.750,0,0.047,sign-off,0,0,974777,Release 1.0
release_1_0,btt_top,release-bar sign-off (SIGNOFF PASS) in make release from an empty build; every own check passed,0.877,0,0.053,sign-off,0,0,544396,Release 1.0
release_1_0_flat,btt_top,flat timing (PASS),0.668,0,0.044,flat timing,0,not run,not recorded,Release 1.0
btt_top_density,btt_top,kit density deck on the merged GDS (FAIL: minimum density on Activ and every metal; no fill),not run,not run,not run,not run,not run,310 density markers,544396,"Top, density without fill"
btt_top_port_budgets,btt_top,every port timed at the top alone and flat (all pass; scan_en +0.044 ns hold flat),0.668,0,0.044,flat timing,not run,not run,not recorded,"Top, port margins alone and flat"
btt_top_clock_balance,btt_top,flat clock-tree limits and flat timing on the balanced tree (PASS),0.668,0,0.051,flat timing,0,not run,not recorded,"Top and flat design, balance of the clk tree"
btt_top_balance_repeat_b,btt_top,tree stage from the placed top of 3c9c37d to fill; flat offset and spread within limits; aclk alignment FAIL by 0.008 ns,not run,not run,not run,not run,not run,not run,not recorded,"Top and flat design, balance of the clk tree"
btt_top_balance_repeat_c,btt_top,tree stage from release 1.0's placed top with the partition of 3c9c37d to fill; flat limits PASS,not run,not run,not run,not run,not run,not run,not recorded,"Top and flat design, balance of the clk tree"
btt_top_port_budgets_1_1,btt_top,every port timed at the top alone and flat on the balanced tree (PASS; smallest flat hold +0.063 ns),0.668,0,0.051,flat timing,not run,not run,not recorded,"Top, port margins alone and flat"
btt_top_drc_extra_1_1,btt_top,DRC with the extra rules on release 1.1's GDS (PASS),not run,not run,not run,not run,0,0,not recorded,"Top, DRC with the deck's extra rules"
btt_top_antenna_strict_1_1,btt_top,antenna check with diffusions joined per metal on release 1.1's GDS (PASS),not run,not run,not run,not run,not run,0,not recorded,Top antennas across the partitions' edges
release_1_1,btt_plane,release-bar sign-off (SIGNOFF PASS) in make release from an empty build,0.750,0,0.047,sign-off,0,0,974777,Release 1.1
release_1_1,btt_top,release-bar sign-off (SIGNOFF PASS) in make release from an empty build; every own check passed,1.033,0,0.061,sign-off,0,0,537685,Release 1.1
release_1_1_flat,btt_top,flat timing and flat clock-tree limits (PASS),0.668,0,0.051,flat timing,0,not run,not recorded,Release 1.1
fill_plane,btt_plane,DRC with density and the extra rules (PASS) and LVS (PASS) on the filled layout,0.750,0,0.047,sign-off,0,0,not recorded,Fill of both levels
fill_top,btt_top,DRC with density (FAIL: 61 window markers over the notch; open in signoff/pending) and LVS (PASS) on the filled layout,1.132,0,0.062,sign-off,0,61 density window markers,537280,Fill of both levels
fill_flat,btt_top,flat timing and flat clock-tree limits with the fill in the flow's extraction (PASS),0.654,0,0.060,flat timing,0,not run,not recorded,Fill of both levels
release_run_8a5034c,btt_plane,release-bar sign-off (SIGNOFF PASS) in make release from an empty build; density checked on the filled layout,0.750,0,0.047,sign-off,0,0,not recorded,Release run of commit 8a5034c
release_run_8a5034c,btt_top,release-bar sign-off (FAIL: density windows over the notch only; 30 other checks passed); every own check passed,1.132,0,0.062,sign-off,0,61 density window markers,537282,Release run of commit 8a5034c
release_run_8a5034c_flat,btt_top,flat timing and flat clock-tree limits with the fill (PASS),0.654,0,0.060,flat timing,0,not run,not recorded,Release run of commit 8a5034c
fill_extraction_unfilled,btt_top,flat timing func on the flow's extraction before the fill stage (make fill-extraction),0.668,0,0.051,flat timing,0,not run,not recorded,Fill in the flow's extraction
fill_extraction_filled,btt_top,flat timing func on the flow's extraction of the filled layout (make fill-extraction),0.654,0,0.060,flat timing,0,not run,not recorded,Fill in the flow's extraction
fill_extraction_grounded,btt_top,flat timing func with every fill shape extracted as ground (make fill-extraction),0.636,0,0.064,flat timing,0,not run,not recorded,Fill in the flow's extraction
release_1_2,btt_plane,release-bar sign-off (SIGNOFF PASS) in make release from an empty build; density checked on the filled layout,0.750,0,0.047,sign-off,0,0,not recorded,Release 1.2
release_1_2,btt_top,sign-off SIGNOFF OPEN and release bars SIGNOFF FAIL on the listed density windows over the notch alone; every own check passed,1.132,0,0.062,sign-off,0,61 density window markers (listed in signoff/pending),537282,Release 1.2
release_1_2_flat,btt_top,flat timing and flat clock-tree limits with the fill (PASS),0.654,0,0.060,flat timing,0,not run,not recorded,Release 1.2
btt_top_antenna_strict_1_2,btt_top,antenna check with diffusions joined per metal on release 1.2's GDS (PASS),not run,not run,not run,not run,not run,0,not recorded,Release 1.2
em_release_1_2_layouts,btt_plane,current-density check of the supply grid at 1.25 times full load and of every signal net (make check-em PASS; worst 0.148 grid and 0.145 signal net),not run,not run,not run,not run,not run,not run,not recorded,Electromigration of the supply grids and signal nets
em_release_1_2_layouts,btt_top,current-density check of the supply grid at 1.25 times full load and of every signal net (make check-em PASS; worst 0.400 grid and 0.322 signal net),not run,not run,not run,not run,not run,not run,not recorded,Electromigration of the supply grids and signal nets
release_1_3,btt_plane,release-bar sign-off (SIGNOFF PASS) in make release from an empty build; current-density check PASS (worst 0.148 grid and 0.145 signal net),0.750,0,0.047,sign-off,0,0,not recorded,Release 1.3
release_1_3,btt_top,sign-off SIGNOFF OPEN and release bars SIGNOFF FAIL on the listed density windows over the notch alone; every own check passed; current-density check PASS (worst 0.400 grid and 0.322 signal net),1.132,0,0.062,sign-off,0,61 density window markers (listed in signoff/pending),537282,Release 1.3
release_1_3_flat,btt_top,flat timing and flat clock-tree limits with the fill (PASS),0.654,0,0.060,flat timing,0,not run,not recorded,Release 1.3
btt_top_antenna_strict_1_3,btt_top,antenna check with diffusions joined per metal on release 1.3's GDS (PASS),not run,not run,not run,not run,not run,0,not recorded,Release 1.3
unloaded_cells_trial_1,btt_plane,flow through the views with the cells that fed scan inputs alone dropped at stitching (hold lost),0.661,0,0.035,flow's extraction,0,not run,not recorded,"Plane partition, cells that drive nothing"
unloaded_cells_trial_2,btt_plane,routed database with the five inverters removed and their input nets routed again (hold lost),0.672,0,0.028,flow's extraction,0,not run,not recorded,"Plane partition, cells that drive nothing"
unloaded_cells_trial_3,btt_top,trial 2 with the partition's repair round; top built again; flat tree spread 0.313 ns over its limit of 0.300 (FAIL),0.658,0,0.066,flat timing,0,not run,not recorded,"Plane partition, cells that drive nothing"
unloaded_cells_trial_4,btt_top,trial 2 with hold alone repaired to 0.06 ns; top built again; flat spread 0.304 ns and aclk alignment +0.056 ns over their limits (FAIL),0.650,0,0.066,flat timing,0,not run,not recorded,"Plane partition, cells that drive nothing"
power_every_net,btt_top,power ratios drop and current density with every driven net's activity from the dump (PASS; idle 10.2% partial 21.4% drop 1.141% and 1.252% grid 0.402),not run,not run,not run,not run,not run,not run,not recorded,Power ratios and drop maps
power_timed_typical,btt_top,power ratios from activity with the typical corner's SDF (PASS; idle 8.1% partial 19.1% of 153.08 mW),not run,not run,not run,not run,not run,not run,not recorded,Power ratios and drop maps
release_1_4,btt_plane,release-bar sign-off (SIGNOFF PASS) in make release from an empty build; check-cell-loads open on 5 inverters that drive nothing,0.750,0,0.047,sign-off,0,0,not recorded,Release 1.4
release_1_4,btt_top,sign-off SIGNOFF OPEN and release bars SIGNOFF FAIL on the listed density windows over the notch alone; timing simulation subset PASS; current-density check PASS (worst 0.402 grid and 0.322 signal net),1.132,0,0.062,sign-off,0,61 density window markers (listed in signoff/pending),537282,Release 1.4
release_1_4_flat,btt_top,flat timing and flat clock-tree limits with the fill (PASS),0.654,0,0.060,flat timing,0,not run,not recorded,Release 1.4
mended_rtl_first,btt_plane,flow to GDS with the flow of release 1.4 on the mended RTL (routed setup 0.525 ns),0.525,0,0.056,flow's extraction,0,not run,not recorded,Layouts of the mended RTL
mended_rtl_first_flat,btt_top,flat timing and flat clock-tree limits (FAIL: aclk -0.059 ns at the fast corner; flat setup +0.507 ns under the plan's 0.6 ns),0.507,0,0.066,flat timing,0,not run,not recorded,Layouts of the mended RTL
mended_rtl_routed_margin,btt_plane,ECO stage repairing setup to 0.7 ns on the extracted wires,0.703,0,0.126,flow's extraction,0,not run,not recorded,Layouts of the mended RTL
mended_rtl_aclk_chain_flat,btt_top,flat timing and flat clock-tree limits with sg13g2_buf_8 in the aclk chain (PASS),0.660,0,0.067,flat timing,0,not run,not recorded,Layouts of the mended RTL
mended_rtl_port_buffers_flat,btt_top,flat timing and flat clock-tree limits with the port buffers kept (PASS),0.680,0,0.070,flat timing,0,not run,not recorded,Layouts of the mended RTL
signoff_f75c9a6,btt_plane,sign-off (SIGNOFF PASS) and release bars (SIGNOFF PASS) in make release from an empty build,0.772,0,0.126,sign-off,0,0,not recorded,Sign-off of the mended RTL
signoff_f75c9a6,btt_top,sign-off SIGNOFF OPEN on the listed density windows over the notch alone; own checks PASS but check-cell-loads (listed) and the timing-simulation subset (PASS after commit 92886a2); release bars after the record FAIL on the listed windows alone; gate PASS with both steps repeated,0.886,0,0.070,sign-off,0,61 density window markers (listed in signoff/pending),545312,Sign-off of the mended RTL
signoff_f75c9a6_flat,btt_top,flat timing and flat clock-tree limits with the fill (PASS),0.680,0,0.070,flat timing,0,not run,not recorded,Sign-off of the mended RTL
signoff_2a2017b,btt_plane,sign-off (SIGNOFF PASS) and release bars (SIGNOFF PASS) in make release from an empty build; lock not beside the clone (N/A) and PASS when run alone,0.772,0,0.126,sign-off,0,0,not recorded,Fill rules across the levels
signoff_2a2017b,btt_top,sign-off SIGNOFF OPEN on the listed density windows over the notch alone; own checks PASS but check-cell-loads (listed); release bars FAIL on the listed windows alone; gate PASS,0.948,0,0.072,sign-off,1 gcell edge short of free tracks after global route; detailed route 0 violations,61 density window markers (listed in signoff/pending); 0 filler-table markers on the whole GDS,542181,Fill rules across the levels
signoff_2a2017b_flat,btt_top,flat timing and flat clock-tree limits with the fill (PASS),0.680,0,0.073,flat timing,not applicable,not run,not recorded,Fill rules across the levels
