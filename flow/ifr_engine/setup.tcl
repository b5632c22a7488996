# ifr_engine flow settings

# Design
set design ifr_engine
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set main_mode high

# Libraries
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set r2p_master RM_IHPSG13_1P_256x64_c2_bm_bist
set p2r_master RM_IHPSG13_1P_256x48_c2_bm_bist
set template_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters [list $r2p_master $p2r_master $template_master]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
  lappend macro_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Synthesis
# Latch gates are for the RTL's own wrappers, and the delay cells are kept
# for hold repair.
set synth_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}
set synth_period_ps 7272
set synth_driver sg13g2_buf_4
set synth_load_ff 10
# Area-oriented mapping gave faster logic than the default delay script on
# this kit. Buffering is left to placement, which knows the wire lengths.
set abc_script {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c}
set scan_flop sg13g2_sdfrbp_1
set scan_enable_port scan_en
# The rate mux and the reset synchronizers stay off the scan chains.
set plain_flop_scope {u_clocking.*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# The outline was fixed at RTL freeze, when 34,770 cells (696,096 um2) and
# the macros (564,061 um2) filled core_utilization of a core_aspect core.
set core_utilization 0.52
set core_aspect 1.5
set core_width 1905.12
set core_height 1270.08
set core_margin_x 9.6
set core_margin_y 7.56
set macro_halo 10
set channel_a_height 100
set row_gap 20
set corridor_max 239
set datapath_band 250
# Keep placement in the corridor beside the macro rows at half density, so
# the clock trunk and the channel-to-control wires keep their tracks.
set corridor_density 50
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Pins
set pin_layer Metal2
set pin_width 0.24
set pin_depth 0.96
set south_pin_pitch 4.8

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
# VDD! covers only the lower 39 um of a macro in R0 and the upper 39 um when
# mirrored, so the straps are pitched and offset to cross it either way.
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 40.0
set macro_strap_offset 5.0

# Placement
set place_density 0.60
set tie_separation 5

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Estimated parasitics, per um of minimum-width wire
set layer_rc {
  Metal1 8.54576e-03 1.6e-04
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc {2.48603e-03 1.44812e-04}
# Ohms per cut, from the RESISTANCE of each cut layer in the kit's
# technology LEF. The platform's setRC.tcl and the kit's LibreLane settings
# give a tenth of these for Via1 to TopVia2, and the extraction follows the
# LEF.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# The kit's extraction rules are nominal only. Sign-off times the slow
# corner with their capacitance times 1.12 and the fast corner times 0.88,
# and the estimates and the ECO rounds do the same.
set corner_cap_scale {slow 1.12 fast 0.88}
set antenna_cell sg13g2_antennanp

# Spare cells
# A group every 190.5 by 127 um puts a spare of each kind within 150 um of
# every cell, channel A included, whose grid row falls between the R2P rows.
# The mix is what a change to the control logic takes: gates for a decode
# term, a mux and an XOR for a compare, a buffer, a flop with reset and a
# clock gate like the design's own.
set spare_grid {10 10}
set spare_group {
  {flop sg13g2_dfrbp_1 gate sg13g2_slgcp_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_4}
  {inv sg13g2_inv_2 inv sg13g2_inv_2 nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2
   aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1}
}
set spare_tie_fanout 7

# Clock tree
# Clusters of up to 8 sinks within 100 um, each behind a buf_4, fill the
# fanout limit better than 50 um did (623 register clusters for 750). The
# builder takes its root buffer for the buffers that balance the gated
# branches too, so that is a buf_8, and the root drive comes from the buffer
# put beside the test mux afterwards.
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_gate_group_size 64
set cts_gate_group_span 250
# An SRAM is clocked this far ahead of its write registers (ns), which
# takes part of the data pins' hold time (0.38 ns at the fast corner) off
# the delay cells.
set cts_sram_lead 0.3
# Channel A's branch is balanced this far ahead of the rest of the tree
# (ns), since its routed wires come out later than the estimate. With the
# branch balanced to the mean on estimated wires, R2P bank 2's decode
# registers were the latest sinks at 2.709 ns once routed (run r15).
set cts_channel_lead 0.1
set cts_cluster_diameter 100
set cts_buffer_distance 200

# Finish
set route_threads 8
# Decap cells wherever seven or four sites are free, plain fill in the rest
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
