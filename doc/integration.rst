Integration notes
=================

The LMU is delivered as one hardened block, ``lmu_top``, with its four
out-lanes and its inbound partition inside as hard macros of their own. Its
outline is an L that wraps the corner of the die-to-die adapter: the adapter
sits in the notch in the north-east quarter, the four system-cache slices
abut the south edge in slice order, the directory's ports are on the south
edge between slice 1 and slice 2, and the register ring enters from the west
(:ref:`plan-floorplan`). These notes say what the rest of the chiplet must
do for the LMU and what it gets in the hand-off. The port behaviour itself
is specified in the interface specification, and where these notes repeat a
rule from it, the specification stands.

The block and its partitions
----------------------------

Every level is a hard macro with its own layout, abstract and netlist. The
chip places only ``lmu_top``. The partitions' views are what the top is built
and timed with, and they are handed off so that the top can be rebuilt and
timed flat.

==============  =========  ===================  ==================  ==============================
module          instances  size (um)            where it stands     layers
==============  =========  ===================  ==================  ==============================
lmu_top         1          406.08 x 406.08 box  the chip's choice   signals M1 to M7, supply grid
                           with the north-east                      up to M9, pins on M4 and M5
                           quarter cut out
lmu_out_lane    4          90.666 x 129.6       ``u_lane0`` to      M1 to M6, pins on M5, supply
                                                ``u_lane3``, x =    pins on M6
                                                3.46, 105.84,
                                                208.22, 310.61,
                                                y = 12.96
lmu_inbound     1          125.604 x 125.55     ``u_inbound`` at    M1 to M6, pins on M4 (east
                                                (65.23, 203.04)     edge) and M5, supply pins on
                                                                    M6
==============  =========  ===================  ==================  ==============================

Each partition holds five register-file macros (the kit's
``fakeregfile_64x64``), 25 in all. The kit gives them no layout, so they are
empty cells of that name in every GDS, and their timing view is typical
only. Every timing figure through them is therefore an estimate.

The top's abstract is the 406.08 um box, since LEF can only describe a
rectangle, but its obstructions cover only the L: the south half
(0 to 406.08 by 0 to 203.04 um) and the north-west quarter (0 to 203.04 by
203.04 to 406.08 um). The notch from (203.04, 203.04) to (406.08, 406.08) um
is free on every layer, and the adapter's pins end on its inner edges. The
chip's floorplan has to allow the adapter's outline to overlap the LMU's box
there.

Pin map
-------

Port prefixes are fixed, because the sign-off limits select ports by them.
Widths are in bits, count both directions of a group, and are per slice for
the slice groups.

==============================  ======  ====================  =============  ==================================
group                           width   edge                  clock          ports
==============================  ======  ====================  =============  ==================================
``sliceN_cmd_`` (N = 0 to 3)    44      south, under lane N   ``core_clk``   ``valid``, ``op[1:0]``,
                                                                             ``addr[39:0]`` out, ``ready`` in
``sliceN_rd_``                  290     south, under lane N   ``core_clk``   ``valid``, ``data[287:0]`` in,
                                                                             ``ready`` out
``sliceN_wr_``                  290     south, under lane N   ``core_clk``   ``valid``, ``data[287:0]`` out,
                                                                             ``ready`` in
``sliceN_req_``                 50      south, under lane N   ``core_clk``   ``valid``, ``op[1:0]``,
                                                                             ``addr[39:0]``, ``tag[5:0]`` in,
                                                                             ``ready`` out
``sliceN_rsp_``                 11      south, under lane N   ``core_clk``   ``valid``, ``kind[1:0]``,
                                                                             ``outcome``, ``tag[5:0]`` out,
                                                                             ``ready`` in
``dir_cmd_``                    66      south, centre         ``core_clk``   ``valid``, ``data[63:0]`` in,
                                        channel, west of                     ``ready`` out
                                        ``core_clk``
``dir_done_``                   61      south, centre         ``core_clk``   ``valid``, ``data[58:0]`` out,
                                        channel, east of                     ``ready`` in
                                        ``core_clk``
