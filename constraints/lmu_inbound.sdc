# Inbound partition constraints, shared by the func, shift and flow modes (ps, fF)
# The mode file sets sdc_mode before sourcing this one.

# core_clk
if {$sdc_mode eq "shift"} {
  set period 10000.0
} else {
  set period 943.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Port budgets
# Every partition pin has a flop behind it on both sides, so a top net is one
# flop-to-flop hop. The top's side gets the larger share, since its wires run
# up to a few hundred um: an input arrives 60% into the cycle (566 ps of 943)
# and leaves 377 ps to reach its flop here, while an output has 566 ps to get
# out and 377 ps of output delay for the top's wire and flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max [expr {0.60 * $period}]
set output_max [expr {0.40 * $period}]

# Installs from the adapter
set inputs [get_ports -filter "direction == input" rx_*]
set outputs [get_ports rx_stall]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Acks and nacks to send
set inputs [get_ports ack_tx_ready]
set outputs [get_ports {ack_tx_valid ack_tx_die[*] ack_tx_tag[*]}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Slice writes
set inputs [get_ports {wr_ready wdone_valid[*] wdone_entry[*]}]
set outputs [get_ports {wr_valid wr_slice[*] wr_beat wr_addr[*] wr_entry[*] wr_data[*]}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Checks against the lanes
set inputs [get_ports chk_rsp_*]
set outputs [get_ports {chk_valid chk_slice[*] chk_addr[*]}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Racing requests and releases
set inputs [get_ports {req_* rel_ready[*]}]
set outputs [get_ports {dec_hold[*] rel_valid[*] rel_tag[*] rel_outcome[*] rel_end[*] rel_end_late[*]}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Status
set outputs [get_ports stat_*]
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset
# rst_n leaves a flop of the top right beside the pin, so it arrives at 25%
# of the period and leaves the rest to the reset tree of about 7,000 flops.
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan and test
set inputs [get_ports {test_mode scan_en scan_in[*]}]
set outputs [get_ports scan_out[*]]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs
if {$sdc_mode eq "flow"} {
  # scan_en and test_mode change only ahead of a shift at 100 MHz, and are
  # held in function, so their setup gets ten core cycles here.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  # Hold stays at the launch edge.
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}
