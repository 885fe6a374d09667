# Stepping B0: the rewired nets routed alone, every other wire held
#
# A scratch session on the rewired DEF. Every net but the rewired ones is
# made special, with its wires as special wires, so the router takes them
# as fixed shapes and cannot move a neighbour. Writes the new wiring of the
# rewired nets to 5_eco.routes, which flow/eco_b0_splice.tcl copies into the
# rewired database. The session starts from the DEF, not the .odb, as the
# ECO notes of sign-off's closing help advise for this method.

source flow/corners.tcl
set_thread_count $threads

# Views and the rewired DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach file $::env(EXTRA_LEFS) {
    read_lef $file
  }
}
read_def $build/5_eco.rewired.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file delete $build/5_eco.routes

set channel [open $build/5_eco.rewired.nets]
set rewired [split [string trim [read $channel]] \n]
close $channel
foreach name $rewired {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_b0_route: no net $name in the rewired DEF"
  }
  # The splice copies plain wiring, without a non-default rule.
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "eco_b0_route: $name has a non-default rule"
  }
  set routed($name) $net
}

# A patch's corners from the last point, read from the wire's own entries
# after the decoder's last point or via, since the decoder's getRect is not
# reachable from Tcl (14 is a patch entry, its four operands follow it).
proc patch {wire index_name} {
  upvar $index_name index
  set length [$wire length]
  while {$index < $length && ([$wire getOpcode $index] & 31) != 14} {
    incr index
  }
  if {$index + 3 >= $length} {
    error "eco_b0_route: no patch entry in the wire of [[$wire getNet] getName]"
  }
  set corners [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
  incr index 4
  return $corners
}

# Held nets
# Segments and vias come from the path iterator, the router's patches
# (RECT entries, placed from the last point) from the decoder.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[info exists routed([$net getName])] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]

  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  set index 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set index [$decoder getJunctionId]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set index [$decoder getJunctionId]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [patch $wire index] left bottom right top
      odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}] NONE
      incr held_shapes
    }
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_b0_route: $held nets held as special wiring ($held_shapes shapes), [llength $rewired] to route"

# Pin access of the rewired nets
# The router may put a V1 cut where its M1 enclosure (18 by 22 nm) stands
# out of the pin, which changes M1. So V1 is blocked around every M1 pin of
# the rewired nets but for holes. Where A0 had a cut on the pin, that place
# is the only hole, so the cut is kept as it was. A pin that A0 left
# without a cut, or whose A0 cut is enclosed by the pin but crowded by
# another net's, also gets every place on an M2 track where the enclosure
# lies inside one of the pin's bars.
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set v1 [$tech findLayer V1]
set cut_half 9
set enclosure_x 9
set enclosure_y 11
set hole_half [expr {$cut_half + [$v1 getSpacing]}]
set margin 36

proc inside {x y rect} {
  lassign $rect left bottom right top
  return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

proc enclosed {x y rects} {
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$x - $::enclosure_x >= $left && $x + $::enclosure_x <= $right && $y - $::enclosure_y >= $bottom && $y + $::enclosure_y <= $top} {
      return 1
    }
  }
  return 0
}

# Parts of box not covered by rects
proc uncovered {box rects} {
  set pieces [list $box]
  foreach rect $rects {
    lassign $rect left bottom right top
    set remaining {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
        lappend remaining $piece
        continue
      }
      if {$x1 < $left} { lappend remaining [list $x1 $y1 $left $y2] }
      if {$right < $x2} { lappend remaining [list $right $y1 $x2 $y2] }
      set middle_left [expr {max($x1, $left)}]
      set middle_right [expr {min($x2, $right)}]
      if {$y1 < $bottom} { lappend remaining [list $middle_left $y1 $middle_right $bottom] }
      if {$top < $y2} { lappend remaining [list $middle_left $top $middle_right $y2] }
    }
    set pieces $remaining
  }
  return $pieces
}

