Specification
=============

Beysehir-EGR is the rate-constrained and best-effort egress controller of a
TTEthernet end system, built as a full chip in IHP SG13G2. The host
processor writes frames over a 50 MHz bus. The chip holds them in a 32 KB
buffer, regulates each virtual link (link) to its bandwidth allocation gap
(BAG), and sends every frame on channel A, channel B or both over RMII,
around the time-triggered windows of a schedule. Receive and clock
synchronization stay in the companion chip, which sends a cycle-start
pulse.

What is seen at the pins (ports, packet formats, registers, wire format,
resets and the outcome wherever requests meet) is specified in the
Interface note, and the units, stores and signals between them in the
Microarchitecture note. Neither is repeated here.

Data flow
---------

Frames flow from the west edge to the north and east edges.

* ``host_rx`` (io_clk) registers the host bus at the pads, checks framing
  and packs two 32-bit words into one 64-bit entry of the host FIFO.
* The host FIFO (16 entries, Gray pointers) carries entries into the core
  clock domain.
* ``ingress`` reads one entry a cycle. The descriptor selects the link.
  Link 511 carries configuration commands to ``cfg_ctrl``. Data words are
  written into the buffer page by page, with pages taken from the queue
  manager's free list.
* The policer checks each frame against its link's configuration and
  state in its state pipeline, and admits or drops it. The queue
  manager chains admitted frames per link in the link SRAM and keeps the
  backlog of links waiting for an array entry.
* The eligibility array holds the head frame of up to ``ENTRIES`` links
  (24, set by trial synthesis within the allowed 24 to 40) and picks a
  winner per channel every cycle, by priority and then oldest eligible
  time.
* ``tt_integration`` reads the window schedule and gives each channel its
  next window. The start decision for a channel is one registered 24-bit
  compare of the winner's end time against that window's start.
* ``tx_ctrl`` (one per channel) walks the granted frame's pages, reads the
  buffer and fills a four-entry transmit FIFO into the io domain.
* ``rmii_tx`` adds preamble, the sequence number byte, padding and FCS,
  and drives channel A on the north edge and channel B on the east edge.

A frame for both channels is read twice, once by each ``tx_ctrl``, and its
pages are freed after the second completion. Per-link state has one owner,
the policer's state pipeline, and the rules that keep ownership, order and
sequence numbers consistent between these units are in Model checking,
Decisions. They are part of this specification.

Clocks
------

=========== ============== =========== ===================================================
clock       func           shift       contents
=========== ============== =========== ===================================================
core_clk    8.695 ns       40 ns       everything not listed for io_clk
io_clk      20 ns          40 ns       host_rx, host FIFO write side, transmit FIFO read
                                       sides, rmii_tx
=========== ============== =========== ===================================================

``io_clk`` is both the host bus clock and the RMII reference clock. The two
clocks are asynchronous. They meet only in three Gray-pointer FIFOs (host,
transmit A, transmit B), in one synchronized level or toggle per status
signal (``channel_free`` and the peer-reset levels among them) and in the
``cycle_start`` synchronizer. Every crossing goes through the ``sync_cell``,
``cdc_fifo`` and ``rst_sync`` wrappers. There are no generated clocks.

Clock gating
------------

The idle figure needs the clock trees themselves stopped, not only the
leaf flops, because at idle the tree buffers switch every cycle while
almost no flop changes. Each group below has one ``clk_gate``
(``sg13g2_slgcp_1``) placed next to its clock root, so that it stops the
whole subtree.

=================== ======== ===================================================
group               clock    units
=================== ======== ===================================================
host                io_clk   ``host_rx`` behind its input register, host FIFO
                             write side
ingress             core     ``ingress``, ``cfg_ctrl``, ``policer``
queue               core     ``queue_mgr``
buffer              core     ``frame_buffer``
array               core     ``elig_array`` except its eligibility scan
txa, txb            core     ``tx_ctrl_a``, ``tx_ctrl_b``
rmii_a, rmii_b      io_clk   ``rmii_tx_a``, ``rmii_tx_b``, transmit FIFO read
                             sides
always on           both     ``timebase``, ``tt_integration``, ``clock_ctrl``,
                             eligibility scan, host input register, FIFO
                             pointers, synchronizers
=================== ======== ===================================================

A gate at the root sees the clock about one tree insertion delay before
the leaf flops do. An enable launched by a leaf flop would lose that delay
from its path and would land among the worst setup paths of the chip. We
therefore drive each gate from an always-on enable register placed beside
it, loaded one cycle ahead with the group's ``busy`` OR'd with every
``valid`` into the group. The path from that register to the gate is a few
tens of microns. The cost is one cycle: the gate passes the edge after the
one at which a request first appears, so every ``ready`` of a gated unit is
low while its enable register is low (Microarchitecture, Clock gating).
Synthesis adds leaf gates for enabled registers, and every gate's test
enable is tied to ``scan_en``.

