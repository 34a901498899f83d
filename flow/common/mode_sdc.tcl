source flow/common/kit.tcl
source flow/$::env(HANDOFF_LEVEL)/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set level_build $::env(HANDOFF_BUILD)

# every corner of the timing views
# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
  foreach master $macro_masters {
    read_liberty -corner $corner [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
  }
  if {[info exists partition_master]} {
    read_liberty -corner $corner [file dirname $level_build]/$partition_master/views/${partition_master}_$corner.lib
  }
}

# final layout with the extraction of each corner
read_db $level_build/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $level_build/views/${design}_$corner.spef
}

# The port budgets refer to the mean clock arrival of the routed tree, which the
# constraints measure only once they are told that the tree is built. With all three
# corners read, the reference register is the one nearest the mean at every corner.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set output $::env(HANDOFF_FOLDER)/${design}_$mode.sdc
write_sdc -no_timestamp -digits 6 $output

# write_sdc ties each driving cell to the library of the first corner, which a reader at
# another corner does not have, so the library name is taken out.
set file [open $output]
set text [read $file]
close $file
set file [open $output w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
