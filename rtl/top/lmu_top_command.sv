// Ordered command queue of one slice. Lane reads and invalidations and the
// inbound side's writes enter in arrival order (the lane first when both come in
// one cycle) and leave in that order. A read carries the number of pass
// responses queued ahead of it and is offered only once all of them have been
// accepted at the slice. Each command keeps its lane or landing entry.
module lmu_top_command
  import lmu_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int GROUP_W = 3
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
  input  logic [GROUP_W-1:0]  write_group,
  input  logic                write_promised,
  input  logic [GROUP_W-1:0]  promise_group,
  input  logic [GROUP_W-1:0]  check_group,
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
  // and a lane entry taken meanwhile would not be seen by that check. So a
  // lane command waits until every checked write in its line group has
  // entered, and the write goes to the slice ahead of such an entry's read.
  localparam int GROUPS = 2 ** GROUP_W;

  logic [GROUP_W-1:0] lane_group;

  lmu_top_line_group #(.GROUP_W(GROUP_W)) u_lane_group (
    .addr(lane_addr),
    .group(lane_group)
  );

  // checked writes not yet entered, in all and by group
  logic [5:0] promised;
  logic [5:0] promised_next;
  logic [5:0] group_promised [GROUPS];
  logic [5:0] group_next [GROUPS];
  logic       lane_open_q;

  assign promised_next = promised + 6'(write_promised) - 6'(write_valid);

  // The group counts are taken as zero while the total is, so they need no
  // reset, and a write that enters under another group than its check (an
  // upset in the landing buffer's address word) holds that group only until
  // the slice's checked writes have drained.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = (lane_open_q ? 6'd0 : group_promised[g])
                    + 6'(write_promised && promise_group == GROUP_W'(g))
                    - 6'(write_valid && write_group == GROUP_W'(g));
    end
  end

  // The lane command's own count is selected ahead of the late write_valid,
  // which only decides between the two outcomes.
  logic [5:0] lane_promised;
  logic       lane_promise;
  logic       lane_write;
  logic       group_open_next;

  assign lane_promised = lane_open_q ? 6'd0 : group_promised[lane_group];
  assign lane_promise = write_promised && promise_group == lane_group;
  assign lane_write = write_group == lane_group;
  assign group_open_next = write_valid && lane_write ? lane_promised == 6'(!lane_promise)
                                                     : lane_promised == 6'd0 && !lane_promise;

  // A command is taken in its first cycle only while no checked write of the
  // slice is out, because its group is known only from the next cycle on.
  logic                lane_waiting_q;
  logic                group_open_q;
  logic [GROUP_W-1:0]  held_group;

  always_ff @(posedge clk) begin
    held_group <= lane_group;
    for (int g = 0; g < GROUPS; g++) begin
      group_promised[g] <= group_next[g];
    end
    if (reset) begin
      promised <= '0;
      lane_open_q <= 1'b1;
      lane_waiting_q <= 1'b0;
      group_open_q <= 1'b1;
    end else begin
      promised <= promised_next;
      lane_open_q <= promised_next == 6'd0;
      lane_waiting_q <= lane_valid & !lane_fire;
      group_open_q <= group_open_next;
    end
  end

  // Writes checked every two cycles in one group could keep its count above
  // zero for good. So once a write of its group is checked while a command
  // waits, the slice's checks in that group are answered busy and tried
  // again later, until the command is taken. Holding them from the first
  // cycle of a wait costs inbound throughput, because a held landing waits
  // for the inbound partition's next retry tick (up to 32 cycles).
  logic refilled;

  always_ff @(posedge clk) begin
    if (reset || !(lane_valid & !lane_fire)) begin
      refilled <= 1'b0;
    end else if (lane_waiting_q & lane_promise) begin
      refilled <= 1'b1;
    end
  end

  assign checks_held = refilled & !group_open_q & (held_group == check_group);

  assign lane_ready = room_q & (lane_waiting_q ? group_open_q : lane_open_q) & !reset;
  assign write_room = room_q;

endmodule
