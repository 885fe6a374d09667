# Views of a partition from its global-routed database, for the top's clock tree and routing before the partition is routed

# flow/views.tcl reads the routed database and its SPEF. Here read_db takes
# PARTITION_ODB instead, and read_spef is replaced by the global route's
# parasitics. FLOW_BUILD must be a folder of its own, because the netlist
# and a placeholder for the GDS are written there for views.tcl to copy.
# The placeholder is empty: a top built on these views has no GDS.
rename read_db views_read_db
proc read_db {path} {
  views_read_db $::env(PARTITION_ODB)
  file mkdir $::env(FLOW_BUILD)
  write_verilog $::env(FLOW_BUILD)/6_final.v
  close [open $::env(FLOW_BUILD)/6_final.gds w]
}

rename read_spef views_read_spef
proc read_spef {args} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}

source [file dirname [info script]]/views.tcl
