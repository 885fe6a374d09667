# Placed top: global route for the congestion figure

source flow/platform.tcl
read_db $build/3_place.odb
source flow/settings.tcl
# The range ends on M8 with no capacity, so that M7 keeps its tracks over
# the partitions (flow/top_grt.tcl).
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# The route is only an estimate here, so congestion is reported, not fatal,
# and ten rounds of rip-up are enough to see where it stays.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $build/3_place.congestion.rpt
