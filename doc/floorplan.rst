Floorplan
=========

The chip is pad-limited in its outline and sized by area in its core. The
pad ring sets the die, the measured cell area at 52% utilization sets the
core, and the macros are placed along the data flow: host pads and host
path in the west, buffer banks in the south-centre, policer SRAMs and the
array in the north-centre, channel A on the north edge and channel B on the
east edge. All coordinates below are in micrometres. Core coordinates count
from the core's south-west corner.

Die and core
------------

Each pad is 80 um wide and 180 um deep, and its row starts 140 um inside
the die edge (70 um bond pad and 70 um to the seal ring). A corner cell is
180 um square, so an edge gives 2 x (140 + 180) = 640 um to corners and
offsets. We keep every supply pad off its neighbours with a 10 um I/O
filler, because some supply pads break the kit's rules where they abut
another pad. West and south each hold two supply pairs, which costs six
fillers (60 um) per edge.

The pad rows need at least 2700 x 2300 um inside the corners, which gives
a die of 3340 x 2940 um. The die is larger than that, because the core
sets it once routed (below).

===== ===== ================================ ==================
edge  pads  row length needed                row length given
===== ===== ================================ ==================
south 33    33 x 80 + 6 x 10 = 2700          3420 - 640 = 2780
west  28    28 x 80 + 6 x 10 = 2300          3090 - 640 = 2450
===== ===== ================================ ==================

West and south are packed and centred in their rows. North and east carry
nine pads each and are spread evenly.

The core area follows from the frozen RTL. Routed, the standard cells of
the trial full pass took 1.178 mm2 with their clock, hold and antenna
cells, and the 13 SRAMs take 1.781 mm2. At 52% of the core less the
keep-out that needs 2.959 / 0.52 + 0.09 = 5.78 mm2. At the aspect of the
first outline (1.23) such a core would be 2663 um wide, more than the
2700 um row less two 28 um core rings and their joints, so the aspect
drops to 1.18 and the die grows around it.

=================== ==================================== ==================
item                value                                reason
=================== ==================================== ==================
die                 3420 x 3090                          core and ring
core                2620.32 x 2218.86 (587 rows)         5.81 mm2, 52% routed
core origin         (399.84, 434.70)                     on sites
core aspect         1.18                                 limit 1.3
core to pad row     80 um (east, west), 115 um (north,   core ring and pad
                    south)                               straps
=================== ==================================== ==================

The core ring takes 28 um of the gap to each pad row, and the rest holds
its joints to the pads. Both corners of the core lie on the 0.48 x 3.78 um
site grid. As placed, the frozen RTL takes 0.970 mm2 of standard cells,
48.1% of the core less the keep-out, and the tree, hold repair and antenna
diodes bring it to about 52% once routed.

Pad ring
--------

The host bus enters on the west edge and turns the south-west corner in
bit order. Clocks, resets and ``cycle_start`` sit in the middle of the
south edge, and the test ports at its east end. Channel A leaves on the
north edge west of centre and channel B on the east edge in the southern
half, so the two channels never share an edge.

===== ================ ==============================================================
edge  order            pads
===== ================ ==============================================================
west  north to south   host_ready, host_valid, host_sop, host_eop, host_bytes[1:0],
                       IOVDD, IOVSS, host_data[0:5], VDD, VSS, host_data[6:17]
south west to east     host_data[18:31], VDD, VSS, core_clk, io_clk, core_rst_n,
                       io_rst_n, cycle_start, IOVDD, IOVSS, test_mode, scan_en,
                       scan_in[0:3], scan_out[0:3]
north west to east     txa_txd[0:1], txa_tx_en, VDD, VSS, IOVDD, IOVSS, VDD, VSS
east  south to north   VDD, VSS, txb_txd[0:1], txb_tx_en, IOVDD, IOVSS, VDD, VSS
===== ================ ==============================================================

That is 59 signal pads and 20 supply pads. The six VDD and six VSS pads
are paired: two pairs on north and east, one pair on west and south.
The pads on north and east stand (2780 - 9 x 80) / 10 = 206 um and
(2450 - 9 x 80) / 10 = 173 um apart. Bond pads sit on every pad, and
``place_io_fill`` closes the gaps.

