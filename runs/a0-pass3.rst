A0 first pass, third part: both partitions from the frozen RTL, with port buffers and an ECO stage
==================================================================================================

Run a0-pass3 rebuilt both partitions from the frozen RTL (commit 32bd1a9)
with the flow of commit 706dc4e: a buffer at every signal port that meets
logic, inserted ahead of placement repair (686 in the out-lane, 544 in the
inbound partition), and cores sized for the routed utilization (the
out-lane's placed growth 1.07 to 1.10, the inbound's 1.03 to 1.06). Detailed
routing was followed by the new ECO stage (``flow/eco.tcl``, commit
c11400e and after), which repairs the last slew, setup and hold misses on
the extracted routed database and routes only the touched nets again.

Through global route
--------------------

Each partition ran on six threads, beside the other and the top.

=============================  ==================  ==================
figure                         lmu_out_lane        lmu_inbound
=============================  ==================  ==================
cells after synthesis          26,126              41,556
core                           79.33 x 132.57 um   119.66 x 119.61 um
cells placed                   27,870              41,979
utilization placed             51.7%               52.2%
scan chains                    6 x 870             7 x 1,041
spares                         2.59%, 14.0 um      2.71%, 16.9 um
register arrival at SS         251 to 309 ps       221 to 308 ps
setup WNS / TNS after the tree -5.5 / -6.8 ps      +1.7 / 0 ps
setup WNS / TNS, global route  -28.7 / -450.3 ps   -8.8 / -18.1 ps
hold at FF, global route       +6.3 ps             +4.3 ps
global-route overflow          0                  0
=============================  ==================  ==================

Detailed routing
----------------

The router took 70 minutes on the out-lane (10,016 violations after the
first pass, then 1,679, 1,310, 26, 6, 6 and 0) and 81 minutes on the
inbound partition (16,533, 2,968, 2,473, 108, 1, 0), against 2 h 12 min and
3 h 24 min in the earlier passes at 58 to 60% utilization. Extracted, the
routed databases read:

=============================  ==================  ==================
routed, extracted              lmu_out_lane        lmu_inbound
=============================  ==================  ==================
setup WNS / TNS at SS          -24.3 / -843.8 ps   +4.7 / 0 ps
hold at FF                     +3.7 ps             -1.3 ps
slew and capacitance misses    0                   2 slew
=============================  ==================  ==================

The out-lane's worst setup paths start at input ports budgeted against the
tree: ``wchk_addr`` into the tracker's busy flop through a 40-bit compare
(about 650 ps of logic after a 236 ps input delay), and ``tx_ready`` into
the send queue's clock-gate enables, as in a0-pass1.

The ECO stage
-------------

The first tries of the stage showed four faults of the script, each fixed
before the next try:

* On the out-lane the router stopped with ``DRT-1231`` (a pin of an
  untouched scan flop without an access point), as the flow notes warned.
  The stage now also routes again the nets of every cell within a micron
  and a row of a changed cell, and retries the router up to three times
  after destroying the wires of any cell that it names so.
* Fill and decap, taken out for the repair, were placed anew after it. The
  stage now puts each fill cell back where it was unless a changed cell
  overlaps it (36,864 of 36,876 on the out-lane, 52,060 of 52,077 on the
  inbound partition), and fills what is left with plain filler (34 and 62
  cells); the placer's grid has to be read again with the fill back in
  first, or the new filler overlaps it (``DPL-0033``). That was meant to
  spare the router decap beside routed wires, but it did not lower the
  router's count on the out-lane (4,757 violations at 90% of its first
  pass with fill placed anew, 5,911 after it with fill put back), so the
  violations come from elsewhere; their cause was not diagnosed.
* The router's command was given to ``tee`` in braces, which ``tee`` runs
  without substitution, so a clean route of the inbound partition (0
  violations) ended on an unopenable report path and was lost.

With those fixes the stage ran on the inbound partition (15 cells new or
resized: 6 slew buffers and 9 hold buffers; 378 nets routed again, 171 of
the cells beside them) and its router went from 1,766 violations after the
first pass to 204, 174, 2 and 0 in 43 minutes on six threads. The out-lane
met ``DRT-1231`` again on the same scan flop, was routed a second time
after the retry destroyed that flop's wires, and stood at 5,911, 1,869 and
1,741 violations after three passes (about 30 minutes) when it was stopped.
The out-lane meets hold and slew on its routed database, and setup repair
there had left its setup misses (``RSZ-0062``), so it went on with
``ECO=0``, which passes the routed database through unchanged.

=============================  ==================  ==================
final stage, extracted         lmu_out_lane        lmu_inbound
                               (ECO=0)             (ECO stage)
=============================  ==================  ==================
setup WNS / TNS at SS          -24.3 / -843.8 ps   +3.7 / 0 ps
hold at FF                     +3.7 ps             +3.5 ps
slew and capacitance misses    0                   0
cells                          34,985              49,993
utilization                    58.4%               58.0%
SLVT share                     1.1%                0.5%
=============================  ==================  ==================

The cores were sized for 54% after routing, but the tree, hold and repair
added 7,115 cells to the out-lane and 8,014 to the inbound partition after
placement, and they end 1.4 and 1.0 points over the 57% that the limit's
3 points allow.

