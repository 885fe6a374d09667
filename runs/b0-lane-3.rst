B0 lane 3: the lane's B0 on the a0-pass7 lane
==============================================

This run rebuilt the lane's B0 on a fresh A0. The A0 lane is the one of
run a0-pass7, built from commit c4a25c1 with its ECO stage. Its
``5_eco.odb`` is the start of the rewiring, and its ``6_final.odb`` and
``6_final.gds`` are what the ``frozen`` check and the GDS XOR compare
against. The B0 scripts are those of commit 38fba2a, run as ``make b0-src
b0-synth`` and ``make b0-eco LEVEL=lmu_out_lane B0_THREADS=3``.

The rewiring is the same as before. One spare gate (``spare_b0_hold_or2``)
takes the hold term and ``race_next`` and drives ``hold_q``'s D input, and
four nets are rewired. The scratch session held the other 34,346 nets as
special wiring and routed the four in two rounds. The first round left the
same four corner-spacing markers on the race net (``MuxGate$206482``) as in
run b0-lane-2, and the second routed clean with them kept out. Rewiring,
both rounds and the splices took about ten minutes on three threads.

::

    eco_b0: lmu_out_lane change hold: 1 spare gates (spare_b0_hold_or2), 4 nets rewired
    eco_b0: 4 nets routed with every other net held: 10 V1 cuts kept where A0 had them, 1 new and 0 removed with M1 inside the pin
    GDS XOR PASS: lmu_out_lane: 23 layers through M1 equal

Pin access
----------

The route script had been changed to let a V1 cut move to any track place
inside its pin, as long as A0's cut on that pin was enclosed by the pin.
The aim was the case where a spare's inputs had their A0 cuts side by side
on one M2 track for the tie net and then belong to different nets. On this
lane that version moved six of the ten A0 cuts for no gain:

::

    eco_b0: 4 nets routed with every other net held: 4 V1 cuts kept where A0 had them, 7 new and 6 removed with M1 inside the pin

M1 was still unchanged (the XOR passed), but V1 changed in 13 places
instead of one. We now offer the other places only to a pin whose A0 cut
is enclosed and crowded, which means that a cut of another net sits less
than 59 nm from it on the same M2 track. Two M2 landings of 28 nm need
31 nm between their ends, so such a pair cannot both stay. No pin of the
lane's change is crowded, so every A0 cut stayed where it was and only the
OR's output got a new cut, as in run b0-lane-2. The top's change is where
crowding occurs (the AO21's A2 and B inputs are 54 nm apart), and that has
not been routed yet.

The splice now also checks every A0 cut that the new wiring drops. Its M1
enclosure goes with it, so it must lie inside a pin. ``make
b0-splice-case`` saw the splice refuse both bad inputs. With every cut
moved 18 nm west it stopped on the new cut and on the dropped one at the
driver of the hold term, whose A0 enclosure stands out of its pin. With
the OR's output laid over the tie net it found 26 markers and wrote no
database.

::

    eco_b0_splice: M1 would change: ...MuxGate$206482: V1 cut at 30627 111555 with M1 outside its pin
    A0's V1 cut at 60381 56745 removed with M1 outside its pin
    eco_b0_splice: 26 markers on the spliced nets, route again

Sign-off
--------

``signoff run signoff/lmu_out_lane-b0.toml -j 2 --out
build/signoff/lmu_out_lane-b0.b0lane3`` ended::

    OPEN  frozen       6 of 7 items passed, 100 s
            fail layer/M1: 1 changes: b0_hold_0 (VIA12 new at 61.263 56.475)
    SIGNOFF OPEN lmu_out_lane-b0 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

``equiv`` proved the layout against the synthesized B0 RTL, and the goals
of no added, removed, moved or resized cell passed. ``frozen`` still
counts the new V1 cut on the OR's output as an M1 change, although its
enclosure lies inside the output pin and the XOR finds M1 unchanged. The
``tool:`` row in ``signoff/pending`` stays, now naming this run.

.. list-table::
   :header-rows: 1

   * - figure
     - b0-lane-2
     - b0-lane-3
   * - A0 lane
     - a0-pass5 with its ECO stage
     - a0-pass7 with its ECO stage
   * - spare gates
     - 1
     - 1
   * - nets routed (``nets_rerouted``)
     - 4
     - 4
   * - V1 cuts kept, new, removed
     - 10, 1, none counted
     - 10, 1, 0
   * - GDS XOR through M1
     - 23 layers equal
     - 23 layers equal
   * - setup at SS, sign-off (A0)
     - +2.0 ps (+2.3)
     - +2.0 ps (+2.3)
   * - hold at FF, sign-off (A0)
     - +5.2 ps (+5.2)
     - +5.2 ps (+5.2)
   * - verdict
     - OPEN, 28 passed
     - OPEN, 29 passed

The A0 figures in brackets come from the whole sign-off run of the
a0-pass7 lane, which passed. The flow's own report on the B0 database
(``6_final.rpt``) reads the same slack as A0's, +2.1 ps at SS and +5.2 ps
at FF.

Not run or failed
-----------------

``make b0-xor`` passed the lane and then failed on the top, since no B0
top exists (``build/lmu_top/6_final.gds is missing``). The crowded case of
the pin access has not met a real input. ``scripts/timing_reserve.tcl``
and the other own checks were not run on the B0 lane, and ``make
b0-bench`` was not run again. The sign-off run's ``bench`` check passed
all 15 runs on the B0 sources.
