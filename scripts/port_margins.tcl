proc say {line} {
  puts $line
  puts $::report $line
}

proc signed {value} {
  return [format %+.3f $value]
}

# a plain table, columns as wide as their widest field
proc table {header rows} {
  set widths [lmap field $header {string length $field}]
  foreach row $rows {
    set column 0
    foreach field $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $field])}]
      incr column
    }
  }
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  say [string trimright [format $format {*}$header]]
  foreach row $rows {
    say [string trimright [format $format {*}$row]]
  }
  say ""
}

# summary of the twelve tables
# Every level, mode and corner must have exactly one table that ends in its PASS line,
# and every table must give each port group a path or a reason for each check, or the
# summary fails.
if {[info exists ::env(PORT_SUMMARY)]} {
  set report [open $::env(PORT_OUT) w]
  set limit 0.05
  if {[info exists ::env(PORT_HOLD_LIMIT)]} {
    set limit $::env(PORT_HOLD_LIMIT)
  }
  set modes {func shift bist}
  if {[info exists ::env(PORT_MODES)]} {
    set modes $::env(PORT_MODES)
  }
  set levels {top flat}
  set corners {slow fast}
  set failed {}
  set found {}
  set paths {}
  set reasons {}
  set directions {}
  set references {}
  set worst_slacks {}

  foreach file $::env(PORT_SUMMARY) {
    if {![file exists $file]} {
      lappend failed "no table $file"
      continue
    }
    set input [open $file]
    set text [read $input]
    close $input
    if {![regexp -line {^session (top|flat) (\S+) (slow|fast)$} $text match level mode corner]} {
      lappend failed "no session line in $file"
      continue
    }
    if {$mode ni $modes} {
      lappend failed "$file is of mode $mode, not one of $modes"
      continue
    }
    if {[dict exists $found $level $mode $corner]} {
      lappend failed "two tables of $level $mode $corner: [lindex [dict get $found $level $mode $corner] 0] and $file"
      continue
    }
    if {![regexp -line "^PASS port_margins $level $mode $corner\$" $text]} {
      lappend failed "$level $mode $corner did not pass ($file)"
    }
    if {[regexp -line {^worst setup ([-+.0-9]+) hold ([-+.0-9]+)$} $text match setup hold]} {
      dict set worst_slacks $level $mode $corner [list $setup $hold]
    } else {
      lappend failed "no worst slacks in $file"
    }
    foreach {match clock register early late mean} \
      [regexp -all -inline -line {^reference (\S+) (\S+) early ([-.0-9]+) late ([-.0-9]+) mean ([-.0-9]+)$} $text] {
      dict lappend references [list $level $mode $corner] [list $clock $register $early $late $mean]
    }

    set checks {}
    foreach line [regexp -all -inline -line {^group .*$} $text] {
      set fields [regexp -all -inline {\S+} $line]
      lassign $fields word group direction width check rank slack
      if {$direction ni {input output} || $check ni {setup hold}} {
        lappend failed "unreadable line in $file: $line"
        continue
      }
      dict set directions $group $direction
      dict set checks $group $check 1
      if {$rank eq "none"} {
        set reason [join [lrange $fields 6 end]]
        if {$reason eq ""} {
          lappend failed "no reason for $group $check in $file: $line"
        }
        dict set reasons $group $check $level $corner $mode $reason
      } elseif {[llength $fields] == 14 && [string is integer -strict $rank] && [string is double -strict $slack]} {
        if {$rank == 1} {
          dict set paths $group $check $level $corner $mode [lrange $fields 6 end]
        }
      } else {
        lappend failed "unreadable line in $file: $line"
      }
    }
    if {[dict size $checks] == 0} {
      lappend failed "no port group in $file"
    }
    dict set found $level $mode $corner [list $file $checks]
  }

  foreach level $levels {
    foreach mode $modes {
      foreach corner $corners {
        if {![dict exists $found $level $mode $corner]} {
          lappend failed "no table of $level $mode $corner"
        }
      }
    }
  }

  # every group in every table, timed at both levels or at neither
  set groups [lsort [dict keys $directions]]
  dict for {level by_mode} $found {
    dict for {mode by_corner} $by_mode {
      dict for {corner entry} $by_corner {
        lassign $entry file checks
        foreach group $groups {
          foreach check {setup hold} {
            if {![dict exists $checks $group $check]} {
              lappend failed "$file gives no $check line for $group"
            }
          }
        }
      }
    }
  }
  foreach group $groups {
    foreach check {setup hold} {
      foreach mode $modes {
        foreach corner $corners {
          set timed [lmap level $levels {dict exists $paths $group $check $level $corner $mode}]
          if {[lsort -unique $timed] eq {0 1}} {
            lappend failed "$group $check in $mode at the $corner corner is timed at one level only"
          }
        }
      }
    }
  }

  # worst over the modes
  proc worst {group check level corner} {
    set best ""
    if {![dict exists $::paths $group $check $level $corner]} {
      return ""
    }
    dict for {mode fields} [dict get $::paths $group $check $level $corner] {
      if {$best eq "" || [lindex $fields 0] < [lindex $best 1]} {
        set best [list $mode {*}$fields]
      }
    }
    return $best
  }

  say "port margins of btt_top, worst over the modes [join $modes {, }], in ns"
  say "setup at the slow corner, hold at the fast and the slow corner"
  say "none marks a check without a timed path, listed below"
  say ""
  set rows {}
  foreach group $groups {
    set row [list $group [dict get $directions $group]]
    foreach {check corner} {setup slow hold fast hold slow} {
      set alone [worst $group $check top $corner]
      set flat [worst $group $check flat $corner]
      foreach entry [list $alone $flat] {
        if {$entry eq ""} {
          lappend row none
        } else {
          lappend row [signed [lindex $entry 1]]
        }
      }
      if {$alone ne "" && $flat ne ""} {
        lappend row [signed [expr {[lindex $flat 1] - [lindex $alone 1]}]]
      } else {
        lappend row -
      }

      # limits
      foreach level $levels entry [list $alone $flat] {
        if {$entry eq ""} {
          continue
        }
        lassign $entry mode slack
        if {$check eq "setup" && $slack < 0} {
          lappend failed "$group setup [signed $slack] ns at the $corner corner, $level, $mode"
        } elseif {$check eq "hold" && $level eq "flat" && $slack < $limit} {
          lappend failed "$group flat hold [signed $slack] ns at the $corner corner ($mode), under $limit ns"
        } elseif {$check eq "hold" && $slack < 0} {
          lappend failed "$group hold [signed $slack] ns at the $corner corner, $level, $mode"
        }
      }
    }
    lappend rows $row
  }
  table {group direction "setup slow top" flat difference "hold fast top" flat difference "hold slow top" flat difference} $rows

  # setup at the fast corner counts too, although it is not shown
  foreach group $groups {
    foreach level $levels {
      set entry [worst $group setup $level fast]
      if {$entry ne "" && [lindex $entry 1] < 0} {
        lappend failed "$group setup [signed [lindex $entry 1]] ns at the fast corner, $level, [lindex $entry 0]"
      }
    }
  }

  say "no timed path"
  set rows {}
  foreach group $groups {
    if {![dict exists $reasons $group]} {
      continue
    }
    dict for {check by_level} [dict get $reasons $group] {
      set cases {}
      dict for {level by_corner} $by_level {
        dict for {corner by_mode} $by_corner {
          dict for {mode reason} $by_mode {
            dict lappend cases $reason "$level,$corner,$mode"
          }
        }
      }
      dict for {reason places} $cases {
        set where [lsort -unique [lmap place $places {lindex [split $place ,] 2}]]
        set count [llength $places]
        lappend rows [list $group $check [join $where ,] "$count of [expr {[llength $levels] * [llength $corners] * [llength $modes]}]" $reason]
      }
    }
  }
  table {group check modes sessions reason} $rows

  say "worst flat paths of each group"
  set rows {}
  foreach group $groups {
    foreach {check corner} {setup slow hold fast} {
      set entry [worst $group $check flat $corner]
      if {$entry eq ""} {
        continue
      }
      lassign $entry mode slack launch_clock capture_clock launch capture role start end
      lappend rows [list $group $check $corner $mode [signed $slack] $launch_clock $capture_clock $launch $capture $start $end]
    }
  }
  table {group check corner mode slack "launch clock" "capture clock" launch capture start end} $rows

  say "reference registers"
  set rows {}
  foreach level $levels {
    foreach corner $corners {
      foreach mode $modes {
        if {![dict exists $found $level $mode $corner]} {
          continue
        }
        set entries {}
        if {[dict exists $references [list $level $mode $corner]]} {
          set entries [dict get $references [list $level $mode $corner]]
        }
        foreach clock {clk aclk tck} {
          if {$clock ni [lmap entry $entries {lindex $entry 0}]} {
            lappend failed "no reference register of $clock in the table of $level $mode $corner"
          }
        }
        foreach entry $entries {
          lassign $entry clock register early late mean
          lappend rows [list $level $corner $mode $clock $register $early $late $mean]
        }
      }
    }
  }
  table {level corner mode clock register early late mean} $rows

  say "worst slack of each session"
  set rows {}
  foreach level $levels {
    foreach corner $corners {
      foreach mode $modes {
        if {[dict exists $worst_slacks $level $mode $corner]} {
          lassign [dict get $worst_slacks $level $mode $corner] setup hold
          lappend rows [list $level $mode $corner $setup $hold]
        }
      }
    }
  }
  table {level mode corner setup hold} $rows

  if {[llength $groups] == 0} {
    lappend failed "no port group in any table"
  }
  if {[llength $failed] > 0} {
    foreach reason $failed {
      say "FAIL port_margins: $reason"
    }
    close $report
    exit 1
  }
  say "PASS port_margins"
  close $report
  exit 0
}

