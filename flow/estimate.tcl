# Netlist and estimated parasitics of a level from a database before routing,
# for flat timing while that level has no extracted parasitics

source flow/corners.tcl
set stage $::env(ESTIMATE_STAGE)
read_db $build/$stage.odb
source flow/settings.tcl
# The top's stages estimate its signal wires on M5 (flow/top_place.tcl).
if {$level eq "lmu_top"} {
  set_wire_rc -signal -layer M5
}
set_thread_count $threads
read_sdc $sdc

# Global route parasitics where the stage has them
set out $build/estimate
file mkdir $out
# Taps have no timing view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/$stage.v
if {[grt::have_routes]} {
  set source -global_routing
} else {
  set source -placement
}
# One file a corner, named after the scene
estimate_parasitics $source -spef_file $out/$stage.spef
file rename -force $out/${stage}_slow.spef $out/$stage.SS.spef
file rename -force $out/${stage}_fast.spef $out/$stage.FF.spef
puts "estimate: $stage with $source parasitics in $out"
