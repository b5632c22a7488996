# Read-back of the hand-off views, as the top reads them
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
set views $::env(VIEWS_DIR)
set out $::env(VIEW_CHECKS)
set timed_modes {high low shift}
set model_modes {high low}
set corners {slow fast}

# Agreement of the models with the routed netlist, model slack less routed
# slack in ns. The model's delay arcs follow the late slews of the clock
# tree, so at the outputs its early arrival lies later than the netlist's
# and its hold slack is larger, by up to the tree's early-late slew spread.
set tolerance {setup {-0.05 0.05} input_hold {-0.05 0.05} output_hold {-0.05 0.12}}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Each step runs in a session of its own, since the modes set the same
# clocks differently and a session with both corners mixes their delays.
# OpenROAD reads the LEF and the models, OpenSTA the netlist. Any warning
# or error that a step prints is a miss, as is a step that stops without
# its pass line.
if {![info exists ::env(VIEWS_STEP)]} {
  file mkdir $out
  set threads [sta::thread_count]
  set steps {}
  foreach group [expr {[info exists ::env(VIEWS_ONLY)] ? $::env(VIEWS_ONLY) : "layout $timed_modes"}] {
    if {$group eq "layout"} {
      lappend steps [list layout openroad]
      continue
    }
    lassign [split $group _] mode only
    foreach corner [expr {$only eq "" ? $corners : $only}] {
      lappend steps [list routed_${mode}_$corner sta]
      if {$mode in $model_modes} {
        lappend steps [list model_${mode}_$corner openroad]
      }
    }
  }
  set missed {}
  foreach step $steps {
    lassign $step name tool
    set ::env(VIEWS_STEP) $name
    file delete $out/agreement_$name.txt $out/scan_enable_$name.txt $out/gate_enable_$name.txt
    set status [catch {exec $tool -no_init -no_splash -threads $threads -exit [info script] 2>@1} output]
    puts $output
    set noise [lsearch -all -inline -regexp [split $output \n] {^(\[(WARNING|ERROR)|Warning|Error)}]
    if {[llength $noise]} {
      puts "VIEWS MISS $name: [llength $noise] warnings or errors, the first: [lindex $noise 0]"
      lappend missed $name
    } elseif {$status || [string first "VIEWS PASS $name" $output] < 0} {
      lappend missed $name
    }
  }

  # Agreement table
  set rows {}
  foreach step $steps {
    set file $out/agreement_[lindex $step 0].txt
    if {[file exists $file]} {
      lappend rows {*}[split [string trim [read_text $file]] \n]
    }
  }
  if {[llength $rows]} {
    set layout "%-5s %-6s %-24s %-8s %-8s %-10s %s"
    puts [format "\n$layout" mode corner "worst slack" routed model difference "port (routed)"]
    foreach row $rows {
      puts [format $layout {*}$row]
    }
  }

  # scan_en
  set rows {}
  foreach step $steps {
    set file $out/scan_enable_[lindex $step 0].txt
    if {[file exists $file]} {
      lappend rows [string trim [read_text $file]]
    }
  }
  if {[llength $rows]} {
    set layout "%-5s %-6s %-7s %8s %8s  %s"
    puts [format "\n$layout" mode corner view setup hold "setup with the rate mux credit"]
    foreach row $rows {
      puts [format $layout {*}$row]
    }
  }
  set rows {}
  foreach step $steps {
    set file $out/gate_enable_[lindex $step 0].txt
    if {[file exists $file]} {
      lappend rows [string trim [read_text $file]]
    }
  }
  if {[llength $rows]} {
    set layout "%-5s %-6s %6s %8s %8s"
    puts [format "\n$layout" mode corner gates setup hold]
    foreach row $rows {
      puts [format $layout {*}$row]
    }
  }
  if {[llength $missed]} {
    puts "VIEWS MISS: [join $missed {, }]"
    exit 1
  }
  puts "VIEWS PASS: [join [lmap step $steps {lindex $step 0}] {, }]"
  exit 0
}

set step $::env(VIEWS_STEP)
set misses 0
proc miss {message} {
  puts "VIEWS MISS $::step: $message"
  incr ::misses
}
proc finish {} {
  if {$::misses} {
    puts "VIEWS MISS $::step: $::misses misses"
    exit 1
  }
  puts "VIEWS PASS $::step"
  exit 0
}

# Netlist ports, bit by bit, from the module header
proc netlist_ports {netlist} {
  set text [read_text $netlist]
  set header [string range $text 0 [string first " wire " $text]]
  set ports {}
  foreach {line direction range name} [regexp -all -inline -line {^ (input|output) (\[\d+:\d+\] )?(\w+);$} $header] {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      regexp {(\d+):(\d+)} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  return $ports
}

# Early and late rising arrival of a clock at a pin, in ns
proc rising_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set found {}
  foreach side {min max} {
    set time ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set arrival [expr {[$path arrival] - $edge}]
      if {$time eq "" || ($side eq "min" ? $arrival < $time : $arrival > $time)} {
        set time $arrival
      }
    }
    $paths finish
    lappend found [expr {$time eq "" ? "" : [sta::time_sta_ui $time]}]
  }
  return $found
}

