Top-24: the top on a0-pass8's routed partitions, with port buffers sized by distance
====================================================================================

Top-24 is the whole top rebuilt from synthesis on the routed partitions of
run a0-pass8 (``make -f flow/top.mk top-final top-views``, eight threads, in
the build folder). Its flow is that of commit aa5ea26 with two changes,
both committed during the run:

* the global-route stage's GRT-0183 fallback repairs slew again in each new
  session (f18d198). The error did not come in top-24, so the first session
  repaired and routed as in top-21;
* the placement stage sizes each input port's buffer by its farthest load,
  a BUFx6f beyond 30 um and a BUFx16f beyond 80 um (208 of 2,463 port
  buffers), where every input had a BUFx2 (part of 9128b4f; the port-cone
  step of that commit came after top-24's placement).

By stage, at SS (setup) and FF (hold), on each stage's own parasitics:

===========================  =============================  ==============  ========================================
stage                        setup (ps), worst / total       hold (ps)       other
===========================  =============================  ==============  ========================================
placement (ideal clock)      -63.7 / 4,525.7                 n/a             2,463 port buffers, 56.8% of the L
tree, after repair           -105.3 / 14,815.2               +8.1 (FF)       port registers -28.2 to +14.7 ps
global route                 -85.2 / 6,618.4                 -23.5 SS        540 slews
after slew repair there      -85.2 / 6,616.5                 -26.4 FF        727 cells new or resized, 43 slews
routed (extracted)           -70.0 / 6,827.7                 -18.8 / -23.8   452 slews, 9 router violations at the cap
after the ECO stage          -69.5 / 7,064.9                 +11.2 / -2.8    83 cells new or resized, 1,525 nets; 9 shorts
final database               -69.5 / 7,083.0                 +11.2 / -2.8    60,049 cells, SLVT 2.8%
===========================  =============================  ==============  ========================================

The router's 9 violations, before and after the ECO stage, are shorts of
``slice3_wr_data[133]`` and ``[145]`` with lane 3's obstruction, via stacks
from M2 to M6 at its east edge (x = 400.4 to 400.7 um), as in top-21:
those wires run from their flops in the strip to the south edge through
the 4.8 um between lane 3 and the die's edge. The 452 slews of the routed top stay
through the ECO stage, which repairs hold only at the top: 424 of them are
the inputs of repair buffers, on wires that the detailed router laid longer
than the global route that the repair timed.

The ECO stage's script was edited in the build's checkout while the stage
ran (a trial branch, since taken out again). The stage reads its script as
it goes, so it stopped on a broken line after writing ``5_eco.odb`` and the
figures above, before its timing report's path listings. The database is
complete; the final stage and the GDS were then made from it by
``make -f flow/flow.mk ... -o build/lmu_top/5_eco.odb gds``, since the
committed placement and tree stages had changed meanwhile (top-25).

The request paths into the inbound partition are gone from the tree
stage's worst paths: with a BUFx16f at the port the wire over the lane
no longer runs from a BUFx2 (plan, Inputs across the lanes). The worst
path is now ``slice0_rsp_ready`` into slice 0's command unit (-105.3 ps),
which crosses lane 0 twice: from its port at (9.7, 0.5) um to an AND2 and
an AND3 of slice 0's response unit in the strip at (92, 170) um, and back
to the command unit's ``entry_ahead`` registers at (30 to 38, 1 to 6) um.
By total, the largest group is ``u_inbound/wr_valid`` into the command
units' entry registers (248 endpoints, down to -47.6 ps), whose wire from
the inbound partition to slice 3's command unit takes 195.6 ps over lane 3.

Two trials on top-24's tree database (``5_cts.odb``, estimate parasitics,
three threads) gave the changes of run top-25:

========================================  =====================  ==================
trial                                     worst setup (ps)       total (ns)
========================================  =====================  ==================
tree stage as written                     -105.3                 14.8
a second setup repair, legalized          -103.6                 3.9
the same with the AND3 moved and the      -33.8                  0.73
AND2 copied beside the port
========================================  =====================  ==================

The tree stage legalizes its repair with displacements of up to 1,500
sites and 300 rows, which moves buffers from where the repair timed them;
a second repair on the legalized placement takes most of the total back.

Sign-off
--------

``signoff run signoff/lmu_top.toml -j 4 --out build/signoff/lmu_top-24``
(no ``--record``): ``SIGNOFF FAIL``, 26 passed; failed: slack, record;
open: routing, ir, electrical. DRC, LVS, gate simulation, mutants and the
bench pass.

* setup, func SS: -69.5 ps at 490 of 19,839 endpoints, 7.2 ns in all,
  worst ``u_lane3/slc_rel_tag[5]`` into slice 3's response entries (top-21:
  -111.6 ps, 25.1 ns);
* output setup: -15.1 ps at 2 endpoints, ``slice2_wr_data[130]`` from its
  write-data flop;
* hold, func and shift FF: -2.8 ps at one endpoint, ``spare_27_flop1/QN`` to
  ``spare_58_flop1/SI``, a scan hop between two spare flops that has no
  pending row, so the check fails;
* slews: 452 at SS, 127 at TT, 99 at FF;
* IR: VDD 2.30% at the inbound partition, as in top-21;
* routing: the 9 shorts above;
* record: the recorded setup figure is top-21's, and top-24 was not
  recorded.

Trial: slew repair in the ECO stage
-----------------------------------

A copy of the ECO stage with ``repair_design`` (slew and capacitance,
5% margins) ahead of its hold repair ran on top-24's routed database on
two threads. It made 385 cells new or resized and unrouted 3,675 nets for
rerouting, and was stopped in the reroute's first pass, after about two
hours, to free the cores; it gave no figure.
