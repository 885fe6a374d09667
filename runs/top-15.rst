Top 15: keep-out moves, tree regions and the new M7 straps
==========================================================

Run top-15 built the top from its synthesis on the routed views of a0-pass5
(out-lane) and a0-pass6 (inbound), on eight threads, with the flow at
commit 64de3d5. Against top-13 it carries four changes:

* a keep-out move before every legalization, so that buffers placed over
  the notch or a partition go to the nearest free row beside their net
  instead of up to 148 um away (``flow/top_keepout.tcl``);
* the north registers split into three regions before the tree groups
  them, which ended the tap group that spanned the inbound partition;
* M7 straps of 0.544 um at a 5.4 um pitch over the partitions, from the
  current file of top-13 (plan, Power grid);
* a leaf buffer for every spare flop that hangs on a tree branch or lies
  over 30 um from its driver (49 buffers, ``clock_spare_N_K``).

The machine that ran it was replaced during its detailed route, in the
router's third pass, so nothing after global route was kept. Top-16 is the
same flow rebuilt from an empty build folder.

Placement, tree and global route
--------------------------------

The keep-out move shifted 560 of 1,034 buffers at placement. The worst
path after the tree runs from the input ``slice0_rsp_ready`` into
``gen_slice[0].u_command/entry_ahead[1][2]_reg``. Its capture clock
arrives 79 ps before its launch clock (447 ps early-derated against 526 ps),
and two wire buffers in ``u_response`` add 90 and 67 ps.

::

  global route: core_clk registers, earliest 484.1, mean 548.3, latest 590.9 ps
  global route: core_clk port registers, -32.3 to +37.0 ps from the mean, 0 beyond +-47.2 ps
  global route: slow max: worst slack -34.3 ps, tns -2830 ps
  global route: fast min: worst slack -22.1 ps, tns -450 ps

=================================  ====================  ====================
at SS unless stated                top-13                top-15
=================================  ====================  ====================
placed cells                       48,206                48,256
setup after placement              -162.3 ps             -69.3 ps
setup after the tree               -179.0 ps             -95.0 ps (TNS -6.3 ns)
hold at FF after the tree          +7.7 ps               +7.4 ps
top registers after the tree       493.2 to 610.5 ps     482.1 to 570.1 ps
port registers from the mean       -19.2 to +67.2 ps     -23.1 to +14.0 ps
setup at global route              -133.2 ps             -34.3 ps
hold at global route, SS / FF      not read / -18.6 ps   -12.7 / -22.1 ps
global-route overflow              0                     0
router violations, pass 1 / 2      28,966 / 7,818        25,518 / 5,837
=================================  ====================  ====================

The partitions' registers, seen flat through their views, sat 10.7 to
15.3 ps early against the top's mean at global route (top-13 read -4.4 to
+4.8 ps). The B0 install grant kept 521.1 ps of setup slack at placement,
and the SLVT share was 0.8%.

What was not run
----------------

Detailed routing did not finish, so there is no routed timing, IR, DRC or
LVS figure from this run, and no sign-off run.

Run top-16: the same flow from an empty build folder
----------------------------------------------------

Top-16 rebuilt the top on the views of run a0-pass7 (the partitions
rebuilt at commit c4a25c1), with the flow at 64de3d5 and the ECO stage's
route cap of 4289d06, on eight threads. Its placement, tree and global
route repeated top-15's figures exactly (48,256 cells, -69.3, -95.0 and
-34.3 ps, the same port-register spread), and its detailed route ran to
the cap of 24 passes in 38 min 51 s::

  violations by pass: 25,526  5,816  5,321  397  118  68  60  60  28  28  25  25  7  7  6  6  2  2  2  1  1  1  1  1
  Viol/Layer          M6
  Short                1

The one short left is on M6 at (400.57, 130.43) um, between the port
buffer net ``port_net_238119285`` and ``u_lane3``, at the east edge of the
die. Top-13 had left 606 violations at the same cap: the trunk's single-
width rule for the detailed route and the strap ends cut back from the
lanes' north edges removed both of its classes.

