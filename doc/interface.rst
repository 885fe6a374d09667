Interface specification
=======================

The line migration unit (LMU) moves a 64-byte line from one of the die's four
system-cache slices to a new home on another die, and lands lines that other
dies send here. Everything below is seen at the ports of ``lmu_top`` and is
enough to verify the unit without looking inside it. Widths and encodings are
also in ``rtl/common/lmu_pkg.sv``, which the RTL and the testbench share.

All ports are valid/ready except the die-to-die adapter, which is
credit-based. A transfer happens in a cycle where valid and ready are both
high. Once valid is high it stays high, with the same payload, until the
transfer. Ready may depend on nothing but registers.

.. _interface-lines:

Lines, beats and check bits
---------------------------

A line is two beats of 288 bits. Beat 0 carries bytes 0 to 31, beat 1 bytes
32 to 63. Within a beat, bits 255:0 are four 64-bit words (word ``w`` at
``64w+63:64w``) and bits 287:256 are their check bytes (word ``w`` at
``256+8w+7:256+8w``).

Each word is protected by a (72,64) SEC-DED code. Data bit ``i`` takes the
``i``-th code position, counting from 3, that is not a power of two (so bit 0
is at position 3, bit 1 at 5, bit 4 at 9). Check bit ``k`` (0 to 6) is the XOR
of the data bits whose position has bit ``k`` set. Check bit 7 is the XOR of
all 64 data bits and check bits 0 to 6. On receipt the syndrome is the
recomputed check bits 0 to 6 XOR the received ones, and the overall parity is
the XOR of all 72 bits.

========================  =================  ===================================
syndrome                  overall parity     meaning
========================  =================  ===================================
0                         0                  clean
1 to 71                   1                  single error at that position, corrected
0                         1                  check bit 7 flipped, data clean
1 to 71                   0                  double error, uncorrectable
72 to 127                 1                  uncorrectable
========================  =================  ===================================

A line address is 40 bits (physical address bits 45:6).

.. _interface-resets:

Clocks and resets
-----------------

==============  =====  ===================================================
port            dir    function
==============  =====  ===================================================
``core_clk``    in     every port below except the ring, 943 ps
``ring_clk``    in     the register ring, 10 ns, asynchronous to core_clk
``core_rst_n``  in     core-domain reset, active low, asynchronous at the pin
``ring_rst_n``  in     ring-domain reset, active low, asynchronous at the pin
``test_mode``   in     0 in function; 1 in scan shift and capture
``scan_en``     in     0 in function; 1 to shift the scan chains
``scan_in``     in     one bit per scan chain (42 chains)
``scan_out``    out    one bit per scan chain
==============  =====  ===================================================

Each reset pin is synchronized in its own domain by two flops and then acts
synchronously, so it takes effect on the second rising edge of its clock
after the pin falls and ends on the second edge after the pin rises. A core
reset lasts at least three cycles, however short the pulse. For example, a
pin that is low at one rising edge only holds the core in reset from the
second edge after it falls to the fifth, so the first cycle after the reset
is the fourth after it took effect. The clock must run during reset. "In reset"
below means the synchronized reset with this minimum length.

A power-up reset is a core reset with ``ring_rst_n`` low at the same time,
for as long as the integration notes require. After it the lanes take no
directory command for 4,096 cycles out of reset (:ref:`interface-records`).
A core reset alone or a ring reset alone has no such wait.
``test_mode`` and ``scan_en`` are static in function and are not further
described here.

.. _interface-core-reset:

Core reset alone
~~~~~~~~~~~~~~~~

While the core domain is in reset:

* every core-domain ready output is low (``sliceN_req_ready``,
  ``sliceN_rd_ready``, ``dir_cmd_ready``) and every core-domain valid output
  is low (``sliceN_cmd_valid``, ``sliceN_wr_valid``, ``sliceN_rsp_valid``,
  ``dir_done_valid``, ``d2d_tx_valid``), and ``d2d_rx_credit`` is low;
