# Gates on a round trip from an input port
#
# Some slice inputs enter at the die's south edge, pass one or two gates
# that the placer puts in the strip above the lanes, and come back to
# registers in the port strip beside the port. Every such path crosses a
# lane twice on M7, where no buffer can stand. In run top-24's tree stage
# slice0_rsp_ready went from its port (9.7, 0.5) um to an AND2 and an AND3
# of slice 0's response unit at (92, 170) um and back to the command
# unit's entry_ahead registers at (30 to 38, 1 to 6) um: -105.3 ps. The
# AND3 (gen_slice[0].pass_accepted) loads only the command unit, and the
# AND2 also loads the response unit in the strip. With the AND3 moved to
# its loads and a copy of the AND2 beside it, and the design repaired
# again, that path passed by 103.8 ps (trial on top-24's tree database).
#
# port_cone_pull does this for every input port's buffer: a gate G1 that
# it drives and that stands over far_um away, and a gate G2 that G1 drives
# and that stands as far, whose loads all lie within near_um of the port
# buffer. G2 moves to its loads; G1 moves there too when all its loads lie
# there or are such gates, and is copied there otherwise, the copy driving
# the moved gates and G1's own loads beside the port. The copy computes the same function of the same nets, so the
# netlist stays equivalent. Sequential cells, clock cells, spares and
# gates that drive a port are left where they are.

proc cone_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc cone_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The single output of a plain combinational cell, or "" for anything else
proc cone_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
    || [regexp {^(spare_|clock_|clkbuf|clkload|ICG)} [$inst getName]]
    || [regexp {^(ICG|TIE|DECAP|FILLER|TAP)} [$master getName]]} {
    return ""
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    return ""
  }
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return [lindex $outputs 0]
}

proc cone_loads {output} {
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Timing-driven global placement leaves its buffers in the netlist, so the
# gates behind a port are found through buffer trees. buffers_var names a
# list that collects the buffers passed.
proc cone_is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
    && ![regexp {^(port_buffer_|spare_|clock_|clkbuf|clkload)} [$inst getName]]}]
}

proc cone_walk {output buffers_var} {
  upvar $buffers_var buffers
  set gates {}
  foreach iterm [cone_loads $output] {
    set inst [$iterm getInst]
    set out [cone_output $inst]
    if {$out ne "" && [cone_is_buffer $inst]} {
      lappend buffers $inst
      set gates [concat $gates [cone_walk $out buffers]]
    } else {
      lappend gates $iterm
    }
  }
  return $gates
}

# The buffers on the nets of the round trips, which port_cone_pull removes
# first (repair_design buffers the new nets again)
proc cone_trip_buffers {near_um far_um} {
  set block [ord::get_db_block]
  set removed {}
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL"} {
      continue
    }
    foreach iterm [$port_net getITerms] {
      set buffer [$iterm getInst]
      if {![string match port_buffer_* [$buffer getName]] || [set buffer_output [cone_output $buffer]] eq ""} {
        continue
      }
      set origin [cone_centre $buffer]
      set port_buffers {}
      foreach load1 [cone_walk $buffer_output port_buffers] {
        set g1 [$load1 getInst]
        set out1 [cone_output $g1]
        if {$out1 eq "" || [cone_distance [cone_centre $g1] $origin] <= $far_um} {
          continue
        }
        set g1_buffers {}
        set trip_buffers {}
        set trip 0
        foreach load2 [cone_walk $out1 g1_buffers] {
          set g2 [$load2 getInst]
          set out2 [cone_output $g2]
          if {[cone_distance [cone_centre $g2] $origin] <= $near_um} {
            set trip 1
            continue
          }
          if {$out2 eq "" || [cone_distance [cone_centre $g2] $origin] <= $far_um} {
            continue
          }
          set g2_buffers {}
          set all_near 1
          foreach load3 [cone_walk $out2 g2_buffers] {
            if {[cone_distance [cone_centre [$load3 getInst]] $origin] > $near_um} {
              set all_near 0
              break
            }
          }
          if {$all_near} {
            set trip 1
            set trip_buffers [concat $trip_buffers $g2_buffers]
          }
        }
        if {$trip} {
          set removed [concat $removed $port_buffers $g1_buffers $trip_buffers]
        }
      }
    }
  }
  return [lsort -unique $removed]
}

