set design btt_top

# memories and partitions
set growth_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tune_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters [list $growth_master $tune_master]
set partition_master btt_plane

# outline around four partitions: planes 1 and 0 over the band, planes 2 and 3 in the west leg
set margin_west 36.0
set margin_north 36.0
set margin_east 6.0
set margin_south 6.0
set channel 36.0
# The channel between planes 2 and 3 also takes the nets of u_plane3 from its pin corner
# to the strip, so it is wider than the others, still under 40 um.
set leg_channel 39.48
# The band is sized at the floorplan from the top's synthesized cells and memories at 55%
# starting utilization across the full width. A number in band_height freezes it.
set band_height auto
set band_utilization 55.0
set macro_halo 10.0
set memory_gap 20.16

# The strip has rows only in a pocket south of the pin corner of u_plane3, and the
# history memories stand clear of the corner where the four pin groups meet.
set pocket_height 100.0
set pocket_gap 40.0
set memory_offset 60.0

# notch of the neighbour's capture block, blocked on every layer
set notch_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# pins
set pin_layers {Metal2 Metal4}
set side_pin_layers {Metal3 Metal5}
set sample_pin_pitch 1.92
set side_pin_pitch 1.68
set sample_pin_offset 12.0
set side_pin_offsets {2.0 70.0}
set north_pin_reach 48.0
set west_ports {clk rst_n aclk aresetn tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out* s_axi_*}
set north_ports {res_* flag_*}

# routing
set signal_layer_min Metal2
set signal_layer_max TopMetal1

# power grid
set supply_pin_layer TopMetal2
set rail_width 0.44
# The top's TopMetal1 straps follow the partitions' own, found from their pins.
set partition_strap_reach 20.0
set strap2_width 4.0
set strap2_pitch 60.0
# The kit's space from TopMetal2 to TopMetal2 filler (TM2Fil.c), which the straps keep to the
# lanes of the partitions' fill settings; the straps' phase follows from both (pdn.tcl).
set partition_fill_space 3.0
set partition_fill_settings flow/plane/fill.json
set ring_width 10.0
set ring_spacing 6.0
set ring_inset 4.0
set tap_length 20.0
set memory_strap_width 2.0
set memory_strap_pitch 14.0
set memory_strap_offset 4.0

# scan
# Each top chain runs through two partition chains, whose ends stand on the partitions'
# scan_out[1] and scan_out[3], and then through a share of the top's own flops to its
# scan_out port. The TAP, on its own clock, and the synchronizers stay out of the chains.
set scan_chains 8
set scan_chain_sources {scan_out[1] scan_out[3]}
set scan_exclude {u_tap.* u_tap_rst_sync.* *_sync.*}
set scan_band_height 7.56

# placement
set place_density 0.65
