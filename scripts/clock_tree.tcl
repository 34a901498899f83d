source flow/common/kit.tcl
set level $::env(CHECK_LEVEL)
if {$level eq "flat"} {
  source flow/plane/settings.tcl
  set memories $macro_masters
  source flow/top/settings.tcl
  lappend memories {*}$macro_masters
} else {
  source flow/$level/settings.tcl
  set memories $macro_masters
}
set mode $::env(CHECK_MODE)
set corners {slow typ fast}
if {[info exists ::env(CHECK_CORNERS)]} {
  set corners $::env(CHECK_CORNERS)
}
set report [open $::env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [string map [list slow_1p08V_125C $cell_corner($corner)] $cell_lib]
  foreach master $memories {
    read_liberty -corner $corner [string map [list slow_1p08V_125C $memory_corner($corner)] [sram_lib $master]]
  }
  if {$level eq "top"} {
    read_liberty -corner $corner $::env(CHECK_VIEWS)/${partition_master}_$corner.lib
  }
}

# layout or netlists
# A level is read from its DEF, the partition by its abstract at the top. Flat, both
# levels come from their netlists, since the parasitics of each partition copy are
# read under its instance path.
if {$level eq "flat"} {
  read_verilog $::env(CHECK_PLANE_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design $design
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $memories {
    read_lef [sram_lef $master]
  }
  if {$level eq "top"} {
    read_lef $::env(CHECK_VIEWS)/$partition_master.lef
  }
  read_def $::env(CHECK_DEF)
}

# The SDC's clock-path slew limits are caught as the SDC sets them.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# parasitics
# Flat, a session takes one corner and reads its files without -corner. With -corner,
# each file replaced the one before it, and the top's clock nets lost their parasitics.
set copies {}
if {$level eq "flat"} {
  if {[llength $corners] != 1} {
    error "flat, a session takes one corner, not $corners"
  }
  set copies [get_cells -filter "ref_name == $partition_master" *]
  if {[llength $copies] == 0} {
    error "no instance of $partition_master in $design"
  }
  read_spef $::env(CHECK_SPEF)_$corners.spef
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(CHECK_PLANE_SPEF)_$corners.spef
  }
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)_$corner.spef
  }
}

# tree by level
# Level 0 is the net of the clock port. Every cell that passes the clock on, such as a
# buffer, an inverter, a clock gate or a mux, opens the next level, and every other
# clock pin is a sink of the level it is on. The walk follows the timing graph, which
# runs through the partition boundaries when the design is read flat.
proc loads_of {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

proc outputs_of {pin} {
  set outputs {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "combinational" && ![$edge is_disabled_constant]} {
        lappend outputs [$edge to_pin]
      }
    }
    $edges finish
  }
  return [lsort -unique $outputs]
}

# The group of a sink: its kind, and the partition copy that holds it when flat.
proc sink_group {pin} {
  set instance [$pin instance]
  set top [sta::top_instance]
  set holder $instance
  while {[$holder parent] ne $top} {
    set holder [$holder parent]
  }
  set region $::design
  if {$holder ne $instance} {
    set region [get_full_name $holder]
  }
  set cell [[$instance cell] name]
  if {[info exists ::partition_master] && $cell eq $::partition_master} {
    return "partition clock pins"
  } elseif {$cell in $::memories} {
    return "memories, $region"
  }
  return "registers, $region"
}

# worst slew and late arrival of a rising clock edge, at one corner
proc slew_at {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  set slews {}
  foreach edge {rise fall} {
    set text [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 4]
    if {[string is double -strict $text]} {
      lappend slews $text
    }
  }
  if {[llength $slews] == 0} {
    error "no slew at [get_full_name $pin] at corner $corner"
  }
  return [tcl::mathfunc::max {*}$slews]
}

# Behind an inverter the rising edge of the clock arrives as a fall.
proc arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\([^)]+ \^\) r \S+:(\S+) f \S+:(\S+)} $text match rise fall]} {
    return ""
  }
  foreach late [list $rise $fall] {
    if {[string is double -strict $late]} {
      return $late
    }
  }
  return ""
}

