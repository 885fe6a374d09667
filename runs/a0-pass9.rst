A0 pass 9: both partitions on the repaired RTL
==============================================

The port-fault repairs change the lane (completion lines in flight, answer
records with a generation bit, release marking at the end, ``NACK_LIMIT``
taken at the send, the busy flag) and the inbound partition (its busy
flag), so both partitions were laid out again from synthesis, with the flow
of a0-pass8, on six threads each, side by side, in an empty build folder.

Synthesis
---------

=============  ====================  ====================  ====================
partition      a0-pass8 RTL          repaired RTL          with the send
                                     (c111ba8)             queue's gates split
                                                           (38ee557)
=============  ====================  ====================  ====================
lmu_out_lane   26,406 cells,         29,631 cells,         29,888 cells,
               4,881 um2             5,261 um2 (+7.8%)     5,318 um2
lmu_inbound    41,557 cells,         41,619 cells,         (unchanged)
               6,826 um2             6,822 um2
=============  ====================  ====================  ====================

The lane grew by the answer records (one bit per tag and epoch, 128 a lane)
and the four completion lines in flight, each with its 40-bit compare
against the queue head.

First lane attempt: the completion lines on the BUSY compare
------------------------------------------------------------

The first lane build (commit 21c6938) read -25.6 ps and -2,757 ps at SS at
global route, on 160 paths from the command queue's read pointer through
the head compare and the completion push into the registers of
``lmu_lane_outstanding``::

    Startpoint: u_queue/read_ptr_q[1]_reg
    Endpoint: u_outstanding/address_q[2][2]_reg
      ...  u_tracker/...OR5x1 ... AND4x1 ... OR2x6  1000.5
      54.8 1055.3 ^ u_outstanding/...AND4x2
      43.3 1098.6 ^ u_outstanding/place2722/Y (BUFx5_ASAP7_75t_L)
      42.7 1141.3 ^ u_outstanding/place2721/Y (BUFx6f_ASAP7_75t_L)
      41.0 1182.3 ^ u_outstanding/...AO221x2
            -25.6   slack (VIOLATED)

The push (a completion or a refusal, which waits on the BUSY compare)
enabled every slot's 40-bit load in a shift register. Commit c111ba8 keeps
the lines in a ring instead: the free slot at the write pointer takes the
offered completion in every cycle with room, and the push only sets the
slot's valid bit and moves the pointers. The build was stopped in its
detailed route and started again from synthesis.

Second lane attempt: the send queue's gate enable
-------------------------------------------------

The second build (commit c111ba8) read -26.4 ps after the tree, -18.1 ps
(TNS -157.9 ps) at global route and -23.5 ps (TNS -705.7 ps) routed and
extracted, with hold +2.4 ps at FF. Its worst path runs from ``tx_ready``
into the enable of slot 0's clock gate in the send queue, a gating check at
the gate's clock pin. The machine that held this build was lost in its ECO
stage, with its build folder. A rebuild of the same commit to the tree
stage gave the same -26.4 ps, and an STA session on its tree database
(placement parasitics) read::

    Startpoint: tx_ready (input port clocked by core_clk)
    Endpoint: u_send/u_queue.g_slot[0].u_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)
            284.4 ^ u_tracker/entry_address[341]_reg/CLK   (launch at the mean)
      565.8  850.2 v input external delay
       ...  port buffer, NAND2, NOR2, AO21, AO32
            1006.5 v u_send/u_queue.g_slot[0].u_gate.u_icg/ENA
            1063.3 ^ u_send/u_queue.g_slot[0].u_gate.u_icg/CLK
      -28.0 1035.3   clock uncertainty
      -43.5  991.8   library setup time
             -14.7   slack (VIOLATED)

The gate's clock pin sits at about 120 ps of insertion against a register
mean of 284 ps, since its 340 flops take about 160 ps of gated tree behind
it, while the input is budgeted against the mean. The gate's flavor moves
little (SLVT at x1 or x4: -8 ps in the same session). Commit 38ee557 puts
each slot's 340 bits behind eight gates of at most 43 bits on the same
enable: each gated branch is a buffer level shorter, and the gates sit at
about 158 ps. The function is unchanged; sign-off's lock, design, bench,
coverage and mutants pass on the lane at 38ee557, and on the top (with the
bench of 98c9d64).

The build of 38ee557
--------------------

Both partitions from synthesis, side by side, six threads each; the
inbound partition's RTL is that of c111ba8.

