# The tree builder leaves the partitions' registers wherever it happens to settle against
# the top's, so the tree is measured and buffer chains ahead of the partitions' clock pins
# and the aclk port even it out. A partition's registers arrive at its pin's arrival plus
# its own insertion delay. Times are late arrivals, as the flat clock-tree check reads them.

source $build/partition_insertion.tcl

proc balance_late {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text match late] || ![string is double -strict $late]} {
    error "balance: no late arrival of $clock at [get_full_name $pin] at corner $corner"
  }
  return $late
}

proc balance_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set text [sta::Vertex_slew_scenes_string $vertex rise [list [sta::find_scene $corner]] max 0 4]
  if {![string is double -strict $text]} {
    error "balance: no slew at [get_full_name $pin] at corner $corner"
  }
  return $text
}

# rising-edge registers, memories and partitions left out
proc balance_registers {{clock clk}} {
  set skip [concat $::macro_masters $::partition_master]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] ni $skip} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    error "balance: the top has no register of $clock"
  }
  return $registers
}

proc balance_top_mean {corner {clock clk}} {
  return [lindex [balance_top_range $corner $clock] 0]
}

proc balance_top_range {corner {clock clk}} {
  set times [lsort -real [lmap pin [balance_registers $clock] {balance_late $pin $corner $clock}]]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
}

