# Delays of the partition alone for the hand-off, at one corner, from its own extraction.
source flow/common/kit.tcl
source flow/plane/settings.tcl
set corner $::env(SDF_CORNER)

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
foreach master $macro_masters {
  read_liberty [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
}

read_verilog $::env(SDF_NETLIST)
link_design $design
read_spef $::env(SDF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)

with_output_to_variable text {report_parasitic_annotation}
puts $text
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
puts "wrote $::env(SDF_OUT) at the $corner corner"
