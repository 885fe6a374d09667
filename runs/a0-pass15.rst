A0 pass 15: landing entries served in turn, every level again
==============================================================

The inbound partition's writer and answer output now serve the landing
entries in turn (64671db). Before, both took the lowest waiting entry, and
since beat 0 takes the lowest free entry, a stream that kept refilling the
low entries passed over a high entry's answer until its entry was late and
the answer was dropped. The inbound partition was run again from
synthesis on this RTL, the lane was rebuilt from synthesis on its
unchanged RTL (that of 05feb02, as in a0-pass14) because its databases had
to be built again, and the top was placed on the partitions' global-routed
views to read its paths (top-27). All runs use the flow's pinned thread
counts (lane 8, inbound 6), except the top probe (4).

Inbound partition
-----------------

The two picks add about 100 um2 of synthesized cells (7,139 against
7,035 um2 in a0-pass14), and the floorplan rule asked for a die of
127.01 x 127.17 um (16,152 um2), over the limit of 16,100 um2. The
floorplan script now cuts the core's height so that the die stays within
the limit (1ab28e7)::

    inbound core: height 125.01 um cut to 124.47 um for the die-area limit
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 127.008 126.630 ) um

That is 16,083 um2 and 50.2% placed, inside the floorplan check's 48.6%
+-3 (``make -f flow/flow.mk LEVEL=lmu_inbound check`` passes). On the scan
database ``scripts/spares.tcl`` passes (2.71% spare area, every cell within
14.0 um of a spare), and the scan stage stitched 8 chains of 953 to 954
flops.

=================================  ==================
figure                             lmu_inbound
=================================  ==================
synthesized cell area              7,139 um2
placed: setup WNS, utilization     +2.3 ps, 50.2%
tree: setup / hold (FF)            +1.0 / +5.6 ps
global route: setup WNS / TNS      -0.9 / -0.9 ps
global route: hold (FF)            +0.1 ps
routed: setup WNS (SS)             +4.4 ps
routed: hold (FF)                  -3.6 ps (TNS -24.4 ps)
=================================  ==================

The detailed route took 75 minutes to no violation. The ECO stage moved
33 clock pins of four nets over 60 ps of slew at SS behind clock buffers
of their own and resized or added 63 cells, with 1,259 nets to reroute.
Its first router round stopped on a pin that had lost its access point::

    eco: round 1: u_entries/entry_addr\[184\]_reg/SE had no access point

and its second, with that cell's nets routed again, on another::

    eco: round 2: u_check/picked_grant\[19\]_reg/SI had no access point

and its third on a third::

    eco: round 3: u_entries/entry_addr\[79\]_reg/SI had no access point

Each round starts again from the unrouted database with the named cells'
nets taken up. The three rounds took 14, 43 and 39 minutes, and the fourth
and last routed clean in 83 minutes::

    eco: routed in round 4, 3 pins without access point before it
    after eco: slow max: worst slack 4.4 ps, tns 0.0 ps
    after eco: fast min: worst slack -21.6 ps, tns -130.0 ps

The hold misses are on scan inputs behind the moved clock pins, as in
a0-pass14 (-14.2 ps there), which the stage's second round, hold only,
mends. That round was running when this record was written, so the
inbound partition has no final database and no whole sign-off run on this
RTL. In a0-pass14 the same stage routed clean in its
first round on a die of 15,906 um2. Whether the denser core (16,083 um2
for 100 um2 more cells) or the new cells' places cost the access points
was not found.

Lane
----

The lane's flow on the same RTL and thread count gave the same database as
a0-pass14, figure for figure: -13.3 ps (TNS -40.4 ps) at global route,
+3.0 ps at SS and +4.3 ps at FF in the final stage, 36,922 cells, 702 of
them SLVT (1.9%), 52.6% utilization, a die of 12,881 um2.

Its whole sign-off run on this database and this commit's bench
(``YOSYS_MAX_THREADS=1 signoff run signoff/lmu_out_lane.toml -j 3
--record``, at 1ab28e7) ends::

    PASS  gatesim      24 of 24 items passed
    PASS  faults       2 of 2 items passed
    OPEN  goals        0 of 1 items passed
            fail die_area_um2: 12881 (at most 11900) [open: ...]
    SIGNOFF OPEN lmu_out_lane (not signed off): 28 passed; open: goals

with setup +2.7 ps at SS, hold +3.9 ps at FF and +19.0 ps at SS, clock
slew 45.7 ps, port skew 34.4 ps and IR 0.69%, as in a0-pass14, and the
24 figures it wrote to ``runs/signoff.csv`` equal to a0-pass14's. Its
gate-level runs take the counter cases of 07599c7 and fd700a2 and the
in-turn cases of 64671db, which a0-pass14's did not.

