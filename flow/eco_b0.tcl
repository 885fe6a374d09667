# Stepping B0: the approved change of a level wired from its spare cells on
# the routed A0 database
#
# Reads B0_START (the routed database that A0's final stage reads, which
# the Makefile gives: 5_vt.odb for the lane, 5_eco.odb for the top; default
# build/LEVEL/5_eco.odb) and writes, in FLOW_BUILD (build/b0/LEVEL), the
# rewired database and DEF (5_eco.rewired.odb, .def) with the names of the
# rewired nets (5_eco.rewired.nets). flow/eco_b0_route.tcl routes those nets
# with every other wire held, and flow/eco_b0_splice.tcl writes 5_eco.odb,
# which the final stage then reads as for A0. With B0_ROUTE=0 the rewired
# database is written as 5_eco.odb, for a trial on a database from before
# detailed routing.

source flow/corners.tcl
set start build/$level/5_eco.odb
if {[info exists ::env(B0_START)]} {
  set start $::env(B0_START)
}
set route 1
if {[info exists ::env(B0_ROUTE)]} {
  set route $::env(B0_ROUTE)
}
read_db $start
source flow/settings.tcl
set_thread_count $threads
set db [ord::get_db]
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
file mkdir $build

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells and nets as A0 has them
array set before_cell {}
foreach inst [$block getInsts] {
  set before_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
array set before_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set before_pins([$net getName]) [net_pins $net]
  }
}

