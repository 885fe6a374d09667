A0 first pass, second part: inbound to GDS, flat timing, own checks
===================================================================

Run a0-pass2 finishes the partitions of the first pass on the RTL that
a0-pass1 placed (partitions at 3987750): the out-lane's routed database was
finished again with the supply fix and judged by a whole ``signoff`` run, and
the inbound partition was routed, finished, streamed and judged the same
way. The top went through its clock tree twice more on changed RTL (see
:doc:`top-tree`). Flat timing and the project's own checks ran on what
exists. The RTL changes that these runs called for came after the routing,
so the routed partitions predate them (see the end of this record).

Out-lane
--------

The final stage now connects the spares' supplies, and the same routed
database finished again gives the figures of a0-pass1 to the picosecond.
The whole run ended ``SIGNOFF FAIL lmu_out_lane: 22 passed; failed: ir;
open: mutants, rtl, slack, electrical``. The one failure was the pending
row for ``ir``, which still said that ir could not be counted::

  FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row lmu_out_lane:ir: remove the row

The drop is 0.70% (4.9 mV) against the partition's 0.75%. With that row
gone, the run was repeated on the same database::

  SIGNOFF FAIL lmu_out_lane (not signed off): 23 passed; failed: record;
  open: mutants, rtl, slack, electrical
  FAIL  record       23 of 24 items passed
        fail bench_acks_between_beats: 3, recorded as 2 (within 0.04)

The bench figure, acks between the beats of an install, went from 2 to 3
with the top's ack register stage (below), and ``runs/signoff.csv`` now
records it. A third whole run on the same database, with the committed
sign-off configuration and the RTL that the layout was built from, ended::

  SIGNOFF OPEN lmu_out_lane (not signed off): 24 passed; open: mutants, rtl,
  slack, electrical

Inbound partition
-----------------

The inbound partition went from its global-routed database of a0-pass1
(-72.3 ps) through detailed routing on 6 threads. The router took 3 h 24 min
on a machine loaded to 15 to 20, and its passes went from 16,097 violations
to 3,382, 2,709, 96, 20, 11, 10, 10 and, after a stubborn-tiles pass of
45 minutes, 0. Extraction in the final stage read -24.2 ps at SS.

=============================  =============  =============  =============
inbound                        global route   extracted      sign-off
=============================  =============  =============  =============
setup WNS at SS (ps)           -72.3          -24.2          -24.3
setup TNS at SS (ps)           -546.7         -87.0          -87.3
hold at FF (ps)                -1.8           -1.1           -1.1
cells                          n/a            47,265         47,265
utilization                    n/a            58.7%          58.7%
=============================  =============  =============  =============

The whole run ended ``SIGNOFF FAIL lmu_inbound: 24 passed; failed:
structure, slack, electrical``. It passed DRC, LVS, routing, rtl, equiv,
gatesim, bench, coverage (99.5/99.3%), mutants (28 of 30, 20 of 20),
crossings, clocks (latency 241 ps, skew 50 ps, port registers within 30 ps
of the mean), power (54.1 mW on the workload) and IR (0.68%, 4.8 mV, against
0.75%). Its figures are in ``runs/signoff.csv``. The failures::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 8 unread inputs not listed under [[allow]] what =
        "unread_input": req_op[0], req_op[1], req_op[2], req_op[3], req_op[4] and 3 more
  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.024278 ns (at least 0), wr_ready to
        u_buffer/g_data[2].u_sram.u_macro/ren_in; 6 of 13978 endpoints miss
        fail hold/func/FF: -0.001103 ns (at least 0), u_entries/entry_addr[1106]_reg/QN
        to u_writer/wr_data[72]_reg/SI; 6 of 13978 endpoints miss
  FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 9 pins over; worst ... 0.3407 ns (at most 0.32)
        fail port_buffers: 24 ports meet logic with no buffer or pad between

A landing entry holds every request to its line, whatever the op, so the
partition takes the slices' request ops with its other request pins and
never reads them. They are now listed under ``[[allow]]`` with that reason,
and the structure check passes alone on the same database. The slack and
electrical misses are now rows of the pending list. A second whole run on
the same database, with the committed configuration and the RTL that the
layout was built from, ended::

  SIGNOFF OPEN lmu_inbound (not signed off): 26 passed; open: slack, electrical The setup miss is the read enable of the
register files from ``wr_ready``, which the frozen RTL removes.

Flat timing
-----------

``scripts/flat_sta.tcl`` read both partitions' sign-off netlists and
extracted parasitics from the runs above (four copies of the out-lane) and
the top-6 tree with placement parasitics from ``flow/estimate.tcl``. A first
attempt left 130,814 nets without parasitics: the out-lane's SPEF names its
divider "|" while its flat netlist keeps "/" inside escaped names, and the
reader then finds none of them. The script now reads such a file from a copy
whose divider line says "/", which leaves 1,378 nets (the top's clock nets,
which the placement estimate leaves out)::

  FLAT STA FAIL: func SS setup -166.3 hold -27.5 ps ...; func FF setup 18.7
  hold -23.4 ps ...; shift SS setup 5449.9 hold 0.0 ps ...; shift FF setup
  5626.4 hold -15.1 ps ...

