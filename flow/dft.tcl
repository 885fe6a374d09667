# DFT stage: spare cell clusters and scan chains, from the placed database

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
read_db $build/3_place.odb
set threads 2
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

set db [ord::get_db]
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "dft: no cell $name in the database"
  }
  return $found
}

# Placed standard cells, binned for nearest-point searches
# Macros, partitions, taps and fillers are left out.
proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      continue
    }
    if {[$inst isPlaced]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc bin_points {points size} {
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]" $point
  }
  return $bins
}

# Manhattan distance from (x, y) to the nearest binned point, searched in
# rings of bins until no nearer point can remain
proc nearest {bins size x y {limit 1000.0}} {
  set column [expr {int(floor($x / $size))}]
  set row [expr {int(floor($y / $size))}]
  set best Inf
  set best_point {}
  for {set ring 0} {($ring - 1) * $size <= min($best, $limit)} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set key "[expr {$column + $i}],[expr {$row + $j}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach point [dict get $bins $key] {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$distance < $best} {
            set best $distance
            set best_point $point
          }
        }
      }
    }
  }
  return [list $best $best_point]
}

# Clock domain of a clock net: the clock port it comes from, through the
# clock tree's buffers and inverters, and whether a clock gate lies between
proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set source {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set source [list [$term getName] 0]
    }
  }
  if {$source eq {}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "dft: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      lassign [clock_source [[$inst findITerm CLK] getNet]] port
      set source [list $port 1]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    } else {
      error "dft: clock net [$net getName] is driven by logic ([$inst getName], $name)"
    }
  }
  dict set ::clock_sources $net $source
  return $source
}
set clock_sources [dict create]

# Scan flops and their clocks
# Every flop must be a scan flop by now; clock gates are not scan elements.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDF* [$master getName]]} {
    error "dft: [$inst getName] ([$master getName]) is not a scan flop"
  }
  lappend flops $inst
}
set leaf_sinks {}
foreach flop $flops {
  lassign [clock_source [[$flop findITerm CLK] getNet]] port gated
  if {!$gated} {
    lappend leaf_sinks [list {*}[centre $flop] $flop]
  }
}
set leaf_bins [bin_points $leaf_sinks 10.0]

# Spare clusters
# A cluster is two scan flops and the logic below, all inputs on one tie
# cell. The flops take the scan enable and clock leaf of the nearest
# ungated flop and join its chains. A B0 cluster holds the logic of its
# change only.
set tie_master TIELOx1_ASAP7_75t_L
set cluster_cells {
  flop0 SDFHx1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
}
set b0_cells {
  or2 OR2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
}

proc cell_area {cells} {
  set area [um2 [master $::tie_master]]
  foreach {role name} $cells {
    set area [expr {$area + [um2 [master $name]]}]
  }
  return $area
}

