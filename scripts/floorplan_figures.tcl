# Partition utilization and the top's channels between partitions (openroad)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set target_pct 54.0
set tolerance_pct 3.0
set channel_limit_um 12.0
set verdict PASS
set figures {}

proc fail {message} {
  puts "FLOORPLAN FIGURES FAIL: $message"
  exit 1
}

# Each database can be named on its own, as LMU_TOP_ODB.
proc load {level} {
  set file [setting [string toupper $level]_ODB build/$level/6_final.odb]
  if {![file readable $file]} {
    fail "$level: no $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    fail "$file holds [$block getName], not $level"
  }
  puts "$level: $file"
  return $db
}

# Partition utilization
# Standard cells, taps and macros over the core. Fill and decap cells are
# left out, since they only take up room that placement left free.
foreach level {lmu_out_lane lmu_inbound} {
  set db [load $level]
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  array unset area
  foreach group {cells taps macros} {
    set area($group) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    if {[$master isBlock]} {
      set group macros
    } elseif {$type eq "CORE_WELLTAP"} {
      set group taps
    } else {
      set group cells
    }
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set used [expr {$area(cells) + $area(taps) + $area(macros)}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "%s: cells %.0f um2, taps %.0f um2, macros %.0f um2 over a core of %.0f um2: %.1f%%" \
    $level $area(cells) $area(taps) $area(macros) $core_area $utilization]
  if {abs($utilization - $target_pct) > $tolerance_pct} {
    set verdict FAIL
  }
  lappend figures [format "%s %.1f%%" $level $utilization]
  odb::dbDatabase_destroy $db
}

# Channels
# Two partitions side by side, with their heights overlapping and no other
# partition between them, leave a plain channel of the top.
set db [load lmu_top]
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {lmu_out_lane lmu_inbound}} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 5} {
  fail "lmu_top places [llength $partitions] partitions, not 5"
}
set partitions [lsort -integer -index 1 $partitions]
set widths {}
foreach left $partitions {
  lassign $left left_name left_x0 left_y0 left_x1 left_y1
  set nearest {}
  foreach right $partitions {
    lassign $right right_name right_x0 right_y0 right_x1 right_y1
    if {$right_x0 <= $left_x0} {
      continue
    }
    if {min($left_y1, $right_y1) <= max($left_y0, $right_y0)} {
      continue
    }
    if {$nearest eq "" || $right_x0 < [lindex $nearest 1]} {
      set nearest $right
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set width [expr {double([lindex $nearest 1] - $left_x1) / $units}]
  puts [format "lmu_top: channel of %.2f um between %s and %s" $width $left_name [lindex $nearest 0]]
  if {$width > $channel_limit_um || $width < 0.0} {
    set verdict FAIL
  }
  lappend widths [format %.2f $width]
}
if {![llength $widths]} {
  fail "lmu_top has no partitions side by side"
}
lappend figures "channels [join $widths {, }] um"
odb::dbDatabase_destroy $db

puts "FLOORPLAN FIGURES $verdict: [join $figures {, }] (utilization $target_pct +-$tolerance_pct%, channels at most $channel_limit_um um)"
if {$verdict ne "PASS"} {
  exit 1
}
