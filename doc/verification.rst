Verification
============

The top-level testbench (``egr_tb``) drives ``egr_chip`` at its pins and checks
everything that leaves it against a transaction-level reference model. It does
not look inside the chip, so the same bench runs on the RTL and on both
netlists. The model and its scoreboard are a SystemVerilog package
(``egr_model``), and the two RMII receivers are one module instantiated for A
and B.
Everything the bench expects comes from the Interface note.

Bench
-----

``core_clk`` runs at the period given by ``+period_ns`` and ``io_clk`` at 20 ns,
except in the capacity run. The simulator rounds each half period to 1 ps,
so 8.695 ns runs as 8.696 ns, and the bench takes a tick as eight rounded
periods, as the time base counts them. Both resets fall 1 ns after time zero
and are held for the shortest length that the Interface note allows (four
cycles of the slower clock once both clocks run), so every run starts with a
minimum-length reset from whatever state the simulator chose. No output is judged before that
reset ends and the core has finished its initialization.

The host driver presents words on the falling edge of ``io_clk`` and reads
``host_ready`` there, which is the value that the next rising edge samples. A
word counts as taken on a rising edge at which ``host_valid`` and
``host_ready`` were both high and no reset was low. Taken words go through the
model of the framing rules; each completed packet either updates the model's
configuration (link 511) or becomes a frame record with its static outcome.

Each data frame carries a 32-bit tag in bytes 0 to 3, the link's identifier in
bytes 4 and 5, and a pattern derived from the tag. The receivers sample
``tx_en`` and ``txd`` on the falling edge and assemble bytes from dibits, bits
1:0 first. A frame on the wire is matched to its record by the tag.

A watchdog ends a run that is still going after a time set per run. The last
line is ``BENCH PASS`` only when the scoreboard has counted no error.

Checks on every run
-------------------

* The wire image is exact: preamble, start delimiter, frame, zero pad to 59
  bytes, sequence number and FCS. A frame that does not end in a valid FCS is
  an error unless a reset was asserted while it was on the wire, and a cut
  frame must not end in a valid FCS. Up to its sequence number, a cut frame
  must match its own frame in every byte and in the dibits of a last byte
  left incomplete.
* At least 48 ``io_clk`` cycles of gap precede every whole frame.
* Frames of one link appear in the order of their end words, each once on
  every channel of the link and on no other. Both copies of a two-channel
  frame carry the same sequence number.
* Sequence numbers start at 0 after a core reset and then count 1 to 255,
  wrapping to 1. The received number also tells how many frames the chip
  admitted between two frames seen, which resolves outcomes that depend on
  timing.
* A frame that the framing rules drop never appears; a frame that the bench
  marks as admitted must appear before the run ends.
* A frame is admitted only while fewer than ``credit`` earlier frames of its
  link could still be held, and dropped only while ``credit`` of them could be.
* A frame starts no earlier than ``BAG - 1`` ticks after the last copy of the
  link's previous frame started.
* No frame starts on a channel while a window closes it, and a frame that
  starts before a window that is not shuffling ends, gap included, before the
  window starts. A frame that starts within the decision-to-wire delay after
  a window's start may have been decided on either side of it, so it breaks
  one rule or the other unless it fits. A ``cycle_start`` that comes while a
  blocking window closes the channel leaves it closed until the chip sees
  the rise, so a decision after that window was known must also fit before
  the new cycle's windows.
* ``host_ready`` is low 3 ns after either reset falls, at any phase of
  ``io_clk``, and does not change while a reset is low. It is low at every
  rising ``io_clk`` edge while either reset is low and for 512 core cycles
  after ``core_rst_n`` rises. After ``io_rst_n``
  rises with the core initialized, it is low after the first four rising
  edges and high after the fifth. ``tx_en`` falls at once on ``io_rst_n`` and
  within three ``io_clk`` cycles of ``core_rst_n``. ``scan_out`` stays low.

The bench takes the delay from a start decision to the first preamble dibit
from the Interface note and uses it for window positions, BAG spacing and
starts at a window end. The pins do not show the other latencies, so the
bench allows the following. They only widen the set of outcomes that it
accepts.

