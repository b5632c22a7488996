# Hand-off views of the routed block, one view and corner a session
source flow/lib/common.tcl
source $::env(FLOW_SETUP)
source flow/lib/extract.tcl
set build $::env(BUILD_DIR)
set views $build/views
set reports $build/reports
set view $::env(VIEW)

proc read_corner_libraries {corner} {
  global kit macro_masters
  switch $corner {
    slow {
      read_timing_libraries
    }
    fast {
      read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      foreach master $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
      }
    }
    default {
      fail "no corner $corner"
    }
  }
}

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

# Early and late rising arrival of a clock at a register's clock pin, in
# seconds from the clock's rising edge, or nothing if the clock does not
# reach the pin upright.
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
    if {$time eq ""} {
      return {}
    }
    lappend found $time
  }
  return $found
}

# Obstruction rectangles that cover a box less some cutouts, in database
# units. The box is cut into strips at every cutout edge, and a strip's free
# spans are merged with the same spans of the strip before it.
proc cover {box cutouts} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach cut $cutouts {
    lassign $cut cx0 cy0 cx1 cy1
    lappend xs [expr {max($x0, min($x1, $cx0))}] [expr {max($x0, min($x1, $cx1))}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set blocked {}
    foreach cut $cutouts {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cx0 < $right && $cx1 > $left} {
        lappend blocked [list [expr {max($y0, $cy0)}] [expr {min($y1, $cy1)}]]
      }
    }
    set spans {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span low high
      if {$low > $bottom} {
        lappend spans [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend spans [list $bottom $y1]
    }
    set next {}
    foreach span $spans {
      set start [expr {[dict exists $open $span] ? [dict get $open $span] : $left}]
      dict set next $span $start
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start {*}[lindex $span 0] $left [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

# Design
# The SDC view is written from the arrival reports alone.
if {$view ne "sdc"} {
  read_db $build/final.odb
  set block [ord::get_db_block]
}

switch $view {
  netlist {
    # Fill and decap cells have no signal pins and no timing, so only the
    # power-aware copy, which is the one for LVS, keeps them.
    set fill {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
        if {[llength $types] && ![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
          lappend fill [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fill $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_pwr.v
  }

  lef {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Antenna areas
    # The abstract has no antenna figures, so the top's antenna check would
    # see no gate behind an input. Each pin gets the gate and diffusion areas
    # on its net inside the block, summed from the cells' LEFs.
    set cell_areas {}
    foreach lef [concat $cell_lef $macro_lefs] {
      foreach line [split [read_text $lef] \n] {
        if {[regexp {^MACRO (\S+)} $line -> cell] || [regexp {^  PIN (\S+)} $line -> mterm]} {
          continue
        }
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind value]} {
          if {![dict exists $cell_areas $cell $mterm $kind] || $value > [dict get $cell_areas $cell $mterm $kind]} {
            dict set cell_areas $cell $mterm $kind $value
          }
        }
      }
    }
    set pin_areas {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set totals {GATE 0.0 DIFF 0.0}
      foreach iterm [[$bterm getNet] getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        foreach kind {GATE DIFF} {
          if {[dict exists $cell_areas $cell $mterm $kind]} {
            dict set totals $kind [expr {[dict get $totals $kind] + [dict get $cell_areas $cell $mterm $kind]}]
          }
        }
      }
      dict for {kind total} $totals {
        if {$total > 0} {
          dict lappend pin_areas [$bterm getName] [format "    ANTENNA%sAREA %.4f ;" $kind $total]
        }
      }
    }

    # Obstructions
    # write_abstract_lef covers each used layer right over the pins, which
    # leaves a router at the top no access to them. Every used layer below
    # the supply straps is covered over the whole outline instead, less each
    # pin on it and one track pitch around the pin. The strap layer carries
    # nothing but the supply pins, so it gets no obstruction.
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set strap_number [[$tech findLayer $strap_layer] getRoutingLevel]
    set cutouts {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set pitch [$layer getPitch]
          dict lappend cutouts [$layer getName] [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
            [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
        }
      }
    }
    set obstructions {}
    set layer ""
    set lines {}
    foreach line [split [read_text $views/$design.lef] \n] {
      if {$line eq "  OBS"} {
        set layer OBS
        continue
      }
      if {$layer ne ""} {
        if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
          set number [[$tech findLayer $layer] getRoutingLevel]
          if {$number > $strap_number} {
            fail "the block uses $layer, which belongs to the chip"
          }
          if {$number > 0 && $number < $strap_number} {
            lappend obstructions "    LAYER $layer ;"
            set cuts [expr {[dict exists $cutouts $layer] ? [dict get $cutouts $layer] : {}}]
            foreach rect [cover $outline $cuts] {
              lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {microns $value}]]
            }
          }
        } elseif {$line eq "  END"} {
          set layer ""
          if {![llength $obstructions]} {
            fail "$design.lef: no obstruction below $strap_layer"
          }
          lappend lines "  OBS" {*}$obstructions "  END"
        }
        continue
      }
      lappend lines $line
      regexp {^  PIN (\S+)} $line -> pin
      if {$line eq "    USE SIGNAL ;" && [dict exists $pin_areas $pin]} {
        lappend lines {*}[dict get $pin_areas $pin]
      }
    }
    write_text $views/$design.lef [join $lines \n]\n
  }

  pins {
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        fail "pin [$bterm getName] is off the die edge"
      }
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
    set channel [open $views/$design.pins w]
    puts $channel "# $design pin order, written by flow/lib/views.tcl from the routed database"
    puts $channel "# edge, order from west or south, pin, layer, centre x and y in um"
    foreach edge {north east south west} {
      set order 0
      foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name layer x y
        puts $channel [format "%-5s %3d %-16s %-9s %9.3f %9.3f" $edge $order $name $layer [microns $x] [microns $y]]
        incr order
      }
    }
    close $channel
  }

  spef {
    # The kit has one set of rules from its reference extractor. Each
    # corner's view is that extraction with the corner's capacitance scale,
    # as sign-off and the ECO rounds read it.
    set corner $::env(CORNER)
    set nominal $views/${design}_${corner}_nominal.spef
    extract_corners $nominal [list $corner]
    file rename -force [file rootname $nominal]_$corner.spef $views/${design}_$corner.spef
    file delete $nominal
  }

  arrival {
    set corner $::env(CORNER)
    set mode $::env(MODE)
    read_corner_libraries $corner

    # The wires are read ahead of the constraints, as in sign-off, so that the
    # port budget procedures measure the routed tree. A load set after them
    # is timed wrongly, but only on the output nets, which no clock crosses.
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc_strict constraints/$mode.sdc
    if {![regexp -line {^set \w+ \[at_mean_arrival (\w+)\]$} [read_text constraints/$mode.sdc] -> clock]} {
      fail "constraints/$mode.sdc has no port budget against a mean arrival"
    }
    foreach ports {stream_inputs stream_outputs} {
      if {![info exists $ports]} {
        fail "constraints/$mode.sdc sets no $ports"
      }
    }

    # Arrival at every register
    # As in the procedures, the SRAMs are left out, and a register counts
    # midway between its early and late arrival.
    sta::worst_slack_cmd max
    set registers {}
    foreach pin [all_registers -clock_pins] {
      if {[[[$pin instance] cell] name] in $macro_masters} {
        continue
      }
      set times [rising_arrival $pin $clock]
      if {[llength $times]} {
        dict set registers [get_full_name [$pin instance]] [list [get_full_name $pin] {*}[lmap time $times {sta::time_sta_ui $time}]]
      }
    }
    if {![dict size $registers]} {
      fail "$clock reaches no register upright"
    }
    set sum 0.0
    dict for {instance row} $registers {
      lassign $row pin early late
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    set mean [expr {$sum / [dict size $registers]}]

    # Own figures against the procedures'
    set procedure_mean [mean_clock_arrival $clock]
    set procedure_pin [get_full_name [lindex [at_mean_arrival $clock] end]]
    if {abs($mean - $procedure_mean) > 0.0005} {
      fail [format "mean arrival of %s %.4f ns, the procedures give %.4f ns" $clock $mean $procedure_mean]
    }
    set nearest ""
    dict for {instance row} $registers {
      lassign $row pin early late
      set off [expr {abs(($early + $late) / 2 - $mean)}]
      if {$nearest eq "" || $off < $nearest} {
        set nearest $off
      }
      if {$pin eq $procedure_pin} {
        set procedure_off $off
      }
    }
    if {![info exists procedure_off] || $procedure_off - $nearest > 0.0005} {
      fail "the procedures chose $procedure_pin, which is not nearest the mean"
    }

    # Port registers
    # Registers that take a stream input or drive a stream output, with no
    # register between. The scan ports reach every flop and are left out.
    set all_stream_inputs $stream_inputs
    foreach ports {stream_inputs stream_outputs} {
      set kept {}
      foreach port [set $ports] {
        if {![string match scan_* [get_full_name $port]]} {
          lappend kept $port
        }
      }
      set $ports $kept
    }
    set port_registers {}
    foreach instance [concat [get_fanout -from $stream_inputs -flat -endpoints_only -only_cells] \
      [get_fanin -to $stream_outputs -flat -startpoints_only -only_cells]] {
      set name [get_full_name $instance]
      if {[dict exists $registers $name]} {
        dict set port_registers $name 1
      }
    }

    set channel [open $reports/arrival_${mode}_$corner.txt w]
    puts $channel "# Rising arrival of $clock in mode $mode at the $corner corner, early and late (ns)"
    puts $channel "clock $clock"

    # Transition at the clock ports and the budgeted inputs from the budget's
    # driver, for the model
    set driven $all_stream_inputs
    foreach source_clock [all_clocks] {
      foreach source [get_property $source_clock sources] {
        if {[sta::Pin_is_top_level_port $source]} {
          lappend driven [get_ports [get_full_name $source]]
        }
      }
    }
    foreach port $driven {
      puts $channel "transition [get_full_name $port] [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} \
        {get_property $port $property}]"
    }
    puts $channel [format "mean %.6f" $mean]
    puts $channel "procedure $procedure_pin"
    dict for {instance row} $registers {
      lassign $row pin early late
      puts $channel [format "%s %s %.6f %.6f" [expr {[dict exists $port_registers $instance] ? "port" : "register"}] \
        $pin $early $late]
    }
    close $channel
  }

  sdc {
    # Stand-alone copy of a mode's constraints
    # The port budgets name a register clock pin that the procedures pick at
    # run time. The copy names that pin as a plain reference pin, one pin
    # for both corners: the one whose arrival lies nearest the mean at the
    # worse of the two, as the procedures rank them.
    set mode $::env(MODE)
    set corners $::env(CORNERS)
    set text [read_text constraints/$mode.sdc]
    if {![regexp -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> variable clock]} {
      fail "constraints/$mode.sdc has no port budget against a mean arrival"
    }
    set pins {}
    foreach corner $corners {
      foreach row [split [string trim [read_text $reports/arrival_${mode}_$corner.txt]] \n] {
        switch [lindex $row 0] {
          mean {
            dict set means $corner [lindex $row 1]
          }
          port -
          register {
            lassign $row kind pin early late
            dict set pins $pin $corner [list $early $late]
            if {$kind eq "port"} {
              dict set ports $corner $pin [expr {($early + $late) / 2}]
            }
          }
        }
      }
    }
    set ranked {}
    dict for {pin times} $pins {
      if {[dict size $times] != [llength $corners]} {
        continue
      }
      set off 0.0
      dict for {corner pair} $times {
        lassign $pair early late
        set off [expr {max($off, abs(($early + $late) / 2 - [dict get $means $corner]))}]
      }
      lappend ranked [list $off $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off reference
    if {$reference eq ""} {
      fail "no register is on $clock at every corner"
    }

    set comment [list \
      "# Port budgets count from $clock at the register clock pin below, whose" \
      "# arrival lies nearest the mean at both corners. The mean is taken over the" \
      "# [dict size $pins] registers on $clock of the routed database with the extracted SPEF," \
      "# each counted midway between its early and late arrival." \
      "#   reference  $reference" \
      "#   corner     mean      reference, early and late   stream port registers" \
    ]
    foreach corner $corners {
      lassign [dict get $pins $reference $corner] early late
      set mids [lsort -real [dict values [dict get $ports $corner]]]
      lappend comment [format "#   %-9s  %.3f ns  %.3f and %.3f ns          %.3f to %.3f ns" $corner \
        [dict get $means $corner] $early $late [lindex $mids 0] [lindex $mids end]]
    }

    set words "-clock $clock -reference_pin \[get_pins {$reference}\]"
    set lines {}
    set sources 0
    foreach line [split $text \n] {
      if {[regexp {^source \S+$} $line]} {
        incr sources
      } elseif {$line eq [string trim $line] && [string match "set $variable *" $line]} {
        lappend lines {*}$comment
      } else {
        lappend lines [string map [list "{*}\$$variable" $words] $line]
      }
    }
    if {[string trim [lindex $lines end]] eq ""} {
      set lines [lrange $lines 0 end-1]
    }
    lappend lines "" "# Routed block" "set_propagated_clock \[all_clocks\]" ""
    set copy [join $lines \n]
    if {$sources != 1} {
      fail "constraints/$mode.sdc sources $sources files, not the procedures alone"
    }
    foreach line [lsearch -all -inline -not -glob $lines "#*"] {
      foreach word [list at_mean_arrival mean_clock_arrival \$$variable] {
        if {[string first $word $line] >= 0 || [regexp {^\s*source\s} $line]} {
          fail "the copy of constraints/$mode.sdc still holds: $line"
        }
      }
    }
    write_text $views/${design}_$mode.sdc $copy
  }

  sdf {
    set corner $::env(CORNER)
    read_corner_libraries $corner
    set ::clock_tree_built 1
    read_sdc_strict $views/${design}_$main_mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/${design}_$corner.spef
    write_sdf -no_timestamp $views/${design}_$corner.sdf
  }

  liberty {
    set corner $::env(CORNER)
    set mode $::env(MODE)
    read_corner_libraries $corner

    # Run-time copy of the mode's SDC
    # write_timing_model counts the clock port's driving cell into every arc,
    # so set_driving_cell is left out. The model hangs its arcs on clock
    # ports, and eng_clk is a clock on an inner pin, so it is deleted after
    # reading and the PLL clock reaches the engine flops through the rate mux
    # under the mode's case analysis. The port budgets are left out with it,
    # because they name eng_clk and the model ignores them anyway.
    set text [read_text constraints/$mode.sdc]
    set dropped {^\s*(set_driving_cell|source |set \w+ \[at_mean_arrival |set_(input|output)_delay)}
    set sdc $build/${design}_${mode}_model.sdc
    write_text $sdc [join [lsearch -all -inline -not -regexp [split $text \n] $dropped] \n]
    if {![regexp -- {-master_clock\s+(\w+)} $text -> master]} {
      fail "constraints/$mode.sdc: no master clock of eng_clk"
    }

    set ::clock_tree_built 1
    read_sdc_strict $sdc
    delete_generated_clock [get_clocks eng_clk]
    set_propagated_clock [all_clocks]

    # Clock ports and inputs
    # The clock ports and the budgeted inputs get the transition that the
    # budget's driver gives them on the routed block, so that the tree and
    # the input paths are timed as in sign-off without the driver's own
    # delay, which the top adds at the model's pin capacitance.
    foreach row [split [read_text $reports/arrival_${mode}_$corner.txt] \n] {
      if {[lindex $row 0] eq "transition"} {
        set port [get_ports [lindex $row 1]]
        foreach {edge side} {rise min rise max fall min fall max} slew [lrange $row 2 end] {
          set_input_transition -$edge -$side $slew $port
        }
      }
    }
    read_spef $views/${design}_$corner.spef
    set name ${design}_${mode}_$corner
    write_timing_model -library_name $name -cell_name $design $views/$name.lib
    set text [read_text $views/$name.lib]

    # Setup and hold at the inputs, with the derates
    # write_timing_model leaves the derates out. A check is not derated at
    # the top, so each budgeted input's setup and hold are timed again here,
    # from an input delay of 0 on the master clock and the driver's transition,
    # and replace the model's values. Delay arcs keep their nominal values
    # and take the chip's derates like any other cell.
    set_clock_uncertainty 0 [get_clocks $master]
    set_input_delay 0 -clock $master $stream_inputs
    set period [get_property [get_clocks $master] period]
    set checks {}
    foreach port $stream_inputs {
      set values {}
      foreach side {max min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
          if {![llength $ends]} {
            break
          }
          set slack [get_property [lindex $ends 0] slack]
          lappend values [format %.5f [expr {$side eq "max" ? $period - $slack : -$slack}]]
        }
      }
      if {[llength $values] == 4} {
        dict set checks [get_full_name $port] $values
      } elseif {[llength $values]} {
        fail "$name.lib: [get_full_name $port] is timed on one edge or for one check only"
      }
    }
    set pieces [split [string map [list "\n    pin(\"" \x01] $text] \x01]
    set patched 0
    for {set i 1} {$i < [llength $pieces]} {incr i} {
      set piece [lindex $pieces $i]
      set port [lindex [split $piece \"] 0]
      if {![dict exists $checks $port]} {
        continue
      }
      lassign [dict get $checks $port] setup_rise setup_fall hold_rise hold_fall
      foreach {check rise fall} [list setup $setup_rise $setup_fall hold $hold_rise $hold_fall] {
        set pattern [string map [list MASTER $master CHECK $check] {(related_pin : "MASTER";\s*timing_type : CHECK_rising;\s*rise_constraint\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[^"]*(")}]
        if {[regsub $pattern $piece "\\1$rise\\2$fall\\3" piece] != 1} {
          fail "$name.lib: $port has no $check arc on $master"
        }
      }
      lset pieces $i $piece
      incr patched
    }
    if {$patched != [dict size $checks]} {
      fail "$name.lib: $patched of [dict size $checks] timed inputs have a model pin"
    }
    set text [join $pieces "\n    pin(\""]

    # Outline area and supply pins
    # The model gives the sum of cell areas, without the semicolon, and
    # declares VDD and VSS as signal inputs. They become the outline's area
    # and pg_pins, as in the kit's SRAM models.
    set die [$block getDieArea]
    set area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    set edits [regsub {area : [0-9.]+ *\n} $text [format "area : %.3f;\n" $area] text]
    incr edits [regsub {(nom_voltage\s*:\s*([0-9.]+);\n)} $text \
      "\\1  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0);\n" text]
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      incr edits [regsub "pin\\(\"$supply\"\\) \{\[^\}\]*\}" $text \
        "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}" text]
    }
    if {$edits != 4} {
      fail "$name.lib: $edits of 4 edits made"
    }

    # Every port has an arc but the scan clock, which has no clock in a
    # functional mode, and the ports that the case analysis holds constant.
    set constant {}
    foreach port [get_ports *] {
      if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend constant [get_full_name $port]
      }
    }
    foreach piece [lrange [split [string map [list "\n    pin(\"" \x01] $text] \x01] 1 end] {
      set port [lindex [split $piece \"] 0]
      if {$port ni [concat scan_clk $constant] && [string first "timing()" $piece] < 0} {
        fail "$name.lib: $port has no arc"
      }
    }
    write_text $views/$name.lib $text
  }

  default {
    fail "no view $view"
  }
}

elapsed "$view view"
