`timescale 1ns / 1ps

// Four-state check of lmu_top: no control output unknown after reset, in idle and in light traffic
module xprop_tb;
  import lmu_pkg::*;

  localparam int RESET_RING_CYCLES = 8;
  // the lanes take no command in the first 4,096 cycles after a power-up reset
  localparam int IDLE_CYCLES = 4200;
  localparam int TRAFFIC_CYCLES = 600;
  localparam logic [DIE_W-1:0] REMOTE_DIE = 3'd1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4715 core_clk = !core_clk;
  always #5.0 ring_clk = !ring_clk;

  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  wire  [TOP_CHAINS-1:0] scan_out;

  // slices
  wire                   slice0_cmd_valid, slice1_cmd_valid, slice2_cmd_valid, slice3_cmd_valid;
  wire                   slice0_cmd_ready, slice1_cmd_ready, slice2_cmd_ready, slice3_cmd_ready;
  wire [1:0]             slice0_cmd_op, slice1_cmd_op, slice2_cmd_op, slice3_cmd_op;
  wire [ADDR_W-1:0]      slice0_cmd_addr, slice1_cmd_addr, slice2_cmd_addr, slice3_cmd_addr;
  wire                   slice0_rd_valid, slice1_rd_valid, slice2_rd_valid, slice3_rd_valid;
  wire                   slice0_rd_ready, slice1_rd_ready, slice2_rd_ready, slice3_rd_ready;
  wire [BEAT_W-1:0]      slice0_rd_data, slice1_rd_data, slice2_rd_data, slice3_rd_data;
  wire                   slice0_wr_valid, slice1_wr_valid, slice2_wr_valid, slice3_wr_valid;
  wire                   slice0_wr_ready, slice1_wr_ready, slice2_wr_ready, slice3_wr_ready;
  wire [BEAT_W-1:0]      slice0_wr_data, slice1_wr_data, slice2_wr_data, slice3_wr_data;
  wire                   slice0_req_valid, slice1_req_valid, slice2_req_valid, slice3_req_valid;
  wire                   slice0_req_ready, slice1_req_ready, slice2_req_ready, slice3_req_ready;
  wire [1:0]             slice0_req_op, slice1_req_op, slice2_req_op, slice3_req_op;
  wire [ADDR_W-1:0]      slice0_req_addr, slice1_req_addr, slice2_req_addr, slice3_req_addr;
  wire [REQ_TAG_W-1:0]   slice0_req_tag, slice1_req_tag, slice2_req_tag, slice3_req_tag;
  wire                   slice0_rsp_valid, slice1_rsp_valid, slice2_rsp_valid, slice3_rsp_valid;
  wire                   slice0_rsp_ready, slice1_rsp_ready, slice2_rsp_ready, slice3_rsp_ready;
  wire [1:0]             slice0_rsp_kind, slice1_rsp_kind, slice2_rsp_kind, slice3_rsp_kind;
  wire                   slice0_rsp_outcome, slice1_rsp_outcome, slice2_rsp_outcome, slice3_rsp_outcome;
  wire [REQ_TAG_W-1:0]   slice0_rsp_tag, slice1_rsp_tag, slice2_rsp_tag, slice3_rsp_tag;

  // directory
  logic                  dir_cmd_valid = 1'b0;
  wire                   dir_cmd_ready;
  logic [DIR_CMD_W-1:0]  dir_cmd_data = '0;
  wire                   dir_done_valid;
  logic                  dir_done_ready = 1'b1;
  wire [DIR_DONE_W-1:0]  dir_done_data;

  // adapter
  wire                   d2d_tx_valid;
  wire [HDR_W-1:0]       d2d_tx_header;
  wire [BEAT_W-1:0]      d2d_tx_data;
  logic                  d2d_tx_credit = 1'b0;
  logic                  d2d_rx_valid = 1'b0;
  logic [HDR_W-1:0]      d2d_rx_header = '0;
  logic [BEAT_W-1:0]     d2d_rx_data = '0;
  wire                   d2d_rx_credit;

  // ring
  logic                  ring_in_valid = 1'b0;
  wire                   ring_in_ready;
  logic [RING_W-1:0]     ring_in_data = '0;
  wire                   ring_out_valid;
  logic                  ring_out_ready = 1'b1;
  wire [RING_W-1:0]      ring_out_data;

  lmu_top dut (.*);

  // Bench state
  logic       core_active = 1'b0;
  logic       core_checking = 1'b0;
  logic       ring_checking = 1'b0;
  int         cycle = 0;

  logic [3:0] request_start = '0;
  logic [1:0] request_op [4];
  logic [ADDR_W-1:0] request_addr [4];
  int         commands [4];
  int         write_beats [4];
  int         responses [4];

  xprop_slice u_slice0 (
    .clk(core_clk), .active(core_active),
    .cmd_valid(slice0_cmd_valid), .cmd_ready(slice0_cmd_ready), .cmd_op(slice0_cmd_op), .cmd_addr(slice0_cmd_addr),
    .rd_valid(slice0_rd_valid), .rd_ready(slice0_rd_ready), .rd_data(slice0_rd_data),
    .wr_valid(slice0_wr_valid), .wr_ready(slice0_wr_ready), .wr_data(slice0_wr_data),
    .req_valid(slice0_req_valid), .req_ready(slice0_req_ready), .req_op(slice0_req_op),
    .req_addr(slice0_req_addr), .req_tag(slice0_req_tag),
    .rsp_valid(slice0_rsp_valid), .rsp_ready(slice0_rsp_ready), .rsp_kind(slice0_rsp_kind),
    .rsp_outcome(slice0_rsp_outcome), .rsp_tag(slice0_rsp_tag),
    .request_start(request_start[0]), .request_op(request_op[0]), .request_addr(request_addr[0]),
    .commands(commands[0]), .write_beats(write_beats[0]), .responses(responses[0])
  );

  xprop_slice u_slice1 (
    .clk(core_clk), .active(core_active),
    .cmd_valid(slice1_cmd_valid), .cmd_ready(slice1_cmd_ready), .cmd_op(slice1_cmd_op), .cmd_addr(slice1_cmd_addr),
    .rd_valid(slice1_rd_valid), .rd_ready(slice1_rd_ready), .rd_data(slice1_rd_data),
    .wr_valid(slice1_wr_valid), .wr_ready(slice1_wr_ready), .wr_data(slice1_wr_data),
    .req_valid(slice1_req_valid), .req_ready(slice1_req_ready), .req_op(slice1_req_op),
    .req_addr(slice1_req_addr), .req_tag(slice1_req_tag),
    .rsp_valid(slice1_rsp_valid), .rsp_ready(slice1_rsp_ready), .rsp_kind(slice1_rsp_kind),
    .rsp_outcome(slice1_rsp_outcome), .rsp_tag(slice1_rsp_tag),
    .request_start(request_start[1]), .request_op(request_op[1]), .request_addr(request_addr[1]),
    .commands(commands[1]), .write_beats(write_beats[1]), .responses(responses[1])
  );

  xprop_slice u_slice2 (
    .clk(core_clk), .active(core_active),
    .cmd_valid(slice2_cmd_valid), .cmd_ready(slice2_cmd_ready), .cmd_op(slice2_cmd_op), .cmd_addr(slice2_cmd_addr),
    .rd_valid(slice2_rd_valid), .rd_ready(slice2_rd_ready), .rd_data(slice2_rd_data),
    .wr_valid(slice2_wr_valid), .wr_ready(slice2_wr_ready), .wr_data(slice2_wr_data),
    .req_valid(slice2_req_valid), .req_ready(slice2_req_ready), .req_op(slice2_req_op),
    .req_addr(slice2_req_addr), .req_tag(slice2_req_tag),
    .rsp_valid(slice2_rsp_valid), .rsp_ready(slice2_rsp_ready), .rsp_kind(slice2_rsp_kind),
    .rsp_outcome(slice2_rsp_outcome), .rsp_tag(slice2_rsp_tag),
    .request_start(request_start[2]), .request_op(request_op[2]), .request_addr(request_addr[2]),
    .commands(commands[2]), .write_beats(write_beats[2]), .responses(responses[2])
  );

  xprop_slice u_slice3 (
    .clk(core_clk), .active(core_active),
    .cmd_valid(slice3_cmd_valid), .cmd_ready(slice3_cmd_ready), .cmd_op(slice3_cmd_op), .cmd_addr(slice3_cmd_addr),
    .rd_valid(slice3_rd_valid), .rd_ready(slice3_rd_ready), .rd_data(slice3_rd_data),
    .wr_valid(slice3_wr_valid), .wr_ready(slice3_wr_ready), .wr_data(slice3_wr_data),
    .req_valid(slice3_req_valid), .req_ready(slice3_req_ready), .req_op(slice3_req_op),
    .req_addr(slice3_req_addr), .req_tag(slice3_req_tag),
    .rsp_valid(slice3_rsp_valid), .rsp_ready(slice3_rsp_ready), .rsp_kind(slice3_rsp_kind),
    .rsp_outcome(slice3_rsp_outcome), .rsp_tag(slice3_rsp_tag),
    .request_start(request_start[3]), .request_op(request_op[3]), .request_addr(request_addr[3]),
    .commands(commands[3]), .write_beats(write_beats[3]), .responses(responses[3])
  );

  // Control outputs
  localparam int CORE_OUTPUTS = 24;

  wire [CORE_OUTPUTS-1:0] core_controls = {
    slice0_cmd_valid, slice0_rd_ready, slice0_wr_valid, slice0_req_ready, slice0_rsp_valid,
    slice1_cmd_valid, slice1_rd_ready, slice1_wr_valid, slice1_req_ready, slice1_rsp_valid,
    slice2_cmd_valid, slice2_rd_ready, slice2_wr_valid, slice2_req_ready, slice2_rsp_valid,
    slice3_cmd_valid, slice3_rd_ready, slice3_wr_valid, slice3_req_ready, slice3_rsp_valid,
    dir_cmd_ready, dir_done_valid, d2d_tx_valid, d2d_rx_credit
  };

  string core_names [CORE_OUTPUTS] = '{
    "slice0_cmd_valid", "slice0_rd_ready", "slice0_wr_valid", "slice0_req_ready", "slice0_rsp_valid",
    "slice1_cmd_valid", "slice1_rd_ready", "slice1_wr_valid", "slice1_req_ready", "slice1_rsp_valid",
    "slice2_cmd_valid", "slice2_rd_ready", "slice2_wr_valid", "slice2_req_ready", "slice2_rsp_valid",
    "slice3_cmd_valid", "slice3_rd_ready", "slice3_wr_valid", "slice3_req_ready", "slice3_rsp_valid",
    "dir_cmd_ready", "dir_done_valid", "d2d_tx_valid", "d2d_rx_credit"
  };

  int samples = 0;
  int unknown = 0;

  always @(negedge core_clk) begin
    if (core_checking) begin
      samples = samples + CORE_OUTPUTS;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (core_controls[CORE_OUTPUTS-1-i] !== 1'b0 && core_controls[CORE_OUTPUTS-1-i] !== 1'b1) begin
          unknown = unknown + 1;
          if (unknown <= 10) begin
            $display("xprop: %s is %b at core cycle %0d", core_names[i], core_controls[CORE_OUTPUTS-1-i], cycle);
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      samples = samples + 2;
      if (ring_in_ready !== 1'b0 && ring_in_ready !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("xprop: ring_in_ready is %b near core cycle %0d", ring_in_ready, cycle);
        end
      end
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("xprop: ring_out_valid is %b near core cycle %0d", ring_out_valid, cycle);
        end
      end
    end
  end

  // Remote die
  // Eight credits are granted once the core is out of reset, and every flit
  // we send is credited back three cycles later. Each install beat 1 is
  // answered by an ack flit.
  int             active_cycles = 0;
  int             credits_owed = 0;
  logic [2:0]     credit_delay = '0;
  int             rx_credits = 0;
  logic [HDR_W-1:0]  rx_header_queue [16];
  logic [BEAT_W-1:0] rx_data_queue [16];
  int             rx_head = 0;
  int             rx_tail = 0;
  int             tx_flits = 0;
  int             tx_installs = 0;
  int             rx_flits = 0;

  function automatic logic [BEAT_W-1:0] clean_beat(input int number);
    logic [BEAT_W-1:0] beat;
    logic [63:0] word;
    for (int w = 0; w < WORDS; w++) begin
      word = 64'hfeed_0000_0000_0000 ^ (64'(number) << 16) ^ 64'(w);
      beat[64*w +: 64] = word;
      beat[DATA_W + 8*w +: 8] = ecc_encode(word);
    end
    return beat;
  endfunction

  task automatic queue_rx(input logic [HDR_W-1:0] header, input logic [BEAT_W-1:0] data);
    rx_header_queue[rx_tail % 16] = header;
    rx_data_queue[rx_tail % 16] = data;
    rx_tail = rx_tail + 1;
  endtask

  always @(posedge core_clk) begin
    if (!core_active) begin
      active_cycles <= 0;
      credits_owed <= 0;
      credit_delay <= '0;
      rx_credits <= 0;
      d2d_tx_credit <= 1'b0;
      d2d_rx_valid <= 1'b0;
    end else begin
      active_cycles <= active_cycles + 1;
      credit_delay <= {credit_delay[1:0], d2d_tx_valid === 1'b1};
      if (credits_owed > 0) begin
        d2d_tx_credit <= 1'b1;
        credits_owed <= credits_owed - 1 + (credit_delay[2] ? 1 : 0) + ((active_cycles == 8) ? 8 : 0);
      end else begin
        d2d_tx_credit <= 1'b0;
        credits_owed <= credits_owed + (credit_delay[2] ? 1 : 0) + ((active_cycles == 8) ? 8 : 0);
      end

      if (d2d_tx_valid === 1'b1) begin
        tx_flits <= tx_flits + 1;
        if (d2d_tx_header[1:0] == FLIT_INSTALL1) begin
          tx_installs <= tx_installs + 1;
          // ack slot {status, epoch, entry, lane} from the beat's header
          queue_rx({13'd0, 30'd0, {1'b0, d2d_tx_header[60:59], d2d_tx_header[58:54], d2d_tx_header[53:52]},
                    3'd1, REMOTE_DIE, 3'd0, FLIT_ACKS}, '0);
        end
      end

      if (rx_head != rx_tail && (rx_credits > 0 || d2d_rx_credit === 1'b1)) begin
        d2d_rx_valid <= 1'b1;
        d2d_rx_header <= rx_header_queue[rx_head % 16];
        d2d_rx_data <= rx_data_queue[rx_head % 16];
        rx_head <= rx_head + 1;
        rx_flits <= rx_flits + 1;
        rx_credits <= rx_credits - 1 + ((d2d_rx_credit === 1'b1) ? 1 : 0);
      end else begin
        d2d_rx_valid <= 1'b0;
        rx_credits <= rx_credits + ((d2d_rx_credit === 1'b1) ? 1 : 0);
      end
    end
  end

  // Directory
  int         dir_accepted = 0;
  int         dir_done = 0;

  always @(posedge core_clk) begin
    if (dir_cmd_valid && dir_cmd_ready === 1'b1) begin
      dir_accepted <= dir_accepted + 1;
      dir_cmd_valid <= 1'b0;
    end
    if (dir_done_valid === 1'b1) begin
      dir_done <= dir_done + 1;
    end
  end

  task automatic migrate(input logic [1:0] slice, input logic [ADDR_W-1:0] address);
    // tag, opcode, slice, new slice, new die, address
    dir_cmd_data <= {14'(slice) + 14'd100, DIR_MIGRATE, slice, 2'd0, REMOTE_DIE, address};
    dir_cmd_valid <= 1'b1;
    @(posedge core_clk);
    while (dir_cmd_valid) begin
      @(posedge core_clk);
    end
  endtask

  task automatic request(input int slice, input logic [1:0] op, input logic [ADDR_W-1:0] address);
    request_op[slice] <= op;
    request_addr[slice] <= address;
    request_start[slice] <= 1'b1;
    @(posedge core_clk);
    request_start[slice] <= 1'b0;
  endtask

  // Ring
  int         ring_responses = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      ring_in_valid <= 1'b0;
    end
    if (ring_out_valid === 1'b1 && ring_out_data[46] === 1'b1) begin
      ring_responses <= ring_responses + 1;
    end
  end

  task automatic ring_read(input logic [11:0] address);
    // node, write, response, status, address, data
    ring_in_data <= {RING_NODE_ID, 1'b0, 1'b0, 2'd0, address, 32'd0};
    ring_in_valid <= 1'b1;
    @(posedge ring_clk);
    while (ring_in_valid) begin
      @(posedge ring_clk);
    end
  endtask

  // Power-up epoch
  // The epoch has no reset by design and works from any power-up value, but
  // four-state simulation keeps it unknown for good, and every ack then fails
  // to match. The bench gives it a value until the resets are released.
  initial begin
`ifdef XPROP_NETLIST
    force dut.u_registers.\epoch_gray[0]_reg .QN = 1'b1;
    force dut.u_registers.\epoch_gray[1]_reg .QN = 1'b1;
