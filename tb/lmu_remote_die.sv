// The other dies behind the die-to-die adapter: answer installs, send installs and acks, keep both credit counts
module lmu_remote_die
  import lmu_pkg::*;
  import lmu_bench_pkg::*;
(
  input  logic              clk,
  input  logic              in_reset,

  input  logic              tx_valid,
  input  logic [HDR_W-1:0]  tx_header,
  input  logic [BEAT_W-1:0] tx_data,
  output logic              tx_credit,
  output logic              rx_valid,
  output logic [HDR_W-1:0]  rx_header,
  output logic [BEAT_W-1:0] rx_data,
  input  logic              rx_credit
);

  // settings the tests change
  int tx_depth = 8;
  int credit_delay = 2;
  int grant_delay = 6;
  bit hold_credits = 1'b0;
  int round_trip = 8;
  int ack_pack_wait = 4;
  int remote_epoch = 1;
  bit credit_pulses_in_reset = 1'b0;

  // credits return only once the unit has sent every answer it owes; a stall of 64 cycles
  // with an answer owed is taken as the credit deadlock and broken by returning the credits
  bit credits_wait_for_acks = 1'b0;
  int credit_deadlocks = 0;
  longint last_tx_cycle = 0;

  // credits returned even while hold_credits is set
  int credits_to_grant = 0;

  // installs this side sends to the unit
  remote_install_t installs[$];
  int next_identity[8];

  // answers owed to the unit for its installs
  typedef struct {
    longint due;
    int die;
    logic [ACK_TAG_W-1:0] slot;
    int index;
  } answer_t;

  answer_t answers[$];

  // ack flits a test asks for, sent as they stand
  typedef struct {
    int die;
    logic [ACK_TAG_W-1:0] slots[$];
  } explicit_t;

  explicit_t explicit_flits[$];

  // unit's transmit credits as seen here
  longint credits_given = 0;
  longint flits_taken = 0;
  longint given_history[4];
  longint credit_due[$];
  int rx_credits = 0;
  longint rx_taken[$];
  int initial_grants = RX_CREDITS;
  longint last_nack_due = -1000;

  // install being received from the unit
  bit open_install = 1'b0;
  logic [HDR_W-1:0] open_header = '0;
  beat_t open_data = '0;
  longint open_cycle = 0;

  // install being sent to the unit
  bit sending = 1'b0;
  remote_install_t current;
  int current_landing = -1;
  longint beat0_sent = 0;

  // what was on rx in the last cycle
  int last_kind = 0;
  int last_landing = -1;
  answer_t last_answers[$];

  // figures
  longint tx_install_cycles[$];
  int acks_between_beats = 0;
  int flits_received = 0;
  int ack_flits_received = 0;
  int ack_flit_dies[$];
  longint ack_flit_cycles[$];
  int answers_sent = 0;
  bit was_in_reset = 1'b1;

  initial begin
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_header = '0;
    rx_data = '0;
    for (int i = 0; i < 8; i++) begin
      next_identity[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      given_history[i] = 0;
    end
  end

  function automatic void fail(input string message);
    lmu_ref_model::fail($sformatf("adapter: %s", message));
  endfunction

  // tests call these
  function automatic remote_install_t make_install(input int source_die, input addr_t addr, input int new_slice);
    remote_install_t o;
    int identity;
    identity = next_identity[source_die];
    next_identity[source_die] = (identity + 1) % 128;
    o.source_die = source_die;
    o.addr = addr;
    o.new_slice = new_slice;
    o.line = random_line();
    o.error_beat = 0;
    o.error_word = 0;
    o.error_flips = 0;
    o.error_bit = 3;
    o.poison0 = 1'b0;
    o.poison1 = 1'b0;
    o.malformed = 1'b0;
    o.gap = 1;
    o.lane = identity % 4;
    o.entry = identity / 4;
    o.epoch = remote_epoch;
    o.not_before = 0;
    return o;
  endfunction

  function automatic void send(input remote_install_t o);
    installs.push_back(o);
  endfunction

  function automatic void send_acks(input int die, input logic [ACK_TAG_W-1:0] slots[$]);
    explicit_t e;
    e.die = die;
    e.slots = slots;
    explicit_flits.push_back(e);
  endfunction

  function automatic bit idle();
    return installs.size() == 0 && !sending && answers.size() == 0 && explicit_flits.size() == 0 && !open_install;
  endfunction

  function automatic int credits_held();
    return credit_due.size();
  endfunction

  // the oldest install of ours whose beat 1 the unit has and whose answer has not come
  function automatic longint answer_owed_since();
    longint since;
    since = -1;
    foreach (lmu_ref_model::landings[i]) begin
      if (!lmu_ref_model::landings[i].dropped && lmu_ref_model::landings[i].beat1_cycle >= 0
          && lmu_ref_model::landings[i].answers == 0
          && (since < 0 || lmu_ref_model::landings[i].beat1_cycle < since)) begin
        since = lmu_ref_model::landings[i].beat1_cycle;
      end
    end
    return since;
  endfunction

  // the unit's flits
  task automatic receive_answers(input logic [HDR_W-1:0] header, input bit ack_flit);
    int count;
    int die;
    bit waited;
    count = int'(header[10:8]);
    die = int'(header[4:2]);
    waited = 1'b0;
    if (count > ACK_SLOTS) begin
      fail($sformatf("header carries %0d acks", count));
      return;
    end
    for (int k = 0; k < count; k++) begin
      int index;
      logic [ACK_TAG_W-1:0] slot;
      longint since;
      slot = header[11 + 10*k +: 10];
      lmu_ref_model::note_lmu_answer(die, slot);
      index = -1;
      foreach (lmu_ref_model::landings[i]) begin
        if (lmu_ref_model::landings[i].answer_cycle == lmu_ref_model::now && lmu_ref_model::landings[i].source_die == die
            && lmu_ref_model::landings[i].lane == int'(slot[1:0]) && lmu_ref_model::landings[i].entry == int'(slot[6:2])
            && lmu_ref_model::landings[i].epoch == int'(slot[8:7])) begin
          index = i;
        end
      end
      if (index >= 0) begin
        since = lmu_ref_model::landings[index].beat1_cycle;
        if (lmu_ref_model::landings[index].beat0_cycle > since) begin
          since = lmu_ref_model::landings[index].beat0_cycle;
        end
        if (!slot[9] && lmu_ref_model::landings[index].commit_cycle > since) begin
          since = lmu_ref_model::landings[index].commit_cycle;
        end
        if (lmu_ref_model::now - since >= 16) begin
          waited = 1'b1;
        end
      end else begin
        waited = 1'b1;
      end
    end
    if (ack_flit && count == 0) begin
      fail("ack flit without acks");
    end
    if (ack_flit && count > 0 && count < ACK_SLOTS && !waited) begin
      fail($sformatf("ack flit with %0d acks left before the oldest had waited 16 cycles", count));
    end
  endtask

  task automatic receive_flit();
    longint available;
    longint available_late;
    bit install_beat;
    int answer;
    int delay;
    int index;
    answer_t a;
    flits_received++;
    last_tx_cycle = lmu_ref_model::now;
    available = credits_given - flits_taken;
    available_late = given_history[3] - flits_taken;
    if ($isunknown({tx_header, tx_data})) begin
      fail("flit with unknown bits");
      return;
    end
    if (available < 1) begin
      fail("flit sent without a credit");
    end
    install_beat = (tx_header[1:0] == FLIT_INSTALL0) || (tx_header[1:0] == FLIT_INSTALL1);
    if (install_beat) begin
      if (available < 2) begin
        lmu_ref_model::count_credit_low_min++;
      end
      if (available_late < 2) begin
        lmu_ref_model::count_credit_low_max++;
      end
      if (lmu_ref_model::stepping_b0 && available < 2) begin
        fail("install beat sent on the last credit");
      end
    end
    flits_taken++;
    credit_due.push_back(lmu_ref_model::now + credit_delay);
    if (int'(tx_header[7:5]) != lmu_ref_model::die_id) begin
      fail($sformatf("flit names source die %0d, this die is %0d", tx_header[7:5], lmu_ref_model::die_id));
    end
    if (int'(tx_header[4:2]) == lmu_ref_model::die_id) begin
      fail("flit addressed to its own die");
    end

    case (tx_header[1:0])
      FLIT_INSTALL0: begin
        if (open_install) begin
          fail("install beat 0 while another install waits for its beat 1");
        end
        if (tx_header[63:60] != 4'd0) begin
          fail("install beat 0 with reserved bits set");
        end
        open_install = 1'b1;
        open_header = tx_header;
        open_data = tx_data;
        open_cycle = lmu_ref_model::now;
        lmu_ref_model::note_beat0(tx_header);
      end
      FLIT_INSTALL1: begin
        if (!open_install) begin
          fail("install beat 1 without beat 0");
          return;
        end
        open_install = 1'b0;
        if (tx_header[53:52] != open_header[51:50] || tx_header[58:54] != open_header[56:52]
            || tx_header[60:59] != open_header[58:57] || tx_header[4:2] != open_header[4:2]) begin
          fail("install beat 1 names another install than its beat 0");
        end
        if (tx_header[63:61] != 3'd0) begin
          fail("install beat 1 with reserved bits set");
        end
        receive_answers(tx_header, 1'b0);
        tx_install_cycles.push_back(lmu_ref_model::now);
        // past our own beat-1 limit the open install was dropped without a nack, and beat 1 is nacked alone
        index = lmu_ref_model::note_install(open_header, open_data, tx_header, tx_data, open_cycle,
          lmu_ref_model::now - open_cycle > BEAT1_LIMIT, round_trip, answer, delay);
        if (index >= 0 && answer != 2) begin
          a.due = lmu_ref_model::now + delay;
          a.die = int'(open_header[4:2]);
          a.slot = ack_slot(answer == 1, int'(open_header[58:57]), int'(open_header[56:52]), int'(open_header[51:50]));
          a.index = index;
          answers.push_back(a);
        end
      end
      FLIT_ACKS: begin
        ack_flits_received++;
        ack_flit_dies.push_back(int'(tx_header[4:2]));
        ack_flit_cycles.push_back(lmu_ref_model::now);
        if (open_install) begin
          acks_between_beats++;
        end
        if (tx_data != '0) begin
          fail("ack flit with a nonzero beat");
        end
        if (tx_header[63:59] != 5'd0) begin
          fail("ack flit with reserved bits set");
        end
        receive_answers(tx_header, 1'b1);
      end
      default: begin
        fail("flit of type 0");
      end
    endcase
  endtask

  // due answers for one die, oldest first, at most four
  // the order within a flit is free, so it turns from flit to flit and every lane meets every slot
  int slot_turn = 0;

  function automatic void take_answers(input int die, output logic [ACK_TAG_W-1:0] slots[$]);
    answer_t keep[$];
    slots.delete();
    foreach (answers[i]) begin
      if (answers[i].die == die && answers[i].due <= lmu_ref_model::now + 1 && slots.size() < ACK_SLOTS) begin
        slots.push_back(answers[i].slot);
        last_answers.push_back(answers[i]);
      end else begin
        keep.push_back(answers[i]);
      end
    end
    answers = keep;
    if (slots.size() > 1) begin
      for (int k = 0; k < slot_turn % slots.size(); k++) begin
        slots.push_back(slots.pop_front());
      end
      slot_turn++;
    end
  endfunction

  function automatic int oldest_due_die(output longint due);
    int die;
    die = -1;
    due = lmu_ref_model::NEVER;
    foreach (answers[i]) begin
      if (answers[i].due <= lmu_ref_model::now + 1 && answers[i].due < due) begin
        due = answers[i].due;
        die = answers[i].die;
      end
    end
    return die;
  endfunction

  function automatic int due_count(input int die);
    int count;
    count = 0;
    foreach (answers[i]) begin
      if (answers[i].die == die && answers[i].due <= lmu_ref_model::now + 1) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic drive_beat0();
    beat_t beat;
    beat = current.line.beat0;
    if (current.error_flips > 0 && current.error_beat == 0) begin
      beat = flip_bit(beat, current.error_word, current.error_bit);
      if (current.error_flips == 2) begin
        beat = flip_bit(beat, current.error_word, current.error_bit == 40 ? 3 : 40);
      end
    end
    rx_valid <= 1'b1;
    rx_header <= install0_header(lmu_ref_model::die_id, current.source_die, current.addr, current.new_slice,
      current.lane, current.entry, current.epoch, current.poison0);
    rx_data <= beat;
    last_kind = 1;
    last_landing = -1;
  endtask

  task automatic drive_beat1();
    beat_t beat;
    logic [ACK_TAG_W-1:0] slots[$];
    int entry;
    beat = current.line.beat1;
    if (current.error_flips > 0 && current.error_beat == 1) begin
      beat = flip_bit(beat, current.error_word, current.error_bit);
      if (current.error_flips == 2) begin
        beat = flip_bit(beat, current.error_word, current.error_bit == 40 ? 3 : 40);
      end
    end
    take_answers(current.source_die, slots);
    entry = current.malformed ? (current.entry + 1) % 32 : current.entry;
    rx_valid <= 1'b1;
    rx_header <= second_header(FLIT_INSTALL1, lmu_ref_model::die_id, current.source_die, slots, current.poison1,
      current.lane, entry, current.epoch);
    rx_data <= beat;
    last_kind = 2;
  endtask

  task automatic drive_acks(input int die, input logic [ACK_TAG_W-1:0] slots[$]);
    rx_valid <= 1'b1;
    rx_header <= second_header(FLIT_ACKS, lmu_ref_model::die_id, die, slots, 1'b0, 0, 0, 0);
    rx_data <= '0;
    last_kind = 3;
  endtask

  // the flit the unit took in the cycle that just ended
  task automatic account_last_flit();
    foreach (last_answers[i]) begin
      lmu_ref_model::note_answer(last_answers[i].index, last_answers[i].slot[9]);
      answers_sent++;
    end
    last_answers.delete();
    if (last_kind == 1) begin
      lmu_ref_model::landing_t l;
      l = lmu_ref_model::new_landing();
      l.source_die = current.source_die;
      l.lane = current.lane;
      l.entry = current.entry;
      l.epoch = current.epoch;
      l.addr = current.addr;
      l.new_slice = current.new_slice;
      l.data = current.line;
      l.singles = (current.error_flips == 1) ? 1 : 0;
      l.bad_content = (current.error_flips == 2) || current.poison0 || current.poison1;
      l.malformed = current.malformed || current.gap < 0;
      l.expired = current.gap > BEAT1_LIMIT;
      current_landing = lmu_ref_model::note_landing_beat0(l);
      if (l.bad_content || l.malformed || lmu_ref_model::landings[current_landing].fullness >= LANDING_DEPTH - 2) begin
        last_nack_due = lmu_ref_model::now + 300;
      end
    end else if (last_kind == 2) begin
      lmu_ref_model::note_landing_beat1(current_landing);
      if (current.malformed) begin
        lmu_ref_model::landing_t l;
        l = lmu_ref_model::landings[current_landing];
        l.entry = (current.entry + 1) % 32;
        l.malformed = 1'b1;
        lmu_ref_model::landings[lmu_ref_model::note_landing_beat0(l)].beat1_cycle = lmu_ref_model::now;
      end
    end
    last_kind = 0;
  endtask

  always @(posedge clk) begin
    if (in_reset) begin
      if (!was_in_reset) begin
        // the adapter's credit state is reset with the core domain; a half-sent install is lost
        credits_given = 0;
        flits_taken = 0;
        for (int i = 0; i < 4; i++) begin
          given_history[i] = 0;
        end
        credit_due.delete();
        rx_credits = 0;
        rx_taken.delete();
        initial_grants = RX_CREDITS;
        credits_to_grant = 0;
        open_install = 1'b0;
        sending = 1'b0;
        last_answers.delete();
        last_kind = 0;
      end
      was_in_reset = 1'b1;
      rx_valid <= 1'b0;
      tx_credit <= credit_pulses_in_reset && ($urandom_range(0, 1) == 1);
    end else begin
      if (was_in_reset) begin
        for (int i = 0; i < tx_depth; i++) begin
          credit_due.push_back(lmu_ref_model::now + grant_delay + i);
        end
      end
      was_in_reset = 1'b0;
      if ($isunknown({tx_valid, rx_credit})) begin
        fail("unknown value on d2d_tx_valid or d2d_rx_credit");
      end

      // what the unit took and sent in the cycle that ended
      account_last_flit();
      if (tx_valid) begin
        receive_flit();
      end
      for (int i = 3; i > 0; i--) begin
        given_history[i] = given_history[i - 1];
      end
      given_history[0] = credits_given;
      if (tx_credit) begin
        credits_given++;
      end
      if (rx_credit) begin
        rx_credits++;
        if (rx_credits > RX_CREDITS) begin
          fail($sformatf("the unit granted %0d receive credits, its depth is %0d", rx_credits, RX_CREDITS));
        end
        if (initial_grants > 0) begin
          initial_grants--;
        end else if (rx_taken.size() > 0) begin
          if (rx_taken[0] > lmu_ref_model::now - 2) begin
            fail("receive credit returned less than two cycles after its flit");
          end
          void'(rx_taken.pop_front());
        end
      end else if (rx_taken.size() > 0 && rx_taken[0] <= lmu_ref_model::now - 6
          && lmu_ref_model::now > last_nack_due + 64) begin
        fail("receive credit not returned within six cycles of its flit");
      end
      if (rx_valid) begin
        rx_taken.push_back(lmu_ref_model::now);
      end

      // credit return
      if (credits_wait_for_acks && answer_owed_since() >= 0) begin
        longint quiet;
        quiet = answer_owed_since();
        if (last_tx_cycle > quiet) begin
          quiet = last_tx_cycle;
        end
        if (lmu_ref_model::now > quiet + 64) begin
          credit_deadlocks++;
          credits_wait_for_acks = 1'b0;
          $display("%0d: adapter: no flit for 64 cycles with an answer owed, credits returned to break the stall",
            lmu_ref_model::now);
        end
      end
      if (!hold_credits && !(credits_wait_for_acks && answer_owed_since() >= 0) && credit_due.size() > 0
          && credit_due[0] <= lmu_ref_model::now) begin
        void'(credit_due.pop_front());
        tx_credit <= 1'b1;
      end else if (credits_to_grant > 0 && credit_due.size() > 0 && credit_due[0] <= lmu_ref_model::now) begin
        void'(credit_due.pop_front());
        credits_to_grant--;
        tx_credit <= 1'b1;
      end else begin
        tx_credit <= 1'b0;
      end

      // next flit to the unit
      rx_valid <= 1'b0;
      if (rx_credits > 0) begin
        longint oldest;
        int die;
        die = oldest_due_die(oldest);
        if (sending && lmu_ref_model::now >= beat0_sent + current.gap) begin
          drive_beat1();
          sending = 1'b0;
          rx_credits--;
        end else if (explicit_flits.size() > 0) begin
          explicit_t e;
          e = explicit_flits.pop_front();
          drive_acks(e.die, e.slots);
          foreach (e.slots[i]) begin
            answer_t a;
            a.due = 0;
            a.die = e.die;
            a.slot = e.slots[i];
            a.index = -1;
            last_answers.push_back(a);
          end
          rx_credits--;
        end else if (die >= 0 && ((installs.size() == 0 && !sending) || oldest + ack_pack_wait <= lmu_ref_model::now
            || due_count(die) >= ACK_SLOTS)) begin
          logic [ACK_TAG_W-1:0] slots[$];
          take_answers(die, slots);
          drive_acks(die, slots);
          rx_credits--;
        end else if (!sending && installs.size() > 0 && installs[0].not_before <= lmu_ref_model::now) begin
          current = installs.pop_front();
          sending = 1'b1;
          beat0_sent = lmu_ref_model::now;
          drive_beat0();
          rx_credits--;
          if (current.gap < 0) begin
            sending = 1'b0;
          end
        end
      end
    end
  end

endmodule
