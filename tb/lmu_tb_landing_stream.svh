// Repair cases: lane commands beside streamed landings

  // group of a line address for the slices' checked-write counts
  function automatic int line_group(input addr_t addr);
    int group;
    group = 0;
    for (int i = 0; i < 24; i += 3) begin
      group = group ^ int'(addr[i +: 3]);
    end
    return group;
  endfunction

  // a fresh address in one line group, or in any for a negative group
  function automatic addr_t fresh_addr_in(input int group);
    addr_t addr;
    addr = fresh_addr();
    while (group >= 0 && line_group(addr) != group) begin
      addr = fresh_addr();
    end
    return addr;
  endfunction

  // Installs from two dies land in slice 0 back to back, one every two cycles, while lane 0 moves
  // 16 lines of slice 0 to a third die that acks 12 cycles after beat 1. Slice 0 takes every
  // command at once. Lane 0's reads and invalidations enter the slice's queue between the landed
  // writes, so every migration ends with MOVED while the installs still land. With a group given,
  // every landed and moved line is in that line group, so each lane command waits behind the
  // landed writes until the slice's checks in its group are held.
  task automatic lane_beside_landings(input int group);
    localparam int INSTALLS = 240;
    addr_t lines[16];
    int round_trip;
    int index;
    longint start;
    longint last_beat0;
    longint last_done;
    int late;
    round_trip = remote.round_trip;
    remote.round_trip = 12;
    settle();
    start = lmu_ref_model::now;
    for (int i = 0; i < INSTALLS; i++) begin
      remote.send(remote.make_install((i % 2 == 0) ? OTHER_DIE : 3, fresh_addr_in(group), 0));
    end
    cycles(60);
    for (int i = 0; i < 16; i++) begin
      lines[i] = fresh_addr_in(group);
      lmu_ref_model::home_lines[0][lines[i]] = random_line();
      dir.migrate(0, lines[i], FAR_DIE, i % 4, 0);
    end
    drain(3000);
    remote.round_trip = round_trip;

    last_beat0 = -1;
    foreach (lmu_ref_model::landings[i]) begin
      if (lmu_ref_model::landings[i].beat0_cycle > last_beat0) begin
        last_beat0 = lmu_ref_model::landings[i].beat0_cycle;
      end
    end
    late = 0;
    last_done = -1;
    foreach (lines[i]) begin
      index = migration_of(lines[i]);
      if (index < 0 || !lmu_ref_model::migrations[index].done
          || lmu_ref_model::migrations[index].status != int'(ST_MOVED)) begin
        lmu_ref_model::fail($sformatf("lane_beside_landings: line %h of slice 0 did not end with MOVED", lines[i]));
        continue;
      end
      if (lmu_ref_model::migrations[index].done_cycle > last_beat0) begin
        late++;
      end
      if (lmu_ref_model::migrations[index].done_cycle > last_done) begin
        last_done = lmu_ref_model::migrations[index].done_cycle;
      end
    end
    $display("%0d: lane_beside_landings (group %0d): 16 migrations from cycle %0d, the last done in cycle %0d, installs landing until cycle %0d",
      lmu_ref_model::now, group, start + 60, last_done, last_beat0);
    if (late > 0) begin
      lmu_ref_model::fail($sformatf("lane_beside_landings (group %0d): %0d of 16 migrations from slice 0 completed only after the last of %0d installs landed there (cycle %0d), the last in cycle %0d",
        group, late, INSTALLS, last_beat0, last_done));
    end
  endtask
