// Acks and nacks to the top. Answers of landing entries (acks at commit,
// nacks at discard) and the nack queue of installs that never got an entry
// share the output register, taking turns when both wait. A skid register
// beside the output register lets every choice here be made from flops, since
// ack_tx_ready arrives late in the cycle. The answer of a late entry is
// dropped when its turn comes, so no answer leaves here after its entry is
// late.
module lmu_inb_answer
  import lmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // nacks without a landing entry, up to two a cycle
  input  logic [1:0]                            nack_push,
  input  logic [1:0][DIE_W-1:0]                 nack_die,
  input  logic [1:0][ACK_TAG_W-1:0]             nack_tag,
  output logic                                  rx_stall,

  // landing entries
  input  logic [LANDING_DEPTH-1:0]              entry_answer,
  input  logic [LANDING_DEPTH-1:0]              entry_owed,
  input  logic [LANDING_DEPTH-1:0]              entry_nack,
  input  logic [LANDING_DEPTH-1:0]              entry_late,
  input  logic [LANDING_DEPTH-1:0][DIE_W-1:0]   entry_die,
  input  logic [LANDING_DEPTH-1:0][LANE_W-1:0]  entry_lane,
  input  logic [LANDING_DEPTH-1:0][ENTRY_W-1:0] entry_tag,
  input  logic [LANDING_DEPTH-1:0][EPOCH_W-1:0] entry_epoch,
  output logic [LANDING_DEPTH-1:0]              send_select,

  // ack port
  output logic                                  ack_tx_valid,
  input  logic                                  ack_tx_ready,
  output logic [DIE_W-1:0]                      ack_tx_die,
  output logic [ACK_TAG_W-1:0]                  ack_tx_tag,

  output logic                                  answer_busy,
  output logic                                  stat_nack,
  output logic                                  stat_landed
);

  // Nack queue depth. Credits are held back while the queue is more than
  // half full. A flit that arrives at d2d_rx in cycle f pushes its nacks in
  // cycle f+3 and gets its credit back in f+2 at the earliest. So once the
  // count first exceeds 16, at most six more flits push nacks: the four
  // credits the adapter may hold, and the two that came back in the last two
  // cycles. A flit pushes at most two nacks (a beat 1 that matches nothing and
  // the open install it ends), so the count exceeds 16 by at most two. With
  // ack_tx_ready held low throughout, the queue never holds more than
  // 16 + 2 + 6 x 2 = 30 nacks.
  localparam int QUEUE_DEPTH = 32;
  localparam int HALF = QUEUE_DEPTH / 2;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  // nack queue
  logic [QUEUE_DEPTH-1:0][DIE_W-1:0]     queue_die;
  logic [QUEUE_DEPTH-1:0][ACK_TAG_W-1:0] queue_tag;
  logic [POINTER_W-1:0]                  head;
  logic [POINTER_W-1:0]                  tail;
  logic [POINTER_W:0]                    count;
  logic [POINTER_W:0]                    count_next;
  logic [1:0]                            push_count;
  logic                                  queue_found;
  logic                                  pop;

  assign queue_found = (count != '0);
  assign push_count = 2'(nack_push[0]) + 2'(nack_push[1]);
  assign count_next = count + (POINTER_W + 1)'(push_count) - (POINTER_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      rx_stall <= 1'b0;
    end else begin
      tail <= tail + POINTER_W'(push_count);
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count_next;
      rx_stall <= (count_next > (POINTER_W + 1)'(HALF));
    end
  end

  always_ff @(posedge clk) begin
    logic [POINTER_W-1:0] place;
    place = tail;
    for (int p = 0; p < 2; p++) begin
      if (nack_push[p]) begin
        queue_die[place] <= nack_die[p];
        queue_tag[place] <= nack_tag[p];
        place = place + 1'b1;
      end
    end
  end

  // Entry answers are picked a cycle ahead into a pick register, so the
  // output register only selects between registered sources. The next pick
  // leaves out the entry being picked now, which is still marked as waiting.
  // Entries take turns: the lowest waiting entry above the last pick goes
  // first. Beat 0 takes the lowest free entry, so with a lowest-first pick
  // and a slow ack output the low entries would be answered, freed and
  // refilled while a high entry's answer waited until it was late.
  logic                     pick_valid;
  logic                     send_valid;
  logic [LANDING_DEPTH-1:0] pick_grant;
  logic [LANDING_DEPTH-1:0] pick_above;
  logic [LANDING_DEPTH-1:0] waiting;
  logic                     upper_found;
  logic [ENTRY_W-1:0]       upper_index;
  logic [LANDING_DEPTH-1:0] upper_grant;
  logic [ENTRY_W-1:0]       lower_index;
  logic [LANDING_DEPTH-1:0] lower_grant;
  logic                     candidate_found;
  logic [ENTRY_W-1:0]       candidate_index;
  logic [LANDING_DEPTH-1:0] candidate_grant;
  logic [DIE_W-1:0]         pick_die;
  logic [ACK_TAG_W-1:0]     pick_tag;
  logic                     pick_first;
  logic                     pick_late;

  assign waiting = entry_answer & ~pick_grant;

  lmu_inb_priority #(.WIDTH(LANDING_DEPTH)) u_upper (
    .request(waiting & pick_above),
    .found(upper_found),
    .index(upper_index),
    .grant(upper_grant)
  );

  lmu_inb_priority #(.WIDTH(LANDING_DEPTH)) u_lower (
    .request(waiting),
    .found(candidate_found),
    .index(lower_index),
    .grant(lower_grant)
  );

  assign candidate_index = upper_found ? upper_index : lower_index;
  assign candidate_grant = upper_found ? upper_grant : lower_grant;

  always_comb begin
    pick_die = '0;
    pick_tag = '0;
    pick_first = 1'b0;
    pick_late = 1'b0;
    for (int k = 0; k < LANDING_DEPTH; k++) begin
      pick_die = pick_die | (entry_die[k] & {DIE_W{pick_grant[k]}});
      pick_tag = pick_tag | ({entry_nack[k], entry_epoch[k], entry_tag[k], entry_lane[k]} & {ACK_TAG_W{pick_grant[k]}});
      pick_first = pick_first | (entry_owed[k] & ~entry_nack[k] & pick_grant[k]);
      pick_late = pick_late | (entry_late[k] & pick_grant[k]);
    end
  end

  // output register and skid register
  logic                 room;
  logic                 take;
  logic                 pick_live;
  logic                 use_queue;
  logic                 queue_turn;
  logic                 output_free;
  logic [DIE_W-1:0]     answer_die;
  logic [ACK_TAG_W-1:0] answer_tag;
  logic                 skid_full;
  logic [DIE_W-1:0]     skid_die;
  logic [ACK_TAG_W-1:0] skid_tag;

  // An answer is taken whenever the skid register is empty. It goes to the
  // output register if that one moves on, and to the skid register if not.
  // A late pick is let go at once, whether or not there is room.
  assign room = ~skid_full;
  assign pick_live = pick_valid & ~pick_late;
  assign use_queue = queue_found & (~pick_live | queue_turn);
  assign pop = room & use_queue;
  assign send_valid = pick_valid & (pick_late | (room & ~use_queue));
  assign send_select = pick_grant & {LANDING_DEPTH{send_valid}};
  assign take = room & (queue_found | pick_live);

  assign answer_die = use_queue ? queue_die[head] : pick_die;
  assign answer_tag = use_queue ? queue_tag[head] : pick_tag;

  assign output_free = ~ack_tx_valid | ack_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_grant <= '0;
      pick_above <= '0;
      ack_tx_valid <= 1'b0;
      skid_full <= 1'b0;
      queue_turn <= 1'b0;
      stat_nack <= 1'b0;
      stat_landed <= 1'b0;
    end else begin
      if (send_valid || !pick_valid) begin
        pick_valid <= candidate_found;
        pick_grant <= candidate_grant;
        if (candidate_found) begin
          for (int k = 0; k < LANDING_DEPTH; k++) begin
            pick_above[k] <= (ENTRY_W'(k) > candidate_index);
          end
        end
      end
      if (room && queue_found && pick_live) begin
        queue_turn <= ~use_queue;
      end
      if (output_free) begin
        ack_tx_valid <= skid_full | take;
      end
      if (skid_full) begin
        skid_full <= ~output_free;
      end else begin
        skid_full <= take & ~output_free;
      end
      // A landing counts when its first ack is sent or dropped, so LANDED
      // still counts every commit.
      stat_nack <= ack_tx_valid & ack_tx_ready & ack_tx_tag[ACK_TAG_W-1];
      stat_landed <= send_valid & pick_first;
    end
  end

  // The skid register loads on every take, also when the answer goes straight
  // to the output register, so only its flag depends on ack_tx_ready.
  always_ff @(posedge clk) begin
    if (take) begin
      skid_die <= answer_die;
      skid_tag <= answer_tag;
    end
    if (output_free && (skid_full || take)) begin
      ack_tx_die <= skid_full ? skid_die : answer_die;
      ack_tx_tag <= skid_full ? skid_tag : answer_tag;
    end
  end

  assign answer_busy = queue_found | skid_full | ack_tx_valid;

endmodule
