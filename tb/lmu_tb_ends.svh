// Repair cases: ends

  // nack_limit_at_send: the remote nacks every send, and NACK_LIMIT changes between a send and its
  // nack. The limit of each send decides whether its nack replays.
  task automatic ends_set_nack_limit(input int limit);
    ring.write(REG_NACK_LIMIT, limit);
    cycles(30);
    lmu_ref_model::nack_limit = limit;
  endtask

  task automatic ends_nack_limit_at_send();
    int limit_sent[3] = '{3, 0, 3};
    int limit_nack[3] = '{0, 3, 0};
    int sends_before[3] = '{1, 1, 3};
    int sends[3] = '{2, 1, 4};
    int index;
    int kept;
    lmu_ref_model::plan_t plan;
    addr_t addr;
    kept = lmu_ref_model::nack_limit;
    plan = plan_trip(150);
    plan.nacks = -1;
    for (int c = 0; c < 3; c++) begin
      ends_set_nack_limit(limit_sent[c]);
      addr = new_line(1);
      lmu_ref_model::plans[addr] = plan;
      dir.migrate(1, addr, FAR_DIE, 0, 0);
      while (migration_of(addr) < 0 || lmu_ref_model::migrations[migration_of(addr)].installs < sends_before[c]) begin
        @(posedge core_clk);
      end
      ends_set_nack_limit(limit_nack[c]);
      wait_done(addr, 1200);
      index = migration_of(addr);
      if (lmu_ref_model::migrations[index].status != int'(ST_NACK_LIMIT)
          || lmu_ref_model::migrations[index].installs != sends[c]) begin
        lmu_ref_model::fail($sformatf("NACK_LIMIT %0d at the send and %0d at the nack: line %h sent %0d times, expected %0d and NACK_LIMIT",
          limit_sent[c], limit_nack[c], addr, lmu_ref_model::migrations[index].installs, sends[c]));
      end
    end
    ends_set_nack_limit(kept);
  endtask
