source flow/common/kit.tcl
source flow/top/settings.tcl
set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  error "no corner $corner, only slow, typ or fast"
}
set cell_view [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
set plane_view $::env(CHECK_VIEWS)/${partition_master}_$corner.lib
set parasitics $::env(CHECK_SPEF)_$corner.spef

# libraries
read_liberty $cell_view
foreach master $macro_masters {
  read_liberty [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
}
read_liberty $plane_view

# layout, the partition by its abstract
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [sram_lef $master]
}
read_lef $::env(CHECK_VIEWS)/$partition_master.lef
read_def $::env(CHECK_DEF)

# constraints and parasitics
# A warning while either is read is taken as a constraint or a net that matches nothing.
set ::clock_tree_built 1
set commands {}
foreach sdc $::env(CHECK_SDC) {
  lappend commands [list read_sdc $sdc]
}
lappend commands [list read_spef $parasitics]
foreach command $commands {
  sta::redirect_string_begin
  set status [catch $command message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error "[lindex $command 1]: $message"
  }
  foreach line [split $text \n] {
    if {[string match -nocase "*warning*" $line]} {
      error "[lindex $command 1]: $line"
    }
  }
}

# removal and clock-gating checks count as hold checks too
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The warning that clk and tck share no period is muted, since every search repeats it
# and the SDC cuts the hold checks between them.
suppress_message STA 1010

say "hold buffers of $design, corner $corner"
say "constraints [join $::env(CHECK_SDC)]"
foreach file [list $::env(CHECK_DEF) $parasitics $plane_view $cell_view] {
  say "read $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}

# scan data pin of the kit
set scan_data_pins [get_lib_pins -quiet */sg13g2_sdfrbp*/SCD]
if {[llength $scan_data_pins] == 0} {
  error "no scan flop of $cell_view has an SCD pin"
}

proc master_of {pin} {
  return [get_property [$pin instance] ref_name]
}

proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [master_of $pin]
  if {$master eq $::partition_master} {
    return partition
  } elseif {$master in $::macro_masters} {
    return memory
  }
  return cell
}

# last buffer and nearest gate
proc clock_branch {pins} {
  if {[llength $pins] < 2} {
    error "a clock path of [llength $pins] pins"
  }
  set driver [get_full_name [lindex $pins 1]]
  set gate ""
  foreach pin $pins {
    if {![$pin is_top_level_port] && [string match sg13g2_*lgcp_* [master_of $pin]]} {
      set gate [get_full_name [$pin instance]]
      break
    }
  }
  return [list $driver $gate]
}

proc classify {path_end} {
  set points [sta::get_property $path_end points]
  set start [sta::get_property [lindex $points 0] pin]
  set end [$path_end pin]
  set start_owner [pin_owner $start]
  set end_owner [pin_owner $end]
  set launch_clock [sta::get_property $path_end startpoint_clock]
  set capture_clock [$path_end target_clk]
  if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
    error "a hold path without clocks from [get_full_name $start] to [get_full_name $end]"
  }
  set launch_clock [get_name $launch_clock]
  set capture_clock [get_name $capture_clock]

  set hop ""
  if {$end_owner eq "port" && [string match scan_out* [get_full_name $end]]} {
    set hop "scan_out port"
  } elseif {$end_owner eq "cell" && [string match sg13g2_sdfrbp* [master_of $end]] \
    && [get_property $end lib_pin_name] eq "SCD"} {
    set hop "scan data pin"
  } else {
    foreach point $points {
      set pin [sta::get_property $point pin]
      if {![$pin is_top_level_port] && [master_of $pin] eq $::lockup_master} {
        set hop "lockup latch"
        break
      }
    }
  }

  if {$start_owner eq "port"} {
    regsub {\[[0-9]+\]$} [get_full_name $start] "" group
    return [list "input ports" $group]
  }
  foreach owner {partition memory} class {"partition boundary" "memories"} {
    if {$start_owner eq $owner} {
      return [list $class "from [get_full_name [$start instance]]"]
    } elseif {$end_owner eq $owner} {
      return [list $class "to [get_full_name [$end instance]]"]
    }
  }
  if {$launch_clock ne $capture_clock} {
    set group "$launch_clock to $capture_clock"
    if {$hop ne ""} {
      append group ", $hop"
    }
    return [list "clk and aclk" $group]
  }
  if {$hop ne ""} {
    return [list "scan hops" $hop]
  }
  if {$end_owner eq "port"} {
    return [list "output ports" ""]
  }

  # The path's own pins run from the endpoint back through the startpoint to the
  # launching register's clock pin and on to the port.
  set pins [[$path_end path] pins]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start]]
  if {$index < 0} {
    error "the path to [get_full_name $end] does not hold its startpoint"
  }
  set launch_pins [lrange $pins [expr {$index + 1}] end]
  lassign [clock_branch $launch_pins] launch_driver launch_gate
  lassign [clock_branch [[$path_end target_clk_path] pins]] capture_driver capture_gate
  if {$launch_driver eq $capture_driver} {
    set branch "same last clock buffer"
  } elseif {$launch_gate eq $capture_gate} {
    set branch [expr {$launch_gate eq "" ? "ungated, other buffers" : "same clock gate, other buffers"}]
  } elseif {$launch_gate eq "" || $capture_gate eq ""} {
    set branch "gated and ungated"
  } else {
    set branch "two clock gates"
  }
  return [list "same clock" "$launch_clock, $branch"]
}