# Worst setup and hold slack of the paths from an input or to an output
proc port_slacks {port} {
  set option [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "-"}]
  }
  return $slacks
}

# scan_en reaches every scan flip-flop through one buffer tree, which can
# make it the input with the least slack, so its slack must be at least zero
# in every view on its own. At the netlist the rate mux credit is left out,
# as at the other inputs, and given for information.
proc scan_enable_slacks {view setup hold {credited -}} {
  global out step mode corner scan_enable_port
  foreach check {setup hold} slack [list $setup $hold] {
    if {$slack eq "-"} {
      miss "$scan_enable_port has no $check path"
    } elseif {$slack < 0} {
      miss [format "%s: %s slack %.3f ns" $scan_enable_port $check $slack]
    }
  }
  set figures {}
  foreach slack [list $setup $hold $credited] {
    if {$slack ne "-"} {
      set slack [format %.3f $slack]
    }
    lappend figures $slack
  }
  write_text $out/scan_enable_$step.txt "$mode $corner $view $figures\n"
}

# The clock gates take scan_en as their test enable, so its paths to them
# are judged apart from those to the flops, in every mode and corner. Spare
# gates hold their test enable on a tie cell and are left out.
proc gate_enable_slacks {} {
  global out step mode corner scan_enable_port
  set pins {}
  foreach pin [get_pins -hierarchical */SCE] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1" && ![string match spare_* [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    miss "no clock gate test enable found"
    return
  }
  set figures {}
  foreach check {setup hold} side {max min} {
    set ends [find_timing_paths -from [get_ports $scan_enable_port] -to $pins -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      miss "$scan_enable_port has no $check path to a clock gate"
      lappend figures -
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$slack < 0} {
      miss [format "%s at the clock gates: %s slack %.3f ns" $scan_enable_port $check $slack]
    }
    lappend figures [format %.3f $slack]
  }
  write_text $out/gate_enable_$step.txt "$mode $corner [llength $pins] $figures\n"
}

