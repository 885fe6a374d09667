# B0 timing reserve: setup slack at SS into the flops that the B0 changes reach

proc fail {message} {
  puts "TIMING RESERVE FAIL: $message"
  exit 1
}

if {![info exists ::env(LEVEL)]} {
  fail "LEVEL is not set"
}
set level $::env(LEVEL)
set odb build/$level/3_place.odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
set sdc constraints/$level.func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
foreach file [list $odb $sdc] {
  if {![file readable $file]} {
    fail "$level: no $file"
  }
}
set reserve_ps 120.0

# Endpoints of each B0 change
# Flops are matched on the last level of the hierarchy, with any bit index
# and _reg suffix. Synthesis names a flop after the port that it drives, so
# the lane's hold_q may appear as slc_dec_hold and race_sent_write as
# stat_race_sent_write. The top's install grant ends in the final arbiter
# (u_transmit in lmu_top): the flit valid, the line lock and round-robin
# state, the credit-low flag, the credit count with its two compares, and the
# enable of the clock gate that loads the flit register.
if {[string match lmu_out_lane* $level]} {
  set groups {
    hold {scope {} flops {hold_q|slc_dec_hold} gates 0}
    race {scope {} flops {race_sent_write|stat_race_sent_write} gates 0}
  }
} elseif {[string match lmu_top* $level]} {
  set groups {
    install_grant {scope u_transmit flops {tx_valid_q|busy|locked|locked_pair|last_pair|credit_low|credits|credits_ge1|credits_ge2} gates 1}
  }
} else {
  fail "$level keeps no B0 reserve (lmu_out_lane and lmu_top do)"
}

# Design, Liberty of the flow's slow corner, constraints, parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set loading {
  read_db $odb
  if {[string match lmu_top* $level]} {
    suppress_message STA 1212
    source flow/top_libs.tcl
    foreach file [corner_libs SS] {
      read_liberty $file
    }
    set abstract_dir build/abstracts
    if {[info exists ::env(ABSTRACT_DIR)]} {
      set abstract_dir $::env(ABSTRACT_DIR)
    }
    foreach partition {lmu_out_lane lmu_inbound} {
      read_liberty $abstract_dir/${partition}_SS.lib
    }
  } else {
    source flow/platform.tcl
  }
  source flow/settings.tcl
  set_thread_count 2
  read_sdc $sdc
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
if {[catch $loading message]} {
  fail "$level: $message"
}

# A database with a clock tree (TritonCTS names its buffers clkbuf_*) is timed
# with propagated clocks, a placed one with ideal clocks as the flow does.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set_propagated_clock [all_clocks]
    break
  }
}

# Worst slack of each group
set verdict PASS
set figures {}
foreach {group rule} $groups {
  set scope [dict get $rule scope]
  set names [dict get $rule flops]
  set pattern [format {^(%s)(\[[0-9]+\])?(_reg)?(\[[0-9]+\])?$} $names]
  set pins {}
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set parts [split [string map {\\ {}} [$inst getName]] {./}]
    if {$scope ne "" && [lsearch -exact [lrange $parts 0 end-1] $scope] < 0} {
      continue
    }
    if {[dict get $rule gates] && [string match ICG* [$master getName]]} {
      set pin_name ENA
    } elseif {[$master isSequential] && [regexp $pattern [lindex $parts end]]} {
      set pin_name D
      incr flops
    } else {
      continue
    }
    if {[$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/$pin_name]
    if {![string is double -strict [get_property $pin slack_max]]} {
      set verdict FAIL
      puts "$group: [$inst getName]/$pin_name is not constrained"
    }
    lappend pins $pin
  }
  if {$flops == 0} {
    set verdict FAIL
    lappend figures "$group: no flop named $names"
    continue
  }

  # Paths from input ports (the lane's synchronous reset) are reported but
  # not held to the reserve: the spare gate goes ahead of the reset gating,
  # and those paths are signed off against their port budgets.
  set ports [find_timing_paths -from [all_inputs] -to $pins -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $ports] > 0} {
    set path [lindex $ports 0]
    puts [format "%s: from input ports, worst %.1f ps from %s (not held to the reserve)" $group \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  set paths [find_timing_paths -from [all_registers] -to $pins -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    set verdict FAIL
    lappend figures "$group: no timed path from a register"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  set to [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  if {$slack < $reserve_ps} {
    set verdict FAIL
  }
  puts [format "%s: %d endpoints, worst %.1f ps from %s to %s" $group [llength $pins] $slack $from $to]
  lappend figures [format "%s %.1f ps (%d endpoints, from %s)" $group $slack [llength $pins] $from]
}

puts "TIMING RESERVE $verdict: $level [join $figures {, }], reserve $reserve_ps ps at SS"
if {$verdict ne "PASS"} {
  exit 1
}
