Integration notes
=================

Beysehir-EGR is delivered as a whole die of 3420 x 3090 um with its own pad
ring, seal ring and fill. It has 59 signal pads and 20 supply pads, a 1.2 V
core and 3.3 V I/O cells, and two clocks from the board. The pad order on
each edge is in the Floorplan note (Pad ring), and the function of every
port in the Interface note. Coordinates are in micrometres from the die's
south-west corner, and a bond pad is given by its centre. Every bond pad is
70 x 70 um on TopMetal2, 70 um inside the die edge.

Unless stated otherwise, the measured figures come from the final database
and filled GDS of release 1.5, closure run 11 of commit fc53910 (run record
Closure run of fc53910), with the timing of sign-off on it (parasitics from
sign-off's extraction, the committed SDC of each mode, 5% on-chip
variation). The power figures come from the power runs of ``make
signoff-scripts`` beside the sign-off step on the same database.
``make handoff-figures`` reads every measured figure of these notes into one
report, from the final database, the filled GDS, the hand-off views, the
sign-off report and the logs of the scan shift, power and top-layer
scripts. It fails on any figure that it cannot read and on any check of the
views that disagrees.

Clocks
------

================ ========= ============== ============== ===============================
clock            pad       bond pad       func           shift
================ ========= ============== ============== ===============================
``core_clk``     south     (1710, 105)    115 MHz        25 MHz, from the tester
                                          (8.695 ns)
``io_clk``       south     (1790, 105)    50 MHz         25 MHz, the same source as
                                          (20 ns)        ``core_clk``
================ ========= ============== ============== ===============================

In operation the two clocks are asynchronous, and every signal between them
passes a synchronizer or a Gray-pointer FIFO. ``io_clk`` is both the host
bus clock and the RMII reference clock, so the host and both PHYs must see
the same clock as the chip. The SDC reserves 3% of each period for jitter
and skew at setup (0.261 ns on ``core_clk``, 0.6 ns on ``io_clk``) and
50 ps at hold, and it takes a 1.0 ns transition at every input pin, clock
pins included. Both clock pads are ``sg13g2_IOPadIn`` cells.

Resets
------

Both resets are active low. Each asserts asynchronously and is released
through a two-stage synchronizer in its own domain, and the other domain
sees it two of its own edges later. Each reset must be held low for at
least four cycles of the slower clock once both clocks run, which is 80 ns
at 50 MHz, whether one reset is asserted or both.

=============== ============= =============================================================
pad             bond pad      asserted alone
=============== ============= =============================================================
``core_rst_n``  (1870, 105)   Clears the core. Configuration, schedule and queued frames
                              are lost, ``host_ready`` falls and a frame on the wire is
                              cut within three ``io_clk`` cycles. After the release the
                              core runs a 512-cycle initialization (4.45 us at 115 MHz),
                              and the host must then write the configuration again.
``io_rst_n``    (1950, 105)   Clears the host receiver, the I/O sides of the FIFOs and
                              both serializers. ``tx_en`` drops at once, and the cut
                              frame counts as sent. Configuration and queued frames are
                              kept. ``host_ready`` rises on the fifth ``io_clk`` edge
                              after the release, if the core has initialized.
=============== ============= =============================================================

``host_ready`` stays low while either domain is in reset and until the core
has initialized, so the host needs no timer of its own. The cycle-start
pulse from the companion chip (``cycle_start``, bond pad (2030, 105)) is
asynchronous and must be high for at least two ``core_clk`` periods
(17.4 ns).

Board timing at the pins
------------------------

The SDC describes the board at each pin, against the ``io_clk`` edge at the
chip's own clock pin:

* Host inputs (``host_data``, ``host_valid``, ``host_sop``, ``host_eop``,
  ``host_bytes``) are valid at most 9 ns after the rising edge and stay
  valid for at least 2 ns after it.
* ``host_ready`` and the RMII outputs (``txa_txd``, ``txa_tx_en``,
  ``txb_txd``, ``txb_tx_en``) must be valid 12 ns after the rising edge,
  which is the pads' clock-to-output budget (an output delay of 8 ns). They
  must not change before the edge (an output delay of 0 ns).
* Every output drives 10 pF. Every input pad presents 0.244 pF at slow
  and 0.240 pF at fast (timing models).

