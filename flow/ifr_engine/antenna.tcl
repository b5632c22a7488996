# ifr_engine antenna faults left by the ECO rounds, mended on the routed database
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $route_threads

read_db $build/final_rounds.odb
read_timing_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each ECO round takes all fill out for its antenna repair and routes the
# block again, and that new routing can leave a fault on a net that was
# clean before (run r22: one gate net at a ratio of 202.96 against 200).
# Here only the fill round each faulty pin is taken out, so the router
# touches little beyond the new diodes.
set window [expr {10 * $dbu}]
set protected {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend protected $net
  }
}

for {set round 1} {$round <= 3} {incr round} {
  set report $reports/antenna_$round.rpt
  if {![check_antennas -report_file $report]} {
    break
  }

  # faulty gate pins
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    fail "antenna report $report names no faulty pin"
  }

  # fill round those pins
  set removed 0
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    if {$inst eq "NULL"} {
      fail "no instance for antenna pin $pin"
    }
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $window}]
    set yl [expr {[$box yMin] - $window}]
    set xh [expr {[$box xMax] + $window}]
    set yh [expr {[$box yMax] + $window}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set near [$other getBBox]
      if {[$near xMax] > $xl && [$near xMin] < $xh && [$near yMax] > $yl && [$near yMin] < $yh} {
        odb::dbInst_destroy $other
        incr removed
      }
    }
  }
  puts "ANTENNA round $round: [llength [lsort -unique $pins]] faulty pins, $removed fill cells taken out round them"

  foreach net $protected {
    $net setDoNotTouch 0
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 0
  foreach net $protected {
    $net setDoNotTouch 1
  }
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/antenna_drc.rpt -drc_report_iter_step 10 -verbose 1
  set count [drt::detailed_route_num_drvs]
  if {$count != 0} {
    fail "detailed routing left $count violations (see $reports/antenna_drc.rpt)"
  }
  elapsed "antenna round $round"
}
if {[check_antennas -report_file $reports/antenna.rpt]} {
  fail "antenna faults remain after three rounds (see $reports/antenna.rpt)"
}

# Fill and utilization
set fill [dict create]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr fill [$master getName]
  } elseif {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set decap 0.0
set lines {}
dict for {name count} $fill {
  set master [[ord::get_db] findMaster $name]
  set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend lines [format "%-16s %7d %10.0f um2" $name $count $area]
  if {[string match *decap* $name]} {
    set decap [expr {$decap + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend lines [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $macros $core_area]
lappend lines [format "utilization %.2f%%, %.2f%% with the decap cells" [expr {100.0 * ($cells + $macros) / $core_area}] \
  [expr {100.0 * ($cells + $macros + $decap) / $core_area}]]
set channel [open $reports/antenna_fill.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Final database
require_supplies
write_db $build/final.odb
write_def $build/final.def
elapsed "final database"
