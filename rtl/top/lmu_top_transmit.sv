// Final transmit arbiter at the adapter. Each cycle it sends one flit while a
// credit is held: a due ack flit first, otherwise the next install beat of the
// two lane pairs, one line at a time and round robin per line. The header gets
// the source die, the lane number and, in beat 1, the acks owed to its die.
// A beat 1 is let out of its lane only when it will be granted in the next
// cycle, because the lane times its ack from the moment beat 1 leaves it.
module lmu_top_transmit
  import lmu_pkg::*;
#(
  parameter int FLIT_W = 342
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic [DIE_W-1:0]        die_id,

  // lane pairs 0/1 and 2/3
  input  logic [1:0]              pair_valid,
  input  logic [1:0]              pair_lane,
  input  logic [FLIT_W-1:0]       pair_flit [2],
  output logic [1:0]              pair_pop,
  output logic                    beat1_go,

  // ack queues
  input  logic                    ack_due,
  input  logic [(1 << DIE_W)-1:0] ack_due_unless_read,
  input  logic [DIE_W-1:0]        ack_die,
  output logic [DIE_W-1:0]        ack_read_die,
  input  logic [2:0]              ack_count,
  input  logic [ACK_SLOTS*ACK_TAG_W-1:0] ack_slots,
  output logic                    ack_pop,

  // adapter
  output logic                    d2d_tx_valid,
  output logic [HDR_W-1:0]        d2d_tx_header,
  output logic [BEAT_W-1:0]       d2d_tx_data,
  input  logic                    d2d_tx_credit,

  output logic                    credit_low,
  output logic                    busy
);

  localparam int DIES = 1 << DIE_W;

  // flit fields
  logic                 beat;
  logic                 poison;
  logic [EPOCH_W-1:0]   epoch;
  logic [ENTRY_W-1:0]   entry;
  logic [SLICE_W-1:0]   new_slice;
  logic [DIE_W-1:0]     new_die;
  logic [ADDR_W-1:0]    addr;

  // credits
  logic       credit_in;
  logic [5:0] credits;
  logic       credits_ge1;
  logic       credits_ge2;

  // line order
  logic locked;
  logic locked_pair;
  logic last_pair;
  logic pick;
  logic install_valid;
  logic install_grant;
  logic ack_grant;
  logic send;

  always_comb begin
    if (locked) begin
      pick = locked_pair;
    end else if (pair_valid[1] && (!pair_valid[0] || !last_pair)) begin
      pick = 1'b1;
    end else begin
      pick = 1'b0;
    end
  end

  assign {beat, poison, epoch, entry, new_slice, new_die, addr} = pair_flit[pick][FLIT_W-1:BEAT_W];
  assign install_valid = pair_valid[pick];

  // The ack flit goes ahead of any install beat. In B0 the install grant also
  // needs credits_ge2, one gate at this point.
  assign ack_grant = ack_due & credits_ge1;
  assign install_grant = install_valid & credits_ge1 & !ack_due;
  assign send = ack_grant | install_grant;

  always_comb begin
    pair_pop = 2'b00;
    pair_pop[pick] = install_grant;
  end

  // An ack flit and a beat 1 both empty the queue of the die they go to.
  assign ack_read_die = ack_due ? ack_die : new_die;
  assign ack_pop = ack_grant | (install_grant & beat);

  // header
  logic [LANE_W-1:0]  lane;
  logic [HDR_W-1:0]   header;

  assign lane = {pick, pair_lane[pick]};

  always_comb begin
    if (ack_due) begin
      header = {13'd0, ack_slots, ack_count, die_id, ack_die, FLIT_ACKS};
    end else if (beat) begin
      header = {3'd0, epoch, entry, lane, poison, ack_slots, ack_count, die_id, new_die, FLIT_INSTALL1};
    end else begin
      header = {4'd0, poison, epoch, entry, lane, new_slice, addr, die_id, new_die, FLIT_INSTALL0};
    end
  end

  logic flit_clk;

  lmu_clock_gate u_flit_gate (
    .clk(clk),
    .enable(send),
    .test_enable(test_mode),
    .gated_clk(flit_clk)
  );

  // the beat of the picked pair, zero in an ack flit
  logic [BEAT_W-1:0] beat_data;

  assign beat_data = ({BEAT_W{!ack_due & !pick}} & pair_flit[0][BEAT_W-1:0])
                   | ({BEAT_W{!ack_due & pick}} & pair_flit[1][BEAT_W-1:0]);

  always_ff @(posedge flit_clk) begin
    d2d_tx_header <= header;
    d2d_tx_data <= beat_data;
  end

  // A flit in the output flop has left its queue, so it counts as work in
  // flight until the adapter has it.
  logic tx_valid_q;

  assign d2d_tx_valid = tx_valid_q & !reset;
  assign busy = tx_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid_q <= 1'b0;
      locked <= 1'b0;
      locked_pair <= 1'b0;
      last_pair <= 1'b1;
      credit_low <= 1'b0;
    end else begin
      tx_valid_q <= send;
      if (install_grant) begin
        locked <= !beat;
        locked_pair <= pick;
        if (beat) begin
          last_pair <= pick;
        end
      end
      credit_low <= install_grant & !credits_ge2;
    end
  end

  // credit count, cleared and deaf in reset
  logic [5:0] credits_next;

  assign credits_next = credits + 6'(credit_in) - 6'(send);

  // Beat 1 may leave its lane when a credit is left after this cycle and no
  // ack becomes due. Both depend on this cycle's grant, which comes late, so
  // each case is ready from flops and the grant selects one. In B0 the
  // credit term also needs two credits, a second gate beside the grant's.
  logic credit_kept_idle;
  logic credit_kept_sent;
  logic due_after_none;
  logic due_after_ack;
  logic due_after_beat1;

  assign credit_kept_idle = credits_ge1 | credit_in;
  assign credit_kept_sent = credits_ge2 | (credits_ge1 & credit_in);
  assign due_after_none = |ack_due_unless_read;
  assign due_after_ack = |(ack_due_unless_read & ~(DIES'(1) << ack_die));
  assign due_after_beat1 = |(ack_due_unless_read & ~(DIES'(1) << new_die));

  always_comb begin
    if (ack_grant) begin
      beat1_go = credit_kept_sent & !due_after_ack;
    end else if (install_grant && beat) begin
      beat1_go = credit_kept_sent & !due_after_beat1;
    end else if (install_grant) begin
      beat1_go = credit_kept_sent & !due_after_none;
    end else begin
      beat1_go = credit_kept_idle & !due_after_none;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credits <= '0;
      credits_ge1 <= 1'b0;
      credits_ge2 <= 1'b0;
    end else begin
      credit_in <= d2d_tx_credit;
      credits <= credits_next;
      credits_ge1 <= credits_next != 6'd0;
      credits_ge2 <= credits_next >= 6'd2;
    end
  end

endmodule
