# Spare cell groups on a grid over the standard-cell area
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

read_db $build/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]

# Keep-outs
# A group must lie clear of every macro and its halo. A grid point whose
# group would not moves to the nearest place in its own part of the grid
# where the group fits, and is dropped where there is none.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc clear {x0 y0 x1 y1} {
  global keepouts core
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 0
    }
  }
  return 1
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  fail "no row at [microns $y] um for a spare group"
}

# Group layout
# Each line of spare_group is one row of cells. Every row gets tie-low cells
# after its cells, one for each $spare_tie_fanout inputs, and the last row a
# tie-high cell, left open for a change that needs a constant one.
set layout {}
foreach line $spare_group {
  set cells {}
  set inputs 0
  foreach {kind name} $line {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail "no cell $name for the spare $kind"
    }
    lappend cells [list $kind $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  for {set tie 0} {$tie < ($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr tie} {
    lappend cells [list tielo [[ord::get_db] findMaster [lindex $tie_low 0]]]
  }
  lappend layout $cells
}
lset layout end [concat [lindex $layout end] [list [list tiehi [[ord::get_db] findMaster [lindex $tie_high 0]]]]]
set width 0
foreach cells $layout {
  set line_width 0
  foreach cell $cells {
    incr line_width [[lindex $cell 1] getWidth]
  }
  set width [expr {max($width, $line_width)}]
}
set height [expr {[llength $layout] * $row}]

# Groups
# The grid's points are the centres of spare_grid equal cells of the core.
# Each group's rows sit on the core's rows nearest its point, and its cells
# are fixed there before the other cells are legalized round them.
lassign $spare_grid columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set groups {}
set dropped {}
set moved {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($j + 0.5) * $pitch_y}]
    set left [expr {[$core xMin] + round(($x - $width / 2.0 - [$core xMin]) / $site) * $site}]
    set bottom [expr {[$core yMin] + round(($y - $height / 2.0 - [$core yMin]) / $row) * $row}]
    if {![clear $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]} {
      set part_left [expr {[$core xMin] + $i * $pitch_x}]
      set part_bottom [expr {[$core yMin] + $j * $pitch_y}]
      set best ""
      for {set try_bottom [expr {[$core yMin] + int(ceil(($part_bottom - [$core yMin]) / $row)) * $row}]} \
          {$try_bottom + $height <= $part_bottom + $pitch_y} {incr try_bottom $row} {
        for {set try_left [expr {[$core xMin] + int(ceil(($part_left - [$core xMin]) / $site)) * $site}]} \
            {$try_left + $width <= $part_left + $pitch_x} {incr try_left [expr {10 * $site}]} {
          if {[clear $try_left $try_bottom [expr {$try_left + $width}] [expr {$try_bottom + $height}]]} {
            set distance [expr {hypot($try_left + $width / 2.0 - $x, $try_bottom + $height / 2.0 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $try_left $try_bottom]
            }
          }
        }
      }
      if {$best eq ""} {
        lappend dropped [format "(%.0f, %.0f)" [microns $x] [microns $y]]
        continue
      }
      lassign $best distance left bottom
      lappend moved [format "(%.0f, %.0f) by %.0f um" [microns $x] [microns $y] [microns $distance]]
    }

    set group [format g%02d [llength $groups]]
    set counts [dict create]
    set row_y $bottom
    foreach cells $layout {
      set orient [row_orient $row_y]
      set cell_x $left
      set loads {}
      set ties {}
      foreach cell $cells {
        lassign $cell kind master
        dict incr counts $kind
        set inst [odb::dbInst_create $block $master spare_${group}_${kind}_[expr {[dict get $counts $kind] - 1}]]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        incr cell_x [$master getWidth]
        if {$kind eq "tielo"} {
          set net [odb::dbNet_create $block [string map {_tielo_ _low_} [$inst getName]]]
          [$inst findITerm [lindex $tie_low 1]] connect $net
          lappend ties $net
        } elseif {$kind ne "tiehi"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads $iterm
            }
          }
        }
      }
      set number 0
      foreach iterm $loads {
        $iterm connect [lindex $ties [expr {$number / $spare_tie_fanout}]]
        incr number
      }
      incr row_y $row
    }
    lappend groups [list $group [microns $left] [microns $bottom]]
  }
}
puts "Spares: [llength $groups] groups of [llength [concat {*}$layout]] cells, [llength $moved] grid points moved off\
  the macros ([join $moved {, }]), [llength $dropped] dropped"

# Legalization round the groups
detailed_placement
check_placement -verbose
global_connect
require_supplies

# Protection
# Later repair, legalization and ECO rounds must leave the spares as they
# are, so they and their tie nets are marked do-not-touch. The supplies are
# connected first, since global_connect skips a do-not-touch instance.
set area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    incr spare_count
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $build/spares.odb

set channel [open $reports/spares.txt w]
puts $channel [format "%d groups, %d cells, %.0f um2; grid %d x %d at %.1f x %.1f um" [llength $groups] $spare_count \
  $area $columns $rows [microns $pitch_x] [microns $pitch_y]]
foreach group $groups {
  puts $channel [format "%s at (%.2f, %.2f) um" {*}[lrange $group 0 2]]
}
puts $channel "grid points moved off the macros: [join $moved {, }]"
puts $channel "grid points dropped on macros: [join $dropped {, }]"
close $channel
elapsed "spare cells"
