Out-lane: first route to GDS
============================

The back-end stages were first run on the out-lane's trial placement (RTL
fcdac81, before the end masks), to find every class of violation before the
current RTL went through. The tree hung the register files on the register
tree after disconnecting their clock pins, repaired setup after the tree and
hold at SS and FF together with a 10 ps margin. Global route used 35.6% of
the resources with no overflow. The router needed six passes (9,529, 1,662,
1,181, 51, 3, then 0 violations) and took 116 minutes on 8 threads on a
loaded machine.

Sign-off on that layout passed placement, grid, macros, routing, DRC, LVS
and parasitics; the kit has no antenna rules. Two checks failed::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.031496 ns (at least 0), wchk_addr[11] to
        u_tracker/wchk_busy_reg/D; 57 of 10426 endpoints miss, by 0.3332 ns in all
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 13 ports meet logic with no buffer or pad between

Every hold item and every shift item passed, at SS and FF. The setup misses
start at input ports budgeted at 60% of the cycle that feed clock-gate
enables (``slc_cmd_ready`` into the capture gates) or the landing check
(``wchk_addr`` at 25%), while the gates and the register files are clocked
80 to 170 ps ahead of the flops. The tree cannot fix that; the RTL must
register those enables or the budgets must move. The flow adds no port
buffers yet.

=============================  ===========  ===========  ============
figure                         tree         global route extracted
=============================  ===========  ===========  ============
setup WNS / TNS at SS (ps)     -30.6 / -686 -24.1 / -518 -31.4 / -332
hold at SS / FF (ps)           +30.3 / +7.9 +24.8 / +4.2 +23.9 / +1.4
=============================  ===========  ===========  ============

The layout had 32,258 cells (3.2% SLVT) at 56.7% utilization, and the
register clock arrival at SS ranged from 237 to 322 ps (mean 287 ps). The
register files came out only 28 to 43 ps ahead of their launching flops,
not the planned 80 ps, because the correction step of the tree stage came
later; hold still passed.