set a0_cuts {}
set cut_wire {}
set a0_m2 {}
foreach name $rewired {
  set wire [$routed($name) getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$layer eq "M2" && $last ne "" && [lindex $last 1] == $y} {
        lappend a0_m2 [list {*}[lsort -integer [list [lindex $last 0] $x]] $y]
      }
      set last [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set layer [[$decoder getLayer] getName]
      if {$opcode == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getBottomLayer] eq $m1} {
        lappend a0_cuts [list $x $y]
        dict set cut_wire [list $x $y] $name
      }
    }
  }
}

set track_ys [[$block findTrackGrid [$tech findLayer M2]] getGridY]
set pins {}
foreach name $rewired {
  foreach iterm [$routed($name) getITerms] {
    set rects {}
    set upper 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $m1} {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } elseif {[$layer getRoutingLevel] > 1} {
        set upper 1
      }
    }
    # A pin with M2 shapes is reached on M2, so it needs no cut.
    if {$upper || ![llength $rects]} {
      continue
    }

    set cuts {}
    set enclosed 1
    foreach cut $a0_cuts {
      lassign $cut x y
      foreach rect $rects {
        if {[inside $x $y $rect]} {
          lappend cuts $cut
          if {![enclosed $x $y $rects]} {
            set enclosed 0
          }
          break
        }
      }
    }
    lappend pins [dict create name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      net $name rects $rects cuts $cuts enclosed $enclosed]
  }
}

# Two cuts of different nets on one M2 track need their M2 landings (28 nm
# long) 31 nm apart end to end. A spare's inputs had their cuts side by
# side on one track for the tie net, and once they belong to different
# nets, cuts closer than this cannot all stay where A0 had them.
set crowded_distance [expr {2 * 14 + 31}]
proc crowded {pin} {
  foreach other $::pins {
    if {[dict get $other net] eq [dict get $pin net]} {
      continue
    }
    foreach cut [dict get $pin cuts] {
      foreach other_cut [dict get $other cuts] {
        if {[lindex $cut 1] == [lindex $other_cut 1] && abs([lindex $cut 0] - [lindex $other_cut 0]) < $::crowded_distance} {
          return 1
        }
      }
    }
  }
  return 0
}

# A spare's inputs also shared the tie net's M2 between their cuts, and
# that wire is gone. Where the next A0 cut along the track came from the
# same A0 wire but now serves another net, neither pin can use the track
# between them, and a pin hemmed in by held M3 could not leave its cut.
# In run b0-top-1 the router then cut through the V1 obstructions on 17
# such pins, even 234 nm from the next cut.
set cut_net {}
foreach pin $pins {
  foreach cut [dict get $pin cuts] {
    dict set cut_net $cut [dict get $pin net]
  }
}
proc parted {pin} {
  foreach cut [dict get $pin cuts] {
    lassign $cut x y
    set left {}
    set right {}
    foreach other [dict keys $::cut_net] {
      lassign $other other_x other_y
      if {$other_y != $y || $other_x == $x} {
        continue
      }
      if {$other_x < $x && ($left eq "" || $other_x > [lindex $left 0])} {
        set left $other
      } elseif {$other_x > $x && ($right eq "" || $other_x < [lindex $right 0])} {
        set right $other
      }
    }
    foreach neighbour [list $left $right] {
      if {$neighbour ne "" && [dict get $::cut_wire $neighbour] eq [dict get $::cut_wire $cut] \
            && [dict get $::cut_net $neighbour] ne [dict get $pin net]} {
        return 1
      }
    }
  }
  return 0
}

# Pins that the router could not reach at their A0 cut in an earlier round
# and whose cut cannot move (its M1 enclosure stands out of the pin). The
# cut stays as a stub with 38 nm of M2 along A0's own M2, which the router
# keeps clear of, and the net reaches the pin at one of its other places.
# spare_73_tie/L in run b0-top-2 was one: the router took a V1 obstruction
# on the bar's foot rather than the A0 cut.
set stub_pins {}
if {[file exists $build/5_eco.stubs]} {
  set channel [open $build/5_eco.stubs]
  set stub_pins [split [string trim [read $channel]] \n]
  close $channel
}

