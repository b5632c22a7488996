# Spare cells held against the spare stage: place, ties and reach of each kind
set limit 150.0
set bin_size 40.0

# Kinds by master name
set kinds {
  inverter {sg13g2_inv_*}
  nand2 {sg13g2_nand2_*}
  nor2 {sg13g2_nor2_*}
  and_or {sg13g2_a21oi_* sg13g2_a21o_* sg13g2_a22oi_*}
  or_and {sg13g2_o21ai_* sg13g2_o21a_*}
  xor2 {sg13g2_xor2_* sg13g2_xnor2_*}
  mux2 {sg13g2_mux2_*}
  buffer {sg13g2_buf_*}
  flop {sg13g2_dfrbp_*}
  clock_gate {sg13g2_slgcp_*}
  tielo {sg13g2_tielo*}
  tiehi {sg13g2_tiehi*}
}

# Only the first few misses of each sort are printed, then a count of the rest.
set misses {}
set counts {}
proc miss {sort message} {
  dict incr ::counts $sort
  if {[dict get $::counts $sort] <= 10} {
    lappend ::misses $message
  }
}
proc seen {message} {
  puts "SPARES: $message"
}
proc verdict {} {
  dict for {sort count} $::counts {
    if {$count > 10} {
      lappend ::misses "[expr {$count - 10}] more like the $sort misses above"
    }
  }
  foreach message $::misses {
    puts "SPARES MISS: $message"
  }
  if {[llength $::misses]} {
    puts "CHECK FAIL spares"
    exit 1
  }
  puts "CHECK PASS spares"
  exit 0
}
proc fatal {message} {
  miss fatal $message
  verdict
}

proc group_of {name} {
  if {[regexp {^spare_([A-Za-z0-9]+)_} $name -> group]} {
    return $group
  }
  return ""
}
proc kind_of {master} {
  foreach {kind patterns} $::kinds {
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        return $kind
      }
    }
  }
  return other
}
# Counts by kind, in the order of the kinds above
proc tally {counts} {
  set words {}
  foreach kind [concat [dict keys $::kinds] other] {
    if {[dict exists $counts $kind]} {
      lappend words "$kind [dict get $counts $kind]"
    }
  }
  return [join $words {, }]
}
proc um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Databases
foreach name {CHECK_ODB SPARES_ODB} {
  if {![info exists ::env($name)]} {
    fatal "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fatal "no database $::env($name)"
  }
}
set stage_db [odb::dbDatabase_create]
if {[catch {odb::read_db $stage_db $::env(SPARES_ODB)} message] || [$stage_db getChip] eq "NULL"} {
  fatal "cannot read $::env(SPARES_ODB): $message"
}
set stage [dict create]
foreach inst [[[$stage_db getChip] getBlock] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set stage [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
if {![dict size $stage]} {
  fatal "no spare cells in $::env(SPARES_ODB)"
}

if {[catch {read_db $::env(CHECK_ODB)} message] || [ord::get_db_block] eq "NULL"} {
  fatal "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
seen "$::env(CHECK_ODB) against the spare stage $::env(SPARES_ODB)"

# Cells of the design and spares
# Standard-cell area leaves out fill and decap (class CORE SPACER) but
# counts antenna cells and the spares themselves.
set cell_area 0.0
set spare_area 0.0
set logic_names {}
set logic_x {}
set logic_y {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER" || [string match {*_fill_*} [$master getName]]
      || [string match {*_decap_*} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $inst
  } elseif {$type eq "CORE"} {
    lassign [centre $inst] x y
    lappend logic_names $name
    lappend logic_x $x
    lappend logic_y $y
  }
}
if {![llength $spares]} {
  fatal "no spare cells in $::env(CHECK_ODB)"
}
if {![llength $logic_names]} {
  fatal "no cells of the design in $::env(CHECK_ODB)"
}

# Place against the spare stage
set found {}
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set found $name 1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss placement "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![dict exists $stage $name]} {
    miss placement "$name is not in the spare stage"
    continue
  }
  lassign [dict get $stage $name] stage_master stage_location stage_orient
  if {$master ne $stage_master} {
    miss placement "$name is $master, the spare stage has $stage_master"
  }
  if {[$inst getLocation] ne $stage_location || [$inst getOrient] ne $stage_orient} {
    miss placement [format "%s moved from (%.2f, %.2f) %s to (%.2f, %.2f) %s" $name \
      {*}[lmap value $stage_location {um $value}] $stage_orient {*}[lmap value [$inst getLocation] {um $value}] [$inst getOrient]]
  }
}

# A group whose cells are all gone is reported once.
set gone {}
set stage_groups {}
foreach name [dict keys $stage] {
  dict incr stage_groups [group_of $name]
  if {![dict exists $found $name]} {
    dict lappend gone [group_of $name] $name
  }
}
dict for {group names} $gone {
  if {$group ne "" && [llength $names] == [dict get $stage_groups $group]} {
    miss gone "group $group of the spare stage is gone ([llength $names] cells)"
  } else {
    foreach name $names {
      miss gone "$name of the spare stage is gone"
    }
  }
}

# Groups, use and ties
# A spare that drives any pin or port has been taken into use by a change.
# It keeps its place but leaves the reach figures, and its inputs are free.
set groups {}
set used {}
set by_kind {}
set free {}
foreach inst $spares {
  set name [$inst getName]
  set group [group_of $name]
  if {$group eq ""} {
    miss name "$name has no group in its name"
    continue
  }
  set master [[$inst getMaster] getName]
  set kind [kind_of $master]
  dict lappend groups $group $inst
  dict incr by_kind $kind

  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$kind in {tielo tiehi}} {
    continue
  }
  if {$loads} {
    lappend used "$name ($master) drives $loads pins"
    continue
  }
  dict lappend free $kind [list $name {*}[centre $inst]]

  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss tie "$pin is open"
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [string match spare_${group}_* [$driver getName]]
          && [kind_of [[$driver getMaster] getName]] in {tielo tiehi}} {
        set tied 1
      }
    }
    if {!$tied} {
      miss tie "$pin is on [$net getName], not on a tie cell of group $group"
    }
  }
}

