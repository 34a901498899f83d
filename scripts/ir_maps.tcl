set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(IR_LEVEL)
set reports $::env(IR_REPORTS)
set scale $::env(IR_SCALE)
set supply 1.2
set limit_pct 2.0

# final layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $::env(IR_MEMORIES) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach lef $::env(IR_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

# typical corner, as for the power ratios, and the memories without their clock-to-output
# arcs, so that the dump's activity reaches their outputs
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(IR_MEMORY_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# full-load power of each partition instance, from the flat analysis
set partition_power {}
set shares [open $::env(IR_PARTITIONS)]
foreach line [split [read $shares] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) ([0-9.eE+-]+)$} $line -> name power]} {
    error "partition power line not understood: $line"
  }
  dict set partition_power $name $power
}
close $shares
if {[dict size $partition_power] != 4} {
  error "expected the power of four partitions in $::env(IR_PARTITIONS)"
}

# The partition is analysed with the activity of its busiest instance. At the top each
# partition is an abstract without power of its own, so its full-load power is put on its
# instance and drawn through the TopMetal1 pins where the top's grid lands on it.
set scope $::env(IR_SCOPE)
if {$level eq "plane"} {
  set busiest [lindex [lsort -real -decreasing -stride 2 -index 1 $partition_power] 0]
  set scope $scope/$busiest
  puts "partition activity from $busiest"
}
read_vcd -scope $scope $::env(IR_VCD)
tee -variable annotation -quiet report_activity_annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  error "activity annotation not understood:\n$annotation"
}
puts "$level activity from the dump on $annotated of [expr {$annotated + $missing}] pins"
if {$annotated < 0.95 * ($annotated + $missing)} {
  error "the dump annotates under 95% of the pins"
}

# Every driven net must take its activity from the dump, a constant or a clock.
set origins {}
set without {}
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} {
    continue
  }
  foreach driver [sta::net_driver_pins $net] {
    set origin [lindex [get_property $driver activity] 2]
    dict incr origins $origin
    if {$origin ni {vcd constant clock}} {
      lappend without [get_full_name $driver]
    }
  }
}
puts "$level driven nets by the origin of their activity: $origins"
if {[llength $without] > 0} {
  error "[llength $without] driven nets without activity from the dump, the first: [lrange $without 0 4]"
}
if {$level eq "top"} {
  dict for {name power} $partition_power {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "no partition instance $name in the top"
    }
    set_pdnsim_inst_power -inst $name -power $power
  }
}

# The analysis draws each instance's power over the supply that it is given. Giving it
# the supply divided by the scale makes every current, and so every drop, that of the
# scaled power, because the static drop is linear in the currents.
set_pdnsim_net_voltage -net VDD -voltage [expr {$supply / $scale}]
set_pdnsim_net_voltage -net VSS -voltage 0.0

set results [open $reports/ir_$level.txt w]
set worst {}
foreach net {VDD VSS} {
  tee -variable analysis -quiet [list analyze_power_grid -net $net -voltage_file $reports/ir_${level}_$net.csv \
    -enable_em -em_outfile $reports/em_${level}_$net.csv]
  set log [open $reports/ir_${level}_$net.log w]
  puts $log $analysis
  close $log
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $analysis -> drop]} {
    error "no worst drop in the analysis of $net:\n$analysis"
  }
  dict set worst $net $drop
  puts $results "$net $drop"
  puts [format "%s %s worst drop %.2f mV = %.3f%% of %.1f V at %.2fx full load" $level $net \
    [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $supply $scale]

  foreach layer $::env(IR_MAP_LAYERS) {
    gui::show "
      gui::set_display_controls * visible false
      gui::set_display_controls {Heat Maps/IR Drop} visible true
      gui::set_heatmap IRDrop Net $net
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop ShowLegend 1
      gui::set_heatmap IRDrop rebuild
      save_image -width 900 $reports/ir_${level}_${net}_$layer.png
    " false
  }
}
close $results

# supply shapes and vias for the current-density check
source [file dirname [info script]]/em_geometry.tcl
write_supply_geometry $reports/em_${level}_geometry.txt {VDD VSS} $::env(IR_MEMORIES)

# drops of the two levels add
if {$level eq "top"} {
  set lower {}
  set file [open $::env(IR_LOWER)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(VDD|VSS) ([0-9.eE+-]+)$} $line -> net drop]} {
      dict set lower $net $drop
    }
  }
  close $file
  set status 0
  foreach net {VDD VSS} {
    if {![dict exists $lower $net]} {
      error "no partition drop of $net in $::env(IR_LOWER)"
    }
    set sum [expr {[dict get $lower $net] + [dict get $worst $net]}]
    set pct [expr {100.0 * $sum / $supply}]
    puts [format "%s partition %.2f mV + top %.2f mV = %.2f mV = %.3f%% of %.1f V at %.2fx full load, limit %.1f%%" \
      $net [expr {[dict get $lower $net] * 1e3}] [expr {[dict get $worst $net] * 1e3}] [expr {$sum * 1e3}] \
      $pct $supply $scale $limit_pct]
    if {$pct > $limit_pct} {
      puts "FAIL $net drop over the limit"
      set status 1
    }
  }
  if {$status} {
    exit 1
  }
  puts "static drop passes"
}