The project's own checks on this lane all pass: ``scripts/slvt_share.tcl``
1.90% SLVT, ``scripts/spares.tcl`` 2.69% spare area with every cell within
13.4 um of a spare, ``scripts/timing_reserve.tcl`` 270.7 ps (hold) and
252.0 ps (race) of reserve at the B0 endpoints, and
``scripts/scan_flush.sh`` 6 chains of 949 to 950 flops, 5,696 flops
checked one by one.

Stepping B0 on this lane (run b0-lane-7)
-----------------------------------------

``make b0-synth`` and ``make b0-eco LEVEL=lmu_out_lane`` rewired the spare
OR of the hold change as in b0-lane-6. The first three routing rounds left
one or two corner-spacing markers on M2 or M3 at the tie net, each kept out
in the next round, and the fourth spliced clean. The final stage reads
+3.0 ps at SS and +4.3 ps at FF, and ``scripts/gds_xor.py`` finds all 23
layers through M1 equal to A0's::

    GDS XOR PASS: lmu_out_lane: 23 layers through M1 equal

Its whole sign-off run (``signoff run signoff/lmu_out_lane-b0.toml -j 3
--record``, after ``make b0-synth``) ends::

    OPEN  frozen       6 of 7 items passed
            fail layer/M1: 3 changes: b0_hold_0 (VIA12 new at 70.119 49.725),
            spare_b0_hold_tie_lo (VIA12 gone from 69.957 49.869), ... (VIA12
            new at 69.957 49.797) [open: tool: ...]
    OPEN  goals        4 of 5 items passed
    SIGNOFF OPEN lmu_out_lane-b0 (not signed off): 27 passed; open: frozen, goals

The frozen check's ``tool:`` row was tried again here and counts the same
three V1 cuts as in b0-lane-6, and the die area is A0's listed miss (its
B0 row now names this run). Setup (+2.7 ps at SS), hold (+4.0 ps at FF),
the bench (15 of 15), the gate-level runs (24 of 24) and the mutants
pass.

The top on these partitions (probe top-27)
------------------------------------------

The top's own RTL has not changed since top-26. With the partitions'
views written from their global-routed databases
(``TOP_PARTITION_STAGE=5_grt``, in a build folder of its own, on four
threads), placement reads -436.6 ps of setup at SS (TNS -398.1 ns) over
2,535 endpoints, with 65,486 cells at 58.8% of the L, against -63.8 ps at
placement in top-25 on the RTL before the repairs. ``flow/top_path_groups.tcl``
groups the failing paths by start and end::

    -436.6     1 u_lane0/slc_cmd_addr[*] -> gen_slice[*].u_command/group_open_q_reg
    -428.8   144 u_inbound/wr_addr[*] -> gen_slice[*].u_command/group_promised[*][*]_reg
    -344.4     3 u_core_reset_sync/sync_out_reg/QN -> gen_slice[*].u_response/req_ready_q_reg
    -328.1     1 u_inbound/wr_valid -> gen_slice[*].u_command/write_room_reg
    -314.4    48 gen_slice[*].u_command/write_room_reg/QN -> gen_slice[*].u_command/group_promised[*][*]_reg
    -286.4   120 gen_slice[*].u_command/write_room_reg/QN -> gen_slice[*].u_command/gen_entry[*].addr_q[*]_reg
    -229.4    99 u_core_reset_sync/sync_out_reg/QN -> gen_slice[*].u_command/cmd_addr[*]_reg
    -199.7   288 slice0_wr_ready -> gen_slice[*].u_write/wr_data[*]_reg
    -196.0     5 u_lane2/slc_rel_tag[*] -> gen_slice[*].u_response/entry_outcome[*]_reg

The worst two groups are the line-group checks of the slice command units
(acb7c85). A lane command's address leaves the lane at 244 ps and a landed
write's address leaves the inbound partition at 233 ps; each is folded
into its group (three levels of XNOR), which selects and compares a group
count in the same cycle, after wires of 100 to 300 um across the channel.
The next groups run from the write room flop and from the inbound
partition's ``wr_valid`` through the top's glue into every command queue
entry, and from the core reset synchronizer into the response merges'
ready flops and the queue entries. The top's own cells sit in the channel
between the inbound partition and the lanes and along the slice ports on
the south edge, so every one of these paths crosses the channel or a lane.

These are paths of the top's RTL, which the flow cannot buffer away: each
needs its group, room or reset term registered a cycle earlier, which
changes when a lane command or a landed write can enter a slice's queue
and has to be proved again by the bench's ordering cases. No such change
was made in this pass, so the top was not taken past placement, and the
last finished top layout stays top-25, on the RTL of cb4c69e.

.. figure:: ../doc/images/lmu_top_probe27_place.png
   :width: 50%

   The placed top of probe top-27 (flow/picture.py on its placed DEF): the
   inbound partition north, the four lanes south, the top's own cells in
   blue.