``d2d_tx_``                     354     notch, south inner    ``core_clk``   ``valid``, ``header[63:0]``,
                                        edge, on M5                          ``data[287:0]`` out, ``credit``
                                                                             in
``d2d_rx_``                     354     notch, west inner     ``core_clk``   ``valid``, ``header[63:0]``,
                                        edge, on M4                          ``data[287:0]`` in, ``credit``
                                                                             out
``ring_in_``, ``ring_out_``     116     west, north half      ``ring_clk``   ``valid``, ``data[55:0]`` and
                                                                             ``ready`` each way
clocks, resets, test            6       ``core_clk`` south    both           ``core_clk``, ``ring_clk``,
                                        centre, the rest                     ``core_rst_n``, ``ring_rst_n``,
                                        west                                 ``test_mode``, ``scan_en``
``scan_in``, ``scan_out``       84      west, north half      both           42 bits each way
==============================  ======  ====================  =============  ==================================

That is 3,781 signal pins, 2,740 of them on the slice edge. Each slice's
pins stand under its own lane, in the order of the lane's own pins, so the
slice's wires run straight down.

Inside the top the partitions' pins follow the same names without the slice
index (:doc:`partitions`). A lane has ``slc_*`` on its south edge and
``dcmd_``, ``done_``, ``tx_``, ``ack_``, ``wchk_``, ``cfg_`` and ``stat_`` on
its north edge, 1,067 signal pins in all. The inbound partition has ``rx_``
on its east edge and ``wr_``, ``wdone_``, ``req_``, ``dec_hold``, ``rel_``,
``ack_tx_`` and ``chk_`` on its south edge, 1,291 signal pins in all. The
partitions' clock, reset, test and scan pins face the strip.

What the chip must do at each interface
---------------------------------------

Slices
~~~~~~

Each slice talks to the LMU over five channels, specified in
:ref:`interface-slices`. The slice's side must do the following.

* It carries out the LMU's commands (read, invalidate, write) in the order it
  accepts them, returns a read's two beats in read order with beat 0 first,
  and takes a write's two beats in the order of the write commands.
* It offers on ``sliceN_req`` every read, write and ownership upgrade that may
  race a migration or a landing, that is, requests to lines it holds or is
  about to receive.
* It applies a write or upgrade that got ``pass`` before it accepts the next
  command on ``sliceN_cmd``. This is what lets a passed write reach the line
  before the LMU reads it.
* It does not apply a request that got ``hold`` until its ``release``. With
  ``stay`` it offers the request again on ``sliceN_req`` while it holds the
  line or is about to receive it, and sends it to the directory otherwise.
  With ``moved`` it sends the request to the directory, because the line has
  gone.
* It does not reuse a request tag until the request's final response.

Directory
~~~~~~~~~

The directory sends one 64-bit command per line on ``dir_cmd`` and gets
exactly one completion per accepted command on ``dir_done``, with the status
codes of :ref:`interface-directory`. Completions of one lane come in the
order the lane finishes them, and completions of different lanes in any
order. A command for a line that its lane already holds completes with
``BUSY`` and changes nothing.

Two cases can leave a line valid at both its old and its new home, or leave
the directory unsure which of them holds it. Restoring such a line is the
directory's job, because only the directory knows both homes and can
invalidate one of them.

* A timeout. A migration that gets no ack or nack within ``ACK_TIMEOUT``
  completes with ``TIMEOUT`` and keeps its old home valid. The install may
  still have landed at the new home, and its ack may still arrive. The LMU
  then counts it in ``LATE_ACKS``, which says that at least one such case
  occurred but not which line. The directory knows the line from the
  ``TIMEOUT`` completion, so it must treat every line completed with
  ``TIMEOUT`` as possibly present at both homes until it has checked the new
  home. The other error statuses (``READ_ERROR``, ``BUFFER_ERROR``,
  ``NACK_LIMIT``) leave no copy at the new home.
* A core reset. A core reset of the LMU drops every migration in flight with
  no completion at all. Such a line can be at its old home only, at both
  homes (the new home committed and acked, and the old home's invalidation
  had not yet been accepted), or at its new home only (the invalidation was
  accepted but the completion had not yet left). The directory must treat
  every command that had no completion when the reset came as unresolved.
  ``CORE_RESETS_BUSY`` on the ring counts the core resets that hit while work
  was in flight.

