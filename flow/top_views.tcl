# Hand-off views of the routed top: abstract LEF, netlist and GDS, without a timing model

set build build/lmu_top
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build $::env(FLOW_BUILD)
}
set views $build/views
file mkdir $views

read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Adapter notch, the obstruction on M9 that reaches the die's north-east corner
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M9" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no M9 obstruction at the die's north-east corner, so the adapter notch is not known"
}

write_abstract_lef -bloat_occupied_layers $views/lmu_top.lef

# L-shaped obstructions
# The abstract covers the bounding box on every layer, notch included, and
# the adapter's pins on the notch's inner edges could not be reached. LEF
# has no outline but the box (the kit's technology LEF has no overlap
# layer), so each layer's box is split into the south half and the
# north-west quarter, leaving the notch to the chip.
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {[$notch xMin] / double($dbu)}]
set notch_y [expr {[$notch yMin] / double($dbu)}]
set handle [open $views/lmu_top.lef]
set lines [split [read $handle] "\n"]
close $handle
set split_count 0
set out {}
foreach line $lines {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 1e-6 && abs($y1 - $height) < 1e-6} {
    lappend out [format "%sRECT  0 0 %g %g ;" $indent $width $notch_y]
    lappend out [format "%sRECT  0 %g %g %g ;" $indent $notch_y $notch_x $height]
    incr split_count
  } else {
    lappend out $line
  }
}
if {$split_count == 0} {
  error "the abstract has no obstruction over the whole box to cut the notch from"
}
set handle [open $views/lmu_top.lef w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "top views: $split_count layer obstructions cut to the L, notch ($notch_x, $notch_y) to ($width, $height) um left free"

file copy -force $build/6_final.v $views/lmu_top.v
file copy -force $build/6_final.gds $views/lmu_top.gds