foreach group [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $group]
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set mix {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
    dict incr mix [kind_of [[$inst getMaster] getName]]
  }
  seen [format "group %s at (%.2f, %.2f) to (%.2f, %.2f) um, %d cells: %s" $group $x0 $y0 $x1 $y1 \
    [llength $cells] [tally $mix]]
}
foreach line $used {
  seen "in use: $line"
}

# Reach of each kind
# Design cells are binned in squares. Only the spares within a bin's own
# nearest distance plus its diagonal can be nearest to a cell in it, so each
# cell is measured to those few.
set index 0
set bins {}
foreach x $logic_x y $logic_y {
  dict lappend bins "[expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]" $index
  incr index
}

proc farthest {candidates} {
  global bins bin_size logic_x logic_y
  set diagonal [expr {$bin_size * sqrt(2.0)}]
  set worst -1.0
  set worst_cell -1
  set worst_spare ""
  dict for {key members} $bins {
    lassign $key i j
    set centre_x [expr {($i + 0.5) * $bin_size}]
    set centre_y [expr {($j + 0.5) * $bin_size}]
    set nearest Inf
    set distances {}
    foreach spare $candidates {
      lassign $spare name x y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      lappend distances $distance
      set nearest [expr {min($nearest, $distance)}]
    }
    set near {}
    foreach spare $candidates distance $distances {
      if {$distance <= $nearest + $diagonal} {
        lappend near $spare
      }
    }
    foreach index $members {
      set cell_x [lindex $logic_x $index]
      set cell_y [lindex $logic_y $index]
      set best Inf
      foreach spare $near {
        lassign $spare name x y
        set distance [expr {hypot($x - $cell_x, $y - $cell_y)}]
        if {$distance < $best} {
          set best $distance
          set best_spare $name
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_cell $index
        set worst_spare $best_spare
      }
    }
  }
  return [list $worst $worst_cell $worst_spare]
}

set reach {}
foreach {kind patterns} $kinds {
  if {$kind in {tielo tiehi}} {
    continue
  }
  if {![dict exists $free $kind]} {
    miss reach "$kind: no unused spare"
    dict set reach $kind none
    continue
  }
  lassign [farthest [dict get $free $kind]] distance index spare
  set cell [lindex $logic_names $index]
  set x [lindex $logic_x $index]
  set y [lindex $logic_y $index]
  dict set reach $kind [format "%.1f" $distance]
  seen [format "%-10s %3d unused, farthest cell %s at (%.2f, %.2f) um, %.1f um from %s" \
    $kind [llength [dict get $free $kind]] $cell $x $y $distance $spare]
  if {$distance > $limit} {
    miss reach [format "%s: %s at (%.2f, %.2f) um is %.1f um from the nearest unused spare, limit %.0f" \
      $kind $cell $x $y $distance $limit]
  }
}

# Figures
seen "[dict size $groups] groups, [llength $spares] spare cells, [llength $used] in use"
seen "cells by kind: [tally $by_kind]"
seen [format "spare area %.0f um2, %.2f%% of %.0f um2 of standard cells without fill and decap" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
seen "farthest cell from an unused spare, um: [join [lmap {kind distance} $reach {list $kind $distance}] {, }]"
verdict
