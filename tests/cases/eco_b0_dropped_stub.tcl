# Routed B0 wiring of the top without the stubs that keep the A0 V1 cut of
# a net left without a load: flow/eco_b0_splice.tcl must refuse it.
lassign $argv input output
set in [open $input]
set out [open $output w]
set dropped 0
while {[gets $in line] >= 0} {
  lassign $line name entries
  set kept {}
  for {set i 0} {$i < [llength $entries]} {incr i} {
    if {[lindex $entries $i 0] eq "path" && [string match stub_* [lindex $entries [expr {$i + 1}] 1]]} {
      incr i 5
      incr dropped
      continue
    }
    lappend kept [lindex $entries $i]
  }
  puts $out [list $name $kept]
}
close $in
close $out
if {!$dropped} {
  error "no stub in $input"
}
