// Directory command queue, eight entries, each behind its own clock gate
module lmu_lane_cmd_queue
  import lmu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DIR_CMD_W-1:0] in_data,
  input  logic                 in_busy,

  // a completion taken at the directory port, with its line
  input  logic                 taken_line,
  input  logic [ADDR_W-1:0]    taken_address,

  output logic                 head_valid,
  output logic [DIR_CMD_W-1:0] head_data,
  output logic                 head_busy,
  input  logic                 head_take
);

  localparam int DEPTH = 8;

  logic [DIR_CMD_W-1:0] slot [DEPTH];
  logic [DEPTH-1:0]     busy_q;
  logic [2:0]           write_ptr_q;
  logic [2:0]           read_ptr_q;
  logic [3:0]           count_q;
  logic [3:0]           count_next;
  logic                 ready_q;
  logic                 head_valid_q;
  logic                 push;

  assign push = in_valid && ready_q;
  assign count_next = count_q + 4'(push) - 4'(head_take);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (head_take) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      count_q <= count_next;
      ready_q <= (count_next < 4'(DEPTH));
      head_valid_q <= (count_next != 4'd0);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                 gated_clk;
    logic [DIR_CMD_W-1:0] command_q;

    lmu_clock_gate u_gate (
      .clk(core_clk),
      .enable(push && (write_ptr_q == 3'(i))),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      command_q <= in_data;
    end

    assign slot[i] = command_q;

    // A command queued when the directory takes the completion of an earlier
    // command for its line was accepted before that, so it completes BUSY.
    // A stale slot may be marked too, and is cleared when it is written.
    always_ff @(posedge core_clk) begin
      if (push && (write_ptr_q == 3'(i))) begin
        busy_q[i] <= in_busy;
      end else if (taken_line && (command_q[ADDR_W-1:0] == taken_address)) begin
        busy_q[i] <= 1'b1;
      end
    end
  end

  assign in_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_data = slot[read_ptr_q];
  assign head_busy = busy_q[read_ptr_q];

endmodule
