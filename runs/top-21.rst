Top 21 and 22: views with slew limits, slew repair on the global route, the inbound's request budget
====================================================================================================

Top-21 is the whole top rebuilt from synthesis (``make -f flow/top.mk
top-final FLOW_ROOT=build/top21 TOP_PARTITION_TARGET=flow_level``, eight
threads) on the a0-pass7 partitions, with the flow of commits 52ac891 to
857ffd3. Each change answers a miss of top-20 or a stop of top-19:

=====================================  ====================================================  ==========
change                                 why                                                   commit
=====================================  ====================================================  ==========
views: every input pin carries the     scalar setup values hid slow edges at partition        a0a1468
kit's 320 ps transition limit          pins (flat timing of top-16 and top-20)
M9 pairs every 10 um, bump map from    most pads covered one strap; VSS had 33 pads           52ac891
15 um (VDD) and 40 um (VSS)            against VDD's 48
registers move a few sites when a      top-19's route stage stopped on DPL-0033 (an SDFHx2    f8713c4
held register upsized in place         upsized in place over its neighbour)
overlaps
slew and capacitance repaired again    top-20 read 459 slews on the global route and 808      f8713c4
on the global route's parasitics,      at sign-off; the repair ahead of the route reads
inside an incremental route            every wire as M5
``core_rst_n`` input delay 0 under     the test budget on top of the mean arrival left        f708837
its one-period bound                   25 ps (-27.7 ps at sign-off)
a port buffer on every switching       ``slice1_wr_ready`` drove 49.6 fF from the pin to a    f708837
input                                  synthesis buffer in the strip (-104.2 ps)
scan-chain ends count as port          sign-off counted ``u_lane0_reset/rst_n_out_reg``       0645479
registers; those over 45 ps early      (scan_out[33]) 57.2 ps early
get clock delay buffers (tree and
ECO stages)
thread count pinned per level          runs repeat only at one count                          857ffd3
=====================================  ====================================================  ==========

The figures by stage, at SS with the flow SDC (setup) and FF (hold), on
each stage's own parasitics:

===========================  =============  ==============  =======================
stage                        setup (ps)     hold (ps)       other
===========================  =============  ==============  =======================
placement                    n/a            n/a             2,465 port buffers (top-20: 2,424), 56.9% of the L
tree, before repair          -219.1         -51.7 (FF)      port registers -20.9 to +20.9 ps from the mean
tree, after repair           -83.4          -0.9 (FF)       top-19: -138.8 ps
global route                 -99.7          -16.8 / -4.1    592 slews
after slew repair on it      -96.7          -18.7 / -3.3    827 cells new or resized, 40 slews
routed (extracted)           -109.3         -33.6 / -8.1    390 slews, 19 router violations at the cap
after the ECO stage          -109.4         +3.0 / +3.8     121 cells, 941 nets; 13 shorts left
===========================  =============  ==============  =======================

Top-20 read -135.6 ps after its ECO stage. The worst paths are still the
slice requests into the inbound partition (``slice1_req_addr[0]`` at global
route), about 100 ps, and the ECO stage's slews are half of top-20's.
``core_rst_n`` now has 321 ps to spare. The placement check after the
global route's legalization failed once, as in top-19, and the second
legalization with registers free to move a few sites cleared it.

The ECO stage's port-register step delayed 34 registers, all of one entry
of slice 0's command unit (``gen_slice[0].u_command/gen_entry[3]``), 45.1 to
46.1 ps early on the extracted wires, by two buffers each. They share their
clock gate, so one delay ahead of the gate would have served; the step
works register by register, which cost 68 buffers where two would do. On
top-20's routed database the same step picked only the lane 0 reset
register (62.4 ps early), which top-21's tree no longer leaves early.

The router's 13 shorts after the ECO stage are via stacks from M2 to M6 at
the lanes' east edges (x = 195.6 and 400.4 um), where a top net reaches a
lane pin.

Bump maps
---------

Sign-off's IR check alone, on top-17's routed layout with the 10 um M9
straps that top-21 also has (``signoff run ... --only ir -D
flow=build/m9trial``, with the bump map swapped):

===========  ============================  ==========  ==========================
run          bump map start (VDD, VSS)     VDD drop    VSS drop
===========  ============================  ==========  ==========================
m9-trial     25, 50 um (33 VSS pads)       1.99%       2.46% at u_inbound
m9-b         15, 40 um (48 each)           2.30%       2.12% (pass)
bump-a       x 35, 10; y 8, 33 um          error       2.48%
bump-b       x 35, 10; y 15, 40 um         pass        2.45%
===========  ============================  ==========  ==========================

Bump-a put VDD feed points 2 um from the die's edge, where the M9 straps
end, and sign-off stopped on them (``['M9', 30.0, 2.0] lies on no wire of
VDD``). In every map the worst node of both rails is the inbound
partition's centre, and its drop follows the distance to the rail's
nearest pad. The flow keeps m9-b's map, with VDD the rail that misses.

Inbound partition with the request budget (a0-inb8)
---------------------------------------------------

The inbound partition took its request inputs with an earliest arrival of 0
at the mean register arrival. Its request flops are clocked about 30 ps
after that mean at FF, so hold repair put four BUFx2 behind each request
pin: 151 ps at SS of ``req_addr[93]``'s path, inside 377 ps, which the
view's setup value passes on to the top. The request inputs now arrive no
earlier than 8% of the period in a trial (a worktree at commit a989002
with that budget and the slew-limited views). A rebuild from placement on
six threads (``make -f flow/flow.mk LEVEL=lmu_inbound views``, synthesis
and floorplan of a0-pass7 reused):