# The kit's library names of a corner, for the cells and for the SRAMs
proc corner_stem {corner kind} {
  set stems [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
  return [lindex $stems [lsearch {cells macros} $kind]]
}

if {$step eq "layout"} {
  set ports [netlist_ports $views/$design.v]
  if {![dict size $ports]} {
    miss "no ports in $design.v"
  }

  # Pin order
  set order {}
  foreach row [split [string trim [read_text $views/$design.pins]] \n] {
    if {[string match "#*" $row]} {
      continue
    }
    lassign $row edge position name layer x y
    dict set order $name [list $edge $layer $x $y]
  }
  foreach name [dict keys $ports] {
    if {![dict exists $order $name]} {
      miss "$design.pins has no $name"
    }
  }
  foreach name [dict keys $order] {
    if {![dict exists $ports $name]} {
      miss "$design.pins has $name, which the netlist lacks"
    }
  }

  # LEF, read with the kit's technology
  read_lef $tech_lef
  read_lef $views/$design.lef
  set tech [ord::get_db_tech]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    miss "$design.lef has no macro $design"
    finish
  }
  if {[$master getType] ne "BLOCK"} {
    miss "$design is a [$master getType], not a BLOCK"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set strap_number [[$tech findLayer $strap_layer] getRoutingLevel]
  set units [$tech getDbUnitsPerMicron]
  set antennas {}
  foreach {line pin kind} [regexp -all -inline -line {^  PIN (\S+)$|^    ANTENNA(GATE|DIFF)AREA } [read_text $views/$design.lef]] {
    if {$pin ne ""} {
      set current $pin
    } else {
      dict set antennas $current $kind 1
    }
  }
  set pin_shapes {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $strap_number} {
          miss "$name has a shape on [$layer getName], which belongs to the chip"
        }
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {![llength $boxes] || [llength [lsearch -all -not -index 0 $boxes $strap_layer]]} {
        miss "supply pin $name is not on $strap_layer alone"
      }
      continue
    }
    if {![dict exists $ports $name]} {
      miss "$design.lef has pin $name, which the netlist lacks"
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $ports $name]} {
      miss "$name is $direction in the LEF, [dict get $ports $name] in the netlist"
    }
    set kind [expr {$direction eq "input" ? "GATE" : "DIFF"}]
    if {![dict exists $antennas $name $kind]} {
      miss "$name has no antenna [string tolower $kind] area"
    }
    if {![dict exists $order $name]} {
      continue
    }
    lassign [dict get $order $name] edge layer x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set placed 0
    foreach box $boxes {
      lassign $box on x0 y0 x1 y1
      set touches [dict get [list north [expr {$y1 == $height}] south [expr {$y0 == 0}] west [expr {$x0 == 0}] \
        east [expr {$x1 == $width}]] $edge]
      if {$on eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1 && $touches} {
        set placed 1
      }
    }
    if {!$placed} {
      miss "$name has no shape on $layer at the $edge edge at the pin order's position"
    }
    dict set pin_shapes $name $boxes
  }
  foreach name [dict keys $ports] {
    if {![dict exists $pin_shapes $name]} {
      miss "$design.lef has no pin $name"
    }
  }

  # Obstructions
  # Every routing layer below the straps is covered, less the pins, and no
  # obstruction lies on a pin of its layer.
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set number [$layer getRoutingLevel]
    if {$number == 0} {
      continue
    }
    if {$number >= $strap_number} {
      miss "obstruction on [$layer getName]"
      continue
    }
    dict incr covered [$layer getName] [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    dict for {name boxes} $pin_shapes {
      foreach shape $boxes {
        lassign $shape on x0 y0 x1 y1
        if {$on eq [$layer getName] && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          miss "an obstruction on $on covers pin $name"
        }
      }
    }
  }
  foreach layer [$tech getLayers] {
    set number [$layer getRoutingLevel]
    if {$number > 0 && $number < $strap_number} {
      set name [$layer getName]
      set share [expr {[dict exists $covered $name] ? double([dict get $covered $name]) / $width / $height : 0}]
      if {$share < 0.99} {
        miss [format "obstructions cover %.1f%% of %s" [expr {100 * $share}] $name]
      }
    }
  }
  puts [format "LEF: %s, %.2f by %.2f um, %d signal pins, obstructions on %s" $design \
    [expr {double($width) / $units}] [expr {double($height) / $units}] [dict size $pin_shapes] [join [dict keys $covered] {, }]]
  finish
}

lassign [split $step _] kind mode corner

