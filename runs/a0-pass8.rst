A0 pass 8: the inbound partition's request registers clocked ahead
=================================================================

The machine that held a0-pass7 and top-21 was replaced, so both partitions
were rebuilt in an empty build folder, each on six threads, side by side.
The out-lane is built by a0-pass7's flow. The inbound partition's tree
stage has one step more, ``flow/cts_port_registers.tcl`` (commit dcfc71f),
which addresses the cause of the top's setup miss on the slice requests
(runs top-21 and a0-inb8).

Cause
-----

The partition's port window lets every input arrive as early as the mean
register arrival: the input delays reference ``at_mean_arrival`` with an
earliest value of 0, and sign-off's ``sdc`` check holds that earliest
value to at most 0. A register behind such a pin that is clocked after the
mean needs hold delay between the pin and its data input. At the fast
corner the hold check adds the 5% late derate on the capture clock, 8 ps
of uncertainty and the flop's hold time, so even a register at the mean
needs about 20 ps of data path there. The 348 registers behind the request
pins were clocked 9 ps after the mean at SS (317.1 against 308.0 ps) and
later still at FF, and hold repair put three to five BUFx2 behind each
request pin. Their 151 ps at SS (``req_addr[19]``) are in the setup value
that the partition's timing view gives the pin, and the top's worst setup
path in top-21 ended there.

The step
--------

Every register whose data input a ``req_*`` pin reaches is moved, in
groups of at most 16 within a 30 um box, to a BUFx4 of its own, fed from
the tree net that arrives no later than 30 ps ahead of the mean less the
buffer's delay and comes nearest to that (20 um counts as 1 ps). A group
still late moves once to an earlier net; a group early by more than 6 ps
gets x4 buffers ahead of its own. The earliest input arrival stays 0, as
the port window requires, and sign-off's port skew (registers on port
paths within 47.15 ps of the mean) bounds the lead.

Trials at the tree stage
------------------------

Each row is the tree stage alone on the same scan database, read from its
log and from an STA session on its database (the hold buffers are the
resizer's ``hold*`` cells in the request pins' fanout; the setup slack is
each request pin's worst path at SS).

======================  =========  =====================  =======  ============  ============
trial                   threads    request registers at   hold     hold buffers  request pins'
                                   SS (mean; range),      buffers  behind the    setup slack,
                                   against the mean       in all   request pins  worst / mean
======================  =========  =====================  =======  ============  ============
no step                 3          +9.1 ps                4,819    893           81.5 / 124.5 ps
lead 35 ps              4          -27.7 (-45.1, -18.7)   4,715    544           106.5 / 162.1 ps
lead 35 ps, ``rx_*``    4          -17.3 (-47.1, +21.4)   5,013    n/r           99.0 / 146.7 ps
too
lead 30 ps (the flow)   6          -27.8 (-40.4, -13.8)   4,752    557           112.3 / 155.7 ps
======================  =========  =====================  =======  ============  ============

(n/r: not read.) With the install inputs ``rx_*`` as well, the 701
registers spread further and the install pins' worst setup slack fell from
54.9 to 38.7 ps, so the step stays on the request pins. About 550 hold
buffers remain behind the request pins: the taps are wire-heavier than the
tree's own leaves, so a register 28 ps ahead of the mean at SS is only a
few ps ahead at FF, where the hold check is made. A step that times its
lead at FF would remove more of them, within the port skew at SS.

The same step on the out-lane
-----------------------------

The out-lane's inputs from the top carry the same cost: its tree stage
left 1,684 of its 4,568 hold buffers behind 470 data pins (``slc_rd_data``,
``dcmd_data``, ``ack_info``, ``slc_req_*``, ``wchk_addr``), three to four
per pin. The step moved all 961 registers behind them, and the hold
buffers fell to 2,552, but the new taps loaded the tree's upper nets and
moved the mean of all registers from 295.4 to 313.2 ps, and the groups
spread from 83 ps ahead of the mean to 5 ps after it, outside the port
skew. Two revisions, correcting each group in passes against the mean as
it then stood and returning registers more than 40 ps early to their
leaves, left a register 47.0 ps early, or one 84 ps late. Neither was
kept: the out-lane is built without the step, and the inbound partition by
the first version.

The inbound partition as built
------------------------------

========================  ==========================  ==========================
figure                    a0-pass7                    a0-pass8
========================  ==========================  ==========================
setup / hold after the    -5.5 / +5.7 ps              -5.9 / +5.7 ps
tree
setup at global route     -6.6 ps                     -2.1 ps
routed, SS setup / FF     -0.4 / +0.3 ps              +0.5 / -0.5 ps, 5 slews,
hold                                                  0 router violations
ECO stage                 12 cells, 281 nets; second  40 cells, 763 nets; its
                          round 64 passes, 206        router lost the access
                          markers                     point of
                                                      g_slot[3].u_slot/
                                                      record_hit[30]_reg/D
                                                      (DRT-1231); second round
                                                      64 passes, 276 markers
after the ECO stage       +5.1 / +4.2 ps (final)      +3.2 / +3.3 ps, 0 slews;
                                                      final +4.7 / +3.3 ps
cells, utilization        49,314, 53.7%               49,252, 53.7%
========================  ==========================  ==========================

The second round's markers stood at 276 from its fifth pass to its 64th,
as a0-pass7's stood at 206. The whole sign-off run (``signoff run
signoff/lmu_inbound.toml -j 8 --record``) on the final database:

  SIGNOFF PASS lmu_inbound: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +3.2 ps and hold +3.3 ps, clock slew 57.1 ps, port skew
36.0 ps (a0-pass7: 33.4 ps) and 0.68% IR drop; sign-off's routing check and
DRC pass. ``record`` wrote its 22 figures to ``runs/signoff.csv`` in place
of a0-pass7's.

The out-lane of a0-pass8 was taken through
the whole flow and sign-off:

  SIGNOFF PASS lmu_out_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup +2.3 ps and hold +5.2 ps, as in a0-pass7 (``record`` wrote its
22 figures to ``runs/signoff.csv``, where they equal a0-pass7's). Its own
checks: SLVT 0.77%, spares 2.81% with every cell within 14.1 um, B0
reserve 313.4 ps (hold) and 201.6 ps (race), scan flush of 6 chains and
5,184 flops, all PASS.

Stepping B0 on this lane (run b0-lane-4: ``make b0-src b0-synth`` and
``make b0-eco LEVEL=lmu_out_lane``, then a whole sign-off run) changed one
spare gate and four nets, routed them with every other net held, and
ended ``SIGNOFF OPEN lmu_out_lane-b0 (not signed off): 28 passed; open:
frozen``, the ``frozen`` check again counting the one new V1 cut
(``b0_hold_0``, VIA12 new at 61.263 56.475) as an M1 change. The GDS XOR
(``scripts/gds_xor.py``) finds all 23 layers through M1 equal.