=======================  ==================  ==================
final stage, own report  a0-pass7            a0-inb8
=======================  ==================  ==================
SS setup                 +5.1 ps             +5.1 ps
SS / FF hold             +15.6 / +4.2 ps     +7.3 / +3.9 ps
cells                    49,314              48,394
utilization              53.7%               53.3%
``req_tag[14]`` to its   162.3 ps, through   257.0 ps, straight
flop, slack at SS        four hold buffers   from the pin
=======================  ==================  ==================

The partition lost 920 cells, about the four buffers of each of its
request pins.

No sign-off run was made of a0-inb8. The budget was committed (ff971ed)
and taken out again (6a7c85f): CI's early check of the inbound partition
failed sign-off's ``sdc`` check on it, since the partition's sign-off
configuration holds every input's earliest arrival to at most 0
(``input_delay/func: req_addr[0], ... and 185 more: [0.07544, 0.5658] ns
as written at SS (min at most 0, ...)``). The figures below show what the
buffers cost; the cure has to keep that window.

Top-22
------

Top-22 is top-21's flow on a0-inb8 and top-21's lanes
(``FLOW_ROOT=build/top22``, ``TOP_FINAL_TARGET=grt``), taken to global route
to judge the budget there.

==========================  =====================  =====================
figure                      top-21 (a0-pass7)      top-22 (a0-inb8)
==========================  =====================  =====================
tree, before repair         -219.1 ps              -208.7 ps
tree, after repair          -83.4 ps, 38.1 ns      -61.8 ps, 0.9 ns
global route                -99.7 ps, 14.7 ns      -37.4 ps, 2.0 ns
global route, FF hold       -4.1 ps                -10.9 ps
==========================  =====================  =====================

(setup WNS and TNS at SS, each stage's own parasitics.) The request paths
into the inbound partition no longer lead: after the tree the worst path
is ``slice0_rsp_ready`` into slice 0's command unit (-61.8 ps), and the
total is a fortieth of top-21's.

Top-22 then stopped in the global-route stage's new slew repair:
``[ERROR GRT-0183] Net net28476: heap underflow during 3D maze routing``,
on a net that the repair had just made (it is not in the tree stage's
database). The same step ran through on top-19's and top-21's global
routes, so it fails on some nets only; it is not yet safe, and top-22 has
no global-route database.

Top-21 sign-off
---------------

``signoff run signoff/lmu_top.toml -D flow=build/top21 -j 4 --record``,
with the partitions' views of top-21 (input slew limits), from commit
ff971ed's pending list.

::

  PASS  lvs          7 of 7 items passed, 672 s
  PASS  clocks       16 of 16 items passed
  OPEN  slack        28 of 30 items passed
          fail setup/func/SS: -0.11157 ns (at least 0), slice0_req_addr[19] to u_inbound/req_addr[19]; 1033 of 19843 endpoints miss, by 25.14 ns in all
          fail output_setup/func/SS: -0.030063 ns (at least 0), u_core_reset_sync/sync_out_reg/QN to slice0_wr_valid; 4 of 1888 endpoints miss
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 390 pins over; worst wire28652/A 0.5211 ns (at most 0.32)
  OPEN  ir           1 of 2 items passed
          fail drop/VDD: 2.3 % (at most 2.25), 16.1 mV at u_inbound (128.034, 264.417)
  OPEN  routing      5 of 10 items passed
          (13 shorts on M2 to M6 at the lanes' east edges)
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 5029 s
          note: the deck ran on 337 of the die's 1681 windows; --seed draws others
          note: 165537 markers lie in 18 rules that stock blocks break too, and are not judged
  SIGNOFF OPEN lmu_top (not signed off): 26 passed; open: routing, ir, slack, electrical

Hold passes at SS, TT and FF in both modes, port skew passes (top-20:
57.2 ps at one register), and setup at TT passes (top-20: -2.9 ps). The
output setup miss is new: the synchronized core reset gates slice 0's write
valid, and its tree reaches the south edge 30 ps late; it has not been
analysed further. The pending list was written ahead of the run from the
ECO stage's figures and the bump trials (VDD's row in place of VSS's, the
port skew row taken out).

The own checks on top-21 (build/checks/top21), on sign-off's netlist and
parasitics:

=======================  ===========================================================
check                    result
=======================  ===========================================================
scan flush, 6_final      PASS, 42 chains, 8,715 flops, 1,079,686 checks
timing reserve           PASS, install grant 369.5 ps at SS against 120 ps
spares (4_dft)           PASS, 2.69%, farthest cell 25.4 um, grant cluster 1.9 um
SLVT share               PASS, 3.68%
flat timing              FAIL, func SS setup -155.5 ps (into lane 3), hold -22.1 ps (SS), -10.0 ps (FF); shift hold -3.8 ps (SS), -7.9 ps (FF)
shift hold               FAIL, -24.3 ps at SS (27 endpoints, from dir_cmd_data[28]), -9.8 ps at FF (14, from scan_in[37])
IR sum                   PASS, VDD 2.97% (2.30% + lane 0.67%), VSS 2.84% (2.13% + lane 0.71%), against 3%
=======================  ===========================================================

Flat timing's worst hold paths and the shift-hold run's start at top input
ports, where sign-off's hold passes; the difference has not been taken
apart. Flat timing also reads -133.1 ps from ``u_lane0/u_done/out_valid_reg``
to a clock gate's enable in lane 1, through the top.
