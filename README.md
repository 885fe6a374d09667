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

![The top level routed in run top-16 (drawn by flow/picture.py from its final DEF): its own cells in blue, the partitions of run a0-pass7 drawn from their routed layouts in white with their register-file macros, the adapter notch in black](doc/images/lmu_top_final.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan,
clocking and sizes (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the partition pins, the protocol models, the
integration notes and the design review table. Run records are in
[runs/](runs/runs.rst).

## Status

**The design is not signed off, and release 1.0 is not declared.** Both
partitions are signed off on databases rebuilt from an empty build folder
at commit c4a25c1 (run a0-pass7): the out-lane ends `SIGNOFF PASS` with
30 checks passed and the inbound partition with 29, with the same figures
as runs a0-pass5 and a0-pass6. The top (run top-16, on the a0-pass7 views)
routes to a single router violation, and a partial sign-off run fails
setup by 138.4 ps on the slice requests into the inbound partition, hold
by 24.5 ps, 806 slews, the IR drop at lane 3, one port register's skew,
one M6 short and two untapped n-wells, each with its cause in
`signoff/pending`. Stepping B0 on the lane is metal-only (GDS XOR empty
through M1) and its sign-off run is `OPEN` only on the `frozen` check's
count of one new V1 cut, a `tool:` row (run b0-lane-3). The top's B0
rewiring stops in its route on 17 V1 cut shorts (run b0-top-1).

Figures name their runs: a0-pass7 (both partitions, commit c4a25c1),
top-15 and top-16 (the top, flow at 64de3d5, top-16 with the ECO stage's
cap of 4289d06), b0-lane-3 and b0-top-1 (B0 scripts of 38fba2a and
39febc6), and the function checks of commit 03952db, except the
out-lane's, which are from the bench at 3d1f0cb. `runs/runs.rst` lists
every run, and `runs/signoff.csv` holds the figures that `signoff run
--record` wrote. The committed flow differs from top-16's in one change to
the top's route stage (fill in the trunk rows, commit 4a16738), whose
route (run top-17: one router violation, -135.3 ps of setup and -24.2 ps
of hold at the final stage) is not yet through sign-off.

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, hold at
FF. The register file has a typical-only timing view, so every figure
through it is an estimate.

| target | limit | lmu_out_lane | lmu_inbound | lmu_top | run |
|---|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS, 30 passed | PASS, 29 passed | FAIL, 16 passed (partial run: no function group, no DRC) | a0-pass7, top-16 |
| setup WNS, sign-off | not negative | +2.3 ps | +4.6 ps | -138.4 ps (1,070 endpoints) | a0-pass7, top-16 |
| hold WNS, sign-off (both modes) | not negative | +5.2 ps | +3.7 ps | -15.4 ps at SS, -24.5 ps at FF | a0-pass7, top-16 |
| setup / hold after the tree | (flow) | -0.7 / +7.1 ps | -5.5 / +5.7 ps | -95.0 / +7.4 ps (fitted wire estimate) | a0-pass7, top-16 |
| setup WNS at global route | (flow) | -8.7 ps | -6.6 ps | -34.3 ps | a0-pass7, top-16 |
| global-route overflow, router violations | none | 0, 0 | 0, 206 markers after the ECO stage (sign-off's routing check and DRC pass) | 0, 1 short at the cap of 24 passes | a0-pass7, top-16 |
| slew, capacitance | sign-off electrical | pass | pass | 806 slews over at SS; capacitance and port buffers pass | a0-pass7, top-16 |
| clock slew / port skew | 60 ps / 47.15 ps | 33.7 / 19.8 ps | 59.2 / 33.4 ps | pass / 57.5 ps at one register | a0-pass7, top-16 |
| static IR drop | 0.75% per partition, 2.25% top, 3% in all | 0.71% | 0.68% | 3.57% VDD, 2.62% VSS at lane 3 | a0-pass7, top-16 |
| die area | 11,900 / 16,100 um2; top box 168,500 um2 | 11,750 um2 | 15,770 um2 | 164,900 um2 (406.08 um square) | a0-pass7, top-13 |
| partition utilization | 54% within 3 points | 53.7% | 53.7% | n/a | a0-pass7 |
| plain channels | at most 12 um | n/a | n/a | 11.72 um | top-13 floorplan |
| SLVT share | at most 25% | 0.8% | 0.3% | 3.3% | a0-pass7, top-16 |
| spare cells | 2 to 3%, every cell within 30 um | 2.81%, 14.1 um | 2.71%, 17.5 um | 2.73%, 21.8 um (placed) | a0-pass5, top-13 |
| B0 slack reserve (hold and race cones, install grant) | at least 120 ps | 313.4 / 201.6 ps | n/a | 521.1 ps placed (install grant) | a0-pass5, top-16 |
| scan chains | at most about 1,000 flops | 6 x 864 | 8 x 910 to 911 | 9 core chains and a ring chain | a0-pass5 |
| scan shift simulation | no miscompare | pass (5,184 flops) | pass (7,286 flops) | not run on a routed top | a0-pass5, a0-pass6 |
| shift hold, scan_en 1, test_mode free | no miss, no unclocked scan flop | +17.8 ps SS, +3.9 ps FF | +17.7 ps SS, +4.7 ps FF | not run on a routed top | a0-pass5, a0-pass6 |
| four-state simulation | no unknown control output after reset | | | pass (RTL, 23,386 samples) | commit 03952db |
| line / branch coverage | 90% | 99.1 / 98.8% | 99.6 / 98.3% | 99.0 / 98.3% | a0-pass5, 03952db |
| mutants, all / control | 85% / 70% | 29 of 30 / 17 of 20 (bench at 3d1f0cb) | 28 of 30 / 20 of 20 | 28 of 30 / 18 of 20 | a0-pass5, 03952db |
| outbound / inbound, one line every | 2.0 cycles | | | 2.0 / 2.0 | bench `workload` |
| one lane at the edge of its window | 2.0 cycles | | | 2.0 at a 4-cycle round trip, 2.075 at 5 | bench `lane_window`, run lane-window |
| mixed destinations | 2.29 cycles | | | 2.243 outbound, 2.257 inbound | bench `mixed` |

The a0-pass7 databases equal a0-pass5's (out-lane) and a0-pass6's
(inbound) in every sign-off figure, so the rows that cite those runs hold
for a0-pass7 too; the own checks behind them were not run again. The bench
figures are unchanged from the frozen RTL (commit 32bd1a9) through the
bench at 3d1f0cb.

## Closed

- Partition outlines sized for 54% after routing from the growth that
  a0-pass4 measured, with the lane's aspect taken from the top's L (plan,
  Sizes and margins); both partitions are inside their die-area limits.
- The lane registers its landing check at the pins, which removed the
  -47.7 ps path of a0-pass4; with the ECO stage, now converging on the lane
  too, the lane is signed off (a0-pass5, and again from an empty build
  folder in a0-pass7).
- The inbound partition is signed off (a0-pass6, a0-pass7): the tree stage
  moves registers off branching clock nets, which took its clock slew from
  65.0 to 59.2 ps and its port skew from 54.0 to 33.4 ps.
- The epoch and the busy-reset count cross to the ring as Gray counts, and
  the top holds every core reset for at least three cycles, so no command
  from before a reset is taken after it (bench run `epoch_reads`, 29 core
  resets; plan, Resets).
- Every slice response is checked against the t+3 bound in every bench run.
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
- The top routes to one router violation at its cap of 24 passes, against
  606 in top-13, and LVS traces every pin to its net (top-16; its wells
  check fails, below).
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
- The lane window is measured: one lane streams at 2 cycles a line up to a
  4-cycle ack round trip at depth 16 (runs/lane-window.rst, interface
  specification, Ack window of a lane).
- Stepping B0's patches, bench and models: both A0 errata pass on B0, every
  other run still passes, and the A0 bench still shows them as errata.

## Open

- The top (runs top-15 and top-16, `runs/top-15.rst`). A keep-out move
  before each legalization and tree regions that do not span the inbound
  partition took setup at global route from -133.2 ps (top-13) to
  -34.3 ps, but the routed top reads -138.4 ps at sign-off on the slice
  requests into the inbound partition and slice 1's write-ready input.
  About 100 ps went between global and detailed route, and that loss has
  not been taken apart. Hold misses by 24.5 ps at 28 endpoints and 806
  pins break the slew limit, because no repair follows the top's route
  (`ECO=0`); a trial of the ECO stage on top-16 was stopped unfinished.
  The grid drops 3.57% (VDD) and 2.62% (VSS) at lane 3 against 2.25%,
  down from 4.41% with the wider M7 straps. One port register (the lane 0
  reset) is 57.5 ps early, the router leaves one M6 short at lane 3's east
  edge, and two n-wells at the trunk buffers reach no tap; the route stage
  now fills the trunk rows, but that route has not been signed off. DRC,
  the function group, flat timing, the IR sum, the shift-hold run, the
  scan flush and the B0 reserve were not run on the routed top.
- The slice requests into the inbound partition need repeaters, limited
  detours and a level clock to close (plan, The slice request path); no
  top-only RTL change keeps the t+3 contract.
- The inbound partition's ECO stage restarts its router after a pin loses
  its access point, and the second session reports 206 markers on tree
  nets against the rails that sign-off's routing check and the DRC deck
  do not find (run a0-pass7). The router's count cannot be relied on there.
- Stepping B0 on the lane (run b0-lane-3) ends `SIGNOFF OPEN`, 29 passed:
  only the rewired nets are routed, with every other net held, and the GDS
  XOR finds all 23 layers through M1 equal to A0. Sign-off's `frozen`
  check still counts the spare output's one new V1 cut as an M1 change,
  although its enclosure lies inside the pin; that row is a `tool:` row of
  `signoff/pending`, and the XOR stands in for it. On the top (run
  b0-top-1) 15 spare gates carry the change, but the route of the 35
  rewired nets stops on 17 V1 cut shorts at spare cluster 77, where inputs
  of different nets have cuts closer than two M2 landings allow.
- Lane mutant survivors (bench at 3d1f0cb): an invalidation pick bit, the
  tracker's prescaler (two) and a `lap` term. The pick bit only changes the
  order of invalidations that wait together, and the specification gives
  them none. One prescaler mutant ticks in the same cycles as the design,
  and the other two cycles earlier against reset with the same 16-cycle
  period, so every timeout stays in its window. The `lap` term changes the
  flag only before the entry's beat 1 has left, when it is not read. No test
  from the specification tells these apart from the design. The top's
  survivors are in the response merge and the lane tracker.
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
beside the function group, so CI takes the longer of the two: on commit
e4abf2f, from a clean clone with an empty HOME, all 13 steps passed in
about 16 minutes on 15 cores shared with a top route and a trial
placement, the out-lane's function group (9 minutes) being the longest
step.

Other targets:

| command | what it does |
|---|---|
| `make model` | the Murphi protocol models with rumur (about 9 minutes, outside CI) |
| `make bench` | sign-off's design and bench checks at every level |
| `make -f flow/flow.mk LEVEL=lmu_out_lane place` | one partition through placement; stages are redone when their inputs' content changes |
| `make top` | both partitions to their views, the top through placement and its back end |
| `make -f flow/flow.mk LEVEL=lmu_out_lane gds views` | one partition to GDS and its hand-off views (LEF, Liberty per corner, netlist, GDS) |
| `make -f flow/flow.mk LEVEL=lmu_inbound eco` | the ECO stage on the routed database (`ECO=0` passes the routed database through unchanged; a run that uses it says so in its record) |
| `make signoff` | every level to GDS, a whole sign-off run per level, then `make own-checks` (hours, outside CI) |
| `make own-checks` | the project's own checks on the built levels (`scripts/README.rst`) |
| `make handoff` | every level with a final database, A0 and B0, into `build/handoff/RELEASE`: GDS, LEF, Liberty per corner, netlist, database, SPEF per corner, sign-off's SDC and timing reports per mode and corner, and a manifest with sizes, SHA-256 and the commit (`FLOW_ROOT=` reads another build folder; `make handoff-case` must see it fail) |
| `make b0-src` | stepping B0's sources: `rtl/` and `tb/` copied to `build/b0/src` with the patches of `eco/`, and each level's design description pointed at the copy |
| `make b0-bench` | sign-off's lock, design and bench on `lmu_out_lane-b0` and `lmu_top-b0` |
| `make b0-eco LEVEL=lmu_out_lane` | stepping B0's ECO stage on the level's routed A0 database: spare rewiring (`flow/eco_b0.tcl`), the rewired nets routed alone with every other net held and spliced back (`flow/eco_b0_route.tcl`, `flow/eco_b0_splice.tcl`), then the final stage and GDS in `build/b0/LEVEL` |
| `make b0-splice-case` | the lane's spliced B0 wiring spoilt twice (a V1 cut moved off its pin, a net laid over another), which the splice must refuse |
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
