# ifr_engine ECO on the routed database: timing repair with extracted wires
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
source flow/$design/eco_settings.tcl
source flow/lib/extract.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $route_threads

# Extraction
# It runs in a session of its own, because extract_parasitics drops the
# router's patches from the database it works on.
# Each round reads one database and writes the next.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$::env(ECO_STEP) eq "extract"} {
  read_db $build/$input.odb
  extract_corners $build/$input.spef {slow fast}
  exit
}

if {![dict exists $eco_rounds $output]} {
  fail "the ECO settings have no round $output"
}
set round [dict get $eco_rounds $output]

# Setup at the slow corner, hold at the fast one, and the pins over their
# slew or capacitance limit at the slow corner, all as sign-off counts them.
# Returns those pins.
proc report_round {label} {
  global output reports
  set misses {}
  set counts {}
  foreach check {max_slew max_capacitance} {
    set file $reports/${output}_${label}_$check.rpt
    report_check_types -$check -scenes slow -violators -max_count 100000 -no_line_splits -digits 4 > $file
    set channel [open $file]
    set pins [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$)} [read $channel]]
    close $channel
    lappend counts [llength $pins]
    lappend misses {*}$pins
  }
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "ECO %s %s: setup %.3f ns, TNS %.3f ns, %d endpoints; hold %.3f ns; %d slew and %d capacitance pins over" \
    $output $label [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] {*}$counts]
  return [lsort -unique $misses]
}

# A round stops unless the detailed router ended with no violation.
proc require_routed {report} {
  set count [drt::detailed_route_num_drvs]
  if {$count != 0} {
    fail "detailed routing left $count violations (see $report)"
  }
  puts "ECO: detailed routing left no violation"
}

# Design at both corners with the extracted wires
# The wires are read ahead of the constraints, as sign-off reads them, so
# that the port budgets count from a register chosen on the routed tree.
read_db $build/$input.odb
set block [ord::get_db_block]
define_timing_corners
set_parasitics_estimate {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build/${input}_$corner.spef
}
set ::clock_tree_built 1
read_sdc_strict constraints/$main_mode.sdc
set_propagated_clock [all_clocks]
set extracted_misses [report_round extracted]

# A round whose input already meets setup, hold, slew and capacitance as
# sign-off counts them writes it on unchanged, since routing it again could
# only move it away. The first round always runs, for its port and scan
# output cells.
if {$input ne "routed" && ![llength $extracted_misses]
    && [sta::worst_slack_scene [sta::find_scene slow] max] >= 0
    && [sta::worst_slack_scene [sta::find_scene fast] min] >= 0} {
  puts "ECO: $input meets every target, written on as $output"
  write_db $build/$output.odb
  write_def $build/$output.def
  exit
}

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# PLL port buffers
# The rate mux flops hang straight on the PLL ports, which sign-off takes
# as registers with no clock tree. Each port gets one buffer for its flops,
# and the clock gate stays on the port, so the engine tree starts no later.
foreach port {pll_clk pll_div2_clk} {
  set bterm [$block findBTerm $port]
  set flop_pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [$master getName]]} {
      lappend flop_pins [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  if {[llength $flop_pins]} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $flop_pins \
      -location [list [microns [$pin_box xMin]] [expr {[microns [[$block getCoreArea] yMin]] + 2 * $row_height}]] \
      -buffer_name clkbuf_${port}_flops -net_name ${port}_flops
    puts "PLL port $port: [llength $flop_pins] flops behind clkbuf_${port}_flops"
  }
}

# Test enable root
# The clock stage hangs the top buffers of the gates' test enable tree on
# the scan_en pin's own net, and they lie 700 um up the block. That wire on
# the port's driver left scan_en 0.718 ns of setup at the gates in HIGH,
# and the HIGH and LOW slow models 58 ps off the netlist (run r17). The
# first round gives them a buf_16 of their own beside the pin, so the pin
# drives two buffers at its foot.
set port_net [[$block findBTerm $scan_enable_port] getNet]
set test_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match test_enable_buf_* [[$iterm getInst] getName]]} {
    lappend test_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $test_pins]} {
  set pin_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
  $port_net setDoNotTouch 0
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $test_pins \
    -location [list [microns [$pin_box xMin]] [expr {[microns [[$block getCoreArea] yMin]] + 2 * $row_height}]] \
    -buffer_name test_enable_root -net_name test_enable_root
  $port_net setDoNotTouch 1
  puts "Test enable: [llength $test_pins] tree buffers behind test_enable_root"
}
# Scan output hold
# The scan_out paths exist only in the shift mode, where scan_mode opens
# their gates, and a round times the main mode alone. At global route of
# r08 they missed the 0.3 ns output hold at the fast corner by up to 0.11
# ns, so each gate drives its output through one delay cell, added in the
# first round. Their setup has the shift mode's 16 ns budget.
set delayed 0
foreach gate [$block getInsts] {
  if {![regexp {^scan_out_gate_\d+$} [$gate getName]]} {
    continue
  }
  set net [[$gate findITerm X] getNet]
  set loads {}
  set done 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] eq $scan_out_delay_cell} {
        set done 1
      }
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$done || ![llength $loads]} {
    continue
  }
  lassign [[$gate findITerm X] getAvgXY] found x y
  insert_buffer -buffer_cell $scan_out_delay_cell -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name scan_out_delay -net_name scan_out_delayed
  incr delayed
}
puts "ECO: $delayed scan_out gates behind a delay cell"

