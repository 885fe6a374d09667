# Top global route with its own layer settings, after a repair on the estimate, then reports

source flow/corners.tcl
# TOP_GRT_REROUTE names a database that an earlier session of this stage
# repaired and legalized and could not route; this session routes it whole
# and goes on with the stage's reports. TOP_GRT_SESSION counts the
# sessions: the first three repair slew on the global route, a fourth only
# routes (see the slew repair below).
set grt_reroute [expr {[info exists ::env(TOP_GRT_REROUTE)] && $::env(TOP_GRT_REROUTE) ne ""}]
set grt_session [expr {[info exists ::env(TOP_GRT_SESSION)] ? $::env(TOP_GRT_SESSION) : ($grt_reroute ? 2 : 1)}]
set grt_repair_sessions 3
if {$grt_reroute} {
  read_db $::env(TOP_GRT_REROUTE)
} else {
  read_db $build/5_cts.odb
}
source flow/settings.tcl
set_thread_count $threads
source flow/top_clock_report.tcl
source flow/top_clock_tree.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

source flow/top_rc.tcl
source flow/top_keepout.tcl

# Routing resources
# M1 is left to pin access, and M2 carries the follow-pins, so both keep
# more headroom, as in the partitions. Above M3 the top's wires are long
# and pass over few pins, so those layers keep less. Every east-west net
# crosses the strip between the lanes and the inbound partition on M2, M4
# or M6, since the partitions own M1 to M6 over their area. A region
# adjustment over the strip alone underflowed (GRT-0113) in the gcells at
# the partitions' edges, where those layers have no capacity, and gave
# them 65,530 tracks, so the setting is per layer.
#
# The global router blocks the top routing layer over a block whose layer
# below it is obstructed, so with M7 as the top layer it left no track over
# the partitions (run top-6 probe: 1,187,033 derated M7 tracks, about the
# area outside them). The range therefore ends on M8, which gets no
# capacity, and M7 keeps its tracks over the partitions as the plan needs
# for the slice buses. The detailed router stays on M2 to M7.
set_routing_layers -signal M2-M8 -clock M5-$top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.10
set_global_routing_layer_adjustment M8 1.0
# Resistance-aware layer assignment lifts the nets with the least slack to
# the upper, less resistive layers. In run top-8 the tree's estimate (every
# signal wire on M5) read -10.6 ps of setup and the global route's
# parasitics -448.0 ps on the same placement, with slews up to 1,150 ps on
# long wires, so the router's layers, not the placement, made the loss.
#
# The clock trunk's wide rule is taken off while this stage routes. With it,
# the router counted one feed of the rule as 200 tracks in the gcell of its
# tap's input in every attempt of run top-11 (capacity 15 to 18), which no
# congestion round removes, although the rule costs its nets two tracks; a
# rule without M1 stopped the resistance-aware pass instead (segmentation
# fault in getWireResistance). The clock layers, M5 to M7, still hold the
# trunk and the feeds.
# Clock cells held in place
# The tree's buffers, gates and registers are locked while repair buffers
# are legalized, so that no clock pin moves. In run top-9 an incremental
# route after repair laid the nets of moved cells, clock nets among them,
# on longer paths, and the top's latest register clock went from 496.2 to
# 572.8 ps.
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock]} {
      continue
    }
    if {[$master isSequential] || [regexp {^(clock_|clkbuf_|clkload|ICG)} [$inst getName]] \
      || [string match ICG* [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc legalize_around {held} {
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  # Repair buffers over the notch, the inbound partition or the lanes' band
  # go to the nearest useful edge first, as in the placement and tree
  # stages (flow/top_keepout.tcl).
  keepout_move
  # Repair puts buffers along long wires, over the partitions too, where
  # the nearest row can lie 70 um away (half a lane's height), so the
  # legalizer may move a cell that far.
  detailed_placement -max_displacement {1500 300}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  # Repair may upsize a held register in place, and a locked register that
  # then overlaps a locked neighbour is left as it is: in run top-19 an
  # SDFHx2 overlapped the next register of its bank, and the route stage
  # stopped on DPL-0033. Registers therefore move a few sites when the
  # placement check fails; the tree's buffers and gates stay locked.
  if {[catch {check_placement} message]} {
    puts "placement check after legalization: $message"
    foreach inst $held {
      if {![[$inst getMaster] isSequential]} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement -max_displacement {10 2}
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }
}

proc timing_lines {title} {
  set lines {}
  foreach scene {slow fast} {
    foreach delay {max min} {
      set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $delay]}]
      set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]}]
      lappend lines [format "%s: %s %s: worst slack %.1f ps, tns %.1f ps" $title $scene $delay $slack $tns]
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Repair ahead of the route, on the estimate
# Repair on the global route's parasitics legalized the whole top after
# each group of buffers (run top-12: no progress in 45 minutes), and repair
# on the estimate inside an incremental route failed twice in run top-13
# (a legalizer callback on a net the router did not know, then GRT-0013
# when setup repair removed a buffer it had just added). The tree stage
# has already repaired setup on the same fitted estimate, so this stage
# adds slew and capacitance margin for detours, and 10 ps of hold margin
# (20 ps reached the buffer cap of 5% in top-13), and then
# routes once. Setup, slew and hold left on the routed top go to sign-off
# and to the ECO stage on extracted wires.
# TOP_GRT_REPAIR=0 routes the tree stage's database as it stands.
set repair_enabled [expr {![info exists ::env(TOP_GRT_REPAIR)] || $::env(TOP_GRT_REPAIR) ne "0"}]
set repair [expr {$repair_enabled && !$grt_reroute}]
set post_repair [expr {$repair_enabled && $grt_session <= $grt_repair_sessions}]
if {$repair} {
  estimate_parasitics -placement
  set clock_lines [timing_lines "estimate before repair"]
  repair_design -slew_margin 20 -cap_margin 20
  # The buffer cap ends the call with RSZ-0060 once reached; the hold left
  # then stands in the reports below.
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
    puts "hold repair stopped: $message"
    lappend clock_lines "hold repair stopped: $message"
  }
  legalize_around [clock_cells]
  set clock_lines [concat $clock_lines [timing_lines "estimate after repair"]]
} elseif {$grt_reroute} {
  set channel [open $build/5_grt.first.lines]
  set clock_lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
} else {
  set clock_lines {}
}

