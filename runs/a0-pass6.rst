A0 pass 6: the inbound partition with its clock fix
===================================================

Run a0-pass5 left the inbound partition at ``SIGNOFF OPEN`` on one
register, ``u_writer/wr_data[287]_reg``, which the tree builder had hung on
the ``BUFx12f`` net that feeds the ten leaf buffers of the gated beat clock.
It saw that net's slew (65.0 ps against 60 ps) and arrived a level early
(54.0 ps of port skew against 47.15 ps). The tree stage now moves every
register on a branching clock net to the nearest leaf buffer (commit
06e11a2), and this pass rebuilt the partition from its tree stage onwards
on six threads, from commit 27e5e42. Synthesis, floorplan, placement and
scan are a0-pass5's. The tree stage moved exactly that one register::

  registers moved off branching clock nets: 1

The detailed route took 58 minutes with no violation left, and the ECO
stage changed 12 cells and routed 281 nets again:

::

  routed:    slow max: worst slack -0.4 ps, tns -0.4 ps
  routed:    fast min: worst slack 0.3 ps, tns 0.0 ps
  routed:    2 slew and 0 capacitance violations
  after eco: slow max: worst slack 4.7 ps, tns 0.0 ps
  after eco: fast min: worst slack 4.3 ps, tns 0.0 ps
  after eco: 0 slew and 0 capacitance violations

The whole sign-off run (``signoff run signoff/lmu_inbound.toml -j 4
--record``, after the two clock rows were taken out of ``signoff/pending``)
ended ``SIGNOFF PASS lmu_inbound: 28 passed``.

==========================  ==================  ==================
sign-off figure             a0-pass5            a0-pass6
==========================  ==================  ==================
verdict                     OPEN, 27 passed     PASS, 28 passed
setup WNS, SS               +1.6 ps             +4.6 ps
hold WNS, FF                +3.8 ps             +3.7 ps
clock slew                  65.0 ps             59.2 ps
port skew                   54.0 ps             33.4 ps
static IR drop              0.68%               0.68%
utilization                 53.6%               53.7%
placed cells                49,090              49,314
==========================  ==================  ==================

The clock slew passes with 0.8 ps to spare. The next-slowest clock pins
were not listed by this run, so how many registers lie near the limit is
not known. The top of run top-13 was built on a0-pass5's inbound views,
since its placement had started before this pass ended; the LEFs differ
only in the height of the core obstruction (124.595 against 124.643 um).
