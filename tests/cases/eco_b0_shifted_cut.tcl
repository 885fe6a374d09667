# Routed B0 wiring with every V1 cut moved 18 nm west, off the place it had
# on its pin: flow/eco_b0_splice.tcl must refuse it.
lassign $argv input output
set in [open $input]
set out [open $output w]
while {[gets $in line] >= 0} {
  lassign $line name entries
  set moved {}
  set last -1
  foreach entry $entries {
    if {[lindex $entry 0] eq "tech_via" && [string match VIA12* [lindex $entry 2]] && $last >= 0} {
      lassign [lindex $moved $last] kind id x y
      lset moved $last [list $kind $id [expr {$x - 18}] $y]
    }
    lappend moved $entry
    if {[lindex $entry 0] eq "point"} {
      set last [expr {[llength $moved] - 1}]
    }
  }
  puts $out [list $name $moved]
}
close $in
close $out
