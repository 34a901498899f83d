# Chains by location: the scan flops are cut into vertical slices of equal count, one chain
# each, and every slice is walked in bands of rows from the south edge up, turning at the
# end of each band. A chain starts at its scan_in port, or where the level's settings name
# a partition's scan output, and ends at its scan_out port. Within a chain the flops of one
# clock follow those of the other, with a lockup latch between them.
source flow/common/trace.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${inst_name}_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drops the cells that drove a net which now has no load, such as a tie cell or
# a buffer behind one, and then their own inputs' drivers in turn.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_unloaded $input
    }
  }
}

# A lockup latch holds the last bit of one clock's segment through the high phase of its
# clock, so that the next clock's first flop takes it a half period later whatever the
# skew between the two trees.
proc lockup_latch {block name data clock location} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::lockup_master] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::lockup_tie] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm $::lockup_tie_pin] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $output
}

set heads {}
if {[llength $scan_chain_sources] == 0} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [port_net $block "scan_in\[$chain\]"]
  }
} else {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions [$inst getName]
    }
  }
  foreach partition [lsort -dictionary $partitions] {
    foreach pin $scan_chain_sources {
      lappend heads [pin_net $partition $pin]
    }
  }
}
if {[llength $heads] != $scan_chains} {
  error "[llength $heads] chain starts for $scan_chains chains"
}

set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set slice {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend slice [list $row $key $inst]
  }
  set slice [lsort -integer -index 1 $slice]
  set slice [lsort -integer -index 0 $slice]

  # one clock after the other, the clock with the most flops first
  set domains [dict create]
  foreach flop $slice {
    set inst [lindex $flop 2]
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend domains $port $flop
  }
  set sizes {}
  dict for {port members} $domains {
    lappend sizes [list [llength $members] $port]
  }
  set order {}
  foreach size [lsort -integer -decreasing -index 0 $sizes] {
    lappend order [lindex $size 1]
  }
  set slice {}
  set latches 0
  foreach domain $order {
    if {[llength $slice] > 0} {
      lappend slice [list lockup]
    }
    lappend slice {*}[dict get $domains $domain]
  }

  set previous [lindex $heads $chain]
  set last NULL
  foreach flop $slice {
    if {[lindex $flop 0] eq "lockup"} {
      set previous [lockup_latch $block scan_lockup_${chain}_$latches $previous \
        [[$last findITerm CLK] getNet] [$last getLocation]]
      incr latches
      continue
    }
    set inst [lindex $flop 2]
    set last $inst
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }

  # the port leaves its tie cell for the chain's last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL"} {
    drop_unloaded $tied
  }
  puts "scan chain $chain: [expr {[llength $slice] - $latches}] flops, clocks $order, $latches lockup latches"
}
