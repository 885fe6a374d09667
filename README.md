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

A0 is in its first full pass. Both partitions went to GDS and through
whole `signoff` runs (run a0-pass2, `runs/a0-pass2.rst`). With the committed
configuration, on the RTL their layouts were built from, they end SIGNOFF
OPEN: the out-lane with 24 checks passed and mutants, rtl, slack and
electrical open, the inbound partition with 26 passed and slack and
electrical open. Every open item is a row of `signoff/pending`. The top has been placed and its
clock tree built on the partitions' views (`runs/top-tree.rst`), but its
global route overflows in the strip between the lanes and the inbound
partition, so it has no detailed route, GDS or whole sign-off run yet, and
**the design is not signed off**. Flat timing across the hierarchy and the
project's own checks ran on what exists. The figures below come from runs
a0-pass2 (partitions at 3987750), top-6 (commit 821a934), the freeze trials
(commit 32bd1a9) and a CI run of commit e65f0af, as the table names them;
`runs/runs.rst` lists every run.

**RTL freeze is declared at commit 32bd1a9.** The last changes before it
came from this pass's timing runs: late partition inputs no longer reach
clock-gate enables, register-file enables or wide data muxes, and the top
registers the inbound's acks. The routed partitions of a0-pass2 were built
from the RTL before those changes (partitions at 3987750, top runs at the
commits the records name), so the next pass rebuilds every level from the
freeze. From the freeze on, CI also holds coverage, and any RTL change must
cite the report, review finding or failing test that requires it. Flat
timing of this pass already calls for one such change, a top flop on the
slice requests to the inbound partition (below).

Closed:
- Interface specification, plan, partition pins, integration notes and the
  design review table (`doc/`), with the decisions the protocol models
  forced (`doc/protocol_models.rst`).
- Murphi models of the migration protocol and the tracker pipeline
  (`make model`): the B0 rules pass; each A0 erratum (the credit deadlock,
  the write passed to a sent entry) fails as expected.
- RTL of the three levels, frozen at 32bd1a9, with the B0 provisions in A0
  (`race_sent_write` beside `hold_q`, holds recorded from the raw match,
  `credits_ge2`, acks between install beats).
- Self-checking top-level bench with a reference model, eleven runs, which
  also tests each partition where it stands. Every run passes on the frozen
  RTL. Mutants and coverage on the frozen RTL are in the table below.
- Synthesis, SDC for `func`, `shift` and the flow at every level, scan
  chains stitched by location (40 chains), spare cells with B0 clusters, and
  the scan shift simulation through every chain.
- Back-end stages to GDS and hand-off views, with the top's own tree and
  global-route stages, and the project's own checks, each seen to fail on a
  bad input.
- Both partitions routed with no router violation and judged by a whole
  `signoff` run: DRC, LVS, routing, clocks, power, IR, gatesim, coverage,
  equivalence and crossings pass.

Open:
- The top's routing. Global route overflows (13,451 horizontal and 13,587
  vertical, summed over gcells, in a probe with two congestion rounds):
  1,941 nets cross the centre line of the strip against the plan's 950,
  about 800 of them repair buffers' and 269 from slice 2's response merge,
  and hold repair adds 6,100 to 7,700 buffers to the top's cells. The floorplan and the
  placement of the slice logic must change before detailed routing
  (`runs/top-tree.rst`).
- Setup at the partitions' inputs: the routed partitions miss by -42.5 ps
  (lane) and -24.3 ps (inbound) at SS. The frozen RTL closes both at the
  clock tree on trial builds (+0.4 ps and +0.5 ps, runs lane-freeze-trial
  and inbound-freeze-trial), not yet routed.
- The top's setup after its tree on the frozen top RTL: -17.3 ps, from a
  slice's `cmd_ready` through the command queue's shift select.
- Hold at FF: the lane's one scan hop (-0.4 ps) and six of the inbound's
  (-1.1 ps), and slew on one lane net and nine inbound pins (331 and 341 ps
  against 320 ps); the flow has no ECO stage yet for such last misses.
- Port buffers: sign-off wants a buffer at every digital port, and the flow
  inserts none (16 lane ports, 24 inbound ports).
- The `rtl` check of the lane (713 registers and 55 macro inputs differ from
  the RTL while equivalence with synthesis passes; 78 RTL registers have no
  partner). Not diagnosed.
- Partition utilization after the tree and routing is 59.6% (lane) and
  58.7% (inbound) against 54% within 3 points.
- The top's size: 40,498 own cells after synthesis against a sign-off bar of
  36,000 (1.5 times 24,000). Not judged by a whole run yet.
- Lane mutants: 24 of 30 over all modules against 26. Four survivors sit in
  the migration buffer's read check, which acts only on an upset inside the
  register file that no port can cause; one disables the capture correction
  of one word, whose miss the read check corrects before the line is sent;
  the sixth moves the free round-robin order of invalidations. Listed in
  `signoff/pending`.
- Flat timing (both partitions extracted, the top estimated from its
  tree): -166.3 ps from slice 3's request address into the inbound's hold
  slots. The plan takes a request from the slice port to the partitions'
  input flops in the cycle it is accepted, which does not hold over the
  200 um from the south edge to the inbound partition, so the request path
  needs a top flop and the response moves to t+4, a specification change
  for the next pass. Also -86.9 ps from the lanes' releases into the
  response merge, hold -23.4 ps inside the top and -13.0 ps from the slice
  read data into a lane's capture flops at FF (`runs/a0-pass2.rst`).
- IR: the sum of the top's and the partitions' drops (DR-10) needs the top's
  own run and has not been made.
- Sizes: every level is over the plan's estimate (table below). The lane is
  at the smallest accepted tracker depth; the inbound's four one-cycle
  request matches against 32 landing entries are most of its cells.
