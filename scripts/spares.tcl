# Spare cells of a level: share of the cell area, the farthest placed cell from a spare, and the B0 clusters

proc fail {message} {
  puts "SPARES FAIL: $message"
  exit 1
}

if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
} elseif {[info exists ::env(LEVEL)]} {
  set odb build/$::env(LEVEL)/4_dft.odb
} else {
  fail "set LEVEL or ODB"
}
if {![file readable $odb]} {
  fail "no $odb"
}
set share_min_pct 2.0
set share_max_pct 3.0
set reach_um 30.0
set b0_reach_um 10.0

# Spares are the instances whose name starts with spare_, which is how the
# flow names every spare cell it inserts.
set prefix spare_

if {[catch {read_db $odb} message]} {
  fail "$odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no design"
}
set units [[$block getTech] getDbUnitsPerMicron]

# Placed standard cells, without taps, fillers and end caps
set cell_area 0.0
set spare_area 0.0
set spares {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $centre
  } else {
    lappend cells [list [string map {\\ {}} [$inst getName]] {*}$centre]
  }
}
if {$cell_area == 0.0} {
  fail "[$block getName]: no placed standard cell in $odb"
}
set share [expr {100.0 * $spare_area / $cell_area}]
set name [$block getName]
if {[llength $spares] == 0} {
  fail [format "%s: no spare cell (no instance named %s*) among %d placed cells of %.1f um2" \
    $name $prefix [llength $cells] $cell_area]
}

# Farthest cell, by Manhattan distance between centres
# Spares are binned on a square grid, and each cell searches rings of bins
# outwards until no nearer spare can remain.
set bin 10.0
foreach spare $spares {
  lassign $spare x y
  dict lappend bins "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]" $spare
}
set die [$block getDieArea]
set rings_max [expr {int(ceil(max([$die dx], [$die dy]) / double($units) / $bin)) + 1}]

set farthest 0.0
set farthest_cell ""
foreach cell $cells {
  lassign $cell cell_name x y
  set column [expr {int(floor($x / $bin))}]
  set row [expr {int(floor($y / $bin))}]
  set best Inf
  for {set ring 0} {$ring <= $rings_max} {incr ring} {
    if {($ring - 1) * $bin > $best} {
      break
    }
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring || ![dict exists $bins "[expr {$column + $i}],[expr {$row + $j}]"]} {
          continue
        }
        foreach spare [dict get $bins "[expr {$column + $i}],[expr {$row + $j}]"] {
          lassign $spare spare_x spare_y
          set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_cell [format "%s at (%.1f, %.1f)" $cell_name $x $y]
  }
}

set verdict PASS
if {$share < $share_min_pct || $share > $share_max_pct || $farthest > $reach_um} {
  set verdict FAIL
}

# Spare logic must have every input on a tie cell, so that it holds still
# until an ECO frees it.
set loose {}
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set net [$term getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend loose [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  set verdict FAIL
}

# B0 clusters: an OR2, an AND2 and an AO21 among the spares near each flop
# that a B0 change reaches. The flops are found by the last level of their
# name, as the timing reserve script finds them.
if {[string match lmu_out_lane* $name]} {
  set changes {
    hold {scope {} flops {hold_q|slc_dec_hold}}
    race {scope {} flops {race_sent_write|stat_race_sent_write}}
  }
} elseif {[string match lmu_top* $name]} {
  set changes {
    grant {scope u_transmit flops {tx_valid_q|busy}}
  }
} else {
  set changes {}
}
set b0_figures {}
foreach {change rule} $changes {
  set pattern [format {^(%s)(\[[0-9]+\])?(_reg)?(\[[0-9]+\])?$} [dict get $rule flops]]
  set scope [dict get $rule scope]
  set found 0
  foreach inst [$block getInsts] {
    set parts [split [string map {\\ {}} [$inst getName]] {./}]
    if {![[$inst getMaster] isSequential] || ![regexp $pattern [lindex $parts end]] ||
        ($scope ne "" && [lsearch -exact [lrange $parts 0 end-1] $scope] < 0)} {
      continue
    }
    incr found
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set worst 0.0
    foreach kind {OR2 AND2 AO21} {
      set best Inf
      foreach spare [$block getInsts] {
        if {![string match $prefix* [$spare getName]] || ![string match ${kind}x* [[$spare getMaster] getName]]} {
          continue
        }
        set spare_box [$spare getBBox]
        set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2.0 / $units - $x) + abs(([$spare_box yMin] + [$spare_box yMax]) / 2.0 / $units - $y)}]
        set best [expr {min($best, $distance)}]
      }
      set worst [expr {max($worst, $best)}]
    }
    if {$worst > $b0_reach_um} {
      set verdict FAIL
    }
    lappend b0_figures [format "%s %.1f um from %s" $change $worst [string map {\\ {}} [$inst getName]]]
  }
  if {$found == 0} {
    set verdict FAIL
    lappend b0_figures "$change: no flop named [dict get $rule flops]"
  }
}

set line [format "SPARES %s: %s spare area %.2f%% (%.2f of %.2f um2, %d spares), farthest cell %.1f um from a spare (%s), limits %.0f to %.0f%% and %.0f um" \
  $verdict $name $share $spare_area $cell_area [llength $spares] $farthest $farthest_cell \
  $share_min_pct $share_max_pct $reach_um]
if {[llength $changes]} {
  append line [format ", B0 OR2, AND2 and AO21 within %.0f um: %s" $b0_reach_um [join $b0_figures {, }]]
}
if {[llength $loose]} {
  append line [format ", %d spare inputs off a tie cell (%s)" [llength $loose] [join [lrange $loose 0 4] {, }]]
}
puts $line
if {$verdict ne "PASS"} {
  exit 1
}
