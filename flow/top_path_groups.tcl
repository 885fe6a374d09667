# Failing core_clk paths of the placed top, grouped by start and end with
# bus and instance indices folded, worst first (a reading aid for
# placement probes)
source flow/platform.tcl
read_db $build/3_place.odb
source flow/settings.tcl
source flow/top_rc.tcl
read_sdc constraints/lmu_top.flow.sdc
estimate_parasitics -placement
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -path_group core_clk]
array set worst {}
array set count {}
foreach p $ends {
  set s [get_full_name [get_property $p startpoint]]
  set e [get_full_name [get_property $p endpoint]]
  regsub -all {\[[0-9]+\]} $s {[*]} s
  regsub -all {\[[0-9]+\]} $e {[*]} e
  regsub {/[A-Z]+$} $e {} e
  set key "$s -> $e"
  set sl [get_property $p slack]
  if {![info exists worst($key)] || $sl < $worst($key)} { set worst($key) $sl }
  if {![info exists count($key)]} { set count($key) 0 }
  incr count($key)
}
set rows {}
foreach k [array names worst] { lappend rows [list $worst($k) $count($k) $k] }
foreach r [lrange [lsort -real -index 0 $rows] 0 60] {
  puts [format "%8.1f %5d %s" [lindex $r 0] [lindex $r 1] [lindex $r 2]]
}
puts "total failing endpoints [llength $ends]"