- The lane window: at depth 16 an entry lives at most 32 cycles, so one
  lane alone streams at one line every two cycles only while the remote
  round trip is at most 9 - R cycles (R, the slice's read latency; 4
  cycles in the bench). Four lanes together still fill the adapter.
- The top's core scan chains hold 1,068 to 1,069 flops, 7% over the plan's
  1,000.
- Yosys 0.69 crashes (a log assertion or a double free in a worker thread)
  when sign-off's mutant check reads the flattened top; CI sets
  `YOSYS_MAX_THREADS=1`, with which it reads it.
- A BUFFER_ERROR abort cannot be provoked from the ports, so the bench does
  not test it. The inbound writer's skid holds beat 0 only when the top
  stalls beat 1, which the top never does, so those lines are not covered.

## Targets and results

Setup figures are at SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty;
placement figures use ideal clocks, later ones a built tree. The register
file has a typical-only view, so every figure through it is an estimate.
Columns give the routed partitions of a0-pass2 (RTL before the freeze) and,
where named, trial builds of the frozen RTL.

| target | limit | lmu_out_lane | lmu_inbound | lmu_top | run |
|---|---|---|---|---|---|
| setup WNS after the tree, frozen RTL | not negative at sign-off | +0.4 ps | +0.5 ps | -17.3 ps (TNS -1,929) | lane-freeze-trial, inbound-freeze-trial, top-6 |
| setup WNS after global route | not negative at sign-off | -24.4 ps (frozen RTL -14.8) | -72.3 ps | not run (overflow) | a0-pass1, a0-pass2, lane-freeze-trial |
| setup WNS, sign-off (extracted, SS) | not negative | -42.5 ps (151 endpoints) | -24.3 ps (6 endpoints) | not run | a0-pass2 |
| hold WNS, sign-off (FF, both modes) | not negative | -0.4 ps (one scan hop) | -1.1 ps (six scan hops) | not run | a0-pass2 |
| DRC, LVS, routing | sign-off | pass | pass | not run | a0-pass2 |
| power on the workload | (estimate for IR) | 45.0 mW | 54.1 mW | not run | a0-pass2 |
| static IR drop | 0.75% per partition, 2.25% top, 3% in all | 0.70% | 0.68% | not run | a0-pass2 |
| clock latency / skew / port registers | sign-off clocks | 257 / 53 / 22 ps, pass | 241 / 50 / 30 ps, pass | not run | a0-pass2 |
| cells after synthesis | estimate 22,000 / 18,000 / 12,000 | 27,341 | 40,162 (frozen RTL 41,556) | 40,498 (own) | a0-pass2, top-6, inbound-freeze-trial |
| partition utilization | 54% within 3 points | 59.6% routed | 58.7% routed | 61.6% of the L | a0-pass2, top-6 |
| SLVT share | at most 25% | 2.7% routed | 1.5% routed | 1.3% after the tree | a0-pass2, top-6 |
| B0 slack reserve (hold and race cones, install grant) | at least 120 ps | 279.9 / 144.9 ps routed | n/a | 519.4 ps placed | a0-pass2, top-6 |
| plain channels | at most 12 um | n/a | n/a | 11.99 um | top-6 |
| spare cells | 2 to 3%, every cell within 30 um | 2.79%, 12.5 um | 2.67%, 14.3 um | 2.78%, 24.6 um | stage `4_dft`, top-6 |
| scan chains | at most about 1,000 flops | 6 x 873 | 7 x 984 | 8 x 1,069, ring 199 | stage `4_dft`, top-6 |
| scan shift simulation | no miscompare | pass (routed) | pass (routed) | pass (stage `4_dft`) | a0-pass2, top-6 |
| four-state simulation | no unknown control output after reset | | | pass (RTL) | frozen RTL |
| line coverage / branch coverage | 90% | 97.8 / 97.7% | 99.6 / 98.3% | 99.0 / 98.2% | frozen RTL, CI dry run |
| mutants, all / control | 85% / 70% | 24 of 30 (open) / 17 of 20 | 28 of 30 / 20 of 20 | 28 of 30 / 18 of 20 | frozen RTL; CI dry run of e65f0af, top with the bench of f97bc66 |
| outbound, one line every | 2.0 cycles | | | 2.0 | bench `workload` |
| inbound, one line every | 2.0 cycles | | | 2.0 | bench `workload` |
| one lane at the edge of its window | 2.0 cycles | | | 2.0 at a 4-cycle round trip | bench `lane_window` |
| mixed destinations | 2.29 cycles (specification) | | | 2.243 outbound, 2.257 inbound | bench `mixed` |

The bench figures come from the frozen RTL (commit 32bd1a9).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at every
level, the three levels side by side; the out-lane through global placement,
failing on an unconstrained endpoint, a constraint that matches nothing, a
misplaced macro or an unconnected supply; the floorplan and scan check on
the placed out-lane, and the same check on a broken case, which must fail;
and sign-off's early constraint check on every level. It took 35 minutes on
15 cores shared with other runs.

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
| `LEVEL=lmu_inbound ESTIMATE_STAGE=5_grt openroad -exit -no_init flow/estimate.tcl` | a level's netlist and estimated parasitics from a stage before routing, for flat timing (`scripts/flat_sta.tcl` takes them as `LMU_INBOUND_NETLIST`, `LMU_INBOUND_SPEF_SS` and so on; the top also needs `EXTRA_LIBS`, the partitions' slow views) |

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
| `runs/` | the table of runs, the records of those that decided something, and `signoff.csv`, the figures that `signoff run --record` writes |
| `tests/cases/` | inputs on which the project's checks must fail |
