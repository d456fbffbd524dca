Design review
=============

The review of the plan worked concrete cases through it: pin and area
counts against the floorplan, timing budgets across clocks and corners, the
clock and power plans, and the hazards of the design itself. Each row below
is a case that failed on the plan as first written, with the fix now in the
specification and the run that covers it. R11 to R14 were found by reading
the plan against the Interface note.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counting core cycles, the 24-bit time base wraps at 145.9 ms, so a
       link idle for 100 ms reads its passed eligible time as 47.9 ms in the
       future, and a 128 ms BAG reads as already passed.
     - high
     - The time base ticks every 8 core cycles (wrap 1.17 s, compare valid
       within 583 ms), BAG is at most 128 ms, the scrub marks passed times,
       entries keep a sticky eligible bit, and the time base can be loaded.
     - wrap run
   * - R2
     - A release and an enqueue on one link read the same old state a
       cycle apart, so the link ends neither in the array nor in the
       backlog and never sends again.
     - high
     - No operation issues within four cycles of another on its link, there
       is no forwarding, and no read meets a write of its address.
     - pipeline model, same_link run
   * - R3
     - A frame for both channels qualified only with both free, so A-only
       and B-only traffic kept it waiting without bound, and a winner
       blocked on A left B idle.
     - high
     - A pending bit per channel and a winner per channel. Each copy is
       granted as its channel frees, with one sequence number.
     - workload run with A-only, B-only and two-channel links and a wait
       bound, windows run with A blocked while B sends
   * - R4
     - Every frame starts in bank 0. Two starts at one window edge and an
       ingress write put the first word in the transmit FIFO at cycle 8 or 9
       against 7.
     - high
     - Reads win and same-row reads merge, each bank has a posted-write
       register, and the start decision is registered at the edge. The
       first word lands at cycle 6, a second frame's at 7, with the read
       request registered in tx_ctrl for timing.
     - assertion in tx_ctrl, windows run with starts on A and B at one edge
       under full ingress
   * - R5
     - An ``io_rst_n`` flushed the transmit FIFO while tx_ctrl kept filling
       it, and rmii_tx sent a mid-frame word as a new frame with a valid
       FCS.
     - high
     - Either reset drops ``tx_en`` at once without FCS, rmii_tx discards
       words up to a frame start, and tx_ctrl stops filling on an io reset
       and walks the pages only to free them.
     - resets run, each reset alone in mid-frame
   * - R6
     - A 90 um pin channel with two 40 um halos holds about 93 flops, and a
       bank pair needs 216 flops and their hold buffers.
     - high
     - 130 um pin channels with 10 um halos on pin faces, a bank stack about
       1,045 um tall. Global routing of the frozen RTL then overflowed where
       the channels open into the read channel, so the channels are now
       150 um and the read channel 200 um (stack 1,083 um).
     - first placement run (channel density), release route (global-route
       overflow)
   * - R7
     - A quarter of the host rate still exceeds what the two channels
       drain, so the quarter workload runs near 67% of full-load power
       against a limit of 40%.
     - high
     - Quarter load is a quarter on every side: host rate, time each
       channel is busy, and entries in use.
     - quarter run and the power measurement
   * - R8
     - The cell estimate gives 55% utilization in the planned core, and the
       north row of macros with the keep-out needs more than 2,400 um.
     - medium
     - Core about 2.52 x 2.04 mm in a 2.64 x 2.24 mm ring interior, with
       the configuration SRAM turned R90 on the west edge.
     - first synthesis count, placement utilization in the floorplan check
   * - R9
     - A frame start without an end keeps taking pages until none is free,
       and the buffer deadlocks.
     - medium
     - Ingress cuts and drops a frame at its link's maximum length (24
       pages at most), frees its pages and discards words to the next
       start.
     - policer run (missing end, runt, over-length, end without start)
   * - R10
     - With every entry holding a link that is not yet eligible, an
       eligible link in the backlog waits.
     - medium
     - A backlogged link replaces an entry that ranks below it.
     - backlog run with more links than entries and mixed BAG, operations
       model deadlock check
   * - R11
     - Eligible entries could not be displaced, so entries waiting on a
       blocked channel kept out links for the other channel, and a low
       priority entry kept out a high priority link.
     - high
     - Replacement ranks by eligible, then pending on a free channel, then
       priority (Interface, Eligibility and selection).
     - backlog run
   * - R12
     - Timely block ignored the delay from the start decision to the wire,
       so a frame that passed the check could still be sending when the
       window opened.
     - high
     - A channel counts as free only after its gap, and the end time adds a
       wire delay of two ticks.
     - windows run
   * - R13
     - No cluster cycle length was defined, so the first window of the next
       cycle was unknown near the end of a cycle and a frame could run into
       it.
     - high
     - The ``cycle_length`` register predicts the next cycle start, and a
       ``cycle_start`` moves the cycle to its own time.
     - windows run
   * - R14
     - After an ``io_rst_n`` alone, ingress could read a stale host FIFO word
       when the pointer synchronizer resolved before the reset level.
     - high
     - The read side is blocked on the synchronized peer-reset level, and
       the pointer synchronizers have one stage more than the reset-level
       synchronizer.
     - resets run (io reset alone in each cycle of a transfer), and the
       structure of the FIFO wrapper

