// Top-level testbench of the line migration unit
module lmu_tb;
  import lmu_pkg::*;
  import lmu_bench_pkg::*;

  // Longest remote round trip at which one lane alone still streams. An entry may live
  // 2 x TRACKER_DEPTH cycles, of which the lane's own are 23 + R. R counts from the slice taking
  // the read to beat 0 at sliceN_rd, and the slice model gives R = 5 with a read latency of 4.
  localparam int READ_CYCLES = 5;
  localparam int ACK_WINDOW_CYCLES = 2 * TRACKER_DEPTH - 23 - READ_CYCLES;

  localparam int OWN_DIE = 2;
  localparam int FAR_DIE = 5;
  localparam int OTHER_DIE = 6;
  localparam int RING_PERIOD_NS = 10;

  real period_ns = 0.943;
  string test = "workload";
  int seed = 1;
  longint watchdog_cycles = 8000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_sync1 = 1'b0;
  int core_reset_cycles = 1;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  wire core_in_reset = core_reset_cycles > 0;
  wire ring_in_reset = !ring_sync2;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // The unit's own reset synchronizers act on the second edge; these mirror them. A core reset
  // lasts at least three cycles, however short the pulse.
  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_reset_cycles <= (!core_sync1 || (core_reset_cycles > 0 && core_reset_cycles < 3)) ? core_reset_cycles + 1 : 0;
  end

  always @(posedge ring_clk) begin
    ring_sync1 <= ring_rst_n;
    ring_sync2 <= ring_sync1;
  end

  always @(negedge core_clk) begin
    lmu_ref_model::now++;
  end

  // ports
  logic [TOP_CHAINS-1:0] scan_out;
  logic                    slice_cmd_valid [4];
  logic                    slice_cmd_ready [4];
  logic [1:0]              slice_cmd_op [4];
  logic [ADDR_W-1:0]       slice_cmd_addr [4];
  logic                    slice_rd_valid [4];
  logic                    slice_rd_ready [4];
  logic [BEAT_W-1:0]       slice_rd_data [4];
  logic                    slice_wr_valid [4];
  logic                    slice_wr_ready [4];
  logic [BEAT_W-1:0]       slice_wr_data [4];
  logic                    slice_req_valid [4];
  logic                    slice_req_ready [4];
  logic [1:0]              slice_req_op [4];
  logic [ADDR_W-1:0]       slice_req_addr [4];
  logic [REQ_TAG_W-1:0]    slice_req_tag [4];
  logic                    slice_rsp_valid [4];
  logic                    slice_rsp_ready [4];
  logic [1:0]              slice_rsp_kind [4];
  logic                    slice_rsp_outcome [4];
  logic [REQ_TAG_W-1:0]    slice_rsp_tag [4];
  logic                    dir_cmd_valid;
  logic                    dir_cmd_ready;
  logic [DIR_CMD_W-1:0]    dir_cmd_data;
  logic                    dir_done_valid;
  logic                    dir_done_ready;
  logic [DIR_DONE_W-1:0]   dir_done_data;
  logic                    d2d_tx_valid;
  logic [HDR_W-1:0]        d2d_tx_header;
  logic [BEAT_W-1:0]       d2d_tx_data;
  logic                    d2d_tx_credit;
  logic                    d2d_rx_valid;
  logic [HDR_W-1:0]        d2d_rx_header;
  logic [BEAT_W-1:0]       d2d_rx_data;
  logic                    d2d_rx_credit;
  logic                    ring_in_valid;
  logic                    ring_in_ready;
  logic [RING_W-1:0]       ring_in_data;
  logic                    ring_out_valid;
  logic                    ring_out_ready;
  logic [RING_W-1:0]       ring_out_data;

  lmu_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .slice0_cmd_valid(slice_cmd_valid[0]),
    .slice0_cmd_ready(slice_cmd_ready[0]),
    .slice0_cmd_op(slice_cmd_op[0]),
    .slice0_cmd_addr(slice_cmd_addr[0]),
    .slice0_rd_valid(slice_rd_valid[0]),
    .slice0_rd_ready(slice_rd_ready[0]),
    .slice0_rd_data(slice_rd_data[0]),
    .slice0_wr_valid(slice_wr_valid[0]),
    .slice0_wr_ready(slice_wr_ready[0]),
    .slice0_wr_data(slice_wr_data[0]),
    .slice0_req_valid(slice_req_valid[0]),
    .slice0_req_ready(slice_req_ready[0]),
    .slice0_req_op(slice_req_op[0]),
    .slice0_req_addr(slice_req_addr[0]),
    .slice0_req_tag(slice_req_tag[0]),
    .slice0_rsp_valid(slice_rsp_valid[0]),
    .slice0_rsp_ready(slice_rsp_ready[0]),
    .slice0_rsp_kind(slice_rsp_kind[0]),
    .slice0_rsp_outcome(slice_rsp_outcome[0]),
    .slice0_rsp_tag(slice_rsp_tag[0]),
    .slice1_cmd_valid(slice_cmd_valid[1]),
    .slice1_cmd_ready(slice_cmd_ready[1]),
    .slice1_cmd_op(slice_cmd_op[1]),
    .slice1_cmd_addr(slice_cmd_addr[1]),
    .slice1_rd_valid(slice_rd_valid[1]),
    .slice1_rd_ready(slice_rd_ready[1]),
    .slice1_rd_data(slice_rd_data[1]),
    .slice1_wr_valid(slice_wr_valid[1]),
    .slice1_wr_ready(slice_wr_ready[1]),
    .slice1_wr_data(slice_wr_data[1]),
    .slice1_req_valid(slice_req_valid[1]),
    .slice1_req_ready(slice_req_ready[1]),
    .slice1_req_op(slice_req_op[1]),
    .slice1_req_addr(slice_req_addr[1]),
    .slice1_req_tag(slice_req_tag[1]),
    .slice1_rsp_valid(slice_rsp_valid[1]),
    .slice1_rsp_ready(slice_rsp_ready[1]),
    .slice1_rsp_kind(slice_rsp_kind[1]),
    .slice1_rsp_outcome(slice_rsp_outcome[1]),
    .slice1_rsp_tag(slice_rsp_tag[1]),
    .slice2_cmd_valid(slice_cmd_valid[2]),
    .slice2_cmd_ready(slice_cmd_ready[2]),
    .slice2_cmd_op(slice_cmd_op[2]),
    .slice2_cmd_addr(slice_cmd_addr[2]),
    .slice2_rd_valid(slice_rd_valid[2]),
    .slice2_rd_ready(slice_rd_ready[2]),
    .slice2_rd_data(slice_rd_data[2]),
    .slice2_wr_valid(slice_wr_valid[2]),
    .slice2_wr_ready(slice_wr_ready[2]),
    .slice2_wr_data(slice_wr_data[2]),
    .slice2_req_valid(slice_req_valid[2]),
    .slice2_req_ready(slice_req_ready[2]),
    .slice2_req_op(slice_req_op[2]),
    .slice2_req_addr(slice_req_addr[2]),
    .slice2_req_tag(slice_req_tag[2]),
    .slice2_rsp_valid(slice_rsp_valid[2]),
    .slice2_rsp_ready(slice_rsp_ready[2]),
    .slice2_rsp_kind(slice_rsp_kind[2]),
    .slice2_rsp_outcome(slice_rsp_outcome[2]),
    .slice2_rsp_tag(slice_rsp_tag[2]),
    .slice3_cmd_valid(slice_cmd_valid[3]),
    .slice3_cmd_ready(slice_cmd_ready[3]),
    .slice3_cmd_op(slice_cmd_op[3]),
    .slice3_cmd_addr(slice_cmd_addr[3]),
    .slice3_rd_valid(slice_rd_valid[3]),
    .slice3_rd_ready(slice_rd_ready[3]),
    .slice3_rd_data(slice_rd_data[3]),
    .slice3_wr_valid(slice_wr_valid[3]),
    .slice3_wr_ready(slice_wr_ready[3]),
    .slice3_wr_data(slice_wr_data[3]),
    .slice3_req_valid(slice_req_valid[3]),
    .slice3_req_ready(slice_req_ready[3]),
    .slice3_req_op(slice_req_op[3]),
    .slice3_req_addr(slice_req_addr[3]),
    .slice3_req_tag(slice_req_tag[3]),
    .slice3_rsp_valid(slice_rsp_valid[3]),
    .slice3_rsp_ready(slice_rsp_ready[3]),
    .slice3_rsp_kind(slice_rsp_kind[3]),
    .slice3_rsp_outcome(slice_rsp_outcome[3]),
    .slice3_rsp_tag(slice_rsp_tag[3]),
    .dir_cmd_valid(dir_cmd_valid),
    .dir_cmd_ready(dir_cmd_ready),
    .dir_cmd_data(dir_cmd_data),
    .dir_done_valid(dir_done_valid),
    .dir_done_ready(dir_done_ready),
    .dir_done_data(dir_done_data),
    .d2d_tx_valid(d2d_tx_valid),
    .d2d_tx_header(d2d_tx_header),
    .d2d_tx_data(d2d_tx_data),
    .d2d_tx_credit(d2d_tx_credit),
    .d2d_rx_valid(d2d_rx_valid),
    .d2d_rx_header(d2d_rx_header),
    .d2d_rx_data(d2d_rx_data),
    .d2d_rx_credit(d2d_rx_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  // environment
  for (genvar n = 0; n < 4; n++) begin : slices
    lmu_slice_model #(.INDEX(n)) model (
      .clk(core_clk),
      .in_reset(core_in_reset),
      .cmd_valid(slice_cmd_valid[n]),
      .cmd_ready(slice_cmd_ready[n]),
      .cmd_op(slice_cmd_op[n]),
      .cmd_addr(slice_cmd_addr[n]),
      .rd_valid(slice_rd_valid[n]),
      .rd_ready(slice_rd_ready[n]),
      .rd_data(slice_rd_data[n]),
      .wr_valid(slice_wr_valid[n]),
      .wr_ready(slice_wr_ready[n]),
      .wr_data(slice_wr_data[n]),
      .req_valid(slice_req_valid[n]),
      .req_ready(slice_req_ready[n]),
      .req_op(slice_req_op[n]),
      .req_addr(slice_req_addr[n]),
      .req_tag(slice_req_tag[n]),
      .rsp_valid(slice_rsp_valid[n]),
      .rsp_ready(slice_rsp_ready[n]),
      .rsp_kind(slice_rsp_kind[n]),
      .rsp_outcome(slice_rsp_outcome[n]),
      .rsp_tag(slice_rsp_tag[n])
    );
  end

  lmu_dir_driver dir (
    .clk(core_clk),
    .in_reset(core_in_reset),
    .cmd_valid(dir_cmd_valid),
    .cmd_ready(dir_cmd_ready),
    .cmd_data(dir_cmd_data),
    .done_valid(dir_done_valid),
    .done_ready(dir_done_ready),
    .done_data(dir_done_data)
  );

  lmu_remote_die remote (
    .clk(core_clk),
    .in_reset(core_in_reset),
    .tx_valid(d2d_tx_valid),
    .tx_header(d2d_tx_header),
    .tx_data(d2d_tx_data),
    .tx_credit(d2d_tx_credit),
    .rx_valid(d2d_rx_valid),
    .rx_header(d2d_rx_header),
    .rx_data(d2d_rx_data),
    .rx_credit(d2d_rx_credit)
  );

  lmu_ring_master ring (
    .clk(ring_clk),
    .in_reset(ring_in_reset),
    .in_valid(ring_in_valid),
    .in_ready(ring_in_ready),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_ready(ring_out_ready),
    .out_data(ring_out_data)
  );

  // ports while the core is in reset and as it leaves it
  int reset_samples = 0;
  int out_of_reset = 0;
  bit core_started = 1'b0;

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      reset_samples++;
      out_of_reset = 0;
      if (reset_samples == 1 && core_started) begin
        lmu_ref_model::note_core_reset();
      end
      if (core_started || reset_samples > 3) begin
        for (int n = 0; n < 4; n++) begin
          if (slice_cmd_valid[n] !== 1'b0 || slice_wr_valid[n] !== 1'b0 || slice_rsp_valid[n] !== 1'b0
              || slice_req_ready[n] !== 1'b0 || slice_rd_ready[n] !== 1'b0) begin
            lmu_ref_model::fail($sformatf("slice %0d port not idle during core reset", n));
          end
        end
        if (dir_cmd_ready !== 1'b0 || dir_done_valid !== 1'b0 || d2d_tx_valid !== 1'b0 || d2d_rx_credit !== 1'b0) begin
          lmu_ref_model::fail("directory or adapter port not idle during core reset");
        end
      end
    end else begin
      if (out_of_reset == 0) begin
        for (int n = 0; n < 4; n++) begin
          if (slice_req_ready[n] !== 1'b1) begin
            lmu_ref_model::fail($sformatf("slice %0d request port not ready in the first cycle after reset", n));
          end
        end
        if (dir_cmd_ready !== 1'b1) begin
          lmu_ref_model::fail("directory command port not ready in the first cycle after reset");
        end
      end
      if (out_of_reset < RX_CREDITS && d2d_rx_credit !== 1'b1) begin
        lmu_ref_model::fail($sformatf("no receive credit in cycle %0d after reset", out_of_reset));
      end
      out_of_reset++;
      reset_samples = 0;
      core_started = 1'b1;
    end
  end

  // Request-to-response bound, in every run. The first response to a request accepted in cycle t is
  // on the port in cycle t+3. Later is allowed only behind responses that the slice left waiting, so
  // in every cycle the oldest request past t+3 must have its pass or hold on the port, unless a
  // release that the slice refused in the cycle before still holds the port.
  for (genvar n = 0; n < 4; n++) begin : response_bound
    longint accepted[$];
    logic [REQ_TAG_W-1:0] tags[$];
    bit release_refused = 1'b0;

    always @(posedge core_clk) begin
      if (core_in_reset) begin
        accepted.delete();
        tags.delete();
        release_refused = 1'b0;
      end else begin
        if (accepted.size() > 0 && lmu_ref_model::now >= accepted[0] + 3) begin
          if (slice_rsp_valid[n] === 1'b1 && slice_rsp_kind[n] !== RSP_RELEASE) begin
            if (slice_rsp_tag[n] !== tags[0]) begin
              lmu_ref_model::fail($sformatf("slice %0d: response for tag %0d on the port while tag %0d, accepted in cycle %0d, waits",
                n, slice_rsp_tag[n], tags[0], accepted[0]));
            end
          end else if (!(slice_rsp_valid[n] === 1'b1 && release_refused)) begin
            lmu_ref_model::fail($sformatf("slice %0d: no pass or hold for tag %0d by cycle %0d, %0d cycles after its request",
              n, tags[0], lmu_ref_model::now, lmu_ref_model::now - accepted[0]));
          end
        end
        if (slice_rsp_valid[n] === 1'b1 && slice_rsp_ready[n] === 1'b1 && slice_rsp_kind[n] !== RSP_RELEASE
            && accepted.size() > 0) begin
          void'(accepted.pop_front());
          void'(tags.pop_front());
        end
        release_refused = slice_rsp_valid[n] === 1'b1 && slice_rsp_ready[n] !== 1'b1 && slice_rsp_kind[n] === RSP_RELEASE;
        if (slice_req_valid[n] === 1'b1 && slice_req_ready[n] === 1'b1) begin
          accepted.push_back(lmu_ref_model::now);
          tags.push_back(slice_req_tag[n]);
        end
      end
    end
  end

  // times at which the epoch steps, the first cycle of every core reset
  realtime epoch_steps[$];
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_in_reset && !reset_seen) begin
      epoch_steps.push_back($realtime);
    end
    reset_seen <= core_in_reset;
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    while (lmu_ref_model::now < watchdog_cycles) begin
      @(posedge core_clk);
    end
    lmu_ref_model::fail($sformatf("watchdog: test %s still running after %0d cycles (adapter: %0d receive credits, %0d installs and %0d answers waiting, %s)",
      test, watchdog_cycles, remote.rx_credits, remote.installs.size(), remote.answers.size(), remote.sending ? "sending" : "idle"));
    $finish;
  end

  // common tasks
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // settings change between edges, so every model sees them at the same edge
  task automatic settle();
    @(negedge core_clk);
  endtask

  // just after the edge of cycle t, so that a setting made now is sampled at t+1
  task automatic at_cycle(input longint t);
    while (lmu_ref_model::now < t) begin
      @(posedge core_clk);
    end
    settle();
  endtask

  int address_count = 0;

  function automatic addr_t fresh_addr();
    address_count++;
    return {16'($urandom), 24'(address_count)};
  endfunction

  function automatic addr_t new_line(input int slice);
    addr_t addr;
    addr = fresh_addr();
    lmu_ref_model::home_lines[slice][addr] = random_line();
    return addr;
  endfunction

  // a line whose beat 1 data is the complement of beat 0's
  function automatic addr_t complement_line(input int slice);
    addr_t addr;
    line_t line;
    addr = fresh_addr();
    line = random_line();
    line.beat1 = encode_beat(~line.beat0[DATA_W-1:0]);
    lmu_ref_model::home_lines[slice][addr] = line;
    return addr;
  endfunction

  function automatic void upset_word(input int lane, input int macro, input int address, input logic [63:0] mask);
    upset_t u;
    u.lane = lane;
    u.macro = macro;
    u.address = address;
    u.mask = mask;
    u.applied = 1'b0;
    upsets.push_back(u);
    upsets_waiting++;
  endfunction

  function automatic addr_t migrate_new(input int slice, input int new_die, input int new_slice, input int delay);
    addr_t addr;
    addr = new_line(slice);
    dir.migrate(slice, addr, new_die, new_slice, delay);
    return addr;
  endfunction

  function automatic int migration_of(input addr_t addr);
    for (int i = lmu_ref_model::migrations.size() - 1; i >= 0; i--) begin
      if (lmu_ref_model::migrations[i].addr == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int landing_of(input addr_t addr);
    for (int i = lmu_ref_model::landings.size() - 1; i >= 0; i--) begin
      if (lmu_ref_model::landings[i].addr == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  // requests of one line at one slice accepted from cycle first on, oldest first
  function automatic void requests_of(input int slice, input addr_t addr, input longint first, output int found[$]);
    found.delete();
    foreach (lmu_ref_model::requests[i]) begin
      if (lmu_ref_model::requests[i].slice == slice && lmu_ref_model::requests[i].addr == addr
          && lmu_ref_model::requests[i].accept_cycle >= first) begin
        found.push_back(i);
      end
    end
  endfunction

  function automatic lmu_ref_model::plan_t plan_trip(input int round_trip);
    lmu_ref_model::plan_t plan;
    plan = lmu_ref_model::plan_of('0);
    plan.round_trip = round_trip;
    return plan;
  endfunction

  task automatic wait_done(input addr_t addr, input int limit);
    int waited;
    waited = 0;
    while (migration_of(addr) < 0 || !lmu_ref_model::migrations[migration_of(addr)].done) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        lmu_ref_model::fail($sformatf("line %h not completed in %0d cycles", addr, limit));
        return;
      end
    end
  endtask

  function automatic void slice_issue(input int slice, input int op, input addr_t addr, input int delay);
    case (slice)
      0: slices[0].model.issue(op, addr, delay);
      1: slices[1].model.issue(op, addr, delay);
      2: slices[2].model.issue(op, addr, delay);
      default: slices[3].model.issue(op, addr, delay);
    endcase
  endfunction

  function automatic void slice_stalls(input int slice, input int cmd, input int wr, input int rsp);
    case (slice)
      0: begin slices[0].model.cmd_stall_pct = cmd; slices[0].model.wr_stall_pct = wr; slices[0].model.rsp_stall_pct = rsp; end
      1: begin slices[1].model.cmd_stall_pct = cmd; slices[1].model.wr_stall_pct = wr; slices[1].model.rsp_stall_pct = rsp; end
      2: begin slices[2].model.cmd_stall_pct = cmd; slices[2].model.wr_stall_pct = wr; slices[2].model.rsp_stall_pct = rsp; end
      default: begin slices[3].model.cmd_stall_pct = cmd; slices[3].model.wr_stall_pct = wr; slices[3].model.rsp_stall_pct = rsp; end
    endcase
  endfunction

  function automatic void slice_block(input int slice, input bit cmd, input bit wr, input bit rsp);
    case (slice)
      0: begin slices[0].model.cmd_block = cmd; slices[0].model.wr_block = wr; slices[0].model.rsp_block = rsp; end
      1: begin slices[1].model.cmd_block = cmd; slices[1].model.wr_block = wr; slices[1].model.rsp_block = rsp; end
      2: begin slices[2].model.cmd_block = cmd; slices[2].model.wr_block = wr; slices[2].model.rsp_block = rsp; end
      default: begin slices[3].model.cmd_block = cmd; slices[3].model.wr_block = wr; slices[3].model.rsp_block = rsp; end
    endcase
  endfunction

  function automatic void slice_hold_cmd(input int slice, input bit hold);
    case (slice)
      0: slices[0].model.cmd_block = hold;
      1: slices[1].model.cmd_block = hold;
      2: slices[2].model.cmd_block = hold;
      default: slices[3].model.cmd_block = hold;
    endcase
  endfunction

  function automatic void slice_hold_rsp(input int slice, input bit hold);
    case (slice)
      0: slices[0].model.rsp_block = hold;
      1: slices[1].model.rsp_block = hold;
      2: slices[2].model.rsp_block = hold;
      default: slices[3].model.rsp_block = hold;
    endcase
  endfunction

  function automatic void slice_retry(input int delay);
    slices[0].model.retry_delay = delay;
    slices[1].model.retry_delay = delay;
    slices[2].model.retry_delay = delay;
    slices[3].model.retry_delay = delay;
  endfunction

  function automatic void slice_requests(input int slice, input int pct, input addr_t addr);
    case (slice)
      0: begin slices[0].model.request_pct = pct; slices[0].model.request_pool.push_back(addr); end
      1: begin slices[1].model.request_pct = pct; slices[1].model.request_pool.push_back(addr); end
      2: begin slices[2].model.request_pct = pct; slices[2].model.request_pool.push_back(addr); end
      default: begin slices[3].model.request_pct = pct; slices[3].model.request_pool.push_back(addr); end
    endcase
  endfunction

  function automatic void slice_inject(input int slice, input addr_t addr, input int beat, input int word,
      input int flips, input int first_bit);
    case (slice)
      0: slices[0].model.inject(addr, beat, word, flips, first_bit);
      1: slices[1].model.inject(addr, beat, word, flips, first_bit);
      2: slices[2].model.inject(addr, beat, word, flips, first_bit);
      default: slices[3].model.inject(addr, beat, word, flips, first_bit);
    endcase
  endfunction

  function automatic void slice_latency(input int slice, input int low, input int high);
    case (slice)
      0: begin slices[0].model.read_latency_min = low; slices[0].model.read_latency_max = high; end
      1: begin slices[1].model.read_latency_min = low; slices[1].model.read_latency_max = high; end
      2: begin slices[2].model.read_latency_min = low; slices[2].model.read_latency_max = high; end
      default: begin slices[3].model.read_latency_min = low; slices[3].model.read_latency_max = high; end
    endcase
  endfunction

  function automatic void stop_requests();
    slices[0].model.request_pct = 0;
    slices[1].model.request_pct = 0;
    slices[2].model.request_pct = 0;
    slices[3].model.request_pct = 0;
  endfunction

  function automatic bit slices_idle();
    return slices[0].model.idle() && slices[1].model.idle() && slices[2].model.idle() && slices[3].model.idle();
  endfunction

  function automatic int unanswered_landings();
    int count;
    count = 0;
    foreach (lmu_ref_model::landings[i]) begin
      if (!lmu_ref_model::landings[i].dropped && lmu_ref_model::landings[i].beat0_cycle >= 0
          && lmu_ref_model::landings[i].answers == 0 && !lmu_ref_model::lapsed(i)
          && !lmu_ref_model::answer_void(i)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_idle(input int limit);
    drain(limit);
    cycles(16);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    stop_requests();
    while (!(dir.idle() && lmu_ref_model::outstanding_commands() == 0 && slices_idle() && remote.idle()
        && unanswered_landings() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        lmu_ref_model::fail($sformatf("traffic did not drain in %0d cycles: %0d commands, %0d landings open, slices %s, adapter %s",
          limit, lmu_ref_model::outstanding_commands(), unanswered_landings(), slices_idle() ? "idle" : "busy",
          remote.idle() ? "idle" : "busy"));
        return;
      end
    end
  endtask

  // register access
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    logic [1:0] status;
    ring.read(addr, status, value);
    if (status != RING_OK) begin
      lmu_ref_model::fail($sformatf("ring read of %h answered with status %0d", addr, status));
    end
  endtask

  task automatic configure(input int nack_limit, input int ack_timeout);
    ring.write(REG_NACK_LIMIT, nack_limit);
    ring.write(REG_ACK_TIMEOUT, ack_timeout);
    cycles(30);
    lmu_ref_model::nack_limit = nack_limit;
    lmu_ref_model::ack_timeout = ack_timeout;
  endtask

  task automatic power_on();
    `ifdef STEPPING_B0
    lmu_ref_model::stepping_b0 = 1'b1;
    `endif
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    // the core takes the ring's configuration as it leaves reset
    ring.write(REG_DIE_ID, OWN_DIE);
    lmu_ref_model::die_id = OWN_DIE;
    settle();
    core_rst_n = 1'b1;
    cycles(4);
    // the lanes take no command until the answers to installs sent before the reset have come
    watchdog_cycles += ANSWER_LIFE + 8;
    cycles(ANSWER_LIFE + 8);
  endtask

  task automatic core_reset(input int length);
    settle();
    core_rst_n = 1'b0;
    cycles(length);
    settle();
    core_rst_n = 1'b1;
  endtask

  // Power-up reset of this die alone: both pins low together, the ring released first so that
  // DIE_ID is written before the core leaves reset. The ring reset clears CORE_RESETS_BUSY, so the
  // power-up's own core reset may or may not stay counted.
  task automatic power_up_reset(input int length);
    settle();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(length);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring.write(REG_DIE_ID, OWN_DIE);
    lmu_ref_model::die_id = OWN_DIE;
    lmu_ref_model::nack_limit = 3;
    lmu_ref_model::ack_timeout = 64;
    lmu_ref_model::core_resets_busy_min = 0;
    lmu_ref_model::core_resets_busy_max = 1;
    settle();
    core_rst_n = 1'b1;
    cycles(4);
  endtask

  // the count crosses into the ring domain after the reset, so it is read a while later
  task automatic check_busy_count(input string what);
    logic [31:0] value;
    cycles(100);
    reg_read(REG_CORE_RESETS_BUSY, value);
    if (int'(value) < lmu_ref_model::core_resets_busy_min || int'(value) > lmu_ref_model::core_resets_busy_max) begin
      lmu_ref_model::fail($sformatf("CORE_RESETS_BUSY reads %0d after a reset with %s, expected %0d to %0d", value, what,
        lmu_ref_model::core_resets_busy_min, lmu_ref_model::core_resets_busy_max));
    end
  endtask

  // Each counter read costs a round trip into the core domain, so every run reads STATUS, the reset
  // count and the counters its traffic moves, and the broad runs read them all.
  function automatic void counters_of(input string name, output logic [11:0] counters[$]);
    case (name)
      "workload": counters = '{REG_MIGRATED, REG_LANDED, REG_RACE_SENT_WRITE, REG_CREDIT_LOW};
      "lane_window": counters = '{REG_MIGRATED, REG_ABANDONED, REG_STALE_ACKS, REG_CORRECTED};
      "mixed": counters = '{REG_MIGRATED, REG_LANDED, REG_CREDIT_LOW, REG_NACKS_SENT};
      "core_reset": counters = '{REG_MIGRATED, REG_ABANDONED, REG_LANDED, REG_LATE_ACKS};
      "credits": counters = '{REG_CREDIT_LOW, REG_MIGRATED, REG_LANDED, REG_STALE_ACKS};
      "races": counters = '{REG_RACE_SENT_WRITE, REG_MIGRATED, REG_ABANDONED, REG_LANDED};
      "move_back": counters = '{REG_MIGRATED, REG_LANDED, REG_RACE_SENT_WRITE, REG_NACKS_SENT};
      "buffer_upsets": counters = '{REG_CORRECTED, REG_MIGRATED, REG_ABANDONED, REG_STALE_ACKS};
      default: counters = '{REG_CORRECTED, REG_RACE_SENT_WRITE, REG_CREDIT_LOW, REG_MIGRATED, REG_ABANDONED,
        REG_STALE_ACKS, REG_LATE_ACKS, REG_NACKS_SENT, REG_LANDED};
    endcase
  endfunction

  // counters and state after the traffic has drained
  task automatic final_checks();
    int race_min;
    int race_max;
    logic [11:0] addrs[$];
    logic [1:0] statuses[$];
    logic [31:0] values[$];
    int low;
    int high;
    int count;
    counters_of(test, addrs);
    count = addrs.size();
    addrs.push_back(REG_STATUS);
    addrs.push_back(REG_CORE_RESETS_BUSY);
    lmu_ref_model::check_drained();
    lmu_ref_model::check_requests(race_min, race_max);
    ring.read_burst(addrs, statuses, values);
    foreach (addrs[i]) begin
      if (statuses[i] != RING_OK) begin
        lmu_ref_model::fail($sformatf("ring read of %h answered with status %0d", addrs[i], statuses[i]));
      end
    end
    for (int i = 0; i < count; i++) begin
      lmu_ref_model::counter_bounds(addrs[i], race_min, race_max, low, high);
      if (int'(values[i]) < low || int'(values[i]) > high || values[i][31:16] != 16'd0) begin
        lmu_ref_model::fail($sformatf("counter %h reads %0d, expected %0d to %0d", addrs[i], values[i], low, high));
      end
    end
    if (values[count][1] !== 1'b0 && !lmu_ref_model::answer_outstanding()) begin
      lmu_ref_model::fail("STATUS shows the unit busy after the traffic has drained");
    end
    if (values[count][0] !== 1'b1
        || (lmu_ref_model::epoch >= 0 && int'(values[count][3:2]) != lmu_ref_model::epoch)) begin
      lmu_ref_model::fail($sformatf("STATUS reads %h when idle, expected epoch %0d and the core out of reset",
        values[count], lmu_ref_model::epoch));
    end
    if (int'(values[count + 1]) < lmu_ref_model::core_resets_busy_min
        || int'(values[count + 1]) > lmu_ref_model::core_resets_busy_max) begin
      lmu_ref_model::fail($sformatf("CORE_RESETS_BUSY reads %0d, expected %0d to %0d", values[count + 1],
        lmu_ref_model::core_resets_busy_min, lmu_ref_model::core_resets_busy_max));
    end
  endtask

  function automatic void summary();
    int moved;
    int abandoned;
    int held;
    int passed;
    int landed;
    moved = 0;
    abandoned = 0;
    held = 0;
    passed = 0;
    landed = 0;
    foreach (lmu_ref_model::migrations[i]) begin
      if (lmu_ref_model::migrations[i].status == 0) moved++;
      if (lmu_ref_model::migrations[i].status >= 3) abandoned++;
    end
    foreach (lmu_ref_model::requests[i]) begin
      if (lmu_ref_model::requests[i].first_kind == int'(RSP_HOLD)) held++;
      if (lmu_ref_model::requests[i].first_kind == int'(RSP_PASS)) passed++;
    end
    foreach (lmu_ref_model::landings[i]) begin
      if (lmu_ref_model::landings[i].committed) landed++;
    end
    $display("test %s: %0d commands, %0d moved, %0d abandoned; %0d installs received, %0d landed; %0d requests held, %0d passed; %0d cycles",
      test, lmu_ref_model::migrations.size(), moved, abandoned, lmu_ref_model::landings.size(), landed, held, passed,
      lmu_ref_model::now);
  endfunction

  function automatic real per_line(input longint times[$], input int first, input int last);
    if (times.size() <= last) begin
      lmu_ref_model::fail($sformatf("only %0d lines to measure, need %0d", times.size(), last + 1));
      return 99.0;
    end
    return real'(times[last] - times[first]) / real'(last - first);
  endfunction

  // Cycles per line once the sends repeat: the shortest k for which every k
  // successive lines from the first given up to the stream's end span the same cycles.
  function automatic real steady_per_line(input longint times[$], input int first);
    int last;
    last = times.size() - 5;
    for (int k = 1; last - 2 * k >= first; k++) begin
      bit steady;
      steady = 1'b1;
      for (int j = first; j < last - k; j++) begin
        if (times[j + k] - times[j] != times[last] - times[last - k]) begin
          steady = 1'b0;
        end
      end
      if (steady) begin
        return real'(times[last] - times[last - k]) / real'(k);
      end
    end
    lmu_ref_model::fail($sformatf("no steady state in %0d sends", times.size()));
    return 99.0;
  endfunction

  function automatic void commit_times(output longint times[$], input int first = 0);
    times.delete();
    foreach (lmu_ref_model::landings[i]) begin
      if (i >= first && lmu_ref_model::landings[i].committed) begin
        times.push_back(lmu_ref_model::landings[i].commit_cycle);
      end
    end
    times.sort();
  endfunction

  task automatic stream_in(input int count, input int source_die, input int delay);
    for (int i = 0; i < count; i++) begin
      remote_install_t o;
      o = remote.make_install(source_die, fresh_addr(), i % 4);
      o.not_before = lmu_ref_model::now + delay;
      remote.send(o);
    end
  endtask

  // sustained installs out and in between the same two dies
  task automatic test_workload();
    longint inbound[$];
    real outbound_rate;
    real inbound_rate;
    power_on();
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 4; k++) begin
        slice_requests(n, 2, new_line(n));
      end
    end
    for (int i = 0; i < 160; i++) begin
      void'(migrate_new(i % 4, FAR_DIE, $urandom_range(0, 3), 0));
    end
    stream_in(160, FAR_DIE, 0);
    cycles(100);
    begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[1] !== 1'b1) begin
        lmu_ref_model::fail("STATUS does not show the unit busy in mid-traffic");
      end
    end
    cycles(100);
    stop_requests();
    wait_idle(4000);
    outbound_rate = per_line(remote.tx_install_cycles, 30, 130);
    commit_times(inbound);
    inbound_rate = per_line(inbound, 30, 130);
    $display("FIGURE outbound_cycles_per_line %0.3f", outbound_rate);
    $display("FIGURE inbound_cycles_per_line %0.3f", inbound_rate);
    if (outbound_rate > 2.0) begin
      lmu_ref_model::fail($sformatf("outbound takes %0.3f cycles per line, at most 2.0 allowed", outbound_rate));
    end
    if (inbound_rate > 2.0) begin
      lmu_ref_model::fail($sformatf("inbound takes %0.3f cycles per line, at most 2.0 allowed", inbound_rate));
    end
    stream_both_ways(FAR_DIE, 2.0, "stream_inbound_cycles_per_line");
  endtask

  function automatic bit landing_answered(input int index);
    return index < lmu_ref_model::landings.size()
      && (lmu_ref_model::landings[index].answers > 0 || lmu_ref_model::landings[index].dropped);
  endfunction

  // Long stream both ways: 600 migrations round-robin over the lanes, each of a line of its lane's
  // slice to the far die, and from the same cycle 600 installs from the source die for random
  // slices, back to back. The far die acks 8 to 10 cycles after beat 1, in the beats 1 of its own
  // installs or else in ack flits after at most 16 cycles, and the adapter returns credits at once.
  // A landed line whose check is answered busy waits for the inbound partition's next retry tick,
  // which shows in the middle of the stream, so the rate is taken over lines 100 to 500.
  task automatic stream_both_ways(input int source_die, input real limit, input string figure);
    localparam int LINES = 600;
    longint inbound[$];
    int first;
    int round_trip;
    int pack_wait;
    int credit_delay;
    real rate;
    round_trip = remote.round_trip;
    pack_wait = remote.ack_pack_wait;
    credit_delay = remote.credit_delay;
    remote.round_trip = 8;
    remote.ack_pack_wait = 16;
    remote.credit_delay = 1;
    watchdog_cycles += 4 * LINES;
    settle();
    first = lmu_ref_model::landings.size();
    for (int i = 0; i < LINES; i++) begin
      void'(migrate_new(i % 4, FAR_DIE, $urandom_range(0, 3), 0));
    end

    // The remote die has 128 install entries and reuses one only once its install is answered.
    // The queue is kept short, so the identity is taken when the install is about to leave.
    for (int i = 0; i < LINES; i++) begin
      while (remote.installs.size() > 1 || (i >= 128 && !landing_answered(first + i - 128))) begin
        @(posedge core_clk);
      end
      remote.send(remote.make_install(source_die, fresh_addr(), $urandom_range(0, 3)));
    end
    wait_idle(4 * LINES);
    remote.round_trip = round_trip;
    remote.ack_pack_wait = pack_wait;
    remote.credit_delay = credit_delay;
    commit_times(inbound, first);
    rate = per_line(inbound, 100, 500);
    $display("FIGURE %s %0.3f", figure, rate);
    if (rate > limit) begin
      lmu_ref_model::fail($sformatf("inbound in a long stream from die %0d takes %0.3f cycles per line, at most %0.2f allowed",
        source_die, rate, limit));
    end
  endtask

  // one lane alone with the remote acking at the edge of the lane's window
  task automatic test_lane_window();
    real rate;
    addr_t lines[$];
    int round_trip;
    power_on();

    // With its answers far off, a lane sends exactly TRACKER_DEPTH installs before it must wait.
    // Every entry holds two reads and is nacked, then half the lines are acked and the others
    // abandoned at the nack limit, the other way round in the second batch. The invalidations
    // queue up behind a stalled slice.
    configure(1, 64);
    for (int batch = 0; batch < 2; batch++) begin
      lines.delete();
      lmu_ref_model::most_unanswered[0] = 0;
      for (int i = 0; i < TRACKER_DEPTH + 2; i++) begin
        lmu_ref_model::plan_t plan;
        plan = plan_trip(44);
        plan.nacks = ((i + batch) % 2 == 0) ? -1 : 1;
        lines.push_back(new_line(0));
        lmu_ref_model::plans[lines[i]] = plan;
        dir.migrate(0, lines[i], FAR_DIE, i % 4, 0);
        slice_issue(0, int'(REQ_READ), lines[i], 12 + i);
      end
      foreach (lines[i]) begin
        slice_issue(0, int'(REQ_READ), lines[i], 40 + i);
      end
      while (migration_of(lines[1 - batch]) < 0 || !lmu_ref_model::migrations[migration_of(lines[1 - batch])].acked) begin
        @(posedge core_clk);
      end
      settle();
      slice_hold_cmd(0, 1'b1);
      cycles(24);
      settle();
      slice_hold_cmd(0, 1'b0);
      drain(800);
      if (lmu_ref_model::most_unanswered[0] != TRACKER_DEPTH) begin
        lmu_ref_model::fail($sformatf("lane 0 had at most %0d installs out, it holds %0d lines",
          lmu_ref_model::most_unanswered[0], TRACKER_DEPTH));
      end
    end
    // a run may stream at another round trip with +round_trip
    configure(3, 64);
    remote.tx_install_cycles.delete();
    round_trip = ACK_WINDOW_CYCLES;
    void'($value$plusargs("round_trip=%d", round_trip));
    remote.round_trip = round_trip;
    slice_latency(0, READ_CYCLES - 1, READ_CYCLES - 1);
    for (int i = 0; i < 64; i++) begin
      void'(migrate_new(0, FAR_DIE, i % 4, 0));
    end
    wait_idle(3000);
    rate = steady_per_line(remote.tx_install_cycles, 24);
    $display("FIGURE lane_cycles_per_line %0.3f", rate);
    if (rate > 2.0) begin
      lmu_ref_model::fail($sformatf("one lane takes %0.3f cycles per line with a %0d-cycle round trip, at most 2.0 allowed",
        rate, round_trip));
    end
  endtask

  // installs out to one die while another die sends installs in
  task automatic test_mixed();
    longint inbound[$];
    real rate;
    power_on();
    for (int i = 0; i < 120; i++) begin
      void'(migrate_new(i % 4, FAR_DIE, $urandom_range(0, 3), 0));
    end
    stream_in(120, OTHER_DIE, 0);
    wait_idle(4000);
    rate = per_line(remote.tx_install_cycles, 30, 100);
    commit_times(inbound);
    $display("FIGURE mixed_cycles_per_line %0.3f", rate);
    $display("FIGURE mixed_inbound_cycles_per_line %0.3f", per_line(inbound, 30, 100));
    if (rate > 2.29) begin
      lmu_ref_model::fail($sformatf("outbound with mixed destinations takes %0.3f cycles per line, at most 2.29 allowed", rate));
    end
    stream_both_ways(OTHER_DIE, 2.29, "mixed_stream_inbound_cycles_per_line");
    writes_turn_after_stall();
  endtask

  // The seven other dies stream installs in turn at full rate while slice 0 holds its writes for
  // the first 200 cycles, so checked lines pile up in the landing entries. Beat 0 takes the lowest
  // free entry, and the stream keeps refilling the low entries as their writes go. Once the slices
  // take every write, every landed line must be written within 1,000 cycles of its beat 1, so that
  // its answer falls under the rule that it is sent.
  task automatic writes_turn_after_stall();
    int per_die = 120;
    int dies[$];
    int first;
    int slowest;
    int waited;
    int late;
    remote_install_t o;
    void'($value$plusargs("stall_per_die=%d", per_die));
    watchdog_cycles += 7 * per_die * 4 + 4000;
    wait_idle(400);
    for (int d = 0; d < 8; d++) begin
      if (d != OWN_DIE) begin
        dies.push_back(d);
      end
    end
    first = lmu_ref_model::landings.size();
    slice_block(0, 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < per_die * dies.size(); i++) begin
      o = remote.make_install(dies[i % dies.size()], fresh_addr(), (i / dies.size()) % 4);
      remote.send(o);
    end
    cycles(200);
    slice_block(0, 1'b0, 1'b0, 1'b0);
    drain(7 * per_die * 4 + 2600);

    slowest = 0;
    late = 0;
    for (int i = first; i < lmu_ref_model::landings.size(); i++) begin
      if (!lmu_ref_model::landings[i].committed || lmu_ref_model::landings[i].beat1_cycle < 0) begin
        continue;
      end
      waited = int'(lmu_ref_model::landings[i].commit_cycle - lmu_ref_model::landings[i].beat1_cycle);
      if (waited > slowest) begin
        slowest = waited;
      end
      if (waited > ANSWER_KEPT - ANSWER_MARGIN) begin
        late++;
        if (late <= 4) begin
          lmu_ref_model::fail($sformatf("line %h from die %0d written %0d cycles after its beat 1, at most %0d allowed",
            lmu_ref_model::landings[i].addr, lmu_ref_model::landings[i].source_die, waited,
            ANSWER_KEPT - ANSWER_MARGIN));
        end
      end
    end
    $display("writes_turn_after_stall: %0d lines, the slowest written %0d cycles after its beat 1, %0d past the limit",
      lmu_ref_model::landings.size() - first, slowest, late);
  endtask

  // core reset alone in mid-traffic, a stale ack after it, and traffic in the first cycle after it;
  // then resets with nothing, one queued answer, one landing or one timed-out entry in flight, and
  // last core resets 2,000 cycles apart, then one-cycle pulses a few cycles apart, after a power-up
  task automatic test_core_reset();
    logic [1:0] status;
    logic [31:0] value;
    int old_epoch;
    int first;
    int index;
    addr_t after_reset;
    addr_t addr;
    remote_install_t o;
    lmu_ref_model::plan_t plan;
    power_on();
    for (int n = 0; n < 4; n++) begin
      slice_stalls(n, 20, 10, 0);
    end
    for (int i = 0; i < 24; i++) begin
      addr = migrate_new(i % 4, FAR_DIE, i % 4, 0);
      slice_requests(i % 4, 6, addr);
    end
    for (int i = 0; i < 16; i++) begin
      o = remote.make_install(FAR_DIE, fresh_addr(), i % 4);
      o.gap = $urandom_range(1, 8);
      remote.send(o);
    end
    cycles(70);

    old_epoch = lmu_ref_model::epoch;
    stop_requests();
    settle();
    core_rst_n = 1'b0;
    cycles(4);
    ring.read(REG_MIGRATED, status, value);
    if (status != RING_CORE_RESET) begin
      lmu_ref_model::fail($sformatf("counter read during core reset answered with status %0d", status));
    end
    ring.read(REG_STATUS, status, value);
    if (status == RING_OK && value[0] !== 1'b0) begin
      lmu_ref_model::fail("STATUS shows the core out of reset during core reset");
    end
    remote.round_trip = 30;
    after_reset = new_line(0);
    slice_issue(0, int'(REQ_WRITE), after_reset, 0);
    dir.migrate(1, new_line(1), FAR_DIE, 2, 0);
    cycles(10);
    settle();
    core_rst_n = 1'b1;

    // a stale ack naming the first install after the reset, from the epoch before it
    first = remote.tx_install_cycles.size();
    while (remote.tx_install_cycles.size() == first) begin
      @(posedge core_clk);
    end
    begin
      logic [ACK_TAG_W-1:0] slots[$];
      index = -1;
      foreach (lmu_ref_model::migrations[i]) begin
        if (lmu_ref_model::migrations[i].installs > 0 && !lmu_ref_model::migrations[i].dropped) begin
          index = i;
        end
      end
      if (index >= 0) begin
        slots.push_back(ack_slot(1'b0, old_epoch, lmu_ref_model::migrations[index].entry,
          lmu_ref_model::migrations[index].slice));
        remote.send_acks(lmu_ref_model::migrations[index].new_die, slots);
      end
    end
    remote.round_trip = 12;
    for (int i = 0; i < 16; i++) begin
      void'(migrate_new(i % 4, FAR_DIE, i % 4, 0));
    end
    stream_in(8, FAR_DIE, 0);
    wait_idle(4000);
    for (int n = 0; n < 4; n++) begin
      slice_stalls(n, 0, 0, 0);
    end

    // nothing in flight: the reset is not counted
    core_reset(4);
    cycles(16);

    // reset_drops_queued_answer: the nack for a poisoned install waits for its ack flit
    o = remote.make_install(FAR_DIE, fresh_addr(), 0);
    o.poison1 = 1'b1;
    remote.send(o);
    while (landing_of(o.addr) < 0 || lmu_ref_model::landings[landing_of(o.addr)].beat1_cycle < 0) begin
      @(posedge core_clk);
    end
    cycles(6);
    core_reset(4);
    check_busy_count("one nack queued");

    // remote_reset_loses_entry, as the receiving die: both beats are in and the write waits at the slice
    settle();
    slice_hold_cmd(3, 1'b1);
    o = remote.make_install(FAR_DIE, fresh_addr(), 3);
    remote.send(o);
    while (landing_of(o.addr) < 0 || lmu_ref_model::landings[landing_of(o.addr)].beat1_cycle < 0) begin
      @(posedge core_clk);
    end
    cycles(8);
    core_reset(4);
    slice_hold_cmd(3, 1'b0);
    cycles(16);

    // remote_reset_loses_entry, as the sending die: no answer comes, the entry times out and its tag waits
    configure(3, 8);
    plan = lmu_ref_model::plan_of('0);
    plan.drop = 1'b1;
    addr = new_line(2);
    lmu_ref_model::plans[addr] = plan;
    dir.migrate(2, addr, FAR_DIE, 1, 0);
    wait_done(addr, 16 * 8 + 200);

    // a timed-out entry does not hold back the write of its line coming back
    o = remote.make_install(FAR_DIE, addr, 2);
    remote.send(o);
    wait_idle(400);
    index = landing_of(addr);
    if (index < 0 || !lmu_ref_model::landings[index].committed
        || lmu_ref_model::landings[index].commit_cycle > lmu_ref_model::landings[index].beat1_cycle + 40) begin
      lmu_ref_model::fail($sformatf("line %h coming back waited for its timed-out entry", addr));
    end

    // the lane works on with every entry, the timed-out one under its other generation
    lmu_ref_model::most_unanswered[2] = 0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      addr = new_line(2);
      lmu_ref_model::plans[addr] = plan_trip(70);
      dir.migrate(2, addr, FAR_DIE, i % 4, 0);
    end
    drain(600);
    if (lmu_ref_model::most_unanswered[2] != TRACKER_DEPTH) begin
      lmu_ref_model::fail($sformatf("lane 2 had at most %0d lines out after a timeout, expected %0d",
        lmu_ref_model::most_unanswered[2], TRACKER_DEPTH));
    end
    core_reset(4);
    check_busy_count("one timed-out entry waiting");
    busy_count_windows();
    answer_after_epoch_wrap();
    answered_records_cleared();
    reset_meets_ack_flit();
    resets_after_power_up();
    short_resets_after_power_up();
  endtask

  // STATUS read back to back across core resets. The epoch reaches the ring node through
  // synchronizers, so a read may give the value from up to three ring cycles before the read, but
  // only a value that the epoch took: in the window from then to the response, and never older
  // than the previous read's. A migration starts on every slice before each reset, and the resets
  // are as short as one cycle and come as close as three, so the lanes still have reads,
  // invalidations and releases to offer as the top leaves reset, and busy resets come within two
  // ring cycles of each other.
  task automatic test_epoch_reads();
    int resets;
    logic [1:0] status;
    logic [31:0] value;
    int first_epoch;
    int steps_before;
    int last_step;
    int reads;
    int changes;
    bit stop;
    addr_t addr;
    resets = 24;
    power_on();
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      lmu_ref_model::fail($sformatf("STATUS reads %h after power-on, expected the core out of reset", value));
    end
    first_epoch = int'(value[3:2]);
    lmu_ref_model::epoch = first_epoch;
    steps_before = epoch_steps.size();
    last_step = 0;
    reads = 0;
    changes = 0;
    stop = 1'b0;
    // The slices refuse responses often, so passes, holds and releases queue up behind each other
    // while the lines they ask for migrate.
    for (int n = 0; n < 4; n++) begin
      slice_stalls(n, 0, 0, 40);
      slice_requests(n, 40, new_line(n));
    end

    fork
      begin
        realtime issued;
        realtime answered;
        int low;
        int high;
        int found;
        while (!stop) begin
          issued = $realtime;
          ring.read(REG_STATUS, status, value);
          answered = $realtime;
          reads++;
          if (status != RING_OK) begin
            lmu_ref_model::fail($sformatf("STATUS read answered with status %0d", status));
            continue;
          end
          low = 0;
          high = 0;
          for (int i = steps_before; i < epoch_steps.size(); i++) begin
            if (epoch_steps[i] <= issued - 3.0 * RING_PERIOD_NS - 3.0 * period_ns) begin
              low++;
            end
            if (epoch_steps[i] <= answered) begin
              high++;
            end
          end
          found = -1;
          for (int step = (last_step > low ? last_step : low); step <= high && found < 0; step++) begin
            if ((first_epoch + step) % 4 == int'(value[3:2])) begin
              found = step;
            end
          end
          if (found < 0) begin
            lmu_ref_model::fail($sformatf("STATUS read at %0t gives epoch %0d, which it did not take after step %0d of %0d to %0d",
              answered, value[3:2], last_step, low, high));
          end else begin
            if (found != last_step) begin
              changes++;
            end
            last_step = found;
          end
        end
      end
      begin
        for (int i = 0; i < resets; i++) begin
          for (int n = 0; n < 4; n++) begin
            addr = migrate_new(n, FAR_DIE, (n + i) % 4, 0);
            slice_requests(n, 40, addr);
          end
          cycles($urandom_range(i % 4 == 3 ? 3 : 40, i % 4 == 3 ? 12 : 160));
          core_reset($urandom_range(1, 12));
        end

        // Five one-cycle resets that start seven cycles apart, each after commands the unit has
        // taken, so two busy resets start within one ring cycle whatever the clocks' phase.
        for (int i = 0; i < 5; i++) begin
          for (int n = 0; n < 4; n++) begin
            addr = migrate_new(n, FAR_DIE, (n + i) % 4, 0);
            slice_requests(n, 40, addr);
          end
          cycles(6);
          core_reset(1);
        end
        cycles(120);
        stop = 1'b1;
      end
    join

    if (last_step != epoch_steps.size() - steps_before) begin
      lmu_ref_model::fail($sformatf("STATUS shows epoch step %0d after %0d core resets", last_step,
        epoch_steps.size() - steps_before));
    end
    if (changes < resets / 2) begin
      lmu_ref_model::fail($sformatf("only %0d of %0d reads saw the epoch change", changes, reads));
    end
    $display("epoch_reads: %0d STATUS reads over %0d core resets, %0d saw a new epoch", reads,
      epoch_steps.size() - steps_before, changes);
    for (int n = 0; n < 4; n++) begin
      slice_stalls(n, 0, 0, 0);
    end
    wait_idle(2000);
  endtask

  // ring reset alone in mid-traffic, a ring access in the first cycle after it, and the register map
  task automatic test_ring_reset();
    logic [1:0] status;
    logic [31:0] value;
    logic [11:0] addrs[$];
    logic [1:0] statuses[$];
    logic [31:0] values[$];
    logic [31:0] expected[$];
    logic [1:0] expected_status[$];
    ring.out_stall_pct = 30;
    power_on();
    ring.post_write(REG_ID, 32'h0);
    ring.post_write(REG_CORRECTED, 32'h55);
    ring.post_write(REG_NACK_LIMIT, 32'hffff_fff5);
    ring.post_write(REG_ACK_TIMEOUT, 32'hffff_ff21);
    ring.pass_through(ring_flit(8'h11, 1'b0, 1'b0, 2'd0, REG_DIE_ID, 32'h1234_5678));
    ring.pass_through(ring_flit(RING_NODE_ID, 1'b1, 1'b1, 2'd0, REG_DIE_ID, 32'h0000_0007));
    ring.pass_through(ring_flit(8'h4d, 1'b1, 1'b0, 2'd0, REG_NACK_LIMIT, 32'h0000_0001));
    addrs = '{REG_ID, REG_DIE_ID, REG_NACK_LIMIT, REG_ACK_TIMEOUT, REG_CORE_RESETS_BUSY, REG_CORRECTED,
      12'h200, 12'h018, 12'h124};
    expected = '{ID_VALUE, OWN_DIE, 5, 32'h21, 0, 0, 0, 0, 0};
    expected_status = '{RING_OK, RING_OK, RING_OK, RING_OK, RING_OK, RING_OK, RING_BAD_ADDRESS, RING_BAD_ADDRESS,
      RING_BAD_ADDRESS};
    ring.read_burst(addrs, statuses, values);
    foreach (addrs[i]) begin
      if (statuses[i] != expected_status[i] || (statuses[i] == RING_OK && values[i] !== expected[i])) begin
        lmu_ref_model::fail($sformatf("register %h reads %h with status %0d, expected %h with status %0d", addrs[i],
          values[i], statuses[i], expected[i], expected_status[i]));
      end
    end
    ring.post_write(REG_NACK_LIMIT, 3);
    ring.post_write(REG_ACK_TIMEOUT, 64);

    // traffic through the ring reset
    for (int i = 0; i < 20; i++) begin
      void'(migrate_new(i % 4, FAR_DIE, i % 4, i));
    end
    stream_in(16, FAR_DIE, 20);
    cycles(30);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring.offer_in_reset = 1'b1;
    fork
      begin
        ring.read(REG_DIE_ID, status, value);
        if (status != RING_OK || value != 0) begin
          lmu_ref_model::fail($sformatf("DIE_ID after ring reset reads %h status %0d, expected its default", value, status));
        end
      end
    join_none
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring.offer_in_reset = 1'b0;
    addrs = '{REG_NACK_LIMIT, REG_ACK_TIMEOUT, REG_DIE_ID};
    ring.read_burst(addrs, statuses, values);
    if (values[0] != 3 || values[1] != 64 || values[2] != 0) begin
      lmu_ref_model::fail($sformatf("after ring reset NACK_LIMIT, ACK_TIMEOUT and DIE_ID read %0d, %0d, %0d", values[0],
        values[1], values[2]));
    end
    drain(4000);

    // the core kept its die; a new one takes effect after the write
    ring.write(REG_DIE_ID, 3);
    cycles(30);
    lmu_ref_model::die_id = 3;
    for (int i = 0; i < 6; i++) begin
      void'(migrate_new(i % 4, FAR_DIE, i % 4, 0));
    end
    dir.migrate(1, new_line(1), 3, 0, 0);
    dir.raw(0, 2, new_line(2), FAR_DIE, 0, 0);
    dir.raw(7, 3, new_line(3), FAR_DIE, 0, 0);
    stream_in(4, FAR_DIE, 0);
    wait_idle(3000);
    config_one_at_a_time();
    answer_across_power_up();
  endtask

  // corrected and uncorrectable words in slice reads and in received installs, and poison
  task automatic test_errors();
    addr_t held_line;
    remote_install_t o;
    int index;
    power_on();
    slice_latency(0, 8, 10);

    // slice read data
    begin
      addr_t addr;
      addr = new_line(0);
      slice_inject(0, addr, 0, 1, 1, 17);
      dir.migrate(0, addr, FAR_DIE, 1, 0);
      addr = new_line(0);
      slice_inject(0, addr, 1, 3, 1, 66);
      dir.migrate(0, addr, FAR_DIE, 1, 0);
      addr = new_line(0);
      slice_inject(0, addr, 1, 2, 2, 9);
      dir.migrate(0, addr, FAR_DIE, 1, 0);
      slice_issue(0, int'(REQ_READ), addr, 10);
      slice_issue(0, int'(REQ_WRITE), addr, 14);
      addr = new_line(1);
      slice_inject(1, addr, 0, 0, 2, 60);
      dir.migrate(1, addr, FAR_DIE, 1, 0);
      slice_issue(1, int'(REQ_UPGRADE), addr, 8);
      addr = new_line(2);
      slice_inject(2, addr, 1, 0, 1, 71);
      dir.migrate(2, addr, FAR_DIE, 0, 0);
    end
    wait_idle(2000);

    // a single data error in every word of both beats, each corrected at capture
    for (int w = 0; w < WORDS; w++) begin
      for (int b = 0; b < 2; b++) begin
        addr_t addr;
        addr = new_line(3);
        slice_inject(3, addr, b, w, 1, (7 + 13 * w + 29 * b) % 64);
        dir.migrate(3, addr, FAR_DIE, 1, 0);
      end
    end
    wait_idle(2000);

    // a single error at every code position, in all eight words of a line at once
    for (int position = 0; position < 72; position++) begin
      addr_t addr;
      addr = new_line(0);
      slices[0].model.inject_every_word(addr, position);
      dir.migrate(0, addr, FAR_DIE, position % 4, 0);
    end
    wait_idle(3000);

    // received installs with a single error in a check bit, and with a double error, in each word
    for (int w = 0; w < WORDS; w++) begin
      o = remote.make_install(FAR_DIE, fresh_addr(), w);
      o.error_beat = w % 2;
      o.error_word = w;
      o.error_flips = 1;
      o.error_bit = w == 0 ? 71 : 63 + 2 * w;
      remote.send(o);
      o = remote.make_install(FAR_DIE, fresh_addr(), w);
      o.error_beat = (w + 1) % 2;
      o.error_word = w;
      o.error_flips = 2;
      o.error_bit = 11 * w + 5;
      remote.send(o);
    end

    // received installs
    o = remote.make_install(FAR_DIE, fresh_addr(), 0);
    o.error_beat = 0;
    o.error_word = 2;
    o.error_flips = 1;
    remote.send(o);
    o = remote.make_install(FAR_DIE, fresh_addr(), 1);
    o.error_beat = 1;
    o.error_word = 0;
    o.error_flips = 2;
    o.gap = 24;
    held_line = o.addr;
    remote.send(o);
    while (landing_of(held_line) < 0) begin
      @(posedge core_clk);
    end
    slice_issue(1, int'(REQ_WRITE), held_line, 2);
    wait_idle(2000);
    o = remote.make_install(FAR_DIE, fresh_addr(), 2);
    o.poison0 = 1'b1;
    remote.send(o);
    o = remote.make_install(FAR_DIE, fresh_addr(), 2);
    o.poison1 = 1'b1;
    remote.send(o);
    o = remote.make_install(FAR_DIE, fresh_addr(), 0);
    o.malformed = 1'b1;
    remote.send(o);
    o = remote.make_install(FAR_DIE, fresh_addr(), 1);
    o.gap = -1;
    remote.send(o);
    o = remote.make_install(FAR_DIE, fresh_addr(), 1);
    remote.send(o);
    o = remote.make_install(FAR_DIE, fresh_addr(), 2);
    o.gap = 20;
    held_line = o.addr;
    remote.send(o);
    while (landing_of(held_line) < 0) begin
      @(posedge core_clk);
    end
    slice_issue(0, int'(REQ_READ), held_line, 2);
    wait_idle(2000);
    // a beat 0 from every other die whose beat 1 never comes is dropped at the limit, unanswered
    for (int die = 0; die < 8; die++) begin
      if (die != OWN_DIE) begin
        o = remote.make_install(die, fresh_addr(), die % 4);
        o.gap = -1;
        remote.send(o);
      end
    end
    cycles(BEAT1_LIMIT + 20);
    wait_idle(2000);

    // a copy of an install that arrives after the write but before the ack: a request that its
    // beat 0 alone holds at any slice is released at once with stay, and the copy gets a second ack.
    // Every slice asks in each of the cycles around the copy's beat 0.
    for (int n = 0; n < 4; n++) begin
      o = remote.make_install(FAR_DIE, fresh_addr(), n);
      remote.send(o);
      while (landing_of(o.addr) < 0 || !lmu_ref_model::landings[landing_of(o.addr)].committed) begin
        @(posedge core_clk);
      end
      remote.send(o);
      for (int slice = 0; slice < 4; slice++) begin
        for (int k = 0; k < 8; k++) begin
          slice_issue(slice, int'(REQ_READ), o.addr, k);
        end
      end
      wait_idle(300);
    end

    deep_landings();
    answer_past_limit();
    answers_past_four_wraps();

    // A full landing buffer: slice 3 takes no command while lines arrive for it. Each line comes
    // after a bad install, which takes an entry and is nacked, and is followed by a copy of itself,
    // which takes no entry and gets a second ack. Each good line gets a read that its entry holds.
    // The last two lines find no entry and are nacked.
    settle();
    slice_block(3, 1'b1, 1'b0, 1'b0);
    begin
      remote_install_t good[$];
      bit asked[$];
      for (int i = 0; i < LANDING_DEPTH + 2; i++) begin
        int die;
        die = i % 2 ? FAR_DIE : OTHER_DIE;
        if (i < LANDING_DEPTH) begin
          o = remote.make_install(die, fresh_addr(), i % 4);
          case (i % 4)
            0: o.poison0 = 1'b1;
            1: o.poison1 = 1'b1;
            default: begin
              o.error_flips = 2;
              o.error_beat = i % 2;
              o.error_word = (i / 4) % 4;
            end
          endcase
          remote.send(o);
        end
        good.push_back(remote.make_install(die, fresh_addr(), 3));
        remote.send(good[i]);
        asked.push_back(1'b0);
        if (i < LANDING_DEPTH - 4) begin
          remote.send(good[i]);
        end
      end
      while (!remote.idle()) begin
        foreach (good[i]) begin
          if (!asked[i] && landing_of(good[i].addr) >= 0) begin
            asked[i] = 1'b1;
            slice_issue(i % 4, int'(REQ_READ), good[i].addr, 2);
          end
        end
        @(posedge core_clk);
      end
      cycles(60);
      settle();
      slice_block(3, 1'b0, 1'b0, 1'b0);
      wait_idle(3000);

      // new lines with the source tags of the last landings, whose entries are free again
      for (int i = LANDING_DEPTH - 12; i < LANDING_DEPTH; i++) begin
        o = remote.make_install(good[i].source_die, fresh_addr(), i % 4);
        o.lane = good[i].lane;
        o.entry = good[i].entry;
        o.epoch = good[i].epoch;
        remote.send(o);
      end
      wait_idle(500);
    end

    // installs that reuse the source tags of landings long finished are new lines, not copies
    remote.next_identity[FAR_DIE] = 0;
    remote.next_identity[OTHER_DIE] = 0;
    stream_in(12, FAR_DIE, 0);
    stream_in(12, OTHER_DIE, 0);
    wait_idle(1000);
    index = 0;
    foreach (lmu_ref_model::landings[i]) begin
      if (lmu_ref_model::landings[i].answer_status == 1) index++;
    end
    $display("FIGURE error_nacks %0d", index);
    ends_busy_until_taken();
  endtask

  // one line of the buffer upset run
  typedef struct {
    addr_t addr;
    int bit_index;
    int word;
    int beat;
    bit uncorrectable;
    bit done;
    int lane;
  } upset_plan_t;

  // Upsets in lane 0's migration buffer between an install and its replay. Each line's first install
  // is nacked, and once it has left, data word w of beat b is upset in buffer macro w at word address
  // 2 x entry + b, the entry taken from the install's header.
  task automatic test_buffer_upsets();
    upset_plan_t planned[$];
    int left;
    int waited;
    power_on();

    // single upsets, with beat 1 the complement of beat 0 so that each bit is upset from both values
    for (int position = 0; position < 64; position++) begin
      upset_plan_t u;
      u.addr = complement_line(0);
      u.bit_index = position;
      u.word = -1;
      u.beat = -1;
      u.uncorrectable = 1'b0;
      u.done = 1'b0;
      u.lane = 0;
      planned.push_back(u);
    end

    // single upsets in the other lanes' buffers, lane n taking n lines, so that CORRECTED counts
    // every lane's corrections
    for (int n = 1; n < LANES; n++) begin
      for (int i = 0; i < n; i++) begin
        upset_plan_t u;
        u.addr = complement_line(n);
        u.bit_index = (11 * n + 23 * i) % 64;
        u.word = -1;
        u.beat = -1;
        u.uncorrectable = 1'b0;
        u.done = 1'b0;
        u.lane = n;
        planned.push_back(u);
      end
    end

    // a double upset in one word of one beat
    for (int w = 0; w < WORDS; w++) begin
      for (int b = 0; b < 2; b++) begin
        upset_plan_t u;
        u.addr = complement_line(0);
        u.bit_index = 9 * w + 31 * b + 3;
        u.word = w;
        u.beat = b;
        u.uncorrectable = 1'b1;
        u.done = 1'b0;
        u.lane = 0;
        planned.push_back(u);
      end
    end

    // The nack comes 24 cycles after the install, so every upset is in place before the replay reads.
    foreach (planned[i]) begin
      lmu_ref_model::plan_t plan;
      plan = plan_trip(24);
      plan.nacks = 1;
      lmu_ref_model::plans[planned[i].addr] = plan;
      dir.migrate(planned[i].lane, planned[i].addr, FAR_DIE, i % 4, 0);
    end

    // upset each line once its first install has left
    left = planned.size();
    waited = 0;
    while (left > 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
      foreach (planned[i]) begin
        int index;
        index = migration_of(planned[i].addr);
        if (!planned[i].done && index >= 0 && lmu_ref_model::migrations[index].installs > 0) begin
          int entry;
          entry = lmu_ref_model::migrations[index].entry;
          if (planned[i].uncorrectable) begin
            upset_word(planned[i].lane, planned[i].word, 2 * entry + planned[i].beat,
              (64'd1 << planned[i].bit_index) | (64'd1 << ((planned[i].bit_index + 17) % 64)));
            lmu_ref_model::note_buffer_upset(index, 0, 2'(1 << planned[i].beat));
            slice_issue(0, int'(REQ_READ), planned[i].addr, 0);
          end else begin
            for (int b = 0; b < 2; b++) begin
              for (int w = 0; w < WORDS; w++) begin
                upset_word(planned[i].lane, w, 2 * entry + b, 64'd1 << planned[i].bit_index);
              end
            end
            lmu_ref_model::note_buffer_upset(index, 2 * WORDS, 2'b00);
          end
          planned[i].done = 1'b1;
          left--;
        end
      end
    end
    if (left > 0) begin
      lmu_ref_model::fail($sformatf("%0d lines never sent their first install", left));
    end

    // the register file takes an upset at its next clock edge
    cycles(2);
    foreach (lmu_bench_pkg::upsets[i]) begin
      if (!lmu_bench_pkg::upsets[i].applied) begin
        lmu_ref_model::fail($sformatf("lane %0d buffer macro %0d did not take the upset at word %0d",
          lmu_bench_pkg::upsets[i].lane, lmu_bench_pkg::upsets[i].macro, lmu_bench_pkg::upsets[i].address));
      end
    end
    wait_idle(3000);
  endtask

  task automatic check_counter(input logic [11:0] addr, input int expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (int'(value) != expected) begin
      lmu_ref_model::fail($sformatf("counter %h reads %0d in mid-run, expected %0d", addr, value, expected));
    end
  endtask

  // Landing entries deep in the buffer. Slices 0 to 2 take no command and slice 3 no beat, so
  // every good line stays. In turn come a line nacked for poison and sent again with its source
  // tag, a line for slice 3 with a request held on it, an install whose beat 1 never comes with a
  // request held on it, a bad beat 1, lines sent twice, and lines that find no entry. Malformed
  // installs are nacked from the queue while the entries commit and ack. Slice 3 takes its beats
  // last, so its line waits with the write command taken.
  task automatic deep_landings();
    remote_install_t o;
    settle();
    for (int n = 0; n < 3; n++) begin
      slice_block(n, 1'b1, 1'b0, 1'b0);
    end
    slice_block(3, 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 20; i++) begin
      remote.send(remote.make_install(i % 2 ? FAR_DIE : OTHER_DIE, fresh_addr(), i % 3));
    end

    o = remote.make_install(FAR_DIE, fresh_addr(), 1);
    o.poison1 = 1'b1;
    remote.send(o);
    while (landing_of(o.addr) < 0 || lmu_ref_model::landings[landing_of(o.addr)].answers == 0) begin
      @(posedge core_clk);
    end
    o.poison1 = 1'b0;
    remote.send(o);

    o = remote.make_install(FAR_DIE, fresh_addr(), 3);
    remote.send(o);
    while (landing_of(o.addr) < 0) begin
      @(posedge core_clk);
    end
    slice_issue(2, int'(REQ_READ), o.addr, 4);
    for (int i = 0; i < 5; i++) begin
      remote.send(remote.make_install(OTHER_DIE, fresh_addr(), i % 3));
    end

    o = remote.make_install(7, fresh_addr(), 0);
    o.gap = -1;
    remote.send(o);
    while (landing_of(o.addr) < 0) begin
      @(posedge core_clk);
    end
    slice_issue(1, int'(REQ_READ), o.addr, 4);

    o = remote.make_install(FAR_DIE, fresh_addr(), 1);
    o.error_flips = 2;
    o.error_beat = 1;
    o.error_word = 3;
    o.error_bit = 40;
    remote.send(o);
    for (int i = 0; i < 3; i++) begin
      o = remote.make_install(OTHER_DIE, fresh_addr(), i);
      remote.send(o);
      remote.send(o);
    end
    for (int i = 0; i < 3; i++) begin
      remote.send(remote.make_install(FAR_DIE, fresh_addr(), i));
    end
    while (!remote.idle()) begin
      @(posedge core_clk);
    end
    cycles(20);

    settle();
    for (int n = 0; n < 3; n++) begin
      slice_block(n, 1'b0, 1'b0, 1'b0);
    end
    for (int i = 0; i < 6; i++) begin
      o = remote.make_install(i % 2 ? FAR_DIE : OTHER_DIE, fresh_addr(), i % 4);
      o.malformed = 1'b1;
      remote.send(o);
    end
    cycles(80);
    settle();
    slice_block(3, 1'b0, 1'b0, 1'b0);
    wait_idle(1500);
    check_counter(REG_LANDED, lmu_ref_model::count_landed);
    check_counter(REG_NACKS_SENT, lmu_ref_model::count_nacks_sent);
  endtask

  // a remote that nacks every install, ack timeouts and a late ack, a duplicate install
  task automatic test_nack_timeout();
    addr_t addr;
    addr_t late_addr;
    addr_t stuck;
    int index;
    lmu_ref_model::plan_t plan;
    remote_install_t o;
    remote_install_t expiring;
    power_on();
    configure(2, 2);

    plan = lmu_ref_model::plan_of('0);
    plan.nacks = -1;
    addr = fresh_addr();
    lmu_ref_model::plans[addr] = plan;
    lmu_ref_model::home_lines[1][addr] = random_line();
    dir.migrate(1, addr, FAR_DIE, 0, 0);
    slice_issue(1, int'(REQ_WRITE), addr, 12);
    slice_issue(1, int'(REQ_READ), addr, 40);

    plan.nacks = 2;
    addr = fresh_addr();
    lmu_ref_model::plans[addr] = plan;
    lmu_ref_model::home_lines[2][addr] = random_line();
    dir.migrate(2, addr, FAR_DIE, 1, 0);

    plan.nacks = 1;
    addr = fresh_addr();
    lmu_ref_model::plans[addr] = plan;
    lmu_ref_model::home_lines[0][addr] = random_line();
    dir.migrate(0, addr, FAR_DIE, 1, 0);

    plan.nacks = 0;
    plan.drop = 1'b1;
    plan.late = 40;
    addr = fresh_addr();
    late_addr = addr;
    lmu_ref_model::plans[addr] = plan;
    lmu_ref_model::home_lines[2][addr] = random_line();
    dir.migrate(2, addr, FAR_DIE, 3, 0);
    slice_issue(2, int'(REQ_WRITE), addr, 20);
    for (int i = 0; i < 3; i++) begin
      void'(migrate_new(2, FAR_DIE, 0, 4));
    end

    // a line of the same lane waits for its own ack when the late ack arrives
    while (migration_of(addr) < 0 || lmu_ref_model::migrations[migration_of(addr)].installs == 0) begin
      @(posedge core_clk);
    end
    plan = lmu_ref_model::plan_of('0);
    plan.round_trip = 24;
    addr = fresh_addr();
    lmu_ref_model::plans[addr] = plan;
    lmu_ref_model::home_lines[2][addr] = random_line();
    dir.migrate(2, addr, FAR_DIE, 1, 36);
    plan.drop = 1'b1;

    plan.late = 0;
    plan.round_trip = 0;
    addr = fresh_addr();
    lmu_ref_model::plans[addr] = plan;
    lmu_ref_model::home_lines[3][addr] = random_line();
    dir.migrate(3, addr, FAR_DIE, 2, 0);
    while (migration_of(addr) < 0 || lmu_ref_model::migrations[migration_of(addr)].installs == 0) begin
      @(posedge core_clk);
    end
    dir.migrate(3, addr, FAR_DIE, 2, 0);
    slice_issue(3, int'(REQ_UPGRADE), addr, 2);
    wait_idle(3000);

    // late_ack_two_homes
    index = migration_of(late_addr);
    if (lmu_ref_model::migrations[index].status != int'(ST_TIMEOUT) || !lmu_ref_model::migrations[index].late_acked
        || !lmu_ref_model::home_lines[2].exists(late_addr)) begin
      lmu_ref_model::fail($sformatf("line %h: expected TIMEOUT, a late ack and the line kept at its old home", late_addr));
    end

    // an ack that matches nothing waiting
    begin
      logic [ACK_TAG_W-1:0] slots[$];
      index = migration_of(addr);
      slots.push_back(ack_slot(1'b0, lmu_ref_model::epoch, (lmu_ref_model::migrations[index].entry + 7) % TRACKER_DEPTH, 1));
      remote.send_acks(FAR_DIE, slots);
    end
    wait_idle(500);

    // the same install twice while the first waits for its write
    settle();
    slice_block(2, 1'b0, 1'b1, 1'b0);
    o = remote.make_install(FAR_DIE, fresh_addr(), 2);
    remote.send(o);
    remote.send(o);
    cycles(60);
    settle();
    slice_block(2, 1'b0, 1'b0, 1'b0);
    wait_idle(2000);

    // beat1_limit_expires_before_beat1_leaves, as the receiver: a beat 1 that comes exactly at the
    // limit lands. One a cycle later finds its open install dropped without a nack and its hold
    // released with moved, and is nacked alone.
    o = remote.make_install(FAR_DIE, fresh_addr(), 2);
    o.gap = BEAT1_LIMIT;
    remote.send(o);
    expiring = remote.make_install(7, fresh_addr(), 1);
    expiring.gap = BEAT1_LIMIT + 1;
    remote.send(expiring);
    while (landing_of(expiring.addr) < 0) begin
      @(posedge core_clk);
    end
    slice_issue(1, int'(REQ_READ), expiring.addr, 12);

    // and as the sender: our beat 0 leaves on the last credit and the adapter holds back the credit
    // for beat 1 past the receiver's limit; beat 1 gets the one nack, the replay gets the ack
    settle();
    remote.hold_credits = 1'b1;
    for (int i = 0; i < 5; i++) begin
      void'(migrate_new(0, FAR_DIE, i % 4, 0));
    end
    cycles(60);
    for (int i = 0; i < 8 && !remote.open_install; i++) begin
      remote.credits_to_grant = 1;
      cycles(12);
    end
    stuck = remote.open_header[47:8];
    if (!remote.open_install) begin
      lmu_ref_model::fail("no install waits for its beat 1 with the credits held back");
    end
    cycles(BEAT1_LIMIT + 12);
    remote.hold_credits = 1'b0;
    wait_idle(1000);
    index = migration_of(stuck);
    if (index < 0 || lmu_ref_model::migrations[index].status != int'(ST_MOVED)
        || lmu_ref_model::migrations[index].installs != 2 || lmu_ref_model::migrations[index].forced_nacks != 1) begin
      lmu_ref_model::fail($sformatf("line %h: expected MOVED after one nack for a late beat 1 and one replay", stuck));
    end
    index = landing_of(expiring.addr);
    if (lmu_ref_model::landings[index].answers != 1 || lmu_ref_model::landings[index].answer_status != 1) begin
      lmu_ref_model::fail($sformatf("install of line %h with a late beat 1: expected exactly one nack", expiring.addr));
    end

    // the remote sends that line again, and it lands
    o = remote.make_install(FAR_DIE, expiring.addr, 1);
    remote.send(o);
    wait_idle(500);

    // A timed-out entry is not reused before its late answer. Lane 0 keeps entry 0 busy with a
    // line nacked twice, times out the next one, and gets a third line after the TIMEOUT
    // completion, so the late ack arrives while that line waits for its own.
    begin
      addr_t blocker;
      addr_t dropped;
      blocker = new_line(0);
      plan = plan_trip(24);
      plan.nacks = 2;
      lmu_ref_model::plans[blocker] = plan;
      dir.migrate(0, blocker, FAR_DIE, 2, 0);
      plan = lmu_ref_model::plan_of('0);
      plan.drop = 1'b1;
      plan.late = 40;
      dropped = new_line(0);
      lmu_ref_model::plans[dropped] = plan;
      dir.migrate(0, dropped, FAR_DIE, 3, 2);
      wait_done(dropped, 300);
      addr = new_line(0);
      lmu_ref_model::plans[addr] = plan_trip(24);
      dir.migrate(0, addr, FAR_DIE, 0, 0);
      wait_idle(500);
    end

    // The late ack arrives while the TIMEOUT completion still waits in the lane: the directory
    // takes no completion, and bad commands queued behind the migration fill the way out.
    dir.done_stall_pct = 100;
    plan = lmu_ref_model::plan_of('0);
    plan.drop = 1'b1;
    plan.late = 24;
    addr = new_line(3);
    lmu_ref_model::plans[addr] = plan;
    dir.migrate(3, addr, FAR_DIE, 1, 0);
    for (int i = 0; i < 6; i++) begin
      dir.raw(0, 3, new_line(3), FAR_DIE, 0, 0);
    end
    while (migration_of(addr) < 0 || !lmu_ref_model::migrations[migration_of(addr)].late_acked) begin
      @(posedge core_clk);
    end
    cycles(4);
    dir.done_stall_pct = 0;
    wait_idle(500);

    // two completions fill every lane's done queue and a third waits behind
    // them while the directory stalls, so the queue pops and pushes at once
    dir.done_stall_pct = 100;
    for (int n = 0; n < LANES; n++) begin
      for (int k = 0; k < 3; k++) begin
        dir.migrate(n, new_line(n), FAR_DIE, k, 0);
      end
    end
    cycles(600);
    dir.done_stall_pct = 0;
    wait_idle(1000);

    // ACK_TIMEOUT 0 counts as 256: an ack after a few ticks still moves the line
    configure(2, 0);
    addr = new_line(1);
    lmu_ref_model::plans[addr] = plan_trip(60);
    dir.migrate(1, addr, FAR_DIE, 0, 0);
    wait_done(addr, 300);
    if (lmu_ref_model::migrations[migration_of(addr)].status != int'(ST_MOVED)) begin
      lmu_ref_model::fail($sformatf("line %h with ACK_TIMEOUT 0 and a 60-cycle round trip did not move", addr));
    end
    ends_nack_limit_at_send();
    ends_nack_limit_five();
    lost_answers_free_entries();
    lost_answers_age_out();
    stale_answers_every_lane();
  endtask

  // the remote holds its credit return low while installs and inbound lines flow
  task automatic test_credits();
    logic [31:0] value;
    int sent_before;
    remote_install_t o;
    power_on();

    // a0_credit_deadlock: installs both ways, and the adapter returns our credits only once we
    // have sent the acks we owe. In A0 our last credits go to install beats, so the ack cannot
    // leave and the bench has to break the stall. B0 keeps a credit for the ack flit.
    settle();
    remote.hold_credits = 1'b1;
    for (int i = 0; i < 6; i++) begin
      void'(migrate_new(i % 4, FAR_DIE, i % 4, 0));
    end
    cycles(50);
    remote.credits_wait_for_acks = 1'b1;
    o = remote.make_install(FAR_DIE, fresh_addr(), 1);
    remote.send(o);
    while (landing_of(o.addr) < 0 || lmu_ref_model::landings[landing_of(o.addr)].beat1_cycle < 0) begin
      @(posedge core_clk);
    end
    settle();
    remote.hold_credits = 1'b0;
    drain(800);
    remote.credits_wait_for_acks = 1'b0;
    $display("FIGURE credit_deadlocks %0d", remote.credit_deadlocks);
    if (lmu_ref_model::stepping_b0 && remote.credit_deadlocks > 0) begin
      lmu_ref_model::fail("install beats took the credit kept for the ack flit");
    end
    if (!lmu_ref_model::stepping_b0 && remote.credit_deadlocks == 0) begin
      lmu_ref_model::fail("with the A0 credit rule the ack found a credit, expected the stall");
    end
    for (int i = 0; i < 48; i++) begin
      void'(migrate_new(i % 4, FAR_DIE, i % 4, 0));
    end
    stream_in(32, FAR_DIE, 0);
    stream_in(16, OTHER_DIE, 0);
    cycles(120);
    remote.hold_credits = 1'b1;
    cycles(20);
    sent_before = remote.flits_received;
    cycles(150);
    $display("FIGURE flits_during_credit_hold %0d", remote.flits_received - sent_before);
    remote.hold_credits = 1'b0;
    cycles(60);
    remote.credit_delay = 12;
    cycles(250);
    remote.credit_delay = 2;
    wait_idle(4000);
    reg_read(REG_CREDIT_LOW, value);
    $display("FIGURE credit_low_beats %0d", value);
    $display("FIGURE acks_between_beats %0d", remote.acks_between_beats);
    ends_completions_in_ring();
    answer_turns_slow_credits();
    answers_turn_slow_ack_output();
  endtask

  // a racing write at every cycle offset around the slice read, requests in the last cycle of
  // a lane entry and of a landing entry, and a pass held back by the slice while the read waits;
  // the four lanes each take one offset at a time
  task automatic test_races();
    addr_t addrs[4];
    remote_install_t o[4];
    int found[$];
    int index;
    longint since;
    power_on();

    // pass_in_merge_flop_at_read: writes from six cycles before the directory command to well after
    // it, the early ones with the pass taken late by the slice
    for (int round = 0; round < 6; round++) begin
      settle();
      since = lmu_ref_model::now;
      for (int n = 0; n < 4; n++) begin
        int offset;
        offset = (round < 4) ? -6 + 4 * round + n : 10 + 2 * (4 * (round - 4) + n);
        addrs[n] = new_line(n);
        dir.migrate(n, addrs[n], FAR_DIE, n, 6);
        slice_issue(n, offset % 5 == 3 ? int'(REQ_UPGRADE) : int'(REQ_WRITE), addrs[n], 6 + n + offset);
        if (offset % 4 == 0) begin
          slice_issue(n, int'(REQ_READ), addrs[n], 7 + n + offset);
        end
        if (offset <= 2) begin
          fork
            automatic int slice = n;
            automatic longint accept = since + 7 + n + offset;
            begin
              at_cycle(accept + 1);
              slice_hold_rsp(slice, 1'b1);
              at_cycle(accept + 6);
              slice_hold_rsp(slice, 1'b0);
            end
          join_none
        end
      end
      drain(500);
    end

    // a0_sent_write_lost: requests from the cycle beat 0 leaves until after the ack. A0 passes the
    // writes and upgrades before the ack and counts them in RACE_SENT_WRITE, B0 holds them. Reads
    // are held throughout.
    for (int n = 0; n < 4; n++) begin
      addrs[n] = new_line(n);
      lmu_ref_model::plans[addrs[n]] = plan_trip(24);
      dir.migrate(n, addrs[n], FAR_DIE, n, 0);
    end
    for (int n = 0; n < 4; n++) begin
      fork
        automatic int slice = n;
        automatic int offsets[$] = '{1, 2, 4, 8, 13, 19, 23, 26, 29};
        begin
          longint sent;
          while (migration_of(addrs[slice]) < 0 || lmu_ref_model::migrations[migration_of(addrs[slice])].tx0_cycle < 0) begin
            @(posedge core_clk);
          end
          sent = lmu_ref_model::migrations[migration_of(addrs[slice])].tx0_cycle;
          foreach (offsets[k]) begin
            longint delay;
            delay = sent + offsets[k] - 1 - lmu_ref_model::now;
            slice_issue(slice, (k + slice) % 3, addrs[slice], delay < 0 ? 0 : int'(delay));
          end
        end
      join_none
    end
    drain(500);

    // hold_in_retire_cycle: each slice holds back the invalidation, then takes it, with requests
    // in the cycles around the one it is taken in
    for (int base = -5; base <= -1; base += 4) begin
      for (int n = 0; n < 4; n++) begin
        addrs[n] = new_line(n);
        dir.migrate(n, addrs[n], FAR_DIE, n, 0);
      end
      for (int n = 0; n < 4; n++) begin
        while (migration_of(addrs[n]) < 0 || lmu_ref_model::migrations[migration_of(addrs[n])].read_cycle < 0) begin
          @(posedge core_clk);
        end
        settle();
        slice_block(n, 1'b1, 1'b0, 1'b0);
      end
      for (int n = 0; n < 4; n++) begin
        while (!lmu_ref_model::migrations[migration_of(addrs[n])].acked) begin
          @(posedge core_clk);
        end
      end
      cycles(8);
      settle();
      for (int n = 0; n < 4; n++) begin
        slice_issue(n, int'(REQ_WRITE), addrs[n], 4 + base + n);
      end
      cycles(3);
      settle();
      for (int n = 0; n < 4; n++) begin
        slice_block(n, 1'b0, 1'b0, 1'b0);
      end
      drain(500);
    end
    retire_with_full_lane();

    // the commit cycle of a landing entry, with a request at every slice in each cycle around it
    for (int base = -6; base <= -2; base += 4) begin
      settle();
      for (int n = 0; n < 4; n++) begin
        slice_block(n, 1'b1, 1'b0, 1'b0);
        o[n] = remote.make_install(FAR_DIE, fresh_addr(), n);
        remote.send(o[n]);
      end
      for (int n = 0; n < 4; n++) begin
        while (landing_of(o[n].addr) < 0 || lmu_ref_model::landings[landing_of(o[n].addr)].beat1_cycle < 0) begin
          @(posedge core_clk);
        end
      end
      cycles(12);
      settle();
      for (int k = 0; k < 8; k++) begin
        for (int n = 0; n < 4; n++) begin
          slice_issue((n + k) % 4, k % 2 ? int'(REQ_READ) : int'(REQ_WRITE), o[n].addr, 6 + base + k);
        end
      end
      cycles(3);
      settle();
      for (int n = 0; n < 4; n++) begin
        slice_block(n, 1'b0, 1'b0, 1'b0);
      end
      drain(500);
    end

    // pass_stalled_at_port: the slice holds back the pass while the read of its line waits
    addrs[1] = new_line(1);
    settle();
    since = lmu_ref_model::now;
    slice_block(1, 1'b0, 1'b0, 1'b1);
    slice_issue(1, int'(REQ_WRITE), addrs[1], 0);
    dir.migrate(1, addrs[1], FAR_DIE, 0, 3);
    cycles(30);
    settle();
    slice_block(1, 1'b0, 1'b0, 1'b0);
    drain(500);
    requests_of(1, addrs[1], since, found);
    index = migration_of(addrs[1]);
    if (found.size() != 1 || lmu_ref_model::requests[found[0]].first_kind != int'(RSP_PASS)
        || lmu_ref_model::migrations[index].read_cycle <= lmu_ref_model::requests[found[0]].first_cycle) begin
      lmu_ref_model::fail($sformatf("line %h read at the slice before it took the pass of an earlier write", addrs[1]));
    end

    stay_release_after_remigration();
    sweep_mixed_holds(1'b0);
    sweep_mixed_holds(1'b1);
    ends_timeouts_together();
  endtask

  // Every request tag of every slice gets a hold and a release from a lane entry and from a
  // landing entry in turn, then from both at once. Sixty-four reads are offered back to back, each
  // for one of two lines chosen by the parity of the tag it will carry, so that tags one bit apart
  // have different holders. After a stay release the slice asks again once the others are out.
  function automatic int next_tag(input int slice);
    case (slice)
      0: return slices[0].model.offer_tag;
      1: return slices[1].model.offer_tag;
      2: return slices[2].model.offer_tag;
      default: return slices[3].model.offer_tag;
    endcase
  endfunction

  task automatic request_burst(input int slice, input addr_t even_line, input addr_t odd_line);
    int first;
    first = next_tag(slice);
    for (int k = 0; k < 64; k++) begin
      logic [5:0] tag;
      tag = 6'(first + k);
      slice_issue(slice, int'(REQ_READ), ^tag ? odd_line : even_line, k);
    end
  endtask

  // Two more entries of each lane end while the reads are held, one at its invalidation and one
  // at the nack limit, and must not release them.
  task automatic sweep_mixed_holds(input bit swap);
    addr_t lines[4];
    remote_install_t landings[4];
    lmu_ref_model::plan_t plan;
    plan = lmu_ref_model::plan_of('0);
    plan.nacks = -1;
    for (int n = 0; n < 4; n++) begin
      addr_t others[2];
      lines[n] = new_line(n);
      lmu_ref_model::plans[lines[n]] = plan_trip(110);
      dir.migrate(n, lines[n], FAR_DIE, n, 0);
      others[0] = new_line(n);
      lmu_ref_model::plans[others[0]] = plan_trip(60);
      dir.migrate(n, others[0], FAR_DIE, n, 0);
      others[1] = new_line(n);
      lmu_ref_model::plans[others[1]] = plan;
      dir.migrate(n, others[1], FAR_DIE, n, 0);
    end
    for (int n = 0; n < 4; n++) begin
      while (migration_of(lines[n]) < 0 || lmu_ref_model::migrations[migration_of(lines[n])].read_cycle < 0) begin
        @(posedge core_clk);
      end
    end

    // a second command for a line in the tracker completes with BUSY
    for (int n = 0; n < 4; n++) begin
      dir.migrate(n, lines[n], FAR_DIE, n, 0);
    end
    cycles(12);
    settle();
    for (int n = 0; n < 4; n++) begin
      slice_hold_cmd(n, 1'b1);
      landings[n] = remote.make_install(FAR_DIE, fresh_addr(), n);
      remote.send(landings[n]);
    end
    for (int n = 0; n < 4; n++) begin
      while (landing_of(landings[n].addr) < 0 || lmu_ref_model::landings[landing_of(landings[n].addr)].beat1_cycle < 0) begin
        @(posedge core_clk);
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (swap) begin
        request_burst(n, landings[n].addr, lines[n]);
      end else begin
        request_burst(n, lines[n], landings[n].addr);
      end
    end
    cycles(72);
    slice_retry(90);
    settle();
    for (int n = 0; n < 4; n++) begin
      slice_hold_cmd(n, 1'b0);
    end

    // While the releases stream out, requests for other lines still get their answer at t+3. In
    // the second round the slices stall the responses instead.
    cycles(8);
    for (int n = 0; n < 4; n++) begin
      addr_t other;
      other = new_line(n);
      slice_stalls(n, 0, 0, swap ? 30 : 0);
      for (int k = 0; k < 12; k++) begin
        slice_issue(n, int'(REQ_READ), other, k);
      end
    end
    drain(800);
    for (int n = 0; n < 4; n++) begin
      slice_stalls(n, 0, 0, 0);
    end
    slice_retry(2);
  endtask

  task automatic sweep_double_holds();
    addr_t lines[4];
    for (int n = 0; n < 4; n++) begin
      lines[n] = new_line(n);
      dir.migrate(n, lines[n], FAR_DIE, n, 0);
    end
    for (int n = 0; n < 4; n++) begin
      while (migration_of(lines[n]) < 0 || lmu_ref_model::migrations[migration_of(lines[n])].read_cycle < 0) begin
        @(posedge core_clk);
      end
      settle();
      slice_hold_cmd(n, 1'b1);
    end
    for (int n = 0; n < 4; n++) begin
      while (!lmu_ref_model::migrations[migration_of(lines[n])].acked) begin
        @(posedge core_clk);
      end
      remote.send(remote.make_install(FAR_DIE, lines[n], n));
    end
    for (int n = 0; n < 4; n++) begin
      while (landing_of(lines[n]) < 0 || lmu_ref_model::landings[landing_of(lines[n])].beat1_cycle < 0) begin
        @(posedge core_clk);
      end
    end
    for (int n = 0; n < 4; n++) begin
      request_burst(n, lines[n], lines[n]);
    end
    cycles(72);
    slice_retry(90);
    settle();
    for (int n = 0; n < 4; n++) begin
      slice_hold_cmd(n, 1'b0);
    end
    drain(800);
    slice_retry(2);
  endtask

  // A request held by a lane entry and by a landing of the same line to the next slice. Each
  // slice takes no command and no beat until its own start cycle, so lane n ends at slice n's
  // start. The landed lines are written one after the other in the order they came, each once
  // its slice opens. On slice 0 the lane ends about ten cycles after the landing in the first
  // round and in the same cycle in the second, and the landing ends last on the other slices. The third
  // round sends the landings in reverse order, so the lane ends last on slices 1 to 3. Tags with
  // bit 4 set, and the last request, wait on a second landing only, so the inbound side releases
  // some shared tags after the lane although it ended first.
  task automatic sweep_end_orders();
    int starts[3][4] = '{'{20, 8, 4, 0}, '{3, 2, 1, 0}, '{0, 24, 16, 8}};
    for (int round = 0; round < 3; round++) begin
      addr_t lines[4];
      remote_install_t copies[4];
      remote_install_t others[4];
      longint start;
      for (int n = 0; n < 4; n++) begin
        lines[n] = new_line(n);
        dir.migrate(n, lines[n], FAR_DIE, n, 0);
      end
      for (int n = 0; n < 4; n++) begin
        while (migration_of(lines[n]) < 0 || lmu_ref_model::migrations[migration_of(lines[n])].read_cycle < 0) begin
          @(posedge core_clk);
        end
      end
      settle();
      for (int i = 0; i < 4; i++) begin
        int n;
        n = (round == 2) ? 3 - i : i;
        slice_block(n, 1'b1, 1'b1, 1'b0);
        copies[n] = remote.make_install(OTHER_DIE, lines[n], (n + 1) % 4);
        remote.send(copies[n]);
        others[n] = remote.make_install(OTHER_DIE, fresh_addr(), (n + 1) % 4);
        remote.send(others[n]);
      end
      for (int n = 0; n < 4; n++) begin
        while (landing_of(others[n].addr) < 0 || lmu_ref_model::landings[landing_of(others[n].addr)].beat1_cycle < 0
            || !lmu_ref_model::migrations[migration_of(lines[n])].acked) begin
          @(posedge core_clk);
        end
      end
      for (int n = 0; n < 4; n++) begin
        int first;
        first = next_tag(n);
        for (int k = 0; k < 64; k++) begin
          logic [5:0] tag;
          tag = 6'(first + k);
          slice_issue(n, int'(REQ_READ), (k == 63 || tag[4]) ? others[n].addr : lines[n], k);
        end
      end
      cycles(70);
      start = lmu_ref_model::now + 2;
      for (int n = 0; n < 4; n++) begin
        fork
          automatic int slice = n;
          automatic longint at = start + starts[round][n];
          begin
            at_cycle(at);
            slice_block(slice, 1'b0, 1'b0, 1'b0);
          end
        join_none
      end
      drain(800);
    end
  endtask

  // hold_in_retire_cycle with every other entry of lane 0 busy, so that the next command takes
  // the retiring entry at once: first an entry that retires at its invalidation, then one that
  // is abandoned at the nack limit
  task automatic retire_with_full_lane();
    addr_t fillers[$];
    addr_t first;
    addr_t second;
    addr_t third;
    lmu_ref_model::plan_t plan;
    longint last_sent;
    settle();
    for (int i = 0; i < TRACKER_DEPTH - 1; i++) begin
      fillers.push_back(new_line(0));
      lmu_ref_model::plans[fillers[i]] = plan_trip(200);
      dir.migrate(0, fillers[i], FAR_DIE, i % 4, 0);
    end
    first = new_line(0);
    lmu_ref_model::plans[first] = plan_trip(16);
    dir.migrate(0, first, FAR_DIE, 0, 0);
    plan = lmu_ref_model::plan_of('0);
    plan.nacks = -1;
    second = new_line(0);
    lmu_ref_model::plans[second] = plan;
    dir.migrate(0, second, FAR_DIE, 1, 0);
    third = new_line(0);
    dir.migrate(0, third, FAR_DIE, 2, 0);

    while (migration_of(first) < 0 || lmu_ref_model::migrations[migration_of(first)].read_cycle < 0) begin
      @(posedge core_clk);
    end
    settle();
    slice_hold_cmd(0, 1'b1);
    while (!lmu_ref_model::migrations[migration_of(first)].acked) begin
      @(posedge core_clk);
    end
    cycles(6);
    settle();
    for (int k = 0; k < 8; k++) begin
      slice_issue(0, k % 3 == 1 ? int'(REQ_READ) : int'(REQ_WRITE), first, 1 + k);
    end
    at_cycle(lmu_ref_model::now + 3);
    slice_hold_cmd(0, 1'b0);

    // the abandoned entry: requests around the arrival of the last nack
    while (migration_of(second) < 0
        || lmu_ref_model::migrations[migration_of(second)].installs <= lmu_ref_model::nack_limit) begin
      @(posedge core_clk);
    end
    last_sent = lmu_ref_model::migrations[migration_of(second)].tx1_cycle[$];
    for (int k = 0; k < 9; k++) begin
      longint delay;
      delay = last_sent + remote.round_trip - 4 + k - lmu_ref_model::now;
      slice_issue(0, k % 3 == 1 ? int'(REQ_UPGRADE) : int'(REQ_READ), second, delay < 0 ? 0 : int'(delay));
    end
    drain(600);

    if (lmu_ref_model::migrations[migration_of(second)].entry != lmu_ref_model::migrations[migration_of(first)].entry
        || lmu_ref_model::migrations[migration_of(third)].entry != lmu_ref_model::migrations[migration_of(second)].entry) begin
      lmu_ref_model::fail($sformatf("lane 0 with every other entry busy used entries %0d, %0d and %0d in turn",
        lmu_ref_model::migrations[migration_of(first)].entry, lmu_ref_model::migrations[migration_of(second)].entry,
        lmu_ref_model::migrations[migration_of(third)].entry));
    end
  endtask

  // stay_release_after_remigration: an abandoned migration's stay release waits at the port while
  // a new migration moves the line; the slice then asks again and gets a pass
  task automatic stay_release_after_remigration();
    addr_t addr;
    lmu_ref_model::plan_t plan;
    int found[$];
    longint since;
    int waited;
    bit moved_meanwhile;
    addr = new_line(2);
    plan = lmu_ref_model::plan_of('0);
    plan.nacks = -1;
    lmu_ref_model::plans[addr] = plan;
    since = lmu_ref_model::now;
    dir.migrate(2, addr, FAR_DIE, 3, 0);
    while (migration_of(addr) < 0 || lmu_ref_model::migrations[migration_of(addr)].read_valid_cycle < 0) begin
      @(posedge core_clk);
    end
    slice_issue(2, int'(REQ_WRITE), addr, 0);
    while (lmu_ref_model::migrations[migration_of(addr)].installs <= lmu_ref_model::nack_limit) begin
      @(posedge core_clk);
    end
    settle();
    slice_hold_rsp(2, 1'b1);
    lmu_ref_model::plans.delete(addr);
    wait_done(addr, 200);
    dir.migrate(2, addr, FAR_DIE, 3, 0);
    cycles(2);
    waited = 0;
    while ((!lmu_ref_model::migrations[migration_of(addr)].done) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    moved_meanwhile = lmu_ref_model::migrations[migration_of(addr)].done;
    settle();
    slice_hold_rsp(2, 1'b0);
    drain(500);
    requests_of(2, addr, since, found);
    if (found.size() != 2 || lmu_ref_model::requests[found[0]].outcome != int'(OUTCOME_STAY)
        || (moved_meanwhile && lmu_ref_model::requests[found[1]].first_kind != int'(RSP_PASS))) begin
      lmu_ref_model::fail($sformatf("line %h: expected a stay release after the line moved, then a pass", addr));
    end
  endtask

  // Landing checks one bit away from a line in flight. Lane 0 holds sixteen lines waiting for
  // their acks, and lines whose address differs from one of them in a single bit land at slice 0.
  // None of them may wait for the lane. The idle lane takes the sixteen lines into its entries in
  // order and compares its first and last eight entries separately, so each bit is tried against
  // two lines in each group, one the complement of the other, and meets both of its values there.
  // Then every line comes back to its old home, and each write must wait for that line's
  // invalidation. The round trip keeps every ack away until the last neighbour has landed.
  task automatic landing_checks_by_bit();
    localparam int ROUND_TRIP = 520;
    addr_t lines[TRACKER_DEPTH];
    addr_t neighbours[$];
    longint first_ack;
    int index;

    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      lines[i] = (i % 8 < 4) ? fresh_addr() : ~lines[i - 4];
      lmu_ref_model::home_lines[0][lines[i]] = random_line();
      lmu_ref_model::plans[lines[i]] = plan_trip(ROUND_TRIP);
      dir.migrate(0, lines[i], FAR_DIE, i % 4, 0);
    end
    foreach (lines[i]) begin
      while (migration_of(lines[i]) < 0 || lmu_ref_model::migrations[migration_of(lines[i])].installs == 0) begin
        @(posedge core_clk);
      end
    end

    for (int b = 0; b < ADDR_W; b++) begin
      for (int k = 0; k < 4; k++) begin
        remote_install_t o;
        o = remote.make_install(OTHER_DIE, lines[b % 4 + 4 * k] ^ (addr_t'(1) << b), 0);
        remote.send(o);
        neighbours.push_back(o.addr);
      end
    end
    foreach (lines[i]) begin
      remote.send(remote.make_install(FAR_DIE, lines[i], 0));
    end
    drain(1500);

    first_ack = -1;
    foreach (lines[i]) begin
      index = migration_of(lines[i]);
      if (!lmu_ref_model::migrations[index].acked) begin
        lmu_ref_model::fail($sformatf("line %h in lane 0 was not acked", lines[i]));
      end else if (first_ack < 0 || lmu_ref_model::migrations[index].ack_cycle < first_ack) begin
        first_ack = lmu_ref_model::migrations[index].ack_cycle;
      end
      if (!lmu_ref_model::home_lines[0].exists(lines[i])) begin
        lmu_ref_model::fail($sformatf("line %h did not come back to its old home", lines[i]));
      end
    end
    foreach (neighbours[i]) begin
      index = landing_of(neighbours[i]);
      if (index < 0 || !lmu_ref_model::landings[index].committed) begin
        lmu_ref_model::fail($sformatf("line %h one bit away from a line in lane 0 was not written", neighbours[i]));
      end else if (lmu_ref_model::landings[index].commit_cycle >= first_ack) begin
        lmu_ref_model::fail($sformatf("line %h one bit away from a line in lane 0 was written in cycle %0d, after the first ack in cycle %0d",
          neighbours[i], lmu_ref_model::landings[index].commit_cycle, first_ack));
      end
    end
  endtask

  // a line moved away and straight back while its old home's invalidation waits
  task automatic test_move_back();
    addr_t addr;
    remote_install_t o;
    int found[$];
    longint since;
    remote.round_trip = 10;
    power_on();

    // line_back_before_invalidation: the returning line's write waits for the invalidation, and a
    // write request held by both the lane and the landing gets one release, with stay
    for (int round = 0; round < 3; round++) begin
      addr = new_line(1);
      dir.migrate(1, addr, FAR_DIE, 0, 0);
      while (migration_of(addr) < 0 || lmu_ref_model::migrations[migration_of(addr)].read_cycle < 0) begin
        @(posedge core_clk);
      end
      settle();
      slice_block(1, 1'b1, 1'b0, 1'b0);
      slice_issue(1, int'(REQ_READ), addr, 2);
      while (!lmu_ref_model::migrations[migration_of(addr)].acked) begin
        @(posedge core_clk);
      end
      o = remote.make_install(FAR_DIE, addr, 1);
      remote.send(o);
      remote.send(remote.make_install(FAR_DIE, fresh_addr(), 1));
      while (landing_of(addr) < 0 || lmu_ref_model::landings[landing_of(addr)].beat1_cycle < 0) begin
        @(posedge core_clk);
      end
      since = lmu_ref_model::now;
      slice_issue(1, int'(REQ_WRITE), addr, 3);
      cycles(40 + 10 * round);
      settle();
      slice_block(1, 1'b0, 1'b0, 1'b0);
      drain(1000);
      if (!lmu_ref_model::home_lines[1].exists(addr)) begin
        lmu_ref_model::fail($sformatf("line %h did not come back to its old home", addr));
      end
      requests_of(1, addr, since, found);
      if (found.size() < 1 || lmu_ref_model::requests[found[0]].first_kind != int'(RSP_HOLD)
          || lmu_ref_model::requests[found[0]].outcome != int'(OUTCOME_STAY)) begin
        lmu_ref_model::fail($sformatf("write to line %h while it came back: expected a hold and a stay release", addr));
      end
    end

    // the line comes back before its ack reaches the old home: the landed write waits until the
    // lane's entry has ended, so the invalidation still goes first
    for (int round = 0; round < 2; round++) begin
      addr = new_line(1);
      lmu_ref_model::plans[addr] = plan_trip(40);
      dir.migrate(1, addr, FAR_DIE, 2, 0);
      while (migration_of(addr) < 0 || lmu_ref_model::migrations[migration_of(addr)].installs == 0) begin
        @(posedge core_clk);
      end
      remote.send(remote.make_install(FAR_DIE, addr, 1));
      slice_issue(1, int'(REQ_WRITE), addr, 10 + 20 * round);
      if (round == 1) begin
        while (!lmu_ref_model::migrations[migration_of(addr)].acked) begin
          @(posedge core_clk);
        end
        settle();
        slice_hold_cmd(1, 1'b1);
        cycles(20);
        settle();
        slice_hold_cmd(1, 1'b0);
      end
      drain(600);
      if (!lmu_ref_model::home_lines[1].exists(addr)) begin
        lmu_ref_model::fail($sformatf("line %h did not come back to its old home", addr));
      end
    end

    // the same with random stalls on the slice
    slice_stalls(1, 60, 30, 20);
    for (int round = 0; round < 2; round++) begin
      addr = new_line(1);
      dir.migrate(1, addr, FAR_DIE, 0, 0);
      while (migration_of(addr) < 0 || !lmu_ref_model::migrations[migration_of(addr)].acked) begin
        @(posedge core_clk);
      end
      remote.send(remote.make_install(FAR_DIE, addr, 1));
      slice_issue(1, int'(REQ_UPGRADE), addr, 4);
      drain(1000);
    end
    slice_stalls(1, 0, 0, 0);

    // reads, invalidations and writes queue up at every slice while it takes no command
    settle();
    for (int n = 0; n < 4; n++) begin
      slice_hold_cmd(n, 1'b1);
      for (int i = 0; i < 5; i++) begin
        void'(migrate_new(n, FAR_DIE, i % 4, 0));
      end
      remote.send(remote.make_install(FAR_DIE, fresh_addr(), n));
    end
    cycles(40);
    settle();
    for (int n = 0; n < 4; n++) begin
      slice_hold_cmd(n, 1'b0);
    end
    drain(600);

    landing_checks_by_bit();
    sweep_double_holds();
    sweep_end_orders();
    ends_order_sweep();
    ends_order_behind_completions();
    ends_order_two_commits();
    ends_order_abandon_behind_retirements();
    command_over_landing();
    command_third_in_queue();
    order_lane_releases_first();
    lane_beside_landings(-1);
    lane_beside_landings(5);
  endtask

  // a random mix of everything
  task automatic test_random();
    lmu_ref_model::plan_t plan;
    remote.tx_depth = $urandom_range(3, 8);
    remote.round_trip = $urandom_range(6, 30);
    remote.ack_pack_wait = $urandom_range(0, 10);
    power_on();
    configure(2, 4);
    for (int n = 0; n < 4; n++) begin
      slice_stalls(n, $urandom_range(0, 20), $urandom_range(0, 20), $urandom_range(0, 20));
      slice_latency(n, $urandom_range(1, 3), $urandom_range(3, 6));
    end
    dir.done_stall_pct = 10;
    for (int step = 0; step < 650; step++) begin
      if ($urandom_range(1, 100) <= 7) begin
        int slice;
        addr_t addr;
        slice = $urandom_range(0, 3);
        addr = new_line(slice);
        plan = lmu_ref_model::plan_of('0);
        case ($urandom_range(0, 19))
          0, 1, 2: plan.nacks = 1;
          3: plan.nacks = -1;
          4: plan.drop = 1'b1;
          5: begin plan.drop = 1'b1; plan.late = $urandom_range(10, 30); end
          6, 7: plan.round_trip = 60;
          default: ;
        endcase
        lmu_ref_model::plans[addr] = plan;
        if ($urandom_range(0, 9) == 0) begin
          slice_inject(slice, addr, $urandom_range(0, 1), $urandom_range(0, 3), $urandom_range(1, 2), $urandom_range(0, 63));
        end
        case ($urandom_range(0, 29))
          0: dir.raw($urandom_range(2, 7), slice, addr, FAR_DIE, 0, 0);
          1: dir.migrate(slice, addr, OWN_DIE, 0, 0);
          default: dir.migrate(slice, addr, $urandom_range(0, 1) ? FAR_DIE : OTHER_DIE, $urandom_range(0, 3), 0);
        endcase
        slice_requests(slice, 3, addr);
      end
      if ($urandom_range(1, 100) <= 5) begin
        remote_install_t o;
        int target;
        target = $urandom_range(0, 3);
        o = remote.make_install($urandom_range(0, 1) ? FAR_DIE : OTHER_DIE, fresh_addr(), target);
        case ($urandom_range(0, 29))
          0, 1: begin o.error_flips = 1; o.error_beat = $urandom_range(0, 1); o.error_word = $urandom_range(0, 3); end
          2: begin o.error_flips = 2; o.error_beat = $urandom_range(0, 1); o.error_word = $urandom_range(0, 3); end
          3: o.poison1 = 1'b1;
          4: o.gap = $urandom_range(5, 30);
          default: ;
        endcase
        remote.send(o);
        slice_requests(target, 3, o.addr);
      end
      @(posedge core_clk);
    end
    wait_idle(6000);
  endtask

  // repair cases, called from the runs below
  `include "lmu_tb_ends.svh"
  `include "lmu_tb_answers.svh"
  `include "lmu_tb_config.svh"
  `include "lmu_tb_order.svh"
  `include "lmu_tb_landing_stream.svh"
  `include "lmu_tb_reset_flits.svh"

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    lmu_ref_model::verbose = $test$plusargs("trace");
    begin
      int latency;
      if ($value$plusargs("read_latency=%d", latency)) begin
        for (int n = 0; n < 4; n++) begin
          slice_latency(n, latency, latency);
        end
      end
    end
    if ($test$plusargs("beats_need_command")) begin
      slices[0].model.beats_need_command = 1'b1;
      slices[1].model.beats_need_command = 1'b1;
      slices[2].model.beats_need_command = 1'b1;
      slices[3].model.beats_need_command = 1'b1;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fork
      begin
        int round_trip;
        if ($value$plusargs("round_trip=%d", round_trip)) begin
          #1;
          remote.round_trip = round_trip;
        end
      end
    join_none
    case (test)
      "workload": begin
        remote.credit_delay = 1;
        remote.round_trip = 12;
        test_workload();
      end
      "lane_window": begin
        remote.round_trip = ACK_WINDOW_CYCLES;
        remote.ack_pack_wait = 0;
        test_lane_window();
      end
      "mixed": begin
        remote.round_trip = 12;
        remote.ack_pack_wait = 8;
        test_mixed();
      end
      "core_reset": begin
        remote.round_trip = 40;
        remote.credit_pulses_in_reset = 1'b1;
        test_core_reset();
      end
      "ring_reset": test_ring_reset();
      "epoch_reads": begin
        remote.round_trip = 12;
        test_epoch_reads();
      end
      // Sign-off takes at most twelve runs a level, and the top's twelve
      // leave no run of their own for the buffer upsets, so +upsets adds
      // them to the errors run, after its own traffic has drained.
      "errors": begin
        test_errors();
        if ($test$plusargs("upsets")) begin
          test_buffer_upsets();
        end
      end
      "buffer_upsets": test_buffer_upsets();
      "nack_timeout": test_nack_timeout();
      "credits": begin
        remote.tx_depth = 3;
        test_credits();
      end
      "races": test_races();
      "move_back": test_move_back();
      "random": test_random();
      default: lmu_ref_model::fail($sformatf("no test named %s", test));
    endcase
    final_checks();
    summary();
    if (lmu_ref_model::failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