================================== ====================== ===============================================
allowance                          value                  used for
================================== ====================== ===============================================
end word taken to admission        3 us                   credit bounds, frames near a reset
``cycle_start`` synchronizer       3 core cycles          window positions
decision within its tick           1 tick                 end of a frame before a blocking window
receiver sampling                  1 ``io_clk`` cycle     every time taken from the wire
================================== ====================== ===============================================

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 16

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - 38 links (12 A only, 12 B only, 14 on both), host at line rate for
       400 us, then a drain. Link 7 is on both channels at priority 7.
     - Every frame. Both channels busy at least 80% of the time. Link 7
       waits on each channel no longer than the longest frame plus 5 us.
     - R3, full-load activity for power
   * - ``quarter``
     - 8 links, host presenting a word every fourth cycle, BAG set so that
       each channel is busy about a quarter of the time, 500 us.
     - Every frame. Each channel busy 15% to 40% of the time.
     - R7, quarter-load activity
   * - ``idle``
     - Schedule enabled with three windows, ``cycle_start`` every cycle,
       no traffic, 300 us.
     - Nothing on the wire, ``host_ready`` high.
     - idle activity
   * - ``capacity``
     - ``io_clk`` at 4.348 ns, 52-byte frames back to back over eight links,
       then to a link without credit, a disabled link, a link whose credit
       is held behind a closed A, and one link with credit 63 and a BAG of
       one tick. Then 270 frames on one two-channel link. Shortest frames at
       the host's full rate to two two-channel links for 200 us, link writes
       right behind frames, bursts of 17- to 24-byte frames on one link,
       frames of 1 to 12 pages for 150 us, then a page fill.
     - Prints ``FIGURE core_cycles_per_frame`` for the eight links, and the
       same figure for each of the other streams, each over 1024 frames
       taken after the first 64. Every stream must take at most 8 core
       cycles a frame (below). Every frame, with the sequence number
       wrapping from 255 to 1. The page fill takes exactly 512 pages.
     - throughput figure, event queue, page fill, command order
   * - ``config``
     - An unwritten link, ops 0 and 5 to 15 carrying writes, index bits above
       the tables, two writes to a link in one packet, the low half alone, a
       lone low word, packets that end before word 2, registers 3, 7 and
       0xFFFF, a write that disables a link while its frame is on the wire,
       ``time_load``.
     - Frames admitted or dropped as the model says. A window from schedule
       entries written through high index bits holds a frame. A long BAG
       ends early after ``time_load``.
     - configuration commands
   * - ``policer``
     - Runts, lengths at both limits, over 24 pages, a missing end, an end
       without a start, identifier, disabled link, no channel, zero credit,
       credit 3 behind a 1,000,000-tick BAG, then a buffer fill.
     - Each outcome, and a fill that takes exactly 512 pages.
     - R9
   * - ``windows``
     - Block, shuffle and overlapping windows under traffic, a predicted
       second cycle, ``cycle_start`` inside a window, a schedule written
       while enabled, ``cycle_length`` of 0, directed cases. Then
       ``cycle_start`` just after the predicted start and inside window 0.
     - Window rules on every frame. A frame that would cross the next window
       by one tick is held, one that fits goes at the window end. A frame
       that would run through a shuffling window into a blocking one waits
       for the end of both, and one that ends before the blocking window
       starts at once. A frame that would run into a blocking window behind
       two or six shuffling windows waits for its end, also in the second
       predicted cycle without ``cycle_start``. A frame
       near the end of a cycle waits for the next cycle's first window. B sends
       while the A winner is blocked. A and B start at one window end under
       full ingress within the decision-to-wire delay. Order by priority,
       then oldest eligible time, then lowest link index. A schedule write
       applies from the next cycle start. The window edge bound at every
       window end with a frame waiting (below), also at the schedule density
       that the bound needs, with entries of either channel around the edge.
       No frame starts in or runs into the window that a ``cycle_start``
       ends or brings.
     - R3, R4, window edge path
   * - ``resets``
     - Each reset alone and both, at the minimum length and at 1 us, in
       mid-frame and mid-packet. A host frame left open with the FIFO empty,
       on an A-only and a two-channel link.
       Resets swept over 8 core cycles after an end word and over 6
       ``io_clk`` cycles after ``tx_en`` rises. Core resets over the io
       cycles in which the serializer takes a frame's second word, and io
       resets over the time in which an end word or a command word waits
       in the host FIFO. Io resets around the edge at which a waiting frame
       is granted, after a gap and at a window end. A core reset while a
       lone configuration descriptor waits in ``host_rx`` for its pair. A
       core reset with both channels closed. A buffer fill.
     - Cut frames without FCS, then only whole frames. A packet held on the
       bus through the reset is taken in the first cycle after it. No
       truncated frame. The rest of a packet cut by a core reset does not
       configure its link. A link write cut by an io reset leaves the old
       word or the new one. The schedule is lost with the core reset. No
       page is lost.
     - R5, reset rules
   * - ``wrap``
     - Time loaded 2000 ticks before the wrap, a 128 ms BAG, a 300-tick BAG
       streaming through the wrap, a link idle past half the range. Then 24
       time loads, each just before a frame of a stream is decided. Then a
       load of 2^23 + 400 ticks while a frame waits for a closed A, and two
       rounds of the same load with every entry waiting. Then a load 3966
       ticks back while a frame waits for a window.
     - The long BAG holds across the wrap and ends within 20 ticks of its
       time. The stream keeps its BAG. The idle link sends at once. Every
       frame of the loaded stream starts within the decision-to-wire delay
       and a tick of the previous gap. The frame that waited across the load
       starts before a frame that became eligible after it. Frames aged by
       the load start in the order of their link indices. The load leaves
       the window where it was.
     - R1, time loads
   * - ``same_link``
     - New frames timed at 50 offsets against the release of a link's head,
       bursts of three on one link, credit 1 and 2. Then 40 rounds of window
       ends one tick apart on A and B, with runts streaming to the B link.
       Then a buffer fill.
     - No frame lost or repeated, sequence numbers and credit kept, no page
       lost.
     - R2
   * - ``backlog``
     - 36 links at priority 0 to 2 saturating both channels. 40 links holding
       frames that are not eligible. A closed for 174 us with 36 A-only
       links, then B-only and two-channel links. Then the selection order
       cases below.
     - A priority-7 link starts within two frames. A newly eligible link in
       the backlog starts within one frame. B keeps sending while A is
       closed, and two-channel copies are not repeated after displacement.
       Selection order.
     - R10, displacement, selection order
   * - ``displace``
     - 60 two-channel links at one priority, one minimum-length frame each,
       B closed for 500 us. The same links at priorities 0 to 5 with A
       closed for 400 us, and a priority-7 two-channel frame 240 us into
       the window. Then the lowest-entry sweep and a buffer fill.
     - Every copy once on each channel. The open channel idles less than
       20 us at a time while frames wait for it. The priority-7 frame
       starts on B within 29.9 us of its end word. The lowest-ranked entry
       is the one replaced, in every place. No page is lost.
     - R10, displacement of partly granted entries

