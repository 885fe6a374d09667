// Install sender. A line is read from the migration buffer beat 0 first, one
// beat a cycle, and every read word is checked again. Beat 0's header takes
// the low address bits from the buffer and the upper bits and the new home
// from the tracker. Reads are issued only against free output slots, so
// tx_ready low never loses a beat. The header's entry field carries the
// entry's generation in the bit above the entry number.
module lmu_lane_send
  import lmu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [EPOCH_W-1:0]        epoch,

  input  logic                      send_request,
  input  logic [ENTRY_W-1:0]        send_entry,
  input  logic                      send_generation,
  input  logic [ADDR_W-33:0]        send_high,
  input  logic [DIE_W+SLICE_W-1:0]  send_home,
  output logic                      send_start,

  output logic                      buffer_read,
  output logic [5:0]                buffer_read_address,
  input  logic [5*64-1:0]           buffer_read_data,

  output logic                      sent_event,
  output logic [ENTRY_W-1:0]        sent_entry,
  output logic                      poison_event,
  output logic [ENTRY_W-1:0]        poison_entry,
  output logic [2:0]                corrected,

  output logic                      tx_valid,
  input  logic                      tx_ready,
  output logic                      tx_beat,
  output logic                      tx_poison,
  output logic [ADDR_W-1:0]         tx_addr,
  output logic [DIE_W-1:0]          tx_die,
  output logic [SLICE_W-1:0]        tx_slice,
  output logic [ENTRY_W-1:0]        tx_entry,
  output logic [EPOCH_W-1:0]        tx_epoch,
  output logic [BEAT_W-1:0]         tx_data
);

  localparam int SLOTS = 4;
  localparam int HIGH_W = ADDR_W - 32;
  localparam int HOME_W = DIE_W + SLICE_W;
  localparam int INDEX_W = $clog2(TRACKER_DEPTH);
  localparam int FLIT_W = 2 + ENTRY_W + ADDR_W + DIE_W + SLICE_W + BEAT_W;

  // read sequencing
  logic               second_q;
  logic [ENTRY_W-1:0] line_entry_q;
  logic               line_generation_q;
  logic [HIGH_W-1:0]  line_high_q;
  logic [HOME_W-1:0]  line_home_q;
  logic [2:0]         used_q;
  logic               room;
  logic               read_second;

  // checked read
  logic               read_valid_q;
  logic               read_odd_q;
  logic [ENTRY_W-1:0] read_entry_q;
  logic [DATA_W-1:0]  fixed_data;
  logic [CHECK_W-1:0] fixed_check;
  logic [WORDS-1:0]   word_bad;
  logic [WORDS-1:0]   word_single;
  logic [31:0]        read_low;

  logic               push;
  logic [FLIT_W-1:0]  push_flit;
  logic               queue_valid;
  logic [FLIT_W-1:0]  queue_flit;
  logic               pop;
  logic [ENTRY_W-1:0] flit_entry;
  logic [2:0]         unused_queue_count;

  logic               sent_q;
  logic [ENTRY_W-1:0] sent_entry_q;
  logic               poison_q;
  logic [ENTRY_W-1:0] poison_entry_q;
  logic [WORDS-1:0]   single_q;

  // buffer reads, beat 0 first
  assign room = (used_q < 3'(SLOTS));
  assign send_start = !second_q && send_request && room;
  assign read_second = second_q && room;

  assign buffer_read = send_start || read_second;
  assign buffer_read_address = send_start ? {send_entry, 1'b0} : {line_entry_q, 1'b1};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      used_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      if (send_start) begin
        second_q <= 1'b1;
      end else if (read_second) begin
        second_q <= 1'b0;
      end
      used_q <= used_q + 3'(buffer_read) - 3'(pop);
      read_valid_q <= buffer_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_start) begin
      line_entry_q <= send_entry;
      line_generation_q <= send_generation;
      line_high_q <= send_high;
      line_home_q <= send_home;
    end
    read_odd_q <= read_second;
    read_entry_q <= send_start ? send_entry : line_entry_q;
  end

  // check and correct, check bits included
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      logic [63:0] data;
      logic [7:0]  check;
      logic [7:0]  syndrome;
      data = buffer_read_data[64 * w +: 64];
      check = buffer_read_data[DATA_W + 32 + 8 * w +: 8];
      syndrome = ecc_syndrome(data, check);
      fixed_data[64 * w +: 64] = ecc_correct(data, syndrome);
      fixed_check[8 * w +: 8] = check;
      for (int k = 0; k < 7; k++) begin
        if (syndrome[7] && (syndrome[6:0] == 7'(1 << k))) begin
          fixed_check[8 * w + k] = !check[k];
        end
      end
      if (syndrome[7] && (syndrome[6:0] == 7'd0)) begin
        fixed_check[8 * w + 7] = !check[7];
      end
      word_bad[w] = ecc_uncorrectable(syndrome);
      word_single[w] = ecc_single(syndrome);
    end
  end

  assign read_low = buffer_read_data[DATA_W +: 32];

  // output queue, flit = {beat, poison, entry, address, die, slice, data}
  assign push = read_valid_q;
  assign flit_entry = ENTRY_W'({line_generation_q, read_entry_q[INDEX_W-1:0]});
  assign push_flit = {read_odd_q, |word_bad, flit_entry, line_high_q, read_low,
                      line_home_q[SLICE_W +: DIE_W], line_home_q[SLICE_W-1:0], fixed_check, fixed_data};

  lmu_lane_fifo #(
    .WIDTH(FLIT_W),
    .DEPTH(SLOTS),
    .GATE_W(48)
  ) u_queue (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(push),
    .push_offer(push),
    .push_data(push_flit),
    .out_valid(queue_valid),
    .out_ready(tx_ready),
    .out_data(queue_flit),
    .count(unused_queue_count)
  );

  assign pop = queue_valid && tx_ready;

  assign tx_valid = queue_valid;
  assign {tx_beat, tx_poison, tx_entry, tx_addr, tx_die, tx_slice, tx_data} = queue_flit;
  assign tx_epoch = epoch;

  // events for the tracker, one cycle late
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      poison_q <= 1'b0;
      single_q <= '0;
    end else begin
      sent_q <= pop && tx_beat;
      poison_q <= read_valid_q && (|word_bad);
      single_q <= read_valid_q ? word_single : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    sent_entry_q <= ENTRY_W'(tx_entry[INDEX_W-1:0]);
    poison_entry_q <= read_entry_q;
  end

  assign sent_event = sent_q;
  assign sent_entry = sent_entry_q;
  assign poison_event = poison_q;
  assign poison_entry = poison_entry_q;

  always_comb begin
    corrected = '0;
    for (int w = 0; w < WORDS; w++) begin
      corrected = corrected + 3'(single_q[w]);
    end
  end

endmodule
