# Cells over the rowless areas, moved to their edge ahead of legalization
#
# Repair and the timing-driven placer put buffers at Steiner points, which
# the top's estimate draws straight across the adapter notch, the inbound
# partition and the band of lanes. The legalizer then moves each such cell
# to the nearest free row, for a buffer over the notch up to 150 um off its
# net. In run top-13 the last buffer on slice 2's release tag went from over
# the notch to the RX gap, and the tag crossed 390 ps of buffered wire where
# the straight route needs about 190. Each such cell goes instead to the
# point just outside the area's edge that lies nearest to the other pins of
# its nets.

proc keepout_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box getDX] < 20000 || [$box getDY] < 20000} {
      continue
    }
    dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # The lanes' blockages and the channels between them, which hold no
  # rows, make one band across the core.
  if {![dict size $rows]} {
    error "keep-out: no placement blockage over a partition or the notch"
  }
  set boxes {}
  dict for {span members} $rows {
    if {[llength $members] > 1} {
      lassign $span y0 y1
      lappend boxes [list [$core xMin] $y0 [$core xMax] $y1]
    } else {
      lappend boxes [lindex $members 0]
    }
  }
  return $boxes
}

proc keepout_inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Points a step outside each edge of a box, inside the core and clear of
# the other boxes
proc keepout_edge_points {box boxes} {
  set core [[ord::get_db_block] getCoreArea]
  set step 2000
  set margin 500
  lassign $box x0 y0 x1 y1
  set points {}
  for {set x $x0} {$x <= $x1} {incr x $step} {
    lappend points [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]
  }
  for {set y $y0} {$y <= $y1} {incr y $step} {
    lappend points [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y]
  }
  set clear {}
  foreach point $points {
    lassign $point x y
    if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} {
      continue
    }
    set free 1
    foreach other $boxes {
      if {[keepout_inside $x $y $other]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend clear $point
    }
  }
  return $clear
}

# Bounding box of a net's pins other than the instance's own
proc keepout_net_box {net inst} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc keepout_move {} {
  set boxes [keepout_boxes]
  set edge_points {}
  foreach box $boxes {
    lappend edge_points [keepout_edge_points $box $boxes]
  }
  set moved 0
  set length 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set index -1
    foreach keepout $boxes {
      incr index
      if {![keepout_inside $cx $cy $keepout]} {
        continue
      }
      set net_boxes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set net_box [keepout_net_box $net $inst]
        if {$net_box ne ""} {
          lappend net_boxes $net_box
        }
      }
      set best {}
      foreach point [lindex $edge_points $index] {
        lassign $point x y
        set cost 0
        foreach net_box $net_boxes {
          lassign $net_box nx0 ny0 nx1 ny1
          incr cost [expr {max(0, $nx0 - $x, $x - $nx1) + max(0, $ny0 - $y, $y - $ny1)}]
        }
        set shift [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $shift < [lindex $best 1])} {
          set best [list $cost $shift $x $y]
        }
      }
      if {$best ne ""} {
        lassign $best - shift x y
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        incr moved
        set length [expr {$length + $shift / 1000.0}]
      }
      break
    }
  }
  puts [format "keep-out: %d cells moved to the edges of %d rowless areas, %.0f um in all" $moved [llength $boxes] $length]
}
