# libraries, then the previous stage's database and the constraints
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_liberty $cell_lib
foreach master $macro_masters {
  read_liberty [sram_lib $master]
}
foreach lib $block_libs {
  read_liberty $lib
}

if {$stage_input eq "netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef [sram_lef $master]
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_verilog $build/1_synth.v
  link_design $design
} else {
  read_db $build/$stage_input
}

read_sdc $::env(FLOW_SDC)
read_rc
set_max_transition $max_slew [current_design]
set_dont_use $dont_use_cells
