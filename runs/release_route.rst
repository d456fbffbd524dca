Release route
=============

The frozen RTL (852e6b0) did not finish global routing on the first
outline (First full pass). We set the outline from the routed area of the
trial full pass and judged three floorplans at global route, all from the
synthesized netlist of the frozen RTL and the flow of 75178cd with the
changes below laid over it.

========================== ============================ ====================================
run                        change                       global route
========================== ============================ ====================================
outline only               core 2620.3 x 2218.9 um, die 27 gcells over after 25 rounds, then
                           3420 x 3090 um               the clock rule loop (stopped)
outline, wide channels     as above, pin channels 150   53 gcells over after 10 rounds
                           um, read channel 200 um      (stopped for the change below)
outline, wide channels,    clock nets at normal         0 after 13 rounds, setup -0.224 ns,
normal clock spacing       spacing                      hold -0.162 ns after repair
same at density 0.50       placement density 0.50       0 after 14 rounds, setup -0.318 ns,
                                                        hold -0.018 ns after repair
========================== ============================ ====================================

Cause
-----

Every overflowing gcell was horizontal, on a column one gcell wide at each
end of the upper pin channels, where the channel opens into the read
channel or the west band::

  violation type: Horizontal congestion
    srcs: net:u_core.rd_page_a[2] ... net:u_core.u_frame_buffer.g_bank[7].capture_q[51] ...
    comment: capacity:22 usage:23 overflow:1
    bbox = (1540.8000, 1231.2000) - (1548.0000, 1238.4000) on Layer -

Every wire between the channel's flops and the read muxes, the transmit
units or ingress passes that column, and so does the write fan-out to the
far column. The router then could not fit the tree builder's double
spacing on the upper clock nets there. It drops that rule from one net and
starts its 30 rounds again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: _39587_
  [INFO GRT-0102] Start extra iteration 1/30

There are 528 such nets, so it never finishes.

Fix
---

* Core and die for 52% once routed (Floorplan, "Die and core").
* Pin channels of 150 um instead of 130 um and a read channel of 200 um
  instead of 160 um.
* The global-route hook clears the non-default rule from every clock net
  before routing, so the clock wires take normal spacing.

With all three the run reached no overflow in 13 rounds and 12.5 minutes
at 6 threads, and the release run of 3639d65 repeated it exactly
(59,508 cells after repair). A placement density of 0.50 routed as well
with slightly worse setup. It was not taken, because 0.56 was the density
that the trial full pass had routed and detail-routed clean.

Placement
---------

On the new outline placement spreads the west band further, and the host
FIFO's read mux again sets the placed figure, through the ``sg13g2_buf_1``
fanout trees that placement repair builds::

  u_core.u_host_fifo.rd_bin_q[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.75
  fanout6329/X (sg13g2_buf_1)                                      1.59
  ...
  _42470_/Y (sg13g2_nor2_1)                                       10.04
  -2.36   slack (VIOLATED)

Placed WNS is -2.36 ns and TNS -34.4 ns at the slow corner with ideal
clocks (release run of 3639d65), against -0.466 ns on the first outline.
Repair after the tree and at global route brings it to -0.224 ns, so we
kept the outline, and the placed figure stands in signoff/pending.