* every tracker entry, landing entry, queue and held request is dropped, with
  no completion and no release;
* the transmit credit count is zero, and credits returned on
  ``d2d_tx_credit`` during reset are ignored (the adapter's credit state is
  reset with the core domain, see :doc:`integration`);
* the epoch advances by one (modulo 4) in the first cycle of reset. The
  epoch is carried in every install and every ack, and the tag of every
  install being sent or waiting for its answer is recorded
  (:ref:`interface-records`), so an ack or nack for an install sent before
  the reset matches no entry afterwards, however many resets come before it.

The slice interfaces of the LMU are reset together with the LMU: a slice
drops read beats it has not delivered, write commands whose beats it has
not received, and every request for which it holds a hold without release.
It retries such requests after the reset. The slice's cache contents are not
touched. The integration notes (:doc:`integration`) state this as a
requirement on the slice.

In the first cycle after the reset ends, every port is in its idle state:
``sliceN_req_ready`` and ``dir_cmd_ready`` are high, so a request or a
directory command offered in that cycle is accepted. No slice command, write
beat, response or transmit flit of work from before the reset appears after
it, whatever the length of the reset. ``d2d_rx_credit``
pulses once in each of the first four cycles after reset, granting the
receive depth of four flits. The transmit side sends nothing until the
adapter returns credits on ``d2d_tx_credit``.

The ring domain keeps running. Its registers keep their values, it counts
the core resets taken while anything was in flight (``CORE_RESETS_BUSY``:
a command, migration, landing, queued ack or nack, or an install of the
current epoch that timed out and whose tag is still recorded), and it answers a
read of a core-domain register with status ``CORE_RESET`` while the core is in reset. A reset counts when
anything is in flight in its first cycle, a command accepted at
``dir_cmd`` or an install beat taken at ``d2d_rx`` in the cycle before
included. Every such reset is counted once, however close it comes to the one before, and a read gives
the count of up to four ring cycles before it. The count
saturates at 0xffff and returns to zero only at a ring reset.

.. _interface-ring-reset:

Ring reset alone
~~~~~~~~~~~~~~~~

While the ring domain is in reset, ``ring_in_ready`` and ``ring_out_valid``
are low and the ring registers return to their defaults. The core domain
keeps running on the configuration it last took from the ring, register by
register, until that register is written again or the next core reset
takes the ring's values. A flit that the LMU has taken at
``ring_in`` and not yet passed on at ``ring_out`` when the ring reset takes
effect is dropped. In the first cycle after the ring reset ends,
``ring_in_ready`` is high and a request is accepted.

.. _interface-directory:

Directory commands
------------------

==================  ===  =====  ===========================================
port                dir  width  content
==================  ===  =====  ===========================================
``dir_cmd_valid``   in   1
``dir_cmd_ready``   out  1
``dir_cmd_data``    in   64     command, fields below
``dir_done_valid``  out  1
``dir_done_ready``  in   1
``dir_done_data``   out  59     completion, fields below
==================  ===  =====  ===========================================

=======  ==============  ==================================================
bits     field           meaning
=======  ==============  ==================================================
39:0     address         line address
42:40    new die         die of the new home
44:43    new slice       slice of the new home on that die
46:45    slice           slice that holds the line here, so the lane
49:47    opcode          1 = migrate; any other value is refused
63:50    tag             returned with the completion
=======  ==============  ==================================================

Completion (``dir_done_data``):

=======  ==============  ==================================================
bits     field           meaning
=======  ==============  ==================================================
39:0     address         line address of the command
41:40    slice           slice of the command, so the lane
44:42    status          below
58:45    tag             the command's tag
=======  ==============  ==================================================

