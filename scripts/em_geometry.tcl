# Drawn supply geometry of the loaded block, for the current-density check: every metal
# shape of each supply net with its layer, every via with its cut count, and the pins of
# the memories, whose currents are estimates. Coordinates are in database units.
proc write_supply_geometry {path nets memories} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set out [open $path w]
  puts $out "units [$block getDbUnitsPerMicron]"

  # sheet and cut resistances, as the analysis takes them
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
      puts $out "layer [$layer getName] routing [$layer getResistance] [$layer getWidth]"
    } elseif {$type eq "CUT"} {
      puts $out "layer [$layer getName] cut [$layer getResistance] [$layer getWidth]"
    }
  }

  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no supply net $net_name"
    }

    # special wires and vias
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          puts $out "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        set cuts 0
        set cut_layer ""
        set bounds {}
        set metals {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
            if {$bounds eq ""} {
              set bounds $rect
            } else {
              lassign $bounds x1 y1 x2 y2
              lassign $rect a1 b1 a2 b2
              set bounds [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
            }
          } else {
            lappend metals [$layer getName]
            puts $out "wire $net_name [$layer getName] [join $rect]"
          }
        }
        if {$cuts == 0 || [llength $metals] != 2} {
          error "via [$via getName] of $net_name has $cuts cuts and metals $metals"
        }
        set metals [lsort -command {apply {{a b} {
          set tech [[ord::get_db] getTech]
          expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}
        }}} $metals]
        puts $out "via $net_name [join $metals] $cut_layer $cuts [join $bounds]"
      }
    }

    # pins of the instances on the net, and the block's own pins
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set left [$box xMin]
      set bottom [$box yMin]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set orient [$inst getOrient]
      if {$orient ni {R0 MX MY R180}} {
        error "instance [$inst getName] has orientation $orient"
      }
      set mirror_x [expr {$orient in {MY R180}}]
      set mirror_y [expr {$orient in {MX R180}}]
      set master [[$inst getMaster] getName]
      set memory [expr {$master in $memories}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {[$shape isVia] || [$layer getType] ne "ROUTING"} {
            continue
          }
          if {$mirror_x} {
            set x1 [expr {$left + $width - [$shape xMax]}]
            set x2 [expr {$left + $width - [$shape xMin]}]
          } else {
            set x1 [expr {$left + [$shape xMin]}]
            set x2 [expr {$left + [$shape xMax]}]
          }
          if {$mirror_y} {
            set y1 [expr {$bottom + $height - [$shape yMax]}]
            set y2 [expr {$bottom + $height - [$shape yMin]}]
          } else {
            set y1 [expr {$bottom + [$shape yMin]}]
            set y2 [expr {$bottom + [$shape yMax]}]
          }
          set coordinates "$x1 $y1 $x2 $y2"
          puts $out "wire $net_name [$layer getName] $coordinates"
          if {$memory} {
            puts $out "memory $net_name [$layer getName] $coordinates [$inst getName]"
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          puts $out "wire $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          puts $out "tap $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $out
}
