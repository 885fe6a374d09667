# Routed B0 wiring in which the spare output's net also takes the tie net's
# wires above M1, so the two overlap: flow/eco_b0_splice.tcl must find
# markers on them and write no database.
lassign $argv input output
set in [open $input]
set nets {}
while {[gets $in line] >= 0} {
  lappend nets {*}$line
}
close $in

set copied {}
set keep 0
foreach entry [dict get $nets [lsearch -inline [dict keys $nets] *_tie_lo]] {
  if {[lindex $entry 0] eq "path"} {
    set keep [expr {[lindex $entry 1] ne "M1"}]
  }
  if {$keep && [lindex $entry 0] ni {iterm bterm}} {
    lappend copied $entry
  }
}
set target [lsearch -inline [dict keys $nets] b0_*]
dict lappend nets $target {*}$copied

set out [open $output w]
dict for {name entries} $nets {
  puts $out [list $name $entries]
}
close $out