The run ``density_miss`` is not in the bench list, so neither the bench check
nor CI runs it. It holds the schedules of Open items, with every check of the
bench, and is run by hand.

The bench check takes twelve runs at most, so the cases of the window guard
at a cycle start and at a time load run inside ``windows`` and ``wrap``.
Each of them also runs alone as ``restart_late``, ``restart_early`` or
``load_wait`` (Directed cases), in under 1.5 seconds each. On the RTL
before the window guard change, ``restart_late`` fails at one of its eight
cycle starts, ``restart_early`` at four of its five early rises, on both
channels, and ``load_wait`` at its load. ``windows`` and ``wrap`` fail with
them, and ``windows`` also at its first ``cycle_start`` inside a window.

Besides ``+period_ns``, the bench reads ``+test``, ``+seed``, ``+trace``
(which prints host words and frames) and ``+edge_bound_ns``, which replaces
the window edge bound and serves only to show that check failing. Together
the runs took 45.4 seconds on the RTL in the bench check of closure run 11
(fc53910), the longest (``windows``) 18.5 seconds, on a machine that also
ran the flow.

The RTL assertion ``guard_current_when_open`` in each window tracker holds
that an open channel with a valid guard compares against the guard start
of its own cycle, not one still being summed. On a copy of fc53910 whose
``window_closed`` leaves out the two cycles of the sum, the assertion
stops ``windows``, ``restart_late``, ``restart_early`` and ``load_wait``.

Directed cases
--------------

* ``windows``: a frame released at a window end whose end, counting the
  2-tick decision-to-wire delay and its gap, would cross the next blocking
  window's start by one tick is held until that window ends.
* ``windows``: with ``cycle_length`` at 1000 ticks, a frame released near the
  end of a cycle that would run 20 ticks into the next cycle's first window
  is held until that window ends, although the next ``cycle_start`` never
  arrives.
* ``windows``: with ``cycle_length`` at 0, window 0 closes A from 1000 to
  1100 ticks and shuffles, and window 1 closes A from 1200 to 1300 ticks and
  blocks. A 1400-byte frame (1649 ticks) arrives 20 ticks into the cycle.
  From any start before window 0 it would end inside window 1, so it must
  not start before 1300 ticks, less a tick for the decision.
* ``windows``: window 0 closes A from 600 to 800 ticks and shuffles, and a
  600-byte frame (724 ticks) that arrives 20 ticks into the cycle would run
  into it. The frame must start before 600 ticks when window 1 blocks A from
  2500 to 2600 ticks, and also when window 0 is the last window with a
  ``cycle_length`` of 0. A 1513-byte frame that arrives at 1000 ticks in the
  first schedule would run into window 1 and must not start before 2600
  ticks, less a tick. With ``cycle_length`` at 1500 ticks, window 0 blocking
  A from 50 to 100 ticks and window 1 shuffling from 700 to 800 ticks, the
  600-byte frame arrives at 150 ticks, ends before window 0 of the predicted
  cycle and must start before 700 ticks.
* ``windows``: with ``cycle_length`` at 0, window 0 blocks A from 300
  ticks for 2 or 6 ticks, 8, 40 or 120 shuffling windows of 10 ticks close
  A every 30 ticks from 1200 ticks, and a blocking window starts at 5000
  ticks. A 1513-byte frame to an A-only link with a BAG of 1 arrives 5 ticks
  into the cycle and waits for the end of window 0, from where it fits
  before 5000 ticks. ``tx_en`` on A must rise within the window edge bound
  of that end, and the frame must end with its gap before 5000 ticks.
* ``windows``: with ``cycle_length`` at 0, window 0 blocks A from 300 to 302
  ticks, 2 or 6 shuffling windows of 10 ticks close A every 30 ticks from
  1000 ticks, and a blocking window closes A from 1200 to 1300 ticks. A
  1513-byte frame to an A-only link arrives 5 ticks into the cycle. From the
  end of window 0, or from any later start before 1200 ticks, it would run
  into the blocking window, so it must not start before 1300 ticks, less a
  tick. ``tx_en`` on A must then rise within the window edge bound of 1300
  ticks.
* ``windows``: with ``cycle_length`` at 0, window 0 closes A and B from 400
  to 402 ticks. Window 1 closes A for one tick from 5, 6 or 4 ticks later,
  two shuffling windows close A 30 and 60 ticks after its start, a blocking
  window closes A from 2400 ticks, and B's next window follows at 2600
  ticks. Four windows run from window 1 to the blocking one, so the density
  of the Interface note needs window 1 to end 35 core cycles after window 0
  starts, which a spacing of 4 ticks (40 core cycles with window 1) meets.
  Because B's next window comes after all of them, the chip steps through
  the same entries for B while it reads ahead for A. A 1513-byte frame to an
  A-only link arrives 5 ticks into the cycle and waits for the end of
  window 1, from where it fits before 2400 ticks. At each spacing,
  ``tx_en`` on A must rise within the window edge bound of that end.
* ``windows``: the previous schedule at a spacing of 8 or 5 ticks, with the
  two shuffling windows lasting 10 ticks and B's next window at 3500 ticks,
  and with more entries that the chip walks around the edge. Either 20 or 10
  shuffling windows of A (20 only at a spacing of 8) follow the blocking
  window, 2 ticks long every 30 ticks from 2600 ticks, or three shuffling
  windows of B, 2 ticks long every 4 ticks, start 2 ticks after the end of
  window 1. Each of these five schedules also runs with the frame on a
  B-only link and the roles of A and B swapped. The chip starts its schedule
  reads when it sees ``cycle_start``, while window ends fall on ticks, so
  every case runs with ``cycle_start`` in each of the eight core cycles of a
  tick. The three windows of the other channel count towards the density,
  which then needs 50 core cycles, so at a spacing of 5 ticks the run only
  prints the time and the frame must end with its gap before 2400 ticks.
  In the other 64 runs ``tx_en`` must rise within the window edge bound of
  the end of window 1.
