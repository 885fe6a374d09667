# Top-level constraints, shared by the func, shift and flow modes (ps, fF)
# The mode file sets sdc_mode before sourcing this one.

# core_clk
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 943.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
set ring_period 10000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has a typical view only, so it gets twice the margin at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Test pins
# The flow mode leaves both free, so that the hold repair sees the shift
# paths through the clock gates, which a held test enable would stop.
if {$sdc_mode eq "func"} {
  # Function: scan and the clock gates' test enable are off.
  set_case_analysis 0 [get_ports test_mode]
  # Function: no shift.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift: the clock gates pass every edge.
  set_case_analysis 1 [get_ports test_mode]
  # Shift: every scan flop takes SI.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" d2d_*]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Slices, which abut the south edge
set inputs [get_ports -filter "direction == input" slice*]
set outputs [get_ports -filter "direction == output" slice*]
set_input_delay {*}$core_outside -max 380 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 380 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# Directory, two slices away
set inputs [get_ports {dir_cmd_valid dir_cmd_data[*] dir_done_ready}]
set outputs [get_ports {dir_cmd_ready dir_done_valid dir_done_data[*]}]
set_input_delay {*}$core_outside -max 470 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 470 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# Die-to-die adapter, whose retiming flops sit across the notch
set inputs [get_ports {d2d_tx_credit d2d_rx_valid d2d_rx_header[*] d2d_rx_data[*]}]
set outputs [get_ports {d2d_tx_valid d2d_tx_header[*] d2d_tx_data[*] d2d_rx_credit}]
set_input_delay {*}$core_outside -max 420 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 420 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# Scan and test, 40% of the period
# The chains are numbered lanes, inbound, top core, then the ring domain's
# own, so only the last chain runs on ring_clk.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set test_budget [expr {0.40 * $core_period}]
set inputs [delete_from_list [get_ports {scan_in[*] test_mode scan_en}] $ring_scan_in]
set outputs [delete_from_list [get_ports {scan_out[*]}] $ring_scan_out]
set_input_delay {*}$core_outside -max $test_budget $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $test_budget $outputs
set_output_delay {*}$core_outside -min 0 $outputs
set ring_test_budget [expr {0.40 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_test_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_test_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Register ring
set inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set_output_delay {*}$ring_outside -max 4000 $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# Resets
# Both are asynchronous at the pin and enter a two-flop synchronizer in their
# own domain. Each keeps a bound of one period of that domain from the pin and
# has no hold check. The bound counts from the pin's input delay, which counts
# from the mean register arrival, so core_rst_n gets no budget outside: the
# whole core period is the path from the pin to its synchronizer.
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
# core_rst_n: asynchronous pin into its synchronizer, bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# core_rst_n: asynchronous pin, no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n: asynchronous pin into its synchronizer, bounded to one ring period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# ring_rst_n: asynchronous pin, no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# core_clk and ring_clk are asynchronous and meet only at the register
# block's synchronizers. A crossing keeps a bound of one core period, so the
# bits of a handshake's data settle within one cycle of each other, and has
# no hold check.
# core_clk to ring_clk: synchronized, bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# ring_clk to core_clk: synchronized, bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# core_clk to ring_clk: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring_clk to core_clk: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Test pins in the flow
if {$sdc_mode eq "flow"} {
  # scan_en and test_mode change only ahead of a shift at 100 MHz, and are
  # held in function, so their setup gets ten core cycles here.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  # Hold stays at the launch edge.
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
  # Into the ring domain the crossing's bound would take precedence, so it gets the same ten cycles.
  set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk] [expr {10 * $core_period}]
}
