Second release run
==================

``make signoff THREADS=6 NUM_CORES=6 SIGNOFF_ARGS=--record`` ran on a clean
checkout of a5c6229, which was advanced to da2df31 while detailed routing
ran. The only build input that changed between the two is
``flow/seal_fill.py``, which no step before the fill reads, so every result
is that of a clean checkout of da2df31. The flow took 116 minutes (global
route 57, of which hold repair 45, detailed route 45 with no antenna round),
seal ring and fill 9, the sign-off run 76 and the project's scripts 17, at
6 threads.

The command's last line::

  SIGNOFF FAIL egr_chip (not signed off): 24 passed; failed: drc; open: routing,
  slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``drc`` failed only on its pending row: ``nothing fails under the pending row
egr_chip:drc: remove the row``. The new fill cleared every density window,
and the row is removed. ``record`` wrote ``runs/signoff.csv``.

============ ======= ================================== ==================================
check        verdict release of bdb75ca                 release of da2df31
============ ======= ================================== ==================================
slack        open    setup -7.215 ns, 67 endpoints;     setup -3.599 ns, 21 endpoints;
                     hold -0.234 ns; recovery -1.220    hold -0.355 ns slow, -0.085 fast;
                                                        recovery met
electrical   open    422 slew, 155 capacitance,         46 slew, 43 capacitance,
                     11 fanout pins at slow             fanout met
clocks       open    port registers 1.98 ns from the    port registers met (0.50 ns);
                     mean; pin slew 609 ps (365 pins)   pin slew 562 ps (139 pins)
routing      open    top_layer, bond pads (tool)        the same
drc          pass*   11 density windows                 clean (* failed on its stale row)
lvs          pass    27 of 27                           27 of 27
gatesim      pass    24 of 24                           24 of 24
mutants      pass    86.7% / 90% in control             86.7% / 85% in control
ir           pass    0.45%                              0.48% (5.7 mV)
power        pass    39.52 mW (clock 17.52)             45.63 mW (clock 23.36)
============ ======= ================================== ==================================

The other checks pass: lock, design, bench, coverage, size, structure,
equiv, rtl, crossings, placement, macros, grid, antenna, parasitics,
corners, sdc, constrained, exceptions and goals.

The worst setup path is a transmit FIFO B word into ``rmii_tx_b``'s byte
register (a crossing bounded at 8 ns) through an ``sg13g2_nor2b_2`` that
drives 0.59 pF. The net was detoured by the reroutes at the end of the
repair on the final guides (its incremental route and antenna repair),
after which the guides read -4.378 ns (Wire parasitics and repair on the
final guides). The hold
miss at slow is ``host_valid`` into the host input register, whose clock now
arrives at the mean (4.6 ns at slow) instead of 0.5 ns.

The project's scripts on the same database:

================= ======= ==================================================
script            verdict figure
================= ======= ==================================================
scan shift        pass    4 chains of 2,419 to 2,420 flops
four-state        pass    no control output unknown after reset
power ratios      fail    idle 20.7% (limit 15%), quarter 38.0%, SRAM idle 1.6%
utilization       pass    53.2% of the core less the keep-out (52% at freeze)
================= ======= ==================================================

Standard cells drew 42.38 mW at full load, 16.10 mW at quarter load and
8.76 mW at idle. The gating change brought quarter load under its limit
(30.65 mW before), but idle rose from 2.97 mW: 4.9 mW of it is tree buffers
and 1.3 mW the balance step's delay cells, nearly all on the ungated branch,
which before the root buffer fix had no tree and now spans the core. Every
bad-input test of the scripts failed as it must.

Figures: 59,434 cells, 1.265 mm2 of standard cells, 5.41 m of wire, 0
detailed route violations, die 3420 x 3090 um, core 2620.3 x 2218.9 um.

Flow of e30342d and post-route repair
-------------------------------------

Two later runs were read by sign-off's timing checks alone (``--only
parasitics,slack,electrical,clocks,routing,antenna``), against the same
checks of the release:

=========================== ================ ================= ==================
figure                      release da2df31  flow of e30342d   release layout +
                                                               one repair round
=========================== ================ ================= ==================
setup, func slow            -3.599 (21)      -0.416 (6)        -0.197 (2)
hold slow / fast            -0.355 / -0.085  -0.412 / -0.035   met / -0.028
hold shift fast             -0.103 (41)      -0.111 (36)       -0.064 (2)
slew pins, slow             46               9                 0
capacitance pins, slow      43               32                10
clock pins over 150 ps      139 (562 ps)     143 (540 ps)      115 (445 ps)
antenna                     pass             pass              pass
=========================== ================ ================= ==================

The flow of e30342d repeats the repair on the final guides until the count
stops falling and leaves antennas to detailed routing (clean checkout, 117
minutes). The repair round ran ``flow/eco_repair.tcl`` as the route step's
hook on a copy of the release's routed database in 65 minutes at 3
threads, then the fill cells. The stage is now the route step's hook in
the flow settings. Neither run went through the whole sign-off, DRC or LVS.
