source flow/common/kit.tcl
source flow/$::env(FILL_LEVEL)/route_settings.tcl
source flow/common/fill_apply.tcl
set build $::env(FLOW_BUILD)
set out $::env(FILL_OUT)
file mkdir $out

proc read_text {file} {
  set input [open $file]
  set text [read $input]
  close $input
  return $text
}

proc write_text {file text} {
  set output [open $file w]
  puts -nonewline $output $text
  close $output
}

# nominal extraction, and a copy for each listed corner with the flow's scale
proc extract_to {name {corners {}}} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::out/$name.spef
  set text [read_text $::out/$name.spef]
  foreach corner $corners {
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
      error "fill extraction: $::out/$name.spef has no *C_UNIT 1 PF to scale"
    }
    write_text $::out/${name}_$corner.spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $::rc_scale($corner) PF"] $text]
  }
  puts "fill extraction: wrote $::out/$name.spef"
}

# the flow's extraction before the fill stage, back to nominal
set finish $build/6_5_finish_routed_slow.spef
set text [read_text $finish]
if {[string first "*C_UNIT $rc_scale(slow) PF" $text] < 0} {
  error "fill extraction: $finish is not scaled by $rc_scale(slow)"
}
write_text $out/before_fill.spef [string map [list "*C_UNIT $rc_scale(slow) PF" "*C_UNIT 1 PF"] $text]

read_db $build/6_final.odb
set block [ord::get_db_block]

# as built
set shapes {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  lappend shapes [list [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
if {[llength $shapes] == 0} {
  error "fill extraction: $build/6_final.odb holds no fill"
}
puts "fill extraction: [llength $shapes] fill shapes"
extract_to with_fill

# without fill
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
if {[llength [$block getFills]] != 0} {
  error "fill extraction: fill left after removal"
}
extract_to without_fill

# Metal4 fill alone, and how much of each net runs under or over it
set probe_name Metal4
set probe_layer [[ord::get_db_tech] findLayer $probe_name]
set bin [expr {20 * [$block getDbUnitsPerMicron]}]
set probe_rects {}
set bins [dict create]
foreach shape $shapes {
  lassign $shape layer x1 y1 x2 y2
  if {[$layer getName] ne $probe_name} {
    continue
  }
  odb::dbFill_create $block 0 0 $probe_layer $x1 $y1 $x2 $y2
  set index [llength $probe_rects]
  lappend probe_rects [list $x1 $y1 $x2 $y2]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend bins $bx,$by $index
    }
  }
}
if {[llength $probe_rects] == 0} {
  error "fill extraction: no $probe_name fill"
}
extract_to probe_fill
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
  error "fill extraction: no ground net VSS"
}
set wire [odb::dbSWire_create $ground ROUTED]
foreach rect $probe_rects {
  odb::dbSBox_create $wire $probe_layer {*}$rect STRIPE
}
extract_to probe_grounded
odb::dbSWire_destroy $wire

set neighbours [list [[$probe_layer getLowerLayer] getLowerLayer] [[$probe_layer getUpperLayer] getUpperLayer]]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set report [open $out/probe_nets.txt w]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set on_probe 0
  set overlap 0.0
  if {[$net getWire] ne "NULL"} {
    $itr begin [$net getWire]
  }
  while {[$net getWire] ne "NULL" && [$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {$probe_layer in [list [$via getTopLayer] [$via getBottomLayer]]} {
        set on_probe 1
      }
      continue
    }
    set layer [$shape getTechLayer]
    if {$layer eq $probe_layer} {
      set on_probe 1
      continue
    }
    if {$layer ni $neighbours} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    set seen {}
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach index [dict get $bins $bx,$by] {
          if {[dict exists $seen $index]} {
            continue
          }
          dict set seen $index 1
          lassign [lindex $probe_rects $index] fx1 fy1 fx2 fy2
          set width [expr {min($x2, $fx2) - max($x1, $fx1)}]
          set height [expr {min($y2, $fy2) - max($y1, $fy1)}]
          if {$width > 0 && $height > 0} {
            set overlap [expr {$overlap + $width * $height / $dbu2}]
          }
        }
      }
    }
  }
  puts $report [format "%s %d %.3f" [$net getName] $on_probe $overlap]
}
close $report
puts "fill extraction: [llength $probe_rects] $probe_name fill shapes, nets listed in $out/probe_nets.txt"

# the same rectangles as wires of the ground net
set wire [odb::dbSWire_create $ground ROUTED]
foreach shape $shapes {
  lassign $shape layer x1 y1 x2 y2
  odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
}
if {[llength [$wire getWires]] != [llength $shapes]} {
  error "fill extraction: [llength [$wire getWires]] of [llength $shapes] shapes added to VSS"
}
extract_to grounded_fill {slow fast}

# without fill and without the decap cells that the fill stage put in
odb::dbSWire_destroy $wire
set decaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    odb::dbInst_destroy $inst
    incr decaps
  }
}
if {$decaps == 0} {
  error "fill extraction: $build/6_final.odb holds no decap cell"
}
puts "fill extraction: $decaps decap cells removed"
extract_to without_decaps