======  ================  ====================================================
status  name              meaning
======  ================  ====================================================
0       ``MOVED``         the line is at its new home; the old home is invalid
1       ``BUSY``          the line is already migrating in this lane
2       ``BAD_COMMAND``   opcode not 1, or the new die is this die
3       ``READ_ERROR``    an uncorrectable word in the slice's read data
4       ``BUFFER_ERROR``  an uncorrectable word on a migration buffer read
5       ``NACK_LIMIT``    the new home nacked more than ``NACK_LIMIT`` times
6       ``TIMEOUT``       no ack or nack within ``ACK_TIMEOUT``
======  ================  ====================================================

Every accepted command gets exactly one completion, unless a core reset drops it. Every status but
``MOVED`` leaves the line at its old home, valid and unchanged. Completions
of one lane leave in the order the lane finishes them; completions of
different lanes are in any order.

A lane holds up to 16 lines (the tracker depth, ``TRACKER_DEPTH``) and queues 8 more
commands. A command for a line whose earlier command in the same lane has
not yet had its completion taken at ``dir_done`` completes with ``BUSY`` and
does not enter the tracker. This holds whatever the status of an earlier
command that entered the tracker, ``TIMEOUT`` included; a command completed
with ``BUSY`` or ``BAD_COMMAND`` does not count. It holds for every command
accepted at ``dir_cmd`` up to and including the cycle in which that
completion is taken. A bad command
completes with ``BAD_COMMAND`` even where this rule would give ``BUSY``.
Refused commands complete from the head of the lane's queue in their turn,
and only while the lane has a free tracker entry that it may take
(:ref:`interface-records`).

.. _interface-window:

Ack window of a lane
~~~~~~~~~~~~~~~~~~~~

An entry's life runs from its allocation to the cycle in which the next
command may take it. At one line every two cycles a lane allocates an entry
every two cycles, so with 16 entries a life of at most 32 cycles keeps it
streaming. The life is made of the lane's own cycles and the remote round
trip, which runs from beat 1 leaving at ``d2d_tx`` to its ack arriving at
``d2d_rx``. With the slice taking commands at once, the steps are these:

=====================================  =====================================  ==========
from                                   to                                     cycles
=====================================  =====================================  ==========
allocation                             read accepted at ``sliceN_cmd``        6
read accepted                          beat 0 at ``sliceN_rd``                R
beat 0 at ``sliceN_rd``                beat 1 at ``d2d_tx``                   8
beat 1 at ``d2d_tx``                   ack at ``d2d_rx``                      round trip
ack at ``d2d_rx``                      invalidation accepted at               6
                                       ``sliceN_cmd``
invalidation accepted                  entry taken by the next command        3
=====================================  =====================================  ==========

R is the slice's own read latency, so the lane's cycles are 23 + R. One lane
alone streams at one line every two cycles while the round trip is at most
9 - R cycles, which is 4 cycles with R = 5. Beyond that the lane sends 16
lines and waits, at about (23 + R + round trip) / 16 cycles per line in
steady state:

==============  ========================  =====================================
round trip      cycles per line           run
==============  ========================  =====================================
4 cycles        2.000                     bench ``lane_window`` (R = 5)
5 cycles        2.083                     ``lane_window`` with ``+round_trip=5``
32 cycles       3.750                     ``lane_window`` with ``+round_trip=32``
64 cycles       5.750                     ``lane_window`` with ``+round_trip=64``
==============  ========================  =====================================

The requirements ask that a lane keep streaming while its acks return within
64 cycles, and accept a depth of 16 for an ack window of 32 cycles. At the
depth of 16 the lane meets that only up to a 4-cycle round trip, and gives
3.750 cycles per line at 32 cycles. A 32-cycle round trip needs an entry life
of about 60 cycles, so 30 or more entries, and the lane synthesized at a
depth of 32 had 40,921 cells against 28,587 at 16 (run record on the
tracker depth), well beyond the lane's die-area limit. The README lists
this as a miss.

The run record on the lane window gives the whole sweep.

.. _interface-slices:

Slice ports
-----------