A core reset of the remote die drops its landing entries without an ack, and
this die then sees ``TIMEOUT`` as above. The lane sends under that install's
tag again once its record has aged out (:ref:`interface-records`).

Die-to-die adapter
~~~~~~~~~~~~~~~~~~

The adapter link is credit-based in both directions (:ref:`interface-adapter`).
The LMU sends a flit only while it holds a credit, and the adapter returns one
credit for every cycle that ``d2d_tx_credit`` is high. The adapter must grant
the LMU at least two credits, since in B0 an install beat leaves only while
two remain, and at most 63, which is all that the LMU can hold. The adapter
sends a flit only while it holds a receive credit from ``d2d_rx_credit``, and
the LMU takes every flit in the cycle it arrives. The adapter routes each
flit by the destination die in header bits 4:2, and it must deliver the flits
from one source die in the order that die sent them, because a beat 1 is
matched to the open beat 0 of its source die. An ack flit may arrive between
the two beats of an install.

The interface specification bounds the time in which an ack or nack may
reach ``d2d_rx`` after its install left (:ref:`interface-records`). The lanes
reuse an install's tag once that time has passed, so the adapter and the
other dies must drop an answer that they cannot deliver in time. A die of
this design keeps its own share: the inbound partition lets a landing's
answer leave its entry table within 2,052 cycles after beat 1 reached
``d2d_rx``, or drops it, whatever its slices or its own lanes do. For the
rest, the adapter must deliver every flit within 256 cycles after it leaves
``d2d_tx`` and return each ``d2d_tx`` credit within 64 cycles of the flit
that used it.

With those limits the rest of the path is bounded as follows. A credit that
the LMU spends in cycle f carries its next flit by f + 67. While an ack
flit is due, install beats wait and every returning credit goes to an ack
flit. Due ack flits leave in turn, so one waits behind at most one ack flit
to each of the six other remote dies. An answer is due at most 18 cycles
after the inbound partition hands it over, and each of the up to three
answers ahead of it in the register stages between the two can hold the
queue input once while a full queue waits for its flit. The table counts
from the answer leaving the landing entry table, or for a nack of an install
that got no landing entry, from that install at ``d2d_rx``. The whole answer
adds both crossings of the adapter and the inbound partition's 2,052
cycles.

=======================  =====================  ============  ===============
credits granted          landing answer, from   whole answer  nack without
                         entry table to                       an entry, whole
                         ``d2d_tx``
=======================  =====================  ============  ===============
2                        758                    3,322         about 3,100
3                        624                    3,188         about 2,500
7 or more                356                    2,920         about 2,100
=======================  =====================  ============  ===============

Every bound is within the 4,096 cycles of the interface specification. The
nack bound is a coarser count, and no bench case reaches it.

Register ring
~~~~~~~~~~~~~

The LMU is node ``0x4c`` on the register ring (``RING_NODE_ID`` in
``lmu_pkg``), and its ``ID`` register reads ``0x4c4d5501``. Every flit for
another node passes through unchanged and in order. The register map is in
:ref:`interface-ring`.

Software must write ``DIE_ID`` before the first migration, because it resets
to 0. A ring reset alone returns the ring registers to their defaults while
the core keeps the configuration it last took, and the next core reset takes
the defaults. After a ring reset, software should therefore write the
configuration again before the next core reset.

Clocks and latencies
--------------------

=============  ===================================  ==========================================
clock          period                               what the chip provides
=============  ===================================  ==========================================
``core_clk``   943 ps in function, 10 ns in scan    on the pin in the middle of the south
               shift                                edge, running while ``core_rst_n`` is low
``ring_clk``   10 ns in both modes, asynchronous    on the west edge, running while
               to ``core_clk``                      ``ring_rst_n`` is low
=============  ===================================  ==========================================

No port is on a divided clock. Every port except the ring's is timed to
``core_clk``. The two clocks meet only at the synchronizers of the top's
register block, so the chip needs no relation between them.

