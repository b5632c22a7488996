# SRAM capture flops in front of their output pins, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]

# The global placer pulls each capture flop towards the logic on its Q and
# leaves a long wire on the macro's output pin, which has only 64 fF to
# drive. Every flop whose D is on an output pin therefore goes just outside
# the halo, facing its pin, in lanes one row apart and stacked away from the
# macro. A flop that would overlap its western neighbour in every lane so far
# opens a new lane. Detailed placement then makes the lanes legal.
set moved 0
foreach master $macro_masters {
  foreach name [instances_of $master] {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    set flops {}
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set captures {}
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
          lappend captures $inst
        }
      }
      if {![llength $captures]} {
        puts "CAPTURE: no flop on $name/[[$iterm getMTerm] getName]"
        continue
      }
      set pin [$iterm getBBox]
      foreach inst $captures {
        lappend flops [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      }
    }
    if {![llength $flops]} {
      continue
    }

    # Side of the pins
    set pin_y [lindex $flops 0 2]
    if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
      set side north
      set first_row [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row - 1) / $row) * $row}]
      set step $row
    } else {
      set side south
      set first_row [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row - 1) * $row}]
      set step [expr {-$row}]
    }

    # Lanes in pin order
    set ends {}
    foreach flop [lsort -integer -index 1 $flops] {
      lassign $flop inst pin_x
      set width [[$inst getMaster] getWidth]
      set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
      set lane [lsearch -exact [lmap end $ends {expr {$end <= $x}}] 1]
      if {$lane < 0} {
        set lane [llength $ends]
        lappend ends $x
      }
      $inst setLocation $x [expr {$first_row + $lane * $step}]
      $inst setPlacementStatus PLACED
      lset ends $lane [expr {$x + $width}]
      incr moved
    }
    puts "CAPTURE: $name, [llength $flops] flops $side of the macro in [llength $ends] lanes"
  }
}
puts "CAPTURE: $moved SRAM capture flops moved to their pins"
