# Top clock tree: root, trunk and feeds laid out here, taps grown by the tree builder, partitions levelled by their views

source flow/corners.tcl
read_db $build/4_dft.odb
source flow/settings.tcl
source flow/top_rc.tcl
set_thread_count $threads
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
read_sdc $sdc
source flow/top_clock_report.tcl
source flow/top_trunk_rows.tcl
source flow/top_clock_tree.tcl
source flow/top_keepout.tcl
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

# Wide, spaced wires for the trunk and the feeds
# Double width and spacing on M5 to M7. Wires wider than 0.033 um on M6 and
# M7 need 0.072 um to their neighbours, so those layers take that. The rule
# is made layer by layer, M1 to M4 and M8 at their own width and spacing,
# because create_ndr also gives M9 and Pad a layer rule, and a rule that
# lacks a layer the router may use stops the resistance-aware global
# route (segmentation fault). The global-route stage takes the rule off
# while it routes (flow/top_grt.tcl).
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
set wide {M5 {0.048 0.048} M6 {0.064 0.072} M7 {0.064 0.072}}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
  set layer [[$block getTech] findLayer $name]
  set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
  if {[dict exists $wide $name]} {
    lassign [dict get $wide $name] width spacing
    $layer_rule setWidth [dbu $width]
    $layer_rule setSpacing [dbu $spacing]
  } else {
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}

# Floorplan figures
set lane_boxes [lsort -real -index 0 [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set box [[$block findInst $name] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]]
set lane_y [lindex $lane_boxes 0 1]
set lane_top [lindex $lane_boxes 0 3]
set half [expr {[um [[$block getDieArea] xMax]] / 2.0}]
set trunk_x [expr {([lindex $lane_boxes 1 2] + [lindex $lane_boxes 2 0]) / 2.0}]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Partition clock pins off the net
# They are hung from the trunk once the register tree stands, each at the
# latency that puts its latest register, by its view, level with the top's
# registers.
set insertion [view_insertions]
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $insertion $master]} {
    continue
  }
  set pin [$inst findITerm core_clk]
  $pin disconnect
  lappend partitions [list [$inst getName] $master $pin]
}
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]

# Trunk nets take the wide rule
proc trunk_net {net} {
  $net setNonDefaultRule $::trunk_rule
  lappend ::trunk_nets $net
  return $net
}
set trunk_nets {}

# Register and gate clock pins on the port
set registers {}
set gates {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [clock_centre $inst] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list $iterm $x $y]
  } else {
    lappend registers [list $iterm $x $y]
  }
}
puts "core_clk: [llength $registers] register clock pins, [llength $gates] clock gates"

# Root and trunk
# The root buffer stands at the port. The trunk climbs the centre channel
# on the trunk rows at a third and two thirds of the lane's height, and
# ends in the strip above the lanes.
lassign [clock_buffer BUFx16f_ASAP7_75t_L $port_net [lmap entry [concat $registers $gates] {lindex $entry 0}] \
  $trunk_x 1.5 clock_root] root root_net
trunk_net $port_net
trunk_net $root_net
set trunk_rows {}
foreach row [$block getRows] {
  if {[string match *_trunk [$row getName]]} {
    lappend trunk_rows $row
  }
}
set trunk_rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $trunk_rows]
set trunk_end $root_net
set trunk_index 0
foreach row [list [lindex $trunk_rows 0] [lindex $trunk_rows 2]] {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [$master getWidth]) / 2 / $site) * $site}]
  lassign [clock_buffer BUFx16f_ASAP7_75t_L $trunk_end {} [um $x] [um [$box yMin]] clock_trunk_[incr trunk_index]] \
    buffer trunk_end
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus FIRM
  trunk_net $trunk_end
}
lassign [clock_buffer BUFx16f_ASAP7_75t_L $trunk_end {} $trunk_x [expr {$lane_top + 1.5}] clock_strip] strip strip_net
trunk_net $strip_net
set nodes [dict create root [list $root_net $trunk_x 1.5] strip [list $strip_net $trunk_x [expr {$lane_top + 1.5}]]]

# Feeds
# Each tap and each partition clock pin has a wire of its own from a node:
# a buffer at the node, the wire along the node's row and then straight to
# the end, with a repeater every 100 um or less. A repeater that would fall
# over a partition, the notch or a rowless column moves along the wire to
# the nearest point clear of them.
set repeater_span 100.0
proc clear_point {x y} {
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.5 && $x < $x1 + 1.5 && $y > $y0 - 1.5 && $y < $y1 + 1.5} {
      return 0
    }
  }
  if {$x > $::half && $y > $::half} {
    return 0
  }
  if {$y > $::lane_y && $y < $::lane_top} {
    return 0
  }
  return 1
}