# worst hold path through each buffer
# Each search frees the paths of the one before, so a path is read out at once.
set buffers [get_cells -quiet hold*]
if {[llength $buffers] == 0} {
  error "no hold buffer in $design"
}
set records {}
set masters {}
set untimed {}
set roles {}
foreach buffer $buffers {
  set name [get_full_name $buffer]
  set master [get_property $buffer ref_name]
  dict incr masters $master
  set inputs [get_pins -of_objects $buffer -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "$name has [llength $inputs] inputs"
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -through [lindex $inputs 0]] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set chosen $path_end
    }
  }
  if {$worst eq ""} {
    lappend untimed $name
    lappend records [list $name "no timed path" "" "" "" ""]
    continue
  }
  lassign [classify $chosen] class group
  dict incr roles [$chosen check_role]
  set start [get_full_name [sta::get_property [lindex [sta::get_property $chosen points] 0] pin]]
  lappend records [list $name $class $group $start [get_full_name [$chosen pin]] $worst]
}

# classes
set order {"input ports" "partition boundary" "memories" "clk and aclk" "scan hops" "output ports" \
  "same clock" "no timed path"}
set total [llength $records]
say ""
say "$total hold buffers by the worst hold path through each"
say [format "%-46s %7s %6s" class buffers share]
set counted 0
foreach class $order {
  set members [lsearch -all -inline -index 1 -exact $records $class]
  set found [llength $members]
  incr counted $found
  say [format "%-46s %7d %5.1f%%" $class $found [expr {100.0 * $found / $total}]]
  set groups {}
  foreach record $members {
    set group [lindex $record 2]
    if {$group ne ""} {
      dict incr groups $group
    }
  }
  foreach group [lsort [dict keys $groups]] {
    say [format "  %-44s %7d" $group [dict get $groups $group]]
  }
}
say [format "%-46s %7d %5.1f%%" total $counted 100.0]
if {$counted != $total} {
  error "$counted of $total hold buffers classified"
}

# masters and checks
say ""
say [format "%-46s %7s" master buffers]
foreach master [lsort [dict keys $masters]] {
  say [format "%-46s %7d" $master [dict get $masters $master]]
}

say ""
say [format "%-46s %7s" check buffers]
foreach role [lsort [dict keys $roles]] {
  say [format "%-46s %7d" $role [dict get $roles $role]]
}

# smallest slack of each class
foreach class $order {
  set members [lsearch -all -inline -index 1 -exact $records $class]
  if {$class eq "no timed path" || [llength $members] == 0} {
    continue
  }
  say ""
  say "$class, ten smallest slacks in ns"
  foreach record [lrange [lsort -real -index 5 $members] 0 9] {
    lassign $record name class group start end slack
    say [format "%+7.3f  %-14s %s -> %s" $slack $name $start $end]
  }
}
if {[llength $untimed] > 0} {
  say ""
  say "no timed path through [llength $untimed] hold buffers"
  foreach name [lsort -dictionary $untimed] {
    say "  $name"
  }
}

