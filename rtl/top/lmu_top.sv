// Line migration unit, top level: four out-lanes and the inbound partition,
// the adapter's transmit arbitration and receive decode, the ordered command
// path and response merge of each slice, the directory paths and the
// register ring.
module lmu_top
  import lmu_pkg::*;
(
  // clocks, resets and scan
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out,

  // slice 0
  output logic                    slice0_cmd_valid,
  input  logic                    slice0_cmd_ready,
  output logic [1:0]              slice0_cmd_op,
  output logic [ADDR_W-1:0]       slice0_cmd_addr,
  input  logic                    slice0_rd_valid,
  output logic                    slice0_rd_ready,
  input  logic [BEAT_W-1:0]       slice0_rd_data,
  output logic                    slice0_wr_valid,
  input  logic                    slice0_wr_ready,
  output logic [BEAT_W-1:0]       slice0_wr_data,
  input  logic                    slice0_req_valid,
  output logic                    slice0_req_ready,
  input  logic [1:0]              slice0_req_op,
  input  logic [ADDR_W-1:0]       slice0_req_addr,
  input  logic [REQ_TAG_W-1:0]    slice0_req_tag,
  output logic                    slice0_rsp_valid,
  input  logic                    slice0_rsp_ready,
  output logic [1:0]              slice0_rsp_kind,
  output logic                    slice0_rsp_outcome,
  output logic [REQ_TAG_W-1:0]    slice0_rsp_tag,

  // slice 1
  output logic                    slice1_cmd_valid,
  input  logic                    slice1_cmd_ready,
  output logic [1:0]              slice1_cmd_op,
  output logic [ADDR_W-1:0]       slice1_cmd_addr,
  input  logic                    slice1_rd_valid,
  output logic                    slice1_rd_ready,
  input  logic [BEAT_W-1:0]       slice1_rd_data,
  output logic                    slice1_wr_valid,
  input  logic                    slice1_wr_ready,
  output logic [BEAT_W-1:0]       slice1_wr_data,
  input  logic                    slice1_req_valid,
  output logic                    slice1_req_ready,
  input  logic [1:0]              slice1_req_op,
  input  logic [ADDR_W-1:0]       slice1_req_addr,
  input  logic [REQ_TAG_W-1:0]    slice1_req_tag,
  output logic                    slice1_rsp_valid,
  input  logic                    slice1_rsp_ready,
  output logic [1:0]              slice1_rsp_kind,
  output logic                    slice1_rsp_outcome,
  output logic [REQ_TAG_W-1:0]    slice1_rsp_tag,

  // slice 2
  output logic                    slice2_cmd_valid,
  input  logic                    slice2_cmd_ready,
  output logic [1:0]              slice2_cmd_op,
  output logic [ADDR_W-1:0]       slice2_cmd_addr,
  input  logic                    slice2_rd_valid,
  output logic                    slice2_rd_ready,
  input  logic [BEAT_W-1:0]       slice2_rd_data,
  output logic                    slice2_wr_valid,
  input  logic                    slice2_wr_ready,
  output logic [BEAT_W-1:0]       slice2_wr_data,
  input  logic                    slice2_req_valid,
  output logic                    slice2_req_ready,
  input  logic [1:0]              slice2_req_op,
  input  logic [ADDR_W-1:0]       slice2_req_addr,
  input  logic [REQ_TAG_W-1:0]    slice2_req_tag,
  output logic                    slice2_rsp_valid,
  input  logic                    slice2_rsp_ready,
  output logic [1:0]              slice2_rsp_kind,
  output logic                    slice2_rsp_outcome,
  output logic [REQ_TAG_W-1:0]    slice2_rsp_tag,

  // slice 3
  output logic                    slice3_cmd_valid,
  input  logic                    slice3_cmd_ready,
  output logic [1:0]              slice3_cmd_op,
  output logic [ADDR_W-1:0]       slice3_cmd_addr,
  input  logic                    slice3_rd_valid,
  output logic                    slice3_rd_ready,
  input  logic [BEAT_W-1:0]       slice3_rd_data,
  output logic                    slice3_wr_valid,
  input  logic                    slice3_wr_ready,
  output logic [BEAT_W-1:0]       slice3_wr_data,
  input  logic                    slice3_req_valid,
  output logic                    slice3_req_ready,
  input  logic [1:0]              slice3_req_op,
  input  logic [ADDR_W-1:0]       slice3_req_addr,
  input  logic [REQ_TAG_W-1:0]    slice3_req_tag,
  output logic                    slice3_rsp_valid,
  input  logic                    slice3_rsp_ready,
  output logic [1:0]              slice3_rsp_kind,
  output logic                    slice3_rsp_outcome,
  output logic [REQ_TAG_W-1:0]    slice3_rsp_tag,

  // directory
  input  logic                    dir_cmd_valid,
  output logic                    dir_cmd_ready,
  input  logic [DIR_CMD_W-1:0]    dir_cmd_data,
  output logic                    dir_done_valid,
  input  logic                    dir_done_ready,
  output logic [DIR_DONE_W-1:0]   dir_done_data,

  // die-to-die adapter
  output logic                    d2d_tx_valid,
  output logic [HDR_W-1:0]        d2d_tx_header,
  output logic [BEAT_W-1:0]       d2d_tx_data,
  input  logic                    d2d_tx_credit,
  input  logic                    d2d_rx_valid,
  input  logic [HDR_W-1:0]        d2d_rx_header,
  input  logic [BEAT_W-1:0]       d2d_rx_data,
  output logic                    d2d_rx_credit,

  // register ring
  input  logic                    ring_in_valid,
  output logic                    ring_in_ready,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  input  logic                    ring_out_ready,
  output logic [RING_W-1:0]       ring_out_data
);

  localparam int FLIT_W = 2 + EPOCH_W + ENTRY_W + SLICE_W + DIE_W + ADDR_W + BEAT_W;

  // resets
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_reset;
  logic ring_reset;

  lmu_sync u_core_reset_sync (
    .clk(core_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_n_sync)
  );

  lmu_sync u_ring_reset_sync (
    .clk(ring_clk),
    .async_in(ring_rst_n),
    .sync_out(ring_rst_n_sync)
  );

  assign ring_reset = !ring_rst_n_sync;

  // The partitions take the synchronized reset two flops later (the stage
  // below and their own input flop), and until then they still offer what
  // they had before the reset. So the top holds a reset of one or two cycles
  // for three, long enough to cover the partitions' first cycle in reset.
  logic [2:0] reset_past;

  always_ff @(posedge core_clk) begin
    reset_past <= {reset_past[1:0], !core_rst_n_sync};
  end

  assign core_reset = !core_rst_n_sync | (reset_past[0] & !reset_past[1]) | (reset_past[1] & !reset_past[2]);

  // The ring synchronizes a registered copy, since a crossing must start at a flop.
  logic core_up;

  always_ff @(posedge core_clk) begin
    core_up <= !core_reset;
  end

  // one reset flop per partition, placed next to it
  logic lane0_rst_n;
  logic lane1_rst_n;
  logic lane2_rst_n;
  logic lane3_rst_n;
  logic inbound_rst_n;

  lmu_top_reset_stage u_lane0_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n_sync),
    .rst_n_out(lane0_rst_n)
  );

  lmu_top_reset_stage u_lane1_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n_sync),
    .rst_n_out(lane1_rst_n)
  );

  lmu_top_reset_stage u_lane2_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n_sync),
    .rst_n_out(lane2_rst_n)
  );

  lmu_top_reset_stage u_lane3_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n_sync),
    .rst_n_out(lane3_rst_n)
  );

  lmu_top_reset_stage u_inbound_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n_sync),
    .rst_n_out(inbound_rst_n)
  );

  // Power-up reset: the core and ring resets together. Only the lanes' answer
  // records take it, because they must outlive a core reset alone. The ring
  // reset pin gets a synchronizer of its own in the core domain for it.
  logic ring_rst_n_core;
  logic power_rst_n;

  lmu_sync u_ring_reset_core_sync (
    .clk(core_clk),
    .async_in(ring_rst_n),
    .sync_out(ring_rst_n_core)
  );

  always_ff @(posedge core_clk) begin
    power_rst_n <= core_rst_n_sync | ring_rst_n_core;
  end

  // slice ports as arrays
  logic [LANES-1:0]      slice_cmd_valid;
  logic [LANES-1:0]      slice_cmd_ready;
  logic [1:0]            slice_cmd_op [LANES];
  logic [ADDR_W-1:0]     slice_cmd_addr [LANES];
  logic [LANES-1:0]      slice_rd_valid;
  logic [LANES-1:0]      slice_rd_ready;
  logic [BEAT_W-1:0]     slice_rd_data [LANES];
  logic [LANES-1:0]      slice_wr_valid;
  logic [LANES-1:0]      slice_wr_ready;
  logic [BEAT_W-1:0]     slice_wr_data [LANES];
  logic [LANES-1:0]      slice_req_valid;
  logic [LANES-1:0]      slice_req_ready;
  logic [1:0]            slice_req_op [LANES];
  logic [ADDR_W-1:0]     slice_req_addr [LANES];
  logic [REQ_TAG_W-1:0]  slice_req_tag [LANES];
  logic [LANES-1:0]      slice_rsp_valid;
  logic [LANES-1:0]      slice_rsp_ready;
  logic [1:0]            slice_rsp_kind [LANES];
  logic [LANES-1:0]      slice_rsp_outcome;
  logic [REQ_TAG_W-1:0]  slice_rsp_tag [LANES];

  assign slice0_cmd_valid = slice_cmd_valid[0];
  assign slice_cmd_ready[0] = slice0_cmd_ready;
  assign slice0_cmd_op = slice_cmd_op[0];
  assign slice0_cmd_addr = slice_cmd_addr[0];
  assign slice_rd_valid[0] = slice0_rd_valid;
  assign slice0_rd_ready = slice_rd_ready[0];
  assign slice_rd_data[0] = slice0_rd_data;
  assign slice0_wr_valid = slice_wr_valid[0];
  assign slice_wr_ready[0] = slice0_wr_ready;
  assign slice0_wr_data = slice_wr_data[0];
  assign slice_req_valid[0] = slice0_req_valid;
  assign slice0_req_ready = slice_req_ready[0];
  assign slice_req_op[0] = slice0_req_op;
  assign slice_req_addr[0] = slice0_req_addr;
  assign slice_req_tag[0] = slice0_req_tag;
  assign slice0_rsp_valid = slice_rsp_valid[0];
  assign slice_rsp_ready[0] = slice0_rsp_ready;
  assign slice0_rsp_kind = slice_rsp_kind[0];
  assign slice0_rsp_outcome = slice_rsp_outcome[0];
  assign slice0_rsp_tag = slice_rsp_tag[0];

  assign slice1_cmd_valid = slice_cmd_valid[1];
  assign slice_cmd_ready[1] = slice1_cmd_ready;
  assign slice1_cmd_op = slice_cmd_op[1];
  assign slice1_cmd_addr = slice_cmd_addr[1];
  assign slice_rd_valid[1] = slice1_rd_valid;
  assign slice1_rd_ready = slice_rd_ready[1];
  assign slice_rd_data[1] = slice1_rd_data;
  assign slice1_wr_valid = slice_wr_valid[1];
  assign slice_wr_ready[1] = slice1_wr_ready;
  assign slice1_wr_data = slice_wr_data[1];
  assign slice_req_valid[1] = slice1_req_valid;
  assign slice1_req_ready = slice_req_ready[1];
  assign slice_req_op[1] = slice1_req_op;
  assign slice_req_addr[1] = slice1_req_addr;
  assign slice_req_tag[1] = slice1_req_tag;
  assign slice1_rsp_valid = slice_rsp_valid[1];
  assign slice_rsp_ready[1] = slice1_rsp_ready;
  assign slice1_rsp_kind = slice_rsp_kind[1];
  assign slice1_rsp_outcome = slice_rsp_outcome[1];
  assign slice1_rsp_tag = slice_rsp_tag[1];

  assign slice2_cmd_valid = slice_cmd_valid[2];
  assign slice_cmd_ready[2] = slice2_cmd_ready;
  assign slice2_cmd_op = slice_cmd_op[2];
  assign slice2_cmd_addr = slice_cmd_addr[2];
  assign slice_rd_valid[2] = slice2_rd_valid;
  assign slice2_rd_ready = slice_rd_ready[2];
  assign slice_rd_data[2] = slice2_rd_data;
  assign slice2_wr_valid = slice_wr_valid[2];
  assign slice_wr_ready[2] = slice2_wr_ready;
  assign slice2_wr_data = slice_wr_data[2];
  assign slice_req_valid[2] = slice2_req_valid;
  assign slice2_req_ready = slice_req_ready[2];
  assign slice_req_op[2] = slice2_req_op;
  assign slice_req_addr[2] = slice2_req_addr;
  assign slice_req_tag[2] = slice2_req_tag;
  assign slice2_rsp_valid = slice_rsp_valid[2];
  assign slice_rsp_ready[2] = slice2_rsp_ready;
  assign slice2_rsp_kind = slice_rsp_kind[2];
  assign slice2_rsp_outcome = slice_rsp_outcome[2];
  assign slice2_rsp_tag = slice_rsp_tag[2];

  assign slice3_cmd_valid = slice_cmd_valid[3];
  assign slice_cmd_ready[3] = slice3_cmd_ready;
  assign slice3_cmd_op = slice_cmd_op[3];
  assign slice3_cmd_addr = slice_cmd_addr[3];
  assign slice_rd_valid[3] = slice3_rd_valid;
  assign slice3_rd_ready = slice_rd_ready[3];
  assign slice_rd_data[3] = slice3_rd_data;
  assign slice3_wr_valid = slice_wr_valid[3];
  assign slice_wr_ready[3] = slice3_wr_ready;
  assign slice3_wr_data = slice_wr_data[3];
  assign slice_req_valid[3] = slice3_req_valid;
  assign slice3_req_ready = slice_req_ready[3];
  assign slice_req_op[3] = slice3_req_op;
  assign slice_req_addr[3] = slice3_req_addr;
  assign slice_req_tag[3] = slice3_req_tag;
  assign slice3_rsp_valid = slice_rsp_valid[3];
  assign slice_rsp_ready[3] = slice3_rsp_ready;
  assign slice3_rsp_kind = slice_rsp_kind[3];
  assign slice3_rsp_outcome = slice_rsp_outcome[3];
  assign slice3_rsp_tag = slice_rsp_tag[3];

  // configuration and status
  logic [DIE_W-1:0]    cfg_die_id;
  logic [3:0]          cfg_nack_limit;
  logic [7:0]          cfg_ack_timeout;
  logic [EPOCH_W-1:0]  epoch;
  logic [EPOCH_W-1:0]  epoch_gray;

  // lane pins
  logic [LANES-1:0]      lane_busy;
  logic [3:0]            lane_corrected [LANES];
  logic [LANES-1:0]      lane_race_sent_write;
  logic [2:0]            lane_stale_ack [LANES];
  logic [2:0]            lane_late_ack [LANES];
  logic [LANES-1:0]      dcmd_valid;
  logic [LANES-1:0]      dcmd_ready;
  logic [DIR_CMD_W-1:0]  dcmd_data;
  logic                  dcmd_busy;
  logic [LANES-1:0]      done_valid;
  logic [LANES-1:0]      done_ready;
  logic [DONE_W-1:0]     done_data [LANES];
  logic [LANES-1:0]      done_taken;
  logic [LANES-1:0]      tx_valid;
  logic [LANES-1:0]      tx_ready;
  logic [LANES-1:0]      tx_beat;
  logic [LANES-1:0]      tx_poison;
  logic [ADDR_W-1:0]     tx_addr [LANES];
  logic [DIE_W-1:0]      tx_die [LANES];
  logic [SLICE_W-1:0]    tx_slice [LANES];
  logic [ENTRY_W-1:0]    tx_entry [LANES];
  logic [EPOCH_W-1:0]    tx_epoch [LANES];
  logic [BEAT_W-1:0]     tx_data [LANES];
  logic [ACK_SLOTS-1:0]  ack_valid [LANES];
  logic [ACK_SLOTS*8-1:0] ack_info [LANES];
  logic [LANES-1:0]      wchk_valid;
  logic [ADDR_W-1:0]     wchk_addr;
  logic [LANES-1:0]      wchk_busy;
  logic [LANES-1:0]      lane_cmd_valid;
  logic [LANES-1:0]      lane_cmd_ready;
  logic [1:0]            lane_cmd_op [LANES];
  logic [ADDR_W-1:0]     lane_cmd_addr [LANES];
  logic [ENTRY_W-1:0]    lane_cmd_entry [LANES];
  logic [LANES-1:0]      inv_done;
  logic [ENTRY_W-1:0]    inv_entry [LANES];
  logic [LANES-1:0]      lane_rd_valid;
  logic [LANES-1:0]      lane_rd_ready;
  logic [LANES-1:0]      req_fire;
  logic [LANES-1:0]      lane_hold;
  logic [LANES-1:0]      lane_rel_valid;
  logic [LANES-1:0]      lane_rel_ready;
  logic [REQ_TAG_W-1:0]  lane_rel_tag [LANES];
  logic [LANES-1:0]      lane_rel_outcome;
  logic [REQ_TAGS-1:0]   lane_rel_end [LANES];
  logic [3:0]            lane_rel_end_late [LANES];
  logic [LANE_CHAINS-1:0] lane_scan_out [LANES];

  // read beats go straight to the lane's capture flops at the slice edge
  assign lane_rd_valid = slice_rd_valid & {LANES{!core_reset}};
  assign slice_rd_ready = lane_rd_ready & {LANES{!core_reset}};
  assign req_fire = slice_req_valid & slice_req_ready;

  lmu_out_lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(lane0_rst_n),
    .power_rst_n(power_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(lane_scan_out[0]),
    .cfg_die_id(cfg_die_id),
    .cfg_nack_limit(cfg_nack_limit),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_epoch(epoch),
    .stat_busy(lane_busy[0]),
    .stat_corrected(lane_corrected[0]),
    .stat_race_sent_write(lane_race_sent_write[0]),
    .stat_stale_ack(lane_stale_ack[0]),
    .stat_late_ack(lane_late_ack[0]),
    .dcmd_valid(dcmd_valid[0]),
    .dcmd_ready(dcmd_ready[0]),
    .dcmd_data(dcmd_data),
    .dcmd_busy(dcmd_busy),
    .done_valid(done_valid[0]),
    .done_ready(done_ready[0]),
    .done_data(done_data[0]),
    .done_taken(done_taken[0]),
    .tx_valid(tx_valid[0]),
    .tx_ready(tx_ready[0]),
    .tx_beat(tx_beat[0]),
    .tx_poison(tx_poison[0]),
    .tx_addr(tx_addr[0]),
    .tx_die(tx_die[0]),
    .tx_slice(tx_slice[0]),
    .tx_entry(tx_entry[0]),
    .tx_epoch(tx_epoch[0]),
    .tx_data(tx_data[0]),
    .ack_valid(ack_valid[0]),
    .ack_info(ack_info[0]),
    .wchk_valid(wchk_valid[0]),
    .wchk_addr(wchk_addr),
    .wchk_busy(wchk_busy[0]),
    .slc_cmd_valid(lane_cmd_valid[0]),
    .slc_cmd_ready(lane_cmd_ready[0]),
    .slc_cmd_op(lane_cmd_op[0]),
    .slc_cmd_addr(lane_cmd_addr[0]),
    .slc_cmd_entry(lane_cmd_entry[0]),
    .slc_inv_done(inv_done[0]),
    .slc_inv_entry(inv_entry[0]),
    .slc_rd_valid(lane_rd_valid[0]),
    .slc_rd_ready(lane_rd_ready[0]),
    .slc_rd_data(slice_rd_data[0]),
    .slc_req_valid(req_fire[0]),
    .slc_req_op(slice_req_op[0]),
    .slc_req_addr(slice_req_addr[0]),
    .slc_req_tag(slice_req_tag[0]),
    .slc_dec_hold(lane_hold[0]),
    .slc_rel_valid(lane_rel_valid[0]),
    .slc_rel_ready(lane_rel_ready[0]),
    .slc_rel_tag(lane_rel_tag[0]),
    .slc_rel_outcome(lane_rel_outcome[0]),
    .slc_rel_end(lane_rel_end[0]),
    .slc_rel_end_late(lane_rel_end_late[0])
  );

  lmu_out_lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(lane1_rst_n),
    .power_rst_n(power_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(lane_scan_out[1]),
    .cfg_die_id(cfg_die_id),
    .cfg_nack_limit(cfg_nack_limit),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_epoch(epoch),
    .stat_busy(lane_busy[1]),
    .stat_corrected(lane_corrected[1]),
    .stat_race_sent_write(lane_race_sent_write[1]),
    .stat_stale_ack(lane_stale_ack[1]),
    .stat_late_ack(lane_late_ack[1]),
    .dcmd_valid(dcmd_valid[1]),
    .dcmd_ready(dcmd_ready[1]),
    .dcmd_data(dcmd_data),
    .dcmd_busy(dcmd_busy),
    .done_valid(done_valid[1]),
    .done_ready(done_ready[1]),
    .done_data(done_data[1]),
    .done_taken(done_taken[1]),
    .tx_valid(tx_valid[1]),
    .tx_ready(tx_ready[1]),
    .tx_beat(tx_beat[1]),
    .tx_poison(tx_poison[1]),
    .tx_addr(tx_addr[1]),
    .tx_die(tx_die[1]),
    .tx_slice(tx_slice[1]),
    .tx_entry(tx_entry[1]),
    .tx_epoch(tx_epoch[1]),
    .tx_data(tx_data[1]),
    .ack_valid(ack_valid[1]),
    .ack_info(ack_info[1]),
    .wchk_valid(wchk_valid[1]),
    .wchk_addr(wchk_addr),
    .wchk_busy(wchk_busy[1]),
    .slc_cmd_valid(lane_cmd_valid[1]),
    .slc_cmd_ready(lane_cmd_ready[1]),
    .slc_cmd_op(lane_cmd_op[1]),
    .slc_cmd_addr(lane_cmd_addr[1]),
    .slc_cmd_entry(lane_cmd_entry[1]),
    .slc_inv_done(inv_done[1]),
    .slc_inv_entry(inv_entry[1]),
    .slc_rd_valid(lane_rd_valid[1]),
    .slc_rd_ready(lane_rd_ready[1]),
    .slc_rd_data(slice_rd_data[1]),
    .slc_req_valid(req_fire[1]),
    .slc_req_op(slice_req_op[1]),
    .slc_req_addr(slice_req_addr[1]),
    .slc_req_tag(slice_req_tag[1]),
    .slc_dec_hold(lane_hold[1]),
    .slc_rel_valid(lane_rel_valid[1]),
    .slc_rel_ready(lane_rel_ready[1]),
    .slc_rel_tag(lane_rel_tag[1]),
    .slc_rel_outcome(lane_rel_outcome[1]),
    .slc_rel_end(lane_rel_end[1]),
    .slc_rel_end_late(lane_rel_end_late[1])
  );

  lmu_out_lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(lane2_rst_n),
    .power_rst_n(power_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(lane_scan_out[2]),
    .cfg_die_id(cfg_die_id),
    .cfg_nack_limit(cfg_nack_limit),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_epoch(epoch),
    .stat_busy(lane_busy[2]),
    .stat_corrected(lane_corrected[2]),
    .stat_race_sent_write(lane_race_sent_write[2]),
    .stat_stale_ack(lane_stale_ack[2]),
    .stat_late_ack(lane_late_ack[2]),
    .dcmd_valid(dcmd_valid[2]),
    .dcmd_ready(dcmd_ready[2]),
    .dcmd_data(dcmd_data),
    .dcmd_busy(dcmd_busy),
    .done_valid(done_valid[2]),
    .done_ready(done_ready[2]),
    .done_data(done_data[2]),
    .done_taken(done_taken[2]),
    .tx_valid(tx_valid[2]),
    .tx_ready(tx_ready[2]),
    .tx_beat(tx_beat[2]),
    .tx_poison(tx_poison[2]),
    .tx_addr(tx_addr[2]),
    .tx_die(tx_die[2]),
    .tx_slice(tx_slice[2]),
    .tx_entry(tx_entry[2]),
    .tx_epoch(tx_epoch[2]),
    .tx_data(tx_data[2]),
    .ack_valid(ack_valid[2]),
    .ack_info(ack_info[2]),
    .wchk_valid(wchk_valid[2]),
    .wchk_addr(wchk_addr),
    .wchk_busy(wchk_busy[2]),
    .slc_cmd_valid(lane_cmd_valid[2]),
    .slc_cmd_ready(lane_cmd_ready[2]),
    .slc_cmd_op(lane_cmd_op[2]),
    .slc_cmd_addr(lane_cmd_addr[2]),
    .slc_cmd_entry(lane_cmd_entry[2]),
    .slc_inv_done(inv_done[2]),
    .slc_inv_entry(inv_entry[2]),
    .slc_rd_valid(lane_rd_valid[2]),
    .slc_rd_ready(lane_rd_ready[2]),
    .slc_rd_data(slice_rd_data[2]),
    .slc_req_valid(req_fire[2]),
    .slc_req_op(slice_req_op[2]),
    .slc_req_addr(slice_req_addr[2]),
    .slc_req_tag(slice_req_tag[2]),
    .slc_dec_hold(lane_hold[2]),
    .slc_rel_valid(lane_rel_valid[2]),
    .slc_rel_ready(lane_rel_ready[2]),
    .slc_rel_tag(lane_rel_tag[2]),
    .slc_rel_outcome(lane_rel_outcome[2]),
    .slc_rel_end(lane_rel_end[2]),
    .slc_rel_end_late(lane_rel_end_late[2])
  );

  lmu_out_lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(lane3_rst_n),
    .power_rst_n(power_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(lane_scan_out[3]),
    .cfg_die_id(cfg_die_id),
    .cfg_nack_limit(cfg_nack_limit),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_epoch(epoch),
    .stat_busy(lane_busy[3]),
    .stat_corrected(lane_corrected[3]),
    .stat_race_sent_write(lane_race_sent_write[3]),
    .stat_stale_ack(lane_stale_ack[3]),
    .stat_late_ack(lane_late_ack[3]),
    .dcmd_valid(dcmd_valid[3]),
    .dcmd_ready(dcmd_ready[3]),
    .dcmd_data(dcmd_data),
    .dcmd_busy(dcmd_busy),
    .done_valid(done_valid[3]),
    .done_ready(done_ready[3]),
    .done_data(done_data[3]),
    .done_taken(done_taken[3]),
    .tx_valid(tx_valid[3]),
    .tx_ready(tx_ready[3]),
    .tx_beat(tx_beat[3]),
    .tx_poison(tx_poison[3]),
    .tx_addr(tx_addr[3]),
    .tx_die(tx_die[3]),
    .tx_slice(tx_slice[3]),
    .tx_entry(tx_entry[3]),
    .tx_epoch(tx_epoch[3]),
    .tx_data(tx_data[3]),
    .ack_valid(ack_valid[3]),
    .ack_info(ack_info[3]),
    .wchk_valid(wchk_valid[3]),
    .wchk_addr(wchk_addr),
    .wchk_busy(wchk_busy[3]),
    .slc_cmd_valid(lane_cmd_valid[3]),
    .slc_cmd_ready(lane_cmd_ready[3]),
    .slc_cmd_op(lane_cmd_op[3]),
    .slc_cmd_addr(lane_cmd_addr[3]),
    .slc_cmd_entry(lane_cmd_entry[3]),
    .slc_inv_done(inv_done[3]),
    .slc_inv_entry(inv_entry[3]),
    .slc_rd_valid(lane_rd_valid[3]),
    .slc_rd_ready(lane_rd_ready[3]),
    .slc_rd_data(slice_rd_data[3]),
    .slc_req_valid(req_fire[3]),
    .slc_req_op(slice_req_op[3]),
    .slc_req_addr(slice_req_addr[3]),
    .slc_req_tag(slice_req_tag[3]),
    .slc_dec_hold(lane_hold[3]),
    .slc_rel_valid(lane_rel_valid[3]),
    .slc_rel_ready(lane_rel_ready[3]),
    .slc_rel_tag(lane_rel_tag[3]),
    .slc_rel_outcome(lane_rel_outcome[3]),
    .slc_rel_end(lane_rel_end[3]),
    .slc_rel_end_late(lane_rel_end_late[3])
  );

  // inbound pins
  logic                       inbound_busy;
  logic [2:0]                 inbound_corrected;
  logic                       inbound_nack;
  logic                       inbound_landed;
  logic                       rx_valid;
  logic                       rx_beat;
  logic                       rx_poison;
  logic [DIE_W-1:0]           rx_src_die;
  logic [LANE_W-1:0]          rx_src_lane;
  logic [ENTRY_W-1:0]         rx_entry;
  logic [EPOCH_W-1:0]         rx_epoch;
  logic [ADDR_W-1:0]          rx_addr;
  logic [SLICE_W-1:0]         rx_slice;
  logic [BEAT_W-1:0]          rx_data;
  logic                       rx_stall;
  logic                       ack_tx_valid;
  logic                       ack_tx_ready;
  logic [DIE_W-1:0]           ack_tx_die;
  logic [ACK_TAG_W-1:0]       ack_tx_tag;
  logic                       wr_valid;
  logic                       wr_ready;
  logic [SLICE_W-1:0]         wr_slice;
  logic                       wr_beat;
  logic [ADDR_W-1:0]          wr_addr;
  logic [ENTRY_W-1:0]         wr_entry;
  logic [BEAT_W-1:0]          wr_data;
  logic [LANES-1:0]           wdone_valid;
  logic [ENTRY_W-1:0]         wdone_entry [LANES];
  logic                       chk_valid;
  logic [SLICE_W-1:0]         chk_slice;
  logic [ADDR_W-1:0]          chk_addr;
  logic                       chk_rsp_valid;
  logic                       chk_rsp_busy;
  logic [LANES-1:0]           inbound_hold;
  logic [LANES-1:0]           inbound_rel_valid;
  logic [LANES-1:0]           inbound_rel_ready;
  logic [LANES*REQ_TAG_W-1:0] inbound_rel_tag;
  logic [LANES-1:0]           inbound_rel_outcome;
  logic [LANES*REQ_TAGS-1:0]  inbound_rel_end;
  logic [4:0]                 inbound_rel_end_late;
  logic [INB_CHAINS-1:0]      inbound_scan_out;

  lmu_inbound u_inbound (
    .core_clk(core_clk),
    .rst_n(inbound_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANES*LANE_CHAINS +: INB_CHAINS]),
    .scan_out(inbound_scan_out),
    .stat_busy(inbound_busy),
    .stat_corrected(inbound_corrected),
    .stat_nack(inbound_nack),
    .stat_landed(inbound_landed),
    .rx_valid(rx_valid),
    .rx_beat(rx_beat),
    .rx_poison(rx_poison),
    .rx_src_die(rx_src_die),
    .rx_src_lane(rx_src_lane),
    .rx_entry(rx_entry),
    .rx_epoch(rx_epoch),
    .rx_addr(rx_addr),
    .rx_slice(rx_slice),
    .rx_data(rx_data),
    .rx_stall(rx_stall),
    .ack_tx_valid(ack_tx_valid),
    .ack_tx_ready(ack_tx_ready),
    .ack_tx_die(ack_tx_die),
    .ack_tx_tag(ack_tx_tag),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_slice(wr_slice),
    .wr_beat(wr_beat),
    .wr_addr(wr_addr),
    .wr_entry(wr_entry),
    .wr_data(wr_data),
    .wdone_valid(wdone_valid),
    .wdone_entry({wdone_entry[3], wdone_entry[2], wdone_entry[1], wdone_entry[0]}),
    .chk_valid(chk_valid),
    .chk_slice(chk_slice),
    .chk_addr(chk_addr),
    .chk_rsp_valid(chk_rsp_valid),
    .chk_rsp_busy(chk_rsp_busy),
    .req_valid(req_fire),
    .req_op({slice_req_op[3], slice_req_op[2], slice_req_op[1], slice_req_op[0]}),
    .req_addr({slice_req_addr[3], slice_req_addr[2], slice_req_addr[1], slice_req_addr[0]}),
    .req_tag({slice_req_tag[3], slice_req_tag[2], slice_req_tag[1], slice_req_tag[0]}),
    .dec_hold(inbound_hold),
    .rel_valid(inbound_rel_valid),
    .rel_ready(inbound_rel_ready),
    .rel_tag(inbound_rel_tag),
    .rel_outcome(inbound_rel_outcome),
    .rel_end(inbound_rel_end),
    .rel_end_late(inbound_rel_end_late)
  );

  // scan: the partitions' chains come first, the top's own are stitched later
  assign scan_out = {{(TOP_CORE_CHAINS + TOP_RING_CHAINS){1'b0}}, inbound_scan_out,
                     lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

  // inbound writes to the slice paths
  logic [LANES-1:0] write_room;
  logic [LANES-1:0] beat_room;
  logic [LANES-1:0] write_load;

  assign wr_ready = !core_reset & (wr_beat | (write_room[wr_slice] & beat_room[wr_slice]));

  always_comb begin
    write_load = '0;
    write_load[wr_slice] = wr_valid & wr_ready;
  end

  // checks answered without a lane entry, one a cycle, and the slices
  // whose lane command waits for such writes in the check's line group
  localparam int LINE_GROUP_W = 3;

  logic [LANES-1:0]        write_promised;
  logic [LINE_GROUP_W-1:0] promise_group;
  logic [LINE_GROUP_W-1:0] check_group;
  logic [LANES-1:0]        checks_held;
  logic [LINE_GROUP_W-1:0] write_group;

  lmu_top_line_group #(.GROUP_W(LINE_GROUP_W)) u_write_group (
    .addr(wr_addr),
    .group(write_group)
  );

  // per slice: response merge, ordered commands, write buffer
  for (genvar n = 0; n < LANES; n++) begin : gen_slice
    logic [3:0]         passes_queued;
    logic               pass_accepted;
    logic               write_taken;
    logic [ENTRY_W-1:0] write_taken_entry;

    lmu_top_response u_response (
      .clk(core_clk),
      .reset(core_reset),
      .req_fire(req_fire[n]),
      .req_tag(slice_req_tag[n]),
      .req_ready(slice_req_ready[n]),
      .lane_hold(lane_hold[n]),
      .inbound_hold(inbound_hold[n]),
      .lane_rel_valid(lane_rel_valid[n]),
      .lane_rel_ready(lane_rel_ready[n]),
      .lane_rel_tag(lane_rel_tag[n]),
      .lane_rel_outcome(lane_rel_outcome[n]),
      .inbound_rel_valid(inbound_rel_valid[n]),
      .inbound_rel_ready(inbound_rel_ready[n]),
      .inbound_rel_tag(inbound_rel_tag[n*REQ_TAG_W +: REQ_TAG_W]),
      .inbound_rel_outcome(inbound_rel_outcome[n]),
      .lane_rel_end(lane_rel_end[n]),
      .lane_rel_end_late(lane_rel_end_late[n]),
      .inbound_rel_end(inbound_rel_end[n*REQ_TAGS +: REQ_TAGS]),
      .inbound_rel_end_late(inbound_rel_end_late),
      .rsp_valid(slice_rsp_valid[n]),
      .rsp_ready(slice_rsp_ready[n]),
      .rsp_kind(slice_rsp_kind[n]),
      .rsp_outcome(slice_rsp_outcome[n]),
      .rsp_tag(slice_rsp_tag[n]),
      .passes_queued(passes_queued),
      .pass_accepted(pass_accepted)
    );

    lmu_top_command #(.GROUP_W(LINE_GROUP_W)) u_command (
      .clk(core_clk),
      .reset(core_reset),
      .test_mode(test_mode),
      .lane_valid(lane_cmd_valid[n]),
      .lane_ready(lane_cmd_ready[n]),
      .lane_op(lane_cmd_op[n]),
      .lane_addr(lane_cmd_addr[n]),
      .lane_entry(lane_cmd_entry[n]),
      .inv_done(inv_done[n]),
      .inv_entry(inv_entry[n]),
      .write_valid(write_load[n] & !wr_beat),
      .write_addr(wr_addr),
      .write_entry(wr_entry),
      .write_room(write_room[n]),
      .write_taken(write_taken),
      .write_taken_entry(write_taken_entry),
      .write_group(write_group),
      .write_promised(write_promised[n]),
      .promise_group(promise_group),
      .check_group(check_group),
      .checks_held(checks_held[n]),
      .passes_queued(passes_queued),
      .pass_accepted(pass_accepted),
      .cmd_valid(slice_cmd_valid[n]),
      .cmd_ready(slice_cmd_ready[n]),
      .cmd_op(slice_cmd_op[n]),
      .cmd_addr(slice_cmd_addr[n])
    );

    lmu_top_write u_write (
      .clk(core_clk),
      .reset(core_reset),
      .test_mode(test_mode),
      .load(write_load[n]),
      .load_beat(wr_beat),
      .load_entry(wr_entry),
      .load_data(wr_data),
      .beat_room(beat_room[n]),
      .command_taken(write_taken),
      .command_entry(write_taken_entry),
      .wr_valid(slice_wr_valid[n]),
      .wr_ready(slice_wr_ready[n]),
      .wr_data(slice_wr_data[n]),
      .wdone_valid(wdone_valid[n]),
      .wdone_entry(wdone_entry[n])
    );
  end

  // landing check relayed to the lane of the new slice and back
  logic                chk_valid_q;
  logic [SLICE_W-1:0]  chk_slice_q;
  logic                chk_wait;
  logic [SLICE_W-1:0]  chk_wait_slice;
  logic [LINE_GROUP_W-1:0] chk_group;
  logic [LINE_GROUP_W-1:0] chk_group_q;

  lmu_top_line_group #(.GROUP_W(LINE_GROUP_W)) u_check_group (
    .addr(chk_addr),
    .group(chk_group)
  );

  // The lanes register the check at their pins (the compare behind it is
  // the lane's longest path), so the address and the decoded valid go to
  // them straight from the inbound partition's output flops.
  assign wchk_addr = chk_addr;

  always_ff @(posedge core_clk) begin
    chk_slice_q <= chk_slice;
    chk_wait_slice <= chk_slice_q;
    chk_group_q <= chk_group;
    check_group <= chk_group_q;
    promise_group <= check_group;
    chk_rsp_busy <= wchk_busy[chk_wait_slice] | checks_held[chk_wait_slice];
    if (core_reset) begin
      chk_valid_q <= 1'b0;
      chk_wait <= 1'b0;
      chk_rsp_valid <= 1'b0;
      write_promised <= '0;
    end else begin
      chk_valid_q <= chk_valid;
      chk_wait <= chk_valid_q;
      chk_rsp_valid <= chk_wait;
      write_promised <= '0;
      write_promised[chk_wait_slice] <= chk_wait & !wchk_busy[chk_wait_slice] & !checks_held[chk_wait_slice];
    end
  end

  always_comb begin
    wchk_valid = '0;
    wchk_valid[chk_slice] = chk_valid;
  end

  // directory
  logic done_moved;
  logic done_abandoned;
  logic directory_busy;

  lmu_top_directory u_directory (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .dir_cmd_valid(dir_cmd_valid),
    .dir_cmd_ready(dir_cmd_ready),
    .dir_cmd_data(dir_cmd_data),
    .dir_done_valid(dir_done_valid),
    .dir_done_ready(dir_done_ready),
    .dir_done_data(dir_done_data),
    .dcmd_valid(dcmd_valid),
    .dcmd_ready(dcmd_ready),
    .dcmd_data(dcmd_data),
    .dcmd_busy(dcmd_busy),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data),
    .done_taken(done_taken),
    .done_moved(done_moved),
    .done_abandoned(done_abandoned),
    .busy(directory_busy)
  );

  // transmit: pair merges, ack queues, final arbiter
  logic [FLIT_W-1:0]  lane_flit [LANES];
  logic [1:0]         pair_valid;
  logic [1:0]         pair_lane;
  logic [FLIT_W-1:0]  pair_flit [2];
  logic [1:0]         pair_pop;
  logic               beat1_go;

  for (genvar n = 0; n < LANES; n++) begin : gen_flit
    assign lane_flit[n] = {tx_beat[n], tx_poison[n], tx_epoch[n], tx_entry[n], tx_slice[n], tx_die[n],
                           tx_addr[n], tx_data[n]};
  end

  lmu_top_pair_merge #(
    .FLIT_W(FLIT_W)
  ) u_merge_low (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .in_valid(tx_valid[1:0]),
    .in_ready(tx_ready[1:0]),
    .in_flit({lane_flit[1], lane_flit[0]}),
    .out_valid(pair_valid[0]),
    .out_lane(pair_lane[0]),
    .out_flit(pair_flit[0]),
    .out_pop(pair_pop[0]),
    .beat1_go(beat1_go)
  );

  lmu_top_pair_merge #(
    .FLIT_W(FLIT_W)
  ) u_merge_high (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .in_valid(tx_valid[3:2]),
    .in_ready(tx_ready[3:2]),
    .in_flit({lane_flit[3], lane_flit[2]}),
    .out_valid(pair_valid[1]),
    .out_lane(pair_lane[1]),
    .out_flit(pair_flit[1]),
    .out_pop(pair_pop[1]),
    .beat1_go(beat1_go)
  );

  logic                            ack_due;
  logic [(1 << DIE_W)-1:0]         ack_due_unless_read;
  logic                            ack_busy;
  logic [DIE_W-1:0]                ack_die;
  logic [2:0]                      ack_count;
  logic [ACK_SLOTS*ACK_TAG_W-1:0]  ack_slots;
  logic                            ack_pop;
  logic [DIE_W-1:0]                ack_read_die;
  logic                            credit_low;
  logic                            transmit_busy;

  lmu_top_ack_queue u_ack_queue (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .push_valid(ack_tx_valid),
    .push_ready(ack_tx_ready),
    .push_die(ack_tx_die),
    .push_tag(ack_tx_tag),
    .due(ack_due),
    .due_die(ack_die),
    .due_unless_read(ack_due_unless_read),
    .busy(ack_busy),
    .read_die(ack_read_die),
    .read_count(ack_count),
    .read_slots(ack_slots),
    .read_pop(ack_pop)
  );

  lmu_top_transmit #(
    .FLIT_W(FLIT_W)
  ) u_transmit (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .die_id(cfg_die_id),
    .pair_valid(pair_valid),
    .pair_lane(pair_lane),
    .pair_flit(pair_flit),
    .pair_pop(pair_pop),
    .beat1_go(beat1_go),
    .ack_due(ack_due),
    .ack_due_unless_read(ack_due_unless_read),
    .ack_die(ack_die),
    .ack_read_die(ack_read_die),
    .ack_count(ack_count),
    .ack_slots(ack_slots),
    .ack_pop(ack_pop),
    .d2d_tx_valid(d2d_tx_valid),
    .d2d_tx_header(d2d_tx_header),
    .d2d_tx_data(d2d_tx_data),
    .d2d_tx_credit(d2d_tx_credit),
    .credit_low(credit_low),
    .busy(transmit_busy)
  );

  // receive
  lmu_top_receive u_receive (
    .clk(core_clk),
    .reset(core_reset),
    .d2d_rx_valid(d2d_rx_valid),
    .d2d_rx_header(d2d_rx_header),
    .d2d_rx_data(d2d_rx_data),
    .d2d_rx_credit(d2d_rx_credit),
    .rx_valid(rx_valid),
    .rx_beat(rx_beat),
    .rx_poison(rx_poison),
    .rx_src_die(rx_src_die),
    .rx_src_lane(rx_src_lane),
    .rx_entry(rx_entry),
    .rx_epoch(rx_epoch),
    .rx_addr(rx_addr),
    .rx_slice(rx_slice),
    .rx_data(rx_data),
    .rx_stall(rx_stall),
    .ack_valid(ack_valid),
    .ack_info(ack_info)
  );

  // registers in both domains
  logic                cfg_req;
  logic                cfg_ack;
  logic [1:0]          cfg_select;
  logic [DIE_W-1:0]    ring_die_id;
  logic [3:0]          ring_nack_limit;
  logic [7:0]          ring_ack_timeout;
  logic                read_req;
  logic                read_ack;
  logic [3:0]          read_index;
  logic [15:0]         read_data;
  logic                core_busy;
  logic [2:0]          busy_resets_gray;

  lmu_top_registers u_registers (
    .clk(core_clk),
    .reset(core_reset),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_select(cfg_select),
    .ring_die_id(ring_die_id),
    .ring_nack_limit(ring_nack_limit),
    .ring_ack_timeout(ring_ack_timeout),
    .cfg_die_id(cfg_die_id),
    .cfg_nack_limit(cfg_nack_limit),
    .cfg_ack_timeout(cfg_ack_timeout),
    .read_req(read_req),
    .read_ack(read_ack),
    .read_index(read_index),
    .read_data(read_data),
    .lane_corrected(lane_corrected),
    .inbound_corrected(inbound_corrected),
    .lane_race_sent_write(lane_race_sent_write),
    .credit_low(credit_low),
    .done_moved(done_moved),
    .done_abandoned(done_abandoned),
    .lane_stale_ack(lane_stale_ack),
    .lane_late_ack(lane_late_ack),
    .inbound_nack(inbound_nack),
    .inbound_landed(inbound_landed),
    .lane_busy(lane_busy),
    .inbound_busy(inbound_busy),
    .top_busy(directory_busy | ack_busy | transmit_busy | rx_valid),
    .epoch_gray(epoch_gray),
    .busy(core_busy),
    .busy_resets_gray(busy_resets_gray)
  );

  // the lanes take the epoch in binary
  assign epoch = {epoch_gray[1], epoch_gray[1] ^ epoch_gray[0]};

  lmu_ring_node u_ring (
    .clk(ring_clk),
    .reset(ring_reset),
    .test_mode(test_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_select(cfg_select),
    .die_id(ring_die_id),
    .nack_limit(ring_nack_limit),
    .ack_timeout(ring_ack_timeout),
    .read_req(read_req),
    .read_ack(read_ack),
    .read_index(read_index),
    .read_data(read_data),
    .core_up(core_up),
    .core_busy(core_busy),
    .core_epoch_gray(epoch_gray),
    .core_busy_resets_gray(busy_resets_gray)
  );

endmodule
