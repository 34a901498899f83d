# Late cell delays inside every partition derated by 25% in place of 5%, after the mode's
# own SDC, so that their registers fall about 0.3 ns behind the top's at the slow corner.
set_timing_derate -late -cell_delay 1.25 [get_cells u_plane*/*]
