// Hold decision and hold table for the requests of one slice. The decision is
// one cycle from the request flop: a 40-bit compare against every matchable
// landing entry, ORed into the hold flop. Holds are kept per request tag with
// the landing entry that caused them and released one a cycle once that
// entry has been marked. The slots that get their outcome are also reported
// in the cycle after as a mask.
module lmu_inb_hold_slot
  import lmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // racing request
  input  logic                                 req_valid,
  input  logic [ADDR_W-1:0]                    req_addr,
  input  logic [REQ_TAG_W-1:0]                 req_tag,
  output logic                                 dec_hold,

  // landing entries
  input  logic [LANDING_DEPTH-1:0]             entry_match,
  input  logic [LANDING_DEPTH-1:0][ADDR_W-1:0] entry_addr,
  input  logic                                 arrive_valid,
  input  logic [ADDR_W-1:0]                    arrive_addr,
  input  logic [ENTRY_W-1:0]                   arrive_index,
  input  logic                                 arrive_taken,
  input  logic                                 mark_valid,
  input  logic [ENTRY_W-1:0]                   mark_entry,
  input  logic                                 mark_outcome,

  // releases
  output logic                                 rel_valid,
  input  logic                                 rel_ready,
  output logic [REQ_TAG_W-1:0]                 rel_tag,
  output logic                                 rel_outcome,
  output logic [REQ_TAGS-1:0]                  rel_end
);

  localparam int TAGS = 1 << REQ_TAG_W;

  // request flops
  logic                 request_valid;
  logic [ADDR_W-1:0]    request_addr_low;
  logic [ADDR_W-1:0]    request_addr_high;
  logic [REQ_TAG_W-1:0] request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_tag <= req_tag;
  end

  // The address is registered twice, each copy feeding half of the entries,
  // to halve the fanout at the start of the decision path. keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    request_addr_low <= req_addr;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    request_addr_high <= req_addr;
  end

  // Match and hold. The beat 0 in the receive stage is compared besides the
  // landing entries, so a request that reaches this partition in the same
  // cycle as the beat 0 is held already.
  logic [LANDING_DEPTH-1:0] hit;
  logic                     arrive_hit;
  logic                     hold;

  for (genvar k = 0; k < LANDING_DEPTH; k++) begin : g_hit
    if (k < LANDING_DEPTH / 2) begin : g_low
      assign hit[k] = entry_match[k] & (entry_addr[k] == request_addr_low);
    end else begin : g_high
      assign hit[k] = entry_match[k] & (entry_addr[k] == request_addr_high);
    end
  end

  assign arrive_hit = arrive_valid & (arrive_addr == request_addr_low);
  assign hold = request_valid & ((|hit) | arrive_hit);

  logic                     record_valid;
  logic [LANDING_DEPTH-1:0] record_hit;
  logic [REQ_TAG_W-1:0]     record_tag;
  logic [ENTRY_W-1:0]       record_arrive_index;
  logic                     record_arrive_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_hold <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      dec_hold <= hold;
      record_valid <= hold;
    end
  end

  always_ff @(posedge clk) begin
    record_hit <= hit;
    record_tag <= request_tag;
    record_arrive_index <= arrive_index;
    record_arrive_taken <= arrive_taken;
  end

  // The lowest matching entry owns the hold. It is encoded in one cycle and
  // written to the table in the next, so a mark of that entry in the write
  // cycle is applied to the new slot directly. A hold that only the arriving
  // beat 0 caused, when that beat took no entry after all (a duplicate), is
  // released at once with stay.
  logic                 record_found;
  logic [ENTRY_W-1:0]   record_index;
  logic                 write_valid;
  logic [REQ_TAG_W-1:0] write_tag;
  logic [ENTRY_W-1:0]   write_entry;
  logic                 write_release;
  logic                 write_marked;

  /* verilator lint_off PINCONNECTEMPTY */
  lmu_inb_priority #(.WIDTH(LANDING_DEPTH)) u_record (
    .request(record_hit),
    .found(record_found),
    .index(record_index),
    .grant()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= record_tag;
    write_entry <= record_found ? record_index : record_arrive_index;
    write_release <= ~record_found & ~record_arrive_taken;
  end

  assign write_marked = mark_valid & (write_entry == mark_entry);

  // hold table: held, then waiting for release with stay or moved
  // A slot that waits for its release is not marked again, so a reused
  // landing entry cannot change the outcome of an older hold.
  localparam logic [1:0] SLOT_IDLE = 2'b00;
  localparam logic [1:0] SLOT_HELD = 2'b01;

  logic [TAGS-1:0][1:0]         slot_state;
  logic [TAGS-1:0][ENTRY_W-1:0] held_entry;
  logic [TAGS-1:0]              pending;
  logic [TAGS-1:0]              outcome;
  logic [TAGS-1:0]              marked;

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    assign pending[t] = slot_state[t][1];
    assign outcome[t] = slot_state[t][0];
    assign marked[t] = mark_valid & (slot_state[t] == SLOT_HELD) & (held_entry[t] == mark_entry);
  end

  // Releases are picked a cycle ahead into a pick register. A pick moves on
  // whenever the skid register beside the output register is empty, so the
  // hold table never waits for rel_ready, which arrives late. The next pick
  // leaves out the slot being picked now.
  logic                 pick_valid;
  logic [REQ_TAG_W-1:0] pick_index;
  logic [TAGS-1:0]      pick_select;
  logic                 candidate_found;
  logic [REQ_TAG_W-1:0] candidate_index;
  logic                 release_move;
  logic                 release_free;
  logic                 pick_outcome;
  logic                 skid_full;
  logic [REQ_TAG_W-1:0] skid_tag;
  logic                 skid_outcome;

  for (genvar t = 0; t < TAGS; t++) begin : g_pick
    assign pick_select[t] = pick_valid & (pick_index == REQ_TAG_W'(t));
  end

  /* verilator lint_off PINCONNECTEMPTY */
  lmu_inb_priority #(.WIDTH(TAGS)) u_release (
    .request(pending & ~pick_select),
    .found(candidate_found),
    .index(candidate_index),
    .grant()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign release_move = pick_valid & ~skid_full;
  assign release_free = ~rel_valid | rel_ready;
  assign pick_outcome = |(pick_select & outcome);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (release_move || !pick_valid) begin
      pick_valid <= candidate_found;
    end
  end

  always_ff @(posedge clk) begin
    if (release_move || !pick_valid) begin
      pick_index <= candidate_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (write_valid && write_tag == REQ_TAG_W'(t)) begin
          if (write_release) begin
            slot_state[t] <= {1'b1, OUTCOME_STAY};
          end else if (write_marked) begin
            slot_state[t] <= {1'b1, mark_outcome};
          end else begin
            slot_state[t] <= SLOT_HELD;
          end
        end else if (release_move && pick_select[t]) begin
          slot_state[t] <= SLOT_IDLE;
        end else if (marked[t]) begin
          slot_state[t] <= {1'b1, mark_outcome};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (write_valid && write_tag == REQ_TAG_W'(t)) begin
        held_entry[t] <= write_entry;
      end
    end
  end

  // Slots that get their outcome in a cycle are reported in the next as a
  // mask, so the top can order these ends against the lane's.
  logic [TAGS-1:0] ending;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      if (write_valid && write_tag == REQ_TAG_W'(t)) begin
        ending[t] = write_release | write_marked;
      end else begin
        ending[t] = marked[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_end <= '0;
    end else begin
      rel_end <= ending;
    end
  end

  // release output and skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (release_free) begin
        rel_valid <= skid_full | release_move;
      end
      if (skid_full) begin
        skid_full <= ~release_free;
      end else begin
        skid_full <= release_move & ~release_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_move) begin
      skid_tag <= pick_index;
      skid_outcome <= pick_outcome;
    end
    if (release_free && (skid_full || release_move)) begin
      rel_tag <= skid_full ? skid_tag : pick_index;
      rel_outcome <= skid_full ? skid_outcome : pick_outcome;
    end
  end

endmodule
