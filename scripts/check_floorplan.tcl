# Holds a placed partition to its floorplan and scan targets (openroad, CHECK_ODB=build/LEVEL/3_place.odb)
# The chains are stitched after placement, so they are not checked here.

if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set level [$block getName]
set units [[$block getTech] getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# Rules of each partition: pin edges by prefix, and the edges a macro may stand on
switch $level {
  lmu_out_lane {
    set pin_edges {
      south {slc_* core_clk}
      north {dcmd_* done_* tx_* ack_* cfg_* stat_* wchk_* rst_n power_rst_n test_mode scan_*}
    }
    set macro_rules {{west MY} {east R0}}
  }
  lmu_inbound {
    set pin_edges {
      east {rx_*}
      south {wr_* wdone_* req_* dec_* rel_* ack_tx_* chk_* core_clk}
      west {stat_* rst_n test_mode scan_*}
    }
    set macro_rules {{west MY} {north *}}
  }
  default {
    puts "FAIL no floorplan rules for $level"
    exit 1
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
# A macro stands on an edge when less than a row is left between them, since
# the macro placer puts its pins on the M4 track grid.
set tolerance [expr {round(0.27 * $units)}]

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The target is 54% after routing. A placed database has not yet got the
# tree, hold repair and port buffers, so it is held to the routed target
# scaled by the placed-to-routed ratio that run a0-pass4 measured: 51.8% to
# 59.2% on the out-lane, 52.2% to 58.0% on the inbound partition.
set routed 0
if {[info exists ::env(CHECK_ODB)] && [regexp {(5_route|6_eco|6_final)[^/]*\.odb$} $::env(CHECK_ODB)]} {
  set routed 1
}
set target 54.0
if {!$routed} {
  set target [expr {$level eq "lmu_out_lane" ? 54.0 * 51.8 / 59.2 : 54.0 * 52.2 / 58.0}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $target) > 3.0} {
  fail [format "utilization %.1f%%, target %.1f%% +-3 (%s)" $utilization $target [expr {$routed ? "routed" : "placed"}]]
}
puts [format "utilization %.1f%% (target %.1f%% +-3, %s)" $utilization $target [expr {$routed ? "routed" : "placed"}]]

# Macros: edge, orientation and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macros"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set edges {}
  if {abs([$box xMin] - [$core xMin]) <= $tolerance} {lappend edges west}
  if {abs([$box xMax] - [$core xMax]) <= $tolerance} {lappend edges east}
  if {abs([$box yMax] - [$core yMax]) <= $tolerance} {lappend edges north}
  if {abs([$box yMin] - [$core yMin]) <= $tolerance} {lappend edges south}
  set allowed 0
  foreach rule $macro_rules {
    lassign $rule edge orientation
    if {$edge in $edges && [string match $orientation $orient]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    fail "macro $name at edges {$edges} in $orient breaks the rules {$macro_rules}"
  }
  if {"south" in $edges} {
    fail "macro $name stands on the south edge"
  }

  # The pin side is the west edge of the drawn macro, east once mirrored.
  set pin_side [expr {$orient in {MY R180} ? "east" : "west"}]
  set left [expr {[$box xMin] - round(($pin_side eq "west" ? 4.0 : 1.0) * $units)}]
  set right [expr {[$box xMax] + round(($pin_side eq "east" ? 4.0 : 1.0) * $units)}]
  set bottom [expr {[$box yMin] - round(1.0 * $units)}]
  set top [expr {[$box yMax] + round(1.0 * $units)}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      fail "[$other getName] lies in the keep-out of $name"
      break
    }
  }
}
puts "macros: [llength $macros]"

# Pins: edge by prefix, layer at most M6
foreach term [$block getBTerms] {
  set name [$term getName]
  set expected {}
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          fail "supply pin $name on [[$shape getTechLayer] getName], not M6"
        }
      }
    }
    continue
  }
  if {$expected eq ""} {
    fail "port $name has no edge rule"
    continue
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    set shape [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$layer > 6} {
      fail "port $name on a layer above M6"
    }
    set side {}
    if {[$shape xMin] <= [$die xMin]} {set side west}
    if {[$shape xMax] >= [$die xMax]} {set side east}
    if {[$shape yMin] <= [$die yMin]} {set side south}
    if {[$shape yMax] >= [$die yMax]} {set side north}
    if {$side ne $expected} {
      fail "port $name on the [expr {$side eq "" ? "inside" : $side}] side, expected $expected"
    }
  }
}

# Wiring: nothing above M6
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

# Scan flops, with SE reached from scan_en through buffers and inverters only
set scan_enable [$block findBTerm scan_en]
set reached {}
set queue [list [$scan_enable getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $reached [$net getName]]} {
    continue
  }
  dict set reached [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set flops 0
set plain 0
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  if {![string match SDF* [$master getName]]} {
    incr plain
    if {$plain <= 5} {
      fail "[$inst getName] is a plain flop ([$master getName])"
    }
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![dict exists $reached [$enable getName]]} {
    incr loose
    if {$loose <= 5} {
      fail "[$inst getName] has SE off scan_en"
    }
  }
}
if {$plain > 5 || $loose > 5} {
  fail "$plain plain flops and $loose scan flops off scan_en in all"
}
puts "flops: $flops, all scan flops: [expr {$plain == 0}]"
puts "chains: not stitched at this stage, not checked"

if {[llength $failures]} {
  puts "check_floorplan: $level FAILED ([llength $failures] findings)"
  exit 1
}
puts "check_floorplan: $level passed"