The port budgets below count from the mean arrival of ``core_clk`` at the
LMU's own port registers, not from the pin. The chip's flops on the other
side of a port must therefore be clocked at about that time, which means the
chip's tree reaches the ``core_clk`` pin one LMU insertion delay ahead of
those flops. Any difference comes out of the chip's share of the budget.

The top's routed insertion delay is not known yet, because no top has been
through detailed routing since its clock tree was rebuilt. The latest
figures are from run top-12, at SS, on partition views from before either
partition's ECO stage:

====================================  =====================  ====================================
``core_clk`` at SS, run top-12        after the tree stage   at global route, before its repair
====================================  =====================  ====================================
top registers, earliest / mean /      480.7 / 517.7 /        496.2 / 535.3 / 567.1 ps
latest                                562.7 ps
port registers from that mean         -16.3 to +42.7 ps      -18.6 to +29.9 ps
partition registers seen flat         521.6 ps (inbound),    -5.0 to +2.6 ps from the mean
                                      528.7 ps (lane 0)
====================================  =====================  ====================================

The chip should plan on an insertion delay of about 535 ps at SS until a
routed top gives the figure. For comparison, the routed top of run top-9,
before the planned tree, reached its latest register 671.8 ps after the pin,
against 548.4 ps after its tree stage.

The partitions' own insertion delays come from their Liberty views, which
carry the earliest and latest clock arrival as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``core_clk``, and from sign-off's mean register
arrival. Both are from run a0-pass5, each partition after its ECO stage.

=============  ======  ================================  =========================
partition      corner  view, earliest / latest (rise)    sign-off, mean register
=============  ======  ================================  =========================
lmu_out_lane   SS      120.3 / 265.1 ps                  263.8 ps
lmu_out_lane   TT      90.1 / 203.1 ps                   193.9 ps
lmu_out_lane   FF      72.9 / 167.7 ps                   156.0 ps
lmu_inbound    SS      146.0 / 260.8 ps                  261.9 ps
lmu_inbound    TT      110.5 / 200.8 ps                  192.2 ps
lmu_inbound    FF      90.1 / 167.0 ps                   154.0 ps
=============  ======  ================================  =========================

The top's tree feeds each partition's clock pin so that the pin arrival plus
the view's latest arrival is level with the top's own registers (plan,
Clock tree). A rebuilt partition with a different insertion delay needs the top's
tree built again.

Port budgets
------------

Each port group has a budget for the logic and wire outside the LMU, counted
from the mean arrival of the clock at the LMU's port registers. The LMU keeps
the rest of the period less the 28 ps setup uncertainty. Minimum delays are
zero on both sides, so the LMU closes hold for inputs that change right at
the clock edge. Ports are timed with a ``BUFx4_ASAP7_75t_R`` driver and a
4 fF load unless the table says otherwise.

=========================  ===========  =====================================  ===================
ports                      clock        outside the LMU                        left inside
=========================  ===========  =====================================  ===================
``slice*``                 core_clk     380 ps (the slices abut the south      535 ps
                                        edge)
``d2d_*``                  core_clk     420 ps, 10 fF load (the adapter's      495 ps
                                        retiming flops sit across the notch)
``dir_*``                  core_clk     470 ps (the directory sits two         445 ps
                                        slices away)
``ring_*``                 ring_clk     4 ns                                   5.97 ns
``scan_*``, ``test_mode``  core_clk     40% of the period, so 377 ps in        538 ps and 5.97 ns
                                        function and 4 ns in shift
``scan_in[41]``,           ring_clk     4 ns                                   5.97 ns
``scan_out[41]``
``core_rst_n``             core_clk     0 (asynchronous, no hold check)        one period to its
                                                                               synchronizer
``ring_rst_n``             ring_clk     4 ns, at most one period to its        (synchronized)
                                        two synchronizers, no hold check
=========================  ===========  =====================================  ===================

The slice requests are the one input group that is not registered at the
port, because the cycle contract puts a request into both partitions' input
flops in the cycle it is accepted (plan, The slice request path). Its
535 ps inside must carry up to about 400 um of wire to the inbound
partition's pins, and the top has not closed it yet (run top-9 missed it by
376.7 ps).

