Microarchitecture
=================

This note fixes the units of ``egr_core``, the stores they own and the
signals between them. Everything at the pins is in the interface note. A
transfer between units takes place on a rising edge at which ``valid`` and
``ready`` of its interface are both high, and ``valid`` never waits for
``ready``.

Units and domains
-----------------

================ ======== ====================== ===================================================
instance         clock    root gate group        owns
================ ======== ====================== ===================================================
u_host_rx        io_clk   host (after input reg) input register, packing register
u_host_fifo      both     write side: host       16 x 69 Gray-pointer FIFO
u_ingress        core     ingress                frame parser, page filling
u_cfg_ctrl       core     ingress                registers control, time_load, cycle_length
u_policer        core     ingress                state pipeline, scrub, configuration and state SRAMs
u_queue_mgr      core     queue                  link SRAM, free list, backlog, frame walks
u_frame_buffer   core     buffer                 eight banks, arbiters, capture and read muxes
u_elig_array     core     array, scan always on  ENTRIES entries, selection trees, start decisions
u_timebase       core     always on              24-bit tick counter, cycle_start synchronizer
u_tt_integration core     always on              schedule SRAM, window tracking per channel
u_tx_ctrl_a/b    core     txa / txb              frame reader for one channel
u_tx_fifo_a/b    both     read side: rmii_a/b    4 x 77 Gray-pointer FIFO
u_rmii_tx_a/b    io_clk   rmii_a / rmii_b        serializer, CRC, gap
u_clock_ctrl     both     always on              root gates and their enable registers
================ ======== ====================== ===================================================

The FIFOs' Gray pointers and every synchronizer are always clocked.

Clock gating
------------

Each group has one ``clk_gate`` next to its clock root and one always-on
enable register beside it. The register loads ``busy`` of the group's units
OR'd with every ``valid`` into the group, so the gate passes the edge after
the one at which a request first appears. A group that receives pulses
without a ``ready`` (grant, release, save, offer answers) also loads the
sender's ``busy``. The queue group loads ingress's ``busy`` as well, so a
page is on offer in the cycle in which ingress first needs it and a stream of
dropped frames keeps one entry a cycle. A unit behind a root gate obeys
two rules:

* every ``ready`` that it drives is low while its group's enable register is
  low, so nothing is taken on an edge that the gate stops;
* its ``busy`` output is high while it holds work, a pending output or a
  timer that must advance.

The scrub raises the ingress group's ``busy`` once every 64 cycles. Its due
flag raises ``busy`` in the cycle before the issue, and the operation holds
it until its state write four cycles after the issue. The enable register
follows one cycle later, so the scrub opens the ingress gate for six cycles
in every 64. With no traffic the scrub is the only work of a gated core
group, and every other core root gate stays closed. Leaf gates for enabled
registers are added by synthesis.

The array's ``busy`` covers work in flight only: an offer, a qualified entry
or a winner in either selection pipeline, a grant until its release has left,
and an entry that turns eligible as the current tick begins. An entry that
only waits for its eligible time needs nothing but the eligibility scan, so
the scan registers and the eligible and due bits run on the ungated core
clock. The commit pulses that write those bits come from the gated side, and
the offer phases keep that side clocked until they have fallen. In the same
way, a frame that waits for its next host word leaves ``busy`` of ingress low,
because the word in the host FIFO wakes the group.

Stores
------

Configuration SRAM (512 x 64, one port, in u_policer)
   The link configuration word of the interface note, one word per link.

State SRAMs (two 512 x 32 two-port, in u_policer)
   Port A reads, port B writes.

   ======== ======= ============== =========================================================
   SRAM     bits    field          meaning
   ======== ======= ============== =========================================================
   state0   23:0    next_eligible  earliest grant time of the next frame, ticks
   state0   31:24   sequence       sequence number of the link's head frame
   state1   8:0     head           first page of the head frame
   state1   17:9    tail           first page of the last queued frame
   state1   23:18   count          queued frames, the head frame included
   state1   24      active         link is in the array, the backlog, or being advanced
   state1   25      passed         next_eligible lies in the past
   state1   27:26   saved_pending  copies still to grant, {B, A}, when saved_valid
   state1   28      saved_valid    head frame returned from the array with saved_pending
   state1   29      saved_dual     the saved head frame goes on both channels
   ======== ======= ============== =========================================================

