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

![The top level routed in run top-25 (drawn by flow/picture.py from its final DEF): its own cells in blue, the partitions of run a0-pass8 drawn from their routed layouts in white with their register-file macros, the adapter notch in black](doc/images/lmu_top_final.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan,
clocking and sizes (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the partition pins, the protocol models, the
integration notes and the design review table. Run records are in
[runs/](runs/runs.rst).

## Status

**The design is not signed off, and release 1.0 is not declared.** The
build folder was lost with its machine, so both partitions were rebuilt
from an empty folder as run a0-pass8. The out-lane, built by the same flow
as a0-pass7, gave the same figures and ends `SIGNOFF PASS` with 29 checks
passed (`record` only wrote its figures, which equal a0-pass7's). The
inbound partition's tree stage now clocks the 348 registers behind its
request pins about 28 ps ahead of the mean register arrival, inside its
port window's earliest arrival of 0, which cuts the hold buffers behind
those pins from 893 to 557 and raises their worst setup slack at that
stage from 81.5 to 112.3 ps (commit dcfc71f; runs/a0-pass8.rst).
Its whole sign-off run ends `SIGNOFF PASS` with 28 checks passed (setup
+3.2 ps, hold +3.3 ps, port skew 36.0 ps), so both partitions as the
committed flow builds them are signed off.

The top's figures below are those of run top-25 (flow of commit cb4c69e,
on a0-pass8's routed partitions), taken through routing and a whole
sign-off run: `SIGNOFF FAIL` with 25 checks passed. It failed on two
checks:
- the port skew: 48.6 ps against 47.15 ps at 26 late port registers. This
  is new, and the pending list now names it.
- the routing check's pending row, which had nothing left to fail under
  it. The top now routes with no router violation and no short, so the row
  was taken out.

It misses setup by 55.5 ps at SS (top-21: 111.6 ps), output setup by 25.3 ps
at five slice write-data outputs, the slew limit at 461 pins, and VDD drop
(2.30% at the inbound partition against 2.25%). Each has its cause in
`signoff/pending`. Hold passes in both modes at every corner. The setup
gain comes from three changes, described under Inputs across the lanes in
the plan and in `runs/top-24.rst` and `runs/top-25.rst`:
- input port buffers sized by distance;
- the response-ready gates moved beside their ports;
- a second setup repair at the tree stage.

Top-25 ran on six threads beside top-24, while the flow pins eight. Top-24
(the same partitions with the port buffers only) signed off at -69.5 ps,
with one 2.8 ps hold miss between two spare flops. Stepping B0 on the lane
is metal-only (GDS XOR empty through M1). Its sign-off run is `OPEN` only on
the `frozen` check's count of one new V1 cut, a `tool:` row (run
b0-lane-4). The top's B0 route missed in a third attempt (run b0-top-3: 13
router markers at the spare clusters' V1 cuts), so no B0 top exists.

Figures name their runs: a0-pass8 and a0-pass7 (both partitions; a0-pass8
at commits dcfc71f to c40be39), top-17, top-20, top-21, top-24 and top-25 (the top; top-25
at the flow of cb4c69e), the trials a0-inb8, top-22 and top-23,
b0-lane-3, b0-lane-4, b0-top-2 and b0-top-3 (B0 scripts of 38fba2a and e06a442),
and the function checks of commit 03952db, except the out-lane's, which
are from the bench at 3d1f0cb. `runs/runs.rst` lists every run, and
`runs/signoff.csv` holds the figures that `signoff run --record` wrote.

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, hold at
FF. The register file has a typical-only timing view, so every figure
through it is an estimate.

| target | limit | lmu_out_lane | lmu_inbound | lmu_top | run |
|---|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS, 29 passed (a0-pass8; 30 in a0-pass7, where `record` compared) | PASS, 28 passed (a0-pass8; 29 in a0-pass7) | FAIL, 25 passed: port skew (now pending) and the stale routing row; setup, electrical and IR open in `signoff/pending` | a0-pass7, a0-pass8, top-25 |
| setup WNS, sign-off | not negative | +2.3 ps | +3.2 ps (a0-pass8) | -55.5 ps at SS (478 endpoints, 6.9 ns; top-24 -69.5 ps, top-21 -111.6 ps); output setup -25.3 ps at 5 | a0-pass7, top-25 |
| hold WNS, sign-off (both modes) | not negative | +5.2 ps | +3.3 ps (a0-pass8) | pass at SS, TT and FF (+2.8 ps FF on the final database; before the ECO stage: -20.8 ps SS, -29.9 ps FF) | a0-pass7, top-25 |
| setup / hold after the tree | (flow) | -0.7 / +7.1 ps | -5.9 / +5.7 ps (a0-pass8) | -38.7 / +8.3 ps (fitted wire estimate; top-24 without the port cones and the second repair -105.3 / +8.1 ps) | a0-pass7, top-24, top-25 |
| setup WNS at global route | (flow) | -8.7 ps | -2.1 ps (a0-pass8) | -53.7 ps before and after slew repair there (540 to 37 slews) | a0-pass7, top-25 |
| global-route overflow, router violations | none | 0, 0 | 0, 276 markers after the ECO stage (a0-pass8; sign-off's routing check and DRC pass) | 0, 0 after the ECO stage (top-24: 9 shorts at lane 3's east edge) | a0-pass7, top-24, top-25 |
| DRC, LVS | no class beyond a stock block's; clean | pass, pass | pass, pass | pass, pass | a0-pass7, top-25 |
| slew, capacitance | sign-off electrical | pass | pass | 461 slews over at SS (170 TT, 147 FF); capacitance and port buffers pass | a0-pass7, top-25 |
| clock slew / port skew | 60 ps / 47.15 ps | 33.7 / 19.8 ps | 57.1 / 36.0 ps (a0-pass8) | pass / 48.6 ps at 26 late port registers (fail) | a0-pass7, top-25 |
| static IR drop | 0.75% per partition, 2.25% top, 3% in all | 0.71% | 0.68% | 2.30% VDD at the inbound partition (top-25; VSS passes); sum 2.97% VDD, 2.84% VSS (pass, top-21; not rerun) | a0-pass7, top-21, top-25 |
| die area | 11,900 / 16,100 um2; top box 168,500 um2 | 11,750 um2 | 15,770 um2 | 164,900 um2 (406.08 um square) | a0-pass7, top-13 |
| partition utilization | 54% within 3 points | 53.7% | 53.7% | n/a | a0-pass7 |
| plain channels | at most 12 um | n/a | n/a | 11.72 um | top-13 floorplan |
| SLVT share | at most 25% | 0.8% | 0.3% (a0-pass8, own check) | 3.2% (final database's report; own check not run on top-25) | a0-pass7, a0-pass8, top-25 |
| spare cells | 2 to 3%, every cell within 30 um | 2.81%, 14.1 um | 2.71%, 17.5 um | 2.69%, 25.4 um | a0-pass5, top-21 |
| B0 slack reserve (hold and race cones, install grant) | at least 120 ps | 313.4 / 201.6 ps | n/a | 369.5 ps routed (install grant) | a0-pass5, top-21 |
| scan chains | at most about 1,000 flops | 6 x 864 | 8 x 910 to 911 | 9 core chains and a ring chain | a0-pass5 |
| scan shift simulation | no miscompare | pass (5,184 flops) | pass (7,286 flops) | pass (42 chains, 8,715 flops) | a0-pass5, a0-pass6, top-21 |
| shift hold, scan_en 1, test_mode free | no miss, no unclocked scan flop | +17.8 ps SS, +3.9 ps FF | +17.7 ps SS, +4.7 ps FF | -24.3 ps SS (27 endpoints, dir_cmd_data[28] input), -9.8 ps FF (14, scan_in[37] input) | a0-pass5, a0-pass6, top-21 |
| flat timing, three netlists in one session | no negative slack | | | setup -155.5 ps (func SS, into lane 3), hold -22.1 ps SS, -10.0 ps FF, shift -3.8 ps SS, -7.9 ps FF | top-21 |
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
- The lane window is measured: one lane streams at 2 cycles a line up to a
  4-cycle ack round trip at depth 16 (runs/lane-window.rst, interface
  specification, Ack window of a lane).
- Stepping B0's patches, bench and models: both A0 errata pass on B0, every
  other run still passes, and the A0 bench still shows them as errata.

## Open

- The top (run top-25, `runs/top-25.rst`). Setup misses by 55.5 ps at SS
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
- The inbound partition's ECO stage restarts its router after a pin loses
  its access point, and the second session reports 206 markers on tree
  nets against the rails that sign-off's routing check and the DRC deck
  do not find (run a0-pass7; 276 in a0-pass8, on another pin). The router's count cannot be relied on there.
- Stepping B0 on the lane (run b0-lane-3) ends `SIGNOFF OPEN`, 29 passed:
  only the rewired nets are routed, with every other net held, and the GDS
  XOR finds all 23 layers through M1 equal to A0. Sign-off's `frozen`
  check still counts the spare output's one new V1 cut as an M1 change,
  although its enclosure lies inside the pin; that row is a `tool:` row of
  `signoff/pending`, tried again in runs b0-lane-3r and b0-lane-4 (on the
  a0-pass8 lane: 28 passed, the same single change) with the same count,
  and the XOR stands in for it. On the top, 15 spare gates carry the change.
  With the spare inputs ordered by their A0 cuts and ten access points a
  pin, the scratch route of the rewired nets leaves 1 marker in its first
  round (b0-top-1: 17) and routes clean in the second, with M1 unchanged,
  but the splice finds 8 M3 corner-spacing markers and the third round
  stopped at 13 after 54 passes (run b0-top-2). No B0 top database exists,
  and `make b0-stub-case`, which needs one, has not been run.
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
823540f, from a clean clone with an empty HOME, all 13 steps passed in
about 22 minutes, the out-lane's function group (12 minutes) being the
longest step (13 minutes in all on c40be39 and 70cec76).

Other targets:

| command | what it does |
|---|---|
| `make model` | the Murphi protocol models with rumur (about 9 minutes, outside CI) |
| `make bench` | sign-off's design and bench checks at every level |
| `make -f flow/flow.mk LEVEL=lmu_out_lane place` | one partition through placement; stages are redone when their inputs' content changes |
| `make top` | both partitions to their views, the top through placement and its back end |
| `make -f flow/flow.mk LEVEL=lmu_out_lane gds views` | one partition to GDS and its hand-off views (LEF, Liberty per corner, netlist, GDS) |
| `make -f flow/flow.mk LEVEL=lmu_inbound eco` | the ECO stage on the routed database (`ECO=0` passes the routed database through unchanged, `ECO_REPAIR=hold` repairs hold only, the top's default; a run that uses either says so in its record) |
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