proc feed {node x1 y1 name} {
  lassign [dict get $::nodes $node] net x0 y0
  lassign [clock_buffer BUFx12f_ASAP7_75t_L $net {} $x0 $y0 ${name}_feed] - net
  trunk_net $net
  set points {}
  set length 0.0
  foreach {xa ya xb yb} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1] {
    set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    set steps [expr {max(1, int($leg * 2))}]
    for {set step 0} {$step < $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      lappend points [list [expr {$length + $fraction * $leg}] \
        [expr {$xa + $fraction * ($xb - $xa)}] [expr {$ya + $fraction * ($yb - $ya)}]]
    }
    set length [expr {$length + $leg}]
  }
  set count [expr {int($length / $::repeater_span)}]
  for {set index 1} {$index <= $count} {incr index} {
    set wanted [expr {$index * $length / ($count + 1)}]
    set best {}
    foreach point $points {
      lassign $point distance x y
      if {[clear_point $x $y] && ($best eq "" || abs($distance - $wanted) < abs([lindex $best 0] - $wanted))} {
        set best $point
      }
    }
    if {$best ne ""} {
      lassign [clock_buffer BUFx12f_ASAP7_75t_L $net {} [lindex $best 1] [lindex $best 2] ${name}_repeater$index] - net
      trunk_net $net
    }
  }
  return $net
}

# Taps
# The top's register clock pins fall into five regions (the port strip
# below the lanes, the strip above them, and north of the strip the RX gap,
# the column west of the inbound partition and the rows above it), and
# each region is halved along its longer side until a group holds at
# most 600 pins and, unless it holds 60 or fewer, spans at most 100 um.
# A group's tap buffer stands at the pin nearest its centroid, and the
# tree builder grows the tap's net. The clock gates of a group hang on the
# tap's input, beside the tap buffer, so that a gate and a tap start their
# branches at the same time.
proc split_group {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ([llength $items] <= $limit / 10 || max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
    [split_group [lrange $sorted $middle end] $limit $span]]
}

# The regions north of the strip keep a group from spanning the inbound
# partition. In run top-13 one group of 56 pins held RX gap flops and flops
# west of and above the partition, its branches ran round the partition
# (200 um of wire a sink), and 13 RX port flops were clocked up to 67 ps
# after the mean.
set inbound_box [[$block findInst u_inbound] getBBox]
set inbound_x1 [um [$inbound_box xMax]]
set inbound_y1 [um [$inbound_box yMax]]
set regions [dict create root {} strip {} gap {} west {} north {}]
foreach item [concat [lmap entry $registers {linsert $entry end register}] [lmap entry $gates {linsert $entry end gate}]] {
  lassign $item - x y
  if {$y < $lane_y} {
    set region root
  } elseif {$y < $half} {
    set region strip
  } elseif {$y >= $inbound_y1} {
    set region north
  } elseif {$x >= $inbound_x1} {
    set region gap
  } else {
    set region west
  }
  dict lappend regions $region $item
}
set tap_nets {}
set tap_index 0
dict for {region items} $regions {
  if {![llength $items]} {
    continue
  }
  foreach group [split_group $items 600 100.0] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set best [lindex $group 0]
    foreach item $group {
      if {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy) < \
        abs([lindex $best 1] - $cx) + abs([lindex $best 2] - $cy)} {
        set best $item
      }
    }
    lassign $best - x y
    set name clock_tap[incr tap_index]
    set node [expr {$region eq "root" ? "root" : "strip"}]
    set feed_net [feed $node $x $y $name]
    set pins {}
    foreach item $group {
      lassign $item iterm - - kind
      if {$kind eq "register"} {
        lappend pins $iterm
      } else {
        $iterm disconnect
        $iterm connect $feed_net
      }
    }
    lassign [clock_buffer BUFx16f_ASAP7_75t_L $feed_net $pins $x $y $name] - tap_net
    lappend tap_nets $tap_net
    puts [format "%s: %s, %d register pins, tap at (%.1f, %.1f)" $name $region [llength $pins] $x $y]
  }
}

# Partition clock pins: a driver beside each pin, fed from the root for
# the lanes, whose pins face the port strip, and from the strip for the
# inbound partition.
foreach entry $partitions {
  lassign $entry name master pin
  lassign [clock_centre [$pin getInst]] - partition_y
  set box [$pin getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[um [$box yMin]] - 1.5}]
  set node [expr {$partition_y < $half ? "root" : "strip"}]
  set feed_net [feed $node $x $y clock_$name]
  lassign [clock_buffer BUFx12f_ASAP7_75t_L $feed_net [list $pin] $x $y clock_${name}_driver] - driver_net
  trunk_net $driver_net
}

