// Slice read capture. Each read beat is registered, checked and corrected
// word by word, and written to the migration buffer in the next cycle with
// repaired check bits and the line's low address bits. The entry of each beat
// comes from a queue of the reads in flight, in read order, deep enough for a
// read every two cycles at a slice read latency of up to ten cycles.
module lmu_lane_capture
  import lmu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       read_offer,
  input  logic                       read_issue,
  input  logic [ENTRY_W-1:0]         read_entry,
  input  logic [ADDR_W-1:0]          read_address,
  output logic                       read_space,

  input  logic                       slc_rd_valid,
  output logic                       slc_rd_ready,
  input  logic [BEAT_W-1:0]          slc_rd_data,

  output logic                       buffer_write,
  output logic [5:0]                 buffer_write_address,
  output logic [5*64-1:0]            buffer_write_data,

  output logic                       capture_done,
  output logic [ENTRY_W-1:0]         capture_entry,
  output logic                       capture_error,
  output logic [2:0]                 corrected
);

  localparam int READS = 8;
  localparam int READ_W = $clog2(READS);

  // reads in flight
  logic [ENTRY_W-1:0]       pending_entry [READS];
  logic [31:0]              pending_low [READS];
  logic [READ_W-1:0]        pending_write_q;
  logic [READ_W-1:0]        pending_read_q;
  logic [READ_W:0]          pending_count_q;
  logic [READ_W:0]          pending_count_next;
  logic                     space_q;
  logic                     pending_pop;

  // beat input flops
  logic                     ready_q;
  logic                     beat_valid_q;
  logic                     beat_odd_q;
  logic                     next_odd_q;
  logic [BEAT_W-1:0]        beat_data_q;

  // checked beat
  logic [DATA_W-1:0]        fixed_data;
  logic [CHECK_W-1:0]       fixed_check;
  logic [WORDS-1:0]         word_bad;
  logic [WORDS-1:0]         word_single;
  logic                     first_bad_q;
  logic [WORDS-1:0]         single_q;

  // pending reads
  assign pending_pop = beat_valid_q && beat_odd_q;
  assign pending_count_next = pending_count_q + (READ_W + 1)'(read_issue) - (READ_W + 1)'(pending_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_write_q <= '0;
      pending_read_q <= '0;
      pending_count_q <= '0;
      space_q <= 1'b0;
    end else begin
      if (read_issue) begin
        pending_write_q <= pending_write_q + 1'b1;
      end
      if (pending_pop) begin
        pending_read_q <= pending_read_q + 1'b1;
      end
      pending_count_q <= pending_count_next;
      space_q <= (pending_count_next < (READ_W + 1)'(READS));
    end
  end

  // The slot under the write pointer is free whenever a read is offered, so
  // it loads the offered read whether or not the slice takes the command.
  // This keeps the late slc_cmd_ready off the gate enables.
  for (genvar r = 0; r < READS; r++) begin : g_pending
    logic               gated_clk;
    logic [ENTRY_W-1:0] entry_q;
    logic [31:0]        low_q;

    lmu_clock_gate u_gate (
      .clk(core_clk),
      .enable(read_offer && (pending_write_q == READ_W'(r))),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= read_entry;
      low_q <= read_address[31:0];
    end

    assign pending_entry[r] = entry_q;
    assign pending_low[r] = low_q;
  end

  assign read_space = space_q;

  // the tracker keeps the upper address bits
  logic unused_address;

  assign unused_address = |read_address[ADDR_W-1:32];

  // beat input flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
      beat_odd_q <= 1'b0;
      next_odd_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      beat_valid_q <= slc_rd_valid && ready_q;
      if (slc_rd_valid && ready_q) begin
        beat_odd_q <= next_odd_q;
        next_odd_q <= !next_odd_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data_q <= slc_rd_data;
  end

  assign slc_rd_ready = ready_q;

  // Check and correct. Repairing a flipped check bit gives the same check
  // bits as a fresh encode of the corrected word, without a second XOR tree.
  // An uncorrectable word ends the line, so its check bits never matter.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      logic [63:0] data;
      logic [7:0]  check;
      logic [7:0]  syndrome;
      data = beat_data_q[64 * w +: 64];
      check = beat_data_q[DATA_W + 8 * w +: 8];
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

  always_ff @(posedge core_clk) begin
    if (beat_valid_q && !beat_odd_q) begin
      first_bad_q <= |word_bad;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      single_q <= '0;
    end else begin
      single_q <= beat_valid_q ? word_single : '0;
    end
  end

  // buffer write, the low address bits beside the check bits of both beats
  assign buffer_write = beat_valid_q;
  assign buffer_write_address = {pending_entry[pending_read_q], beat_odd_q};
  assign buffer_write_data = {fixed_check, pending_low[pending_read_q], fixed_data};

  // the line ends with its second beat
  assign capture_done = beat_valid_q && beat_odd_q;
  assign capture_entry = pending_entry[pending_read_q];
  assign capture_error = (|word_bad) || first_bad_q;

  always_comb begin
    corrected = '0;
    for (int w = 0; w < WORDS; w++) begin
      corrected = corrected + 3'(single_q[w]);
    end
  end

endmodule
