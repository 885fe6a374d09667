Top 9: the top on the a0-pass4 partitions, with a resistance-aware global route
================================================================================

Run top-9 built the top from the frozen RTL (commit 32bd1a9) in an empty
build folder, with the synthesis script of a0-pass4 and the routed
partitions' hand-off views of that run, on the flow of commits adcbcdb to
the commit of this record. Placement, scan and the tree ran on eight
threads, detailed routing and the stages after it on twelve. Changes
against top-8:

* The global route uses resistance-aware layer assignment
  (``global_route -resistance_aware``), which lifts the nets with the least
  slack onto the upper layers. In top-8 the tree's estimate (every signal
  wire on M5) read -10.6 ps and the global route's parasitics -448.0 ps on
  the same placement, with slews up to 1,150 ps, so the router's layers had
  made the loss.
* The stage reports the clock arrivals on the global route's parasitics
  (the top's registers and each partition's clock pin), before its repair
  and at its end, beside the tree stage's estimate.
* Hold repair on the global route's parasitics runs only with
  ``TOP_GRT_HOLD=1``: in top-8 its first call printed no progress in 40
  minutes. Hold is repaired by the tree stage.
* Detailed routing of the top is capped at 24 router passes
  (``flow/top_route.tcl``), and the top takes ``ECO=0``.

A probe on the partitions' global-routed views (``TOP_PARTITION_STAGE=5_grt``)
ran the same scripts up to global route first. Its route ended with no
overflow after 46 min 52 s on four threads, and the stage then stopped on a
fault of the new clock report (it named the partitions by a pattern that
also matched a top cell, ``u_lane0_reset/...``), so the probe gave no timing;
the report now walks the block's instances.

Placement and the tree
----------------------

===================================  ================  ================
figure                               top-8             top-9
===================================  ================  ================
cells after placement                44,236            44,050
placed setup WNS                     -11.7             -2.2
install grant after placement        +498.3 ps         +503.9 ps
spares                               2.58%, 22.8 um    2.71%, 23.1 um
scan chains                          8 x 1,062-1,063,  8 x 1,065-1,066,
                                     ring 215          ring 207
tree: top register arrival at SS     404.4 to 545.3    430.6 to 548.4
setup after the tree                 -10.6 (TNS -62.7) -6.6 (TNS -18.5)
hold at FF after the tree            -8.6 (TNS -8.6)   -15.9 (TNS -51.2)
===================================  ================  ================

The tree stage's hold repair took the fast corner's hold TNS from
-29,409.1 to -4,651.4 and then -56.0 ps in two calls, and a third call
gained nothing.

Global route
------------

The route ended with no overflow after 62 minutes on eight threads (23
gcells over capacity after ten rounds, 11 after twenty, 4 after thirty)::

  Total         11813809       2011000           17.02%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 01:01:57

On its parasitics, before any repair, the clock arrivals stayed close to the
tree's estimate: the top's registers at a median of 432.5 ps (455.3 ps
after the tree), the partitions' clock pins at 170.0 to 180.4 ps (173.6 to
208.0 ps). ``repair_design`` then found 1,028 slew violations and put 1,767
buffers on 994 nets, and setup repair started at -31.8 ps (699 endpoints,
against -360.9 ps and 2,360 endpoints in top-8) and ended with every
endpoint met::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -31.845 |    -5385.6 |    -5954.6 |    699 | u_lane1/done_ready
    final |      13 |     189 |        3 |      0 |     4 |    -0.0% |    0.134 |    -5113.4 |        0.0 |      0 | gen_slice\[3\].u_response/entry_tag\[2\]\[2\]_reg/D

After legalization of the new buffers (at most 6.0 um) and the incremental
route, the stage's report read::

  slow max: worst slack -118.5 ps, tns -16281.5 ps
  slow min: worst slack -13.5 ps, tns -66.9 ps
  fast max: worst slack 67.9 ps, tns 0.0 ps
  fast min: worst slack -26.5 ps, tns -460.6 ps

with slews up to 730.8 ps again (``gen_slice[2].u_write/port_buffer_119013096/A``)
and the top's register clocks at a median of 455.4 ps and a maximum of
572.8 ps (432.5 and 496.2 ps before the repair). The incremental route
laid the nets of moved cells, clock nets among them, on longer or more
resistive paths than the first route, and so undid much of the repair, as
it did to the out-lane's hold in a0-pass4. The stage writes its database
only at its end, so this route could not be taken up again without it;
saving the routed database ahead of the repair, and checking timing after
the incremental route as the partitions' stage now does for hold, are the
next changes to this stage.

Detailed route
--------------