proc spread {values} {
  set values [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  return [format "%4d %8.3f %8.3f %8.3f %8.3f" [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {$sum / [llength $values]}] [expr {[lindex $values end] - [lindex $values 0]}]]
}

if {[llength $clock_path_limits] > 0} {
  set limit [tcl::mathfunc::min {*}$clock_path_limits]
  set limit_text "clock-path slew limit of the SDC: $limit ns"
} else {
  set limit ""
  set limit_text "clock-path slew limit of the SDC: none set"
}

# flat limits of clk, func mode
set balance_limit [expr {[info exists ::env(CHECK_BALANCE_LIMIT)] ? $::env(CHECK_BALANCE_LIMIT) : ""}]
set spread_limit [expr {[info exists ::env(CHECK_SPREAD_LIMIT)] ? $::env(CHECK_SPREAD_LIMIT) : ""}]
set align_limit [expr {[info exists ::env(CHECK_ALIGN_LIMIT)] ? $::env(CHECK_ALIGN_LIMIT) : ""}]
if {($balance_limit ne "" || $spread_limit ne "" || $align_limit ne "") && $level ne "flat"} {
  error "the balance, spread and alignment limits hold for the flat design only"
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set misses 0
set register_means {}

set over 0
set first 1
foreach clock $::env(CHECK_CLOCK) {
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    error "no clock port $clock"
  }
  set tree_pins {}
  set sinks {}
  set groups {}
  set depth 0
  set drivers [list [list 0 [sta::get_port_pin_error port $port]]]
  set seen {}
  while {[llength $drivers] > 0} {
    set drivers [lassign $drivers entry]
    lassign $entry tree_level driver
    set depth [expr {max($depth, $tree_level)}]
    if {$tree_level > 0} {
      dict lappend tree_pins $tree_level $driver
    }
    foreach load [loads_of $driver] {
      dict lappend tree_pins $tree_level $load
      set outputs [outputs_of $load]
      if {[llength $outputs] == 0} {
        dict lappend sinks $tree_level $load
        dict set groups $load [sink_group $load]
        continue
      }
      foreach output $outputs {
        if {![dict exists $seen $output]} {
          dict set seen $output 1
          lappend drivers [list [expr {$tree_level + 1}] $output]
        }
      }
    }
  }
  if {[dict size $tree_pins] == 0} {
    error "the clock $clock reaches no pin"
  }
  set pin_count [tcl::mathop::+ {*}[lmap {tree_level pins} $tree_pins {llength $pins}]]
  set sink_count [tcl::mathop::+ {*}[lmap {tree_level pins} $sinks {llength $pins}]]
  if {$sink_count == 0} {
    error "the clock $clock reaches no sink"
  }
  if {$level eq "flat"} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![string match "*unannotated drivers*" $text]} {
      error "no report of the nets without parasitics"
    }
    set bare [lmap line [split $text \n] {string trim $line}]
    foreach tree_level [dict keys $tree_pins] {
      foreach pin [dict get $tree_pins $tree_level] {
        if {[get_full_name $pin] in $bare} {
          error "the clock net of [get_full_name $pin] has no parasitics"
        }
      }
    }
  }

  if {!$first} {
    say ""
  }
  set first 0
  say "mode $mode, clock $clock: $pin_count pins in [expr {$depth + 1}] levels, $sink_count sinks"
  say $limit_text

  foreach corner $corners {
    say ""
    say "corner $corner: late arrival of the rising edge at the pins of each level, in ns"
    say "level  pins      min      max     mean   spread  sinks  worst slew"
    set sink_arrivals {}
    set group_arrivals {}
    set worst_slew 0.0
    set worst_pin ""
    for {set tree_level 0} {$tree_level <= $depth} {incr tree_level} {
      set level_slew 0.0
      set arrivals {}
      set level_sinks [expr {[dict exists $sinks $tree_level] ? [dict get $sinks $tree_level] : {}}]
      foreach pin [dict get $tree_pins $tree_level] {
        set name [get_full_name $pin]
        set slew [slew_at $pin $corner]
        set level_slew [expr {max($level_slew, $slew)}]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin $name
        }
        if {$limit ne "" && $slew > $limit} {
          say [format "FAIL slew %s %s %.3f ns over %.3f ns" $corner $name $slew $limit]
          incr over
        }
        set arrival [arrival_at $pin $corner]
        if {$arrival eq ""} {
          continue
        }
        lappend arrivals $arrival
        if {[dict exists $groups $pin]} {
          lappend sink_arrivals $arrival
          dict lappend group_arrivals [dict get $groups $pin] $arrival
        }
      }
      if {[llength $arrivals] == 0} {
        say [format "%5d  no arrivals, the clock stops before this level" $tree_level]
      } else {
        say [format "%5d %s %6d %11.3f" $tree_level [spread $arrivals] [llength $level_sinks] $level_slew]
      }
    }
    if {[llength $sink_arrivals] == 0} {
      error "no sink of $clock has an arrival at corner $corner"
    }
    say [format "sinks %s   insertion delay and skew" [spread $sink_arrivals]]
    if {[dict size $group_arrivals] > 1} {
      foreach group [lsort [dict keys $group_arrivals]] {
        say [format "      %s   %s" [spread [dict get $group_arrivals $group]] $group]
      }
      set register_groups [dict filter $group_arrivals key "registers*"]
      if {[dict size $register_groups] > 1} {
        say [format "      %s   registers, all" [spread [concat {*}[dict values $register_groups]]]]
      }
    }
    say [format "worst slew %.3f ns at %s" $worst_slew $worst_pin]

    # balance, spread and alignment
    if {$clock eq "clk"} {
      set own [expr {[dict exists $group_arrivals "registers, $design"] ? [dict get $group_arrivals "registers, $design"] : {}}]
      set inner {}
      dict for {group values} $group_arrivals {
        if {[string match "registers, *" $group] && $group ne "registers, $design"} {
          lappend inner {*}$values
        }
      }
      dict set register_means $corner [mean_of [concat $own $inner]]
      if {$balance_limit ne ""} {
        if {[llength $own] == 0 || [llength $inner] == 0} {
          error "no registers of the top or of the partitions on clk at corner $corner"
        }
        set offset [expr {[mean_of $own] - [mean_of $inner]}]
        set line [format "balance %s: top registers %.3f ns, partition registers %.3f ns, offset %+.3f ns, limit %.3f ns" \
          $corner [mean_of $own] [mean_of $inner] $offset $balance_limit]
        if {abs($offset) > $balance_limit} {
          say "FAIL $line"
          incr misses
        } else {
          say $line
        }
      }
      if {$spread_limit ne ""} {
        set sorted [lsort -real $sink_arrivals]
        set width [expr {[lindex $sorted end] - [lindex $sorted 0]}]
        set line [format "spread %s: %.3f ns over %d sinks, limit %.3f ns" $corner $width [llength $sorted] $spread_limit]
        if {$width > $spread_limit} {
          say "FAIL $line"
          incr misses
        } else {
          say $line
        }
      }
    } elseif {$clock eq "aclk" && $align_limit ne ""} {
      if {![dict exists $register_means $corner]} {
        error "clk must come before aclk for the alignment"
      }
      set offset [expr {[mean_of $sink_arrivals] - [dict get $register_means $corner]}]
      set line [format "align %s: aclk registers %.3f ns, clk registers %.3f ns, offset %+.3f ns, limit %.3f ns" \
        $corner [mean_of $sink_arrivals] [dict get $register_means $corner] $offset $align_limit]
      if {abs($offset) > $align_limit} {
        say "FAIL $line"
        incr misses
      } else {
        say $line
      }
    }
  }
}

say ""
if {$over > 0 || $misses > 0} {
  say "FAIL clock_tree $mode: $over pin slews over the SDC's clock-path limit, $misses balance, spread or alignment misses"
  close $report
  exit 1
}
say "PASS clock_tree $mode"
close $report
