Top placement trials
====================

After the clock tree of run top-13 the top read -179.0 ps of setup at SS,
and the tree stage's repair could not mend it. Its worst paths cross the die
between a lane's slice pins and the inbound partition's pins. We rebuilt the
top's placement and tree stages several times on the same inputs to find
the placement these paths need: the a0-pass5 partition views that top-13
used (copied, not rebuilt), the fitted wire RC of ``flow/top_rc.tcl``, four
threads, and the scripts of commit ccccdef with one change per trial. Every
trial is judged at the tree stage's report (``5_cts.rpt``), after its
repair, on the placement estimate.

Our rebuild of commit ccccdef matched top-13 exactly through placement
(48,206 cells, -162.3 ps, TNS -50.1 ns) and through the tree stage's
``before repair`` lines (-299.6 ps). Its repair step was lost, because the
tree script was edited while the stage was still reading it, so top-13's own
report stands for the baseline below.

What top-13 showed
------------------

The two worst groups were the release tags of lane 2 into slice 2's
response merge and the inbound partition's write valid into slice 3's
command queue:

::

   263.5  263.5   clock network delay (propagated)
   420.0  683.5 v u_lane2/slc_rel_tag[2] (lmu_out_lane)
    95.7  779.2 v wire19540/Y (BUFx16f_ASAP7_75t_SL)         (282.8, 143.6)
   182.0  961.1 v place14689/Y (BUFx24_ASAP7_75t_SL)         (201.3, 308.6)
   108.9 1070.0 v gen_slice[2].u_response/place14687/Y       (180.0, 168.2)
   ...
  -179.0   slack (VIOLATED)

The tag leaves the lane's south edge at (285.1, 13.0) um and ends in the
merge at about (175, 170) um, a straight route of about 270 um, but its
second buffer stood in the RX gap, 140 um north of the merge. A replay of
the placement stage showed why: that buffer was left over the adapter notch
at (274.9, 308.5) um, and the legalizer moved it to the nearest free row. In
the same step 285 cells moved more than 20 um, up to 147.7 um, every one of
them from over the notch, the inbound partition or the band of lanes, where
the top has no rows. Repair at the tree stage sizes and adds buffers but
does not move these back.

The write valid leaves the inbound partition 520 ps after its clock pin, at
(68.4, 203.0) um, and slice 3's queue sat under lane 3 at y = 6 um, 437 um
away. Three buffers took 310 ps of that wire.

Where the slice units sit
-------------------------

A slice's response merge takes release tags from its lane's south edge
(lane x 76 to 90 um) and from the inbound partition's south edge (partition
x 85 to 125 um), both 350 to 420 ps after the partition's clock pin, and
spends about 400 ps in its tag tables and queue. For slice 3 the two pin groups are
430 um apart, and each side can afford about 300 um, so the merge must stand
in the strip between them. The plan's floorplan table puts the response
merges in the port strip, which cannot close for slices 2 and 3. The placer
already puts them in the strip (x = 113, 150, 175 and 281 um in top-13),
and the plan's table now says so. The
command queues stay in the port strip under their lane, and with the detours
gone their write paths close to within 16 to 38 ps (below).

Forcing the units elsewhere did not help. Trials 1 and 3 seeded every
queue and merge in the strip, on the route halfway between its lane's pins
and the inbound's, with the write banks moved into the strip's lowest
quarter to make room. Both read far worse after placement, because each
merge also has same-cycle paths to its slice's ports: the request valid
and the reset go through ``req_fire`` into the merge's ready counts, and the
response ready goes through the pass count into the command queue. With the
merge in the strip and the ports at the die's edge these paths cross the
lane twice.

Trials
------

===========================================  ==========  ===========  ==========  ============  =========
trial                                        placed      placed TNS   tree, WNS   tree, TNS     failing
                                             WNS (ps)    (ns)         (ps)        (ns)          endpoints
===========================================  ==========  ===========  ==========  ============  =========
top-13 (baseline)                            -162.3      -50.1        -179.0      -113.4        1,802
1: units seeded in the strip, tree regions   -498.6      -415.9       -636.1      -612.5        stopped
                                                                      (before
                                                                      repair)
2: keep-out move, tree regions               -61.1       -3.3         -69.5       -11.8         600
3: trial 2 and the units seeded in pairs     -445.1      -343.8       stopped     stopped
4: trial 2 and stronger timing weights       -56.6       -1.1         -92.5       -2.8          278
===========================================  ==========  ===========  ==========  ============  =========

