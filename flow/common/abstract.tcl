# Each signal pin of an abstract gets the total gate and diffusion area of the cells on its
# net, beside the figures per layer that the abstract writer gives. The areas come from the
# cells' own abstracts, the largest where a pin states several.
proc add_pin_antenna_areas {lef_file library_lefs} {
  set cell_areas {}
  foreach library $library_lefs {
    set input [open $library]
    foreach line [split [read $input] \n] {
      if {[regexp {^MACRO\s+(\S+)} $line match macro]} {
        continue
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line match pin]} {
        continue
      } elseif {[regexp {ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line match kind area]} {
        if {![dict exists $cell_areas $macro/$pin $kind] || $area > [dict get $cell_areas $macro/$pin $kind]} {
          dict set cell_areas $macro/$pin $kind $area
        }
      }
    }
    close $input
  }

  # totals per pin
  set block [ord::get_db_block]
  set areas {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [dict exists $cell_areas $key GATE]} {
        set gate [expr {$gate + [dict get $cell_areas $key GATE]}]
      }
      if {[dict exists $cell_areas $key DIFF]} {
        set diffusion [expr {$diffusion + [dict get $cell_areas $key DIFF]}]
      }
    }
    dict set areas [$bterm getName] [list $gate $diffusion]
  }

  set input [open $lef_file]
  set lines [split [read $input] \n]
  close $input
  set output [open $lef_file w]
  set pin ""
  foreach line $lines {
    puts $output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line match name]} {
      set pin $name
    } elseif {[regexp {^\s*USE SIGNAL} $line] && [dict exists $areas $pin]} {
      lassign [dict get $areas $pin] gate diffusion
      if {$gate > 0} {
        puts $output "    ANTENNAMODEL OXIDE1 ;"
        puts $output [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$diffusion > 0} {
        puts $output [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
      }
    }
  }
  close $output
}
