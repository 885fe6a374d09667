# Placed out-lane stand-in whose spares meet share and reach, but no spare OR2, AND2 or AO21 is near the hold flop
# openroad -exit tests/cases/spares_b0_far.tcl writes build/checks/cases/spares_b0_far.odb (or CASE_DIR)

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir build/checks/cases
if {[info exists ::env(CASE_DIR)]} {
  set out_dir $::env(CASE_DIR)
}
file mkdir $out_dir

# Netlist: a chain of 480 inverters between the hold and race flops, and two
# tied clusters of spare OR2, AND2 and AO21
set cells 480
set lines [list "module lmu_out_lane (input clk, input a, output y);"]
for {set i 0} {$i <= $cells} {incr i} {
  lappend lines "  wire n$i;"
}
lappend lines "  wire tie0;" "  wire tie1;" "  wire hold;"
lappend lines "  SDFHx1_ASAP7_75t_L slc_dec_hold_reg (.CLK(clk), .D(a), .SE(tie0), .SI(tie0), .QN(hold));"
lappend lines "  assign n0 = hold;"
for {set i 0} {$i < $cells} {incr i} {
  lappend lines "  INVx1_ASAP7_75t_R u_inv$i (.A(n$i), .Y(n[expr {$i + 1}]));"
}
lappend lines "  SDFHx1_ASAP7_75t_L stat_race_sent_write_reg (.CLK(clk), .D(n$cells), .SE(tie0), .SI(tie0), .QN(y));"
foreach cluster {0 1} {
  lappend lines "  TIELOx1_ASAP7_75t_L spare_${cluster}_tie (.L(tie$cluster));"
  lappend lines "  OR2x2_ASAP7_75t_R spare_${cluster}_or2 (.A(tie$cluster), .B(tie$cluster));"
  lappend lines "  AND2x2_ASAP7_75t_R spare_${cluster}_and2 (.A(tie$cluster), .B(tie$cluster));"
  lappend lines "  AO21x1_ASAP7_75t_R spare_${cluster}_ao21 (.A1(tie$cluster), .A2(tie$cluster), .B(tie$cluster));"
}
lappend lines "endmodule"
set channel [open $out_dir/spares_b0_far.v w]
puts $channel [join $lines "\n"]
close $channel

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $out_dir/spares_b0_far.v
link_design lmu_out_lane
initialize_floorplan -site asap7sc7p5t -die_area {0 0 60 30} -core_area {1 1 59 29}

# Inverters on a 24 x 20 grid, clusters at a third and two thirds of the
# width, the race flop beside the second cluster and the hold flop 15 um
# above the first
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
proc put {inst x y} {
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
}
for {set i 0} {$i < $cells} {incr i} {
  put [$block findInst u_inv$i] [expr {1.5 + 2.3 * ($i % 24)}] [expr {1.08 + 1.35 * ($i / 24)}]
}
foreach {cluster x} {0 15.0 1 45.0} {
  set offset 0.0
  foreach role {tie or2 and2 ao21} {
    set inst [$block findInst spare_${cluster}_$role]
    put $inst [expr {$x + $offset}] 14.85
    set offset [expr {$offset + [[$inst getMaster] getWidth] / double($units)}]
  }
}
put [$block findInst stat_race_sent_write_reg] 45.0 16.2
put [$block findInst slc_dec_hold_reg] 15.0 27.0
write_db $out_dir/spares_b0_far.odb
