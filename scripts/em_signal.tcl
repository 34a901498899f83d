set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(EM_LEVEL)
set memories $::env(EM_MEMORIES)
set scan_port $::env(EM_SCAN_PORT)
set started [clock milliseconds]

# Slow corner, as the extraction with the largest capacitance. The memories and the
# partition are read without their clock-to-output arcs, through which the timing tool
# passes no activity from the dump.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [concat $::env(EM_MEMORY_LIBS) $::env(EM_BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(EM_NETLIST)
link_design $::env(EM_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(EM_SDC)
read_spef $::env(EM_SPEF)

# A driver without parasitics would count no wire at all, so only drivers of unused
# outputs (no loads) may lack them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}

# activity of the busiest partition copy, as in the drop analysis
set scope $::env(EM_SCOPE)
if {$level eq "plane"} {
  set busiest ""
  set file [open $::env(EM_PARTITIONS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) ([0-9.eE+-]+)$} $line -> name power]} {
      error "partition power line not understood: $line"
    }
    if {$busiest eq "" || $power > $highest} {
      set busiest $name
      set highest $power
    }
  }
  close $file
  if {$busiest eq ""} {
    error "no partition power in $::env(EM_PARTITIONS)"
  }
  set scope $scope/$busiest
  puts "partition activity from $busiest"
}
# The reader only warns when a clock port of the dump runs more than 10% off its
# constrained period, so that warning is taken as an error here.
sta::redirect_string_begin
read_vcd -scope $scope $::env(EM_VCD)
set reading [sta::redirect_string_end]
puts -nonewline $reading
if {[regexp {Warning 145[23]:} $reading]} {
  error "a clock of the dump does not run at its constrained period"
}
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
  error "activity annotation not understood:\n$annotation"
}
set annotated [dict get $counts vcd]
set pins [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%s activity from the dump on %d of %d pins (%.1f%%)" $level $annotated $pins \
  [expr {100.0 * $annotated / $pins}]]
if {$annotated < 0.95 * $pins} {
  error "the dump annotates under 95% of the pins"
}

set table [open $::env(EM_TABLE) w]
puts $table "level $level"
puts $table "scope $scope"
puts $table "annotated $annotated $pins"

# clocks and the first buffers after their ports
set periods {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  dict set periods $name [get_property $clock period]
  puts $table "clock $name [get_property $clock period]"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      set net [[$source term] net]
    } else {
      set net [get_nets -of_objects $source]
    }
    foreach load [sta::net_load_pins $net] {
      set instance [$load instance]
      if {[$load is_top_level_port]} {
        continue
      }
      set cell [get_property $instance ref_name]
      puts $table "root [get_full_name $clock] [get_full_name $net] [get_full_name $instance] $cell"
      puts "$level clock [get_full_name $clock] root [get_full_name $instance] ($cell)"
    }
  }
}

# scan enable tree
# The tree is followed through inverters too, since the repair steps built much of it
# from inverter pairs.
set scan_nets {}
set scan_net [get_nets -quiet $scan_port]
if {$scan_net ne ""} {
  set scan_drivers [lmap pin [sta::net_driver_pins $scan_net] {get_full_name $pin}]
}
if {$scan_net eq "" || $scan_port ni $scan_drivers} {
  error "no net driven by the scan enable port $scan_port"
}
set queue [list $scan_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $net]
  if {[dict exists $scan_nets $name]} {
    continue
  }
  dict set scan_nets $name 1
  foreach load [sta::net_load_pins $net] {
    if {[$load is_top_level_port]} {
      continue
    }
    set instance [$load instance]
    set cell [$instance liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        lappend queue [get_nets -of_objects $pin]
      }
    }
  }
}
puts "$level scan enable tree from $scan_port: [dict size $scan_nets] nets"

# one line per driven signal net
puts $table "columns net driver cell fanout pin_fF wire_fF total_fF density origin clock scan_en sram"
set scene [sta::cmd_scene]
set undriven 0
set clock_nets {}
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} {
    continue
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] == 0} {
    incr undriven
    continue
  }
  set name [get_full_name $net]
  if {[llength $drivers] > 1} {
    error "net $name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} {
    set cell port
  } else {
    set cell [get_property [$driver instance] ref_name]
  }
  set fanout [llength [sta::net_load_pins $net]]
  if {$fanout > 0 && [dict exists $unannotated [get_full_name $driver]]} {
    error "net $name has loads but no parasitics"
  }

  set sram no
  foreach pin [get_pins -of_objects $net] {
    if {[get_property [$pin instance] ref_name] in $memories} {
      set sram yes
      break
    }
  }

  # A net can carry several clocks, so its fastest one is kept.
  set clock -
  if {[sta::is_clock $driver]} {
    foreach candidate [get_property $driver clocks] {
      set candidate [get_full_name $candidate]
      if {$clock eq "-" || [dict get $periods $candidate] < [dict get $periods $clock]} {
        set clock $candidate
      }
    }
    if {$clock ne "-"} {
      lappend clock_nets [list $name [get_full_name $driver] $cell $fanout]
      set library_cell [[$driver instance] liberty_cell]
      if {![$driver is_top_level_port] && !([$library_cell is_buffer] || [$library_cell is_inverter])} {
        puts $table "gate $name"
      }
    }
  }

  lassign [get_property $driver activity] density duty origin
  puts $table [format "net %s %s %s %d %.4f %.4f %.4f %.6e %s %s %s %s" $name [get_full_name $driver] \
    $cell $fanout [expr {1e15 * [$net pin_capacitance $scene max]}] \
    [expr {1e15 * [$net wire_capacitance $scene max]}] [expr {1e15 * [$net capacitance $scene max]}] \
    $density $origin $clock [expr {[dict exists $scan_nets $name] ? "yes" : "no"}] $sram]
}
close $table

foreach entry [lrange [lsort -integer -decreasing -index 3 $clock_nets] 0 4] {
  lassign $entry name driver cell fanout
  puts "$level clock fanout $fanout at $driver ($cell), net $name"
}
puts "$level nets without a driver: $undriven, drivers without parasitics: [dict size $unannotated]"
puts [format "%s table written in %.1f s" $level [expr {([clock milliseconds] - $started) / 1000.0}]]
