// Repair cases: order

  // A line comes back to its old home while the directory commands it again there (after a
  // TIMEOUT the line stays valid at the old home). Slice n takes no command for a while, and
  // the command is accepted 3 to 14 cycles after beat 0 of the landing, one offset per slice in
  // each round, so lane n takes its entry before, in and after the cycle of the landing check.
  // The write of the landed line must reach the slice before the migration's read or after its
  // invalidation, never between them.
  task automatic command_over_landing();
    for (int round = 0; round < 3; round++) begin
      addr_t lines[4];
      settle();
      for (int n = 0; n < 4; n++) begin
        remote_install_t o;
        lines[n] = new_line(n);
        slice_hold_cmd(n, 1'b1);
        o = remote.make_install(FAR_DIE, lines[n], n);
        o.not_before = lmu_ref_model::now + 24;
        remote.send(o);
        dir.migrate(n, lines[n], FAR_DIE, (n + 1) % 4, 27 + 4 * round + 3 * n);
      end
      cycles(80);
      settle();
      for (int n = 0; n < 4; n++) begin
        slice_hold_cmd(n, 1'b0);
      end
      drain(600);
      foreach (lines[n]) begin
        int moved;
        int landed;
        moved = migration_of(lines[n]);
        landed = landing_of(lines[n]);
        if (lmu_ref_model::migrations[moved].inval_cycle < 0 || !lmu_ref_model::landings[landed].committed) begin
          lmu_ref_model::fail($sformatf("line %h was not both moved from slice %0d and written back to it", lines[n], n));
        end
      end
    end
  endtask
