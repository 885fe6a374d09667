-- Line migration between two dies, message level

const
  -- stepping and readings of the specification
  B0_SENT_HOLD : true;
  B0_CREDIT_RULE : true;
  NACK_ON_BEAT1_TIMEOUT : false;
  WIDE_BUSY_RESET : true;
  RESET_RECORDS : true;
  POWER_UP_RECORDS : true;

  -- sizes
  LINES : 2;
  CREDITS : 2;
  ANSWER_DEPTH : 2;
  STALL_AT : 1;
  NACK_LIMIT : 1;
  COMMAND_DEPTH : 2;
  -- 4 in the design, 1 for a core reset that brings the epoch straight back
  EPOCHS : 4;

  -- what the environment may do
  COMMANDS : 2;
  REQUESTS : 2;
  RESETS : 1;
  POWER_UPS : 0;
  FAULTS : 1;

type
  die_t : 0..1;
  line_t : 0..LINES-1;
  epoch_t : 0..EPOCHS-1;
  generation_t : 0..1;
  version_t : 0..REQUESTS;

  answer_t : record
    epoch : epoch_t;
    generation : generation_t;
    nack : boolean;
  end;

  answers_t : record
    count : 0..ANSWER_DEPTH;
    slot : array [0..ANSWER_DEPTH-1] of answer_t;
  end;

  flit_kind_t : enum { BEAT0, BEAT1, ACKS };

  flit_t : record
    kind : flit_kind_t;
    line : line_t;
    version : version_t;
    epoch : epoch_t;
    generation : generation_t;
    poison : boolean;
    answers : answers_t;
  end;

  channel_t : record
    count : 0..CREDITS;
    slot : array [0..CREDITS-1] of flit_t;
  end;

  entry_state_t : enum { FREE, READING, CAPTURED, SENDING, SENT, ACKED };

  entry_t : record
    state : entry_state_t;
    line : line_t;
    epoch : epoch_t;
    generation : generation_t;
    version : version_t;
    nacks : 0..NACK_LIMIT;
    poison : boolean;
  end;

  landing_state_t : enum { EMPTY, OPEN, LANDED, WRITING, COMMITTED };

  landing_t : record
    state : landing_state_t;
    line : line_t;
    epoch : epoch_t;
    generation : generation_t;
    version : version_t;
    poison : boolean;
  end;

  rx_state_t : enum { RX_IDLE, RX_LANDING, RX_FULL };

  rx_t : record
    state : rx_state_t;
    epoch : epoch_t;
    generation : generation_t;
  end;

  command_kind_t : enum { READ, INVALIDATE, WRITE };

  command_t : record
    kind : command_kind_t;
    line : line_t;
    version : version_t;
  end;

  command_queue_t : record
    count : 0..COMMAND_DEPTH;
    slot : array [0..COMMAND_DEPTH-1] of command_t;
  end;

  request_state_t : enum { R_IDLE, R_NEW, R_HELD };

  request_t : record
    state : request_state_t;
    line : line_t;
    write : boolean;
    by_lane : boolean;
    by_landing : boolean;
    moved : boolean;
  end;

  copy_t : record
    valid : boolean;
    version : version_t;
  end;

  directory_t : record
    pending : boolean;
    queued : boolean;
    line : line_t;
  end;

var
  epoch : array [die_t] of epoch_t;
  entry : array [die_t] of entry_t;
  -- tags whose answer may still come: timed out in this epoch, and recorded per epoch
  timed_out : array [die_t] of array [generation_t] of boolean;
  recorded : array [die_t] of array [epoch_t] of array [generation_t] of boolean;
  landing : array [die_t] of landing_t;
  rx : array [die_t] of rx_t;
  answers : array [die_t] of answers_t;
  channel : array [die_t] of channel_t;
  owed : array [die_t] of 0..CREDITS;
  slice_queue : array [die_t] of command_queue_t;
  request : array [die_t] of request_t;
  requests : 0..REQUESTS;
  directory : array [die_t] of directory_t;
  copy : array [die_t] of array [line_t] of copy_t;
  written : array [line_t] of version_t;
  two_homes_possible : array [line_t] of boolean;
  late_ack : boolean;
  busy_reset : boolean;
  powered_up : boolean;
  resets : 0..RESETS;
  power_ups : 0..POWER_UPS;
  faults : 0..FAULTS;
  commands : 0..COMMANDS;