Inside the top each partition pin has a flop behind it on both sides. A
partition's inputs are constrained to arrive 566 ps (60% of the period) into
the cycle, and its outputs leave 377 ps for the top. A lane's ``slc_inv_*``
and both partitions' ``rst_n`` arrive at 25% of the period instead, because
the top drives them from a flop beside the pin.

Power
-----

The LMU has one supply domain, ``VDD`` and ``VSS``, with no power gating and
no retention. It is timed at these corners:

======  ==================  ==========================================
corner  conditions          used for
======  ==================  ==========================================
SS      0.63 V, 100 C       setup, hold
TT      0.70 V, 25 C        typical timing views, clock slew
FF      0.77 V, 0 C         hold
======  ==================  ==========================================

Every level has M1 rails and M2 follow-pins at the 0.54 um row pitch and M5
and M6 straps at a 5.4 um pitch. A partition's supply pins are its M6
straps. The top adds M7 straps at 10.8 um over each partition, joined to the
partitions' M6 pins, and a full M8 and M9 mesh of 1.6 um straps at 10.8 um
(plan, Power grid). The chip connects to the M9 straps. The IR figures
assume the chiplet's power bumps give one pad per rail every 50 um over the
LMU (plan, Sizes and margins). A sparser bump map over the block needs the
drop checked again.

The specification allows 3% static drop per rail. The drops of the levels
add, so we split it as 2.25% at the top and 0.75% in each partition.

============================  ================  ================  ====================
figure                        lmu_out_lane      lmu_inbound       lmu_top
============================  ================  ================  ====================
static IR drop (limit)        0.71% (0.75%)     0.68% (0.75%)     3.51% on VDD and
                                                                  3.34% on VSS (2.25%)
power in the workload bench   43.1 mW, 36.7 of  51.8 mW, 36.7 of  249.6 mW for the
                              them in the five  them in the five  whole LMU
                              register files    register files
run                           a0-pass5          a0-pass5          top-9 (top9b)
============================  ================  ================  ====================

The top's figures are from its last whole sign-off run, on an older top and
on partitions of run a0-pass4 (44.05 and 55.08 mW each then). Its drop peaks
over the inbound partition and is not yet understood, so the IR sum is not
met. The register files' power comes from their typical-only view and is an
estimate, and it dominates the partitions' figures.

Resets
------

==============  ===========================================================
pin             what the chip provides
==============  ===========================================================
``core_rst_n``  Active low, asynchronous. It must stay low across at least
                two rising edges of ``core_clk``, which the synchronizer
                needs to see it.
``ring_rst_n``  Active low, asynchronous. It must stay low across at least
                two rising edges of ``ring_clk``.
power-up        Both pins low together for at least 10 cycles of
                ``core_clk``.
==============  ===========================================================

The power-up reset sets the lanes' records of installs whose answer may
still come (:ref:`interface-records`), so every lane waits after it before
it takes a directory command. The records have no other
reset, so the chip must give it at every power-up. The top
samples ``ring_rst_n`` a second time in the core domain and takes the
power-up reset when both core-domain synchronizers show reset in the same
cycle. That needs the two pins low together across three rising edges
of ``core_clk`` at the synchronizers, so that the middle edge meets neither
pin's transition. The top's constraints let ``ring_rst_n`` reach its
synchronizer up to 6 ns later than ``core_rst_n`` reaches its own, so at the
pins we ask for three core cycles plus 6 ns, rounded up to 10 cycles.

Each domain can be reset alone, at any time, and the interface specification
gives what each reset does at the ports and in the first cycle after it
(:ref:`interface-resets`). A core reset lasts at least three cycles inside
the LMU however short the pulse on ``core_rst_n``. It must also reset two
things outside the LMU, which must follow it as the specification times it.

* The slices' LMU interfaces are reset with ``core_rst_n``, so both sides of
  every slice channel enter and leave reset together. At a core reset the
  slice drops the read beats it has not yet delivered, the write commands
  whose beats it has not yet received, and every request for which it holds
  a ``hold`` without a release. It retries those requests after the reset.
  The cache contents of the slice are not touched.
