Closure run of 92fcd2e
======================

This run takes the layout of the RTL of b326074 (run record Closure run of
b326074) through the post-route repair, fill and sign-off. That RTL holds
the repairs of the window edge behind shuffling windows, of the age after
a load of the time base and of the reorder pick's placed timing. The
closure run of b326074 had stopped in its post-route repair, whose three
diode repairs after every round took most of its time.

Synthesis, floorplan, placement, clock tree, global route and detailed
route read the same files in 92fcd2e as in b326074 (the flow settings
differ only in comments), so their databases were taken from the closure
run of b326074, whose record holds their figures. The steps after detailed
routing then ran four times, each as ``make signoff NUM_CORES=12
THREADS=12 SIGNOFF_ARGS=--record`` on a clone of the commit named, with
the flow mended after each. Each clone took the databases of the steps
that its mend left unchanged.

======== ===================================== =====================================
commit   ended                                 mend that followed
======== ===================================== =====================================
d18242e  post-route repair, EST-0104 in the    a full estimator pass before the
         gate step                             gate step (7a091f4)
7a091f4  repair ended with one net over the    a stage after the repair gives that
         antenna ratio; stopped in fill        gate more gate area (800f91f)
800f91f  ``signoff``: DRC failed on one        the stage also reads slew and
         Metal2 density window and             capacitance with the diodes
         electrical on one pin                 (70a8ede), and the fill is denser
                                               (92fcd2e)
70a8ede  stopped in ``signoff`` once the       none
         fill was mended; its electrical
         check had passed
92fcd2e  ``signoff`` passed 26 checks, left    DRC on its own
         routing open, and was ended by the    (``--only drc``)
         kernel (out of memory) during DRC
======== ===================================== =====================================

=============================== =========== ===========================================
stage                           minutes     note
=============================== =========== ===========================================
synthesis to detailed route     92          from the closure run of b326074
post-route repair               66          three rounds and a reading, then three
                                            diode repairs and a gate step (25)
touch-up stage                  25          two passes, in the clone of 70a8ede
finish, seal ring and fill      11          finish in the clone of 70a8ede
``signoff``                     79          on 800f91f, at 12 threads, beside the
                                            project's scripts; 75 on 92fcd2e until
                                            it was ended
DRC on its own                  65          at 12 threads, on the same GDS
=============================== =========== ===========================================

Post-route repair
-----------------

The diode repairs now follow the last round instead of every round
(d18242e). The rounds read::

  ECO round 1: 38 slew and 38 capacitance misses
  worst slack max -0.31
  worst slack min -0.19
  ECO round 2: 11 slew and 18 capacitance misses
  worst slack max -0.29
  worst slack min -0.02
  ECO round 3: 11 slew and 18 capacitance misses
  worst slack max -0.22
  worst slack min 0.00
  ECO round 4: 11 slew and 11 capacitance misses
  worst slack max 0.16
  worst slack min 0.00

The fourth reading found no miss of its own (the 11 pins are output pads,
which sign-off judges on their own tables), so the rounds ended there. The
three diode repairs then found 97, 23 and 5 nets over the ratio and
inserted 236, 61 and 18 diodes, and the gate step gave 4 pins a buffer.
With the diodes the timing read +0.08 ns and 0.00 ns. The repair took 66
minutes, against 138 minutes without an end on the closure run of b326074
and 61 on that of 66b7aba. It is deterministic at a fixed thread count:
the three attempts repeated every reading above.

The attempt on d18242e stopped in the gate step::

  [ERROR EST-0104] inconsistent parasitics state
  Error: eco_stage.tcl, 12 EST-0104

The diode repairs had changed nets since the estimator's last full pass,
and the resizer refuses to edit until it has made one. Inside a round,
repair and the incremental global route had come between them. The gate
step now starts with a full pass (7a091f4). A session that loads the
detailed router's result of b326074, repairs antennas and inserts a buffer
shows EST-0104 without the pass and inserts with it. The make of that
attempt went on through finish and fill on the unrepaired database and was
stopped before ``signoff``.

Touch-up after the repair
-------------------------

The attempt on 7a091f4 ended its repair, but the final check found one net
over the ratio, left by the detailed route after the gate step::

  Net: net15830
    Pin:   u_core.u_frame_buffer.g_bank\[5\].address_q\[2\]$_DFFE_PN0P_/D
      Cumulative area ratio:  373.86
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

Sign-off's antenna check reads the same wires, so a stage after the repair
now gives such a gate more gate area (800f91f). It put an ``sg13g2_buf_8``
beside that pin, and sign-off on 800f91f then passed the antenna check and
every other check except the routing tool row and one electrical item::

  FAIL  electrical   17 of 19 items passed, 110 s
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      u_core.u_frame_buffer.g_bank[0].address_q[5]$_DFFE_PN0P_/Q 332.9 fF (at most 300)

The repair reads slew and capacitance before its diode repairs, and sign-off
counts the diodes as load. The stage now also extracts the wires with the
diodes, buffers any driver or load over a limit as the repair does, and
routes again (70a8ede). On a copy of the repaired database of 800f91f at
three threads its first reading found that driver, 6 buffers and 12
rerouted nets followed, and its second reading found no antenna net and no
miss, with setup at +0.03 ns and hold at 0.00 ns. The procs that the repair
and the stage share moved unchanged to eco_procs.tcl, so the repair's
database was kept for the later attempts.

