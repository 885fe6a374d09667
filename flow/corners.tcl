# Slow and fast corners for the stages after placement

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build $::env(FLOW_BUILD)
}
set threads 4
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

source [file dirname [info script]]/top_libs.tcl

# The kit's views have timing groups on output pins, and some fast-corner
# cells have arcs that the slow views lack. Both are reported thousands of times.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# Each corner gets every flavor, the register file and the hardened
# partitions. EXTRA_LIBS names the partitions' slow views, and the fast
# views sit beside them.
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach file [corner_libs $name] {
    read_liberty -corner $corner $file
  }
  if {[info exists ::env(EXTRA_LIBS)]} {
    foreach file $::env(EXTRA_LIBS) {
      read_liberty -corner $corner [string map [list _SS.lib _$name.lib] $file]
    }
  }
}

# Partitions route on M1 to M6, the top adds M7.
if {$level eq "lmu_top"} {
  set top_layer M7
} else {
  set top_layer M6
}

set sdc constraints/$level.flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
