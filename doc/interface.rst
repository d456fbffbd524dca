Interface
=========

Beysehir-EGR takes frames from the host processor on a 32-bit bus clocked by
``io_clk``, queues them per virtual link (link) in a 32 KB buffer, regulates
each link to its bandwidth allocation gap (BAG), and sends every frame on
channel A, channel B or both over RMII. This note gives everything that is
seen at the pins: the ports, the host packet formats, the configuration
registers and tables, what appears on the wire, and the outcome wherever two
requests meet on one resource. Figures for verification are given here once.

Ports
-----

All signal pads are 3.3 V I/O cells. Inputs are sampled and outputs launched
on the rising edge of their clock.

============== ===== ======== ========= ===========================================
port           dir   width    clock     function
============== ===== ======== ========= ===========================================
host_data      in    32       io_clk    host word, byte 0 of the word in bits 7:0
host_valid     in    1        io_clk    word on host_data is valid
host_sop       in    1        io_clk    first word of a packet
host_eop       in    1        io_clk    last word of a packet
host_bytes     in    2        io_clk    valid bytes in an end word (0 means 4)
host_ready     out   1        io_clk    a word is taken in this cycle if valid
txa_txd        out   2        io_clk    RMII transmit data, channel A
txa_tx_en      out   1        io_clk    RMII transmit enable, channel A
txb_txd        out   2        io_clk    RMII transmit data, channel B
txb_tx_en      out   1        io_clk    RMII transmit enable, channel B
core_clk       in    1                  core clock, 115 MHz
io_clk         in    1                  host and RMII reference clock, 50 MHz
core_rst_n     in    1        async     core domain reset, active low
io_rst_n       in    1        async     I/O domain reset, active low
cycle_start    in    1        async     cluster cycle start pulse from the companion
test_mode      in    1        static    scan test mode, low in operation
scan_en        in    1        static    scan shift enable, low in operation
scan_in        in    4        core/io   scan chain inputs
scan_out       out   4        core/io   scan chain outputs, low unless test_mode
============== ===== ======== ========= ===========================================

``io_clk`` is 50 MHz in operation and is both the host bus clock and the RMII
reference clock. ``core_clk`` is asynchronous to it. ``cycle_start`` must be
high for at least two ``core_clk`` periods. Every timing figure below that is
given in core cycles assumes the 8.695 ns period.

Host bus
--------

A word is transferred on a rising edge of ``io_clk`` at which both
``host_valid`` and ``host_ready`` are high. ``host_ready`` is a registered
output, so the host samples it in the same edge as the chip does. The host may
hold ``host_valid`` high at any time, and may drop it between words of a
packet.

A packet is a run of words from one with ``host_sop`` to one with
``host_eop``. Both may be set on one word. ``host_bytes`` is read only on the
end word. Bytes of a packet are numbered from 0, and byte ``k`` is carried in
bits ``8*(k mod 4)+7 .. 8*(k mod 4)`` of the packet's word ``k/4``.

=========== ======================================================================
word        contents
=========== ======================================================================
0           descriptor: bits 8:0 link index, bits 31:9 ignored
1           ignored
2 onwards   frame bytes for a data link, or configuration commands for link 511
=========== ======================================================================

Data frames
~~~~~~~~~~~

The frame bytes are the Ethernet frame from the destination address up to the
end of the payload, without sequence number, padding or FCS. The chip adds
these. Bytes 4 and 5 of the frame, the low half of the destination address,
carry the link's identifier in network order (byte 4 is the high byte). A data
frame has ``length`` bytes, at least 17 and at most 1513. Its buffer
footprint is ``ceil(length/64)`` pages of 64 bytes.

Framing rules
~~~~~~~~~~~~~

============================================== =====================================================
case                                           outcome
============================================== =====================================================
word without ``host_sop`` outside a packet     discarded
``host_sop`` inside a packet                   open packet dropped, new packet started
packet that ends before word 2                 discarded
data frame longer than the link's maximum      cut at the maximum, dropped, rest discarded
data frame longer than 24 pages                cut at 24 pages, dropped, rest discarded
data frame shorter than 17 bytes               dropped
identifier in bytes 4 and 5 not the link's     dropped
link not enabled                               dropped
link already holds ``credit`` frames           dropped
no free page in the buffer                     dropped, rest discarded
============================================== =====================================================