# Register of the RTL by the last level of its name, as the DFT stage finds
# the B0 flops: a _reg suffix, and the bit index before or after it
proc find_flop {scope names {bit ""}} {
  if {$bit eq ""} {
    set pattern [format {^(%s)(\[[0-9]+\])?(_reg)?(\[[0-9]+\])?$} $names]
  } else {
    set pattern [format {^(%s)(\[%d\](_reg)?|_reg\[%d\])$} $names $bit $bit]
  }
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set parts [split [plain [$inst getName]] /]
    if {[lindex $parts end-1] eq $scope && [regexp $pattern [lindex $parts end]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_b0: [llength $found] flops match $scope/($names)"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_b0: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The scan flops have QN only, and synthesis keeps the register's own value
# at D, so QN carries its complement.
proc flop_complement {flop} {
  if {[$flop findITerm QN] eq "NULL"} {
    error "eco_b0: [$flop getName] has no QN"
  }
  return [pin_net $flop QN]
}

# Spares
# A free spare has every input on its cluster's tie net. The change's own
# B0 cluster is used first, then the grid clusters nearest to its anchor.
set used_spares {}
proc take_spare {type anchor} {
  lassign $anchor x y
  set best {}
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [lsearch -exact $::used_spares $inst] >= 0} {
      continue
    }
    if {![string match ${type}_ASAP7_* [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie_lo [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {[string match spare_b0_${::change}_* $name]} {
      set distance -1.0
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_b0: no free spare $type for change $::change"
  }
  lappend ::used_spares $best
  return $best
}

# One spare gate: inputs in pin order, a new net on its output. The spares
# and their tie nets are dont_touch, which odb honours, so the flag is
# lifted around the edit.
set gates {}
proc gate {type inputs {output ""}} {
  set inst [take_spare $type $::anchor]
  set pins [dict get {OR2x2 {A B} AND2x2 {A B} AO21x1 {A1 A2 B} NAND2x1 {A B} NOR2x1 {A B} INVx1 {A}} $type]
  if {[llength $pins] != [llength $inputs]} {
    error "eco_b0: $type takes [llength $pins] inputs"
  }
  $inst setDoNotTouch 0
  foreach pin $pins net $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    set ::spare_tie([$inst getName]) $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $::block b0_${::change}_[llength $::gates]]
  }
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  lappend ::gates $inst
  puts "eco_b0: [$inst getName] ($type) at [centre $inst] takes [lmap net $inputs {$net getName}]"
  return $output
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_b0: [$net getName] has no driving cell"
}

# Loads of a net under one instance prefix, also behind the buffers and
# inverters on the net, each with the number of inversions on its way
proc loads_under {net prefix {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $prefix* [$inst getName]]} {
      lappend loads [list $iterm $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set loads [concat $loads [loads_under [pin_net $inst Y] $prefix $inverted]]
    } elseif {[regexp {^INV} $master]} {
      set loads [concat $loads [loads_under [pin_net $inst Y] $prefix [expr {!$inverted}]]]
    }
  }
  return $loads
}

# Change 1, lane: race_next joins the hold decision
# The race flop's D is race_next and the reset, the hold flop's D the hold
# term and the reset, so one OR of the two D nets is the B0 decision.
if {$level eq "lmu_out_lane"} {
  set change hold
  set hold [find_flop u_match {hold_q|slc_dec_hold}]
  set race [find_flop u_match {race_sent_write|stat_race_sent_write}]
  set anchor [centre $hold]
  set hold_d [$hold findITerm D]
  set decision [gate OR2x2 [list [pin_net $hold D] [pin_net $race D]]]
  move_pin $hold_d $decision

# Change 2, top: an install beat needs two credits
# install grant: each pair's valid, as the arbiter reads it, is gated with
# credits_ge2. The merges' valid flops give their complement, so a load
# that reads the complement takes an OR with the complement of credits_ge2,
# and one behind an inverter a NOR of the two. Loads outside the arbiter
# (the merge's own pop logic) keep the plain valid.
# beat 1's go: the A0 go already holds for one credit, so B0 ANDs it with
# two credits left after this cycle: S (credits >= 3, or two and one
# coming in), or I (two, or one and one coming in) in a cycle that sends
# nothing. The B0 RTL is written gate for gate the same way, since the
# proof compares every register state, and credits_ge2 without
# credits_ge1 is one that never occurs.
} elseif {$level eq "lmu_top"} {
  set change grant
  set valid_flop [find_flop u_transmit {tx_valid_q|busy}]
  set anchor [centre $valid_flop]
  set ge1_n [flop_complement [find_flop u_transmit credits_ge1]]
  set ge2_n [flop_complement [find_flop u_transmit credits_ge2]]
  set in_n [flop_complement [find_flop u_transmit credit_in]]
  foreach bit {0 1 2 3 4 5} {
    set count_n($bit) [flop_complement [find_flop u_transmit credits $bit]]
  }

  foreach merge {u_merge_low u_merge_high} {
    set valid_n [flop_complement [find_flop $merge out_valid]]
    set arbiter_loads [loads_under $valid_n u_transmit/]
    if {![llength $arbiter_loads]} {
      error "eco_b0: [$valid_n getName] reaches no cell of u_transmit"
    }
    set gated {}
    foreach load $arbiter_loads {
      lassign $load iterm inverted
      if {![dict exists $gated $inverted]} {
        dict set gated $inverted [gate [expr {$inverted ? "NOR2x1" : "OR2x2"}] [list $valid_n $ge2_n]]
      }
      move_pin $iterm [dict get $gated $inverted]
    }
  }

  set flit_gate NULL
  foreach inst [$block getInsts] {
    if {[string match u_transmit/u_flit_gate* [$inst getName]] && [$inst findITerm ENA] ne "NULL"} {
      set flit_gate $inst
    }
  }
  if {$flit_gate eq "NULL"} {
    error "eco_b0: no clock gate u_transmit/u_flit_gate"
  }
  set send [pin_net $flit_gate ENA]
  # The A0 go gets a net of its own, and the B0 AND drives the old net with
  # whatever buffers and loads it has.
  set go [$block findNet beat1_go]
  if {$go eq "NULL"} {
    error "eco_b0: no net beat1_go"
  }
  set go_a0 [odb::dbNet_create $block b0_grant_go_a0]
  move_pin [driver $go] $go_a0

  set idle_kept [gate NAND2x1 [list $ge2_n [gate OR2x2 [list $ge1_n $in_n]]]]
  set high [gate AND2x2 [list $count_n(5) $count_n(4)]]
  set middle [gate AND2x2 [list $count_n(3) $count_n(2)]]
  set low [gate OR2x2 [list $count_n(1) $count_n(0)]]
  set ge3 [gate NAND2x1 [list $high [gate AND2x2 [list $middle $low]]]]
  set sent_kept [gate OR2x2 [list $ge3 [gate NOR2x1 [list $ge2_n $in_n]]]]
  set kept [gate AO21x1 [list [gate INVx1 [list $send]] $idle_kept $sent_kept]]
  gate AND2x2 [list $go_a0 $kept] $go
} else {
  error "eco_b0: $level has no B0 change"
}
puts [format "eco_b0: change %s uses %d spare gates: %s" $change [llength $gates] [lmap inst $gates {$inst getName}]]
if {[llength $gates] > 30} {
  error "eco_b0: [llength $gates] gates, more than the 30 a change may take"
}

# Input order of the commutative spares
# A cluster's spare inputs had their V1 cuts side by side on the tie net's
# M2 tracks. Where two neighbouring cuts now serve different nets, neither
# can use the track between them, and a cut that cannot be moved (its M1
# enclosure stands out of the pin) may then have no free M3 track to leave
# by. spare_77_nor2_0/A sat so between spare_77_nand2_1/B and its own B in
# run b0-top-1. Each two-input gate (and the AO21's A1 and A2) therefore
# takes its inputs in the order that puts the most neighbouring cuts of a
# track on one net, the gates' own order where no swap gains.
proc via12_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getBottomLayer] eq [[$::block getTech] findLayer M1]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc pin_at {x y iterms} {
  foreach iterm $iterms {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M1" && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
        return $iterm
      }
    }
  }
  return ""
}