Each of the four slices (N = 0 to 3) has five channels. The LMU drives
``sliceN_cmd`` and ``sliceN_wr`` and answers on ``sliceN_rsp``; the slice
drives ``sliceN_rd`` and ``sliceN_req``.

======================  ===  =====  ========================================
port                    dir  width  content
======================  ===  =====  ========================================
``sliceN_cmd_valid``    out  1
``sliceN_cmd_ready``    in   1
``sliceN_cmd_op``       out  2      0 read, 1 invalidate, 2 write
``sliceN_cmd_addr``     out  40     line address
``sliceN_rd_valid``     in   1
``sliceN_rd_ready``     out  1
``sliceN_rd_data``      in   288    read beat
``sliceN_wr_valid``     out  1
``sliceN_wr_ready``     in   1
``sliceN_wr_data``      out  288    write beat
``sliceN_req_valid``    in   1
``sliceN_req_ready``    out  1
``sliceN_req_op``       in   2      0 read, 1 write, 2 ownership upgrade
``sliceN_req_addr``     in   40     line address
``sliceN_req_tag``      in   6      the slice's tag for this request
``sliceN_rsp_valid``    out  1
``sliceN_rsp_ready``    in   1
``sliceN_rsp_kind``     out  2      0 pass, 1 hold, 2 release
``sliceN_rsp_outcome``  out  1      release only: 0 stay, 1 moved
``sliceN_rsp_tag``      out  6      the request's tag
======================  ===  =====  ========================================

.. _interface-slice-duties:

What the slice must do
~~~~~~~~~~~~~~~~~~~~~~

* It executes commands in the order it accepts them. A read returns the
  line's two beats on ``sliceN_rd``, beat 0 first, in the order of the read
  commands. An invalidate drops the line. A write takes the next two beats
  of ``sliceN_wr`` (writes' beats come in the order of the write commands)
  and stores the line.
* A write or upgrade request that it received ``pass`` for is applied before
  it accepts the next command on ``sliceN_cmd``.
* A request that got ``hold`` is not applied until its ``release``, and
  never on the strength of the release alone, since a later migration may
  have taken the line meanwhile. With outcome ``stay`` the slice takes the
  request up again. It sends it on ``sliceN_req`` while it holds the line or
  is about to receive it, and to the directory otherwise. With outcome
  ``moved`` the line is not here and the slice sends the request to the
  directory.
* It does not reuse a request tag until the request's final response (a pass,
  or the release after a hold).

.. _interface-requests:

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

The slice offers every request that may race a migration or a landing:
reads, writes and ownership upgrades of lines it holds or is about to
receive. A request accepted in cycle t gets its first response, pass or
hold, in cycle t+3 if ``sliceN_rsp_ready`` has been high for every earlier
response; otherwise responses leave in order, one a cycle, as the slice
accepts them. Passes and holds go ahead of releases that wait, so a late
pass or hold waits only behind responses that the slice has not taken: from
cycle t+3 until the slice takes it, the port shows it, the pass or hold of an
earlier request, or a release that the slice did not take in the cycle
before. ``sliceN_req_ready`` is low only while the response queue could not
take the request's response.

A request is held when its line address matches:

* a lane entry of this slice, from shortly after the directory command is
  taken from the lane's queue until the slice accepts the invalidation of
  the old home, or until the migration is abandoned. A request accepted at
  ``sliceN_req`` in the cycle the slice accepts the invalidation, or
  earlier, is held; one accepted in a later cycle is not held by that entry. In
  stepping A0 a write or upgrade is passed (the erratum that B0 fixes) if it
  is accepted from the cycle before the entry's install beat 1 leaves at
  ``d2d_tx`` up to the second cycle after the answer to that install arrives
  at ``d2d_rx``. In B0 it is held too. Reads are held in every state;
* a landing entry of the inbound side whose line goes to any slice, from
  the cycle after its beat 0 arrives at ``d2d_rx`` (a request accepted in
  that cycle or later is held) until the slice has accepted
  both the line's write command and its second beat (commit), or until the
  landing is discarded. A request accepted in the cycle the later of the two
  is accepted, or earlier, is held; one accepted later is not held by that
  entry.

