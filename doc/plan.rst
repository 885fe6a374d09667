Design plan
===========

The line migration unit (LMU) sits on each compute chiplet beside the
die-to-die adapter. On a command from the die's directory it moves a hot
64-byte line out of one of the die's four system-cache slices to a new home
on another die, and it lands the lines that other dies move here. It is
closed in ASAP7 at 943 ps (1.06 GHz) and delivered as two steppings, A0 and
the metal-only B0.

What is seen at the ports is specified in the interface specification
(:doc:`interface`), and the pins between the levels in the partition pins
document (:doc:`partitions`). Where this plan and the hand-off sheet differ,
the hand-off sheet stands.

How a line moves
----------------

Take an example. The directory sends a migrate command for line
``0x12_3456_789a`` held in slice 2, with its new home in slice 1 of die 5.
The top routes it to lane 2, the out-lane that serves slice 2, where it waits
in the command queue until a tracker entry is free. From the cycle after the
entry is taken, every racing request from slice 2 to that line is held. Four
cycles later the lane puts a read into slice 2's ordered command queue. The
two 288-bit beats come back, each 64-bit word is checked and corrected, and
the line is written with fresh check bits into the migration buffer.

The lane then sends the install, beat 0 and beat 1, through the pair merge
and the final arbiter to the adapter, one flit per credit. On die 5 the
inbound partition lands both beats, checks them, writes the line to its
slice 1 and, once that slice has taken the write, commits and acks. The ack
comes back as a 10-bit tag, either inside the next install beat 1 from die 5
to us or in a header-only ack flit. Lane 2 then puts the invalidation of the
old home into slice 2's command queue. When slice 2 accepts it, the entry
retires, every request it held is released with the outcome ``moved``, and
the directory gets ``MOVED`` on ``dir_done``.

Lines arriving from other dies take the mirror path through the inbound
partition. While a landed line is not yet committed, requests to it from any
of our slices are held, and they are released with ``stay`` at commit.

Errors, nacks, timeouts and resets come on top of this. The interface
specification gives their exact rules (:ref:`interface-migration`,
:ref:`interface-receiving`, :ref:`interface-core-reset`), and the sections
below say how the design carries them.

Levels and sizes
----------------

The LMU is hardened in three levels. The partitions are placed inside the
top, and each has its own sign-off configuration.

==========================  ============  ======  ==================  ===============================
level                       module        copies  cells (estimate)    macros
==========================  ============  ======  ==================  ===============================
out-lane partition          lmu_out_lane  4       22,000              5 x ``fakeregfile_64x64``
inbound partition           lmu_inbound   1       18,000              5 x ``fakeregfile_64x64``
top, own cells              lmu_top       1       12,000              the five partitions
==========================  ============  ======  ==================  ===============================

Together that is 4 x 22,000 + 18,000 + 12,000 = 118,000 placed cells and
4 x 5 + 5 = 25 SRAM macros. The sign-off
configurations cap each level at twice its estimate (44,000, 36,000 and
24,000 cells).

The macro is the kit's ``fakeregfile_64x64``: one read and one write port,
64 words of 64 bits, 8.36 x 28.0 um, every pin on its left edge on M4, and a
typical-only timing view with a 218 ps clock-to-output and 50 ps of input
hold. Its shipped Verilog has the wrong ports, so the project keeps its own
model, and every use goes through the wrapper ``lmu_sram_64x64``. Because the
view is typical only, sign-off derates the macro by 10%, and every figure in
this plan that rests on it is an estimate.

The tracker depth
~~~~~~~~~~~~~~~~~

``TRACKER_DEPTH`` in ``lmu_pkg`` moves the lane's size more than anything
else. We plan 32 entries, and anything from 16 to 32 is accepted. It is set
once, after the first synthesis of the whole lane, to the value that brings
the lane nearest 22,000 cells, and it is never overridden at an instance.
The migration buffer holds exactly 32 lines, so the depth is never above 32.

.. list-table:: First synthesis (run a0-trial: partitions at commit fcdac81, top at 66200cd; ASAP7 LVT at SS, before scan and placement)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - lmu_out_lane
     - lmu_inbound
     - lmu_top, own
   * - ``TRACKER_DEPTH`` chosen
     - 16
     - n/a
     - n/a
   * - cells (estimate)
     - 27,268 (22,000)
     - 39,092 (18,000)
     - 33,945 (12,000)
   * - flops
     - 5,003
     - 6,410
     - 7,688
   * - standard-cell area (um2)
     - 3,825
     - 5,302
     - 4,520
   * - SLVT share of cells, after placement
     - 0.3%
     - 0.2%
     - 0.3%
   * - power estimate
     - not run
     - not run
     - not run

At depth 32 the lane came to 40,921 cells, and at 16 to 28,587 before the
last RTL changes, so 16 is the depth nearest the estimate. Every level is
still over its estimate. The lane's bulk is its flops (tracker, 64-slot hold
table, capture and send stages), three 40-bit comparator arrays and eight
SEC-DED word checks. The inbound partition's four one-cycle request matches
against 32 landing entries, with a 64-slot hold table each, are about 20,000
cells alone. The top's own cells are mostly flops of the 288-bit beat paths
(write buffers, merges, transmit and receive). No function was padded or cut
to meet an estimate. The power estimate that checks the IR split is not run
yet, so the split below still rests on the kit's figures.

The areas and the floorplan below are worked from the estimates and will be
redone from this table.

.. _plan-throughput:

Throughput
----------

Outbound, a line is two flits, one a cycle, so a single lane streaming alone
fills the adapter at one line every two cycles. When several lanes stream,
the arbiters go round robin per line. Inbound, the partition lands one line
every two cycles. With installs going out to one die and coming in from the
same die, both directions run at one line every two cycles at once, because
our acks ride free in the beat 1 of our own installs to that die.

When the lines come in from a different die than the one we send to, every
ack needs a flit of its own. One inbound line every two cycles gives one ack
every two cycles, and four acks fill one ack flit, so ack flits take one
adapter slot in eight. The installs get the other seven, and a line then
costs 2 x 8 / 7 = 2.29 cycles.

The testbench's sustained runs measure these figures:

=========================================  =========================================  =====
figure                                     traffic                                    limit
=========================================  =========================================  =====
``outbound_cycles_per_line``               installs out and in, same remote die       2.0
``inbound_cycles_per_line``                installs out and in, same remote die       2.0
``lane_cycles_per_line``                   one lane alone, acks at the edge of its    2.0
                                           window
