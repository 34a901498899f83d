set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reports $::env(POWER_REPORTS)
file mkdir $reports

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The memories' Liberty is read from copies without the clock-to-output arcs. The tool
# carries activity along combinational arcs only, so through those arcs no activity from
# the dump would reach the memory outputs or the logic behind them.
foreach lib $::env(POWER_MEMORY_LIBS) {
  read_liberty $lib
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

# Read one dump and keep the reader's own figure for each pin that it matched, from its
# debug output, so that the analysis can be held to the dump.
proc read_dump {load vcd} {
  sta::set_debug read_vcd 1
  sta::redirect_string_begin
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  set reading [sta::redirect_string_end]
  sta::set_debug read_vcd 0
  set dump {}
  foreach line [split $reading "\n"] {
    if {[regexp {^read_vcd: (\S+) transitions (\S+) activity (\S+) duty (\S+)$} $line -> pin transitions density duty]} {
      dict set dump $pin [list $transitions $density $duty]
    } elseif {[string trim $line] ne ""} {
      puts "$load $line"
      if {[regexp {Warning 145[023]} $line]} {
        puts "FAIL $load dump: [string trim $line]"
        incr ::activity_failures
      }
    }
  }
  return $dump
}

# Every driven net of the flat design once, by its driver pin, with the kind of driver.
proc driver_kinds {} {
  global partitions
  set leaving {}
  foreach net [get_nets *] {
    foreach pin [sta::net_driver_pins $net] {
      dict set leaving [get_full_name $pin] 1
    }
  }
  set drivers {}
  foreach net [get_nets -hierarchical *] {
    foreach pin [sta::net_driver_pins $net] {
      set name [get_full_name $pin]
      if {[dict exists $drivers $name]} {
        continue
      }
      if {[$pin is_top_level_port]} {
        set kind "top input port"
      } else {
        set cell [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13_* $cell]} {
          set kind "memory output"
        } elseif {[string match sg13g2_tie* $cell]} {
          set kind "tie cell"
        } elseif {[dict exists $leaving $name] && [lindex [split $name /] 0] in $partitions} {
          set kind "partition output"
        } elseif {[sta::is_clock $pin]} {
          set kind "clock tree"
        } else {
          set kind "standard cell"
        }
      }
      dict set drivers $name [list $pin $kind]
    }
  }
  return $drivers
}

# The analysis must take every driven net's activity from the dump. A net held constant
# by a tie cell or by the constraints counts when the dump never changes it either, and a
# clock net on the analysis's own figure of two transitions a cycle counts when the dump
# gives the same within 1%. Each such net is listed in the window's activity report.
proc check_activity {load dump} {
  global drivers reports
  set kinds {"standard cell" "clock tree" "memory output" "partition output" "top input port" "tie cell"}
  set counts {}
  set listed {}
  set missing {}
  dict for {name entry} $drivers {
    lassign $entry pin kind
    lassign [get_property $pin activity] density duty origin
    dict incr counts "$kind nets"
    if {![dict exists $dump $name]} {
      dict lappend missing [list $kind "absent from the dump"] $name
      continue
    }
    lassign [dict get $dump $name] transitions dumped
    set agrees [expr {abs($density - $dumped) <= 0.01 * max($density, $dumped) + 1.0}]
    if {$origin eq "vcd"} {
      dict incr counts "$kind vcd"
      if {!$agrees} {
        dict incr counts "$kind clamped"
        lappend listed [list $kind $name $origin $density $dumped "clamped by the analysis to one transition a slew"]
      }
    } elseif {$origin eq "constant" && $transitions == 0} {
      dict incr counts "$kind constant"
      lappend listed [list $kind $name $origin $density $dumped "held constant, no transition in the dump"]
    } elseif {$origin eq "constant"} {
      dict lappend missing [list $kind "constant in the analysis but switching in the dump"] $name
    } elseif {$origin eq "clock" && $agrees} {
      dict incr counts "$kind clock"
      lappend listed [list $kind $name $origin $density $dumped "clock figure of the constraints, the dump's within 1%"]
    } elseif {$origin eq "clock"} {
      dict lappend missing [list $kind "on a clock figure of the constraints that differs from the dump"] $name
    } else {
      dict lappend missing [list $kind "without activity from the dump (origin $origin)"] $name
    }
  }

  set total 0
  set annotated 0
  foreach kind $kinds {
    if {![dict exists $counts "$kind nets"]} {
      continue
    }
    set nets [dict get $counts "$kind nets"]
    set line [format "%s activity, %s: %d nets" $load $kind $nets]
    foreach {key words} {vcd "from the dump" constant "held constant" clock "on the clock figure"
                         clamped "of them clamped"} {
      if {[dict exists $counts "$kind $key"]} {
        append line ", [dict get $counts "$kind $key"] $words"
        if {$key ne "clamped"} {
          incr annotated [dict get $counts "$kind $key"]
        }
      }
    }
    puts $line
    incr total $nets
  }
  puts "$load activity agrees with the dump on $annotated of $total driven nets"

  set report [open $reports/activity_$load.rpt w]
  puts $report "$load window, driven nets whose activity is not simply the dump's"
  puts $report "kind\tnet driver\torigin\tdensity\tdump\treason"
  foreach entry $listed {
    lassign $entry kind name origin density dumped reason
    puts $report [format "%s\t%s\t%s\t%.4e\t%.4e\t%s" $kind $name $origin $density $dumped $reason]
  }
  dict for {key names} $missing {
    lassign $key kind reason
    foreach name $names {
      puts $report "$kind\t$name\t-\t-\t-\t$reason"
    }
    puts "FAIL $load $kind nets $reason: [llength $names]"
    puts "$load $kind nets $reason, the first: [lrange [lsort $names] 0 4]"
    incr ::activity_failures
  }
  close $report
}

# Standard-cell power of one window, written to its report. The design's total less the
# memories is taken, so that macro power never hides in a cell group of the report.
proc window_power {load vcd} {
  global reports memories partitions
  if {![file readable $vcd]} {
    error "no activity file $vcd"
  }
  check_activity $load [read_dump $load $vcd]

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]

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

set drivers [driver_kinds]
set activity_failures 0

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
if {$status || $selected || $activity_failures} {
  exit 1
}
puts "power ratios pass"
