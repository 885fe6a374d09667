# Out-lane partition constraints, shared by the func, shift and flow modes (ps, fF)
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

# Slice commands, read beats and racing requests
set inputs [get_ports {slc_cmd_ready slc_rd_valid slc_rd_data[*] slc_req_* slc_rel_ready}]
set outputs [get_ports {slc_cmd_valid slc_cmd_op[*] slc_cmd_addr[*] slc_cmd_entry[*] slc_rd_ready slc_dec_hold slc_rel_valid slc_rel_tag[*] slc_rel_outcome slc_rel_end[*] slc_rel_end_late[*]}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Directory commands and completions
set inputs [get_ports {dcmd_valid dcmd_data[*] dcmd_busy done_ready done_taken}]
set outputs [get_ports {dcmd_ready done_valid done_data[*]}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Installs, acks and landing checks
set inputs [get_ports {tx_ready ack_*}]
set outputs [get_ports {tx_valid tx_beat tx_poison tx_addr[*] tx_die[*] tx_slice[*] tx_entry[*] tx_epoch[*] tx_data[*] wchk_busy}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Configuration, status and the power-up reset
set inputs [get_ports {cfg_* power_rst_n}]
set outputs [get_ports stat_*]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# Landing checks, registered at the pins here; the 16-way compare behind
# them starts from this partition's own flops
set inputs [get_ports {wchk_valid wchk_addr[*]}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs

# Pins driven from a top flop beside the pin
# The invalidation report feeds a decode ahead of its first flop here, by the
# one-cycle contract of the partition pins. The top places its driving flops
# against the pin, so they arrive at 25% of the period. rst_n likewise leaves
# a flop of the top beside the pin and leaves the rest to the reset tree.
set inputs [get_ports {slc_inv_* rst_n}]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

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