The router ran on twelve threads for its cap of 24 passes (about two hours)::

  passes      0      1      2     3    4    5    6    7    8    9   ...  23
  violations  53426  11181  8997  856  426  316  306  289  289  260 ... 227

From the 11th pass on it stayed between 228 and 303. After the 10th pass
the router's report (``5_route.drc.rpt-10.rpt``) held 110 shorts, 85 metal
spacing, 50 end-of-line keep-out, 10 cut spacing and 3 end-of-line
spacing faults. 90 of the shorts lie on M5 in a row at y = 12.85 to
12.86 um, each between a slice read-data wire (such as ``slice1_rd_data[131]``)
and ``VSS``: that is where the top's M5 supply straps end against the
lanes' south edge, and the read-data wires come up from the die's south
ports into the lanes' pins there. The rest cluster at a few pin rows, such
as ``port_net_35512256`` against lane pins at (200.0, 146.3) um. The
strap ends need a keep-out from the pin rows, a floorplan change for the
next top run.

The final stage, on the extracted routed database, read::

  slow max: worst slack -377.2 ps, tns -122196.7 ps
  slow min: worst slack -20.3 ps, tns -358.2 ps
  fast max: worst slack -155.2 ps, tns -319.6 ps
  fast min: worst slack -85.6 ps, tns -36315.7 ps
  utilization 38.5% (cells, taps and macros over 171098 um2 of core)
  cells 55355: LVT 44884, RVT 9765, SLVT 706 (1.3%)

and its clock report shows where the loss lies: the top's latest register
clock (``gen_slice[2].u_command/entry_ahead[2][0]_reg/CLK``) arrives at
671.8 ps at SS, against 548.4 ps after the tree on placement estimates and
572.8 ps at the end of the global-route stage, while the partitions' clock
pins stay near 102 to 158 ps. The routed top clock is about 120 ps slower
than the tree was built for, so setup from the top's registers into the
partitions and hold from the partitions into the top's registers miss.
The tree stage estimates clock wires on M5 (19 ohm/um).

Reading the routed clock (after the run)
----------------------------------------

A scratch STA session on the final database and its SPEF traced the clock
path of the latest register and binned every top register's arrival at SS
by where it sits::

  region                       registers   median   90%    latest (ps)
  south strip (below lanes)       942        535     639     672
  centre band and channels       7,083       521     552     564
  north of the inbound           703         461     507     527

  clkbuf_5_5_0_core_clk_regs  BUFx12f at (146.1, 147.4)  out 470.7
  clkbuf_leaf_376_core_clk_regs BUFx8 at (195.6, 6.2)    in  597.7 (127.0 ps of wire)

The latest registers are the slice command units' flops in the strip
below the lanes. Their leaf buffers hang from an H-tree node that the
tree builder moved off the lanes to the band's north edge, so a single
branch net crosses the lane band (274 um routed, mostly M6 and M7). On
placement estimates that net took 70.3 ps, routed 127.0 ps; the trunk from
the port to the tree's root took 60.5 ps estimated and 82.8 ps routed. Per
unit length the routed clock nets are not worse than the estimate
(``scripts/rc_fit.py``: 12.3 to 12.9 ohm/um on M6 and M7 against 19.3 on
M5, 0.16 to 0.22 fF/um against 0.17, plus about 100 vias on that net), so
the loss is in the long unbuffered branch spans and their detours, where
wire delay grows with the square of the length.

The same fit on the 11,785 signal nets of 20 um or more gave 22% more
capacitance than the platform's per-layer values (M5 to M7: 0.22 to
0.23 fF/um against 0.15 to 0.18) and 11% less resistance. The global-route
stage's repair works on those platform values, which is one reason why
slews that it had met came back after extraction. The worst setup path
shows the other: ``slice2_req_tag[0]`` runs from ``wire1703`` at (277.8,
10.8) um in the south strip to ``wire7616`` at (164.0, 161.7) um over a
264 um span that routed to 457 um on M6 and M7 (105 fF, 574 ps of delay
and 1,152 ps of slew at ``wire7616/A``). Legalization moves a repair
buffer to the nearest free row, and one put over a lane, where there are
no rows, ends at the band's edge; whether this span lost one that way was
not traced.

Whole sign-off run
------------------

