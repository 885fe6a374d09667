# Clock figures of the top at SS: its registers, its port registers, the partitions seen flat

# Latest register clock arrival inside a partition, from its slow view
proc view_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\)[^\}]*\}[^\}]*\}[^\}]*\}[^\}]*max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} \
    $text -> value]} {
    error "no max_clock_tree_path on core_clk in $file"
  }
  return $value
}

proc view_insertions {} {
  set insertion {}
  foreach file $::env(EXTRA_LIBS) {
    dict set insertion [string map {_SS.lib {}} [file tail $file]] [view_insertion $file]
  }
  return $insertion
}

# Clock pins of the top's own registers on a clock, partitions left out
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Top registers that a data input reaches or that drive an output, as the
# port skew item of sign-off takes them in the function mode. Found once a
# session. The flow's constraints leave the test pins free, which would
# count every scan flop, so scan and test inputs are left out. The scan
# outputs stay in: each is driven by the last flop of its chain alone, and
# sign-off counts that flop (run top-20: u_lane0_reset/rst_n_out_reg at
# scan_out[33], 57.2 ps before the mean).
proc top_port_registers {} {
  if {[info exists ::top_port_register_names]} {
    return $::top_port_register_names
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $sources && ![regexp {^(scan_|test_mode)} $name]} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set names {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 50 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set ::top_port_register_names $names
  return $names
}

proc top_clock_figures {title} {
  set lines {}
  set insertion [view_insertions]
  set period [get_property [get_clocks core_clk] period]
  set window [expr {0.05 * $period}]
  set port_names [top_port_registers]
  foreach clock {core_clk ring_clk} {
    set times {}
    set port_times {}
    foreach pin [top_register_pins $clock] {
      set time [get_property $pin arrival_max_rise]
      lappend times $time
      if {[dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_times $time
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    lappend lines [format "%s: %s registers %d, earliest %.1f, mean %.1f, latest %.1f ps" $title $clock \
      [llength $times] [lindex $times 0] $mean [lindex $times end]]
    if {$clock eq "core_clk"} {
      set core_mean $mean
    }
    if {[llength $port_times]} {
      set port_times [lsort -real $port_times]
      set outside 0
      foreach time $port_times {
        if {abs($time - $mean) > $window} {
          incr outside
        }
      }
      lappend lines [format "%s: %s port registers %d, %+.1f to %+.1f ps from the mean, %d beyond +-%.1f ps" \
        $title $clock [llength $port_times] [expr {[lindex $port_times 0] - $mean}] \
        [expr {[lindex $port_times end] - $mean}] $outside $window]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $insertion $master]} {
      continue
    }
    set at_pin [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
    set view [dict get $insertion $master]
    lappend lines [format "%s: %s clock pin at %.1f ps, view insertion %.1f ps, registers seen flat at %.1f ps (%+.1f against the top's mean)" \
      $title [$inst getName] $at_pin $view [expr {$at_pin + $view}] [expr {$at_pin + $view - $core_mean}]]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}
