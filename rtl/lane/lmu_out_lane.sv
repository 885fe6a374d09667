// Out-lane partition: one per slice. Takes directory commands, reads the line
// from its slice, keeps it in the migration buffer, sends the install and
// invalidates the old home once the new home acks. Racing slice requests to a
// line in flight are held by the tracker and released when the entry ends.
module lmu_out_lane
  import lmu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     power_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out,

  // configuration and status, north edge
  input  logic [DIE_W-1:0]         cfg_die_id,
  input  logic [3:0]               cfg_nack_limit,
  input  logic [7:0]               cfg_ack_timeout,
  input  logic [EPOCH_W-1:0]       cfg_epoch,
  output logic                     stat_busy,
  output logic [3:0]               stat_corrected,
  output logic                     stat_race_sent_write,
  output logic [2:0]               stat_stale_ack,
  output logic [2:0]               stat_late_ack,

  // directory commands and completions, north edge
  input  logic                     dcmd_valid,
  output logic                     dcmd_ready,
  input  logic [DIR_CMD_W-1:0]     dcmd_data,
  input  logic                     dcmd_busy,
  output logic                     done_valid,
  input  logic                     done_ready,
  output logic [DONE_W-1:0]        done_data,
  input  logic                     done_taken,

  // install beats, north edge
  output logic                     tx_valid,
  input  logic                     tx_ready,
  output logic                     tx_beat,
  output logic                     tx_poison,
  output logic [ADDR_W-1:0]        tx_addr,
  output logic [DIE_W-1:0]         tx_die,
  output logic [SLICE_W-1:0]       tx_slice,
  output logic [ENTRY_W-1:0]       tx_entry,
  output logic [EPOCH_W-1:0]       tx_epoch,
  output logic [BEAT_W-1:0]        tx_data,

  // acks and nacks for this lane, up to four a cycle, north edge
  input  logic [ACK_SLOTS-1:0]     ack_valid,
  input  logic [ACK_SLOTS*8-1:0]   ack_info,

  // landing check from the inbound partition, north edge
  input  logic                     wchk_valid,
  input  logic [ADDR_W-1:0]        wchk_addr,
  output logic                     wchk_busy,

  // slice commands, south edge
  output logic                     slc_cmd_valid,
  input  logic                     slc_cmd_ready,
  output logic [1:0]               slc_cmd_op,
  output logic [ADDR_W-1:0]        slc_cmd_addr,
  output logic [ENTRY_W-1:0]       slc_cmd_entry,
  input  logic                     slc_inv_done,
  input  logic [ENTRY_W-1:0]       slc_inv_entry,

  // slice read beats, south edge
  input  logic                     slc_rd_valid,
  output logic                     slc_rd_ready,
  input  logic [BEAT_W-1:0]        slc_rd_data,

  // racing requests and their responses, south edge
  input  logic                     slc_req_valid,
  input  logic [1:0]               slc_req_op,
  input  logic [ADDR_W-1:0]        slc_req_addr,
  input  logic [REQ_TAG_W-1:0]     slc_req_tag,
  output logic                     slc_dec_hold,
  output logic                     slc_rel_valid,
  input  logic                     slc_rel_ready,
  output logic [REQ_TAG_W-1:0]     slc_rel_tag,
  output logic                     slc_rel_outcome,
  output logic [REQ_TAGS-1:0]      slc_rel_end,
  output logic [3:0]               slc_rel_end_late
);

  // The reset pin drives one flop, and that flop the rest of the lane, so
  // the reset tree starts at a clock edge and not at the pin's arrival.
  logic lane_rst_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= rst_n;
  end

  // power-up reset, taken only by the answer records
  logic lane_power_rst_n;

  always_ff @(posedge core_clk) begin
    lane_power_rst_n <= power_rst_n;
  end

  // configuration, registered at the partition edge
  logic [DIE_W-1:0]   die_id_q;
  logic [3:0]         nack_limit_q;
  logic [7:0]         ack_timeout_q;
  logic [EPOCH_W-1:0] epoch_q;

  always_ff @(posedge core_clk) begin
    die_id_q <= cfg_die_id;
    nack_limit_q <= cfg_nack_limit;
    ack_timeout_q <= cfg_ack_timeout;
  end

  // the epoch is taken only during reset and held until the next one
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      epoch_q <= cfg_epoch;
    end
  end

  // command queue
  logic                 head_valid;
  logic [DIR_CMD_W-1:0] head_data;
  logic                 head_busy;
  logic                 head_take;
  logic                 oldest_line;
  logic [ADDR_W-1:0]    oldest_address;

  lmu_lane_cmd_queue u_queue (
    .core_clk(core_clk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .in_valid(dcmd_valid),
    .in_ready(dcmd_ready),
    .in_data(dcmd_data),
    .in_busy(dcmd_busy),
    .taken_line(done_taken && oldest_line),
    .taken_address(oldest_address),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_busy(head_busy),
    .head_take(head_take)
  );

  // completions
  logic              done_push;
  logic              done_offer;
  logic [DONE_W-1:0] done_push_data;
  logic [1:0]        done_count;
  logic              outstanding_hit;
  logic              outstanding_room;

  lmu_lane_outstanding u_outstanding (
    .core_clk(core_clk),
    .rst_n(lane_rst_n),
    .push(done_push),
    .push_status(done_push_data[ADDR_W+2:ADDR_W]),
    .push_address(done_push_data[ADDR_W-1:0]),
    .taken(done_taken),
    .head_address(head_data[ADDR_W-1:0]),
    .head_hit(outstanding_hit),
    .room(outstanding_room),
    .oldest_line(oldest_line),
    .oldest_address(oldest_address)
  );

  lmu_lane_fifo #(
    .WIDTH(DONE_W),
    .DEPTH(2)
  ) u_done (
    .clk(core_clk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .push(done_push),
    .push_offer(done_offer),
    .push_data(done_push_data),
    .out_valid(done_valid),
    .out_ready(done_ready),
    .out_data(done_data),
    .count(done_count)
  );

  // tracker
  logic [TRACKER_DEPTH-1:0][ADDR_W-1:0] entry_address;
  logic [TRACKER_DEPTH-1:0]             entry_matchable;
  logic [TRACKER_DEPTH-1:0]             entry_sent;
  logic [TRACKER_DEPTH-1:0]             entry_unanswered;
  logic [TRACKER_DEPTH-1:0]             entry_timeout;
  logic [TRACKER_DEPTH-1:0]             entry_generation;
  logic [TRACKER_DEPTH-1:0]             entry_usable;
  logic [TRACKER_DEPTH-1:0]             entry_next_generation;
  logic                                 mark_valid;
  logic [ENTRY_W-1:0]                   mark_entry;
  logic                                 mark_outcome;
  logic [3:0]                           mark_late;
  logic [TRACKER_DEPTH-1:0]             ack_apply;
  logic [TRACKER_DEPTH-1:0]             nack_apply;
  logic                                 read_space;
  logic                                 read_offer;
  logic                                 read_issue;
  logic [ENTRY_W-1:0]                   read_entry;
  logic [ADDR_W-1:0]                    read_address;
  logic                                 capture_done;
  logic [ENTRY_W-1:0]                   capture_entry;
  logic                                 capture_error;
  logic                                 send_request;
  logic [ENTRY_W-1:0]                   send_entry;
  logic                                 send_generation;
  logic [ADDR_W-33:0]                   send_high;
  logic [DIE_W+SLICE_W-1:0]             send_home;
  logic                                 send_start;
  logic                                 sent_event;
  logic [ENTRY_W-1:0]                   sent_entry;
  logic                                 poison_event;
  logic [ENTRY_W-1:0]                   poison_entry;
  logic                                 tracker_busy;
  logic                                 answer_waiting;

  lmu_lane_tracker u_tracker (
    .core_clk(core_clk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .die_id(die_id_q),
    .nack_limit(nack_limit_q),
    .ack_timeout(ack_timeout_q),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_held(head_busy || outstanding_hit),
    .head_take(head_take),
    .done_space((done_count < 2'd2) && outstanding_room),
    .done_push(done_push),
    .done_offer(done_offer),
    .done_data(done_push_data),
    .entry_address(entry_address),
    .entry_matchable(entry_matchable),
    .entry_sent(entry_sent),
    .entry_unanswered(entry_unanswered),
    .entry_timeout(entry_timeout),
    .entry_generation(entry_generation),
    .entry_usable(entry_usable),
    .entry_next_generation(entry_next_generation),
    .mark_valid(mark_valid),
    .mark_entry(mark_entry),
    .mark_outcome(mark_outcome),
    .mark_late(mark_late),
    .ack_apply(ack_apply),
    .nack_apply(nack_apply),
    .slc_cmd_valid(slc_cmd_valid),
    .slc_cmd_ready(slc_cmd_ready),
    .slc_cmd_op(slc_cmd_op),
    .slc_cmd_addr(slc_cmd_addr),
    .slc_cmd_entry(slc_cmd_entry),
    .slc_inv_done(slc_inv_done),
    .slc_inv_entry(slc_inv_entry),
    .read_space(read_space),
    .read_offer(read_offer),
    .read_issue(read_issue),
    .read_entry(read_entry),
    .read_address(read_address),
    .capture_done(capture_done),
    .capture_entry(capture_entry),
    .capture_error(capture_error),
    .send_request(send_request),
    .send_entry(send_entry),
    .send_generation(send_generation),
    .send_high(send_high),
    .send_home(send_home),
    .send_start(send_start),
    .sent_event(sent_event),
    .sent_entry(sent_entry),
    .poison_event(poison_event),
    .poison_entry(poison_entry),
    .wchk_valid(wchk_valid),
    .wchk_addr(wchk_addr),
    .wchk_busy(wchk_busy),
    .queue_pending(head_valid || done_valid || (dcmd_valid && dcmd_ready)),
    .stat_busy(tracker_busy)
  );

  // racing requests
  logic                 record_valid;
  logic [REQ_TAG_W-1:0] record_tag;
  logic [ENTRY_W-1:0]   record_entry;

  lmu_lane_match u_match (
    .core_clk(core_clk),
    .rst_n(lane_rst_n),
    .slc_req_valid(slc_req_valid),
    .slc_req_op(slc_req_op),
    .slc_req_addr(slc_req_addr),
    .slc_req_tag(slc_req_tag),
    .entry_address(entry_address),
    .entry_matchable(entry_matchable),
    .entry_sent(entry_sent),
    .slc_dec_hold(slc_dec_hold),
    .stat_race_sent_write(stat_race_sent_write),
    .record_valid(record_valid),
    .record_tag(record_tag),
    .record_entry(record_entry)
  );

  lmu_lane_hold_table u_holds (
    .core_clk(core_clk),
    .rst_n(lane_rst_n),
    .record_valid(record_valid),
    .record_tag(record_tag),
    .record_entry(record_entry),
    .mark_valid(mark_valid),
    .mark_entry(mark_entry),
    .mark_outcome(mark_outcome),
    .mark_late(mark_late),
    .slc_rel_valid(slc_rel_valid),
    .slc_rel_ready(slc_rel_ready),
    .slc_rel_tag(slc_rel_tag),
    .slc_rel_outcome(slc_rel_outcome),
    .slc_rel_end(slc_rel_end),
    .slc_rel_end_late(slc_rel_end_late)
  );

  // acks and nacks
  lmu_lane_ack u_ack (
    .core_clk(core_clk),
    .rst_n(lane_rst_n),
    .power_rst_n(lane_power_rst_n),
    .epoch(epoch_q),
    .ack_valid(ack_valid),
    .ack_info(ack_info),
    .entry_sent(entry_sent),
    .entry_unanswered(entry_unanswered),
    .entry_timeout(entry_timeout),
    .entry_generation(entry_generation),
    .entry_usable(entry_usable),
    .entry_next_generation(entry_next_generation),
    .ack_apply(ack_apply),
    .nack_apply(nack_apply),
    .stat_waiting(answer_waiting),
    .stat_stale_ack(stat_stale_ack),
    .stat_late_ack(stat_late_ack)
  );

  assign stat_busy = tracker_busy || answer_waiting;

  // slice read capture and migration buffer
  logic            buffer_write;
  logic [5:0]      buffer_write_address;
  logic [5*64-1:0] buffer_write_data;
  logic            buffer_read;
  logic [5:0]      buffer_read_address;
  logic [5*64-1:0] buffer_read_data;
  logic [2:0]      capture_corrected;
  logic [2:0]      send_corrected;

  lmu_lane_capture u_capture (
    .core_clk(core_clk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .read_offer(read_offer),
    .read_issue(read_issue),
    .read_entry(read_entry),
    .read_address(read_address),
    .read_space(read_space),
    .slc_rd_valid(slc_rd_valid),
    .slc_rd_ready(slc_rd_ready),
    .slc_rd_data(slc_rd_data),
    .buffer_write(buffer_write),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .capture_done(capture_done),
    .capture_entry(capture_entry),
    .capture_error(capture_error),
    .corrected(capture_corrected)
  );

  lmu_lane_buffer u_buffer (
    .core_clk(core_clk),
    .read_enable(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data),
    .write_enable(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data)
  );

  // installs
  lmu_lane_send u_send (
    .core_clk(core_clk),
    .rst_n(lane_rst_n),
    .test_mode(test_mode),
    .epoch(epoch_q),
    .send_request(send_request),
    .send_entry(send_entry),
    .send_generation(send_generation),
    .send_high(send_high),
    .send_home(send_home),
    .send_start(send_start),
    .buffer_read(buffer_read),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data(buffer_read_data),
    .sent_event(sent_event),
    .sent_entry(sent_entry),
    .poison_event(poison_event),
    .poison_entry(poison_entry),
    .corrected(send_corrected),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_beat(tx_beat),
    .tx_poison(tx_poison),
    .tx_addr(tx_addr),
    .tx_die(tx_die),
    .tx_slice(tx_slice),
    .tx_entry(tx_entry),
    .tx_epoch(tx_epoch),
    .tx_data(tx_data)
  );

  // corrected words of both checks
  logic [3:0] corrected_q;

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      corrected_q <= '0;
    end else begin
      corrected_q <= 4'(capture_corrected) + 4'(send_corrected);
    end
  end

  assign stat_corrected = corrected_q;

  // chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = scan_en | (|scan_in);
  assign scan_out = '0;

endmodule
