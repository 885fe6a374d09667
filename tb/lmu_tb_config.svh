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