Resets
------

Each reset asserts asynchronously and releases through a two-stage
``rst_sync`` in its own domain. The other domain sees it as a peer-reset
level through a two-stage ``sync_cell``.

* ``core_rst_n`` alone clears the core and takes ``host_ready`` low at
  once. The core sides of the three FIFOs are flushed at once. Two
  ``io_clk`` edges later the io domain sees the peer-reset level, drops the
  packet that ``host_rx`` had open and cuts the frames on the wire
  (``tx_en`` low, no FCS). Configuration, schedule and queued frames are
  lost. After the release the core runs a 512-cycle initialization sweep
  that rebuilds the free list and clears state, configuration and
  schedule.
* ``io_rst_n`` alone clears ``host_rx``, the io-side pointers of the FIFOs
  and both serializers, so the wire drops ``tx_en`` at once. Two
  ``core_clk`` edges later the core sees the peer-reset level. Ingress
  drops its open frame on ``fifo_flush``, and each ``tx_ctrl`` stops
  filling its FIFO and walks the rest of its frame's pages only to report
  completion, so the frame counts as sent and its pages are freed.
  Configuration and queued frames are kept.

No port accepts a transfer while the logic behind it is in reset.
``host_ready`` is low while either domain is in reset and until the core
has initialized. A FIFO's read side stays empty, and its write side full,
while the synchronized peer-reset level is high. The pointer synchronizers
have three stages against two for the reset level, so a pointer that
resolves early is never read before the reset level blocks the read.
FIFO words have no reset, so a word that the read side takes in the one or
two cycles before it sees the peer-reset level is the word as written.

The minimum reset length of four cycles of the slower clock (Interface,
Resets) follows from the longest chain that a reset must clear in the peer
domain. The peer needs up to one cycle for the unknown phase of the
asynchronous edge, two for the reset-level synchronizer, and one to flush
its FIFO side and drop its open transfer. The pointer synchronizers' third
stage clears in the same cycle. At 50 MHz this is 80 ns for either reset,
since ``io_clk`` is the slower clock. Initialization is not part of the
minimum, because ``host_ready`` stays low until it ends.

Time base and BAG
-----------------

The time base counts ticks:

* One tick is eight core cycles, 69.565 ns at 115 MHz.
* The 24 bits wrap after 2^24 ticks, 1.17 s.
* A modulo compare is valid within 2^23 ticks, 583 ms, either way.
* The largest BAG, 128 ms, is 1,840,000 ticks and fits the 21-bit field
  (at most 2,097,151).

The scrub visits one link every 64 cycles, so it passes every link each
512 x 64 = 32,768 cycles (285 us). An idle link's next eligible time is
marked passed at most 285 us after it falls due, long before the 583 ms
after which it would read as future again.

Throughput
----------

The core takes one 64-bit FIFO entry a cycle (920 MB/s). A minimum-length
frame in the capacity run is eight FIFO entries (the descriptor entry and
56 frame bytes), so the core admits one every eight cycles and
``core_cycles_per_frame`` must be at most 8.

The host bus carries one 32-bit word per ``io_clk`` cycle, which is 50/115
= 0.43 host words (0.22 FIFO entries) per core cycle at 50 MHz. The bus
therefore cannot load the core. The capacity run drives ``io_clk`` at
4.348 ns (230 MHz), which delivers two host words, one FIFO entry, per core
cycle. Every other run keeps 20 ns.

The two channels drain far less. A minimum frame takes 84 bytes on the wire
(8 of preamble, 60 of frame, pad and sequence number, 4 of FCS, 12 of gap),
6.72 us at 100 Mb/s, or 773 core cycles. At full load the host bus
delivers about eight times what the channels send, and the policer drops
what exceeds each link's credit.

Window edge path
----------------

From a window edge to the first word in a transmit FIFO the limit is seven
core cycles. The edge time is known ahead, so the start decision is
computed in the cycle before the edge and registered at it. The first word
then lands in cycle 6 (Microarchitecture, Window edge path), because the
read request is registered in ``tx_ctrl`` before it crosses to the bank.
Every frame starts in bank 0, so a second frame starting on the other
channel at the same edge reads a cycle later and lands in cycle 7. The two
copies of one frame read the same row and merge into one access. Reads win
over ingress writes, which wait one cycle in the bank's posted-write
register. The clash case meets the limit with no margin, and an assertion
in ``tx_ctrl`` holds it.

Buffer, credit and pages
------------------------

The buffer is eight 512 x 64 banks, 32 KB in all, organized as 512 pages
of 64 bytes. Word ``w`` of page ``p`` is in bank ``w``, row ``p``, so a
frame's consecutive words fall in consecutive banks and ingress writes one
bank a cycle.

