# ifr_engine ECO settings, read only by the ECO rounds, so that a change here
# redoes no stage before them

set eco_hold_margin 0.03
set eco_driver_buffer sg13g2_buf_8
set eco_load_buffer sg13g2_buf_4
set eco_stage_limit 0.5
set scan_out_delay_cell sg13g2_dlygate4sd3_1
# Rounds in order, each on its own line with its options. A round reads the
# database of the one before (routed for the first) with the wires extracted
# from it, and the last one writes final.
#
# On the same database a round finds the slew and load misses that sign-off
# finds, within two pins, and a worst setup slack about 0.11 ns below
# sign-off's. The difference is the cell library, since sign-off reads an
# older revision with other delay tables and single pin capacitances where
# the kit's has ranges. So the timer itself needs no margin. Nets that a round changes are timed on Steiner trees
# until the next extraction, and one net in ten comes out of routing with
# 23% or more wire capacitance than its tree gave. The slew and capacitance
# margins cover that, and the setup margin the same error on the two or
# three stages that a repair changes on a path. The smallest buffer stays
# out, since on SRAM data nets it ended up driving 0.34 pF once routed.
set eco_rounds {
  eco1 {dont_use sg13g2_buf_1 slew_margin 20 cap_margin 20 setup_margin 0.05}
  eco2 {dont_use sg13g2_buf_1 slew_margin 20 cap_margin 20 setup_margin 0.05}
  final {dont_use sg13g2_buf_1 slew_margin 20 cap_margin 20 setup_margin 0.05}
}