``mixed_cycles_per_line``                  installs out to one die, in from another   2.29
``stream_inbound_cycles_per_line``         600 lines each way, same remote die,       2.0
                                           random slices for the lines coming in
``mixed_stream_inbound_cycles_per_line``   the same, out to one die and in from       2.29
                                           another
=========================================  =========================================  =====

The limits are cycles per line, and each figure is measured in steady state.

The lane's window
~~~~~~~~~~~~~~~~~

A tracker entry lives from its allocation until the slice accepts the
invalidation of the old home. A lane streaming one line every two cycles
takes a new entry every two cycles, so with ``TRACKER_DEPTH`` entries an
entry's life must be at most 2 x ``TRACKER_DEPTH`` cycles: 64 cycles at the
planned depth of 32, and 32 cycles at the smallest accepted depth of 16.

The first synthesis set the depth to 16 (see the table above and the run
record on the tracker depth). The lane's own cycles are 23 + R, where R is
the slice's read latency from accepting the read to beat 0 (allocation to
the read 5, capture and buffer write, send and the top's two stages out, the
top's two stages back, the invalidation and the release marking). One lane
alone therefore streams at one line every two cycles while the remote round
trip at the adapter ports is at most 9 - R cycles, 4 cycles with the bench's
R of 5. A longer round trip lowers one lane's rate to about
(23 + R + round trip) / 16 cycles per line in steady state; four lanes
streaming together still fill the adapter while each one's life is at most
128 cycles.

The requirements' ack window of 32 cycles at a depth of 16 counts the round
trip alone, which needs an entry life of 28 + 32 cycles and so about 30
entries. The lane at a depth of 32 synthesized to 40,921 cells against
28,587 at 16, beyond the lane's die-area limit, so one lane alone misses
the window: 3.750 cycles per line with acks 32 cycles after beat 1. The
interface specification states the figures, and the bench's
``lane_window`` run measures them.

Clocks, modes and corners
-------------------------

=============  ==========  =========================  ===============================================
clock          pin edge    period                     drives
=============  ==========  =========================  ===============================================
``core_clk``   south       943 ps (func), 10 ns       every datapath, both partitions, the top's
                           (shift)                    arbitration and distribution
``ring_clk``   west        10 ns                      the ring node and its registers, top only
=============  ==========  =========================  ===============================================

The two clocks are asynchronous. The partitions see ``core_clk`` only, and
every crossing between the domains sits in the top's register block behind
the synchronizer wrapper ``lmu_sync``. A ring write of ``DIE_ID``,
``NACK_LIMIT`` or ``ACK_TIMEOUT`` reaches the core side by a four-phase
request and acknowledge that names the register written, with the data held
still while the request is up, and the core takes that register alone. The
core also takes all three in every cycle of a core reset, without the
request. The ring changes a value only in the ring cycle that raises the
request (or at a ring reset, after which software writes all three again),
so only a write that meets the last cycle of a core reset can be sampled
torn, and its own handshake loads the register again within three core
cycles. A ring read of a core register uses the same handshake in the other
direction.

======  ===========================  ===========================  ===========================
mode    ``core_clk``                 ``test_mode``, ``scan_en``   used for
======  ===========================  ===========================  ===========================
func    943 ps                       both 0 (case analysis)       function
shift   10 ns (100 MHz), same pin    both 1 (case analysis)       scan shift
======  ===========================  ===========================  ===========================

``ring_clk`` runs at 100 MHz in both modes. The flow's own constraints leave
``test_mode`` and ``scan_en`` free, because an ICG whose test enable is held
at 1 passes no clock edge in OpenSTA, and the flow would then repair no hold
on scan paths into gated registers. Only the sign-off modes hold them.

Setup uncertainty is 28 ps and hold uncertainty 8 ps, on both clocks and in
both modes. Setup is closed at SS (0.63 V, 100 C) with 5% on-chip variation,
early and late, on cells and nets. Hold is closed at SS and at FF.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is
synchronized by two flops in its own domain and then used as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The top passes
the synchronized core reset to each partition on its ``rst_n`` pin through a
flop of its own placed near that partition. What each reset does at the
ports, alone and in the first cycle after it ends, is specified in the
interface specification (:ref:`interface-resets`).

Each partition registers its ``rst_n`` pin once more before its reset tree,
so a partition is in reset two cycles after the top, and in its first cycle
in reset it still offers what it had before: a slice read, an invalidation, a
release. The top must not take these, so it stays in reset until every
partition has had one cycle of reset. Three flops keep the synchronized
reset's last three values, and the top's reset is the synchronized reset or
either of the two cycles after it started. A pulse of one or two cycles
therefore lasts three in the top, and a longer one is unchanged. Without the
hold, a lane's read of a dropped migration's line would reach its slice three
cycles after a two-cycle reset, and the old home could get the invalidation
of a line whose install was never acknowledged. The bench's ``epoch_reads``
run resets as short as one cycle with migrations in every lane to check it.

After a reset of three cycles or more the top leaves reset up to two cycles
before the partitions. Their ready outputs are then still low, and a slice
request that the top accepts in those cycles gets no hold from a partition
in reset, which is right, because nothing is in flight. The ring node sees
the held reset through a flop of its own (``core_up``), since a crossing must
start at a flop, so ``STATUS`` bit 0 and the ``CORE_RESET`` answers follow it
one core cycle later.

The epoch that tags installs and acks is a 2-bit register in the core domain
with no reset. It advances in the first cycle of every core reset and feeds
the lanes' ``cfg_epoch`` pins and the ``STATUS`` register. A ring reset does
not touch it, so a ring reset can never bring back an epoch that is still in
flight. Four core resets do bring it back, and then the lanes' answer
records (Units, Out-lane partition) keep an old answer off the new
installs. Its value at power-up does not matter.

The register counts in Gray code (00, 01, 11, 10), and the lanes get its
binary value through one XOR. The ring node synchronizes the Gray bits, one
``lmu_sync`` each, and decodes them for ``STATUS``. One bit changes per step,
two steps are at least two core cycles apart, and the constraints bound
every core-to-ring path to one core period, so the two first-stage flops
never sample two different steps. A ``STATUS`` read that meets a step
therefore gives the epoch before it or after it. With a binary count the
step from 1 to 2 could be read as 0 or 3. We keep no binary copy in a flop,
because synthesis merges equal flops and the top bit of both counts is the
same: the synchronizer could then start from a binary flop.

