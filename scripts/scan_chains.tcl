source flow/common/kit.tcl
source flow/$::env(CHAIN_LEVEL)/settings.tcl
set failures 0

proc fail {kind line} {
  puts "FAIL $kind $line"
  incr ::failures
}

# views and netlist
suppress_message ORD 2011
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [sram_lef $master]
}
set partition ""
if {[info exists partition_master]} {
  set partition $partition_master
  read_lef $::env(CHAIN_PARTITION_LEF)
}
if {[info exists ::env(CHAIN_DEF)]} {
  read_def $::env(CHAIN_DEF)
} else {
  read_verilog $::env(CHAIN_NETLIST)
  link_design $design
}
set block [ord::get_db_block]

# chain lengths from the layout log
proc logged_lengths {log} {
  set file [open $log]
  set lengths {}
  while {[gets $file line] >= 0} {
    if {[regexp {^scan chain ([0-9]+): ([0-9]+) flops} $line -> chain count]} {
      dict set lengths $chain $count
    }
  }
  close $file
  return $lengths
}
set logged [logged_lengths $::env(CHAIN_LOG)]
if {[dict size $logged] != $scan_chains} {
  fail log "$::env(CHAIN_LOG) lists [dict size $logged] chains, the settings $scan_chains"
}

# The partition's own chain list gives, for each of its scan inputs, the output where
# that chain ends and its flops in order.
set partition_chains {}
set partition_logged {}
if {$partition ne ""} {
  set file [open $::env(CHAIN_PARTITION_LIST)]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
      chain {
        lassign $fields - chain input output - inversions latches
        dict set partition_chains $input output $output
        dict set partition_chains $input inversions $inversions
        dict set partition_chains $input latches $latches
        dict set partition_chains $input chain $chain
        dict set partition_chains $input flops {}
        set current $input
      }
      flop {
        dict with partition_chains $current {
          lappend flops [lrange $fields 3 4]
        }
      }
    }
  }
  close $file
  if {[dict size $partition_chains] == 0} {
    fail partition_list "no chains in $::env(CHAIN_PARTITION_LIST)"
  }
  set partition_logged [logged_lengths $::env(CHAIN_PARTITION_LOG)]
  if {[dict size $partition_logged] != [dict size $partition_chains]} {
    fail log "$::env(CHAIN_PARTITION_LOG) lists [dict size $partition_logged] chains, the partition list [dict size $partition_chains]"
  }
}

# cell roles by master name
proc role {master} {
  set name [$master getName]
  if {[dict exists $::scan_twins $name]} {
    return plain_flop
  }
  if {$name in [dict values $::scan_twins]} {
    return scan_flop
  }
  if {$name eq $::partition} {
    return partition
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_} $name]} {
    return inverter
  }
  if {[regexp {^sg13g2_dl[a-z]*_} $name]} {
    return latch
  }
  if {[regexp {lgcp_} $name]} {
    return clock_gate
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follows a net forward through buffers, inverters and lockup latches, and returns every
# scan input, partition scan input and scan output port found, each with the number of
# inversions and latches on the way.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions latches
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [role [$inst getMaster]] {
        scan_flop {
          if {$pin eq "SCD"} {
            lappend found [list flop $inst $inversions $latches]
          }
        }
        partition {
          if {[string match {scan_in\[*\]} $pin]} {
            lappend found [list partition $iterm $inversions $latches]
          }
        }
        buffer {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend queue [list $next $inversions $latches]
          }
        }
        inverter {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend queue [list $next [expr {$inversions + 1}] $latches]
          }
        }
        latch {
          if {$pin eq "D"} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
              lappend queue [list $next $inversions [expr {$latches + 1}]]
            }
          }
        }
      }
    }
  }
  return $found
}

# Follows a clock pin back through buffers, inverters and clock gates to a port.
set clock_cache {}
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $::clock_cache $net]} {
      return [dict get $::clock_cache $net]
    }
    set start $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_cache $start [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq "NULL"} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    switch [role [$inst getMaster]] {
      buffer -
      inverter {
        set net [[$inst findITerm A] getNet]
      }
      clock_gate {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return "cell:[$inst getName]"
      }
    }
  }
  return unconnected
}

# at the top, the partition pin where a partition flop takes its clock
proc partition_clock {inst port} {
  set iterm [$inst findITerm $port]
  if {$iterm eq "NULL"} {
    return "no pin $port"
  }
  return [clock_source $iterm]
}

# expected chains
# A top chain starts at the partition scan output named in the settings, so it passes
# that partition chain and those ahead of it down to the one after the previous start.
proc expected_segments {chain} {
  if {$::partition eq ""} {
    return {}
  }
  set sources [llength $::scan_chain_sources]
  set index [expr {$chain / $sources}]
  set source [expr {$chain % $sources}]
  set last [regsub -all {\D} [lindex $::scan_chain_sources $source] ""]
  set first 0
  if {$source > 0} {
    set first [expr {[regsub -all {\D} [lindex $::scan_chain_sources [expr {$source - 1}]] ""] + 1}]
  }
  set names [lsort -dictionary $::partitions]
  set segments {}
  for {set part $first} {$part <= $last} {incr part} {
    lappend segments "[lindex $names $index] $part"
  }
  return $segments
}

set partitions {}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  switch [role [$inst getMaster]] {
    partition {
      lappend partitions [$inst getName]
    }
    scan_flop {
      lappend scan_flops $inst
    }
    plain_flop {
      lappend plain_flops $inst
    }
  }
}
if {$partition ne "" && [llength $partitions] == 0} {
  fail partition "no instance of $partition"
}