# Neighbouring cuts on a track as pairs of pins, per tie net
set track_pairs {}
foreach tie [lsort -unique [lmap inst $gates {set spare_tie([$inst getName])}]] {
  if {![info exists before_pins([$tie getName])]} {
    continue
  }
  set iterms {}
  foreach name $before_pins([$tie getName]) {
    set parts [split $name /]
    lappend iterms [[$block findInst [join [lrange $parts 0 end-1] /]] findITerm [lindex $parts end]]
  }
  set tracks {}
  foreach point [via12_points $tie] {
    lassign $point x y
    set iterm [pin_at $x $y $iterms]
    if {$iterm ne ""} {
      dict lappend tracks $y [list $x $iterm]
    }
  }
  dict for {y cuts} $tracks {
    set cuts [lsort -integer -index 0 $cuts]
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
      lappend track_pairs [list [lindex $left 1] [lindex $right 1]]
    }
  }
}

proc shared_pairs {} {
  set count 0
  foreach pair $::track_pairs {
    lassign $pair left right
    if {[$left getNet] eq [$right getNet]} {
      incr count
    }
  }
  return $count
}

proc swap_inputs {inst} {
  set first [$inst findITerm A]
  set second [$inst findITerm B]
  if {[$inst findITerm A1] ne "NULL"} {
    set first [$inst findITerm A1]
    set second [$inst findITerm A2]
  }
  set first_net [$first getNet]
  set second_net [$second getNet]
  $inst setDoNotTouch 0
  move_pin $first $second_net
  move_pin $second $first_net
  $inst setDoNotTouch 1
}

set swappable [lmap inst $gates {
  if {![regexp {^(OR2|AND2|NAND2|NOR2|AO21)x} [[$inst getMaster] getName]]} continue
  set inst
}]
set best [shared_pairs]
set improved 1
while {$improved} {
  set improved 0
  foreach first $swappable {
    foreach second [concat [list ""] $swappable] {
      if {$second eq $first} {
        continue
      }
      swap_inputs $first
      if {$second ne ""} {
        swap_inputs $second
      }
      set shared [shared_pairs]
      if {$shared > $best} {
        set best $shared
        set improved 1
        puts "eco_b0: inputs swapped on [$first getName] [expr {$second eq "" ? "" : [$second getName]}]"
        continue
      }
      swap_inputs $first
      if {$second ne ""} {
        swap_inputs $second
      }
    }
  }
}
puts "eco_b0: $best of [llength $track_pairs] neighbouring A0 cuts on a track share a net"

# Nets whose pins changed lose their wires and are routed again, and no
# wire of theirs may have stood on M1.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]} {
    lappend touched $net
  }
}
# M1 segments and patches in the nets' wires. A path that only starts on
# M1 and leaves by a via at once is a pin access, whose enclosure sits on
# the cell's M1 pin.
proc m1_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set points 0
        continue
      }
      if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
        continue
      }
      set layer [$decoder getLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M1"} {
        continue
      }
      if {$opcode == $odb::dbWireDecoder_RECT || [incr points] > 1} {
        incr count
      }
    }
  }
  return $count
}
set m1_shapes [m1_wires $touched]
puts "eco_b0: [llength $touched] nets rewired ([lmap net $touched {$net getName}]), $m1_shapes M1 segments among their A0 wires"
if {$m1_shapes > 0} {
  error "eco_b0: a rewired net had wires on M1, which a metal-only change must keep"
}

# No cell added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists before_cell($name)] || $before_cell($name) ne $now} {
    lappend changed $name
  }
}
set count_change [expr {[llength [$block getInsts]] - [array size before_cell]}]
if {[llength $changed] || $count_change} {
  error "eco_b0: cells added, moved or resized: [lrange $changed 0 9] ($count_change more cells than A0)"
}

# The rewired nets keep their A0 wires here, which the routing session
# reads for the places of their V1 cuts.
set channel [open $build/5_eco.rpt w]
puts $channel [format "eco_b0: %s change %s: %d spare gates (%s), %d nets rewired" $level $change [llength $gates] \
  [join [lmap inst $gates {$inst getName}] ", "] [llength $touched]]
puts $channel "eco_b0: no cell added, removed, resized or moved"
close $channel
if {$route} {
  write_db $build/5_eco.rewired.odb

  # The DEF reader refuses a non-default rule that lacks a routing layer
  # (the top's clock_trunk has none on M9 and above). In the DEF alone,
  # each such layer gets the layer's own width and spacing, since the
  # scratch session holds every net with a rule as special wiring anyway.
  foreach rule [$block getNonDefaultRules] {
    foreach layer [[$block getTech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$rule getLayerRule $layer] eq "NULL"} {
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  write_def $build/5_eco.rewired.def
  set channel [open $build/5_eco.rewired.nets w]
  puts $channel [join [lmap net $touched {$net getName}] \n]
  close $channel
  puts "eco_b0: wrote $build/5_eco.rewired.odb"
} else {
  write_db $build/5_eco.odb
  puts "eco_b0: wrote $build/5_eco.odb, not routed"
}