* The adapter's credit state toward the LMU is reset with the LMU's core
  domain. While the LMU is in reset, the adapter sends it nothing and holds
  no receive credit. The LMU grants its four receive credits again in the
  first four cycles after the reset. On the transmit side the LMU starts from
  zero credits and ignores any credit returned during the reset, so after the
  reset the adapter must return one credit for every flit it can take, as it
  does at power-up.

Scan and test
-------------

The LMU is fully scanned, spare flops included, with 42 chains on
``scan_in`` and ``scan_out``. Chains never mix clock domains, so there are no
lockup latches, and no chain ends on a synchronizer's first stage. Every
chain inverts, because the scan flop ``SDFHx1`` has only an inverted output.

==================  ========  ========  ============  ======================
chain bits          level     domain    chains        flops per chain
==================  ========  ========  ============  ======================
6N to 6N + 5        lane N    core      6 per lane    864 (a0-pass5)
24 to 31            inbound   core      8             910 to 911 (a0-pass5)
32 to 40            top       core      9             941 (top-12, placed)
41                  top       ring      1             227 (top-12, placed)
==================  ========  ========  ============  ======================

=====  ===================  ==========================  ==========================
mode   ``core_clk``         ``test_mode``, ``scan_en``  ``ring_clk``
=====  ===================  ==========================  ==========================
func   943 ps               both 0, static              10 ns
shift  10 ns (100 MHz)      both 1                      10 ns
=====  ===================  ==========================  ==========================

The tester drives both clocks at 100 MHz in shift, because chain 41 runs on
``ring_clk``. A chain of about 1,000 flops loads in 10 us. ``test_mode`` is
also the clock gates' test enable, so every gated register is clocked in
shift. The scan shift simulation passes on both partitions' final netlists
(run a0-pass5) and passed on the routed top of run top-9, which had 40
chains. The top's chains of run top-12 have not been simulated in a routed
top.

Steppings A0 and B0
-------------------

A0 and B0 differ in two behaviours that the chip can see. Both are counted on
the ring, so the exposure of A0 can be measured.

==========================================  ==================================  ==========================
situation                                   A0                                  B0
==========================================  ==================================  ==========================
a write or upgrade to a line whose install  passed to the old home, counted     held, then released
has been sent and not yet acked             in ``RACE_SENT_WRITE``
install beat with one credit left           sent, counted in ``CREDIT_LOW``     waits for a second credit
==========================================  ==================================  ==========================

What the A0 credit rule allows between two dies is recorded with the protocol
models (:doc:`protocol_models`). Over the bench runs, A0 sends 104 install
beats with one credit left and stalls once in the credit case, with its last
credit spent on an install beat (``credit_deadlocks`` 1), while B0 does
neither.

B0 is metal-only. The lane's change is one spare OR ahead of its hold flop.
The top's gates the transmit pairs' valid flags and the second beat's go
with the two-credit term, from spare gates. Both are wired on the routed A0
databases by ``flow/eco_b0.tcl``. The inbound partition has no
change, so B0 takes its A0 database, and the hand-off has no B0 entry for
it. Ports, pins, outlines, insertion delays and power are meant to be the
same as A0's.

B0 is not finished. On the routed lane (run b0-lane-1) the change passes
equivalence, and every layer below M1 equals A0's, but M1 differs in 131
slivers of 0.0245 um2 in all, from 109 new V1 cuts, because the route of the
changed nets reroutes neighbours. The top's change has not been routed, and
no B0 level has had a whole sign-off run (``runs/b0-stepping.rst``).

Hand-off views
--------------

``make handoff`` copies the views of every level that has a final database
into ``build/handoff/RELEASE``, one folder per level, with the B0 levels as
``lmu_out_lane-b0`` and ``lmu_top-b0``. A level whose final database does not
exist is listed in the manifest as not built. A level that has one must
bring every file below, or the collection fails.

==============================  ===================  ==================================================
file                            per                  content
==============================  ===================  ==================================================
``gds/LEVEL.gds``               level                the layout, the top's with both partitions inside
``lef/LEVEL.lef``               level                box, pins, supply pins and obstructions. A
                                                     partition's covers M1 to M6 over its core, the
                                                     top's every layer over the L
