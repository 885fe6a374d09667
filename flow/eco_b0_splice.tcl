# Stepping B0: the wiring that flow/eco_b0_route.tcl routed for the
# rewired nets, copied into the rewired database

source flow/corners.tcl
read_db $build/5_eco.rewired.odb
source flow/settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]

# V1 cuts of the rewired nets in A0, which the rewired database still holds.
# A cut kept in its place leaves M1 as it was, even where its enclosure
# stands out of the pin.
proc m1_cuts {net} {
  set cuts {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getBottomLayer] eq $::m1} {
      lappend cuts [list $x $y [[$decoder getTechVia] getName]]
    }
  }
  return $cuts
}

# Copy, entry by entry. Junctions name entries of the routed wire, and
# their numbers in the new wire come from the encoder.
set channel [open $build/5_eco.routes]
set spliced {}
while {[gets $channel line] >= 0} {
  lassign $line name entries
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_b0_splice: no net $name in $build/5_eco.rewired.odb"
  }
  if {[$net getWire] ne "NULL"} {
    foreach cut [m1_cuts $net] {
      set a0_cut($cut) 1
    }
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  array unset number
  foreach entry $entries {
    set arguments [lrange $entry 1 end]
    switch -- [lindex $entry 0] {
      path {
        lassign $arguments layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $arguments junction type
        $encoder newPath $number($junction) $type
      }
      point {
        lassign $arguments id x y
        set number($id) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $arguments id x y extension
        set number($id) [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $arguments id via
        set number($id) [$encoder addTechVia [$tech findVia $via]]
      }
      via {
        lassign $arguments id via
        set number($id) [$encoder addVia [$block findVia $via]]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        lassign $arguments inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
      }
      default {
        error "eco_b0_splice: entry [lindex $entry 0] of $name cannot be copied"
      }
    }
  }
  $encoder end
  lappend spliced $net
}
close $channel

# M1 as A0 drew it
# The router lays no M1 wire or patch, and every V1 cut of a spliced net
# stands where A0 had one or has its M1 enclosure inside one of the net's
# pin shapes.
set faults {}
set kept_cuts 0
set new_cuts 0
set xs {}
set ys {}
foreach net $spliced {
  set pin_rects {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $m1} {
        lappend pin_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
      if {[$decoder getLayer] eq $m1 && [$decoder peek] ni [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        lappend faults "[$net getName]: M1 wire at $x $y"
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT && [$decoder getLayer] eq $m1} {
      lappend faults "[$net getName]: M1 patch at $x $y"
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getBottomLayer] eq $m1} {
      if {[info exists a0_cut([list $x $y [[$decoder getTechVia] getName]])]} {
        set a0_cut([list $x $y [[$decoder getTechVia] getName]]) 2
        incr kept_cuts
        continue
      }
      incr new_cuts
      foreach box [[$decoder getTechVia] getBoxes] {
        if {[$box getTechLayer] ne $m1} {
          continue
        }
        set enclosure [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        set covered 0
        foreach rect $pin_rects {
          lassign $rect left bottom right top
          lassign $enclosure x1 y1 x2 y2
          if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend faults "[$net getName]: V1 cut at $x $y with M1 outside its pin"
        }
      }
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend faults "[$net getName]: generated via [[$decoder getVia] getName] at $x $y"
    }
  }
}
# A0 cuts that no spliced net kept. Their enclosure goes with them, so each
# must lie inside the pin it stood on.
set all_pin_rects {}
foreach net $spliced {
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $m1} {
        lappend all_pin_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
set removed_cuts 0
foreach cut [array names a0_cut] {
  if {$a0_cut($cut) == 2} {
    continue
  }
  incr removed_cuts
  lassign $cut x y name
  foreach box [[$tech findVia $name] getBoxes] {
    if {[$box getTechLayer] ne $m1} {
      continue
    }
    set x1 [expr {$x + [$box xMin]}]
    set y1 [expr {$y + [$box yMin]}]
    set x2 [expr {$x + [$box xMax]}]
    set y2 [expr {$y + [$box yMax]}]
    set covered 0
    foreach rect $all_pin_rects {
      lassign $rect left bottom right top
      if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend faults "A0's V1 cut at $x $y removed with M1 outside its pin"
    }
  }
}

if {[llength $faults]} {
  error "eco_b0_splice: M1 would change: [join $faults {; }]"
}

# Spacing against the neighbours
# The router of the scratch session keeps the plain spacing to the held
# wiring but misses its corner spacing (20 nm on M2 and M3), so the spliced
# wiring is checked here among the real nets.
# Each marker on a spliced net becomes a keep-out on its layer for the next
# routing round, and no 5_eco.odb is written.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
drt::check_drc -box $area -output_file $build/5_eco.check.rpt -marker_name eco_b0
set units [$block getDbUnitsPerMicron]
set names [lmap net $spliced {string map {\\ {}} [$net getName]}]
set markers {}
set channel [open $build/5_eco.check.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {violation type: (.*)} $line -> kind]} {
    set sources {}
  } elseif {[regexp {srcs: (.*)} $line -> text]} {
    set sources [lmap source [regexp -all -inline {net:\S+} $text] {string map {\\ {}} [string range $source 4 end]}]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    foreach source $sources {
      if {$source in $names} {
        lappend markers [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] $kind $source]
        break
      }
    }
  }
}
close $channel
if {[llength $markers]} {
  set channel [open $build/5_eco.keepouts a]
  foreach marker $markers {
    puts $channel [lrange $marker 0 4]
    puts "eco_b0_splice: [lindex $marker 6]: [lindex $marker 5] on [lindex $marker 0] at [lrange $marker 1 4], kept out in the next round"
  }
  close $channel
  puts "eco_b0_splice: [llength $markers] markers on the spliced nets, route again"
  exit 0
}

write_db $build/5_eco.odb
set keepouts 0
if {[file exists $build/5_eco.keepouts]} {
  set keepouts [llength [split [string trim [read [open $build/5_eco.keepouts]]] \n]]
}
set channel [open $build/5_eco.rpt a]
puts $channel "eco_b0: [llength $spliced] nets routed with every other net held: $kept_cuts V1 cuts kept where A0 had them, $new_cuts new and $removed_cuts removed with M1 inside the pin"
puts $channel "eco_b0: no marker on the routed nets, $keepouts keep-outs from earlier rounds"
close $channel
puts "eco_b0_splice: wrote $build/5_eco.odb"