Every hold is followed by exactly one release with the same tag, unless a core reset drops it. The lane
releases with ``moved`` when its entry retires and with ``stay`` when the
migration is abandoned, whatever the state of the completion path. The inbound side releases with ``stay`` at commit
and with ``moved`` when the landing is discarded (the line is not here).
A request held by both a lane entry and a landing entry gets one hold and,
after both have released it, one release with the outcome of the later of
the two. If both release in the same cycle the outcome is the landing
entry's.

An entry stops matching at the end of its retire or commit cycle. A request
decided in that last cycle is held and released in the next cycles with
that entry's outcome or, when a lane entry and a landing entry both hold it,
with the outcome of the later of the two as above. The entry is not reused
before its releases have been queued.

.. _interface-command-order:

The order of slice commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commands to slice N come from lane N (reads and invalidations) and from
the inbound side (writes of landed lines), and leave in one queue in the
order they arrive at it. Three rules protect the data.

1. Read after pass. A lane enters the read of an entry into the queue only
   when the entry has matched requests for four cycles, and the queue offers
   that read to the slice only after the slice has accepted every pass
   response that was queued before the read entered, or in the same cycle. So a write that was
   passed before the line became matchable is in the slice before the read.
2. Invalidate before returning write. A landed line is checked against
   lane N's live entries, and while one holds the same address its write is
   not entered into the queue. So when a line moves away and comes straight
   back, its old home's invalidation always reaches the slice before the
   write of the returning line. Once a landed line has passed its check,
   lane N enters no command for a line of the same line group into the
   queue until that write has entered, so an entry that lane N takes for
   the line after the check reads the landed copy. The line group is the
   XOR of the eight 3-bit fields of line address bits 23:0. In the cycle a
   lane command is first offered it is entered only while no checked write
   for slice N waits to enter, whatever its group. If a landed line of the
   waiting command's group passes its check during the wait, later landed
   lines of that group for slice N fail their checks as if lane N held
   their address, and are checked again later, until the command has
   entered. A stream of landed lines therefore never holds a lane command
   for good.
3. Retire after invalidate. A lane entry retires in the cycle the slice
   accepts its invalidation, and only then sends its releases with ``moved``.

.. _interface-adapter:

Die-to-die adapter
------------------

=====================  ===  =====  ========================================
port                   dir  width  content
=====================  ===  =====  ========================================
``d2d_tx_valid``       out  1      one flit, costs one credit
``d2d_tx_header``      out  64
``d2d_tx_data``        out  288    beat; zero in an ack flit
``d2d_tx_credit``      in   1      one credit returned per cycle high
``d2d_rx_valid``       in   1
``d2d_rx_header``      in   64
``d2d_rx_data``        in   288
``d2d_rx_credit``      out  1      one receive credit granted per cycle high
=====================  ===  =====  ========================================

The LMU sends a flit only while it holds a credit. The adapter sends a flit
to the LMU only while it holds a receive credit; the LMU takes every flit in
the cycle it arrives. It returns the credit two cycles later, or later while
its queue of nacks for a full landing buffer is more than half full.

Header fields common to all flits:

=======  ==============================================================
bits     field
=======  ==============================================================
1:0      type (1 install beat 0, 2 install beat 1, 3 acks only)
4:2      destination die
7:5      source die
=======  ==============================================================

Install beat 0:

=======  ==============================================================
bits     field
=======  ==============================================================
47:8     line address
49:48    new slice
51:50    source lane
56       generation
55:52    tracker entry
58:57    epoch
59       poison
63:60    zero
=======  ==============================================================

Install beat 1 and ack flits:

=======  ==============================================================
bits     field
=======  ==============================================================
10:8     number of acks (0 to 4)
50:11    four ack slots of 10 bits (slot ``k`` at ``20+10k:11+10k``,
         filled from slot 0)