The resets that start while the unit is busy reach ``CORE_RESETS_BUSY`` the
same way. The core keeps a 3-bit Gray count of them, with no reset, that
steps when any stage holds work in the first cycle of a reset. The ring node synchronizes it,
decodes it and adds the difference from its previous sample to the 16-bit
register, which saturates and is cleared by a ring reset. A core reset lasts
at least three cycles and the core is out of reset for at least one before
the next, so busy resets start at least four core cycles apart, at most three
fall in one ring cycle, and the count cannot wrap between two samples. A
toggle per reset would not do: two resets that start within one ring cycle
flip it back, and the ring sees neither. For example, in the bench's
``epoch_reads`` run, which ends with five one-cycle resets seven cycles
apart, a toggle counted 10 of the 12 busy resets (sign-off's bench at commit
2d7c0b2).

The answer records and the count that ages them must outlive a core reset
alone, so they take the power-up reset, in which ``core_rst_n`` and
``ring_rst_n`` are low together. It sets every record, since nothing is
known then of the answers still on their way, and starts the count from
zero. The top synchronizes ``ring_rst_n`` a second time, in the core
domain (``u_ring_reset_core_sync``), and drives ``power_rst_n`` low from one
flop while both synchronized resets are low. Like ``rst_n`` it reaches the
lane's logic two flops after the synchronizers, so it acts from the first
cycle of a power-up reset, in which a core reset alone would record only the
installs in flight. Nothing else takes ``power_rst_n``.

A core reset alone also resets the adapter's credit state toward the LMU and
the slices' LMU interfaces. Both are requirements on the chip, and the
integration notes state them (:doc:`integration`).

Pipeline and cycle contracts
----------------------------

Every partition output comes from a flop and every partition input goes into
a flop through little logic, so each top net is one flop-to-flop hop. The
contracts below are fixed, and the partition pins document gives the pins
that carry them.

=============================================  ========  ===========================================
path                                           cycles    stages
=============================================  ========  ===========================================
``sliceN_req`` accepted to pass or hold at     3         input flops of the lane and the inbound
``sliceN_rsp``                                           (end of t), decision flops (t+1), the
                                                         top's merge flop (t+2), at the port (t+3)
directory command to the lane's queue          2         top input flop at the port, lane input flop
entry taken to its slice read                  4         the entry is matchable for four cycles
                                                         before the read enters the queue
lane install beat to ``d2d_tx``                2         pair merge flop, final arbiter flop at the
                                                         notch's south edge
``d2d_rx`` install beat to the inbound         1         RX flop against the notch's west edge
``d2d_rx`` ack slot to its lane                2         RX flop, flop over the lane pair
inbound ack or nack into its die's ack queue   1         two-slot register stage at the queue's
                                                         input
receive credit returned                        2         after the flit arrives, later while the
                                                         inbound holds credits back (``rx_stall``)
inbound write beat to ``sliceN_wr``            1         distribution flop over lane N
landing check to its answer                    4         inbound output flop, top flop, lane flop,
                                                         top flop
invalidation accepted to ``slc_inv_done``      1         the top's flop
write beat 1 accepted to ``wdone_valid``       1         the top's flop
=============================================  ========  ===========================================

The match and hold decision is the hardest cycle in the lane: a 40-bit
compare against every entry, a reduction over ``TRACKER_DEPTH`` entries and
the hold select, from the request flop to the decision flop. It must close
with the B0 reserve described under :ref:`plan-b0`.

Units
-----

We list the units in the order the data passes through them.

Out-lane partition
~~~~~~~~~~~~~~~~~~

* Command queue. Eight directory commands wait here. A command whose opcode
  is not migrate, or whose new die is this die, completes at once with
  ``BAD_COMMAND``, and one for a line already in the tracker with ``BUSY``.
* Slice read and capture. Each read returns two beats. Every 64-bit word is
  checked with the (72,64) SEC-DED code, single-bit errors are corrected and
  counted, and an uncorrectable word abandons the migration with
  ``READ_ERROR``. Check bits are made afresh from the corrected data before
  the buffer write.
* Migration buffer. Five ``lmu_sram_64x64`` hold 32 lines. The word address
  is the entry number followed by the beat number. SRAMs 0 to 3 hold data
  words 0 to 3 of each beat, and SRAM 4 holds each beat's 32 check bits with
  the line's address and new home. Every buffer read is checked again, so a
  word that went bad in the buffer is sent poisoned and ends the migration
  with ``BUFFER_ERROR`` instead of being replayed.
* In-flight tracker. ``TRACKER_DEPTH`` entries of line address and state,
  with the one-cycle match and hold decision. Held requests are kept in a
  table indexed by the request tag and released when their entry retires
  (``moved``) or is abandoned (``stay``).
* Sequencer. It sends the install, waits for the ack, replays from the buffer
  on a nack up to ``NACK_LIMIT`` times, puts the invalidation of the old home
  into the slice's queue only after the ack, retires the entry when the slice
  accepts it, and reports on ``done``. An entry whose ack does not come in
  time completes with ``TIMEOUT`` and ends like any other.
* Answer records. Each entry sends under one of two generations, carried in
  bit 4 of the header's entry field, so the lane has 32 tags per epoch. The
  ack stage keeps one bit per tag and epoch (4 x 32), set for every install
  that times out and, in the first cycle of a core reset, for every install
  being sent or waiting for its answer. A recorded tag is not sent again
  until its answer clears it or the record ages out, so a timed-out entry is
  reused at once under its other generation, and an entry with both tags
  recorded in the current epoch is skipped. Records age in sets, one for the
  timeouts of the current epoch and one per epoch, each with an aged flag.
  They age on a 12-bit count of the ack stage, which advances only while
  the core is out of reset and restarts only at a power-up reset. The lane
  sees a short core reset unstretched, so the count keeps the top's
  three-cycle history of the reset and skips the cycles that the top adds.
  At every wrap of the count (4,096 cycles) an aged set is cleared and a
  set with records is marked aged, and adding a record clears the flag. The interface specification gives the answer time that this
  rests on and the wait after a power-up reset (:ref:`interface-records`).

Inbound partition
~~~~~~~~~~~~~~~~~

