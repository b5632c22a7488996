# ifr_engine clock tree and timing repair at both corners
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

# Design at the slow and the fast corner
read_db $build/spares.odb
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_sdc_strict constraints/$main_mode.sdc
set_parasitics_estimate
estimate_parasitics -placement
require_constrained $main_mode
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_area [rsz::design_area]

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked SRAMs
# well ahead of the flops around them. We take the pins off the clock for the
# build and hang each one on a leaf of the register tree afterwards.
set sram_pins {}
foreach master $macro_masters {
  foreach name [instances_of $master] {
    set pin [[$block findInst $name] findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "$name/A_CLK is not on a clock"
    }
    lappend sram_pins [list $pin [$net getName]]
    $pin disconnect
  }
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate copies
# A gate of the RTL covers a whole bank, up to 400 flops across a band.
# Built as one tree below each gate, such banks were clocked 1.97 to 3.67 ns
# after the root. Each gate is copied instead for every group of up to
# $cts_gate_group_size of its flops, and each copy drives a buffer beside it
# and below that one leaf buffer for every $cts_cluster_size flops. The tree
# builder then sees only the copies, about a hundred sinks where it had
# thousands of flops, and every gated flop sits the same three cells below
# the tree.
proc split_pins {pins size span} {
  set points [lmap pin $pins {concat [list $pin] [center [[$pin getInst] getBBox]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} {
    return [list $pins]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_pins $low $size $span] [split_pins $high $size $span]]
}

proc place_at_pins {inst pins} {
  set xs [lmap pin $pins {lindex [center [[$pin getInst] getBBox]] 0}]
  set ys [lmap pin $pins {lindex [center [[$pin getInst] getBBox]] 1}]
  set master [$inst getMaster]
  set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] - [$master getWidth]) / 2)}]
  set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys] - [$master getHeight]) / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The copies take their test enable from the scan_en pin, whose net the scan
# stage marked do-not-touch, so it is opened until the gates' tree is built.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
$scan_enable_net setDoNotTouch 0
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set driver_master [[ord::get_db] findMaster $cts_tree_buffer]
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
set gates [lmap name [instances_of sg13g2_slgcp_1] {$block findInst $name}]
set group_span [expr {$cts_gate_group_span * [$block getDbUnitsPerMicron]}]
set leaf_span [expr {$cts_cluster_diameter * [$block getDbUnitsPerMicron]}]
set group_number 0
set leaf_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  # A group whose flops need more than 8 leaves is halved again, so that no
  # driver exceeds the fanout limit.
  set groups {}
  set pending [split_pins $sinks $cts_gate_group_size $group_span]
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [split_pins $group $cts_cluster_size $leaf_span]] > $cts_cluster_size} {
      set half [expr {([llength $group] + 1) / 2}]
      set pending [concat [split_pins $group $half $group_span] $pending]
    } else {
      lappend groups $group
    }
  }
  set copy $gate
  foreach group $groups {
    if {$copy eq ""} {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$group_number"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
    }
    [$copy findITerm GCLK] disconnect
    set net [odb::dbNet_create $block clk_gate_$group_number]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    place_at_pins $copy $group

    set driver [odb::dbInst_create $block $driver_master clkbuf_gate_$group_number]
    [$driver findITerm A] connect $net
    set driven [odb::dbNet_create $block clk_gate_${group_number}_driven]
    $driven setSigType CLOCK
    [$driver findITerm X] connect $driven
    place_at_pins $driver $group

    set leaf_number 0
    foreach cluster [split_pins $group $cts_cluster_size $leaf_span] {
      set leaf [odb::dbInst_create $block $leaf_master clkbuf_gate_${group_number}_$leaf_number]
      [$leaf findITerm A] connect $driven
      set leaf_net [odb::dbNet_create $block clk_gate_${group_number}_$leaf_number]
      $leaf_net setSigType CLOCK
      [$leaf findITerm X] connect $leaf_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      place_at_pins $leaf $cluster
      incr leaf_number
      incr leaf_count
    }
    incr group_number
    set copy ""
  }
  odb::dbNet_destroy $gated_net
}

