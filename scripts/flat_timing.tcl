proc say {line} {
  puts $line
  if {[info exists ::report]} {
    puts $::report $line
  }
}

proc signed {value} {
  return [format "%+.3f" $value]
}

# summary of the sessions
# Each session leaves one RESULT line in its report. The figures of each level's own
# sign-off come from the sign-off record.
if {[info exists ::env(CHECK_SUMMARY)]} {
  set report [open $::env(CHECK_REPORT) w]
  set recorded {}
  set input [open $::env(CHECK_RECORD)]
  gets $input
  while {[gets $input line] >= 0} {
    lassign [split $line ,] level figure value
    dict set recorded $level $figure $value
  }
  close $input
  set reference {}
  dict for {level figures} $recorded {
    if {[dict exists $figures setup_slack_ns] && [dict exists $figures hold_slack_ns]} {
      dict set reference $level [list [dict get $figures setup_slack_ns] [dict get $figures hold_slack_ns]]
    }
  }

  set failed {}
  set rows {}
  foreach file $::env(CHECK_SUMMARY) {
    if {![file exists $file]} {
      lappend failed "no report $file"
      continue
    }
    set input [open $file]
    set text [read $input]
    close $input
    if {![regexp -line {^RESULT (.*)$} $text match fields]} {
      lappend failed "no result in $file"
      continue
    }
    lappend rows $fields
    if {![regexp -line {^PASS flat_timing} $text]} {
      lappend failed "[lindex $fields 0] [lindex $fields 1] did not pass"
    }
  }

  set columns "%-6s %-6s %7s %8s %8s %8s %12s %11s %10s %9s %8s"
  say "flat timing, slack by the level where the path ends, in ns"
  say [format $columns mode corner setup tns hold tns "plane setup" "plane hold" "top setup" "top hold" seconds]
  set worst {}
  set seconds {}
  foreach fields $rows {
    lassign $fields mode corner setup setup_tns hold hold_tns plane_setup plane_hold top_setup top_hold elapsed
    say [format $columns $mode $corner [signed $setup] [format %.3f $setup_tns] [signed $hold] [format %.3f $hold_tns] \
      [signed $plane_setup] [signed $plane_hold] [signed $top_setup] [signed $top_hold] $elapsed]
    foreach {key value} [list plane_setup $plane_setup plane_hold $plane_hold top_setup $top_setup top_hold $top_hold] {
      if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict incr seconds $corner $elapsed
  }

  say ""
  say "worst flat slack against each level's own sign-off, in ns"
  say [format "%-10s %-5s %7s %7s %11s" level check flat own difference]
  foreach {level key} {btt_plane plane btt_top top} {
    if {![dict exists $reference $level]} {
      lappend failed "no recorded sign-off figures of $level in $::env(CHECK_RECORD)"
      continue
    }
    foreach check {setup hold} own [dict get $reference $level] {
      if {![dict exists $worst ${key}_$check]} {
        continue
      }
      set flat [dict get $worst ${key}_$check]
      say [format "%-10s %-5s %7s %7s %11s" $level $check [signed $flat] [signed $own] [signed [expr {$flat - $own}]]]
    }
  }

  say ""
  dict for {corner total} $seconds {
    say "corner $corner: $total s of sessions"
  }
  if {[llength $rows] == 0} {
    lappend failed "no session reported"
  }
  if {[llength $failed] > 0} {
    foreach reason $failed {
      say "FAIL flat_timing: $reason"
    }
    close $report
    exit 1
  }
  say "PASS flat_timing"
  close $report
  exit 0
}

# one mode at one corner
set start [clock seconds]
source flow/common/kit.tcl
source flow/plane/settings.tcl
set memories $macro_masters
source flow/top/settings.tcl
lappend memories {*}$macro_masters
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_REPORT) w]
set failed {}

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
foreach master $memories {
  read_liberty [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
}

# both levels, linked flat
read_verilog $::env(CHECK_PLANE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $design

# parasitics, the partition's once for each copy
read_spef $::env(CHECK_SPEF)_$corner.spef
set copies [get_cells -filter "ref_name == $partition_master" *]
if {[llength $copies] == 0} {
  error "no instance of $partition_master in $design"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(CHECK_PLANE_SPEF)_$corner.spef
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

# delays for the timing simulation, as the timer computes them from the parasitics, before the
# derates of the checks below
if {[info exists ::env(CHECK_SDF)]} {
  write_sdf -divider . -digits 4 -no_timestamp $::env(CHECK_SDF)
  say "wrote $::env(CHECK_SDF)"
}

# sign-off derates, on cells and nets alike
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# constraints on module pins
# Flat, a pin of a partition copy is a module pin, which the timer treats otherwise
# than a leaf pin, so the constraints as read may name none.
set written [file rootname $::env(CHECK_REPORT)].sdc
write_sdc -no_timestamp $written
set input [open $written]
set text [read $input]
close $input
set module_pins {}
set names {}
foreach {match braced bare} [regexp -all -inline {get_pins\s+(?:\{([^\}]*)\}|([^\s\{\}\]]+))} $text] {
  lappend names {*}$braced {*}$bare
}
foreach name [lsort -unique $names] {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    lappend failed "the constraints as written name a pin $name that is not found again"
  }
  foreach pin $pins {
    if {[$pin is_hierarchical]} {
      lappend module_pins [get_full_name $pin]
    }
  }
}

proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

