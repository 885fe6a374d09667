// Acks and nacks for this lane, up to four a cycle, sorted into per-entry
// events. An answer names its install by epoch and entry field, and the entry
// field is the tracker entry with a generation bit on top. It applies when
// its epoch is ours and its entry waits for it under that generation. Every
// other answer is stale, except an ack for an install that timed out in this
// epoch, which is late.
//
// We keep a record of every tag (epoch, generation and entry) whose install
// may still be answered: installs that timed out, and installs on their way
// out when a core reset came. A recorded tag is not sent again until its
// answer arrives or the record ages out, and the entry goes on under its
// other generation. An answer comes within 4,096 cycles of its install or
// never, so a set of records is dropped at the second wrap of the aging count
// after it was last added to. The count runs only out of reset and restarts
// only at a power-up reset. A power-up reset records every tag, since the
// answers to installs sent before it are unknown.
module lmu_lane_ack
  import lmu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     power_rst_n,
  input  logic [EPOCH_W-1:0]       epoch,

  input  logic [ACK_SLOTS-1:0]     ack_valid,
  input  logic [ACK_SLOTS*8-1:0]   ack_info,

  input  logic [TRACKER_DEPTH-1:0] entry_sent,
  input  logic [TRACKER_DEPTH-1:0] entry_unanswered,
  input  logic [TRACKER_DEPTH-1:0] entry_timeout,
  input  logic [TRACKER_DEPTH-1:0] entry_generation,
  output logic [TRACKER_DEPTH-1:0] entry_usable,
  output logic [TRACKER_DEPTH-1:0] entry_next_generation,

  output logic [TRACKER_DEPTH-1:0] ack_apply,
  output logic [TRACKER_DEPTH-1:0] nack_apply,

  output logic                     stat_waiting,
  output logic [2:0]               stat_stale_ack,
  output logic [2:0]               stat_late_ack
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int TAG_W = INDEX_W + 1;
  localparam int TAGS = 2 * DEPTH;
  localparam int EPOCHS = 1 << EPOCH_W;

  logic [11:0]            age_q;
  logic                   answer_sweep;

  logic [ACK_SLOTS-1:0]   valid_q;
  logic [ACK_SLOTS*8-1:0] info_q;

  logic [ACK_SLOTS-1:0]   nack;
  logic [EPOCH_W-1:0]     answer_epoch [ACK_SLOTS];
  logic [TAG_W-1:0]       tag [ACK_SLOTS];
  logic [INDEX_W-1:0]     index [ACK_SLOTS];
  logic [ACK_SLOTS-1:0]   generation;
  logic [ACK_SLOTS-1:0]   current;
  logic [ACK_SLOTS-1:0]   repeated;
  logic [ACK_SLOTS-1:0]   to_sent;
  logic [ACK_SLOTS-1:0]   to_timed_out;
  logic [ACK_SLOTS-1:0]   applied;
  logic [ACK_SLOTS-1:0]   late_hit;
  logic [ACK_SLOTS-1:0]   stale;
  logic [ACK_SLOTS-1:0]   late;
  logic [2:0]             stale_count;
  logic [2:0]             late_count;

  logic [2:0]             stale_q;
  logic [2:0]             late_q;

  // tag records, tag = {generation, entry}
  logic [TAGS-1:0]        timed_out_q;
  logic                   timed_out_aged_q;
  logic [TAGS-1:0]        recorded_q [EPOCHS];
  logic [EPOCHS-1:0]      recorded_aged_q;
  logic [TAGS-1:0]        recorded_new;
  logic [TAGS-1:0]        timed_out_set;
  logic [TAGS-1:0]        timed_out_answered;
  logic [TAGS-1:0]        recorded_answered [EPOCHS];
  logic [TAGS-1:0]        in_flight;
  logic [TAGS-1:0]        waiting;
  logic                   waiting_q;

  // The partitions see a short core reset unstretched, while the core is in
  // reset for at least three cycles. The aging count skips the cycles that
  // the top adds, so it counts exactly the cycles out of reset.
  logic [2:0] reset_past_q;
  logic       counting;

  always_ff @(posedge core_clk) begin
    reset_past_q <= {reset_past_q[1:0], !rst_n};
  end

  assign counting = rst_n && !(reset_past_q[0] && !reset_past_q[1]) && !(reset_past_q[1] && !reset_past_q[2]);

  // aging count, 4,096 cycles out of reset a wrap
  always_ff @(posedge core_clk) begin
    if (!power_rst_n) begin
      age_q <= '0;
    end else if (counting) begin
      age_q <= age_q + 12'd1;
    end
  end

  assign answer_sweep = counting && (age_q == 12'hfff);

  // input flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= ack_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    info_q <= ack_info;
  end

  // slot fields {status, epoch, generation, entry}
  always_comb begin
    for (int k = 0; k < ACK_SLOTS; k++) begin
      nack[k] = info_q[8 * k + 7];
      answer_epoch[k] = info_q[8 * k + 5 +: EPOCH_W];
      tag[k] = info_q[8 * k +: TAG_W];
      index[k] = info_q[8 * k +: INDEX_W];
      generation[k] = info_q[8 * k + INDEX_W];
      current[k] = valid_q[k] && (answer_epoch[k] == epoch);
    end
  end

  // a second answer for one install in the same cycle is stale
  always_comb begin
    for (int k = 0; k < ACK_SLOTS; k++) begin
      repeated[k] = 1'b0;
      for (int j = 0; j < ACK_SLOTS; j++) begin
        if ((j < k) && valid_q[j] && (answer_epoch[j] == answer_epoch[k]) && (tag[j] == tag[k])) begin
          repeated[k] = 1'b1;
        end
      end
      to_sent[k] = entry_sent[index[k]] && (entry_generation[index[k]] == generation[k]);
      to_timed_out[k] = timed_out_q[tag[k]];
      applied[k] = current[k] && !repeated[k] && to_sent[k];
      late_hit[k] = current[k] && !repeated[k] && to_timed_out[k];
      stale[k] = valid_q[k] && !applied[k] && !late_hit[k];
      late[k] = late_hit[k] && !nack[k];
    end
  end

  always_comb begin
    ack_apply = '0;
    nack_apply = '0;
    for (int k = 0; k < ACK_SLOTS; k++) begin
      if (applied[k]) begin
        if (nack[k]) begin
          nack_apply[index[k]] = 1'b1;
        end else begin
          ack_apply[index[k]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    stale_count = '0;
    late_count = '0;
    for (int k = 0; k < ACK_SLOTS; k++) begin
      stale_count = stale_count + 3'(stale[k]);
      late_count = late_count + 3'(late[k]);
    end
  end

  // counts of this cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stale_q <= '0;
      late_q <= '0;
    end else begin
      stale_q <= stale_count;
      late_q <= late_count;
    end
  end

  assign stat_stale_ack = stale_q;
  assign stat_late_ack = late_q;

  // record updates of this cycle
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      timed_out_set[t] = entry_timeout[t % DEPTH] && (entry_generation[t % DEPTH] == (t >= DEPTH));
      in_flight[t] = entry_unanswered[t % DEPTH] && (entry_generation[t % DEPTH] == (t >= DEPTH))
                     && !ack_apply[t % DEPTH] && !nack_apply[t % DEPTH];
    end
    timed_out_answered = '0;
    for (int e = 0; e < EPOCHS; e++) begin
      recorded_answered[e] = '0;
    end
    for (int k = 0; k < ACK_SLOTS; k++) begin
      if (late_hit[k]) begin
        timed_out_answered[tag[k]] = 1'b1;
      end
      if (valid_q[k]) begin
        recorded_answered[answer_epoch[k]][tag[k]] = 1'b1;
      end
    end
  end

  // timeouts of this epoch
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      timed_out_q <= '0;
    end else if (answer_sweep && timed_out_aged_q) begin
      timed_out_q <= timed_out_set;
    end else begin
      timed_out_q <= (timed_out_q | timed_out_set) & ~timed_out_answered;
    end
  end

  // A record set since the last wrap is kept through the next one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      timed_out_aged_q <= 1'b0;
    end else if (|timed_out_set) begin
      timed_out_aged_q <= 1'b0;
    end else if (answer_sweep) begin
      timed_out_aged_q <= !timed_out_aged_q && (|timed_out_q);
    end
  end

  // In the first cycle of a core reset the entries still show what was in
  // flight, and the epoch is still the one those installs carried. Every
  // unanswered tag is recorded under that epoch then.
  assign recorded_new = (timed_out_q & ~timed_out_answered) | in_flight;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < EPOCHS; e++) begin
      if (!power_rst_n) begin
        recorded_q[e] <= '1;
        recorded_aged_q[e] <= 1'b1;
      end else if (!rst_n && (epoch == EPOCH_W'(e))) begin
        recorded_q[e] <= (recorded_q[e] & ~recorded_answered[e]) | recorded_new;
        recorded_aged_q[e] <= recorded_aged_q[e] && !(|recorded_new);
      end else if (answer_sweep && recorded_aged_q[e]) begin
        recorded_q[e] <= '0;
        recorded_aged_q[e] <= 1'b0;
      end else begin
        recorded_q[e] <= recorded_q[e] & ~recorded_answered[e];
        if (answer_sweep) begin
          recorded_aged_q[e] <= |recorded_q[e];
        end
      end
    end
  end

  // tags of this epoch that must not be sent
  assign waiting = timed_out_q | recorded_q[epoch];

  for (genvar i = 0; i < DEPTH; i++) begin : g_usable
    assign entry_usable[i] = !(waiting[i] && waiting[DEPTH + i]);
    assign entry_next_generation[i] = waiting[i];
  end

  // a timed-out install waiting for its answer keeps the lane busy
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= |timed_out_q;
    end
  end

  assign stat_waiting = waiting_q;

endmodule
