# Procedures shared by the OpenROAD stages

proc elapsed {step} {
  puts [format "FLOW TIME %-24s %6d s" $step [expr {[clock seconds] - $::flow_start}]]
}
set flow_start [clock seconds]

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_timing_libraries {} {
  global cell_lib macro_libs
  read_liberty $cell_lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# The slow and the fast corner, each with its own libraries
proc define_timing_corners {} {
  global kit cell_lib macro_masters
  define_corners slow fast
  read_liberty -corner slow $cell_lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $macro_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
}

# Nominal values go to every corner and to the database's layers. The
# corners named after them then get their capacitance scaled.
proc set_parasitics_estimate {{corners {}}} {
  global layer_rc cut_resistance signal_wire_rc clock_wire_rc corner_cap_scale
  foreach {via ohms} $cut_resistance {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set scales [list {} 1.0]
  foreach corner $corners {
    lappend scales [list -corner $corner] [dict get $corner_cap_scale $corner]
  }
  foreach {options scale} $scales {
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc {*}$options -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    lassign $signal_wire_rc resistance capacitance
    set_wire_rc {*}$options -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $clock_wire_rc resistance capacitance
    set_wire_rc {*}$options -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# Reads a mode's SDC with every object query held to find something. OpenSTA
# only warns about a pattern that matches nothing, so each pattern is queried
# on its own and an empty answer stops the flow.
proc read_sdc_strict {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::flow_loose_QUERY -quiet {*}$options $pattern]]} {
            error "QUERY $options $pattern matches nothing"
          }
        }
      }
      return [::flow_loose_QUERY {*}$args]
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_loose_$query ::$query
  }
  if {$status} {
    fail "$sdc: $message"
  }
}

# check_setup prints one line for each problem it finds. Spare flops hold their clock pin on a tie cell of their group until a
# change takes them into use, so they are the one kind of register allowed
# without a clock. A header left with no pins below it goes too.
proc require_constrained {mode} {
  sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set lines {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(spare_\S+)/CLK$} $line -> name]} {
      set pin [[[ord::get_db_block] findInst $name] findITerm CLK]
      if {[$pin getNet] ne "NULL" && [string match spare_* [[$pin getNet] getName]]} {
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
  set problems [join $problems \n]
  if {[string trim $problems] ne ""} {
    puts $problems
    fail "$mode: check_setup found unconstrained or badly clocked logic"
  }
}

proc require_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}

# Spare cells (spare_*) are left out, so that no step takes one for a cell
# of the design.
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && ![string match spare_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# The bits of a port, LSB first
proc bits_of {port} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid {direction nearest}} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up {set steps [expr {ceil($steps - 1e-6)}]}
    down {set steps [expr {floor($steps + 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {$steps * $grid}]
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}