Installs land in a buffer of the same five macros, 32 lines. Each beat is
checked and corrected, and an uncorrectable word, a poisoned beat or a full
buffer makes a nack. A good line is checked against the lane of its new slice
first, because it may not be written while that lane still has a live entry
for the same address. It is then written to the slice, and when the slice has
taken the command and both beats, the landing entry commits, releases its
holds with ``stay`` and acks. Requests from all four slices are matched
against the 32 landing entries on four request ports. A second copy of an
install that is already landing is acked again and not written twice.
Beat 0 takes the lowest free landing entry, so the writer and the answer
output serve the entries in turn, from the entry above the last one served.
A stream that keeps refilling the low entries then cannot hold back a line
or an answer in a high one.

Top
~~~

The top holds the following units, in the order the data meets them.

* The directory input flop routes each command to the lane of its slice, and
  a round-robin merge puts the four lanes' completions onto ``dir_done``.
* One ordered command queue per slice takes the lane's reads and
  invalidations and the inbound's writes in arrival order. It holds back a
  read until every pass response queued before it has been accepted.
* One response merge per slice turns the lane's and the inbound's decisions
  into one pass or hold, and sends one release after both units have
  released a request.
* The pair merges over lanes 0 and 1 and over lanes 2 and 3 feed the final
  arbiter, which keeps the transmit credit count and builds the header. Acks
  wait in one queue of up to four per destination die.
* The RX flop and decoder send install beats to the inbound partition and ack
  slots to the lanes, and return receive credits.
* The inbound distribution has a two-beat write buffer per slice.
* The reset synchronizers, the epoch register and the ring node with its
  registers and crossings sit on the west side.

.. _plan-floorplan:

Floorplan
---------

The outline is an L. The adapter takes the north-east quarter of a square
bounding box, and the LMU wraps around it on the west and south. The slices
abut the south edge, so the four lanes stand along it in slice order, and
the inbound partition sits in the north-west quarter against the notch. A
horizontal strip between the lanes and the notch carries the top's logic
and every east-west top net.

.. code-block:: text

     y (um)
     406 +-------------------------------------+
         | ring node, registers                |
         | ring pins on the west edge          |     die-to-die adapter
     329 |        +-------------------+---+    |     (north-east quarter,
         |        |     inbound       |RX |    |      outside the LMU)
         |        |  125.6 x 125.6    |gap| <- d2d_rx
     203 |        +-------------------+---+----+--------- d2d_tx ------------+
         | strip (60.5 um): merges, final arbiter, distribution, acks         |
     143 | +----------+  +----------+  +----------+  +----------+             |
         | |  lane 0  |  |  lane 1  |  |  lane 2  |  |  lane 3  |             |
         | |90.7x129.6|  |          |  |          |  |          |             |
      13 | +----------+  +----------+  +----------+  +----------+             |
       0 +---- slice 0 ----- slice 1 -dir- slice 2 ----- slice 3 -------------+
         0                                203                              406  x (um)

==================  ======================  ================  ==============================
region              x (um)                  y (um)            holds
==================  ======================  ================  ==============================
port strip          0 to 406.08             0 to 12.96        port buffers, slice command
                                                              queues and the flops of the
                                                              slice and directory paths
lane 0 to lane 3    3.46, 105.84, 208.22    12.96 to 142.56   ``lmu_out_lane`` x 4, slice
                    and 310.61, each                          order
                    90.67 wide
channels            11.72 um between lanes  12.96 to 142.56   clock trunk and ``dir_*`` in the
                                                              centre one (196.51 to 208.22)
strip               0 to 406.08             142.56 to 203.04  response and pair merges,
                                                              arbiter, distribution, ack
                                                              routing, landing checks
inbound             65.23 to 190.83         203.04 to 328.59  ``lmu_inbound``
RX gap              190.83 to 203.04        203.04 to 328.59  the top's RX flops and decoder
ring block          0 to 65.23, and above   203.04 to 406.08  ring node, registers, crossings
                    the inbound partition
adapter notch       203.04 to 406.08        203.04 to 406.08  outside the LMU
==================  ======================  ================  ==============================

These are the coordinates that ``flow/top_floorplan.tcl`` derives from the
partitions' outlines of run a0-pass5, as described under :ref:`plan-sizes`.

Inside a lane, the five macros stand in two columns at mid height, one
against the west edge (mirrored, MY, pins facing east) and one against the
east edge (R0, pins facing west), so both columns face the logic between
them. Capture and tracker sit in the south third next to the slice pins, and
the sequencer in the north third next to ``tx_``. The inbound partition keeps
its macros on its west and north sides, facing inward, and never on its south
side, where the outbound buses pass. It stands 12 um west of the notch's west
edge, and the top's RX flops and decoder fill that gap beside the
``d2d_rx`` pins.

Pins by edge
~~~~~~~~~~~~

Port prefixes are fixed, because the sign-off limits select ports by them.

==================================  ===============================================================
edge                                top ports
==================================  ===============================================================
south, in slice order               ``sliceN_cmd_``, ``sliceN_rd_``, ``sliceN_wr_``,
                                    ``sliceN_req_``, ``sliceN_rsp_`` under lane N
south, between slice 1 and slice 2  ``dir_cmd_``, ``dir_done_``, and ``core_clk`` at the centre
notch, south inner edge             ``d2d_tx_valid``, ``d2d_tx_header``, ``d2d_tx_data``,
                                    ``d2d_tx_credit``
notch, west inner edge              ``d2d_rx_valid``, ``d2d_rx_header``, ``d2d_rx_data``,
                                    ``d2d_rx_credit``
west                                ``ring_in_``, ``ring_out_``, ``ring_clk``, ``core_rst_n``,
                                    ``ring_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                                    ``scan_out``
==================================  ===============================================================

=============  ======  ===============================================================
partition      edge    pins
=============  ======  ===============================================================
lmu_out_lane   south   ``slc_cmd_``, ``slc_inv_``, ``slc_rd_``, ``slc_req_``,
                       ``slc_dec_hold``, ``slc_rel_``
lmu_out_lane   north   ``dcmd_``, ``done_``, ``tx_``, ``ack_``, ``wchk_``, ``cfg_``,
                       ``stat_``
lmu_inbound    east    ``rx_``
lmu_inbound    south   ``wr_``, ``wdone_``, ``req_``, ``dec_hold``, ``rel_``,
                       ``ack_tx_``, ``chk_``
=============  ======  ===============================================================

The partitions' clock, reset, test and scan pins sit on the edge that faces
the strip, where the top's reset flops and clock branches are.

Layers
~~~~~~

The partitions route on M1 to M6 and have their supply pins on M6. The top
routes on M1 to M7. M7 runs vertically and is the top's only layer above the
partitions, so the top drops its vertical buses (slice writes, request
copies) over the lanes on M7, and every east-west top net has to go through
the strip. M8 and M9 carry power only.

