Protocol models
===============

We check the migration protocol and the tracker pipeline with two small
Murphi models before the RTL depends on them. ``model/migration.m`` follows
the messages of a migration between two dies. ``model/tracker.m`` follows one
lane's tracker and its slice cycle by cycle. Both are checked with rumur by
``model/run.sh``, which ``make model`` calls outside CI. The rules they check
are those of the interface specification. Where the specification was silent
or wrong, the model takes a decision, which is listed at the end of this
document.

Each run generates the checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with at most three threads and a limit of ten
minutes. Idle fields are undefined so that they do not multiply the states.
Variants of a model differ only in the constants at its top, which the script
overrides. A run either passes, or it must fail with the error that the script
expects. Anything else, a timeout or a run that cannot be built, fails the
script.

Migration model
---------------

The model has two dies, each with one lane of one tracker entry, one landing
entry, one slice, a slice command queue, a queue of acks and nacks owed to the
other die, and the adapter in both directions. There are two lines, one
starting on each die. The environment is a directory per die that commands
migrations of lines its slice holds, racing read and write requests at either
slice, one core reset of either die (in two runs a power-up reset instead)
and one fault. A fault is a read error at
the slice, a poisoned buffer read, or a beat 1 that arrives with an
uncorrectable word. Every timer (the ack timeout, the receiver's limit for
beat 1, the ack flit's wait) may expire at any time.

=============================  ==========================  ===========================
item                           model                       design
=============================  ==========================  ===========================
dies                           2                           8
lane entries per die           1                           4 lanes of 16
tags per entry and epoch       2                           2
epochs                         4 (1 in two runs)           4
landing entries per die        1                           32
adapter credits per direction  2 (3 in one run)            adapter grant, 4 receive
answers queued per die         2                           4 acks per die, nack queue
slice command queue            2                           per slice, in the top
nack limit                     1                           ``NACK_LIMIT``, 3 at reset
directory commands             2 (3 in one run)            unbounded
racing requests                2 (1 in two runs)           unbounded
core resets, faults            1 each                      unbounded
power-up resets                0 (1 in two runs)           unbounded
=============================  ==========================  ===========================

A lane entry goes through reading, captured, sending (beat 0 out), sent,
acked (invalidation queued) and back to free when the slice accepts the
invalidation. Each install carries its epoch and the entry's generation.
An ack timeout frees a sent entry and records its tag, and a core reset
records the tag of an entry that is sending or sent under the epoch it
carried. A power-up reset records every tag of every epoch. A recorded tag
is not sent again until an answer with that tag clears it or the record ages
out, so the entry is taken under its other generation, or not at all while
both tags of the epoch are recorded. The model has no time, so it stands for
the bound on the answer time by letting a die's records age out whenever no
answer for that die can still come: none in the adapter, in a landing or
open install of the other die, or in its answer queue. An answer to a tag
recorded at a reset, or from another epoch, is stale. The receiver
opens a landing entry at beat 0, lands the line at a good beat 1, enters the
write into the slice queue once the lane has no live entry for the line,
commits when the slice accepts the write, and then queues its ack. Requests at
a slice are held by a live lane entry of that line and by a landing entry from
beat 0 to commit, and get one release after both holders have released.

The credits of each direction form one pool. A flit takes a credit when it
leaves and gives it back when the receiver returns it. The receiver takes
every flit at once but keeps the credit while an answer waits in its queue.
This stands for the credit return that stops while the nack queue is more
than half full, which at this size is one waiting answer. In stepping A0 any
flit leaves on the last credit. In B0 an install beat needs two credits and
an ack flit one. The model does not force an ack flit ahead of a waiting
beat 1, because a beat 1 carries the waiting answers anyway.

An answer that finds its entry in a state that waits for none is an error.
So are a read, an invalidation or a write that reaches the slice without its
entry, and an overflowing queue.
The model checks:

* Ownership. At quiescence each line is valid at exactly one slice. Two
  homes are allowed after a timeout or a core reset, and then only if
  ``LATE_ACKS`` or ``CORE_RESETS_BUSY`` has counted one.
* Data. Every write applied to a line is in its one valid copy at
  quiescence, and a slice that invalidates its old copy still holds the
  version that the install carried.
* Holds. Every held request has a holder until its one release. A ``moved``
  release finds the line gone from the slice and a ``stay`` release finds it
  there.
* Order. The write of a returning line never reaches the slice while the
  lane still has an entry for the line past its read.
* Deadlock. This is rumur's check, in which every state but quiescence must
  have a successor. A tag whose answer was lost may stay recorded at
  quiescence, but only when a reset was counted or after a power-up reset,
  and a command that waits for records to age out is not quiescent.
* Records. No install leaves under a recorded tag, and no answer reaches an
  entry that waits for none, so an old answer never matches a later line.
* Coverage. Each passing run must reach every case listed under "cases the
  run must reach" in the model, such as a line that comes back before its old home
  was invalidated.

Tracker model
-------------

The tracker model fires one rule per core clock cycle. The rule's parameters
are the inputs of that cycle: a request offer, ``sliceN_rsp_ready``,
``sliceN_cmd_ready``, a directory command and an answer to an entry that
waits for its ack (ack, or abandoned with stay). The registers are those the
partition pins describe:

======================  ===============================================================
cycle                   what happens
======================  ===============================================================
t                       request accepted at the port, into the lane's input flop
t+1                     match and hold decision, written to the decision flop and the
                        hold table
t+2                     decision into the top's response queue
t+3                     response at the port if the queue was empty
a                       lane takes a directory command into a free entry
a+1 to a+4              entry matches, and the read enters the slice queue at the end of a+4
read offer              once every pass that was in the response queue before the
                        read's cycle has been accepted
r                       slice accepts the invalidation, and the entry still matches
r+1 on                  one release a cycle, then the entry is free and is reused at
                        the earliest in the next cycle
======================  ===============================================================

The response queue holds three responses. ``sliceN_req_ready`` is a register
that is high while the queue has room for the responses of every request in
flight and one more, and a release is queued only into room that the
requests in flight leave. The slice applies a passed write when it accepts
the pass. The read offer comes from registers, so a read is never accepted in
the same cycle as a pass it waits for. The model has two entries, two lines,
two request tags, two directory commands and one abandoned migration.

The tracker model checks that no write is applied to a line after its read
(so every write passed before the read is in the read data, and every later
one was held), that every hold points at a live entry of its own line until
its release, that every held request has its release coming, and that
a release comes from an entry of the request's line. Rumur's liveness check
replaces the deadlock check, because a cycle model always has a successor.
From every state the lane must be able to drain.

Results
-------

``model/run.sh`` gave these results, on a machine shared with other jobs:

==================================  ========  ==========  =======  ==========================================
run                                 result    states      seconds  note
==================================  ========  ==========  =======  ==========================================
migration-b0                        pass      11,290,967  185      two homes at quiescence in 5,112 states,
                                                                   answer lost to a reset in 2,852 states
migration-b0-three-commands         pass      26,840,970  287      no faults, one request, three threads
migration-b0-three-credits          pass      4,912,614   74       one request
migration-a0-credits                expected  4,086       0        deadlock, trace of 18 steps
migration-a0-sent-write             expected  799         0        write lost, trace of 15 steps
migration-beat1-timeout-nack        expected  3,539       0        unexpected answer, trace of 8 steps
migration-narrow-busy-count         expected  11,845      0        uncounted lost answer, trace of 10 steps
migration-epoch-comes-back          pass      8,311,006   128      one epoch, two homes at quiescence in
                                                                   3,900 states
migration-epoch-no-records          expected  16,839      0        one epoch and no records kept over a
                                                                   reset: unexpected answer, trace of 11
                                                                   steps
migration-power-up                  pass      10,130,156  164      one epoch, a power-up reset in place of
                                                                   the core reset
migration-power-up-clears-records   expected  16,839      0        the same with records cleared at
                                                                   power-up: unexpected answer, trace of
                                                                   11 steps
tracker-b0                          pass      117,401     55
tracker-read-after-two-cycles       pass      37,363      9        one entry
tracker-a0                          expected  52,802      7        write after read, trace of 10 cycles
tracker-read-after-one-cycle        expected  6,907       0        write after read, trace of 5 cycles
tracker-read-ignores-passes         expected  20,977      2        write after read, trace of 8 cycles
tracker-release-in-retire-cycle     expected  19,027      3        orphan hold, trace of 8 cycles
==================================  ========  ==========  =======  ==========================================

The generated C takes two to three minutes to compile for each migration
run, so the whole script takes about 25 minutes with two compiles at a time.

With one epoch a core reset brings back the epoch that the installs in
flight carried, as the fourth core reset does in the design. The run passes
with the records. Without records kept over the reset, the nack of an
install sent before the reset reaches the lane after it as an answer of the
current epoch, with no entry waiting for it. A power-up reset that cleared the records gives the same trace. Setting
every record at power-up, and letting records age out only once no answer
for the die is on its way, passes.

Stepping A0 fails both models, as expected. With the A0 credit rule the two
dies deadlock. Each die sends beat 0 and beat 1 of an install to the other
and so uses both credits of its direction. Each receiver takes both beats
and ends up with an answer for the other die. In the trace it is the nack
for a beat 1 that arrived after the receiver's beat-1 limit had expired, and
an ack after a commit gives the same state.
While that answer waits, the receiver keeps the credits of the flits it took,
so neither die has a credit left for its ack flit. Both lanes time out
with their answers stuck, and the adapter stays full until a core reset.
The B0 rule keeps the last credit for the ack flit, and all four B0 runs
are free of deadlock. With the A0 hold rule a write
that meets a sent install is passed and applied at the old home, and the
invalidation after the ack destroys it. That is the erratum, and in B0 the
write is held and released as moved.

Counterexamples and bench tests
-------------------------------

Each counterexample and flagged case below is a directed test for the top
testbench. The expected outcome is that of stepping B0 and of the
specification with the decisions below, unless the test says otherwise.

``a0_credit_deadlock`` (migration-a0-credits)
  The testbench's adapter plays the other die. It sends installs to the LMU
  while the LMU migrates lines to it, and returns the LMU's credits only after
  it has received the acks it is owed. In A0 the LMU spends its last credits
  on install beats, its acks cannot leave and traffic stops. In B0 an ack
  flit leaves on the kept credit and both sides complete. The specification
  had to decide that an install beat needs two credits in B0.

``a0_sent_write_lost`` (migration-a0-sent-write, tracker-a0)
  A write to a line arrives at its old home after the install's beat 0 has
  left and before the ack. A0 passes it and loses it at the invalidation, and
  ``RACE_SENT_WRITE`` counts it. B0 holds it and releases it as moved.

``beat1_limit_expires_before_beat1_leaves`` (migration-beat1-timeout-nack)
  A lane sends beat 0, and beat 1 waits for a credit. The receiver's
  256-cycle limit for beat 1 expires, and the specification as written nacks
  the install, so the nack reaches a lane that has not sent beat 1 yet. If
  beat 1 had already left, it would arrive after the discard and be nacked
  too, so one install would get two nacks, the second of which a replay would
  take as its own. The model assumes that the limit discards the open install
  without a nack. The test holds back the sender's credits for more than 256
  cycles after beat 0 and expects exactly one nack, for beat 1, then a replay
  and an ack.

``reset_drops_queued_answer`` (migration-narrow-busy-count)
  A lane's ack timeout expires. Its beat 1 then arrives corrupted, and the
  receiver queues a nack but takes a core reset before sending it. The
  install's tag stays recorded for an answer that was lost, and no counter
  shows it, because no migration or landing was in flight at the receiver.
  A queued ack lost the same way leaves two homes that nobody counts. The
  model assumes that ``CORE_RESETS_BUSY`` also counts a reset taken while an
  ack or nack is queued or a timed-out install waits for its answer. The
  test resets the receiving core with one answer queued and expects the
  counter to step.

``pass_in_merge_flop_at_read`` (tracker-read-after-one-cycle)
  A write is accepted in cycle 0 and decided in cycle 1, before the new
  entry matches, so it is passed. The pass enters the response queue at the
  end of cycle 2. If the read entered the slice queue after one matching
  cycle, it would enter in that same cycle, not wait for the pass, and be
  accepted in cycle 3 while the slice takes the pass in cycle 4. The write is
  then missing from the install. The test offers a write at every cycle from
  six before to two after the directory command is taken, with the slice
  taking the response late, and expects every passed write in the install.

``pass_stalled_at_port`` (tracker-read-ignores-passes)
  The same write is passed, but the slice holds ``sliceN_rsp_ready`` low
  from the pass until after the read could be offered. Without the rule that
  the read waits for earlier passes, the four-cycle window alone lets the
  read reach the slice first. The test expects the read on ``sliceN_cmd``
  only after the slice accepted the pass.

``hold_in_retire_cycle`` (tracker-release-in-retire-cycle)
  A read request is decided in the cycle in which its entry stops matching
  (here the cycle the migration is abandoned, and equally the cycle the slice
  accepts the invalidation). If the entry released and freed itself in that
  cycle, the new hold would point at a free entry and be released never, or by
  the entry's next line with that line's outcome. The test offers a request at
  the cycle of retirement and at the cycles on either side, then reuses the
  entry at once, and expects one release with the retiring entry's outcome.

``line_back_before_invalidation`` (coverage point of migration-b0)
  A line moves from die A to die B, and die B moves it straight back while
  slice A holds ``sliceN_cmd_ready`` low on the old invalidation. Die A's
  landing must wait until the invalidation has been accepted, and a request
  to the line at slice A gets one hold and one release with ``stay``.

``late_ack_two_homes`` (flagged case of migration-b0)
  An ack arrives after the lane's timeout. The line is valid at both dies,
  ``dir_done`` reported ``TIMEOUT`` and ``LATE_ACKS`` counts one. The model
  reached two homes at quiescence in 4,524 states, each of them counted by
  ``LATE_ACKS`` or ``CORE_RESETS_BUSY``.

``remote_reset_loses_entry`` (flagged case of migration-b0)
  Die B takes a core reset after it received both beats of die A's install.
  No answer will ever come, so die A's tag stays recorded until it ages out,
  and the entry is taken again under its other generation meanwhile. The
  test checks ``CORE_RESETS_BUSY`` on die B and the timeout on die A.
  ``lost_answers_age_out`` loses the answers of both tags of every entry of
  lane 0 this way, and the lane must take its commands again once the
  records have aged out.

``answer_after_epoch_wrap`` (migration-epoch-no-records)
  A lane sends a line whose answer the remote holds back, and four core
  resets bring the epoch back to the one that install carried. New lines
  follow until one takes the same tracker entry. Without the records the
  held ack is taken as the new line's, and its old home is invalidated before
  its new home has the line. With them the new line goes out under the other
  generation, the held ack is stale, and the new line waits for its own ack.
  The model's run with one epoch lets a single core reset bring the epoch
  back.

``answer_across_power_up`` (migration-power-up-clears-records)
  Lane 0 sends line A and the remote holds back its ack. Both resets go low
  together for 16 cycles, and three core resets bring the epoch back to the
  one A carried. New lines of lane 0 take every entry. If the power-up reset
  cleared the records, the line in A's entry would go out under A's tag at
  once and take A's ack as its own. With every tag recorded at power-up the
  lane waits until A's ack can no longer come, the ack is stale and every
  new line waits for its own ack.

``stay_release_after_remigration`` (coverage point of tracker-b0)
  A migration is abandoned and its stay release waits at the port while a
  new migration of the same line runs to its end. The slice then gets
  ``stay`` for a line that has moved, sends the request again and gets a
  pass, or a hold if yet another migration of the line is live.

Decisions the specification leaves open
---------------------------------------

The models assume the following. Each is a question for the interface
specification, which the models do not change.

1. The beat-1 limit of 256 cycles discards the open install without a nack.
   The specification nacks it, which gives the cases above.
2. ``CORE_RESETS_BUSY`` counts a reset taken while any entry, timed-out
   install still waiting for its answer, landing entry, open install or
   queued ack or nack exists.
3. A tag whose answer was lost in the other die's reset stays recorded until
   it ages out. The lane skips an entry for that time only when both its tags
   are recorded in the current epoch.
4. The outcome of a release describes the line when the release is queued.
   After ``stay`` the slice offers the request again on ``sliceN_req``
   instead of applying it, because a later migration may have taken the line
   while the release waited at the port.
5. A pass that enters the response queue in the same cycle as a read does
   not count as queued before it. The read then needs at least two matching
   cycles, so the specification's four leave two cycles of margin. Under the
   other reading one cycle was enough in a run made by hand, which the script
   does not repeat.
6. A landing entry that commits while the ack queue is full releases its
   holds at commit and keeps its slot until its ack is queued.
7. A timed-out entry has ended, so it holds back neither a returning line's
   write nor a new command for the line, and a command waits for a free
   entry that is not skipped.
8. A write meets a sent install, for the A0 erratum, from the time beat 0
   leaves until the ack arrives.

No sequence in the models reached an install that repeats a live landing
entry, so the rule that such an install is acked twice and not written again
is never used at this size.

What the models leave out
-------------------------

The migration model leaves out more than one lane, entry or landing entry per
die, a third die and its acks (so the mixed-destination ack flits are not
checked), the pair merges and round-robin arbitration, the directory
command queue beyond one command and the ``BUSY`` status, upgrades (which
behave as writes here), the separate ack and nack queues (one answer queue
stands for both), SEC-DED beyond one fault per run, the register ring, a
ring reset alone, and time. Records age out only once no answer for their
die is on its way, which is what the bound on the answer time guarantees
and not how the lane times it. Two homes are flagged and counted but not resolved, since that is
the directory's job. Resets and faults are limited to one each. The runs with
three commands or three credits have one request, and the one with three
commands has no faults. Even so it reaches 25.8 million states, because a
timed-out entry now goes on to its next line while the late answer is still
on its way, so it runs on three threads.

The tracker model leaves out the inbound partition, so holds by landing
entries, the merge of two holders and the write check of a returning line
are only in the migration model. The install, the acks and the nack replays
are one input that acks or abandons an entry, and the line address is one of
two values instead of a 40-bit compare. A core reset is not modelled.
