// Directory command and completion paths. Commands wait in two flops at the
// port and go to the lane named by their slice field; completions of the four
// lanes are taken round robin into two flops at the port, with the lane number
// added as the slice. Each lane hears a cycle later that the port took one of
// its completions, and a command for that line still waiting here is marked
// to complete BUSY.
module lmu_top_directory
  import lmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,

  // directory port
  input  logic                   dir_cmd_valid,
  output logic                   dir_cmd_ready,
  input  logic [DIR_CMD_W-1:0]   dir_cmd_data,
  output logic                   dir_done_valid,
  input  logic                   dir_done_ready,
  output logic [DIR_DONE_W-1:0]  dir_done_data,

  // lanes
  output logic [LANES-1:0]       dcmd_valid,
  input  logic [LANES-1:0]       dcmd_ready,
  output logic [DIR_CMD_W-1:0]   dcmd_data,
  output logic                   dcmd_busy,
  input  logic [LANES-1:0]       done_valid,
  output logic [LANES-1:0]       done_ready,
  input  logic [DONE_W-1:0]      done_data [LANES],
  output logic [LANES-1:0]       done_taken,

  // completion counts, and commands or completions held here
  output logic                   done_moved,
  output logic                   done_abandoned,
  output logic                   busy
);

  // command flops
  logic [1:0]            command_valid;
  logic [DIR_CMD_W-1:0]  command_head;
  logic [DIR_CMD_W-1:0]  command_second;
  logic                  command_ready_q;
  logic [SLICE_W-1:0]    command_lane;
  logic                  command_pop;
  logic                  command_push;

  assign command_lane = command_head[46:45];
  assign dcmd_data = command_head;
  assign command_pop = command_valid[0] & dcmd_ready[command_lane];
  assign dir_cmd_ready = command_ready_q & !reset;
  assign command_push = dir_cmd_valid & dir_cmd_ready;

  always_comb begin
    dcmd_valid = '0;
    dcmd_valid[command_lane] = command_valid[0];
  end

  logic [1:0] command_valid_next;

  always_comb begin
    command_valid_next[0] = command_valid[1] | (command_valid[0] & !command_pop) | command_push;
    command_valid_next[1] = (command_valid[1] & !command_pop)
                          | (command_push & command_valid[0] & (command_valid[1] | !command_pop));
  end

  logic command_head_clk;
  logic command_second_clk;
  logic command_head_load;

  assign command_head_load = command_pop | (command_push & !command_valid[0]);

  lmu_clock_gate u_command_head_gate (
    .clk(clk),
    .enable(command_head_load),
    .test_enable(test_mode),
    .gated_clk(command_head_clk)
  );

  lmu_clock_gate u_command_second_gate (
    .clk(clk),
    .enable(command_push & command_valid_next[1]),
    .test_enable(test_mode),
    .gated_clk(command_second_clk)
  );

  always_ff @(posedge command_head_clk) begin
    command_head <= command_valid[1] ? command_second : dir_cmd_data;
  end

  always_ff @(posedge command_second_clk) begin
    command_second <= dir_cmd_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 2'b00;
      command_ready_q <= 1'b1;
    end else begin
      command_valid <= command_valid_next;
      command_ready_q <= !command_valid_next[1];
    end
  end

  // completion arbiter, round robin from the lane after the last one taken
  logic [DONE_W-1:0]  completion_head;
  logic [DONE_W-1:0]  completion_second;
  logic [1:0]         completion_head_lane;
  logic [1:0]         completion_second_lane;
  logic [1:0]         completion_valid;
  logic               completion_room;
  logic [1:0]         last_lane;
  logic [1:0]         grant_lane;
  logic               grant;
  logic               completion_pop;

  always_comb begin
    grant = 1'b0;
    grant_lane = last_lane;
    for (int step = 1; step <= LANES; step++) begin
      if (!grant && done_valid[2'(last_lane + 2'(step))]) begin
        grant = 1'b1;
        grant_lane = 2'(last_lane + 2'(step));
      end
    end
    grant = grant & completion_room & !reset;
    done_ready = '0;
    done_ready[grant_lane] = grant;
  end

  assign dir_done_valid = completion_valid[0] & !reset;
  assign dir_done_data = {completion_head[DONE_W-1:ADDR_W], completion_head_lane, completion_head[ADDR_W-1:0]};
  assign completion_pop = dir_done_valid & dir_done_ready;

  logic [1:0] completion_valid_next;

  always_comb begin
    completion_valid_next[0] = completion_valid[1] | (completion_valid[0] & !completion_pop) | grant;
    completion_valid_next[1] = (completion_valid[1] & !completion_pop)
                             | (grant & completion_valid[0] & (completion_valid[1] | !completion_pop));
  end

  logic completion_head_clk;
  logic completion_second_clk;

  lmu_clock_gate u_completion_head_gate (
    .clk(clk),
    .enable(completion_pop | (grant & !completion_valid[0])),
    .test_enable(test_mode),
    .gated_clk(completion_head_clk)
  );

  lmu_clock_gate u_completion_second_gate (
    .clk(clk),
    .enable(grant & completion_valid_next[1]),
    .test_enable(test_mode),
    .gated_clk(completion_second_clk)
  );

  always_ff @(posedge completion_head_clk) begin
    completion_head <= completion_valid[1] ? completion_second : done_data[grant_lane];
    completion_head_lane <= completion_valid[1] ? completion_second_lane : grant_lane;
  end

  always_ff @(posedge completion_second_clk) begin
    completion_second <= done_data[grant_lane];
    completion_second_lane <= grant_lane;
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      last_lane <= grant_lane;
    end
    if (reset) begin
      completion_valid <= 2'b00;
      completion_room <= 1'b1;
      last_lane <= 2'd3;
    end else begin
      completion_valid <= completion_valid_next;
      completion_room <= !completion_valid_next[1];
    end
  end

  assign busy = (|command_valid) | (|completion_valid);

  // completion statistics at the port
  logic [2:0] completion_status;

  assign completion_status = completion_head[42:40];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_moved <= 1'b0;
      done_abandoned <= 1'b0;
    end else begin
      done_moved <= completion_pop & (completion_status == ST_MOVED);
      done_abandoned <= completion_pop & (completion_status >= ST_READ_ERROR) & (completion_status <= ST_TIMEOUT);
    end
  end

  // completion taken, and the commands for its line that were accepted by then
  logic [LANES-1:0]     taken_q;
  logic                 taken_line_q;
  logic [1:0]           taken_lane_q;
  logic [ADDR_W-1:0]    taken_address_q;
  logic                 head_match;
  logic                 second_match;
  logic                 head_busy_q;
  logic                 second_busy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= '0;
    end else begin
      taken_q <= completion_pop ? (LANES'(1) << completion_head_lane) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_pop) begin
      taken_line_q <= (completion_status != ST_BUSY) && (completion_status != ST_BAD_COMMAND);
      taken_lane_q <= completion_head_lane;
      taken_address_q <= completion_head[ADDR_W-1:0];
    end
  end

  assign done_taken = taken_q;
  assign head_match = (|taken_q) & taken_line_q & command_valid[0] & (command_head[46:45] == taken_lane_q)
                    & (command_head[ADDR_W-1:0] == taken_address_q);
  assign second_match = (|taken_q) & taken_line_q & command_valid[1] & (command_second[46:45] == taken_lane_q)
                      & (command_second[ADDR_W-1:0] == taken_address_q);
  assign dcmd_busy = head_busy_q | head_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_busy_q <= 1'b0;
      second_busy_q <= 1'b0;
    end else begin
      if (command_head_load) begin
        head_busy_q <= command_valid[1] & (second_busy_q | second_match);
      end else begin
        head_busy_q <= head_busy_q | head_match;
      end
      if (command_push & command_valid_next[1]) begin
        second_busy_q <= 1'b0;
      end else begin
        second_busy_q <= second_busy_q | second_match;
      end
    end
  end

endmodule
