A0 pass 14: both partitions from synthesis on the answer-time and record-aging mends
===================================================================================

The lane's answer records now age on a count of their own that runs only
out of reset and restarts only at a power-up reset (ae09633, 05feb02), and
the inbound partition lets a landing's answer leave within 2,052 cycles of
its beat 1 or drops it (63bdeef, 6806601). Both partitions' RTL changed, so
both were run again from synthesis with the flow of a0-pass13, on eight
threads (lane) and six (inbound): ``make -f flow/flow.mk LEVEL=... grt``,
then ``route eco final gds views``. The lane's RTL is that of 05feb02 and
the inbound partition's that of 6806601; the top's own RTL changes of the
same pass (line groups, acb7c85; ack flits in turn, 1cfb454) are outside
both partitions. A first start of each on the RTL before the last change
(ae09633 for the lane, 63bdeef for the inbound partition) was stopped in
detailed routing and started again from synthesis.

Where it stands
---------------

=================================  ==================  ==================
figure                             lmu_out_lane        lmu_inbound
=================================  ==================  ==================
synthesized cell area              5,344 um2           7,035 um2
                                   (flow stat)         (flow stat)
placed: setup WNS, utilization     +5.4 ps, 47.9%      +2.7 ps, 50.1%
tree: hold buffers                 3,266               3,255
tree: setup WNS / TNS              -2.5 / -2.5 ps      -1.8 / -4.7 ps
global route: setup WNS / TNS      -13.3 / -40.4 ps    +7.5 / 0 ps
global route: hold (FF)            +5.2 ps             +4.2 ps
global route: overflow             0                   0
routed: setup WNS / TNS (SS)       -13.3 / -140.2 ps   -16.1 / -85.9 ps
routed: hold (FF)                  -0.6 ps             -6.3 ps
=================================  ==================  ==================

Lane
----

At global route the lane missed by 13.3 ps, on the same five paths as in
a0-pass12: ``tx_ready`` into the enables of the send queue's clock gates,
whose clock arrives 162.5 ps at SS against 301.1 ps for the port's
registers. The gates' new placement cost the 13 ps that a0-pass13 had won,
and as the ECO stage's setup repair had closed the routed misses of
a0-pass13, detailed routing started with it. Routed, the lane read
-13.3 ps (TNS -140.2 ps), 46 endpoints, and -0.6 ps of hold at FF.

The ECO stage resized 17 cells (11 threshold swaps) and left -3.6 ps on
one gate enable, with 3 hold buffers and 611 nets to reroute. Its first
router round stopped on ``DRT-1231`` (no access point for
``u_tracker/g_entry[3].tag_q[13]_reg/SE``); the second, with that cell's
nets routed again, ended with no violation. The threshold-voltage round
swapped 73 cells to SLVT (-4.2 to +3.4 ps), and the final stage reads:

=================================  ==================
figure                             lmu_out_lane
=================================  ==================
setup WNS at SS (final, flow)      +3.0 ps
hold WNS at FF (final, flow)       +4.3 ps
cells                              36,922
SLVT share                         1.9% (702 cells)
utilization                        52.6%
routed cells (fill aside)          5,345 um2
die                                94.28 x 136.62 um (12,881 um2)
=================================  ==================

The lane's whole sign-off run on this database (``signoff run
signoff/lmu_out_lane.toml -j 3 --record`` at f7f4f83) ended ``SIGNOFF
FAIL`` with 27 checks passed, the die area open (its ``signoff/pending``
row) and ``gatesim`` failed on one item: the ``random`` run on the routed
netlist, with every initial fill::

    BENCH FAIL tag 14 completed before its old home was invalidated (cycle 4658)

The same run passes on the RTL and on the synthesized netlist. With the
routed lane and the RTL lane side by side on the same inputs, their outputs
agree in every cycle after the power-up reset reaches the lane, and the RTL
lane in the routed lane's place fails the same way. The routed netlist only
changes the order in which the simulator runs the bench's blocks in one
cycle, which all draw from one random stream, so from cycle 4,363 on the
run plays other traffic. In it, a planned 60-cycle round trip with
``ACK_TIMEOUT`` = 4 reached the adapter 70 cycles after beat 1, behind
install beats and ack packing, and the lane completed ``TIMEOUT``, which
the interface specification allows (Migration in a lane: an answer is
taken up to ``ACK_TIMEOUT`` x 16 - 4 cycles after beat 1 and may find the
migration timed out after that). The bench's reference model expected
``MOVED``; the RTL bench failed the same way with ``+seed=4``. Commit
cb84f9f makes the model take such an ack as late, and the ``random`` run
passes on the RTL with seeds 1 to 6. A second whole run, on the bench of cb84f9f (``--out
build/signoff/lmu_out_lane.r2``), ends::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF OPEN lmu_out_lane (not signed off): 28 passed; open: goals