51       poison (beat 1 only)
53:52    source lane
58       generation
57:54    tracker entry
60:59    epoch (beat 1 only; zero in an ack flit)
63:61    zero
=======  ==============================================================

In an ack flit the lane, generation and tracker entry fields, and in either
flit the ack slots from the number of acks on, carry no meaning.

An ack slot is ``{status, epoch, entry, lane}``:

=======  ==============================================================
bits     field
=======  ==============================================================
9        status, 0 for ack and 1 for nack
8:7      epoch
6        generation
5:2      tracker entry
1:0      lane
=======  ==============================================================

An ack names the install it answers by the sender's lane, entry field and
epoch, the install's tag. The entry field is the generation and the tracker
entry together (:ref:`interface-records`), and the receiver copies and
compares it as one 5-bit value.

.. _interface-sending:

Sending
~~~~~~~

An install is beat 0 then beat 1 of one line. Installs of different lanes do
not interleave, but an ack flit may leave between the two beats of an
install, and every receiver accepts that. The lanes share the adapter round
robin, one line at a time, with lanes 0 and 1 and lanes 2 and 3 merged
first.

Acks owed to a die are queued per die, up to four. A beat 1 carries the
acks queued for its die when it leaves. Acks that no beat 1 takes leave as
an ack flit when four are waiting or the oldest has waited 16 cycles. When
the ack flits of several dies wait, they leave in turn in die order,
starting after the die whose ack flit left last, so a waiting ack flit
leaves after at most one ack flit to each other die. An ack
is queued some cycles after its commit, and a nack some cycles after the
beat that causes it, so which beat 1 first carries an answer is free.

Credits: in stepping A0 any flit leaves while the credit count is at least
one, and a waiting ack flit goes before a waiting beat 1. In B0 an install
beat leaves only while at least two credits remain, so one credit is always
left for an ack flit. The LMU counts, for the ring, every install beat that
leaves with fewer than two credits (``CREDIT_LOW``). The adapter must grant
the LMU at least two credits, since in B0 an install beat leaves only while
two remain, and at most 63, which is all that the LMU can hold.

The throughput that these rules give, for one and for several remote dies,
is stated in the plan (:ref:`plan-throughput`).

.. _interface-receiving:

Receiving
~~~~~~~~~

An install beat 0 opens a landing entry for its source die. If all 32
landing entries are in use, the install is nacked once its beat 1 arrives.
Beat 1 must carry the same source lane, entry and epoch as the open beat 0
of its source die; otherwise the open install is discarded and nacked, and
beat 1 is nacked too. A new beat 0 from a die whose previous install has no
beat 1 yet discards and nacks the previous one. An open install whose beat 1
has not arrived 256 cycles after its beat 0 is discarded without a nack: a
nack then could reach a sender that has not yet sent its beat 1, or answer
one install twice. If that beat 1 comes later it finds no open install and
is nacked on its own tag.

Every word of both beats is checked. Single-bit errors are corrected. An
uncorrectable word, or a beat with the poison bit, nacks the install. An
install whose source, lane, entry and epoch equal those of a live landing
entry is not written again, and whatever its own words and poison bits,
it gets a second ack once the first one is sent, and none if the first was
dropped. A good install is written to the new slice (rule 2 above); once the
slice has taken the write command and both beats, the landing entry commits,
releases its holds with ``stay`` and acks the install, unless the ack is too
late and dropped (:ref:`interface-records`).

.. _interface-migration:

Migration in a lane
-------------------

A lane takes the next command from its queue when it has a free entry that
it may take (:ref:`interface-records`). The entry matches requests from the
next cycle on. Four cycles later the lane enters the read into the slice's
queue. It checks both beats, corrects single-bit errors, and writes the line
with fresh check bits to the migration buffer. An uncorrectable word
abandons the migration with ``READ_ERROR``.