The outputs are ``sg13g2_IOPadOut16mA`` cells. Their Liberty limit of
2.1 pF and 1.2 ns lies below the 10 pF board load, but their delay tables
reach 15 pF, and sign-off holds them to that range. A heavier board load
would fall outside any characterized figure.

The pin figures of release 1.5 in func mode are:

=================================== ========= ========= ========= ================
figure                              slow      typical   fast      limit
=================================== ========= ========= ========= ================
host inputs, setup slack            7.118     8.283     8.915     at least 0
host inputs, hold slack             0.082     0.662     0.951     at least 0
``host_ready``, latest output       10.378    6.554     4.589     11.4 (12 less
                                                                  0.6 uncertainty)
``host_ready``, earliest output     9.136     5.582     3.808     0.05
RMII outputs, latest output         10.954    6.777     4.609     11.4
RMII outputs, earliest output       8.926     5.367     3.612     0.05
=================================== ========= ========= ========= ================

All figures are in ns after the ``io_clk`` edge at the pin, with 10 pF on
each output. The worst host input for setup is ``host_valid`` at every
corner, and for hold ``host_data[20]`` at slow and typical and
``host_valid`` at fast. The latest RMII output is ``txb_txd[0]`` and the
earliest ``txb_txd[1]`` at every corner. The figures come from the pin report of
``make handoff`` (``egr_chip_slow_pins.txt`` and the same for typical and
fast). It times the final database in a session of its own at each corner,
with its own extraction under sign-off's rules and scaling and the func
SDC. Its limits agree with the table: each latest output plus its slack is
11.4 ns, and each earliest output less its slack is 0.05 ns. Hold at the
host inputs is tightest at slow, where the clock tree's insertion delay is
longest (4.9 ns on average at the 39 registers behind the host inputs,
against 2.2 ns at fast, without the derates).

Test mode and scan
------------------

