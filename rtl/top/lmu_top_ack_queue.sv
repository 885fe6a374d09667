// Acks and nacks owed to each die, up to four per die. A queue is emptied
// either into the next install beat 1 to its die or into an ack flit, which is
// due once four are waiting or the oldest has waited 16 cycles. Due dies are
// served round robin, from the die after the last one that got an ack flit.
// Acks from the inbound partition pass a two-slot register stage before they
// are queued.
module lmu_top_ack_queue
  import lmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_mode,

  // from the inbound partition
  input  logic                            push_valid,
  output logic                            push_ready,
  input  logic [DIE_W-1:0]                push_die,
  input  logic [ACK_TAG_W-1:0]            push_tag,

  // die whose ack flit goes next, and whether one is due next cycle
  output logic                            due,
  output logic [DIE_W-1:0]                due_die,
  output logic [(1 << DIE_W)-1:0]         due_unless_read,
  output logic                            busy,

  // the queue that the next flit carries
  input  logic [DIE_W-1:0]                read_die,
  output logic [2:0]                      read_count,
  output logic [ACK_SLOTS*ACK_TAG_W-1:0]  read_slots,
  input  logic                            read_pop
);

  localparam int DIES = 1 << DIE_W;
  localparam logic [4:0] AGE_LIMIT = 5'd16;

  logic [2:0]                       count [DIES];
  logic [ACK_SLOTS*ACK_TAG_W-1:0]   slots [DIES];
  logic [4:0]                       age [DIES];
  logic [DIES-1:0]                  due_flag;
  logic                             room;

  logic [2:0]                       count_next [DIES];
  logic [4:0]                       age_next [DIES];
  logic [DIES-1:0]                  due_next;
  logic [DIES-1:0]                  full_next;
  logic [DIES-1:0]                  emptied;
  logic [DIES-1:0]                  pushed;
  logic [2:0]                       fill [DIES];
  logic                             push;

  // push stage
  // The inbound's ack pins sit at the west end of its south edge, far from
  // the transmit arbiter that reads the queue's due flags in the same cycle,
  // so acks are registered before they are counted. The second slot takes an
  // ack while the first waits for room, which keeps ready on a flop.
  logic                    stage_valid;
  logic [DIE_W-1:0]        stage_die;
  logic [ACK_TAG_W-1:0]    stage_tag;
  logic                    skid_valid;
  logic [DIE_W-1:0]        skid_die;
  logic [ACK_TAG_W-1:0]    skid_tag;
  logic                    stage_load;

  assign push_ready = !skid_valid;
  assign stage_load = !stage_valid | room;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= skid_valid | push_valid;
      skid_valid <= 1'b0;
    end else if (push_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_die <= skid_valid ? skid_die : push_die;
      stage_tag <= skid_valid ? skid_tag : push_tag;
    end
    if (!stage_load & !skid_valid) begin
      skid_die <= push_die;
      skid_tag <= push_tag;
    end
  end

  // The inbound side leaves reset a cycle after us, so room stays low for
  // that cycle and the stage's output waits.
  assign push = stage_valid & room;

  assign due = |due_flag;
  always_comb begin
    busy = stage_valid | skid_valid;
    for (int d = 0; d < DIES; d++) begin
      busy = busy | (count[d] != 3'd0);
    end
  end

  assign read_count = count[read_die];
  assign read_slots = slots[read_die];

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      emptied[d] = read_pop && read_die == DIE_W'(d);
      pushed[d] = push && stage_die == DIE_W'(d);
      fill[d] = emptied[d] ? 3'd0 : count[d];
      count_next[d] = fill[d] + 3'(pushed[d]);
      if (fill[d] == 3'd0) begin
        age_next[d] = 5'd0;
      end else if (age[d] != AGE_LIMIT) begin
        age_next[d] = age[d] + 5'd1;
      end else begin
        age_next[d] = age[d];
      end
      full_next[d] = count_next[d] == 3'(ACK_SLOTS);
      due_next[d] = full_next[d] | (age_next[d] == AGE_LIMIT);
    end
  end

  // A die's queue is due next cycle unless it is read now, since a read
  // empties it and at most one ack follows in the same cycle. The arbiter
  // applies its own read late, from this.
  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      logic [2:0] kept_count;
      kept_count = count[d] + 3'(pushed[d]);
      due_unless_read[d] = (kept_count == 3'(ACK_SLOTS)) | ((count[d] != 3'd0) & (age[d] + 5'(age[d] != AGE_LIMIT) == AGE_LIMIT));
    end
  end

  // turn among due dies
  // The turn is chosen a cycle ahead from due_next, so due_die comes straight
  // from a flop and the arbiter's read path gets no longer.
  logic             served;
  logic [DIES-1:0]  after_served;
  logic [DIES-1:0]  turn_next;
  logic [DIES-1:0]  ahead;
  logic [DIE_W-1:0] next_die;

  assign served = read_pop & due;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      turn_next[d] = served ? (DIE_W'(d) > due_die) : after_served[d];
    end
    ahead = due_next & turn_next;
    next_die = '0;
    for (int d = DIES - 1; d >= 0; d--) begin
      if (ahead != '0 ? ahead[d] : due_next[d]) begin
        next_die = DIE_W'(d);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_served <= '1;
      due_die <= '0;
    end else begin
      after_served <= turn_next;
      due_die <= next_die;
    end
  end

  // slots of each die, written in order
  for (genvar d = 0; d < DIES; d++) begin : gen_die
    logic slots_clk;

    lmu_clock_gate u_slots_gate (
      .clk(clk),
      .enable(pushed[d]),
      .test_enable(test_mode),
      .gated_clk(slots_clk)
    );

    logic [ACK_SLOTS*ACK_TAG_W-1:0] slots_q;

    always_ff @(posedge slots_clk) begin
      for (int k = 0; k < ACK_SLOTS; k++) begin
        if (fill[d] == 3'(k)) begin
          slots_q[k*ACK_TAG_W +: ACK_TAG_W] <= stage_tag;
        end
      end
    end

    assign slots[d] = slots_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < DIES; d++) begin
        count[d] <= 3'd0;
        age[d] <= 5'd0;
      end
      due_flag <= '0;
      room <= 1'b0;
    end else begin
      for (int d = 0; d < DIES; d++) begin
        count[d] <= count_next[d];
        age[d] <= age_next[d];
      end
      due_flag <= due_next;
      room <= !(|full_next);
    end
  end

endmodule