say "mode $mode, corner $corner: [llength [get_cells -hierarchical *]] instances, copies [lmap copy $copies {get_full_name $copy}]"
say "constraints [join $::env(CHECK_SDC)]"
foreach file [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_PLANE_NETLIST) $::env(CHECK_SPEF)_$corner.spef \
  $::env(CHECK_PLANE_SPEF)_$corner.spef] {
  say "read $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}

# nets without parasitics
# A driver without parasitics counts only where its net has a load, since the extraction
# leaves out nets that end at an unconnected output.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set missing {}
set partial 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found ([0-9]+) unannotated} $line match count]} {
    set expected $count
    set section unannotated
  } elseif {[regexp {^Found ([0-9]+) partially} $line match count]} {
    set partial $count
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line match name] && $section eq "unannotated"} {
    lappend unannotated $name
    if {[loaded $name]} {
      lappend missing $name
    }
  } elseif {[regexp {^\s+(\S+)$} $line match name] && $section eq "partial"} {
    say "  partly annotated: $name"
  } elseif {[string trim $line] ne ""} {
    error "unexpected line in the parasitics report: $line"
  }
}
if {![info exists expected] || $expected != [llength $unannotated]} {
  error "the parasitics report lists [llength $unannotated] drivers without parasitics, not the count it states"
}
say "drivers without parasitics on a loaded net: [llength $missing], partly annotated: $partial"
foreach name $missing {
  say "  $name"
}
if {[llength $missing] + $partial > 0} {
  lappend failed "[llength $missing] loaded nets without parasitics, $partial partly annotated"
}

# slack and total negative slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
say ""
say [format "setup: worst slack %s ns, total negative slack %.3f ns" [signed $setup] $setup_tns]
say [format "hold:  worst slack %s ns, total negative slack %.3f ns" [signed $hold] $hold_tns]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > [file rootname $::env(CHECK_REPORT)]_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > [file rootname $::env(CHECK_REPORT)]_hold.rpt
if {$setup < 0} {
  lappend failed [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend failed [format "hold slack %.3f ns" $hold]
}

# worst slack at the endpoints of each level
proc worst_to {endpoints side} {
  set worst ""
  foreach path_end [find_timing_paths -to $endpoints -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set plane_endpoints [get_cells [lmap copy $copies {string cat [get_full_name $copy] /*}]]
set top_endpoints [concat [get_cells -filter "ref_name != $partition_master" *] [all_outputs]]
set plane_setup [worst_to $plane_endpoints max]
set plane_hold [worst_to $plane_endpoints min]
set top_setup [worst_to $top_endpoints max]
set top_hold [worst_to $top_endpoints min]
foreach value [list $plane_setup $plane_hold $top_setup $top_hold] {
  if {$value eq ""} {
    error "no timed path ends in one of the levels"
  }
}
say ""
say "worst slack by the level where the path ends, in ns"
say "level        setup     hold"
say [format "%-10s %7s %8s" partitions [signed $plane_setup] [signed $plane_hold]]
say [format "%-10s %7s %8s" top [signed $top_setup] [signed $top_hold]]

# paths across a partition boundary
set boundary [get_pins [lmap copy $copies {string cat [get_full_name $copy] /*}]]
foreach side {max min} check {setup hold} {
  say ""
  say "worst $check paths across a partition boundary"
  set path_ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $path_ends] == 0} {
    error "no $check path crosses a partition boundary"
  }
  foreach path_end [lrange $path_ends 0 4] {
    set pins [lreverse [[$path_end path] pins]]
    set from [lindex $pins 0]
    foreach pin $pins {
      if {![sta::is_clock $pin]} {
        break
      }
      set from $pin
    }
    say [format "%7s  %s -> %s" [signed [sta::time_sta_ui [$path_end slack]]] \
      [get_full_name $from] [get_full_name [lindex $pins end]]]
  }
  report_checks -through $boundary -path_delay $side -format full_clock_expanded -digits 3 \
    > [file rootname $::env(CHECK_REPORT)]_boundary_$check.rpt
}

# unconstrained endpoints
# The timer also lists endpoints that only a set_max_delay from an unclocked input
# bounds, such as the first stage of a reset synchronizer. Those, and data pins held
# at a constant, are listed apart.
proc bounded {pin} {
  foreach side {max min} {
    foreach path_end [find_timing_paths -to $pin -path_delay $side] {
      if {![$path_end is_unconstrained]} {
        return 1
      }
    }
  }
  return 0
}

set unconstrained {}
set bounded {}
set constant {}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 0] {
  set objects [lrange $problem 1 end]
  say ""
  say [lindex $problem 0]
  if {[string match "*unconstrained endpoint*" [lindex $problem 0]]} {
    foreach name $objects {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [bounded $pin]} {
        lappend bounded $name
        say "  $name (bounded by a path delay)"
      } elseif {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant $name
        say "  $name (constant [sta::pin_sim_logic_value $pin])"
      } else {
        lappend unconstrained $name
        say "  $name"
      }
    }
  } else {
    foreach name $objects {
      say "  $name"
    }
    lappend failed [lindex $problem 0]
  }
}
if {[llength $unconstrained] > 0} {
  lappend failed "[llength $unconstrained] unconstrained endpoints"
}
say ""
say "unconstrained endpoints: [llength $unconstrained], besides [llength $bounded] bounded by a path delay and [llength $constant] held constant"
say "module pins in the constraints: [llength $module_pins]"
foreach pin $module_pins {
  say "  $pin"
}
if {[llength $module_pins] > 0} {
  lappend failed "[llength $module_pins] module pins in the constraints"
}

set elapsed [expr {[clock seconds] - $start}]
say "elapsed $elapsed s"
say [format "RESULT %s %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %d" $mode $corner $setup $setup_tns $hold $hold_tns \
  $plane_setup $plane_hold $top_setup $top_hold $elapsed]
if {[llength $failed] > 0} {
  foreach reason $failed {
    say "FAIL flat_timing $mode $corner: $reason"
  }
  close $report
  exit 1
}
say "PASS flat_timing $mode $corner"
close $report