Link SRAM (512 x 32, one port, in u_queue_mgr)
   One word per page. ``next`` chains the pages of a frame and the free
   list. ``next_frame`` and ``length`` are valid in a frame's first page.

   ======= =========== ==========================================================
   bits    field       meaning
   ======= =========== ==========================================================
   8:0     next        next page of the frame or of the free list
   17:9    next_frame  first page of the link's next frame
   28:18   length      frame length in bytes
   29      copy_done   set by the first completion of a frame sent on both channels
   ======= =========== ==========================================================

Buffer banks (eight 512 x 64, one port each, in u_frame_buffer)
   Word ``w`` of page ``p`` is bank ``w``, row ``p``. Byte ``k`` of a frame is
   in word ``k/8`` of the frame, bits ``8*(k mod 8)+7 .. 8*(k mod 8)``.

Schedule SRAM (256 x 32, one port, in u_tt_integration)
   The window schedule of the interface note.

FIFO entries
------------

Host FIFO entry (69 bits)
   ``{bytes[2:0], eop, sop, data[63:0]}``. ``data[31:0]`` is the earlier host
   word. ``bytes`` gives the valid bytes of an end entry, 0 meaning 8. An
   entry that starts a packet holds the descriptor and the ignored word. A
   word with ``sop`` always starts a new entry, and a pending half entry is
   discarded, since the framing rules drop its packet.

Transmit FIFO entry (77 bits)
   ``{sequence[7:0], bytes[2:0], eop, sop, data[63:0]}``. ``sequence`` is
   valid on the start entry.

Interfaces
----------

Signals are named from the receiving unit's side in its own port list, with
the prefixes given here. Widths: link 9, page 9, length 11, time 24.

Host FIFO to ingress
   ``fifo_valid``, ``fifo_ready``, ``fifo_data[68:0]``, and ``fifo_flush``,
   high while the write side is in reset. Ingress drops any open frame when
   ``fifo_flush`` rises.

Ingress to frame buffer
   ``wr_valid``, ``wr_ready``, ``wr_page``, ``wr_word[2:0]``, ``wr_data[63:0]``.
   The frame buffer takes each write into one write register ahead of the
   bank decode, and the word reaches its bank in the next cycle.
   ``wr_ready`` falls only while that register holds a word whose bank's
   posted-write register is still full.

Ingress and queue manager, page allocation
   ``alloc_valid``, ``alloc_ready``, ``alloc_page``, ``alloc_first`` (from
   ingress: this page starts a frame), ``alloc_empty`` (the free list holds no
   page beyond the offered one). When ingress takes a page with
   ``alloc_first`` low, the queue manager writes the previous page's ``next``.

Ingress to policer
   Open: ``open_valid``, ``open_ready``, ``open_link``, answered a few cycles
   later by ``open_done``, ``open_max_length``, ``open_enable``.
   Enqueue: ``enq_valid``, ``enq_ready``, ``enq_link``, ``enq_first``,
   ``enq_last``, ``enq_length``, ``enq_identifier[15:0]``,
   ``enq_cut`` (frame was cut or a page was missing, must be dropped).
   Ingress holds two enqueues in order, so an end word waits only while
   both are held. The second moves to the outputs in the cycle after the first
   is taken.

Ingress to cfg_ctrl
   ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``, one command per entry.

cfg_ctrl outputs
   To the policer ``cfgw_valid``, ``cfgw_ready``, ``cfgw_link``,
   ``cfgw_high``, ``cfgw_data[31:0]``. To tt_integration ``sched_wr_valid``,
   ``sched_wr_index[7:0]``, ``sched_wr_data[31:0]`` (always taken),
   ``schedule_enable``, ``cycle_length``. To the time base ``time_load``,
   ``time_load_value``.

Policer to queue manager
   One command per pipeline operation, ``qm_valid``, ``qm_ready``, carrying
   any of: ``set_length`` (page, length), ``append`` (tail page, new first
   page), ``free`` (first, last, dual), ``advance`` (link, head page),
   ``backlog_set`` (link). A command is registered in stage 4 and pushed
   from there. The four-entry command FIFO sits in the policer, and
   ``qm_ready`` rises when the queue manager has finished a command, so a
   command is never lost while the queue group's clock is stopped. Commands
   are carried out in arrival order.

