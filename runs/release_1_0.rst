Release 1.0
===========

``make signoff THREADS=6 NUM_CORES=6 SIGNOFF_ARGS=--record`` ran on a clean
checkout of 01db181, followed by ``make handoff NUM_CORES=6`` in the same
checkout, on one machine with the run pinned to six cores. The flow took
195 minutes (global route 59, of which hold repair 45, and the route step
124, of which detailed route 41 and the post-route repair round the rest,
with its three antenna rounds), seal ring and fill 10, the sign-off run 87
and the project's scripts 15. ``make handoff`` took 2 minutes.

The command's last line::

  SIGNOFF FAIL egr_chip (not signed off): 24 passed; failed: antenna; open: routing,
  slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv``.

============ ======= ================================== ==================================
check        verdict release run 2 of da2df31           release 1.0 of 01db181
============ ======= ================================== ==================================
slack        open    setup -3.599 ns, 21 endpoints;     setup -0.423 ns, 6 endpoints;
                     hold -0.355 ns slow, -0.085 fast;  hold met in func; shift hold
                     shift hold -0.103 ns               -0.027 ns at fast, 2 endpoints
electrical   open    46 slew, 43 capacitance pins       5 slew, 11 capacitance pins
                     at slow                            at slow
clocks       open    pin slew 562 ps (139 pins)         pin slew 475.5 ps (130 pins)
antenna      fail    clean                              2 nets over the ratio
routing      open    top_layer, bond pads (tool)        the same
drc          pass    clean (* failed on its stale row)  clean
lvs          pass    27 of 27                           27 of 27
ir           pass    0.48% (5.7 mV)                     0.48% (5.75 mV)
power        pass    45.63 mW                           45.56 mW
============ ======= ================================== ==================================

The other checks pass: lock, design, size, structure, crossings, placement,
equiv, grid, parasitics, corners, bench, exceptions, constrained, sdc,
coverage, macros, rtl, gatesim (24 of 24), mutants and goals. The mutants
check counts 28 of 30 and 18 of 20 in control with the gating bench, and
27 and 17 (90.0% and 85.0%) by the design's own bench alone.

Timing
------

The worst setup path starts at ``u_tx_ctrl_b.rd_page[8]`` and ends at
frame buffer bank 5's address register, whose clock arrives late behind the
buffer group's root gate and a leaf gate. Most of the miss is one cell::

     1   136.6172    1.8470    1.4857   11.2389 v _53238_/Y (sg13g2_nand3_1)
     1   102.7394    0.1448    0.5802   11.8191 v wire13600/X (sg13g2_buf_8)
                                       -0.4229   slack (VIOLATED)

An ``sg13g2_nand3_1`` drives 137 fF to the first wire buffer. The
post-route repair round sized this path to +0.206 ns on its own estimate of
the rerouted nets, and the net came out of detailed routing longer than
that estimate. The round's closing read on a new extraction showed
-0.42 ns again, with 16 slew and 22 capacitance misses, and the stage has
no second round by default. Func hold is met at every corner, which the
round's hold repair reached from -0.41 ns. Shift hold misses by 27 ps at two
transmit FIFO B words.

The two antenna nets are new. The round's antenna repair stopped after its
third round with two nets left (64, 9, 3, then 2 nets), a hold buffer's input
on Metal2 and a scan input of ``rmii_tx_b`` on Metal3.

Scripts
-------

The project's scripts on the same database:

================= ======= ==================================================
script            verdict figure
================= ======= ==================================================
scan shift        pass    4 chains of 2,419, 2,420, 2,419 and 2,420 flops
four-state        pass    no control output unknown after reset
power ratios      fail    idle 20.7% (limit 15%), quarter 38.0%, SRAM idle 1.6%
power tables      pass    generated record Workload power (runs)
utilization       pass    53.3% of the core less the keep-out (52% at freeze)
top layer         pass    59,512 signal and clock nets, none above Metal5
================= ======= ==================================================

Standard cells drew 42.27 mW at full load, 16.07 mW at quarter load and
8.75 mW at idle, and the clock tree 24.65, 10.42 and 6.48 mW of the totals
(51.65, 18.27 and 8.85 mW with macros and pads). The figures equal release
run 2's within 0.2 mW, since the tree and the gating are the same. Every
bad-input test of the scripts failed as it must. ``make handoff`` wrote
every view listed in the Integration notes, and its pin reports were made
again with ``make handoff-views`` of 0e243dc on the same database.

Figures: 59,964 standard cells without fill, 1.271 mm2 of standard cells,
5.32 m of wire, 0 detailed route violations,
die 3420 x 3090 um, core 2620.3 x 2218.9 um.
