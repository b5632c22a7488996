# Supply feed points for sign-off's IR drop check, where the chip's TopMetal2 straps cross the block's
#
# The chip's TopMetal2 straps are taken to run east to west over the block,
# VDD and VSS alternating, each net's straps $feed_pitch um apart and the
# first VDD strap $feed_offset um above the die's lower edge. A feed point is
# every crossing of such a strap with a TopMetal1 strap of the same net.

proc miss {message} {
  puts "FEED MISS: $message"
  exit 1
}

foreach name {FEED_ODB FEED_OUT FEED_PITCH FEED_OFFSET} {
  if {![info exists ::env($name)]} {
    miss "$name is not set"
  }
}
if {![file exists $::env(FEED_ODB)]} {
  miss "no database $::env(FEED_ODB)"
}
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed_pitch $::env(FEED_PITCH)
set feed_offset $::env(FEED_OFFSET)
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Strap lines of each net, VSS half a pitch above VDD
set lines [dict create]
foreach {net start} [list VDD $feed_offset VSS [expr {$feed_offset + $feed_pitch / 2.0}]] {
  set ys {}
  for {set y $start} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
    lappend ys $y
  }
  dict set lines $net $ys
}

# Crossings with the net's TopMetal1 straps
set channel [open $::env(FEED_OUT).new w]
puts $channel "# Written by scripts/feed_points.tcl (make feed-points): the crossings of the chip's"
puts $channel "# TopMetal2 straps, each net every $feed_pitch um from $feed_offset um, with the block's TopMetal1 straps."
puts $channel "\[power\]"
dict for {name ys} $lines {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    miss "no net $name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      foreach y $ys {
        if {$y * $dbu > [$wire yMin] && $y * $dbu < [$wire yMax]} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] < 2} {
    miss "$name has [llength $points] feed points"
  }
  puts $channel "sources.$name = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
  puts "$name: [llength $points] feed points on [llength $ys] TopMetal2 straps"
}
close $channel
file rename -force $::env(FEED_OUT).new $::env(FEED_OUT)
