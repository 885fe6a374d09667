# Top M5 supply straps cut back from the partitions' edges
#
# The partitions have their signal pins on M5 along their south and north
# edges, and the top's M5 straps, cut by pdngen at the partitions'
# outlines, end a fraction of a micron from those pins. In run top-9 the
# detailed router stopped at its cap of 24 passes with 227 violations, most
# of them M5 shorts and spacing misses where slice read-data and
# d2d_tx_data wires reach pins beside the ends of those straps below the
# lanes' and the inbound partition's south edges, and sign-off's lvs found
# four of those shorts. Run top-13, with the south ends cut back, met the
# same faults at the lanes' north edge (y 142.56 um): at its tenth pass 134
# M5 spacing misses between VSS and pins such as chk_addr[1], with shorts
# on M3 and M4 beside them. Each strap end within a micron of a partition's
# south or north edge is therefore moved to a micron from it, and the vias
# of the removed piece (the M2 follow-pin stacks, and the stacks up to M8
# with their M6 and M7 landing pads) go with it; the follow-pins under it
# stay joined through the neighbouring straps, 5.4 um apart. Sourced by
# flow/top_pdn.tcl once pdngen has built the grid.

proc strap_end_pass {gap_um} {
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $units)}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cut 0
  set vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set removed {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        foreach partition $partitions {
          lassign $partition px0 py0 px1 py1
          if {[$box xMax] <= $px0 || [$box xMin] >= $px1} {
            continue
          }
          set below [expr {$py0 - [$box yMax]}]
          set above [expr {[$box yMin] - $py1}]
          if {$below >= 0 && $below < $gap} {
            set new_top [expr {$py0 - $gap}]
            if {$new_top <= [$box yMin]} {
              continue
            }
            lappend removed [list [$box xMin] $new_top [$box xMax] [$box yMax] south]
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $new_top STRIPE
          } elseif {$above >= 0 && $above < $gap} {
            set new_bottom [expr {$py1 + $gap}]
            if {$new_bottom >= [$box yMax]} {
              continue
            }
            lappend removed [list [$box xMin] [$box yMin] [$box xMax] $new_bottom north]
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $new_bottom [$box xMax] [$box yMax] STRIPE
          } else {
            continue
          }
          odb::dbSBox_destroy $box
          incr cut
          break
        }
      }
      if {![llength $removed]} {
        continue
      }
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] ni {M6 M7}} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach piece $removed {
          lassign $piece x0 y0 x1 y1 side
          if {$cx < $x0 || $cx > $x1} {
            continue
          }
          if {($side eq "south" && $cy > $y0 && $cy <= $y1) || ($side eq "north" && $cy >= $y0 && $cy < $y1)} {
            odb::dbSBox_destroy $box
            incr vias
            break
          }
        }
      }
    }
  }
  return [list $cut $vias]
}

# A strap between two partitions can end near both, and a pass cuts one
# end of each, so passes repeat until one cuts nothing.
proc top_cut_strap_ends {{gap_um 1.0}} {
  set cut 0
  set vias 0
  while 1 {
    lassign [strap_end_pass $gap_um] pass_cut pass_vias
    if {$pass_cut == 0} {
      break
    }
    incr cut $pass_cut
    incr vias $pass_vias
  }
  puts "strap ends: $cut M5 straps cut back to $gap_um um from a partition's south or north edge, $vias vias and landing pads removed"
  if {$cut == 0} {
    error "strap ends: no M5 strap ended near a partition's south or north edge"
  }
  return $cut
}