# Nets that a repair changes are timed on Steiner trees with their corner's
# wire RC until the next extraction, and the others keep their extracted
# wires. With no source set, OpenROAD gives a changed net no wire at all.
est::set_parasitics_src placement
if {[dict get $round dont_use] ne ""} {
  set_dont_use [get_lib_cells [dict get $round dont_use]]
}

# Slow stages on failing paths
# A net that detours round the macro rows looks short on a Steiner tree, so
# the timing repair leaves a weak driver on it (r08: an XNOR2 at 1.84 ns
# into 184 fF). Every cell on a path within the setup margin whose own delay
# at the slow corner is over the stage limit gets a buffer beside it for all
# its loads, judged on the extracted wires before anything is changed.
set buffered 0
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max [dict get $round setup_margin]] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]
        && [$pin instance] eq [[lindex $previous 0] instance]
        && $arrival - [lindex $previous 1] > $eco_stage_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        lassign [$iterm getAvgXY] found x y
        incr buffered
        set name ${output}_stage_$buffered
        puts [format "ECO: %s %.3f ns into %d loads" [get_full_name $pin] [expr {$arrival - [lindex $previous 1]}] \
          [llength $loads]]
        insert_buffer -buffer_cell $eco_driver_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
          -buffer_name $name -net_name $name
      }
    }
    set previous [list $pin $arrival]
  }
}
puts "ECO: $buffered slow stages buffered"

# Nets that detailed routing made longer than global routing had them
# break the slew limit first, so electrical repair comes ahead of timing.
repair_design -slew_margin [dict get $round slew_margin] -cap_margin [dict get $round cap_margin]

# Electrical misses that repair_design left
# repair_design plans its buffers on Steiner trees, so a net that detours
# round the macro rows keeps the slew or load its extracted wires give it.
# A driver over its limit gets a buffer beside it that takes all its loads,
# and any other pin over its limit gets a buffer of its own beside it.
set misses {}
foreach name [report_round designed] {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && ![$pin is_top_level_port]} {
    lappend misses $pin
  }
}
set inserted 0
set driven {}
foreach side {driver load} {
  foreach pin $misses {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal] != ($side eq "driver")} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $driven [$net getName]]} {
      continue
    }
    if {$side eq "driver"} {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set cell $eco_driver_buffer
    } else {
      set loads [list $pin]
      set cell $eco_load_buffer
    }
    if {![llength $loads]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr inserted
    set name ${output}_electrical_$inserted
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name $name
    if {$side eq "driver"} {
      dict set driven $name 1
    }
  }
}
puts "ECO: $inserted buffers for electrical misses"

# Buffer removal would judge the merged net on its Steiner tree too, and
# take out the buffers above.
repair_timing -setup -repair_tns 100 -setup_margin [dict get $round setup_margin] -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
report_round repaired

# Legalization moves only the new and resized cells: every other placed cell
# is locked around it and placed again after, so that its wires, the clock
# tree's among them, stay as routed. With all cells free (run r13) the
# legalizer shifted neighbours of the new buffers in channel A, 2,760 nets
# lost their wires, and the incremental global route stopped on congestion.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
elapsed "timing repair"

# New, resized and moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
# The global router's capacities carry the layer adjustments, so a channel
# that its full route left without overflow can read congested when a
# round's nets are added (r13: GRT-0232 in channel A). The round goes on to
# the detailed router, which works with the real tracks, and stops if that
# leaves any violation.
# Fill goes back before routing, so the router sees the decap cells' Metal1.
filler_placement $filler_cells
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${output}_congestion.rpt
detailed_route -output_drc $reports/${output}_drc.rpt -drc_report_iter_step 10 -verbose 1
require_routed $reports/${output}_drc.rpt
elapsed "routing"

# Antennas on the new wires
# The do-not-touch nets of the scan enable tree are opened for the repair
# alone, since OpenROAD refuses to connect a diode to them.
set protected {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend protected $net
  }
}
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $reports/${output}_antennas_$round.rpt]} {
    break
  }
  remove_fillers
  foreach net $protected {
    $net setDoNotTouch 0
  }
  repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
  foreach net $protected {
    $net setDoNotTouch 1
  }
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/${output}_drc.rpt -drc_report_iter_step 10 -verbose 1
  require_routed $reports/${output}_drc.rpt
  elapsed "antenna round $round"
}
check_antennas -report_file $reports/${output}_antennas.rpt

# Fill and decap
set fill [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr fill [$master getName]
  }
}
set lines {}
set total 0.0
set decap 0.0
dict for {name count} $fill {
  set master [[ord::get_db] findMaster $name]
  set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend lines [format "%-16s %7d %10.0f um2" $name $count $area]
  set total [expr {$total + $area}]
  if {[string match *decap* $name]} {
    set decap [expr {$decap + $area}]
  }
}
lappend lines [format "decap %.0f um2 of %.0f um2 of fill, %.1f%%" $decap $total [expr {100.0 * $decap / max($total, 1.0)}]]

# Utilization of the core by cells (spares among them) and macros, without
# and with the decap cells
set cells 0.0
set spares 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spares [expr {$spares + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend lines [format "cells %.0f um2 (spares %.0f), macros %.0f um2, core %.0f um2" $cells $spares $macros $core_area]
lappend lines [format "utilization %.2f%%, %.2f%% with the decap cells" [expr {100.0 * ($cells + $macros) / $core_area}] \
  [expr {100.0 * ($cells + $macros + $decap) / $core_area}]]
set channel [open $reports/${output}_fill.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Final database
require_supplies
write_db $build/$output.odb
write_def $build/$output.def
elapsed "final database"