Once both beats are in the buffer the install is sent. Each buffer read is
checked again: a single-bit error is corrected, an uncorrectable word is sent
with the poison bit, and when that install is answered the migration is
abandoned with ``BUFFER_ERROR`` instead of being replayed.

An ack with the install's lane, entry field and epoch enters the
invalidation of the old home into the slice's queue; the entry retires when
the slice accepts it, releases its holds with ``moved``, and completes with
``MOVED``. A nack
replays the install from the buffer, up to ``NACK_LIMIT`` times; the next
nack abandons the migration with ``NACK_LIMIT``. Each send takes the
``NACK_LIMIT`` in force when it leaves: a nack of a send at which the nacks
already taken had reached that limit abandons the migration, and any other
nack replays. A limit lowered below the nacks taken makes the next send the
last. An answer is taken only by an entry whose install with that entry
field is sent and not yet answered, or as the late answer to an install
that timed out in the current epoch and whose tag is still recorded
(:ref:`interface-records`). Every other answer, such as a second
ack for an entry that waits for its invalidation, is stale (``STALE_ACKS``) and otherwise ignored.

The lane times the answer in ticks of 16 cycles from its own send (an
``ACK_TIMEOUT`` of 0 counts as 256). An answer that arrives at ``d2d_rx`` at
most ``ACK_TIMEOUT`` x 16 - 4 cycles after beat 1 left ``d2d_tx`` is taken,
and one that arrives more than ``ACK_TIMEOUT`` x 16 + 11 cycles after it
finds the migration timed out. In between, the phase of the tick decides,
and either outcome is allowed. A migration that times out completes with
``TIMEOUT``, releases its holds with ``stay`` and keeps its old home. The
entry ends as it does for any other status and can take a new command at
once. An ack that arrives later means the line is at both homes, which the
directory resolves. A late ack counts in ``LATE_ACKS`` and a late nack in
neither counter, but a late answer that comes after a core reset counts in
``STALE_ACKS``.

Abandoning a migration releases the entry's holds with ``stay`` and
completes with its status; the line stays valid at its old home.

.. _interface-records:

Installs whose answer may still come
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The entry field of an install is its tracker entry (bits 3:0) with a
generation bit above it, so each entry has two tags in each epoch.

Every ack or nack must reach ``d2d_rx`` within 4,096 cycles after the last
beat of the install it answers left ``d2d_tx``, or never. Cycles in which
this die's core is in reset do not count. This is a rule of the integration:
an adapter or a remote die that cannot deliver an answer in that time must
drop it, and the install then ends as if its answer had been lost.

The LMU keeps its own share of that time as the receiving die. The answer of
a landing that is ready within 1,000 cycles after its install's beat 1
arrived at ``d2d_rx`` is sent. One that has not left the landing entry
table 2,052 cycles after beat 1 arrived is dropped, and between these times
either outcome is allowed. A dropped answer is neither an ack nor a nack. The landed
write still goes to the slice, the landing entry is freed as usual and
``LANDED`` counts it, so the line can end at both homes, as after a late ack.
The adapter's share is stated in the integration notes (:doc:`integration`).

A lane records the tag of every install that times out and, in the first
cycle of a core reset, of every install being sent or waiting for its
answer. A recorded tag is not sent again until an ack or nack with that tag
arrives or the record ages out, so a late or old answer never matches
another line. A free entry is taken under generation 0 unless that tag is
recorded in the current epoch, and then under generation 1. An entry both of
whose tags are recorded in the current epoch is not taken.

Records age on a count of the lane's own that advances in every cycle out
of reset and wraps every 4,096 such cycles. Only a power-up reset starts it
from zero, and a core reset alone holds it for the cycles in reset (three or
more, as above). The timeouts of the current epoch form one set of records,
and the records of each epoch another. A set is cleared at the second wrap
after a record was last added to it, so a record lasts at least 4,096 cycles
out of reset. A tag whose answer never comes, such as one lost in a core
reset of either die, is free again within 8,192 cycles out of reset once no
more records join its set. A lane whose tags of the current epoch are all
recorded sends no install, so no record joins the set of its timeouts, and
it takes commands again within that time.