# Test enable of the gates
# The copies share their gate's test enable, scan_en, which the scan stage
# left on the port for them. Its pins get a tree of their own from the port,
# at most 8 loads to a driver, timed like the flops' scan enable tree.
set test_pins {}
foreach name [instances_of sg13g2_slgcp_1] {
  set iterm [[$block findInst $name] findITerm SCE]
  if {[$iterm getNet] ne $scan_enable_net} {
    fail "$name/SCE is not on $scan_enable_port"
  }
  $iterm disconnect
  lappend test_pins $iterm
}
set level 0
set span $group_span
while {[llength $test_pins] > 3} {
  set inputs {}
  set number 0
  foreach group [split_pins $test_pins 8 $span] {
    set buffer [odb::dbInst_create $block $leaf_master test_enable_buf_${level}_$number]
    set net [odb::dbNet_create $block test_enable_${level}_$number]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    place_at_pins $buffer $group
    lappend inputs [$buffer findITerm A]
    incr number
  }
  set test_pins $inputs
  set span [expr {2 * $span}]
  incr level
}
foreach iterm $test_pins {
  $iterm connect $scan_enable_net
}
$scan_enable_net setDoNotTouch 1

global_connect
detailed_placement
puts "Clock gates: [llength $gates] gates of the RTL, $group_number with their copies, $leaf_count leaf buffers below them"
elapsed "clock gate copies"

# Channel A branch
# Channel A lies between the two R2P rows and is reached only through the
# corridor, so a wire into it from the control band goes round the macros.
# The tree builder does not know that and reached these flops up to 0.9 ns
# late once routed. A buffer in the corridor at channel height takes them
# over, and the builder treats it like a clock gate, with a tree of its own
# below it that stays inside the channel.
set r2p_boxes [lsort -real -index 1 [lmap name [instances_of $r2p_master] {
  set box [[$block findInst $name] getBBox]
  list $name [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
set channel_bottom [tcl::mathfunc::max [lindex $r2p_boxes 0 2] [lindex $r2p_boxes 1 2]]
set channel_top [tcl::mathfunc::min [lindex $r2p_boxes 2 1] [lindex $r2p_boxes 3 1]]
set corridor_west [tcl::mathfunc::min [lindex $r2p_boxes 0 4] [lindex $r2p_boxes 1 4]]
set corridor_east [tcl::mathfunc::max [lindex $r2p_boxes 0 3] [lindex $r2p_boxes 1 3]]
set root_net [[[$block findInst u_clocking.u_test_mux.u_cell] findITerm X] getNet]
set channel_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  if {$y > $channel_bottom && $y < $channel_top && [[$inst getMaster] getType] eq "CORE"} {
    lappend channel_pins $iterm
  }
}
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set branch [odb::dbInst_create $block $branch_master clkbuf_channel_a]
set branch_x [expr {($corridor_west + $corridor_east) / 2}]
set branch_y [expr {($channel_bottom + $channel_top) / 2}]
$branch setLocation $branch_x $branch_y
$branch setPlacementStatus FIRM
[$branch findITerm A] connect $root_net
set channel_net [odb::dbNet_create $block clk_channel_a]
$channel_net setSigType CLOCK
[$branch findITerm X] connect $channel_net
foreach iterm $channel_pins {
  $iterm disconnect
  $iterm connect $channel_net
}
puts "Channel A: [llength $channel_pins] flops between [microns $channel_bottom] and [microns $channel_top] um"

# Tree
# Clusters of 8 keep every driver within the Liberty fanout limit of 8. The
# rate mux cells are fixed for the build, since the builder otherwise drags
# the test mux to the middle of the die and leaves the rate NAND to drive the
# whole way there.
set clocking {}
foreach inst [$block getInsts] {
  if {[string match u_clocking.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend clocking $inst
  }
}
clock_tree_synthesis -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer \
  -sink_clustering_buffer $cts_tree_buffer -buf_list [list $cts_leaf_buffer $cts_tree_buffer] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load \
  -clk_nets [list [$root_net getName] [$channel_net getName]]
foreach inst [concat $clocking [list $branch]] {
  $inst setPlacementStatus PLACED
}
elapsed "clock tree"

# PLL port nets
# Each PLL clock reaches only its rate mux gate and a few flops next to its
# pin. The builder still gives both a small balanced tree, which adds a
# quarter of a nanosecond ahead of the engine tree, so those buffers go.
# remove_buffers with no names strips every buffer, so the list is checked.
set pll_buffers {}
foreach port {pll_clk pll_div2_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
        lappend pll_buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
}
if {[llength $pll_buffers]} {
  remove_buffers {*}$pll_buffers
}
foreach name $pll_buffers {
  if {[$block findInst $name] ne "NULL"} {
    fail "tree buffer $name is still on a PLL clock"
  }
}
puts "Removed [llength $pll_buffers] tree buffers from the PLL clocks"


# SRAMs onto the register tree
# Each SRAM takes the nearest leaf buffer of its own root net that still has
# room under the fanout limit.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
set inner {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend leaves $net
  } else {
    lappend inner $net
  }
}
# The channel's leaves are full, so an R2P macro may take a net one level
# up, a buffer's delay early, rather than a leaf beyond the macro row.
proc nearest_clock_net {nets root px py} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[llength [$net getITerms]] > 8 || [clock_root $net] ne $root} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [[$iterm getInst] getBBox]] bx by
      }
    }
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# An SRAM more than twice the reach away gets a buffer of its own beside
# the net's driver. Hung straight on a leaf, the 340 um wire to R2P bank 3
# and its antenna diodes slowed the leaf's gate copies to 2.716 ns in LOW,
# over the 2.7 ns limit (run r14).
set sram_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set sram_feeds 0
foreach entry $sram_pins {
  lassign $entry pin root
  lassign [center [$pin getBBox]] px py
  lassign [nearest_clock_net $leaves $root $px $py] best best_distance
  if {$best eq "" || $best_distance > $sram_reach} {
    lassign [nearest_clock_net [concat $leaves $inner] $root $px $py] best best_distance
  }
  if {$best eq ""} {
    fail "no net of $root has room for [[$pin getInst] getName]/A_CLK"
  }
  if {$best_distance > 2 * $sram_reach} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set feed [odb::dbInst_create $block $driver_master clkbuf_sram_feed_$sram_feeds]
    [$feed findITerm A] connect $best
    set feed_net [odb::dbNet_create $block clk_sram_feed_$sram_feeds]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    $feed setLocation {*}[$driver getLocation]
    $feed setPlacementStatus PLACED
    $pin connect $feed_net
    incr sram_feeds
    puts [format "SRAM clock %s/A_CLK on %s through %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
      [$feed getName] [microns $best_distance]]
  } else {
    $pin connect $best
    puts [format "SRAM clock %s/A_CLK on %s, %.1f um away" [[$pin getInst] getName] [$best getName] [microns $best_distance]]
  }
}
elapsed "SRAM clock pins"

