Release run
===========

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran on a clean checkout of
bdb75ca with 8 flow threads: the frozen RTL from synthesis to the filled
GDS in 67 minutes (global route 12, detailed route 43 with two antenna
rounds), seal ring and fill in 4.5, the sign-off run in 104 and the
project's scripts after it. The first attempt, on 3639d65, stopped at the
final report::

  [WARNING PSM-0038] Unconnected shape on net VSS at (2682.240um, 2468.120um) - (2719.940um, 2468.560um), layer: Metal1.
  [ERROR PSM-0069] Check connectivity failed on VSS.

Thirty row stubs between state SRAM 1's halo and the keep-out had rails
that no strap reached. bdb75ca removes rows with no free site.

The command's last line::

  SIGNOFF FAIL egr_chip (not signed off): 24 passed; failed: record; open: routing,
  drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``record`` failed only because the pending list still held its row while
the run wrote ``runs/signoff.csv``. The row is removed.

============ ======= ============================================================
check        verdict first miss
============ ======= ============================================================
slack        open    setup -7.215 ns func slow, rd_data_a[41] behind a 5.95 ns
                     slew; hold -0.234 ns; recovery -1.220 ns
electrical   open    422 slew, 155 capacitance, 11 fanout misses at slow
clocks       open    io port registers 1.98 ns from the mean; 609 ps clock slew
routing      open    top_layer, the bond pads on TopMetal2 (tool)
drc          open    11 density windows: 4 M1Fil.h, 5 M2Fil.h, 2 M3Fil.h
lvs          pass    27 of 27
gatesim      pass    24 of 24
mutants      pass    86.7% of all, 90% in control
ir           pass    0.45% (5.4 mV)
power        pass    39.52 mW, 17.52 mW of it in the clock tree
============ ======= ============================================================

The other checks pass (lock, design, bench, coverage, size, structure,
equiv, rtl, crossings, placement, macros, grid, antenna, parasitics,
corners, sdc, constrained, exceptions, goals).

Compared with the trial full pass, the wider channels and the larger core
took setup endpoints from 195 to 67 and slew misses from 595 to 422, but the
worst setup path is longer (-7.215 against -3.561 ns): a read-mux net of
617 um from an ``sg13g2_a22oi_1`` reads 5.95 ns of slew once extracted. That
is the post-route repair stage's work (Post-route repair).

The project's scripts on the same database:

================= ======= ==================================================
script            verdict figure
================= ======= ==================================================
scan shift        pass    4 chains of 2,419 to 2,420 flops
four-state        pass    no control output unknown after reset
power ratios      fail    idle 8.3%, quarter 85.1% (limit 40%), SRAM idle 1.6%
utilization       pass    51.9% of the core less the keep-out
================= ======= ==================================================

The power-ratio failure stopped the step before utilization, which was then
run by hand with ``make utilization`` on the release database. Standard-cell
power was 36.01 mW at full load, 30.65 mW at quarter load and 2.97 mW at
idle. The bad-input tests of every script failed as they must.
