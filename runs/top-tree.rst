Top: clock tree on the partitions' early views, and the late paths it showed
===========================================================================

The top's tree was built by ``flow/top_cts.tcl`` on the placed top, with the
partitions as hand-off views written from their global-routed databases
(``TOP_PARTITION_STAGE=5_grt``). Those views carry the partitions' own tree,
so the top sees their real clock-to-output and insertion delay: 274.2 ps for
the out-lane and 258.7 ps for the inbound partition at SS. Each partition's
clock pin is hung from the trunk at the foot of the centre channel and
delayed so that its latest register lands on the median of the top's own
registers. The LEF pins of these views equal those of the placed views, so
the placement stayed valid.

Run top-5a took the top-4 placement (RTL 5a76963) through the tree. Before
repair the worst path ran from the inbound's ack pins through the ack queue's
due flags, the final arbiter and the pair merge into a lane's ``tx_ready``::

   195.2  195.2   clock network delay (propagated)
   455.9  651.1 v u_inbound/ack_tx_die[2] (lmu_inbound)
   ...
    59.4 1201.7 v u_lane0/tx_ready (lmu_out_lane)
  -229.3   slack (VIOLATED)   (after repair)

The ack pins sit at the west end of the inbound's south edge (x = 59 um) and
the transmit bank under the notch's corner (x = 190 to 250 um), so a single
cycle held the partition's output, a 130 um wire and about 550 ps of the
top's logic. Placement had not shown it, because the placed views had no
clock latency. The ack queue now takes the inbound's acks through a two-slot
register stage whose ready is a flop (commit a0239c2), so the path starts
at a top flop beside the queue. The acks reach the queue one cycle later,
which the bench's figures absorb (mixed destinations 2.243 cycles a line
outbound, 2.257 inbound).

With the stage, run top-5 placed at -38.9 ps and reached -50.5 ps after the
tree and repair. All its remaining misses start at input ports budgeted at
40% of the cycle. The worst ones end at the clock-gate enables of a slice's
command queue, whose gate clock arrives 308 ps after the edge against a
median of 437 ps for the flops behind it::

   380.0  819.5 ^ input external delay
    14.8  834.3 ^ slice0_cmd_ready (in)
   ...
     0.6 1223.9 ^ gen_slice[0].u_command/gen_entry[2].u_entry_gate.u_icg/ENA
   308.4 1251.4   clock network delay (propagated)
   -50.0 1173.4   library setup time
   -50.5   slack (VIOLATED)

An entry's clock gate now opens on any offered command, taken or not, and
the entry loads its exact next state, which may be its present one (commit
821a934). That removes ``cmd_ready`` from every gate enable (run top-6).
After the tree, top-6 misses by -17.3 ps, from ``slice1_cmd_ready`` through
the queue's shift select into the entries' address flops, and the placed
misses, the lanes' releases into the response merge (-30.2 ps), were
repaired. Selecting the shifted entry last, as the response merge does,
is the next step there.

=================================  ============  ============  ============
figure                             top-5a        top-5         top-6
=================================  ============  ============  ============
RTL                                5a76963       a0239c2       821a934
placed setup WNS / TNS (ps)        -8.0 / -12.0  -38.9 / -64.7 -30.2 / -468.1
cells after placement              44,932        45,070        45,308
top registers on the tree          8,521         8,537         8,551
top registers' arrival, median     436.2 ps      440.1 ps      441.0 ps
setup WNS / TNS before repair (ps) -334.1 /      -193.3 /      -150.3 /
                                   -153,452      -52,613       -49,742
setup WNS / TNS after repair (ps)  -229.3 /      -50.5 /       -17.3 /
                                   -4,109        -625          -1,929
failing ends after setup repair    20 at -228.4  3 at -37.5    3 at -20.0
(before hold repair)
hold at FF after repair (ps)       -9.8          -9.7          -12.6
hold buffers inserted              7,716         6,608         6,120
=================================  ============  ============  ============

Hold repair added 6,100 to 7,700 buffers. The worst endpoints that the
repair logs name are scan inputs (``SI``), and the top's registers spread
over 127 ps (389 to 516 ps in top-5), since the gated branches were brought
to the median with whole buffers of about 30 ps; how the buffers divide
between scan hops and functional paths was not counted. They make up 15% of the top's cells and
sit in the strip, where routing is shortest.

Global routing was probed on the top-5 tree with the stage's layer
settings and congestion allowed. With 50 rounds of congestion iterations it
had not finished after 70 minutes on four threads and was stopped; with two
rounds it ended (``GRT-0115``, routing finished with congestion) with 13,451
horizontal and 13,587 vertical overflow summed over the 20,000 gcells that
its report lists. The horizontal overflow lies in the strip between the
lanes and the inbound partition, worst beside the centre channel (x = 160 to
180 um, y = 120 to 220 um) and over lane 2's north end (x = 240 to 280 um).
The vertical overflow lies over the lanes, where M7 is the top's only layer.
Counting the nets whose pins lie on both sides of the centre line
(x = 190 um) on the top-5 placement gives 1,941, twice the plan's 950. Of
those, 295 come from the low pair merge and 269 from slice 2's response
merge, which joins pins at the lane's south edge and at the inbound's south
edge and so spreads along the strip, and about 800 are repair buffers' nets.
The strip's derated horizontal capacity at that line is about 1,900 tracks,
and the port strip along the south edge adds about 560. The stage's first
setting, a smaller adjustment over the strip alone, underflowed (GRT-0113)
at the partitions' edges and gave those gcells 65,530 tracks, so the stage
now sets the layers whole. Detailed routing of
the top has not started: the flow's rule is to start it only with no
overflow and timing nearly met, and neither holds.

Not run on the top: global route to completion, detailed route, GDS, views
and a whole sign-off run.
