name,figure,value
lmu_inbound,bench_acks_between_beats,4
lmu_inbound,bench_credit_deadlocks,1
lmu_inbound,bench_credit_low_beats,104
lmu_inbound,bench_error_nacks,60
lmu_inbound,bench_flits_during_credit_hold,0
lmu_inbound,bench_inbound_cycles_per_line,2
lmu_inbound,bench_lane_cycles_per_line,2
lmu_inbound,bench_mixed_cycles_per_line,2.257
lmu_inbound,bench_mixed_inbound_cycles_per_line,2.257
lmu_inbound,bench_mixed_stream_inbound_cycles_per_line,2.25
lmu_inbound,bench_outbound_cycles_per_line,2
lmu_inbound,bench_stream_inbound_cycles_per_line,2
lmu_inbound,cell_area_um2,7058.7
lmu_inbound,core_area_um2,15365.3
lmu_inbound,die_area_um2,15905.5
lmu_inbound,excepted_endpoints,0
lmu_inbound,exceptions,4
lmu_inbound,hold_slack_ns,0.002012
lmu_inbound,period_ns,0.943
lmu_inbound,power_mw,50.6759
lmu_inbound,setup_slack_ns,0.000756
lmu_inbound,synth_cells,43529
lmu_inbound,timed_endpoints,32026
lmu_inbound,wire_length_um,399004
lmu_out_lane,bench_acks_between_beats,4
lmu_out_lane,bench_credit_deadlocks,1
lmu_out_lane,bench_credit_low_beats,104
lmu_out_lane,bench_error_nacks,60
lmu_out_lane,bench_flits_during_credit_hold,0
lmu_out_lane,bench_inbound_cycles_per_line,2
lmu_out_lane,bench_lane_cycles_per_line,2
lmu_out_lane,bench_mixed_cycles_per_line,2.257
lmu_out_lane,bench_mixed_inbound_cycles_per_line,2.257
lmu_out_lane,bench_mixed_stream_inbound_cycles_per_line,2.25
lmu_out_lane,bench_outbound_cycles_per_line,2
lmu_out_lane,bench_stream_inbound_cycles_per_line,2
lmu_out_lane,cell_area_um2,5297.29
lmu_out_lane,core_area_um2,12387
lmu_out_lane,die_area_um2,12881.1
lmu_out_lane,excepted_endpoints,0
lmu_out_lane,exceptions,4
lmu_out_lane,hold_slack_ns,0.003922
lmu_out_lane,period_ns,0.943
lmu_out_lane,power_mw,43.7179
lmu_out_lane,setup_slack_ns,0.00266
lmu_out_lane,synth_cells,29825
lmu_out_lane,timed_endpoints,24418
lmu_out_lane,wire_length_um,283884
lmu_out_lane-b0,bench_acks_between_beats,3
lmu_out_lane-b0,bench_credit_deadlocks,0
lmu_out_lane-b0,bench_credit_low_beats,0
lmu_out_lane-b0,bench_error_nacks,60
lmu_out_lane-b0,bench_flits_during_credit_hold,0
lmu_out_lane-b0,bench_inbound_cycles_per_line,2
lmu_out_lane-b0,bench_lane_cycles_per_line,2
lmu_out_lane-b0,bench_mixed_cycles_per_line,2.257
lmu_out_lane-b0,bench_mixed_inbound_cycles_per_line,2.257
lmu_out_lane-b0,bench_mixed_stream_inbound_cycles_per_line,2.25
lmu_out_lane-b0,bench_outbound_cycles_per_line,2
lmu_out_lane-b0,bench_stream_inbound_cycles_per_line,2
lmu_out_lane-b0,cell_area_um2,5297.29
lmu_out_lane-b0,core_area_um2,12387
lmu_out_lane-b0,die_area_um2,12881.1
lmu_out_lane-b0,excepted_endpoints,0
lmu_out_lane-b0,exceptions,4
lmu_out_lane-b0,hold_slack_ns,0.00395
lmu_out_lane-b0,period_ns,0.943
lmu_out_lane-b0,power_mw,43.7179
lmu_out_lane-b0,setup_slack_ns,0.00266
lmu_out_lane-b0,synth_cells,29858
lmu_out_lane-b0,timed_endpoints,24418
lmu_out_lane-b0,wire_length_um,283887
lmu_top,bench_acks_between_beats,3
lmu_top,bench_credit_deadlocks,1
lmu_top,bench_credit_low_beats,106
lmu_top,bench_error_nacks,60
lmu_top,bench_flits_during_credit_hold,0
lmu_top,bench_inbound_cycles_per_line,2
lmu_top,bench_lane_cycles_per_line,2
lmu_top,bench_mixed_cycles_per_line,2.243
lmu_top,bench_mixed_inbound_cycles_per_line,2.257
lmu_top,bench_outbound_cycles_per_line,2
lmu_top,cell_area_um2,8336.96
lmu_top,core_area_um2,164025
lmu_top,die_area_um2,164901
lmu_top,excepted_endpoints,240
lmu_top,exceptions,12
lmu_top,hold_slack_ns,0.002772
lmu_top,max_delays_ns,10.943
lmu_top,period_ns,0.943
lmu_top,power_mw,244.066
lmu_top,setup_slack_ns,-0.055538
lmu_top,synth_cells,40865
lmu_top,timed_endpoints,43454
lmu_top,wire_length_um,1.21051e+06