with setup +2.7 ps at SS, hold +3.9 ps at FF and +19.0 ps at SS, clock
slew 45.7 ps, port skew 34.4 ps, IR 0.69%, DRC and LVS passing, and only
the die area open (12,881 um2, its ``signoff/pending`` row).


Inbound partition
-----------------

The inbound partition met setup and hold at global route (+7.5 ps,
+4.2 ps). Routed, it read -16.1 ps (TNS -85.9 ps) and -6.3 ps of hold at
FF, with 2 slew misses. The ECO stage moved 8 capture registers of failing
input paths behind 5 clock buffers and 7 clock pins of landing entry 11's
gated net (65.4 ps of slew at SS) to a buffer of their own, resized 25
cells (21 threshold swaps) and added 18 hold buffers; its router routed
964 nets clean in its first round. It left +1.0 ps of setup and -14.2 ps
of hold at FF on scan inputs behind the moved clock pins, which the
second round, hold only, mended with 14 buffers (362 nets, routed clean
in one round). The final stage reads:

=================================  ==================
figure                             lmu_inbound
=================================  ==================
setup WNS at SS (final, flow)      +0.3 ps
hold WNS at FF (final, flow)       +2.0 ps
cells                              49,764
SLVT share                         0.4% (190 cells)
utilization                        54.0%
routed cells (fill aside)          7,127 um2
die                                126.14 x 126.09 um (15,906 um2)
=================================  ==================

Its whole sign-off run (``signoff run signoff/lmu_inbound.toml -j 3 --record``,
started at f7f4f83) ends ``SIGNOFF PASS`` with 28 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS lmu_inbound: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================
sign-off figure                    lmu_inbound
=================================  ==================
setup WNS at SS                    +0.8 ps
hold WNS at FF / SS                +2.0 / +16.4 ps
clock slew / port skew             49.3 ps / 37.4 ps
static IR drop, VDD / VSS          0.64% / 0.69%
worst slew                         298 ps at SS (320)
coverage, lines / branches         99.6% / 98.4%
mutants, all / control             27 of 30 / 20 of 20
=================================  ==================

.. figure:: ../doc/images/lmu_inbound_a0pass14_final.png
   :width: 50%

   The inbound partition's final layout (flow/picture.py on its final DEF).

.. figure:: ../doc/images/lmu_out_lane_a0pass14_final.png
   :width: 40%

   The lane's final layout.

Stepping B0 on this lane (run b0-lane-6)
-----------------------------------------

``make b0-eco LEVEL=lmu_out_lane`` rewired the spare OR of the hold change
on a0-pass14's lane (4 nets). In each of the first three routing rounds the
splice found one or two corner-spacing markers on M2 or M3 between the tie
net's new wire and A0 shapes, each kept out in the next round, and the
stage stopped after its third. With six rounds (``B0_ROUNDS``, 1a033d7) the
fourth spliced clean. The final stage reads +3.0 ps at SS and +4.3 ps at
FF, as A0, and ``scripts/gds_xor.py`` finds all 23 layers through M1 equal
to A0's. The frozen check counts the same three kinds of V1 cut as in
b0-lane-5 (its ``tool:`` row in ``signoff/pending``). A first whole sign-off run failed its gate-level check for want of the B0
synthesized netlist (``make b0-synth`` had not been run) and on the bench
fault above. The second, after ``make b0-synth`` and on the bench of
cb84f9f, ends ``SIGNOFF FAIL`` with 27 checks passed: setup, hold, the
bench, the gate-level runs (24 of 24) and the mutants pass, ``frozen`` is
open on its ``tool:`` row, and ``goals`` fails on the die area alone::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 12881 (at most 11900)

B0 keeps A0's die, so this is the A0 lane's listed miss; the B0 level had
no row for it in ``signoff/pending`` until after this run, and the run was
not repeated with the row.

The top on this RTL (run top-26)
--------------------------------

``make -f flow/top.mk top-final TOP_FINAL_TARGET=grt`` on the partitions'
views above placed the top: 65,221 cells, 58.7% of the L, and a setup WNS
of -435.6 ps at placement (TNS -171.9 ns), with slews up to 685 ps in
slice 1's command unit, whose line-group counts (acb7c85) are new. The
scan stage then stopped::

    Error: dft.tcl, 291 dft: no flop for the B0 change grant (tx_valid_q)

since synthesis now names that register ``busy_reg`` (the transmit unit
drives its ``busy`` output from it). Commit 3d4c9db takes either name. The
run was started again from the scan stage with it; meant to be stopped for
time, it went on through the tree stage (-367.1 ps of setup at SS after repair, TNS -118.2 ns, and -135.6 ps
even at FF; hold repaired), into global route, where it was still running
extra iterations against overflow when it was stopped for the end of this
pass. Its worst paths were not read.
