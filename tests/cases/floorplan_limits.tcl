# Databases just past the floorplan limits: a 12.3 um channel and a lane at 57.5% utilization
# openroad -exit tests/cases/floorplan_limits.tcl writes build/checks/cases/floorplan_*.odb (or CASE_DIR)

set out_dir build/checks/cases
if {[info exists ::env(CASE_DIR)]} {
  set out_dir $::env(CASE_DIR)
}
file mkdir $out_dir

# The top with lane 1 moved west, 12.3 um from lane 2
set db [odb::dbDatabase_create]
odb::read_db $db build/lmu_top/3_place.odb
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lmu_out_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lane [lindex [lsort -integer -index 0 $lanes] 1 1]
set right [lindex [lsort -integer -index 0 $lanes] 2 1]
set gap [expr {[[$right getBBox] xMin] - [[$lane getBBox] xMax]}]
set shift [expr {12300 * $units / 1000 - $gap}]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x - $shift}] $y
odb::write_db $db $out_dir/floorplan_wide_channel.odb
odb::dbDatabase_destroy $db

# The lane with its core cut from the top down to 57.5% utilization
set db [odb::dbDatabase_create]
odb::read_db $db build/lmu_out_lane/3_place.odb
set block [[$db getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set height [expr {round($used / 0.575 / [$core dx])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
odb::write_db $db $out_dir/floorplan_dense_lane.odb
odb::dbDatabase_destroy $db
