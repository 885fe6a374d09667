// In-flight tracker: one entry per line on its way out. An entry is taken
// from the command queue, waits four cycles before its slice read so that
// passed writes reach the slice first, is captured, sent, and waits for the
// answer of the new home. An ack leads to the invalidation of the old home
// and the entry retires when the slice takes it. Every other end abandons the
// line. Ended entries are marked for the release of their held requests in
// turn, and ends leave one a cycle as completions. An ended entry can be
// taken again once both are done, at the earliest in its marking cycle. Each
// entry sends under one of two generations, so that the tag of an install
// whose answer may still come is never reused while the entry itself is.
module lmu_lane_tracker
  import lmu_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic [DIE_W-1:0]                     die_id,
  input  logic [3:0]                           nack_limit,
  input  logic [7:0]                           ack_timeout,

  input  logic                                 head_valid,
  input  logic [DIR_CMD_W-1:0]                 head_data,
  input  logic                                 head_held,
  output logic                                 head_take,

  input  logic                                 done_space,
  output logic                                 done_push,
  output logic                                 done_offer,
  output logic [DONE_W-1:0]                    done_data,

  output logic [TRACKER_DEPTH-1:0][ADDR_W-1:0] entry_address,
  output logic [TRACKER_DEPTH-1:0]             entry_matchable,
  output logic [TRACKER_DEPTH-1:0]             entry_sent,
  output logic [TRACKER_DEPTH-1:0]             entry_unanswered,
  output logic [TRACKER_DEPTH-1:0]             entry_timeout,
  output logic [TRACKER_DEPTH-1:0]             entry_generation,
  input  logic [TRACKER_DEPTH-1:0]             entry_usable,
  input  logic [TRACKER_DEPTH-1:0]             entry_next_generation,

  output logic                                 mark_valid,
  output logic [ENTRY_W-1:0]                   mark_entry,
  output logic                                 mark_outcome,
  output logic [3:0]                           mark_late,

  input  logic [TRACKER_DEPTH-1:0]             ack_apply,
  input  logic [TRACKER_DEPTH-1:0]             nack_apply,

  output logic                                 slc_cmd_valid,
  input  logic                                 slc_cmd_ready,
  output logic [1:0]                           slc_cmd_op,
  output logic [ADDR_W-1:0]                    slc_cmd_addr,
  output logic [ENTRY_W-1:0]                   slc_cmd_entry,
  input  logic                                 slc_inv_done,
  input  logic [ENTRY_W-1:0]                   slc_inv_entry,

  input  logic                                 read_space,
  output logic                                 read_offer,
  output logic                                 read_issue,
  output logic [ENTRY_W-1:0]                   read_entry,
  output logic [ADDR_W-1:0]                    read_address,
  input  logic                                 capture_done,
  input  logic [ENTRY_W-1:0]                   capture_entry,
  input  logic                                 capture_error,

  output logic                                 send_request,
  output logic [ENTRY_W-1:0]                   send_entry,
  output logic                                 send_generation,
  output logic [ADDR_W-33:0]                   send_high,
  output logic [DIE_W+SLICE_W-1:0]             send_home,
  input  logic                                 send_start,
  input  logic                                 sent_event,
  input  logic [ENTRY_W-1:0]                   sent_entry,
  input  logic                                 poison_event,
  input  logic [ENTRY_W-1:0]                   poison_entry,

  input  logic                                 wchk_valid,
  input  logic [ADDR_W-1:0]                    wchk_addr,
  output logic                                 wchk_busy,

  input  logic                                 queue_pending,
  output logic                                 stat_busy
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int HOME_W = DIE_W + SLICE_W;

  typedef enum logic [2:0] {
    FREE,
    READING,
    READY,
    SENDING,
    SENT,
    INVALIDATING,
    ENDED
  } entry_state_t;

  // entry view
  entry_state_t          state [DEPTH];
  logic [DEPTH-1:0]      free_q;
  logic [DEPTH-1:0]      matchable_q;
  logic [DEPTH-1:0]      sent_q;
  logic [DEPTH-1:0]      unanswered_q;
  logic [DEPTH-1:0]      generation;
  logic [DEPTH-1:0]      checked_q;
  logic [DEPTH-1:0]      command_wait_q;
  logic [DEPTH-1:0]      end_wait_q;
  logic [DEPTH-1:0]      mark_wait_q;
  logic [3:0]            mark_waited [DEPTH];
  logic [2:0]            end_status [DEPTH];
  logic [ADDR_W-1:0]     address [DEPTH];
  logic [ADDR_W-33:0]    high [DEPTH];
  logic [CMD_TAG_W-1:0]  tag [DEPTH];
  logic [HOME_W-1:0]     home [DEPTH];

  // queue head fields
  logic [ADDR_W-1:0]     head_address;
  logic [HOME_W-1:0]     head_home;
  logic [CMD_TAG_W-1:0]  head_tag;
  logic                  head_bad;
  logic                  head_busy;
  logic [DEPTH-1:0]      head_match;

  logic [DEPTH-1:0]      usable_free;
  logic                  any_free;
  logic [DEPTH-1:0]      first_free;
  logic [DEPTH-1:0]      alloc_grant;
  logic [ENTRY_W-1:0]    alloc_index;
  logic                  alloc;
  logic                  refuse;

  // read delay
  logic [2:0]            delay_valid_q;
  logic [ENTRY_W-1:0]    delay_entry_q [3];

  // slice command choice
  logic                  command_load;
  logic                  invalidate_found;
  logic [DEPTH-1:0]      invalidate_grant;
  logic [INDEX_W-1:0]    invalidate_index;
  logic                  invalidate_take;
  logic                  read_found;
  logic [DEPTH-1:0]      read_grant;
  logic [INDEX_W-1:0]    read_index;
  logic                  read_take;
  logic                  read_ready;
  logic [DEPTH-1:0]      command_grant;
  logic [INDEX_W-1:0]    command_index;
  logic [ADDR_W-1:0]     command_address;
  logic                  command_valid_q;
  logic [1:0]            command_op_q;
  logic [ADDR_W-1:0]     command_address_q;
  logic [ENTRY_W-1:0]    command_entry_q;

  // ends
  logic                  end_found;
  logic [DEPTH-1:0]      end_grant;
  logic                  end_take;
  logic                  mark_found;
  logic [DEPTH-1:0]      mark_grant;
  logic [INDEX_W-1:0]    mark_index;
  logic                  mark_take;
  logic                  mark_valid_q;
  logic [ENTRY_W-1:0]    mark_entry_q;
  logic                  mark_outcome_q;
  logic [3:0]            mark_late_q;
  logic [3:0]            grant_waited;
  logic                  grant_moved;

  // sending
  logic [DEPTH-1:0]      send_grant;
  logic [INDEX_W-1:0]    send_index;

  // timeout clock
  logic [3:0]            prescale_q;
  logic                  tick;
  logic [7:0]            ticks_q;
  logic [7:0]            deadline;

  logic [DEPTH-1:0]      wchk_match;
  logic                  wchk_busy_q;
  logic                  busy_q;

  // allocation
  assign head_address = head_data[ADDR_W-1:0];
  assign head_home = {head_data[42:40], head_data[44:43]};
  assign head_tag = head_data[63:50];
  assign head_bad = (head_data[49:47] != DIR_MIGRATE) || (head_data[42:40] == die_id);

  // the slice field only steers the command to this lane
  logic unused_head_slice;

  assign unused_head_slice = |head_data[46:45];

  for (genvar i = 0; i < DEPTH; i++) begin : g_head_match
    assign head_match[i] = !free_q[i] && (address[i] == head_address);
  end
  // a line whose completion the directory has not yet taken is still busy
  assign head_busy = (|head_match) || head_held;

  // an entry both of whose tags wait for lost answers is not taken
  assign usable_free = free_q & entry_usable;
  assign any_free = |usable_free;
  assign first_free = usable_free & (~usable_free + 1'b1);
  assign alloc_grant = (head_valid && any_free && !head_bad && !head_busy) ? first_free : '0;
  assign alloc = |alloc_grant;

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_grant[i]) begin
        alloc_index = alloc_index | ENTRY_W'(i);
      end
    end
  end

  // a refused command waits while entries end, because they use the same completion slot
  assign refuse = head_valid && any_free && (head_bad || head_busy) && done_space && !end_found;
  assign head_take = alloc || refuse;

  // read four cycles after the entry starts to match
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[1:0], alloc};
    end
  end

  always_ff @(posedge core_clk) begin
    delay_entry_q[0] <= alloc_index;
    delay_entry_q[1] <= delay_entry_q[0];
    delay_entry_q[2] <= delay_entry_q[1];
  end

  // slice commands, invalidations before reads
  logic [DEPTH-1:0] invalidate_wait;
  logic [DEPTH-1:0] read_wait;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      invalidate_wait[i] = command_wait_q[i] && (state[i] == INVALIDATING);
      read_wait[i] = command_wait_q[i] && (state[i] == READING);
    end
  end

  // The choice is made without slc_cmd_ready, which arrives late and only
  // decides at the end whether the chosen command is taken.
  assign command_load = !command_valid_q || slc_cmd_ready;
  assign read_ready = !invalidate_found && read_found && read_space;
  assign invalidate_take = command_load && invalidate_found;
  assign read_take = command_load && read_ready;
  assign command_grant = invalidate_found ? invalidate_grant : (read_ready ? read_grant : '0);
  assign command_index = invalidate_found ? invalidate_index : read_index;

  always_comb begin
    command_address = '0;
    for (int i = 0; i < DEPTH; i++) begin
      command_address = command_address | (command_grant[i] ? address[i] : '0);
    end
  end

  lmu_lane_pick #(
    .WIDTH(DEPTH),
    .INDEX_W(INDEX_W)
  ) u_invalidate_pick (
    .clk(core_clk),
    .rst_n(rst_n),
    .request(invalidate_wait),
    .take(invalidate_take),
    .found(invalidate_found),
    .grant(invalidate_grant),
    .index(invalidate_index)
  );

  lmu_lane_pick #(
    .WIDTH(DEPTH),
    .INDEX_W(INDEX_W)
  ) u_read_pick (
    .clk(core_clk),
    .rst_n(rst_n),
    .request(read_wait),
    .take(read_take),
    .found(read_found),
    .grant(read_grant),
    .index(read_index)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else if (command_load) begin
      command_valid_q <= invalidate_take || read_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (invalidate_take || read_take) begin
      command_op_q <= invalidate_found ? SLC_INVALIDATE : SLC_READ;
      command_address_q <= command_address;
      command_entry_q <= ENTRY_W'(command_index);
    end
  end

  assign slc_cmd_valid = command_valid_q;
  assign slc_cmd_op = command_op_q;
  assign slc_cmd_addr = command_address_q;
  assign slc_cmd_entry = command_entry_q;

  // a read leaves only when no invalidation waits, so it shares the command's entry
  assign read_offer = read_ready;
  assign read_issue = read_take;
  assign read_entry = ENTRY_W'(command_index);
  assign read_address = command_address;

  // sending
  logic [DEPTH-1:0] ready_to_send;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready_to_send[i] = (state[i] == READY);
    end
  end

  lmu_lane_pick #(
    .WIDTH(DEPTH),
    .INDEX_W(INDEX_W)
  ) u_send_pick (
    .clk(core_clk),
    .rst_n(rst_n),
    .request(ready_to_send),
    .take(send_start),
    .found(send_request),
    .grant(send_grant),
    .index(send_index)
  );

  // the upper address bits and the new home of beat 0's header
  assign send_entry = ENTRY_W'(send_index);
  assign send_generation = generation[send_index];
  assign send_high = high[send_index];
  assign send_home = home[send_index];

  // completions, one a cycle
  /* verilator lint_off PINCONNECTEMPTY */
  lmu_lane_pick #(
    .WIDTH(DEPTH),
    .INDEX_W(INDEX_W)
  ) u_end_pick (
    .clk(core_clk),
    .rst_n(rst_n),
    .request(end_wait_q),
    .take(end_take),
    .found(end_found),
    .grant(end_grant),
    .index()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign end_take = end_found && done_space;

  // Release marking, one ended entry a cycle from two cycles after the end, so
  // that requests decided in the end cycle are recorded. Retirements and
  // abandons take turns round-robin, so an entry waits behind each other entry
  // at most once and never more than 15 cycles. The mark takes that wait
  // along, and the top orders the end against the inbound side's from its
  // end cycle.
  lmu_lane_pick #(
    .WIDTH(DEPTH),
    .INDEX_W(INDEX_W)
  ) u_mark_pick (
    .clk(core_clk),
    .rst_n(rst_n),
    .request(mark_wait_q),
    .take(mark_take),
    .found(mark_found),
    .grant(mark_grant),
    .index(mark_index)
  );

  assign mark_take = mark_found;

  always_comb begin
    grant_waited = '0;
    grant_moved = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      grant_waited = grant_waited | (mark_grant[i] ? mark_waited[i] : 4'd0);
      grant_moved = grant_moved | (mark_grant[i] && end_status[i] == ST_MOVED);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mark_valid_q <= 1'b0;
    end else begin
      mark_valid_q <= mark_take;
    end
  end

  always_ff @(posedge core_clk) begin
    mark_entry_q <= ENTRY_W'(mark_index);
    mark_outcome_q <= grant_moved ? OUTCOME_MOVED : OUTCOME_STAY;
    mark_late_q <= grant_waited;
  end

  assign mark_valid = mark_valid_q;
  assign mark_entry = mark_entry_q;
  assign mark_outcome = mark_outcome_q;
  assign mark_late = mark_late_q;

  // completions
  assign done_push = end_take || refuse;
  assign done_offer = done_space && (end_found || (head_valid && any_free));

  logic [DONE_W-1:0] end_data;

  always_comb begin
    end_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      end_data = end_data | (end_grant[i] ? {tag[i], end_status[i], address[i]} : '0);
    end
  end

  assign done_data = end_found ? end_data : {head_tag, head_bad ? ST_BAD_COMMAND : ST_BUSY, head_address};

  // a tick every 16 cycles, and a count of ticks
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      ticks_q <= '0;
    end else begin
      prescale_q <= prescale_q + 4'd1;
      if (tick) begin
        ticks_q <= ticks_q + 8'd1;
      end
    end
  end

  assign tick = (prescale_q == 4'd15);

  // An entry times out at the tick where the count equals its deadline, which
  // comes after the partial period of the send and ACK_TIMEOUT full periods.
  // A limit of 0 sets the same deadline as the send and counts 256 periods.
  assign deadline = ticks_q + ack_timeout;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 gated_clk;
    logic [ADDR_W-1:0]    address_q;
    logic [CMD_TAG_W-1:0] tag_q;
    logic [HOME_W-1:0]    home_q;
    logic                 generation_q;

    entry_state_t         state_q;
    entry_state_t         state_d;
    logic                 command_wait_d;
    logic                 end_wait_d;
    logic                 mark_wait_d;
    logic [2:0]           end_status_q;
    logic [2:0]           end_status_d;
    logic [3:0]           nacks_q;
    logic [3:0]           nacks_d;
    logic                 last_send_q;
    logic [7:0]           deadline_q;
    logic                 lap_q;
    logic                 lap_d;
    logic                 buffer_error_q;
    logic                 buffer_error_d;
    logic                 timed_out;
    logic [3:0]           waited_q;

    // Address, tag, new home and generation load at allocation. The gate
    // opens for the first free entry whenever a command waits, before the
    // command is known to be good and new, to keep the tracker-wide address
    // compare off the enable. A free entry's fields are never read.
    lmu_clock_gate u_gate (
      .clk(core_clk),
      .enable(head_valid && first_free[i]),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      address_q <= head_address;
      tag_q <= head_tag;
      home_q <= head_home;
      generation_q <= entry_next_generation[i];
    end

    always_comb begin
      state_d = state_q;
      command_wait_d = command_wait_q[i];
      end_wait_d = end_wait_q[i];
      mark_wait_d = mark_wait_q[i];
      end_status_d = end_status_q;
      nacks_d = nacks_q;
      lap_d = lap_q;
      buffer_error_d = buffer_error_q;
      timed_out = 1'b0;

      if (delay_valid_q[2] && (delay_entry_q[2] == ENTRY_W'(i))) begin
        command_wait_d = 1'b1;
      end
      if (end_take && end_grant[i]) begin
        end_wait_d = 1'b0;
      end
      if (mark_take && mark_grant[i]) begin
        mark_wait_d = 1'b0;
      end
      if (poison_event && (poison_entry == ENTRY_W'(i))) begin
        buffer_error_d = 1'b1;
      end

      case (state_q)
        FREE: begin
          if (alloc_grant[i]) begin
            state_d = READING;
            command_wait_d = 1'b0;
            nacks_d = '0;
            buffer_error_d = 1'b0;
          end
        end
        READING: begin
          if (capture_done && (capture_entry == ENTRY_W'(i))) begin
            if (capture_error) begin
              state_d = ENDED;
              end_wait_d = 1'b1;
              mark_wait_d = 1'b1;
              end_status_d = ST_READ_ERROR;
            end else begin
              state_d = READY;
            end
          end
        end
        READY: begin
          if (send_start && send_grant[i]) begin
            state_d = SENDING;
          end
        end
        SENDING: begin
          if (sent_event && (sent_entry == ENTRY_W'(i))) begin
            state_d = SENT;
            lap_d = (ack_timeout == 8'd0);
          end
        end
        SENT: begin
          if (ack_apply[i] || nack_apply[i]) begin
            if (buffer_error_q) begin
              state_d = ENDED;
              end_wait_d = 1'b1;
              mark_wait_d = 1'b1;
              end_status_d = ST_BUFFER_ERROR;
            end else if (ack_apply[i]) begin
              state_d = INVALIDATING;
              command_wait_d = 1'b1;
            end else if (last_send_q) begin
              state_d = ENDED;
              end_wait_d = 1'b1;
              mark_wait_d = 1'b1;
              end_status_d = ST_NACK_LIMIT;
            end else begin
              state_d = READY;
              nacks_d = nacks_q + 4'd1;
            end
          end else if (tick && lap_q) begin
            lap_d = 1'b0;
          end else if (tick && (ticks_q == deadline_q)) begin
            state_d = ENDED;
            end_wait_d = 1'b1;
            mark_wait_d = 1'b1;
            end_status_d = ST_TIMEOUT;
            timed_out = 1'b1;
          end
        end
        INVALIDATING: begin
          if (slc_inv_done && (slc_inv_entry == ENTRY_W'(i))) begin
            state_d = ENDED;
            end_wait_d = 1'b1;
            mark_wait_d = 1'b1;
            end_status_d = ST_MOVED;
          end
        end
        ENDED: begin
          // free once the completion has left and the holds are marked
          if (!end_wait_d && !mark_wait_d) begin
            state_d = FREE;
          end
        end
        default: begin
          state_d = FREE;
        end
      endcase
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        state_q <= FREE;
        free_q[i] <= 1'b1;
        matchable_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
        unanswered_q[i] <= 1'b0;
        checked_q[i] <= 1'b0;
        command_wait_q[i] <= 1'b0;
        end_wait_q[i] <= 1'b0;
        mark_wait_q[i] <= 1'b0;
      end else begin
        state_q <= state_d;
        free_q[i] <= (state_d == FREE);
        matchable_q[i] <= (state_d == READING) || (state_d == READY) || (state_d == SENDING)
                          || (state_d == SENT) || (state_d == INVALIDATING);
        sent_q[i] <= (state_d == SENT);
        unanswered_q[i] <= (state_d == SENDING) || (state_d == SENT);
        checked_q[i] <= (state_d != FREE) && (state_d != ENDED);
        command_wait_q[i] <= command_wait_d && !(command_load && command_grant[i]);
        end_wait_q[i] <= end_wait_d;
        mark_wait_q[i] <= mark_wait_d;
      end
    end

    // cycles waited for the mark
    always_ff @(posedge core_clk) begin
      if (!mark_wait_q[i]) begin
        waited_q <= 4'd0;
      end else begin
        waited_q <= waited_q + 4'd1;
      end
    end

    // NACK_LIMIT, like ACK_TIMEOUT, is taken at the send. A limit lowered below
    // the nacks already taken makes this send the last.
    always_ff @(posedge core_clk) begin
      if (sent_event && (sent_entry == ENTRY_W'(i))) begin
        deadline_q <= deadline;
        last_send_q <= (nacks_q >= nack_limit);
      end
    end

    always_ff @(posedge core_clk) begin
      end_status_q <= end_status_d;
      nacks_q <= nacks_d;
      lap_q <= lap_d;
      buffer_error_q <= buffer_error_d;
    end

    assign state[i] = state_q;
    assign end_status[i] = end_status_q;
    assign address[i] = address_q;
    assign high[i] = address_q[ADDR_W-1:32];
    assign tag[i] = tag_q;
    assign home[i] = home_q;
    assign generation[i] = generation_q;
    assign mark_waited[i] = waited_q;
    assign entry_address[i] = address_q;
    assign entry_timeout[i] = timed_out;
  end

  assign entry_matchable = matchable_q;
  assign entry_sent = sent_q;
  assign entry_unanswered = unanswered_q;
  assign entry_generation = generation;

  // landing check against entries that may still invalidate their old home
  // The check is registered at the pins, so the 40-bit compare against every
  // entry starts from a flop of this partition and not from a port budget.
  // The address is registered twice, each copy feeding half of the entries,
  // to halve the fanout at the start of the compare; keep stops synthesis
  // from merging the copies.
  logic                  wchk_valid_q;
  logic [ADDR_W-1:0]     wchk_addr_low;
  logic [ADDR_W-1:0]     wchk_addr_high;

  (* keep *)
  always_ff @(posedge core_clk) begin
    wchk_addr_low <= wchk_addr;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    wchk_addr_high <= wchk_addr;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_wchk
    if (i < DEPTH / 2) begin : g_low
      assign wchk_match[i] = checked_q[i] && (address[i] == wchk_addr_low);
    end else begin : g_high
      assign wchk_match[i] = checked_q[i] && (address[i] == wchk_addr_high);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wchk_valid_q <= 1'b0;
      wchk_busy_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      wchk_valid_q <= wchk_valid;
      wchk_busy_q <= wchk_valid_q && (|wchk_match);
      busy_q <= !(&free_q) || queue_pending;
    end
  end

  assign wchk_busy = wchk_busy_q;
  assign stat_busy = busy_q;

endmodule