.. _plan-sizes:

Sizes and margins
-----------------

Partition outlines
~~~~~~~~~~~~~~~~~~

Each partition is sized for 54% utilization after routing, counting its
cells, taps and macros over the core. Placement, scan, spares, the clock
tree, hold repair and port buffers add cells after synthesis. In run
a0-pass4 the routed cell area was 1.20 times the synthesized area in the
lane (4,890 um2 against about 4,070) and 1.14 times in the inbound partition
(7,060 against 6,193), so the floorplan scripts size the core as

    core = (growth x synthesized cell area + 5 x 234 um2) / 0.54

=========================  ===============  ================
figure                     lmu_out_lane     lmu_inbound
=========================  ===============  ================
synthesized cell area      4,100 um2        6,193 um2
growth to routing          1.20             1.14
core                       88.51 x 127.44   123.44 x 123.39
die (1.08 um margin)       90.67 x 129.60   125.60 x 125.55
die area                   11,751 um2       15,769 um2
limit on the die area      11,900 um2       16,100 um2
=========================  ===============  ================

These are the figures of the RTL before the fault repairs. On the repaired
RTL (runs a0-pass9 to a0-pass11) the lane's answer records raise its
synthesized cell area to 4,568 um2, and the same rule gives a core of
91.96 x 133.92 um and a die of 94.12 x 136.08 um (12,808 um2), over the
lane's limit of 11,900 um2. The inbound partition stays within its limit.
With the scan chains reordered at the tree stage, its cells at global route
in run a0-pass12 came to 1.10 times the synthesized area by the cells'
outlines (6,896 against 6,254 um2), and the ECO stage adds under 1%, so
its floorplan script takes a growth of 1.11. On the RTL whose end-mark
counts carry the whole wait (6,348 um2 by outlines) the old factor of 1.14
would give a die of 16,110 um2, over the limit, and 1.11 gives 125.50 x
125.55 um (15,756 um2). The landing entries served in turn add about
100 um2 of synthesized cells (7,139 um2 in run a0-pass15), and the rule
then asks for a die of 127.01 x 127.17 um (16,152 um2). The floorplan
script cuts the core's height so that the die stays within 16,100 um2,
which gives 127.01 x 126.63 um (16,083 um2) and 50.2% placed, within the
floorplan check's 3 points.
The top has not been laid out on the wider lane, whose south edge would
need 4 x 94.12 + 40 = 416.5 um; rounded as below, that is a box of
419.04 um square (175,594 um2), over the top's limit of 168,500 um2.

