# DEF of the placed level, for its picture
# The level's folder is FLOW_BUILD where it is set (a build under another
# FLOW_ROOT), else build/LEVEL.
set build build/$::env(LEVEL)
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build $::env(FLOW_BUILD)
}
read_db $build/3_place.odb
write_def $build/3_place.def
