Top 13: the top's RTL with the reset fixes, routed
==================================================

Run top-13 built the top from its synthesis on the routed views of run
a0-pass5 (the out-lane with its ECO stage, the inbound partition with its
ECO stage but before a0-pass6's clock fix), on eight threads. It is the
first top since top-9 to carry the top's current RTL (the core-reset hold
and the Gray busy-reset count) and the first to reach detailed routing with
the planned clock tree. Its global-route stage was changed three times
on the way, and each change is in the flow.

Wire estimates
--------------

The placement, tree and global-route stages now read the layer values that
``scripts/rc_fit.py`` fitted to top-9's extraction (``flow/top_rc.tcl``):
22% more capacitance than the platform on M5 to M7. A first start on the
platform's values read -33.1 ps of setup after the tree. On the fitted
values the same RTL and views read:

=============================  ==========================  ==========================
at SS                          platform values (1st start)  fitted values
=============================  ==========================  ==========================
placed cells                   45,935                      48,206
utilization of the L           56.5%                       56.8%
setup after placement          not kept                    -162.3 ps
setup after the tree           -33.1 ps                    -179.0 ps
hold at FF after the tree      +6.6 ps                     +7.7 ps
top registers after the tree   481.2 to 543.9 ps           493.2 to 610.5 ps
port registers from the mean   -21.6 to +26.2 ps           -19.2 to +67.2 ps (13 over)
=============================  ==========================  ==========================

The estimates differ, so the two setup rows do not compare; at global route
the fitted placement read -115.1 ps (below), against -65.4 ps in top-12 on
the older RTL. Whether the fitted values made the placement worse or only
read it more truly was not settled by a run on the same inputs.

The worst paths are die-spanning. ``u_lane2/slc_rel_tag[2]`` leaves the
lane 420 ps after its clock pin and crosses about 250 um of buffered wire
(``wire19540`` at (282.8, 143.6) um, ``place14689`` at (201.3, 308.6) um)
to slice 2's response unit, whose cells centre at (175.1, 169.8) um north of
the lanes, and then meets about 380 ps of logic. The inbound partition's
``wr_valid`` runs from (65.23, 203.04) um to slice 3's command entries in
the south strip at about (308, 6) um. Sizing cannot recover either: the
tree stage's repair left -179.0 ps, and a second repair on the estimate
moved the worst path from -181.6 to -174.7 ps.

Global-route stage
------------------

Top-12 had stopped in this stage's ``repair_design``, which on the global
route's parasitics legalizes the whole top after each group of buffers
(nine legalizations of 57,000 cells in 45 minutes). On top-12's routed
checkpoint, the same repair on the fitted estimate took 11 s for slews and
594 s for setup (-86.0 to -30.1 ps on the estimate). Two ways of running it
inside an incremental route failed here:

- repair first and ``global_route -start_incremental`` after it: the
  legalizer's callback met a net the router did not know (signal 11 in
  ``GlobalRouter::addDirtyNet``);
- the incremental route opened first: ``GRT-0013`` when setup repair
  removed a buffer that ``repair_design`` had just added.

The stage now repairs once on the estimate (slew and capacitance margins
of 20%, 10 ps of hold margin, 390 buffers and 472 hold buffers), legalizes
with the clock cells locked, and routes once. A hold margin of 20 ps had
reached the 5% buffer cap (``RSZ-0060``), which now ends only that call.
The route had no overflow after 14 min 21 s and read:

