Partition pins
==============

The top talks to the out-lanes (``lmu_out_lane``, ``u_lane0`` to
``u_lane3``) and to the inbound partition (``lmu_inbound``, ``u_inbound``)
over the pins below. Their port lists are in the RTL. Every partition output
comes straight from a flop, and every partition input reaches a flop through
little logic, so a top net is one flop-to-flop hop of at most a few hundred
microns. Valid/ready pairs follow the rules of the interface specification
(:doc:`interface`). The edge of each pin group is listed in the plan
(:ref:`plan-floorplan`, Pins by edge).

.. _partitions-reset:

Reset and configuration
-----------------------

The top synchronizes ``core_rst_n`` and passes the result to each partition
on ``rst_n`` through one flop near the partition. Partitions use it as a
synchronous reset. A lane also gets ``power_rst_n``, low only while the core
and ring resets are both in reset, from one top flop behind both
synchronizers, so it arrives in step with ``rst_n``. It sets the lane's
records of installs whose answer may still come and clears the count that
ages them, both of which must outlive a core reset alone, and nothing else.
The partitions get ``rst_n`` unstretched, so a short core reset holds them
in reset for fewer cycles than the top. The lane's ``cfg_*`` pins come from the top's
register block in the core domain and change only while the core is in reset
or a few cycles after a ring write. ``cfg_epoch`` changes only in reset.

.. _partitions-requests:

Racing requests
---------------

The request accepted at ``sliceN_req`` in cycle t drives ``slc_req_*`` of
lane N and ``req_*`` slot N of the inbound partition combinationally in the
same cycle (valid is the port's valid and ready). Both capture it in their
input flop at the end of t, decide in t+1 and present the decision
(``slc_dec_hold``, ``dec_hold[N]``) from a flop in t+2, with no valid: the
top knows which cycles carry a request. The top merges both into the
response queue at the end of t+2, so the response is at the port in t+3.

=====  ==============================================================
cycle  where the request is
=====  ==============================================================
t      accepted at ``sliceN_req``, captured in both partitions' input
       flops at the end of the cycle
t+1    match and hold decision in each partition
t+2    ``slc_dec_hold`` and ``dec_hold[N]`` from flops, merged into the
       response queue at the end of the cycle
t+3    pass or hold at ``sliceN_rsp``
=====  ==============================================================

The lane's race flop (``stat_race_sent_write``) is in step with its hold
flop.

Each partition keeps its holds in a table indexed by the request tag, so it
never refuses a request. Releases leave on ``slc_rel_*`` and ``rel_*``, one a
cycle each, under ready. The top keeps, per slice and tag, which partitions
hold the request, and sends one release after the last of them.

A release can wait many cycles behind others in its partition, so the order
in which the two releases of a request held by both arrive says nothing about
which holder ended last. Each partition therefore also reports its ends ahead
of the releases: ``slc_rel_end`` (lane) and ``rel_end`` (inbound, 64 bits per
slice) carry a mask of the tags that received their outcome in the cycle
before. A lane's mask for a retiring entry comes four cycles after the slice
accepted the invalidation, and for an abandoned entry four cycles after the
last cycle in which it still held new requests. The inbound partition's mask
comes five cycles after the slice took the landed line. Both partitions mark
one ended entry a cycle, so when several end close together the later masks
come late. Each partition takes its ended entries round-robin, so an entry
waits behind each other entry at most once, and a lane mask waits at most 15
cycles (16 tracker entries) and an inbound mask at most 31 (32 landing
entries). ``slc_rel_end_late`` (4 bits) and ``rel_end_late`` (5 bits, for all
slices) give, in step with the masks, how many cycles a mask waited.

The top keeps, per tag, which side ended last and gives the single release
that side's outcome. Each mask counts from its own cycle less its wait, so
the top also keeps, per tag, how long ago the first of the two ends was, for
31 cycles, which covers the longest wait on either side. Ends in the same
cycle count as the inbound side's, as the interface specification requires.

.. _partitions-commands:

Lane commands to the slice
--------------------------

``slc_cmd_*`` carries the lane's reads and invalidations, with the entry,
into slice N's ordered queue, which keeps the three rules of the interface
specification (:ref:`interface-command-order`). A read is offered only after
the entry has been matchable for four cycles. The top offers a queued read to
the slice only after every pass response queued before the read entered has
been accepted at ``sliceN_rsp``. When the slice accepts an invalidation of
lane N, the top raises ``slc_inv_done`` with ``slc_inv_entry`` in the next
cycle. Read beats come back on ``slc_rd_*`` in the order of the reads.

.. _partitions-installs:

Installs and acks
-----------------

The lane offers each install as beat 0 then beat 1 on ``tx_*``, with the
header fields unpacked. The pair merge takes both beats of a line before it
switches lanes. The top adds the source die, the lane number and the ack
slots to the header (:ref:`interface-adapter` gives the formats).

The top unpacks the ack slots of every received beat 1 and ack flit. A slot
whose lane field is N goes to lane N's ``ack_valid``/``ack_info`` slot of the
same number, as ``{status, epoch, entry}``, two cycles after the flit arrives
(the receive flop, then a flop over the lane pair). A lane takes up to four
acks a cycle.

.. _partitions-landing:

Landing
-------

The top decodes each received install beat into ``rx_*`` of the inbound
partition one cycle after it arrives, and never stalls it. ``rx_stall``
asks the top to hold back receive credits. Acks and nacks leave the inbound
partition on ``ack_tx_*`` to the top's per-die ack queues, through a
two-slot register stage whose ready comes from a flop.

A landed line goes to slice N as two beats on ``wr_*`` (beat 0 carries the
command). The top accepts beat 0 only when slice N's queue and write buffer
can take the command and both beats. Once slice N has accepted both the
write command at ``sliceN_cmd`` and the second beat at ``sliceN_wr`` (in
either order, since the slice may take beats before their command), the top
raises ``wdone_valid[N]`` with the landing entry in the next cycle.

Before a landed line may be written, the inbound partition checks it against
lane N: ``chk_*`` carries the slice and address, the top decodes the slice
and passes them to lane N's ``wchk_*`` with no flop between, the lane
registers them at its pins and answers ``wchk_busy`` from a flop in the
cycle after that if any live entry has that address, and the top returns it
on ``chk_rsp_*`` through one flop. Answers come back in order, four cycles
after the check leaves the inbound partition's output flop. The top also
answers busy for a line of the group on which a waiting command of lane N
holds the checks (rule 2 of :ref:`interface-command-order`). A busy line is
checked again later; other lines go ahead. This check is what keeps rule 2
of :ref:`interface-command-order`.