The tree figures are the ``after repair`` lines at SS. Failing endpoints
are counted on the tree stage's database at SS with the flow SDC. Trials 1
and 3 were stopped once their placement read that far behind, so they have
no figures after repair. Hold at FF met after the tree in trials 2 and 4
(+7.1 and +8.6 ps).

The keep-out move (trial 2) is what helped. Ahead of each legalization in
the placement and tree stages, every cell over the notch, the inbound
partition or the band of lanes goes to the point just outside that area
which lies nearest to the other pins of its nets
(``flow/top_keepout.tcl``). The largest legalization move fell from 147.7
to 2.6 um, placement gained 101 ps, and the tree stage 110 ps. Commit
ad59a03 holds this move with the tree regions, and a rerun of that commit
gave trial 2's figures to the last digit, after placement and after the
tree.

Trial 4 reweighted the timing-critical nets at five overflow points
(79, 64, 49, 29 and 20%) with a weight of up to 5, against two points and
the default weight. TNS fell to a quarter of trial 2's, but the worst path
lost 23 ps, because one slice request bit ran 430 um unbuffered to the
inbound partition. One setup miss also appeared at FF (-47.3 ps, ``scan_out[32]``
driven from slice 3's command queue across the die). It is not in the flow.

Worst groups after the tree stage's repair, by endpoint:

=====================================================  ==========  ==========  ==========
group (worst slack, ps)                                top-13      trial 2     trial 4
=====================================================  ==========  ==========  ==========
response queue entries from the lane's release tag     -179.0      -34.7       -13.8
command queue addresses from the inbound write valid   -174.8      -37.7       -15.2
inbound request pins from the slice request ports      -159.5      -35.7       -95.7
command pass counts from the slice response ready      -170.4      -61.0       -87.1
slice read ready ports from the core reset             -103.9      -58.0       met
scan outputs                                           (not read)  -49.1       -80.9
=====================================================  ==========  ==========  ==========

Clock at the port registers
---------------------------

After top-13's tree, 13 port registers were 47 to 67 ps after the mean,
beyond the specification's port skew limit of 47.15 ps. All were RX flops
(``u_receive/rx_data`` bits and ``rx_src_die[1]``) in the RX gap at
x = 192 um, y = 204 to 248 um. The taps' regions north of the strip were
one, so a group of 56 pins held these flops together with flops west of and
above the inbound partition (sinks from (62.4, 204.3) to
(192.1, 351.7) um). Its tap ended at (127.3, 329.7) um, its branches ran
round the partition, and the tree builder reported 200 um of wire a sink
against 22 um for the next tap. The tree stage now splits the rows north of
the strip into the RX gap, the column west of the partition and the rows
above it before grouping. In trials 2 and 4 the port registers read -16.5
to +18.3 ps and -21.1 to +13.5 ps from the mean after repair, none beyond,
and the latest top register came in at 534.7 ps against top-13's 610.5 ps.

Pins and register stages
------------------------

Both need a partition rebuild or an RTL change, so they are only noted
here. The inbound partition's write pins (``wr_valid``, ``wr_ready``,
``wr_slice``, ``wr_beat``, ``wr_addr``, ``wr_entry``) sit at the west end of its
south edge (partition x 3 to 10 um). In the middle of that edge the queues
of slices 0 and 3 would lie about 320 and 360 um from them, against 244 and
437 um now. The lane's release and decision pins (``slc_rel_``,
``slc_dec_hold``) would save the lane's height, 130 um, on the merge's lane
side if they faced the strip, though the lane's own timing would have to
be checked. The write valid also leaves the inbound partition about 210 ps
after its registers' clock, so it is not taken straight from a flop.

The interface specification gives releases no cycle count, so a register
stage on the release inputs of the merge (tags, outcomes and end masks
together) is allowed by the specification, though the merge must then
reserve one more slot. A stage on the pass count into the queue delays a
read's offer by a cycle after a pass, which keeps the read-after-pass rule.
The slice request into the inbound partition has no such freedom, because
the t+3 contract takes it into the partitions' input flops in the cycle it
is accepted.

Not tried or not run
--------------------

Regions and fences were not tried, since the placer diverges with a region
in this database (GPL-0304, noted in ``flow/top_place.tcl``). The
global-route stage legalizes its repair buffers too and does not yet use
the keep-out move. It was not run here, nor were routing, extraction or
sign-off. The remaining groups above (the slice request path, the pass
count, the reset to the read ready ports and the scan outputs) are open.
