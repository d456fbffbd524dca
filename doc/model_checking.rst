Model checking
==============

Per-link ordering, sequence numbers and page ownership depend on a protocol
between ingress, the policer's state pipeline, the queue manager, the
eligibility array and the two transmit units. We checked it with two Murphi
models, using rumur at the smallest sizes at which requests meet on one
link, one page, one entry and one FIFO.

* ``model/egr_operations.m`` has the units exchange messages. Each policer
  operation is one atomic step, and a message that a unit does not expect
  in its current state is an assertion failure.
* ``model/egr_pipeline.m`` has the policer's state pipeline advance one core
  clock edge per step, with its issue priority, the same-link window, the
  event FIFO and the queue manager's command FIFO. It shows that the
  pipeline carries out the operations one at a time in issue order, which
  is what the first model assumes.

Both models keep ghost state beside the design state: the queue of admitted
frames of each link, the owner of each page, the copies granted and
completed of each frame and the sequence number that each link should have.
Fields that carry no value are undefined (a free page's links, an empty
link's head and tail, an idle FIFO place), and reading one is an error.

Operations model
----------------

The model contains ingress, the policer operations enqueue, load, release,
save, head and completion, the queue manager with its free list, chains,
advance, ``copy_done`` record and backlog, an array with the replacement
rule of the Interface note (Eligibility and selection), and one transmit
unit per channel. The load answers ``saved_pending`` and ``saved_dual``
when ``saved_valid`` is set, else the link's channel bits, as in the
Microarchitecture note (State pipeline).

================= ===== ==========================================================
item              size  note
================= ===== ==========================================================
links             2     link 1 has the higher priority
pages             3     frames of one or two pages
array entries     1     every second backlogged link meets a full array
channels          2     A and B, symmetric
credit            2     two queued frames per link
sequence numbers  0, 1  0 for the first frame, then 1 wrapping to 1
command FIFO      2
event queue       8     a bound of the abstraction, not the RTL depth
================= ===== ==========================================================

Abstractions:

* Time is one flag per link, set at any moment and cleared by a release.
  An entry is eligible once the flag is set or ``passed`` came with the
  offer. Wrap and scrub are not modelled.
* The selection tree may grant any qualified entry, so every tie-break and
  tree latency is covered.
* Ingress writes a whole frame in one step. Framing faults drop a frame in
  the same way as a full queue, so only the credit drop is modelled.
* Configuration writes set link 0's channel bits to none, one channel or
  both at any moment. Link 1 sends on both channels.
* A transmit unit reads its frame's pages when it completes, and its
  channel is free again at once. Windows and the gap are not modelled.

With four pages the state count passed 21 million before the check ended,
and configuration writes to both links passed 10 million, so the model runs
with three pages and writes to one link. Pages, entries and channels are
symmetric (scalarsets).

Pipeline model
--------------

Each step is one core clock edge. An operation issued in cycle ``c`` is
sampled by the state SRAMs at edge ``c+1``, captured at ``c+2``, computed at
``c+3`` and written at ``c+4``, as in the Microarchitecture note (State
pipeline). Issue follows the priority event FIFO, head, enqueue, load. An
operation that reads state waits while its link was issued in the four
cycles before, and an operation with a command waits until the command
FIFO has room for it and for the command of every operation in flight. A
completion reads no state and is not held by the window. The queue manager
takes at most one command a cycle, may lose cycles, and keeps an advance in
its work register until the head register is free. It sets the link's
backlog bit when the policer takes the head. The array fills, replaces or
rejects, grants and releases within the edge, and the choices of the units
around the pipeline are the rule's parameters.

================= ===== ==========================================================
item              size  note
================= ===== ==========================================================
links             2
pages             4     one-page frames, two links with two frames each
array entries     2
channels          1     two-channel frames are in the operations model
credit            2
sequence numbers  0..2  wraps to 1
same-link window  4     cycles
event FIFO        4     completions enter only while at most one event is queued
command FIFO      4
================= ===== ==========================================================

Left out of this model: the open, configuration write, scrub and
initialization operations (the first two read no state word, the scrub
writes only ``passed`` under the same window, but their use of issue slots
is not modelled), ``next_eligible`` other than through ``passed``, and the
second channel.

Properties
----------

============ ======================================================================= ====== ======
kind         property                                                                ops    pipe
============ ======================================================================= ====== ======
ownership    every page is free, being filled, or held by exactly one frame           yes
ownership    a freed page is neither queued nor read by a transmit unit              yes    yes
ownership    a frame's pages are freed only after every copy completed               yes
data         count, head and tail of each link agree with its queued frames          yes    yes
data         a copy carries the link's sequence number, which advances once a frame  yes    yes
data         a read never meets an unwritten operation on its link                          yes
data         no read is sampled at the edge that writes the same link                       yes
order        copies are granted in enqueue order, once per channel of the frame      yes
order        a link with frames is in exactly one of backlog, offer, array, exit      yes
             event, advance or pending backlog set
deadlock     once ingress stops, every state can move until the buffer is empty      yes    yes
FIFOs        the event and command FIFOs never overflow                              yes    yes
============ ======================================================================= ====== ======

The channels of a frame are those of its first offer. For deadlock, a rule
stops ingress once, and a rule that restarts it is enabled only when every
link is empty and every page free. The operations model then fails on any
state without an enabled rule (``stuck``), and the pipeline model on any
state whose every step leaves it unchanged (rumur's default). A livelock in
which rules keep firing without progress is not detected, and there is no
fairness assumption. rumur's own liveness check did not finish on these
state spaces.

Results
-------

Both models were compiled by rumur 2025.02.02 with two threads and gcc -O2
-mcx16, and run on this machine.

=========== ========== =========== ======= =======
model       states     rules fired time    result
=========== ========== =========== ======= =======
operations  4,675,714  39,834,250  200 s   pass
pipeline    2,827,514  24,969,705  129 s   pass
=========== ========== =========== ======= =======

Cover statements show that the collisions happen. A two-channel frame
returns to the backlog with one copy left in 1,355,248 states, an operation
waits out its link's window in 1,038,734, three events are queued in 1,584,
the command FIFO holds back the pipeline in 41,920, and an advance waits for
the head register in 204. Four queued events were never reached.

We also ran the pipeline model with other settings, single-threaded:

=================================== ========== ===================================
setting                             states     result
=================================== ========== ===================================
same-link window of 3 cycles        344,328    pass
same-link window of 2 cycles        35         a read meets a write of its link
event FIFO of 2 places              29,608     overflow
completions not held back           4,113,904  pass
=================================== ========== ===================================

The four-cycle window therefore has one cycle of margin. The hold on
completions was never needed at this size, so its value rests on the
larger sizes of the chip.

Findings
--------

Three faults were found in the plan as first written. The first and third
are fixed in the Microarchitecture note as it now stands, and the model
passes with those fixes. The second needs the contract change listed in
Model checking findings. Each has a directed test.

**Copies lost through a save.** The array took ``grant_dual`` from the
pending bits of the offer. A two-channel frame was granted on B, and its
entry was then replaced by an offer that ranked above it. The save kept A
pending, the reload offered pending A alone, and the A copy went out with
``grant_dual`` low, so the queue manager freed the pages on that completion
while B was still reading them. The queue manager's record of the first
completion also stayed set for that first page, so a later two-channel
frame starting in the same page would have been freed on its first
completion. The first version of the model, with four pages, found this
after 2,119,029 states (57 s).

* Fix: the entry keeps a dual bit from the offer, the save returns it as
  ``saved_dual`` with the copies still to grant, the load answers it, and
  ``grant_dual`` is that bit. The first completion sets ``copy_done`` in
  the frame's first page and the second frees the frame.
* Test (backlog run): fill every entry, keep A busy with a long frame and
  let a priority 0 link send on A and B, so that its frame is granted on B.
  Then make a priority 7 link eligible in the backlog, which replaces it.
  Check that the A copy is sent later with the same sequence number, that
  the frame's pages return to the free count only after the second
  completion, and that the next two-channel frame written to the same first
  page goes out whole on both channels.

**Frame stranded by a configuration write.** A frame was queued on link 0,
then a configuration write cleared both channel bits. The load answered
with no pending channel, the array took an entry that could never be
granted or released, and the link's frames and pages were held for good.
The model as it now stands found this after 389 states.

* Fix: the array rejects an offer with no channel pending, and the link
  goes back to the backlog. Its frames stay queued with their pages and
  credit until a channel bit is set again, and then go out on the
  channels of that moment.
* Test (config run): queue two frames on an A and B link, clear both
  channel bits and wait several BAGs. Check that nothing is sent, that
  frames sent to the link meanwhile are dropped, and that the other links
  are served. Then set B alone and check that both queued frames go out on
  B in order.

**Event FIFO overflow.** Release and save have no ready, and the plan gave
neither the event FIFO depth nor a rule for completions. With two places, a
release and a completion of one link waited while an enqueue on that link
held its window, and the release of the other entry found both places
taken (29,608 states).

* Fix: the event FIFO has four places, and a completion enters only while
  at most one event is queued (Microarchitecture, Interfaces, tx_ctrl to
  policer). At the model's size no more than three events are ever queued.
* Test (same_link run): with completions on both channels, grant the last
  copies of two entries in one cycle and replace a third while ingress
  enqueues on one of their links. Check that no event is lost, that each
  released link sends its next frame in order, and that the free page count
  returns to 512 after the traffic.

The pipeline model found no stale read and no read meeting a write with the
four-cycle window. The same_link run still checks the window at its edge:
an enqueue, a release and a head on one link arriving in consecutive
cycles, against the policer's assertions that no operation issues within
four cycles of one on its link and that no state read is sampled at the
edge that writes its link.

Decisions
---------

These rules were fixed while writing the models and belong to the
specification.

* A frame is sent on the channels that its link has when the frame is
  first offered. A frame returned by save keeps its remaining copies and
  its dual flag, whatever is written to the link afterwards.
* An offer with no channel pending is rejected.
* ``grant_dual`` is the entry's dual bit, never a function of the copies
  still pending. The queue manager frees a two-channel frame on its second
  completion and clears ``copy_done`` with the free.
* A link with queued frames is in exactly one of these places: the
  backlog, the queue manager's load or offer, an array entry, the event
  FIFO (release or save), the advance path (command FIFO, work register or
  head register) or a pending ``backlog_set``.
* Within a cycle a release enters the event FIFO first, then a save, then
  a completion. A release is sent in the cycle after the last grant, so a
  frame's release always reaches the policer before its completion.
* An operation with a command issues only while the command FIFO has room
  for it and for the command of every operation in flight. Head and load
  have no command and need no room.
* The queue manager carries out commands one at a time in arrival order.
  An advance waits for the head register, and only one head is in flight.
* A link's sequence number is read and advanced only by release, so both
  copies of a frame and a frame returned by save keep the number of their
  first grant.

What the models leave out
-------------------------

* Time: wrap, scrub, BAG values and the eligibility order of the tree.
* Windows, timely block and shuffling, the gap, and the wire.
* Resets and initialization. The reset runs of the testbench cover them.
* Frames longer than two pages, the 24-page cut and framing faults other
  than a full queue.
* The open, configuration write, scrub and initialization operations in
  the pipeline, and the second channel there.
* Configuration writes to more than one link, and sizes beyond the tables
  above. Wider sizes did not finish within five minutes.
* Livelock and fairness.

Running
-------

``make model`` runs ``model/run.sh build/model``, which compiles both models
and runs them with these commands::

   rumur --threads 2 --deadlock-detection stuck --output build/model/egr_operations.c model/egr_operations.m
   gcc -O2 -mcx16 -o build/model/egr_operations build/model/egr_operations.c -lpthread
   build/model/egr_operations
   rumur --threads 2 --output build/model/egr_pipeline.c model/egr_pipeline.m
   gcc -O2 -mcx16 -o build/model/egr_pipeline build/model/egr_pipeline.c -lpthread
   build/model/egr_pipeline

Each model takes less than four minutes, and the two about six minutes
together. The rumur package comes from Debian (``apt-get install rumur``).
The target is not part of CI.
