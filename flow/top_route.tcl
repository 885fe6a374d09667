# Top detailed route: the partitions' route script, with the router's passes capped
#
# The router's default end is 64 passes. On the top, whose first pass left
# 32,334 violations in run top-8, a pass takes up to 20 minutes, so a route
# that stops converging could run for hours. TOP_ROUTE_END_ITER (default 24)
# caps the passes; any violation left is written to 5_route.drc.rpt and
# stands in the stage's log, and sign-off's routing and DRC checks judge it.
set top_route_end_iter 24
if {[info exists ::env(TOP_ROUTE_END_ITER)]} {
  set top_route_end_iter $::env(TOP_ROUTE_END_ITER)
}
rename detailed_route drt_detailed_route_uncapped
proc detailed_route {args} {
  drt_detailed_route_uncapped {*}$args -droute_end_iter $::top_route_end_iter
}

# The trunk rows' free sites are fill too. Held free by blockages until
# now, they left the trunk buffers' n-wells without a path to the rows'
# end taps (sign-off's wells check, run top-16).
rename filler_placement filler_placement_plain
proc filler_placement {args} {
  set block [ord::get_db_block]
  set trunk_rows {}
  foreach row [$block getRows] {
    if {[string match *_trunk [$row getName]]} {
      lappend trunk_rows [$row getBBox]
    }
  }
  set freed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row_box $trunk_rows {
      if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] \
        && [$box yMin] == [$row_box yMin] && [$box yMax] == [$row_box yMax]} {
        odb::dbBlockage_destroy $blockage
        incr freed
        break
      }
    }
  }
  puts "trunk rows: $freed blockages taken off for fill"
  filler_placement_plain {*}$args
}
source flow/route.tcl
