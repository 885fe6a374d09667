# Out-lane floorplan: two macro columns at mid height, slice pins south, the rest north

# Core
# Sized for 54% after routing. In run a0-pass4 the routed cells (4,890 um2)
# were 1.20 times the synthesized cell area (about 4,070 um2): tree, hold
# repair, port buffers, spares and scan. The core holds that and the macros
# at 54%.
lassign [design_area] cell_area macro_area
set utilization 0.54
set routed_growth 1.20
set core_area [expr {($routed_growth * $cell_area + $macro_area) / $utilization}]
set margin 1.08
# Aspect from the top's L: its bounding box is smallest when four lanes,
# three 12 um channels and 2 um edge margins span as much as the south half
# is high (12 um port strip, a lane, 60 um strip), that is when
# 4 w + 40 = 2 (h + 72), or h = 2 w - 52 for the lane's die. With the core
# w - 2 m by h - 2 m, the core's width solves
# 2 cw^2 + (2 m - 52) cw - core_area = 0.
set b [expr {2 * $margin - 52.0}]
set core_width_target [expr {(-$b + sqrt($b * $b + 8.0 * $core_area)) / 4.0}]

# Keep-outs: 1.08 um above and below each macro, 4.32 um beside it. The wide
# side is the pin side, where the 210 pins' routes leave on M4 and the hold
# buffers for the macro's 50 ps hold are placed just beyond.
set macro_halo 1.08
set macro_halo_x 4.32
set macros [macro_instances]
set west_column [lrange $macros 0 2]
set east_column [lrange $macros 3 end]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $units}]
set macro_height [expr {double([$macro_master getHeight]) / $units}]
# Stacked macros sit two halos apart, so no short row is left between them.
set macro_gap [expr {2 * $macro_halo}]
set column_height [expr {3 * $macro_height + 2 * $macro_gap}]

set core_height [expr {max($core_area / $core_width_target, $column_height + 8 * $macro_halo)}]
set core_height [snap $core_height 0.27]
set core_width [snap [expr {$core_area / $core_height}] 0.054]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "lane core: %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros" \
  $core_width $core_height $cell_area $macro_area]

# Migration buffer
# West column mirrored, pins facing east; east column as drawn, pins facing
# west. Both columns are centred on the core's height, between the capture
# and tracker in the south third and the sequencer in the north third.
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
foreach column [list $west_column $east_column] side {west east} {
  set height [expr {[llength $column] * $macro_height + ([llength $column] - 1) * $macro_gap}]
  set y [snap [expr {$margin + ($core_height - $height) / 2}] 0.27]
  foreach inst $column {
    if {$side eq "west"} {
      place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $macro_width}] $y] -orientation R0
    }
    set y [expr {$y + $macro_height + $macro_gap}]
  }
}

# Pins
# South: the slice's channels, with core_clk at the centre. North: the
# strip's traffic, configuration, reset and scan. Each edge takes its ports
# in the order of the port list, west to east.
set die_width [expr {$core_width + 2 * $margin}]
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list [snap $centre 0.048] 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary -placed_status

set south [port_bits {
  slc_cmd_valid slc_cmd_ready slc_cmd_op slc_cmd_addr slc_cmd_entry slc_inv_done slc_inv_entry
  slc_rd_valid slc_rd_ready slc_rd_data
  slc_req_valid slc_req_op slc_req_addr slc_req_tag slc_dec_hold
  slc_rel_valid slc_rel_ready slc_rel_tag slc_rel_outcome slc_rel_end slc_rel_end_late
}]
set half [expr {[llength $south] / 2}]
place_edge_pins [lrange $south 0 [expr {$half - 1}]] south $margin [expr {$centre - 1.0}]
place_edge_pins [lrange $south $half end] south [expr {$centre + 1.0}] [expr {$die_width - $margin}]

set north [port_bits {
  rst_n power_rst_n test_mode scan_en scan_in scan_out
  cfg_die_id cfg_nack_limit cfg_ack_timeout cfg_epoch
  stat_busy stat_corrected stat_race_sent_write stat_stale_ack stat_late_ack
  dcmd_valid dcmd_ready dcmd_data dcmd_busy done_valid done_ready done_data done_taken
  tx_valid tx_ready tx_beat tx_poison tx_addr tx_die tx_slice tx_entry tx_epoch tx_data
  ack_valid ack_info wchk_valid wchk_addr wchk_busy
}]
place_edge_pins $north north $margin [expr {$die_width - $margin}]
