# ifr_engine, scan shift: scan_clk clocks every engine flop

# pll_clk
create_clock -name pll_clk -period 7.272727 [get_ports pll_clk]
set_clock_uncertainty -setup 0.22 [get_clocks pll_clk]

# pll_div2_clk, edge-aligned with pll_clk
create_clock -name pll_div2_clk -period 14.545454 [get_ports pll_div2_clk]
set_clock_uncertainty -setup 0.44 [get_clocks pll_div2_clk]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
# Test mux passes scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Every clock
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Stream and scan ports, 40% of scan_clk
# scan_en is left free, so both shift and capture paths are timed.
source /opt/signoff/sdc.tcl
set stream_inputs [get_ports -filter "direction == input" {in_* out_* scan_in* scan_en}]
set stream_outputs [get_ports -filter "direction == output" {in_* out_* scan_out*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 $stream_inputs
set_input_delay {*}$outside -min 0.3 $stream_inputs
set_output_delay {*}$outside -max 16.0 $stream_outputs
set_output_delay {*}$outside -min -0.3 $stream_outputs

# Rate select and reset
# Both are asynchronous. The reset bypasses its synchronizers in this mode
# and reaches every engine flop, so both are bounded to the scan port budget
# and get no hold check.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {rate_sel rst_n}]
set_false_path -hold -from [get_ports {rate_sel rst_n}]

# Rate mux enables
# Each side's enable goes to the other side's select synchronizer, across
# pll_clk and pll_div2_clk. Half a pll_clk period keeps the switch within its
# cycle count.
set_max_delay 3.636 -ignore_clock_latency -from [get_cells u_clocking.fast_enable_reg] \
  -to [get_cells u_clocking.slow_select_sync_reg]
set_max_delay 3.636 -ignore_clock_latency -from [get_cells u_clocking.slow_enable_reg] \
  -to [get_cells u_clocking.fast_select_sync_reg]
set_false_path -hold -from [get_cells u_clocking.fast_enable_reg] -to [get_cells u_clocking.slow_select_sync_reg]
set_false_path -hold -from [get_cells u_clocking.slow_enable_reg] -to [get_cells u_clocking.fast_select_sync_reg]
