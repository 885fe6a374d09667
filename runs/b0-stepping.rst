Stepping B0: sources, ECO trials and bench
==========================================

B0 is a metal-only stepping with the two changes that the plan's B0 section
describes: a lane holds a write or upgrade that meets an entry whose install
is sent and not yet acked, and the top lets an install beat leave only while
two adapter credits remain. The A0 sources, constraints and flow stay as
they are, so ``make`` still builds A0. B0's RTL and bench changes are patches
in ``eco/``, which ``make b0-src`` applies to a copy, and the layout change is a
script on each routed A0 database that rewires spare cells only
(``flow/eco_b0.tcl``). The rewired nets are then routed alone in a scratch
session with every other wire held (``flow/eco_b0_route.tcl``) and their
wiring is spliced back (``flow/eco_b0_splice.tcl``). Each changed level has its own sign-off configuration
(``signoff/lmu_out_lane-b0.toml``, ``signoff/lmu_top-b0.toml``) with the locked
limits of its level, a ``[frozen]`` table against its A0 database and goals
of no added, removed, moved or resized cell. The inbound partition has no
change, so B0 takes its A0 database.

.. list-table::
   :header-rows: 1

   * - patch
     - file
     - change
   * - ``b0_lane_sent_write_hold.patch``
     - ``rtl/lane/lmu_lane_match.sv``
     - ``race_next`` is ORed into the D input of ``hold_q``
   * - ``b0_top_install_credits.patch``
     - ``rtl/top/lmu_top_transmit.sv``
     - each pair's valid counts for the pick and the install grant only with ``credits_ge2``, and beat 1's go also needs two credits left after the cycle
   * - ``b0_bench_credit_grants.patch``
     - ``tb/lmu_tb.sv``
     - the credit-deadlock case holds the adapter's credits only after its first grants


The bench's ``a0_credit_deadlock`` case held the adapter's credits before its
first grants had come in, so the LMU never had a credit and stalled in
either stepping. With the bench patch the LMU starts with its three credits:
A0 spends the last on an install beat and stalls (``credit_deadlocks`` 1),
B0 keeps it for the ack flit (0). The A0 bench itself is unchanged and
still lists both errata as A0 behaviour.

.. list-table::
   :header-rows: 1

   * - figure (bench)
     - A0
     - B0
   * - bench runs passed, lane / top configuration
     - 15 of 15 / 15 of 15
     - 15 of 15 / 15 of 15
   * - ``credit_deadlocks``
     - 1
     - 0
   * - ``credit_low_beats`` (install beats that left with fewer than two credits)
     - 106
     - 0
   * - ``races``: requests held / passed
     - 582 / 466
     - 607 / 443
   * - outbound, inbound, one lane, mixed (cycles per line)
     - 2.0, 2.0, 2.0, 2.243
     - 2.0, 2.0, 2.0, 2.243


These come from sign-off's lock, design and bench checks on the lane's and
the top's A0 and B0 configurations (``make b0-bench`` for B0, with the
patches as committed here), and the lane and the top configuration of each
stepping agree. The migration and tracker models (``make model``) gave their
expected result in every run: the three B0 runs pass and both A0 errata
fail as expected.

The ECO stage has run on the routed lanes of runs a0-pass5 and a0-pass7
and, without routing (``B0_ROUTE=0``), on the top's scan-stitched database
and on stand-ins:

.. list-table::
   :header-rows: 1

   * - trial
     - database
     - gates
     - sign-off
   * - lane, routed alone (run b0-lane-3)
     - the lane of run a0-pass7 with its ECO stage
     - 1 (``spare_b0_hold_or2``)
     - SIGNOFF OPEN, 29 passed; as run b0-lane-2, with all ten A0 cuts of the rewired nets kept and one new cut on the OR's output, which ``frozen`` counts; the XOR is empty through M1
   * - top, not routed (``B0_ROUTE=0``)
     - the scan-stitched top (``4_dft.odb``) on the a0-pass7 partitions
     - 15 (3 of the B0 cluster)
     - the rewiring alone: 34 nets rewired, no cell added, removed, resized or moved; not signed off
   * - lane, routed alone (run b0-lane-2)
     - the lane of run a0-pass5 with its ECO stage
     - 1 (``spare_b0_hold_or2``)
     - SIGNOFF OPEN, 28 passed; ``frozen`` passes logic, placement, base layers, pins and outline and counts 1 M1 change (the new V1 cut on the OR's output, enclosed by the pin); the XOR is empty through M1; sign-off setup +2.0 ps and hold +5.2 ps against A0's +2.3 and +5.2 ps
   * - lane, routed (run b0-lane-1)
     - the lane's routed database of run a0-pass5, before its ECO stage
     - 1 (``spare_b0_hold_or2``)
     - ``equiv`` passes; ``frozen`` passes logic, placement, base layers, pins and outline and fails M1 (109 new V1 cuts); the XOR is empty below M1 and finds 131 M1 slivers (0.0245 um2); flow timing -3.5 ps setup against A0's -3.6 ps
   * - lane
     - the lane's global-routed database of run a0-pass5
     - 1 (``spare_b0_hold_or2``)
     - ``frozen`` passes (one logic change, ``u_match.slc_dec_hold_reg``); ``equiv`` against the B0 netlist passes, and fails on the A0 database at that register
   * - top
     - the A0 top's synthesized netlist, unplaced, with a B0 cluster and four grid clusters added
     - 14 (3 of the B0 cluster)
     - ``frozen`` passes but for pins (the stand-in has none); ``equiv`` against the B0 netlist passes, and the A0 netlist fails it at 1,449 registers and the lanes' ``tx_ready``


The top's B0 RTL follows its ECO gate for gate: the pairs' valid flags are
gated ahead of the pick, and beat 1's go is the A0 go ANDed with two
credits left. A first version that gated the install grant itself proved
different in 1,448 registers, because the proof also compares states that
never occur (``credits_ge2`` set with ``credits_ge1`` clear).

On the routed lane, the first ECO stage was not metal-only through M1
(``runs/b0-lane-1.rst``): the detailed route rerouted about a hundred
neighbouring nets, and the spare OR's output got a V1 cut that adds M1
beside its pin. Routed alone, with V1 allowed on each pin only where A0
had a cut or where the pin encloses the cut's M1, the four rewired nets
leave every layer through M1 as A0 drew it (``runs/b0-lane-2.rst``). The
lane's whole B0 sign-off run passes all but ``frozen``, which counts the
one new V1 cut on the OR's output as an M1 change. That item stays in
``signoff/pending``. No routed top existed, so the top's change has not
been routed, and the top has not been through a whole B0 sign-off run.

The bench run ``epoch_reads``, which joined the A0 bench after the figures
above, first failed on B0's top configuration with the default seed (a
release three cycles after a core reset, for a hold the model had dropped)
and with ``+seed=11`` (``CORE_RESETS_BUSY`` reads 0), while A0 passed it.
Both were the two reset faults that the top's reset hold and busy-reset
Gray count then removed in A0 (commits 8ccb2be and 03952db), and with them
``make b0-bench`` passes on both configurations.