if {$kind eq "routed"} {
  # Final netlist with the kit's and the SRAMs' models, the mode's SDC and
  # the corner's SPEF
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[corner_stem $corner cells].lib
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[corner_stem $corner macros].lib
  }
  read_verilog $views/$design.v
  link_design $design
  set sdc $views/${design}_$mode.sdc
  if {[catch {read_sdc $sdc} message]} {
    miss "$sdc: $message"
    finish
  }
  read_spef $views/${design}_$corner.spef

  # Parasitics
  # A driver without a net, such as an unused Q_N, has nothing to annotate.
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    miss "drivers partly without parasitics: $annotation"
  }
  set bare 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [$pin net] ne "NULL"} {
      miss "$name drives a net without parasitics"
    } else {
      incr bare
    }
  }
  puts "Parasitics: every net annotated, $bare drivers without a net"

  # Constraints
  # check_setup lists every endpoint without a check, every register
  # without a clock, loops and bad generated clocks, one line each. Spare
  # flops hold their clock pin on a tie cell of their group, so those are
  # the one kind of register allowed without a clock, and a header left
  # with no pins below it goes too.
  sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set lines {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(spare_\S+/CLK)$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net ni {"" NULL} && [string match spare_* [get_full_name $net]]} {
        continue
      }
    }
    lappend lines $line
  }
  set problems {}
  foreach line $lines next [lrange $lines 1 end] {
    if {[string match Warning:* $line] && ![string match " *" $next]} {
      continue
    }
    lappend problems $line
  }
  set problems [string trim [join $problems \n]]
  if {$problems ne ""} {
    puts $problems
    miss "check_setup found unconstrained or badly clocked logic"
  }
  puts [format "Timing: setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Reference pin
  set text [read_text $sdc]
  if {![regexp -- {-clock (\w+) -reference_pin \[get_pins \{(\S+)\}\]} $text -> clock reference]} {
    miss "$sdc has no port budget against a reference pin"
    finish
  }
  lassign [rising_arrival [get_pins $reference] $clock] early late
  if {$early eq "" || $late eq ""} {
    miss "$clock does not reach $reference"
    finish
  }
  puts [format "Reference: %s, %s at %.3f ns early and %.3f ns late" $reference $clock $early $late]

  # Slack at each budgeted port
  # OpenSTA times a reference pin from the master's late source latency and
  # takes the early one back through pessimism removal. At an output that
  # yields the register's own early or late arrival. At an input it also
  # credits the rate mux path that the reference register shares with the
  # capture register, which the buffer manager's clock does not share and a
  # model cannot credit, so the inputs are timed with the removal off.
  set lines [list "reference $clock $early $late"]
  foreach ports {stream_inputs stream_outputs} removal {0 1} {
    sta::set_crpr_enabled $removal
    foreach port [set $ports] {
      lappend lines [list port [get_full_name $port] [sta::port_direction $port] {*}[port_slacks $port]]
    }
  }
  write_text $out/routed_${mode}_$corner.txt [join $lines \n]\n

  set port [get_ports $scan_enable_port]
  sta::set_crpr_enabled 1
  lassign [port_slacks $port] credited
  sta::set_crpr_enabled 0
  scan_enable_slacks netlist {*}[port_slacks $port] $credited
  gate_enable_slacks
  finish
}

