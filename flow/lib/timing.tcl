# Timing of the placed block in one mode, at the slow corner
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set mode $::env(MODE)
set_thread_count 4

# Design
read_db $build/placed.odb
read_timing_libraries
read_sdc_strict constraints/$mode.sdc
set_parasitics_estimate
estimate_parasitics -placement
require_constrained $mode

# Reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing_$mode.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 3 >> $reports/timing_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing_$mode.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set summary [format "%-6s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" \
  $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts $summary
set channel [open $reports/timing_$mode.summary w]
puts $channel $summary
close $channel