In the clone of 70a8ede the stage read::

  Antenna gate u_core.u_frame_buffer.g_bank\[5\].address_q\[2\]$_DFFE_PN0P_/D: ratio 1.87 of its limit, sg13g2_buf_8 inserted
  Touch-up pass 1: 1 gate passes, 0 nets over the antenna ratio, 1 drivers and loads over a slew or capacitance limit
  Touch-up pass 1: 6 buffers, 12 nets rerouted
  Antenna gates: 0 cells resized, 2 buffers inserted
  Touch-up pass 2: 1 gate passes, 0 nets over the antenna ratio, 0 drivers and loads over a slew or capacitance limit
  worst slack max 0.08
  worst slack min 0.00

At twelve threads the reroute left two more gates over the ratio, which
the second pass mended (on the copy at three threads it had left none).
92fcd2e changes only the fill, so its clone took that stage's database and
the finished database of 70a8ede and made the fill again.

Fill
----

Sign-off on 800f91f failed one density window::

  FAIL  drc          3 of 4 items passed, 4754 s
    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
      coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 2000.00)

The window from (1200, 1600) to (2000, 2400) um lies over the eligibility
array, where Metal2 routing leaves little room between wires, and held
24.958% of Metal2 (159,732 of 640,000 um2), 268 um2 short. The closure run
of 66b7aba had passed the same rule. A fourth pass of the 1.0 um tiles
alone gave 24.963% on the final GDS of 70a8ede. Tiles 0.43 um from the
drawn metal of Metal1 to Metal3 instead of 0.45 um (the deck's MFil.c asks
0.42) gave 25.038%, still the lowest window of the die, so that is the
setting of 92fcd2e. These densities were read with a throwaway KLayout
script over the same windows as the deck, which gave the deck's 24.958% on
the GDS of 800f91f. The margin left is 0.038 points.

Sign-off
--------

Sign-off on 800f91f ended::

  SIGNOFF FAIL egr_chip (not signed off): 26 passed; failed: drc, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Both failures are described above and mended in 92fcd2e. Sign-off on
70a8ede passed every check that ended, electrical included, and was stopped
once the fill was mended.

Sign-off on 92fcd2e passed lock, design, size, placement, structure,
antenna, parasitics, crossings, electrical, corners, slack, equiv, bench,
grid, clocks, constrained, sdc, exceptions, coverage, macros, power, ir,
rtl, gatesim, mutants and lvs, and left routing open on the same 59 bond
pads as every closure run before. During its DRC the kernel ended the
command::

  Out of memory: Killed process 5361 (python3) total-vm:19151712kB, anon-rss:14315076kB
  make[1]: *** [Makefile:51: signoff-run] Killed

The sign-off run of closure run 8 (Closure run of 78ab23b) was in its own
LVS and DRC beside it, and each command held about 14 GB besides its DRC
processes, against 47 GB on the machine. The command wrote no report and no
verdict line, so ``runs/signoff.csv`` was not renewed. DRC then ran on its
own on the same filled GDS (``signoff run --only drc``, 12 threads)::

  PASS  drc          3 of 3 items passed, 3914 s

The figures of the release, read from the files that the run wrote before
it was ended: setup +0.081 ns at slow (``u_tx_ctrl_b.rd_page[0]`` to bank
5's ``address_q[0]``), +3.388 and +5.189 ns at typical and fast; hold
+0.064, +0.043 and +0.0006 ns, the last on a scan path into
``u_rmii_tx_a.crc_q[17]``, and the same in shift mode; shift setup
+2.811 ns. Static IR drop 0.54% (6.44 mV) on VDD and 0.46% on VSS, the
same as on 800f91f. The timing figures equal those of the flat timing in
``make handoff-figures`` to 0.1 ps.

Power
-----

The project's scripts ran beside the sign-off step on the database of the
clone of 70a8ede, which is the final database of 92fcd2e
(``make signoff-scripts`` into checks_early and power_early)::

  run          total mW   cells mW  macros mW    pads mW  SRAM dynamic mW
  workload       54.996     45.613      4.872      4.512            4.867
  quarter        20.460     18.250      0.813      1.397            0.809
  idle           10.802     10.698      0.088      0.015            0.084
  POWER RATIOS FAIL: standard cells at idle is 23.5% of full load, over 15%
  POWER RATIOS FAIL: standard cells at quarter load is 40.0% of full load, over 40%

=========================== ============= =============
standard cells              66b7aba       92fcd2e
=========================== ============= =============
workload                    44.07 mW      45.61 mW
quarter load                17.17 mW      18.25 mW
idle                        9.01 mW       10.70 mW
clock tree at idle          6.59 mW       7.52 mW
idle against workload       20.4%         23.5%
quarter against workload    39.0%         40.01%
=========================== ============= =============

At idle the always-on clock tree grew from 6.09 to 7.02 mW and the
always-on registers from 1.67 to 2.41 mW (power tables, group "always on").
The integration unit, which is always on, now has 564 registers instead of
414, the trackers' second blocking-window pair and guard registers, and
its leaf gates pass 0.466 of the clock edges at idle instead of 0.273,
since the trackers read the schedule ahead. That took quarter load over
its limit by 0.01 points. Scan shift (4 chains of
2,524 flops), four-state, power tables, utilization (54.9%) and top layer
("TOP LAYER PASS: 65217 signal and clock nets, no wire or via above
Metal5") passed.

What was not done
-----------------

* The release run has no verdict line, report or renewed
  ``runs/signoff.csv``; its checks are the 26 that passed before the
  kernel ended it, the open routing row and the DRC of its own.
* ``make handoff-figures`` needs the sign-off report. It was run with the
  report of 800f91f for the figures of the layout, pins and views, and the
  views were compared with the timing and parasitics files of the release
  run instead (Integration notes, Hand-off views).
* Hold at the fast corner is met by 0.6 ps in both modes.
* The Metal2 density window over the array has 0.038 points to spare.
* The layout is that of the RTL of b326074, without the grant bookkeeping
  change of 1b3134c (Closure run of 78ab23b).
