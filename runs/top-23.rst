Top-23: the top on a0-pass8's partitions, to the global route
==============================================================

Top-23 is a trial of the top on the partitions of run a0-pass8, whose
inbound partition clocks its request registers 30 ps ahead of the mean
(see a0-pass8). It ran while those partitions were still being routed, so
it takes their timing views from the global-routed databases
(``TOP_PARTITION_STAGE=5_grt``: the views carry the partitions' trees and
global-route parasitics, not their detailed routes), on three threads
beside them, and it stops at the global-route stage
(``make -f flow/top.mk top-final FLOW_ROOT=... TOP_PARTITION_STAGE=5_grt
TOP_FINAL_TARGET=grt FLOW_THREADS=3``, flow of commit 9a5e654). It is a
trial: the flow pins eight threads for the top, and no detailed route or
sign-off run was made of it.

Tree stage
----------

==========================  ======================  ===========================
figure (after repair)       top-21                  top-23
==========================  ======================  ===========================
SS setup, worst / total     -83.4 ps / 38.1 ns      -81.9 ps / 9.4 ns
FF hold                     -0.9 ps                 +6.2 ps
port registers              within 47.15 ps         -18.9 to +14.0 ps
worst path                  slice0_req_addr[19] to  slice0_rsp_ready to
                            u_inbound/req_addr      gen_slice[0].u_command/
                                                    entry_ahead[3][3]
==========================  ======================  ===========================

The request paths into the inbound partition are no longer the worst: the
total negative slack fell by three quarters, and the worst path is now one
of the top's own, from the slice response-ready input through the response
and command units of slice 0. It ends at a register reached 470 ps after
the clock edge at SS with the early derate, against the input's reference
of 552 ps with the late one, so the 5% derates on 550 ps of tree take about
55 ps of it. Two large buffers on it (148 ps and 92 ps) carry the wire from
the port strip to the strip above the lanes.

The core reset synchronizer's tap (commit 9a5e654) found no tree net
within 40 um that arrived early enough: the best gave 2.4 ps, so the
register went back to its leaf and the output-setup path behind it is as
in top-21.

Global-route stage
------------------

On the global route's parasitics, before the slew repair there: setup
-80.0 ps at SS with 7.8 ns in all (top-21: -99.7 ps; top-22 -37.4 ps and
2.0 ns), hold -9.8 ps at SS and -19.0 ps at FF, left to the ECO stage.

The slew repair inside the incremental route then stopped on the router's
``GRT-0183`` (heap underflow during 3D maze routing) on ``dcmd_data[63]``,
during the repair itself, as in top-22 (where it stopped at the end of the
incremental route). The stage was changed twice and run again each time on
the same tree database at the same thread count, so that the error recurs
at the same point, which it did both times:

1. Commit c40be39 caught the error in the repair and at the end of the
   incremental route, kept and legalized what the repair had made, and
   routed the whole top again in the same session. That route aborted in
   the router after 16 congestion rounds (``std::vector`` index assertion
   in ``FastRouteCore::mazeRouteMSMDOrder3D``, signal 6), so the router's
   state after the failed incremental route cannot be trusted. (That
   commit's message says the rerun did route; it did not.)
2. The stage now writes the repaired and legalized database
   (``5_grt.repaired.odb``, 26 cells new or resized before the error) with
   its report lines, and runs its own script again in a second session
   (``TOP_GRT_REROUTE``), which routes that database whole and writes the
   stage's reports and ``5_grt.odb``. The first session's log shows
   ``incremental route with slew repair stopped (GRT-0183) after 26 cells
   new or resized; the repaired top routed whole in a second session``.
   The second session routed the repaired top in 17 congestion rounds
   (20 min 52 s on three threads) to no overflow and wrote the stage's
   database and reports: setup -76.6 ps at SS with 6.7 ns in all, hold
   -4.0 ps at SS and -13.6 ps at FF, port registers -25.6 to +18.3 ps from
   the mean. The stage no longer stops, but the repair ended after 26 of
   its cells, so 578 pins still break the slew limit at the stage's end
   (top-21: 40 after the repair). A repair that the router's error cannot
   cut short, for instance on the global route's parasitics outside an
   incremental route and before the second session's whole route, would
   keep both.
