Closure run of 1778902
======================

This run takes the post-route repair of 0d832d1 and 1778902 (long-wire
buffers ahead of ``repair_design`` with a 10% margin, far-end buffers at
loads that miss their slew limit, and up to two touch-up rounds) through
sign-off. It is one ``make signoff NUM_CORES=11 THREADS=14
SIGNOFF_ARGS=--record`` on a clean clone of 1778902, from synthesis to the
project's scripts, with ``make handoff`` after it in the same clone. The
touch-up trials and their sign-off (Post-route repair) used 4 threads beside
it until 03:37, the CI check of 1778902 ran at nice 19 during global and
detailed route, and that of 02d9d2a during the last of the scripts.

=============================== =========== ===========================================
stage                           minutes     note
=============================== =========== ===========================================
synthesis to global route       44          global route 36
detailed route                  17          ``5_2_drt.odb`` byte for byte that of both
                                            earlier closure runs
post-route repair               94          two rounds (48 and 14 minutes) and two
                                            touch-up rounds (16 and 15)
finish, seal ring and fill      11
sign-off run                    75          14 threads
project's scripts and tests     16
=============================== =========== ===========================================

Post-route repair
-----------------

=========================== ================ ================ ================ ================ ================
item                        start            after round 1    after round 2    after touch-up 1 after touch-up 2
=========================== ================ ================ ================ ================ ================
setup / hold (flow's read)  -0.47 / -0.21 ns -0.23 / +0.01 ns -0.03 / +0.00 ns +0.05 / +0.03 ns +0.09 / +0.03 ns
setup TNS                   -4.62 ns         -1.38 ns         -0.05 ns         0.00             0.00
slew / capacitance misses   20 / 49          14 / 20          11 / 18          11 / 13          11 / 11
drivers that miss, pads out --               11               7                2                0
antenna nets at the end     --               not read         0                0                0
=========================== ================ ================ ================ ================ ================

The counts of misses include the 11 output pads' board load (11 slew and 11
capacitance misses), which sign-off holds to the pads' own tables instead.

Round 1: 80 long-wire buffers on the extracted values (drivers over a limit
or within 10% of it) left only the pads, and ``repair_design`` then inserted
31 buffers and resized 3 cells on its estimates. Setup repair reached
+0.109 ns (one buffer removed, 3 inserted, one cell resized, one pin swap)
and hold repair inserted 401 buffers. 1,219 nets were routed again (1,037
changed), and the detailed route took 1,273 s. Three diode rounds found 86,
21 and 7 nets; the 3 gates left got buffers (bank 1's ``A_ADDR[5]`` and
``A_ADDR[6]``, 2.08 and 2.70 times the ratio, a ``sg13g2_buf_8`` each, and
``u_tx_fifo_b.store_q[219]/D`` a ``sg13g2_buf_4``). The round does not
check again after that route, and round 2's first diode check, after its
own reroute, found 10 nets.

Round 2: 9 long-wire buffers, 6 buffers and one resize from
``repair_design``, setup repair to +0.116 ns on the 16 endpoints under its
+0.1 ns aim (2 resized, one buffer, 2 pin swaps), 5 hold buffers; 161 nets
routed again (54 changed, the rest detours and failing paths), detailed
route 354 s, one diode round (10 nets, then none).

Touch-up 1: 17 long-wire buffers, 2 from ``repair_design``, 5 cells upsized
for 4 setup endpoints (+0.103 ns), 7 hold buffers; 71 nets routed again,
detailed route 330 s, one diode round (6 nets). Touch-up 2: 3 cells upsized
and one buffer for 2 setup endpoints (+0.129 ns), one hold buffer; 23 nets
routed again, detailed route 430 s, one diode round (1 net). Its closing
read found no miss but the pads.

Sign-off
--------

``signoff run`` with ``--record``, as ``make signoff`` runs it, on the final
database and the filled GDS, in 75 minutes at 14 threads (DRC 74 of
them). Its last line::

  SIGNOFF FAIL egr_chip (not signed off): 26 passed; failed: slack, electrical;
  open: routing; not applicable: frozen, rebuilt, levels, faults, record

============ ======= ================================== ==================================
check        verdict closure run of 09afa6c             closure run of 1778902
============ ======= ================================== ==================================
slack        fail*   setup -0.016 ns, 2 endpoints;      setup +0.094 ns; hold +0.032 ns
                     hold +0.010 ns                     (fast), +0.051 ns (slow)
electrical   fail*   0 slew, 8 capacitance pins         no pin over at any corner
                     at slow, 2 at typical
antenna      pass    no net over the ratio (* failed    no net over the ratio
                     on its stale row)
clocks       pass    pin slew 68.1 ps (0 of 9,681)      pin slew 68.5 ps (0 of 9,681)
routing      open    top_layer, bond pads (tool)        the same
drc          pass    clean                              clean
lvs          pass    27 of 27                           27 of 27
ir           pass    0.47% (5.64 mV)                    0.47% (5.64 mV)
power        pass    45.95 mW                           45.97 mW
============ ======= ================================== ==================================

Slack and electrical failed (*) on one item each, the pending row that the
commit still carried while nothing under it failed (``nothing fails under
the pending row egr_chip:slack: remove the row``, and the same for
electrical). The commit after this run removes both rows. The worst setup
path now runs from transmit A's read page register into bank 5's
``address_q[3]`` (+0.094 ns), and the worst hold is
``u_host_fifo.store_q[467]`` into the scan input of a host receiver
register at fast (+0.032 ns). Every other mode and corner has more. The
electrical check counts no pin over at any corner in either mode, and the
worst capacitance that it names is the output pads' 10 pF board load, which
it holds to the pads' 15 pF tables. The other checks pass:
lock, design, size, structure, crossings, placement, equiv, grid,
parasitics, corners, bench, exceptions, constrained, sdc, coverage (99.2%
of lines, 98.4% of branches), macros, power, ir, lvs, rtl, gatesim (24 of
24), mutants (28 of 30 and 18 of 20 in control), drc and goals.

Scripts
-------

================= ======= ==================================================
script            verdict figure
================= ======= ==================================================
scan shift        pass    4 chains of 2,419, 2,420, 2,419 and 2,420 flops
four-state        pass    no control output unknown after reset
power ratios      fail    idle 20.5% (limit 15%), quarter 37.9%, SRAM idle 1.6%
power tables      pass    generated record Workload power (runs)
utilization       pass    53.6% of the core less the keep-out (52% at freeze)
top layer         pass    59,952 signal and clock nets, none above Metal5
================= ======= ==================================================

Standard cells drew 42.67 mW at full load, 16.18 mW at quarter load and
8.74 mW at idle (52.06, 18.38 and 8.84 mW with macros and pads), and the
clock tree 25.09, 10.53 and 6.47 mW of those totals. The bad-input tests of
the scripts each failed as they must. ``make handoff`` and
``make layout-picture`` ran after the run in the same clone. The hand-off
views were written but not checked against sign-off as release 1.0's were,
so the views and integration notes of record are still release 1.0's.

The generated power tables (``runs/power_tables.rst``, record Workload
power), the unit picture (``runs/egr_chip_units.png``) and
``runs/signoff.csv`` come from this run. The whole run took 4 hours and
17 minutes, from 02:57 to 07:15.

Figures: 60,313 standard cells without fill, 1.285 mm2 of standard cells,
0 global route overflow, 0 detailed route violations, die 3420 x 3090 um,
core 2620.3 x 2218.9 um.
