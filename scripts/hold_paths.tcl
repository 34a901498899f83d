proc say {line} {
  puts $line
  puts $::report $line
}

# a table in reStructuredText
proc table {header rows} {
  set widths [lmap field $header {string length $field}]
  foreach row $rows {
    set column 0
    foreach field $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $field])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  say $rule
  say [string trimright [format $format {*}$header]]
  say $rule
  foreach row $rows {
    say [string trimright [format $format {*}$row]]
  }
  say $rule
  say ""
}

set count 10
if {[info exists ::env(CHECK_PATHS)]} {
  set count $::env(CHECK_PATHS)
}

# tables of all sessions
# Each session report must hold exactly the asked number of paths, its classes, its
# RESULT line and its PASS line, or the summary fails.
if {[info exists ::env(CHECK_SUMMARY)]} {
  set report [open $::env(CHECK_REPORT) w]
  set failed {}
  set sessions 0
  foreach file $::env(CHECK_SUMMARY) {
    if {![file exists $file]} {
      lappend failed "no report $file"
      continue
    }
    set input [open $file]
    set text [read $input]
    close $input
    if {![regexp -line {^RESULT (\S+) (\S+) (\S+) (\S+) (\S+)$} $text match level mode corner worst found]} {
      lappend failed "no result in $file"
      continue
    }
    set rows [regexp -all -inline -line {^path .*$} $text]
    if {[llength $rows] != $count} {
      lappend failed "$file holds [llength $rows] paths, not $count"
    }
    if {![regexp -line "^PASS hold_paths $level $mode $corner\$" $text]} {
      lappend failed "$level $mode $corner did not pass"
    }
    incr sessions

    set classes [regexp -all -inline -line {^class .*$} $text]
    if {[llength $classes] == 0} {
      lappend failed "no classes in $file"
    }

    say "$level, $mode, $corner"
    say ""
    set table {}
    foreach row $rows {
      lassign [regexp -all -inline {\S+} $row] word rank slack launch capture check class start end
      lappend table [list "``$start``" "``$end``" $launch $capture $slack [string map {, {, } - { }} $class]]
    }
    table {start end launch capture slack class} $table
    set table {}
    foreach row $classes {
      lassign [regexp -all -inline {\S+} $row] word class found slack start end
      lappend table [list [string map {- { }} $class] $found $slack "``$start``" "``$end``"]
    }
    table {class endpoints slack start end} $table
  }
  if {$sessions == 0} {
    lappend failed "no session reported"
  }
  if {[llength $failed] > 0} {
    foreach reason $failed {
      say "FAIL hold_paths: $reason"
    }
    close $report
    exit 1
  }
  say "PASS hold_paths"
  close $report
  exit 0
}

# one level and mode at one corner
source flow/common/kit.tcl
set level $::env(CHECK_LEVEL)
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
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_REPORT) w]
set failed {}

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_view [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
if {[info exists ::env(CHECK_CELL_LIB)]} {
  set cell_view $::env(CHECK_CELL_LIB)
}
read_liberty $cell_view
foreach master $memories {
  read_liberty [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
}

# netlists and parasitics
# At the top the partition is its timing view, so the top's parasitics alone are read.
# Flat, the partition's parasitics are read once for each copy. Both come before the
# constraints, whose port delays refer to the clock arrivals.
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
foreach sdc $::env(CHECK_SDC) {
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

# removal and clock-gating checks count as hold checks too
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

say "hold paths, level $level, mode $mode, corner $corner"
say "constraints [join $::env(CHECK_SDC)]"
set inputs [list $cell_view $::env(CHECK_TOP_NETLIST) $::env(CHECK_SPEF)_$corner.spef]
if {$level eq "top"} {
  lappend inputs $::env(CHECK_VIEWS)/${partition_master}_$corner.lib
} else {
  lappend inputs $::env(CHECK_PLANE_NETLIST) $::env(CHECK_PLANE_SPEF)_$corner.spef
}
foreach file $inputs {
  say "read $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}

# The part of the design that holds a pin: a partition copy, the top or a port.
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  set top [sta::top_instance]
  while {[$instance parent] ne $top} {
    set instance [$instance parent]
  }
  if {[[$instance cell] name] eq $::partition_master} {
    return [get_full_name $instance]
  }
  return top
}

proc gates_on {pins} {
  set gates {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [$pin instance]
    if {[string match sg13g2_*lgcp_* [[$instance cell] name]]} {
      lappend gates [get_full_name $instance]
    }
  }
  return [lsort -unique $gates]
}

proc pin_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_property $pin lib_pin_name]
}

# A scan path ends on a scan flop's SCD, a lockup latch, a partition's scan_in or a
# scan_out port.
proc classes {path_end points} {
  set classes {}
  set first [sta::get_property [lindex $points 0] pin]
  set last [$path_end pin]
  set last_owner [owner $last]
  set last_name [pin_name $last]
  if {$last_name eq "SCD" || [string match scan_out* $last_name] \
    || ($last_owner ni {top port} && [string match scan_in* $last_name]) \
    || ($last_owner ne "port" && [[[$last instance] cell] name] eq $::lockup_master)} {
    lappend classes scan-chain
  }

  set launch_clock [sta::get_property $path_end startpoint_clock]
  set capture_clock [$path_end target_clk]
  if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
    lappend classes unclocked
  } elseif {[get_name $launch_clock] ne [get_name $capture_clock]} {
    lappend classes [get_name $launch_clock]-to-[get_name $capture_clock]
  }

  set owners {}
  foreach point $points {
    set part [owner [sta::get_property $point pin]]
    if {$part ne "port"} {
      lappend owners $part
    }
  }
  if {[llength [lsort -unique $owners]] > 1} {
    lappend classes partition-boundary
  }
  if {[$first is_top_level_port]} {
    lappend classes input-port
  }
  if {$last_owner eq "port"} {
    lappend classes output-port
  }

  # A port's delay refers to a register that lies on neither clock path.
  set target [$path_end target_clk_path]
  if {![$first is_top_level_port] && $last_owner ne "port" && $target ne "NULL"} {
    if {[gates_on [[$path_end path] pins]] ne [gates_on [$target pins]]} {
      lappend classes gated-branches
    }
  }
  if {[llength $classes] == 0} {
    lappend classes same-branch
  }
  return [join $classes ,]
}