A dropped frame frees every page that it took. Ingress ends a frame at its
end entry, or earlier when it cuts the frame (the rows with "rest
discarded", a ``host_sop`` inside the packet, an ``io_rst_n``, and a link
found not enabled or without a channel bit before the frame ends). The
pages are free again at most 12 core cycles (104.3 ns) after that point
while the state pipeline and the queue manager have no other work. Counted
from the ``io_clk`` edge that takes the end word, the bound adds the first
row of Time to a grant (Eligibility and selection). Frames of one link
leave in the order in which their end words were taken.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet to link 511 carries configuration commands, one command in each pair
of words from word 2 on. The first word of a pair is the low half of the
command. A pair counts only when its second word carries all four bytes,
so an end word that closes a pair has ``host_bytes`` 0, and a pair that is
not complete at the end of the packet is ignored. Commands take effect one
pair at a time, in order, each before the next packet's first word is
handled. A packet cut by a reset or by a new ``host_sop`` keeps the
commands taken before the cut.

=========== ====== ==========================================================
bits        name   meaning
=========== ====== ==========================================================
63:60       op     1 link low half, 2 link high half, 3 schedule, 4 register
59:48       --     ignored
47:32       index  link index, schedule entry or register number
31:0        data   value written
=========== ====== ==========================================================

Other ``op`` values are ignored. ``op`` 1 and 2 write bits 31:0 and 63:32 of
the link's configuration word. For links and schedule entries, index bits
above the table size are ignored.

Link configuration word
~~~~~~~~~~~~~~~~~~~~~~~

======= =========== ==========================================================
bits    field       meaning
======= =========== ==========================================================
20:0    bag         bandwidth allocation gap in ticks, at least 1
31:21   max_length  longest frame in bytes, 17 to 1513
47:32   identifier  expected value of frame bytes 4 and 5
48      channel_a   send on channel A
49      channel_b   send on channel B
52:50   priority    7 is highest
58:53   credit      most frames queued for the link, 0 to 63
62:59   --          reserved, write 0
63      enable      link accepts frames
======= =========== ==========================================================

A tick is eight core cycles (69.565 ns). A BAG of 128 ms is 1,840,000 ticks.
Clearing ``enable`` stops admission, and frames already queued are still
sent. A link with neither channel bit set accepts nothing.

A write to a link's word applies to the frames offered to the array after
it. The frame already offered keeps the channels of its offer (Model
checking, Decisions), also when it is replaced and offered again, and keeps
the priority of its offer while it holds an entry. A new BAG applies from
the link's next grant. The link's other queued frames stay queued, with
their pages and credit, and go out on the channels of the moment at which
they are offered. A link left with no channel bit therefore holds them
until a channel bit is set again.

Registers
~~~~~~~~~

====== ============= ======== ======================================================
index  name          reset    meaning
====== ============= ======== ======================================================
0      control       0        bit 0 schedule enable
1      time_load     --       writing loads the time base with bits 23:0
2      cycle_length  0        cluster cycle length in ticks, bits 23:0
====== ============= ======== ======================================================

Register numbers other than 0, 1 and 2 are ignored, whatever their upper
bits. A write to ``cycle_length`` applies at once to the predicted start of
the next cycle.

Window schedule
~~~~~~~~~~~~~~~

The schedule holds up to 128 windows in 256 entries, two entries a window,
in increasing order of start. Window ``w`` is entries ``2w`` and ``2w+1``.

======= ========== ============================================================
entry   bits       meaning
======= ========== ============================================================
2w      23:0       window start, ticks after the cycle start
2w      24         channel A closed in this window
2w      25         channel B closed in this window
2w      26         shuffling: a frame in progress may run into the window
2w      31         last window of the cycle
2w+1    23:0       window end, ticks after the cycle start
======= ========== ============================================================

Time and windows
----------------

The time base counts ticks and wraps after 2^24 ticks (1.17 s). Times are
compared modulo 2^24, and a time less than 2^23 ticks ahead is taken as the
future. Each rising edge of ``cycle_start`` starts a cluster cycle at the
current time. Windows apply from the first ``cycle_start`` after the
schedule is enabled. With ``cycle_length`` set, a cycle starts
``cycle_length`` ticks after the last one unless a ``cycle_start`` comes
first, so the windows of the next cycle are known ahead and the schedule
runs on without ``cycle_start``. A ``cycle_start`` moves the cycle to its
own time. A ``cycle_length`` of 0 turns the prediction off. A load of the
time base keeps the position in the cluster cycle. A window that ends after
``cycle_length`` keeps its channel closed into the next cycle until its end
or the next ``cycle_start``, whichever comes first.

While the schedule is enabled, a channel is closed between the start and the
end of every window that names it. No frame starts on a closed channel. A
frame starts only if it ends on the wire, gap included, before the start of
the channel's next window that is not shuffling. Shuffling windows ahead of
that one do not hold a frame, which may run into them. Its end is taken as
the decision time plus ``wire_delay`` (2 ticks) plus the frame's duration,

   duration = bytes + bytes/8 + bytes/32 + 2 ticks (divisions rounded down),