Working back from the lane's limit, a die of 11,900 um2 in the aspect below
is 91.22 x 130.45 um, with a core of 11,425 um2. At 54% that holds
6,170 um2 of cells and macros, so at most 5,000 um2 of routed cells, and at
57% (the floorplan check's tolerance of 3 points) at most 5,342 um2. The
routed lane of a0-pass11 has 5,487 um2: 1,981 um2 of flops, 2,421 um2 of
logic, 420 um2 of hold buffers, 290 um2 of repair and port buffers,
183 um2 of clock buffers, 130 um2 of spares and 62 um2 of taps and ties.
Reordering the scan chains by clock arrival (run scan-reorder) takes
1,500 hold buffers out, and the lane reads 5,377 um2 at global route. The
outline therefore stays over its limit at any utilization within the
tolerance, and the miss is open.

The lane's aspect follows from the top. The top's bounding box is smallest
when the south edge (four lanes, three 12 um channels and two 2 um edge
margins) spans as much as the south half is high (a 12 um port strip, a lane
and the 60 um strip), that is when 4 w + 40 = 2 (h + 72), or h = 2 w - 52.
With the core 2.16 um smaller than the die each way, the core's width solves
2 w^2 - 49.84 w - core = 0. The inbound partition is square, wide enough
for its north row of macros.

Outline
~~~~~~~

Along the south edge, four lanes and three channels take
4 x 90.67 + 3 x 12 + 2 x 2 = 402.7 um. Up the south half, the port strip, a
lane and the strip take 2 x (12 + 129.6 + 60) = 403.2 um for the whole side.
The larger is rounded up to 4.32 um, so that the centre lies on the 2.16 um
grid that rows and M4 tracks share, which gives a box of 406.08 um square
(164,900 um2 against the limit of 168,500 um2). The L covers three quarters
of it, 123,700 um2, and the five partitions take
4 x 11,751 + 15,769 = 62,770 um2 of that. Lanes are placed from the west on
0.432 um steps, so each channel is snapped down to 11.72 um.

Channels
~~~~~~~~

A plain channel is 12 um wide at most. Its vertical tracks are
12 / 0.036 = 333 on M3, 12 / 0.048 = 250 on M5 and 12 / 0.064 = 187 on M7,
770 in all. The centre channel carries the ``core_clk`` trunk and the 127
``dir_*`` nets (66 in, 61 out), well inside that. The other channels carry
little, because the top's vertical buses cross the lanes on M7.

The strip
~~~~~~~~~

The strip carries every east-west top net. Its horizontal tracks are
20.8 per um on M4 (48 nm pitch) and 15.6 per um on M6 (64 nm pitch). The
first estimate of 950 nets at the notch's inner corner asked for 40 um, but
on the top-7 netlist 1,042 nets joined cells west of x = 185 um to cells
east of x = 205 um, with as many again local to the merge, transmit and
receive banks at the centre, and a strip of 53 um overflowed there by up to
five tracks in every gcell row. The strip is therefore 60 um, and the top's
global routes since run top-9 have ended without overflow.

The slice request path
~~~~~~~~~~~~~~~~~~~~~~

The slice request is the one top path that is not registered at the port,
because the cycle contract puts it into both partitions' input flops in cycle
t. After the slice's 380 ps and the 28 ps of setup uncertainty, 535 ps are
left. From slice 3's pins near x = 355 um to the inbound's request pins on
its south edge (x = 65 to 191 um, y = 203 um) is up to about 400 um of wire.
Timed at SS on the wire resistance and capacitance fitted to top-9's routes,
with a port buffer and two repeaters in the strip and a balanced clock, such
a route passes with 233 to 257 ps to spare, and with 115 to 178 ps if the
route detours to 1.5 times its length. The clock's spread and the port skew
limit take about 90 ps of that. The path therefore needs repeaters, limited
detours and a clock that reaches the top's port registers and the inbound's
registers together; in top-9, whose clock reached the top 100 ps late and
whose worst such net ran 457 um without a repeater, it missed by 376.7 ps.

The partitions' timing views hide part of the top's wire delay. Their setup
and hold values are scalars, so a slow edge at a partition pin costs nothing
in the top's timing, while inside the partition it slows the pin's first
cell. The views also carry no slew limit on their inputs, so neither the
top's repair nor sign-off's electrical check holds the top's wires to one.
In flat timing of run top-16 a BUFx6f in the strip drove ``wchk_addr[9]`` to
three lanes' south-edge pins over 337 um, and the wire with the lane's first
hold buffer took 611 ps, so the inbound-to-lane-3 check missed by 185.7 ps
where the views read the top's worst path at 138.4 ps. Writing the kit's
input limit of 320 ps into each view's input pins lets the top repair those
wires, and the views carry it since run top-21.

The inbound side of the path had a cost of its own. The inbound partition
took its request inputs with an earliest arrival of 0 at the mean register
arrival, and its request flops are clocked about 30 ps after that mean at
FF, so its hold repair put four buffers behind each request pin: 151 ps at
SS of the 377 ps that the partition's budget leaves it, and the view's
setup value carries them to the top. The top's wire from the south edge to
the inbound's pins is at least 203 um, far more than 75 ps at any corner,
and a rebuild of the partition whose request inputs arrived no earlier than
8% of the period had no buffer there (run a0-inb8); the top on it read
-37.4 ps at global route instead of -99.7 ps (run top-22). That budget is
not in the flow: the partition's sign-off configuration holds every input's
earliest arrival to at most 0, and its early check failed on the 188
request pins. The cure has to keep that window, for instance by clocking
the request flops no later than the mean, so that hold needs no buffer.

The inbound partition's tree stage now does that
(``flow/cts_port_registers.tcl``, run a0-pass8). Every register whose data
input a request pin reaches moves, in groups of at most 16 within a 30 um
box, to a buffer of its own fed from a tree net that arrives about 30 ps
ahead of the mean register arrival, and the groups are then corrected once
against their measured arrival. The 348 request registers sit 27.8 ps ahead
of the mean at SS (40.4 ps at the earliest, inside the 47.15 ps port skew),
the hold buffers behind the request pins fall from 893 to 557, and the
pins' worst setup slack at the tree stage rises from 81.5 to 112.3 ps. The
hold check is made at FF, where the 5% late derate on the capture clock,
8 ps of uncertainty and the flop's hold time ask for about 20 ps of data
path even at the mean; the new taps run on longer wires than the tree's own
leaves, so they gain less at FF than at SS, and about 550 buffers stay.
Timing the lead at FF would remove more of them. The top's trial on these
partitions (top-23) no longer has the request paths as its worst.

The other inputs keep the tree's own registers, and the ECO stage mends
what routing leaves on their paths (``flow/eco_port_paths.tcl``, run
a0-pass10). On the inbound partition of a0-pass9 every failing path ran
from ``wdone_entry`` or ``wdone_valid`` into the landing entries' ``match``
registers, -60.3 ps: hold repair had put a buffer between each such pin
and its port buffer, ahead of every load, since the port net's one load is
the port buffer, and the ``match`` registers hung on leaves 17 ps ahead of
the mean. The stage takes such hold buffers out on inputs with negative
setup slack and keeps the port nets out of its repairs, so that hold delay
goes only in front of the flops right behind the pin; then it moves the
capture registers of the failing input paths, by leaf, behind a buffer of
their own, where their own paths have 60 ps to spare and their latest
stays within 35 ps after the mean. Sign-off then read +0.6 ps of setup and
25.4 ps of port skew.

Inputs across the lanes
~~~~~~~~~~~~~~~~~~~~~~~

Every slice input enters at the die's south edge, under its lane, and most
of them feed logic in the strip or the inbound partition, 144 to 250 um
away. The wire crosses the lane on M7, where no buffer can stand, so the
cell at the port drives the whole crossing. The placement stage's port
buffer was a BUFx2 for every input, and the later repairs resized few of
them (1,784 of 1,892 input buffers stayed BUFx2 in trial top-23): at
``slice1_req_addr[18]`` it took 99.6 ps with a 240 ps edge into the strip,
and the request path to the inbound partition missed by 39.9 ps at the
tree stage, where a BUFx16f passed it by 28.8 ps. The port buffer is
therefore sized by its farthest load: a BUFx6f beyond 30 um and a BUFx16f
beyond 80 um (208 of 2,463 ports in run top-24), and the request paths
left the tree stage's list of worst paths.

A few input paths cross twice. ``sliceN_rsp_ready`` enters beside the
command unit's registers in the port strip, but the gates that combine it
with the response unit's state (an AND2, then the AND3 that makes
``pass_accepted``) were placed in the strip with that state, so the path
crossed the lane up and back: -105.3 ps at top-24's tree stage. The AND3
serves only the command unit, and the AND2 serves both units. The
placement stage now finds such round trips from every input port buffer
(``flow/top_port_cones.tcl``): a gate over 100 um from the port whose
loads, or whose next gate's loads, all lie within 50 um of it. The next
gate moves to its loads, and the first gate moves too or, where it also
serves far loads, is copied beside the port for the near ones. The copy is
the same function of the same nets. Run top-25 found the four response-ready
inputs and no other: 4 gates moved, 4 copied, and 34 buffers on those nets
removed for the repair to lay again. The response unit's registered state
now crosses the lane instead, from the clock edge.

The tree stage also repairs setup a second time after its legalization,
which may carry a repair buffer 1,500 sites from where the repair timed
it. With both changes the top's tree stage read -38.7 ps and 4.7 ns in all
(top-24: -105.3 ps and 14.8 ns) and its sign-off run -55.5 ps (top-21:
-111.6 ps); the worst paths now run from the lanes' release outputs and
the inbound partition's write valid into the slices' response and command
units (run top-25).

Static IR drop
~~~~~~~~~~~~~~

The hand-off sheet allows 3% static drop per rail. The drops of the levels
add, so we split it as 2.25% at the top and 0.75% in each partition (at the
0.7 V typical supply, about 15.8 mV and 5.3 mV). In run a0-pass4 the
partitions read 0.69% and 0.70% of their own, against 0.75%. The top read
3.51% at the inbound partition in top-9, against its 2.25%, so the sum is
not met yet; the IR sum script adds the top's and each partition's measured
drop against 3%.

Power grid
----------