# Places a cluster's cells in two rows from (x, y) and ties their inputs.
# The legalizer moves them onto free sites afterwards.
proc add_cluster {prefix cells x y} {
  set row_height [um [[master $::tie_master] getHeight]]
  set tie [odb::dbInst_create $::block [master $::tie_master] ${prefix}_tie]
  set tie_net [odb::dbNet_create $::block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]
  foreach {role name} $cells {
    set inst [odb::dbInst_create $::block [master $name] ${prefix}_$role]
    lappend placed $inst
    if {[string match SDF* $name]} {
      lassign [nearest $::leaf_bins 10.0 $x $y] distance sink
      set neighbour [lindex $sink 2]
      [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
      [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm QN] connect [odb::dbNet_create $::block ${prefix}_${role}_qn]
      lappend ::spare_flops $inst
    } else {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  set width 2.7
  set offset 0.0
  set row 0
  foreach inst $placed {
    set cell_width [um [[$inst getMaster] getWidth]]
    if {$offset + $cell_width > $width + 0.01} {
      set offset 0.0
      incr row
    }
    $inst setLocation [expr {round(($x + $offset) * $::units)}] [expr {round(($y + $row * $row_height) * $::units)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $cell_width}]
  }
}

set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "dft: the database already holds spare cells ([$inst getName])"
  }
}
set cells [logic_cells]
set cell_area 0.0
set cell_points {}
foreach inst $cells {
  set cell_area [expr {$cell_area + [um2 [$inst getMaster]]}]
  lappend cell_points [centre $inst]
}
set cell_bins [bin_points $cell_points 5.0]

# B0 clusters, each as close to its flops as the legalizer allows
# Flops are found as the timing reserve script finds them: by the last
# level of their name, with any bit index and _reg suffix.
if {$level eq "lmu_out_lane"} {
  set anchors {
    hold {scope {} flops {hold_q|slc_dec_hold}}
    race {scope {} flops {race_sent_write|stat_race_sent_write}}
  }
} elseif {$level eq "lmu_top"} {
  set anchors {
    grant {scope u_transmit flops {tx_valid_q|busy}}
  }
} else {
  set anchors {}
}
set b0_clusters {}
foreach {change rule} $anchors {
  set pattern [format {^(%s)(\[[0-9]+\])?(_reg)?(\[[0-9]+\])?$} [dict get $rule flops]]
  set scope [dict get $rule scope]
  set points {}
  foreach flop $flops {
    set parts [split [plain [$flop getName]] {./}]
    if {$scope ne "" && [lsearch -exact [lrange $parts 0 end-1] $scope] < 0} {
      continue
    }
    if {[regexp $pattern [lindex $parts end]]} {
      lappend points [list {*}[centre $flop] $flop]
    }
  }
  if {[llength $points] == 0} {
    error "dft: no flop for the B0 change $change ([dict get $rule flops])"
  }
  # Flop nearest the group's centre
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  lassign [nearest [bin_points $points 10.0] 10.0 [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]] distance anchor
  lassign $anchor x y flop
  add_cluster spare_b0_$change $b0_cells $x [expr {$y + 0.54}]
  lappend b0_clusters $change $flop
}

# Grid of clusters
# The pitch is searched so that the clusters come to 2.7% of the cell area,
# which leaves 2.3% or so once the clock tree and the repairs have added
# their buffers.
# A grid point counts only off macros and blockages and with logic within
# a pitch of it. Cells still farther than the reach less a margin for
# legalization get a cluster of their own.
set share_pct 2.7
set reach_um 30.0
set margin_um 3.0
set grid_area [expr {$share_pct / (100.0 - $share_pct) * $cell_area - [llength $b0_clusters] / 2 * [cell_area $b0_cells]}]
set target [expr {max(1, int(round($grid_area / [cell_area $cluster_cells])))}]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - 1.0}] [expr {[um [$box yMin]] - 1.0}] [expr {[um [$box xMax]] + 1.0}] [expr {[um [$box yMax]] + 1.0}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top

proc grid_points {pitch} {
  set points {}
  for {set x [expr {$::core_left + $pitch / 2.0}]} {$x < $::core_right} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$::core_bottom + $pitch / 2.0}]} {$y < $::core_top} {set y [expr {$y + $pitch}]} {
      set free 1
      foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set free 0
          break
        }
      }
      if {$free && [lindex [nearest $::cell_bins 5.0 $x $y $pitch] 0] <= $pitch} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc grid_search {target} {
  set low 2.0
  set high 80.0
  set best_points {}
  for {set step 0} {$step < 24} {incr step} {
    set pitch [expr {($low + $high) / 2.0}]
    set points [grid_points $pitch]
    if {$best_points eq {} || abs([llength $points] - $target) < abs([llength $best_points] - $target)} {
      set best_points $points
      set best_pitch $pitch
    }
    if {[llength $points] > $target} {
      set low $pitch
    } elseif {[llength $points] < $target} {
      set high $pitch
    } else {
      break
    }
  }
  return [list $best_pitch $best_points]
}

proc reach_points {points} {
  while 1 {
    set bins [bin_points $points 10.0]
    set worst 0.0
    foreach point $::cell_points {
      lassign $point x y
      set distance [lindex [nearest $bins 10.0 $x $y] 0]
      if {$distance > $worst} {
        set worst $distance
        set worst_point $point
      }
    }
    if {$worst <= $::reach_um - $::margin_um} {
      return $points
    }
    lappend points $worst_point
  }
}

