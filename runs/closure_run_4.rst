Closure run of 1bdba35
======================

This run is release 1.1. It is one ``make signoff NUM_CORES=11 THREADS=14
SIGNOFF_ARGS=--record`` on a clean clone of 1bdba35, from synthesis to the
project's scripts, followed by ``make handoff NUM_CORES=11`` and
``make layout-picture`` in the same clone. The flow of 1bdba35 is that of
1778902, and the commits between them changed only records, the pending
rows and the header of the power tables. Beside it ran only short analysis
sessions at one to three threads (Always-on clock branch) and the reads of
the hand-off views of the closure run of 1778902 at two threads.

=============================== =========== ===========================================
stage                           minutes     note
=============================== =========== ===========================================
synthesis to global route       47          global route 39
detailed route                  17          ``5_2_drt.odb`` byte for byte that of the
                                            three earlier closure runs
post-route repair               94          two rounds and two touch-up rounds, each
                                            read equal to the closure run of 1778902
finish, seal ring and fill      8
sign-off run                    80          14 threads (DRC 80)
project's scripts and tests     17
=============================== =========== ===========================================

The repair stage printed the same lines as in the closure run of 1778902,
run times apart, and ended on the same read (setup +0.09 ns, hold
+0.03 ns, no miss but the output pads' board load). Its database is not
byte for byte the same, since the detailed router's output carries more
than the routes, but every figure that sign-off reports below equals that
run's.

Sign-off
--------

``signoff run`` with ``--record``, as ``make signoff`` runs it, on the final
database and the filled GDS. Its last line::

  SIGNOFF OPEN egr_chip (not signed off): 28 passed; open: routing;
  not applicable: frozen, rebuilt, levels, faults, record

============ ======= ==================================================
check        verdict figure
============ ======= ==================================================
slack        pass    setup +0.094 ns func slow (shift +1.897 ns); hold
                     +0.032 ns at fast, +0.051 ns at slow
electrical   pass    no slew, capacitance or fanout pin over at any
                     corner in either mode
clocks       pass    clock-pin slew 68.5 ps, 0 of 9,681 pins over 150 ps
antenna      pass    no net over the ratio
routing      open    top_layer: 59 port nets on TopMetal2 (the row of
                     the command's fault, below)
drc          pass    clean, density included
lvs          pass    27 of 27
ir           pass    0.47% (5.64 mV) on VDD, 0.39% (4.72 mV) on VSS
power        pass    45.97 mW at the workload
============ ======= ==================================================

The other checks pass: lock, design, size, structure, crossings, placement,
equiv, grid, parasitics, corners, bench (16 of 16), exceptions,
constrained, sdc, coverage (99.2% of lines, 98.4% of branches), macros,
rtl, gatesim (24 of 24), mutants (28 of 30 and 18 of 20 in control) and
goals. ``runs/signoff.csv``, which ``--record`` wrote, is the same as that
of the closure run of 1778902.

The routing row was tried again as the command's output asked. With
signoff 1.6d it names the same 59 nets, each a signal port whose only shape
above Metal5 is the kit's bond pad on TopMetal2::

  fail top_layer: 59 nets above Metal5: core_clk on TopMetal2 at 1710.000 105.000 um,
  core_rst_n on TopMetal2 at 1870.000 105.000 um, ...

The row stays in ``signoff/pending`` with its reason, and its stand-in
(``make top-layer``) passes below.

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

The bad-input test of each script failed as it must. ``make signoff``
exits with an error because power ratios fails, after every other script
and test has run. The whole run took 4 hours and 27 minutes, from 08:12 to
12:39, and ``make handoff`` and ``make layout-picture`` 3 minutes more.

The power figures equal those of the closure run of 1778902: standard
cells drew 42.67 mW at full load, 16.18 mW at quarter load and 8.74 mW at
idle, so idle power stays over its limit after the three attempts of the
record Always-on clock branch. The generated power tables
(``runs/power_tables.rst``) and the unit picture
(``runs/egr_chip_units.png``) come from this run.

Hand-off
--------

``make handoff`` wrote every view of the Integration notes into
``build/handoff``, and those notes now take their figures from this run.
We then read every figure of the notes again from this run's views,
database, filled GDS and sign-off reports with a set of short OpenSTA,
OpenROAD and KLayout sessions outside the repository, and compared them
with the same reads of the closure run of 1778902. Of their 417 lines,
only the two on sign-off's verdict differed (OPEN here, FAIL there on the
stale pending rows). The pin timing at each corner, the scan chains, the
IR drop, the keep-out and the fill in it, the SPEF totals and the flat
netlist's slack against sign-off's were all equal.

Figures: 60,313 standard cells without fill, 1.285 mm2 of standard cells,
5.31 m of wire, 0 global route overflow, 0 detailed route violations, die
3420 x 3090 um, core 2620.3 x 2218.9 um.
