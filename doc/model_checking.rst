Model checking
==============

Per-link ordering, sequence numbers and page ownership depend on a protocol
between ingress, the policer's state pipeline, the queue manager, the
eligibility array and the two transmit units. We checked it with two Murphi
models before the policer RTL was written, using rumur at the smallest sizes
at which requests meet on one link, one page, one entry and one FIFO.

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
advance, dual-completion record and backlog, an array with the replacement
rule of the Interface note (Eligibility and selection), and one transmit
unit per channel.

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
event FIFO        8     a bound of the abstraction, not the RTL depth
================= ===== ==========================================================

Abstractions:

* Time is one flag per link, set at any moment and cleared by a release.
  An entry is eligible once the flag is set or ``passed`` came with the
  offer. Wrap and scrub are not modelled.
* The selection tree may grant any qualified entry, so every tie-break and
  tree latency is covered.
* Ingress writes a whole frame in one step. Framing faults drop a frame in
  the same way as a full queue, so only the credit drop is modelled.
* Every frame carries channel bits drawn freely (A, B or both), which
  stands for any sequence of configuration writes.
* A transmit unit reads its frame's pages when it completes, and its
  channel is free again at once. Windows and the gap are not modelled.

With four pages the state count passed 21 million before the check ended,
so the model runs with three. Pages, entries and channels are symmetric
(scalarsets).

Pipeline model
--------------

Each step is one core clock edge. An operation issued in cycle ``c`` is
sampled by the state SRAMs at edge ``c+1``, captured at ``c+2``, computed at
``c+3`` and written at ``c+4``, as in the Microarchitecture note (State
pipeline). Issue follows the priority event FIFO, head, enqueue, load, and
an operation waits while its link was issued in the four cycles before or
while the command FIFO lacks room. The queue manager takes one command a
cycle and keeps an advance in its work register until the head register is
free. The array fills, replaces or rejects, grants and releases within the
edge, and the choices of the units around the pipeline are the rule's
parameters.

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
event FIFO        2
command FIFO      3     the pipeline never holds more than two links' work
================= ===== ==========================================================

Left out of this model: the open, configuration write, scrub and
initialization operations (they follow the same link rule and write at
most one word, so they add no new hazard, but their use of issue slots is
not modelled), ``next_eligible`` other than through ``passed``, and the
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

For deadlock, a rule stops ingress once, and a rule that restarts it is
enabled only when every link is empty and every page free. The operations
model then fails on any state without an enabled rule (``stuck``), and the
pipeline model on any state whose every step leaves it unchanged
(rumur's default). A livelock in which rules keep firing without progress
is not detected, and there is no fairness assumption. rumur's own liveness
check did not finish on these state spaces.

Results
-------

Both models were compiled by rumur 2025.02.02 with two threads and gcc -O2
-mcx16, and run on this machine.

=========== ========== =========== ======= =======
model       states     rules fired time    result
=========== ========== =========== ======= =======
operations  4,160,064  15,089,268  121 s   pass
pipeline    1,464,694  13,556,400  62 s    pass
=========== ========== =========== ======= =======

Cover statements show that the collisions happen: a two-channel frame
returns to the backlog with one copy left in 907,150 states, an operation
waits out its link's window in 673,634, the event FIFO is full in 94,196,
the command FIFO holds back the pipeline in 150,176, and an advance waits
for the head register in 312.

We also ran the pipeline model with other windows. With three cycles it
passes (212,418 states), so the four-cycle window has one cycle of margin.
With two cycles a read is sampled at the edge that writes the same link
after 35 states.

Findings
--------

Three faults were found in the plan as written. Each fix is now part of the
specification (see Decisions), and each has a directed test.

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

* Fix: a frame's channels are fixed when it is admitted. The enqueue passes
  the link's channel bits with ``set_length``, the queue manager keeps them
  in the frame's first link word, ``grant_dual`` is set when both are set,
  and a load offers ``saved_pending`` when ``saved_valid``, else these bits.
* Test (backlog run): fill every entry, keep A busy with a long frame and
  let a priority 0 link send on A and B, so that its frame is granted on B.
  Then make a priority 7 link eligible in the backlog, which replaces it.
  Check that the A copy is sent later with the same sequence number, that
  the frame's pages return to the free count only after the second
  completion, and that the next two-channel frame written to the same first
  page goes out whole on both channels.

**Frame stranded by a configuration write.** A frame was queued on a link,
then a configuration write cleared both channel bits. The load answered
with no pending channel, the array took an entry that could never be
granted or released, and the link's frames and pages were held for good
(six steps).

* Fix: the same as above. A frame keeps the channels of its admission, and
  a link with neither bit set drops at enqueue.
* Test (config run): queue two frames on an A and B link, clear both
  channel bits, then move the link to B alone. Check that both frames go out
  on A and B, that frames sent after the clear are dropped, and that frames
  sent after the move go on B only.

**Event FIFO overflow.** Release and save have no ready, and the event FIFO
depth was not stated. With two places, a release and a completion of one
link waited while an earlier completion on that link held its window, and
the release of the other entry found both places taken (23,647 states).
Any depth can fill this way while the pipeline is held by the window or by
the command FIFO.

* Fix: an entry whose copies are all granted keeps its place until its
  release enters the event FIFO, and a replacement is made only when its
  save can enter. Within a cycle releases enter first, then a save, then a
  completion, each only into a free place. Because a release waits only for
  a place and enters ahead of any completion, a frame's release still
  reaches the policer before its completion (the pipeline model gives the
  same 1,464,694 states with and without a rule that holds completions
  while a release waits).
* Test (same_link run): with the event FIFO filled by completions, grant
  the last copies of two entries in one cycle while ingress enqueues on one
  of their links. Check that no event is lost, that each released link
  sends its next frame in order, and that the free page count returns to
  512 after the traffic.

The pipeline model found no stale read and no read meeting a write with the
four-cycle window. The same_link run still checks the window at its edge:
an enqueue, a release and a head on one link arriving in consecutive
cycles, with assertions in the policer that no operation issues within four
cycles of one on its link and that the read and write addresses of the
state SRAMs never match in a cycle.

Decisions
---------

These rules were fixed while writing the models and belong to the
specification.

* A frame is sent on the channels that its link had when the frame was
  admitted. Later configuration writes do not change them.
* ``grant_dual`` is set when both of the frame's channel bits are set,
  whatever copies are still pending. The queue manager frees a two-channel
  frame on its second completion and clears its record of the first page
  then.
* A link with queued frames is in exactly one of these places: the
  backlog, the queue manager's load or offer, an array entry, the event
  FIFO (release or save), the advance path (command FIFO, work register or
  head register) or a pending ``backlog_set``.
* The array sends release once the last pending copy has been granted, as
  soon as the event FIFO has a free place. Releases, a save and completions
  enter in that order within a cycle, each only into a free place.
* The policer issues an operation only while the command FIFO has a free
  place for each operation in its three stages and one more for the
  operation that it issues.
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
* Sizes: more links, entries and pages than above. Wider sizes did not
  finish within five minutes.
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

The two take about three and a half minutes together. The rumur package
comes from Debian (``apt-get install rumur``). The target is not part of CI.