# clock trees
# The walk follows the timing graph, so a mux that the case analysis holds is passed on
# its live input only.
proc next_pins {pin role} {
  set pins {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq $role && ![$edge is_disabled_constant]} {
        lappend pins [$edge to_pin]
      }
    }
    $edges finish
  }
  return [lsort -unique $pins]
}

set clock_buffer_names {clkbuf* clkload* balance_* aclk_align_*}
proc is_clock_buffer {name} {
  foreach pattern $::clock_buffer_names {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

say ""
say "clock trees, cells that pass each clock on"
set traced {}
foreach clock {clk aclk tck} {
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    error "no clock port $clock"
  }
  set root [sta::get_port_pin_error port $port]
  set drivers [list $root]
  set parent [dict create [get_full_name $root] ""]
  set cells {}
  set sinks {}
  while {[llength $drivers] > 0} {
    set drivers [lassign $drivers driver]
    foreach load [next_pins $driver wire] {
      set outputs [next_pins $load combinational]
      if {[llength $outputs] == 0} {
        lappend sinks [list $load [get_full_name $driver]]
        continue
      }
      set cell [get_full_name [$load instance]]
      dict set cells $cell [master_of $load]
      foreach output $outputs {
        if {![dict exists $parent [get_full_name $output]]} {
          dict set parent [get_full_name $output] [list [get_full_name $driver] $cell]
          lappend drivers $output
        }
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "the clock $clock reaches no sink"
  }
  # clock buffers and other cells
  set buffers 0
  set prefixes {}
  set other_masters {}
  dict for {cell master} $cells {
    if {[is_clock_buffer $cell]} {
      incr buffers
      dict incr traced $cell
      regexp {^(clkbuf|clkload|balance|aclk_align)} $cell match prefix
      dict incr prefixes $prefix
    } else {
      dict incr other_masters $master
    }
  }
  set others [expr {[dict size $cells] - $buffers}]
  say [format "%-5s %5d clock buffers, %d other cells, %d sinks" $clock $buffers $others [llength $sinks]]
  foreach prefix [lsort [dict keys $prefixes]] {
    say [format "      %5d %s*" [dict get $prefixes $prefix] $prefix]
  }
  foreach master [lsort [dict keys $other_masters]] {
    say [format "      %5d %s" [dict get $other_masters $master] $master]
  }

  # the way to each partition clock pin
  set partition_pins {}
  foreach sink $sinks {
    lassign $sink load driver
    if {![$load is_top_level_port] && [master_of $load] eq $partition_master} {
      dict set partition_pins [get_full_name $load] $driver
    }
  }
  set on_ways {}
  foreach pin [lsort [dict keys $partition_pins]] {
    set driver [dict get $partition_pins $pin]
    set way 0
    while {[dict get $parent $driver] ne ""} {
      lassign [dict get $parent $driver] driver cell
      if {[is_clock_buffer $cell]} {
        incr way
        dict set on_ways $cell 1
      }
    }
    say [format "      %5d clock buffers on the way to %s" $way $pin]
  }
  if {[dict size $on_ways] > 0} {
    say [format "      %5d on a way to a partition, %d elsewhere" [dict size $on_ways] \
      [expr {$buffers - [dict size $on_ways]}]]
  }
}

# clock buffers by name
set named 0
foreach cell [get_cells *] {
  if {[is_clock_buffer [get_full_name $cell]]} {
    incr named
  }
}
set repeated [dict size [dict filter $traced script {cell trees} {expr {$trees > 1}}]]
say [format "%5d clock buffers in %s, %d on no traced tree, %d on more than one" $named $design \
  [expr {$named - [dict size $traced]}] $repeated]

say ""
say "PASS hold_buffers $corner: $total hold buffers, [llength $untimed] without a timed path"
close $report
exit 0
