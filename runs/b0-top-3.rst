B0 top 3: the top's B0 change on top-24
=======================================

Run b0-top-3 took the top's B0 change (the install grant gated by
``credits_ge2``) onto the routed A0 top of run top-24, with the B0 lane of
run b0-lane-4 (``make b0-eco LEVEL=lmu_top B0_THREADS=3``, B0 scripts as in
b0-top-2). It is the third attempt at the top's B0 route, after b0-top-1
(17 markers) and b0-top-2 (13 markers in its third round, stopped).

The rewiring used 15 spare gates on 35 nets, as before, and swapped the
inputs of two gates of cluster 80 so that 15 of 31 neighbouring A0 cuts on
a track share a net::

    eco_b0: change grant uses 15 spare gates: spare_80_nor2_0 spare_b0_grant_or2 ...
    eco_b0: inputs swapped on spare_80_nor2_0 spare_80_nand2_1

==================  =====================================================
round               result
==================  =====================================================
1                   scratch route 0 markers; the splice found 20 markers on
                    the spliced nets among the real ones (corner spacing
                    and end-of-line keep-outs on M2 and M3 at clusters 80
                    and 81, one M2 short on ``pair_valid[0]``), kept out in
                    round 2
2                   scratch route with 20 keep-outs: 13 markers after its
                    passes (11 V1 cut shorts, 1 cut spacing, 1 metal
                    spacing), and the route script stopped on them, as
                    written (1 h 23 min on three threads)
==================  =====================================================

So the top's B0 layout has now missed in three attempts with different
causes fixed in between (pin access and cut order in b0-top-2, a fresh A0
top here); the V1 cut shorts at the spare clusters' pins, where the A0
cuts' enclosures stand out of the pins and the obstructions that keep M1
unchanged leave the router few places, are what stays. No B0 top database,
GDS or sign-off run exists.
