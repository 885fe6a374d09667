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
