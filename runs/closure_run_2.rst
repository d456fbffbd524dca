Closure run of 09afa6c
======================

This run takes the post-route repair of 8333acc and 09afa6c (long-wire
buffers, setup repair to +0.1 ns, more gate area for antenna gates, two
rounds) through sign-off. It began as ``make signoff NUM_CORES=10
THREADS=12 SIGNOFF_ARGS=--record`` on a clean clone of 8333acc. Its repair
step was stopped ten minutes in, because 8333acc's diode removal crashes
the antenna repair (Post-route repair), and the same clone was moved to
09afa6c, where ``make signoff`` went on from the repair step. The two
commits differ only in ``flow/eco_repair.tcl``, which no earlier step
reads, so every stage ran the scripts of 09afa6c. The detailed router's
result (``5_2_drt.odb``) is the same file, byte for byte, as that of the
closure run of 02a85bc, so the repair of both runs started from one layout.
It is still not one run from a clean checkout, so it is not a release.

=============================== ========= ======== =========================================================
stage                           commit    threads  note
=============================== ========= ======== =========================================================
synthesis to detailed route     8333acc   10       ``make signoff`` on a clean clone, 20:45 to 21:43
post-route repair               09afa6c   10       ``make signoff`` in the same clone from the repair, 117 min
finish, seal ring and fill      09afa6c   10       the same ``make signoff``
sign-off run                    09afa6c   12       the same ``make signoff``
project's scripts and tests     09afa6c   10       the same ``make signoff``
=============================== ========= ======== =========================================================

Global route took 34 minutes and detailed route 16. Beside this run, trials
of the repair used 4 threads, and the repair's first detailed route took 53
minutes against 18 on the closure run of 02a85bc (11 passes, the last ones
on 51 stubborn violations).

Post-route repair
-----------------

=============================== ============================= ============================= =============================
item                            read at its start             read after round 1            read after round 2
=============================== ============================= ============================= =============================
setup / hold (flow's read)      -0.47 / -0.21 ns              -0.24 / +0.02 ns              -0.02 / +0.01 ns
setup TNS                       -4.62 ns                      -0.61 ns                      -0.03 ns
slew / capacitance misses       20 / 49                       17 / 20                       11 / 19
antenna nets                    --                            not read                      0
=============================== ============================= ============================= =============================

The counts include the 11 output pads' board load (11 slew and 11
capacitance misses), which sign-off holds to the pads' tables instead.

Round 1: ``repair_design`` inserted 74 buffers and resized 6 cells for 35
slew and 124 capacitance misses with its 20% margins, and left 11 slew and
21 capacitance misses on the extracted values; 10 long-wire buffers left
only the pads on the estimate. Setup repair reached +0.109 ns by removing
one buffer, inserting 3 and resizing one, and hold repair inserted 394
buffers. 1,164 nets were routed again (982 changed, 137 detoured). Three
diode rounds found 87, 17, 2 and 1 nets, and the one gate left
(``u_tx_fifo_b.store_q[219]/D``, 1.08 times the ratio) got a
``sg13g2_buf_4``.

Round 2: 9 buffers from ``repair_design``, 5 long-wire buffers, 9 cells
upsized and 2 buffers for 6 setup endpoints, which reached +0.098 ns on
bank 5's ``address_q[4]``, 2 ps short of the aim (RSZ-0062), 7 hold
buffers; 167 nets routed again, detailed route 388 s.
Diode rounds found 16, 6, 2 and 1 nets; the last gate, the scan enable
(``SCE``) of the buffer group's root gate, got a ``sg13g2_buf_4``, and the
closing check found 0 nets.

Sign-off
--------

``signoff run`` with ``--record``, as ``make signoff`` runs it, on the
final database and the filled GDS, in about 78 minutes at 12 threads (DRC the
longest). Its last line::

  SIGNOFF FAIL egr_chip (not signed off): 25 passed; failed: antenna; open: routing,
  slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

============ ======= ================================== ==================================
check        verdict closure run of 02a85bc             closure run of 09afa6c
============ ======= ================================== ==================================
slack        open    setup -0.135 ns, 9 endpoints       setup -0.016 ns, 2 endpoints
electrical   open    8 slew, 14 capacitance pins        0 slew, 8 capacitance pins
                     at slow, 2 at typical              at slow, 2 at typical
antenna      fail*   4 nets over the ratio              no net over the ratio
clocks       pass    pin slew 68.6 ps (0 of 9,681)      pin slew 68.1 ps (0 of 9,681)
routing      open    top_layer, bond pads (tool)        the same
drc          pass    clean                              clean
lvs          pass    27 of 27                           27 of 27
ir           pass    0.47% (5.63 mV)                    0.47% (5.64 mV)
power        pass    45.95 mW                           45.95 mW
============ ======= ================================== ==================================

``antenna`` failed (*) only because its pending row was left from the
closure run of 02a85bc while no net is over the ratio: the command asks for
the row to be removed, which the commit after this run does. The worst
setup path runs from transmit B's read page register through the bank
arbitration into bank 5's address register, whose last three cells are
wire buffers::

     3  126.3022    0.7998    0.8746    5.6378 ^ u_core.u_tx_ctrl_b.rd_page[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1  125.6283    0.1292    0.3873   11.1792 v wire13472/X (sg13g2_buf_8)
     1   95.1480    0.0867    0.2376   11.4168 v wire13471/X (sg13g2_buf_8)
     1  109.5592    0.0951    0.2126   11.6294 v wire13470/X (sg13g2_buf_8)
                                       -0.0162   slack (VIOLATED)

Hold is met at every corner in both modes, worst +0.010 ns at slow. The 8
capacitance pins are bank 0 and bank 4 address and write registers
(``sg13g2_sdfrbpq_1``) in the upper pin channel, whose outputs run 460 um
down to a buffer, or a diode, at their bank's pins (worst bank 0's
``write_q`` at 371.5 fF against 300). After its own repair the second round
read no capacitance miss but the pads', and its closing read, after the
reroute and the diode rounds, counts the same 8 as sign-off; which change
lengthened them was not traced. The other checks pass: lock, design, size,
structure, crossings, placement, equiv, grid, parasitics, corners, bench,
exceptions, constrained, sdc, coverage (99.2% of lines, 98.4% of branches),
macros, power, ir, lvs, rtl, gatesim (24 of 24), mutants (28 of 30 and 18 of
20 in control), drc and goals.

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
top layer         pass    59,887 signal and clock nets, none above Metal5
================= ======= ==================================================

Standard cells drew 42.65 mW at full load, 16.17 mW at quarter load and
8.75 mW at idle (52.04, 18.38 and 8.85 mW with macros and pads). The
bad-input tests of the scripts (``make test-signoff-scripts``, which
``make signoff`` runs last) each failed as they must. ``make handoff`` ran
after it in the same clone; the hand-off views of record are still
release 1.0's.

The generated power tables (``runs/power_tables.rst``, record Workload
power), the unit picture (``runs/egr_chip_units.png``) and
``runs/signoff.csv`` come from this run; the closure run of 02a85bc's
versions are in the history at 6490bd3.

Figures: 60,291 standard cells without fill, 1.284 mm2 of standard cells,
0 global route overflow, die 3420 x 3090 um, core 2620.3 x 2218.9 um.
