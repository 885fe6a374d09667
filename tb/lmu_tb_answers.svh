// Repair cases: answers

  // An answer held back across four core resets, which bring the epoch round to the one it names,
  // arrives while a new line of lane 0 waits in the same entry. It must match nothing, and the new
  // line waits for its own ack.
  task automatic answer_after_epoch_wrap();
    lmu_ref_model::plan_t plan;
    addr_t held;
    addr_t addr;
    int held_entry;
    int held_epoch;
    int entry;
    int index;
    logic [ACK_TAG_W-1:0] slots[$];
    plan = lmu_ref_model::plan_of('0);
    plan.drop = 1'b1;
    held = new_line(0);
    lmu_ref_model::plans[held] = plan;
    dir.migrate(0, held, FAR_DIE, 1, 0);
    while (migration_of(held) < 0 || lmu_ref_model::migrations[migration_of(held)].installs == 0) begin
      @(posedge core_clk);
    end
    held_entry = lmu_ref_model::migrations[migration_of(held)].entry;
    held_epoch = lmu_ref_model::migrations[migration_of(held)].epoch;
    cycles(2);

    for (int i = 0; i < 4; i++) begin
      core_reset(1);
      cycles(3);
    end
    cycles(4);
    if (lmu_ref_model::epoch != held_epoch) begin
      lmu_ref_model::fail($sformatf("epoch %0d after four core resets, expected %0d", lmu_ref_model::epoch, held_epoch));
    end

    // new lines until one takes the held install's entry
    index = -1;
    for (int i = 0; i < TRACKER_DEPTH && index < 0; i++) begin
      addr = new_line(0);
      lmu_ref_model::plans[addr] = plan_trip(60);
      dir.migrate(0, addr, FAR_DIE, i % 4, 0);
      while (migration_of(addr) < 0 || lmu_ref_model::migrations[migration_of(addr)].installs == 0) begin
        @(posedge core_clk);
      end
      entry = lmu_ref_model::migrations[migration_of(addr)].entry;
      if (entry % TRACKER_DEPTH == held_entry % TRACKER_DEPTH) begin
        index = migration_of(addr);
      end
    end
    if (index < 0) begin
      lmu_ref_model::fail($sformatf("no new line of lane 0 took entry %0d", held_entry));
    end

    slots.push_back(ack_slot(1'b0, held_epoch, held_entry, 0));
    remote.send_acks(FAR_DIE, slots);
    wait_idle(400);
    if (lmu_ref_model::migrations[index].status != int'(ST_MOVED)
        || lmu_ref_model::migrations[index].done_cycle < lmu_ref_model::migrations[index].ack_cycle) begin
      lmu_ref_model::fail($sformatf("line %h in entry %0d did not wait for its own ack",
        lmu_ref_model::migrations[index].addr, held_entry));
    end
  endtask

  // Sixteen installs of lane 0 whose answers are lost time out, then every lane takes new commands.
  // Each must complete, because entries kept for lost answers must not stop the lane. Between the
  // two, sixteen more lines of lane 0 time out and get late acks: all sixteen entries must be out at
  // once, and each late ack must be counted late.
  task automatic lost_answers_free_entries();
    lmu_ref_model::plan_t plan;
    addr_t lost[$];
    addr_t late[$];
    addr_t fresh[$];
    configure(3, 4);
    plan = lmu_ref_model::plan_of('0);
    plan.drop = 1'b1;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      lost.push_back(new_line(0));
      lmu_ref_model::plans[lost[i]] = plan;
      dir.migrate(0, lost[i], FAR_DIE, i % 4, 0);
    end
    foreach (lost[i]) begin
      wait_done(lost[i], 300);
    end

    lmu_ref_model::most_unanswered[0] = 0;
    plan.late = 20;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      late.push_back(new_line(0));
      lmu_ref_model::plans[late[i]] = plan;
      dir.migrate(0, late[i], FAR_DIE, i % 4, 0);
    end
    foreach (late[i]) begin
      wait_done(late[i], 300);
    end
    wait_idle(200);
    if (lmu_ref_model::most_unanswered[0] != TRACKER_DEPTH) begin
      lmu_ref_model::fail($sformatf("lane 0 had at most %0d lines out beside %0d lost answers, expected %0d",
        lmu_ref_model::most_unanswered[0], TRACKER_DEPTH, TRACKER_DEPTH));
    end

    for (int i = 0; i < 4 * LANES; i++) begin
      fresh.push_back(new_line(i / 4));
      dir.migrate(i / 4, fresh[i], FAR_DIE, i % 4, 0);
    end
    foreach (fresh[i]) begin
      wait_done(fresh[i], 300);
    end
    wait_idle(300);
  endtask

  // Every entry of lane 2 has an install out when the core resets, and the answers arrive one a
  // flit in the next epoch, so the records of those tags are cleared. Three more resets bring the
  // epoch back. Each entry then sends an install that times out, and a new line must still leave
  // at once, under the tag that the answered record had kept.
  task automatic answered_records_cleared();
    lmu_ref_model::plan_t plan;
    addr_t lines[$];
    addr_t addr;
    int index;
    int first_epoch;
    logic [ACK_TAG_W-1:0] slots[$];
    configure(3, 8);
    plan = lmu_ref_model::plan_of('0);
    plan.drop = 1'b1;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      lines.push_back(new_line(2));
      lmu_ref_model::plans[lines[i]] = plan;
      dir.migrate(2, lines[i], FAR_DIE, i % 4, 0);
    end
    foreach (lines[i]) begin
      while (migration_of(lines[i]) < 0 || lmu_ref_model::migrations[migration_of(lines[i])].installs == 0) begin
        @(posedge core_clk);
      end
    end
    cycles(2);
    first_epoch = lmu_ref_model::epoch;
    core_reset(1);
    cycles(8);
    foreach (lines[i]) begin
      index = migration_of(lines[i]);
      slots.delete();
      slots.push_back(ack_slot(1'b0, first_epoch, lmu_ref_model::migrations[index].entry, 2));
      remote.send_acks(FAR_DIE, slots);
    end
    cycles(40);
    for (int i = 0; i < 3; i++) begin
      core_reset(1);
      cycles(8);
    end
    if (lmu_ref_model::epoch != first_epoch) begin
      lmu_ref_model::fail($sformatf("epoch %0d after four core resets, expected %0d", lmu_ref_model::epoch, first_epoch));
    end

    // timeouts in every entry, answered late
    configure(3, 2);
    plan.late = 200;
    lines.delete();
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      lines.push_back(new_line(2));
      lmu_ref_model::plans[lines[i]] = plan;
      dir.migrate(2, lines[i], FAR_DIE, i % 4, 0);
    end
    foreach (lines[i]) begin
      wait_done(lines[i], 300);
    end
    addr = new_line(2);
    lmu_ref_model::plans[addr] = plan_trip(12);
    dir.migrate(2, addr, FAR_DIE, 0, 0);
    wait_done(addr, 100);
    wait_idle(600);
  endtask

  // ACK_TIMEOUT 1. Sixteen installs of lane 0 lose their answers in a reset of the remote die and
  // time out, then sixteen more. This die is not reset. With the sixteen lost in the case before,
  // every tag of lane 0 in this epoch is recorded after the first sixteen, so the second sixteen
  // leave only once those records have aged out. Sixteen new lines of lane 0 and twelve of the
  // other lanes must then complete.
  task automatic lost_answers_age_out();
    lmu_ref_model::plan_t plan;
    addr_t lost[$];
    addr_t fresh[$];
    watchdog_cycles += 3 * ANSWER_LIFE;
    configure(3, 1);
    plan = lmu_ref_model::plan_of('0);
    plan.drop = 1'b1;
    for (int round = 0; round < 2; round++) begin
      lost.delete();
      for (int i = 0; i < TRACKER_DEPTH; i++) begin
        lost.push_back(new_line(0));
        lmu_ref_model::plans[lost[i]] = plan;
        dir.migrate(0, lost[i], FAR_DIE, i % 4, 0);
      end
      foreach (lost[i]) begin
        wait_done(lost[i], 2 * ANSWER_LIFE + 400);
      end
    end

    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      fresh.push_back(new_line(0));
      dir.migrate(0, fresh[i], OTHER_DIE, i % 4, 0);
    end
    for (int i = 0; i < 12; i++) begin
      fresh.push_back(new_line(1 + i / 4));
      dir.migrate(1 + i / 4, fresh[$], OTHER_DIE, i % 4, 0);
    end
    foreach (fresh[i]) begin
      wait_done(fresh[i], 2 * ANSWER_LIFE + 600);
    end
    wait_idle(600);
  endtask

  // Both resets low together for 16 cycles while the remote holds back the ack of line A, then
  // three core resets bring the epoch back to the one A carried. New lines of lane 0 take every
  // entry. The held ack arrives within ANSWER_LIFE of A's beat 1, before a new line in A's entry
  // has had its own ack, and must match nothing.
  task automatic answer_across_power_up();
    lmu_ref_model::plan_t plan;
    addr_t held;
    addr_t lines[$];
    int held_entry;
    int held_epoch;
    longint held_sent;
    int index;
    bit ack_sent;
    watchdog_cycles += 2 * ANSWER_LIFE;
    plan = lmu_ref_model::plan_of('0);
    plan.drop = 1'b1;
    held = new_line(0);
    lmu_ref_model::plans[held] = plan;
    dir.migrate(0, held, FAR_DIE, 1, 0);
    while (migration_of(held) < 0 || lmu_ref_model::migrations[migration_of(held)].installs == 0) begin
      @(posedge core_clk);
    end
    held_entry = lmu_ref_model::migrations[migration_of(held)].entry;
    held_epoch = lmu_ref_model::migrations[migration_of(held)].epoch;
    held_sent = lmu_ref_model::migrations[migration_of(held)].tx1_cycle[$];
    cycles(2);

    power_up_reset(16);
    for (int i = 0; i < 3; i++) begin
      core_reset(1);
      cycles(3);
    end
    cycles(4);
    if (lmu_ref_model::epoch != held_epoch) begin
      lmu_ref_model::fail($sformatf("epoch %0d after a power-up and three core resets, expected %0d",
        lmu_ref_model::epoch, held_epoch));
    end

    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      lines.push_back(new_line(0));
      lmu_ref_model::plans[lines[i]] = plan_trip(60);
      dir.migrate(0, lines[i], FAR_DIE, i % 4, 0);
    end

    // the held ack leaves once a new line sends from A's entry, or at the latest time it may come
    index = -1;
    ack_sent = 1'b0;
    while (!ack_sent) begin
      @(posedge core_clk);
      foreach (lines[i]) begin
        int m;
        m = migration_of(lines[i]);
        if (m >= 0 && lmu_ref_model::migrations[m].installs > 0
            && lmu_ref_model::migrations[m].entry % TRACKER_DEPTH == held_entry % TRACKER_DEPTH) begin
          index = m;
        end
      end
      if (index >= 0 || lmu_ref_model::now >= held_sent + ANSWER_LIFE - 64) begin
        logic [ACK_TAG_W-1:0] slots[$];
        slots.push_back(ack_slot(1'b0, held_epoch, held_entry, 0));
        remote.send_acks(FAR_DIE, slots);
        ack_sent = 1'b1;
      end
    end

    foreach (lines[i]) begin
      wait_done(lines[i], ANSWER_LIFE + 600);
      index = migration_of(lines[i]);
      if (lmu_ref_model::migrations[index].status != int'(ST_MOVED)
          || lmu_ref_model::migrations[index].done_cycle < lmu_ref_model::migrations[index].ack_cycle) begin
        lmu_ref_model::fail($sformatf("line %h in entry %0d did not wait for its own ack",
          lmu_ref_model::migrations[index].addr, lmu_ref_model::migrations[index].entry));
      end
    end
    wait_idle(400);
  endtask

  // Slice 1 takes no write beat for 980 cycles after a line lands for it, so its ack is sent late
  // but within ANSWER_KEPT. Slice 2 takes none for 2,200 cycles after two lines land for it, so
  // both answers are dropped, and both lines must still be written and counted in LANDED.
  task automatic answer_past_limit();
    remote_install_t kept;
    remote_install_t stalled[2];
    int index;
    watchdog_cycles += 2600;
    settle();
    slice_block(1, 1'b0, 1'b1, 1'b0);
    slice_block(2, 1'b0, 1'b1, 1'b0);
    kept = remote.make_install(FAR_DIE, fresh_addr(), 1);
    remote.send(kept);
    stalled[0] = remote.make_install(OTHER_DIE, fresh_addr(), 2);
    remote.send(stalled[0]);
    stalled[1] = remote.make_install(FAR_DIE, fresh_addr(), 2);
    remote.send(stalled[1]);
    while (landing_of(stalled[1].addr) < 0 || lmu_ref_model::landings[landing_of(stalled[1].addr)].beat1_cycle < 0) begin
      @(posedge core_clk);
    end

    at_cycle(lmu_ref_model::landings[landing_of(kept.addr)].beat1_cycle + 980);
    slice_block(1, 1'b0, 1'b0, 1'b0);
    at_cycle(lmu_ref_model::landings[landing_of(stalled[0].addr)].beat1_cycle + 2200);
    slice_block(2, 1'b0, 1'b0, 1'b0);
    wait_idle(400);

    index = landing_of(kept.addr);
    if (lmu_ref_model::landings[index].answers != 1 || lmu_ref_model::landings[index].answer_status != 0) begin
      lmu_ref_model::fail($sformatf("line %h, written %0d cycles after its beat 1: expected one ack", kept.addr,
        lmu_ref_model::landings[index].commit_cycle - lmu_ref_model::landings[index].beat1_cycle));
    end
    foreach (stalled[i]) begin
      index = landing_of(stalled[i].addr);
      if (!lmu_ref_model::landings[index].committed || lmu_ref_model::landings[index].answers != 0) begin
        lmu_ref_model::fail($sformatf("line %h, held at slice 2 past the answer limit: expected it written and unanswered",
          stalled[i].addr));
      end
    end
    check_counter(REG_LANDED, lmu_ref_model::count_landed);
    check_counter(REG_NACKS_SENT, lmu_ref_model::count_nacks_sent);
  endtask

  // Thirty-two good lines, one in every landing entry, wait while no slice takes a write beat,
  // and the slices let go 4,100 cycles after the last beat 1. Each entry has then seen four or
  // five wraps of the answer age, so a count that wrapped back past late would send its answer.
  // Every answer must stay dropped, and every line must still be written and counted in LANDED.
  task automatic answers_past_four_wraps();
    localparam int HOLD = 4100;
    remote_install_t lines[$];
    longint first;
    longint last;
    longint soonest;
    longint latest;
    int index;
    watchdog_cycles += HOLD + 600;
    settle();
    for (int n = 0; n < 4; n++) begin
      slice_block(n, 1'b0, 1'b1, 1'b0);
    end
    for (int i = 0; i < LANDING_DEPTH; i++) begin
      lines.push_back(remote.make_install(i % 2 ? FAR_DIE : OTHER_DIE, fresh_addr(), i % 4));
      remote.send(lines[i]);
    end

    // all beat 1s in
    first = -1;
    last = -1;
    foreach (lines[i]) begin
      while (landing_of(lines[i].addr) < 0 || lmu_ref_model::landings[landing_of(lines[i].addr)].beat1_cycle < 0) begin
        @(posedge core_clk);
      end
      index = landing_of(lines[i].addr);
      if (first < 0 || lmu_ref_model::landings[index].beat1_cycle < first) begin
        first = lmu_ref_model::landings[index].beat1_cycle;
      end
      if (lmu_ref_model::landings[index].beat1_cycle > last) begin
        last = lmu_ref_model::landings[index].beat1_cycle;
      end
    end

    // The first lines must be written before a sixth wrap, when a count that runs on is late
    // again. That needs the beat 1s within about 900 cycles, and we allow 512.
    if (last - first > 512) begin
      lmu_ref_model::fail($sformatf("beat 1s of the %0d lines spread over %0d cycles, expected at most 512",
        LANDING_DEPTH, last - first));
    end

    at_cycle(last + HOLD);
    for (int n = 0; n < 4; n++) begin
      slice_block(n, 1'b0, 1'b0, 1'b0);
    end

    // The drain does not wait for writes whose answers are void, so we wait for them here.
    foreach (lines[i]) begin
      index = landing_of(lines[i].addr);
      while (!lmu_ref_model::landings[index].committed && lmu_ref_model::now < last + HOLD + 400) begin
        @(posedge core_clk);
      end
    end
    wait_idle(600);

    soonest = -1;
    latest = -1;
    foreach (lines[i]) begin
      longint waited;
      index = landing_of(lines[i].addr);
      waited = lmu_ref_model::landings[index].commit_cycle - lmu_ref_model::landings[index].beat1_cycle;
      if (!lmu_ref_model::landings[index].committed) begin
        lmu_ref_model::fail($sformatf("line %h, held at its slice past four answer age wraps: not written",
          lines[i].addr));
      end else if (lmu_ref_model::landings[index].answers != 0) begin
        lmu_ref_model::fail($sformatf("line %h, written %0d cycles after its beat 1: expected no answer",
          lines[i].addr, waited));
      end
      if (soonest < 0 || waited < soonest) begin
        soonest = waited;
      end
      if (waited > latest) begin
        latest = waited;
      end
    end
    $display("answers_past_four_wraps: beat 1s over %0d cycles, writes %0d to %0d cycles after them", last - first,
      soonest, latest);
    check_counter(REG_LANDED, lmu_ref_model::count_landed);
    check_counter(REG_NACKS_SENT, lmu_ref_model::count_nacks_sent);
  endtask

  // Die 0 sends a line every 12 cycles for 2,700 cycles while the adapter returns one credit every
  // 32 cycles, so the unit sends a flit every 32 cycles, as with two credits each back 61 cycles
  // after its flit. Until die 7's turn, die 0 gets at most three acks between two of its ack flits,
  // so its queue never fills and stalls no answer, and its oldest ack has waited 16 cycles whenever
  // a credit comes. One line from die 7 lands 480 cycles into the stream, once the unit has spent
  // the credits it held. Its ack flit is due at the latest 16 + 17 cycles after the line's write is
  // taken, and from then on at most one ack flit to die 0 may go first. It must also leave within
  // the answer limit.
  task automatic answer_turns_slow_credits();
    localparam int LOW_DIE = 0;
    localparam int HIGH_DIE = 7;
    localparam int CREDIT_PERIOD = 32;
    localparam int LINE_PERIOD = 12;
    localparam int LINES = 225;
    remote_install_t o;
    addr_t high_line;
    longint start;
    longint due;
    longint left;
    int index;
    int ahead;
    bit metering;
    watchdog_cycles += LINE_PERIOD * LINES + 1000;
    settle();
    remote.hold_credits = 1'b1;
    metering = 1'b1;
    fork
      while (metering) begin
        cycles(CREDIT_PERIOD);
        settle();
        remote.credits_to_grant = 1;
      end
    join_none

    start = lmu_ref_model::now + 100;
    for (int i = 0; i < LINES; i++) begin
      o = remote.make_install(LOW_DIE, fresh_addr(), i % 4);
      o.not_before = start + LINE_PERIOD * i;
      remote.send(o);
      if (i == 40) begin
        o = remote.make_install(HIGH_DIE, fresh_addr(), 1);
        high_line = o.addr;
        remote.send(o);
      end
    end
    drain(LINE_PERIOD * LINES + 2600);

    // past the limit the drain no longer waits for die 7's answer, but it may still come
    index = landing_of(high_line);
    while (lmu_ref_model::landings[index].answers == 0
        && lmu_ref_model::now < lmu_ref_model::landings[index].beat1_cycle + ANSWER_DROPPED + ANSWER_FLUSH + 400) begin
      @(posedge core_clk);
    end
    metering = 1'b0;
    settle();
    remote.hold_credits = 1'b0;
    remote.credits_to_grant = 0;
    if (lmu_ref_model::landings[index].answers != 1 || lmu_ref_model::landings[index].answer_status != 0) begin
      lmu_ref_model::fail($sformatf("line %h from die %0d: expected one ack", high_line, HIGH_DIE));
      return;
    end

    due = lmu_ref_model::landings[index].commit_cycle + ANSWER_MARGIN + 17;
    left = lmu_ref_model::landings[index].answer_cycle;
    ahead = 0;
    foreach (remote.ack_flit_dies[i]) begin
      if (remote.ack_flit_dies[i] == LOW_DIE && remote.ack_flit_cycles[i] > due && remote.ack_flit_cycles[i] < left) begin
        ahead++;
      end
    end
    $display("%0d: ack to die %0d left %0d cycles after its beat 1 and %0d after its write, behind %0d ack flits to die %0d once due",
      lmu_ref_model::now, HIGH_DIE, left - lmu_ref_model::landings[index].beat1_cycle,
      left - lmu_ref_model::landings[index].commit_cycle, ahead, LOW_DIE);
    if (ahead > 1) begin
      lmu_ref_model::fail($sformatf("ack flit to die %0d waited behind %0d ack flits to die %0d once due", HIGH_DIE,
        ahead, LOW_DIE));
    end
    wait_idle(400);
  endtask

  // After a core reset the adapter grants two transmit credits and returns each one 60 cycles
  // after the flit that used it, so the ack output moves far slower than lines land. The seven
  // other dies send installs in turn as fast as the receive credits allow, every slice takes
  // its writes at once, and this die sends nothing. Landing entries are refilled from the lowest
  // while their answers wait, so an answer ready at its commit must still leave, whatever entry
  // it landed in.
  task automatic answers_turn_slow_ack_output();
    int per_die = 50;
    int dies[$];
    int first;
    int sent;
    int slowest;
    int unanswered;
    remote_install_t o;
    void'($value$plusargs("turn_per_die=%d", per_die));
    watchdog_cycles += 7 * per_die * 10 + 4000;
    wait_idle(400);
    remote.tx_depth = 2;
    remote.credit_delay = 60;
    core_reset(4);
    cycles(16);

    for (int d = 0; d < 8; d++) begin
      if (d != OWN_DIE) begin
        dies.push_back(d);
      end
    end
    first = lmu_ref_model::landings.size();
    for (int i = 0; i < per_die * dies.size(); i++) begin
      o = remote.make_install(dies[i % dies.size()], fresh_addr(), (i / dies.size()) % 4);
      remote.send(o);
    end
    drain(7 * per_die * 10 + 2600);

    sent = 0;
    slowest = 0;
    unanswered = 0;
    for (int i = first; i < lmu_ref_model::landings.size(); i++) begin
      if (lmu_ref_model::landings[i].beat1_cycle < 0 || lmu_ref_model::landings[i].duplicate_of >= 0) begin
        continue;
      end
      if (lmu_ref_model::landings[i].answers > 0) begin
        sent++;
        if (lmu_ref_model::landings[i].answer_cycle - lmu_ref_model::landings[i].beat1_cycle > slowest) begin
          slowest = int'(lmu_ref_model::landings[i].answer_cycle - lmu_ref_model::landings[i].beat1_cycle);
        end
      end else if (!lmu_ref_model::drop_allowed(i)) begin
        unanswered++;
        if (unanswered <= 4) begin
          lmu_ref_model::fail($sformatf("line %h from die %0d, written %0d cycles after its beat 1, never answered",
            lmu_ref_model::landings[i].addr, lmu_ref_model::landings[i].source_die,
            lmu_ref_model::landings[i].commit_cycle - lmu_ref_model::landings[i].beat1_cycle));
        end
      end
    end
    $display("answers_turn_slow_ack_output: %0d answers sent, the slowest %0d cycles after its beat 1, %0d ready and never sent",
      sent, slowest, unanswered);

    remote.tx_depth = 8;
    remote.credit_delay = 2;
    core_reset(4);
    cycles(16);
  endtask

  // A power-up reset, then five core resets alone 2,000 cycles apart, each followed by a command
  // for every lane whose ack comes 8 cycles after beat 1. The records of the power-up age out
  // about 4,100 cycles after it, so the commands after the first reset still wait and are dropped
  // by the second. A core reset alone brings no wait of its own, so every later command must move
  // before the next reset, and those after the last one at once.
  task automatic resets_after_power_up();
    addr_t lines[$];
    longint up;
    int index;
    watchdog_cycles += 6 * 2000;
    wait_idle(400);
    power_up_reset(16);
    up = lmu_ref_model::now;

    for (int k = 1; k <= 5; k++) begin
      reset_from(up + 2000 * k, $sformatf("core reset %0d after the power-up", k));
      lines.delete();
      for (int n = 0; n < LANES; n++) begin
        lines.push_back(new_line(n));
        lmu_ref_model::plans[lines[n]] = plan_trip(8);
        dir.migrate(n, lines[n], FAR_DIE, n, 0);
      end
      if (k == 5) begin
        break;
      end

      // just before the next reset
      at_cycle(up + 2000 * (k + 1) - 8);
      if (k == 1) begin
        continue;
      end
      foreach (lines[i]) begin
        index = migration_of(lines[i]);
        if (index < 0 || !lmu_ref_model::migrations[index].done
            || lmu_ref_model::migrations[index].status != int'(ST_MOVED)) begin
          lmu_ref_model::fail($sformatf("line %h of lane %0d, commanded after core reset %0d, not moved before the next",
            lines[i], i, k));
        end
      end
    end

    foreach (lines[i]) begin
      wait_done(lines[i], 400);
    end
    wait_idle(400);
  endtask

  // A power-up reset, then 400 one-cycle pulses on core_rst_n 4 to 7 cycles apart, with a command
  // for every lane taken and dropped every 100 pulses, then one more command for every lane. Each
  // pulse keeps the core in reset for three cycles, which do not count towards the 4,096 cycles
  // out of reset after the power-up in which no slice command or install may appear. The last
  // commands must move soon after.
  task automatic short_resets_after_power_up();
    localparam int PULSES = 400;
    addr_t lines[$];
    longint awake;
    longint first_read;
    longint train_end;
    int index;
    bit watching;
    bit [LANES-1:0] early_read;
    bit early_install;
    watchdog_cycles += 3 * ANSWER_LIFE;
    wait_idle(400);

    // out-of-reset cycles from the end of the power-up reset, and the ports in each
    awake = 0;
    first_read = -1;
    watching = 1'b1;
    early_read = '0;
    early_install = 1'b0;
    fork
      begin
        bit started;
        started = 1'b0;
        while (watching) begin
          @(posedge core_clk);
          if (core_in_reset) begin
            started = 1'b1;
          end else if (started) begin
            awake++;
            for (int n = 0; n < LANES; n++) begin
              if (slice_cmd_valid[n] === 1'b1 && first_read < 0) begin
                first_read = awake;
              end
              if (slice_cmd_valid[n] === 1'b1 && awake <= ANSWER_LIFE && !early_read[n]) begin
                lmu_ref_model::fail($sformatf("lane %0d offered a slice command %0d cycles out of reset after the power-up",
                  n, awake));
                early_read[n] = 1'b1;
              end
            end
            if (d2d_tx_valid === 1'b1 && awake <= ANSWER_LIFE && !early_install) begin
              lmu_ref_model::fail($sformatf("install flit sent %0d cycles out of reset after the power-up", awake));
              early_install = 1'b1;
            end
          end
        end
      end
    join_none

    power_up_reset(16);

    // pulses, with commands that the next one drops
    for (int i = 0; i < PULSES; i++) begin
      if (i % 100 == 0) begin
        for (int n = 0; n < LANES; n++) begin
          lmu_ref_model::plans[migrate_new(n, FAR_DIE, n, 0)] = plan_trip(8);
        end
      end
      core_reset(1);
      cycles(3 + i % 4);
    end
    cycles(8);
    train_end = awake;

    for (int n = 0; n < LANES; n++) begin
      lines.push_back(new_line(n));
      lmu_ref_model::plans[lines[n]] = plan_trip(8);
      dir.migrate(n, lines[n], FAR_DIE, n, 0);
    end
    while (awake < ANSWER_LIFE) begin
      @(posedge core_clk);
    end
    foreach (lines[i]) begin
      wait_done(lines[i], 200);
      index = migration_of(lines[i]);
      if (index < 0 || lmu_ref_model::migrations[index].status != int'(ST_MOVED)) begin
        lmu_ref_model::fail($sformatf("line %h of lane %0d, commanded after the pulses, not moved", lines[i], i));
      end
    end
    watching = 1'b0;
    $display("short_resets_after_power_up: %0d pulses within %0d cycles out of reset, first slice command at %0d",
      PULSES, train_end, first_read);
    wait_idle(400);
  endtask

  // Answers of another epoch match nothing and count in STALE_ACKS, whichever lane they name. Four
  // ack flits put one stale answer in every lane in one cycle, four in lane 2 in one cycle, three
  // in lane 3 beside one in lane 1, and two in lane 0 beside one in lane 2. The counter must rise
  // by the fifteen answers sent, and the run's final read compares it with the model's count.
  task automatic stale_answers_every_lane();
    logic [ACK_TAG_W-1:0] slots[$];
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    int other_epoch;
    int lanes[4][$];
    int sent;
    lanes[0] = '{0, 1, 2, 3};
    lanes[1] = '{2, 2, 2, 2};
    lanes[2] = '{3, 3, 3, 1};
    lanes[3] = '{0, 0, 2};
    if (lmu_ref_model::epoch < 0) begin
      lmu_ref_model::fail("stale answers: the epoch is unknown, so no other epoch can be named");
      return;
    end
    wait_idle(500);
    other_epoch = (lmu_ref_model::epoch + 2) % 4;
    reg_read(REG_STALE_ACKS, stale_before);
    sent = 0;
    foreach (lanes[f]) begin
      slots.delete();
      foreach (lanes[f][k]) begin
        slots.push_back(ack_slot(k % 2 == 1, other_epoch, (3 * f + 5 * k) % (2 * TRACKER_DEPTH), lanes[f][k]));
        sent++;
      end
      remote.send_acks(FAR_DIE, slots);
    end
    wait_idle(500);
    reg_read(REG_STALE_ACKS, stale_after);
    if (int'(stale_after) - int'(stale_before) != sent) begin
      lmu_ref_model::fail($sformatf("STALE_ACKS rose from %0d to %0d after %0d answers of another epoch, expected %0d",
        stale_before, stale_after, sent, int'(stale_before) + sent));
    end
  endtask
