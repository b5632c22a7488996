# Clock tree check: insertion delay and skew at the slow corner, high and low mode
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set max_insertion 2.7
set max_skew 0.6

# Each mode runs in a session of its own, since the modes set the same
# clocks and gate pins differently.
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
  if {$failed} {
    puts "CLOCK MISS: see the mode reports above"
    exit 1
  }
  puts "CLOCK PASS: high and low"
  exit 0
}

set mode $::env(CLOCK_MODE)
set source [dict get {high pll_clk low pll_div2_clk} $mode]
proc miss {message} {
  puts "CLOCK MISS $::mode: $message"
  exit 1
}
if {![file exists $::env(CLOCK_ODB)]} {
  miss "no database $::env(CLOCK_ODB)"
}
if {[catch {
  read_db $::env(CLOCK_ODB)
  read_timing_libraries
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    set_parasitics_estimate
    estimate_parasitics -placement
  }
} message]} {
  miss "cannot load the design: $message"
}

# Latest rising arrival of eng_clk at a pin, in seconds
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
  return $latest
}

# Sinks
# Every flop outside the rate mux and its synchronizers, and every SRAM
# clock pin, must see eng_clk. Clock gates are part of the tree. The rate
# mux flops run on the PLL clocks ahead of the tree and are listed apart, and
# spare flops hold their clock pin low until a change takes one into use.
sta::worst_slack_cmd max
set pins {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match spare_* [get_full_name $cell]] && [get_full_name [get_nets -of_objects $pin]] ne ""
      && [string match spare_* [get_full_name [get_nets -of_objects $pin]]]} {
    incr spare_flops
  } elseif {![string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
    dict set pins [get_full_name $pin] $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/A_CLK]
    dict set pins [get_full_name $pin] $pin
  }
}
set sinks {}
set outside {}
dict for {name pin} $pins {
  set time [arrival $pin]
  set plain 0
  foreach scope $plain_flop_scope {
    if {[string match $scope $name]} {
      set plain 1
    }
  }
  if {$time ne ""} {
    lappend sinks [list $name [sta::time_sta_ui $time]]
  } elseif {$plain} {
    lappend outside $name
  } else {
    miss "$name sees no propagated eng_clk"
  }
}
if {![llength $sinks]} {
  miss "no clock sinks found"
}
set srams [llength [lsearch -all -glob $sinks {*/A_CLK *}]]
if {$srams == 0} {
  miss "no SRAM clock pin among the sinks"
}

# Insertion delay and skew
set sorted [lsort -real -index 1 $sinks]
set earliest [lindex $sorted 0 1]
set latest [lindex $sorted end 1]
set skew [expr {$latest - $earliest}]
puts [format "CLOCK %s: %d sinks (%d SRAM) from %s, insertion %.3f to %.3f ns, skew %.3f ns" \
  $mode [llength $sinks] $srams $source $earliest $latest $skew]
puts "Latest sinks:"
foreach sink [lreverse [lrange $sorted end-4 end]] {
  puts [format "  %-60s %.3f" {*}$sink]
}
puts "Earliest sinks:"
foreach sink [lrange $sorted 0 4] {
  puts [format "  %-60s %.3f" {*}$sink]
}
puts "SRAM clock pins:"
foreach sink [lsearch -all -inline -glob $sorted {*/A_CLK *}] {
  puts [format "  %-60s %.3f" {*}$sink]
}
puts "Off the tree: [llength $outside] rate mux and synchronizer flops, $spare_flops spare flops on their tie cells"

if {$latest > $max_insertion} {
  miss [format "insertion delay %.3f ns at %s, limit %.1f" $latest [lindex $sorted end 0] $max_insertion]
}
if {$skew > $max_skew} {
  miss [format "skew %.3f ns, limit %.1f" $skew $max_skew]
}
puts "CLOCK PASS $mode"