A power-up reset records every tag of every epoch, because the answers to
installs sent before it are not known, and these records are cleared at the
first wrap. A lane therefore takes no command for 4,096 cycles out of reset
after a power-up reset ends, whatever core resets come in between, except
into an entry one of whose tags has been answered in the meantime. Its commands wait in its queue, and once that is full, the
next command for it holds ``dir_cmd_ready`` low for every lane.

.. _interface-ring:

Register ring
-------------

=====================  ===  =====  ========================================
port                   dir  width  content
=====================  ===  =====  ========================================
``ring_in_valid``      in   1
``ring_in_ready``      out  1
``ring_in_data``       in   56     ring flit
``ring_out_valid``     out  1
``ring_out_ready``     in   1
``ring_out_data``      out  56     ring flit
=====================  ===  =====  ========================================

A ring flit has these fields:

=======  ==============================================================
bits     field
=======  ==============================================================
31:0     data
43:32    register address
45:44    status
46       response
47       write
55:48    node
=======  ==============================================================

The LMU's node is 0x4c. A request (response 0) for node 0x4c is executed and
leaves as a response (response 1, status, read data or the written data) in
its place; every other flit is passed on unchanged, in order. Status 0 is
ok, 1 is ``CORE_RESET`` (a core-domain register while the core is in reset)
and 2 is ``BAD_ADDRESS``.

========  =====================  ====  ==========  ========================================
address   name                   type  reset       content
========  =====================  ====  ==========  ========================================
0x000     ``ID``                 RO    0x4c4d5501
0x004     ``DIE_ID``             RW    0           bits 2:0, this die
0x008     ``NACK_LIMIT``         RW    3           bits 3:0
0x00c     ``ACK_TIMEOUT``        RW    64          bits 7:0, in units of 16 cycles
0x010     ``STATUS``             RO    --          0 core out of reset, 1 busy (work that
                                                   ``CORE_RESETS_BUSY`` would count is in
                                                   flight), 3:2 epoch
0x014     ``CORE_RESETS_BUSY``   RO    0           bits 15:0
0x100     ``CORRECTED``          RO    0           single-bit errors corrected, one per
                                                   word checked, a flipped check bit 7 and
                                                   words of installs nacked afterwards
                                                   included
0x104     ``RACE_SENT_WRITE``    RO    0           writes and upgrades that met a sent entry
0x108     ``CREDIT_LOW``         RO    0           install beats sent on the last credit
0x10c     ``MIGRATED``           RO    0           completions with ``MOVED``
0x110     ``ABANDONED``          RO    0           completions with status 3 to 6
0x114     ``STALE_ACKS``         RO    0           acks and nacks that no entry took
0x118     ``LATE_ACKS``          RO    0           acks after a timeout
0x11c     ``NACKS_SENT``         RO    0           installs this die nacked
0x120     ``LANDED``             RO    0           installs committed here
========  =====================  ====  ==========  ========================================

A request for any other address, a misaligned one included, gets
``BAD_ADDRESS``.

``STATUS`` is read through synchronizers, so each bit shows the core
domain's state of up to three ring cycles before the read. The epoch in bits
3:2 is the one that the installs carry. A read while it advances gives the
epoch before or after the step, never another value, and a later read never
gives an older epoch than an earlier one. For example, with the epoch at 1,
every read during and after the next core reset gives 1 or 2.

Counters at 0x100 and above are 16 bits, live in the core domain, saturate,
and return to zero at a core reset. Writes to RO registers and to unused
bits are ignored. Each of ``DIE_ID``, ``NACK_LIMIT`` and ``ACK_TIMEOUT``
takes effect in the core domain a few cycles after a write of that
register, and a write of one leaves the values that the core uses for the
other two unchanged. The value used while an install is in flight is the
one at its send.
