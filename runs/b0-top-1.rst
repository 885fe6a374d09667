B0 top 1: the install-grant change on the routed top
====================================================

Run b0-top-1 took the top's B0 change (an install beat leaves only while
two adapter credits remain) onto the routed A0 top of run top-16, with the
B0 lanes of run b0-lane-3 and the A0 inbound partition of a0-pass7:
``make b0-eco LEVEL=lmu_top B0_TOP_ROOT=build B0_THREADS=3``. The rewiring
used spare cells only::

  eco_b0: lmu_top change grant: 15 spare gates (spare_77_nor2_0, spare_b0_grant_or2, spare_77_nor2_1, spare_77_or2, spare_77_nand2_1, spare_b0_grant_and2, spare_77_and2, spare_73_or2, spare_73_and2, spare_77_nand2_0, spare_73_nor2_1, spare_76_or2, spare_77_inv1, spare_b0_grant_ao21, spare_76_and2), 35 nets rewired
  eco_b0: no cell added, removed, resized or moved

The scratch session that routes the 35 rewired nets with every other net
held stopped after its first round with 17 markers, all V1 cut shorts at
the pins of spare cluster 77, for example against ``spare_77_tie_lo`` at
(209.00, 175.34) um and ``net7160`` at (207.59, 175.95) um::

  Error: eco_b0_route.tcl, 324 eco_b0_route: the router left violations, listed in build/b0/lmu_top/5_eco.drc.rpt

These are the crowded inputs that the route script's pin-access rule was
written for (run b0-lane-3): cuts of different nets closer than two M2
landings allow on one track, which the router cannot all keep. The stage
writes no database with markers on it, so there is no B0 top layout, XOR
or sign-off from this run.

Not run: the splice, the final stage, GDS, ``make b0-xor`` on the top,
the top's B0 sign-off, and its flat timing, reserve, scan and four-state
runs.