Sign-off's slack, electrical and rtl checks (``--only``, their own output
folders) on these databases: the inbound partition passes all three; the
out-lane passes electrical (the port buffers, and no slew miss) and hold,
and misses setup by 24.3 ps over 100 endpoints (worst from the command
queue's read pointer into the tracker's free flags), and its rtl check
still finds 712 of 5,056 registers and 55 macro inputs that differ. Their
pending rows were updated and the rows that no longer fail removed before
the whole runs.

Whole sign-off runs
-------------------

Both whole runs used ``--record``, so ``runs/signoff.csv`` now holds their
figures. The out-lane's ended::

  SIGNOFF OPEN lmu_out_lane (not signed off): 24 passed; open: mutants, rtl, slack

with DRC, LVS, routing, electrical (every port buffered, no slew miss),
clocks (latency 251 ps, skew 52 ps, port registers within 15 ps), power
(44.6 mW), IR (0.68%, 4.7 mV, against 0.75%), gatesim, coverage, equiv and
crossings passing, hold met (+3.7 ps at FF) and setup open at -24.3 ps
(100 endpoints). Mutants stay at 24 of 30 (80%) and 17 of 20 in control
(85%), and rtl at 712 registers and 55 macro inputs.

The inbound partition's first whole run ended ``SIGNOFF FAIL lmu_inbound:
26 passed; failed: clocks``::

  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 65.837 ps (at most 60), u_entries/entry_addr[681]_reg/CLK; 3 of 7286 pins over
        fail slew/shift/TT: 65.837 ps (at most 60), u_entries/entry_addr[681]_reg/CLK; 3 of 7286 pins over

a0-pass2 passed that check, and this is the first inbound database through
the ECO stage, which routed again the nets of the 171 cells beside its 15
changed ones, clock nets among them; whether those three pins' net is one
of them was not checked. The two items are rows of the pending list, and a
second whole run on the same database ended::

  SIGNOFF OPEN lmu_inbound (not signed off): 26 passed; open: clocks

Setup (+5.0 ps at SS) and hold (+3.5 ps at FF) are met in both modes, and
slack, electrical, rtl (7 of 7), DRC, LVS, routing, power (55.1 mW), IR
(0.70%, 4.9 mV, against 0.75%), gatesim, coverage, mutants (28 of 30, 93%;
20 of 20 in control) and crossings pass; clock latency is 258 ps, skew
75 ps and the port registers lie within 27 ps of the mean.

Flat timing
-----------

``scripts/flat_sta.tcl`` read the out-lane's sign-off netlist and
parasitics (four copies), the inbound partition's final netlist and the
final stage's extracted parasitics, and the top-7 tree with placement
parasitics from ``flow/estimate.tcl`` (signal wires on M5, as the top's
stages estimate them). 1,436 of the top's clock nets have no parasitics in
that estimate. So the top's figures are estimates::

  FLAT STA FAIL: func SS setup -181.3 hold -46.6 ps, ...; func FF setup 84.9
  hold -35.6 ps, ...; shift SS setup 5456.5 hold -21.4 ps, ...; shift FF
  setup 5645.9 hold -28.0 ps, ...

===========================  ==========  ==========  ==========
func (ps)                    top         lanes       inbound
===========================  ==========  ==========  ==========
setup at SS, worst end       -181.3      -57.7       -53.5
setup at SS, inside          -160.7      -24.3       +5.7
hold at FF, worst end        -35.6       -30.0       +3.7
hold at FF, inside           -35.6       +2.9        +3.7
===========================  ==========  ==========  ==========

The worst crossing is now a lane's hold decision (``u_match/slc_dec_hold``)
into the top's command queue of the same slice (-181.3 ps at SS); the
slice requests into the inbound's hold slots, the worst crossing of
a0-pass2 (-166.3 ps), now meet setup at SS. Hold from the slice read data
into a lane's capture flops misses by 30.0 ps at FF, as in a0-pass2 (13.0
ps there), and is not diagnosed. The top's own hold misses are the tree
stage's (see :doc:`top-route`).

Own checks
----------

On the final databases (``scripts/``)::

  SLVT SHARE PASS: lmu_out_lane 1.07% (375 SLVT ... of 34985 placed cells), limit 25%
  SLVT SHARE PASS: lmu_inbound 0.45% (226 SLVT ... of 49993 placed cells), limit 25%
  SPARES PASS: lmu_out_lane spare area 2.59% ... farthest cell 14.0 um ...
  SPARES PASS: lmu_inbound spare area 2.71% ... farthest cell 16.9 um ...
  SCAN FLUSH PASS: lmu_out_lane 6_final (6 chains, 5219 flops checked one by one ...)
  SCAN FLUSH PASS: lmu_inbound 6_final (7 chains, 7286 flops checked one by one ...)
  TIMING RESERVE PASS: lmu_out_lane hold 265.3 ps ..., race 181.9 ps ..., reserve 120.0 ps at SS
  FLOORPLAN FIGURES FAIL: lmu_top: no build/lmu_top/6_final.odb

The floorplan figures print the partitions' utilization (58.4% and 58.0%)
and fail, since the top has no final database. The IR sum and the top's
timing reserve need the top's final database and were not run.

