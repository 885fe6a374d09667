// Completions that have left the tracker and that the directory has not yet
// taken, in a ring, oldest at the read pointer. The line of such a completion still counts as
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
  localparam int INDEX_W = $clog2(DEPTH);

  logic [COUNT_W-1:0] count_q;
  logic [INDEX_W-1:0] write_q;
  logic [INDEX_W-1:0] read_q;
  logic [DEPTH-1:0]   valid_q;
  logic [DEPTH-1:0]   line_q;
  logic [ADDR_W-1:0]  address_q [DEPTH];
  logic               push_line;

  // refused commands have no line of their own in flight
  assign push_line = (push_status != ST_BUSY) && (push_status != ST_BAD_COMMAND);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= '0;
      read_q <= '0;
      valid_q <= '0;
    end else begin
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(taken);
      if (push) begin
        write_q <= write_q + INDEX_W'(1);
      end
      if (taken) begin
        read_q <= read_q + INDEX_W'(1);
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_q == INDEX_W'(i))) begin
          valid_q[i] <= 1'b1;
        end else if (taken && (read_q == INDEX_W'(i))) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // The free slot at the write pointer takes the offered completion in every
  // cycle with room, so the BUSY compare behind push stays off the 40-bit load
  // enables; push only sets the slot's valid bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    always_ff @(posedge core_clk) begin
      if (room && (write_q == INDEX_W'(i))) begin
        line_q[i] <= push_line;
        address_q[i] <= push_address;
      end
    end
  end

  always_comb begin
    head_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_hit = head_hit | (valid_q[i] && line_q[i] && (address_q[i] == head_address));
    end
  end

  assign room = (count_q < COUNT_W'(DEPTH));
  assign oldest_line = line_q[read_q];
  assign oldest_address = address_q[read_q];

endmodule
