A0 first pass: out-lane to GDS and sign-off
===========================================

Run a0-pass1 carries the current RTL (partitions at 3987750, unchanged since)
through the back-end stages. The out-lane was routed, finished and judged by
a whole ``signoff`` run; the inbound partition reached global route and was
in detailed routing when this was written; the top is placed (run top-4).

The out-lane's clock tree came from ``flow/cts.tcl`` as it stood before its
register-file correction step. A later rebuild with the committed script
gave the same global-route figures to the picosecond (-24.4 ps, TNS -1,055.7
ps), so the routed database stands for the committed flow. The router needed
six passes (10,310, then about 1,300, 951, 17 and 0 violations) and 2 h 12 min
on 6 threads, on a machine loaded to 15 to 20.

=============================  =============  =============  =============
out-lane                       global route   extracted      sign-off
=============================  =============  =============  =============
setup WNS at SS (ps)           -24.4          -42.8          -42.5
setup TNS at SS (ps)           -1,055.7       -1,379.7       -1,337
hold at SS / FF (ps)           +16.6 / -0.1   +16.2 / -0.4   pass / -0.4
cells                          n/a            35,703         35,703
utilization                    n/a            59.6%          n/a
=============================  =============  =============  =============

The whole run ended ``SIGNOFF FAIL lmu_out_lane: 21 passed; failed: rtl,
grid, ir, slack, electrical; open: mutants``. It passed placement, size,
structure, design, bench, gatesim, coverage, macros, routing, DRC, LVS,
equivalence (scan_en held at 0), parasitics, corners, crossings, clocks
(latency 257 ps, skew 53 ps, port registers within 22 ps of the mean), sdc,
constrained, exceptions and power (45.0 mW on the workload). Its figures are
in ``runs/signoff.csv``. It failed these, each now a row in the pending
list::

  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.042466 ns (at least 0), tx_ready to
        u_send/tx_data[57]_reg/D; 151 of 10720 endpoints miss, by 1.337 ns in all
        fail hold/func/FF: -0.00038 ns (at least 0), u_send/u_queue.g_slot[2]
        .slot_q[177]_reg/QN to u_send/u_queue.g_slot[3].slot_q[185]_reg/SI
  FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 1 pins over; worst ... 0.3312 ns (at most 0.32)
        fail port_buffers: 16 ports meet logic with no buffer or pad between
  FAIL  grid         6 of 7 items passed
        fail pins: 1676 supply pins are on no net of their kind
  FAIL  rtl          4 of 6 items passed
        fail registers: 713 of 5049 registers' next states differ from the RTL
        fail macros: 55 of 720 macro inputs differ from the RTL
  ERROR ir           the current of spare_b0_hold_tie ... cannot be counted

The grid miss came from the flow: ``global_connect`` passes over dont_touch
instances, so the spares' supply pins stayed unconnected. The final stage
now lifts the flag around it; the same routed database finished again (run
a0-pass1b) passes the grid check. The setup misses start at ports budgeted
at 60% of the cycle (``tx_ready`` into the send queue, ``slc_cmd_ready``
into the capture clock gates) and end at flops or clock-gate enables whose
clocks arrive early. They are the first item of timing closure.

Two more misses are not understood yet. The ``rtl`` check found 713 of
5,049 registers (hold-table entries among them) and 55 inputs of the fifth
buffer macro whose next values differ from the RTL, while ``equiv`` proved
the final netlist equal to the synthesized one, so the difference lies
between the RTL as sign-off reads it and our synthesis. ``ir`` could not
count the spares' current for the same reason as the grid miss and has not
been run on the re-finished database.
