// Core-domain side of the register ring: the configuration copy, the event
// counters with the read handshake, the epoch, and the status sent to the ring.
// The epoch and the count of busy resets are kept as Gray counts, so the ring
// synchronizes values that change one bit at a time.
// Each handshake carries one configuration register, the one the ring wrote,
// and the core takes that one alone. All three are taken in every cycle of
// core reset, so a ring reset alone leaves the core's copy in place.
module lmu_top_registers
  import lmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // configuration from the ring domain, held while cfg_req is high
  input  logic                 cfg_req,
  output logic                 cfg_ack,
  input  logic [1:0]           cfg_select,
  input  logic [DIE_W-1:0]     ring_die_id,
  input  logic [3:0]           ring_nack_limit,
  input  logic [7:0]           ring_ack_timeout,
  output logic [DIE_W-1:0]     cfg_die_id,
  output logic [3:0]           cfg_nack_limit,
  output logic [7:0]           cfg_ack_timeout,

  // counter reads from the ring domain, index held while read_req is high
  input  logic                 read_req,
  output logic                 read_ack,
  input  logic [3:0]           read_index,
  output logic [15:0]          read_data,

  // events
  input  logic [3:0]           lane_corrected [LANES],
  input  logic [2:0]           inbound_corrected,
  input  logic [LANES-1:0]     lane_race_sent_write,
  input  logic                 credit_low,
  input  logic                 done_moved,
  input  logic                 done_abandoned,
  input  logic [2:0]           lane_stale_ack [LANES],
  input  logic [2:0]           lane_late_ack [LANES],
  input  logic                 inbound_nack,
  input  logic                 inbound_landed,
  input  logic [LANES-1:0]     lane_busy,
  input  logic                 inbound_busy,
  input  logic                 top_busy,

  // status for the ring
  output logic [EPOCH_W-1:0]   epoch_gray,
  output logic                 busy,
  output logic [2:0]           busy_resets_gray
);

  localparam int COUNTERS = 9;

  // configuration handshake
  logic cfg_req_sync;

  lmu_sync u_cfg_req_sync (
    .clk(clk),
    .async_in(cfg_req),
    .sync_out(cfg_req_sync)
  );

  logic cfg_take;

  assign cfg_take = cfg_req_sync & !cfg_ack;

  always_ff @(posedge clk) begin
    cfg_ack <= cfg_req_sync;
    if (reset || (cfg_take && cfg_select == 2'd1)) begin
      cfg_die_id <= ring_die_id;
    end
    if (reset || (cfg_take && cfg_select == 2'd2)) begin
      cfg_nack_limit <= ring_nack_limit;
    end
    if (reset || (cfg_take && cfg_select == 2'd3)) begin
      cfg_ack_timeout <= ring_ack_timeout;
    end
  end

  // Epoch and busy resets. Neither count is reset, since both must survive
  // every reset. The case form also resolves an unknown power-up epoch. The
  // epoch runs 00, 01, 11, 10. The binary value is decoded outside this
  // module: a binary flop here would equal the Gray top bit and be merged
  // with it, and even a decoded wire here gives that flop its name.
  logic reset_delayed;
  logic reset_start;

  assign reset_start = reset & !reset_delayed;

  always_ff @(posedge clk) begin
    reset_delayed <= reset;
    if (reset_start) begin
      case (epoch_gray)
        2'b00: epoch_gray <= 2'b01;
        2'b01: epoch_gray <= 2'b11;
        2'b11: epoch_gray <= 2'b10;
        default: epoch_gray <= 2'b00;
      endcase
    end
  end

  // The ring takes the difference between its samples of this count, so
  // resets closer than a ring cycle are each counted. A reset counts when
  // work is held in its first cycle, so the busy flags are used here before
  // their flop.
  logic busy_now;

  assign busy_now = (|lane_busy) | inbound_busy | top_busy;

  always_ff @(posedge clk) begin
    if (reset_start && busy_now) begin
      case (busy_resets_gray)
        3'b000: busy_resets_gray <= 3'b001;
        3'b001: busy_resets_gray <= 3'b011;
        3'b011: busy_resets_gray <= 3'b010;
        3'b010: busy_resets_gray <= 3'b110;
        3'b110: busy_resets_gray <= 3'b111;
        3'b111: busy_resets_gray <= 3'b101;
        3'b101: busy_resets_gray <= 3'b100;
        default: busy_resets_gray <= 3'b000;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_now;
    end
  end

  // event flops, then per-cycle sums
  logic [3:0]        corrected_q [LANES];
  logic [2:0]        inbound_corrected_q;
  logic [LANES-1:0]  race_q;
  logic [2:0]        stale_q [LANES];
  logic [2:0]        late_q [LANES];
  logic [4:0]        single_q;
  logic [15:0]       increment [COUNTERS];
  logic [6:0]        corrected_sum;
  logic [2:0]        race_sum;
  logic [4:0]        stale_sum;
  logic [4:0]        late_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int n = 0; n < LANES; n++) begin
        corrected_q[n] <= '0;
        stale_q[n] <= '0;
        late_q[n] <= '0;
      end
      inbound_corrected_q <= '0;
      race_q <= '0;
      single_q <= '0;
      corrected_sum <= '0;
      race_sum <= '0;
      stale_sum <= '0;
      late_sum <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        corrected_q[n] <= lane_corrected[n];
        stale_q[n] <= lane_stale_ack[n];
        late_q[n] <= lane_late_ack[n];
      end
      inbound_corrected_q <= inbound_corrected;
      race_q <= lane_race_sent_write;
      single_q <= {inbound_landed, inbound_nack, done_abandoned, done_moved, credit_low};
      corrected_sum <= 7'(corrected_q[0]) + 7'(corrected_q[1]) + 7'(corrected_q[2]) + 7'(corrected_q[3])
                     + 7'(inbound_corrected_q);
      race_sum <= 3'(race_q[0]) + 3'(race_q[1]) + 3'(race_q[2]) + 3'(race_q[3]);
      stale_sum <= 5'(stale_q[0]) + 5'(stale_q[1]) + 5'(stale_q[2]) + 5'(stale_q[3]);
      late_sum <= 5'(late_q[0]) + 5'(late_q[1]) + 5'(late_q[2]) + 5'(late_q[3]);
    end
  end

  // The single-bit events are one flop ahead of the sums; the lag is harmless.
  always_comb begin
    increment[0] = 16'(corrected_sum);
    increment[1] = 16'(race_sum);
    increment[2] = 16'(single_q[0]);
    increment[3] = 16'(single_q[1]);
    increment[4] = 16'(single_q[2]);
    increment[5] = 16'(stale_sum);
    increment[6] = 16'(late_sum);
    increment[7] = 16'(single_q[3]);
    increment[8] = 16'(single_q[4]);
  end

  // saturating counters
  logic [15:0] counter [COUNTERS];
  logic [16:0] total [COUNTERS];

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      total[c] = 17'(counter[c]) + 17'(increment[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (reset) begin
        counter[c] <= '0;
      end else if (total[c][16]) begin
        counter[c] <= 16'hffff;
      end else begin
        counter[c] <= total[c][15:0];
      end
    end
  end

  // counter read handshake
  logic read_req_sync;

  lmu_sync u_read_req_sync (
    .clk(clk),
    .async_in(read_req),
    .sync_out(read_req_sync)
  );

  always_ff @(posedge clk) begin
    read_ack <= read_req_sync;
    if (read_req_sync && !read_ack) begin
      read_data <= (read_index < 4'(COUNTERS)) ? counter[read_index] : 16'd0;
    end
  end

endmodule
