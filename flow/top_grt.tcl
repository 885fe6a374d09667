# Top global route with its own layer settings, then the partition flow's repair and reports

source flow/corners.tcl
read_db $build/5_cts.odb
source flow/settings.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# Layer resistance and capacitance fitted to the extracted wires
# The platform's values are fitted to blocks of short wires. On the routed
# top of run top-9, scripts/rc_fit.py fitted each layer's capacitance and
# resistance per micron to the extracted parasitics of the 11,785 signal
# nets of 20 um or more (routed lengths per layer from the DEF): the
# extraction gave 22% more capacitance than these layers' platform values
# (M5 to M7 0.22 to 0.23 fF/um against 0.15 to 0.18), so the repair below
# buffered too little, and the routed top had 1,402 slew misses at SS
# where the global route's estimate had met them. Via resistances stay
# the platform's.
foreach {layer resistance capacitance} {
  M2 3.32E-02 1.71E-01
  M3 3.18E-02 1.42E-01
  M4 1.93E-02 2.00E-01
  M5 1.88E-02 2.21E-01
  M6 1.02E-02 2.30E-01
  M7 1.19E-02 2.22E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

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
set_routing_layers -signal M2-M8 -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.10
set_global_routing_layer_adjustment M8 1.0
# Resistance-aware layer assignment lifts the nets with the least slack to
# the upper, less resistive layers. In run top-8 the tree's estimate (every
# signal wire on M5) read -10.6 ps of setup and the global route's
# parasitics -448.0 ps on the same placement, with slews up to 1,150 ps on
# long wires, so the router's layers, not the placement, made the loss.
global_route -congestion_iterations 50 -congestion_report_iter_step 10 \
  -congestion_report_file $build/5_grt.congestion.rpt -resistance_aware -verbose

# Clock arrivals on the global route's parasitics, against the tree's
# estimate in 5_cts.rpt: the top's registers and the partitions' clock pins.
proc grt_clock_report {} {
  set lines {}
  set values {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  set values [lsort -real $values]
  if {[llength $values]} {
    lappend lines [format "global route: top registers' clock arrival min %.1f, median %.1f, max %.1f ps over %d" \
      [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end] [llength $values]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/core_clk]
    lappend lines [format "global route: %s clock pin at %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

estimate_parasitics -global_routing
set clock_lines [grt_clock_report]

# Repair on the global route's parasitics
# TOP_GRT_REPAIR=0 writes the global route as it stands. In run top-8 the
# hold repair on these parasitics had not finished its first call after 40
# minutes (2,717 endpoints), and the top went on to detailed route without
# it.
set repair [expr {![info exists ::env(TOP_GRT_REPAIR)] || $::env(TOP_GRT_REPAIR) ne "0"}]
estimate_parasitics -global_routing
if {$repair} {
  repair_design
  repair_timing -setup -repair_tns 100
  # Hold is repaired by the tree stage on placement estimates, not here: in
  # run top-8 the first hold repair call on these parasitics (2,717
  # endpoints) printed no progress in 40 minutes. TOP_GRT_HOLD=1 runs it.
  if {[info exists ::env(TOP_GRT_HOLD)] && $::env(TOP_GRT_HOLD) eq "1"} {
    source flow/top_hold.tcl
    top_repair_hold 10 15
  }
  global_route -start_incremental
  # Repair puts buffers along long wires, over the partitions too, where the
  # nearest row can lie 70 um away (half a lane's height), so the legalizer
  # may move a cell that far.
  detailed_placement -max_displacement {1500 300}
  global_route -end_incremental -congestion_report_file $build/5_grt.repair.congestion.rpt
  # A second round on the rerouted nets
  # Buffers that repair put over a partition are legalized to the nearest
  # row, up to 70 um away, and the incremental route then lays the nets
  # anew: in run top-9 setup went from +0.1 to -118.5 ps and slews rose to
  # 731 ps after that step, and one of those buffers (wire7616) was left
  # at the end of a 264 um span that routed to 457 um. The same repair on
  # the new route and its legalized cells catches those spans.
  estimate_parasitics -global_routing
  set clock_lines [concat $clock_lines [grt_clock_report]]
  repair_design
  repair_timing -setup -repair_tns 100
  global_route -start_incremental
  detailed_placement -max_displacement {1500 300}
  global_route -end_incremental -congestion_report_file $build/5_grt.repair2.congestion.rpt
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
foreach line [concat $clock_lines [grt_clock_report]] {
  puts $channel $line
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report

write_db $build/5_grt.odb
