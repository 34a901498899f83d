# synthesis of one level with every module kept, for the cells of each unit
# settings come from the environment, named as for tools/synth.tcl
set top $::env(SYNTH_TOP)
set build $::env(SYNTH_BUILD)
source flow/common/kit.tcl
source $::env(SYNTH_SETTINGS)
file mkdir $build

set_thread_count $::env(SYNTH_THREADS)

# libraries as for the level's own synthesis
read_liberty $cell_lib
foreach master $macro_masters {
  read_liberty [sram_lib $master]
}
read_lef -tech $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [sram_lef $master]
}
set_dont_use $dont_use_cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# With UNIT_BORDERS=across, logic is optimized over the module borders and only then
# grouped into the modules, so that the split adds up to the flat synthesis. With
# UNIT_BORDERS=kept, every module is built alone.
switch $::env(UNIT_BORDERS) {
  across { set_keep_hierarchy -all -across }
  kept { set_keep_hierarchy -all }
  default { error "UNIT_BORDERS must be across or kept" }
}

set options [list -top $top -unit_per_file]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend options -blackbox $box
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
  }
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
link_design

set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium
report_results > $build/results.rpt
report_cell_usage > $build/cells_by_module.rpt
report_cell_usage -flat > $build/cells_flat.rpt
write_netlist $build/hierarchical.v