Queue manager to policer
   Load: ``load_valid``, ``load_ready``, ``load_link``, answered by
   ``load_done``, ``load_head``, ``load_next_eligible``, ``load_passed``,
   ``load_sequence``, ``load_priority[2:0]``, ``load_pending[1:0]``,
   ``load_dual``. The policer takes a load into a register of its own,
   so ``load_ready`` is high whenever that register is empty, and the load
   issues from there one cycle later at the earliest.
   Head: ``head_valid``, ``head_ready``, ``head_link``, ``head_page``.

Backlog scan
   The backlog is a 512-bit set. The scan starts after the last link offered
   and takes the next set bit in turn, so a link that was just rejected or
   saved never hides the links above it. The chosen group's bits are
   registered before the pick, so a bit set in that cycle waits for the next
   scan. Once an offer is answered, the next scan starts in the following
   cycle if any other link waits.

Queue manager to array, offer
   ``offer_valid``, ``offer_ready``, ``offer_link``, ``offer_head``,
   ``offer_length``, ``offer_duration[11:0]``, ``offer_eligible_time``,
   ``offer_passed``, ``offer_priority``, ``offer_pending[1:0]``,
   ``offer_sequence[7:0]``, ``offer_dual``. The array answers a taken offer a few cycles
   later with ``offer_done`` and ``offer_accepted``. A rejected link goes back
   to the backlog.

Array to policer, events
   ``release_valid``, ``release_link``, ``release_time`` when the head frame
   has been granted on all its channels. ``save_valid``, ``save_link``,
   ``save_pending[1:0]`` (copies still to grant), ``save_eligible``,
   ``save_dual`` when an entry is replaced. Both
   enter the policer's event FIFO, release first in a shared cycle.

Array to tx_ctrl, grant (one set per channel)
   ``grant_valid``, ``grant_link``, ``grant_head``, ``grant_length``,
   ``grant_sequence``, ``grant_dual`` (the frame goes on both channels). A
   grant is only made while the channel's ``channel_free`` is high, and it is
   always taken.

tx_ctrl to array
   ``channel_free``, registered: in the cycle before, tx_ctrl was idle with
   no completion pending and no grant arriving, its transmit FIFO empty as
   seen from the core side, its io side out of reset, and its rmii_tx idle
   after the gap as seen through a synchronizer. It stays high in
   the grant cycle and falls on the next edge. An io reset seen in the
   decision cycle takes it low in the grant cycle instead, and that frame
   is cut.

tx_ctrl to frame buffer (one set per channel)
   ``rd_valid``, ``rd_ready``, ``rd_page``, ``rd_word[2:0]``. ``rd_data_valid``
   and ``rd_data[63:0]`` are high for one cycle, four cycles after the cycle in
   which ``rd_valid`` and ``rd_ready`` are both high, and cannot be stalled.
   ``rd_ready`` of B is low only while A reads the same bank at another row.
   Since B then never reads a bank that A leaves alone, each bank decides
   its access from the two requests and their bank numbers, and the row
   compare stays off the bank's address path.

tx_ctrl and queue manager, walk
   ``walk_valid``, ``walk_ready``, ``walk_page``, answered by ``walk_done``
   and ``walk_next``.

tx_ctrl to policer, completion
   ``done_valid``, ``done_ready``, ``done_first``, ``done_last``,
   ``done_dual``. Completions enter the event FIFO after any event of the
   same cycle from the array, and wait while two or more events are queued.

tt_integration to array (one set per channel)
   ``window_closed``, ``window_next_start`` and ``window_next_valid``, each
   as it will stand in the next cycle. ``window_next_start`` is the start of
   the next window that closes the channel and does not shuffle, and
   ``window_next_valid`` is low when neither the current nor the predicted
   cycle holds one. ``window_closed`` is also high while the next window is
   being read from the schedule, in the last tick before a window that does
   not shuffle, because a frame started then could run into it, and for the
   two cycles that ``window_next_start`` takes to follow any change of its
   window or of its cycle's start time.