# Channel A branch at the root
# The builder takes the branch buffer for one more sink and hangs it at a
# leaf, nine buffers down. It is moved to the root net, and the balance
# below delays it in the corridor instead.
set branch_input [$branch findITerm A]
set branch_leaf [$branch_input getNet]
$branch_input disconnect
$branch_input connect [[[$block findInst u_clocking.u_test_mux.u_cell] findITerm X] getNet]
set leaf_loads 0
foreach iterm [$branch_leaf getITerms] {
  if {[$iterm isInputSignal]} {
    incr leaf_loads
  }
}
if {$leaf_loads == 0} {
  foreach iterm [$branch_leaf getITerms] {
    set driver [$iterm getInst]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $branch_leaf
}

# Root drive
# The builder puts the first buffers of both the register and the gate
# trees in the middle of the die and leaves the test mux to drive the trunk
# there, which took almost a nanosecond with the slew it passes on. A large
# buffer beside the mux drives the trunk instead.
set mux [$block findInst u_clocking.u_test_mux.u_cell]
set root_net [[$mux findITerm X] getNet]
lassign [center [$mux getBBox]] mux_x mux_y
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$root_net getName]] \
  -location [list [microns $mux_x] [expr {[microns $mux_y] + $row_height}]] -buffer_name clkbuf_root_clk

# Channel A balance
# The channel's branch hangs high on the tree, so buffers in the corridor
# delay it until its flops are clocked with the rest, on average.
proc latest_arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [latest_arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set ::clock_tree_built 1
read_sdc_strict constraints/$main_mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
# A gate in the channel stands for the flops below it.
proc flops_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    set output GCLK
  } elseif {[string match sg13g2_buf_* $master]} {
    set output X
  } else {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set names {}
  foreach sink [[[$inst findITerm $output] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend names {*}[flops_below $sink]
    }
  }
  return $names
}

set channel_sinks {}
foreach iterm $channel_pins {
  foreach name [flops_below $iterm] {
    lappend channel_sinks [get_pins $name]
  }
}
set other_sinks {}
set free_sinks {}
set sram_sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net ni {pll_clk pll_div2_clk} && ![string match sg13g2_*lgcp_* [get_property $cell ref_name]]
      && ![string match spare_* [get_full_name $cell]]} {
    lappend other_sinks $pin
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[string match RM_* [get_property $cell ref_name]]} {
      lappend sram_sinks $pin
    } elseif {![string match clkbuf_gate_* [get_full_name [get_cells -of_objects $driver]]]} {
      lappend free_sinks $pin
    }
  }
}

