# Yosys synthesis of a flat block: yosys -c flow/lib/synth.tcl
yosys -import
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)

# Kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# RTL
# The RTL's simulation assertions have no cells, so synthesis leaves them out.
read_slang {*}$::env(RTL_FILES) --top $design --ignore-assertions
hierarchy -check -top $design

# Generic synthesis
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc
opt -purge

# Flip-flop names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flip-flops
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# Scan flops
# Every engine flop becomes a scan flop. SCE goes to the scan enable port and
# SCD loops back from the flop's own Q until the chains are stitched, so each
# flop simply holds its value in shift mode.
set scan_map $build/scan_map.v
set channel [open $scan_map w]
foreach {plain outputs} {sg13g2_dfrbp_1 {Q Q_N} sg13g2_dfrbpq_1 {Q}} {
  puts $channel "module $plain (input CLK, input D, input RESET_B, output [join $outputs {, output }]);"
  puts $channel "  $scan_flop _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(Q), .SCE(1'b0), [join [lmap pin $outputs {string cat ".$pin" "($pin)"}] {, }]);"
  puts $channel "endmodule"
}
close $channel
set plain [join [lmap scope $plain_flop_scope {string cat "c:$scope"}] " "]
set engine_flops "t:sg13g2_dfrbp_1 t:sg13g2_dfrbpq_1 %u $plain %d"
set flops [tee -q -s result.string select -list {*}$engine_flops]
techmap -map $scan_map {*}$engine_flops
foreach flop [split [string trim $flops] "\n"] {
  connect -port [string range $flop [string first / $flop]+1 end] SCE $scan_enable_port
}

# Logic mapping
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
abc -liberty $cell_lib {*}$dont_use -script $abc_script -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge

# Ties and assigns
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert
set stat_libs {}
foreach lib [linsert $macro_libs 0 $cell_lib] {
  lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
tee -o $build/reports/synth_logic.txt stat {*}$stat_libs t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d
write_verilog -noexpr -noattr -nohex -nodec $::env(SYNTH_NETLIST)
