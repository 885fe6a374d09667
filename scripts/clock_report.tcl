# Clock tree record of each level: insertion delay, spread and port registers at SS and FF (openroad)

set script [file normalize [info script]]
set levels {lmu_out_lane lmu_inbound lmu_top}
set corners {SS FF}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set runs [setting SIGNOFF_RUNS build/signoff]
set work [setting CLOCK_DIR build/checks/clock_report]

# Each database and SDC can be named on its own, as LMU_TOP_ODB or LMU_TOP_SDC.
proc constraints {level} {
  return [setting [string toupper $level]_SDC constraints/$level.func.sdc]
}

if {![info exists ::env(CLOCK_LEVEL)]} {
  # Driver: one openroad session per level and corner
  file mkdir $work
  set verdict PASS
  set rows {}
  set failures {}
  foreach level [setting CLOCK_LEVELS $levels] {
    foreach corner $corners {
      set ::env(CLOCK_LEVEL) $level
      set ::env(CLOCK_CORNER) $corner
      set log $work/$level.$corner.log
      set failed [catch {exec [setting OPENROAD openroad] -no_init -threads 2 -exit $script >$log 2>@1}]
      unset ::env(CLOCK_LEVEL) ::env(CLOCK_CORNER)
      set channel [open $log]
      set lines [split [read $channel] "\n"]
      close $channel
      set done 0
      set failure ""
      foreach line $lines {
        if {[regexp {^ROW (.*)$} $line -> row]} {
          lappend rows $row
        } elseif {[regexp {^NOTE (.*)$} $line -> note]} {
          puts "$level $corner: $note"
        } elseif {[string match "LEVEL DONE*" $line]} {
          set done 1
        } elseif {[regexp {^LEVEL FAIL: (.*)$} $line -> message]} {
          set failure "$level $corner: $message"
        }
      }
      if {$failed || !$done} {
        set verdict FAIL
        if {$failure eq ""} {
          set failure "$level $corner: no result, see $log"
        }
        lappend failures $failure
      }
    }
  }

  # Table: latencies at register clock pins, then the port registers and
  # the macro clock pins against the mean of the same clock and corner
  set format "%-12s %-8s %-6s %-16s %6s %8s %8s %8s %8s   %s"
  if {[llength $rows]} {
    puts [format $format level clock corner pins count min mean max spread note]
  }
  set means {}
  foreach row $rows {
    lassign $row level clock corner group count low mean high note
    if {$group eq "registers"} {
      dict set means $level,$clock,$corner $mean
    }
  }
  foreach row $rows {
    lassign $row level clock corner group count low mean high note
    set spread [expr {$count > 0 ? [format %.1f [expr {$high - $low}]] : "-"}]
    puts [format $format $level $clock $corner $group $count $low $mean $high $spread $note]
  }

  # A partition's registers, seen from the top: the top's arrival at the
  # partition's clock pin plus the partition's own mean insertion delay
  foreach row $rows {
    lassign $row level clock corner group count low mean high note
    if {$level ne "lmu_top" || ![regexp {^pin (\S+) (\S+)$} $group -> instance partition]} {
      continue
    }
    if {![dict exists $means $partition,core_clk,$corner] || ![dict exists $means lmu_top,$clock,$corner]} {
      continue
    }
    set flat [expr {$mean + [dict get $means $partition,core_clk,$corner]}]
    set top_mean [dict get $means lmu_top,$clock,$corner]
    puts [format "%-12s %-8s %-6s %-16s mean %.1f ps, %+.1f ps from the top's own mean" \
      flat $clock $corner $instance $flat [expr {$flat - $top_mean}]]
  }

  foreach failure $failures {
    puts "$failure"
  }
  puts "CLOCK REPORT $verdict: [llength $rows] rows from [setting CLOCK_LEVELS $levels] at SS and FF"
  if {$verdict ne "PASS"} {
    exit 1
  }
  exit 0
}

# Worker: one level at one corner, as sign-off times them
set level $::env(CLOCK_LEVEL)
set corners [list $::env(CLOCK_CORNER)]
proc fail {message} {
  puts "LEVEL FAIL: $message"
  exit 1
}

