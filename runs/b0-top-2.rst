B0 top 2: pin access at the top's spare clusters
================================================

Run b0-top-2 took the top's B0 change again onto the routed A0 top of run
top-16 (the a0-pass7 partitions), with the B0 lane rebuilt from the
a0-pass7 lane in the same build folder. The lane came out as in run
b0-lane-3 (10 A0 cuts kept, 1 new), and its abstract equals A0's. The
scripts of commit 38fba2a first gave the same 17 markers as run b0-top-1,
11 V1 cut shorts, 3 cut spacings and 3 M2 end-of-line keep-outs, all at
spare clusters 77 and 73.

Cause
-----

The V1 cut shorts are the router's cuts through the V1 obstructions that
the route script puts around each rewired pin. Three causes put them
there.

The first is a cut with no way out. ``spare_77_nor2_0/A`` (``net7160``)
has its A0 cut at (207.621, 175.851) um on the lower horizontal bar of
the pin, where the 18 by 22 nm enclosure stands out of the pin, so the cut
cannot move. In A0 the tie net joined it on M2 to ``spare_77_nand2_1/B``
at 207.495 um and to ``spare_77_nor2_0/B`` at 207.693 um. After the
rewiring those two cuts belong to ``b0_grant_3`` and ``u_transmit/$58y``,
and the three M3 tracks between them (207.585, 207.621 and 207.657 um)
carry held wires of ``net15359``, ``u_ack_queue/net11032`` and
``u_ack_queue/$abc$151252$new_n1232``. No wire can leave that cut.

The second is the pin-access rule of commit 38fba2a. It lets an enclosed
A0 cut move only when another net's A0 cut sits within 59 nm on the same
track. ``spare_77_and2/B`` and ``spare_77_ao21/A1`` have enclosed cuts
whose neighbours on the track are 162 and 234 nm away, but those
neighbours shared the tie net's M2 in A0 and now serve other nets. The
router cut through the obstruction on both pins, further down each bar.

The third is the router's pin access, which stops at three access points
a pin. On the spare outputs these lie on an M3 track at the edge of a
bar. There the enclosure stands out of the pin and the obstructions cover
them. The preferred point of ``spare_73_and2/Y`` is at (0.207, 0.045) um
in the cell, on the bar's edge, and the router's cuts on ``b0_grant_2``,
``b0_grant_8`` and ``b0_grant_10`` sit at such points.

A fourth fault had not yet been reached. The two pair-valid inverters in
the merges (``pair_valid[0]`` and ``[1]``) lose their only load to the
spare NOR and OR gates. The router draws nothing for a net without a load,
and the route script stopped on the missing wire. Their A0 cuts also
stand out of the pins, so dropping them would change M1.

Fix
---

``flow/eco_b0.tcl`` now puts the inputs of each commutative spare gate
(and the AO21's A1 and A2) in the order that puts the most neighbouring
A0 cuts of a track on one net. At cluster 77 it swaps the inputs of
``spare_77_nor2_0`` and ``spare_77_nand2_1``. ``u_transmit/$58y`` then
takes both cuts at 207.495 and 207.621 um, joined on M2 as the tie net
was, and ``net7160`` takes the cut at 207.693 um, under the tie net's old
M3 track::

    eco_b0: inputs swapped on spare_77_nor2_0 spare_77_nand2_1
    eco_b0: 14 of 30 neighbouring A0 cuts on a track share a net

``flow/eco_b0_route.tcl`` also offers the other enclosed places to a pin
whose enclosed A0 cut is parted from its neighbour on the track (the next
A0 cut came from the same A0 wire and now serves another net). The router
now gets ten access points a pin, so the bars' centres are among them. A
net left without a load keeps its A0 cut with 38 nm of M2. A pin whose
unmovable A0 cut the router still could not reach is written to
``5_eco.stubs``, and in the next round its cut stays as such a stub, held
clear by an M2 obstruction, while the net reaches the pin elsewhere.

With the swap, the parted rule and ten access points, the first round
ended with one marker instead of 17, after 64 passes and 24 minutes of
detailed routing on three threads::

    eco_b0_route: 780 V1 obstructions around 157 pins, 317 holes
    violation type: Cut Short
        srcs: obstruction:  net:spare_73_tie_lo
        bbox = (190.5120, 174.7620) - (190.5300, 174.7800) on Layer V1

The tie cell's output ``spare_73_tie/L`` has its A0 cut at (190.521,
174.915) um on the top bar, with the enclosure out of the pin, and the
router took the obstruction on the bar's foot rather than that cut. We
have not found why. A0's own geometry there is clean (``check_drc`` on
the A0 database in that box finds nothing), and the held
``spare_73_flop0_qn`` ends 35 nm east of the A0 landing. The second round
keeps that cut as a stub and opens the bar's five centre places. It
converged more slowly (30 markers after 50 passes, 5 after 61) but ended
clean after 64 passes. Four nets were left without a load and kept their
A0 cuts as stubs: ``pair_valid[0]``, ``pair_valid[1]``, ``net23235`` and
the B0 cluster's tie net, whose three spares are all in use. The splice
then found no M1 change, and the corner-spacing check among the real nets
found 8 markers on M3, the scratch router's known blind spot (run
b0-lane-2)::

    eco_b0_route: spare_73_tie_lo keeps its A0 V1 cut at 190521 174915 with an M2 landing
    eco_b0_splice: net7160: Corner Spacing on M3 at 172098 167501 172116 167501, kept out in the next round
    eco_b0_splice: 8 markers on the spliced nets, route again

A third round with those 8 keep-outs converged more slowly still (13
markers after 54 passes) and was stopped there, so the top's B0 has not
come through the loop.

.. list-table::
   :header-rows: 1

   * - figure
     - b0-top-1 (scripts of 38fba2a)
     - b0-top-2, first round
     - b0-top-2, second round
   * - spare gates, nets rewired
     - 15, 35
     - 15, 35 (two input orders swapped)
     - 15, 35
   * - pins with more than one place, holes
     - 17, 246
     - 35, 317
     - 36, 321 (``spare_73_tie/L`` stubbed)
   * - router markers after 64 passes
     - 17 (11 cut shorts, 3 cut spacings, 3 end-of-line keep-outs)
     - 1 (cut short at ``spare_73_tie/L``)
     - 0
   * - splice
     - not run
     - not run
     - M1 unchanged; 8 M3 corner-spacing markers, kept out in a third round (stopped at 13 router markers after 54 passes)

On the a0-pass7 lane, the new route script (without the stub round, which
the lane never reaches) routed the lane's four nets as before: 10 A0 cuts
kept, 1 new and 0 removed, clean in the second round after the same four
corner-spacing keep-outs. ``make b0-splice-case`` still sees the splice
refuse both spoilt inputs.

Not run or failed
-----------------

The third round was stopped, so no B0 top database exists yet, and the
final stage, the GDS,
``make b0-xor`` on the top and the top's B0 sign-off have not run.
``make b0-stub-case``, which must see the splice refuse the top's wiring
with its stubs dropped, needs that database and has not run. The second
and third rounds were run by hand from the first round's marker (the
``make b0-eco`` loop with its stubs file kept), and a fresh ``make b0-eco
LEVEL=lmu_top`` has not been run with the stub round in it. The
input swap was not run on the lane, where the spare OR's two input cuts
lie on different tracks and no swap can gain. The stub's enclosed places
include one 18 nm from the stub's own cut on the same track, which the
route script should leave out.
