# A hold uncertainty of 0.3 ns on every clock, which the worst hold paths of this layout
# do not meet, added after the mode's own SDC.
set_clock_uncertainty -hold 0.3 [all_clocks]
