// Landing entries: state, line address and install tag of each of the 32
// lines in the landing buffer. An entry goes open, landed, lane check, ready,
// writing and done; a done entry is freed once its answer has been handed to
// the ack output and the hold tables have been told to release its holds. An
// open entry whose beat 1 never came is done without an answer. Done entries
// are marked for release one a cycle, round-robin. An entry that has seen two
// wraps of a 1,024-cycle count since its beat 1 is late, and its answer is
// dropped rather than sent.
// The address and tag registers load only at allocation, behind a clock gate.
module lmu_inb_entry_table
  import lmu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  // allocation at beat 0
  input  logic [LANDING_DEPTH-1:0]                alloc_select,
  input  logic [ADDR_W-1:0]                       alloc_addr,
  input  logic [SLICE_W-1:0]                      alloc_slice,
  input  logic [DIE_W-1:0]                        alloc_die,
  input  logic [LANE_W-1:0]                       alloc_lane,
  input  logic [ENTRY_W-1:0]                      alloc_entry,
  input  logic [EPOCH_W-1:0]                      alloc_epoch,

  // beat 1 and discards
  input  logic                                    land_valid,
  input  logic [ENTRY_W-1:0]                      land_index,
  input  logic                                    land_bad,
  input  logic [LANDING_DEPTH-1:0]                discard,
  input  logic [LANDING_DEPTH-1:0]                expire,

  // duplicate probe with the beat 0 tag
  input  logic                                    probe_valid,
  output logic                                    probe_hit,

  // lane check
  input  logic [LANDING_DEPTH-1:0]                check_select,
  input  logic                                    check_answer,
  input  logic [ENTRY_W-1:0]                      check_answer_index,
  input  logic                                    check_answer_busy,
  input  logic                                    retry_tick,

  // slice write
  input  logic [LANDING_DEPTH-1:0]                write_select,
  input  logic [LANES-1:0]                        wdone_valid,
  input  logic [LANES*ENTRY_W-1:0]                wdone_entry,

  // answers
  input  logic [LANDING_DEPTH-1:0]                send_select,

  // entry vectors and fields
  output logic [LANDING_DEPTH-1:0]                entry_free,
  output logic [LANDING_DEPTH-1:0]                entry_landed,
  output logic [LANDING_DEPTH-1:0]                entry_ready,
  output logic [LANDING_DEPTH-1:0]                entry_answer,
  output logic [LANDING_DEPTH-1:0]                entry_owed,
  output logic [LANDING_DEPTH-1:0]                entry_nack,
  output logic [LANDING_DEPTH-1:0]                entry_late,
  output logic [LANDING_DEPTH-1:0]                entry_match,
  output logic                                    entry_busy,
  output logic [LANDING_DEPTH-1:0][ADDR_W-1:0]    entry_addr,
  output logic [LANDING_DEPTH-1:0][SLICE_W-1:0]   entry_slice,
  output logic [LANDING_DEPTH-1:0][DIE_W-1:0]     entry_die,
  output logic [LANDING_DEPTH-1:0][LANE_W-1:0]    entry_lane,
  output logic [LANDING_DEPTH-1:0][ENTRY_W-1:0]   entry_tag,
  output logic [LANDING_DEPTH-1:0][EPOCH_W-1:0]   entry_epoch,

  // release marking, one entry a cycle
  output logic                                    mark_valid,
  output logic [ENTRY_W-1:0]                      mark_entry,
  output logic                                    mark_outcome,
  output logic [4:0]                              mark_late
);

  localparam logic [2:0] ST_FREE = 3'd0;
  localparam logic [2:0] ST_OPEN = 3'd1;
  localparam logic [2:0] ST_LANDED = 3'd2;
  localparam logic [2:0] ST_CHECKING = 3'd3;
  localparam logic [2:0] ST_RETRY = 3'd4;
  localparam logic [2:0] ST_READY = 3'd5;
  localparam logic [2:0] ST_WRITING = 3'd6;
  localparam logic [2:0] ST_DONE = 3'd7;

  // write completions
  logic [LANES-1:0]              wdone_valid_q;
  logic [LANES-1:0][ENTRY_W-1:0] wdone_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdone_valid_q <= '0;
    end else begin
      wdone_valid_q <= wdone_valid;
    end
  end

  always_ff @(posedge clk) begin
    wdone_entry_q <= wdone_entry;
  end

  // Release marking. Entries above the last one marked go first, so a done
  // entry waits behind each other entry at most once and never more than 31
  // cycles. The cycles it waited go with the mark, so the top can order its
  // end against the lane's from the end cycle.
  logic [LANDING_DEPTH-1:0]       mark_pending;
  logic [LANDING_DEPTH-1:0]       mark_above;
  logic                           mark_found;
  logic                           upper_found;
  logic [ENTRY_W-1:0]             upper_index;
  logic [ENTRY_W-1:0]             lower_index;
  logic [LANDING_DEPTH-1:0]       upper_grant;
  logic [LANDING_DEPTH-1:0]       lower_grant;
  logic [ENTRY_W-1:0]             mark_index;
  logic [LANDING_DEPTH-1:0]       mark_grant;
  logic [LANDING_DEPTH-1:0][4:0]  mark_waited;
  logic [4:0]                     grant_waited;

  lmu_inb_priority #(.WIDTH(LANDING_DEPTH)) u_mark_upper (
    .request(mark_pending & mark_above),
    .found(upper_found),
    .index(upper_index),
    .grant(upper_grant)
  );

  lmu_inb_priority #(.WIDTH(LANDING_DEPTH)) u_mark_lower (
    .request(mark_pending),
    .found(mark_found),
    .index(lower_index),
    .grant(lower_grant)
  );

  assign mark_index = upper_found ? upper_index : lower_index;
  assign mark_grant = upper_found ? upper_grant : lower_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_above <= '0;
    end else begin
      mark_valid <= mark_found;
      if (mark_found) begin
        mark_above <= ~((mark_grant << 1) - 1'b1);
      end
    end
  end

  always_comb begin
    grant_waited = '0;
    for (int k = 0; k < LANDING_DEPTH; k++) begin
      grant_waited = grant_waited | (mark_grant[k] ? mark_waited[k] : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    mark_entry <= mark_index;
    mark_outcome <= |(entry_nack & mark_grant);
    mark_late <= grant_waited;
  end

  // Answer age. The count runs free on the lane check's 32-cycle retry
  // tick, so it wraps every 1,024 cycles, and an entry sees its second wrap
  // between 1,025 and 2,048 cycles after its beat 1 landed.
  logic [4:0] age_count;
  logic       wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count <= '0;
      wrap <= 1'b0;
    end else begin
      if (retry_tick) begin
        age_count <= age_count + 5'd1;
      end
      wrap <= retry_tick & (&age_count);
    end
  end

  logic [LANDING_DEPTH-1:0] probe_match;
  logic [LANDING_DEPTH-1:0] live;

  assign probe_hit = |probe_match;
  assign entry_busy = |live;

  for (genvar k = 0; k < LANDING_DEPTH; k++) begin : g_entry
    logic [2:0] state;
    logic       owed;
    logic       again;
    logic       nack;
    logic       match;
    logic       pending;

    logic       allocate;
    logic       land;
    logic       commit;
    logic       send;
    logic       finish;
    logic       expiry;
    logic       duplicate;
    logic       release_entry;

    assign allocate = alloc_select[k];
    assign land = land_valid & (land_index == ENTRY_W'(k));
    assign send = send_select[k];
    assign duplicate = probe_valid & probe_match[k];

    // The slice took the line in the cycle before wdone, so matching stops
    // with wdone at the pin, and the commit itself follows from the flop.
    logic written;

    always_comb begin
      commit = 1'b0;
      written = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        commit = commit | (wdone_valid_q[n] & (wdone_entry_q[n] == ENTRY_W'(k)));
        written = written | (wdone_valid[n] & (wdone_entry[n*ENTRY_W +: ENTRY_W] == ENTRY_W'(k)));
      end
      commit = commit & (state == ST_WRITING);
    end

    // a done entry needs its answer sent and its holds marked
    assign finish = (state == ST_OPEN) & (discard[k] | (land & land_bad)) | commit;
    assign expiry = (state == ST_OPEN) & expire[k];
    assign release_entry = (state == ST_DONE) & ~owed & ~again & ~pending & ~duplicate;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= ST_FREE;
      end else begin
        case (state)
          ST_FREE: begin
            if (allocate) begin
              state <= ST_OPEN;
            end
          end
          ST_OPEN: begin
            if (finish || expiry) begin
              state <= ST_DONE;
            end else if (land) begin
              state <= ST_LANDED;
            end
          end
          ST_LANDED: begin
            if (check_select[k]) begin
              state <= ST_CHECKING;
            end
          end
          ST_CHECKING: begin
            if (check_answer && check_answer_index == ENTRY_W'(k)) begin
              state <= check_answer_busy ? ST_RETRY : ST_READY;
            end
          end
          ST_RETRY: begin
            if (retry_tick) begin
              state <= ST_LANDED;
            end
          end
          ST_READY: begin
            if (write_select[k]) begin
              state <= ST_WRITING;
            end
          end
          ST_WRITING: begin
            if (commit) begin
              state <= ST_DONE;
            end
          end
          default: begin
            if (release_entry) begin
              state <= ST_FREE;
            end
          end
        endcase
      end
    end

    // answer owed, a second ack for a duplicate, release marking
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= 1'b0;
        again <= 1'b0;
        pending <= 1'b0;
        match <= 1'b0;
        nack <= 1'b0;
      end else begin
        if (finish) begin
          owed <= 1'b1;
          nack <= ~commit;
        end else if (expiry) begin
          nack <= 1'b1;
        end else if (send && owed) begin
          owed <= 1'b0;
        end

        if (duplicate) begin
          again <= 1'b1;
        end else if (send && !owed) begin
          again <= 1'b0;
        end

        if (finish || expiry) begin
          pending <= 1'b1;
        end else if (mark_grant[k]) begin
          pending <= 1'b0;
        end

        if (allocate) begin
          match <= 1'b1;
        end else if (finish || expiry || written) begin
          match <= 1'b0;
        end
      end
    end

    // wraps seen since beat 1, or since beat 0 until it comes
    logic [1:0] wraps;

    always_ff @(posedge clk) begin
      if (allocate || land) begin
        wraps <= 2'd0;
      end else if (wrap && !wraps[1]) begin
        wraps <= wraps + 2'd1;
      end
    end

    // cycles waited for the mark
    logic [4:0] waited;

    always_ff @(posedge clk) begin
      if (finish || expiry) begin
        waited <= 5'd0;
      end else if (pending) begin
        waited <= waited + 5'd1;
      end
    end

    // address and tag, loaded at allocation only
    logic               gated_clk;
    logic [ADDR_W-1:0]  addr;
    logic [SLICE_W-1:0] slice;
    logic [DIE_W-1:0]   die;
    logic [LANE_W-1:0]  lane;
    logic [ENTRY_W-1:0] tag;
    logic [EPOCH_W-1:0] epoch;

    lmu_clock_gate u_gate (
      .clk(clk),
      .enable(allocate),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr <= alloc_addr;
      slice <= alloc_slice;
      die <= alloc_die;
      lane <= alloc_lane;
      tag <= alloc_entry;
      epoch <= alloc_epoch;
    end

    // a landed good install with the same source tag is a duplicate
    logic candidate;

    assign candidate = ((state == ST_DONE) & ~nack)
                     | ((state == ST_OPEN) & land & ~land_bad)
                     | (state == ST_LANDED) | (state == ST_CHECKING) | (state == ST_RETRY)
                     | (state == ST_READY) | (state == ST_WRITING);
    assign probe_match[k] = candidate
                          & (die == alloc_die) & (lane == alloc_lane)
                          & (tag == alloc_entry) & (epoch == alloc_epoch);

    assign live[k] = (state != ST_FREE);
    assign entry_free[k] = (state == ST_FREE);
    assign entry_landed[k] = (state == ST_LANDED);
    assign entry_ready[k] = (state == ST_READY);
    assign entry_answer[k] = (state == ST_DONE) & (owed | again);
    assign entry_owed[k] = owed;
    assign entry_nack[k] = nack;
    assign entry_late[k] = wraps[1];
    assign entry_match[k] = match;
    assign mark_pending[k] = pending;
    assign mark_waited[k] = waited;
    assign entry_addr[k] = addr;
    assign entry_slice[k] = slice;
    assign entry_die[k] = die;
    assign entry_lane[k] = lane;
    assign entry_tag[k] = tag;
    assign entry_epoch[k] = epoch;
  end

endmodule