The whole run (``signoff run signoff/lmu_top.toml -j 13 --record``) was
started on the top's GDS at 05:16 and had not ended when this record was
committed. Of its checks that had ended::

  PASS  lock         2 of 2 items passed, 0 s
  OPEN  size         1 of 2 items passed, 27 s
          fail cells: 37400 cells (at most 36000), buffers and ties aside; 24000 planned
  PASS  placement    4 of 4 items passed, 41 s
  FAIL  structure    4 of 6 items passed, 56 s
          fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": d2d_tx_header[61], d2d_tx_header[62], d2d_tx_header[63]
          fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": d2d_rx_header[2], d2d_rx_header[3], d2d_rx_header[4], d2d_rx_header[61], d2d_rx_header[62] and 1 more
  FAIL  crossings    1 of 2 items passed, 76 s
          fail unlisted/func: 143 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset_sync.meta_reg (core_clk), ...
  PASS  equiv        6 of 6 items passed, 81 s
  PASS  grid         7 of 7 items passed, 92 s
  PASS  design       14 of 14 items passed, 104 s
  PASS  bench        15 of 15 items passed, 179 s

Later checks of the same run (it was still in ``routing`` and ``drc``
when this record was committed)::

  FAIL  electrical   0 of 13 items passed, 295 s
          fail slew/func/SS: 1402 pins over; worst wire7616/A 1.152 ns (at most 0.32), gen_slice[1].u_write/port_buffer_92312829/A 1.018 ns (at most 0.32)
          fail capacitance/func/SS: 7 pins over; worst place9418/Y 113.7 fF (at most 92.16), place9453/Y 112.5 fF (at most 92.16)
  PASS  parasitics   3 of 3 items passed, 297 s
  FAIL  slack        18 of 30 items passed, 299 s
          fail setup/func/SS: -0.37666 ns (at least 0), slice2_req_tag[0] to u_inbound/req_tag[12]; 2043 of 19886 endpoints miss, by 121 ns in all
          fail output_setup/func/SS: -0.1361 ns (at least 0), u_core_reset_sync/sync_out_reg/QN to slice2_wr_valid; 15 of 1886 endpoints miss, by 0.9131 ns in all
          fail hold/func/FF: -0.085628 ns (at least 0), u_lane2/slc_cmd_op[0] to gen_slice[2].u_command/offer_q_reg/D; 1816 of 19874 endpoints miss, by 36.33 ns in all
  PASS  corners, rtl, macros, gatesim, power, coverage
  FAIL  lvs          6 of 7 items passed, 713 s
          fail shorts: 4 shorts: VDD to d2d_tx_data[177] to d2d_tx_data[18] to d2d_tx_data[209], VSS to ack_tx_tag[9] to chk_addr[12] to inbound_rel_end[12], net1737 to rx_data[72], net13776 to rx_data[2]
  FAIL  ir           0 of 2 items passed, 908 s
          fail drop/VDD: 3.5077 % (at most 2.25), 24.6 mV at u_inbound (134.352, 266.037)
          fail drop/VSS: 3.3449 % (at most 2.25), 23.4 mV at u_inbound (134.352, 268.353)
  PASS  mutants      2 of 2 items passed, 988 s
  PASS  exceptions, constrained, sdc
  FAIL  clocks       13 of 16 items passed, 1326 s
          fail port_skew/func/SS/core_clk: 0.14237 ns (at most 0.04715), gen_slice[2].u_command/entry_ahead[2][0]_reg/CLK at 0.6285, mean 0.4861; 467 of 4473 port registers over

Every failing item has a row in ``signoff/pending`` with its figure and
cause as far as it is known; the rows for ``structure`` and ``crossings``
say that their entries are still to be checked and written. The power
check counts each partition with its own run's power (44.05 and 55.08 mW).
The top's IR drop (3.51% at the inbound partition against 2.25%) was not
diagnosed.

Flat timing
-----------