function other(d : die_t) : die_t;
begin
  return 1 - d;
end;

-- credits die d holds toward the other die
function credits(d : die_t) : 0..CREDITS;
begin
  return CREDITS - channel[d].count - owed[other(d)];
end;

function owners(l : line_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  for d : die_t do
    if copy[d][l].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function live(d : die_t) : boolean;
begin
  return entry[d].state != FREE;
end;

function waiting(d : die_t; g : generation_t) : boolean;
begin
  return timed_out[d][g] | recorded[d][epoch[d]][g];
end;

function usable(d : die_t) : boolean;
begin
  return !(waiting(d, 0) & waiting(d, 1));
end;

function unanswered(d : die_t) : boolean;
begin
  return exists g : generation_t do
    timed_out[d][g] | exists e : epoch_t do recorded[d][e][g] end
  end;
end;

-- Every answer for die d that the other die or the adapter may still deliver
function answer_on_way(d : die_t) : boolean;
begin
  return channel[d].count > 0 | channel[other(d)].count > 0
         | landing[other(d)].state != EMPTY | rx[other(d)].state != RX_IDLE
         | answers[other(d)].count > 0;
end;

function lane_holds(d : die_t; l : line_t; write : boolean) : boolean;
begin
  if !live(d) then
    return false;
  end;
  if entry[d].line != l then
    return false;
  end;
  -- A0 passes writes that meet an install on its way
  if !B0_SENT_HOLD & write & (entry[d].state = SENDING | entry[d].state = SENT) then
    return false;
  end;
  return true;
end;

function landing_holds(d : die_t; l : line_t) : boolean;
begin
  return (landing[d].state = OPEN | landing[d].state = LANDED | landing[d].state = WRITING)
         & landing[d].line = l;
end;

function send_allowed(d : die_t) : boolean;
begin
  if B0_CREDIT_RULE then
    return credits(d) >= 2;
  else
    return credits(d) >= 1;
  end;
end;

function quiescent() : boolean;
begin
  for d : die_t do
    if channel[d].count > 0 | owed[d] > 0 | answers[d].count > 0 then
      return false;
    end;
    if rx[d].state != RX_IDLE | landing[d].state != EMPTY | slice_queue[d].count > 0 then
      return false;
    end;
    if request[d].state != R_IDLE then
      return false;
    end;
    if live(d) then
      return false;
    end;
    -- a command that waits for records to age out has not finished
    if directory[d].queued then
      return false;
    end;
  end;
  return true;
end;

-- queues

procedure push_flit(d : die_t; f : flit_t);
begin
  assert channel[d].count < CREDITS "flit sent without a credit";
  channel[d].slot[channel[d].count] := f;
  channel[d].count := channel[d].count + 1;
end;

procedure pop_flit(d : die_t);
begin
  for i := 0 to CREDITS - 2 do
    channel[d].slot[i] := channel[d].slot[i + 1];
  end;
  undefine channel[d].slot[CREDITS - 1];
  channel[d].count := channel[d].count - 1;
end;

procedure push_answer(d : die_t; e : epoch_t; g : generation_t; nack : boolean);
begin
  assert answers[d].count < ANSWER_DEPTH "answer queue overflow";
  answers[d].slot[answers[d].count].epoch := e;
  answers[d].slot[answers[d].count].generation := g;
  answers[d].slot[answers[d].count].nack := nack;
  answers[d].count := answers[d].count + 1;
end;

procedure push_command(d : die_t; k : command_kind_t; l : line_t);
begin
  assert slice_queue[d].count < COMMAND_DEPTH "slice command queue overflow";
  slice_queue[d].slot[slice_queue[d].count].kind := k;
  slice_queue[d].slot[slice_queue[d].count].line := l;
  slice_queue[d].count := slice_queue[d].count + 1;
end;

procedure pop_command(d : die_t);
begin
  for i := 0 to COMMAND_DEPTH - 2 do
    slice_queue[d].slot[i] := slice_queue[d].slot[i + 1];
  end;
  undefine slice_queue[d].slot[COMMAND_DEPTH - 1];
  slice_queue[d].count := slice_queue[d].count - 1;
end;

-- releases toward the slice

procedure release(d : die_t; l : line_t; from_lane : boolean; moved : boolean);
begin
  alias r : request[d] do
    if r.state = R_HELD & r.line = l then
      if from_lane & r.by_lane then
        r.by_lane := false;
        r.moved := moved;
      elsif !from_lane & r.by_landing then
        r.by_landing := false;
        r.moved := moved;
      else
        return;
      end;
      if !r.by_lane & !r.by_landing then
        if r.moved then
          -- with two homes the directory sorts the request out
          assert !copy[d][l].valid | two_homes_possible[l] "released as moved while the line is here";
          undefine r;
          r.state := R_IDLE;
        else
          assert copy[d][l].valid "released as stay while the line is not here";
          r.state := R_NEW;
          undefine r.by_lane;
          undefine r.by_landing;
          undefine r.moved;
        end;
      end;
    end;
  end;
end;

-- lane entry endings

procedure complete(d : die_t);
begin
  assert directory[d].pending "completion without a command";
  directory[d].pending := false;
  undefine directory[d].line;
end;

procedure abandon(d : die_t; timeout : boolean);
begin
  assert copy[d][entry[d].line].valid "abandoned line is not at its old home";
  release(d, entry[d].line, true, false);
  complete(d);
  if timeout then
    -- the install may still land, so the directory may have to choose a home
    two_homes_possible[entry[d].line] := true;
    timed_out[d][entry[d].generation] := true;
  end;
  undefine entry[d];
  entry[d].state := FREE;
end;

procedure take_answer(d : die_t; a : answer_t);
var was_recorded : boolean;
begin
  -- every answer clears its tag's record
  was_recorded := recorded[d][a.epoch][a.generation];
  recorded[d][a.epoch][a.generation] := false;
  if a.epoch != epoch[d] | was_recorded then
    cover "stale answer after a core reset" true;
    return;
  end;
  if entry[d].state = SENT & entry[d].generation = a.generation then
    if a.nack then
      if entry[d].poison then
        abandon(d, false);
      elsif entry[d].nacks < NACK_LIMIT then
        cover "install replayed after a nack" true;
        entry[d].nacks := entry[d].nacks + 1;
        entry[d].state := CAPTURED;
      else
        cover "migration abandoned at the nack limit" true;
        abandon(d, false);
      end;
    else
      if entry[d].nacks > 0 then
        cover "replayed install acked" true;
      end;
      entry[d].state := ACKED;
      push_command(d, INVALIDATE, entry[d].line);
    end;
  elsif timed_out[d][a.generation] then
    if !a.nack then
      cover "late ack after a timeout" true;
      late_ack := true;
    end;
    cover "late answer while the entry has a new line" live(d);
    timed_out[d][a.generation] := false;
  else
    error "answer reached an entry that waits for none";
  end;
end;

procedure take_answers(d : die_t; s : answers_t);
begin
  for i := 0 to ANSWER_DEPTH - 1 do
    if i < s.count then
      take_answer(d, s.slot[i]);
    end;
  end;
end;

procedure discard_landing(d : die_t);
var l : line_t;
begin
  l := landing[d].line;
  undefine landing[d];
  landing[d].state := EMPTY;
  release(d, l, false, true);
end;

procedure drop_open(d : die_t; nack : boolean);
begin
  if rx[d].state = RX_LANDING then
    discard_landing(d);
  end;
  if nack then
    push_answer(d, rx[d].epoch, rx[d].generation, true);
  end;
  undefine rx[d];
  rx[d].state := RX_IDLE;
end;

procedure take_beat0(d : die_t; f : flit_t);
begin
  if rx[d].state != RX_IDLE then
    drop_open(d, true);
  end;
  if landing[d].state = EMPTY then
    landing[d].state := OPEN;
    landing[d].line := f.line;
    landing[d].epoch := f.epoch;
    landing[d].generation := f.generation;
    landing[d].version := f.version;
    landing[d].poison := f.poison;
    rx[d].state := RX_LANDING;
  else
    assert landing[d].epoch != f.epoch | landing[d].generation != f.generation
      "install repeats a live landing";
    rx[d].state := RX_FULL;
  end;
  rx[d].epoch := f.epoch;
  rx[d].generation := f.generation;
end;

procedure take_beat1(d : die_t; f : flit_t; corrupt : boolean);
begin
  take_answers(d, f.answers);
  if rx[d].state = RX_IDLE then
    cover "beat 1 without its beat 0 nacked" true;
    push_answer(d, f.epoch, f.generation, true);
  elsif rx[d].epoch != f.epoch | rx[d].generation != f.generation then
    drop_open(d, true);
    push_answer(d, f.epoch, f.generation, true);
  elsif rx[d].state = RX_FULL then
    cover "install nacked for a full landing buffer" true;
    push_answer(d, f.epoch, f.generation, true);
    undefine rx[d];
    rx[d].state := RX_IDLE;
  elsif corrupt | f.poison | landing[d].poison then
    drop_open(d, true);
  else
    landing[d].state := LANDED;
    undefine rx[d];
    rx[d].state := RX_IDLE;
  end;
end;

procedure core_reset(d : die_t);
begin
  -- Queued answers and timed-out installs count as in flight, or a lost ack or a
  -- late ack turned stale would leave two homes that no counter shows.
  if live(d) | landing[d].state != EMPTY | rx[d].state != RX_IDLE then
    busy_reset := true;
  end;
  if WIDE_BUSY_RESET & (timed_out[d][0] | timed_out[d][1] | answers[d].count > 0) then
    busy_reset := true;
  end;
  if entry[d].state = SENDING | entry[d].state = SENT | entry[d].state = ACKED then
    two_homes_possible[entry[d].line] := true;
  end;

  -- record every tag whose answer may still come, under the epoch it carried
  for g : generation_t do
    if RESET_RECORDS & timed_out[d][g] then
      recorded[d][epoch[d]][g] := true;
    end;
    timed_out[d][g] := false;
  end;
  if RESET_RECORDS & (entry[d].state = SENDING | entry[d].state = SENT) then
    recorded[d][entry[d].epoch][entry[d].generation] := true;
  end;
  epoch[d] := (epoch[d] + 1) % EPOCHS;
  undefine entry[d];
  entry[d].state := FREE;
  undefine landing[d];
  landing[d].state := EMPTY;
  undefine rx[d];
  rx[d].state := RX_IDLE;
  undefine answers[d];
  answers[d].count := 0;
  undefine slice_queue[d];
  slice_queue[d].count := 0;
  owed[d] := 0;
  directory[d].pending := false;
  directory[d].queued := false;
  undefine directory[d].line;
  -- the slice drops its holds and asks again after the reset
  if request[d].state = R_HELD then
    request[d].state := R_NEW;
    undefine request[d].by_lane;
    undefine request[d].by_landing;
    undefine request[d].moved;
  end;
end;

startstate
begin
  undefine epoch;
  undefine entry;
  undefine landing;
  undefine rx;
  undefine answers;
  undefine channel;
  undefine slice_queue;
  undefine request;
  undefine directory;
  undefine copy;
  for d : die_t do
    epoch[d] := 0;
    entry[d].state := FREE;
    for g : generation_t do
      timed_out[d][g] := false;
      for e : epoch_t do
        recorded[d][e][g] := false;
      end;
    end;
    landing[d].state := EMPTY;
    rx[d].state := RX_IDLE;
    answers[d].count := 0;
    channel[d].count := 0;
    owed[d] := 0;
    slice_queue[d].count := 0;
    request[d].state := R_IDLE;
    directory[d].pending := false;
    directory[d].queued := false;
    for l : line_t do
      copy[d][l].valid := false;
    end;
  end;
  -- line l starts at die l mod 2
  for l : line_t do
    copy[l % 2][l].valid := true;
    copy[l % 2][l].version := 0;
    written[l] := 0;
    two_homes_possible[l] := false;
  end;
  late_ack := false;
  busy_reset := false;
  powered_up := false;
  resets := 0;
  power_ups := 0;
  faults := 0;
  commands := 0;
  requests := 0;
end;

-- directory

ruleset d : die_t; l : line_t do
  rule "directory commands a migration"
    !directory[d].pending & commands < COMMANDS & copy[d][l].valid
    & (!copy[other(d)][l].valid | (live(other(d)) & entry[other(d)].line = l))
  ==>
  begin
    directory[d].pending := true;
    directory[d].queued := true;
    directory[d].line := l;
    commands := commands + 1;
  end;
end;

-- lane

ruleset d : die_t do
  rule "lane takes the command"
    directory[d].queued & entry[d].state = FREE & usable(d)
  ==>
  begin
    directory[d].queued := false;
    cover "entry taken under its other generation" waiting(d, 0);
    entry[d].state := READING;
    entry[d].line := directory[d].line;
    entry[d].epoch := epoch[d];
    entry[d].generation := waiting(d, 0) ? 1 : 0;
    entry[d].nacks := 0;
    entry[d].poison := false;
    push_command(d, READ, entry[d].line);
  end;
end;

ruleset d : die_t; bad : boolean do
  rule "lane sends beat 0"
    entry[d].state = CAPTURED & send_allowed(d) & (!bad | faults < FAULTS)
  ==>
  var f : flit_t;
  begin
    if bad then
      faults := faults + 1;
      entry[d].poison := true;
    end;
    undefine f;
    f.kind := BEAT0;
    f.line := entry[d].line;
    f.version := entry[d].version;
    f.epoch := entry[d].epoch;
    f.generation := entry[d].generation;
    f.poison := entry[d].poison;
    assert !waiting(d, f.generation) "a tag whose answer may still come is sent again";
    push_flit(d, f);
    entry[d].state := SENDING;
  end;
end;

ruleset d : die_t do
  rule "lane sends beat 1"
    entry[d].state = SENDING & send_allowed(d)
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.kind := BEAT1;
    f.epoch := entry[d].epoch;
    f.generation := entry[d].generation;
    f.poison := entry[d].poison;
    f.answers := answers[d];
    push_flit(d, f);
    undefine answers[d];
    answers[d].count := 0;
    entry[d].state := SENT;
  end;

  rule "ack flit leaves"
    answers[d].count > 0 & credits(d) >= 1
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.kind := ACKS;
    f.answers := answers[d];
    push_flit(d, f);
    undefine answers[d];
    answers[d].count := 0;
  end;

  rule "ack timeout"
    entry[d].state = SENT
  ==>
  begin
    abandon(d, true);
  end;
end;

-- adapter

ruleset d : die_t; corrupt : boolean do
  rule "adapter delivers a flit"
    channel[d].count > 0 & (!corrupt | (faults < FAULTS & channel[d].slot[0].kind = BEAT1))
  ==>
  var f : flit_t;
  var e : die_t;
  begin
    f := channel[d].slot[0];
    e := other(d);
    pop_flit(d);
    owed[e] := owed[e] + 1;
    if corrupt then
      faults := faults + 1;
    end;
    switch f.kind
    case BEAT0:
      take_beat0(e, f);
    case BEAT1:
      take_beat1(e, f, corrupt);
    case ACKS:
      take_answers(e, f.answers);
    end;
  end;
end;

ruleset d : die_t do
  rule "receiver returns a credit"
    owed[d] > 0 & answers[d].count < STALL_AT
  ==>
  begin
    owed[d] := owed[d] - 1;
  end;

  -- The specification nacks here. That nack can reach a lane still waiting to send
  -- beat 1, or be a second answer when the late beat 1 is nacked too, so by default
  -- the install is dropped quietly and its beat 1, if it ever comes, gets the nack.
  rule "beat 1 does not come"
    rx[d].state != RX_IDLE
  ==>
  begin
    drop_open(d, NACK_ON_BEAT1_TIMEOUT);
  end;

  rule "landed line enters the slice queue"
    landing[d].state = LANDED & !(live(d) & entry[d].line = landing[d].line)
  ==>
  begin
    push_command(d, WRITE, landing[d].line);
    slice_queue[d].slot[slice_queue[d].count - 1].version := landing[d].version;
    landing[d].state := WRITING;
  end;

  rule "landing acks"
    landing[d].state = COMMITTED & answers[d].count < ANSWER_DEPTH
  ==>
  begin
    push_answer(d, landing[d].epoch, landing[d].generation, false);
    undefine landing[d];
    landing[d].state := EMPTY;
  end;
end;

-- slice

ruleset d : die_t; bad : boolean do
  rule "slice accepts a command"
    slice_queue[d].count > 0 & (!bad | (faults < FAULTS & slice_queue[d].slot[0].kind = READ))
  ==>
  var c : command_t;
  begin
    c := slice_queue[d].slot[0];
    pop_command(d);
    switch c.kind
    case READ:
      assert entry[d].state = READING & entry[d].line = c.line "read without its entry";
      assert copy[d][c.line].valid "read of a line the slice does not hold";
      if bad then
        faults := faults + 1;
        abandon(d, false);
      else
        entry[d].version := copy[d][c.line].version;
        entry[d].state := CAPTURED;
      end;
    case INVALIDATE:
      assert entry[d].state = ACKED & entry[d].line = c.line "invalidation without its entry";
      assert copy[d][c.line].version = entry[d].version "a write applied after the read is lost";
      copy[d][c.line].valid := false;
      undefine copy[d][c.line].version;
      assert copy[other(d)][c.line].valid "moved line is not at its new home";
      release(d, c.line, true, true);
      complete(d);
      undefine entry[d];
      entry[d].state := FREE;
    case WRITE:
      assert landing[d].state = WRITING & landing[d].line = c.line "write without its landing";
      -- an entry still reading is behind this write in the queue and reads the new data
      assert !(live(d) & entry[d].line = c.line & entry[d].state != READING)
        "returning line written before the invalidation of its old home";
      copy[d][c.line].valid := true;
      copy[d][c.line].version := c.version;
      landing[d].state := COMMITTED;
      release(d, c.line, false, false);
    end;
  end;
end;

-- racing requests at a slice

procedure decide(d : die_t);
var l : line_t;
begin
  l := request[d].line;
  if lane_holds(d, l, request[d].write) | landing_holds(d, l) then
    request[d].state := R_HELD;
    request[d].by_lane := lane_holds(d, l, request[d].write);
    request[d].by_landing := landing_holds(d, l);
    request[d].moved := false;
  else
    -- a pass is applied before the next slice command, so here at once
    if request[d].write & copy[d][l].valid then
      written[l] := written[l] + 1;
      copy[d][l].version := copy[d][l].version + 1;
      assert copy[d][l].version = written[l] | two_homes_possible[l] "write applied to a stale copy";
    end;
    undefine request[d];
    request[d].state := R_IDLE;
  end;
end;

ruleset d : die_t; l : line_t; write : boolean do
  rule "slice sends a request"
    request[d].state = R_IDLE & requests < REQUESTS
  ==>
  begin
    requests := requests + 1;
    request[d].line := l;
    request[d].write := write;
    decide(d);
  end;
end;

ruleset d : die_t do
  rule "slice retries a request"
    request[d].state = R_NEW
  ==>
  begin
    decide(d);
  end;
end;

-- core reset of one die

ruleset d : die_t do
  rule "core reset"
    resets < RESETS
  ==>
  begin
    resets := resets + 1;
    core_reset(d);
  end;
end;

-- A power-up reset of one die while the other runs. It records every tag,
-- since the answers still on their way are not known.
ruleset d : die_t do
  rule "power-up reset"
    power_ups < POWER_UPS
  ==>
  begin
    power_ups := power_ups + 1;
    powered_up := true;
    core_reset(d);
    for e : epoch_t do
      for g : generation_t do
        recorded[d][e][g] := POWER_UP_RECORDS;
      end;
    end;
  end;
end;

-- An answer comes within 4,096 cycles of its install or never, and a record
-- lasts at least that long, so records age out only when no answer for the
-- die is still on its way.
ruleset d : die_t do
  rule "records age out"
    unanswered(d) & !answer_on_way(d)
  ==>
  begin
    cover "records aged out" true;
    for g : generation_t do
      timed_out[d][g] := false;
      for e : epoch_t do
        recorded[d][e][g] := false;
      end;
    end;
  end;
end;

-- Quiescence is the one state allowed to stand still, so it is not a deadlock.
rule "quiescent"
  quiescent()
==>
begin
end;

-- properties

invariant "one owner at quiescence, two only when counted"
  quiescent() ->
    forall l : line_t do
      owners(l) = 1 | (two_homes_possible[l] & owners(l) = 2 & (late_ack | busy_reset))
    end;

invariant "no write lost"
  quiescent() ->
    forall l : line_t do
      forall d : die_t do
        (!two_homes_possible[l] & copy[d][l].valid) -> copy[d][l].version = written[l]
      end
    end;

invariant "unanswered tag left only by a counted reset or a power-up"
  quiescent() ->
    forall d : die_t do
      unanswered(d) -> (busy_reset | powered_up)
    end;

invariant "every hold has a holder"
  forall d : die_t do
    request[d].state = R_HELD ->
      ((request[d].by_lane -> (live(d) & entry[d].line = request[d].line))
       & (request[d].by_landing -> landing_holds(d, request[d].line))
       & (request[d].by_lane | request[d].by_landing))
  end;

-- cases the run must reach
cover "line back before its old home is invalidated"
  exists d : die_t do
    landing[d].state = LANDED & live(d) & entry[d].line = landing[d].line
  end;

cover "request held by a lane entry and a landing entry"
  exists d : die_t do
    request[d].state = R_HELD & request[d].by_lane & request[d].by_landing
  end;

cover "write held by an entry whose install is out"
  exists d : die_t do
    request[d].state = R_HELD & request[d].write & request[d].by_lane
    & (entry[d].state = SENDING | entry[d].state = SENT)
  end;

cover "receiver holds back credits"
  exists d : die_t do
    owed[d] > 0 & answers[d].count >= STALL_AT
  end;

cover "ack flit between the beats of an install"
  exists d : die_t do
    entry[d].state = SENDING & channel[d].count = 2
    & channel[d].slot[0].kind = BEAT0 & channel[d].slot[1].kind = ACKS
  end;

cover "two homes at quiescence"
  quiescent() & exists l : line_t do owners(l) = 2 end;

cover "answer lost to a reset of the other die"
  quiescent() & exists d : die_t do unanswered(d) end;