Macros
------

The SRAMs have all their signal pins on one long edge, on Metal2. Every
macro faces that edge to the logic that drives and captures it, because a
read takes 6.4 to 6.7 ns from the clock at the slow corner and leaves
little for wire.

============= ====== ================== ===== ==========================================
macro         orient core position      pins  reason
============= ====== ================== ===== ==========================================
banks 0, 4    MX     y = 0              N     bottom row of the lower pair
banks 1, 5    R0     y = 340.20         S     top row of the lower pair
banks 2, 6    MX     y = 551.88         N     bottom row of the upper pair
banks 3, 7    R0     y = 892.08         S     top row of the upper pair
configuration R90    (0, 1432.62)       E     on end against the west edge, north-west
state 0       R0     (828.96, 1995.84)  S     north edge, pins down onto the policer
state 1       R0     (1594.56, 1995.84) S     north edge, pins down onto the array
link          MX     (425.76, 1122.66)  N     above the west column, under the queue
                                              manager
schedule      R0     (2203.68, 1757.70) S     flush east under the keep-out, over the
                                              integration unit
============= ====== ================== ===== ==========================================

Banks 0 to 3 form the west column at x = 425.76 and banks 4 to 7 the east
column at x = 1410.24. The two columns straddle the core's centre line
with a 200 um read channel between them, through which the read data goes
north to the array and the transmit units beside the array's own feeds.
West of the banks, the 426 um band holds the host receiver, host FIFO and
ingress next to the host pads. The 426 um band east of them holds channel
B's transmit units beside their pads.

The north row would not fit upright: the configuration SRAM (784 um), both
state SRAMs (2 x 685 um), the keep-out (300 um) and their halos exceed the
2620 um core. Turned R90, the configuration SRAM takes only 191 um of that
row, and its pins face east onto the policer. The state SRAMs end 40 um
west of the keep-out, 80 um apart, so channel A's logic has the north edge
west of them, under its pads.

``flow/macro_place.tcl`` finds every macro by its instance path, places it
on the site grid with ``place_macro`` and marks it firm. It stops if a
macro has no planned place, so a new SRAM in the RTL fails the floorplan
step.

Pin channels and halos
----------------------

Each pair of bank rows faces its pins into one shared channel.

============================ ========== =======================================
figure                       value      derivation
============================ ========== =======================================
pin channel                  148.86     150 um snapped to 3.78 um rows
halo on pin faces            10         each side of the channel
rows in a channel            34         (148.86 - 2 x 10) / 3.78
scan flop sites per channel  1587       34 x 784.48 / 16.8
flops needed per channel     about 216  128 capture, 88 input
back-to-back gap             20.34      20 um snapped to rows
bank stack                   1083.42    4 x 191.34 + 2 x 148.86 + 20.34
halo on other faces          40         all macros
============================ ========== =======================================

The halos are hard placement blockages, clipped at the core edge. The
channel flops use about a seventh of the channel, which leaves room for hold
buffers and the write fan-out.

The channels were first 130 um and the read channel 160 um. With those,
global routing of the frozen RTL stayed over capacity, one track at a time,
on a column of gcells where each upper pin channel opens into the read
channel: every wire from the channel's flops to the read muxes and the
transmit units, and the write fan-out to the far column, crosses there.
The wider channels, with the clock nets routed at normal spacing instead
of the tree builder's double spacing, brought the same netlist to no
overflow after 13 rerouting rounds.

Keep-out
--------

A 300 x 300 um square at the north-east core corner, core (2320.32,
1918.86) to (2620.32, 2218.86), is kept for the process monitor and temperature
sensor. It carries:

* a hard placement blockage,
* routing obstructions on Metal1, Metal2, Metal3 and Metal4,
* no rows, so the grid puts no Metal1 rails or rail vias there.

