set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reports $::env(POWER_REPORTS)
file mkdir $reports

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# final netlists, the partition linked in as a module
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design btt_top
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# parasitics of the top and of each partition instance
read_spef $::env(POWER_TOP_SPEF)
set partitions {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "btt_plane"} {
    lappend partitions [get_full_name $instance]
    read_spef -path [get_full_name $instance] $::env(POWER_PLANE_SPEF)
  }
}
if {[llength $partitions] != 4} {
  error "expected four btt_plane instances, found [llength $partitions]"
}
report_parasitic_annotation

set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $memories] != 18} {
  error "expected 18 memories, found [llength $memories]"
}

# Standard-cell power of one window, written to its report. The design's total less the
# memories is taken, so that macro power never hides in a cell group of the report.
proc window_power {load vcd} {
  global reports memories partitions
  if {![file readable $vcd]} {
    error "no activity file $vcd"
  }
  read_vcd -scope $::env(POWER_SCOPE) $vcd

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set counts {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin count]} {
      dict set counts $origin $count
    }
  }
  if {![dict exists $counts vcd] || ![dict exists $counts unannotated]} {
    error "activity annotation of $load not understood:\n$annotation"
  }
  set annotated [dict get $counts vcd]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {100.0 * $annotated / $total}]
  puts [format "%s activity from the dump on %d of %d pins (%.1f%%)" $load $annotated $total $share]
  if {$share < 95.0} {
    error "$load window annotates only [format %.1f $share]% of the pins"
  }

  set scene [sta::cmd_scene]
  set design [lindex [sta::design_power $scene] 3]
  set macros 0.0
  foreach memory $memories {
    set macros [expr {$macros + [lindex [sta::instance_power $memory $scene] 3]}]
  }
  set cells [expr {$design - $macros}]

  set report [open $reports/power_$load.rpt w]
  puts $report "$load load, [file tail $vcd], typical corner"
  puts $report $annotation
  close $report
  report_power >> $reports/power_$load.rpt
  report_power -instances $memories >> $reports/power_$load.rpt
  set report [open $reports/power_$load.rpt a]
  puts $report [format "design %.3f mW, memories %.3f mW, standard cells %.3f mW" \
    [expr {$design * 1e3}] [expr {$macros * 1e3}] [expr {$cells * 1e3}]]
  close $report
  puts [format "%s design %.3f mW, memories %.3f mW, standard cells %.3f mW" $load \
    [expr {$design * 1e3}] [expr {$macros * 1e3}] [expr {$cells * 1e3}]]

  # each partition copy with its own memories
  foreach partition $partitions {
    set copy [get_cells $partition]
    set copy_memories {}
    set copy_macros 0.0
    foreach memory $memories {
      if {[string match $partition/* [get_full_name $memory]]} {
        lappend copy_memories $memory
        set copy_macros [expr {$copy_macros + [lindex [sta::instance_power $memory $scene] 3]}]
      }
    }
    if {[llength $copy_memories] != 4} {
      error "expected four memories in $partition, found [llength $copy_memories]"
    }
    set total [lindex [sta::instance_power $copy $scene] 3]
    set file $reports/power_${load}_$partition.rpt
    set report [open $file w]
    puts $report "$load load, [file tail $vcd], typical corner, $partition"
    close $report
    report_power -instances $copy >> $file
    report_power -instances $copy_memories >> $file
    set report [open $file a]
    puts $report [format "%s %.3f mW, memories %.3f mW, standard cells %.3f mW" $partition \
      [expr {$total * 1e3}] [expr {$copy_macros * 1e3}] [expr {($total - $copy_macros) * 1e3}]]
    close $report
  }
  return $cells
}

# full load, and each partition's share of it for the drop analysis
set full [window_power full $::env(POWER_FULL_VCD)]
set scene [sta::cmd_scene]
set shares [open $reports/partition_power.txt w]
foreach partition $partitions {
  set power [lindex [sta::instance_power [get_cells $partition] $scene] 3]
  puts $shares "$partition $power"
  puts [format "full %s %.3f mW with its memories" $partition [expr {$power * 1e3}]]
}
close $shares

set idle [window_power idle $::env(POWER_IDLE_VCD)]

# Idle selects no memory. A port is selected while its BIST_EN picks BIST_MEN over MEN and
# that enable is high, so a port passes only with MEN never high and BIST_EN or BIST_MEN
# never high. A pin without activity from the dump fails.
set selected 0
foreach memory $memories {
  set name [get_full_name $memory]
  set ports 0
  foreach side {A B} {
    if {[llength [get_pins -quiet $name/${side}_MEN]] == 0} {
      continue
    }
    incr ports
    set high {}
    foreach pin {MEN BIST_EN BIST_MEN} {
      lassign [get_property [get_pins $name/${side}_$pin] activity] density duty origin
      if {$origin ni {vcd constant}} {
        error "$name/${side}_$pin has no activity from the idle dump ($origin)"
      }
      dict set high $pin [expr {$duty > 0.0}]
    }
    if {[dict get $high MEN] || ([dict get $high BIST_EN] && [dict get $high BIST_MEN])} {
      puts "selected in the idle window: $name port $side"
      set selected 1
    }
  }
  if {$ports == 0} {
    error "$name has no memory enable pin"
  }
}
if {$selected} {
  puts "FAIL a memory is selected in the idle window"
} else {
  puts "idle: none of the [llength $memories] memories selected"
}

set partial [window_power partial $::env(POWER_PARTIAL_VCD)]

# ratios against full load
set status 0
foreach load {idle partial} power [list $idle $partial] limit {15.0 40.0} {
  set ratio [expr {100.0 * $power / $full}]
  puts [format "%s %.2f mW = %.1f%% of full (%.2f mW), limit %.0f%%" $load [expr {$power * 1e3}] \
    $ratio [expr {$full * 1e3}] $limit]
  if {$ratio > $limit} {
    puts "FAIL $load power over its limit"
    set status 1
  }
}
if {$status || $selected} {
  exit 1
}
puts "power ratios pass"