===========================  ==========  ==========  ==========
func (ps)                    top         lanes       inbound
===========================  ==========  ==========  ==========
setup at SS, worst end       -86.9       -37.5       -166.3
setup at SS, inside          -54.9       -23.1       -18.4
setup at SS, own run         n/a         -42.5       -24.3
hold at FF, worst end        -23.4       -13.0       -1.0
hold at FF, inside           -23.4       -1.5        -1.0
hold at FF, own run          n/a         -0.4        -1.1
===========================  ==========  ==========  ==========

The worst crossing is a slice's request address into the inbound's hold
slots: ``slice3_req_addr[7]`` reaches ``request_addr_low[7]`` 166.3 ps late.
The plan takes a request from the slice port straight to the input flops of
the lane and the inbound partition in the cycle it is accepted, and for
slices 2 and 3 that is a port on the south edge under lanes 2 and 3 and a
flop at the inbound's south edge, about 200 um up and 100 to 200 um across.
That contract cannot hold over this distance, so the request path needs a
top flop and one more cycle, which moves the response to t+4 and is a change
to the specification for the next pass, with its own review. The lanes'
releases into the response merge miss by 86.9 ps. Inside a lane, hold reads
1.1 ps worse flat than alone, as expected. Hold from the slice read data
ports into a lane's capture flops misses by 13.0 ps at FF, which has not been
diagnosed yet. These figures are estimates: the top has no extracted
parasitics, and the register file's views are typical only. An earlier
session with the inbound partition at global route and the top-5 tree read
-88.1 ps setup and -29.5 ps hold at FF.

Own checks
----------

Each script prints one line. On the routed out-lane::

  SLVT SHARE PASS: lmu_out_lane 2.68% (958 SLVT, 29131 LVT, 5614 RVT ...)
  TIMING RESERVE PASS: lmu_out_lane hold 279.9 ps (1 endpoints, from
    lane_rst_n_reg/QN), race 144.9 ps (1 endpoints, from
    u_match/request_address_q[1]_reg/QN), reserve 120.0 ps at SS
  SPARES PASS: lmu_out_lane spare area 2.79% ... farthest cell 12.5 um ...
    hold 1.5 um from u_match/slc_dec_hold_reg, race 1.2 um from
    u_match/stat_race_sent_write_reg
  SCAN FLUSH PASS: lmu_out_lane 6_final (6 chains, 5233 flops checked one by one ...)

On the routed inbound partition::

  SLVT SHARE PASS: lmu_inbound 1.55% (732 SLVT, 41136 LVT, 5397 RVT ...)
  SCAN FLUSH PASS: lmu_inbound 6_final (7 chains, 6888 flops checked one by one ...)

On the top (run top-6, scan stage and tree)::

  SPARES PASS: lmu_top spare area 2.78% ... farthest cell 24.6 um ...
    grant 1.5 um from u_transmit/tx_valid_q_reg
  SLVT SHARE PASS: lmu_top 1.34% (759 SLVT, 43932 LVT, 11767 RVT ...)
  SCAN FLUSH PASS: lmu_top 4_dft (40 chains, 8750 flops checked one by one ...)

On the RTL, after the response merge was rewritten so that Icarus compiles
it (the check had failed to compile the top since 564f857)::

  XPROP PASS: RTL (23386 samples, 0 unknown; ...)

The floorplan figures fail, as expected after the tree and routing::

  FLOORPLAN FIGURES FAIL: lmu_out_lane 59.6%, lmu_inbound 58.7%, channels
  11.99, 11.99, 11.99 um (utilization 54.0 +-3.0%, channels at most 12.0 um)

The IR sum needs the top's own sign-off run and was not run. The B0 reserve
of the top was read on its placement only (519.4 ps, run top-6).

RTL changes after this run
--------------------------

The runs of this pass called for four RTL changes, made after the routing
above, each with the bench, coverage, mutants and the four-state check
passing:

================================  ==========  ====================================
change                            commit      effect (SS)
================================  ==========  ====================================
top: two-slot register stage on   a0239c2     top after its tree -229.3 to -50.5 ps
the inbound's acks                            (runs top-5a, top-5)
top: command queue's entry gates  821a934     top after its tree -50.5 to -17.3 ps
open on any offered command                   (run top-6)
lane: tx_ready and slc_cmd_ready  32bd1a9     trial build after the tree -21.0 to
off the gate enables and wide                 +0.4 ps, at global route -24.4 to
muxes                                         -14.8 ps
inbound: skid registers behind    32bd1a9     trial build after the tree -31.1 to
the register file's read port                 +0.5 ps, cells +3.3%, core 118.3 um
and beside the ack and release                square
outputs
top: response merge's next        762a1a6     the four-state check compiles and
state copied element by element               passes
================================  ==========  ====================================

The RTL is frozen at 32bd1a9. Two bench cases came after it, each aimed
at a surviving mutant. A single data error in every word of both beats of a
slice read (e65f0af) did not catch the lane's capture-correction survivor:
the buffer's read check corrects the word again before the line is sent, so
the miss never reaches a port. Three completions per lane while the
directory stalls, so that each done queue pops and pushes in one cycle
(f97bc66), catch the done-queue shift mutant that survived at the top
(control mutants 17 to 18 of 20).

Not run in this pass: the top's global route to completion, its detailed
route, GDS, views and whole sign-off run; flat timing on extracted top
parasitics; the IR sum, which needs the top's own drop.