# mean, earliest or latest register inside the partition (item 0 to 2) at a pin slew
proc balance_inside {corner slew {item 0}} {
  set points {}
  foreach key [array names ::partition_insertion $corner,*] {
    lappend points [list [lindex [split $key ,] 1] [lindex $::partition_insertion($key) $item]]
  }
  set points [lsort -real -index 0 $points]
  if {[llength $points] == 0} {
    error "balance: no partition insertion delay at corner $corner"
  }
  if {$slew <= [lindex $points 0 0]} {
    return [lindex $points 0 1]
  }
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low s0 t0
    lassign $high s1 t1
    if {$slew <= $s1} {
      return [expr {$t0 + ($t1 - $t0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
  return [lindex $points end 1]
}

proc balance_partitions {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "balance: no partition in the design"
  }
  return [lsort $names]
}

proc balance_partition_mean {name corner} {
  set pin [get_pins $name/clk]
  return [expr {[balance_late $pin $corner] + [balance_inside $corner [balance_slew $pin $corner]]}]
}

# {name {corner gap}}, the top's mean less the partition's, routing's share added
proc balance_gaps {allowances} {
  set gaps {}
  foreach corner [dict keys $allowances] {
    set top [balance_top_mean $corner]
    foreach name [balance_partitions] {
      dict set gaps $name $corner [expr {$top - [balance_partition_mean $name $corner] + [dict get $allowances $corner]}]
    }
  }
  return $gaps
}

# chain buffers from the pin back
proc balance_chain {name} {
  set chain {}
  set stem balance_[string map {/ _} $name]_*
  set iterm [[ord::get_db_block] findITerm $name/clk]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match $stem [$driver getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc balance_stages {} {
  set stages {}
  foreach name [balance_partitions] {
    dict set stages $name [llength [balance_chain $name]]
  }
  return $stages
}

proc balance_describe {title gaps stages} {
  puts "balance: $title"
  dict for {name corners} $gaps {
    set line [format "balance:   %-9s %2d stages" $name [dict get $stages $name]]
    dict for {corner gap} $corners {
      append line [format ", %s %+.3f ns" $corner $gap]
    }
    puts $line
  }
  foreach corner [dict keys [lindex [dict values $gaps] 0]] {
    set values [lmap name [dict keys $gaps] {dict get $gaps $name $corner}]
    puts [format "balance:   mean over the partitions, %s %+.3f ns" $corner \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Stages to add to each partition, or to take off down to lowest, tried exhaustively.
# Before routing the mean gap at the worse corner counts, then the partitions' own gaps at
# the slow corner. On the routed layout, where the top's own spread is known, the worse of
# the mean gap and the spread against their limits counts instead.
proc balance_choose {gaps delays {lowest {}} {context {}}} {
  set names [dict keys $gaps]
  set corners [dict keys [dict get $gaps [lindex $names 0]]]
  set lows {}
  set highs {}
  foreach name $names {
    set slow_gap [dict get $gaps $name [lindex $corners 0]]
    set slow_delay [dict get $delays $name [lindex $corners 0]]
    lappend lows [expr {[dict exists $lowest $name] ? [dict get $lowest $name] : 0}]
    lappend highs [expr {max(0, int(floor($slow_gap / $slow_delay)) + 1)}]
  }
  set best ""
  set best_cost 1e9
  set choice $lows
  while {1} {
    set cost [balance_cost $gaps $delays $choice $context]
    if {$cost < $best_cost - 1e-9} {
      set best_cost $cost
      set best $choice
    }
    set position 0
    while {$position < [llength $choice]} {
      set count [expr {[lindex $choice $position] + 1}]
      if {$count <= [lindex $highs $position]} {
        lset choice $position $count
        break
      }
      lset choice $position [lindex $lows $position]
      incr position
    }
    if {$position == [llength $choice]} {
      break
    }
  }
  set added {}
  foreach name $names count $best {
    dict set added $name $count
  }
  set ::balance_cost $best_cost
  return $added
}

proc balance_cost {gaps delays counts context} {
  set names [dict keys $gaps]
  set corners [dict keys [dict get $gaps [lindex $names 0]]]
  set worst_mean 0.0
  set worst_own 0.0
  foreach corner $corners {
    set sum 0.0
    foreach name $names count $counts {
      set gap [expr {[dict get $gaps $name $corner] - $count * [dict get $delays $name $corner]}]
      set sum [expr {$sum + $gap}]
      if {$corner eq [lindex $corners 0]} {
        set worst_own [expr {max($worst_own, abs($gap))}]
      }
    }
    set worst_mean [expr {max($worst_mean, abs($sum / [llength $names]))}]
  }
  set changes [tcl::mathop::+ {*}[lmap count $counts {expr {abs($count)}}]]
  if {[dict size $context] > 0} {
    set mean_share [expr {$worst_mean / $::balance_mean_limit}]
    set spread_share [expr {[balance_spread $context $gaps $delays $counts] / $::balance_spread_limit}]
    return [expr {max($mean_share, $spread_share) + 0.1 * ($mean_share + $spread_share) + 0.001 * $changes}]
  }
  return [expr {$worst_mean + 0.5 * $worst_own + 0.001 * $changes}]
}

# the top's range and the partitions' registers about their mean, slow corner
proc balance_spread_context {} {
  lassign [balance_top_range slow] mean earliest latest
  set context [dict create mean $mean earliest $earliest latest $latest]
  foreach name [balance_partitions] {
    set slew [balance_slew [get_pins $name/clk] slow]
    set inside [balance_inside slow $slew]
    dict set context below $name [expr {$inside - [balance_inside slow $slew 1]}]
    dict set context above $name [expr {[balance_inside slow $slew 2] - $inside}]
  }
  return $context
}

# spread at the slow corner with count stages more ahead of each partition
proc balance_spread {context gaps delays counts} {
  set earliest [dict get $context earliest]
  set latest [dict get $context latest]
  foreach name [dict keys $gaps] count $counts {
    set mean [expr {[dict get $context mean] - [dict get $gaps $name slow] + $count * [dict get $delays $name slow]}]
    set earliest [expr {min($earliest, $mean - [dict get $context below $name])}]
    set latest [expr {max($latest, $mean + [dict get $context above $name])}]
  }
  return [expr {$latest - $earliest}]
}

proc balance_insert {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$block findITerm $name/clk]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "balance: no place for $name/clk"
  }
  set index [llength [balance_chain $name]]
  set stem balance_[string map {/ _} $name]_$index
  insert_buffer -load_pins [list $name/clk] -buffer_cell $::balance_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $stem -net_name $stem
}

# The first round adds one stage at most, to measure a stage's delay in place.
proc balance_rounds {allowances first_delays estimate} {
  set stages [balance_stages]
  set gaps [balance_gaps $allowances]
  balance_describe "before, with routing's expected share" $gaps $stages
  set delays {}
  foreach name [balance_partitions] {
    dict set delays $name $first_delays
  }
  set added 0
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set counts [balance_choose $gaps $delays]
    if {$round == 0} {
      dict for {name count} $counts {
        dict set counts $name [expr {min($count, 1)}]
      }
    }
    if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
      break
    }
    dict for {name count} $counts {
      for {set i 0} {$i < $count} {incr i} {
        balance_insert $name
      }
    }
    detailed_placement
    {*}$estimate
    set before $gaps
    set gaps [balance_gaps $allowances]
    # stage delay as measured
    dict for {name count} $counts {
      if {$count == 0} continue
      foreach corner [dict keys $allowances] {
        set step [expr {([dict get $before $name $corner] - [dict get $gaps $name $corner]) / $count}]
        if {$step > 0.005} {
          dict set delays $name $corner $step
        }
      }
      dict incr stages $name $count
      incr added $count
    }
    balance_describe "round [expr {$round + 1}]" $gaps $stages
  }
  return $added
}

# One round on the routed layout, since each round there needs the router. The changes
# stand only where they gain balance_trim_gain of the limits, and the nets to route again
# join balance_nets.
proc balance_trim {first_delays} {
  set corners [dict keys $first_delays]
  set allowances {}
  foreach corner $corners {
    dict set allowances $corner 0.0
  }
  set gaps [balance_gaps $allowances]
  set stages {}
  set delays {}
  foreach name [balance_partitions] {
    set chain [balance_chain $name]
    dict set stages $name [llength $chain]
    dict set delays $name $first_delays
    if {[llength $chain] > 0} {
      set input [get_pins [[lindex $chain end] getName]/A]
      foreach corner $corners {
        set step [expr {([balance_late [get_pins $name/clk] $corner] - [balance_late $input $corner]) / [llength $chain]}]
        if {$step > 0.005} {
          dict set delays $name $corner $step
        }
      }
    }
  }
  balance_describe "routed" $gaps $stages
  set context [balance_spread_context]
  set zero [lmap name [dict keys $stages] {expr {0}}]
  set standing [balance_cost $gaps $delays $zero $context]
  set lowest [dict map {name count} $stages {expr {-$count}}]
  set counts [balance_choose $gaps $delays $lowest $context]
  puts [format "balance: spread %.3f ns as routed; mean gap and spread at %.2f of their limits, %.2f with %s" \
    [balance_spread $context $gaps $delays $zero] $standing $::balance_cost $counts]
  if {$::balance_cost > $standing - $::balance_trim_gain} {
    puts "balance: the routed partitions stay as they are"
    return 0
  }
  dict for {name count} $counts {
    if {$count < 0} {
      set doomed [lmap inst [lrange [balance_chain $name] 0 [expr {-$count - 1}]] {$inst getName}]
      if {[llength $doomed] != -$count} {
        error "balance: $name has fewer than [expr {-$count}] stages to take off"
      }
      remove_buffers $doomed
    }
    for {set i 0} {$i < $count} {incr i} {
      balance_insert $name
    }
    if {$count != 0} {
      lappend ::balance_nets {*}[balance_chain_nets $name]
    }
  }
  set changed [tcl::mathop::+ {*}[lmap count [dict values $counts] {expr {abs($count)}}]]
  puts "balance: $changed stages added or taken off on the routed layout: $counts"
  return $changed
}

proc balance_chain_nets {name} {
  set block [ord::get_db_block]
  set nets [list [[$block findITerm $name/clk] getNet]]
  foreach inst [balance_chain $name] {
    lappend nets [[$inst findITerm A] getNet]
  }
  return $nets
}

# aclk against all registers of clk, the partitions' included
proc balance_aclk_gaps {allowances} {
  set gaps {}
  set count [llength [balance_registers]]
  foreach corner [dict keys $allowances] {
    set sum [expr {$count * [balance_top_mean $corner]}]
    set total $count
    foreach name [balance_partitions] {
      set sum [expr {$sum + $::partition_register_count * [balance_partition_mean $name $corner]}]
      incr total $::partition_register_count
    }
    dict set gaps $corner [expr {$sum / $total + [dict get $allowances $corner] - [balance_top_mean $corner aclk]}]
  }
  return $gaps
}

# aclk chain from the port on
proc balance_aclk_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm aclk] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "aclk_align_*" [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}

proc balance_aclk_insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm aclk]
  set box [$port getBBox]
  set location [list [expr {double([$box xMax]) / $dbu + 10.0}] [expr {double([$box yMin]) / $dbu}]]
  set stem aclk_align_[llength [balance_aclk_chain]]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $::clock_align_buffer -location $location \
    -buffer_name $stem -net_name $stem
}

proc balance_aclk_describe {title gaps} {
  set line [format "balance: aclk %s, %d buffers" $title [llength [balance_aclk_chain]]]
  dict for {corner gap} $gaps {
    append line [format ", %s %+.3f ns" $corner $gap]
  }
  puts $line
}

proc balance_worst {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
}

proc balance_aclk {allowances delays estimate} {
  set gaps [balance_aclk_gaps $allowances]
  balance_aclk_describe "before, with routing's expected share" $gaps
  while {1} {
    set predicted [dict map {corner gap} $gaps {expr {$gap - [dict get $delays $corner]}}]
    if {[balance_worst $predicted] >= [balance_worst $gaps] - 0.002} {
      break
    }
    balance_aclk_insert
    detailed_placement
    {*}$estimate
    set before $gaps
    set gaps [balance_aclk_gaps $allowances]
    foreach corner [dict keys $gaps] {
      set step [expr {[dict get $before $corner] - [dict get $gaps $corner]}]
      if {$step > 0.005} {
        dict set delays $corner $step
      }
    }
  }
  balance_aclk_describe "after" $gaps
}

proc balance_aclk_trim {delays} {
  set gaps [balance_aclk_gaps [dict map {corner delay} $delays {expr {0.0}}]]
  balance_aclk_describe "routed" $gaps
  set chain [balance_aclk_chain]
  if {[llength $chain] > 0} {
    set first [get_pins [[lindex $chain 0] getName]/A]
    set last [get_pins [[lindex $chain end] getName]/X]
    foreach corner [dict keys $delays] {
      set step [expr {([balance_late $last $corner aclk] - [balance_late $first $corner aclk]) / [llength $chain]}]
      if {$step > 0.005} {
        dict set delays $corner $step
      }
    }
  }
  if {[balance_worst $gaps] <= $::balance_trim_limit} {
    return 0
  }
  set best 0
  set best_worst [balance_worst $gaps]
  for {set count [expr {-[llength $chain]}]} {$count <= 10} {incr count} {
    set worst [balance_worst [dict map {corner gap} $gaps {expr {$gap - $count * [dict get $delays $corner]}}]]
    if {$worst < $best_worst - 0.002} {
      set best $count
      set best_worst $worst
    }
  }
  if {$best < 0} {
    remove_buffers [lmap inst [lrange $chain 0 [expr {-$best - 1}]] {$inst getName}]
  }
  for {set i 0} {$i < $best} {incr i} {
    balance_aclk_insert
  }
  if {$best != 0} {
    set block [ord::get_db_block]
    lappend ::balance_nets [[$block findBTerm aclk] getNet]
    foreach inst [balance_aclk_chain] {
      lappend ::balance_nets [[$inst findITerm X] getNet]
    }
  }
  puts "balance: aclk, $best buffers added or taken off on the routed layout"
  return [expr {abs($best)}]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "balance: the net [$net getName] has no driver"
}

# Routing leaves some leaves of the top's tree well ahead of the rest, where the placement
# estimates had them level, so a leaf more than balance_leaf_window early at the slow
# corner gets a buffer after its driver.
proc balance_leaves {} {
  set block [ord::get_db_block]
  set times {}
  set leaves {}
  foreach pin [balance_registers] {
    set time [balance_late $pin slow]
    lappend times $time
    dict lappend leaves [[[$block findITerm [get_full_name $pin]] getNet] getName] $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set times [lsort -real $times]
  set spread [expr {[lindex $times end] - [lindex $times 0]}]
  set added 0
  dict for {name values} $leaves {
    if {[tcl::mathop::+ {*}$values] / [llength $values] >= $mean - $::balance_leaf_window} continue
    set net [$block findNet $name]
    set driver [balance_driver $net]
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set stem balance_leaf_$added
    insert_buffer -net $name -buffer_cell $::balance_leaf_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $stem -net_name $stem
    set buffer [balance_driver [$load getNet]]
    lappend ::balance_nets [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
    incr added
  }
  puts [format "balance: top registers at the slow corner, mean %.3f ns, spread %.3f ns; %d early leaves get a buffer" \
    $mean $spread $added]
  return $added
}

# finer steps by resizing chain buffers, routed layout
proc balance_resize {} {
  set corners {slow fast}
  set top {}
  foreach corner $corners {
    dict set top $corner [balance_top_mean $corner]
  }
  set context [balance_spread_context]
  set instances {}
  foreach name [balance_partitions] {
    lappend instances {*}[balance_chain $name]
  }
  set partitions [lmap name [balance_partitions] {expr {0}}]
  set unit [dict create slow 1.0 fast 1.0]
  set delays [dict create {*}[concat {*}[lmap name [balance_partitions] {list $name $unit}]]]
  set cost_of_partitions {
    set gaps {}
    foreach corner $corners {
      foreach name [balance_partitions] {
        dict set gaps $name $corner [expr {[dict get $top $corner] - [balance_partition_mean $name $corner]}]
      }
    }
    balance_cost $gaps $delays $partitions $context
  }
  set resized [balance_resize_chain $instances $cost_of_partitions]

  set count [llength [balance_registers]]
  set clk {}
  foreach corner $corners {
    set sum [expr {$count * [dict get $top $corner]}]
    set total $count
    foreach name [balance_partitions] {
      set sum [expr {$sum + $::partition_register_count * [balance_partition_mean $name $corner]}]
      incr total $::partition_register_count
    }
    dict set clk $corner [expr {$sum / $total}]
  }
  set cost_of_aclk {
    expr {[tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $clk $corner] - [balance_top_mean $corner aclk])}}]] \
      / $::balance_mean_limit}
  }
  incr resized [balance_resize_chain [balance_aclk_chain] $cost_of_aclk]
  return $resized
}

proc balance_resize_chain {instances cost} {
  set best [uplevel 1 $cost]
  set start $best
  set resized {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set better 0
    foreach inst $instances {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      foreach size $::balance_sizes {
        if {$size eq $master} continue
        replace_cell $name $size
        set trial [uplevel 1 $cost]
        if {$trial < $best - 0.003} {
          set best $trial
          set master $size
          dict set resized $name $size
          set better 1
        } else {
          replace_cell $name $master
        }
      }
    }
    if {!$better} {
      break
    }
  }
  puts [format "balance: %d buffers resized, worse margin from %.2f to %.2f of the limit" [dict size $resized] $start $best]
  return [dict size $resized]
}