Signals may cross it on Metal5, and the TopMetal1 and TopMetal2 straps run
over it. The schedule SRAM and state SRAM 1 keep their 40 um halos clear
of it.

Power grid
----------

The grid is built on TopMetal1 and TopMetal2, with Metal1 rails along the
rows and Metal5 only over the SRAMs.

=================== ============== ================ ==============================
element             layer          width, pitch     note
=================== ============== ================ ==============================
core ring           TopMetal1/2    10, 3 apart      5 um outside the core
vertical straps     TopMetal1      3.0, 75.6        one VDD/VSS pair per 75.6 um
horizontal straps   TopMetal2      3.0, 75.6        one pair per 20 rows
rails               Metal1         0.44             on every row
SRAM stripes        Metal5         2.0, 20          over each upright SRAM
=================== ============== ================ ==============================

Every pad carries the core supply on rails that run through the whole pad
ring by abutment, and the six VDD and six VSS pads feed them. The core
ring meets those rails on the east and west edges, where each TopMetal2
strap runs on over the pads and drops onto the rail of its net. The grid
generator makes no joints on the north and south edges, where its straps
would run on TopMetal1, the layer of the pads' own rails, and a VDD strap
would cross the VSS rail first. The north and south supply pads therefore
feed the core through the pad ring rails.