Every level has M1 rails and M2 follow-pins at the 0.54 um row pitch, and M5
(0.12 um) and M6 (0.288 um) straps at a 5.4 um pitch, with M5 straps at
2.7 um over each SRAM's M4 rails. The partitions' supply pins are their M6
straps. The top adds M7 straps of 0.544 um, a pair every 5.4 um, over each
partition, joined to its M6 pins, and a full M8 and M9 mesh of 1.6 um straps,
a pair every 10.8 um on M8 and every 10 um on M9, joined to the top's own M5
straps through via stacks of at most four rows of cuts.

A partition's current reaches the top's mesh along its M6 pins to the
nearest M7 strap and up through the M6-to-M7 arrays, so those two carry
most of its drop. With M7 straps of 0.288 um every 10.8 um (run top-13) a
lane read 4.41% at sign-off while the top's own cells beside it read 0.5%.
The straps now take about 20% of M7 over the partitions, where M7 is the
only layer the top can route on.

The chiplet's power bumps are modelled as one pad per rail every 50 um, VSS
offset by half a pitch from VDD, and each pad is given to sign-off as feed
points along the M9 straps under it, not as a single point. The floorplan
stage writes this map, and sign-off reads the copy in ``signoff/``, which
``make -f flow/top.mk top-bumps`` refreshes and ``make signoff`` compares with
the floorplan's. Up to run top-16 that copy still came from the first,
smaller outline, so it lacked the VDD pads of the east column and the north
row, and lane 3 read 3.57% on VDD. With the floorplan's own map the routed
top read 2.16% on VDD and 2.62% on VSS at lane 3 (run top-17).

At the 10.8 um M9 pitch most pads covered only one M9 strap of their own
net. M9 now has a pair every 10 um, VSS on 5 um plus a multiple of 10 and
VDD on the multiples, so every pad sits between two straps of its net. The
map started at 25 um (VDD) and 50 um (VSS), which left VSS seven columns and
rows on the 406 um die and 33 pads outside the notch against VDD's 48. It
now starts at 15 um and 40 um, and each rail has 48 pads and 384 feed
points. Read on top-17's routed layout with the 10 um straps:

==========================  ==========  ==========  ======================
bump map start (VDD, VSS)   VDD drop    VSS drop    run
==========================  ==========  ==========  ======================
25, 50 um (33 VSS pads)     1.99%       2.46%       m9-trial
15, 40 um                   2.30%       2.12%       m9-b
x 35, 10; y 15, 40 um       pass        2.45%       bump-b
==========================  ==========  ==========  ======================

In every map the worst node of both rails is the inbound partition's, which
sign-off reads at the partition's centre (128.0, 264.0 um), and its drop
follows the distance from there to the rail's nearest pad: 13 um for VDD
and 27 um for VSS in the map now used. With the two rails half a pitch
apart, one of them is always 20 um or more from that centre, so the bump
map alone does not bring both under 2.25%; the grid over the inbound
partition (M8 width, the M7 pairs and their arrays) has to carry the rest.

Clock tree
----------

The top's ``core_clk`` tree starts at the pin in the middle of the south
edge and runs up the centre channel to the strip. There it branches to each
partition's clock pin and to the top's own flops, and it is balanced against
the partitions' insertion delay as their timing views give it. ``ring_clk``
has a small tree of its own in the ring block.

The upper part of the tree is laid out by the flow, not by the tree
builder. A root buffer stands at the pin, and x16 buffers carry the trunk
up the centre channel on two pairs of rows kept there for them, at a third
and two thirds of the lane's height, to a buffer at the foot of the strip.
From the root (for the port strip and the lanes, whose clock pins face the
port strip) and from the strip buffer (for the strip, the rows north of it
and the inbound partition), every tap and every partition clock pin has a
feed of its own: a buffer at the node and a wire along the node's row and
then to its end, with a repeater every 100 um or less. The trunk and the
feeds take a rule of double width and spacing on M5 to M7 for the detailed
router. The global router lays every clock net ahead of the others, and
these on M5 to M7, but without the rule, whose tracks it miscounts.

The taps split the top's register clock pins by region into groups of at
most 600 pins that span at most 100 um, unless a group holds 60 pins or
fewer. The regions are the port strip, the strip, and north of the strip
the RX gap, the column west of the inbound partition and the rows above it,
so that no group spans the partition. A tap buffer stands at the pin
nearest its group's centroid, and only below it does the tree builder grow
a tree. The clock gates hang on their tap's input, beside the tap buffer,
so that a gated branch starts where a free one does.

Every tap, gate and partition clock pin is then brought to the latest of
them by x4 buffers ahead of its input. A tap or a gate counts as the mean
arrival of its registers, a partition as its pin arrival plus the latest
register of its view. The inbound partition's pin is the farthest from
the root, so it sets the level for the rest: in run top-11
its registers were reached at 536.8 ps at SS after the tree stage, and the
top's own registers at a mean of 532.4 ps, with every register on a port
path within 20 ps of that mean. In runs top-15 and top-16 the top's
registers were reached between 482.1 and 570.1 ps (mean 528.7 ps) after
the tree stage, and between 484.1 and 590.9 ps (mean 548.3 ps) on the
global route's wires, with the port registers within -32.3 and +37.0 ps of
that mean.

A spare flop gets a leaf buffer of its own (``clock_spare_N_K``) when the
tree builder leaves its clock pin on a branch net or more than 30 um from
its driver. Without it the spare flops' pins saw 244.7 ps of slew in run
top-13.

.. figure:: images/lmu_top_tree.png
   :width: 60%

   The top's clock tree after the tree stage of run top-16 (drawn by
   ``make -f flow/top.mk top-tree``): trunk and feeds in red, the tree
   builder's branches and the levelling buffers in blue, register leaves in
   green.

Inside each partition the SRAM clock pins are hung about 80 ps ahead of the
flops that launch into the macros. A new input then changes at least 80 ps
after the macro's edge, which covers its 50 ps of hold and the 8 ps of hold
uncertainty with 22 ps to spare before the launching flop's clock-to-output
is even counted, and no delay buffers are needed on the macro inputs. The
read path gains the same 80 ps: the data comes out about 218 - 80 = 138 ps
after the flops' edge (160 ps with the 10% derate), which leaves about
943 - 160 - 28 = 755 ps for the check and correct logic and the wire to the
next flop. The flop-to-macro paths lose the 80 ps, which they can spare.

Clock gates are the kit's ICG cells behind ``lmu_clock_gate``, with their test
enable on ``test_mode``.