# trace every chain
set list [open $::env(CHAIN_LIST) w]
set expected [open $::env(CHAIN_EXPECTED) w]
set chained {}
set used_segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input "scan_in\[$chain\]"
  set bterm [$block findBTerm $input]
  set flops {}
  set segments {}
  set inversions 0
  set latches 0
  set output ""
  set own 0
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail start "chain $chain: no port $input"
    set net NULL
  } else {
    set net [$bterm getNet]
    set here $input
  }

  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set net NULL
    if {[llength $loads] == 0} {
      fail stop "chain $chain: after $here, [llength $flops] flops"
      break
    }
    if {[llength $loads] > 1} {
      set names {}
      foreach load $loads {
        lassign $load kind object
        switch $kind {
          port {
            lappend names $object
          }
          flop {
            lappend names [$object getName]
          }
          partition {
            lappend names [[$object getInst] getName]/[[$object getMTerm] getName]
          }
        }
      }
      fail fork "chain $chain: after $here into [join $names {, }]"
      break
    }
    lassign [lindex $loads 0] kind object step_inversions step_latches
    incr inversions $step_inversions
    incr latches $step_latches
    switch $kind {
      port {
        set output $object
      }
      flop {
        set name [$object getName]
        if {[dict exists $chained $name]} {
          fail loop "chain $chain: back to $name"
          break
        }
        dict set chained $name $chain
        lappend flops [list $name [clock_source [$object findITerm CLK]]]
        incr own
        set here $name
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
          fail stop "chain $chain: $name/Q drives nothing"
        }
      }
      partition {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![dict exists $partition_chains $pin]} {
          fail partition_list "chain $chain: the partition list has no chain from $pin"
          break
        }
        set segment "[$inst getName] [dict get $partition_chains $pin chain]"
        if {[dict exists $used_segments $segment]} {
          fail loop "chain $chain: passes $segment again"
          break
        }
        dict set used_segments $segment $chain
        lappend segments $segment
        incr inversions [dict get $partition_chains $pin inversions]
        incr latches [dict get $partition_chains $pin latches]
        foreach flop [dict get $partition_chains $pin flops] {
          lassign $flop name clock
          lappend flops [list [$inst getName]/$name [partition_clock $inst $clock]]
        }
        set here [$inst getName]/[dict get $partition_chains $pin output]
        set next [$inst findITerm [dict get $partition_chains $pin output]]
        set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
        if {$net eq "NULL"} {
          fail stop "chain $chain: $here drives nothing"
        }
      }
    }
  }

  # ends, lengths and clocks
  set wanted "scan_out\[$chain\]"
  if {$output ne "" && $output ne $wanted} {
    fail end "chain $chain: ends at $output, not $wanted"
  }
  set length [llength $flops]
  set logged_own [expr {[dict exists $logged $chain] ? [dict get $logged $chain] : -1}]
  if {$own != $logged_own} {
    fail length "chain $chain: $own flops of its own level, the layout log has $logged_own"
  }
  set segments_wanted [expected_segments $chain]
  if {$segments ne $segments_wanted} {
    fail segments "chain $chain: passes partition chains {[join $segments {, }]}, not {[join $segments_wanted {, }]}"
  }
  set expected_length $logged_own
  foreach segment $segments_wanted {
    set part [lindex $segment 1]
    set expected_length [expr {$expected_length + ([dict exists $partition_logged $part] ? [dict get $partition_logged $part] : 0)}]
  }
  set clocks {}
  foreach flop $flops {
    dict incr clocks [lindex $flop 1]
  }
  foreach clock [dict keys $clocks] {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $clock]} {
      fail clock "chain $chain: [dict get $clocks $clock] flops take their clock from $clock, not a port"
    }
  }

  puts $list "chain $chain $input [expr {$output eq "" ? "none" : $output}] $length $inversions $latches"
  foreach segment $segments {
    puts $list "segment $chain $segment"
  }
  set position 0
  foreach flop $flops {
    puts $list "flop $chain $position [lindex $flop 0] [lindex $flop 1]"
    incr position
  }
  puts $expected "$chain $expected_length [expr {$inversions % 2}]"
  puts "chain $chain: $input to [expr {$output eq "" ? "nothing" : $output}], $length flops ($own own, segments {[join $segments {, }]}), clocks {$clocks}, $inversions inversions, $latches latches"
}
close $list
close $expected

# flops and partition chains left out
set left {}
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  fail unchained "[llength $left] scan flops in no chain, such as [join [lrange $left 0 4] {, }]"
}
set unswapped {}
foreach inst $plain_flops {
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    lappend unswapped [$inst getName]
  }
}
if {[llength $unswapped] > 0} {
  fail unswapped "[llength $unswapped] flops without scan that no exclusion names, such as [join [lrange $unswapped 0 4] {, }]"
}
foreach name $partitions {
  foreach input [dict keys $partition_chains] {
    set segment "$name [dict get $partition_chains $input chain]"
    if {![dict exists $used_segments $segment]} {
      fail partition_chain "$segment is in no top chain"
    }
  }
}
puts "scan flops: [llength $scan_flops], in chains: [dict size $chained], excluded flops: [llength $plain_flops]"

if {$failures > 0} {
  puts "SCAN CHAINS FAIL $failures"
  exit 1
}
puts "SCAN CHAINS PASS"
