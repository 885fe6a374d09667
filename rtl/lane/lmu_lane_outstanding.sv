// Completions that have left the tracker and that the directory has not yet
// taken, oldest first. The line of such a completion still counts as
// migrating, so the command at the queue head is compared against every one.
// The directory port reports each completion of this lane that it hands over.
module lmu_lane_outstanding
  import lmu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic [2:0]        push_status,
  input  logic [ADDR_W-1:0] push_address,
  input  logic              taken,

  input  logic [ADDR_W-1:0] head_address,
  output logic              head_hit,
  output logic              room,
  output logic              oldest_line,
  output logic [ADDR_W-1:0] oldest_address
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count_q;
  logic [DEPTH-1:0]   line_q;
  logic [ADDR_W-1:0]  address_q [DEPTH];
  logic               push_line;
  logic [COUNT_W-1:0] push_slot;

  // refused commands have no line of their own in flight
  assign push_line = (push_status != ST_BUSY) && (push_status != ST_BAD_COMMAND);
  assign push_slot = count_q - COUNT_W'(taken);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(taken);
    end
  end

  // slot 0 is the oldest; a take shifts every slot down
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic shift_in;
    logic load;

    if (i < DEPTH - 1) begin : g_shift
      assign shift_in = taken && (count_q > COUNT_W'(i + 1));
    end else begin : g_tail
      assign shift_in = 1'b0;
    end
    assign load = push && (push_slot == COUNT_W'(i));

    always_ff @(posedge core_clk) begin
      if (load) begin
        line_q[i] <= push_line;
        address_q[i] <= push_address;
      end else if (shift_in) begin
        line_q[i] <= line_q[(i + 1) % DEPTH];
        address_q[i] <= address_q[(i + 1) % DEPTH];
      end
    end
  end

  always_comb begin
    head_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_hit = head_hit | ((COUNT_W'(i) < count_q) && line_q[i] && (address_q[i] == head_address));
    end
  end

  assign room = (count_q < COUNT_W'(DEPTH));
  assign oldest_line = line_q[0];
  assign oldest_address = address_q[0];

endmodule
