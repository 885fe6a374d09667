Top 17 to 20: the filled route signed off, the bump map, and the ECO and view trials
====================================================================================

Top-17 is top-16's global route taken through the route stage with the
trunk rows filled (commit 4a16738), on the a0-pass7 partitions. This record
covers its whole sign-off run, the trials made on it, and top-20, which adds
the hold-only ECO stage (commit f6c1888).

Top-17 sign-off
---------------

``signoff run signoff/lmu_top.toml -D flow=build/top17 -j 4 --record``
ran every check. The trunk rows' fill joined the two n-wells to their taps,
so LVS passes, and DRC found no class of error beyond a stock block's::

  PASS  lvs          7 of 7 items passed, 520 s
  FAIL  drc          3 of 4 items passed, 3729 s
          fail pending/rule/*: nothing fails under the pending row lmu_top:drc:rule/*: remove the row
          note: the deck ran on 337 of the die's 1681 windows; --seed draws others
          note: 153981 markers lie in 18 rules that stock blocks break too, and are not judged

The DRC and wells rows were then taken out of ``signoff/pending``. The
other misses are top-16's, to the picosecond: setup -137.3 ps at SS over
1,077 endpoints (slice2_req_addr[13] into the inbound partition), -3.6 ps
at TT, output setup -2.1 ps at one endpoint, hold -15.1 ps at SS and
-24.2 ps at FF over 29 endpoints, 808 slews at SS, the port skew of
``u_lane0_reset/rst_n_out_reg`` (57.6 ps) and the router's one M6 short at
lane 3's east edge.

The own checks on the routed top-17 (build/checks/top17):

=======================  ===========================================================
check                    result
=======================  ===========================================================
scan flush, 6_final      PASS, 42 chains, 8,713 flops, 1,079,450 checks
timing reserve           PASS, install grant 302.9 ps at SS against 120 ps
spares (4_dft)           PASS, 2.68%, farthest cell 23.0 um, grant cluster 2.0 um
SLVT share               PASS, 3.33%
flat timing              FAIL, func SS setup -182.3 ps, hold -18.2 ps (SS), -24.2 ps (FF); shift FF hold -6.6 ps
=======================  ===========================================================

The bump map
------------

The IR check read 3.57% on VDD at lane 3 in top-16. Its feed points come
from ``signoff/lmu_top.bumps.toml``, which the floorplan stage writes into
the build folder and which had been copied into ``signoff/`` once, before
the outline grew to 406 um. That copy had 248 VDD points, the floorplan's
own map has 288: the east column of VDD pads (x = 375 um) and the north
row were missing, and lane 3 lies between x = 313 and 404 um. ``cmp``
of the two files failed at line 61. With the floorplan's map (commit
0d7dc5d) the IR check alone on top-17 read::

  drop/VDD pass 2.1553 % (at most 2.25), 15.1 mV at u_inbound (128.034, 264.417)
  drop/VSS fail 2.6184 % (at most 2.25), 18.3 mV at u_lane3 (355.941, 76.653)

``make signoff`` now stops when the copy and the floorplan's map differ,
and ``make -f flow/top.mk top-bumps`` refreshes the copy.

Run m9-trial
------------

ir/VSS.current.csv shows lane 3's VSS current entering M9 at one strap
(x = 348.1 um) for each of the two nearest pads: at the 10.8 um pitch a
16 um pad covers two straps of its net only where it happens to sit
between them. A script replaced top-17's M9 straps and V8 arrays with
straps at a 10 um pitch (VSS at 5 um plus a multiple of 10, VDD on the
multiples), so every pad covers two, and wrote the bump map again (384 VDD
and 264 VSS points). Sign-off's IR check on that database read 1.99% on
VDD and 2.46% on VSS, the worst node moving to the inbound partition,
whose nearest VSS pads are 25 to 35 um away. Not yet in the flow, since it
needs a new floorplan of the top.

Run top-18: the whole ECO stage
-------------------------------

The ECO stage (slew, setup and hold repair, commit c0c7a88 plus a rule
that put a delay buffer ahead of port registers 40 ps early) ran on
top-17's routed database at 8 threads. It changed 843 cells and rerouted
8,145 nets; the router ended with 5 violations. Hold closed, setup did not::

  routed: slow max: worst slack -135.3 ps, tns -45372.0 ps
  after eco: slow max: worst slack -395.5 ps, tns -132332.0 ps
  after eco: slow min: worst slack 7.6 ps, tns 0.0 ps
  after eco: fast min: worst slack 2.5 ps, tns 0.0 ps

On the estimate, setup repair had reached -49.9 ps. Routed, slice 1's
request address into the inbound partition now passes a BUFx2 (wire27887)
that drives the net up the channel between two lanes, 463 ps for one
stage: the new nets are timed on placement estimates, and the router puts
them on M3 in the 12 um channels. The port register rule also picked 15
registers of the slice units and missed ``u_lane0_reset/rst_n_out_reg``,
because sign-off counts a register that drives a scan output as a port
register and takes the mean over every register. The rule was dropped.

Run top-20: hold repair only
----------------------------

The ECO stage with ``ECO_REPAIR=hold`` (commit f6c1888) on the same routed
database inserted 72 hold buffers and rerouted 936 nets; the router ended
with the same single M6 short::

  after eco: slow max: worst slack -135.6 ps, tns -45828.5 ps
  after eco: slow min: worst slack 5.1 ps, tns 0.0 ps
  after eco: fast min: worst slack 3.4 ps, tns 0.0 ps

Its whole sign-off run (``-D flow=build/top20 -j 4 --record``, without
the DRC and hold rows) ends ``SIGNOFF OPEN lmu_top (not signed off): 25
passed; open: routing, ir, slack, clocks, electrical``. It passes DRC and hold at SS, TT and FF in both modes and LVS;
the other misses are top-17's: setup -136.9 ps at SS over 1,076
endpoints, -2.9 ps at TT, output setup -2.4 ps, 808 slews, VSS 2.62%, the
lane 0 reset register 57.2 ps early, and the M6 short. Its mutant check
passed. Top-17's had stopped where Yosys crashes with several threads (the
run did not set ``YOSYS_MAX_THREADS=1``, as CI does), and passed in a run
of its own with one thread (``--only mutants``); the crash does not come
every time. The own checks
on top-20 (build/checks/top20):

=======================  ===========================================================
check                    result
=======================  ===========================================================
scan flush, 6_final      PASS, 42 chains, 8,713 flops
timing reserve           PASS, install grant 301.4 ps at SS
SLVT share               PASS, 3.32%
flat timing              FAIL, func SS setup -182.9 ps, hold -18.3 ps (SS), -5.9 ps (FF); shift FF hold -6.1 ps
shift hold               FAIL, -21.9 ps at SS from dir_cmd_data[41], -6.1 ps at FF from scan_in[39], 4 endpoints each
IR sum (top-17)          FAIL, VDD 2.83%, VSS 3.33% (lane 3 with the lane's 0.71%)
=======================  ===========================================================

Flat timing's remaining hold misses start at top input ports, where
sign-off's hold passes; the difference between the two has not been taken
apart.

Run top-19: input slew limits in the views
------------------------------------------

Flat timing of top-16 read the inbound-to-lane-3 landing check at
-185.7 ps, 47 ps worse than the views' worst path: a BUFx6f in the strip
drives ``wchk_addr[9]`` to three lanes' south-edge pins over 337 um, and
wire plus the lane's first hold buffer take 611 ps. The views' setup and
hold values are scalars and their inputs carry no slew limit, so neither
the top's repair nor sign-off sees that slew. Top-19 wrote the kit's input
limit (320 ps) into every input of the views and rebuilt the top from
synthesis, with the 10 um M9 pitch. The tree stage and global route ran;
global route read -97.8 ps of setup (top-16: -34.3 ps), -12.2 ps of hold
at SS and -1.7 ps at FF. The route stage then stopped at its placement
check::

  gen_slice\[3\].u_write/gen_slot\[1\].data_q\[246\]_reg (SDFHx2_ASAP7_75t_R) overlaps gen_slice\[2\].u_write/gen_slot\[1\].data_q\[219\]_reg (SDFHx1_ASAP7_75t_L)
  [ERROR DPL-0033] detailed placement checks failed.

The global route stage's legalization left one upsized flop overlapping.
The worse global-route setup was not taken apart. Neither change is in the
flow yet.

Not run or not done
-------------------

- Top-18 and top-19 were not signed off.
- The port skew of ``u_lane0_reset/rst_n_out_reg`` and the slice request
  path into the inbound partition are unchanged.
