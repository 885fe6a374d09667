# ASAP7 views for the OpenROAD stages: slow corner, three flavors, the register file

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build $::env(FLOW_BUILD)
}

# Physical views, only for a stage that starts from a netlist
if {[info exists read_physical] && $read_physical} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach file $::env(EXTRA_LEFS) {
      read_lef $file
    }
  }
}

# Timing views
# The kit's views have timing groups on output pins, which STA reports thousands of times.
suppress_message STA 1212
foreach flavor {LVT RVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach file $::env(EXTRA_LIBS) {
    read_liberty $file
  }
}
