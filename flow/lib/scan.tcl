# Scan chain stitching on the placed database, in placement order
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

read_db $build/placed.odb
set block [ord::get_db_block]

# Chain flops
# Synthesis left every scan flop with SCE on the enable port and SCD on its
# own Q. The flops that stayed plain (rate mux and reset synchronizers) are
# not scan flops, so none of them can start or end a chain.
set inputs [bits_of scan_in]
set outputs [bits_of scan_out]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  fail "[llength $inputs] scan inputs and [llength $outputs] scan outputs"
}
set flops {}
foreach name [instances_of $scan_flop] {
  set skip 0
  foreach scope $plain_flop_scope {
    if {[string match $scope $name]} {
      set skip 1
    }
  }
  if {$skip} {
    fail "$name is a scan flop inside $plain_flop_scope"
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend flops [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  fail "$total scan flops for $chains chains"
}

# Spatial groups
# Columns by x, then each column cut by y, with equal counts so that chain
# lengths differ by one flop at most.
set columns [expr {int(ceil(sqrt($chains)))}]
while {$chains % $columns} {
  incr columns -1
}
set rows [expr {$chains / $columns}]

proc split_even {items parts} {
  set pieces {}
  set start 0
  set count [llength $items]
  for {set i 0} {$i < $parts} {incr i} {
    set end [expr {($i + 1) * $count / $parts}]
    lappend pieces [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

set groups {}
foreach column [split_even [lsort -integer -index 1 $flops] $columns] {
  foreach group [split_even [lsort -integer -index 2 $column] $rows] {
    lappend groups $group
  }
}

# Snake order
# Each group is halved by x. The chain climbs the west half and comes back
# down the east half in bands two rows high, so both of its ends lie at the
# south edge next to the scan ports.
set band [expr {int(2 * $row_height * [$block getDbUnitsPerMicron])}]

proc snake {flops band climb} {
  set ordered {}
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$climb} {
    set keys [lreverse $keys]
  }
  set east 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$east} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

set ordered {}
foreach group $groups {
  lassign [split_even [lsort -integer -index 1 $group] 2] west east
  lappend ordered [concat [snake $west $band 1] [snake $east $band 0]]
}

# Stitching
proc pin_of {block name pin} {
  return [[$block findInst $name] findITerm $pin]
}

proc clock_branch {block name} {
  set net [[pin_of $block $name CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

# Scan output gates
# Each chain reaches its scan_out port through an AND with scan_mode, so the
# port stays low in the functional modes, as in the RTL, where the chain's
# last flop may have no reset. The gates hang on a buffer of their own, so
# the scan_mode port net that selects the test clock keeps its loads.
set scan_mode_port scan_mode
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set port [$block findBTerm $scan_mode_port]
if {$port eq "NULL"} {
  fail "no $scan_mode_port port"
}
set scan_mode_buffer [odb::dbInst_create $block $buffer_master scan_mode_buffer]
set pin_box [[lindex [$port getBPins] 0] getBBox]
$scan_mode_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + $row}]
$scan_mode_buffer setPlacementStatus PLACED
[$scan_mode_buffer findITerm A] connect [$port getNet]
set scan_mode_net [odb::dbNet_create $block scan_mode_buffered]
[$scan_mode_buffer findITerm X] connect $scan_mode_net

set report {}
set lengths {}
set mixed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lmap flop [lindex $ordered $chain] {lindex $flop 0}]

  # Scan input buffer
  set port [$block findBTerm [lindex $inputs $chain]]
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]]} {
    fail "[$port getName] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous

  set branches {}
  foreach name $members {
    set scd [pin_of $block $name SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[pin_of $block $name Q] getNet]
    if {$previous eq "NULL"} {
      fail "$name has no net on Q"
    }
    dict incr branches [clock_branch $block $name]
  }

  # Scan output from the last Q through its gate and the port buffer
  set port [$block findBTerm [lindex $outputs $chain]]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    fail "[$port getName] is not driven by a port buffer"
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set location [$driver getLocation]
  $gate setLocation [lindex $location 0] [expr {[lindex $location 1] + $row}]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gated

  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $gated
  set tie_loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr tie_loads
    }
  }
  if {$tie_loads == 0} {
    set ties [lmap iterm [$tie_net getITerms] {$iterm getInst}]
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }

  if {[dict size $branches] > 1} {
    incr mixed
  }
  lappend lengths [llength $members]
  lappend report [format "%-6d %6d  %-44s %-44s %d" $chain [llength $members] \
    [lindex $members 0] [lindex $members end] [dict size $branches]]
}

# Chain lengths within 10%
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  fail "chain lengths from $shortest to $longest"
}
set channel [open $reports/scan_chains.txt w]
puts $channel [format "%-6s %6s  %-44s %-44s %s" chain length "first flop" "last flop" "clock drivers"]
puts $channel [join $report \n]
puts $channel [format "\n%d flops on %d chains, %d to %d each" $total $chains $shortest $longest]
puts $channel "$mixed chains mix clock branches (root and clock gates of one tree)"
puts $channel "every scan_out through an AND with $scan_mode_port (scan_out_gate_0 to scan_out_gate_[expr {$chains - 1}])"
close $channel
puts [join $report \n]
elapsed "stitching"

# Scan enable
# A design with its own scan enable step builds that net's tree here, on
# the stitched chains, and detailed placement makes its buffers legal.
set scan_enable_step flow/$design/scan_enable.tcl
if {[file exists $scan_enable_step]} {
  source $scan_enable_step
  elapsed "scan enable"
}

# Legalize and save
detailed_placement
check_placement -verbose
require_legal_macros
global_connect
require_supplies
write_db $build/scan.odb
elapsed "detailed placement"
