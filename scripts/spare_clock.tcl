# Cost of clocking each spare flop from its nearest free leaf of the tree
source flow/lib/common.tcl
source $::env(FLOW_SETUP)

# Each mode runs in a session of its own, as in the clock check.
if {![info exists ::env(CLOCK_MODE)]} {
  set failed 0
  foreach mode {high low} {
    set ::env(CLOCK_MODE) $mode
    set status [catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
    puts $output
    if {$status} {
      set failed 1
    }
  }
  exit $failed
}

set mode $::env(CLOCK_MODE)
proc fail_mode {message} {
  puts "SPARE CLOCK FAIL $::mode: $message"
  exit 1
}
if {[catch {
  read_db $::env(CLOCK_ODB)
  read_timing_libraries
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(CLOCK_SPEF)
  set_parasitics_estimate
  est::set_parasitics_src placement
} message]} {
  fail_mode "cannot load the design: $message"
}
set block [ord::get_db_block]

proc arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      continue
    }
    if {$clock eq "eng_clk" && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

proc arrivals {iterms} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $iterms {
    lappend times [arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  return $times
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Sinks and leaves
# A free leaf is a clock net driven by a buffer of the tree, not of a gate
# copy, with flops or gate copies on it and room under the fanout limit of
# 8. A spare on a leaf of gate copies is clocked two buffers earlier than
# the flops.
set sinks {}
set gate_pins {}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] in {CLK A_CLK} && ![string match *lgcp* [$master getName]]} {
        lappend flops $iterm
        lappend sinks $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master getName] eq "sg13g2_slgcp_1"} {
        lappend flops $iterm
        lappend gate_pins $iterm
      }
    }
  }
  if {$driver ne "" && [llength $flops] && $loads < 8 && [string match sg13g2_buf_* [[$driver getMaster] getName]]
      && ![string match clkbuf_gate_* [$driver getName]]} {
    lappend leaves [list $net $driver $flops]
  }
}
set base [arrivals $sinks]
set base_of [dict create]
foreach iterm [concat $sinks $gate_pins] time [concat $base [arrivals $gate_pins]] {
  dict set base_of $iterm $time
}
set known [lsearch -all -inline -not -exact $base ""]

# Leaves of the rate mux flops run on the PLL clocks, off the engine tree.
set leaves [lmap leaf $leaves {
  set engine 1
  foreach iterm [lindex $leaf 2] {
    if {[dict get $base_of $iterm] eq ""} {
      set engine 0
    }
  }
  expr {$engine ? $leaf : [continue]}
}]
set base_low [tcl::mathfunc::min {*}$known]
set base_high [tcl::mathfunc::max {*}$known]
puts [format "SPARE CLOCK %s: %d sinks at %.3f to %.3f ns (skew %.3f), %d free leaves with room" $mode \
  [llength $known] $base_low $base_high [expr {$base_high - $base_low}] [llength $leaves]]

# Each spare flop in turn, on the nearest leaf of each class
# The leaf is first timed on its estimated wires without the spare, then
# with it, so the cost compares like with like. The flop then goes back on
# its tie cell. A leaf of flops has at least one flop on it, a leaf of
# gates only gate copies.
proc leaf_class {leaf} {
  foreach iterm [lindex $leaf 2] {
    if {$iterm ni $::gate_pins} {
      return flops
    }
  }
  return gates
}

proc measure {inst leaf distance} {
  global base_of base_high base_low gate_pins block
  lassign $leaf net driver flops
  set clock_pin [$inst findITerm CLK]
  set tie [$clock_pin getNet]
  set first [lindex $flops 0]
  $first disconnect
  $first connect $net
  set before [arrivals $flops]
  $clock_pin disconnect
  $clock_pin connect $net
  set after [arrivals [concat $flops [list $clock_pin]]]
  $clock_pin disconnect
  $clock_pin connect $tie

  # Insertion and skew of the whole tree
  # The leaf's flops keep their extracted arrivals moved by the cost, the
  # flops below a gate copy move with it, and the spare is placed against
  # them by the same difference between the extracted and estimated wires.
  set cost 0.0
  set offset 0.0
  set high $base_high
  foreach iterm $flops old $before new [lrange $after 0 end-1] {
    if {[dict get $base_of $iterm] eq "" || $old eq "" || $new eq ""} {
      fail_mode "[[$iterm getInst] getName] on leaf [$net getName] sees no eng_clk"
    }
    set cost [expr {max($cost, $new - $old)}]
    set offset [expr {$offset + [dict get $base_of $iterm] - $old}]
    if {$iterm in $gate_pins} {
      set high [expr {max($high, $base_high + $new - $old)}]
    } else {
      set high [expr {max($high, [dict get $base_of $iterm] + $new - $old)}]
    }
  }
  set spare_time [expr {[lindex $after end] + $offset / [llength $flops]}]
  set high [expr {max($high, $spare_time)}]
  set low [expr {min($base_low, $spare_time)}]
  set row [format "  %-22s %-5s %-30s %6.1f um  spare %.3f ns  leaf +%.0f ps" [$inst getName] [leaf_class $leaf] \
    [$driver getName] [expr {$distance / [$block getDbUnitsPerMicron]}] $spare_time [expr {$cost * 1000}]]
  return [list $cost $high [expr {$high - $low}] $distance $row]
}

set spares [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}}]]
foreach class {flops gates} {
  set rows {}
  set worst_cost 0.0
  set worst_high $base_high
  set worst_skew [expr {$base_high - $base_low}]
  set farthest 0.0
  foreach inst $spares {
    $inst setDoNotTouch 0
    [[$inst findITerm CLK] getNet] setDoNotTouch 0
    lassign [center $inst] x y
    set best ""
    foreach leaf $leaves {
      if {[leaf_class $leaf] ne $class} {
        continue
      }
      lassign [center [lindex $leaf 1]] lx ly
      set distance [expr {hypot($lx - $x, $ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    if {$best eq ""} {
      fail_mode "no leaf of $class for [$inst getName]"
    }
    lassign [measure $inst [lindex $best 1] [lindex $best 0]] cost high skew distance row
    set worst_cost [expr {max($worst_cost, $cost)}]
    set worst_high [expr {max($worst_high, $high)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    set farthest [expr {max($farthest, $distance)}]
    lappend rows $row
  }
  puts [join $rows \n]
  puts [format "SPARE CLOCK %s, nearest leaf of %s: %d spare flops, leaf up to %.0f um away, largest cost at a leaf %.0f ps, insertion at most %.3f ns, skew at most %.3f ns" \
    $mode $class [llength $rows] [expr {$farthest / [$block getDbUnitsPerMicron]}] [expr {$worst_cost * 1000}] \
    $worst_high $worst_skew]
}
