source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/fill_query.tcl
set corners {slow fast}
set stage_input 6_4_eco.odb
set ::clock_tree_built 1
source flow/top/corners.tcl
file mkdir $build/reports $build/fill

# filler cells in the rows
filler_placement $fill_cells
global_connect
check_placement

# the routed layout for the fill stage, and what it must know of the database: the fill keeps
# farther from the nets whose setup slack is short, so the query lists every net under 2 ns
read_routed_parasitics $build/6_5_finish_routed
write_db $build/6_5_finish.odb
write_def $build/6_5_finish.def
fill_query $build/fill/facts.txt 2.0