Threshold flavours
------------------

Flops and clock buffers are LVT. Logic is RVT wherever slack allows, and SLVT
is used only on paths that the timing repair needs it for. SLVT stays under
25% of the cells at every level because of the package leakage budget, and we
aim for 20%.

DFT
---

The design is fully scanned. Every flop, spare flops included, is on a
chain. Flops are swapped to their ``SDFH`` scan twins after the floorplan and
stitched by location after placement, one clock domain per chain, so no
lockup latch is needed. No chain ends on the first stage of a synchronizer.
The scan ports are declared in the RTL, with outputs tied low until insertion.

==================  ======  ======  ====================================
level               domain  chains  ``scan_in`` and ``scan_out`` bits
==================  ======  ======  ====================================
lmu_out_lane N      core    6       6N to 6N + 5
lmu_inbound         core    8       24 to 31
lmu_top, own flops  core    9       32 to 41, together with the ring
                                    chain
lmu_top, own flops  ring    1
total                       42
==================  ======  ======  ====================================

The counts come from ``lmu_pkg`` (``LANE_CHAINS``, ``INB_CHAINS``,
``TOP_CORE_CHAINS``, ``TOP_RING_CHAINS``). A chain holds at most about 1,000
flops, so a lane can carry up to about 6,000. The inbound partition has
about 7,300 flops with its spares, so it takes eight chains of about 910,
and the top's 8,500 core-domain flops take nine of about 950. Seven and
eight chains gave 1,041 and 1,066 flops a chain in runs a0-pass4 and top-9. At the 100 MHz shift clock a
chain of 1,000 loads in 10 us. ``SDFHx1`` has only an inverted output, so
chains invert, and the scan shift simulation that pushes a pattern through
every chain allows for it.

Spare cells
-----------

Each level carries spare cells worth 2 to 3% of its cell area, in clusters on
a grid, so that every placed cell has a cluster within 30 um. A cluster holds
two scan flops, an OR2, an AND2, an AO21, two NAND2, two NOR2 and two
inverters, about 1.3 um2 in this kit. Spare inputs are tied through M2 or
above, so a metal-only change can free them without touching M1. Spare flops
are clocked from existing clock leaves and sit on the scan chains.

========  ==============  ====================  ==========  ====================
level     cell area       2 to 3%               clusters    grid pitch (about)
========  ==============  ====================  ==========  ====================
lane      3,200 um2       64 to 96 um2          49 to 74    10 to 13 um
inbound   2,620 um2       52 to 79 um2          40 to 61    11 to 13 um
top       1,750 um2       35 to 52 um2          27 to 40    20 um along the strip
========  ==============  ====================  ==========  ====================

In the partitions the area target sets the pitch, and 30 um is met with a
wide margin. In the strip, one row of clusters at mid height is 20 um from
the strip's edges, so a pitch of 20 um keeps every cell within 10 + 20 = 30 um.

For B0 a further cluster of an OR2, an AND2 and an AO21 sits within 10 um of
each lane's ``hold_q`` and ``race_sent_write`` flops, and one within 10 um of
the top's install grant. The race flop is placed beside the hold flop,
because the B0 OR joins the race term to the hold decision there.

Stage ``4_dft`` (``flow/dft.tcl``) builds the clusters after placement. With
the tie cell and the x1 sizes a cluster is 1.47 um2, and the stage aims at
2.7% so that the share stays above 2% once the tree and repair have added
cells. It measured, at run a0-pass1:

========  ============  ========  ===========  ==================  ================
level     spare share   clusters  grid pitch   farthest cell       chains (flops)
========  ============  ========  ===========  ==================  ================
lane      2.79%         85        10.5 um      12.5 um             6 x 872 to 873
inbound   2.67%         111       10.1 um      14.3 um             7 x 984
top       2.67%         127       15.3 um      25.5 um             8 x 1,063 to
                                                                   1,064, ring 201
========  ============  ========  ===========  ==================  ================

The top's core chains are 6% over the 1,000 flops of a 10 us load, which the
shift time allows.

.. _plan-b0:

The B0 stepping
---------------

The coherence architects approved two changes for B0 only. A0 ships without
them, and both steppings are delivered. Each change is at most 30 gates built
from spare cells alone, so no cell is added or moved and the base layers and
M1 are unchanged.

=====  ============================================  ==============================================
no.    B0 behaviour                                  what A0 already provides
=====  ============================================  ==============================================
1      In every lane, a write or ownership upgrade   The tracker computes ``match_hold`` and
       that matches an entry whose install is sent   ``match_sent`` and registers ``race_sent_write``
       and not yet acknowledged is held. A0 passes   (``match_sent`` and a write or upgrade) beside
       it to the old home.                           ``hold_q`` for the ``RACE_SENT_WRITE`` counter.
                                                     A held request is recorded against the entry
                                                     from the raw address match, ``match_raw``, so
                                                     a B0 hold on a sent entry is released by it.
                                                     B0 ORs the race term into the hold decision
                                                     ahead of ``hold_q``, one spare OR.
2      In the top, an install beat leaves only       The arbiter computes ``credits_ge2`` for the
       while at least two adapter credits remain,    ``CREDIT_LOW`` counter, and a waiting ack flit
       so one credit is always left for an ack.      already goes before a waiting beat 1. B0 gates
                                                     the install grant with ``credits_ge2``.
=====  ============================================  ==============================================

Both changes sit on paths that must close at A0 with room for a spare gate
and its wire. The lanes' hold and race cones into ``hold_q`` and
``race_sent_write``, and the top's install grant, close at A0 with at least
120 ps of setup slack at SS, and the timing reserve script reports the three
slacks against 120 ps. For scale, an AND and an OR from spares up to 30 um
away would cost 75 to 126 ps at SS (DR-3 in :doc:`design_review`). That is
why A0 carries the registered race term, so that B0 needs only one OR within
10 um.

The changes are applied to the routed A0 databases by an ECO script that uses
spare cells only. Each is checked by an XOR of the base layers and M1 against
A0, proved equivalent to the changed RTL, and signed off as the ``b0``
variant of its level with the same limits.

Verification
------------

The specification comes first. The migration protocol and the tracker
pipeline are model-checked in Murphi before their RTL (:doc:`protocol_models`).
A transaction-level reference model serves as the scoreboard of the
self-checking top-level testbench, which is written from the specification by
someone other than the RTL's authors. The partitions are tested where they
stand in the top. The design review (:doc:`design_review`) lists which run
covers each fault found in the plan.
