Closure run of 66b7aba
======================

This run lays out the RTL after six repairs, each found at the pins or in
the crossing structure of release 1.1 and each with a bench test that fails
on the RTL of 1bdba35 and passes after the repair (Verification, Directed
cases):

================================= ======== ===================================================
repair                            commit   test that failed before it
================================= ======== ===================================================
FIFO words keep no reset          3d9296c  ``resets``: a cut frame's last dibits differ from
                                           the frame after a core reset alone
guard against the next blocking   6e048b5  ``windows``: a 1649-tick frame started before a
window, past shuffling windows             shuffling window and ran into the blocking one
                                           behind it
age saturated for every entry     6f8d0e3  ``wrap``: after a load of 2^23 + 400 ticks a frame
                                           eligible after the load started first
link writes behind the earlier    00c19e1  ``capacity``: a frame with the old identifier,
enqueue                                    written right behind it, was dropped
one FIFO entry a cycle for        cff5b1d  ``capacity``: 9.0 core cycles per frame for a
dropped and one-link streams               link without credit or disabled, 8.036 for one
                                           link with credit 63
free-channel assertion where the  8fed7ea  ``resets``: ``grant_needs_free_channel`` fired on
decision reads it                          an ``io_rst_n`` seen in the grant cycle
================================= ======== ===================================================

The run is one ``make signoff NUM_CORES=12 THREADS=14
SIGNOFF_ARGS=--record``, started at 00:56 on a clean clone of 7146986, the
first commit with all six repairs. During the post-route repair the clone
was moved forward to 66b7aba, whose commits add only bench tests and
documents, so that the sign-off step ran the bench, gate-level runs and
mutants of 66b7aba. No file that the flow reads changed, and the layout is
that of 66b7aba. Beside it ran the bench and mutant checks of the new tests
at three to four threads and two ``make ci`` dry runs at nice 19.

=============================== =========== ===========================================
stage                           minutes     note
=============================== =========== ===========================================
synthesis to global route       55          global route 44
detailed route                  18
post-route repair               61          two rounds and one touch-up round, then
                                            the closing read met
finish, seal ring and fill      14
sign-off run                    93          14 threads (DRC 93)
project's scripts               20          beside the sign-off run
=============================== =========== ===========================================

Synthesis gave 41,565 logic cells and 9,915 flip-flops (SRAMs, pads,
10,549 buffers and 2 ties aside), against 39,976 and 9,678 for 1bdba35.
The repairs add the second enqueue register, the aged and reorder bits of
the array and the tracker's read-ahead.

The trees and global route came out as before: global route ended with no
overflow, setup -0.420 ns and hold -0.292 ns on its own parasitics (closure
run of 1bdba35: -0.396 and -0.475). The detailed router's result read
-0.09 ns of setup and -0.27 ns of hold on extracted parasitics. The repair
then read::

  ECO round 2: 22 slew and 11 capacitance misses
  worst slack max 0.18
  worst slack min -0.03
  ECO round 3: 12 slew and 12 capacitance misses
  worst slack max 0.23
  worst slack min 0.03
  ECO round 4: 11 slew and 11 capacitance misses
  worst slack max 0.22
  worst slack min 0.03

The eleven misses left are the output pads' board load, which the repair
leaves out. The repair took 61 minutes against 94 for 1bdba35, since the
fourth read found nothing to mend.

Sign-off
--------

``signoff run`` with ``--record``, as ``make signoff`` runs it, on the final
database and the filled GDS. Its last line::

  SIGNOFF OPEN egr_chip (not signed off): 28 passed; open: routing;
  not applicable: frozen, rebuilt, levels, faults, record

============ ======= ==================================================
check        verdict figure
============ ======= ==================================================
slack        pass    setup +0.224 ns func slow (shift +3.205 ns); hold
                     +0.030 ns at fast, +0.057 ns at slow
electrical   pass    no slew, capacitance or fanout pin over at any
                     corner in either mode
clocks       pass    clock-pin slew 129.2 ps, 0 of 9,918 pins over 150 ps
antenna      pass    no net over the ratio
routing      open    top_layer: 59 port nets on TopMetal2 (the row of
                     the command's fault, below)
drc          pass    clean, density included
lvs          pass    27 of 27
ir           pass    0.47% (5.63 mV) on VDD, 0.39% (4.69 mV) on VSS
power        pass    47.32 mW at the workload
============ ======= ==================================================

The worst setup path is the array's age scan into ``scan_aged_q``
(+0.224 ns), and the next the pick of the entry to reorder into a root
gate's enable (+0.233 ns). Both are new with the repairs. Clock-pin slew
rose from 68.5 ps to 129.2 ps, at a clock pin of a transmit FIFO word,
within the 150 ps limit.

The other checks pass: lock, design, size, structure, crossings,
placement, equiv, grid, parasitics, corners, bench (16 of 16), exceptions,
constrained, sdc, coverage (99.3% of lines, 98.4% of branches), macros,
rtl, gatesim (24 of 24), mutants (28 of 30 and 18 of 20 in control, 27 and
16 by ``egr_tb`` alone) and goals. The routing row names the same 59 port
nets as on the earlier closure runs, and its stand-in passes below.

Scripts
-------

================= ======= ==================================================
script            verdict figure
================= ======= ==================================================
scan shift        pass    4 chains of 2,478, 2,479, 2,479 and 2,479 flops
four-state        pass    no control output unknown after reset
power ratios      fail    idle 20.4% (limit 15%), quarter 39.0%, SRAM idle 1.7%
power tables      pass    generated record Workload power (runs)
utilization       pass    54.4% of the core less the keep-out (52% at freeze)
top layer         pass    63,337 signal and clock nets, none above Metal5
================= ======= ==================================================

The scripts ran beside the sign-off run, on the same database, netlist and
bench, as ``make signoff-scripts`` with their own output folders, from
03:15 when the final database was written. ``make signoff`` then ran them
again after its sign-off step. That second run and the scripts' bad-input
tests had not ended when these results were recorded, so their verdicts
are not part of this record. The power tables
(``runs/power_tables.rst``) come from the first run.

Standard cells drew 44.07 mW at full load, 17.17 mW at quarter load and
9.01 mW at idle (42.67, 16.18 and 8.74 for 1bdba35). The always-on clock
tree drew 6.09 mW at idle, against 6.00 mW before. Quarter load rose from
37.9% to 39.0% of full load, and now has little margin to its limit.

What was not done: ``make handoff`` was not run on this layout, so release
1.1's views, with the RTL before the repairs, are still the last hand-off.
The placed timing of the mended RTL fell to -0.864 ns (CI dry run of
66b7aba). Its worst path is the array's pick of the lowest entry waiting to
reorder, a 24-bit carry chain into ``offer_phase`` and the root gates'
enables. The repairs close it after routing, but it leaves no margin at
placement.

Figures: 63,623 standard cells without fill, 1.331 mm2 of standard
cells, 5.37 m of wire, 0 global route overflow, 0 detailed route
violations, die 3420 x 3090 um, core 2620.3 x 2218.9 um.