# clock arrivals
# The timer's JSON report holds each path's clock paths with their arrivals. The last
# entry of the source clock path is the launching register's clock pin, which a path
# from a port lacks, and the last of the target clock path the capturing clock pin.
proc last_arrival {section} {
  set arrivals [regexp -all -inline {"arrival": ([-+.0-9eE]+)} $section]
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [format %.3f [expr {[lindex $arrivals end] * 1e9}]]
}

proc clock_arrivals {arguments} {
  set arrivals {}
  with_output_to_variable text [list report_checks {*}$arguments -format json]
  set checks [regexp -all -inline {"type": "check".*?"data_arrival_time"} $text]
  if {[llength $checks] == 0} {
    error "no check in the JSON report: [string range $text 0 200]"
  }
  foreach check $checks {
    if {![regexp {"endpoint": "([^"]*)"} $check match endpoint]} {
      error "a check without an endpoint in the JSON report"
    }
    set launch ""
    set capture ""
    if {[regexp {"source_clock_path": \[(.*?)\n  \]} $check match section]} {
      set launch [last_arrival $section]
    }
    if {[regexp {"target_clock_path": \[(.*?)\n  \]} $check match section]} {
      set capture [last_arrival $section]
    }
    dict set arrivals [string map {\\\\ \\} $endpoint] [list $launch $capture]
  }
  return $arrivals
}

# worst hold paths, one for each endpoint
# The JSON report comes first, since a report frees the paths that were found before it.
# A path from a port shows the port's own arrival as its launch. At the top a
# partition's clock pin stands for its registers, whose latency inside the view is not
# shown.
set arguments [list -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set arrivals [clock_arrivals $arguments]
set path_ends [lrange [find_timing_paths {*}$arguments] 0 [expr {$count - 1}]]
say ""
say "worst $count hold paths, in ns"
say [format "%-4s %4s %7s %7s %7s %-8s %-40s %s %s" "" rank slack launch capture check class start end]
set rank 0
set worst ""
foreach path_end $path_ends {
  incr rank
  set points [sta::get_property $path_end points]
  set start [sta::get_property [lindex $points 0] pin]
  set end [get_full_name [$path_end pin]]
  if {![dict exists $arrivals $end]} {
    error "no path to $end in the JSON report"
  }
  lassign [dict get $arrivals $end] launch capture
  if {$launch eq "" && [$start is_top_level_port]} {
    set launch [format %.3f [sta::get_property [lindex $points 0] arrival]]
  }
  if {$launch eq "" || $capture eq ""} {
    lappend failed "no clock arrival on the path to $end"
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$worst eq ""} {
    set worst $slack
  }
  say [format "%-4s %4d %+7.3f %7s %7s %-8s %-40s %s %s" path $rank $slack $launch $capture [$path_end check_role] \
    [classes $path_end $points] [get_full_name $start] $end]
}

# worst path of each class
# The classes are counted over the worst endpoints of every path group.
set reach 500
if {[info exists ::env(CHECK_CLASS_PATHS)]} {
  set reach $::env(CHECK_CLASS_PATHS)
}
set seen {}
foreach path_end [find_timing_paths -path_delay min -group_path_count $reach -endpoint_path_count 1 -sort_by_slack] {
  set points [sta::get_property $path_end points]
  foreach class [split [classes $path_end $points] ,] {
    dict incr seen $class
    if {[dict get $seen $class] == 1} {
      dict set first_of $class [list [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [sta::get_property [lindex $points 0] pin]] [get_full_name [$path_end pin]]]
    }
  }
}
say ""
say "worst path of each class among the worst $reach endpoints of each path group, in ns"
dict for {class found} $seen {
  lassign [dict get $first_of $class] slack start end
  say [format "class %-28s %5d %+7.3f %s %s" $class $found $slack $start $end]
}

report_checks {*}$arguments -format full_clock_expanded -digits 3 > [file rootname $::env(CHECK_REPORT)]_paths.rpt

if {$rank < $count} {
  lappend failed "$rank hold paths found, not $count"
}
if {$worst ne "" && $worst < 0} {
  lappend failed [format "worst slack %+.3f ns" $worst]
}
if {$worst eq ""} {
  set worst 0
}
say ""
say [format "RESULT %s %s %s %.3f %d" $level $mode $corner $worst $rank]
if {[llength $failed] > 0} {
  foreach reason $failed {
    say "FAIL hold_paths $level $mode $corner: $reason"
  }
  close $report
  exit 1
}
say "PASS hold_paths $level $mode $corner"
close $report
exit 0
