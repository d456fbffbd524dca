Wire parasitics and repair on the final guides
==============================================

Sign-off of the release run of bdb75ca failed setup by 7.215 ns at the slow
corner, on a frame buffer read-mux net that the flow had timed as short::

  Net _00190_ (driver _52709_/Y, sg13g2_a22oi_1, to rd_data_a[41] D)
                          placement estimate   global route guides   extracted
  wire capacitance        0.107 pF             0.324 pF              0.450 pF
  slack                   +2.611 ns                                  -7.215 ns

The net spans 614 um, but its guides run 1,869 um, most of it on Metal3
(1,433 um). The detour is in the guides that the step wrote, yet the step's
own repair had not seen it: repair_design and repair_timing run on the first
global route, and the hold buffers and antenna diodes that follow are routed
incrementally, which pushed nets in the bank stack's channels around. Read
on the final guides of that run, 614 pins missed slew, capacitance or fanout
and setup stood at -4.369 ns, against the -0.224 ns that the repair had
reported.

The flow's wire model was also low. ``scripts/fit_wire_rc.py`` fits each
net's extracted capacitance and resistance against its routed length per
layer over the 59,293 nets of that layout:

======= ================= ================= ================ ================
layer   fitted fF/um      platform fF/um    fitted ohm/um    platform ohm/um
======= ================= ================= ================ ================
Metal2  0.169             0.169             1.55             2.54
Metal3  0.193             0.183             0.91             1.54
Metal4  0.183             0.166             0.89             0.63
Metal5  0.209             0.086             0.51             0.68
via     20 ohm a cut                        (tech LEF)       2 ohm
======= ================= ================= ================ ================

The fit is to the slow-corner SPEF, which carries 12% more capacitance than
nominal, so the flow now repairs against the corner that sets setup and
slew. ``flow/wire_rc.tcl`` holds these values (``LAYER_PARASITICS_FILE``)
for every stage.

``flow/global_route_repair.tcl`` runs at the end of the global route step
(``POST_GLOBAL_ROUTE_TCL``). It estimates parasitics on the final guides,
runs repair_design with the clock nets held, routes the changes
incrementally and repairs antennas again. A second repair_timing in the same
session crashed (signal 11 after 772 rounds), so setup is not repaired
there.

On a copy of the release run's global route database, with the fitted RC,
the hook took 1.5 minutes at 4 threads:

=============================== ============== ==============
figure                          before         after
=============================== ============== ==============
slew, capacitance, fanout pins  614            40
setup WNS, slow                 -4.369 ns      -1.650 ns
hold WNS, slow                  -0.043 ns      -0.043 ns
buffers added                                  284 in 207 nets
=============================== ============== ==============

The 40 pins left are the 11 output pads against their own 1.2 ns limit
(listed for sign-off as board loads) and clock nets, which the hook leaves
to the tree. The setup left is the core reset tree into recovery checks
(-1.650 ns) and the root gates' enable flops. Both are addressed at
placement and at the tree (Placement repair buffers; Clock tree). The hook
has not yet been read by sign-off on a routed layout.

In the flow, on the release placement with the balanced tree and the fitted
RC (3 threads), the global route step's own repair met its targets, and the
hook then found 112 violators on the final guides and left 28 (output pads
and clock nets), in 157 s. Setup there stood at -1.739 ns, on the core reset
tree into the recovery check of a root gate's enable flop: that placement
still has the reset fanout trees of ``sg13g2_buf_1`` that Placement repair
buffers removes.

Repeated rounds
---------------

In the release run of a5c6229 the hook's one round of repair followed by a
second antenna repair left new detours: setup on the final guides went from
-1.665 ns before the hook to -4.378 ns after it (a transmit FIFO to RMII
crossing through an ``sg13g2_nor2b_2`` driving 0.59 pF, and the read muxes
again). On a copy of that global route database, one more round of
repair_design and incremental routing, without antenna repair, took it to
-0.278 ns and the violators from 82 to 28 in 70 s; further rounds changed
nothing. The hook now repeats its round while the count still falls (at
most three) and leaves antenna repair to the detailed route step. On the
release run of bdb75ca's guides it ran two rounds (620, 36, 36 violators;
setup -4.370 to -1.257 ns on that placement's reset tree) in 52 s. The
release run of a5c6229 itself ran with the single round.
