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