=============================  ==========================  ==========================
figure                         lmu_out_lane                lmu_inbound
=============================  ==========================  ==========================
placed utilization             48.0% (target 47.2 +-3)     49.1% (target 48.6 +-3)
setup / hold after the tree    -10.9 / +7.7 ps             -0.2 / +5.5 ps
setup at global route          -12.8 ps, TNS -155.2 ps     -2.3 ps, TNS -4.3 ps
global-route overflow          0                           0
router violations              0                           0
routed, extracted: setup at    -17.4 ps, TNS -324.3 ps     -45.1 ps, TNS -769.4 ps
SS (flow's ECO stage)
routed, extracted: hold at FF  +7.8 ps                     -1.3 ps, TNS -3.3 ps
slew / capacitance (routed)    0 / 0                       4 / 0
ECO stage                      183 cells new or resized,   101 cells new or resized,
                               3,712 nets rerouted         982 nets rerouted
after the ECO stage: setup      not ended at this record    -60.3 ps, TNS -1,183 ps
at SS / hold at FF                                         (32 endpoints) / +3.0 ps
final database                 none                        -60.3 / +3.0 ps, 0 slew,
                                                           utilization 53.9%,
                                                           49,755 cells
=============================  ==========================  ==========================

The inbound partition's rebuild read -2.3 ps at global route, where the
same RTL and flow read -6.2 ps (TNS -53.3 ps) on the lost machine, on the
same thread count. Its routed and extracted figure is much worse than its
global route: the ECO stage read -45.1 ps, and an STA session on the routed
database with the stage's parasitics (2 threads) read -19.1 ps at 18
endpoints, all from the landing results ``wdone_entry`` into the entry
table's ``match`` registers::

    Startpoint: wdone_entry[1] (input port clocked by core_clk)
    Endpoint: u_entries/g_entry[0].match_reg
      ...  253.1 ^ g_slot[1].u_slot/request_valid_reg/CLK  (the mean reference)
      565.8  818.9 ^ input external delay
       27.0  848.6 ^ hold11608/Y (BUFx2_ASAP7_75t_R)
       55.0  903.5 ^ port_buffer_3665849/Y (BUFx2_ASAP7_75t_L)  16.8 fF, 113 ps slew
       74.1  977.7 v .../NOR2x1_ASAP7_75t_SL                      7 loads
      ...          AO32, AO221, OR4, AOI21                    1135.1
            -19.1   slack (VIOLATED)

A hold buffer sits at the pin, and the x2 port buffer drives six loads
over the wire that the router laid. The ECO stage upsized that buffer to
x4 and rerouted 982 nets, and the final database reads -60.3 ps at all 32
``match`` registers::

    Startpoint: wdone_entry[2] (input port clocked by core_clk)
    Endpoint: u_entries/g_entry[20].match_reg
            279.5   clock network delay (propagated)
      565.8  845.3 v input external delay
       32.4  880.4 v hold11478/Y (BUFx2_ASAP7_75t_R)
       23.5  904.0 v port_buffer_3675850/Y (BUFx4f_ASAP7_75t_SL)  8 loads, 29.0 fF
       65.1  969.1 v .../INVx3_ASAP7_75t_SL/A                    (wire, 197.5 ps slew)
      ...          NOR2, AND3, AO222, AOI211, AO21, AND2          1177.9
            225.6   capture clock network delay
      -28.0        clock uncertainty
            -60.3   slack (VIOLATED)

So the two causes are the wire from the pin's buffer to the entry
decoders and a capture clock 54 ps before the mean that the pin's budget
counts from. A fix (buffering that wire before the tree, or keeping the
``match`` registers off the early taps) is still to make; this record
stops here. The two sessions' figures differ, and
the difference has not been analysed. The lane's worst routed paths are
those of its global route: the answer-record generation bit into the ack
match and the tracker's end wait, and ``slc_rel_ready`` into the hold
table's pick, with the capture registers some 50 ps before their launch.

.. figure:: ../doc/images/lmu_inbound_a0pass9_final.png
   :width: 400

   The inbound partition's final database of a0-pass9, drawn by
   flow/picture.py from its final DEF: cells in blue, the landing buffer's
   register files in red, M6 supply straps in gold.

Function checks on the repaired RTL
-----------------------------------

Sign-off's function group, each level alone (``signoff run ... --only
lock,design,bench,coverage,mutants``): the lane at 38ee557 passes (lines
98.9%, branches 98.5%, mutants 28 of 30 and 17 of 20; a new survivor, a
clock gate's test enable stuck at 0), and the top at 98c9d64 passes
(lines 99.0%, branches 98.2%, mutants 27 of 30 and 20 of 20). ``make
b0-bench`` passes on both B0 levels at 98c9d64, the four-state simulation
passes on the RTL (23,386 samples), ``make model`` gives every run its
expected result, and the lane's global placement with its floorplan check
passes (utilization 47.6%).
