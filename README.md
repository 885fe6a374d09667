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

![Placed top level](doc/images/lmu_top_place.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and
clocking (`doc/plan.rst`), the interface specification (`doc/interface.rst`),
the partition pins, the protocol models, the integration notes and the
design review table.

## Status

A0 is in its first full pass to GDS. The specification, the protocol
models, the whole RTL at full size with all 25 macros and the bench are
done, and every level is synthesized, constrained in both modes and placed
at 943 ps on its designed floorplan within 5% of the period. The partitions
have been carried through scan stitching, spare cells, the clock tree and
global routing, and the out-lane through detailed routing, GDS and a whole
`signoff` run (run a0-pass1, `runs/a0-pass1.rst`; picture in
`doc/images/lmu_out_lane_route.png`). It passed 21 checks, DRC, LVS,
clocks and power among them, and failed on setup, one hold hop, one slew,
the port buffers, the spares' supplies (fixed since, see the record), IR
(not counted for the same reason) and the RTL comparison, which is not yet
understood. The top has been placed and its clock tree
tried, but it has no routing yet, and no level has passed a whole `signoff`
run, so **the design is not signed off**. The figures below come from runs
a0-pass1 (partitions at commit 3987750, whose partition RTL is current) and
top-4 (commit 5a76963, the last RTL change). `signoff/pending` lists every
known miss and `runs/runs.rst` every run. RTL freeze has not been declared.

Closed:
- Interface specification, plan, partition pins, integration notes and the
  design review table (`doc/`), with the decisions the protocol models
  forced (`doc/protocol_models.rst`).
- Murphi models of the migration protocol and the tracker pipeline
  (`make model`): the B0 rules pass; each A0 erratum (the credit deadlock,
  the write passed to a sent entry) fails as expected.
- RTL of `lmu_out_lane`, `lmu_inbound` and `lmu_top`, with `TRACKER_DEPTH`
  set to 16 after the first synthesis, and the B0 provisions in A0
  (`race_sent_write` beside `hold_q`, holds recorded from the raw match,
  `credits_ge2`, acks between install beats). A request held by both a lane
  entry and a landing entry is released with the outcome of the holder that
  ended last, ordered by the partitions' end masks.
- Self-checking top-level bench with a reference model, eleven runs (33 s
  together), which also tests each partition where it stands. Every run
  passes. Mutants: the top (27 of 30, 18 of 20) and the inbound partition
  (28 of 30, 20 of 20) pass both bars; coverage of lines and branches is
  97.8/97.6% (lane), 99.5/99.3% (inbound) and 98.9/98.4% (top).
- Synthesis, SDC for `func`, `shift` and the flow at every level; every
  level placed on its floorplan with placed setup WNS within 5% of the
  period (lane +1.7 ps, inbound +0.5 ps, top -8.0 ps).
- Scan chains stitched by location per clock domain (40 chains), spare
  cells at 2.7 to 2.8% with B0 clusters beside the lane's hold and race
  flops and the top's install grant, and the project's scan shift
  simulation through every chain (`scripts/scan_flush.sh`).
- Back-end stages to GDS and hand-off views (`flow/cts.tcl` to
  `flow/views.tcl`), and the project's own checks for flat timing, the clock
  tree record and the floorplan figures, each seen to fail on a bad input.

Open:
- The top's clock tree, routing, GDS and views; the inbound's detailed
  route; a whole sign-off run at every level, flat timing across the
  hierarchy and the IR sum; then RTL freeze and the B0 ECO.
- Setup misses at both partitions: input ports budgeted at 60% of the
  cycle drive the send queue, clock-gate enables and the register files'
  read enables, whose clocks run 80 to 170 ps ahead of the flops (lane
  -42.5 ps signed off, inbound -72.3 ps at global route). The RTL must
  register those enables or the port budgets must move.
- Ports without a buffer (16 at the lane): sign-off wants a buffer at every
  digital port, and the flow inserts none yet. One lane hold hop
  (-0.4 ps at FF) and one slew (331 ps against 320 ps) are left for the
  ECO stage, which does not exist yet.
- The top's size: 40,549 own cells after synthesis against a sign-off bar
  of 36,000 (1.5 times 24,000); the end masks and the precomputed queue
  states added about 6,600 cells. Not judged yet, since the top had no
  whole run.
- Lane mutants: 25 of 30 over all modules against 26. Four survivors sit
  in the migration buffer's read check, which acts only on an upset inside
  the register file that no port can cause; the fifth moves the free
  round-robin order of invalidations. Listed in `signoff/pending`.
- Sizes: every level is over the plan's estimate (table below). The lane is
  at the smallest accepted tracker depth; the inbound's four one-cycle
  request matches against 32 landing entries are most of its cells.
- The lane window: at depth 16 an entry lives at most 32 cycles, so one
  lane alone streams at one line every two cycles only while the remote
  round trip is at most 9 - R cycles (R, the slice's read latency; 4
  cycles in the bench). Four lanes together still fill the adapter.
- The top's core scan chains hold 1,063 to 1,064 flops, 6% over the plan's
  1,000.
- Yosys 0.69 crashes (a log assertion in a worker thread of `opt_clean`)
  when sign-off's mutant check reads the flattened top; CI sets
  `YOSYS_MAX_THREADS=1`, with which it reads it.
- A BUFFER_ERROR abort cannot be provoked from the ports, so the bench does
  not test it.

## Targets and results

Setup figures are at SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty;
placement figures use ideal clocks, later ones a built tree. The register
file has a typical-only view, so every figure through it is an estimate.

| target | limit | lmu_out_lane | lmu_inbound | lmu_top | run |
|---|---|---|---|---|---|
| core clock, placed setup WNS | 943 ps, within 5% (-47 ps) at placement | +1.7 ps | +0.5 ps | -8.0 ps (TNS -12.0 ps) | a0-pass1, top-4 |
| setup WNS after global route | sign-off: not negative | -24.4 ps | -72.3 ps | not run | a0-pass1 |
| setup WNS, sign-off (extracted, SS) | not negative | -42.5 ps (151 endpoints) | not run | not run | a0-pass1 |
| hold WNS, sign-off (FF, both modes) | not negative | -0.4 ps (one scan hop) | not run | not run | a0-pass1 |
| DRC, LVS, routing | sign-off | pass | not run | not run | a0-pass1 |
| power on the workload | (estimate for IR) | 45.0 mW | not run | not run | a0-pass1 |
| clock latency / skew / port registers | sign-off clocks | 257 / 53 / 22 ps, pass | not run | not run | a0-pass1 |
| cells after synthesis | estimate 22,000 / 18,000 / 12,000 | 27,346 | 40,167 | 40,549 (own) | a0-pass1, top-4 |
| partition utilization | 54% | 52.6% placed | 53.1% placed | 61.5% of the L | a0-pass1, top-4 |
| SLVT share | at most 25% | 0.4% placed | 0.0% placed | 0.1% placed | a0-pass1, top-4 |
| B0 slack reserve (hold and race cones, install grant) | at least 120 ps | not read at a0-pass1 | n/a | 520.1 ps | top-4, `flow/top_place.tcl` |
| plain channels | at most 12 um | n/a | n/a | 11.61 um | top-1 |
| spare cells | 2 to 3%, every cell within 30 um | 2.79%, 12.5 um | 2.67%, 14.3 um | 2.67%, 25.5 um | a0-pass1, stage `4_dft` |
| scan chains | at most about 1,000 flops | 6 x 873 | 7 x 984 | 8 x 1,064, ring 201 | a0-pass1, stage `4_dft` |
| outbound, one line every | 2.0 cycles | | | 2.0 | bench `workload` |
| inbound, one line every | 2.0 cycles | | | 2.0 | bench `workload` |
| one lane at the edge of its window | 2.0 cycles | | | 2.0 at a 4-cycle round trip | bench `lane_window` |
| mixed destinations | 2.29 cycles (specification) | | | 2.257 | bench `mixed` |
| static IR drop | 3% per rail (0.75% + 2.25%) | not run | not run | not run | |

The bench figures come from commit 5a76963 and did not move this pass.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs, at every level, sign-off's lock, design, bench and mutant checks;
the out-lane through global placement, failing on an unconstrained endpoint,
a constraint that matches nothing, a misplaced macro or an unconnected
supply; the floorplan and scan check on the placed out-lane, and the same
check on a broken case, which must fail; and sign-off's early constraint
check on every level. It takes about 30 minutes on 15 cores.

Other targets:

| command | what it does |
|---|---|
| `make model` | the Murphi protocol models with rumur (about 9 minutes, outside CI) |
| `make bench` | sign-off's design and bench checks at every level |
| `make -f flow/flow.mk LEVEL=lmu_out_lane place` | one partition through placement; stages are redone when their inputs' content changes |
| `make top` | both partitions to their views, the top through placement and its back end |
| `make -f flow/flow.mk LEVEL=lmu_out_lane gds views` | one partition to GDS and its hand-off views (LEF, Liberty per corner, netlist, GDS) |
| `make signoff` | every level to GDS, a whole sign-off run per level, then `make own-checks` (hours, outside CI) |
| `make own-checks` | the project's own checks on the built levels (`scripts/README.rst`) |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`, and rumur from Debian for `make model`.
`build/` holds every generated file and is not committed.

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
| `runs/` | the table of runs and the records of those that decided something |
| `tests/cases/` | inputs on which the project's checks must fail |
