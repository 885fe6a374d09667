# Tree stage, sourced by flow/cts.tcl: registers behind the input ports that
# CTS_PORT_REGISTERS names, clocked ahead of the mean register arrival
#
# The partition's port window lets every input arrive as early as the mean
# register arrival (an earliest input delay of 0 against at_mean_arrival).
# A register behind such a pin that is clocked after the mean therefore
# needs hold delay between the pin and its data input. In run a0-pass7 the
# inbound partition's request registers sat about 30 ps after the mean at
# FF, and hold repair put four BUFx2 behind each request pin: 151 ps at SS,
# which the partition's timing view passes to the top's setup path from the
# slice request registers (top-21: -111.6 ps there).
#
# Each such register that arrives later than PORT_LEAD_PS ahead of the mean
# moves, in groups of at most 16 within a 30 um box, to a clock buffer of its
# own. The buffer is fed from the tree net that arrives no later than the
# target less the buffer's own delay and comes nearest to it (20 um counts
# as 1 ps, as for the register files). A group still more than 6 ps late
# then moves once to an earlier net, and a group more than 6 ps early gets
# up to four x4 buffers ahead of its own. Leaf buffers left without a load
# are removed. Sign-off holds port registers within 47.15 ps of the mean, so
# the lead stays well inside that; inside the partition the request path
# keeps its budget of 377 ps less the lead.

set port_lead_ps 30.0
# Trials may set another lead; the flow does not.
if {[info exists ::env(CTS_PORT_LEAD_PS)]} {
  set port_lead_ps $::env(CTS_PORT_LEAD_PS)
}
set port_buffer_ps 22.0
set port_group_size 16
set port_group_box 30.0

proc register_latencies {} {
  set values {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
      lappend values [arrival $pin]
    }
  }
  return $values
}

# Clock pins of the registers whose data inputs the ports reach
set port_ports [get_ports $::env(CTS_PORT_REGISTERS)]
if {![llength $port_ports]} {
  error "CTS_PORT_REGISTERS ($::env(CTS_PORT_REGISTERS)) names no port"
}
set port_clock_pins {}
array set port_seen {}
foreach pin [get_fanout -from $port_ports -flat -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[info exists port_seen($name)]} {
    continue
  }
  set port_seen($name) 1
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[get_property $clock_pin is_register_clock]} {
      lappend port_clock_pins $clock_pin
    }
  }
}
set all_mean [mean [register_latencies]]
set port_target [expr {$all_mean - $port_lead_ps}]
set port_late {}
foreach pin $port_clock_pins {
  if {[arrival $pin] > $port_target} {
    lappend port_late $pin
  }
}
set port_before [mean_arrival $port_clock_pins]
puts [format "port registers behind %s: %d, mean arrival %.1f ps against %.1f ps for all registers; %d later than %.1f ps" \
  $::env(CTS_PORT_REGISTERS) [llength $port_clock_pins] $port_before $all_mean [llength $port_late] $port_target]

# Groups: registers sorted along x, then y; a register joins the open group
# while the group stays within the box and below the size.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set units [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
set located {}
foreach pin $port_late {
  lassign [pin_location $pin] x y
  lappend located [list $pin $x $y]
}
set located [lsort -real -index 2 [lsort -real -index 1 $located]]
set port_groups {}
set remaining $located
while {[llength $remaining]} {
  lassign [lindex $remaining 0] seed seed_x seed_y
  set group {}
  set rest {}
  foreach entry $remaining {
    lassign $entry pin x y
    if {[llength $group] < $port_group_size && abs($x - $seed_x) <= $port_group_box && abs($y - $seed_y) <= $port_group_box} {
      lappend group $entry
    } else {
      lappend rest $entry
    }
  }
  lappend port_groups $group
  set remaining $rest
}

# Taps: the tree's nets as they stand, without the register files' own nets
set port_candidates {}
set source_port [lindex [get_property [get_clocks core_clk] sources] 0]
foreach net [tree_nets [[$block findBTerm [get_full_name $source_port]] getNet]] {
  if {[string match clock_tap_net_* [$net getName]]} {
    continue
  }
  set net_arrival {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set net_arrival [arrival [get_pins [$iterm getName]]]
    }
  }
  if {$net_arrival eq ""} {
    continue
  }
  set box [$net getTermBBox]
  lappend port_candidates [list $net $net_arrival [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# The tap: the net nearest the goal among those that arrive no later
proc early_tap {candidates goal x y} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    if {$arrival > $goal} {
      continue
    }
    set cost [expr {$goal - $arrival + 0.05 * (abs($net_x - $x) + abs($net_y - $y))}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival]
    }
  }
  if {$best eq ""} {
    return [nearest_tap $candidates $goal $x $y]
  }
  return [lrange $best 1 2]
}

set port_hung {}
array set port_old_nets {}
foreach group $port_groups {
  set xs {}
  set ys {}
  set iterms {}
  set pins {}
  foreach entry $group {
    lassign $entry pin x y
    lappend xs $x
    lappend ys $y
    set iterm [sta::sta_to_db_pin $pin]
    set port_old_nets([[$iterm getNet] getName]) [$iterm getNet]
    lappend iterms $iterm
    lappend pins $pin
  }
  set x [mean $xs]
  set y [mean $ys]
  lassign [early_tap $port_candidates [expr {$port_target - $port_buffer_ps}] $x $y] net tap_arrival
  set buffer [clock_buffer BUFx4_ASAP7_75t_L $net $iterms $x $y]
  lappend port_hung [list $buffer $pins $tap_arrival $x $y]
}
estimate_parasitics -placement

# A group still late moves once to an earlier tap; a group early by more
# than 8 ps then gets x4 buffers ahead of its own, at most four.
set port_delays 0
foreach entry $port_hung {
  lassign $entry buffer pins tap_arrival x y
  set miss [expr {[mean_arrival $pins] - $port_target}]
  if {$miss > 6.0} {
    lassign [early_tap $port_candidates [expr {$tap_arrival - $miss}] $x $y] net
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
  }
  for {set added 0} {$added < 4 && $port_target - [mean_arrival $pins] > 6.0} {incr added} {
    set input [$buffer findITerm A]
    clock_buffer BUFx4_ASAP7_75t_L [$input getNet] [list $input] $x $y
    incr port_delays
    estimate_parasitics -placement
  }
}

# Leaf buffers left without a load
set port_removed 0
foreach name [array names port_old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {!$loads && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr port_removed
  }
}
estimate_parasitics -placement

set all_mean [mean [register_latencies]]
set port_lines {}
lappend port_lines [format "port registers behind %s: %d of %d moved in %d groups to buffers of their own, %d delay buffers ahead of them, %d leaf buffers left without a load removed" \
  $::env(CTS_PORT_REGISTERS) [llength $port_late] [llength $port_clock_pins] [llength $port_groups] $port_delays $port_removed]
lappend port_lines [format "port registers behind %s: mean arrival %.1f ps before, %.1f ps after (earliest %.1f ps, latest %.1f ps), all registers' mean %.1f ps" \
  $::env(CTS_PORT_REGISTERS) $port_before [mean_arrival $port_clock_pins] \
  [tcl::mathfunc::min {*}[lmap pin $port_clock_pins {arrival $pin}]] \
  [tcl::mathfunc::max {*}[lmap pin $port_clock_pins {arrival $pin}]] $all_mean]
foreach line $port_lines {
  puts $line
  lappend gate_report $line
}
