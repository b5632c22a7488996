# Global routing of the block with the tree, and its parasitics
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

# Design
read_db $build/cts.odb
read_timing_libraries
set ::clock_tree_built 1
read_sdc_strict constraints/$main_mode.sdc
set_propagated_clock [all_clocks]
set_parasitics_estimate

# Global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/grt_congestion.rpt
elapsed "global route"

# Parasitics for the timing reports
estimate_parasitics -global_routing -spef_file $build/grt.spef
write_db $build/grt.odb
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
elapsed "parasitics"
