# The out-lane's placed database, which has no clock tree; scripts/clock_report.tcl must fail on it
# openroad -exit -no_init tests/cases/clock_report_no_tree.tcl

set ::env(CLOCK_LEVELS) lmu_out_lane
set ::env(LMU_OUT_LANE_ODB) build/lmu_out_lane/3_place.odb
source scripts/clock_report.tcl
