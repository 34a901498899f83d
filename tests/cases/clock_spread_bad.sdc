# Late cell delays inside one partition derated by 45% in place of 5%, after the mode's own
# SDC, so that its registers come about 0.6 ns after the earliest sinks of clk.
set_timing_derate -late -cell_delay 1.45 [get_cells u_plane0/*]