::

  global route: core_clk registers 8476, earliest 495.0, mean 531.3, latest 597.3 ps
  global route: core_clk port registers 4467, -35.1 to +45.7 ps from the mean, 0 beyond +-47.2 ps
  global route: u_inbound clock pin at 266.1 ps, ... registers seen flat at 526.9 ps (-4.4 against the top's mean)
  global route: u_lane2 clock pin at 271.0 ps, ... registers seen flat at 536.1 ps (+4.8 against the top's mean)
  global route: slow max: worst slack -133.2 ps, tns -56210.4 ps
  global route: fast min: worst slack -18.6 ps, tns -212.7 ps

with about 400 slew misses at SS, the worst on long wires into slice 2's
response unit (``gen_slice[2].u_response/wire20380/A`` at 803 ps). Setup
is far from met, which the flow's rule says should stop a run here. The
run went on to detailed routing on purpose, because the strap-end shorts,
the M6 pads, LVS, IR and the port buffers of top-9 can only be judged on a
routed top, and none of those depends on the die-spanning paths.

Detailed route
--------------

The router ran its cap of 24 passes on eight threads (2 h 12 min, on a
machine shared with the inbound partition's route and sign-off, CI and a
trial placement)::

  passes      0      1     2     3     4    5    6    7   ...  23
  violations  28966  7818  7034  1276  964  890  872  855 ...  606

Of the 606 left, 318 are RECTONLY markers on M5 where the clock trunk's and
feeds' doubled wires jog or meet a via (``clock_trunk_2_net`` at (202.85,
101.01) um, the lane and inbound driver nets at the partitions' edges), and
about 275 lie on the lanes' north edge at y = 142.56 um: M5 spacing and
end-of-line faults between the top's VSS strap ends and lane pins such as
``lane_flit[724]`` and ``done_data[11]``, with M3 and M4 shorts beside them.
The strap ends below the partitions' south edges, cut back since top-10,
are clean; 13 others are scattered. Both causes have a change in the flow
(commit e4abf2f): the strap ends are cut back from the north edges too
(228 straps and 708 vias on a floorplan trial, against 160 and 436), and
the trunk's wide rule stays off for the detailed route, since the tree was
balanced on single-width estimates. Neither has been routed yet.

The final stage, on the extracted route, read::

  slow max: worst slack -168.7 ps, tns -56537.3 ps
  slow min: worst slack -26.2 ps, tns -109.3 ps
  fast max: worst slack 59.0 ps, tns 0.0 ps
  fast min: worst slack -23.3 ps, tns -588.8 ps
  utilization 43.4% (cells, taps and macros over 164025 um2 of core)
  cells 60096: LVT 46992, RVT 11067, SLVT 2037 (3.4%)

The top ran with ``ECO=0``, so no repair followed the route.

A second top
------------

A second top with both changes (flow at e4abf2f) started on the a0-pass6
views in a build folder of its own and reached the tree stage: setup
-174.8 ps and hold +8.0 ps on the fitted estimate, top registers 486.4 to
585.0 ps, port registers -20.5 to +51.9 ps from the mean (8 beyond
47.15 ps). It was stopped in its global route to give the cores to this
run's route and sign-off.

Sign-off
--------

A partial sign-off run (``--only`` every group but the function group and
DRC, ``-j 8 --record``) read the routed top on its own; a DRC run of its
own ended later (below). The verdict was
``SIGNOFF FAIL lmu_top: 15 passed; failed: lvs, clocks, electrical,
goals; open: routing, ir, slack``. The goals fail only because the bench
figures that they name were not measured in a partial run.

==============================  ===========================  ===========================
sign-off item                   top-9                        top-13
==============================  ===========================  ===========================
setup, SS                       -376.7 ps, 2,043 endpoints   -169.4 ps, 1,498 endpoints
output setup, SS                -136.1 ps                    -72.8 ps
hold, FF                        -85.6 ps, 1,816 endpoints    -23.3 ps, 79 endpoints
slew over 320 ps, SS            1,402 pins                   735 pins
capacitance                     7 pins over                  pass
port buffers                    1,276 ports without          pass
clock slew                      pass                         244.7 ps at 14 spare flops
port skew, SS                   142.4 ps                     65.9 ps, 32 registers over
IR drop, VDD / VSS              3.51% / 3.34%                4.41% / 3.68%
router violations, shorts       227, 88                      606, 1
LVS                             4 shorts                     not traced (inbound GDS)
==============================  ===========================  ===========================

The IR files show how the command feeds a hardened block. Each block is
reported at one node, but ``ir/VDD.current.csv`` spreads its current over
its supply pins: 61.6 mA crosses the 192 M6-to-M7 via arrays over lane 3
(at most 1.7 mA each) and 74.1 mA the 253 over the inbound partition (at
most 3.1 mA). So the drop is the top grid's, not a lumping by the command,
and no ``tool:`` row is needed. Those arrays are two cuts wide on M7 straps
of 0.288 um, one pair every 10.8 um; wider and denser straps over the
partitions are the next change to try.

LVS did not trace: the top's GDS carries a0-pass5's inbound layout, from
the views that the top was built on, while the configuration names the
inbound partition's final GDS, which a0-pass6 has replaced. The spare
flops' clock slew comes from nets that the tree stage does not buffer, and
the 32 early port registers belong to the receive unit.

The DRC run (``--only drc -j 4``) failed with no M6.W.2 marker left, so
the four-row landing pads of top-10 hold. Its markers are 174 M5.AUX.3
bends and 59, 64 and 34 even-multiple widths on M5, M6 and M7 on the
clock trunk's doubled wires, 38 M5.S.1 and 28 M5.S.2 spacing markers at
the lanes' north edge, and the same inbound GDS difference as LVS.

Not run on the routed top: the function group,
flat timing, the IR sum, the shift-hold run, the scan flush, the B0
reserve and the B0 ECO.
