# Placement stage: repair, legalization and timing at SS, from the global placement

source flow/platform.tcl
read_db $build/3_gpl.odb
source flow/settings.tcl

# Partitions route on M1 to M6, the top adds M7.
if {$level eq "lmu_top"} {
  set top_layer M7
} else {
  set top_layer M6
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set sdc constraints/$level.flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
read_sdc $sdc

# The fanout limit of the global placement stage, which the database does not keep
set_max_fanout 24 [current_design]

# Tie cells beside their loads
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $tie
}

# Port buffers
# Sign-off wants a buffer between every switching port and the logic it
# meets. Ports that reach only flops, buffers or macros are left alone, so
# the buffers land on the few control ports that feed gates directly.
set block [ord::get_db_block]
set plain_loads {^(BUF|HB|DFF|SDF|ASYNC|ICG|TIE)}
set units [[$block getTech] getDbUnitsPerMicron]
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp $plain_loads [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "port buffers: $port_buffers"

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Setup repair: sizing, threshold flavor and buffering of the failing paths
repair_timing -setup -repair_tns 100

# B0 race flop beside the hold flop
# The B0 change ORs the race term into the hold decision with a spare gate
# next to the hold flop, so the race flop's cone must end there too. Its
# output pin is on the far edge, which the placer would otherwise follow.
if {$level eq "lmu_out_lane"} {
  set hold_flop [[ord::get_db_block] findInst u_match/slc_dec_hold_reg]
  set race_flop [[ord::get_db_block] findInst u_match/stat_race_sent_write_reg]
  if {$hold_flop eq "NULL" || $race_flop eq "NULL"} {
    error "place: hold or race flop not found"
  }
  lassign [$hold_flop getLocation] hold_x hold_y
  $race_flop setLocation [expr {$hold_x + [[$hold_flop getMaster] getWidth]}] $hold_y
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set report $build/3_place.timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1

# Utilization and threshold flavors
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used 0.0
set cells 0
array set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    incr flavors($flavor)
  }
}
set summary [format "utilization %.1f%% (cells, taps and macros over %.0f um2 of core)\ncells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  [expr {100.0 * $used / $core_area}] $core_area $cells $flavors(L) $flavors(R) $flavors(SL) \
  [expr {100.0 * $flavors(SL) / max($cells, 1)}]]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel

write_db $build/3_place.odb
