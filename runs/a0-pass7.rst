A0 pass 7: both partitions rebuilt from an empty build folder
=============================================================

The machine that held a0-pass5, a0-pass6 and top-15 was replaced, so run
a0-pass7 rebuilt both partitions from commit c4a25c1 in an empty build
folder, each on six threads, side by side. Synthesis, placement, scan, the
tree, global route and detailed route gave the same figures as before, to
the picosecond and the cell:

=============================  ======================  ======================
figure                         lmu_out_lane            lmu_inbound
=============================  ======================  ======================
cells placed                   27,837                  42,039
setup / hold after the tree    -0.7 / +7.1 ps          -5.5 / +5.7 ps
setup at global route          -8.7 ps                 -6.6 ps
routed, SS setup / FF hold     -3.6 / +4.7 ps          -0.4 / +0.3 ps
ECO stage                      19 cells, 485 nets      12 cells, 281 nets
=============================  ======================  ======================

The out-lane's ECO stage converged as in a0-pass5, and its whole sign-off
run ended ``SIGNOFF PASS lmu_out_lane: 30 passed``, its ``record`` check
among them: every main figure lies within 2% of a0-pass5's row in
``runs/signoff.csv`` (setup +2.3 ps, hold +5.2 ps, clock slew 33.7 ps,
port skew 19.8 ps, IR 0.71%).

The inbound partition's ECO stage did not converge
---------------------------------------------------

The inbound's ECO stage made the same 12 changes and unrouted the same 281
nets as in a0-pass6, but its router stopped in its third pass on a pin it
could no longer reach::

  [ERROR DRT-1231] Pin u_entries/entry_tag\[135\]_reg/SE does not have access point
  eco: round 1: u_entries/entry_tag\[135\]_reg/SE had no access point, its cell's nets are routed again

The stage's second round then ran all 64 passes and ended with 206
markers, none cleared after the fourth pass (39 M1 and 114 M2 spacing
markers, 14 shorts). Most markers pair a net of the clock tree with a rail
or an ICG: ``clknet_0_core_clk`` against VDD beside the root buffers,
``u_writer/beat_clk`` against VSS at the beat gate, and the entry gates'
``gated_clk`` nets. These nets carry the tree's spacing rules
(``CTS_NDR_0``, ``CTS_NDR_3``).

The stage unroutes the nets of every cell within a micron of a changed
one, clock nets included, so our first reading was that those clock nets
could not be rerouted beside the rails. A second attempt on a copy kept
the neighbours' clock nets routed (255 nets unrouted instead of 281). It
met the same DRT-1231 on the same pin in the same pass, and its second
round stuck at 212 markers, again mostly clock nets against rails, among
them nets it had not unrouted (``delaynet_14_core_clk``). So the markers
come with the second detailed route of the session, not with the nets the
stage unroutes, and that change was not kept.

A third attempt, at four threads, was killed by the kernel's
out-of-memory handler (18.9 GB) beside a top ECO trial, and was not run
again.

Sign-off of the partitions as built
-----------------------------------

The whole sign-off runs read the databases that the flow wrote, the
inbound's with the 206 router markers in it:

::

  SIGNOFF PASS lmu_out_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS lmu_inbound: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's ``routing`` check (the technology LEF's rules, opens and
shorts) and the kit's DRC deck found none of the router's markers on the
inbound partition. Every main figure equals a0-pass6's (setup +4.6 ps,
hold +3.7 ps, clock slew 59.2 ps, port skew 33.4 ps, IR 0.68%, 49,314
cells), so a0-pass6's database most likely carried the same markers,
which its record did not count. Why the router's second session reports
tree nets against the rails where the LEF rules and the deck see nothing
was not settled. It stays a weakness of the ECO stage: the router's own
count is not a check we can rely on when it restarts.

==============================  ======================  ======================
whole sign-off                  lmu_out_lane            lmu_inbound
==============================  ======================  ======================
verdict                         PASS, 30 passed         PASS, 29 passed
setup WNS, SS                   +2.3 ps                 +4.6 ps
hold WNS, FF                    +5.2 ps                 +3.7 ps
clock slew / port skew          33.7 / 19.8 ps          59.2 / 33.4 ps
static IR drop                  0.71%                   0.68%
utilization                     53.7%                   53.7%
placed cells                    34,506                  49,314
==============================  ======================  ======================