# A second search takes the clusters added for reach off the grid's count.
lassign [grid_search $target] best_pitch points
set grid_count [llength $points]
set points [reach_points $points]
if {[llength $points] > $grid_count} {
  lassign [grid_search [expr {$target - ([llength $points] - $grid_count)}]] best_pitch points
  set grid_count [llength $points]
  set points [reach_points $points]
}

set index 0
foreach point $points {
  lassign $point x y
  add_cluster spare_$index $cluster_cells [expr {$x - 1.35}] [expr {$y - 0.27}]
  incr index
}

# Legalization
detailed_placement
check_placement -verbose

# Scan ports
# A free scan_in bit drives nothing yet, and a free scan_out bit is driven
# by a constant. The partitions' own bits in the top pass through them.
proc port_index {term} {
  regexp {\[([0-9]+)\]$} [$term getName] -> index
  return $index
}

proc constant_cone {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {[string match TIE* $name]} {
    return [list $inst]
  }
  if {[string match BUF* $name]} {
    set cone [constant_cone [[$inst findITerm A] getNet]]
    if {$cone ne {}} {
      return [linsert $cone 0 $inst]
    }
  }
  return {}
}

# Loads of a net, looked for behind buffers
proc buffered_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list pin $term]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend loads [list port $term]
    }
  }
  return $loads
}

