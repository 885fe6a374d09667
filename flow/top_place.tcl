# Top placement: the top's own flop banks seeded from the data flow, then the
# steps of flow/gpl.tcl and flow/place.tcl

source flow/platform.tcl
read_db $build/2_floorplan.odb
source flow/settings.tcl
source flow/top_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set sdc constraints/$level.flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
read_sdc $sdc

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Floorplan figures, read back from the database
set side [um [[$block getDieArea] xMax]]
set half [expr {$side / 2.0}]
set lane_boxes {}
foreach n {0 1 2 3} {
  set box [[$block findInst u_lane$n] getBBox]
  lappend lane_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set inbound_box [[$block findInst u_inbound] getBBox]
set lane_top [lindex $lane_boxes 0 3]
set strip_mid [expr {($lane_top + $half) / 2.0}]

# Clock trunk rows closed to the placer
source flow/top_trunk_rows.tcl
trunk_row_blockages
source flow/top_keepout.tcl

# Flop banks
# A bank is the set of flops that sit right behind a group of ports or
# partition pins (or right in front of them), found through at most a few
# gates. Each flop takes the position of the pin that reaches it by the
# shortest path as its key, so the bank keeps the bus's bit order. Banks
# stand in for placement regions: with a region in the database, global
# placement diverges (GPL-0304), because every region counts the notch's
# rowless area as fixed area of its own.
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc term_centre {term} {
  if {[catch {$term getBPins} pins]} {
    set box [$term getBBox]
  } else {
    set box [[lindex $pins 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# direction: behind (loads of the pin) or before (drivers of the pin)
proc bank {terms direction depth} {
  set found {}
  foreach term $terms {
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key [term_centre $term]
    set nets [list $net]
    set seen {}
    for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set toward [expr {$direction eq "behind" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          set inst [$iterm getInst]
          if {!$toward || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[is_flop $inst]} {
            if {![dict exists $found $inst] || [lindex [dict get $found $inst] 0] > $level} {
              dict set found $inst [list $level {*}$key]
            }
            continue
          }
          foreach other [$inst getITerms] {
            set onward [expr {$direction eq "behind" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$onward && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

proc port_terms {pattern} {
  set terms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend terms $bterm
    }
  }
  return $terms
}

proc pin_terms {inst_name pattern} {
  set terms {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend terms $iterm
    }
  }
  return $terms
}

# Seed a bank in a box: flops sorted by key along the box's long side,
# in columns of equal height (axis x) or rows of equal width (axis y),
# filling at most half of each row. The seeds stay fixed through global
# placement, which then draws the logic between the banks; legalization
# moves them onto free sites afterwards.
set seeds {}
proc seed_bank {name found box axis} {
  lassign $box x0 y0 x1 y1
  set count [dict size $found]
  if {$count == 0} {
    error "flop bank $name is empty"
  }
  set row 0.27
  set rows_free [expr {int(floor(($y1 - $y0) / $row))}]
  set width 0.0
  foreach inst [dict keys $found] {
    set width [expr {max($width, [um [[$inst getMaster] getWidth]])}]
  }
  set per_row [expr {max(1, int(floor(($x1 - $x0) * 0.5 / $width)))}]
  if {$axis eq "x"} {
    set rows [expr {min($rows_free, int(ceil(double($count) / $per_row)))}]
    set columns [expr {int(ceil(double($count) / $rows))}]
    set sorted [lsort -real -index 1 [lmap {inst entry} $found {list $inst [lindex $entry 1]}]]
  } else {
    set columns $per_row
    set rows [expr {int(ceil(double($count) / $columns))}]
    if {$rows > $rows_free} {
      error "flop bank $name: $count flops do not fit in {$box}"
    }
    set sorted [lsort -real -index 1 [lmap {inst entry} $found {list $inst [lindex $entry 2]}]]
  }
  set column_pitch [expr {($x1 - $x0) / $columns}]
  set row_pitch [expr {max(1, $rows_free / $rows) * $row}]
  set index 0
  foreach item $sorted {
    set inst [lindex $item 0]
    if {$axis eq "x"} {
      set column [expr {$index / $rows}]
      set row_index [expr {$index % $rows}]
    } else {
      set column [expr {$index % $columns}]
      set row_index [expr {$index / $columns}]
    }
    set x [expr {$x0 + $column * $column_pitch}]
    set y [expr {$y0 + $row_index * $row_pitch}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend ::seeds $inst
    incr index
  }
  puts [format "flop bank %s: %d flops, %d x %d, in {%.2f %.2f %.2f %.2f}" \
    $name $count $columns $rows $x0 $y0 $x1 $y1]
}

# receive flops in the gap between the inbound partition and the notch
seed_bank receive [bank [port_terms d2d_rx_*] behind 2] \
  [list [expr {[um [$inbound_box xMax]] + 0.6}] $half [expr {$half - 0.6}] [um [$inbound_box yMax]]] y

# transmit flops and credit counter under the notch, next to its corner
set transmit [dict merge [bank [port_terms d2d_tx_credit] behind 1] \
  [bank [concat [port_terms d2d_tx_valid] [port_terms d2d_tx_header*] [port_terms d2d_tx_data*]] before 2]]
seed_bank transmit $transmit [list [expr {$half + 1.0}] $strip_mid [expr {$half + 61.0}] [expr {$half - 0.6}]] x

# pair merges either side of the transmit bank
set low {}
set high {}
foreach n {0 1} {
  set low [dict merge $low [bank [pin_terms u_lane$n tx_*] behind 3]]
}
foreach n {2 3} {
  set high [dict merge $high [bank [pin_terms u_lane$n tx_*] behind 3]]
}
seed_bank merge_low $low [list [expr {$half - 61.0}] $strip_mid [expr {$half - 1.0}] [expr {$half - 0.6}]] x
seed_bank merge_high $high [list [expr {$half + 62.0}] $strip_mid [expr {$half + 122.0}] [expr {$half - 0.6}]] x

# slice write flops over their lane, in the strip's lower half
foreach n {0 1 2 3} {
  lassign [lindex $lane_boxes $n] x0 - x1 -
  seed_bank write$n [bank [port_terms slice${n}_wr_data*] before 2] \
    [list [expr {$x0 + 2.0}] [expr {$lane_top + 1.4}] [expr {$x1 - 2.0}] [expr {$strip_mid - 1.0}]] x
}

# Global placement around the seeds, which are then released
# The fanout limit makes the repair build trees for scan_en and the resets,
# not chains of buffers across the die.
set_max_fanout 24 [current_design]
global_placement -timing_driven -density 0.60
foreach inst $seeds {
  $inst setPlacementStatus PLACED
}
keepout_move

# Tie cells beside their loads
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $tie
}

# Port buffers
# Sign-off counts a flop's data pin and a hardened partition's pin as logic
# at a top port, so every switching port gets a buffer unless it meets only
# buffers. In run top-9, which buffered only ports that met gates as the
# partitions do, 1,273 ports met a partition pin directly and 3 a flop's
# data pin, and sign-off's port_buffers item failed on all 1,276.
# Every switching input gets one, even where it meets only buffers, since
# the placer may put that buffer far from the pin: in run top-20
# slice1_wr_ready drove 49.6 fF of wire to a synthesis buffer in the strip
# straight from the port, and sign-off read -104.2 ps behind it.
set plain_loads {^(BUF|HB)}
set port_buffers 0
set strong_port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp $plain_loads [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic && [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # An input's buffer stands at the port and drives the wire to its loads.
  # Where those lie far off, the wire crosses a lane on M7, over which no
  # buffer can stand: in trial top-23 a BUFx2 at slice1_req_addr[18]
  # drove 144 um to the strip above lane 1 (99.6 ps on the tree stage's
  # estimate, with a 240 ps edge into the next buffer), and the path to
  # the inbound partition missed by 39.9 ps; with a BUFx16f there it passed
  # by 28.8 ps. None of the later repairs resized it. So the buffer's size
  # follows the farthest load from the port.
  set cell BUFx2_ASAP7_75t_L
  if {[$bterm getIoType] eq "INPUT"} {
    set far 0.0
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getBBox]
      set lx [expr {([$load xMin] + [$load xMax]) / 2.0 / $dbu}]
      set ly [expr {([$load yMin] + [$load yMax]) / 2.0 / $dbu}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found ix iy
        if {$found} {
          set lx [expr {$ix / $dbu}]
          set ly [expr {$iy / $dbu}]
        }
      }
      set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
    }
    if {$far > 80.0} {
      set cell BUFx16f_ASAP7_75t_L
      incr strong_port_buffers
    } elseif {$far > 30.0} {
      set cell BUFx6f_ASAP7_75t_L
      incr strong_port_buffers
    }
  }
  insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "port buffers: $port_buffers, $strong_port_buffers of them BUFx6f or BUFx16f for loads over 30 or 80 um away"

# Gates on a round trip from an input port move beside it, or are copied
# there (flow/top_port_cones.tcl)
source flow/top_port_cones.tcl
set port_cone_lines [port_cone_pull 50.0 100.0]

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Setup repair: sizing, threshold flavor and buffering of the failing paths
repair_timing -setup -repair_tns 100

# Legalization
# Repair puts buffers along long wires, over the partitions and the notch
# too, and these go to the edge first (flow/top_keepout.tcl). The
# legalizer may still move a cell far where the rows there are full.
keepout_move
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set report $build/3_place.timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1

# Install grant
# The grant loads the d2d_tx_valid flop and the enable of the clock gate
# in front of the header and data flops. B0 puts one more gate on it, so it
# must keep 120 ps of setup slack at SS. Its sources are the flops in the
# fan-in of the d2d_tx_valid flop, less the core reset synchronizer, whose
# own path into that flop is a reset path and is reported with the rest.
# Repair has put buffers between these flops and their ports by now, two
# of them on the valid output in the 60 um strip, so the search goes deeper
# than the seeding's.
set valid_flop [lindex [dict keys [bank [port_terms d2d_tx_valid] before 4]] 0]
set data_flop [lindex [dict keys [bank [port_terms d2d_tx_data*] before 4]] 0]
if {$valid_flop eq "" || $data_flop eq ""} {
  error "install grant: no flop found behind d2d_tx_valid or d2d_tx_data"
}
set grant_ends [list [$valid_flop getName]/D]
set clock_driver [[[$data_flop findITerm CLK] getNet] getFirstOutput]
if {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} {
  lappend grant_ends [[$clock_driver getInst] getName]/ENA
}
set reset_flops [dict keys [bank [port_terms core_rst_n] behind 2]]
foreach flop $reset_flops {
  lappend reset_flops {*}[dict keys [bank [$flop findITerm QN] behind 2]]
}
# Pins are looked up one by one, because the names hold escaped brackets.
set grant_sources {}
foreach flop [dict keys [bank [list [$valid_flop findITerm D]] before 8]] {
  if {$flop ni $reset_flops} {
    lappend grant_sources [get_pins [$flop getName]/CLK]
  }
}
set grant_pins [lmap name $grant_ends {get_pins $name}]
set grant_report $build/3_place.grant.rpt
report_checks -path_delay max -from $grant_sources -to $grant_pins \
  -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $grant_report
set grant_path [lindex [find_timing_paths -path_delay max -from $grant_sources -to $grant_pins] 0]
set grant_slack [get_property $grant_path slack]
set grant_line [format "install grant: worst setup slack %.1f ps from %d sources to %s (B0 needs 120)" \
  $grant_slack [llength $grant_sources] [join $grant_ends {, }]]
puts $grant_line
set channel [open $grant_report a]
puts $channel $grant_line
close $channel

# Utilization and threshold flavors
set core [$block getCoreArea]
set core_top [um [$core yMax]]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - ($core_top - $half) ** 2}]
set used 0.0
set cells 0
array set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    incr flavors($flavor)
  }
}
set summary [format "utilization %.1f%% (cells, taps and partitions over %.0f um2 of the L)\ncells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  [expr {100.0 * $used / $core_area}] $core_area $cells $flavors(L) $flavors(R) $flavors(SL) \
  [expr {100.0 * $flavors(SL) / max($cells, 1)}]]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel

write_db $build/3_place.odb