proc cone_place {inst points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set n [llength $points]
  $inst setLocation [expr {round($x / $n * $::dbu)}] [expr {round($y / $n * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc port_cone_pull {near_um far_um} {
  set block [ord::get_db_block]
  set buffers [cone_trip_buffers $near_um $far_um]
  if {$buffers ne ""} {
    # remove_buffers with no instance it can find removes every buffer of
    # the design, so the names are resolved first.
    set cells {}
    foreach inst $buffers {
      set cell [get_cells -quiet [$inst getName]]
      if {[llength $cell] != 1} {
        error "port cones: buffer [$inst getName] not found by name"
      }
      lappend cells $cell
    }
    rsz::remove_buffers_cmd $cells
  }
  set moved 0
  set copies 0
  set removed 0
  set lines {}
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL"} {
      continue
    }
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[string match port_buffer_* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      continue
    }
    set origin [cone_centre $buffer]
    set buffer_output [cone_output $buffer]
    if {$buffer_output eq ""} {
      continue
    }
    foreach load1 [cone_loads $buffer_output] {
      set g1 [$load1 getInst]
      set out1 [cone_output $g1]
      if {$out1 eq "" || [cone_distance [cone_centre $g1] $origin] <= $far_um} {
        continue
      }
      if {[info exists ::cone_seen($g1)]} {
        continue
      }
      set ::cone_seen($g1) 1
      # Loads of G1 beside the port, moved gates (G2) and the points of
      # their loads
      set near_loads {}
      set pulled {}
      set points {}
      set others 0
      foreach load2 [cone_loads $out1] {
        set g2 [$load2 getInst]
        set out2 [cone_output $g2]
        if {[cone_distance [cone_centre $g2] $origin] <= $near_um} {
          lappend near_loads $load2
          lappend points [cone_centre $g2]
          continue
        }
        if {$out2 eq "" || [cone_distance [cone_centre $g2] $origin] <= $far_um} {
          incr others
          continue
        }
        set g2_points {}
        foreach load3 [cone_loads $out2] {
          set centre [cone_centre [$load3 getInst]]
          if {[cone_distance $centre $origin] > $near_um} {
            set g2_points {}
            break
          }
          lappend g2_points $centre
        }
        if {$g2_points eq ""} {
          incr others
          continue
        }
        lappend pulled [list $load2 $g2 $g2_points]
        set points [concat $points $g2_points]
      }
      if {$pulled eq "" && $near_loads eq ""} {
        continue
      }
      foreach item $pulled {
        lassign $item load2 g2 g2_points
        cone_place $g2 $g2_points
        incr moved
      }
      set names [lmap item $pulled {[lindex $item 1] getName}]
      if {$others == 0} {
        # G1 serves only the port strip: it moves too.
        cone_place $g1 $points
        incr moved
        lappend lines "port cones: [$bterm getName]: [$g1 getName] and [llength $names] gates behind it moved beside the port $names"
        continue
      }
      set copy [odb::dbInst_create $block [$g1 getMaster] port_cone_$copies]
      set copy_net [odb::dbNet_create $block port_cone_net_$copies]
      foreach iterm [$g1 getITerms] {
        set net [$iterm getNet]
        if {$iterm eq $out1 || $net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
      [$copy findITerm [[$out1 getMTerm] getName]] connect $copy_net
      foreach load2 [concat $near_loads [lmap item $pulled {lindex $item 0}]] {
        $load2 disconnect
        $load2 connect $copy_net
      }
      cone_place $copy $points
      incr copies
      lappend lines "port cones: [$bterm getName]: [$g1 getName] copied beside the port as [$copy getName] for [llength $near_loads] loads there and [llength $names] gates moved there $names"
    }
  }
  foreach line $lines {
    puts $line
  }
  set summary "port cones: [llength $buffers] buffers on the round trips removed, $moved gates moved, $copies copied"
  puts $summary
  return [concat $lines [list $summary]]
}