set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
puts "global route: clock trunk rule off on [llength $ruled] nets"
global_route -congestion_iterations 50 -congestion_report_iter_step 10 \
  -congestion_report_file $build/5_grt.congestion.rpt -resistance_aware -verbose

# Clock arrivals and timing on the global route's parasitics, against the
# tree's estimate in 5_cts.rpt
estimate_parasitics -global_routing
set clock_lines [concat $clock_lines [top_clock_figures "global route"] [timing_lines "global route"]]

# Slew and capacitance repair on the global route's wires
# The repair ahead of the route reads every wire as M5, while the router
# lays many long top nets on M3 and M2 in the channels and the strip: run
# top-20 read 459 slew misses on the global route and 808 at sign-off, up
# to 739 ps, and its worst setup path (-136.9 ps) passed a 539 ps edge at
# load_slew19598. Slew and capacitance are therefore repaired once more on
# the global route's own parasitics, inside an incremental route, so that
# the new buffers' nets are routed and timed as they are made. As in the
# ECO stage, only new and resized cells move in the legalization; setup
# repair is left out, since buffer removal inside an incremental route
# stopped run top-13 (GRT-0013).
if {$post_repair} {
  array set before_master {}
  foreach inst [$block getInsts] {
    set before_master([$inst getName]) [[$inst getMaster] getName]
  }
  set slews_before [sta::max_slew_violation_count]
  # In trial top-22 and in run top-23 the router stopped on GRT-0183 (a
  # heap underflow in the 3D maze route) inside this step, on a net that
  # the repair had just made (top-22) and during the repair itself on
  # dcmd_data[63] (top-23). A whole route in the same session then aborted
  # in the router (top-23), so the stage keeps what the repair did,
  # legalizes it as below, writes it, and routes it whole in a new session
  # of this script. In top-23 the repair had made 26 cells when the error
  # came, and 578 slews stayed, so the new session repairs again on its own
  # whole route, up to the third session; a fourth only routes. The last
  # session writes the stage's reports and database.
  set incremental_error ""
  if {[catch {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
  } message]} {
    set incremental_error $message
    catch {global_route -end_incremental -congestion_report_file $build/5_grt.incremental.rpt}
  }
  set changed 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1500 300}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  if {$incremental_error eq ""} {
    if {[catch {global_route -end_incremental -congestion_report_file $build/5_grt.incremental.rpt} message]} {
      set incremental_error $message
    }
  }
  if {$incremental_error ne ""} {
    set next [expr {$grt_session + 1}]
    set line "session $grt_session: incremental route with slew repair stopped ($incremental_error) after $changed cells new or resized\
 (slew misses $slews_before before); the repaired top routed whole in session $next"
    puts $line
    lappend clock_lines $line
    write_db $build/5_grt.repaired.odb
    set channel [open $build/5_grt.first.lines w]
    puts $channel [join $clock_lines "\n"]
    close $channel
    exec env TOP_GRT_REROUTE=$build/5_grt.repaired.odb TOP_GRT_SESSION=$next \
      openroad -no_init -exit flow/top_grt.tcl >@ stdout 2>@ stderr
    exit
  }
  estimate_parasitics -global_routing
  set line "session $grt_session: slew repair on the global route: $changed cells new or resized,\
 slew misses $slews_before before, [sta::max_slew_violation_count] after"
  puts $line
  lappend clock_lines $line
  set clock_lines [concat $clock_lines [timing_lines "after slew repair"]]
}

# Antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build/5_grt.antenna.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $build/5_grt.antenna.rpt
}

# Reports
estimate_parasitics -global_routing
set report $build/5_grt.rpt
set channel [open $report w]
foreach scene {slow fast} {
  foreach delay {max min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $delay]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]}]
    set line [format "%s %s: worst slack %.1f ps, tns %.1f ps" $scene $delay $slack $tns]
    puts $line
    puts $channel $line
  }
}
foreach line [concat $clock_lines [top_clock_figures "end of stage"]] {
  puts $channel $line
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report

# The wide rule stays off for the detailed route too. At its tenth pass in
# run top-13 the router held 770 violations, 390 of them RECTONLY on M5
# where the doubled trunk and feed wires jog or meet a via; the tree was
# balanced on single-width M5 estimates, so the routed clock also follows
# its estimate more closely without the rule.
puts "clock trunk rule left off on [llength $ruled] nets for the detailed route"
write_db $build/5_grt.odb
