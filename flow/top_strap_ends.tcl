# Top M5 supply straps cut back from the partitions' south edges
#
# The partitions have their signal pins on M5 along their south edges, and
# the top's M5 straps, cut by pdngen at the partitions' outlines, ended 0.1
# to 0.6 um below those pins. In run top-9 the detailed router stopped at
# its cap of 24 passes with 227 violations, most of them M5 shorts and
# spacing misses where slice read-data and d2d_tx_data wires reach pins
# beside the ends of those straps (lanes' south edge at y 12.96 um, inbound
# partition's at 207.36 um), and sign-off's lvs found four of those shorts.
# At the partitions' north edges the straps begin 0.37 to 1.06 um away and
# the router met no violation there. Each strap end within a micron below a
# partition's south edge is moved to a micron below it, and the vias of the
# removed piece (the M2 follow-pin stacks, and the stacks up to M8 with
# their M6 and M7 landing pads) go with it; the
# follow-pins under it stay joined through the neighbouring straps, 5.4 um
# apart. Sourced by flow/top_pdn.tcl once pdngen has built the grid.

proc top_cut_strap_ends {{gap_um 1.0}} {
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
          if {$below < 0 || $below >= $gap} {
            continue
          }
          set new_top [expr {$py0 - $gap}]
          if {$new_top <= [$box yMin]} {
            continue
          }
          lappend removed [list [$box xMin] $new_top [$box xMax] [$box yMax]]
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $new_top STRIPE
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
          lassign $piece x0 y0 x1 y1
          if {$cx >= $x0 && $cx <= $x1 && $cy > $y0 && $cy <= $y1} {
            odb::dbSBox_destroy $box
            incr vias
            break
          }
        }
      }
    }
  }
  puts "strap ends: $cut M5 straps cut back to $gap_um um below a partition's south edge, $vias vias and landing pads removed"
  if {$cut == 0} {
    error "strap ends: no M5 strap ended below a partition's south edge"
  }
  return $cut
}
