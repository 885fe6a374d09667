Top-10: the top's flow after top-9's findings
=============================================

Changes against top-9 (commit 9b38e64):

- M5 supply-strap ends that stopped within 1 um of a partition's south edge
  are cut back to 1 um below it, with their vias and the M6 and M7 pads in
  the removed piece (``flow/top_strap_ends.tcl``: 160 straps, 403 vias), so
  that the partitions' pin wires are not shorted to them (top-9's router
  shorts and its M4, M5 and V4 DRC at the inbound's south edge);
- the M5-to-M8 supply vias are cut at most four rows deep
  (``add_pdn_connect ... -max_rows 4``), which shortens their M6 pads from
  1.536 to 0.396 um (top-9's 869 M6.W.2 places);
- a port buffer on every switching top port that meets anything but a
  buffer, partition pins and flop inputs included (3,464 port buffers);
- the global-route stage uses per-layer resistance and capacitance fitted
  by ``scripts/rc_fit.py`` to top-9's extraction, and repairs a second time
  after its incremental route.

First attempt (lost)
--------------------

The first attempt ran on the routed a0-pass4 partitions' views, twelve
threads, until the global-route stage's first repair round, and was then
lost with its machine. Its stage reports, read while it ran:

=========================  =========  =========
figure                     top-9      top-10
=========================  =========  =========
setup WNS, placed          n/a        -2.1 ps
setup WNS after the tree   -6.6 ps    -3.8 ps
hold at FF after the tree  -15.9 ps   -0.9 ps
global-route overflow      0          0
global-route time          62 min     14.5 min
top registers' clock, GRT  572.8 ps   median 456.6, latest 542.1 ps
=========================  =========  =========

Early-view repeat (top-10e)
---------------------------

With the partitions being rebuilt (run a0-pass4r), the same flow (commit
8eadd84, plus ``flow/write_def.tcl`` honouring ``FLOW_BUILD``) was started
in a build folder of its own on views written from the partitions'
global-routed databases (``TOP_PARTITION_STAGE=5_grt``; no GDS, clock
latency from the global route's estimate), three threads to placement and
eight from the tree on. Placement::

  worst slack max -19.3
  worst slack min 11.6
  utilization 50.4% (cells, taps and partitions over 128324 um2 of the L)
  cells 45651: LVT 43824, RVT 1790, SLVT 37 (0.1%)
  install grant: worst setup slack 539.7 ps ... (B0 needs 120)
  port buffers: 3447

and the placed global-route estimate ended with no overflow (M3 at 20.4%
the fullest). Its tree stage was running when this record was committed.
The detailed route, where the strap-end and M6-pad changes are judged,
has not run in any attempt of top-10.
