# Inbound floorplan: macros along the west and north sides, rx_ pins east, slice side south

# Core
# Square: the partition sits in the top's north-west quadrant, against the strip.
# Sized for 54% after routing. Tree, hold repair, port buffers, spares and
# scan add cells after synthesis. With the scan chains reordered at the tree
# stage, run a0-pass12 had 1.10 times the synthesized cell area at global
# route (6,896 against 6,254 um2), and the ECO stage adds under 1%.
lassign [design_area] cell_area macro_area
set utilization 0.54
set routed_growth 1.11
set core_area [expr {($routed_growth * $cell_area + $macro_area) / $utilization}]

# Keep-outs: 1.08 um above and below each macro, 4.32 um beside it, where
# the pin side's routes leave on M4 and the hold buffers are placed.
set macro_halo 1.08
set macro_halo_x 4.32
set macros [macro_instances]
set west_column [lrange $macros 0 1]
set north_row [lrange $macros 2 end]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $units}]
set macro_height [expr {double([$macro_master getHeight]) / $units}]
set macro_gap [expr {2 * $macro_halo}]
# Between macros of the north row, 16 um leave 7.3 um of rows beside each one's pins.
set row_gap 16.0

set core_width [expr {max(sqrt($core_area), [llength $north_row] * ($macro_width + $row_gap) + $macro_width)}]
set core_width [snap $core_width 0.054]
set core_height [snap [expr {$core_area / $core_width}] 0.27]
set margin 1.08

# The die may not exceed the partition's limit of 16,100 um2. Where the
# sizing above asks for more, the core is cut to fit, which raises the
# utilization a little above 54%.
set die_area_limit 16100.0
set height_limit [expr {floor(($die_area_limit / ($core_width + 2 * $margin) - 2 * $margin) / 0.27) * 0.27}]
if {$core_height > $height_limit} {
  puts [format "inbound core: height %.2f um cut to %.2f um for the die-area limit" $core_height $height_limit]
  set core_height $height_limit
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "inbound core: %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros" \
  $core_width $core_height $cell_area $macro_area]

# Landing buffer
# Every macro is mirrored so that its pins face east, toward the rx_ pins and
# the logic. The south side stays free for the top's outbound buses.
# The macro placer puts a macro's y on the 0.048 um grid of its M4 pins, so
# the top row is rounded down onto that grid to stay inside the core.
set core_top [expr {$margin + $core_height}]
set row_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set y $row_y
foreach inst $west_column {
  place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation MY
  set y [expr {$y - $macro_height - $macro_gap}]
}
set x [expr {$margin + $macro_width + $row_gap}]
foreach inst $north_row {
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation MY
  set x [expr {$x + $macro_width + $row_gap}]
}

# Pins
# East: the receive side from the adapter. South: slice writes, requests and
# responses, acks and checks, with core_clk at the centre. West, below the
# macros: status, reset and scan toward the top's register block.
set die_width [expr {$core_width + 2 * $margin}]
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list [snap $centre 0.048] 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary -placed_status

set east [port_bits {
  rx_valid rx_beat rx_poison rx_src_die rx_src_lane rx_entry rx_epoch rx_addr rx_slice rx_data rx_stall
}]
place_edge_pins $east east $margin $core_top

set south [port_bits {
  ack_tx_valid ack_tx_ready ack_tx_die ack_tx_tag
  wr_valid wr_ready wr_slice wr_beat wr_addr wr_entry wr_data wdone_valid wdone_entry
  chk_valid chk_slice chk_addr chk_rsp_valid chk_rsp_busy
  req_valid req_op req_addr req_tag dec_hold rel_valid rel_ready rel_tag rel_outcome rel_end rel_end_late
}]
set half [expr {[llength $south] / 2}]
place_edge_pins [lrange $south 0 [expr {$half - 1}]] south $margin [expr {$centre - 1.0}]
place_edge_pins [lrange $south $half end] south [expr {$centre + 1.0}] [expr {$die_width - $margin}]

set west [port_bits {
  rst_n test_mode scan_en scan_in scan_out stat_busy stat_corrected stat_nack stat_landed
}]
set macros_bottom [expr {$core_top - 2 * $macro_height - $macro_gap - $macro_halo}]
place_edge_pins $west west $margin $macros_bottom
