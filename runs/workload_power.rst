Workload power on the repaired release layout
=============================================

We ran the power check of ``signoff`` (1.6d, ``--only power``, 3 threads)
once for each workload on the routed database of the second release run
(commit da2df31) after one round of the post-route repair stage, with that
run's synthesized netlist. The database has no fill. The sign-off
configuration and the bench are those of commit 74af8ad, whose RTL and main
bench are unchanged since da2df31. Each workload's configuration is the one
that ``power-run-%`` writes: the chip's sign-off configuration plus a
``[power]`` table with the bench run and its steady window. The
``power-tables`` target then read the three runs.

The chip's configuration already sets ``[files]``, and sign-off refuses to
set it again in a file that includes it (``files.synth is already set, to
another value, by an included file``). The runs therefore started from a
scratch project root whose entries link to the checkout, and whose flow
results link ``6_final.odb`` and ``1_2_yosys.v`` to the repaired database
and its netlist.

======== ================== ================ ========= ========
run      bench run          steady window    check (s) wall (s)
======== ================== ================ ========= ========
workload ``+test=workload`` 34.6 to 434.6 us 317       318
quarter  ``+test=quarter``  24.6 to 524.6 us 259       260
idle     ``+test=idle``     10.7 to 358.5 us 234       235
======== ================== ================ ========= ========

Each check passed. The idle run printed::

  PASS  power        4 of 4 items passed, 234 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 10665 to 358456 ns of the run's 358456

Activity
--------

The power check keeps its activity as ``activity/activity.tcl`` in each
run's folder, a table of transition density and duty for every pin of the
flat netlist, counted by the check's own simulation of the bench on that
netlist. It is neither VCD nor SAIF, but it is the activity that the power
was computed from, so no second simulation was needed. The tables trace
the clock network of the exported netlist from both clock pads, through
the nine root gates and the leaf gates, to every register and SRAM.

Root gate enable duty, the fraction of core or io cycles in which the gate
passes the clock:

========== ======== ======= =====
root gate  workload quarter idle
========== ======== ======= =====
host       1.000    0.250   0.000
ingress    1.000    0.383   0.094
queue      1.000    0.175   0.000
buffer     1.000    0.474   0.000
array      1.000    0.100   0.000
txa        1.000    0.207   0.000
txb        1.000    0.219   0.000
rmii_a     0.985    0.284   0.000
rmii_b     0.985    0.283   0.000
========== ======== ======= =====

Power
-----

Dynamic power by kind in mW, leakage apart, at the typical corner. Every
SRAM has slow, typical and fast views in the PDK, so no figure is marked
as an estimate.

=========== ======== ======= =====
kind        workload quarter idle
=========== ======== ======= =====
clock tree  24.638   10.412  6.478
registers   14.737   4.612   1.906
logic       2.849    1.014   0.340
SRAM        4.868    0.800   0.080
pads        4.516    1.397   0.015
leakage     0.025    0.025   0.025
total       51.634   18.262  8.844
=========== ======== ======= =====

By unit group (mW, all kinds). Logic counts with the nearest register, SRAM
or pad that it feeds.

========== ======== ======= =====
group      workload quarter idle
========== ======== ======= =====
host       0.393    0.115   0.001
ingress    11.594   3.811   0.885
queue      7.548    1.240   0.007
buffer     5.900    1.749   0.008
array      10.085   0.983   0.030
txa        0.456    0.100   0.003
txb        0.450    0.102   0.002
rmii_a     2.743    0.846   0.001
rmii_b     2.847    0.867   0.001
always on  9.618    8.447   7.905
========== ======== ======= =====

==================================== ================= =====
ratio to full load                   measured          limit
==================================== ================= =====
standard cells at idle               20.7% (8.744 mW)  15%
standard cells at quarter load       38.0% (16.059 mW) 40%
SRAM dynamic power at idle           1.6% (0.080 mW)   10%
==================================== ================= =====

Standard cells drew 42.245 mW at full load, against 42.38 mW in the power
ratios of the release run on its filled final database, so the repair
round changed little. The release's own sign-off figure (45.63 mW) is not
comparable with the 51.634 mW here, because the chip's configuration sets
no window and so averages the whole bench run, reset and configuration
included.

The always-on part at idle
--------------------------

At idle the always-on group draws 7.905 of the 8.844 mW, and the clock tree
as a whole 6.478 mW (73%). Of the always-on tree's 6.009 mW, 4.92 mW is the
ungated core branch (504 ``sg13g2_buf_16``, 63 ``sg13g2_buf_8``, 21 leaf
gates) and 1.09 mW the ungated io branch (579 ``sg13g2_buf_16`` and 29
``sg13g2_buf_8`` at 50 MHz, which clock the host and transmit FIFO storage
behind their leaf gates). None of the 22 delay cells on the clock network
of this database sits on either branch.

Every root gate stays closed at idle except ingress, whose enable register
is the only one of ``clock_ctrl`` that toggles (0.031 transitions per core
cycle). The gate then passes 9.4% of core edges, which costs 0.885 mW in
ingress and the policer. The registers that toggle are:

* the eligibility scan in ``elig_array``, 7 of its 59 always-on registers,
  3.75 transitions per core cycle in all (0.322 mW with their clock pins)
* ``timebase``, 56 of 100 registers, 2.78 transitions per cycle (0.281 mW).
  The leaf gate of ``time_now`` and ``time_next`` opens in 12.5% of cycles.
* ``tt_integration``, 126 of 342 registers, 0.30 transitions per cycle
  (0.416 mW). The leaf gate of ``relative_time`` opens in 12.5% of cycles,
  and those of the capture and schedule address registers in 0.2%.

The host FIFO (1,156 registers), both transmit FIFOs (340 each),
``host_rx`` and the synchronizers do not toggle, yet their clock pins
cost 0.45 mW. The always-on registers draw 1.539 mW at idle, against
6.009 mW in the tree that clocks them.

Not measured
------------

* Glitch power, because the check's simulation has no cell delays.
* Power at the slow and fast corners. Only the typical corner was run.
* Exact SRAM access counts. The activity file holds each pin's duty alone,
  so the tables weigh reads and writes as the power model does, with
  ``MEN``, ``WEN`` and ``REN`` taken as independent. The buffer banks hold
  their write select between accesses (``WEN`` high in 95% of cycles at
  full load), so the model books nearly every bank access as a write.
* The release layout with fill and the current commit's flow. These figures
  are those of a trial database, not of a release run, and the release run
  of 74af8ad replaces them once ``make signoff`` reaches ``power-tables``.
* ``make signoff`` and ``make test-signoff-scripts`` were not run whole.
  ``test-power-tables`` and ``test-power-ratios`` passed on their own.