set holes {}
set blocked {}
set stubs {}
foreach pin $pins {
  set rects [dict get $pin rects]
  set pin_holes [dict get $pin cuts]
  set stubbed [expr {[dict get $pin name] in $stub_pins && [llength $pin_holes] && ![dict get $pin enclosed]}]
  if {$stubbed} {
    foreach cut $pin_holes {
      lassign $cut x y
      set west 0
      set east 0
      foreach segment $a0_m2 {
        lassign $segment x1 x2 segment_y
        if {$segment_y == $y && $x1 < $x && $x2 >= $x} {
          set west 1
        } elseif {$segment_y == $y && $x1 <= $x && $x2 > $x} {
          set east 1
        }
      }
      set shift [expr {$west && !$east ? -5 : (!$west && $east ? 5 : 0)}]
      dict lappend stubs [dict get $pin net] [list $x $y [expr {$x + $shift - 10}] [expr {$x + $shift + 10}]]
      odb::dbObstruction_create $block [$tech findLayer M2] [expr {$x + $shift - 19}] [expr {$y - 9}] [expr {$x + $shift + 19}] [expr {$y + 9}]
    }
    set pin_holes {}
  }

  # Other places on an M2 track where the enclosure lies inside one of the
  # pin's bars, for a pin without an A0 cut or whose A0 cut is crowded or
  # split from its neighbour
  if {![llength $pin_holes] || ([dict get $pin enclosed] && ([crowded $pin] || [parted $pin]))} {
    foreach rect $rects {
      lassign $rect left bottom right top
      if {$right - $left != 2 * $enclosure_x} {
        continue
      }
      set x [expr {($left + $right) / 2}]
      foreach y $track_ys {
        if {$y - $enclosure_y >= $bottom && $y + $enclosure_y <= $top && [list $x $y] ni $pin_holes && [list $x $y] ni [dict get $pin cuts]} {
          lappend pin_holes [list $x $y]
        }
      }
    }
  }
  if {![llength $pin_holes]} {
    error "eco_b0_route: [dict get $pin name] has no place for a V1 cut inside its M1 shape"
  }
  puts "eco_b0_route: [dict get $pin name] ([expr {[llength $pin_holes] == 1 ? "1 place" : "[llength $pin_holes] places"}]) for its V1 cut: $pin_holes"
  set holes [concat $holes $pin_holes]

  set left [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
  set right [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
  set top [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
  lappend blocked [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
}
set hole_rects [lmap hole $holes {
  lassign $hole x y
  list [expr {$x - $hole_half}] [expr {$y - $hole_half}] [expr {$x + $hole_half}] [expr {$y + $hole_half}]
}]
set obstructions 0
foreach box $blocked {
  foreach piece [uncovered $box $hole_rects] {
    odb::dbObstruction_create $block $v1 {*}$piece
    incr obstructions
  }
}
puts "eco_b0_route: $obstructions V1 obstructions around [llength $blocked] pins, [llength $holes] holes"

# Keep-outs where the splice found a marker in an earlier round
if {[file exists $build/5_eco.keepouts]} {
  set channel [open $build/5_eco.keepouts]
  set keepouts 0
  while {[gets $channel line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $channel
  puts "eco_b0_route: $keepouts keep-outs from earlier rounds"
}

# Nets left without a load
# A net whose loads all moved to a spare keeps only its driver, and the
# router draws nothing for it. Its A0 V1 cut stays with an M2 landing of
# the layer's least area (38 by 18 nm), since the cut's M1 enclosure may
# stand out of the pin (pair_valid[0] and [1] at the merges' inverters).
foreach pin $pins {
  set net $routed([dict get $pin net])
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    foreach cut [dict get $pin cuts] {
      lassign $cut x y
      dict lappend stubs [dict get $pin net] [list $x $y [expr {$x - 10}] [expr {$x + 10}]]
    }
  }
}

# Rewired nets
foreach name $rewired {
  set wire [$routed($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -congestion_report_file $build/5_eco.congestion.rpt -verbose
# The pin access step stops at three access points a pin, most of them on
# an M3 track at the edge of a bar, whose M1 enclosure stands out of the pin
# and which the V1 obstructions above then cover. The router took such
# points on three spare outputs in run b0-top-1. With ten it also offers
# the bar's centre, where the holes are.
detailed_route -output_drc $build/5_eco.drc.rpt -verbose 1 -min_access_points 10

# A V1 short against the obstructions at a pin whose A0 cut cannot move
# means the router could not use that cut. Such pins get a stub in the
# next round, and no wiring is written from this one.
if {[file size $build/5_eco.drc.rpt] > 0} {
  set channel [open $build/5_eco.drc.rpt]
  set report [read $channel]
  close $channel
  set new_stubs {}
  set others 0
  foreach {-> kind sources x1 y1 x2 y2 layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
    set found ""
    if {$kind eq "Cut Short" && $layer eq "V1" && [string match *obstruction* $sources]} {
      set x [expr {round(($x1 + $x2) / 2 * $units)}]
      set y [expr {round(($y1 + $y2) / 2 * $units)}]
      foreach pin $pins {
        if {![llength [dict get $pin cuts]] || [dict get $pin enclosed] || ![string match "*net:[string map {\\ {}} [dict get $pin net]]*" [string map {\\ {}} $sources]]} {
          continue
        }
        foreach rect [dict get $pin rects] {
          lassign $rect left bottom right top
          if {$x >= $left - $margin && $x <= $right + $margin && $y >= $bottom - $margin && $y <= $top + $margin} {
            set found [dict get $pin name]
          }
        }
      }
    }
    if {$found eq "" || $found in $stub_pins} {
      incr others
    } elseif {$found ni $new_stubs} {
      lappend new_stubs $found
    }
  }
  if {$others || ![llength $new_stubs]} {
    error "eco_b0_route: the router left violations, listed in $build/5_eco.drc.rpt"
  }
  set channel [open $build/5_eco.stubs a]
  puts $channel [join $new_stubs \n]
  close $channel
  puts "eco_b0_route: the router could not reach [join $new_stubs {, }] at its A0 cut, stubbed in the next round"
  exit 0
}

# Wiring of the rewired nets, entry by entry as the decoder gives it
set channel [open $build/5_eco.routes w]
foreach name $rewired {
  set wire [$routed($name) getWire]
  set entries {}
  if {[dict exists $stubs $name]} {
    foreach stub [dict get $stubs $name] {
      lassign $stub x y from to
      lappend entries [list path M1 ROUTED] [list point stub_$x.$y $x $y] [list tech_via stub_via_$x.$y VIA12] \
        [list path M2 ROUTED] [list point stub_from_$x.$y $from $y] [list point stub_to_$x.$y $to $y]
      puts "eco_b0_route: $name keeps its A0 V1 cut at $x $y with an M2 landing"
    }
    if {$wire eq "NULL"} {
      puts $channel [list $name $entries]
      continue
    }
  }
  if {$wire eq "NULL"} {
    error "eco_b0_route: the router left $name without a wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set index 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend entries [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend entries [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        set index [$decoder getJunctionId]
        lappend entries [list point $index {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set index [$decoder getJunctionId]
        lappend entries [list point_ext $index {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set index [$decoder getJunctionId]
        lappend entries [list tech_via $index [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        set index [$decoder getJunctionId]
        lappend entries [list via $index [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend entries [list rect {*}[patch $wire index]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend entries [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend entries [list bterm [[$decoder getBTerm] getName]]
      } \
      default {
        error "eco_b0_route: $name has a wire entry of kind $opcode that the splice cannot copy"
      }
  }
  puts $channel [list $name $entries]
}
close $channel
puts "eco_b0_route: wrote $build/5_eco.routes"
