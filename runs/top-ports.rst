Top: late slice ports into the response and command paths
===========================================================

Adding the partitions' end masks (``slc_rel_end``, ``rel_end``) and the
release-order fix of the response merge brought the top's placed setup to
-63.6 ps with a TNS of -8,938 ps (run top-2). Of the 285 failing endpoints,
276 started at a slice's ``rsp_ready``::

  380.0  380.0 v input external delay
   75.8  455.8 v slice3_rsp_ready (in)
  ...    942.1 ^ gen_slice[3].u_response/entry_tag[3][3]_reg/D
  -63.6  slack (VIOLATED)

``rsp_ready`` arrives 40% into the cycle, and the queue used it first: the pop
shifted the entries, the shifted entries were counted to find the decision
slot, and the slot picked every entry's next value. The response merge now
builds the next queue state twice, for a head that stays and for a head that
the slice takes, and ``rsp_ready`` selects between them last. That took the
TNS to -343 ps, and the worst paths then ran from ``rsp_ready`` through
``pass_accepted`` into the command path's count of passes ahead of each
read. The command path now also keeps both counts and selects with
``pass_accepted`` last (run top-3).

The remaining misses of top-3 are four paths from the low pair merge's
output flop through the final arbiter and the ack queue back to each lane's
``tx_ready`` (-62.9 ps to lane 0, -55.8 to lane 3, -36.9 to lane 2, -26.7 to
lane 1), which make up the whole TNS. A lane's ``tx_ready``
tells the lane that its beat will be sent in the next cycle, so it depends on
whether an ack will take the credit first, which the ack queue decides from
this cycle's send. Lane 0 is the farthest from the transmit bank. This is the
coupling that the A0 beat-1 rule brought in. Beat 1 may go when a credit is
left after this cycle and no ack becomes due, and both depend on this cycle's
grant. The ack queue now gives, per die, whether its queue becomes due unless
it is read now, and the arbiter works out the three grant cases (an ack, a
beat 1, anything else) from flops and lets the grant select one at the end.
That closed the path (run top-4, -8.0 ps left, from the core reset into two
ready flops of the slice 1 response merge). Hold before the tree reads -7.5
ps at the adapter's and the ring's input flops.

=============================  ==========  ==========  ==========
figure                         top-2       top-3       top-4
=============================  ==========  ==========  ==========
RTL                            da89704     4a95881     5a76963
placed setup WNS (ps)          -63.6       -62.9       -8.0
placed setup TNS (ps)          -8,938.4    -182.4      -12.0
failing setup endpoints        285         4           3
cells (own)                    44,323      44,518      44,932
SLVT share                     3.0%        0.4%        0.1%
install grant slack (ps)       599.5       not read    520.1
=============================  ==========  ==========  ==========

Both runs used the partitions' placed views (no clock latency) and ideal
clocks; the top's hold was not repaired at this stage.
