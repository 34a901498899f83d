# libraries of the stage's corners, then the previous stage's layout and the constraints
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
  foreach master $macro_masters {
    read_liberty -corner $corner [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
  }
  read_liberty -corner $corner $partition_views/${partition_master}_$corner.lib
}

# The placed layout comes as DEF, so that the partitions take the abstract of their
# routed layout, whose pins carry the antenna areas that the router must respect.
if {[file extension $stage_input] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef [sram_lef $master]
  }
  read_lef $partition_views/$partition_master.lef
  read_def $build/$stage_input
  source flow/top/supplies.tcl
} else {
  read_db $build/$stage_input
}
read_sdc $::env(FLOW_SDC)
read_rc
set_max_transition $max_slew [current_design]
set_dont_use $dont_use_cells

# Extracts the routed wires once and reads them at every corner, with the capacitance
# scaled as sign-off scales it. The corners' files stay for the final reports.
proc read_routed_parasitics {stem} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef ${stem}_nominal.spef
  set input [open ${stem}_nominal.spef]
  set text [read $input]
  close $input
  file delete ${stem}_nominal.spef
  foreach corner $::corners {
    set output [open ${stem}_$corner.spef w]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $::rc_scale($corner) PF"] $text]
    close $output
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
