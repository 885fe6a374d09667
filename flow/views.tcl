# Hand-off views of a routed partition: one timing view per session and corner, LEF from the slow session

source [file dirname [info script]]/top_libs.tcl

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build $::env(FLOW_BUILD)
}
set corner $::env(CORNER)
set views $build/views
file mkdir $views

read_db $build/6_final.odb
suppress_message STA 1212
foreach file [corner_libs $corner] {
  read_liberty $file
}
read_spef $build/6_final.spef

# Constraints without drivers and loads
# write_timing_model counts the clock port's driving cell into every arc,
# which lets the top read hold some 25 ps better than flat timing does, and
# output loads are the top's to add. Both commands are ignored here, also
# where the SDC sources another file.
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
set sdc constraints/$level.flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
read_sdc $sdc
rename set_driving_cell {}
rename set_load {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Slew limit on the inputs
# The model's setup and hold values are scalars, so a slow edge at a pin
# costs nothing at the top, while inside the partition it slows the port's
# first cell: in run top-16 flat timing read 611 ps from the top's buffer to
# a lane's hold buffer behind wchk_addr[9], and the views hid 47 ps of it.
# Each input therefore carries the kit's limit for cell inputs
# (default_max_transition, 320 ps at every corner), to which the top's
# repair and sign-off then hold the top's wires.
set channel [open $views/${level}_$corner.lib]
set text [read $channel]
close $channel
set limit 320
regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text
set channel [open $views/${level}_$corner.lib w]
puts -nonewline $channel $text
close $channel

# LEF, netlist and GDS once, from the slow session
# M1 to M6 belong to the partition whatever its routing uses, so each gets
# an obstruction over the core before the abstract is written.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $build/6_final.v $views/$level.v
  file copy -force $build/6_final.gds $views/$level.gds
}