`else
    force dut.u_registers.epoch_gray = '0;
`endif
    wait (core_active);
    @(posedge core_clk);
    #0.1;
`ifdef XPROP_NETLIST
    release dut.u_registers.\epoch_gray[0]_reg .QN;
    release dut.u_registers.\epoch_gray[1]_reg .QN;
`else
    release dut.u_registers.epoch_gray;
`endif
  end

  // Sequence
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    for (int n = 0; n < 4; n++) begin
      request_op[n] = 2'd0;
      request_addr[n] = '0;
    end

    // both resets held for some ring cycles, then released together
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_active = 1'b1;
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join

    // idle
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // transfers: one migration per lane, racing requests, an install from the remote die, ring reads
    fork
      begin
        for (int n = 0; n < 4; n++) begin
          migrate(2'(n), 40'h12_3456_7800 + 40'(n));
        end
      end
      begin
        repeat (12) @(posedge core_clk);
        request(1, REQ_WRITE, 40'h12_3456_7801);
        request(2, REQ_READ, 40'h12_3456_7802);
        request(0, REQ_READ, 40'h00_0000_0042);
      end
      begin
        repeat (20) @(posedge core_clk);
        // beat 0: address, new slice 2, source lane 1, entry 3, epoch 0
        queue_rx({4'd0, 1'b0, 2'd0, 5'd3, 2'd1, 2'd2, 40'h55_0000_0001, REMOTE_DIE, 3'd0, FLIT_INSTALL0},
                 clean_beat(0));
        // beat 1 of the same install, no acks riding
        queue_rx({3'd0, 2'd0, 5'd3, 2'd1, 1'b0, 40'd0, 3'd0, REMOTE_DIE, 3'd0, FLIT_INSTALL1}, clean_beat(1));
      end
      begin
        ring_read(12'h000);
        ring_read(12'h010);
      end
    join
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    $display("xprop: samples %0d unknown %0d", samples, unknown);
    $display("xprop: traffic dir_accepted %0d dir_done %0d tx_flits %0d tx_installs %0d rx_flits %0d slice_commands %0d slice_write_beats %0d slice_responses %0d ring_responses %0d",
             dir_accepted, dir_done, tx_flits, tx_installs, rx_flits,
             commands[0] + commands[1] + commands[2] + commands[3],
             write_beats[0] + write_beats[1] + write_beats[2] + write_beats[3],
             responses[0] + responses[1] + responses[2] + responses[3], ring_responses);
    $finish;
  end

  // a hung handshake must not hang the run
  initial begin
    #5000;
    $display("xprop: samples %0d unknown %0d", samples, unknown);
    $display("xprop: time-out at core cycle %0d", cycle);
    $finish;
  end

endmodule