Time base
   ``time_now`` (ticks) and ``time_tick`` (high in the last cycle before
   ``time_now`` advances, one cycle in eight) to every core
   unit that reads time, and ``cycle_begin`` (one cycle) to tt_integration.
   Registered copies spare the long wires an adder: ``time_next``
   (``time_now`` + 1) for the array and tt_integration, ``time_link``
   (``time_now[11:3]``) for the scrub, and for the array's end times
   ``time_end`` (``time_now`` of the next cycle) with ``time_end_carried``
   (``time_end[23:13]`` + 1). The array then adds only the lower 13 bits and
   lets their carry pick the upper bits. The copies load only when their
   value changes (``time_end`` in the seventh cycle of a tick), so the
   always-on clock reaches them once a tick.

State pipeline
--------------

The policer's pipeline is the only reader and writer of the configuration
and state SRAMs. An operation is issued in cycle ``c``. The SRAMs sample its
address at edge ``c+1``, their data is captured at ``c+2``, the new state is
registered at ``c+3`` and written at ``c+4``. An operation on a link is not
issued while another operation on the same link was issued in the four
cycles before, so every read sees every earlier write and no read meets a
write of its own address. There is no forwarding. Open, configuration write
and completion read no state word and are not held by this rule.

The stage 1 controls (SRAM enables, write masks, command and link flags)
are decoded from the issue picks and not from the encoded operation. A load
is compared with stages 2 to 4 in the cycle before it can issue, like the
oldest event, and only with stage 1 in its issue cycle. The admit decision
of an enqueue is registered in stage 4 (``s4_admit``) and qualifies the
state1 write enable behind that register, so it does not have to reach the
state SRAM in the cycle that computes it. Commands leave from stage 4 as
well.

Issue priority, highest first: initialization, event FIFO, head,
configuration write, enqueue, open, load, scrub. A configuration write takes the
configuration SRAM's port in its issue cycle and no read is issued then.
Ingress raises ``cmd_valid`` only once every earlier enqueue has been
taken, so an enqueue that waits beside a configuration write always belongs to
a later frame, and commands keep their order with frames at any ``io_clk``. The
pipeline issues only while the queue manager's command FIFO has room for
every operation in flight.

============ ====================================================================================
operation    effect
============ ====================================================================================
open         answers ingress with max_length and enable (enable and a channel bit)
enqueue      admits or drops (interface note, framing rules). Admit: count+1, tail set; on an
             empty link head set; ``set_length``; ``append`` when count was not zero;
             ``backlog_set`` and active set when active was clear. Drop: ``free``
load         answers the queue manager. pending and dual are saved_pending and saved_dual if
             saved_valid, else the link's channel bits and whether both are set
save         saved_pending, saved_dual and saved_valid set, passed set if eligible,
             ``backlog_set``
release      sequence advanced (0 then 1 to 255, wrapping to 1), next_eligible = time + bag,
             passed and saved_valid cleared, count-1, ``advance`` if count stays above zero,
             else active cleared
head         head set; the queue manager sets the link's backlog bit when the head is taken
completion   ``free`` with the dual flag, so the queue manager frees after both copies
scrub        link ``time_now[11:3]``, so one link every 64 cycles: passed set once next_eligible
             is not in the future at the scrub's issue
============ ====================================================================================

Initialization clears every configuration word and sets passed in every
state word, so a link's first frame after reset is eligible at once. The queue
manager frees a dual frame on its second completion: the first sets
``copy_done`` in the frame's first page. Because releases and completions share the event FIFO and the
queue manager keeps command order, a frame's ``advance`` always reads the
link SRAM before the frame's ``free`` rewrites it.

Eligibility array
-----------------

