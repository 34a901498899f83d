# Applies the fill that the fill stage worked out on the routed layout: fill cells that give
# way to decap cells, and metal fill shapes, both in database units.
# decaps: lines "FILL_MASTER X Y MASTER...": the lower-left corner of a filler cell's footprint,
# and the cells that take its place from its left edge in its own frame, as the fill stage
# modelled them
# The rows hold plain filler cells (set fill_cells), since a decap cell placed after routing
# can break rule M1.b. The fill stage turns a filler cell into a decap cell (and a narrower
# filler) wherever the routed Metal1 keeps that rule's space from the decap's own Metal1.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

proc fill_apply_decaps {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set input [open $file]
  set lines [split [string trim [read $input]] \n]
  close $input
  set swapped {}
  foreach line $lines { dict set swapped [lindex $line 0] 1 }
  array set at {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $swapped $master]} {
      set box [$inst getBBox]
      set at($master,[$box xMin],[$box yMin]) $inst
    }
  }
  set count 0
  foreach line $lines {
    set masters [lassign $line master x y]
    if {![info exists at($master,$x,$y)]} {
      error "fill: no $master at ($x $y) in the database"
    }
    set inst $at($master,$x,$y)
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    odb::dbInst_destroy $inst
    # offsets from the cell's left edge in its own frame; a frame mirrored in x runs leftwards
    set mirrored [expr {$orient in {MY R180 MYR90 R270}}]
    set offset 0
    foreach name $masters {
      set new_master [$db findMaster $name]
      set new_width [$new_master getWidth]
      set left [expr {$mirrored ? $x + $width - $offset - $new_width : $x + $offset}]
      set new [odb::dbInst_create $block $new_master fill_swap_[incr count]]
      $new setOrient $orient
      $new setLocation $left $y
      $new setPlacementStatus PLACED
      set offset [expr {$offset + $new_width}]
    }
  }
  puts "fill: [llength $lines] of [llength [array names at]] filler cells give way to $count cells"
}

proc fill_apply_metal {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set input [open $file]
  set count 0
  while {[gets $input line] >= 0} {
    if {$line eq ""} continue
    lassign $line name x1 y1 x2 y2
    odb::dbFill_create $block 0 0 [$tech findLayer $name] $x1 $y1 $x2 $y2
    incr count
  }
  close $input
  puts "fill: $count metal fill shapes"
}
