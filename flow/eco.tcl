# ECO stage: the last slew, setup and hold misses repaired on the routed
# database, timed on its extracted wires, and only the touched nets routed again
#
# This part: the routed wires' parasitics (extracted in a session of its
# own by flow/extract.tcl, since extraction changes the database), fill
# taken out, repair_design, setup and hold repair, the new and resized cells
# legalized with every other cell locked, the wires of each net whose pins
# changed or moved destroyed, incremental global route of those nets and
# fill again. Writes 5_eco.unrouted.odb and the figures before the round
# (5_eco.pre.rpt); flow/eco_route.tcl routes it and writes 5_eco.odb, which
# the final stage reads, and 5_eco.rpt with the figures before and after.

source flow/corners.tcl
read_db $build/5_route.odb
source flow/settings.tcl
set_thread_count $threads
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# The top's global router needs M8 in its range (capacity nil) to keep M7's
# tracks over the partitions, as in its global-route stage.
if {$level eq "lmu_top"} {
  set_routing_layers -signal M2-M8 -clock M4-$top_layer
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-$top_layer 0.10
  set_global_routing_layer_adjustment M8 1.0
} else {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3-$top_layer 0.25
}
if {![grt::have_routes]} {
  error "$build/5_route.odb has no global route guides"
}

source flow/eco_common.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco.before.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set report_lines [eco_figures "routed"]