# Legal sites for the new buffers; the trunk rows closed again around theirs
detailed_placement -max_displacement {1500 300}
trunk_row_blockages

# Blockages over the band beside the lanes, for the tree builder only
# The channels and the die's edge columns between the lanes' south and
# north edges hold no rows. In the top-8 tree a branch buffer put in the
# channel between lanes 2 and 3 at its sinks' centroid was legalized 70 um
# away into the port strip, after repair, so one leaf arrived 105 ps late
# at FF and hold missed by 65.5 ps where repair had met it.
set core [$block getCoreArea]
set band_x0 [$core xMin]
set band_blockages {}
foreach box [concat [lmap box $lane_boxes {lmap value $box {dbu $value}}] [list [list [$core xMax] 0 [$core xMax] 0]]] {
  set x1 [lindex $box 0]
  if {$x1 > $band_x0} {
    lappend band_blockages [odb::dbBlockage_create $block $band_x0 [dbu $lane_y] $x1 [dbu $lane_top]]
  }
  set band_x0 [lindex $box 2]
}

# Tap trees, gated branches and ring_clk, LVT buffers from x4 up
# Only the listed nets get a tree: the trunk and the feeds stay as they are.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gate_nets $net
    }
  }
}
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_nets [concat $tap_nets $gate_nets [list $ring_net]]
puts "tree: [llength $tap_nets] taps, [llength $gate_nets] gated nets and ring_clk"
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# Spare flops on a leaf of their own
# A spare flop takes the clock net of the register nearest to it when the
# scan stage adds it, and the tree builder hung some of them from branch
# nets rather than leaves: in run top-13, 10 spare flops sat on one level-2
# branch of tap 4, and 14 spare flops' clock pins read 244.7 ps of slew at
# sign-off against 60 ps. Spare flops on a net that also drives clock
# buffers, or more than 30 um from their driver, get a BUFx4 beside them,
# one for each cluster and net.
set spare_groups {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  regexp {^(spare_[^_]+)_} [$inst getName] - cluster
  dict lappend spare_groups "[$net getName] $cluster" $pin
}
set spare_buffers 0
dict for {key pins} $spare_groups {
  lassign $key net_name cluster
  set net [$block findNet $net_name]
  set driver ""
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set branch 1
    }
  }
  set xs [lmap pin $pins {lindex [clock_centre [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [clock_centre [$pin getInst]] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set far 0
  if {$driver ne ""} {
    lassign [clock_centre $driver] dx dy
    set far [expr {abs($dx - $cx) + abs($dy - $cy) > 30.0}]
  }
  if {$branch || $far} {
    clock_buffer BUFx4_ASAP7_75t_L $net $pins $cx $cy clock_${cluster}_[incr spare_buffers]
  }
}
puts "spare flops: $spare_buffers leaf buffers"
detailed_placement -max_displacement {1500 300}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_arrivals [arrivals [tree_sinks $root_net]]
puts [format "core_clk tree before levelling: %d registers, arrival min %.1f, mean %.1f, max %.1f ps" \
  [llength $tree_arrivals] [lindex $tree_arrivals 0] [mean $tree_arrivals] [lindex $tree_arrivals end]]

# Levelling
# Each tap, each gate hung on a feed and each partition clock pin is
# brought to the latest of them by x4 buffers ahead of its input. A first
# pass puts one buffer ahead of every item that needs one, which gives the
# stage's delay; the second fills up with that delay, and the third mends
# what is still more than 12 ps early.
set level_report {}
foreach {pass tolerance limit} {first 9.0 1 second 9.0 12 third 12.0 12} {
  lappend level_report {*}[level_clock "levelling, $pass pass" [level_items $insertion] $tolerance \
    [delay_stage_ps 20.0] $limit]
  detailed_placement -max_displacement {1500 300}
  estimate_parasitics -placement
}
set times [lmap item [level_items $insertion] {item_time $item}]
lappend level_report [format "levelling: items now from %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
puts [lindex $level_report end]

# Ring gates brought level with the free ring branches
# As in the partitions, buffers ahead of a gate's clock pin delay an early
# gated branch to the median register of its clock.
set ring_sinks [tree_sinks $ring_net]
set ring_median [lindex [arrivals $ring_sinks] [expr {[llength $ring_sinks] / 2}]]
set gate_report {}
set ring_tree [tree_nets $ring_net 0]
foreach db_gate [$block getInsts] {
  if {![string match ICG* [[$db_gate getMaster] getName]]} {
    continue
  }
  set clock_pin [$db_gate findITerm CLK]
  if {[$clock_pin getNet] ni $ring_tree} {
    continue
  }
  set sinks [tree_sinks [[$db_gate findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set before [mean [arrivals $sinks]]
  for {set added 0} {$added < 6 && $ring_median - [mean [arrivals $sinks]] > 12.0} {incr added} {
    delay_stage $clock_pin
    estimate_parasitics -placement
  }
  if {$added} {
    lappend gate_report [format "%s: %d flops at %.1f ps, %d buffers ahead, now at %.1f ps (median %.1f ps)" \
      [$db_gate getName] [llength $sinks] $before $added [mean [arrivals $sinks]] $ring_median]
  }
}
foreach line $gate_report {
  puts $line
}
detailed_placement -max_displacement {1500 300}
trunk_row_blockages

# Timing summary
proc tree_report {title} {
  set lines [top_clock_figures $title]
  foreach scene {slow fast} {
    foreach delay {max min} {
      set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $delay]}]
      set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]}]
      lappend lines [format "%s: %s %s: worst slack %.1f ps, tns %.1f ps" $title $scene $delay $slack $tns]
    }
  }
  foreach line [lrange $lines end-3 end] {
    puts $line
  }
  return $lines
}

# Scan chains by clock arrival
estimate_parasitics -placement
source flow/scan_reorder.tcl

# Port budgets against the built tree, then setup and hold repair
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_lines [tree_report "before repair"]
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1

# Early port registers
# Sign-off holds every register on a port path within 5% of the period
# (47.15 ps) of the mean arrival. The levelling works on taps, gates and
# partition pins, so a port register on an early branch of its tap can stay
# early: in run top-20 u_lane0_reset/rst_n_out_reg, which ends a chain at
# scan_out[33], was reached 57.2 ps before the mean. Each core_clk port
# register more than 25 ps early gets x4 buffers ahead of its clock pin, one
# a pass and at most four.
set port_names [top_port_registers]
set register_pins [top_register_pins core_clk]
set register_mean [mean [arrivals $register_pins]]
set port_pins {}
foreach pin $register_pins {
  if {[dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $pin
  }
}
set port_delays 0
for {set pass 0} {$pass < 4} {incr pass} {
  set early {}
  foreach pin $port_pins {
    if {[arrival $pin] < $register_mean - 25.0} {
      lappend early $pin
    }
  }
  if {![llength $early]} {
    break
  }
  foreach pin $early {
    delay_stage [sta::sta_to_db_pin $pin]
    incr port_delays
  }
  estimate_parasitics -placement
}
set port_line [format "early port registers: %d buffers ahead of %d port registers, mean %.1f ps" \
  $port_delays [llength $port_pins] $register_mean]
puts $port_line
lappend report_lines $port_line

# The synchronized core reset, clocked ahead
# The reset synchronizer's output register gates every slice's write valid
# on the way to the south edge, through a fanout tree that spans the die:
# in run top-21 output setup missed by 30.1 ps at slice0_wr_valid from
# u_core_reset_sync/sync_out_reg, the only register behind those misses.
# It moves to an x4 buffer of its own beside it, fed from the tree net that
# arrives no later than 35 ps ahead of the register less the buffer's
# 20 ps and comes nearest to that, among those with a pin within 40 um
# (5 um counts as 1 ps); a tap that gains less than 10 ps is taken back,
# so that a long wire cannot make it later. Sign-off holds a
# port register within 47.15 ps of the mean, so an x4 stage goes ahead of
# the buffer while the register is more than 42 ps ahead of the mean. Its
# hold paths run through the same fanout tree.
set reset_lead_ps 35.0
set reset_regs {}
foreach cell [get_cells -hierarchical *sync_out_reg] {
  if {[string match u_core_reset_sync* [get_full_name $cell]]} {
    lappend reset_regs $cell
  }
}
if {[llength $reset_regs] != 1} {
  error "core reset synchronizer: [llength $reset_regs] output registers found, expected 1"
}
set reset_inst [sta::sta_to_db_inst [lindex $reset_regs 0]]
set reset_clock [$reset_inst findITerm CLK]
set reset_pin [get_pins [$reset_clock getName]]
set reset_before [arrival $reset_pin]
set reset_goal [expr {$reset_before - $reset_lead_ps - 20.0}]
lassign [clock_centre $reset_inst] reset_x reset_y
set reset_home [$reset_clock getNet]
set reset_best {}
foreach net [tree_nets $root_net] {
  if {$net eq $reset_home} {
    continue
  }
  set driver_arrival {}
  set distance {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_arrival [arrival [get_pins [$iterm getName]]]
    }
    lassign [clock_centre [$iterm getInst]] pin_x pin_y
    set span [expr {abs($pin_x - $reset_x) + abs($pin_y - $reset_y)}]
    if {$distance eq "" || $span < $distance} {
      set distance $span
    }
  }
  if {$driver_arrival eq "" || $driver_arrival > $reset_goal || $distance > 40.0} {
    continue
  }
  set cost [expr {$reset_goal - $driver_arrival + 0.2 * $distance}]
  if {$reset_best eq "" || $cost < [lindex $reset_best 0]} {
    set reset_best [list $cost $net]
  }
}
set added 0
if {$reset_best eq ""} {
  set reset_note "no tree net within 40 um arrives by [format %.1f $reset_goal] ps, left on its leaf"
} else {
  lassign [clock_buffer BUFx4_ASAP7_75t_L [lindex $reset_best 1] [list $reset_clock] $reset_x $reset_y clock_reset_sync] reset_buffer reset_net
  set reset_cells [list $reset_buffer]
  estimate_parasitics -placement
  set register_mean [mean [arrivals $register_pins]]
  for {} {$added < 4 && [arrival $reset_pin] < $register_mean - 42.0} {incr added} {
    lappend reset_cells [delay_stage [$reset_buffer findITerm A]]
    estimate_parasitics -placement
  }
  set reset_note "[format %d $added] x4 stages ahead of its buffer"
  # A tap that gains less than 10 ps is taken back.
  if {[arrival $reset_pin] > $reset_before - 10.0} {
    $reset_clock disconnect
    $reset_clock connect $reset_home
    foreach inst $reset_cells {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    set reset_note "taken back to its leaf, the tap gave [format %.1f [expr {$reset_before - [arrival $reset_pin]}]] ps"
    estimate_parasitics -placement
  }
}
set register_mean [mean [arrivals $register_pins]]
set reset_line [format "core reset synchronizer: clock at %.1f ps, %.1f ps before (%s), register mean %.1f ps" \
  [arrival $reset_pin] $reset_before $reset_note $register_mean]
puts $reset_line
lappend report_lines $reset_line
repair_design
repair_timing -setup -repair_tns 100
source flow/top_hold.tcl
set hold_lines [top_repair_hold 10 15]
global_connect
# Repair puts buffers along long wires, over the partitions and the notch
# too, and these go to the edge first (flow/top_keepout.tcl). The
# legalizer may still move a cell far where the rows there are full.
keepout_move
detailed_placement -max_displacement {1500 300}
trunk_row_blockages
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Setup repaired again on the legalized placement
# The legalization above may carry a repair buffer 1,500 sites along its
# row or 300 rows away from where the repair timed it. In run top-24 the
# stage read -105.3 ps and 14.8 ns in all at SS after it; a second setup
# repair on that database, legalized with the placer's default bounds,
# gave -103.6 ps and 3.9 ns (trial on top-24's tree database). Hold is
# repaired again behind it, and the tree's cells stay where they are.
set second_lines [list [format "before the second setup repair: slow max: worst slack %.1f ps, tns %.1f ps" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]]
repair_timing -setup -repair_tns 0 -max_passes 50
set hold_lines [concat $hold_lines [top_repair_hold 10 15]]
global_connect
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED" && ![$master isBlock]
    && ([regexp {^(clock_|clkbuf_|clkload)} [$inst getName]] || [string match ICG* [$master getName]])} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
keepout_move
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
lappend second_lines [format "after the second setup repair: slow max: worst slack %.1f ps, tns %.1f ps" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
foreach line $second_lines {
  puts $line
}
set hold_lines [concat $second_lines $hold_lines]

# Reports
set report $build/5_cts.rpt
set channel [open $report w]
foreach line [concat $level_report $gate_report $::scan_reorder_report $report_lines $hold_lines [tree_report "after repair"]] {
  puts $channel $line
}
puts $channel "trunk and feed nets: [llength $trunk_nets], on rule clock_trunk"
close $channel
foreach scene {slow fast} {
  foreach delay {max min} {
    puts [format "%s %s: worst slack %.1f ps, tns %.1f ps" $scene $delay \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $delay]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]}]]
  }
}
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report

write_db $build/5_cts.odb
