source flow/common/kit.tcl
source flow/plane/settings.tcl
set block_libs {}
set block_lefs {}
set stage_input 3_pdn.odb
source flow/common/open.tcl

# abstract for the top: pins, supply straps and blockages of the floorplan
write_abstract_lef -bloat_occupied_layers $build/$design.lef
source flow/plane/abstract_straps.tcl
open_supply_straps $build/$design.lef