* The longest frame (1,513 bytes) takes ceil(1513/64) = 24 pages, which
  is also the cut for any link. The buffer holds 21 such frames, or 512
  frames of 64 bytes or less.
* A link queues at most ``credit`` frames, 0 to 63, which the six-bit
  ``count`` field holds. Credits of all links may add up to more than the
  buffer, and a frame that finds no free page is dropped.
* A frame's page count fits the five-bit ``enq_pages``, and a page index
  the nine-bit ``head``, ``tail`` and link SRAM fields.

SRAM timing
-----------

Every SRAM read is 6.4 to 6.7 ns from the clock at the slow corner. Against
the 8.695 ns period less the 0.261 ns setup uncertainty, 1.7 to 2.0 ns
remain for the wire to the capture flop and its setup. Each macro's outputs
therefore land in flops placed at its pins, and its address, data and
enable come from flops placed near it. The state pipeline's four stages
(Microarchitecture, State pipeline) follow from this: one cycle to sample
the address, one to capture the data, one to compute, one to write. Each
macro's BIST port is tied inactive and its ``A_DLY`` and ``B_DLY`` inputs
are tied high. Timing figures that rest on the SRAMs' abstract models are
estimates until sign-off with the macros' own views.

Test
----

The design has full scan with four balanced chains, stitched by our own
script by location.

* Shift runs at 25 MHz (40 ns) on both clock pads, with ``test_mode`` and
  ``scan_en`` high.
* A chain that passes from the io domain to the core domain does so once,
  through a lockup latch (``sg13g2_dllrq_1``) at that step.
* Every clock gate's test enable is tied to ``scan_en``, so shift reaches
  every flop behind a root or leaf gate.
* ``test_mode`` bypasses both ``rst_sync`` stages.
* No chain ends on the first stage of a synchronizer.
* The bank capture flops are scanned. The SRAMs themselves are not tested
  by scan.
* ``scan_out`` is forced low unless ``test_mode`` is high.

Power measurement
-----------------

Power comes from three testbench runs on the final netlist with extracted
parasitics, each giving the activity of its workload.

=========== ==================================================================
run         workload
=========== ==================================================================
workload    host at line rate, both channels saturated, every entry busy
quarter     host at a quarter of line rate, each channel busy a quarter of the
            time, a quarter of the entries busy
idle        no traffic, time base and schedule running
=========== ==================================================================

The limits are ratios to the workload run:

* Standard-cell power at idle is at most 15%.
* Standard-cell power at quarter load is at most 40%.
* SRAM dynamic power at idle is at most 10% of the SRAMs' full-load figure.

Static IR drop must stay within 2% per rail at 1.25 times full-load power.
Drop scales with current, so the limit at the full-load power of the
workload run is 2% / 1.25 = 1.6%.

RTL freeze
----------

The RTL is frozen at the second placement timing round. From here an RTL
change needs a reason from a report, a review finding or a failing test,
and the run record names it.

The freeze figures come from the release placement of that RTL (the run
"release placement" in the run table):

============================== =====================================
item                           measured
============================== =====================================
synthesized cells              39,941 logic cells, 9,677 flip-flops
                               (10,144 synthesis buffers and 2 ties
                               aside)
placed standard cells          51,440 cells, 0.969 mm2 with scan and
                               repair
macros                         13 SRAMs, 1.781 mm2
core less the keep-out         5.172 mm2 (2540.2 x 2071.4 um less
                               300 x 300 um)
placed utilization             53.2%
============================== =====================================

At exactly 52% the placed area needs 5.289 mm2 less the keep-out, so a
core of 2568 x 2095 um at the same aspect (1.23). The routed trial of the
flow took the cells to 1.178 mm2 with its hold and clock buffers, and 52%
of that needs 5.78 mm2 of core. At aspect 1.23 that is 2663 x 2171 um,
too wide for the pad rows of the first die, so the outline is set at
2620.3 x 2218.9 um (aspect 1.18, 5.724 mm2 less the keep-out) and the die
grows to 3420 x 3090 um around it (Floorplan, "Die and core"). On that
outline the frozen RTL places at 48.1%, and the routed figure is given with
the release run in the run table.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

============================== ==============================================
change                         reason
============================== ==============================================
array ``busy`` counts work in  The power-ratio script of the release run of
flight only; the eligibility   bdb75ca read standard-cell power at quarter
scan and the eligible and due  load as 85.1% of full load (limit 40%),
bits run on the ungated core   because every core root gate stayed open:
clock; ingress ``busy`` drops  ``array_busy`` was high whenever an entry was
its state term; the buffer     valid, and ingress was busy through every
group also wakes on a host     frame that arrived at a quarter of the host
word and on either transmit    rate (Microarchitecture, "Clock gating")
reader
============================== ==============================================
