# Detailed routing, antenna repair and fill of the globally routed block
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $route_threads

# OpenROAD refuses to connect a diode to a do-not-touch net, such as those
# of a scan enable tree built by hand, so those nets are opened for the
# repair alone.
proc repair_all_antennas {} {
  global antenna_cell
  set protected {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend protected $net
    }
  }
  repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
  foreach net $protected {
    $net setDoNotTouch 1
  }
}

read_db $build/grt.odb
read_timing_libraries
set ::clock_tree_built 1
read_sdc_strict constraints/$main_mode.sdc
set_propagated_clock [all_clocks]
set_parasitics_estimate

# Global route
# The guides are not kept in the database, so the route is redone with the
# settings of the route stage. Its repairs are already in the netlist.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/finish_congestion.rpt
elapsed "global route"

# Antennas
repair_all_antennas
check_placement -verbose
elapsed "antenna repair"

# Fill
# Fill, decap cells among it, goes in before routing, so the router keeps
# its Metal1 patches clear of the decap cells' Metal1.
filler_placement $filler_cells
check_placement -verbose
global_connect
require_supplies

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
elapsed "detailed route"

# Antennas on the routed wires
# Each round takes the fill out round the new diodes and routes again.
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $reports/route_antennas_$round.rpt]} {
    break
  }
  remove_fillers
  repair_all_antennas
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
  elapsed "antenna round $round"
}
check_antennas -report_file $reports/route_antennas.rpt

# Routed database
require_supplies
write_db $build/routed.odb
elapsed "routed database"
