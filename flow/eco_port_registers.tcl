# Port registers at the top, levelled on the extracted routed wires

# Early port registers
# Sign-off holds every register on a port path within 5% of the period
# (47.15 ps) of the mean arrival, on the routed wires. The tree stage
# levels port registers on its estimate, and in run top-20 one, the chain
# end u_lane0_reset/rst_n_out_reg, was still reached 57.2 ps before the
# mean once routed. Each core_clk port register more than 45 ps early on
# the extracted wires gets x4 buffers ahead of its clock pin, one for every
# 25 ps beyond 20 ps early and at most four, ahead of hold repair, which
# then sees them. This session's times run about 7% above sign-off's, so
# 45 ps here is about 42 ps there: on top-20's routed database one register
# was beyond it (62.4 ps), as in sign-off, and 22 more between 40 and 45 ps.
source flow/top_clock_report.tcl
source flow/top_clock_tree.tcl
set port_names [top_port_registers]
set register_pins [top_register_pins core_clk]
set register_mean [mean [arrivals $register_pins]]
set port_delays {}
foreach pin $register_pins {
  if {![dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set early [expr {$register_mean - [arrival $pin]}]
  if {$early > 45.0} {
    lappend port_delays [list $pin $early [expr {min(4, int(ceil(($early - 20.0) / 25.0)))}]]
  }
}
foreach item $port_delays {
  lassign $item pin early count
  set iterm [sta::sta_to_db_pin $pin]
  for {set k 0} {$k < $count} {incr k} {
    delay_stage $iterm
  }
  set line [format "eco: port register %s %.1f ps before the mean of %.1f ps, %d buffers ahead" \
    [get_full_name $pin] $early $register_mean $count]
  puts $line
  lappend report_lines $line
}

# Late port registers
# A port register more than 45 ps after the mean is taken off its leaf
# net and clocked by a copy of the leaf buffer of its own, fed from the
# leaf buffer's input net, which saves the leaf net's load and wire. In
# run top-25, 26 registers of one slice's write unit were up to 48.6 ps
# late at sign-off (limit 47.15 ps), and this step only delayed early ones.
set port_advances {}
foreach pin $register_pins {
  if {![dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set late [expr {[arrival $pin] - $register_mean}]
  if {$late > 45.0} {
    lappend port_advances [list $pin $late]
  }
}
set advance_index 0
foreach item $port_advances {
  lassign $item pin late
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set line [format "eco: port register %s %.1f ps after the mean, no leaf buffer to copy" [get_full_name $pin] $late]
  } else {
    set leaf [$driver getInst]
    lassign [clock_centre [$iterm getInst]] x y
    clock_buffer [[$leaf getMaster] getName] [[$leaf findITerm A] getNet] [list $iterm] $x $y \
      clock_advance[incr advance_index]
    set line [format "eco: port register %s %.1f ps after the mean of %.1f ps, own copy of %s" \
      [get_full_name $pin] $late $register_mean [$leaf getName]]
  }
  puts $line
  lappend report_lines $line
}
