# ifr_engine clock tree and timing repair at both corners
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

# Design at the slow and the fast corner
read_db $build/scan.odb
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

# Tree
# Clusters of 8 and buffers at most 200 um apart keep every driver within
# the Liberty fanout limit of 8. The rate mux cells are fixed for the build,
# since the builder otherwise drags the test mux to the middle of the die and
# leaves the rate NAND to drive the whole way there.
set clocking {}
foreach inst [$block getInsts] {
  if {[string match u_clocking.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend clocking $inst
  }
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -repair_clock_nets -dont_use_dummy_load
foreach inst $clocking {
  $inst setPlacementStatus PLACED
}
elapsed "clock tree"

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
  }
}
foreach entry $sram_pins {
  lassign $entry pin root
  lassign [center [$pin getBBox]] px py
  set best ""
  set best_distance 0
  foreach net $leaves {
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
  if {$best eq ""} {
    fail "no leaf of $root has room for [[$pin getInst] getName]/A_CLK"
  }
  $pin connect $best
  puts [format "SRAM clock %s/A_CLK on %s, %.1f um away" [[$pin getInst] getName] [$best getName] [microns $best_distance]]
}
elapsed "SRAM clock pins"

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