The final stage, on the extracted route, read::

  slow max: worst slack -136.2 ps, tns -45351.2 ps
  slow min: worst slack -15.4 ps, tns -45.0 ps
  fast min: worst slack -24.5 ps, tns -448.0 ps
  cells 59665: LVT 47220, RVT 10459, SLVT 1986 (3.3%)

Setup lost about 100 ps between global and detailed route, against 35 ps
in top-13. The worst paths are the slice requests into the inbound
partition (``slice2_req_addr[13]`` to ``u_inbound``, -136.2 ps, and
``slice3_req_tag[2]``, -116.7 ps), which the plan's section on the slice
request path already gives as needing repeaters and limited detours, and
``slice1_wr_ready`` into slice 1's write data registers (-101.7 ps). Which
part of the loss is detour and which is the fitted wire estimate was not
taken apart in this run.

==============================  ==================  ==================
routed top                      top-13              top-16
==============================  ==================  ==================
router violations at the cap    606                 1 (M6 short)
setup at SS, final stage        -168.7 ps           -136.2 ps
setup TNS at SS                 -56.5 ns            -45.4 ns
hold at FF, final stage         -23.3 ps            -24.5 ps
cells                           60,096              59,665
SLVT share                      3.4%                3.3%
==============================  ==================  ==================

Sign-off of top-16
------------------

A sign-off run on top-16 without the function group and DRC (``--only
lock,logic,layout,lvs,timing,project -j 4``) ended::

  SIGNOFF FAIL lmu_top (not signed off): 16 passed; failed: routing, lvs, clocks, levels, goals, record; open: ir, slack, electrical

``levels`` failed because the inbound partition's own run was still going
when the top's read it (that run has since passed), ``goals`` because the
bench figures it names come from the function group, and ``record``
because the run's power and setup are not those of top-13's row in
``runs/signoff.csv``. LVS now traces: the top's GDS carries the partitions
that sign-off names. Its one new failure is two n-wells without a tap at
the clock trunk's buffers in the centre channel, whose rows were kept free
of fill. The route stage now fills them (top-17 below).

==============================  ===========================  ===========================
sign-off item                   top-13                       top-16
==============================  ===========================  ===========================
setup, SS                       -169.4 ps, 1,498 endpoints   -138.4 ps, 1,070 endpoints
output setup, SS                -72.8 ps                     -1.9 ps, 1 endpoint
hold, FF                        -23.3 ps, 79 endpoints       -24.5 ps, 28 endpoints
slew over 320 ps, SS            735 pins                     806 pins
clock slew                      244.7 ps at 14 spare flops   pass
port skew, SS                   65.9 ps, 32 registers over   57.5 ps, 1 register over
IR drop, VDD / VSS              4.41% / 3.68%                3.57% / 2.62%
router violations, shorts       606, 1                       1, 1
LVS                             not traced (inbound GDS)     traced, 2 n-wells untapped
==============================  ===========================  ===========================

The one late port register is ``u_lane0_reset/rst_n_out_reg`` (446.9 ps
against a mean of 504.4 ps). Not run on top-16: the function group, DRC,
flat timing, the IR sum, the shift-hold run, the scan flush and the B0
reserve on the routed database. A trial of the ECO stage on a copy of
top-16 changed 828 cells and unrouted 8,077 nets; it was stopped in its
route to give memory and cores to top-17.

Run top-17: the trunk rows filled
---------------------------------

Top-17 took top-16's global-routed database through the route stage again
with the trunk rows filled (commit 4a16738), on eight threads. The router
again ended at its cap with one violation, and the final stage read
-135.3 ps of setup at SS (TNS -45.4 ns) and -24.2 ps of hold at FF, with
the same 59,665 cells. No sign-off run has read it yet, so whether the
fill joins the two n-wells to their taps is not known.
