# Hold repair at the top, repeated while it gains
#
# One call of repair_timing -hold stops once its worst endpoint no longer
# improves (RSZ-0064). On the top-7 tree that left 2,409 endpoints failing
# after 83 buffers, most of them the D2D receive flops and the slices'
# command flops behind input ports, while a second call on the same
# database went on to repair them. The call is repeated, at most six times,
# while the fast corner's hold TNS still falls by more than a percent.
# Setup is never traded for hold here: endpoints that can only be mended at
# the cost of setup stay, and the stage's report lists them.

proc top_hold_tns {} {
  return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]
}

proc top_repair_hold {margin percent} {
  set lines {}
  set tns [top_hold_tns]
  for {set call 1} {$call <= 6 && $tns < 0.0} {incr call} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
    set after [top_hold_tns]
    lappend lines [format "hold repair call %d: fast hold TNS %.1f -> %.1f ps" $call $tns $after]
    puts [lindex $lines end]
    if {$after >= 0.0 || $after - $tns < 0.01 * abs($tns)} {
      break
    }
    set tns $after
  }
  return $lines
}