``scripts/flat_sta.tcl`` read the three levels' sign-off netlists and
extracted parasitics (runs a0-pass4 and this one's), one sta session per
mode and corner::

  FLAT STA FAIL: func SS setup -387.4 hold -62.0 ps, negative setup slack, negative hold slack; func FF setup -171.6 hold -115.3 ps, negative setup slack, negative hold slack; shift SS setup 5337.0 hold -63.2 ps, negative hold slack; shift FF setup 5567.2 hold -115.7 ps, negative hold slack
  func SS:   level         setup   inside      own       hold   inside      own
  func SS:   lmu_top      -259.9   -259.9     none      -62.0    -62.0     none
  func SS:   u_lane3      -315.5    -20.8    -47.7       25.0     25.0     22.7
  func SS:   u_inbound    -387.4      5.7      4.8       -3.9     26.1     14.8
  func SS:   crossing setup -387.4 ps from slice3_req_addr[20] to u_inbound/g_slot[3].u_slot/request_addr_high[20]_reg/D
  func SS:   crossing setup -315.5 ps from u_registers/cfg_ack_timeout[1]_reg/QN to u_lane3/ack_timeout_q[1]_reg/D
  func SS:   crossing hold -37.1 ps from u_inbound/u_writer/wr_data[53]_reg/QN to gen_slice[0].u_write/gen_slot[2].data_q[53]_reg/D

The worst crossings are again the slice requests into the inbound
partition's hold slots, which flat timing has charged to the RTL since
a0-pass2 (a top flop there changes the response timing in the interface
specification), and the top's late clock makes every top-to-partition
path worse. Inside the lanes, flat timing reads -20.8 ps where the lane's
own run reads -47.7 ps, since the top drives ``wchk_addr`` from a flop
rather than through the lane's input budget.

Structure and crossings entries, and the run's end
--------------------------------------------------

``structure`` and ``crossings`` failed because the top's configuration
listed neither its constant and unread header bits nor its clock-domain and
reset crossings. The entries were then written into ``signoff/lmu_top.toml``
against the interface specification (the header fields that the top ties
or leaves unread) and the plan (the two reset synchronizers in mode
``func``; the core-to-ring and ring-to-core synchronizers; qualified
configuration data; the static lane command bits), and a run of those two
checks alone on the same database
(``signoff run signoff/lmu_top.toml --only structure,crossings``) passed
both. One crossing entry carries a weakness: the epoch count is
synchronized bit by bit, so a status read in the ring's domain can see a
torn value while it changes.

The first whole run ended SIGNOFF FAIL, not OPEN: ``routing``, ``drc`` and
``electrical:port_buffers`` failed with no row in ``signoff/pending``, since
those checks had not ended when the rows were written, and sign-off reads
the pending file when a run starts. With the rows added, a second whole
run with ``--record`` on the same database (run top9b) ended **SIGNOFF
OPEN** with 20 checks passed; structure and crossings passed. Open were
size, routing, ir, drc, lvs, slack, clocks, electrical and levels (the last
because the partitions' own runs are OPEN). Its new figures against the
first run:

- routing: the router's 227 leftovers (88 shorts, the rest in 13 rule
  items), as the route stage had left them;
- drc: M6.W.2 at 869 places, the M6 pads of the M5-to-M8 supply vias, which
  the grid's via stacks made 1.536 um long; M4.S.1 (14), M4.S.2 (2),
  M5.AUX.3 (80), M5.S.1 (12) and V4.S (4) along the inbound partition's
  south edge (y about 207.1 um), where M5 strap ends meet the partition's
  pin wires;
- electrical:port_buffers: 1,276 switching top ports meet logic other than
  a buffer; 1,273 of them meet a partition pin directly (sign-off counts a
  partition pin as logic), and three a flop's D pin (``core_rst_n``,
  ``ring_rst_n``, ``scan_in[38]``);
- ir: the drop is read at the inbound partition's instance node, where the
  analysis attaches that partition's current; the top cells beside it drop
  only 3 to 6 mV, and the inbound partition's own drop is 0.70%. The IR
  sum (``scripts/ir_sum.py --top`` on this run's ``report.json``) failed
  at 4.21% against 3%.

The other figures equal the first run's. The tool's full lines were in
the run's output folder, which a later machine change did not keep; the
figures above were read from it before that.

Own checks on the top
---------------------

On the final database (``scripts/``)::

  SLVT SHARE PASS: lmu_top 1.28% (706 SLVT, 44884 LVT, 9765 RVT, 0 other of 55355 placed cells), limit 25%
  SPARES PASS: lmu_top spare area 2.71% (179.96 of 6634.10 um2, 1468 spares), farthest cell 23.1 um from a spare ..., grant 1.8 um from u_transmit/tx_valid_q_reg
  TIMING RESERVE PASS: lmu_top install_grant 281.5 ps (14 endpoints, from u_core_reset_sync/sync_out_reg/QN), reserve 120.0 ps at SS
  FLOORPLAN FIGURES FAIL: lmu_out_lane 59.2%, lmu_inbound 58.0%, channels 11.72, 11.72, 11.72 um (utilization 54.0 +-3.0%, channels at most 12.0 um)
  SCAN FLUSH PASS: lmu_top 6_final (40 chains, 8728 flops checked one by one, 2132 shift cycles, 1227222 checks, 39 s)

The floorplan figures fail on the partitions' utilization; the channels
pass. The IR sum (``scripts/ir_sum.py``) reads the top run's
``report.json``, which is written at the run's end, and failed for that::

  IR SUM FAIL: build/signoff/lmu_top/report.json is missing

The top's own drop alone (3.51%) is over the 3% that the sum allows.
