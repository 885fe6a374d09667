A0 first pass, fourth part repeated: the partitions rebuilt on a new machine
===========================================================================

The build folder of runs a0-pass4 and top-9 did not survive a change of
machine, so run a0-pass4r rebuilt both partitions from the frozen RTL
(commit 32bd1a9) with the flow of commit 8eadd84, each on six threads
beside the other, as a0-pass4 did. The one difference in the flow is the
ECO stage, now on for the inbound partition (``ECO_lmu_inbound := 1`` in
``flow/flow.mk``).

Repeatability
-------------

Every figure that the stages report before detailed routing equals
a0-pass4's, for example the global-route stage's (``5_grt.rpt``)::

  lmu_out_lane  slow max: worst slack -28.7 ps, tns -529.7 ps
                fast min: worst slack 9.7 ps, tns 0.0 ps
  lmu_inbound   slow max: worst slack -8.8 ps, tns -18.1 ps
                fast min: worst slack 4.3 ps, tns 0.0 ps

Both detailed routes ended with no violation. They took 1 h 57 min (out-lane)
and 2 h 27 min (inbound) on this machine, against 42 and 55 minutes in
a0-pass4 on the same thread count; the router's first iteration alone took
42 minutes on the out-lane. The machine is slower, not the design
different: the out-lane's final report again reads -49.6 ps of setup and
+6.8 ps of hold at FF, 35,212 cells and 59.2% utilization.

Out-lane sign-off
-----------------

The whole run (``signoff run signoff/lmu_out_lane.toml -j 4 --record``)
ended as a0-pass4's did::

  SIGNOFF OPEN lmu_out_lane (not signed off): 26 passed; open: slack; ...
  setup_slack_ns=-0.047676 hold_slack_ns=0.006795 power_mw=44.051

Inbound ECO stage
-----------------

The ECO stage (``flow/eco.tcl``) on the extracted routed inbound partition::

  eco: 15 cells new or resized, 378 nets unrouted for rerouting, 0 cells removed
  eco: 52060 of 52077 fill and decap cells back in place
  [INFO DRT-0267] cpu time = 08:10:05, elapsed time = 01:32:48, ...
  after eco: slow max: worst slack 4.6 ps, tns 0.0 ps
  after eco: fast min: worst slack 3.5 ps, tns 0.0 ps
  after eco: 0 slew and 0 capacitance violations

Its router ended with no violation. The hold miss (-1.5 ps at one scan
input in a0-pass4's sign-off) and the two port-buffer slews are repaired
on the flow's own extraction. The same stage, run on four threads on the
a0-pass4 database before the machine change, gave +3.5 ps of hold and no
slew, and the whole sign-off run on that result recorded +4.96 ps of setup
and +3.51 ps of hold (``runs/signoff.csv``); its verdict line was in an
output folder that the machine change did not keep. The inbound
partition's whole sign-off run on this pass's ECO result had not ended when
this record was committed.