* ``windows``: with ``cycle_length`` at 3000 ticks and one ``cycle_start``,
  shuffling windows close A and B from 100 to 420, 450 to 460 and 480 to 490
  ticks, and the only blocking window closes both from 1000 to 1002 ticks.
  In the second predicted cycle, 1513-byte frames to an A-only and a B-only
  link arrive at 110 ticks and would run into the blocking window from any
  start before it, so neither may start before 1002 ticks, less a tick, and
  ``tx_en`` on each channel must rise within the window edge bound of that
  end. The chip reads ahead no further than the end of the predicted cycle,
  so it can read this blocking window only after the first predicted cycle
  has started.
* ``windows`` (alone ``restart_late``): window 0 closes A and B for the
  first 2500 ticks of a 3000-tick cycle. Links 110 (A, priority 2), 111 (B,
  priority 3) and 112 (both, priority 1) with a BAG of one tick keep two
  frames of 17 to 100 bytes queued, so the open stretch fills and a frame
  that does not fit waits at every cycle end. Four times, ``cycle_start``
  rises two core cycles after the start that the previous rise predicts,
  and the next rise follows exactly 3000 ticks later. Each late rise moves
  the rise by two core cycles within a tick, so in some cycles the chip
  sees it a few core cycles after its own predicted start. The waiting
  frame must not start until window 0 of the new cycle ends.
* ``windows`` (alone ``restart_early``): window 0 closes A and B from 200
  to 3000 ticks of a 6000-tick cycle. After the first ``cycle_start``,
  five more rise 1324, 2423, 1147, 2302 and 2187 ticks apart, each inside
  window 0 of the cycle before. Links 90 (A), 91 (B) and 92 (both) keep
  three frames of 1000 to 1513 bytes queued. None fits in the 200 ticks
  ahead of window 0, so no frame may start from the first rise until
  3000 ticks after the last.
* ``resets``: after an ``io_rst_n`` alone while ingress holds the first 40
  bytes of a frame and the host FIFO is empty, no frame on either channel is
  cut or carries that frame's tag, and the next whole frame goes out with
  its bytes and sequence number.
* ``resets``: a configuration packet for link 83 stops after its
  descriptor, which waits in ``host_rx`` for the word that pairs with it.
  After a core reset the rest of the packet follows without a start, so
  the framing rules discard it and a frame to link 83 must be dropped.
* ``resets``: a core reset alone falls in one of 12 half ``io_clk`` steps
  around the io cycle in which the serializer takes the second word of a
  120-byte frame on B. A FIFO word cleared by the reset would leave as a
  zero dibit before the cut, so each frame is chosen with a nonzero low
  dibit in its byte 8.
* ``resets``: an io reset alone falls a quarter to 9.75 core cycles, in
  half-cycle steps, after the first core edge that follows the end word of
  a frame, and then of a packet whose one command gives link 84 a new
  identifier. A probe carrying the new identifier tells whether the write
  took effect, and a second probe carrying the old one must then be
  dropped or admitted to match.
* ``resets``: frames wait for A behind a frame on the wire, or behind a
  window that ends 40 ticks into the cycle. An io reset is swept over 24
  quarter ``io_clk`` steps, from six ``io_clk`` cycles before the gap ends
  (the frame behind it is decided before the gap ends), or from 30 ns
  before the window end. The cycle starts are placed at one core
  cycle of a tick, so the window end falls at one place against the
  bench's edge. At some step the core sees the peer reset in the cycle in
  which it registers the grant, and the run must not stop on an
  assertion.
* ``capacity``: the page fill stops with 4 to 23 pages free, and a 24-page
  frame is dropped on the way. Frames of the pages left go to a disabled
  link and to a link without channels, and a frame of exactly those pages
  right behind them must be admitted. A one-page frame after it finds no
  page. The host runs at 4.348 ns here, so the next frame needs its first
  page a few cycles after the previous end word.
* ``capacity``: short frames run back to back on links 156 and 157 for 160
  rounds. In each round a frame of link 157 is followed at once by a packet
  that writes both halves of the link's word with a new identifier. The
  frame carries the old identifier and must be admitted, or, as a probe,
  the new one and must be dropped. A frame of link 157 with a foreign
  identifier goes just ahead of it, so that its enqueue waits behind one of
  its own link.
* ``capacity``: link 158 (credit 63, BAG of one tick) takes eight bursts of
  40 frames of 17 to 24 bytes, on A alone and on both channels in turn. Each
  frame is four FIFO entries, so its end word follows the previous one by
  the four cycles that keep two enqueues of one link apart, and any other
  operation in the state pipeline leaves the next enqueue held in ingress
  behind the waiting one. Every frame must go out in order with its
  sequence number.
* ``same_link``: link 93 leaves a window on A one tick before a B link
  leaves its window on B. The completion of its three-word frame then
  reaches the event queue in the cycle in which the B link's release
  arrives, and that release waits behind enqueues of runts to its own link.
  After each round, a two-channel frame (three events) and a B frame (two
  events) bring the number of events since reset to one more than a
  multiple of four, so the next release takes slot 2 of the queue. The B
  link is 96 or 104 at random, which differ in bit 3. Every frame must go
  out in order with its sequence number.
