# Scan chains reordered by clock arrival once the tree is built
#
# Stitched by location, a chain steps between gated and free branches whose
# arrivals differ by up to 130 ps, and every hop into a later branch needs
# hold buffers (6,120 on the top in run top-6, most of them on scan hops).
# Here each chain keeps its flops and ports, but visits them in windows of
# clock arrival from the latest to the earliest, nearest neighbour first
# within a window. A hop then lands at most one window later than the flop
# that launches it, which the flop's own clock to output covers. The chain
# starts at the flop nearest its scan input, and the last window is walked
# back from the scan output, so that neither port sees a long wire.
#
# Expects $build, $block and $units, a built tree with propagated clocks,
# and $build/4_dft.chains. Writes $build/5_cts.chains and sets
# ::scan_reorder_report.

set reorder_window_ps 6.0

proc reorder_plain {name} {
  return [string map {\\ {}} $name]
}

proc reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc reorder_arrival {inst} {
  return [get_property [get_pins [reorder_plain [$inst getName]]/CLK] arrival_max_rise]
}

# The unit whose entry lies nearest a point
proc reorder_nearest {items x y} {
  set best {}
  set best_distance 1e30
  foreach item $items {
    lassign $::reorder_in([lindex $item 0]) item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# Hops into a clock later by more than the window, and their total length
proc reorder_figures {flops} {
  set late 0
  set length 0.0
  set previous {}
  foreach flop $flops {
    if {$previous ne {}} {
      if {[reorder_arrival $flop] - [reorder_arrival $previous] > $::reorder_window_ps} {
        incr late
      }
      lassign [reorder_centre $previous] x0 y0
      lassign [reorder_centre $flop] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $flop
  }
  return [list $late $length]
}

# Chains as flow/dft.tcl wrote them
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops_by_name [reorder_plain [$inst getName]] $inst
  }
}
set chain_file [open $build/4_dft.chains]
set reorder_chains {}
set through_text {}
set current {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\S+) (\S+) domain (\S+) length} $line -> scan_in scan_out domain]} {
    set current [list $scan_in $scan_out $domain $line]
    set members {}
  } elseif {[regexp {^chain .* through } $line]} {
    lappend through_text $line end
  } elseif {$line eq "end" && $current ne {}} {
    lappend reorder_chains [concat $current [list $members]]
    set current {}
  } elseif {$current ne {} && [string trim $line] ne ""} {
    set name [string trim $line]
    if {![dict exists $flops_by_name $name]} {
      error "scan_reorder: no scan flop $name"
    }
    lappend members [dict get $flops_by_name $name]
  }
}
close $chain_file
if {![llength $reorder_chains]} {
  error "scan_reorder: no chains in $build/4_dft.chains"
}

# The port buffer that a chain's last flop drives, found behind buffers
proc reorder_exit {net port depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach bterm [$output getBTerms] {
      if {[$bterm getName] eq $port} {
        return $iterm
      }
    }
    if {$depth > 0 && [reorder_exit $output $port [expr {$depth - 1}]] ne {}} {
      return $iterm
    }
  }
  return {}
}

set ::scan_reorder_report {}
set new_chains {}
foreach chain $reorder_chains {
  lassign $chain scan_in scan_out domain header flops
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set exit_pin [reorder_exit [[[lindex $flops end] findITerm QN] getNet] $scan_out 4]
  if {$exit_pin eq {}} {
    error "scan_reorder: the last flop of $scan_in does not reach $scan_out"
  }
  lassign [reorder_figures $flops] late_before length_before

  # A synchronizer's first stage keeps the flop behind it.
  set items {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set item [list $flop]
    if {[regexp {sync[./]meta(\[[0-9]+\])?_reg(\[[0-9]+\])?$} [reorder_plain [$flop getName]]]} {
      incr index
      lappend item [lindex $flops $index]
    }
    lappend items [list [reorder_arrival [lindex $item 0]] $item]
    set ::reorder_in([lindex $item 0]) [reorder_centre [lindex $item 0]]
    set ::reorder_out([lindex $item 0]) [reorder_centre [lindex $item end]]
  }
  set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
  set windows [dict create]
  foreach item $items {
    dict lappend windows [expr {int(($latest - [lindex $item 0]) / $reorder_window_ps)}] [lindex $item 1]
  }

  # Nearest neighbour within each window, from the chain's scan input
  set driver [$head getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [reorder_centre [$driver getInst]] x y
  } else {
    lassign [reorder_centre [lindex $flops 0]] x y
  }
  set port_box [[$block findBTerm $scan_out] getBBox]
  set exit_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
  set exit_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
  set keys [lsort -integer [dict keys $windows]]
  set first [reorder_nearest [concat {*}[dict values $windows]] $x $y]
  set order $first
  lassign $::reorder_out([lindex $first 0]) x y
  foreach window $keys {
    set left {}
    foreach item [dict get $windows $window] {
      if {$item ne $first} {
        lappend left $item
      }
    }
    if {$window == [lindex $keys end]} {
      set tail {}
      set tail_x $exit_x
      set tail_y $exit_y
      while {[llength $left]} {
        set item [reorder_nearest $left $tail_x $tail_y]
        set left [lsearch -all -inline -not -exact $left $item]
        set tail [concat $item $tail]
        lassign $::reorder_in([lindex $item 0]) tail_x tail_y
      }
      lappend order {*}$tail
      continue
    }
    while {[llength $left]} {
      set item [reorder_nearest $left $x $y]
      set left [lsearch -all -inline -not -exact $left $item]
      lappend order {*}$item
      lassign $::reorder_out([lindex $item 0]) x y
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "scan_reorder: $scan_in has [llength $order] flops after reordering, [llength $flops] before"
  }

  # Restitch
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [reorder_plain [$flop getName]]_scan]
    }
    set net [$output getNet]
  }
  $exit_pin disconnect
  $exit_pin connect $net
  set last_box [[lindex $order end] getBBox]
  [$exit_pin getInst] setLocation [$last_box xMax] [$last_box yMin]

  lassign [reorder_figures $order] late_after length_after
  lappend ::scan_reorder_report [format "scan reorder %s: %d flops in %d windows of %.0f ps, hops into a clock more than a window later %d -> %d, length %.0f -> %.0f um" \
    $scan_in [llength $order] [dict size $windows] $reorder_window_ps $late_before $late_after $length_before $length_after]
  lappend new_chains [list $header $order]
}

estimate_parasitics -placement

# Chain description in the form of flow/dft.tcl's
set channel [open $build/5_cts.chains w]
puts $channel "# Scan chains of $level, reordered by clock arrival by flow/scan_reorder.tcl"
foreach chain $new_chains {
  lassign $chain header order
  puts $channel $header
  foreach flop $order {
    puts $channel "  [reorder_plain [$flop getName]]"
  }
  puts $channel "end"
}
puts $channel [join $through_text \n]
close $channel
foreach line $::scan_reorder_report {
  puts $line
}