# Free flops
# The few flops without a gate (valid bits, pointers, states) hang on the
# tree's own leaves, three cells above the gated flops, so they get buffers
# in front of them until they are clocked with the rest. A leaf's free flops
# can lie far apart (the SRAM wrappers' held flags and the reset
# synchronizer shared one leaf across 500 um), so each group within the
# cluster diameter gets a buffer of its own at its centre. With one buffer
# for the whole leaf, that buf_4 drove 262 fF and its flops' clock slew was
# 261 ps at the typical corner, against 150 (run r14).
set gated_mean [mean_arrival $other_sinks]
set level 0
set added 1
while {$added && $level < 6} {
  set added 0
  set number 0
  set free_leaves [dict create]
  foreach pin $free_sinks {
    dict lappend free_leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $free_leaves {
    set sta_pins [dict create]
    foreach pin $pins {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    foreach group [split_pins [dict keys $sta_pins] $cts_cluster_size $leaf_span] {
      set group_pins [lmap iterm $group {dict get $sta_pins $iterm}]
      if {[mean_arrival $group_pins] < $gated_mean - 80e-12} {
        set xs [lmap iterm $group {lindex [center [[$iterm getInst] getBBox]] 0}]
        set ys [lmap iterm $group {lindex [center [[$iterm getInst] getBBox]] 1}]
        set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        insert_buffer -buffer_cell $cts_leaf_buffer -load_pins $group_pins -location [list [microns $x] [microns $y]] \
          -buffer_name clkbuf_free_${level}_$number -net_name clk_free_${level}_$number
        incr added
      }
      incr number
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "Free flops: %d buffers at level %d, mean clock %.3f ns, all flops %.3f ns" $added \
    $level [sta::time_sta_ui [mean_arrival $free_sinks]] [sta::time_sta_ui $gated_mean]]
  incr level
}

set others [mean_arrival $other_sinks]
set target [expr {$others - $cts_channel_lead * 1e-9}]
# A buffer in the chain adds about 0.1 ns, so all but the last are put in
# at once and the rest one at a time.
set step 0
while {$step < 24} {
  set channel [mean_arrival $channel_sinks]
  puts [format "Channel A mean clock %.3f ns, other flops %.3f ns, goal %.3f ns" [sta::time_sta_ui $channel] \
    [sta::time_sta_ui $others] [sta::time_sta_ui $target]]
  if {$channel >= $target - 60e-12} {
    break
  }
  set count [expr {max(1, int(($target - $channel) / 100e-12) - 1)}]
  for {set added 0} {$added < $count && $step < 24} {incr added; incr step} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins clkbuf_channel_a/A] \
      -location [list [microns $branch_x] [expr {[microns $branch_y] - $step * $row_height}]] \
      -buffer_name clkbuf_channel_delay_$step -net_name clk_channel_delay_$step
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
# SRAMs
# Each SRAM is clocked $cts_sram_lead ns ahead of its own write registers,
# which are behind a gate, so that the hold time of its data pins is met
# with fewer delay cells. Balanced to the mean of the tree instead, the R2P
# macros were clocked 0.45 ns after their write registers, and the SRAM data
# pins took 851 delay cells at the tree step (661 with this lead). The
# buffers go beside the SRAM's clock pin, so that the long wire to it stays
# on the tree's own driver.
set sram_buffers 0
foreach pin $sram_sinks {
  set wrapper [string range [get_full_name $pin] 0 [string last .u_macro [get_full_name $pin]]]
  set writes {}
  foreach register $other_sinks {
    if {[string match ${wrapper}held_* [get_full_name $register]]} {
      lappend writes $register
    }
  }
  if {![llength $writes]} {
    fail "no write register found for [get_full_name $pin]"
  }
  set goal [expr {[mean_arrival $writes] - $cts_sram_lead * 1e-9}]
  set number 0
  while {[latest_arrival $pin] < $goal - 40e-12 && $number < 8} {
    lassign [center [[sta::sta_to_db_pin $pin] getBBox]] x y
    insert_buffer -buffer_cell $cts_leaf_buffer -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_sram_$sram_buffers -net_name clk_sram_$sram_buffers
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    incr number
    incr sram_buffers
  }
  puts [format "SRAM clock %s at %.3f ns, its %d write registers at %.3f ns, %d buffers" [get_full_name $pin] \
    [sta::time_sta_ui [latest_arrival $pin]] [llength $writes] [sta::time_sta_ui [mean_arrival $writes]] $number]
}

elapsed "channel A balance"

# Propagated clocks and port budgets on the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/$main_mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_skew -digits 3 > $reports/cts_skew.rpt

# Repair
# The hold margin covers the step from estimated to extracted wires.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 20
elapsed "timing repair"

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros
global_connect
require_supplies
write_db $build/cts.odb
elapsed "detailed placement"

# Cost of the tree and repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts [format "Added %d cells and %.0f um2" [expr {[llength [$block getInsts]] - $start_cells}] \
  [expr {([rsz::design_area] - $start_area) * 1e12}]]
