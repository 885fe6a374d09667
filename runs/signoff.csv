name,figure,value
lmu_inbound,bench_acks_between_beats,3
lmu_inbound,bench_credit_deadlocks,1
lmu_inbound,bench_credit_low_beats,106
lmu_inbound,bench_error_nacks,60
lmu_inbound,bench_flits_during_credit_hold,0
lmu_inbound,bench_inbound_cycles_per_line,2
lmu_inbound,bench_lane_cycles_per_line,2
lmu_inbound,bench_mixed_cycles_per_line,2.243
lmu_inbound,bench_mixed_inbound_cycles_per_line,2.257
lmu_inbound,bench_outbound_cycles_per_line,2
lmu_inbound,cell_area_um2,6705.23
lmu_inbound,core_area_um2,13529.4
lmu_inbound,die_area_um2,14036.6
lmu_inbound,excepted_endpoints,0
lmu_inbound,exceptions,4
lmu_inbound,hold_slack_ns,-0.001103
lmu_inbound,period_ns,0.943
lmu_inbound,power_mw,54.0677
lmu_inbound,setup_slack_ns,-0.024278
lmu_inbound,synth_cells,40162
lmu_inbound,timed_endpoints,29356
lmu_inbound,wire_length_um,382858
lmu_out_lane,bench_acks_between_beats,3
lmu_out_lane,bench_credit_deadlocks,1
lmu_out_lane,bench_credit_low_beats,106
lmu_out_lane,bench_error_nacks,60
lmu_out_lane,bench_flits_during_credit_hold,0
lmu_out_lane,bench_inbound_cycles_per_line,2
lmu_out_lane,bench_lane_cycles_per_line,2
lmu_out_lane,bench_mixed_cycles_per_line,2.243
lmu_out_lane,bench_mixed_inbound_cycles_per_line,2.257
lmu_out_lane,bench_outbound_cycles_per_line,2
lmu_out_lane,cell_area_um2,5009.83
lmu_out_lane,core_area_um2,10452
lmu_out_lane,die_area_um2,10912.9
lmu_out_lane,excepted_endpoints,0
lmu_out_lane,exceptions,4
lmu_out_lane,hold_slack_ns,-0.00038
lmu_out_lane,period_ns,0.943
lmu_out_lane,power_mw,45.01
lmu_out_lane,setup_slack_ns,-0.042466
lmu_out_lane,synth_cells,27341
lmu_out_lane,timed_endpoints,22522
lmu_out_lane,wire_length_um,261904
