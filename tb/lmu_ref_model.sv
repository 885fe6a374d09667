// Transaction-level model of the line migration unit, used as the scoreboard
package lmu_ref_model;
  import lmu_pkg::*;
  import lmu_bench_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // configuration as the core domain uses it
  longint now = 0;
  bit stepping_b0 = 1'b0;
  int die_id = 0;
  int nack_limit = 3;
  int ack_timeout = 64;
  int epoch = -1;
  bit in_reset = 1'b0;
  longint last_reset_cycle = -1;
  int core_resets_busy_min = 0;
  int core_resets_busy_max = 0;
  int failures = 0;

  bit verbose = 1'b0;

  function automatic void trace(input string message);
    if (verbose) begin
      $display("%0d: %s", now, message);
    end
  endfunction

  function automatic void fail(input string message);
    failures++;
    $error("BENCH FAIL %s (cycle %0d)", message, now);
  endfunction

  // line homes
  line_t home_lines[4][addr_t];
  line_t remote_lines[logic [ADDR_W+4:0]];

  // what each landing left at its new home, until something else touches the line there
  line_t landed_lines[4][addr_t];

  function automatic logic [ADDR_W+4:0] remote_key(input int die, input int slice, input addr_t addr);
    return {3'(die), 2'(slice), addr};
  endfunction

  // answer plan of the remote die for the installs of one line
  typedef struct {
    int nacks;
    bit drop;
    int late;
    int round_trip;
  } plan_t;

  plan_t plans[addr_t];

  function automatic plan_t plan_of(input addr_t addr);
    plan_t plan;
    plan.nacks = 0;
    plan.drop = 1'b0;
    plan.late = 0;
    plan.round_trip = 0;
    if (plans.exists(addr)) begin
      plan = plans[addr];
    end
    return plan;
  endfunction

  // expected counters since the last core reset, as bounds
  int count_corrected = 0;
  int count_migrated = 0;
  int count_abandoned = 0;
  int count_stale = 0;
  int count_late = 0;
  int count_nacks_sent = 0;
  int count_landed = 0;
  int count_credit_low_min = 0;
  int count_credit_low_max = 0;

  // outbound migrations
  typedef struct {
    int tag;
    int slice;
    addr_t addr;
    int new_die;
    int new_slice;
    int opcode;
    bit bad;
    plan_t plan;
    longint cmd_cycle;
    longint read_valid_cycle;
    longint read_cycle;
    longint rd_beat1_cycle;
    longint rd_error_cycle;
    line_t served;
    bit read_double;
    int read_singles;
    int upset_from;
    int upset_singles;
    bit [1:0] upset_double;
    bit poisoned;
    int entry;
    int epoch;
    int installs;
    int timeout_cycles;
    bit last_send;
    longint tx0_cycle;
    longint tx1_cycle[$];
    int forced_nacks;
    longint answer_cycle[$];
    int nacks;
    bit acked;
    bit late_acked;
    longint late_cycle;
    bit cleared;
    longint ack_cycle;
    longint inval_cycle;
    bit done;
    longint done_cycle;
    int status;
    bit dropped;
    longint drop_cycle;
    longint lost_write_accept[$];
  } migration_t;

  migration_t migrations[$];

  // unanswered installs per lane, by entry
  int unanswered[4][int];
  int most_unanswered[4];

  // installs the remote dies send here
  typedef struct {
    int source_die;
    int lane;
    int entry;
    int epoch;
    addr_t addr;
    int new_slice;
    line_t data;
    int singles;
    bit bad_content;
    bit malformed;
    bit expired;
    int duplicate_of;
    int fullness;
    int fullness_min;
    longint beat0_cycle;
    longint beat1_cycle;
    longint commit_cycle;
    bit committed;
    int answers;
    longint answer_cycle;
    int answer_status;
    bit dropped;
    longint drop_cycle;
  } landing_t;

  landing_t landings[$];

  // racing requests of the slices
  typedef struct {
    int slice;
    int tag;
    int op;
    addr_t addr;
    longint accept_cycle;
    bit responded;
    int first_kind;
    longint first_cycle;
    bit released;
    int outcome;
    longint release_cycle;
    bit dropped;
  } request_t;

  request_t requests[$];

  function automatic migration_t new_migration();
    migration_t m;
    m.tag = 0;
    m.slice = 0;
    m.addr = '0;
    m.new_die = 0;
    m.new_slice = 0;
    m.opcode = 0;
    m.bad = 1'b0;
    m.plan = plan_of('0);
    m.cmd_cycle = -1;
    m.read_valid_cycle = -1;
    m.read_cycle = -1;
    m.rd_beat1_cycle = -1;
    m.rd_error_cycle = -1;
    m.served = '0;
    m.read_double = 1'b0;
    m.read_singles = 0;
    m.upset_from = -1;
    m.upset_singles = 0;
    m.upset_double = 2'b00;
    m.poisoned = 1'b0;
    m.entry = -1;
    m.epoch = -1;
    m.installs = 0;
    m.timeout_cycles = 0;
    m.last_send = 1'b0;
    m.tx0_cycle = -1;
    m.forced_nacks = 0;
    m.nacks = 0;
    m.acked = 1'b0;
    m.late_acked = 1'b0;
    m.late_cycle = -1;
    m.cleared = 1'b0;
    m.ack_cycle = -1;
    m.inval_cycle = -1;
    m.done = 1'b0;
    m.done_cycle = -1;
    m.status = -1;
    m.dropped = 1'b0;
    m.drop_cycle = -1;
    return m;
  endfunction

  function automatic bit migration_live(input int index);
    return !migrations[index].done && !migrations[index].dropped && !migrations[index].bad;
  endfunction

  // directory commands

  function automatic int note_command(input logic [DIR_CMD_W-1:0] data);
    migration_t m;
    m = new_migration();
    m.addr = data[39:0];
    m.new_die = int'(data[42:40]);
    m.new_slice = int'(data[44:43]);
    m.slice = int'(data[46:45]);
    m.opcode = int'(data[49:47]);
    m.tag = int'(data[63:50]);
    m.cmd_cycle = now;
    m.bad = (m.opcode != int'(DIR_MIGRATE)) || (m.new_die == die_id);
    m.plan = plan_of(m.addr);
    migrations.push_back(m);
    trace($sformatf("command %0d tag %0d slice %0d line %h to die %0d slice %0d opcode %0d", migrations.size() - 1,
      m.tag, m.slice, m.addr, m.new_die, m.new_slice, m.opcode));
    return migrations.size() - 1;
  endfunction

  function automatic int outstanding_commands();
    int count;
    count = 0;
    foreach (migrations[i]) begin
      if (!migrations[i].done && !migrations[i].dropped) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int find_migration_for_read(input int slice, input addr_t addr, input bit offered);
    foreach (migrations[i]) begin
      if (migration_live(i) && migrations[i].slice == slice && migrations[i].addr == addr
          && migrations[i].read_cycle < 0 && (offered || migrations[i].read_valid_cycle >= 0)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // slice commands

  function automatic void note_read_offer(input int slice, input addr_t addr);
    int index;
    index = find_migration_for_read(slice, addr, 1'b1);
    if (index >= 0 && migrations[index].read_valid_cycle < 0) begin
      migrations[index].read_valid_cycle = now;
    end
  endfunction

  function automatic int note_read(input int slice, input addr_t addr);
    int index;
    index = find_migration_for_read(slice, addr, 1'b0);
    if (index < 0) begin
      fail($sformatf("slice %0d read of line %h with no migration waiting for it", slice, addr));
      return -1;
    end
    migrations[index].read_cycle = now;
    trace($sformatf("command %0d read at slice %0d", index, slice));
    if (home_lines[slice].exists(addr)) begin
      migrations[index].served = home_lines[slice][addr];
    end else begin
      fail($sformatf("slice %0d read of line %h that it does not hold", slice, addr));
    end
    return index;
  endfunction

  function automatic void note_read_beat(input int index, input int beat, input bit uncorrectable,
      input int singles);
    if (index < 0) begin
      return;
    end
    if (uncorrectable) begin
      migrations[index].read_double = 1'b1;
      if (migrations[index].rd_error_cycle < 0) begin
        migrations[index].rd_error_cycle = now;
      end
    end
    migrations[index].read_singles += singles;
    count_corrected += singles;
    if (beat == 1) begin
      migrations[index].rd_beat1_cycle = now;
    end
  endfunction

  function automatic void note_invalidate(input int slice, input addr_t addr);
    int index;
    index = -1;
    foreach (migrations[i]) begin
      if (index < 0 && migration_live(i) && migrations[i].slice == slice && migrations[i].addr == addr
          && migrations[i].acked && migrations[i].inval_cycle < 0) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("slice %0d invalidation of line %h whose install was not acknowledged", slice, addr));
      return;
    end
    migrations[index].inval_cycle = now;
    trace($sformatf("command %0d invalidated at slice %0d", index, slice));
    if (home_lines[slice].exists(addr)) begin
      home_lines[slice].delete(addr);
    end
    landed_lines[slice].delete(addr);
  endfunction

  // a passed write applied at the old home after the slice served the read is lost if the line moves
  function automatic void note_write_applied(input int slice, input addr_t addr, input longint accept_cycle);
    landed_lines[slice].delete(addr);
    foreach (migrations[i]) begin
      if (migration_live(i) && migrations[i].slice == slice && migrations[i].addr == addr
          && migrations[i].read_cycle >= 0 && migrations[i].read_cycle < now
          && migrations[i].inval_cycle < 0) begin
        migrations[i].lost_write_accept.push_back(accept_cycle);
      end
    end
  endfunction

  function automatic void note_slice_write(input int slice, input addr_t addr, input line_t line);
    int index;
    index = -1;
    foreach (landings[i]) begin
      if (index < 0 && !landings[i].dropped && !landings[i].committed && landings[i].beat1_cycle >= 0
          && landings[i].new_slice == slice && landings[i].addr == addr && landings[i].duplicate_of < 0
          && !landings[i].bad_content && !landings[i].malformed && landings[i].answers == 0) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("slice %0d write of line %h that did not land", slice, addr));
      return;
    end
    if (line !== landings[index].data) begin
      fail($sformatf("slice %0d write of line %h carries wrong data", slice, addr));
    end
    foreach (migrations[i]) begin
      if (migration_live(i) && migrations[i].slice == slice && migrations[i].addr == addr
          && migrations[i].read_cycle >= 0 && migrations[i].inval_cycle < 0) begin
        fail($sformatf("slice %0d write of returning line %h before its old home was invalidated", slice, addr));
      end
    end
    landings[index].committed = 1'b1;
    trace($sformatf("landing %0d written to slice %0d", index, slice));
    landings[index].commit_cycle = now;
    home_lines[slice][addr] = line;
    landed_lines[slice][addr] = line;
    count_landed++;
  endfunction

  // Buffer upsets of a migration, applied after its first installs left. Each later read corrects the
  // single ones again, and a double one poisons its beat.
  function automatic void note_buffer_upset(input int index, input int singles, input bit [1:0] double_beats);
    migrations[index].upset_from = migrations[index].installs;
    migrations[index].upset_singles = singles;
    migrations[index].upset_double = double_beats;
  endfunction

  // completions

  function automatic string status_name(input int status);
    case (status)
      0: return "MOVED";
      1: return "BUSY";
      2: return "BAD_COMMAND";
      3: return "READ_ERROR";
      4: return "BUFFER_ERROR";
      5: return "NACK_LIMIT";
      6: return "TIMEOUT";
      default: return "UNDEFINED";
    endcase
  endfunction

  // an earlier command for the line in this lane whose completion the directory had not taken
  // when this one was accepted, or took in that cycle
  function automatic bit earlier_live(input int index);
    for (int i = 0; i < index; i++) begin
      if (!migrations[i].bad && !migrations[i].dropped && migrations[i].slice == migrations[index].slice
          && migrations[i].addr == migrations[index].addr && migrations[i].status != int'(ST_BUSY)
          && migrations[i].cmd_cycle < migrations[index].cmd_cycle
          && (!migrations[i].done || migrations[i].done_cycle >= migrations[index].cmd_cycle)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A completion may wait behind others at the directory port, so a timeout is judged by when the
  // port first offered it, unless it came straight after the one before.
  longint last_done_cycle = -100;

  function automatic void note_done(input logic [DIR_DONE_W-1:0] data, input longint offered);
    int index;
    int status;
    int expected;
    longint deadline;
    index = -1;
    foreach (migrations[i]) begin
      if (index < 0 && !migrations[i].done && !migrations[i].dropped && migrations[i].tag == int'(data[58:45])) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("completion with tag %0d for no outstanding command", data[58:45]));
      return;
    end
    status = int'(data[44:42]);
    trace($sformatf("command %0d completes %s", index, status_name(status)));
    migrations[index].done = 1'b1;
    migrations[index].done_cycle = now;
    migrations[index].status = status;
    if (data[39:0] !== migrations[index].addr || int'(data[41:40]) != migrations[index].slice) begin
      fail($sformatf("completion of tag %0d has address %h slice %0d, command had %h slice %0d",
        migrations[index].tag, data[39:0], data[41:40], migrations[index].addr, migrations[index].slice));
    end

    expected = -1;
    if (migrations[index].bad) begin
      expected = int'(ST_BAD_COMMAND);
    end else if (status == int'(ST_BUSY)) begin
      if (!earlier_live(index)) begin
        fail($sformatf("tag %0d completed BUSY with no earlier migration of line %h in its lane",
          migrations[index].tag, migrations[index].addr));
      end
      expected = status;
    end else begin
      if (earlier_live(index)) begin
        fail($sformatf("tag %0d for line %h was not BUSY, accepted before an earlier migration of it completed",
          migrations[index].tag, migrations[index].addr));
      end
      if (migrations[index].read_double) begin
        expected = int'(ST_READ_ERROR);
        if (migrations[index].installs > 0) begin
          fail($sformatf("line %h was installed after an uncorrectable read", migrations[index].addr));
        end
      end else if (migrations[index].poisoned) begin
        expected = int'(ST_BUFFER_ERROR);
      end else if (migrations[index].acked && !migrations[index].late_acked && status == int'(ST_TIMEOUT)
          && migrations[index].ack_cycle - migrations[index].tx1_cycle[$] > migrations[index].timeout_cycles - 4) begin
        // An ack that arrives more than ACK_TIMEOUT x 16 - 4 cycles after beat 1 may find the
        // migration timed out (interface specification, Migration in a lane). It is then late.
        expected = int'(ST_TIMEOUT);
        migrations[index].late_acked = 1'b1;
        migrations[index].late_cycle = migrations[index].ack_cycle;
        count_late++;
      end else if (migrations[index].acked && !migrations[index].late_acked) begin
        expected = int'(ST_MOVED);
        if (migrations[index].inval_cycle < 0) begin
          fail($sformatf("tag %0d completed before its old home was invalidated", migrations[index].tag));
        end
      end else if (migrations[index].installs > 0 && migrations[index].nacks >= migrations[index].installs
          && migrations[index].last_send) begin
        expected = int'(ST_NACK_LIMIT);
      end else if (migrations[index].plan.drop && migrations[index].installs > 0) begin
        expected = int'(ST_TIMEOUT);
        deadline = migrations[index].tx1_cycle[$] + migrations[index].timeout_cycles;
        trace($sformatf("command %0d timed out %0d cycles after its beat 1", index, offered - migrations[index].tx1_cycle[$]));
        if (offered < deadline - 2 || (offered > deadline + 24 && offered > last_done_cycle + 1)) begin
          fail($sformatf("tag %0d timed out %0d cycles after its install, the timeout is %0d",
            migrations[index].tag, offered - migrations[index].tx1_cycle[$], migrations[index].timeout_cycles));
        end
      end
    end
    last_done_cycle = now;
    if (status != expected) begin
      fail($sformatf("tag %0d line %h completed %s, expected %s", migrations[index].tag,
        migrations[index].addr, status_name(status), expected < 0 ? "no completion yet" : status_name(expected)));
    end

    // where the line lives now
    if (!migrations[index].bad && status != int'(ST_BUSY)) begin
      if (status == int'(ST_MOVED)) begin
        count_migrated++;
        foreach (migrations[index].lost_write_accept[k]) begin
          if (stepping_b0 || migrations[index].lost_write_accept[k] < migrations[index].rd_beat1_cycle) begin
            fail($sformatf("write to line %h accepted in cycle %0d was passed and lost by the move",
              migrations[index].addr, migrations[index].lost_write_accept[k]));
          end
        end
        if (home_lines[migrations[index].slice].exists(migrations[index].addr) && !returned_since(index)) begin
          fail($sformatf("line %h still valid at its old home after MOVED", migrations[index].addr));
        end
      end else begin
        count_abandoned++;
        if (migrations[index].inval_cycle >= 0) begin
          fail($sformatf("abandoned line %h was invalidated at its old home", migrations[index].addr));
        end
        if (!home_lines[migrations[index].slice].exists(migrations[index].addr)) begin
          fail($sformatf("abandoned line %h is not at its old home", migrations[index].addr));
        end
      end
    end
  endfunction

  function automatic bit returned_since(input int index);
    foreach (landings[i]) begin
      if (landings[i].committed && landings[i].addr == migrations[index].addr
          && landings[i].new_slice == migrations[index].slice
          && landings[i].commit_cycle > migrations[index].inval_cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // beat 0 of an install reaches the remote die
  function automatic void note_beat0(input logic [HDR_W-1:0] header0);
    foreach (migrations[i]) begin
      if (migration_live(i) && migrations[i].slice == int'(header0[51:50]) && migrations[i].addr == header0[47:8]
          && migrations[i].read_cycle >= 0 && migrations[i].tx0_cycle < 0) begin
        migrations[i].tx0_cycle = now;
      end
    end
  endfunction

  // installs leaving for the remote dies; returns the migration and how the remote answers
  // (0 ack, 1 nack, 2 no answer) and after how many cycles
  function automatic int note_install(input logic [HDR_W-1:0] header0, input beat_t data0,
      input logic [HDR_W-1:0] header1, input beat_t data1, input longint beat0_cycle, input bit expired,
      input int default_round_trip, output int answer, output int delay);
    int index;
    addr_t addr;
    int lane;
    int entry;
    int install_epoch;
    int attempt;
    int live;
    bit [1:0] upset;
    plan_t plan;
    answer = 2;
    delay = 0;
    addr = header0[47:8];
    lane = int'(header0[51:50]);
    entry = int'(header0[56:52]);
    install_epoch = int'(header0[58:57]);
    index = -1;
    foreach (migrations[i]) begin
      if (index < 0 && migration_live(i) && migrations[i].slice == lane && migrations[i].addr == addr
          && migrations[i].read_cycle >= 0) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("install of line %h from lane %0d with no migration", addr, lane));
      return -1;
    end
    if (int'(header0[7:5]) != die_id) begin
      fail($sformatf("install of line %h names source die %0d, this die is %0d", addr, header0[7:5], die_id));
    end
    if (int'(header0[4:2]) != migrations[index].new_die || int'(header0[49:48]) != migrations[index].new_slice) begin
      fail($sformatf("install of line %h goes to die %0d slice %0d, command asked for die %0d slice %0d",
        addr, header0[4:2], header0[49:48], migrations[index].new_die, migrations[index].new_slice));
    end
    upset = (migrations[index].upset_from >= 0 && migrations[index].installs >= migrations[index].upset_from)
      ? migrations[index].upset_double : 2'b00;
    if (migrations[index].poisoned) begin
      fail($sformatf("line %h sent again after a poisoned install", addr));
    end
    if (upset == 2'b00 && (header0[59] || header1[51])) begin
      fail($sformatf("install of line %h is poisoned", addr));
    end
    if ((upset[0] && !header0[59]) || (upset[1] && !header1[51])) begin
      fail($sformatf("install of line %h carries an uncorrectable buffer word without the poison bit", addr));
    end
    if (migrations[index].read_double) begin
      fail($sformatf("install of line %h after an uncorrectable read", addr));
    end
    if ((!upset[0] && data0 !== migrations[index].served.beat0) || (!upset[1] && data1 !== migrations[index].served.beat1)) begin
      fail($sformatf("install of line %h does not carry the line the slice served", addr));
    end
    if (migrations[index].upset_from >= 0 && migrations[index].installs >= migrations[index].upset_from
        && upset == 2'b00) begin
      count_corrected += migrations[index].upset_singles;
    end
    // the epoch has no reset, so the first install tells it
    if (epoch < 0) begin
      epoch = install_epoch;
    end
    if (install_epoch != epoch) begin
      fail($sformatf("install of line %h carries epoch %0d, expected %0d", addr, install_epoch, epoch));
    end
    if (migrations[index].installs == 0) begin
      migrations[index].entry = entry;
      migrations[index].epoch = install_epoch;
      if (migrations[index].tx0_cycle < 0) begin
        migrations[index].tx0_cycle = beat0_cycle;
      end
    end else begin
      if (entry != migrations[index].entry || install_epoch != migrations[index].epoch) begin
        fail($sformatf("replay of line %h changed its entry or epoch", addr));
      end
      if (migrations[index].nacks != migrations[index].installs) begin
        fail($sformatf("line %h sent again without a nack", addr));
      end
    end
    if (migrations[index].acked) begin
      fail($sformatf("line %h sent again after its ack", addr));
    end
    migrations[index].installs++;
    migrations[index].tx1_cycle.push_back(now);
    trace($sformatf("command %0d install %0d sent, entry %0d epoch %0d", index, migrations[index].installs, entry,
      install_epoch));
    // The limits in force when an install leaves are the ones it is held to. A send whose nacks
    // so far reach the limit is the last one.
    if (migrations[index].installs > 1 && migrations[index].last_send) begin
      fail($sformatf("line %h replayed beyond the nack limit of its last send", addr));
    end
    migrations[index].last_send = (migrations[index].installs - 1 >= nack_limit);
    migrations[index].timeout_cycles = 16 * (ack_timeout == 0 ? 256 : ack_timeout);

    // An entry field is not sent again while its install waits for an answer. A timed-out install
    // keeps its entry field but gives up its tracker entry, so only live lines count against the depth.
    // An install whose answer has not come within ANSWER_LIFE has lost it.
    if (unanswered[lane].exists(entry) && unanswered[lane][entry] != index
        && now - migrations[unanswered[lane][entry]].tx1_cycle[$] > ANSWER_LIFE) begin
      unanswered[lane].delete(entry);
    end
    if (unanswered[lane].exists(entry) && unanswered[lane][entry] != index) begin
      fail($sformatf("lane %0d entry %0d sent line %h while its install of line %h is unanswered", lane, entry,
        addr, migrations[unanswered[lane][entry]].addr));
    end
    unanswered[lane][entry] = index;
    live = 0;
    foreach (unanswered[lane][e]) begin
      if (!migrations[unanswered[lane][e]].done) begin
        live++;
      end
    end
    if (live > TRACKER_DEPTH) begin
      fail($sformatf("lane %0d has %0d unanswered installs of live lines, it holds %0d lines", lane, live,
        TRACKER_DEPTH));
    end
    if (live > most_unanswered[lane]) begin
      most_unanswered[lane] = live;
    end

    plan = migrations[index].plan;
    delay = (plan.round_trip > 0) ? plan.round_trip : default_round_trip;
    if (upset != 2'b00) begin
      migrations[index].poisoned = 1'b1;
      answer = 1;
      return index;
    end
    if (expired) begin
      migrations[index].forced_nacks++;
      answer = 1;
      return index;
    end
    attempt = migrations[index].installs - migrations[index].forced_nacks;
    if (plan.nacks < 0 || attempt <= plan.nacks) begin
      answer = 1;
    end else if (plan.drop) begin
      answer = (plan.late > 0) ? 0 : 2;
      delay = migrations[index].timeout_cycles + plan.late;
    end else begin
      answer = 0;
    end
    return index;
  endfunction

  // an answer of a remote die is on d2d_rx in this cycle
  function automatic void note_answer(input int index, input bit nack);
    trace($sformatf("%s for command %0d arrives", nack ? "nack" : "ack", index));
    if (index < 0) begin
      count_stale++;
      return;
    end
    if (migrations[index].dropped) begin
      count_stale++;
      return;
    end
    if (unanswered[migrations[index].slice].exists(migrations[index].entry)
        && unanswered[migrations[index].slice][migrations[index].entry] == index) begin
      unanswered[migrations[index].slice].delete(migrations[index].entry);
    end
    // the remote sends an answer for a dropped install only after the timeout has passed
    if (migrations[index].plan.drop) begin
      if (!nack) begin
        // late_ack_two_homes: the old home keeps the line and the new home takes it too
        count_late++;
        migrations[index].late_acked = 1'b1;
        migrations[index].late_cycle = now;
        if (!home_lines[migrations[index].slice].exists(migrations[index].addr)) begin
          fail($sformatf("line %h left its old home before its late ack", migrations[index].addr));
        end
        remote_lines[remote_key(migrations[index].new_die, migrations[index].new_slice, migrations[index].addr)]
          = migrations[index].served;
      end
      return;
    end
    if (migrations[index].done) begin
      count_stale++;
      return;
    end
    migrations[index].answer_cycle.push_back(now);
    if (nack) begin
      migrations[index].nacks++;
    end else begin
      migrations[index].acked = 1'b1;
      migrations[index].ack_cycle = now;
      remote_lines[remote_key(migrations[index].new_die, migrations[index].new_slice, migrations[index].addr)]
        = migrations[index].served;
    end
  endfunction

  // installs the remote dies send to this die

  function automatic landing_t new_landing();
    landing_t l;
    l.source_die = 0;
    l.lane = 0;
    l.entry = 0;
    l.epoch = 0;
    l.addr = '0;
    l.new_slice = 0;
    l.data = '0;
    l.singles = 0;
    l.bad_content = 1'b0;
    l.malformed = 1'b0;
    l.expired = 1'b0;
    l.duplicate_of = -1;
    l.fullness = 0;
    l.fullness_min = 0;
    l.beat0_cycle = -1;
    l.beat1_cycle = -1;
    l.commit_cycle = -1;
    l.committed = 1'b0;
    l.answers = 0;
    l.answer_cycle = -1;
    l.answer_status = -1;
    l.dropped = 1'b0;
    l.drop_cycle = -1;
    return l;
  endfunction

  // An open install is dropped without an answer when its beat 1 has not come within the limit,
  // unless a new beat 0 from its die discarded it first, which nacks it.
  function automatic bit superseded(input int index);
    foreach (landings[j]) begin
      if (j > index && landings[j].source_die == landings[index].source_die
          && landings[j].beat0_cycle > landings[index].beat0_cycle
          && landings[j].beat0_cycle <= landings[index].beat0_cycle + BEAT1_LIMIT) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit expires(input int index);
    return landings[index].expired || (landings[index].beat1_cycle < 0 && !superseded(index));
  endfunction

  // dropped at the limit, with no answer to wait for
  function automatic bit lapsed(input int index);
    return landings[index].beat1_cycle < 0 && expires(index) && now > landings[index].beat0_cycle + BEAT1_LIMIT + 8;
  endfunction

  function automatic bit landing_finished(input int index);
    return landings[index].dropped || landings[index].answers > 0;
  endfunction

  // no answer may leave for this landing any more
  function automatic bit answer_void(input int index);
    return landings[index].beat1_cycle >= 0 && now > landings[index].beat1_cycle + ANSWER_DROPPED + ANSWER_FLUSH;
  endfunction

  // An answer is dropped only when it was not ready within ANSWER_KEPT of beat 1. An ack is ready
  // at the commit, and the second ack of a copy once the first has gone or been dropped.
  function automatic bit drop_allowed(input int index);
    int first;
    if (landings[index].beat1_cycle < 0) begin
      return 1'b0;
    end
    first = landings[index].duplicate_of < 0 ? index : landings[index].duplicate_of;
    if (first != index && landings[first].answers == 0) begin
      return 1'b1;
    end
    return landings[first].committed && landings[first].beat1_cycle >= 0
      && landings[first].commit_cycle > landings[first].beat1_cycle + ANSWER_KEPT - ANSWER_MARGIN;
  endfunction

  function automatic int landings_in_use();
    int count;
    count = 0;
    foreach (landings[i]) begin
      if (landings[i].beat0_cycle >= 0 && !landing_finished(i) && landings[i].duplicate_of < 0
          && !(expires(i) && now > landings[i].beat0_cycle + BEAT1_LIMIT)
          && !(answer_void(i) && landings[i].committed && now > landings[i].commit_cycle + 8)) begin
        count++;
      end
    end
    return count;
  endfunction

  // An entry is free again once its answer has gone to the ack queue, which we only see when the
  // answer reaches the adapter, up to an ack flit's wait later. A bad install may hold one only
  // briefly, and one that came near the full mark may have found none. At least these are in use:
  function automatic int landings_surely_in_use();
    int count;
    count = 0;
    foreach (landings[i]) begin
      if (landings[i].beat0_cycle >= 0 && !landings[i].dropped && landings[i].answers == 0
          && landings[i].duplicate_of < 0 && !(expires(i) && now > landings[i].beat0_cycle + BEAT1_LIMIT)
          && !(landings[i].committed && now > landings[i].commit_cycle + 2)
          && !landings[i].bad_content && !landings[i].malformed
          && landings[i].fullness < LANDING_DEPTH - 2) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int note_landing_beat0(input landing_t landing);
    landing_t l;
    l = landing;
    l.beat0_cycle = now;
    l.fullness = landings_in_use();
    l.fullness_min = landings_surely_in_use();
    foreach (landings[i]) begin
      if (l.duplicate_of < 0 && !landings[i].dropped && landings[i].duplicate_of < 0 && landings[i].answers == 0
          && !(expires(i) && now > landings[i].beat0_cycle + BEAT1_LIMIT)
          && landings[i].source_die == l.source_die && landings[i].lane == l.lane
          && landings[i].entry == l.entry && landings[i].epoch == l.epoch) begin
        l.duplicate_of = i;
      end
    end
    landings.push_back(l);
    trace($sformatf("landing %0d line %h from die %0d lane %0d entry %0d for slice %0d beat 0 arrives, %0d to %0d in use",
      landings.size() - 1, l.addr, l.source_die, l.lane, l.entry, l.new_slice, l.fullness_min, l.fullness));
    return landings.size() - 1;
  endfunction

  function automatic void note_landing_beat1(input int index);
    landings[index].beat1_cycle = now;
    trace($sformatf("landing %0d line %h beat 1 arrives", index, landings[index].addr));
    if (!landings[index].bad_content && !landings[index].malformed && !landings[index].expired
        && landings[index].duplicate_of < 0) begin
      count_corrected += landings[index].singles;
    end
  endfunction

  // an answer from this die for an install of a remote die
  function automatic void note_lmu_answer(input int die, input logic [ACK_TAG_W-1:0] slot);
    int index;
    bit nack;
    bit nack_expected;
    bit nack_possible;
    int void_index;
    index = -1;
    void_index = -1;
    nack = slot[9];
    // A landing whose answer is void still takes an answer that matches nothing else, so that a
    // late answer is reported as late.
    foreach (landings[i]) begin
      if (!landings[i].dropped && landings[i].answers == 0 && landings[i].beat0_cycle >= 0 && !lapsed(i)
          && landings[i].source_die == die && landings[i].lane == int'(slot[1:0])
          && landings[i].entry == int'(slot[6:2]) && landings[i].epoch == int'(slot[8:7])) begin
        if (answer_void(i)) begin
          if (void_index < 0) begin
            void_index = i;
          end
        end else if (index < 0) begin
          index = i;
        end
      end
    end
    if (index < 0) begin
      index = void_index;
    end
    if (index < 0) begin
      fail($sformatf("%s to die %0d for lane %0d entry %0d epoch %0d matches no install", nack ? "nack" : "ack",
        die, slot[1:0], slot[6:2], slot[8:7]));
      return;
    end
    if (answer_void(index)) begin
      fail($sformatf("%s of install of line %h from die %0d left %0d cycles after its beat 1, limit %0d",
        nack ? "nack" : "ack", landings[index].addr, die, now - landings[index].beat1_cycle,
        ANSWER_DROPPED + ANSWER_FLUSH));
    end
    if (!nack && landings[index].duplicate_of < 0 && landings[index].committed
        && landings[index].commit_cycle > landings[index].beat1_cycle + ANSWER_DROPPED + ANSWER_MARGIN) begin
      fail($sformatf("install of line %h acked although its write was taken %0d cycles after its beat 1, past %0d",
        landings[index].addr, landings[index].commit_cycle - landings[index].beat1_cycle, ANSWER_DROPPED));
    end
    landings[index].answers++;
    trace($sformatf("landing %0d gets %s", index, nack ? "a nack" : "an ack"));
    landings[index].answer_cycle = now;
    landings[index].answer_status = nack;
    if (nack) begin
      count_nacks_sent++;
    end

    nack_expected = landings[index].bad_content || landings[index].malformed || landings[index].expired
      || landings[index].fullness_min >= LANDING_DEPTH;
    nack_possible = nack_expected || landings[index].fullness >= LANDING_DEPTH - 2;
    if (!nack && nack_expected) begin
      fail($sformatf("install of line %h from die %0d acked, expected a nack", landings[index].addr, die));
    end
    if (nack && !nack_possible) begin
      fail($sformatf("install of line %h from die %0d nacked, expected an ack", landings[index].addr, die));
    end
    if (!nack) begin
      if (landings[index].duplicate_of >= 0) begin
        if (landings[landings[index].duplicate_of].answers == 0) begin
          fail($sformatf("second ack of line %h sent before the first", landings[index].addr));
        end
      end else if (!landings[index].committed) begin
        fail($sformatf("install of line %h acked before its write reached slice %0d", landings[index].addr,
          landings[index].new_slice));
      end
    end else if (landings[index].beat1_cycle < 0 && !superseded(index)) begin
      fail($sformatf("install of line %h nacked with no beat 1 and no new beat 0 from its die", landings[index].addr));
    end
  endfunction

  // racing requests

  function automatic int note_request(input int slice, input int tag, input int op, input addr_t addr);
    request_t r;
    r.slice = slice;
    r.tag = tag;
    r.op = op;
    r.addr = addr;
    r.accept_cycle = now;
    r.responded = 1'b0;
    r.first_kind = -1;
    r.first_cycle = -1;
    r.released = 1'b0;
    r.outcome = -1;
    r.release_cycle = -1;
    r.dropped = 1'b0;
    requests.push_back(r);
    trace($sformatf("request %0d slice %0d tag %0d op %0d line %h", requests.size() - 1, slice, tag, op, addr));
    return requests.size() - 1;
  endfunction

  function automatic void note_first_response(input int index, input int kind);
    trace($sformatf("request %0d gets %s", index, kind == 0 ? "pass" : "hold"));
    requests[index].responded = 1'b1;
    requests[index].first_kind = kind;
    requests[index].first_cycle = now;
  endfunction

  function automatic void note_release(input int index, input int outcome);
    trace($sformatf("request %0d released with %s", index, outcome ? "moved" : "stay"));
    requests[index].released = 1'b1;
    requests[index].outcome = outcome;
    requests[index].release_cycle = now;
  endfunction

  // core reset drops every entry, landing, queue and held request
  //
  // CORE_RESETS_BUSY counts a reset taken while a command, migration, landing, queued answer or
  // timed-out entry is in flight. Work taken at a port in any cycle before the reset's first is
  // counted; work that ends within a few cycles of the reset may fall either side.
  function automatic void in_flight(input longint start, input longint finish, inout bit sure, inout bit maybe);
    if (start <= now - 1 && (finish < 0 || finish > now + 1)) begin
      sure = 1'b1;
    end
    if (start <= now + 1 && (finish < 0 || finish >= now - 4)) begin
      maybe = 1'b1;
    end
  endfunction

  function automatic void note_core_reset();
    bit sure;
    bit maybe;
    trace("core reset takes effect");
    sure = 1'b0;
    maybe = 1'b0;
    foreach (migrations[i]) begin
      if (migrations[i].dropped || migrations[i].cleared) begin
        continue;
      end
      if (!migrations[i].done) begin
        in_flight(migrations[i].cmd_cycle, -1, sure, maybe);
        migrations[i].dropped = 1'b1;
        migrations[i].drop_cycle = now;
      end else if (migrations[i].status == int'(ST_TIMEOUT)) begin
        // a lost answer keeps its record for ANSWER_LIFE to twice that after the timeout
        if (migrations[i].late_cycle >= 0) begin
          in_flight(migrations[i].tx1_cycle[$], migrations[i].late_cycle, sure, maybe);
        end else begin
          bit unsure;
          unsure = 1'b0;
          in_flight(migrations[i].tx1_cycle[$], migrations[i].done_cycle + ANSWER_LIFE, sure, unsure);
          in_flight(migrations[i].tx1_cycle[$], -1, unsure, maybe);
        end
        migrations[i].cleared = 1'b1;
      end else begin
        in_flight(migrations[i].cmd_cycle, migrations[i].done_cycle, sure, maybe);
      end
    end
    foreach (landings[i]) begin
      longint finish;
      if (landings[i].dropped || landings[i].beat0_cycle < 0) begin
        continue;
      end
      finish = landings[i].answer_cycle;
      if (expires(i) && landings[i].beat1_cycle < 0) begin
        finish = landings[i].beat0_cycle + BEAT1_LIMIT;
      end
      in_flight(landings[i].beat0_cycle, finish, sure, maybe);
      if (landings[i].answers == 0) begin
        landings[i].dropped = 1'b1;
        landings[i].drop_cycle = now;
      end
    end
    foreach (requests[i]) begin
      if (!requests[i].responded || (requests[i].first_kind == int'(RSP_HOLD) && !requests[i].released)) begin
        requests[i].dropped = 1'b1;
      end
    end
    for (int n = 0; n < 4; n++) begin
      unanswered[n].delete();
    end
    if (sure) begin
      core_resets_busy_min++;
    end
    if (sure || maybe) begin
      core_resets_busy_max++;
    end
    trace($sformatf("reset counted as busy: %s", sure ? "yes" : (maybe ? "maybe" : "no")));
    if (epoch >= 0) begin
      epoch = (epoch + 1) % 4;
    end
    last_reset_cycle = now;
    count_corrected = 0;
    count_migrated = 0;
    count_abandoned = 0;
    count_stale = 0;
    count_late = 0;
    count_nacks_sent = 0;
    count_landed = 0;
    count_credit_low_min = 0;
    count_credit_low_max = 0;
  endfunction

  // hold windows, from port events
  //
  // We see the unit's entries start and end only through port events, so every window
  // has a few cycles of margin at each end, and inside the margins either answer is accepted.

  // a write or upgrade meets an entry whose install is sent and not yet acknowledged
  function automatic void sent_window(input int mi, input longint t, output bit must, output bit may);
    longint last_answer;
    must = 1'b0;
    may = 1'b0;
    if (migrations[mi].rd_beat1_cycle < 0 || migrations[mi].installs == 0) begin
      return;
    end
    for (int k = 0; k < migrations[mi].tx1_cycle.size(); k++) begin
      longint answer_at;
      answer_at = (k < migrations[mi].answer_cycle.size()) ? migrations[mi].answer_cycle[k] : NEVER;
      if (answer_at == NEVER && migrations[mi].done) begin
        answer_at = migrations[mi].done_cycle - 48;
      end
      if (answer_at == NEVER && migrations[mi].dropped) begin
        answer_at = migrations[mi].drop_cycle - 3;
      end
      if (t >= migrations[mi].tx1_cycle[k] && t <= answer_at - 2) begin
        must = 1'b1;
      end
    end
    last_answer = migrations[mi].answer_cycle.size() > 0 ? migrations[mi].answer_cycle[$] : NEVER;
    if (migrations[mi].done && (last_answer == NEVER || migrations[mi].late_acked)) begin
      last_answer = migrations[mi].done_cycle;
    end
    if (migrations[mi].dropped && last_answer == NEVER) begin
      last_answer = migrations[mi].drop_cycle;
    end
    may = (t >= migrations[mi].rd_beat1_cycle && t <= last_answer + 3);
    must &= may;
  endfunction

  function automatic void lane_window(input int mi, input int ri, output bit must, output bit may,
      output int outcome, output longint finish);
    longint t;
    longint start_must;
    longint end_must;
    longint end_may;
    bit sent_must;
    bit sent_may;
    t = requests[ri].accept_cycle;
    must = 1'b0;
    may = 1'b0;
    outcome = -1;
    finish = NEVER;
    if (migrations[mi].slice != requests[ri].slice || migrations[mi].addr != requests[ri].addr
        || migrations[mi].bad || migrations[mi].status == int'(ST_BUSY)) begin
      return;
    end
    start_must = (migrations[mi].read_valid_cycle >= 0) ? migrations[mi].read_valid_cycle - 2 : NEVER;
    if (migrations[mi].dropped) begin
      end_must = -1;
      end_may = migrations[mi].drop_cycle + 2;
    end else if (!migrations[mi].done) begin
      end_must = NEVER;
      end_may = NEVER;
    end else if (migrations[mi].status == int'(ST_MOVED)) begin
      end_must = migrations[mi].inval_cycle - 4;
      end_may = migrations[mi].inval_cycle + 2;
      outcome = int'(OUTCOME_MOVED);
      finish = migrations[mi].inval_cycle;
    end else begin
      outcome = int'(OUTCOME_STAY);
      finish = migrations[mi].done_cycle;
      end_may = migrations[mi].done_cycle + 2;
      case (migrations[mi].status)
        int'(ST_READ_ERROR): end_must = migrations[mi].rd_error_cycle - 1;
        int'(ST_NACK_LIMIT): end_must = migrations[mi].answer_cycle[$] - 1;
        int'(ST_TIMEOUT): end_must = migrations[mi].tx1_cycle[$] + migrations[mi].timeout_cycles - 12;
        default: end_must = -1;
      endcase
    end
    may = (t >= migrations[mi].cmd_cycle && t <= end_may);
    must = (t >= start_must && t <= end_must);
    if (requests[ri].op != int'(REQ_READ) && !stepping_b0) begin
      sent_window(mi, t, sent_must, sent_may);
      if (sent_must) begin
        may = 1'b0;
      end
      if (sent_may) begin
        must = 1'b0;
      end
    end
  endfunction

  function automatic void landing_window(input int li, input int ri, output bit must, output bit may,
      output int outcome, output longint finish);
    longint t;
    longint end_must;
    longint end_may;
    t = requests[ri].accept_cycle;
    must = 1'b0;
    may = 1'b0;
    outcome = -1;
    finish = NEVER;
    if (landings[li].addr != requests[ri].addr || landings[li].beat0_cycle < 0) begin
      return;
    end
    if (landings[li].dropped) begin
      end_must = -1;
      end_may = landings[li].drop_cycle + 2;
    end else if (landings[li].duplicate_of >= 0) begin
      // a copy of a live install takes no entry, and a request that its beat 0 alone held is
      // released at once, with the line here
      end_must = -1;
      end_may = landings[li].beat0_cycle + 3;
      outcome = int'(OUTCOME_STAY);
      finish = landings[li].beat0_cycle;
    end else if (expires(li)) begin
      end_must = landings[li].beat0_cycle + BEAT1_LIMIT - 4;
      end_may = landings[li].beat0_cycle + BEAT1_LIMIT + 3;
      outcome = int'(OUTCOME_MOVED);
      finish = landings[li].beat0_cycle + BEAT1_LIMIT;
    end else if (landings[li].committed) begin
      end_must = landings[li].commit_cycle - 4;
      end_may = landings[li].commit_cycle + 2;
      outcome = int'(OUTCOME_STAY);
      finish = landings[li].commit_cycle;
    end else if (landings[li].answers > 0) begin
      end_must = (landings[li].beat1_cycle >= 0) ? landings[li].beat1_cycle - 2 : -1;
      end_may = landings[li].answer_cycle + 2;
      outcome = int'(OUTCOME_MOVED);
      finish = landings[li].answer_cycle;
    end else begin
      end_must = NEVER;
      end_may = NEVER;
    end
    if (landings[li].duplicate_of >= 0 || landings[li].fullness >= LANDING_DEPTH - 2) begin
      end_must = -1;
    end
    may = (t >= landings[li].beat0_cycle - 1 && t <= end_may);
    must = (t >= landings[li].beat0_cycle + 3 && t <= end_must);
  endfunction

  // checks every request against the windows once all their events are known
  function automatic void check_requests(output int race_min, output int race_max);
    race_min = 0;
    race_max = 0;
    foreach (requests[ri]) begin
      bit must_hold;
      bit may_hold;
      bit stay_ok;
      bit moved_ok;
      bit race_must;
      bit race_may;
      longint latest_must;
      longint latest_other;
      int latest_outcome;
      longint moved_after;
      longint stay_after;
      bit all_exact;
      int holders;
      longint last_finish;
      int last_outcome;
      string where;
      must_hold = 1'b0;
      may_hold = 1'b0;
      stay_ok = 1'b0;
      moved_ok = 1'b0;
      race_must = 1'b0;
      race_may = 1'b0;
      latest_must = -1;
      latest_other = -1;
      latest_outcome = -1;
      moved_after = NEVER;
      stay_after = NEVER;
      all_exact = 1'b1;
      holders = 0;
      last_finish = -1;
      last_outcome = -1;
      where = $sformatf("slice %0d tag %0d %s of line %h accepted in cycle %0d", requests[ri].slice,
        requests[ri].tag, requests[ri].op == 0 ? "read" : (requests[ri].op == 1 ? "write" : "upgrade"),
        requests[ri].addr, requests[ri].accept_cycle);

      foreach (migrations[mi]) begin
        bit must;
        bit may;
        int outcome;
        longint finish;
        lane_window(mi, ri, must, may, outcome, finish);
        if (may || must) begin
          may_hold = 1'b1;
          if (outcome == int'(OUTCOME_STAY)) stay_ok = 1'b1;
          if (outcome == int'(OUTCOME_MOVED)) begin
            moved_ok = 1'b1;
            if (finish < moved_after) moved_after = finish;
          end
          if (must && finish > latest_must) begin
            if (latest_must > latest_other) latest_other = latest_must;
            latest_must = finish;
            latest_outcome = outcome;
          end else if (finish > latest_other) begin
            latest_other = finish;
          end
          holders++;
          if (!must || migrations[mi].status != int'(ST_MOVED) || migrations[mi].dropped) begin
            all_exact = 1'b0;
          end else if (finish > last_finish) begin
            last_finish = finish;
            last_outcome = outcome;
          end
        end
        if (must) begin
          must_hold = 1'b1;
        end
        if (requests[ri].op != int'(REQ_READ) && migrations[mi].slice == requests[ri].slice
            && migrations[mi].addr == requests[ri].addr && !migrations[mi].bad) begin
          sent_window(mi, requests[ri].accept_cycle, must, may);
          race_must |= must;
          race_may |= may;
        end
      end
      foreach (landings[li]) begin
        bit must;
        bit may;
        int outcome;
        longint finish;
        landing_window(li, ri, must, may, outcome, finish);
        if (may || must) begin
          may_hold = 1'b1;
          if (outcome == int'(OUTCOME_STAY)) begin
            stay_ok = 1'b1;
            if (finish < stay_after) stay_after = finish;
          end
          if (outcome == int'(OUTCOME_MOVED)) moved_ok = 1'b1;
          if (must && finish > latest_must) begin
            if (latest_must > latest_other) latest_other = latest_must;
            latest_must = finish;
            latest_outcome = outcome;
          end else if (finish > latest_other) begin
            latest_other = finish;
          end
          holders++;
          if (!must || !landings[li].committed || landings[li].dropped || landings[li].duplicate_of >= 0
              || expires(li)) begin
            all_exact = 1'b0;
          end else if (finish >= last_finish) begin
            last_finish = finish;
            last_outcome = outcome;
          end
        end
        if (must) begin
          must_hold = 1'b1;
        end
      end
      if (race_must && requests[ri].accept_cycle > last_reset_cycle) race_min++;
      if (race_may && requests[ri].accept_cycle > last_reset_cycle) race_max++;

      if (requests[ri].dropped) begin
        continue;
      end
      if (!requests[ri].responded) begin
        fail($sformatf("%s got no response", where));
        continue;
      end
      if (requests[ri].first_kind == int'(RSP_PASS)) begin
        if (must_hold) begin
          fail($sformatf("%s was passed while its line was held", where));
        end
        continue;
      end
      if (!may_hold) begin
        fail($sformatf("%s was held with no migration or landing of its line", where));
      end
      if (!requests[ri].released) begin
        fail($sformatf("%s was held and never released", where));
        continue;
      end
      if (requests[ri].outcome == int'(OUTCOME_STAY) && !stay_ok && may_hold) begin
        fail($sformatf("%s released with stay, expected moved", where));
      end
      if (requests[ri].outcome == int'(OUTCOME_MOVED) && !moved_ok && may_hold) begin
        fail($sformatf("%s released with moved, expected stay", where));
      end
      if (latest_must >= 0 && latest_must > latest_other + 3 && latest_outcome >= 0
          && requests[ri].outcome != latest_outcome) begin
        fail($sformatf("%s released with %s, the later holder ends with %s", where,
          requests[ri].outcome ? "moved" : "stay", latest_outcome ? "moved" : "stay"));
      end
      // Invalidations and commits are port events, so when every holder surely held the request and
      // ends at one of them, the order is known to the cycle. A landing that ends in the same cycle
      // as a lane entry counts as the later one.
      if (all_exact && holders > 1 && requests[ri].outcome != last_outcome) begin
        fail($sformatf("%s released with %s, the holder that ended last, in cycle %0d, ends with %s", where,
          requests[ri].outcome ? "moved" : "stay", last_finish, last_outcome ? "moved" : "stay"));
      end
      if (requests[ri].outcome == int'(OUTCOME_MOVED) && !stay_ok && moved_after != NEVER
          && requests[ri].release_cycle <= moved_after && !landing_moved_possible(ri)) begin
        fail($sformatf("%s released with moved in cycle %0d, before the old home was invalidated in cycle %0d",
          where, requests[ri].release_cycle, moved_after));
      end
      if (requests[ri].outcome == int'(OUTCOME_STAY) && !moved_ok && stay_after != NEVER
          && !lane_stay_possible(ri) && requests[ri].release_cycle <= stay_after) begin
        fail($sformatf("%s released with stay in cycle %0d, before the landed line's write in cycle %0d",
          where, requests[ri].release_cycle, stay_after));
      end
    end
  endfunction

  function automatic bit landing_moved_possible(input int ri);
    foreach (landings[li]) begin
      bit must;
      bit may;
      int outcome;
      longint finish;
      landing_window(li, ri, must, may, outcome, finish);
      if ((must || may) && outcome == int'(OUTCOME_MOVED)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit lane_stay_possible(input int ri);
    foreach (migrations[mi]) begin
      bit must;
      bit may;
      int outcome;
      longint finish;
      lane_window(mi, ri, must, may, outcome, finish);
      if ((must || may) && outcome == int'(OUTCOME_STAY)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // everything started has finished
  function automatic void check_drained();
    foreach (migrations[i]) begin
      if (!migrations[i].done && !migrations[i].dropped) begin
        fail($sformatf("command tag %0d for line %h never completed", migrations[i].tag, migrations[i].addr));
      end
    end
    foreach (landings[i]) begin
      if (!landings[i].dropped && landings[i].beat0_cycle >= 0 && landings[i].answers == 0 && !lapsed(i)) begin
        if (!drop_allowed(i)) begin
          fail($sformatf("install of line %h from die %0d never answered", landings[i].addr, landings[i].source_die));
        end else if (!answer_void(i)) begin
          fail($sformatf("install of line %h from die %0d unanswered, and its answer may still come",
            landings[i].addr, landings[i].source_die));
        end
      end
      if (!landings[i].dropped && landings[i].answers > 0 && landings[i].answer_status == 0
          && landings[i].duplicate_of < 0 && !landings[i].committed) begin
        fail($sformatf("install of line %h acked but never written", landings[i].addr));
      end
    end
    for (int n = 0; n < 4; n++) begin
      foreach (landed_lines[n][addr]) begin
        if (!home_lines[n].exists(addr) || home_lines[n][addr] !== landed_lines[n][addr]) begin
          fail($sformatf("slice %0d does not hold line %h as it landed", n, addr));
        end
      end
    end
  endfunction

  // a timed-out entry stays allocated until its late answer, which may never come
  function automatic bit answer_outstanding();
    foreach (migrations[i]) begin
      if (!migrations[i].dropped && !migrations[i].cleared && migrations[i].status == int'(ST_TIMEOUT)
          && !migrations[i].late_acked) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // bounds of a counter register after the traffic has drained
  function automatic void counter_bounds(input logic [11:0] addr, input int race_min, input int race_max,
      output int low, output int high);
    case (addr)
      REG_CORRECTED: low = count_corrected;
      REG_MIGRATED: low = count_migrated;
      REG_ABANDONED: low = count_abandoned;
      REG_STALE_ACKS: low = count_stale;
      REG_LATE_ACKS: low = count_late;
      REG_NACKS_SENT: low = count_nacks_sent;
      REG_LANDED: low = count_landed;
      default: low = 0;
    endcase
    high = low;
    if (addr == REG_RACE_SENT_WRITE) begin
      low = race_min;
      high = race_max;
    end
    if (addr == REG_CREDIT_LOW) begin
      low = count_credit_low_min;
      high = count_credit_low_max;
    end
    if (low > 16'hffff) low = 16'hffff;
    if (high > 16'hffff) high = 16'hffff;
  endfunction

endpackage
