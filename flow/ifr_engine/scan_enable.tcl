# scan_en distribution from its south pin, after the chains are stitched

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round($row_height * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set fanout 8
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

# Old tree
# Placement's repair hangs the scan enable pins on a deep tree of small
# buffers, which made scan_en the worst input. We take that tree out and
# keep its loads.
set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL"} {
  fail "no $scan_enable_port port"
}
set port_net [$port getNet]
set loads {}
set gate_pins {}
set removed 0
set nets [list $port_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
      incr removed
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gate_pins $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $x $y $iterm]
    }
  }
  if {$net ne $port_net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
foreach load $loads {
  [lindex $load 2] disconnect
}
foreach iterm $gate_pins {
  $iterm disconnect
}
if {[llength [$port_net getITerms]]} {
  fail "$scan_enable_port still drives [llength [$port_net getITerms]] pins"
}

# Clock gates
# The gates' test enables go back on the port. The clock stage copies the
# gates beside their flops and gives all copies a tree of their own.
foreach iterm $gate_pins {
  $iterm connect $port_net
}
if {![llength $loads]} {
  fail "$scan_enable_port reaches no pin"
}

# Regions
# Channel A and the strips beside rows 1 and 2 are reached through the
# channel, the control and datapath bands through the corridor's north end,
# and what is left lies in the corridor itself.
set r2p_boxes [lsort -integer -index 1 [lmap name [instances_of $r2p_master] {
  set box [[$block findInst $name] getBBox]
  list $name [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
set p2r_boxes [lmap name [instances_of $p2r_master] {
  set box [[$block findInst $name] getBBox]
  list $name [$box yMin] [$box yMax]
}]
set channel_bottom [tcl::mathfunc::max [lindex $r2p_boxes 0 2] [lindex $r2p_boxes 1 2]]
set channel_top [tcl::mathfunc::min [lindex $r2p_boxes 2 1] [lindex $r2p_boxes 3 1]]
set row2_top [tcl::mathfunc::max [lindex $r2p_boxes 2 2] [lindex $r2p_boxes 3 2]]
set row3_top [tcl::mathfunc::max {*}[lmap box $p2r_boxes {lindex $box 2}]]
set corridor_west [tcl::mathfunc::min [lindex $r2p_boxes 0 4] [lindex $r2p_boxes 1 4]]
set corridor_east [tcl::mathfunc::max [lindex $r2p_boxes 0 3] [lindex $r2p_boxes 1 3]]
set corridor_x [expr {($corridor_west + $corridor_east) / 2}]

set regions {channel {} corridor {} north {}}
foreach load $loads {
  lassign $load x y
  if {$x > $corridor_west && $x < $corridor_east} {
    if {$y > $channel_bottom && $y < $channel_top} {
      set region channel
    } elseif {$y < $row3_top} {
      set region corridor
    } else {
      set region north
    }
  } elseif {$y < $row2_top} {
    set region channel
  } else {
    set region north
  }
  dict lappend regions $region $load
}

# Buffer placement
# A buffer goes to the center of its loads. A center on a macro or its halo
# moves to the nearest edge of the halo, and detailed placement then finds
# the site.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo - $row}] [expr {[$box yMin] - $halo - $row}] \
      [expr {[$box xMax] + $halo + $row}] [expr {[$box yMax] + $halo + $row}]]
  }
}

proc clear_of_macros {x y} {
  global keepouts core row
  for {set pass 0} {$pass < 4} {incr pass} {
    set x [expr {min(max($x, [$core xMin] + $row), [$core xMax] - 4 * $row)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row)}]
    set inside ""
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set exits [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $exits 0] distance x y
  }
  fail "no free place for a scan enable buffer near [microns $x] [microns $y] um"
}

set count 0
set levels {}
proc add_buffer {master x y input level} {
  global block count levels
  lassign [clear_of_macros $x $y] x y
  set name scan_enable_buffer_$count
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block scan_enable_$count]
  [$buffer findITerm X] connect $net
  incr count
  dict lappend levels $level $buffer
  return $net
}

# Tree
# Each driver takes at most the Liberty fanout limit of 8. A group too large
# for one driver is cut into as few parts as keep the tree at its least
# depth, by halving it again and again across its longer side, so that
# every part stays compact.
proc cut_compact {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$parts / 2}]
  set split [expr {round(double([llength $points]) * $first / $parts)}]
  return [concat [cut_compact [lrange $sorted 0 [expr {$split - 1}]] $first] \
    [cut_compact [lrange $sorted $split end] [expr {$parts - $first}]]]
}

proc center_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distribute {net points level} {
  global fanout leaf_master branch_master trunk_master
  if {[llength $points] <= $fanout} {
    foreach point $points {
      [lindex $point 2] connect $net
    }
    return
  }
  set capacity $fanout
  while {$capacity * $fanout < [llength $points]} {
    set capacity [expr {$capacity * $fanout}]
  }
  set parts [expr {([llength $points] + $capacity - 1) / $capacity}]
  foreach group [cut_compact $points $parts] {
    if {[llength $group] <= $fanout} {
      set master $leaf_master
    } elseif {[llength $group] <= $fanout * $fanout} {
      set master $branch_master
    } else {
      set master $trunk_master
    }
    lassign [center_of $group] x y
    distribute [add_buffer $master $x $y $net $level] $group [expr {$level + 1}]
  }
}

# Trunk
# A large buffer at the pin drives the corridor. The channel and the north
# end each get a large buffer of their own on the corridor's center line,
# and the corridor's own loads one at their center.
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_net [add_buffer $trunk_master [$pin_box xMin] [expr {[$core yMin] + $row}] $port_net 0]
set heads [dict create \
  channel [list $corridor_x [expr {($channel_bottom + $channel_top) / 2}]] \
  north [list $corridor_x [expr {$row3_top + $halo + 2 * $row}]]]
dict for {region points} $regions {
  if {![llength $points]} {
    continue
  }
  if {[dict exists $heads $region]} {
    lassign [dict get $heads $region] x y
  } else {
    lassign [center_of $points] x y
  }
  distribute [add_buffer $trunk_master $x $y $root_net 1] $points 2
}

# Supplies, then protection
# Repair after this stage must leave the tree as it is, so its buffers and
# nets are marked do-not-touch. The supplies are connected first, since
# global_connect skips a do-not-touch instance.
global_connect
$port_net setDoNotTouch 1
dict for {level buffers} $levels {
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
}

set lines [list [format "%d loads of %s: channel %d, corridor %d, north %d; %d clock gates left on the port; %d buffers of the old tree removed" \
  [llength $loads] $scan_enable_port [llength [dict get $regions channel]] [llength [dict get $regions corridor]] \
  [llength [dict get $regions north]] [llength $gate_pins] $removed]]
dict for {level buffers} $levels {
  set masters {}
  foreach buffer $buffers {
    dict incr masters [[$buffer getMaster] getName]
  }
  lappend lines [format "level %d: %s" $level [join [lmap {master number} $masters {string cat "$number $master"}] {, }]]
}
set channel [open $reports/scan_enable.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