set scan_inputs {}
set scan_outputs {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {[string match {scan_in\[*} $name] && ($net eq "NULL" || [llength [buffered_loads $net]] == 0)} {
    lappend scan_inputs [list [port_index $term] $term]
  } elseif {[string match {scan_out\[*} $name] && $net ne "NULL" && [constant_cone $net] ne {}} {
    lappend scan_outputs [list [port_index $term] $term]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]

# Partition chains through the level, from a scan_in bit through buffers to
# a partition's pin, and from the partition's scan_out pin to a scan_out bit
set through {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {![string match {scan_in\[*} [$term getName]] || $net eq "NULL"} {
    continue
  }
  foreach entry [buffered_loads $net] {
    lassign $entry kind load
    if {$kind ne "pin" || ![[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set partition [$load getInst]
    set pin_in [[$load getMTerm] getName]
    set pin_out [string map {scan_in scan_out} $pin_in]
    set exits [buffered_loads [[$partition findITerm $pin_out] getNet]]
    if {[llength $exits] != 1 || [lindex $exits 0 0] ne "port"} {
      error "dft: [$partition getName]/$pin_out does not reach exactly one scan_out port"
    }
    lappend through [list [port_index $term] [$term getName] [[lindex $exits 0 1] getName] [$partition getName] [[$partition getMaster] getName] $pin_in $pin_out]
  }
}
set through [lsort -integer -index 0 $through]
set scan_outputs [lsort -integer -index 0 $scan_outputs]
if {[lmap port $scan_inputs {lindex $port 0}] ne [lmap port $scan_outputs {lindex $port 0}]} {
  error "dft: free scan_in bits [lmap port $scan_inputs {lindex $port 0}] differ from free scan_out bits [lmap port $scan_outputs {lindex $port 0}]"
}

# Chains per domain, from the package
set package [open rtl/common/lmu_pkg.sv]
set text [read $package]
close $package
foreach constant {LANE_CHAINS INB_CHAINS TOP_CORE_CHAINS TOP_RING_CHAINS} {
  if {![regexp "$constant\\s*=\\s*(\[0-9\]+)" $text -> value]} {
    error "dft: no $constant in lmu_pkg"
  }
  set package_chains($constant) $value
}
switch $level {
  lmu_out_lane {set domains [list core_clk $package_chains(LANE_CHAINS)]}
  lmu_inbound {set domains [list core_clk $package_chains(INB_CHAINS)]}
  lmu_top {set domains [list core_clk $package_chains(TOP_CORE_CHAINS) ring_clk $package_chains(TOP_RING_CHAINS)]}
  default {error "dft: unknown level $level"}
}
set chain_total 0
foreach {domain count} $domains {
  incr chain_total $count
}
if {[llength $scan_inputs] != $chain_total} {
  error "dft: $level has [llength $scan_inputs] free scan port pairs for $chain_total chains"
}

# The flop whose D a net reaches, through buffers and inverters that repair
# may have put in between
proc second_stage {net depth} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] && [[$term getMTerm] getName] eq "D"} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(BUF|INV)} $name] && [[$term getMTerm] getName] eq "A"} {
      set found [second_stage [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

# Units of the chain order
# A synchronizer's first stage goes with the flop behind it, so no chain
# ends on it and its output reaches no other flop in shift.
set flops [concat $flops $spare_flops]
set stage_two [dict create]
foreach flop $flops {
  if {[regexp {sync[./]meta(\[[0-9]+\])?_reg(\[[0-9]+\])?$} [plain [$flop getName]]]} {
    set next [second_stage [[$flop findITerm QN] getNet] 4]
    if {$next eq {}} {
      error "dft: no second stage behind [$flop getName]"
    }
    dict set stage_two $flop $next
  }
}
set units_by_domain [dict create]
set followers [dict values $stage_two]
foreach flop $flops {
  if {$flop in $followers} {
    continue
  }
  lassign [clock_source [[$flop findITerm CLK] getNet]] port
  set unit [list $flop]
  if {[dict exists $stage_two $flop]} {
    lappend unit [dict get $stage_two $flop]
  }
  dict lappend units_by_domain $port $unit
}
foreach port [dict keys $units_by_domain] {
  if {![dict exists $domains $port]} {
    error "dft: flops on $port, which has no chains"
  }
}

# Sweep coordinates from the edge that holds the scan ports: u runs along
# that edge, v away from it.
set die [$block getDieArea]
set port_box [[lindex $scan_inputs 0 1] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set edges [list \
  west [expr {$port_x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $port_x}] \
  south [expr {$port_y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $port_y}]]
set edge west
foreach {side distance} $edges {
  if {$distance < [dict get $edges $edge]} {
    set edge $side
  }
}
proc sweep {point} {
  lassign $point x y
  switch $::edge {
    west {return [list $y $x]}
    east {return [list $y [expr {-$x}]]}
    south {return [list $x $y]}
    north {return [list $x [expr {-$y}]]}
  }
}

# Stitching
# Each domain's units are cut into stripes across the port edge with equal
# flop counts. A chain runs away from the edge through one half of its
# stripe and back through the other, so both ends sit near its ports.
set port_pairs {}
foreach input $scan_inputs output $scan_outputs {
  lappend port_pairs [list [lindex $input 0] [lindex $input 1] [lindex $output 1]]
}
set chains {}
set next_port 0
foreach {domain count} $domains {
  if {![dict exists $units_by_domain $domain]} {
    error "dft: no flop on $domain"
  }
  set keyed {}
  set total 0
  foreach unit [dict get $units_by_domain $domain] {
    lappend keyed [list {*}[sweep [centre [lindex $unit 0]]] $unit]
    incr total [llength $unit]
  }
  set keyed [lsort -real -index 0 $keyed]
  set pairs [lrange $port_pairs $next_port [expr {$next_port + $count - 1}]]
  incr next_port $count
  set pairs_by_u {}
  foreach pair $pairs {
    set box [[lindex $pair 1] getBBox]
    lappend pairs_by_u [list [lindex [sweep [list [um [$box xMin]] [um [$box yMin]]]] 0] $pair]
  }
  set pairs_by_u [lsort -real -index 0 $pairs_by_u]

  set taken 0
  set position 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set limit [expr {round(double($total) * ($chain + 1) / $count)}]
    set stripe {}
    while {$position < [llength $keyed] && ($taken < $limit || $chain == $count - 1)} {
      set entry [lindex $keyed $position]
      lappend stripe $entry
      incr taken [llength [lindex $entry 2]]
      incr position
    }
    set half [expr {[llength $stripe] / 2}]
    set out [lsort -real -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
    lassign [lindex $pairs_by_u $chain 1] bit scan_in scan_out
    set in_u [lindex [sweep [list [um [[$scan_in getBBox] xMin]] [um [[$scan_in getBBox] yMin]]]] 0]
    set out_u [lindex [sweep [list [um [[$scan_out getBBox] xMin]] [um [[$scan_out getBBox] yMin]]]] 0]
    if {$in_u > $out_u} {
      set out [lsort -real -index 1 [lrange $stripe $half end]]
      set back [lsort -real -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    }
    set order {}
    foreach entry [concat $out $back] {
      lappend order {*}[lindex $entry 2]
    }
    lappend chains [list $bit $domain $scan_in $scan_out $order]
  }
}

foreach chain $chains {
  lassign $chain bit domain scan_in scan_out order
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  # An input buffer on the port is kept, and the chain starts behind it.
  while 1 {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    set output [[lindex $loads 0] findITerm Y]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$scan_in getName]_buffered]
    }
    set net [$output getNet]
  }
  foreach flop $order {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The port's tie goes, and its buffer is kept to drive the port. The
  # buffer moves beside the last flop, so that the flop's output sees a
  # short wire.
  set cone [constant_cone [$scan_out getNet]]
  set tie [lindex $cone end]
  set tie_net [[$tie findITerm L] getNet]
  if {[llength $cone] > 1} {
    set buffer [lindex $cone end-1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  } else {
    set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_L] scan_out_buffer_$bit]
    [$tie findITerm L] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tie_net
    set tie_net NULL
  }
  set last_box [[lindex $order end] getBBox]
  $buffer setLocation [$last_box xMax] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
}
detailed_placement
check_placement -verbose

# Chain description, one block per chain
# SDFH has only QN, so a chain inverts once per flop.
set channel [open $build/4_dft.chains w]
puts $channel "# Scan chains of $level, written by flow/dft.tcl"
foreach chain $chains {
  lassign $chain bit domain scan_in scan_out order
  puts $channel "chain [$scan_in getName] [$scan_out getName] domain $domain length [llength $order] inversion [expr {[llength $order] % 2}]"
  foreach flop $order {
    puts $channel "  [plain [$flop getName]]"
  }
  puts $channel "end"
}
foreach chain $through {
  lassign $chain bit scan_in scan_out partition module pin_in pin_out
  puts $channel "chain $scan_in $scan_out through [plain $partition] $module $pin_in $pin_out"
  puts $channel "end"
}
close $channel

# Report
set spare_area 0.0
set spare_points {}
set all_area 0.0
foreach inst [logic_cells] {
  set area [um2 [$inst getMaster]]
  set all_area [expr {$all_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spare_points [centre $inst]
  }
}
set spare_bins [bin_points $spare_points 10.0]
set worst 0.0
foreach inst [logic_cells] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [lindex [nearest $spare_bins 10.0 $x $y] 0]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell [plain [$inst getName]]
  }
}
set lines {}
lappend lines [format "spares: %.2f%% of %.1f um2 of cells (%.1f um2), %d clusters (%d on a grid of %.1f um, %d for reach, %d for B0), %d spare flops" \
  [expr {100.0 * $spare_area / $all_area}] $all_area $spare_area [expr {[llength $points] + [llength $b0_clusters] / 2}] \
  $grid_count $best_pitch [expr {[llength $points] - $grid_count}] [expr {[llength $b0_clusters] / 2}] [llength $spare_flops]]
lappend lines [format "spares: farthest cell %.1f um from a spare (%s), limit %.0f um" $worst $worst_cell $reach_um]
foreach {change flop} $b0_clusters {
  lassign [centre $flop] x y
  set farthest 0.0
  foreach role [dict keys $b0_cells] {
    lassign [centre [$block findInst spare_b0_${change}_$role]] spare_x spare_y
    set farthest [expr {max($farthest, abs($spare_x - $x) + abs($spare_y - $y))}]
  }
  lappend lines [format "spares: B0 cluster %s at most %.1f um from %s" $change $farthest [plain [$flop getName]]]
}
foreach chain $through {
  lassign $chain bit scan_in scan_out partition module pin_in pin_out
  lappend lines [format "chain %s: through %s (%s) from %s to %s" $bit [plain $partition] $module $scan_in $scan_out]
}
foreach chain $chains {
  lassign $chain bit domain scan_in scan_out order
  lappend lines [format "chain %s: %d flops on %s, %s to %s, inversion %d" $bit [llength $order] $domain \
    [$scan_in getName] [$scan_out getName] [expr {[llength $order] % 2}]]
}
set channel [open $build/4_dft.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

write_db $build/4_dft.odb