* ``wrap``: a stream of shortest frames keeps A busy, and each time load
  lands two core cycles before the next frame is decided at the end of the
  previous gap. The load leaves the time 51 ticks short of a multiple of
  2^13, so the end time of that decision needs the carry into the upper
  bits, whose bit 3 (2^16 ticks) is 0. The next window starts 20,000 ticks
  into the cycle, so every frame fits before it.
* ``wrap``: links 200 (A) and 300 (B) are at priority 3 with a BAG of 10
  ticks. Link 200 sends one frame, and A is then closed for 2900 ticks.
  Frame X of link 200 waits for A, and 200 ticks later the time base is
  loaded 2^23 + 400 ticks ahead. Link 300 sends its first frame on B, is
  moved to A, and its next frame Y becomes eligible after the load. X has
  been eligible for longer than 2^23 ticks and must start before Y when A
  opens.
* ``wrap``: links 200 and 300 at priority 3 with a BAG of 300 ticks each
  send a frame on B, 300 ticks apart, and are moved to A, where their next
  frames arrive before their eligible times and then wait eligible for a
  closed A. The time base is loaded 50 ticks before link 300's eligible
  time, 172 ticks back, and passes it again about 500 ticks before A opens.
  Link 200's frame is then the older and must start first.
* ``wrap``: the same with the B frames 1300 ticks apart. A first load puts
  both frames more than 2^23 ticks past their eligible times, and a second,
  400 ticks before A opens, sets the time base 500 ticks after link 200's
  eligible time. Link 300's frame still counts as 2^23 - 1 ticks old and
  must start first.
* ``wrap``: 24 A-only links at priority 3 with a BAG of 10 ticks send one
  frame each, and A is then closed. Their next frames arrive one at a time,
  so each takes the lowest free entry, and the time base is then loaded
  2^23 + 400 ticks ahead. All of them count as 2^23 - 1 ticks old and must
  start in ascending link order when A opens. The links come in groups of
  four that differ only in bits 1:0, with bit 2 clear, and each group
  arrives highest link first, so that the lower links of a group are
  reordered after the higher ones. A second round moves the groups one
  entry along, and every entry but entry 0 then holds such a lower link in
  one of the rounds.
* ``wrap`` (alone ``load_wait``): window 0 closes A from 2000 to 3000
  ticks of a 6000-tick cycle, and link 22 (A, BAG of one tick) keeps three
  1513-byte frames (1780 ticks) queued. In the second cycle the frame
  before frees A about 550 ticks after the cycle start, and the next one
  does not fit before 2000 ticks and waits. At 1035 ticks the host loads
  the time base with its value of that moment less 3966 ticks. The load
  keeps the position in the cycle, so the frame must not start before 3000
  ticks, less a tick.
* ``displace``: 23 B-only links at priority 2 to 7 wait for a closed B and
  a priority-0 A-only link waits for a closed A, which fills the entries.
  A priority-1 A-only link ranks above the priority-0 link alone, so it
  must replace it and start first when A opens. The priority-0 link takes
  each of the 24 places in turn, and a core reset clears the held B frames
  after each round.

Capacity figure
---------------

Every stream of the ``capacity`` run sends 52-byte frames (eight FIFO
entries each) as fast as the host bus takes them, so ``host_ready`` falls
whenever the core takes less than one entry a cycle. The figure is the time
between the end words of frame 64 and frame 1088, in core cycles, divided
by 1024. At 4.348 ns the io clock runs at exactly twice the core clock, so
the window is known to half a core cycle. A stream fails above 8.001.

====================================== ===========================================
stream                                 frames
====================================== ===========================================
eight links (the ``FIGURE`` line)      links 120 to 127, credit 2, mostly dropped
link without credit                    link 152, credit 0, all dropped
disabled link                          link 153, all dropped
link with its credit held              link 154, credit 2, A closed, all but two
                                       dropped
one link                               link 155, credit 63, BAG 1, mostly dropped
====================================== ===========================================

Selection order
---------------

The ``backlog`` run ends with cases in which frames wait together for
channel A and must start by highest priority, then oldest eligible time,
then lowest link index.

* Tie pairs: six pairs of links start at one window end, one link on A and
  one on B, so both are released in one tick. Moved to A, their next frames
  become eligible in one tick while A is free, and the lower index must
  start first. Half of the pairs send the higher index first. A pair whose
  first frames did not start within one ``io_clk`` cycle of each other is
  not judged.
* More links than entries: 28 links are released once on B and then moved
  to A, and their next frames arrive in a shuffled order while A is closed.
  Each frame lasts longer than one pass of the backlog, so at every
  decision the entries hold the highest-ranked links.
* Arrival by rank: 48 links, six at each priority, arrive highest priority
  first while A is closed, and then lowest first.

The pins give a frame's eligible time only as an interval. It runs from
the previous start on the wire, less the decision-to-wire delay, plus the
BAG, up to the admission allowance after the end word. Two frames of one
priority are judged by eligible time only where their intervals lie more
than a tick apart.

Displacement bounds
-------------------