Model checking found three more faults in the plan: a copy lost when a
two-channel frame was saved, a frame stranded by a configuration write that
cleared both channel bits, and an event FIFO without a stated depth or room
for a release. The first and third are fixed in the Microarchitecture note,
and the fix of the second is a change of contract. All three are listed
with their tests in Model checking, Findings.

Clock structure after the freeze
--------------------------------

The always-on branch built by location, the far-pin buffers and the
synchronizer hold exception changed the clock structure after the freeze,
so the changed plan was reviewed the same way, against the requirements
alone. The cases worked through and found sound were shift through root and
leaf gates and across the lockup latch, the enable reset values, setup of
the root and leaf gate enables at 8.695 ns with 3% uncertainty and 5% OCV,
hold at the gates, the always-on branch's fanout and group size, the SRAM
kept early, and the far-pin buffers. These cases failed or looked as if
they could:

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - An ``io_rst_n`` of 80 ns while ingress waits between host words with
       its gate closed: nothing in the plan as read wakes ingress, so it
       misses the reset level and joins the next frame to the open one. A
       ``core_rst_n`` alone while the host is idle leaves ``host_ready``
       high through the reset.
     - high
     - None needed. The ingress wake term carries ``host_fifo_rd_flush``,
       the synchronized io reset level, so the gate opens for the whole
       level. ``host_ready`` comes from a register on the ungated io clock
       whose asynchronous reset includes ``core_rst_n``. The review read
       the plan, which did not state either.
     - resets run (each reset alone in mid-frame and in each cycle of a
       transfer)
   * - C2
     - The kit's scan flop checks D whatever SCE holds, so shift still
       times hold from one clock into a synchronizer's first stage, and
       the flow's exception leaves it unrepaired.
     - medium
     - The shift SDC leaves the same pins out of hold, because D is never
       captured with ``scan_en`` high.
     - sign-off hold in shift at every corner
   * - C3
     - The scan table gave 8,925 chain flops against 9,681 flops and
       latches in the netlist.
     - medium
     - The table was from an older netlist. It now gives the counts traced
       in the netlist of the second release run, 9,678 flops in four chains
       of 2,419 to 2,420.
     - scan shift script on every release
   * - C4
     - The clock-tree table's column of flops with no gate (2,410 on
       ``core_clk``) contradicted the 260 always-on flops.
     - low
     - The column counted flops behind a root gate alone. The table now
       splits them from the always-on branch.
     - Floorplan, Clock tree
