proc read_arrivals {file} {
  if {![file exists $file]} {
    error "no arrival file $file"
  }
  set arrivals {}
  set input [open $file]
  gets $input header
  if {![string match "pin *" $header]} {
    error "$file: no header line"
  }
  while {[gets $input line] >= 0} {
    if {[llength $line] != 5} {
      error "$file: unreadable line: $line"
    }
    set values [lassign $line pin]
    foreach value $values {
      if {![string is double -strict $value]} {
        error "$file: no arrival at $pin: $line"
      }
    }
    dict set arrivals $pin $values
  }
  close $input
  if {[dict size $arrivals] == 0} {
    error "$file: no clock pins"
  }
  return $arrivals
}

# changes between two files of arrivals
if {[info exists ::env(ARRIVAL_BEFORE)]} {
  set before [read_arrivals $::env(ARRIVAL_BEFORE)]
  set after [read_arrivals $::env(ARRIVAL_AFTER)]
  if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    error "the two files hold different clock pins"
  }
  set report [open $::env(ARRIVAL_REPORT) w]
  puts $report "clock arrival at [dict size $before] register clock pins, after less before, in ps"
  puts $report "$::env(ARRIVAL_BEFORE) -> $::env(ARRIVAL_AFTER)"
  foreach column {0 1 2 3} name {late_rise early_rise late_fall early_fall} {
    set changes {}
    foreach pin [dict keys $before] {
      set change [expr {1000.0 * ([lindex [dict get $after $pin] $column] - [lindex [dict get $before $pin] $column])}]
      lappend changes [list $pin $change]
    }
    set changes [lsort -real -index 1 $changes]
    set sum 0.0
    set moved 0
    foreach entry $changes {
      set sum [expr {$sum + [lindex $entry 1]}]
      if {abs([lindex $entry 1]) >= 0.05} {
        incr moved
      }
    }
    puts $report ""
    puts $report [format "%-10s smallest %+8.2f  largest %+8.2f  mean %+7.2f  pins moved by 0.05 ps or more: %d" $name \
      [lindex $changes 0 1] [lindex $changes end 1] [expr {$sum / [llength $changes]}] $moved]
    foreach entry [concat [lrange $changes 0 2] [lrange $changes end-2 end]] {
      lassign $entry pin change
      puts $report [format "  %+8.2f  %s (%.4f -> %.4f ns)" $change $pin \
        [lindex [dict get $before $pin] $column] [lindex [dict get $after $pin] $column]]
    }
  }
  close $report
  exit 0
}

# arrivals of one parasitic set, as the flat timing reads the design
source flow/common/kit.tcl
source flow/plane/settings.tcl
set memories $macro_masters
source flow/top/settings.tcl
lappend memories {*}$macro_masters
set corner $::env(CHECK_CORNER)

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
foreach master $memories {
  read_liberty [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
}
read_verilog $::env(CHECK_PLANE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $design

read_spef $::env(CHECK_SPEF)_$corner.spef
set copies [get_cells -filter "ref_name == $partition_master" *]
if {[llength $copies] == 0} {
  error "no instance of $partition_master in $design"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(CHECK_PLANE_SPEF)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# every register and memory clock pin
set pins [get_pins -hierarchical -filter "is_register_clock == 1" *]
if {[llength $pins] == 0} {
  error "no register clock pin in $design"
}
set output [open $::env(ARRIVAL_FILE) w]
puts $output "pin late_rise early_rise late_fall early_fall"
set unclocked {}
foreach pin $pins {
  set values [lmap property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    get_property $pin $property
  }]
  set numbers [lmap value $values {string is double -strict $value}]
  if {0 in $numbers} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  puts $output "[get_full_name $pin] [join $values]"
}
close $output
puts "clock arrivals: [llength $pins] register clock pins, [llength $unclocked] without an arrival"
foreach pin [lrange $unclocked 0 9] {
  puts "  no arrival: $pin"
}
if {[llength $unclocked] > 0} {
  exit 1
}
