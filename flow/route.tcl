# Detailed route stage: decap and filler in the free sites, then the router on the global route's guides

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build $::env(FLOW_BUILD)
}
set threads 4
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
if {$level eq "lmu_top"} {
  set top_layer M7
} else {
  set top_layer M6
}

read_db $build/5_grt.odb
set_thread_count $threads
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {![grt::have_routes]} {
  error "$build/5_grt.odb has no global route"
}

# Decap and filler
# Decap has M1 shapes that would break spacing to wires routed before it,
# so every free site is filled ahead of the router. Each flavor gets its
# own, to match the implant of the cells beside it.
set fillers {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build/5_route.drc.rpt -output_maze $build/5_route.maze.log \
  -drc_report_iter_step 10 -verbose 1

# Antennas, with the router once more after any repair
if {[check_antennas -report_file $build/5_route.antenna.rpt]} {
  repair_antennas -iterations 3
  detailed_route -output_drc $build/5_route.drc.rpt -output_maze $build/5_route.maze.log \
    -verbose 1
  check_antennas -report_file $build/5_route.antenna.rpt
}

write_db $build/5_route.odb
