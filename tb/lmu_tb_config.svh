// Repair cases: config

  // ring reset alone, then one configuration register written at a time
  task automatic config_one_at_a_time();
    lmu_ref_model::plan_t plan;
    addr_t nacked;
    addr_t dropped;
    configure(1, 2);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);

    // NACK_LIMIT alone: the core keeps DIE_ID 3 and ACK_TIMEOUT 2, so die 0 is a remote die
    configure(2, 2);
    plan = lmu_ref_model::plan_of('0);
    plan.nacks = 3;
    nacked = new_line(0);
    lmu_ref_model::plans[nacked] = plan;
    dir.migrate(0, nacked, 0, 1, 0);
    plan.nacks = 0;
    plan.drop = 1'b1;
    plan.late = 30;
    dropped = new_line(1);
    lmu_ref_model::plans[dropped] = plan;
    dir.migrate(1, dropped, 0, 2, 0);
    wait_idle(600);

    // ACK_TIMEOUT alone: NACK_LIMIT stays 2
    ring.write(REG_ACK_TIMEOUT, 64);
    cycles(30);
    lmu_ref_model::ack_timeout = 64;
    plan = lmu_ref_model::plan_of('0);
    plan.nacks = 3;
    nacked = new_line(2);
    lmu_ref_model::plans[nacked] = plan;
    dir.migrate(2, nacked, 0, 3, 0);
    wait_idle(600);
    if (migration_of(nacked) < 0 || lmu_ref_model::migrations[migration_of(nacked)].status != int'(ST_NACK_LIMIT)) begin
      lmu_ref_model::fail($sformatf("line %h nacked three times did not end with NACK_LIMIT after ACK_TIMEOUT was written", nacked));
    end
  endtask

  // first cycle of each core reset
  longint reset_start_cycle = -1;
  bit reset_start_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_in_reset && !reset_start_seen) begin
      reset_start_cycle = lmu_ref_model::now;
    end
    reset_start_seen = core_in_reset;
  end

  // a one-cycle pulse on core_rst_n that puts the core in reset from cycle first on
  task automatic reset_from(input longint first, input string what);
    at_cycle(first - 3);
    core_rst_n = 1'b0;
    cycles(1);
    settle();
    core_rst_n = 1'b1;
    cycles(4);
    if (reset_start_cycle != first) begin
      lmu_ref_model::fail($sformatf("reset for %s began in cycle %0d, planned for %0d", what, reset_start_cycle, first));
    end
  endtask

  // An idle unit takes one command or one install, and a core reset begins 1 to 5 cycles after the
  // cycle it was taken in. Each reset meets work in some stage and is counted.
  task automatic busy_count_windows();
    logic [31:0] count_before;
    logic [31:0] count_after;
    addr_t addr;
    longint taken;
    int index;
    int resets;
    remote_install_t o;
    reg_read(REG_CORE_RESETS_BUSY, count_before);
    resets = 0;
    for (int delay = 1; delay <= 5; delay++) begin
      // a command, taken at dir_cmd one cycle after it is offered
      taken = lmu_ref_model::now + 9;
      addr = migrate_new(delay % 4, FAR_DIE, 1, 8);
      reset_from(taken + delay, $sformatf("a command %0d cycles in", delay));
      index = migration_of(addr);
      if (index < 0 || lmu_ref_model::migrations[index].cmd_cycle != taken) begin
        lmu_ref_model::fail($sformatf("command for line %h not taken in cycle %0d", addr, taken));
      end
      resets++;
      cycles(12);

      // an install, beat 0 then beat 1
      o = remote.make_install(FAR_DIE, fresh_addr(), delay % 4);
      o.not_before = lmu_ref_model::now + 8;
      remote.send(o);
      reset_from(o.not_before + 1 + delay, $sformatf("an install %0d cycles in", delay));
      index = landing_of(o.addr);
      if (index < 0 || lmu_ref_model::landings[index].beat0_cycle != o.not_before + 1) begin
        lmu_ref_model::fail($sformatf("beat 0 of line %h not at the port in cycle %0d", o.addr, o.not_before + 1));
      end
      resets++;
      cycles(12);
    end

    cycles(100);
    reg_read(REG_CORE_RESETS_BUSY, count_after);
    if (count_after != count_before + resets) begin
      lmu_ref_model::fail($sformatf("CORE_RESETS_BUSY went from %0d to %0d over %0d resets that each met work",
        count_before, count_after, resets));
    end
  endtask