Each entry holds valid, link, head, length, duration, eligible time, a
sticky eligible bit, an aged bit, priority, pending bits {B, A},
granted bits, a dual bit and
sequence. ``grant_dual`` is the stored dual bit, so a frame reloaded after a
replacement still has its pages freed only after both copies complete. An entry is eligible once ``time_now`` reaches its eligible time,
or at once if ``passed`` came with the offer. A scan visits every entry once
a tick and marks it due when its time falls in the coming tick, and every due
entry becomes eligible in the first cycle of that tick, so entries whose times
fall in one tick become eligible together and rank by link index. The order
between two entries is kept as one bit per pair, written when an offer is
taken, and the tree reads these bits instead of times. An entry is aged
while ``time_now`` is 2^23-1 or more ticks past its eligible time, modulo
2^24. A load of the time base can age every waiting entry at once or make an
aged entry young again, as can a wait of 2^24 ticks. Aged entries rank above
the others of their priority and by link among themselves. The scan sets or
clears the aged bit within a tick of the change, and the entry then passes
through the offer pipeline once more, in place of an offer, to rewrite its
order bits from its own eligible time and aged bit. Until then, and for the
depth of the tree after it, a grant can still follow the older order. For
each channel a pipelined
tree picks the best qualified entry (eligible, pending on the channel, and
not granted there), ranked by priority, then oldest eligible time, then lowest
link. The tree's result is checked again in the decision cycle, so an entry
that changed meanwhile is not granted. The decision for a channel is
registered in one cycle: it grants if ``channel_free`` will be high, the
channel is open, and either no blocking window is known or the grant cycle's
time plus 2 plus the duration is not after the blocking window's start.
The tracker reads the schedule ahead of its held window for the blocking
window. Once that one is known it reads on for the blocking window after it,
which becomes the guard when the first one starts. Until a blocking window
is found, the held shuffling window stands in for it, and a frame that would
run into the shuffling window waits. Each channel keeps one schedule read in
flight, its fetch of a held window ahead of its read ahead, and the reads of
the two channels overlap on the port. A read takes four core cycles, or five
when both channels ask for the port in one cycle. During a fetch the last
start read stays in the start register as the walk position. The channel
stays open through the fetch once a blocking window is known and the walk
position lies beyond the next tick, because the schedule is in order of start
and no unread window can then have begun. From the start of the channel's
window before an ending window, the tracker fetches the ending window, with
every window that it passes for the other channel, and reads ahead at most
to the next blocking window, which gives the density rule of the Interface
(Window edge at the pins). The guard start is summed from the cycle's start
time and the guard window's offset in two registered steps, and its three
always-on registers and the later blocking window's start load only when
their value changes. The cycle's start time moves with a ``cycle_start``, a
load of the time base, a write of ``cycle_length``, and a predicted cycle
start unless the guard window leaves the predicted cycle in the same edge.
The tracker registers each of these events, and sees a new guard window
from the first step's own registers, and closes the channel in the cycle of
the change and in the cycle after, while the sum catches up. An assertion holds that an open channel with a
valid guard always compares against the guard of its own cycle.
Because the grant lands in the cycle after the decision, the
decision counts a tick boundary between them.

The decision ends on the grant registers, which also keep the entry's
index. The entry takes the grant from them at the end of the grant cycle.
In that cycle the selection trees, the victim search and its check, the
fields of a replaced entry, the release, the eligibility scan and the
reorder pick add the grant in flight to the entry state, so they see the
entry as granted from the cycle after the decision. No grant is decided for
a victim in its check or commit cycle, so a grant and a commit never write
one entry together.

When every pending bit of an entry has been granted, the entry sends
``release`` and is freed. An offer takes a free entry, or replaces the
lowest-ranked entry when the offer ranks above it by the keys eligible,
pending on a free channel, priority (equal keys: lowest entry index).
Both the offer's key and the entries' keys take the channels' free and open
state of the cycle before the snapshot, which keeps the trackers' window
compare out of the victim tree. A
partly granted entry can be replaced too. The replaced entry leaves as
``save`` with the copies still to grant and its dual bit, and every tree
result that it had won is discarded. An offer with no copy pending is rejected, so a link whose channel bits
were both cleared waits in the backlog with its frames, pages and credit.
Otherwise the offer is rejected.

Window edge path
----------------

=========== =========================================================
core cycle  step
=========== =========================================================
0           start decision registered at the window edge
1           read request registered in tx_ctrl
2           read request registered at bank 0
3           SRAM samples the address
4           word captured at the bank
5           read mux registered
6           word written into the transmit FIFO
=========== =========================================================

A second frame that starts on the other channel at the same edge finds bank 0
taken unless it reads the same row, and lands at cycle 7. An assertion in
tx_ctrl holds the bound of seven cycles from the decision to the transmit
FIFO write.

Frame walk and completion
-------------------------

tx_ctrl reads word 0 of the head page straight from its grant, and asks the
queue manager for the next page while the current page is being read. It
writes the last word with ``eop`` and the byte count from the length, then
reports completion. When ``io_rst_n`` flushes its FIFO, it stops writing,
walks the rest of the pages only to find the last one, and reports
completion.