The ``displace`` run holds more links than entries (24) while one channel
is closed, so every entry soon holds a link whose copy on the open channel
was already granted. The open channel keeps sending only if waiting links
replace such entries. The pins do not show the backlog, so the bounds come
from its design. The backlog scan offers
one link about every 200 ns (a load through the state pipeline and the
array's answer), and takes the links in turn after the last one offered, so
a link that waits for the free channel is offered within one pass over the
backlog. The run has at most 61 links waiting. At 330 ns an offer, which
leaves room for pipeline slots taken by events, enqueues and the scrub, one
pass takes 20 us.

The idle bound is that pass, 20 us, counted on the open channel from the end
of a frame's gap to the next ``tx_en`` rise while a frame of the round has
been taken and has not started there. It is three minimum-length frames, far
below the 280 us that channel A idled when a partly granted entry could not
be replaced, and above the longest idle time measured on the RTL. The
priority-7 bound adds to one pass the 3 us admission allowance, the
minimum-length frame already on the wire with its gap (6.72 us) and the
decision-to-wire delay with receiver sampling (0.2 us), 29.9 us in all.

============================== ====================== ======================= =========
figure                         RTL before the change  RTL                     bound
============================== ====================== ======================= =========
longest idle on A, B closed    279.6 us               0.7 to 1.3 us           20 us
longest idle on B, A closed    179.7 us               1.7 to 6.6 us           20 us
priority-7 frame to B start    167.2 to 181.0 us      9.5 to 10.4 us          29.9 us
============================== ====================== ======================= =========

Both columns give the range over seeds 1 to 3. On the RTL before the change
32 frames, one for each entry, go on the open channel, which then idles until
the window ends, so the run fails all three bounds.

Window edge bound
-----------------

The ``windows`` run holds the first ``tx_en`` after each window end to the
bound of the Interface note ("Window edge at the pins"), 206.95 ns. The
receiver samples on the falling edge, half an ``io_clk`` cycle after
``tx_en`` is launched, so the bench allows 216.9 ns (10.85 ``io_clk``
cycles) from the window end that it computes from its own ``cycle_start``
and schedule to the first sample with ``tx_en`` high.

At the end of the run the scoreboard goes through each channel's windows,
joining those that overlap, and judges a window end when the pins show that
a frame waits there:

* The window was not cut short by a cycle start or by the schedule being
  turned off.
* No frame on the channel ends, gap included, later than a tick before the
  edge.
* Some link's head frame is pending on the channel and was surely admitted
  and eligible two ticks before the edge. Its end word was taken at least
  3 us before, and its BAG had passed since the previous frame of the link
  started.
* No other head frame can turn eligible between two ticks before the edge
  and the end of the bound. Such a frame enters the array late and can move
  the decision by a few cycles.
* No more links hold frames than there are entries.
* The longest frame that waits, with the 2-tick wire delay and two ticks of
  margin, ends before the first window after the edge that does not
  shuffle, however many shuffling windows come first, and before the first
  cycle that the bench did not predict. A window counts where the chip held
  it at the edge. That is from the cycle start that brought it, and, when a
  later cycle start, schedule write or core reset took it off before it
  began, up to the 3 us admission allowance after that.
* The schedule has the density that the bound needs (Interface, "Window
  edge at the pins"), counted over the windows that the chip held at the
  edge. A window of both channels counts once. For the channel's first
  window of a cycle, the cycle start takes the place of the window before
  it, one tick and the ``cycle_start`` synchronizer after its rise. A
  blocking window in a later cycle leaves the edge out. Where the channel
  has no blocking window left before the first cycle that the bench did
  not predict, the count runs to the last window of the edge's cycle.

An edge that meets all of these and shows no ``tx_en`` within the bound is an
error, and so is a run in which no edge was judged. The run prints one line
with the worst value. With the bench of d10ea6c (built by ``signoff run --only
bench``) it reads::

   run windows: window edge to tx_en: worst 10.06 io cycles (201.2 ns) over 92 edges, bound 10.85 io cycles (217.0 ns)

In the bench check of closure run 11 (bench of 1d8dc77, RTL of fc53910) it
reads::

   run windows: window edge to tx_en: worst 10.22 io cycles (204.3 ns) over 92 edges, bound 10.85 io cycles (217.0 ns)

The 16 density cases below the limit are not judged and each prints its own
line, for example::

   run windows: window end 5 ticks after the window before it, window 1 of 1 tick, 2 shuffling windows of 10 ticks ahead of the blocking one, 3 shuffling windows of B after it, cycle start in core cycle 2 of a tick: tx_en on A rose 201.4 ns after it, not judged

The run also judges two window ends at
which A and B start together, so that B's first word waits a cycle for bank 0.

The check was shown failing on the bench that ``signoff run
signoff/egr_chip.toml --only bench`` builds from 0769e0b, with the bound
tightened to 180 ns. From the project's root::

   build/signoff/egr_chip/bench/obj/bench +verilator+seed+1 +test=windows +period_ns=8.695 +edge_bound_ns=180

Eighteen of the 90 edges fail, and so do directed cases in their own
checks. The run ends::

   ERROR 16336145.0 ns: channel B: window end at 11911743.8 ns with a frame waiting, tx_en rose 201.2 ns later, bound 180.0 ns
   run windows: window edge to tx_en: worst 10.06 io cycles (201.2 ns) over 90 edges, bound 9.00 io cycles (180.0 ns)
   run windows: 46 errors
   BENCH FAIL

With the bound at 150 ns, the density case at 4 ticks fails with ``tx_en``
157.8 ns after its window end, and the 16 cases below the limit still
only print their times.

Clock-gating bench
------------------

The idle power figure rests on the core root gates staying shut, but their
enables show at no pin, so ``egr_tb`` cannot see a gate that opens for no
work. A second top, ``egr_gating_tb``, instantiates ``egr_tb`` unchanged with
``+test=idle`` and binds a probe to every ``sg13g2_slgcp_1``. The probe
samples the cell's ``GATE`` pin, which is the group's enable register
(``u_core.u_clock_ctrl.group_enable_*``), on each rising edge of its clock.
It finds its group from the instance name (``u_gate_ingress`` and so on), so
the bench runs on the RTL and on the flat netlists that the mutant check
builds. Because it looks inside the chip it runs on the RTL only. Sign-off
takes it as an extra bench, whose catches count for the mutant and coverage
checks but not for the bench check or at a release.

The window opens at the first core edge of the idle run's steady phase, 5 us
after the configuration packet has been taken, and lasts 32,768 core cycles,
one full pass of the scrub (Specification, "Time base and BAG"). At every
edge the probe counts the cycles with the enable high among the last 64. An
unknown enable counts as high. The first count over the group's bound is a
scoreboard error, so the run ends with ``BENCH FAIL``. The run also fails
when a group's gate is not found or its window has not closed by the end of
the idle run.

The bounds come from the Clock gating sections of the Specification and the
Microarchitecture note. Each enable register loads its group's ``busy``
OR'd with every ``valid`` into the group. With no traffic no group receives
a ``valid``, and the only work left is the scrub in the ingress group.

========= ============== ============ ======================================================
group     bound in any   bound over   reason
          64 cycles      the window
========= ============== ============ ======================================================
ingress   6              3,072        the scrub, once every 64 cycles: ``busy`` from the
                                      cycle before its issue to its state write four
                                      cycles after it, and the enable one cycle later
queue     0              0            no command, page request or frame walk
buffer    0              0            no host word, page write or frame read
array     0              0            no offer, entry or grant
txa, txb  0              0            no grant
========= ============== ============ ======================================================

On the RTL the run measures exactly the bounds: ingress open 3,072 of
32,768 cycles and at most 6 in any 64, every other group 0. Two mutants of
the wake logic, which ``egr_tb`` cannot catch, fail it in the mutant runs:

======================================== ===================================== ===================
mutant                                   enables over the window               first error
======================================== ===================================== ===================
``array_busy`` held high in              array 32,768 (64 in 64)               array, 1 in 64
``array_wake``
``tick_wake`` condition held high        ingress 6,656 (13 in 64), queue,      ingress, 7 in 64,
                                         buffer, array, txa, txb 4,096         and every other
                                         each (8 in 64)                        group, 1 in 64
======================================== ===================================== ===================

Readings of the Interface note
------------------------------

Where the note leaves a question open, the bench takes the reading below.

* *Does ``host_ready`` fall at once on ``core_rst_n``, which is asynchronous
  to ``io_clk``?* Yes, within 3 ns for the pads, for either reset. No rising
  edge with either reset low takes a word.
* *Does the gap follow a cut frame?* Not checked after a reset.
* *Is a whole frame whose last dibit leaves just before a core reset one of
  the old frames that the reset discards?* No. The receiver closes a frame
  one sample after its last dibit, so a core reset asserted in that sample
  finds the frame already sent. Its bytes up to the sequence number are
  checked; the sequence number is not, since the reset clears it.
* *Until when does a link "hold" a frame for its credit?* Either until the
  frame is granted on its last channel or until it has been sent. The bench
  accepts both.
* *What is the eligible time of a frame that arrives after its link's
  eligible time?* Either the link's eligible time or the arrival. Ordering
  is checked only where both give the same order.
* *Does "before the window starts" allow an end exactly at the start?* The
  bench leaves a tick of margin on both sides of that case. Since the
  decision may fall anywhere in its tick, a frame may end up to a tick after
  the window's nominal start as seen from ``cycle_start``.
* *Which register numbers does "index bits above the table size" cover?*
  Registers 3, 7 and 0xFFFF are ignored under either reading. Other numbers
  with bits above bit 1 are not tested.
* *What does ``time_load`` do to a link's idle time?* The bench lets the time
  base pass the link's eligible time and then waits 36,000 core cycles, one
  full sweep of the scrub, before a jump of more than half the range. The
  link is then eligible at once.
* *Does a frame to a link that accepts nothing hold pages until its end?*
  No. The open operation refuses a link that is disabled or has no channel
  bit (Microarchitecture, State pipeline), so the frame holds at most the
  pages written before that answer, and a frame right behind it finds the
  rest.
* *What is a minimum-length frame for the capacity figure?* A 52-byte
  frame, which is padded to the shortest wire frame and fills eight 64-bit
  words with its descriptor.

What is not checked
-------------------

* The seven-cycle window-edge bound by itself. The pins show it only inside
  the sum of the Interface note, which adds the ``cycle_start`` synchronizer
  and the FIFO crossing, so a first word one core cycle late passes unless
  those paths take their longest as well. Window ends at which a frame may
  be turning eligible are not judged.
* Other latencies inside the chip, beyond what the decision-to-wire delay
  shows at the pins.
* The window edge bound at the density limit on schedules other than those
  of the directed cases, or across a predicted cycle start. Schedules
  denser than the limit are measured in the pending run ``density_miss``,
  and the ``windows`` run only prints their times.
* Changes of channels, priority or BAG while a link has frames queued.
* Windows that run past ``cycle_length`` into the next cycle, and
  ``cycle_start`` pulses shorter than two core cycles.
* Frames of 1514 to 1536 bytes on a link whose maximum is set above 1513.
* Scan and ``test_mode``, apart from ``scan_out`` staying low.
* ``txd`` while ``tx_en`` is low.

Mutants and coverage
--------------------

A ``signoff run --only lock,design,bench,coverage,mutants`` on 7f14993,
the RTL with the grant bookkeeping a cycle after the decision, caught 28 of
the 30 mutants drawn over all modules and 18 of the 20 drawn in control
logic, with the same four survivors as on b326074 and 66b7aba. ``egr_tb``
alone caught 27 and 17 of them, and the gating bench added the wake
mutants. The second ``wrap``
round catches a link bit lost in the reorder of entry 19, and the one-link
bursts of ``capacity`` catch a cut flag stuck on the second enqueue
register. Coverage over the twelve runs of ``egr_tb`` is 99.2% of lines and
98.5% of branches in the same run on 7f14993, with no exclusion. The
sign-off of closure run 10 (1957a0d) drew its own mutants and left the
same four survivors (93.3% of all and 90.0% in control, 90.0% and 85.0% by
``egr_tb`` alone), with the same coverage. The survivors change nothing
that the pins show in a way the Interface note defines:

=============================== ==============================================================
survivor                        effect
=============================== ==============================================================
core reset bypass held off      in test mode the core leaves reset two cycles later, a
                                latency that the pins do not define
``time_end_carried`` bit 3      an end time 2^16 ticks late after a ``time_load``, until
                                ``time_end_carried`` loads again in the seventh cycle of
                                the tick, since the time base copies load only on a
                                change. A decision in those cycles holds the frame until
                                then. The ``wrap`` loads reach it before 24 decisions, and
                                each such frame starts a few core cycles later: made by
                                hand in a copy of the RTL of 1957a0d, with the RTL's own
                                assertion on ``time_end_carried`` taken out, the mutant
                                passes ``wrap`` in 278,837 core cycles against 278,676.
                                The Interface note bounds no start after a gap that
                                closely. With the assertion in, the RTL bench stops at
                                the first such load.
``l4 == link`` held low         an enqueue issued while its link's write is in stage 4 reads
                                one edge after that write, so the term is redundant
``count == 6'd1`` held low in   a release that empties its link also pushes a command with
the release's command push      no operation bit, which the queue manager takes in one cycle.
                                Only a command slot and a cycle of the queue group's clock
                                change, during traffic, and the pins do not define that
                                latency. The netlist that the mutant runs build is flat and
                                keeps no name at the command interface for the gating bench
                                to watch, and no bound on queue clock cycles per frame is
                                specified.
=============================== ==============================================================

Model self-test
---------------

A second top, ``egr_model_tb``, runs the model and a receiver without the
chip. It loops the model's wire image back through the receiver and then
injects one fault at a time, checking that the scoreboard reports each one:
a corrupted byte, a wrong sequence number, a short gap, a repeated frame, a
dropped frame that appears, an unknown tag, cuts with and without a reset, a
cut frame that ends in a valid FCS, a credit overrun, a frame never sent, a
short BAG, a long wait, frames inside and across windows, and two frames lost
to one ``io_rst_n``. It also checks the CRC check value, the duration formula,
the sequence rule, the modulo time compare and the framing rules. It prints
``SELFTEST PASS`` when each fault was reported and the clean cases raised
nothing::

   verilator --binary --timing --top-module egr_model_tb \
     tb/egr_model.sv tb/egr_rmii_monitor.sv tb/egr_model_tb.sv
   obj_dir/Vegr_model_tb

Open items
----------

The window edge bound is missed on schedules denser than the Interface note
allows (Window edge at the pins). The pending run ``density_miss`` holds
such schedules. Window 0 closes A and B from 400 to 402 ticks, window 1 closes A
for one tick from 2 ticks later, and 40 shuffling windows of A, 10 ticks
long, follow every 30 ticks from 30 ticks after the start of window 1. A
blocking window of A starts at 2400 ticks and B's next window at 3500 ticks.
The schedule also runs with window 1 and the shuffling windows a tick later,
and then with 8 shuffling windows instead of 40, each with ``cycle_start`` in
every core cycle of a tick. A 1513-byte frame to an A-only link with a BAG of
1 arrives 5 ticks into the cycle and waits for the end of window 1.

The run also holds 14 edges of the density case of the ``windows`` run with
2-tick shuffling windows added: 10 or 20 of A behind the blocking window, at
a spacing of 5 or 8 ticks and with window 1 lasting 1 to 8 ticks, and three
of B after window 1, at a spacing of 5 to 8 ticks and with window 1 lasting
1 or 2 ticks. All but the one with B's windows at a spacing of 5 ticks and a
one-tick window 1 meet the density of the Interface note.

Every edge of the run is judged against the bound whatever the density of its
schedule, and the run prints the delay of ``tx_en`` after each. Its report
line gives the worst delay over all of them, including the edges that the
scoreboard's own check leaves out for their density. The run ends with
``BENCH FAIL`` while any edge misses. On the bench that ``signoff run
signoff/egr_chip.toml --only bench`` builds, from the project's root::

   build/signoff/egr_chip/bench/obj/bench +verilator+seed+1 +test=density_miss +period_ns=8.695

On the RTL and bench of d10ea6c the 14 edges pass, the slowest at 204.8 ns, and all 24
edges behind 40 or 8 shuffling windows miss the bound. Those behind 8
shuffling windows show ``tx_en`` 376 to 444 ns after the window end, and
those behind 40 show it 1483 to 1560 ns after. The run reads::

   run density_miss: window edge to tx_en: worst 78.00 io cycles (1559.9 ns) over 38 edges, bound 10.85 io cycles (217.0 ns)
   run density_miss: 24 errors
   BENCH FAIL

The ``windows`` run passes on the RTL since the start
decision counts the tick between decision and grant and equal eligible times
become eligible together. The RTL before that change still fails it: a frame
is granted at a window end when it would cross the next window start by one
tick, and of two links with equal priority and eligible time the one whose
frame arrived first goes first.