if {$kind eq "model"} {
  # The model alone, with the block's LEF and the kit's cells for the drivers
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $views/$design.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[corner_stem $corner cells].lib
  set name ${design}_${mode}_$corner
  read_liberty $views/$name.lib
  set text [read_text $views/$name.lib]
  set ports [netlist_ports $views/$design.v]
  set found {}
  foreach pin [get_lib_pins $name/$design/*] {
    dict set found [get_full_name $pin] [list [get_property $pin direction] [get_property $pin is_clock]]
  }
  dict for {port direction} $ports {
    if {![dict exists $found $port]} {
      miss "$name.lib has no pin $port"
    } elseif {[lindex [dict get $found $port] 0] ne $direction} {
      miss "$port is [lindex [dict get $found $port] 0] in $name.lib"
    }
  }
  foreach clock {pll_clk pll_div2_clk} {
    if {![dict exists $found $clock] || ![lindex [dict get $found $clock] 1]} {
      miss "$clock is no clock pin in $name.lib"
    }
  }
  foreach supply {VDD VSS} {
    if {[string first "pg_pin(\"$supply\")" $text] < 0} {
      miss "$name.lib has no supply pin $supply"
    }
  }
  regexp -line {^  SIZE (\S+) BY (\S+) ;} [read_text $views/$design.lef] -> width height
  if {![regexp {area : ([0-9.]+);} $text -> area] || abs($area - $width * $height) > 0.01} {
    miss "$name.lib gives an area other than the LEF outline"
  }

  # Wrapper
  set widths {}
  set directions {}
  dict for {port direction} $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
      dict set widths $bus [expr {[dict exists $widths $bus] ? max($bit + 1, [dict get $widths $bus]) : $bit + 1}]
      set port $bus
    }
    dict set directions $port $direction
  }
  set lines [list "module ${design}_wrapper ([join [dict keys $directions] {, }]);"]
  dict for {port direction} $directions {
    set range [expr {[dict exists $widths $port] ? " \[[expr {[dict get $widths $port] - 1}]:0\]" : ""}]
    lappend lines "  $direction$range $port;"
  }
  lappend lines "  $design u_block ([join [lmap port [dict keys $directions] {string cat .$port ($port)}] {, }]);" endmodule
  write_text $out/${name}_wrapper.v [join $lines \n]\n
  read_verilog $out/${name}_wrapper.v
  link_design ${design}_wrapper

  # The mode's SDC for the wrapper
  # Clocks, derates, drivers and loads are taken as they are, with the
  # generated clock's uncertainty on its master. The port delays count from
  # the master at the block's pin, plus the reference register's arrival at
  # this corner, late for max and early for min, as OpenSTA applies a
  # reference pin. Exceptions and case analysis name inner pins and go.
  set routed [split [string trim [read_text $out/routed_${mode}_$corner.txt]] \n]
  lassign [lindex $routed 0] -> clock early late
  set text [string map [list "\\\n" ""] [read_text $views/${design}_$mode.sdc]]
  if {![regexp -- "create_generated_clock -name $clock \[^\n\]*-master_clock (\\w+)" $text -> master]} {
    miss "$clock is no generated clock"
    finish
  }
  set lines {}
  foreach line [split $text \n] {
    set line [string map [list "\[get_clocks $clock\]" "\[get_clocks $master\]"] $line]
    if {[regexp {^set_(input|output)_delay -clock \w+ -reference_pin \[get_pins \{\S+\}\] -(max|min) (\S+) (.+)$} \
      $line -> direction side delay ports]} {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      lappend lines [format "set_%s_delay -clock %s -%s %.4f %s" $direction $master $side $delay $ports]
    } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_timing_derate|set_driving_cell|set_load|set_propagated_clock|set \w+ \[get_ports) } \
      $line]} {
      lappend lines $line
    }
  }
  write_text $out/${name}_wrapper.sdc [join $lines \n]\n
  if {[catch {read_sdc $out/${name}_wrapper.sdc} message]} {
    miss "wrapper SDC: $message"
    finish
  }

  # Port by port against the routed netlist
  set worst {}
  set compared 0
  set details {}
  foreach row [lrange $routed 1 end] {
    lassign $row -> port direction routed_setup routed_hold
    lassign [port_slacks [get_ports $port]] model_setup model_hold
    foreach check {setup hold} routed_slack [list $routed_setup $routed_hold] model_slack [list $model_setup $model_hold] {
      if {$routed_slack eq "-" && $model_slack eq "-"} {
        continue
      }
      if {$routed_slack eq "-" || $model_slack eq "-"} {
        miss "$port: $check timed on the [expr {$routed_slack eq "-" ? "model" : "routed netlist"}] only"
        continue
      }
      incr compared
      set difference [expr {$model_slack - $routed_slack}]
      lappend details [format "%-16s %-6s %-5s %8.3f %8.3f %+7.3f" $port $direction $check $routed_slack $model_slack $difference]
      lassign [dict get $tolerance [expr {$check eq "setup" ? "setup" : "${direction}_hold"}]] low high
      if {$difference < $low || $difference > $high} {
        miss [format "%s: %s slack %.3f ns from the model, %.3f ns routed, %+.3f ns apart" $port $check \
          $model_slack $routed_slack $difference]
      }
      set key "[expr {$direction eq "input" ? "port to register" : "register to port"}] $check"
      if {![dict exists $worst $key] || $routed_slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $routed_slack $port]
      }
      if {![dict exists $worst "$key model"] || $model_slack < [dict get $worst "$key model"]} {
        dict set worst "$key model" $model_slack
      }
    }
  }
  set rows {}
  foreach key {"port to register setup" "register to port setup" "port to register hold" "register to port hold"} {
    if {![dict exists $worst $key]} {
      miss "no $key path"
      continue
    }
    lassign [dict get $worst $key] routed_slack port
    set model_slack [dict get $worst "$key model"]
    lappend rows [list $mode $corner $key [format %.3f $routed_slack] [format %.3f $model_slack] \
      [format %+.3f [expr {$model_slack - $routed_slack}]] $port]
  }
  write_text $out/agreement_$step.txt [join $rows \n]\n
  scan_enable_slacks model {*}[port_slacks [get_ports $scan_enable_port]]
  write_text $out/ports_${mode}_$corner.txt \
    "# port, direction, check, slack routed and from the model, model less routed (ns)\n[join $details \n]\n"
  puts "Compared $compared port slacks"
  finish
}

miss "no step $step"
finish
