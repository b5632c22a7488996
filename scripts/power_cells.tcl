# Cell list of the routed block for the power breakdown: role, clock gate and unit of every instance

proc miss {message} {
  puts "POWER MISS: $message"
  exit 1
}

foreach name {POWER_ODB POWER_CELLS} {
  if {![info exists ::env($name)]} {
    miss "$name is not set"
  }
}
if {![file exists $::env(POWER_ODB)]} {
  miss "no database $::env(POWER_ODB)"
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Registered names carry their unit as the first hierarchy level. Synthesis
# leaves the logic cells unnamed.
proc unit_of_name {name} {
  if {[string first . $name] < 0} {
    return top
  }
  return [lindex [split $name .] 0]
}

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^sg13g2_s?lgcp_} $name]} {
    return gate
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
    return register
  }
  if {[regexp {^sg13g2_(fill|decap|antenna|tie)} $name] || ![llength [lsearch -all -inline -not -regexp \
    [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]]} {
    return physical
  }
  return logic
}

foreach inst [$block getInsts] {
  dict set kind $inst [kind_of [$inst getMaster]]
}

# Spare cells
# A cell whose every input is on a net driven by a tie cell never switches,
# and a spare flop's clock pin is on such a net, so these cells count apart.
foreach inst [$block getInsts] {
  if {[dict get $kind $inst] ni {logic register gate}} {
    continue
  }
  set inputs 0
  set tied 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr inputs
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        incr tied
        break
      }
    }
  }
  if {$inputs && $tied == $inputs} {
    dict set kind $inst spare
  }
}

# Clock network
# Every clock port is followed through the tree. A register or SRAM clock pin
# ends a branch, a latch gate passes its clock on, and any other cell reached
# on an input carries the clock to its outputs. Registers note the nearest
# engine clock gate (sg13g2_slgcp) above them; the rate mux gates
# (sg13g2_lgcp) are above every engine register and are not counted.
set role {}
set gate_of {}
set frontier {}
foreach port {pll_clk pll_div2_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "no clock port $port"
  }
  lappend frontier [list [$bterm getNet] -]
}
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net gate
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [dict get $kind $inst] {
        register {
          if {$pin in {CLK GATE}} {
            dict set role $inst register
            dict set gate_of $inst $gate
          }
        }
        gate {
          if {$pin eq "CLK"} {
            dict set role $inst clock_gate
            set below [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? [plain_name $inst] : $gate}]
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [list [$out getNet] $below]
              }
            }
          }
        }
        logic {
          set name [[$inst getMaster] getName]
          dict set role $inst [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $name] ? "clock_buffer" : "clock_mux"}]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] $gate]
            }
          }
        }
      }
    }
  }
  set frontier $next
}

# Units of the unnamed logic
# Each logic cell takes the unit of the nearest register, SRAM, clock gate
# or output port that it feeds, found by a search back from all of them at
# once, level by level.
set unit {}
set frontier {}
foreach inst [$block getInsts] {
  set found [dict get $kind $inst]
  if {$found in {register macro gate}} {
    set owner [unit_of_name [plain_name $inst]]
    dict set unit $inst $owner
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK A_CLK}} {
        lappend frontier [list [$iterm getNet] $owner]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend frontier [list [$bterm getNet] ports]
  }
}
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net owner
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict get $kind $inst] ne "logic" || [dict exists $role $inst] || [dict exists $unit $inst]} {
        continue
      }
      dict set unit $inst $owner
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [list [$input getNet] $owner]
        }
      }
    }
  }
  set frontier $next
}

# Table
set channel [open $::env(POWER_CELLS) w]
puts $channel "instance\tcell\trole\tclock_gate\tunit"
set counts {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set found [dict get $kind $inst]
  if {[dict exists $role $inst]} {
    set found [dict get $role $inst]
  } elseif {$found eq "register"} {
    miss "register $name is on no clock from a clock port"
  } elseif {$found eq "gate"} {
    miss "clock gate $name is on no clock from a clock port"
  }
  if {$found eq "macro"} {
    set found sram
  }
  set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : [unit_of_name $name]}]
  if {$found in {clock_buffer clock_mux clock_gate physical spare}} {
    set owner -
  }
  if {$found eq "logic" && ![dict exists $unit $inst]} {
    set owner unloaded
  }
  set gate [expr {[dict exists $gate_of $inst] ? [dict get $gate_of $inst] : "-"}]
  puts $channel [join [list $name [[$inst getMaster] getName] $found $gate $owner] \t]
  dict incr counts $found
}
close $channel
puts "POWER cells: [join [lmap {found count} [lsort -stride 2 $counts] {format "%s %d" $found $count}] {, }]"
