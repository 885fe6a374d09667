# Milano-LMU: line migration unit

The line migration unit (LMU) sits beside the die-to-die adapter on each
compute chiplet. On a command from the die's directory it moves a 64-byte
line out of one of the die's four system-cache slices to a new home on
another die, invalidating the old home only after the new home has acked.
It also lands the lines that other dies move here. Racing slice requests to
a line in flight are held and released with the outcome. It is built in
ASAP7 at 943 ps (1.06 GHz) as three hardened levels: the out-lane partition
`lmu_out_lane` (placed four times, one per slice), the inbound partition
`lmu_inbound`, and the top `lmu_top` with the adapter arbitration, the slice
command paths and the register ring. There are 25 SRAM macros.

![The top level routed in run top-25, on the RTL before the repairs (drawn by flow/picture.py from its final DEF): its own cells in blue, the partitions of run a0-pass8 drawn from their routed layouts in white with their register-file macros, the adapter notch in black](doc/images/lmu_top_final.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan,
clocking and sizes (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the partition pins, the protocol models, the
integration notes and the design review table. Run records are in
[runs/](runs/runs.rst).

## Status

**The design is not signed off, and release 1.0 is not declared.** The
lane is laid out again on this commit's RTL (run a0-pass15) and the
inbound partition is routed on it, with its ECO stage unfinished. The top
is not laid out on it: its own RTL misses setup by 436.6 ps at placement,
on paths read in this pass (probe top-27, below and Open), so neither the
top nor the top's B0 has a layout on the repaired RTL.

The faults seen at the ports of `lmu_top` are mended in the RTL of both
steppings, each with a bench case that failed before its mend and passes
after it (Closed, items 1 to 12). The latest:

- Landing entries are written and answered in turn. The inbound partition's
  writer and answer output used to take the lowest waiting entry while
  beat 0 takes the lowest free one, so a stream that refilled the low
  entries held back a high entry's answer until it was late and dropped.
  Both now start from the entry above the last one they took.
- A die of this design keeps its share of the answer time: a landing's
  answer leaves the inbound partition within 2,052 cycles of its beat 1 or
  is dropped, and the top's ack flits leave in turn among the waiting dies.
  The integration notes give the adapter's limits and the bound of the
  whole answer (3,322 cycles with two credits, against 4,096).
- The lanes' answer records age on a count that runs only out of reset
  and restarts only at a power-up reset.
- Landing checks by line group: a lane command waits only for the checked
  writes of its own group, and inbound streams at 2.000 cycles a line
  (2.250 with two dies).

An answer that breaks the 4,096-cycle rule, from an adapter or a die of
another design, can still be taken for a later install under the same tag
(Open).

Run a0-pass15 (`runs/a0-pass15.rst`) rebuilds the lane from synthesis on
its RTL (that of 05feb02, unchanged since a0-pass14) and gets a0-pass14's
database figure for figure: final at +3.0 ps of setup at SS and +4.3 ps of
hold at FF. Its whole sign-off run on this commit's bench ends `SIGNOFF
OPEN` with 28 checks passed and only the die area open (its
`signoff/pending` row): gate-level runs 24 of 24, setup +2.7 ps at SS,
hold +3.9 ps at FF.

The inbound partition was run again from synthesis on this RTL
(a0-pass15). Its die is cut to 16,083 um2 to stay within the limit (plan,
Sizes and margins), and it met setup at the tree stage (+1.0 ps) and
nearly at global route (-0.9 ps). Routed with no violation, it reads
+4.4 ps of setup at SS and -3.6 ps of hold at FF. The ECO stage's router
lost a pin's access point in each of its first three rounds (`DRT-1231`
on a scan pin each time, a different one each round) and routed clean in
its fourth and last (+4.4 ps of setup at SS, -21.6 ps of hold at FF after
that round, on scan inputs behind moved clock pins). Its second round,
hold only, was running when this commit was made, so the inbound partition has no final database on
this RTL. Its last finished layout is a0-pass14, on the RTL of 6806601,
before the in-turn picks, and that run's `SIGNOFF PASS` is of that RTL.

The lane's B0 was rebuilt on a0-pass15's lane (run b0-lane-7): its rewiring
spliced clean in the fourth of six routing rounds, as in b0-lane-6, and the
GDS XOR finds all 23 layers through M1 equal to A0's. Its whole sign-off
run ends `SIGNOFF OPEN` with 27 checks passed, open only on its listed die
area (A0's) and on `frozen`, whose `tool:` row was tried again with the
same three V1 cuts.

The top was placed on the partitions' global-routed views (probe top-27,
four threads, a build folder of its own): -436.6 ps of setup at SS over
2,535 endpoints, against -63.8 ps at placement in top-25 on the RTL before
the repairs. The worst paths are the slice command units' line-group
checks, which fold a lane command's or a landed write's address into its
group and compare that group's count in the cycle the address arrives
from the partition, then the command units' write room and the core reset
into every queue entry and the response merges' ready flops. These are
paths of the top's RTL that need a register stage each; none was changed
in this pass, so the top was not taken past placement.

Level by level, the last finished layouts are:

| level | last finished layout | RTL | whole sign-off |
|---|---|---|---|
| `lmu_out_lane` | a0-pass15 (final, GDS, views) | 05feb02, this commit's | OPEN, 28 passed, only the die area open (listed) |
| `lmu_inbound` | a0-pass14 (final, GDS, views); a0-pass15 routed and through its first ECO round, its hold-only round unfinished | 6806601, before the in-turn picks | PASS, 28 passed, on 6806601 (a0-pass14); not run on this RTL |
| `lmu_top` | top-25 | cb4c69e, before the repairs | FAIL, 25 passed (top-25) |
| `lmu_out_lane-b0` | b0-lane-7 on a0-pass15's lane | this commit's patches | OPEN, 27 passed: only the die area (A0's, listed) and `frozen` (tool row) |
| `lmu_top-b0` | none | | not run |

Figures name their runs. The function figures in the tables (bench,
coverage, mutants) are from sign-off's function group at commit 1ab28e7,
run by CI's script on a clean clone; that commit's RTL and bench are this
commit's. Runs a0-pass9 to a0-pass14 and top-25 are older layouts, kept in
`runs/`; `runs/runs.rst` lists every run, and `runs/signoff.csv` holds the
figures that `signoff run --record` wrote.

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, hold at
FF. The register file has a typical-only timing view, so every figure
through it is an estimate. The partitions' columns are run a0-pass15 on
this RTL (sign-off figures from its whole runs, flow figures from its
stages); the top's column is run top-25 and earlier, on the RTL before the
repairs, except where a cell names top-27. Bench, coverage and mutant
figures are sign-off's function group at 1ab28e7 (CI's script on a clean
clone). Rows of own checks that name older runs were not run on a0-pass15.

| target | limit | lmu_out_lane | lmu_inbound | lmu_top | run |
|---|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | OPEN, 28 passed, only the die area open (listed) | not run on this RTL (a0-pass14 on 6806601: **SIGNOFF PASS**) | not run on the repaired RTL (top-25: FAIL, 25 passed) | a0-pass15, top-25 |
| setup WNS | not negative | +2.7 ps at SS (sign-off) | +4.4 ps at SS (routed, flow) | -55.5 ps at SS, 478 endpoints (top-25); -436.6 ps placed, 2,535 endpoints (top-27) | a0-pass15, top-25, top-27 |
| hold WNS | not negative | +3.9 ps FF, +19.0 ps SS (sign-off) | -3.6 ps FF (routed, before the ECO stage) | pass at SS, TT and FF (top-25, sign-off) | a0-pass15, top-25 |
| setup / hold after the tree | (flow) | -2.5 / +7.1 ps | +1.0 / +5.6 ps | -38.7 / +8.3 ps (top-25) | a0-pass15, top-25 |
| setup at global route | (flow) | -13.3 ps (TNS -40.4) | -0.9 ps (TNS -0.9) | -53.7 ps (top-25) | a0-pass15, top-25 |
| global-route overflow, router violations | none | 0, 0 (routed; ECO stage's second router round) | 0, 0 (routed); ECO router rounds 1 to 3 each lost a pin's access point, round 4 clean | 0, 0 after the ECO stage (top-25) | a0-pass15, top-25 |
| DRC, LVS | no class beyond a stock block's; clean | pass, pass | not run on a0-pass15 (a0-pass14: pass, pass) | pass, pass (top-25) | a0-pass15, top-25 |
| slew, capacitance | sign-off electrical | pass | not run on a0-pass15 | 461 slews over at SS (top-25) | a0-pass15, top-25 |
| clock slew / port skew | 60 ps / 47.15 ps | 45.7 ps / 34.4 ps | not run on a0-pass15 (a0-pass14: 49.3 ps / 37.4 ps) | pass / 48.6 ps (fail, top-25) | a0-pass15, top-25 |
| static IR drop | 0.75% per partition, 2.25% top, 3% in all | 0.69% | not run on a0-pass15 (a0-pass14: 0.64% VDD, 0.69% VSS) | 2.30% VDD (fail, top-25); sum 2.97% / 2.84% (top-21) | a0-pass15, top-21, top-25 |
| die area | 11,900 / 16,100 um2; top box 168,500 um2 | **12,881 um2 (fail, listed)**: the outline follows the synthesized area, which the repairs grew (a0-pass8: 11,750 um2) | 16,083 um2 (core cut to the limit) | 164,900 um2 (top-25) | a0-pass15 floorplans, top-25 |
| placed utilization | 47.2% / 48.6% within 3 points (floorplan check) | 47.9% | 50.2% | n/a | a0-pass15 |
| SLVT share | at most 25% | 1.9% (final database, flow) | not read on a0-pass15 | 3.2% (top-25) | a0-pass15, top-25 |
| spare cells | 2 to 3%, every cell within 30 um | 2.69%, 13.4 um | 2.71%, 14.0 um | 2.69%, 25.4 um (top-21) | a0-pass15 (scan databases), top-21 |
| B0 slack reserve | at least 120 ps | 270.7 / 252.0 ps (final database) | n/a | 369.5 ps routed (top-21) | a0-pass15, top-21 |
| scan chains | at most about 1,000 flops | 6 x 949 to 950 | 8 x 953 to 954 | 9 core chains and a ring chain | a0-pass15, top-21 |
| scan shift simulation | no miscompare | pass (5,696 flops, a0-pass15) | pass (7,286 flops, a0-pass11) | pass (top-21) | a0-pass15, a0-pass11, top-21 |
| shift hold, scan_en 1, test_mode free | no miss | not run on the repaired RTL | not run on the repaired RTL | -24.3 ps SS, -9.8 ps FF (fail, top-21) | top-21 |
| flat timing | no negative slack | | | setup -155.5 ps, hold -22.1 ps SS (fail, top-21) | top-21 |
| four-state simulation | no unknown control output after reset | | | pass (RTL, 117,698 samples, traffic after the lanes' wait after power-up) | commit 4837f96 |
| line / branch coverage | 90% | 99.0 / 98.5% | 99.6 / 98.5% | 99.4 / 98.7% | function group, 1ab28e7 |
| mutants, all / control | 85% / 70% | 27 of 30 / 17 of 20 | 27 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | function group, 1ab28e7 |
| outbound / inbound, one line every | 2.0 cycles | | | 2.0 / 2.0 | bench `workload` |
| inbound, 600 lines each way, same die | 2.0 cycles | | | 2.000 | bench `workload` |
| one lane, acks back within 32 cycles of beat 1 | 2.0 cycles (64-cycle window; 32 at depth 16) | | | **miss**: 2.0 only up to a 4-cycle round trip; 2.083 at 5, 3.750 at 32, 5.750 at 64 | bench `lane_window`, commit 216cb8c |
| mixed destinations | 2.29 cycles | | | 2.257 outbound, 2.257 inbound; 2.250 inbound with 600 lines each way | bench `mixed` |

## Closed

- On the RTL of 6806601 the inbound partition was signed off: `SIGNOFF
  PASS`, 28 checks passed, on run a0-pass14's final database (+0.8 ps of setup at SS,
  +2.0 ps of hold at FF, clock slew 49.3 ps, port skew 37.4 ps, IR 0.69%).
- On the RTL of 38ee557 the inbound partition was signed off:
  `SIGNOFF PASS`, 28 checks passed, on run a0-pass11's final database
  (commit 763d68a).
- The eight function faults at the ports are repaired in the RTL of both
  steppings, each with a bench case that failed before the repair and
  passes after it (the bench's run in brackets; the failing lines are in
  the commit messages):
  1. A line stays BUSY until the directory takes its completion at
     `dir_done`: the lane keeps its completions in flight in a ring
     (`lmu_lane_outstanding`) that the BUSY compare reads, and the top
     tells it when `dir_done` takes one (`ends_busy_until_taken` in
     `errors`, `ends_completions_in_ring` in `credits`).
  2. A landed line is not entered into a slice's queue behind the read of a
     migration of the same line: each slice counts its checked writes not
     yet entered in eight line groups, and a lane command waits while its
     own group's count is above zero (`command_over_landing` in
     `move_back`). Once another write of that group is checked during the
     wait, the slice's checks in the group answer busy and are tried again
     later, so landed writes streamed into the slice no longer hold its
     lane back (`lane_beside_landings` in `move_back`, with any lines and
     with every line in one group).
  3. An answer to an install sent before four or more core resets, or
     before a power-up reset of this die alone, matches no later install:
     each lane records every tag whose answer may still come, through core
     resets, and a recorded tag is not sent again until its answer clears
     the record or the record ages out. Every answer comes within 4,096
     core cycles of its install or never, a rule of the integration that a
     die of this design keeps for its own share (item 9), and a power-up
     reset records every tag, so the lanes take no command for 4,096
     cycles out of reset after it (`answer_after_epoch_wrap` in
     `core_reset`, `answer_across_power_up` in `ring_reset`; interface
     specification, Installs whose answer may still come).
  4. Entries whose answers were lost are freed: an entry is taken under its
     other generation while one tag is recorded, and records age out after
     the answer time, so lost answers hold a lane for at most about 8,192
     cycles (`lost_answers_free_entries` and `lost_answers_age_out` in
     `nack_timeout`, `answered_records_cleared` in `core_reset`).
  5. A ring write hands the core the register written and no other
     (`config_one_at_a_time` in `ring_reset`).
  6. A request held by both a lane entry and a landing entry is released
     with the outcome of the side that ended later, in the order of the
     retirement and commit cycles (`ends_order_sweep`,
     `ends_order_behind_completions` and `order_lane_releases_first` in
     `move_back`, `ends_timeouts_together` in `races`). The inbound
     partition's end masks carry the cycles their mark waited
     (`rel_end_late`), so two landings that commit in one cycle are ordered
     against a lane retirement in the next (`ends_order_two_commits` in
     `move_back`, with one and with two other landings, and swept over
     every landing entry). Each partition marks its ended entries one a
     cycle, round-robin, so a mark waits at most 15 cycles in a lane and 31
     in the inbound partition, and the end masks carry the whole wait
     (`slc_rel_end_late`, 4 bits; `rel_end_late`, 5 bits). The response
     merge orders either side's late mask from its end cycle
     (`ends_order_abandon_behind_retirements` in `move_back`: an abandon
     behind 12 retirements on every tracker entry, and behind 13 to 15;
     `ends_order_two_commits` with four other landings, whose last mark
     waits four cycles; `ends_order_marks_behind`, a two-cycle inbound
     wait).
  7. `NACK_LIMIT` is taken at each send, and a nack count above a lowered
     limit abandons (`ends_nack_limit_at_send`, `ends_nack_limit_five` in
     `nack_timeout`).
  8. `CORE_RESETS_BUSY` counts a reset that meets work in any stage, from
     the cycle the stage holds it, the transmit flop included
     (`busy_count_windows` and `reset_meets_ack_flit` in `core_reset`).
  9. A die of this design keeps its share of the answer time: the inbound
     partition hands a landing's answer on within 2,052 cycles of its
     beat 1 at `d2d_rx`, or drops it, while the landed write still goes to
     the slice (`answer_past_limit` in `errors`: a slice that holds its
     write 980 cycles still gets its ack, two held 2,200 cycles are written
     and never answered; `answers_past_four_wraps` in `errors`: 32 lines,
     one in every landing entry, held about 4,160 cycles past their beat 1,
     are written and never answered). The top's ack flits leave in turn
     among the dies that wait (`answer_turns_slow_credits` in `credits`: a
     die's ack does not wait behind a stream of ack flits to a
     lower-numbered die). The adapter's share is a limit of the
     integration notes (Die-to-die adapter).
  10. The lanes' answer records age on a count of their own that runs only
     out of reset and restarts only at a power-up reset, and skips the
     cycles that the top adds to a short core reset. Core resets alone
     after a power-up reset neither lengthen nor shorten the lanes' wait
     (`resets_after_power_up` in `core_reset`: five core resets 2,000
     cycles apart, every command after the second, third and fourth moved
     before the next; `short_resets_after_power_up`: 400 one-cycle resets,
     no slice command before 4,096 cycles out of reset).
  11. Landing checks by line group: a lane command waits only for the
     checked writes of its own line group, and a slice's checks of that
     group answer busy only once another write of the group has been
     checked during the wait. Inbound streams at 2.000 cycles a line
     with 600 lines each way (`workload`) and at 2.250
     with two dies (`mixed`), while a landed write still never enters
     behind the read of a migration of its line (`command_over_landing`)
     and a stream of landed lines of one group does not hold lane 0's
     migrations (`lane_beside_landings` in `move_back`, with any lines and
     with all lines in one group).
  12. Landing entries are written and answered in turn: the inbound
     partition's writer and answer output each take the lowest waiting
     entry above the one they took last, or else the lowest, so a stream
     that refills the low entries no longer holds back a line or an answer
     in a high one (`answers_turn_slow_ack_output` in `credits`: two
     transmit credits, each back 60 cycles after its flit, while the seven
     other dies send 50 installs each in turn, and every answer ready at
     its commit is sent, the slowest 995 cycles after its beat 1;
     `writes_turn_after_stall` in `mixed`: the seven dies stream 120
     installs each while slice 0 holds its writes for 200 cycles, and every
     line is written within 1,008 cycles of its beat 1, the slowest after
     200). The lowest-first picks are kept as two faults of the inbound
     partition's sign-off configuration, and its faults check (at 64671db)
     catches both.
- Inbound setup on the repaired RTL: the final database of a0-pass9 missed
  by 60.3 ps on paths from `wdone_entry` and `wdone_valid` into the landing
  entries' `match` registers. Hold buffers stood between those pins and
  their port buffers, ahead of every load, and the registers hung on
  leaves 17 ps before the mean. The ECO stage now takes such hold buffers
  out on failing inputs and clocks the capture registers of failing input
  paths later, within 35 ps after the mean (`flow/eco_port_paths.tcl`,
  5bbe76a); on a0-pass11 sign-off reads +0.06 ps of setup at SS and
  25.5 ps of port skew against 47.15 ps.
- Inbound clock slew: five address flops of landing entry 29 read 64.9 ps
  at TT against 60 ps in a0-pass10, 40 um from their leaf's buffer. The ECO
  stage now moves register clock pins over 60 ps at SS to a clock buffer of
  their own (`flow/eco_clock_slew.tcl`, 261af07), and a second ECO round,
  hold only, mends the scan-input hold misses that the later clock left
  (-12.8 ps at FF), since the first round's hold repair timed the new
  clock net on wire-load models (`flow/eco_hold.tcl`, 47fc374). On
  a0-pass11 sign-off reads 54.4 ps at TT and +4.9 ps of hold at FF, and
  the pending row is removed.
- The ECO stage's router runs each round in a session of its own
  (`flow/eco_route.tcl`, c733f56): a second `detailed_route` in the session
  that met `DRT-1231` used to stand on its markers to its last pass (206,
  276 and 1,502 markers in a0-pass7, a0-pass8 and a0-pass10). On a0-pass11
  the lane lost the same two pins' access points as before and its third
  round, from the unrouted database, routed clean.
- Two mutants that survived the top's bench (98c9d64) are caught: the ECC
  correction's data-bit flip in lane 0's send queue, by lane 0's buffer
  upsets, which the top's `errors` run now takes after its own traffic
  (`+upsets`, with the register file's upset hook defined for the top;
  sign-off takes at most twelve runs a level), and an operation bit stuck
  in slice 1's command queue, by `command_third_in_queue` in `move_back`
  (a lane read standing third behind two landed writes). Verilator with
  that bit stuck in slice 1 alone: `move_back` passed before the case and
  fails with it. Sign-off's mutant check on the top at d6dda64: 29 of 30
  and 20 of 20.
- The Murphi models follow the repaired design (answer records that age
  out, and a power-up reset that records every tag): `make model` gives
  every run its expected result (commit 37e7f3c; 17 runs, the longest
  287 s; again at 0713495, with the records aging out of reset only, the longest 298 s).
- Partition outlines sized for 54% after routing from the growth that
  a0-pass4 measured, with the lane's aspect taken from the top's L (plan,
  Sizes and margins). On the RTL before the repairs both partitions were
  inside their die-area limits; on the repaired RTL the inbound partition
  is (15,770 um2) and the lane is not (under Open).
- The lane registers its landing check at the pins, which removed the
  -47.7 ps path of a0-pass4; on the RTL before the repairs the lane was
  signed off (a0-pass5, a0-pass7, a0-pass8).
- On the RTL before the repairs the inbound partition was signed off
  (a0-pass6, a0-pass7, a0-pass8): the tree stage
  moves registers off branching clock nets, which took its clock slew from
  65.0 to 59.2 ps and its port skew from 54.0 to 33.4 ps.
- The epoch and the busy-reset count cross to the ring as Gray counts, and
  the top holds every core reset for at least three cycles, so no command
  from before a reset is taken after it (bench run `epoch_reads`, 29 core
  resets; plan, Resets).
- Every slice response is checked against the t+3 bound in every bench run.
- Every lane's term of the register block's per-cycle counter sums is
  driven by bench traffic whose counter the bench reads. `nack_timeout` ends with 15 answers of another epoch in four ack
  flits: one in every lane in one cycle, four in lane 2 in one cycle, three
  in lane 3 beside one in lane 1, and two in lane 0 beside one in lane 2.
  `STALE_ACKS` must rise by 15 (`stale_answers_every_lane`), and the run's
  final read compares it with the model's count. The buffer upset run
  (`buffer_upsets` on the out-lane, `errors` with `+upsets` on the top)
  corrects words in every lane's buffer, lane n taking n lines beside lane
  0's 72, and compares `CORRECTED` with the model's count. Two faults of
  the top's sign-off configuration plant a sum that subtracts lane 2's
  stale answers (`nack_timeout` fails: 36 read, 16 expected) or lane 1's
  corrected words (`errors` fails: 1,136 read, 1,152 expected). Sign-off's
  faults check on the top at fd700a2 (`--only lock,faults`) passes 5 of
  5, these two among them. Each of the 17 lane and inbound terms of `CORRECTED`,
  `RACE_SENT_WRITE`, `STALE_ACKS` and `LATE_ACKS`, negated in turn, fails
  the top's bench at 07599c7, except lane 1's term of `CORRECTED`, which
  fails it at fd700a2; the other 16 were not run again at fd700a2.
- The lane's landing check is tried at every address bit, in both values and
  in both groups of tracker entries that compare it (bench run `move_back`).
  Lines one bit away from a line in flight must land at once, and the line
  itself only after its invalidation. Two fault patches of the check are
  faults of the out-lane, and `move_back` fails on each.
- The top's clock tree is a planned structure: root buffer, trunk on rows
  kept for it in the centre channel, taps with their own fed wires, and
  partitions levelled by their views' insertion delay (runs top-11, top-12;
  `doc/images/lmu_top_tree.png`, drawn from top-16). Spare flops get a leaf
  buffer, and the top's clock slew passes sign-off (top-16).
- The top routed to one router violation at its cap of 24 passes, against
  606 in top-13 (top-17, top-20); top-25 ends its ECO stage with none, and sign-off's routing check passes. With the clock trunk's rows filled, LVS passes (the two
  untapped n-wells of top-16 are joined to their rows' taps) and DRC finds
  no class of error beyond a stock block's (top-17).
- Top hold: the ECO stage repairs hold only at the top (`ECO_REPAIR=hold`),
  and hold passes at SS, TT and FF in both modes (top-20; top-21 with 121
  cells and 941 rerouted nets).
- The IR check's feed points are the floorplan's own bump map again; the
  committed copy had lost the east VDD column and north row when the
  outline grew, and `make signoff` now stops when the two differ. VDD drops
  2.16% against the top's 2.25% (top-17).
- Top port skew passed in top-21 (it misses again in top-25, under Open): the chains' last flops count as port
  registers, as in sign-off, and the ECO stage delays any port register
  more than 45 ps early on the extracted wires. `core_rst_n`'s one-period
  bound now counts from an input delay of 0 (+321 ps, against -27.7 ps in
  top-20), and every switching input has a port buffer at its pin
  (`slice1_wr_ready` drove 49.6 fF of wire from the pin in top-20).
- The partitions' views carry the kit's 320 ps input transition limit, and
  the top's global-route stage repairs slew again on its own parasitics
  inside an incremental route (592 to 40 misses there, top-21); a register
  upsized in place over its neighbour no longer stops the route stage.
  Setup at TT passes on the routed top (top-21).
- M9 straps a pair every 10 um, each bump pad between two straps of its
  own net, and a bump map with 48 pads per rail: VSS drops 2.13%, and the
  IR sum with the partitions' own drop passes, 2.97% on VDD and 2.84% on
  VSS (top-21).
- The flow pins its thread count per level (partitions 6, top 8), as the
  recorded runs used.
- Sign-off's function group passes on the routed top: bench, gate-level
  simulation, coverage and mutants (top-20; top-17's mutant run needed
  one Yosys thread, which `make signoff` now sets).
- Every switching top port that meets a partition pin or a flop has a
  buffer, and no top pin breaks the capacitance limit (sign-off electrical,
  top-13). The global-route stage no longer stalls: it repairs on the fitted
  wire estimate and routes once (top-13, 14 min 21 s).
- The hand-off target (`make handoff`) collects each built level's views,
  parasitics, constraints and reports with a manifest, and fails on a
  missing file (`make handoff-case`, run by CI). `doc/integration.rst`
  gives the chip team the pin map, clocks, power, scan and B0 differences.
- Scan chains of at most about 1,000 flops (eight inbound, nine top core
  chains); the shift hold run with `test_mode` free (DR-17,
  `scripts/shift_hold.tcl`) is one of the project's own checks.
- Stepping B0's patches, bench and models: both A0 errata pass on B0, every
  other run still passes, and the A0 bench still shows them as errata.

- On this RTL and bench the out-lane's whole sign-off run on a0-pass15's
  final database ends `SIGNOFF OPEN`, 28 checks passed, with only its die
  area open (its `signoff/pending` row): setup +2.7 ps at SS, hold +3.9 ps
  at FF, clock slew 45.7 ps, port skew 34.4 ps, IR 0.69%, gate-level runs
  24 of 24, faults 2 of 2.
- Out-lane setup on the RTL of b41d82c (a0-pass13): the lane's clock gates
  drive their leaf buffers (`flow/cts_gate_roots.tcl`), and the
  global-route stage repairs setup again after its hold rounds (08d43e0),
  so the lane met setup at global route (+0.1 ps). Routed, it read
  -14.8 ps; the ECO stage's setup repair, which only sizes and swaps cells
  since d07f44c, took that to -1.9 ps, and the threshold-voltage round
  (25 cells to SLVT) to +3.6 ps at SS, with +4.0 ps of hold at FF, as
  sign-off reads them. The ECO router routed the lane in its first round,
  with no pin losing its access point; in a0-pass7 to a0-pass11 the same
  two scan pins lost theirs in each build and the stage took three rounds,
  and why was not found.

## Open

- No level is signed off on this commit's RTL. The inbound partition's ECO
  stage on it did not finish (a0-pass15: a pin lost its access point in
  each of the router's first three rounds, the fourth routed clean, and
  the hold-only round was running), so it has no final database or whole
  sign-off run on this RTL, and the top is not laid out on it. Placed on the partitions' global-routed views (probe top-27,
  `runs/a0-pass15.rst`), the top misses setup by 436.6 ps at SS (TNS
  -398.1 ns, 2,535 endpoints), against -63.8 ps at placement in top-25 on
  the RTL before the repairs. By the paths read with
  `flow/top_path_groups.tcl`:
  - The slice command units' line-group checks (-436.6 ps from a lane's
    command address, -428.8 ps from the inbound partition's write
    address): the address leaves its partition at about 240 ps, is folded
    into its group and selects and compares that group's count in the same
    cycle, after wires of 100 to 300 um.
  - The command units' write room flop and the inbound partition's
    `wr_valid` through the top's glue into every queue entry and the group
    counts (-328.1 to -252.8 ps).
  - The core reset synchronizer into the response merges' ready flops and
    the queue entries (-344.4 to -229.4 ps).
  - `slice0_wr_ready` into the write units' data flops (-199.7 ps) and the
    lanes' release tags into the response merges (-196.0 ps).
  Each needs its group, room or reset term registered a cycle earlier,
  which changes when a lane command or a landed write may enter a slice's
  queue and has to pass the bench's ordering cases again. None was changed
  in this pass. Before it, top-26 (on final views, eight threads) read
  -435.6 ps placed and -367.1 ps after its tree stage, and its global route
  did not converge. The top's B0 has no database.
- The hold table's release pick in the inbound partition is still lowest
  tag first. The interface specification gives a held request's release no
  time bound, so it was left as it is; while the top holds `rel_ready`, a
  high tag can wait behind lower ones that are refilled (by reasoning from
  the RTL; no run has shown it).
- Out-lane die area (a0-pass14 and a0-pass15, `signoff/pending`): 12,881 um2 against
  11,900 um2. The lane's floorplan sizes its core from the synthesized cell
  area (54% after 20% growth; plan, Sizes and margins), and the repaired
  RTL's answer records grew it from a0-pass8's 11,750 um2. A die of
  11,900 um2 holds at most 5,000 um2 of routed cells at 54% and 5,342 um2
  at 57%, the floorplan check's tolerance. The routed lane of a0-pass14
  has 5,345 um2 (a0-pass13: 5,361 um2), with the scan chains reordered by
  clock arrival and the clock gates driving their leaf buffers, so it
  would sit just beyond 57% in that die; no outline within the utilization
  target meets the limit on this RTL.
  The top's outline follows the lane's width: four such lanes give a box of
  419.04 um square (175,594 um2) against the top's 168,500 um2 (plan, Sizes
  and margins), so the top cannot be laid out within its limit on this
  lane.
- The requirements' ack window of a lane is not met: one lane alone streams
  at one line every 2 cycles only up to a 4-cycle ack round trip (beat 1 at
  `d2d_tx` to its ack at `d2d_rx`) at tracker depth 16, and gives 2.083
  cycles a line at 5 cycles, 3.750 at 32 and 5.750 at 64, in steady state
  (bench `lane_window` with `+round_trip=N`, commit 216cb8c;
  `runs/lane-window.rst`). Each entry lives 23 cycles of the lane's own
  besides the round trip, so a 32-cycle window needs about 28 entries; the
  depth-32 trial synthesized to 40,921 cells (`runs/lane-depth.rst`),
  beyond the lane's outline, and the depth stays 16.
- An answer that breaks the 4,096-cycle rule, from an adapter or a die of
  another design, can still be taken for a later install under the same
  tag once its record has aged out (interface specification, Installs
  whose answer may still come). A die of this design keeps the rule for its
  own share, and the integration notes give the adapter's limits and the
  bound of the rest, worked out from the RTL (3,322 cycles with two
  credits); no bench case drives a whole answer to that bound. The bound
  for nacks of installs that got no landing entry is a coarser count, and
  no case reaches it.
- During the wait after a power-up reset an answer frees its entry early,
  which relies on one answer a send; the second ack of a repeated live
  landing (below) breaks that.
- The bench's mirror of the top's reset stretch ends a reset one or two
  cycles early when a `core_rst_n` pulse comes 2 or 3 cycles after the last
  one. Every bench case keeps pulses at least 4 cycles apart, so the new
  short-reset case does not test closer ones.
- The end-mark bounds (15 cycles in a lane, 31 in the inbound partition)
  rest on reasoning from the round-robin marking: no bench case reaches
  either, and the counts do not saturate, so a change that broke the bound
  would wrap them silently. A retirement's mark can now wait behind
  abandons, up to 15 cycles. The response merge keeps a 5-bit age a tag for
  both sides, which takes the top's own synthesized cells from 6,101 to
  7,074 um2; its timing has not been read.
- The own-die check can misjudge a command in the first core cycle after a
  core reset shorter than the ring's handshake, when a ring write of
  `DIE_ID` lands in that reset's last cycle (a torn value; the
  configuration crossing's waiver in `signoff/lmu_top.toml`). The bench
  does not provoke it.
- A repeat of a live landing whose words carry an uncorrectable error or
  poison gets a second ack once the first one is sent, and none once the
  first is dropped (interface specification, Receiving); the bench sends
  no such repeat, so this is not tested.
- The bench's runs took 241 s (lane), 238 s (inbound) and 253 s (top) in
  all in sign-off's function group at 1ab28e7 (CI's script on a clean
  clone, with layout runs beside it), against sign-off's note of 40 s,
  over which gatesim and mutants get slow. Each run waits 4,096 cycles
  after its power-up reset. The cases of the in-turn picks add 350
  installs from seven dies to `credits` and 840 to `mixed`; no run was
  shortened.
- The lane's mutant check (38ee557, again at d6dda64) has a survivor, a clock
  gate's test enable stuck at 0 in the send queue (`lmu_clock_gate.sv:9`).
  `test_mode` is 0 in function and 1 only in scan; the RTL has no scan
  chains, so no bench run can tell the two apart, and the netlist's scan
  flush (`scripts/scan_flush.sh`) is the check that meets such a gate.
- The top on the RTL before the repairs (run top-25, `runs/top-25.rst`). Setup misses by 55.5 ps at SS
  over 478 endpoints (6.9 ns). The worst paths run from the lanes' release
  outputs and from the inbound partition's `wr_valid` into the slices'
  response and command units: wires of 150 to 330 um that cross a lane on
  M7, where no buffer can stand, into capture registers clocked up to 75 ps
  before the mean.
  - Output setup misses by 25.3 ps at five slice write-data outputs.
  - The port skew is 48.6 ps at 26 late port registers. The ECO stage's
    port-register step delays only early registers, and top-21 passed this
    check.
  - 461 pins break the slew limit after routing, on wires between repair
    buffers that the detailed router laid longer than the global route
    planned. A slew-only ECO trial on top-24 was stopped before it gave a
    figure.
  - VDD drops 2.30% at the inbound partition's centre against 2.25%. Bump
    maps that bring VDD under put VSS over (runs m9-b, bump-b), so the grid
    over the inbound partition has to change; no grid change was tried.
  - Not run on top-25:
    - flat timing (top-21: setup -155.5 ps into lane 3, hold -22.1 ps at SS
      and -10.0 ps at FF);
    - the shift-hold run (top-21: -24.3 ps SS, -9.8 ps FF, on paths from
      top input ports where sign-off's hold passes);
    - the other own checks (spares, B0 reserve, scan flush, IR sum).
  - Top-25 ran on six threads, while the flow pins eight.
- The top's B0 route did not converge in three attempts (runs b0-top-1,
  b0-top-2, b0-top-3). The V1 cut shorts at the spare clusters' pins stay.
  No B0 top database exists.
- Stepping B0 on the lane of a0-pass15 (run b0-lane-7) ends `SIGNOFF
  OPEN`, 27 passed: `goals` is open on the die area that B0 keeps from A0
  (12,881 um2, its `signoff/pending` row) and `frozen` on its `tool:` row
  (the same three V1 cuts as in b0-lane-6). Setup (+2.7 ps at SS), hold
  (+4.0 ps at FF), the bench, the gate-level runs (24 of 24) and the
  mutants pass.
- Stepping B0 on the lane (run b0-lane-3) ended `SIGNOFF OPEN`, 29 passed:
  only the rewired nets are routed, with every other net held, and the GDS
  XOR finds all 23 layers through M1 equal to A0. Sign-off's `frozen`
  check still counts the spare output's one new V1 cut as an M1 change,
  although its enclosure lies inside the pin; that row is a `tool:` row of
  `signoff/pending`, tried again in runs b0-lane-3r and b0-lane-4 (on the
  a0-pass8 lane: 28 passed, the same single change) with the same count,
  and in run b0-lane-5 on a0-pass11's lane with signoff 1.6d (3 changes,
  all V1 cuts of the rewired cluster, and the XOR again equal), and the
  XOR stands in for it. On the top, 15 spare gates carry the change.
  With the spare inputs ordered by their A0 cuts and ten access points a
  pin, the scratch route of the rewired nets leaves 1 marker in its first
  round (b0-top-1: 17) and routes clean in the second, with M1 unchanged,
  but the splice finds 8 M3 corner-spacing markers and the third round
  stopped at 13 after 54 passes (run b0-top-2). No B0 top database exists,
  and `make b0-stub-case`, which needs one, has not been run.
- Mutant survivors of the end-mark wait counts (sign-off's function group
  at 2ae2493), which need better bench cases: in the lane, bit 2 of entry
  6's wait count stuck at 0 (`lmu_lane_tracker.sv:626`), which shows only
  when a mark on entry 6 waits four cycles or more; in the inbound
  partition, bit 4 of `rel_end_late` stuck at 0 (`lmu_inbound.sv:288`),
  which shows only after a wait of 16 cycles or more, which no bench case
  makes. The bench's abandon behind retirements runs on every lane entry,
  and a two-cycle inbound wait is made on landing entry 5 only
  (`ends_order_marks_behind`); a fault drawn on another landing entry's
  count would survive it. The survivors of 4293d16 in these counts (lane
  entry 6, top lane 1's hold table, inbound entry 5) are caught, and
  entry 30's wrap past 3 is gone with the wider count.
- Older mutant survivors. Lane (d6dda64, as at 38ee557, 4293d16 and 2ae2493): an invalidation pick bit, the tracker's
  prescaler (two) and a `lap` term, besides the clock-gate survivor above.
  The pick bit only changes the order of invalidations that wait together,
  and the specification gives them none. One prescaler mutant ticks in the
  same cycles as the design, and the other two cycles earlier against reset
  with the same 16-cycle period, so every timeout stays in its window. The
  `lap` term changes the flag only before the entry's beat 1 has left, when
  it is not read. No test from the specification tells these apart from
  the design. Top (d6dda64, again at 2ae2493): one survivor, a constant bit in the response
  merge's `COUNT_W'(i) > decision_slot` for entry 5 of slice 0's queue
  (5 read as 7), on the entry's kind only. By reasoning from the RTL, not
  a proof: the two differ only where a decision enters at slot 6, and the
  queue's ready reserves a place for every decision in the pipeline
  (`promised_next`), so a decision enters only with at most five entries
  queued, at slot 5 or below; the mutant looks equivalent, and no bench
  case tells it apart. Inbound (a0-pass10, a0-pass11, 4293d16 and 2ae2493): a
  syndrome bit in the package and a hold-slot constant.
- A BUFFER_ERROR abort cannot be provoked from the ports, so the bench does
  not test it. The inbound writer's skid holds beat 0 only when the top
  stalls beat 1, which the top never does, so those lines are not covered.
- Yosys 0.69 crashes in a worker thread when sign-off's mutant check reads
  the flattened top; CI sets `YOSYS_MAX_THREADS=1`.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at every
level, the three levels side by side; the out-lane through global placement,
failing on an unconstrained endpoint, a constraint that matches nothing, a
misplaced macro or an unconnected supply; the floorplan and scan check on
the placed out-lane, and the same check on a broken case, which must fail;
sign-off's early constraint check on every level; and the hand-off
collection on a broken build folder, which must fail. The flow checks run
beside the function group, so CI takes the longer of the two. On commit
1ab28e7, from a clean clone with an empty HOME, all 13 steps passed in
about 36 minutes, with layout runs on the same machine. CI does not run
the partitions' ECO stage.

Other targets:

| command | what it does |
|---|---|
| `make model` | the Murphi protocol models with rumur (about 13 minutes, outside CI) |
| `make bench` | sign-off's design and bench checks at every level |
| `make -f flow/flow.mk LEVEL=lmu_out_lane place` | one partition through placement; stages are redone when their inputs' content changes |
| `make top` | both partitions to their views, the top through placement and its back end |
| `make -f flow/flow.mk LEVEL=lmu_out_lane gds views` | one partition to GDS and its hand-off views (LEF, Liberty per corner, netlist, GDS) |
| `make -f flow/flow.mk LEVEL=lmu_inbound eco` | the ECO stage on the routed database (`ECO=0` passes the routed database through unchanged, `ECO_REPAIR=hold` repairs hold only, the top's default; a run that uses either says so in its record); each router round runs in a session of its own. The inbound partition then runs a second round, hold only, in `eco2/` (`ECO_ROUNDS`), and the lane a threshold-voltage round (`ECO_VT`); the final stage reads the last of them |
| `make signoff` | every level to GDS, a whole sign-off run per level, then `make own-checks` (hours, outside CI); it stops first if `signoff/lmu_top.bumps.toml` is not the floorplan's bump map (`make -f flow/top.mk top-bumps` refreshes it) |
| `make own-checks` | the project's own checks on the built levels (`scripts/README.rst`) |
| `make handoff` | every level with a final database, A0 and B0, into `build/handoff/RELEASE`: GDS, LEF, Liberty per corner, netlist, database, SPEF per corner, sign-off's SDC and timing reports per mode and corner, and a manifest with sizes, SHA-256 and the commit (`FLOW_ROOT=` reads another build folder; `make handoff-case` must see it fail) |
| `make b0-src` | stepping B0's sources: `rtl/` and `tb/` copied to `build/b0/src` with the patches of `eco/`, and each level's design description pointed at the copy |
| `make b0-bench` | sign-off's lock, design and bench on `lmu_out_lane-b0` and `lmu_top-b0` |
| `make b0-eco LEVEL=lmu_out_lane` | stepping B0's ECO stage on the level's routed A0 database: spare rewiring (`flow/eco_b0.tcl`), the rewired nets routed alone with every other net held and spliced back (`flow/eco_b0_route.tcl`, `flow/eco_b0_splice.tcl`), then the final stage and GDS in `build/b0/LEVEL` |
| `make b0-splice-case` | the lane's spliced B0 wiring spoilt twice (a V1 cut moved off its pin, a net laid over another), which the splice must refuse |
| `make b0-stub-case` | the top's spliced B0 wiring without the A0 cuts kept for nets left without a load, which the splice must refuse (needs a spliced top B0 database; not yet run) |
| `make b0-xor` | the base layers and M1 of the lane and the top, A0 against B0 (`scripts/gds_xor.py`); `make b0-xor-case` must see it fail |
| `LEVEL=lmu_inbound ESTIMATE_STAGE=5_grt openroad -exit -no_init flow/estimate.tcl` | a level's netlist and estimated parasitics from a stage before routing, for flat timing (`scripts/flat_sta.tcl` takes them as `LMU_INBOUND_NETLIST`, `LMU_INBOUND_SPEF_SS` and so on; the top also needs `EXTRA_LIBS`, the partitions' slow views) |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`, and rumur from Debian for `make model`.
`build/` holds every generated file and is not committed.

## Stepping B0

B0 is a metal-only stepping with two changes: a lane holds a write or
upgrade that meets an entry whose install is sent and not yet acked, and
the top lets an install beat leave only while two adapter credits remain.
The A0 sources stay as they are; B0's RTL and bench changes are patches in
`eco/` (`make b0-src`), its layout change is a script that rewires spare
cells on the routed A0 database (`flow/eco_b0.tcl`) and routes the
rewired nets alone with every other net held (`flow/eco_b0_route.tcl`,
`flow/eco_b0_splice.tcl`), and its sign-off configurations are
`signoff/lmu_out_lane-b0.toml` and `signoff/lmu_top-b0.toml`. `make
b0-bench` passes on both, with `credit_deadlocks` 0 against A0's 1. On the
lane, one spare OR carries the change, M1 and the base layers are A0's
(`make b0-xor`), and the whole sign-off run reads +2.0 ps of setup and
+5.2 ps of hold (run b0-lane-3). On the top, 15 spare gates carry the
change, and the route of the rewired nets does not yet close (run
b0-top-1). The trials and their figures are in `runs/b0-stepping.rst` and
the `runs/b0-*.rst` records.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `lane/`, `inbound/`, `top/`, `models/` (the register file's model) |
| `tb/` | self-checking top-level bench and its reference model |
| `model/` | Murphi models of the protocol and the tracker pipeline |
| `constraints/` | SDC per level: shared body, `func` and `shift` sign-off modes, and the flow mode |
| `flow/` | one script per stage from synthesis to GDS and views, the top's scripts, and their make rules |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration per level, the locked limits, and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the table of runs, the records of those that decided something, and `signoff.csv`, the figures that `signoff run --record` writes |
| `tests/cases/` | inputs on which the project's checks must fail |
| `eco/` | stepping B0's RTL and bench patches, and the script that points a level's design description at the patched copy |
