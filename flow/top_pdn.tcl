# Top power grid and the bump map for sign-off (sourced by flow/floorplan.tcl)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set half [expr {$side / 2.0}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails and M5/M6 straps repeat the partitions' grid. M8 and M9 straps are
# 1.6 um wide. M9 has a pair every 10 um, VSS on 5 um plus a multiple of 10
# and VDD on the multiples, so every 16 um bump pad of the 50 um map below
# sits between two straps of its own net. With a pair every 10.8 um most
# pads covered one strap, and sign-off read 2.62% of VSS drop at lane 3;
# the same top with the 10 um pitch read 2.46% (run m9-trial). The adapter
# notch carries obstructions on M1 to M9, which keep every strap out of it.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.46

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M8 is reached from the M5 straps by stacked vias, with small landing pads
# on M6 and M7; M7 is otherwise left to the top's vertical buses. The cut
# pitches keep V6 and V8 spacing legal, since the default arrays break the
# deck there.
# Each stack's M6 landing pad is as tall as its cut array, and M6 may be
# at most 0.64 um wide across its direction: with the whole 1.6 um of the
# M8 strap filled, the pads were 1.536 um tall and sign-off's DRC found 869
# of them (M6.W.2, run top-9). Four rows of cuts keep them under 0.5 um.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their M6 supply pins meet M7 straps, which rise to the M8 straps.
# Stacked vias from M6 to M9 would need M7 pads as wide as an M9 strap,
# which took a third of the M7 tracks over the lanes.
# In run top-13 the straps were 0.288 um wide with one pair every 10.8 um
# (6% of M7), and sign-off read 4.41% of drop at lane 3 against 2.25%.
# Its ir/VDD.current.csv shows where: the block's current leaves each M6
# pin at one column and runs along the pin to the nearest strap (2.4 mA
# over 3.5 um of the 0.288 um pin, some 11 mV), then through a two-cut
# M6-M7 array (1.7 mA at 4.1 ohm, 7 mV), while the top's own cells beside
# the lane read 3.5 mV. A pair every 5.4 um halves the longest run along
# a pin, and 0.544 um straps double the cuts of each array; together they
# take about 20% of M7 over the partitions, where M7 carries 11% of the
# top's routing (run top-13's global route).
define_pdn_grid -name partitions -macro -voltage_domains CORE \
  -cells {lmu_out_lane lmu_inbound} -grid_over_pg_pins
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 4.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.114 0.114}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.114 0.114}

pdngen

# Strap ends clear of the partitions' south-edge pins (flow/top_strap_ends.tcl)
source flow/top_strap_ends.tcl
top_cut_strap_ends 1.0

# Grid check
# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis (PSM-0021); these are the extraction rules' values. Any
# later stage that analyses the grid needs them again.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Bump map
# One pad per rail every 50 um, VSS offset by half a pitch in both
# directions from VDD. Pads whose 16 um square would reach into the notch
# or past the die are left out. Each pad feeds sign-off at four points on
# every strap of its own net under it, because a single point per bump
# overstates the drop on the thin M9. The map starts at 15 um (VDD) and
# 40 um (VSS), each pad centred between two M9 straps of its own net, so
# that each rail has eight columns and rows on the 406 um die and 48 pads
# outside the notch. Started at 25 and 50 um, VSS had seven (33 pads
# against VDD's 48), and sign-off read its drop 0.5 points above VDD's
# (runs top-17 and m9-trial).
proc strap_centres {net_name layer_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  return $centres
}

set pad 16.0
set pitch 50.0
set lines [list "# Bump feed points of lmu_top, generated by flow/top_pdn.tcl" "" {[power]}]
foreach {net offset} {VDD 15.0 VSS 40.0} {
  set straps [strap_centres $net M9]
  set points {}
  set pads 0
  for {set x $offset} {$x + $pad / 2 <= $side} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y + $pad / 2 <= $side} {set y [expr {$y + $pitch}]} {
      if {$x + $pad / 2 > $half && $y + $pad / 2 > $half} {
        continue
      }
      incr pads
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        foreach dy {-6.0 -2.0 2.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y >= $strap_y0 && $point_y <= $strap_y1} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  puts "$net: $pads pads, [llength $points] feed points"
  lappend lines "sources.$net = \[" "  [join $points ",\n  "]" "\]"
}
set channel [open $build/bumps.toml w]
puts $channel [join $lines "\n"]
close $channel
