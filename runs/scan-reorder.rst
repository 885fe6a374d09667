Partitions: scan chains reordered by clock arrival at the tree stage
====================================================================

In run a0-pass11 the routed out-lane carried 5,755 hold buffers (420 um2,
8% of its cell area). 3,158 of them sat on scan inputs, in 2,362 chains
of one or two: stitched by location, a chain steps between leaves whose
arrivals at SS spread from 256.8 to 297.7 ps, and every hop into a later
leaf needs delay in shift mode. The inbound partition had 2,613 on scan
inputs. The top already reorders its chains after the tree
(``flow/scan_reorder.tcl``), so the partitions' tree stage now does the
same before hold repair (``CTS_SCAN_REORDER`` in ``flow/flow.mk``).

Both trials took a0-pass11's databases (RTL 38ee557) up to the scan stage
unchanged and ran the tree stage again, the lane also global route, in a
build folder of their own (``make -f flow/flow.mk LEVEL=... FLOW_BUILD=...``,
eight threads for the lane, four for the inbound partition)::

   scan reorder scan_in[0]: 935 flops in 5 windows of 6 ps, hops into a clock more than a window later 119 -> 1, length 2745 -> 2172 um
   scan reorder scan_in[3]: 911 flops in 11 windows of 6 ps, hops into a clock more than a window later 133 -> 1, length 2074 -> 2423 um

The first line is the lane's, the second the inbound partition's. The
lane's chains got shorter (11.4 mm to 9.7 mm in all), the inbound
partition's about as long.

=====================================  =============  =============
figure                                 a0-pass11      reordered
=====================================  =============  =============
lane: hold buffers, tree stage         4,621          3,627
lane: scan-input hold buffers, tree    2,537          1,551
lane: setup WNS / TNS, tree stage      -10.9 / -22.4  -9.1 / -22.6
lane: global route, setup WNS / TNS    -12.8 / -155   -18.4 / -425
lane: global route, cell area          5,484 um2      5,377 um2
lane: global route, wirelength         361,968 um     359,804 um
inbound: hold buffers, tree stage      4,393          2,993
inbound: setup WNS, tree stage         -0.2           -0.6
inbound: cell area, tree stage         6,957 um2      6,855 um2
=====================================  =============  =============

The hops that still need a buffer lie within one 6 ps window, where the
tree stage's hold margin of 10 ps and the 8 ps of uncertainty exceed a
flop's clock to output at FF. The lane's cell area falls by about 2%, which
does not bring its outline within the die-area limit at 54% (see the plan,
Sizes and margins).

A detailed route of the lane's trial was started on eight threads and
stopped 13 minutes into its first pass, to leave the cores to the function
checks of the RTL repairs; it gave no figure. Not run: detailed routing,
the ECO stage and sign-off on these trials. The next layout pass of both
partitions takes the step.