A rail reaches a via stack to TopMetal1 every 75.6 um of its own net, so no
cell is more than 37.8 um along its rail from one. The SRAM supplies
(``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 pins that run north-south over the
macro. The Metal5 stripes cross them and rise to the TopMetal1 straps.
``VDD!`` covers only the 38.8 um periphery band of a 512 x 64 SRAM, and a
20 um pitch puts two VDD stripes across it. Two microns of each net in
every 20 um leave 80% of Metal5 over the banks to signals.

The configuration SRAM is turned R90, so its Metal4 pins run east-west,
parallel to Metal5. Its pins are joined by stacked vias straight to the
TopMetal1 straps that cross it (two to three per net across its 191 um
width).

Static IR drop is judged by ``signoff`` at the full-load power of the
testbench, not here.

Scan chains
-----------

Every flip-flop is replaced by its scan twin after the floorplan
(``flow/scan_replace.tcl``) and its SCE pin joins ``scan_en``. The chains
are stitched after global placement (``flow/scan_stitch.tcl``):

* The core is read in 16 horizontal strips, alternately west to east and
  east to west, and that sequence is cut into four equal chains.
* Within a chain the ``io_clk`` flops come first. One ``sg13g2_dllrq_1``
  lockup latch, open while the io clock is low and with its reset tied
  high, sits where the chain passes to ``core_clk``.
* A chain never ends on a synchronizer's ``meta_q``.
* Each chain runs from its ``scan_in`` pad to the gate that ANDs
  ``scan_in`` with ``test_mode`` for ``scan_out`` in the RTL.

============ ====== ============== ==============
chain        flops  io_clk flops   lockup latch
============ ====== ============== ==============
0            2,419  728            yes
1            2,420  502            yes
2            2,419  293            yes
3            2,420  0              no
============ ====== ============== ==============

The counts are traced in the netlist of the second release run (da2df31),
whose 9,678 flops are all in a chain.

Clock tree
----------

Each clock pad drives, within a few rows of where its clock enters the
core, the root gates of its groups (six on ``core_clk``, three on
``io_clk``) and one head buffer for its always-on branch. The root gates
and their enable registers are moved there before the tree is built
(``flow/clock_roots.tcl``), so a gate sees the clock ahead of its whole
branch and its enable path is a few tens of microns long.

Synthesis adds a leaf gate (``sg13g2_slgcp_1``) for every group of at least
eight registers that share an enable, with its test enable on ``scan_en``.
The host receiver's word registers keep their enable as a mux, because
they are the input registers of the host bus. In the netlist of 74af8ad
there are 162 leaf gates, and 7,150 of the 9,681 flops and latches sit
behind one (counts of flops and latches).

============= ======= ============ ============== ============ ============
clock         root    leaf gates   behind a leaf  behind a     on the
              gates                gate           root gate    always-on
                                                  alone        branch alone
============= ======= ============ ============== ============ ============
``core_clk``  6       136          5,745          2,150        260
``io_clk``    3       26           1,405          25           96
============= ======= ============ ============== ============ ============

The always-on branch carries what must run at idle: the time base, the
integration unit with the schedule SRAM, the eligibility scan, the FIFO
pointers and synchronizers, the gate enables and the host input register.
That is 260 flops, 21 leaf gates and the schedule SRAM on ``core_clk``,
and 96 flops and 17 leaf gates on ``io_clk``. They lie wherever their
units are, so the branch spans most of the core. The tree builder gave it
an H-tree of ``sg13g2_buf_16`` stages every 100 um, 226 buffers on
``core_clk`` alone, and at idle those buffers drew more than half of the
standard-cell power. We build this branch ourselves instead. Its sinks are
split at the median of the longer side until a group holds at most eight
within 120 um, each group gets a buffer at its centre sized for its load
(``buf_4``, ``buf_8`` or ``buf_16``), and the groups are grouped again in
the same way up to the head buffer. The tree builder leaves those nets alone
(CTS-0105) and builds the trees below the root gates and the leaf gates.

After the tree (``flow/clock_tree.tcl``):

* Clock pins over 150 ps at the slow corner get a buffer beside their
  group. On the always-on branch only register, gate and SRAM pins count,
  since its inner nets are long by design and a buffer there costs idle
  power.
* Delay chains lift early branches so that both clocks reach one target,
  because shift times the two clocks as one pair. A pin above an SRAM is
  never delayed, so the SRAMs keep the early clock that their read path
  needs.
* The port registers are lifted to the mean of their own clock, which is
  where their port budgets count from.

Flow and checks
---------------

``make place`` runs synthesis, floorplan and placement through detailed
placement, with ``flow/config.mk`` and the hooks in ``flow/``. It then runs
``flow/check_place.tcl`` on the placed database, which fails on:

* a warning while the SDC is read (a constraint that matches nothing),
* anything ``check_setup`` reports (an unconstrained endpoint, an
  unclocked register, a loop),
* a macro that is not fixed, lies outside the core, is off the
  manufacturing grid or overlaps another,
* a supply pin off its net, a grid that ``check_power_grid`` finds
  broken, or a core grid that does not reach the pad ring.

``make check-floorplan`` runs ``scripts/check_floorplan.tcl``, which holds
the placed database and the flow settings to this note: utilization
within 45% to 55% over the core less the keep-out (52% is the routed
target, and placement lies about four points below it), the keep-out contents, the pad
edges and supply fillers, macro orientations, pin sides and bank channels,
four chains within 1% of each other, and signal layers Metal1 to Metal5.
``make test-check-floorplan`` feeds it a database with two pads swapped
between the north and east edges and a configuration that allows signals
on TopMetal1, and passes only if both fail.

From a clean build on 8 threads, ``make place`` takes about 7.5 minutes
(synthesis 1, floorplan 1, placement 5.5), the early sign-off run 40 s and
the floorplan check 7 s.

Open points
-----------

* Setup at placement, with ideal clocks and no timing repair, is -3.72 ns
  worst and -1775 ns total. The worst paths end at the bank address
  registers and come from the array's grants, through fanout trees of
  ``sg13g2_buf_1`` that placement repair built. Hold is -0.70 ns before
  any hold repair.
* The flow's make rules do not see a change to ``flow/config.mk`` or the
  hooks. After one, ``make flow-clean_floorplan flow-clean_place place``
  rebuilds from the floorplan.
* The north and south supply pads reach the core ring only through the
  pad ring rails. If static IR drop needs it, they get straps of their own
  from the pad's TopMetal2 pin to the ring, changing to TopMetal1 where
  they cross the outer ring.
* Signal wires are not yet checked layer by layer, because nothing is
  routed. The check holds the flow's routing layers instead.
* Clock-tree settings, the clock roots beside the root gates and the
  antenna protection of the SRAM pins come with the clock-tree and
  routing stages.