On the board, ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` are strapped
low, and ``scan_out[3:0]`` are driven low. The test ports sit at the east
end of the south edge:

================= ================================================================
pad               bond pads
================= ================================================================
``test_mode``     (2300, 105)
``scan_en``       (2380, 105)
``scan_in[0:3]``  (2460, 105), (2540, 105), (2620, 105), (2700, 105)
``scan_out[0:3]`` (2780, 105), (2860, 105), (2940, 105), (3020, 105)
================= ================================================================

The design has full scan in four chains. Each chain enters at ``scan_in[k]``,
passes its ``io_clk`` flops first, crosses into ``core_clk`` once through a
lockup latch, passes its ``core_clk`` flops and leaves through the gate that
ANDs the last flop with ``test_mode`` at ``scan_out[k]``. The flops are
ordered by location: the core is read in 16 horizontal strips, alternately
west to east and east to west, and that sequence is cut into four, so
chain 0 covers the south of the core and chain 3 the north. The chains
below are traced in the final database of release 1.5, from
which the netlist that the scan shift simulation reads is written:

====== ========= ============ ======== ============== ============
chain  flops     ``io_clk``   lockup   ``core_clk``   last flop
                 flops        latch    flops
====== ========= ============ ======== ============== ============
0      2,538     856          yes      1,682          ``u_frame_buffer.request_data[7]``
1      2,539     648          yes      1,891          ``u_elig_array.offer_head_q[6]``
2      2,539     19           yes      2,520          ``u_ingress.enq_length[3]``
3      2,539     0            no       2,539          ``u_policer.s4_state1[31]``
====== ========= ============ ======== ============== ============

A load takes 2,539 shift cycles, 101.6 us at 25 MHz. The lockup latch
(``sg13g2_dllrq_1``, reset tied high) is transparent while the ``io_clk``
of the last I/O flop is low. It holds that flop's bit through the high
phase, so a ``core_clk`` edge that arrives later than the ``io_clk`` edge
still takes the old bit. The scan shift simulation passes on all four
chains of release 1.5, each with the length traced above.

During the whole test program the tester must hold:

* ``test_mode`` high. It bypasses both reset synchronizers and opens the
  ``scan_out`` gates.
* ``scan_en`` high for shift and low for capture. Every clock gate's test
  enable is tied to it, so shift reaches every flop.
* ``core_clk`` and ``io_clk`` from one 25 MHz source, in phase at the pins.
  The shift SDC times the two clocks as one.
* ``core_rst_n`` and ``io_rst_n`` high, changing only while the clocks are
  stopped. With the synchronizers bypassed each reset pad drives the reset
  pins of its domain directly, and removal is not timed.
* ``cycle_start`` low, since it is asynchronous to the tester.

The scan ports keep the host bus figures against the ``core_clk`` edge at
the pin: ``scan_in`` is valid at most 9 ns after the edge and held 2 ns,
and ``scan_out`` must be valid 8 ns before the next edge. Shift mode in
release 1.5 has +2.515 ns of setup slack at slow, on the 8 ns bound of
``core_rst_n`` (its path ends on the pin of an antenna diode,
``ANTENNA_22/A``), and +0.031 ns of hold slack at fast.

Capture has no mode of its own. The shift SDC times every path on one edge
of the two clocks, functional inputs of the flops included, so it also
covers a capture with both clocks from one source.

Supplies
--------

=========== ========= ======= ===========================================================
net         voltage   pads    bond pads
=========== ========= ======= ===========================================================
``VDD``     1.2 V     6       west (105, 1495), south (1530, 105), north (1424, 2985)
                              and (2568, 2985), east (3315, 533) and (3315, 2304)
``VSS``     0 V       6       west (105, 1405), south (1620, 105), north (1710, 2985)
                              and (2854, 2985), east (3315, 786) and (3315, 2557)
``IOVDD``   3.3 V     4       west (105, 2165), south (2120, 105), north (1996, 2985),
                              east (3315, 1798)
``IOVSS``   0 V       4       west (105, 2075), south (2210, 105), north (2282, 2985),
                              east (3315, 2051)
=========== ========= ======= ===========================================================

The core supply pads come in VDD and VSS pairs, one pair on the west and
south edges and two on the north and east edges. The corners are timed at
1.08, 1.20 and 1.32 V for the core and 3.0, 3.3 and 3.6 V for the I/O. The
SRAMs have no supply of their own: their periphery and array pins are on
``VDD``. The pad ring rails run through every pad by abutment and carry the
core supply around the die. The core ring joins them on the east and west
edges, and the north and south supply pads feed the core through the rails
(Floorplan, Power grid).

The static IR drop of release 1.5 is 0.46% (5.56 mV) on the worst rail,
``VDD``, and 0.43% (5.14 mV) on ``VSS``. Sign-off computes it from the
activity of the whole workload run (47.59 mW at the typical corner), with
the supply fed at the pads only. The steady phase of that run, which is
full load, draws 53.72 mW. The limit is 2% at 1.25 times full-load power,
and sign-off holds its figure to 1.6%. A static drop scales with the
current, so at 1.25 times the steady phase it is about 0.65%.

Keep-out for the process monitor and temperature sensor
---------------------------------------------------------

A 300 um square at the north-east corner of the core is kept for the
process monitor and the temperature sensor. It spans (2720.16, 2353.56) to
(3020.16, 2653.56) on the die, that is the core's north-east corner
(3020.16, 2653.56) less 300 um in each direction. Inside it there are:

* no cells, because a hard placement blockage covers it,
* no rows, so no Metal1 rails and no rail vias,
* no Metal1, Metal2, Metal3 or Metal4, which routing obstructions keep out
  of it.

Metal5 is open to signals over the square, but in release 1.5 no signal
or clock wire or via of any layer enters it. Only the
core grid passes over it, with no via below TopMetal1:

========== =========== ====== ================================================
layer      direction   net    centre lines (3.0 um wide, 75.6 um pitch)
========== =========== ====== ================================================
TopMetal1  north-south VDD    x = 2794.84, 2870.44, 2946.04
TopMetal1  north-south VSS    x = 2757.04, 2832.64, 2908.24, 2983.84
TopMetal2  east-west   VDD    y = 2376.10, 2451.70, 2527.30, 2602.90
TopMetal2  east-west   VSS    y = 2413.90, 2489.50, 2565.10, 2640.70
========== =========== ====== ================================================

A further VDD strap on TopMetal1 at x = 2719.24 overlaps the square's west
edge by 0.58 um. The TopMetal2 straps do not all reach the east edge: the
four VDD straps end at x = 2947.54, and the VSS straps at y = 2413.90 and
2565.10 end at x = 2985.34. The two layers meet in 32 vias over the
square, four of them on that edge strap.

The fill step leaves Activ, GatPoly and Metal1 to Metal4 out of the square
and fills Metal5, TopMetal1 and TopMetal2 there, so the fill must be made
again once the analog blocks are placed. In the filled GDS of release 1.5
the square holds no shape on Activ, GatPoly or Metal1 to Metal4, and fill
covers 51% of it on Metal5, 27% on TopMetal1 and 24% on TopMetal2.

On the north and east the square faces the core ring, 5 um outside the
core on TopMetal1 and TopMetal2, and then the pad ring. On the west it faces
state SRAM 1, whose east edge is at x = 2679.89 and whose 40 um halo ends
at x = 2719.89, and on the south the schedule SRAM, whose top is at
y = 2311.18 and whose halo ends at y = 2351.18. The halos keep out cells
but not wires, so signals can leave the square on Metal2 to Metal5 across
its west and south edges. The 69 um band between the two halos
(y = 2351.18 to 2420.54) meets the square's west edge at its south end,
and only there, from y = 2351.16 to 2426.76, do rows run up to that edge.
Filler cells reach it, and the nearest logic cell in release 1.5, a slew
buffer (``sg13g2_buf_8``), sits 25.0 um from the square. The
nearest pads are the north and east supply pairs (VDD at (2568, 2985) and
(3315, 2304), VSS at (2854, 2985) and (3315, 2557)). No signal pad is kept
for the analog blocks.

SRAM test ports
---------------

=================================== ====== ================================== ======================
macro                               count  use                                delay inputs tied high
=================================== ====== ================================== ======================
``RM_IHPSG13_1P_512x64_c2_bm_bist`` 9      buffer banks 0 to 7, configuration ``A_DLY``
``RM_IHPSG13_2P_512x32_c2_bm_bist`` 2      policer state 0 and 1              ``A_DLY``, ``B_DLY``
``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1      link memory                        ``A_DLY``
``RM_IHPSG13_1P_256x32_c2_bm_bist`` 1      window schedule                    ``A_DLY``
=================================== ====== ================================== ======================

Every macro is the ``_bist`` variant, and its BIST port is tied inactive in
its wrapper: ``BIST_EN``, ``BIST_CLK``, ``BIST_MEN``, ``BIST_WEN`` and
``BIST_REN`` low and the BIST address, data and mask at zero, on both ports
of the two-port macros. The delay inputs are tied high, and the macros'
Liberty views give them no timing arcs. No SRAM pin reaches a pad, so the
arrays cannot be tested from the tester except through the functional
path. Scan does not test the arrays, but the flops that capture each
macro's outputs are on the chains.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
database of the flow (``6_final.odb``) and the filled GDS. Each corner has
an OpenROAD session of its own, since with several corners loaded the fast
timing model takes the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 10 38

   * - view
     - files
     - corner
     - mode
     - made from
   * - layout
     - ``egr_chip.gds``
     -
     -
     - the final GDS with seal ring and fill
   * - abstract
     - ``egr_chip.lef``
     -
     -
     - the final database: bond pads as pins on TopMetal2, the whole die
       blocked on every layer
   * - timing models
     - ``egr_chip_slow.lib``, ``egr_chip_typ.lib``, ``egr_chip_fast.lib``
     - slow, typical, fast
     - func
     - the final database with its SPEF at that corner and the func SDC
   * - netlist
     - ``egr_chip.v``
     -
     -
     - the final database, without fill, pad fillers and bond pads
   * - parasitics
     - ``egr_chip_slow.spef``, ``egr_chip_typ.spef``, ``egr_chip_fast.spef``
     - slow, typical, fast
     -
     - the final database, extracted with the kit's pattern rules and
       capacitance scaled by 1.12, 1.0 and 0.88
   * - constraints
     - ``egr_chip_func.sdc``, ``egr_chip_shift.sdc``
     -
     - func, shift
     - the committed SDC of each mode

The corners are those of sign-off: slow at 1.08 V and 125 C, typical at
1.20 V and 25 C, and fast at 1.32 V and -40 C, where the SRAMs use their
-55 C view, because the kit has none at -40 C. The SPEF follows sign-off's
extraction exactly, so that timing at the board or top agrees with ours. The
antenna diodes stay in the netlist, because the SPEF loads their pins, and
the supply pads appear without connections.

The timing models leave the SDC's 5% derates out, whether the SDC sets them
or not. Their clock-to-output arcs start at the end of the clock tree, whose
insertion delay the clock pins carry as clock-tree arcs, so they must be
timed with propagated clocks. Derated by 5% at the top, they equal
sign-off. Their setup and hold arcs carry no variation of the paths inside,
and read 0.18 to 0.60 ns better than sign-off at the host inputs. The pin
figures above are the ones to design the board to. The arcs on the resets
and ``cycle_start`` come from the SDC's 8 ns bounds on those asynchronous
inputs, and the scan ports have no arcs, because func holds them by case
analysis.

The views of release 1.5, the pin reports included, come from ``make
handoff`` on its final database. Its GDS is the run's filled GDS, the one
that sign-off read (the same SHA-256). ``make handoff-figures`` reads every
figure of these notes from them and the sign-off report, and checks the
views against that report. It shows:

* The abstract is the size of the die, and its pins are the bond pads of
  the final database, shape for shape (79 shapes on 63 pins).
* Each Liberty file loads in OpenSTA without a warning, and a wrapper
  around the model, timed with the func SDC and propagated clocks, gives
  the slack of the flat netlist below at ``host_ready`` and ``txa_txd[0]``
  within 7 ps at every corner, for setup and hold. At ``host_valid`` and
  ``host_data[0]`` it is better by 0.18 to 0.60 ns, as the derates above
  explain.
* The three SPEF files total 1,090, 973 and 856 pF of wire capacitance,
  sign-off's extraction scaled by 1.12, 1.0 and 0.88, and the typical one
  is identical to sign-off's apart from its date.
* The netlist with the SPEF, the kit's Liberty as sign-off reads it and the
  func SDC, timed flat in OpenSTA at slow, typical and fast, reads without a
  warning and gives sign-off's worst setup and hold slack at each corner
  (below) to 0.1 ps, with no failing endpoint.

Sign-off results
----------------

Sign-off (``signoff`` 1.6d) ran on the final database and the filled GDS.
It ended::

  SIGNOFF OPEN egr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in func mode, in ns:

========= ========= ========= ========= ============
check     slow      typical   fast      limit
========= ========= ========= ========= ============
setup     +0.093    +3.365    +5.106    at least 0
hold      +0.082    +0.073    +0.031    at least 0
========= ========= ========= ========= ============

The worst setup path at slow runs from ``u_elig_array.scan_group[0]`` to
``u_elig_array.scan_aged_q[1]`` in the array's scan of aged entries, and
the worst hold path at fast from ``u_elig_array.grant_length_b[4]`` to the
scan input of ``u_elig_array.entry_length[9]``. The other
timing checks of sign-off (recovery, removal, pulse width, and setup and
hold at the outputs) pass in both modes at every corner.

==================================== =========================================== ==================
check                                result                                      limit
==================================== =========================================== ==================
slew, capacitance, fanout            no pin over, both modes, every corner       Liberty and SDC
clock-pin slew (typical)             74.3 ps, no pin over                        150 ps
antenna                              0 nets over the ratio                       kit rules
DRC                                  0 violations, density included              no waiver
LVS                                  passes                                      no waiver
==================================== =========================================== ==================

Open at release
---------------

The design is not signed off. The views carry these open items of release
1.5:

* Standard-cell power at idle is 18.9% of full load against 15% (8.38 of
  44.38 mW). Quarter load (37.2% against 40%) and SRAM idle power (1.8%
  against 10%) are met.
* The window edge bound of the Interface (Window edge at the pins) holds
  only on schedules that meet the density stated there. Behind forty
  shuffling windows after a one-tick window ``tx_en`` rose up to 1,560 ns
  after the edge, so a board schedule should keep to that density.
* Hold at fast is met by 31 ps in both modes, and setup at slow by 93 ps.
* Sign-off's routing check counts the bond pads on TopMetal2 of the 59
  signal ports as wires above Metal5. It is a fault of the command. The
  stand-in, ``make top-layer``, walks every signal and clock wire and via
  of the final database, and in release 1.5 it reads "TOP LAYER PASS:
  65742 signal and clock nets, no wire or via above Metal5".
