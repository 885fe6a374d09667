// Repair cases: core resets that meet a flit in the transmit flop

  // An install lands in slice 2 of an idle unit, and its ack leaves alone in an ack flit once it
  // has waited 16 cycles. A first install without a reset gives the distance from its commit to
  // the cycle its ack flit reaches the adapter. Each later install has a core reset whose first
  // cycle falls 3 cycles before that to 1 cycle after, so one reset begins in the cycle after the
  // ack queue was read for the flit. Every reset that keeps the flit from the adapter is counted.
  task automatic reset_meets_ack_flit();
    remote_install_t o;
    int index;
    int swallowed;
    longint distance;
    longint first;

    o = remote.make_install(FAR_DIE, fresh_addr(), 2);
    remote.send(o);
    wait_idle(400);
    index = landing_of(o.addr);
    if (index < 0 || !lmu_ref_model::landings[index].committed || lmu_ref_model::landings[index].answers == 0) begin
      lmu_ref_model::fail($sformatf("reset_meets_ack_flit: install of line %h was not acked", o.addr));
      return;
    end
    distance = lmu_ref_model::landings[index].answer_cycle - lmu_ref_model::landings[index].commit_cycle;

    swallowed = 0;
    for (int offset = -3; offset <= 1; offset++) begin
      o = remote.make_install(FAR_DIE, fresh_addr(), 2);
      remote.send(o);
      while (landing_of(o.addr) < 0 || !lmu_ref_model::landings[landing_of(o.addr)].committed) begin
        @(posedge core_clk);
      end
      index = landing_of(o.addr);
      first = lmu_ref_model::landings[index].commit_cycle + distance + offset;
      reset_from(first, $sformatf("an ack flit %0d cycles from the adapter", offset));
      if (lmu_ref_model::landings[index].answers == 0) begin
        swallowed++;
      end
      check_busy_count($sformatf("the ack of line %h %0d cycles from the adapter", o.addr, offset));
      cycles(12);
    end
    if (swallowed == 0 || swallowed == 5) begin
      lmu_ref_model::fail($sformatf("reset_meets_ack_flit: %0d of 5 resets kept the ack flit from the adapter, expected 1 to 4",
        swallowed));
    end
  endtask
