# kit views, slow corner for synthesis and placement
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The cells allow 2.507 ns of slew at the slow corner. The flow keeps a tenth under that,
# since sign-off's derates and its own extraction raise a long net's slew by about 6%.
set max_slew 2.25

# The platform's RC script gives the vias a tenth of the kit's resistance, which the
# extraction would then use. The kit's values from the technology LEF are set after it.
proc read_rc {} {
  source $::rc_file
  set input [open $::tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $input] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line match name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line match ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  close $input
}

proc sram_lef {master} {
  return $::kit_dir/sg13g2_sram/lef/$master.lef
}

proc sram_lib {master} {
  return $::kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# cells kept out of synthesis and repair
# Scan flops come in by the swap after the floorplan, and the delay, fill, decap,
# antenna and three-state cells serve later steps or nothing here.
set dont_use_cells {
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# flops and their scan twins
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# lockup latch between the clocks of a chain, its reset tied off
set lockup_master sg13g2_dllrq_1
set lockup_tie sg13g2_tiehi
set lockup_tie_pin L_HI

set site CoreSite
set row_height 3.78
set site_width 0.48
