B0 lane 2: only the rewired nets routed, M1 as A0 drew it
=========================================================

Run b0-lane-1 left M1 changed in two ways: its detailed route moved about
a hundred neighbouring nets, and the new V1 cut on the spare OR's output
put M1 beside the pin. We now route the rewired nets alone. The rewiring
(``flow/eco_b0.tcl``) is unchanged and ran on the lane of run a0-pass5 with
its ECO stage, the database that A0 signed off. It writes the rewired
database and its DEF. A scratch session (``flow/eco_b0_route.tcl``) reads
that DEF, makes every other net special with its wires as special wires,
and routes the four rewired nets. ``flow/eco_b0_splice.tcl`` then copies
their wiring into the rewired database. ``make b0-eco
LEVEL=lmu_out_lane`` runs all three, the final stage and the GDS.

::

    eco_b0_route: 34346 nets held as special wiring (718313 shapes), 4 to route
    eco_b0_route: spare_b0_hold_or2/A (1 place) for its V1 cut: {61101 56619}
    eco_b0_route: spare_b0_hold_or2/Y (8 places) for its V1 cut: {61263 56475} {61263 56511} ...
    eco_b0: 4 nets routed with every other net held: 10 V1 cuts kept where A0 had them, 1 new with M1 inside the pin

Held wiring alone did not settle the pin access, since the router picks
its own access points. With nothing else in its way it moved the tie net's
cuts and put the OR output's cut on the end of a horizontal bar again
(61.245, 56.475 um), where the enclosure stands 11 nm out of the pin. So
the scratch session blocks V1 around each M1 pin of the rewired nets and
leaves holes only where A0 had a cut on that pin, or, on a pin without
one, where the 18 by 22 nm enclosure lies inside one of the pin's bars on
an M2 track. The OR's two inputs take over the cuts that their tie net had
in A0, the other pins keep theirs, and the output gets a new cut on its
vertical bar at (61.263, 56.475) um. The splice refuses an M1 wire or patch
and any cut that is neither in its A0 place nor enclosed by its pin.

The first whole sign-off run on this layout failed ``routing`` and ``drc``
on the race net (``MuxGate$206482``), which runs about 86 um from its
driver to the race flop and the spare OR and was routed anew:

::

    fail rules/Corner_Spacing/M2: 2 ...: net3378 and u_match/...MuxGate$206482 at 60.977 74.925 um, ...
    fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (60.98, 74.92)

The router keeps the plain spacing to special wiring but not the 20 nm
corner spacing of M2 and M3, and OpenROAD's ``check_drc`` in the scratch
session finds nothing either. On the spliced database, among regular nets,
it finds the four markers. The splice now runs that check around the
rewired nets, and each marker on one of them becomes a keep-out on its
layer for another routing round (up to three). The lane routed clean in
the second round, and the rewiring, both rounds and the splices took 5
minutes on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - b0-lane-1
     - b0-lane-2
   * - A0 database
     - the routed lane before its ECO stage
     - run a0-pass5 with its ECO stage
   * - nets rerouted (``frozen``)
     - 180
     - 4
   * - ``frozen`` layer/M1
     - 109 new V1 cuts
     - 1 new V1 cut
   * - GDS XOR through M1
     - M1: 131 slivers, 0.0245 um2
     - no difference on 23 layers
   * - routing
     - 67 min, 3 threads
     - 2 rounds, 5 min with the check, 4 threads
   * - setup / hold at FF, flow SDC (A0)
     - -3.5 / 4.7 ps (-3.6 / 4.7)
     - +2.1 / +5.2 ps (+2.1 / +5.2)
   * - setup / hold at FF, sign-off (A0)
     - not run
     - +2.0 / +5.2 ps (+2.3 / +5.2)
   * - whole sign-off
     - not run
     - SIGNOFF OPEN, 28 passed, ``frozen`` open

With the keep-outs, the whole run (``signoff run
signoff/lmu_out_lane-b0.toml --record``) passed every check but
``frozen``, whose M1 item reads:

::

    fail layer/M1: 1 changes: b0_hold_0 (VIA12 new at 61.263 56.475)
    GDS XOR PASS: lmu_out_lane: 23 layers through M1 equal

An XOR of the upper layers finds V1 different in that one cut only
(61.254 to 61.272, 56.466 to 56.484 um). So the check counts a new via
that has an M1 layer as an M1 change, even though its enclosure lies
inside the pin and the M1 mask is unchanged. We have left this as a
question about the check, with the row in ``signoff/pending``. Within the
check as it stands, the only way to pass is for A0 to carry a V1 cut
already on every spare output that B0 may use, with a short M2 stub laid
before A0's detailed route. In this lane that is 744 spare gate outputs
that have no wire today. A0 has not been changed.

Not run: the top's ECO with this method, since no routed top exists, and
``scripts/timing_reserve.tcl`` on the B0 lane. Both splice checks were
seen to fail on their cases (``make b0-splice-case``: a cut 18 nm off its
place, and 26 markers where the spare output's net is laid over the tie
net). The held clock nets keep their own spacing rule in A0, but the
scratch router held the rewired nets only to the LEF's spacing from them,
as sign-off's ``routing`` check also does.

Run again with sign-off 1.6d
----------------------------

Run b0-lane-2r ran the whole B0 sign-off of the lane again with sign-off
1.6d, on the same B0 database and in an output folder of its own. The
verdict is unchanged (``SIGNOFF OPEN``), and the ``frozen`` check still
reads the same single change::

    fail layer/M1: 1 changes: b0_hold_0 (VIA12 new at 61.263 56.475)