# The sign-off run's layout with its extracted parasitics, else the flow's
# routed database with parasitics estimated from placement
set run $runs/$level
set odb [setting [string toupper $level]_ODB ""]
set extracted [expr {$odb eq "" && [file readable $run/layout/final.odb]}]
foreach corner $corners {
  if {![file readable $run/parasitics/$corner.spef]} {
    set extracted 0
  }
}
if {$extracted} {
  set odb $run/layout/final.odb
} elseif {$odb eq ""} {
  set odb build/$level/6_final.odb
}
set sdc [constraints $level]
foreach file [list $odb $sdc] {
  if {![file readable $file]} {
    fail "no $file"
  }
}

# Liberty of the corner, the partitions' views at the top
source flow/top_libs.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$corners
set abstract_dir [setting ABSTRACT_DIR build/abstracts]
foreach corner $corners {
  foreach file [corner_libs $corner] {
    read_liberty -corner $corner $file
  }
  if {$level eq "lmu_top"} {
    foreach partition {lmu_out_lane lmu_inbound} {
      read_liberty -corner $corner $abstract_dir/${partition}_$corner.lib
    }
  }
}
read_db $odb
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set_thread_count 2

if {$extracted} {
  foreach corner $corners {
    read_spef -corner $corner $run/parasitics/$corner.spef
  }
  set parasitics extracted
  puts "NOTE $odb with the run's SPEF"
} else {
  estimate_parasitics -placement
  set parasitics estimated
  puts "NOTE $odb with parasitics estimated from placement"
}

# The function mode, with the tree's latencies
set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
if {!$tree} {
  fail "$odb has no clock tree"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc: $message"
}
if {[info commands ::clock_arrival::latencies] eq ""} {
  fail "$sdc does not source the port budget helper (/opt/signoff/sdc.tcl)"
}
set_propagated_clock [all_clocks]

# Arrival of every register's active clock edge, midway between early and
# late, as the port budgets take it. Macros are listed apart.
set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macros]
set macro_pins {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ni $macros} {
    continue
  }
  set pins [get_pins -quiet -of_objects $inst -filter "is_clock==1"]
  if {![llength $pins]} {
    set pins [get_pins -quiet [get_full_name $inst]/core_clk]
  }
  lappend macro_pins {*}$pins
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [ps $low] [ps $mean] [ps $high]]
}

# Registers on port paths: those that a data input reaches and those that
# drive an output, found by the paths that the SDC times
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend inputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
  set pin [get_property $end startpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set skew_setup [format %.1f [sta::worst_clock_skew -setup]]
set skew_hold [format %.1f [sta::worst_clock_skew -hold]]
puts "NOTE worst clock skew of a timed path: setup $skew_setup ps, hold $skew_hold ps"

dict for {clock pins} $latencies {
  foreach corner $corners {
    set all {}
    set ports {}
    set worst_port {}
    dict for {pin times} $pins {
      if {![dict exists $times $corner]} {
        continue
      }
      set time [dict get $times $corner]
      lappend all $time
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $port_registers $name]} {
        lappend ports $time
        lappend worst_port [list $time $name]
      }
    }
    lassign [stats $all] count low mean high
    puts "ROW [list $level $clock $corner registers $count $low $mean $high $parasitics]"
    set mean_time [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    if {[llength $ports]} {
      set offsets [lmap time $ports {expr {$time - $mean_time}}]
      set sorted [lsort -real -index 0 $worst_port]
      set early [lindex $sorted 0 1]
      set late [lindex $sorted end 1]
      lassign [stats $offsets] count low offset high
      puts "ROW [list $level $clock $corner {port registers} $count $low $offset $high "against the mean, earliest $early, latest $late"]"
    }

    # Macro clock pins: the register files inside a partition, the
    # partitions' clock pins at the top
    foreach pin $macro_pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival $clock $corner]} {
        continue
      }
      set time [dict get $arrival $clock $corner]
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$level eq "lmu_top"} {
        puts "ROW [list $level $clock $corner "pin $name [get_property $cell ref_name]" 1 [ps $time] [ps $time] [ps $time] {}]"
      } else {
        lappend macro_times($clock,$corner) [expr {$time - $mean_time}]
      }
    }
    if {[info exists macro_times($clock,$corner)]} {
      lassign [stats $macro_times($clock,$corner)] count low offset high
      puts "ROW [list $level $clock $corner {macro pins} $count $low $offset $high {against the mean}]"
    }
  }
}
puts "LEVEL DONE: $level"