The delay from the decision to the first preamble dibit is 2.1 to 2.6
ticks, and the duration's extra 2 ticks cover the excess. Here ``bytes`` is the
wire length in bytes: 8 of preamble and start
delimiter, ``max(length, 59) + 1`` of frame and sequence number, 4 of FCS and
12 of gap. The formula overestimates the 1.15 ticks a byte of a 100 Mb/s line.

The guard applies to the channel's winner alone (Eligibility and
selection). While the winner does not fit before the next window that is
not shuffling, no frame starts on the channel, even one that would fit. A
schedule must therefore leave, before every such window, an open stretch
of at least ``wire_delay`` plus the duration of a ``max_length`` frame of
every link on that channel. Otherwise a frame of such a link that wins in a
shorter stretch holds the channel until the window has passed.

Eligibility and selection
-------------------------

A link's frames are queued in arrival order. A frame becomes eligible when
the time reaches the link's next eligible time, which is the time at which
the link's previous frame was granted on its last channel, plus the BAG (it
is seen within one tick). A
link's first frame after reset, or after the link has been idle for longer
than its BAG, is eligible at once.

Up to ``ENTRIES`` (24) links compete at once, each with its head frame. For
every free channel, the winner is the eligible head frame pending on that
channel with the highest priority, then the oldest eligible time, then the
lowest link index. The winner is granted when it passes the guard of Time
and windows. A frame's eligible time is its link's next eligible time, also
when the frame arrives after that time. Its age is the time base less its
eligible time, modulo 2^24, and an age of 2^23 ticks or more counts as
2^23-1. Ages follow the time base, so a load of the time base changes the
age of the frames already waiting. A channel is free when it has finished
sending its last frame and its gap, and it is open. A frame for both
channels is granted on each channel as that channel frees, and both copies
carry the same sequence number.

More links than entries wait in a backlog. A waiting link replaces an entry
when it ranks above it, in this order of keys: eligible, pending on a free
channel, priority. The replaced link keeps its pending copies and returns
to the backlog. The backlog scan offers the waiting links in turn, starting
after the link offered last. One offer takes at most 32 core cycles
(278.2 ns) while the state pipeline and the link SRAM have no other work
than the scan and the scrub. With ``n`` links waiting, a link that ranks
above an entry therefore replaces it within ``n`` + 1 offers, and entries
that fall free are filled from the backlog within the same time. Every
other operation in the state pipeline delays a load by one cycle, or by
up to four cycles when it is on the loaded link, and every other access
to the link SRAM delays the length read by one cycle.

When a window end frees a channel, the first word of the frame granted there
reaches the channel's transmit FIFO at most seven core cycles after the end.

Time to a grant
~~~~~~~~~~~~~~~

A frame whose BAG has passed is granted at most 47 core cycles (408.7 ns)
after ingress takes its end entry from the host FIFO, while the core holds
no other frame and the channel is free and open, with the frame fitting
before the next window. The bound includes the cycles in which gated unit
groups wake. Counted from the ``io_clk`` edge that takes the end word, with
the first row below, the bound is one ``io_clk`` cycle and 52 core cycles
(472.1 ns).

=========================================================== ==================================
step                                                        at most
=========================================================== ==================================
``io_clk`` edge that takes the end word to its entry taken  1 ``io_clk`` and 5 core, 63.5 ns
end entry to the command at the queue manager               6
command carried out, link in the backlog                    4
scan, load, length read and offer to the array              17
offer to the new entry                                      7
selection, end time and grant                               6
a scan that misses its start group                          3
a scrub of the link ahead of the enqueue or the load        4
total from the end entry                                    47
=========================================================== ==================================

The first row counts one ``io_clk`` cycle from the input register to the
FIFO write, the first core edge after the write, the second and third
stages of the pointer synchronizer, the ingress group's enable register and
the edge that takes the entry. It assumes that the first synchronizer stage
takes the new pointer at the first edge.

After an ``io_rst_n`` release, a channel on which a frame waits is granted
again at most 49 ``io_clk`` cycles and 4 core cycles (1014.8 ns) after the
release, once its cut frame has been completed (Resets). The serializer
leaves reset on the second ``io_clk`` edge and sends a gap of 47 cycles
before it reports idle. The idle level then crosses a two-stage
synchronizer, sets ``channel_free`` and lets the grant be registered.

Window edge at the pins
-----------------------

The seven-cycle bound shows at the pins only together with the paths on
either side of it. A window edge is taken here as it is seen from outside:
the rising edge of ``cycle_start`` plus the window's end in ticks. A frame
waits at the edge when it was admitted, its link's BAG has passed, the
channel has sent its previous frame and gap, and every frame that waits for
the channel ends before the next window (Time and windows). After every such
edge, ``tx_en`` of the channel rises at a rising edge of ``io_clk`` no later
than the sum below, on a schedule that the chip can read in time.

