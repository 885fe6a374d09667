Top: channels without rows, a taller strip, and global route
============================================================

Run top-7 rebuilt the top from the frozen RTL (commit 32bd1a9) on the
partitions of a0-pass3, whose hand-off views were written from their
global-routed databases (``TOP_PARTITION_STAGE=5_grt``), with the flow of
commit c11400e. It was the first top to be judged at global route with the
router's layer range fixed and the floorplan changed for what the earlier
probes showed.

What the earlier probes showed
------------------------------

Probes on the top-5 and top-6 trees (:doc:`top-tree`) overflowed in two
places. Over the partitions, the global router gave M7 no capacity at all:
with M7 as the top routing layer it blocks that layer over a block whose
layer below is obstructed, and the partitions own M1 to M6. A probe on the
top-6 tree in an earlier session (its logs were not kept) counted 1,187,033
derated M7 tracks, about the area outside the partitions, and 126,312 of
overflow in all. Beside the lanes, the placer and repair had filled the
channels along their whole height (the committed top-6 picture shows it),
and two cells at the same height in two channels can only be joined across
a lane, where the top has no horizontal layer: M7 is vertical, and M8 and
M9 carry power.

Changes (commit c11400e)
------------------------

* Global route takes M2 to M8, with M8's capacity set to nothing, so that
  M7 keeps its tracks over the partitions; the detailed router stays on M2
  to M7. Derated M7 resources went from 1,187,033 to 1,997,161.
* Every row between the lanes' south and north edges is removed, so the
  channels and the columns at the die's east and west edges hold no cells;
  wires still run up the channels and over the lanes on M7. A placement
  blockage was tried first and failed the placement check (``DPL-0033``,
  4,990 end caps and taps inside it).
* The strip is 52 um instead of the plan's 40 um, since the logic that sat
  in the channels now sits in it. The bounding box grows from 375.84 um to
  401.76 um; the plan leaves the strip's height to global route.
* Repair puts buffers along long wires, over the lanes too, and the nearest
  row can lie 70 um away, so legalization at the top may move a cell 81 um.
  With the default limit, 21 buffers stayed unplaced (``DPL-0036``).
* Placement and the tree estimate the top's signal wires on M5
  (19 ohm/um). With the platform's 32 ohm/um, fitted to blocks of short
  wires, the placed top read 274 ps on one 300 um span of
  ``slice3_req_addr`` and -236.2 ps in all.
* After the tree, the scan chains are reordered by clock arrival, in 6 ps
  windows from the latest to the earliest (``flow/scan_reorder.tcl``).
* Hold repair is called again while it gains (``flow/top_hold.tcl``).

Figures
-------

===================================  ================================
figure                               top-7
===================================  ================================
bounding box                         401.76 um
strip                                53.19 um (y 147.69 to 200.88)
channels                             11.83 um
rows removed beside the lanes        499
cells after placement                44,189 (LVT 42,293, RVT 1,830,
                                     SLVT 66)
placed setup WNS before / after      -122.6 / -50.2 ps (TNS -113.8)
repair, after legalization
tree: top registers                  8,527, arrival 437.3 to 589.0 ps
                                     (median 470.9) after repair
tree: partitions' latest register    -7.7 to +1.8 ps against the top's
                                     median
setup after the tree, before /       -186.1 / -19.4 ps (TNS -43,587 /
after repair                         -405.6)
hold at FF after the tree            -49.9 ps (TNS -10,149.5), 83 hold
                                     buffers
===================================  ================================

The scan reorder cut the hops into a clock more than one window later from
75 to 187 in each full chain (5 in the ring chain of 203 flops) to 0 or 1.
Chain 31, which ran 19,154 um as stitched by location, now runs 5,381 um,
and chains 38 and 39 got shorter too; the other six grew from 1,665 to
2,583 um to 2,945 to 4,270 um. The one late hop left in a chain is its first, from the flop
nearest the scan input.

Hold after the tree
-------------------

The stage's single call of ``repair_timing -hold`` stopped after one pass
(``RSZ-0064``) with 83 buffers and 2,409 endpoints failing. Counting the
failing ends on the written database at FF: 446 are receive and command
flops behind input ports, about 20 are scan inputs (seven of them at spare
flops, which the tree clocks up to 120 ps after the median), and 11 are
other data pins. The input ports are budgeted against the mean register
arrival, so a port flop clocked late needs delay on its input. A second
call on the same database went on (825 endpoints, 31 ps worst left, at
``gen_slice[0].u_command`` flops behind ``cmd_ready``), and a third, with
``-allow_setup_violations``, met hold at both corners but left setup at
-155.2 ps at SS (the stage's own report after repair read -19.4 ps), so
that option is not used. The flow now repeats the
call while the fast corner's hold TNS falls by more than 1%, and the
stage's report lists each call. The top-7 tree was built before that
change.

Global route
------------

A probe of the stage's router settings with five rounds of congestion
iterations, on the top-7 tree, ended in 33 minutes with congestion
(``GRT-0115``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1261383        262990           20.85%             3 /  0 / 66
  M3             2204457        530898           24.08%             1 /  2 /  4
  M4             1895222        449147           23.70%             5 /  0 / 201
  M5             1820952        378957           20.81%             1 /  2 /  7
  M6             1288694        176392           13.69%             5 /  0 / 390
  M7             1997161        183297            9.18%             0 /  2 / 10
  Total         10467869       1981681           18.93%            15 /  6 / 678

That is 678 in all, against 27,038 (13,451 horizontal, 13,587 vertical) in
the two-round probe of top-5. Of it, 349 lies in the strip at x = 150 to
200 um, beside the notch's inner corner where the plan puts the strip's
busiest point, 94 in the strip at x = 250 to 300 um, and 167 in gcells of
no horizontal capacity just inside the lanes' north edges, on nets of the
lanes' north pins and of slice 1's write data. No gcell is over by more
than 5 tracks.

The stage itself (``flow/top_grt.tcl``, fifty rounds) ran on three threads
beside the partitions' runs from 15:07 to 17:58 through all fifty rounds,
printed no overflow figure between them, then took the non-default rule off
a clock net (``GRT-0273``) and began another fifty rounds; it was stopped
there, with no database written. The stage's repair on global-route
parasitics has therefore not run on top-7. Two things remain before a
detailed route: an overflow that the router clears in few rounds (a wider
strip beside the notch's inner corner, where 349 of the probe's 678 lie,
and pin gcells inside the lanes' north edges), and the stage's run time,
which a route with fewer rounds and the probe's overflow map would judge
sooner.

Not run on the top: detailed route, the ECO stage, GDS, views and a whole
sign-off run.