# one level, mode and corner
set started [clock seconds]
source flow/common/kit.tcl
set level $::env(PORT_LEVEL)
if {$level eq "flat"} {
  source flow/plane/settings.tcl
  set memories $macro_masters
  source flow/top/settings.tcl
  lappend memories {*}$macro_masters
} elseif {$level eq "top"} {
  source flow/top/settings.tcl
  set memories $macro_masters
} else {
  error "no level $level, only top or flat"
}
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set constraints constraints/btt_top/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
}
set report [open $::env(PORT_OUT) w]
set failed {}

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_view [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
read_liberty $cell_view
foreach master $memories {
  read_liberty [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
}

# netlists and parasitics
# At the top the partition is its timing view. Flat, the partition's parasitics are read
# once for each copy. Both come before the constraints, whose port delays refer to the
# clock arrivals.
if {$level eq "top"} {
  read_liberty $::env(CHECK_VIEWS)/${partition_master}_$corner.lib
} else {
  read_verilog $::env(CHECK_PLANE_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $design
set copies [get_cells -filter "ref_name == $partition_master" *]
if {[llength $copies] == 0} {
  error "no instance of $partition_master in $design"
}
read_spef $::env(CHECK_SPEF)_$corner.spef
if {$level eq "flat"} {
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(CHECK_PLANE_SPEF)_$corner.spef
  }
}

# constraints
# Every warning while the SDC is read is taken as a constraint that matches nothing.
set ::clock_tree_built 1
foreach sdc $constraints {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error "$sdc: $message"
  }
  foreach line [split $text \n] {
    if {[string match -nocase "*warning*" $line]} {
      lappend failed "$sdc: $line"
    }
  }
}

# sign-off derates, and removal and clock-gating checks as hold checks
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

say "session $level $mode $corner"
say "constraints [join $constraints]"
set inputs [list $cell_view $::env(CHECK_TOP_NETLIST) $::env(CHECK_SPEF)_$corner.spef]
if {$level eq "top"} {
  lappend inputs $::env(CHECK_VIEWS)/${partition_master}_$corner.lib
} else {
  lappend inputs $::env(CHECK_PLANE_NETLIST) $::env(CHECK_PLANE_SPEF)_$corner.spef
}
foreach file $inputs {
  say "read $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}
say [format "worst setup %s hold %s" [signed [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [signed [sta::time_sta_ui [sta::worst_slack_cmd min]]]]

# constraints as read
# Written out again, the port delays name the register that at_mean_arrival chose, and
# the false paths name their ports.
set written [file rootname $::env(PORT_OUT)].sdc
write_sdc -no_timestamp $written
set input [open $written]
set text [string map [list "\\\n" " "] [read $input]]
close $input
set referenced {}
foreach {match clock register} [regexp -all -inline -line \
  {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $text] {
  dict set referenced $clock $register 1
}
set cut {}
foreach line [split $text \n] {
  if {![string match "set_false_path *" $line]} {
    continue
  }
  set sides {setup hold}
  if {[string match "* -hold *" $line]} {
    set sides hold
  } elseif {[string match "* -setup *" $line]} {
    set sides setup
  }
  foreach key {-from -to} {
    if {[regexp -- "$key (.*?)(?: -to | -through |\$)" $line match part]} {
      foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $part] {
        foreach side $sides {
          dict set cut $name $side 1
        }
      }
    }
  }
}

# reference registers
foreach clock {clk aclk tck} {
  if {![dict exists $referenced $clock]} {
    lappend failed "no port delay refers to a register of $clock"
    continue
  }
  set registers [dict keys [dict get $referenced $clock]]
  if {[llength $registers] > 1} {
    lappend failed "the port delays of $clock refer to [llength $registers] registers: $registers"
  }
  set mean [format %.3f [mean_clock_arrival $clock]]
  foreach register $registers {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $register]]
    if {![regexp "\\($clock \\^\\) r (\[-.0-9\]+):(\[-.0-9\]+)" $text match early late]} {
      lappend failed "no rising arrival of $clock at $register: [string trim $text]"
      continue
    }
    say "reference $clock $register early $early late $late mean $mean"
  }
}

# port groups, a bus as one group
set groups {}
foreach port [get_ports *] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} group
  dict lappend groups $group $port
}

# launching clock arrivals
# The JSON report holds each path's clock paths. The last entry of the source clock path
# is the launching register's clock pin, and a path from a port starts at the port's own
# arrival. Both count from the launching clock edge.
proc launch_arrivals {arguments} {
  set arrivals {}
  with_output_to_variable text [list report_checks {*}$arguments -format json]
  foreach entry [regexp -all -inline {\n\{\n.*?\n\}} $text] {
    if {![regexp {"endpoint": "([^"]*)"} $entry match endpoint]} {
      error "a path without an endpoint in the JSON report"
    }
    set endpoint [string map {\\\\ \\} $endpoint]
    set launch -
    if {[regexp {"source_clock": "([^"]*)",\s*"source_clock_edge": "(rise|fall)"} $entry match clock edge]} {
      if {[regexp {"source_clock_path": \[(.*?)\n  \]} $entry match section]} {
        set time [lindex [regexp -all -inline {"arrival": ([-+.0-9eE]+)} $section] end]
      } else {
        regexp {"arrival": ([-+.0-9eE]+)} $entry match time
      }
      set launch [format %.3f [expr {($time - [[sta::find_clock $clock] time $edge]) * 1e9}]]
    }
    dict set arrivals $endpoint $launch
  }
  return $arrivals
}

proc capture_arrival {path_end} {
  set path [$path_end target_clk_path]
  if {$path eq "NULL"} {
    return -
  }
  set edge [$path_end target_clk_edge]
  return [format %.3f [sta::time_sta_ui [expr {[$path arrival] - [$edge time]}]]]
}

proc clock_name {clock} {
  if {$clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# why a port has no path of a check
proc no_path_reason {port check} {
  set pin [sta::get_port_pin $port]
  set name [get_full_name $port]
  if {[sta::is_clock_src $pin]} {
    return "clock port, not taken as a data start"
  }
  set value [sta::pin_case_logic_value $pin]
  if {$value in {0 1}} {
    return "held at $value by case analysis"
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return "constant $value at the port"
  }
  if {[dict exists $::cut $name $check]} {
    return "$check check cut by a false path"
  }
  return ""
}

# worst paths of each group
# The JSON report comes first, since a report frees the paths that were found before it.
set timed 0
dict for {group ports} [lsort -stride 2 -index 0 $groups] {
  set direction [get_property [lindex $ports 0] direction]
  foreach port $ports {
    if {[get_property $port direction] ne $direction} {
      lappend failed "$group mixes directions"
    }
  }
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} check {setup hold} {
    set arguments [list $key $ports -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    set path_ends {}
    if {![sta::is_clock_src [sta::get_port_pin [lindex $ports 0]]]} {
      set arrivals [launch_arrivals $arguments]
      set path_ends [lrange [find_timing_paths {*}$arguments] 0 2]
    }
    if {[llength $path_ends] == 0} {
      set reasons [lsort -unique [lmap port $ports {no_path_reason $port $check}]]
      if {"" in $reasons} {
        lappend failed "$group has no $check path and no reason"
        set reasons [lsort -unique [lmap reason $reasons {expr {$reason eq "" ? "none found" : $reason}}]]
      }
      say "group $group $direction [llength $ports] $check none [join $reasons { and }]"
      continue
    }
    set rank 0
    foreach path_end $path_ends {
      incr rank
      set points [sta::get_property $path_end points]
      set start [get_full_name [sta::get_property [lindex $points 0] pin]]
      set end [get_full_name [$path_end pin]]
      set launch -
      if {[dict exists $arrivals $end]} {
        set launch [dict get $arrivals $end]
      }
      set launch_clock [clock_name [sta::get_property $path_end startpoint_clock]]
      if {$launch eq "-" && $launch_clock ne "-"} {
        lappend failed "no launch arrival on the path from $start to $end"
      }
      say [format "group %s %s %d %s %d %s %s %s %s %s %s %s %s" $group $direction [llength $ports] $check $rank \
        [signed [sta::time_sta_ui [$path_end slack]]] $launch_clock [clock_name [$path_end target_clk]] $launch [capture_arrival $path_end] \
        [string map {" " -} [$path_end check_role]] $start $end]
      incr timed
    }
  }
}
if {$timed == 0} {
  lappend failed "no port has a timed path"
}

say "elapsed [expr {[clock seconds] - $started}] s"
if {[llength $failed] > 0} {
  foreach reason $failed {
    say "FAIL port_margins $level $mode $corner: $reason"
  }
  close $report
  exit 1
}
say "PASS port_margins $level $mode $corner"
close $report
exit 0
