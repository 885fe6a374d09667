// Ordered command queue of one slice. Lane reads and invalidations and the
// inbound side's writes enter in arrival order (the lane first when both come in
// one cycle) and leave in that order. A read carries the number of pass
// responses queued ahead of it and is offered only once all of them have been
// accepted at the slice. Each command keeps its lane or landing entry.
module lmu_top_command
  import lmu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,

  // lane reads and invalidations
  input  logic                lane_valid,
  output logic                lane_ready,
  input  logic [1:0]          lane_op,
  input  logic [ADDR_W-1:0]   lane_addr,
  input  logic [ENTRY_W-1:0]  lane_entry,
  output logic                inv_done,
  output logic [ENTRY_W-1:0]  inv_entry,

  // landed line writes, entered with their beat 0
  input  logic                write_valid,
  input  logic [ADDR_W-1:0]   write_addr,
  input  logic [ENTRY_W-1:0]  write_entry,
  output logic                write_room,
  output logic                write_taken,
  output logic [ENTRY_W-1:0]  write_taken_entry,
  input  logic                write_promised,
  output logic                checks_held,

  // pass accounting from the response merge
  input  logic [3:0]          passes_queued,
  input  logic                pass_accepted,

  // slice command port
  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [1:0]          cmd_op,
  output logic [ADDR_W-1:0]   cmd_addr
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]     entry_valid;
  logic [1:0]           entry_op [DEPTH];
  logic [ADDR_W-1:0]    entry_addr [DEPTH];
  logic [ENTRY_W-1:0]   entry_owner [DEPTH];
  logic [3:0]           entry_ahead [DEPTH];
  logic [COUNT_W-1:0]   count;
  logic                 offer_q;
  logic                 room_q;

  logic [DEPTH-1:0]     valid_next;
  logic [1:0]           op_next [DEPTH];
  logic [ADDR_W-1:0]    addr_next [DEPTH];
  logic [ENTRY_W-1:0]   owner_next [DEPTH];
  logic [3:0]           ahead_next [DEPTH];
  logic [COUNT_W-1:0]   count_next;
  logic [COUNT_W-1:0]   lane_slot;
  logic [COUNT_W-1:0]   write_slot;
  logic [DEPTH-1:0]     entry_load;
  logic                 lane_fire;
  logic                 pop;

  assign lane_fire = lane_valid & lane_ready;
  assign cmd_valid = offer_q & !reset;
  assign cmd_op = entry_op[0];
  assign cmd_addr = entry_addr[0];
  assign pop = cmd_valid & cmd_ready;
  assign write_taken = pop & (entry_op[0] == SLC_WRITE);
  assign write_taken_entry = entry_owner[0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        valid_next[i] = entry_valid[i + 1];
        op_next[i] = entry_op[i + 1];
        addr_next[i] = entry_addr[i + 1];
        owner_next[i] = entry_owner[i + 1];
        ahead_next[i] = entry_ahead[i + 1];
      end else begin
        valid_next[i] = entry_valid[i] & !pop;
        op_next[i] = entry_op[i];
        addr_next[i] = entry_addr[i];
        owner_next[i] = entry_owner[i];
        ahead_next[i] = entry_ahead[i];
      end
    end
    lane_slot = count - COUNT_W'(pop);
    write_slot = lane_slot + COUNT_W'(lane_fire);
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = cmd_valid | (lane_fire && count == COUNT_W'(i))
                    | (write_valid && count + COUNT_W'(lane_fire) == COUNT_W'(i));
      if (lane_fire && lane_slot == COUNT_W'(i)) begin
        valid_next[i] = 1'b1;
        op_next[i] = lane_op;
        addr_next[i] = lane_addr;
        owner_next[i] = lane_entry;
        ahead_next[i] = passes_queued;
      end
      if (write_valid && write_slot == COUNT_W'(i)) begin
        valid_next[i] = 1'b1;
        op_next[i] = SLC_WRITE;
        addr_next[i] = write_addr;
        owner_next[i] = write_entry;
        ahead_next[i] = 4'd0;
      end
    end
    count_next = write_slot + COUNT_W'(write_valid);
  end

  // A pass taken at the slice counts down every waiting read. It arrives late
  // in the cycle, so both counts are ready and pass_accepted selects one.
  logic [3:0] ahead_taken [DEPTH];
  logic [3:0] ahead_kept [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_kept[i] = ahead_next[i];
      ahead_taken[i] = ahead_next[i];
      if (ahead_next[i] != 4'd0) begin
        ahead_taken[i] = ahead_next[i] - 4'd1;
      end
    end
  end

  // Both sources may enter next cycle, so each is ready only while two
  // entries are free.
  logic offer_next;

  assign offer_next = valid_next[0] & ((op_next[0] != SLC_READ)
                    | (pass_accepted ? ahead_taken[0] == 4'd0 : ahead_kept[0] == 4'd0));

  // The slice's cmd_ready arrives late, so an entry's clock gate opens on an
  // offered command whether or not it is taken, and the entry then loads its
  // own next state, which may be its present one.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    lmu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    logic [1:0]          op_q;
    logic [ADDR_W-1:0]   addr_q;
    logic [ENTRY_W-1:0]  owner_q;

    always_ff @(posedge entry_clk) begin
      op_q <= op_next[i];
      addr_q <= addr_next[i];
      owner_q <= owner_next[i];
    end

    assign entry_op[i] = op_q;
    assign entry_addr[i] = addr_q;
    assign entry_owner[i] = owner_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_ahead[i] <= pass_accepted ? ahead_taken[i] : ahead_kept[i];
    end
    inv_entry <= entry_owner[0];
    if (reset) begin
      entry_valid <= '0;
      count <= '0;
      offer_q <= 1'b0;
      room_q <= 1'b1;
      inv_done <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      count <= count_next;
      offer_q <= offer_next;
      room_q <= (COUNT_W + 1)'(count_next) + 2 <= (COUNT_W + 1)'(DEPTH);
      inv_done <= pop & (entry_op[0] == SLC_INVALIDATE);
    end
  end

  // A landed line whose check found no lane entry comes some cycles later,
  // and a lane entry taken meanwhile would not be seen by that check. Lane
  // commands wait until every checked write has entered, so the write goes
  // to the slice ahead of such an entry's read. While a lane command waits,
  // the slice's checks are answered busy and retried later, because writes
  // checked every two cycles would otherwise keep the count above zero.
  logic [5:0] promised;
  logic [5:0] promised_next;
  logic       lane_open_q;

  assign promised_next = promised + 6'(write_promised) - 6'(write_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      promised <= '0;
      lane_open_q <= 1'b1;
      checks_held <= 1'b0;
    end else begin
      promised <= promised_next;
      lane_open_q <= promised_next == 6'd0;
      checks_held <= lane_valid & !lane_fire & (promised_next != 6'd0);
    end
  end

  assign lane_ready = room_q & lane_open_q & !reset;
  assign write_room = room_q;

endmodule