``lib/LEVEL_CORNER.lib``        SS, TT, FF           port timing of a partition with its insertion
                                                     delay, written in a session with only that
                                                     corner loaded. The top has none
``netlist/LEVEL.v``             level                gate-level Verilog with scan and spare cells,
                                                     without fill and taps
``db/LEVEL.odb``, ``.def``      level                the final OpenROAD database and its DEF
``spef/LEVEL_CORNER.spef``      SS, TT, FF           sign-off's extraction of the routed layout
``sdc/LEVEL_MODE_CORNER.sdc``   func, shift at SS,   the constraints as sign-off read them, in ns
                                TT, FF
``reports/``                    level                sign-off's ``report.json``, its worst setup and
                                                     hold paths per mode and corner, and the flow's
                                                     final timing report
``manifest.tsv``                release              size, SHA-256 and source of every file, the
                                                     commit, each level's verdict and notes
==============================  ===================  ==================================================

The release also holds these notes and the run records at that commit.

A few things about the views are not what one might expect.

* The kit has one extraction rule set, so the three SPEF files of a level
  hold the same extraction. The manifest says so where the checksums agree.
* The Liberty views come from the flow's own extraction
  (``6_final.spef``), with the flow mode's constraints less their driving
  cells and loads, because ``write_timing_model`` would otherwise count the
  clock port's driving cell into every arc. Sign-off timed the partition on
  its own extraction, which is the one handed off, so the views and the
  sign-off reports do not rest on the same parasitics.
* The SDC files are written out by sign-off from ``constraints/LEVEL.MODE.sdc``.
  Each port delay there refers to the clock pin of the register that sign-off
  found at the mean arrival, so the files differ by corner and only fit the
  netlist that they came with. A rebuilt netlist needs the committed SDC,
  which finds that register again with the sign-off command's
  ``at_mean_arrival``.
* The collection checks that a level's GDS and netlist views are copies of
  its final GDS and netlist, and that its sign-off run recorded that very
  database among its inputs. Its verdict (``PASS``, ``OPEN`` or ``FAIL``) is
  in the manifest, so a level that is not signed off can still be handed
  off and says so.

On the databases of run a0-pass5, the collection took both partitions, 90
files and 911 MB with the notes and run records, with the out-lane at
``SIGNOFF PASS`` and the inbound partition at ``SIGNOFF OPEN`` (clocks, one
register). No top and no B0 level had a final database, so the release holds
neither yet.

Rebuilding
----------

Every view is rebuilt from a clean checkout with the installed tools. The
flow's stages run again only when their inputs' content changes.

=====================================================  ==================================================
command                                                what it builds
=====================================================  ==================================================
``make -f flow/flow.mk LEVEL=lmu_out_lane gds views``  one partition to GDS and its views in
                                                       ``build/LEVEL/views`` (likewise ``lmu_inbound``)
``make top``                                           both partitions to their views, the top through
                                                       placement and its back end
``make -f flow/top.mk top-final top-views``            the top to GDS, then its LEF, netlist and GDS
                                                       views
``make signoff``                                       all of the above, a whole sign-off run per level
                                                       in ``build/signoff/LEVEL``, and the project's own
                                                       checks (hours)
``make b0-src b0-bench``                               B0's patched sources and their bench
``make b0-eco LEVEL=lmu_out_lane``                     B0's lane from the routed A0 lane, with its views,
                                                       then ``LEVEL=lmu_top`` for the top on them
``make -f flow/top.mk top-views FLOW_ROOT=build/b0``   B0's top views
``signoff run signoff/LEVEL-b0.toml``                  a B0 level's sign-off run, with ``--out
                                                       build/signoff/LEVEL-b0``, where the collection
                                                       looks for it
``make b0-xor``                                        the B0 layouts against A0's below M1 and on M1
``make handoff``                                       the release, named by the short commit unless
                                                       ``RELEASE`` is given. ``FLOW_ROOT`` and
                                                       ``SIGNOFF_ROOT`` read another build folder
=====================================================  ==================================================
