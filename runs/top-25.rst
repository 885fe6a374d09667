Top-25: port cones and a second setup repair at the tree stage
==============================================================

Top-25 is the whole top rebuilt from synthesis on the routed partitions of
run a0-pass8, with the flow of commit cb4c69e: the port
buffers sized by distance and the port cones at placement (9128b4f), the
second setup repair at the tree stage (cb4c69e) and the
global-route stage of f18d198. It ran beside top-24 in a build folder of
its own (``make -f flow/top.mk top-final top-views
FLOW_ROOT=/var/cache/...``, the partitions linked in unchanged) on six
threads, since top-24 held eight of the machine's fifteen cores; the flow
pins eight for the top, so a rebuild at eight threads repeats the method,
not these exact figures.

By stage, at SS (setup) and FF (hold), on each stage's own parasitics:

===========================  =============================  ==============  ========================================
stage                        setup (ps), worst / total       hold (ps)       other
===========================  =============================  ==============  ========================================
placement (ideal clock)      -63.8 / 4,292.4                 n/a             4 response-ready cones: 4 gates moved, 4 copied, 34 buffers removed
tree, before second repair   -59.9 / 11,496.0                n/a             top-24 after its one repair: -105.3 / 14,815.2
tree, after second repair    -38.7 / 4,707.5                 +8.3 (FF)       port registers -28.2 to +15.7 ps
global route                 -53.7 / 3,759.1                 -23.4 SS        540 slews
after slew repair there      -53.7 / 4,879.8                 n/a             737 cells new or resized, 37 slews
routed (extracted)           -55.4 / 6,735.1                 -20.8 / -29.9   461 slews, 2 router violations at the cap
after the ECO stage          -55.5 / 6,630.1                 +17.1 / +2.8    557 cells new or resized, 4,103 nets; 0 router violations
final database               -55.5 / 6,880.3                 +17.6 / +2.8    60,486 cells, SLVT 3.2%
===========================  =============================  ==============  ========================================

The port cones found the four ``sliceN_rsp_ready`` inputs and nothing
else (plan, Inputs across the lanes). After the tree the worst path is the
inbound partition's ``wr_valid`` into slice 3's command entries
(-38.7 ps), over lane 3 from the inbound partition.

The ECO stage's router ended with no violation: its reroute of 4,103 nets
also cleared the 2 shorts that the route stage had left at its cap
(``lane_rel_end[177]`` at lane 1's east edge and ``slice3_wr_data[142]`` at
lane 3's).

Sign-off
--------

``signoff run signoff/lmu_top.toml -D flow=<top-25's folder> -j 10
--record --out build/signoff/lmu_top``: see the README and the pending
rows for its verdict. The figures it gave:

================================  ======================================  ===================
item                              top-25                                  top-21
================================  ======================================  ===================
setup, func SS                    -55.5 ps, 478 endpoints, 6.9 ns         -111.6 ps, 25.1 ns
output setup, func SS             -25.3 ps at 5, slice2_wr_data[101]      -30.1 ps at 4
hold, both modes, SS and FF       pass                                    pass
slews over 320 ps                 461 SS, 170 TT, 147 FF                  390, 81, 61
================================  ======================================  ===================

The worst setup path now starts in a lane: ``u_lane3/slc_rel_valid`` into
slice 3's response entries. The output misses are the slice write data
flops' paths to their ports, no longer the core reset.
