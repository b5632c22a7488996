# Picture of a stage's database: macros, cells, routes and pins, without the supply grid
source $::env(FLOW_SETUP)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
save_image -width 800 -area [list 0 0 $width $height] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Layers/$strap_layer false] \
  -display_option [list Layers/$macro_strap_layer false] \
  -display_option {Misc/Scale\ bar true} \
  $build/$stage.png

# Spare groups
# The picture covers the die exactly, so mark_spares.py can draw a box round
# each group from its bounds in microns.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $bounds
  }
}
set channel [open $build/${stage}_spares.txt w]
puts $channel "die $width $height"
dict for {group bounds} $groups {
  puts $channel "$group [lmap value $bounds {expr {$value / double($dbu)}}]"
}
close $channel