The chip must have read the schedule as far as the channel's next window
after the ending one that does not shuffle, and it reads a window in at most
five core cycles. Take the windows of the schedule, of either channel, that
follow the channel's window before the ending one, up to and including that
blocking window. Let n be their number, m the number of them that start
before the ending window, and j the number that start while the ending
window lasts. The bound holds when the ending window ends at least
5(n + m + 3) core cycles after the start of the channel's window before it,
lasts at least 5(j + 1) core cycles, and lies in the same cluster cycle as
the blocking window, with no schedule write in between. On a denser schedule
the frame starts once the chip has read that far, later than the sum below,
so there the chip misses the seven-cycle limit of the Specification (Window
edge path).

================================================= ============================================
step                                              at most
================================================= ============================================
``cycle_start`` rise to the chip's window edge    3 core cycles
window edge to the first word in the FIFO         7 core cycles
FIFO write to the first ``io_clk`` edge after it  1 ``io_clk`` cycle
pointer synchronizer and its third stage          3 ``io_clk`` cycles
serializer clock enable                           1 ``io_clk`` cycle
serializer leaves its idle state                  1 ``io_clk`` cycle
``tx_en`` output register                         1 ``io_clk`` cycle
total                                             10 core and 6 ``io_clk`` cycles, 206.95 ns
================================================= ============================================

The chip sees the synchronized ``cycle_start`` edge in the third core cycle
after the rise at the latest. It counts the cycle from the start of the tick
in which it sees the edge, which can lie up to seven cycles earlier, so its
window edges fall between five core cycles before and three after the host's.
The serializer's clock is gated while the channel idles, and its enable
register wakes one cycle after the FIFO shows a word. The figures assume
that the FIFO's first synchronizer stage takes the new pointer at the first
edge. In silicon it can resolve one cycle later, and the pads add their
clock-to-output delay.

On the wire
-----------

Each frame is sent as: seven bytes 0x55, one byte 0xD5, the frame bytes, zero
bytes up to a total of 59 frame and pad bytes, the sequence number byte, and
the FCS (IEEE 802.3 CRC-32 over frame, pad and sequence number, sent low byte
first). Each byte is sent as four dibits, bits 1:0 first. ``tx_en`` is high
from the first preamble dibit to the last FCS dibit. At least 12 bytes (48
``io_clk`` cycles) of gap follow every frame.

A link's sequence number is 0 for its first frame after a core reset, then
counts 1 to 255 and wraps to 1.

Resets
------

Each reset asserts asynchronously and releases through a two-stage
synchronizer in its own domain. ``test_mode`` bypasses both synchronizers.

=========================== ===============================================================================
event                       outcome
=========================== ===============================================================================
``core_rst_n`` low          core state cleared, configuration and schedule lost
``core_rst_n`` released     512-cycle initialization, then configuration must be rewritten
``io_rst_n`` low            host and RMII sides cleared
either reset low            ``host_ready`` low at once, asynchronously to ``io_clk``, frame on the wire cut
either reset released       ``host_ready`` stays low until both domains run and the core has initialized
=========================== ===============================================================================

An ``io_rst_n`` drops ``tx_en`` at once, and a ``core_rst_n`` within three
``io_clk`` cycles. A cut frame gets no FCS. After the reset, the channel sends
nothing until the next whole frame. An ``io_rst_n`` loses the frame that
each channel holds or has been granted when the core sees the reset,
whether or not it has reached the wire. Such a frame counts as sent, and
its pages are freed. A reset of one domain flushes the FIFOs between the
domains on both sides, and the other domain drops the packet or frame that
it had open. Each reset must be held low for
at least four cycles of the slower clock (80 ns at 50 MHz) after both clocks
run. After ``io_rst_n`` is released, with the core initialized, ``host_ready``
rises on the fifth rising edge of ``io_clk``, and a word can be taken on the
first edge at which it is high.

Where requests meet
-------------------

=============================================== ==================================================================================
case                                            outcome
=============================================== ==================================================================================
A and B read the same buffer bank               same row: one access serves both; else A first, B next cycle
read and ingress write to one bank              read first, write held in the bank's posted-write register
state read and state write to one link          the read waits until the write is done (no forwarding)
two operations on one link in the pipeline      issued in arrival order, second waits for the first's write
grant, completion and backlog load in a cycle   grant and completion first, then enqueue, load, scrub
configuration write to a link in use            applies to later offers, an offered frame keeps its offer (Link configuration word)
two windows overlap on one channel              the channel is closed over their union
schedule written while enabled                  takes effect from the next ``cycle_start``
``cycle_start`` during a window                 the window ends, the new cycle's windows apply
host FIFO full                                  ``host_ready`` low
transmit FIFO full                              the transmit unit waits, the wire is not affected
equal priority and eligible time                lower link index wins
=============================================== ==================================================================================
