# Parasitics of a routed database in a session of its own
#
# Extraction changes the database in memory (the final stage writes its
# database ahead of it for that reason), so a stage that goes on editing
# reads the SPEF written here instead. EXTRACT_ODB names the database,
# EXTRACT_SPEF the file written.

set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/top_libs.tcl
foreach file [corner_libs SS] {
  read_liberty $file
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach file $::env(EXTRA_LIBS) {
    read_liberty $file
  }
}
read_db $::env(EXTRACT_ODB)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
