// Inbound partition: lands installs from other dies in a 32-line buffer,
// checks them, writes them to the new slice, and acks once the slice has
// taken the write. Requests from any slice to a line not yet committed are
// held and released at commit.
module lmu_inbound
  import lmu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [INB_CHAINS-1:0]      scan_in,
  output logic [INB_CHAINS-1:0]      scan_out,

  // status
  output logic                       stat_busy,
  output logic [2:0]                 stat_corrected,
  output logic                       stat_nack,
  output logic                       stat_landed,

  // install beats from the adapter, east edge
  input  logic                       rx_valid,
  input  logic                       rx_beat,
  input  logic                       rx_poison,
  input  logic [DIE_W-1:0]           rx_src_die,
  input  logic [LANE_W-1:0]          rx_src_lane,
  input  logic [ENTRY_W-1:0]         rx_entry,
  input  logic [EPOCH_W-1:0]         rx_epoch,
  input  logic [ADDR_W-1:0]          rx_addr,
  input  logic [SLICE_W-1:0]         rx_slice,
  input  logic [BEAT_W-1:0]          rx_data,
  output logic                       rx_stall,

  // acks and nacks to send, south edge
  output logic                       ack_tx_valid,
  input  logic                       ack_tx_ready,
  output logic [DIE_W-1:0]           ack_tx_die,
  output logic [ACK_TAG_W-1:0]       ack_tx_tag,

  // line writes to the slices, south edge
  output logic                       wr_valid,
  input  logic                       wr_ready,
  output logic [SLICE_W-1:0]         wr_slice,
  output logic                       wr_beat,
  output logic [ADDR_W-1:0]          wr_addr,
  output logic [ENTRY_W-1:0]         wr_entry,
  output logic [BEAT_W-1:0]          wr_data,
  input  logic [LANES-1:0]           wdone_valid,
  input  logic [LANES*ENTRY_W-1:0]   wdone_entry,

  // check against the lane of the new slice, south edge
  output logic                       chk_valid,
  output logic [SLICE_W-1:0]         chk_slice,
  output logic [ADDR_W-1:0]          chk_addr,
  input  logic                       chk_rsp_valid,
  input  logic                       chk_rsp_busy,

  // racing requests of the four slices and their responses, south edge
  input  logic [LANES-1:0]           req_valid,
  input  logic [LANES*2-1:0]         req_op,
  input  logic [LANES*ADDR_W-1:0]    req_addr,
  input  logic [LANES*REQ_TAG_W-1:0] req_tag,
  output logic [LANES-1:0]           dec_hold,
  output logic [LANES-1:0]           rel_valid,
  input  logic [LANES-1:0]           rel_ready,
  output logic [LANES*REQ_TAG_W-1:0] rel_tag,
  output logic [LANES-1:0]           rel_outcome,
  output logic [LANES*REQ_TAGS-1:0]  rel_end,
  output logic [4:0]                 rel_end_late
);

  // The reset pin drives one flop, and that flop the rest of the partition,
  // so the reset tree starts at a clock edge and not at the pin's arrival.
  logic inbound_rst_n;

  always_ff @(posedge core_clk) begin
    inbound_rst_n <= rst_n;
  end

  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [INB_CHAINS:0] unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan = {scan_en, scan_in};
  assign scan_out = '0;

  // landing entries
  logic                                   probe_valid;
  logic                                   probe_hit;
  logic [LANDING_DEPTH-1:0]               alloc_select;
  logic                                   arrive_valid;
  logic [ENTRY_W-1:0]                     arrive_index;
  logic                                   arrive_taken;
  logic [ADDR_W-1:0]                      alloc_addr;
  logic [SLICE_W-1:0]                     alloc_slice;
  logic [DIE_W-1:0]                       alloc_die;
  logic [LANE_W-1:0]                      alloc_lane;
  logic [ENTRY_W-1:0]                     alloc_entry;
  logic [EPOCH_W-1:0]                     alloc_epoch;
  logic                                   land_valid;
  logic [ENTRY_W-1:0]                     land_index;
  logic                                   land_bad;
  logic [LANDING_DEPTH-1:0]               discard;
  logic [LANDING_DEPTH-1:0]               expire;
  logic [LANDING_DEPTH-1:0]               check_select;
  logic                                   check_answer;
  logic [ENTRY_W-1:0]                     check_answer_index;
  logic                                   check_answer_busy;
  logic                                   retry_tick;
  logic [LANDING_DEPTH-1:0]               write_select;
  logic [LANDING_DEPTH-1:0]               send_select;
  logic [LANDING_DEPTH-1:0]               entry_free;
  logic [LANDING_DEPTH-1:0]               entry_landed;
  logic [LANDING_DEPTH-1:0]               entry_ready;
  logic [LANDING_DEPTH-1:0]               entry_answer;
  logic [LANDING_DEPTH-1:0]               entry_owed;
  logic [LANDING_DEPTH-1:0]               entry_nack;
  logic [LANDING_DEPTH-1:0]               entry_late;
  logic [LANDING_DEPTH-1:0]               entry_match;
  logic                                   entry_busy;
  logic [LANDING_DEPTH-1:0][ADDR_W-1:0]   entry_addr;
  logic [LANDING_DEPTH-1:0][ADDR_W-33:0]  entry_high;
  logic [LANDING_DEPTH-1:0][SLICE_W-1:0]  entry_slice;
  logic [LANDING_DEPTH-1:0][DIE_W-1:0]    entry_die;
  logic [LANDING_DEPTH-1:0][LANE_W-1:0]   entry_lane;
  logic [LANDING_DEPTH-1:0][ENTRY_W-1:0]  entry_tag;
  logic [LANDING_DEPTH-1:0][EPOCH_W-1:0]  entry_epoch;
  logic                                   mark_valid;
  logic [ENTRY_W-1:0]                     mark_entry;
  logic                                   mark_outcome;
  logic [4:0]                             mark_late;

  // landing buffer ports
  logic                                   buffer_write;
  logic [5:0]                             buffer_write_address;
  logic [BEAT_W-1:0]                      buffer_write_data;
  logic [31:0]                            buffer_write_info;
  logic                                   buffer_read;
  logic [5:0]                             buffer_read_address;
  logic [BEAT_W-1:0]                      buffer_read_data;
  logic [31:0]                            buffer_read_info;

  // nacks without an entry
  logic [1:0]                             nack_push;
  logic [1:0][DIE_W-1:0]                  nack_die;
  logic [1:0][ACK_TAG_W-1:0]              nack_tag;

  logic                                   receive_busy;
  logic                                   answer_busy;
  logic                                   check_busy;
  logic                                   write_busy;

  lmu_inb_receive u_receive (
    .clk(core_clk),
    .rst_n(inbound_rst_n),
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
    .entry_free(entry_free),
    .probe_valid(probe_valid),
    .probe_hit(probe_hit),
    .alloc_select(alloc_select),
    .arrive_valid(arrive_valid),
    .arrive_index(arrive_index),
    .arrive_taken(arrive_taken),
    .alloc_addr(alloc_addr),
    .alloc_slice(alloc_slice),
    .alloc_die(alloc_die),
    .alloc_lane(alloc_lane),
    .alloc_entry(alloc_entry),
    .alloc_epoch(alloc_epoch),
    .land_valid(land_valid),
    .land_index(land_index),
    .land_bad(land_bad),
    .discard(discard),
    .expire(expire),
    .buffer_write(buffer_write),
    .buffer_address(buffer_write_address),
    .buffer_data(buffer_write_data),
    .buffer_info(buffer_write_info),
    .nack_push(nack_push),
    .nack_die(nack_die),
    .nack_tag(nack_tag),
    .receive_busy(receive_busy),
    .stat_corrected(stat_corrected)
  );

  lmu_inb_landing_buffer u_buffer (
    .clk(core_clk),
    .write_enable(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .write_info(buffer_write_info),
    .read_enable(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data),
    .read_info(buffer_read_info)
  );

  lmu_inb_entry_table u_entries (
    .clk(core_clk),
    .rst_n(inbound_rst_n),
    .test_mode(test_mode),
    .alloc_select(alloc_select),
    .alloc_addr(alloc_addr),
    .alloc_slice(alloc_slice),
    .alloc_die(alloc_die),
    .alloc_lane(alloc_lane),
    .alloc_entry(alloc_entry),
    .alloc_epoch(alloc_epoch),
    .land_valid(land_valid),
    .land_index(land_index),
    .land_bad(land_bad),
    .discard(discard),
    .expire(expire),
    .probe_valid(probe_valid),
    .probe_hit(probe_hit),
    .check_select(check_select),
    .check_answer(check_answer),
    .check_answer_index(check_answer_index),
    .check_answer_busy(check_answer_busy),
    .retry_tick(retry_tick),
    .write_select(write_select),
    .wdone_valid(wdone_valid),
    .wdone_entry(wdone_entry),
    .send_select(send_select),
    .entry_free(entry_free),
    .entry_landed(entry_landed),
    .entry_ready(entry_ready),
    .entry_answer(entry_answer),
    .entry_owed(entry_owed),
    .entry_nack(entry_nack),
    .entry_late(entry_late),
    .entry_match(entry_match),
    .entry_busy(entry_busy),
    .entry_addr(entry_addr),
    .entry_slice(entry_slice),
    .entry_die(entry_die),
    .entry_lane(entry_lane),
    .entry_tag(entry_tag),
    .entry_epoch(entry_epoch),
    .mark_valid(mark_valid),
    .mark_entry(mark_entry),
    .mark_outcome(mark_outcome),
    .mark_late(mark_late)
  );

  // one hold decision and hold table per slice; the op does not matter,
  // because every request to a landing line is held
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*2-1:0] unused_op;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_op = req_op;

  for (genvar n = 0; n < LANES; n++) begin : g_slot
    lmu_inb_hold_slot u_slot (
      .clk(core_clk),
      .rst_n(inbound_rst_n),
      .req_valid(req_valid[n]),
      .req_addr(req_addr[n*ADDR_W +: ADDR_W]),
      .req_tag(req_tag[n*REQ_TAG_W +: REQ_TAG_W]),
      .dec_hold(dec_hold[n]),
      .entry_match(entry_match),
      .entry_addr(entry_addr),
      .arrive_valid(arrive_valid),
      .arrive_addr(alloc_addr),
      .arrive_index(arrive_index),
      .arrive_taken(arrive_taken),
      .mark_valid(mark_valid),
      .mark_entry(mark_entry),
      .mark_outcome(mark_outcome),
      .rel_valid(rel_valid[n]),
      .rel_ready(rel_ready[n]),
      .rel_tag(rel_tag[n*REQ_TAG_W +: REQ_TAG_W]),
      .rel_outcome(rel_outcome[n]),
      .rel_end(rel_end[n*REQ_TAGS +: REQ_TAGS])
    );
  end

  // Ended landing entries are marked one a cycle, so an end mask can come
  // cycles late. rel_end_late gives that delay in step with rel_end of every
  // slice.
  always_ff @(posedge core_clk) begin
    rel_end_late <= mark_late;
  end

  lmu_inb_lane_check u_check (
    .clk(core_clk),
    .rst_n(inbound_rst_n),
    .entry_landed(entry_landed),
    .entry_addr(entry_addr),
    .entry_slice(entry_slice),
    .check_select(check_select),
    .check_answer(check_answer),
    .check_answer_index(check_answer_index),
    .check_answer_busy(check_answer_busy),
    .retry_tick(retry_tick),
    .chk_valid(chk_valid),
    .chk_slice(chk_slice),
    .chk_addr(chk_addr),
    .chk_rsp_valid(chk_rsp_valid),
    .chk_rsp_busy(chk_rsp_busy),
    .check_busy(check_busy)
  );

  // the writer takes the low address bits from the landing buffer
  for (genvar k = 0; k < LANDING_DEPTH; k++) begin : g_high
    assign entry_high[k] = entry_addr[k][ADDR_W-1:32];
  end

  lmu_inb_writer u_writer (
    .clk(core_clk),
    .rst_n(inbound_rst_n),
    .test_mode(test_mode),
    .entry_ready(entry_ready),
    .entry_high(entry_high),
    .entry_slice(entry_slice),
    .write_select(write_select),
    .read_enable(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data),
    .read_info(buffer_read_info),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_slice(wr_slice),
    .wr_beat(wr_beat),
    .wr_addr(wr_addr),
    .wr_entry(wr_entry),
    .wr_data(wr_data),
    .write_busy(write_busy)
  );

  lmu_inb_answer u_answer (
    .clk(core_clk),
    .rst_n(inbound_rst_n),
    .nack_push(nack_push),
    .nack_die(nack_die),
    .nack_tag(nack_tag),
    .rx_stall(rx_stall),
    .entry_answer(entry_answer),
    .entry_owed(entry_owed),
    .entry_nack(entry_nack),
    .entry_late(entry_late),
    .entry_die(entry_die),
    .entry_lane(entry_lane),
    .entry_tag(entry_tag),
    .entry_epoch(entry_epoch),
    .send_select(send_select),
    .ack_tx_valid(ack_tx_valid),
    .ack_tx_ready(ack_tx_ready),
    .ack_tx_die(ack_tx_die),
    .ack_tx_tag(ack_tx_tag),
    .answer_busy(answer_busy),
    .stat_nack(stat_nack),
    .stat_landed(stat_landed)
  );

  // Busy while any install, answer, check or write is in flight. A beat on
  // rx_valid is counted now, so the flop shows it from the cycle it is held.
  always_ff @(posedge core_clk) begin
    if (!inbound_rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= rx_valid | entry_busy | receive_busy | answer_busy | check_busy | write_busy;
    end
  end

endmodule