# What each cell and each net was before the round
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
array set before_master {}
array set before_location {}
array set before_pins {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_location([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set before_pins([$net getName]) [net_pins $net]
  }
}

# Fill out: it was placed in every free site ahead of the router. Each
# cell is remembered, so that those clear of the changed cells go back
# where they were: decap put in beside wires that are already routed
# breaks M1 spacing, and in a first trial the router met 4,757 violations
# after fill had been placed anew (lane, run a0-pass3).
set fill_cells {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set fill [llength $fill_cells]
puts "eco: $fill fill and decap cells taken out"

# Repair on the extracted wires. New nets get placement estimates.
global_route -start_incremental
# ECO_REPAIR=hold leaves slew and setup as routed. At the top, the buffers
# that those repairs add drive nets timed on placement estimates, which the
# router then lays on M3 through the lanes' channels: in run top-18 a BUFx2
# drove a slice request into the inbound partition, and setup went from
# -135.3 to -395.5 ps while hold repair alone closed.
# Input-port setup paths of a partition: hold buffers ahead of port
# buffers, and capture registers clocked later (flow/eco_port_paths.tcl);
# then register clock pins over the slew limit behind buffers of their own
# (flow/eco_clock_slew.tcl)
set eco_port_nets {}
if {$level ne "lmu_top"} {
  source flow/eco_port_paths.tcl
  source flow/eco_clock_slew.tcl
}
set eco_repair all
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} {
  set eco_repair $::env(ECO_REPAIR)
}
if {$eco_repair eq "all"} {
  repair_design -slew_margin 5 -cap_margin 5
  # Pin swaps and gate clones move pins between nets of unchanged cells, so
  # they are left out; every other change shows in the nets' pins below.
  # Setup repair only sizes and swaps cells. A buffer it adds or removes
  # makes a net that has no parasitics yet and is judged on wire-load
  # models (EST-0027): in run a0-pass11 a split decode net took the lane
  # from -17.4 to -31.4 ps once routed.
  repair_timing -setup -repair_tns 100 -setup_margin 2 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
} elseif {$eco_repair ne "hold"} {
  error "eco: ECO_REPAIR is all or hold, not $eco_repair"
}

# Port registers at the top, ahead of hold repair
if {$level eq "lmu_top"} {
  source flow/eco_port_registers.tcl
}
repair_timing -hold -hold_margin 4 -max_buffer_percent 2 -skip_pin_swap -skip_gate_cloning
foreach net $eco_port_nets {
  $net setDoNotTouch 0
}

# Only new and resized cells move: every other placed cell is locked.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$level eq "lmu_top"} {
  detailed_placement -max_displacement {1500 300}
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Boxes of the changed cells, by 5 um bucket, for the fill put back below
array set changed_buckets {}
foreach inst $changed {
  set box [$inst getBBox]
  for {set bx [expr {int([$box xMin] / double($units) / 5)}]} {$bx <= int([$box xMax] / double($units) / 5)} {incr bx} {
    for {set by [expr {int([$box yMin] / double($units) / 5)}]} {$by <= int([$box yMax] / double($units) / 5)} {incr by} {
      lappend changed_buckets($bx,$by) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Nets whose pins changed or moved lose their wires: nets of new, resized
# or moved cells, and every net whose set of pins differs from before
# (a removed buffer's surviving net, a split net).
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![info exists before_location($name)] || $before_location($name) ne [$inst getLocation]}]
  if {!$moved && [lsearch -exact $changed $inst] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# Cells beside a changed cell can lose their pins' access points to it,
# which stops the router (DRT-1231) on nets that were not touched, so the
# nets of every cell within a micron and a row of a changed one are routed
# again too.
proc eco_box_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::units)}] [expr {[$box yMin] / double($::units)}] \
    [expr {[$box xMax] / double($::units)}] [expr {[$box yMax] / double($::units)}]]
}
array set buckets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match FILLER_* [$inst getName]]} {
    continue
  }
  lassign [eco_box_um $inst] x0 y0 x1 y1
  for {set bx [expr {int($x0 / 5)}]} {$bx <= int($x1 / 5)} {incr bx} {
    for {set by [expr {int($y0 / 5)}]} {$by <= int($y1 / 5)} {incr by} {
      lappend buckets($bx,$by) $inst
    }
  }
}
set neighbours [dict create]
foreach inst $changed {
  lassign [eco_box_um $inst] x0 y0 x1 y1
  set x0 [expr {$x0 - 1.0}]
  set x1 [expr {$x1 + 1.0}]
  set y0 [expr {$y0 - 0.27}]
  set y1 [expr {$y1 + 0.27}]
  for {set bx [expr {int($x0 / 5)}]} {$bx <= int($x1 / 5)} {incr bx} {
    for {set by [expr {int($y0 / 5)}]} {$by <= int($y1 / 5)} {incr by} {
      if {![info exists buckets($bx,$by)]} {
        continue
      }
      foreach other $buckets($bx,$by) {
        lassign [eco_box_um $other] ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $neighbours] cells beside the changed ones"

set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set removed [expr {[array size before_master] - $fill}]
foreach inst [$block getInsts] {
  if {[info exists before_master([$inst getName])]} {
    incr removed -1
  }
}
puts [format "eco: %d cells new or resized, %d nets unrouted for rerouting, %d cells removed" \
  [llength $changed] $rewired $removed]
lappend report_lines [format "eco: %d cells new or resized, %d nets rerouted, %d cells removed" \
  [llength $changed] $rewired $removed]
global_route -end_incremental -congestion_report_file $build/5_eco.congestion.rpt

# Fill back where it was, clear of the changed cells, then plain filler
# (no decap, which has M1 shapes) in the sites left free
set restored 0
foreach cell $fill_cells {
  lassign $cell name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set clear 1
  for {set bx [expr {int($x / double($units) / 5)}]} {$clear && $bx <= int($x1 / double($units) / 5)} {incr bx} {
    for {set by [expr {int($y / double($units) / 5)}]} {$clear && $by <= int($y1 / double($units) / 5)} {incr by} {
      if {![info exists changed_buckets($bx,$by)]} {
        continue
      }
      foreach box $changed_buckets($bx,$by) {
        lassign $box cx0 cy0 cx1 cy1
        if {$cx0 < $x1 && $cx1 > $x && $cy0 < $y1 && $cy1 > $y} {
          set clear 0
          break
        }
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr restored
  }
}
puts "eco: $restored of $fill fill and decap cells back in place"
set fillers {}
foreach flavor {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
# The placer's grid is read from the database by detailed_placement, and
# filler_placement reuses it, so the grid is read again with the fill back
# in (every cell locked, nothing moves); without that the new filler
# overlapped the fill put back (DPL-0033).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix FILLER_ECO_ $fillers
global_connect
check_placement -verbose
# The router runs in sessions of its own (flow/eco_route.tcl), one for each
# round: a second detailed_route in the session that met DRT-1231 stood on
# its markers to its last pass (runs a0-pass7, a0-pass8 and a0-pass10).
# The figures so far go to 5_eco.pre.rpt for the route stage's report.
write_db $build/5_eco.unrouted.odb
set channel [open $build/5_eco.pre.rpt w]
foreach line $report_lines {
  puts $channel $line
}
close $channel
