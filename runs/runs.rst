Runs
====

One row per run of the flow that decided something, failed ones included.
Setup WNS and TNS are at SS with the flow SDC, 5% derates and 28 ps
uncertainty. Up to placement the clocks are ideal and hold is read before
any tree or hold repair; from the clock tree on they are propagated, and
after routing the parasitics are extracted. Utilization is cells, taps and
macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
     - record
   * - lane-1
     - before f95c503
     - lmu_out_lane, depth 32
     - placement
     - 52,562
     - -526.0
     - -512,524
     - not read
     - not run
     - not run
     - 57.9%
     - :doc:`lane-mapping`
   * - lane-2
     - before f95c503
     - lmu_out_lane, depth 32 and 16
     - synthesis
     - 40,921 / 28,587
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - :doc:`lane-depth`
   * - lane-3
     - f95c503 (flow uncommitted)
     - lmu_out_lane
     - placement
     - 30,333
     - -69.5
     - -659
     - -7.4
     - not run
     - not run
     - 53.0%
     - :doc:`lane-budgets`
   * - lane-4
     - fb1225c
     - lmu_out_lane
     - placement
     - 29,824
     - -0.3
     - -0.3
     - -7.4
     - not run
     - not run
     - 52.6%
     - :doc:`lane-budgets`
   * - inbound-1
     - 6262c03 (flow uncommitted)
     - lmu_inbound
     - placement
     - 35,855
     - -0.3
     - -0.6
     - -7.3
     - not run
     - not run
     - 53.2%
     -
   * - top-1
     - 463b62b (flow uncommitted)
     - lmu_top
     - placement
     - 37,175
     - -26.9
     - -29.8
     - -7.5
     - 2,848 (estimate)
     - not run
     - 60.2% of the L
     - :doc:`top-floorplan`
   * - a0-trial
     - fcdac81
     - lmu_out_lane
     - placement
     - 28,507
     - +0.7
     - 0.0
     - -7.4
     - not run
     - not run
     - 52.7%
     - this table
   * - a0-trial
     - fcdac81
     - lmu_inbound
     - placement
     - 38,917
     - +3.6
     - 0.0
     - -7.4
     - not run
     - not run
     - 53.1%
     - this table
   * - a0-trial
     - 20351e6
     - lmu_top
     - placement, global route estimate
     - 37,080
     - -11.8
     - -127.6
     - -7.5
     - 2,281 (M6 806, M4 786, M2 543)
     - not run
     - 60.3% of the L
     - :doc:`top-floorplan`

   * - a0-trial
     - 66200cd
     - lmu_top
     - placement
     - 37,900
     - -0.9
     - -2.7
     - -7.5
     - see the row above
     - not run
     - 60.3% of the L
     - this table

   * - a0-pass1
     - 3987750
     - lmu_out_lane
     - placement
     - 28,464
     - +1.7
     - 0.0
     - -7.4
     - not run
     - not run
     - 52.6%
     - this table
   * - a0-pass1
     - 3987750
     - lmu_inbound
     - placement
     - 40,043
     - +0.5
     - 0.0
     - -7.4
     - not run
     - not run
     - 53.1%
     - this table
   * - a0-pass1
     - 3987750
     - lmu_inbound
     - clock tree, global route
     - see the lane
     - -72.3
     - -546.7
     - +21.8 (FF -1.8)
     - 0
     - not run
     - n/a
     - this table
   * - top-2
     - da89704
     - lmu_top
     - placement
     - 44,323
     - -63.6
     - -8,938.4
     - -7.5
     - not read
     - not run
     - 61.5% of the L
     - :doc:`top-ports`
   * - top-3
     - 4a95881
     - lmu_top
     - placement
     - 44,518
     - -62.9
     - -182.4
     - -7.5
     - not read
     - not run
     - 61.5% of the L
     - :doc:`top-ports`
   * - top-4
     - 5a76963
     - lmu_top
     - placement
     - 44,932
     - -8.0
     - -12.0
     - -7.5
     - not read
     - not run
     - 61.5% of the L
     - :doc:`top-ports`
   * - lane-trial-route
     - fcdac81
     - lmu_out_lane
     - GDS, sign-off layout and timing checks
     - 32,258
     - -31.4
     - -332
     - +23.9 (FF +1.4)
     - 0
     - 0 (router), DRC and LVS pass
     - 56.7%
     - :doc:`lane-trial-route`
   * - a0-pass1
     - 3987750
     - lmu_out_lane
     - GDS, whole sign-off run
     - 35,703
     - -42.5
     - -1,337
     - -0.4 (FF)
     - 0
     - 0 (router), LVS pass
     - 59.6%
     - :doc:`a0-pass1`
   * - a0-pass2
     - 3987750
     - lmu_out_lane
     - GDS, whole sign-off run (final stage again)
     - 35,703
     - -42.5
     - -1,337
     - -0.4 (FF)
     - 0
     - 0 (router), DRC and LVS pass
     - 59.6%
     - :doc:`a0-pass2`
   * - a0-pass2
     - 3987750
     - lmu_inbound
     - GDS, whole sign-off run
     - 47,265
     - -24.3
     - -87.3
     - -1.1 (FF)
     - 0
     - 0 (router), DRC and LVS pass
     - 58.7%
     - :doc:`a0-pass2`
   * - top-5a
     - 5a76963
     - lmu_top
     - clock tree on the partitions' early views
     - 44,932 placed
     - -229.3
     - -4,109
     - -9.8 (FF)
     - not run
     - not run
     - 61.5% of the L
     - :doc:`top-tree`
   * - top-5
     - a0239c2
     - lmu_top
     - clock tree; global-route probe
     - 45,070 placed
     - -50.5
     - -625
     - -9.7 (FF)
     - 13,451 H, 13,587 V (probe, two rounds)
     - not run
     - 61.6% of the L
     - :doc:`top-tree`
   * - top-6
     - 821a934
     - lmu_top
     - clock tree
     - 45,308 placed
     - -17.3
     - -1,929
     - -12.6 (FF)
     - not run
     - not run
     - 61.6% of the L
     - :doc:`top-tree`
   * - lane-freeze-trial
     - 32bd1a9 (lane RTL)
     - lmu_out_lane
     - clock tree and global route
     - n/a
     - +0.4 (tree), -14.8 (global route)
     - 0 (tree), -303.7 (global route)
     - +7.9 (FF, tree)
     - not read
     - not run
     - not read
     - :doc:`a0-pass2`
   * - inbound-freeze-trial
     - 32bd1a9 (inbound RTL)
     - lmu_inbound
     - clock tree
     - 41,556 synthesized
     - +0.5
     - 0
     - +0.9 (FF)
     - not run
     - not run
     - not read
     - :doc:`a0-pass2`
   * - a0-pass3
     - 32bd1a9 (RTL), 706dc4e to 7d0779f (flow)
     - lmu_out_lane
     - GDS (ECO=0); whole sign-off, OPEN
     - 34,985 routed
     - -28.7 (global route), -24.3 (sign-off)
     - -450.3 (global route), -850.2 (sign-off)
     - +3.7 (FF, sign-off)
     - 0
     - 0 (router), pass (sign-off)
     - 58.4% routed
     - :doc:`a0-pass3`
   * - a0-pass3
     - 32bd1a9 (RTL), 706dc4e to 7d0779f (flow)
     - lmu_inbound
     - ECO, GDS; whole sign-off, OPEN
     - 49,993 routed
     - -8.8 (global route), +4.7 (routed), +5.0 (sign-off)
     - -18.1 (global route), 0 (sign-off)
     - -1.3 (FF, routed), +3.5 (FF, sign-off)
     - 0
     - 0 (router), pass (sign-off)
     - 58.0% routed
     - :doc:`a0-pass3`
   * - top-7
     - 32bd1a9 (RTL), c11400e (flow)
     - lmu_top
     - clock tree; global-route probe
     - 44,189 placed
     - -19.4
     - -405.6
     - -49.9 (FF)
     - 678 (probe, five rounds)
     - not run
     - n/a
     - :doc:`top-route`
   * - lane-rtl-check
     - 32bd1a9 (RTL), b91f3ff with flow/synth.tcl changed
     - lmu_out_lane
     - placement; rtl check on the synthesized netlist, passes
     - 27,224
     - +0.8
     - 0.0
     - -7.4
     - not run
     - not run
     - 51.8%
     - :doc:`lane-rtl-check`
   * - lane-mutants
     - 32bd1a9 (RTL), bench and model hook of bf9ebf0
     - lmu_out_lane
     - sign-off mutants, design, bench and gatesim (``--only``), on the a0-pass3 netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`lane-mutants`
   * - top-8
     - 32bd1a9 (RTL), 83e4aec to the commit of its record (flow)
     - lmu_top
     - global route, detailed route (see record)
     - 44,236 placed
     - -10.6 (tree), -448.0 (global route)
     - -62.7 (tree)
     - -8.6 (tree), -105.8 (global route, FF)
     - 0
     - see record
     - 51.0% placed (L outline)
     - :doc:`top-8`
   * - a0-pass4
     - 32bd1a9 (RTL), f9527f4 to the commit of its record (flow)
     - lmu_out_lane
     - GDS (ECO=0); whole sign-off, OPEN
     - 35,212 routed
     - -28.7 (global route), -47.7 (sign-off)
     - -529.7 (global route), -863 (sign-off)
     - +9.7 (FF, global route), +6.8 (FF, sign-off)
     - 0
     - 0 (router), pass (sign-off)
     - 59.2% routed
     - :doc:`a0-pass4`
   * - a0-pass4
     - 32bd1a9 (RTL), f9527f4 to the commit of its record (flow)
     - lmu_inbound
     - GDS (ECO=0); whole sign-off, OPEN
     - 49,978 routed
     - -8.8 (global route), +4.8 (sign-off)
     - -18.1 (global route), 0 (sign-off)
     - +4.3 (FF, global route), -1.5 (FF, sign-off)
     - 0
     - 0 (router), pass (sign-off)
     - 58.0% routed
     - :doc:`a0-pass4`
   * - top-9
     - 32bd1a9 (RTL), adcbcdb to the commit of its record (flow)
     - lmu_top
     - GDS (router capped at 24 passes, ECO=0); whole sign-off started
     - 55,355 routed
     - -6.6 (tree), -118.5 (global route), -377.2 (final stage)
     - -18.5 (tree), -16,281 (global route), -122,197 (final stage)
     - -15.9 (FF, tree), -26.5 (FF, global route), -85.6 (FF, final stage)
     - 0
     - 227 (router)
     - 38.5% of the core (partitions counted as macros)
     - :doc:`top-9`
   * - a0-pass4r
     - 32bd1a9 (RTL), 8eadd84 (flow)
     - lmu_out_lane
     - GDS and whole sign-off (OPEN, 26 passed)
     - 35,212
     - -28.7 (global route), -47.7 (sign-off)
     - -529.7 (global route)
     - +9.7 (FF, global route), +6.8 (FF, sign-off)
     - 0
     - 0 (router)
     - 59.2% routed
     - :doc:`a0-pass4r`
   * - a0-pass4r
     - 32bd1a9 (RTL), 8eadd84 (flow)
     - lmu_inbound
     - ECO stage done; final stage and sign-off not ended
     - not read
     - -8.8 (global route), +4.6 (after the ECO stage)
     - -18.1 (global route), 0 (after the ECO stage)
     - +4.3 (FF, global route), +3.5 (FF, after the ECO stage)
     - 0
     - 0 (router and ECO router)
     - not read
     - :doc:`a0-pass4r`
   * - top-10
     - 9b38e64 (flow); 8eadd84 for top-10e
     - lmu_top
     - first attempt lost at global route; top-10e (early views) in the tree stage
     - 45,651 placed (top-10e)
     - -3.8 (tree, first attempt), -19.3 (placed, top-10e)
     - not read
     - -0.9 (FF, tree, first attempt)
     - 0 (first attempt; top-10e placed estimate)
     - not run
     - 50.4% placed (partitions counted)
     - :doc:`top-10`
   * - shift-hold-1
     - 690768d (flow), 9970038 (shift hold run)
     - lmu_out_lane, with the inbound's tree database of the same commit
     - clock tree, timed in shift with test_mode free
     - not read
     - -0.7
     - -2.0
     - +16.0 (SS), +3.0 (FF), shift, estimated
     - not run
     - not run
     - not read
     - :doc:`shift-hold-1`
   * - lane-window
     - 32bd1a9 (RTL), 11ba3e9 (bench)
     - lmu_top
     - bench ``lane_window`` at round trips of 1 to 64 cycles; sign-off design and bench (``--only``) at 4 and 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`lane-window`
   * - b0-lane-1
     - 07da762
     - lmu_out_lane, stepping B0
     - ECO on the routed a0-pass5 lane, final, GDS
     - 34,497
     - -3.5
     - -25.4
     - 17.0 (SS)
     - n/a
     - 0 router violations
     - 53.7%
     - :doc:`b0-lane-1`
   * - b0-lane-2
     - 83dd7c4
     - lmu_out_lane, stepping B0
     - ECO with the rewired nets routed alone on the a0-pass5 lane with its ECO stage, final, GDS, whole sign-off: SIGNOFF OPEN, 28 passed, ``frozen`` open (1 new V1 cut)
     - 34,506
     - +2.1 (flow), +2.0 (sign-off)
     - 0
     - +5.2 (FF, sign-off)
     - n/a
     - 0 (router), DRC pass
     - 53.7%
     - :doc:`b0-lane-2`
   * - top-11
     - fd58f5e (flow; first attempts on b300b39)
     - lmu_top
     - global route on early views (partitions' 5_grt of the new outlines); repair at global route stopped unfinished after 50 minutes
     - 46,114 placed, 57,227 after the tree
     - -54.5 (placed), -8.2 (tree), -66.0 (global route, before repair)
     - -445.2 (placed), -20.0 (tree), -8,665 (global route, before repair)
     - +2.1 (FF, tree), -13.3 (FF, global route, before repair)
     - 0
     - not run
     - 56.6% placed (partitions counted)
     - :doc:`top-11`
   * - a0-pass5
     - add5dec (flow), 2e31f4e (ECO stage on)
     - lmu_out_lane
     - GDS with the ECO stage, whole sign-off: SIGNOFF PASS, 28 passed
     - 34,506
     - -8.7 (global route), +2.3 (sign-off)
     - -98.5 (global route), 0 (sign-off)
     - +0.6 (FF, global route), +5.2 (FF, sign-off)
     - 0
     - 0 (router), DRC pass
     - 53.7% routed
     - :doc:`a0-pass5`
   * - a0-pass5
     - 690768d (flow), ECO stage on
     - lmu_inbound
     - GDS with the ECO stage, whole sign-off: SIGNOFF OPEN, 27 passed (clocks at one register)
     - 49,090
     - -6.0 (global route), +1.6 (sign-off)
     - -29.0 (global route)
     - +3.3 (FF, global route), +3.8 (FF, sign-off)
     - 0
     - 0 (router)
     - 53.6% routed
     - :doc:`a0-pass5`
   * - top-12
     - a2b6334
     - lmu_top on the a0-pass5 views
     - global route (planned clock tree)
     - 46,028 placed
     - -93.1 (placed), -4.3 (tree), -65.4 (global route, before repair)
     - -13,445 (global route, before repair)
     - +6.5 (FF, tree), -8.3 (FF, global route)
     - 0
     - not run
     - 56.5% of the L placed
     - :doc:`top-12`
   * - a0-pass6
     - 27e5e42 (flow), ECO stage on
     - lmu_inbound
     - from the tree stage to GDS with the ECO stage, whole sign-off: SIGNOFF PASS, 28 passed
     - 49,314
     - -0.4 (routed), +4.6 (sign-off)
     - -0.4 (routed)
     - +0.3 (FF, routed), +3.7 (FF, sign-off)
     - 0
     - 0 (router), DRC pass
     - 53.7% routed
     - :doc:`a0-pass6`
   * - top-13
     - 428f8c7 and later (flow)
     - lmu_top on the a0-pass5 views
     - GDS without the ECO stage, partial sign-off: SIGNOFF FAIL, 15 passed
     - 48,206 placed, 60,096 routed
     - -162.3 (placed), -179.0 (tree), -133.2 (global route), -169.4 (sign-off)
     - -56,210 (global route), -56,537 (routed)
     - +7.7 (FF, tree), -18.6 (FF, global route), -23.3 (FF, sign-off)
     - 0
     - 606 (router at its cap); DRC fail (clock wires, strap ends), no M6.W.2
     - 56.8% of the L placed
     - :doc:`top-13`
   * - top-place trials
     - ad59a03 (trial 2's flow); ccccdef with one change per trial
     - lmu_top on the a0-pass5 views
     - tree stage, four trials against top-13 (keep-out move, tree regions, seeded slice units, timing weights) and a rerun of trial 2 on ad59a03
     - 48,269 placed (trial 2)
     - -61.1 (placed), -69.5 (tree), trial 2
     - -3,320 (placed), -11,763 (tree), trial 2
     - +7.1 (FF, tree), trial 2
     - not run
     - not run
     - 56.8% of the L placed
     - :doc:`top-place-trials`
   * - b0-lane-2r
     - bb1ea2a
     - lmu_out_lane, stepping B0
     - whole sign-off of b0-lane-2's database again with sign-off 1.6d: SIGNOFF OPEN, ``frozen`` open (the same new V1 cut)
     - 34,506
     - as b0-lane-2
     - as b0-lane-2
     - as b0-lane-2
     - n/a
     - as b0-lane-2
     - 53.7%
     - :doc:`b0-lane-2`
   * - top-15
     - 64de3d5
     - lmu_top on the a0-pass5 (lane) and a0-pass6 (inbound) views
     - global route; detailed route stopped in its third pass when the machine was replaced
     - 48,256 placed
     - -69.3 (placed), -95.0 (tree), -34.3 (global route)
     - -6,300 (tree), -2,830 (global route)
     - +7.4 (FF, tree), -22.1 (FF, global route)
     - 0
     - 5,837 after the router's second pass
     - 56.8% of the L placed
     - :doc:`top-15`
   * - a0-pass7
     - c4a25c1
     - lmu_out_lane and lmu_inbound, rebuilt from an empty build folder
     - GDS with the ECO stage, whole sign-off: lane SIGNOFF PASS, 30 passed; inbound SIGNOFF PASS, 29 passed (its ECO route left 206 router markers that sign-off does not find)
     - 34,506 / 49,314
     - +2.3 / +4.6 (sign-off)
     - 0 / 0
     - +5.2 / +3.7 (FF, sign-off)
     - 0
     - 0 / 206 (router), DRC pass
     - 53.7% / 53.7%
     - :doc:`a0-pass7`
   * - top-16
     - 4289d06 (flow at 64de3d5 with the ECO stage's cap)
     - lmu_top on the a0-pass7 views
     - GDS without the ECO stage, partial sign-off: SIGNOFF FAIL, 16 passed
     - 48,256 placed, 59,665 routed
     - -69.3 (placed), -95.0 (tree), -34.3 (global route), -136.2 (routed), -138.4 (sign-off)
     - -2,830 (global route), -45,351 (routed)
     - -22.1 (FF, global route), -24.5 (FF, sign-off)
     - 0
     - 1 short (router at its cap); DRC not run
     - 56.8% of the L placed
     - :doc:`top-15`
   * - b0-top-1
     - 39febc6
     - lmu_top, stepping B0, on top-16
     - spare rewiring (15 gates, 35 nets); the scratch route of the rewired nets stopped with 17 V1 cut shorts at spare cluster 77
     - 59,665
     - not read
     - not read
     - not read
     - n/a
     - 17 (scratch router)
     - n/a
     - :doc:`b0-top-1`
   * - top-17
     - 4a16738
     - lmu_top on the a0-pass7 views, from top-16's global route
     - GDS without the ECO stage, whole sign-off: SIGNOFF FAIL (see its record)
     - 59,665 routed
     - -135.3 (routed), -137.3 (sign-off)
     - -45,372 (routed)
     - -24.2 (FF, routed and sign-off)
     - 0
     - 1 short (router at its cap); DRC pass on 337 windows
     - 56.8% of the L placed
     - :doc:`top-17`
   * - m9-trial
     - 0d7dc5d, on top-17
     - lmu_top, M9 straps at a 10 um pitch put on top-17's routed database by a script
     - sign-off's IR check only: 1.99% VDD, 2.46% VSS (top-17: 2.16%, 2.62%)
     - 59,665
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - :doc:`top-17`
   * - top-18
     - c0c7a88 with a port register rule, on top-17
     - lmu_top, ECO stage with slew, setup and hold repair
     - GDS; no sign-off run
     - 60,102
     - -395.5 (after the ECO stage)
     - -132,332
     - +2.5 (FF)
     - 0
     - 5 (router)
     - n/a
     - :doc:`top-17`
   * - top-19
     - f6c1888 with input slew limits in the views and the 10 um M9 pitch
     - lmu_top, from synthesis, a0-pass7 partitions with new views
     - global route; the route stage stopped on one overlap (DPL-0033)
     - not read
     - -97.8 (global route)
     - -25,171 (global route)
     - -12.2 (SS), -1.7 (FF), global route
     - 0
     - not reached
     - n/a
     - :doc:`top-17`
   * - top-20
     - f6c1888, on top-17
     - lmu_top, ECO stage with hold repair only (72 buffers, 936 nets)
     - GDS, whole sign-off: SIGNOFF OPEN, 25 passed
     - 59,737
     - -135.6 (after the ECO stage)
     - -45,829
     - +3.4 (FF, after the ECO stage)
     - 0
     - 1 short (router at its cap); DRC pass
     - 56.8% of the L placed
     - :doc:`top-17`
   * - m9-b
     - 52ac891, on m9-trial
     - lmu_top, the 48-pad bump map of top-21 on m9-trial's layout
     - sign-off's IR check only: 2.30% VDD, 2.12% VSS
     - 59,665
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - :doc:`top-21`
   * - bump-a
     - 52ac891 with a trial map, on m9-trial
     - lmu_top, bump map x 35/10, y 8/33 um
     - sign-off's IR check only: ERROR on VDD (a feed point off the straps), 2.48% VSS
     - 59,665
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - :doc:`top-21`
   * - bump-b
     - 52ac891 with a trial map, on m9-trial
     - lmu_top, bump map x 35/10, y 15/40 um
     - sign-off's IR check only: VDD pass, 2.45% VSS
     - 59,665
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - :doc:`top-21`
   * - a0-inb8
     - a989002 with the request budget (committed as ff971ed, taken out in 6a7c85f), from a0-pass7's floorplan
     - lmu_inbound, request inputs no earlier than 8% of the period (breaks the partition's sign-off port window)
     - views; no sign-off run
     - 48,394
     - +5.1 (final)
     - 0
     - +3.9 (FF)
     - 0
     - 0 (router)
     - 53.3%
     - :doc:`top-21`
   * - top-21
     - 857ffd3
     - lmu_top, from synthesis on the a0-pass7 partitions with slew-limited views
     - GDS, whole sign-off: SIGNOFF OPEN, 26 passed
     - 61,097
     - -109.4 (after the ECO stage)
     - -24,407
     - +3.8 (FF, after the ECO stage)
     - 0
     - 13 shorts (router); DRC pass
     - 43.5% of the core
     - :doc:`top-21`
   * - top-22
     - 857ffd3 on a0-inb8
     - lmu_top, from synthesis on a0-inb8 and top-21's lanes
     - global route (-37.4 ps), then stopped in its slew repair on GRT-0183
     - not read
     - -37.4 (global route)
     - -2,015 (global route)
     - +2.7 (SS), -10.9 (FF), global route
     - 0
     - not reached
     - n/a
     - :doc:`top-21`
   * - b0-lane-3r
     - 50687c9, on b0-lane-3
     - lmu_out_lane, stepping B0
     - sign-off's frozen check alone: the same one new V1 cut counted on M1
     - 34,506
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`b0-lane-3`
   * - b0-lane-3
     - 38fba2a, on a0-pass7 (c4a25c1)
     - lmu_out_lane, stepping B0
     - ECO with the rewired nets routed alone on the a0-pass7 lane with its ECO stage, final, GDS, whole sign-off: SIGNOFF OPEN, 29 passed, ``frozen`` open (1 new V1 cut)
     - 34,506
     - +2.1 (flow), +2.0 (sign-off)
     - 0
     - +5.2 (FF, sign-off)
     - n/a
     - 0 (router), DRC pass
     - 53.7%
     - :doc:`b0-lane-3`
   * - b0-top-2
     - e06a442, on top-16 and the a0-pass7 partitions
     - lmu_top, stepping B0
     - spare rewiring (15 gates, 35 nets, two input orders swapped) and the scratch route: first round 1 V1 cut short at spare_73_tie/L, second round (that cut stubbed) clean with M1 unchanged and 8 M3 corner-spacing markers at the splice, third round stopped at 13 router markers after 54 passes
     - 59,665
     - not read
     - not read
     - not read
     - n/a
     - 1 (scratch router, first round; 17 with the scripts of 38fba2a)
     - n/a
     - :doc:`b0-top-2`
   * - a0-pass8
     - 9a5e654 (flow of a0-pass7)
     - lmu_out_lane, from an empty build folder
     - whole flow and sign-off: SIGNOFF PASS, 29 passed
     - 34,506
     - -3.6 (routed), +2.1 (ECO stage), +2.3 (sign-off)
     - 0 (sign-off)
     - +5.2 (FF, sign-off)
     - 0
     - 0 (router), DRC pass
     - 53.7%
     - :doc:`a0-pass8`
   * - a0-pass8
     - dcfc71f
     - lmu_inbound, request registers clocked ahead of the mean
     - whole flow and sign-off: SIGNOFF PASS, 28 passed (ECO stage's second router round after DRT-1231: 64 passes, 276 markers)
     - 49,252
     - -5.9 (tree), -2.1 (global route), +0.5 (routed), +3.2 (sign-off)
     - 0 (sign-off)
     - +3.3 (FF, sign-off)
     - 0
     - 276 (router, after the ECO stage), DRC pass
     - 53.7%
     - :doc:`a0-pass8`
   * - top-23
     - 9a5e654 to the tree stage, then c40be39 and later for the global route, on a0-pass8's global-routed views
     - lmu_top, from synthesis, three threads (trial)
     - tree stage -81.9 ps; global route -80.0 ps; slew repair there stopped on GRT-0183 after 26 cells, repaired top routed whole in a second session: -76.6 ps, no overflow, 578 slews
     - not read
     - -81.9 (tree), -80.0 (global route)
     - -9,437 (tree), -7,814 (global route)
     - +6.2 (FF, tree), -19.0 (FF, global route)
     - not read
     - not reached
     - n/a
     - :doc:`top-23`
   * - b0-lane-4
     - e06a442's B0 scripts (at c40be39), on a0-pass8's lane
     - lmu_out_lane, stepping B0
     - ECO, final, GDS, whole sign-off: SIGNOFF OPEN, 28 passed, ``frozen`` open (1 new V1 cut); GDS XOR through M1 equal
     - 34,506
     - +2.0 (sign-off)
     - 0
     - +5.2 (FF, sign-off)
     - n/a
     - DRC pass
     - 53.7%
     - :doc:`a0-pass8`
   * - top-24
     - aa5ea26 with the port-buffer sizing of 9128b4f and the global-route stage of f18d198
     - lmu_top, from synthesis on a0-pass8's routed partitions, eight threads
     - whole flow and sign-off: SIGNOFF FAIL, 26 passed (hold -2.8 ps at one spare-to-spare scan hop; record)
     - 60,049
     - -105.3 (tree), -85.2 (global route), -70.0 (routed), -69.5 (sign-off)
     - -7,237 (sign-off)
     - -2.8 (FF, sign-off)
     - 0
     - 9 shorts (router, after the ECO stage), DRC pass
     - 43.4%
     - :doc:`top-24`
   * - top-25
     - cb4c69e
     - lmu_top, from synthesis on a0-pass8's routed partitions, six threads
     - whole flow and sign-off (see the README)
     - 60,486
     - -38.7 (tree), -53.7 (global route), -55.4 (routed), -55.5 (sign-off)
     - -6,869 (sign-off)
     - +2.8 (FF, final database); sign-off passes
     - 0
     - 0 (router, after the ECO stage)
     - 43.5%
     - :doc:`top-25`
   * - b0-top-3
     - B0 scripts of b0-top-2, at cb4c69e
     - lmu_top B0 on top-24
     - spare rewiring and scratch route: round 1 clean but 20 markers at the splice, round 2 13 markers; stopped, no B0 top database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 (scratch route, round 2)
     - n/a
     - :doc:`b0-top-3`
   * - a0-pass9
     - c111ba8 (flow of a0-pass8)
     - lmu_out_lane, repaired RTL, from an empty build folder
     - through routing; the machine was lost in the ECO stage (send queue's gate enable from tx_ready)
     - not read
     - -26.4 (tree), -18.1 (global route), -23.5 (routed)
     - -157.9 (global route), -705.7 (routed)
     - +2.4 (FF, routed)
     - 0
     - 0 (router)
     - 47.6% (placed)
     - :doc:`a0-pass9`
   * - a0-pass9
     - 38ee557
     - lmu_out_lane, repaired RTL, send queue gates split, from an empty build folder
     - through routing; ECO stage not ended at the record
     - not read
     - -10.9 (tree), -12.8 (global route), -17.4 (routed)
     - -22.4 (tree), -155.2 (global route), -324.3 (routed)
     - +7.7 (FF, tree), +7.8 (FF, routed)
     - 0
     - 0 (router)
     - 48.0% (placed)
     - :doc:`a0-pass9`
   * - a0-pass9
     - 38ee557 (inbound RTL of c111ba8)
     - lmu_inbound, repaired RTL, from an empty build folder
     - through the ECO stage and the final database; no sign-off run
     - 49,755
     - -0.2 (tree), -2.3 (global route), -45.1 (routed), -60.3 (ECO stage, final)
     - -4.3 (global route), -769.4 (routed), -1,183 (final)
     - -1.3 (FF, routed), +3.0 (FF, final)
     - 0
     - 0 (router)
     - 49.1% (placed), 53.9% (final)
     - :doc:`a0-pass9`
   * - a0-pass10
     - flow 5bbe76a on a0-pass9's routed database (RTL 38ee557), bench d6dda64
     - lmu_inbound, repaired RTL
     - ECO stage with the port-path step, final database, GDS, views, whole sign-off run
     - 49,750
     - -45.1 (routed), +0.3 (port-path step, before repair), 0.0 (ECO stage), +1.4 (final, flow), +0.6 (sign-off)
     - 0 (ECO stage and sign-off)
     - +2.9 (FF, final and sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 53.9% (final)
     - :doc:`a0-pass10`
   * - a0-pass10
     - flow 5bbe76a on a0-pass9's routed database (RTL 38ee557)
     - lmu_out_lane, repaired RTL
     - ECO stage with the port-path step; not ended at the landing (third router round)
     - n/a
     - -17.4 (routed)
     - -324.3 (routed)
     - +7.8 (FF, routed)
     - 0
     - pin without an access point in two router rounds
     - n/a
     - :doc:`a0-pass10`
   * - a0-pass11
     - flow 47fc374 on a0-pass9's routed database (RTL 38ee557), bench d6dda64
     - lmu_inbound, repaired RTL
     - ECO stage with the clock-slew step, second ECO round for hold, final database, GDS, views, whole sign-off runs
     - 49,765
     - +1.0 (ECO stages and final, flow), +0.06 (sign-off)
     - 0
     - -12.8 (FF, first round), +4.9 (FF, second round, final and sign-off)
     - 0
     - 0 (router, both rounds); sign-off DRC pass
     - 53.9% (final)
     - :doc:`a0-pass11`
   * - a0-pass11
     - flow c733f56 (ECO stage) and 190100f (threshold-voltage round) on a0-pass9's routed database (RTL 38ee557), bench d6dda64
     - lmu_out_lane, repaired RTL
     - ECO stage with the clock-slew step, router in sessions of its own (third round clean), final database and whole sign-off run; threshold-voltage round (346 cells to SLVT), final database, GDS, views, whole sign-off run
     - 39,272
     - -17.4 (routed), -31.4 (ECO stage and its final, sign-off -31.4), +3.6 (threshold-voltage round), +3.7 (final, flow)
     - -994.2 (ECO stage), 0 (final)
     - +2.4 (FF, both finals)
     - 0
     - 0 (router, third round)
     - 54.1% (final)
     - :doc:`a0-pass11`
   * - b0-lane-5
     - flow 190100f, B0 scripts as at e06a442, on the a0-pass11 lane after its threshold-voltage round
     - lmu_out_lane-b0
     - spare rewiring, final database, GDS, views; frozen check alone; GDS XOR
     - 39,272
     - +3.7 (final, flow, as A0)
     - n/a
     - n/a
     - 0
     - 0 markers on the rewired nets; frozen open (tool row, 3 V1 cuts); GDS XOR 23 layers equal
     - 54.1%
     - :doc:`a0-pass11`
   * - b0-lane-5r
     - signoff 1.6d on b0-lane-5's databases
     - lmu_out_lane-b0
     - frozen check alone
     - 39,272
     - n/a
     - n/a
     - n/a
     - n/a
     - frozen open (tool row, the same 3 V1 cuts)
     - 54.1%
     - :doc:`a0-pass11`
   * - scan-reorder
     - flow 609b4be on a0-pass11's placed database (RTL 38ee557)
     - lmu_out_lane
     - tree stage and global route; a detailed route was started and stopped 13 minutes in, to leave the cores to the function checks
     - 37,762 (global route, taps aside)
     - -9.1 (tree), -18.4 (global route)
     - -22.6 (tree), -424.6 (global route)
     - +3.6 (FF, global route)
     - 0
     - n/a
     - 53.2% (global route)
     - :doc:`scan-reorder`
   * - scan-reorder
     - flow 609b4be on a0-pass11's placed database (RTL 38ee557)
     - lmu_inbound
     - tree stage
     - n/a
     - -0.6 (tree)
     - -0.6 (tree)
     - +5.0 (FF, tree)
     - n/a
     - n/a
     - n/a
     - :doc:`scan-reorder`
   * - a0-pass12
     - 4293d16 (flow 609b4be, d07f44c)
     - lmu_out_lane, RTL of 4293d16
     - synthesis to global route; detailed route stopped at its start (timing not nearly met)
     - 37,722 (global route, taps aside)
     - -21.5 (tree), -38.3 (global route)
     - -215.4 (tree), -1,676.7 (global route)
     - +7.7 (FF, global route)
     - 0
     - n/a
     - 53.0% (global route)
     - :doc:`a0-pass12`
   * - a0-pass12
     - 13a30f0 (flow 609b4be, d07f44c)
     - lmu_inbound, RTL of 4293d16
     - synthesis to global route; detailed route stopped in its third pass, since the RTL of b41d82c replaced it
     - 47,560 (global route, taps aside)
     - -1.5 (tree), -19.9 (global route)
     - -1.5 (tree), -144.2 (global route)
     - +3.5 (FF, global route)
     - 0
     - 16,548, 3,371 (first two passes)
     - 52.5% (global route)
     - :doc:`a0-pass12`
   * - a0-pass12
     - 08d43e0 (clock gates driving their leaf buffers, setup round at global route)
     - lmu_out_lane, RTL of 4293d16
     - tree stage and global route again on the placed database; detailed route stopped in its second pass, since the RTL of b41d82c replaced it
     - n/a
     - -14.3 (tree), -15.9 (global route)
     - -77.2 (tree), -172.6 (global route)
     - +6.5 (FF, global route)
     - 0
     - 11,336 (first pass)
     - n/a
     - :doc:`a0-pass12`
   * - a0-pass13
     - b41d82c (flow 08d43e0; threshold-voltage round)
     - lmu_out_lane
     - synthesis to final stage, GDS and views; whole sign-off: SIGNOFF OPEN, 28 passed, die area open
     - 37,266 (final)
     - -2.8 (tree), +0.1 (global route), -14.8 (routed), -1.9 (ECO), +3.6 (final)
     - -8.1 (tree), 0 (global route), -229.2 (routed), -3.1 (ECO), 0 (final)
     - +4.0 (FF, final)
     - 0
     - 0 (route), 0 (ECO round 1)
     - 52.8% (final)
     - :doc:`a0-pass13`
   * - a0-pass13
     - b004cfa (flow 08d43e0, floorplan growth 1.11)
     - lmu_inbound
     - synthesis to detailed route and ECO stage (its second router round cut off; superseded by a0-pass14)
     - n/a
     - -0.8 (tree), +0.5 (global route), -8.4 (routed)
     - -1.2 (tree), 0 (global route), -17.3 (routed)
     - -1.2 (FF, routed)
     - 0
     - 0 (route)
     - 50.0% (placed)
     - :doc:`a0-pass13`
   * - a0-pass14
     - 05feb02 (flow 08d43e0; threshold-voltage round)
     - lmu_out_lane
     - synthesis to final stage, GDS and views; whole sign-off: SIGNOFF FAIL, 27 passed (gatesim, a bench fault mended in cb84f9f), die area open; again on cb84f9f's bench: SIGNOFF OPEN, 28 passed, die area open
     - 36,922 (final)
     - -2.5 (tree), -13.3 (global route), -13.3 (routed), -3.6 (ECO), +3.0 (final), +2.7 (sign-off)
     - -2.5 (tree), -40.4 (global route), -140.2 (routed), -3.6 (ECO), 0 (final)
     - +4.3 (FF, final), +3.9 (FF, sign-off)
     - 0
     - 0 (route), 0 (ECO round 2, after DRT-1231 in round 1)
     - 52.6% (final)
     - :doc:`a0-pass14`
   * - a0-pass14
     - 6806601 (flow 08d43e0, floorplan growth 1.11)
     - lmu_inbound
     - synthesis to final stage, GDS and views; whole sign-off: SIGNOFF PASS, 28 passed
     - 49,764 (final)
     - -1.8 (tree), +7.5 (global route), -16.1 (routed), +1.0 (ECO), +0.3 (final), +0.8 (sign-off)
     - -4.7 (tree), 0 (global route), -85.9 (routed), 0 (final)
     - +2.0 (FF, final and sign-off)
     - 0
     - 0 (route), 0 (ECO rounds 1 and 2)
     - 54.0% (final)
     - :doc:`a0-pass14`
   * - b0-lane-6
     - B0 scripts of 1a033d7 on a0-pass14's lane
     - lmu_out_lane-b0
     - spare rewiring (six rounds, clean in the fourth), final database, GDS, views; GDS XOR; whole sign-off on cb84f9f's bench: SIGNOFF FAIL, 27 passed, goals failed on the die area alone (A0's die), frozen open
     - 36,922
     - +3.0 (final, flow, as A0)
     - 0
     - +4.3 (FF, final)
     - 0
     - 0 markers on the rewired nets; frozen open (tool row, 3 V1 cuts); GDS XOR 23 layers equal
     - 52.6%
     - :doc:`a0-pass14`
   * - top-26
     - f7f4f83 (the top's RTL unchanged since), on a0-pass14's partitions
     - lmu_top
     - placement; scan stage stopped on the B0 anchor's register name, then (3d4c9db) scan, tree, and global route stopped in its overflow iterations
     - 65,221 (placed)
     - -435.6 (placed), -367.1 (tree)
     - -171,888 (placed), -118,153 (tree)
     - n/a
     - n/a
     - n/a
     - 58.7% (placed)
     - :doc:`a0-pass14`
   * - a0-pass15
     - 05feb02 (flow of a0-pass14)
     - lmu_out_lane
     - synthesis to final stage, GDS and views (a0-pass14's database again, figure for figure); whole sign-off on 1ab28e7's bench: SIGNOFF OPEN, 28 passed, die area open
     - 36,922 (final)
     - -2.5 (tree), -13.3 (global route), +3.0 (final), +2.7 (sign-off)
     - -2.5 (tree), -40.4 (global route), 0 (final)
     - +4.3 (FF, final), +3.9 (FF, sign-off)
     - 0
     - 0 (ECO round 2)
     - 52.6% (final)
     - :doc:`a0-pass15`
   * - a0-pass15
     - 64671db (flow of a0-pass14, core cut to the die-area limit in 1ab28e7)
     - lmu_inbound
     - synthesis to detailed route; ECO stage: router rounds 1 to 3 each lost a pin's access point, round 4 clean (+4.4 ps, -21.6 ps FF), hold-only round unfinished
     - not read
     - +2.3 (placed), +1.0 (tree), -0.9 (global route), +4.4 (routed)
     - 0 (tree), -0.9 (global route), 0 (routed)
     - +5.6 (FF, tree), +0.1 (FF, global route), -3.6 (FF, routed)
     - 0
     - 0 (route)
     - 50.2% (placed)
     - :doc:`a0-pass15`
   * - b0-lane-7
     - B0 scripts of 1a033d7 on a0-pass15's lane
     - lmu_out_lane-b0
     - spare rewiring (six rounds, clean in the fourth), final database, GDS, views; GDS XOR; whole sign-off: SIGNOFF OPEN, 27 passed, frozen (tool row) and die area (A0's) open
     - 36,922
     - +3.0 (final, flow, as A0), +2.7 (sign-off)
     - 0
     - +4.3 (FF, final), +4.0 (FF, sign-off)
     - 0
     - 0 markers on the rewired nets; frozen open (tool row, 3 V1 cuts); GDS XOR 23 layers equal
     - 52.6%
     - :doc:`a0-pass15`
   * - top-27
     - 1ab28e7 (the top's RTL as in top-26), on a0-pass15's global-routed partitions
     - lmu_top, probe, four threads
     - synthesis and placement; worst paths read (flow/top_path_groups.tcl)
     - 65,486 (placed)
     - -436.6 (placed)
     - -398,141 (placed)
     - +11.8 (placed, ideal clocks)
     - n/a
     - n/a
     - 58.8% (placed)
     - :doc:`a0-pass15`

The a0-pass2 rows are the routed partitions that the README quotes, built
from the RTL before the freeze; the freeze-trial rows took the frozen RTL of
one partition through the clock tree (and the lane's through global route)
in a build folder of their own. The top's rows use the partitions' views
written from their global-routed databases. Its global route has not
finished without overflow, so detailed routing has not started, as the
flow's rule is to start it only with no overflow. The a0-pass3 rows are the
partitions of the frozen RTL: routed figures are read on the extracted
detailed route before the ECO stage, sign-off figures by the whole runs.
