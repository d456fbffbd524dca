Closure run of b326074
======================

This run lays out the RTL after three repairs of the closure run of
66b7aba, each with a bench test that fails on the RTL of 77fc7e7 and passes
after the repair (Verification, Directed cases), and the Interface's host
FIFO latency, which changed only the documents:

================================= ======== ===================================================
repair                            commit   test that failed before it
================================= ======== ===================================================
blocking window after the held    cf20c07  ``windows``: behind 8 to 120 shuffling windows,
one read ahead while it waits              ``tx_en`` rose 303 to 4,222 ns after the end of
                                           window 0, bound 217 ns as the bench samples
aged bit follows the age both     2e46be9  ``wrap``: after a load back, the frame of link
ways, reorder from the entry's             300 started before the older one of link 200,
own time                                   and after two loads the reverse
reorder pick registered a cycle   22e7dec  none: a placement figure (below)
ahead
guard start summed in two         388128e  none: a placement figure (below)
registered steps
================================= ======== ===================================================

The run is one ``make signoff NUM_CORES=12 THREADS=12
SIGNOFF_ARGS=--record`` on a clean clone of b326074, started at 08:20. It
did not reach the sign-off step. It was stopped at the end of the session
in the third round of the post-route repair, so this record holds the
figures up to there, and the closure run of 66b7aba stays the last one with
a sign-off verdict. Beside it ran the bench and mutant check of b326074 at four
threads, a ``make ci`` dry run at nice 19 and the views and figures of the
Integration notes at two threads.

=============================== =========== ===========================================
stage                           minutes     note
=============================== =========== ===========================================
synthesis to global route       68          global route 55
detailed route                  24
post-route repair               over 138    three rounds, each with three rounds of
                                            antenna repair (24 and 30 minutes in the
                                            first two); stopped in the third
=============================== =========== ===========================================

Synthesis gave 43,000 logic cells and 10,096 flip-flops (SRAMs, pads,
10,758 buffers and 2 ties aside), against 41,565 and 9,915 for 66b7aba. The
repairs add the tracker's second blocking-window register and its
read-ahead flags, the entry's own time in the reorder pass, the aged-bit
scan registers and the two guard registers of each tracker.

Placement
---------

The placement is the same as that of the CI dry run of d31d60c, which
differs from b326074 only in bench and documents. The flow's placement
check read::

  Setup, ideal clocks: WNS -0.563 ns, TNS -3.9 ns
  Hold, ideal clocks: WNS -0.698 ns

against -0.864 ns and -5.1 ns for 66b7aba. Read with the flow's wire
parasitics, the worst paths were:

=============================================== ======== ========
path                                            77fc7e7  b326074
=============================================== ======== ========
reorder pick into ``offer_phase``               -1.111   +3.12
reorder pick into the root gates' enables       -0.954   +2.03
``block_known`` into ``window_next_start[23]``  -0.178   not in
                                                         the worst 40
``time_tick`` through the start decision into   not read -0.815
``entry_valid[0]``
=============================================== ======== ========

The age repair alone placed at -0.541 ns, with the tracker's guard sum
(``block_known`` to ``window_next_start[23]``, a four-operand 24-bit add
behind the guard select) at -0.681 ns as its worst path. That sum now takes
two registered steps (388128e), and the channel stays closed for one more
cycle after a fetched window settles, until the start has caught up.

The worst path is now the start decision into the entry bookkeeping: from
``time_tick`` through the window compare, ``decide``, the entry decode and
``finished`` into ``entry_valid`` and ``entry_granted``. At placement it
runs through unsized cells on long wires (a ``nor3_1`` of 1.5 ns, an
``a221oi_1`` of 0.87 ns and two ``nand2_1`` of over 1 ns), which the repair
at the clock tree resizes. The placed figure still misses the target of
-0.43 ns by 0.13 ns. The decision itself is the one-cycle compare of the
requirements, so the remedy is to take the bookkeeping out of that cycle,
for example by writing ``entry_granted`` and ``entry_valid`` from the grant
registers a cycle later. That changes the victim check and the release
timing, and was not tried.

Route and repair
----------------

Global route ended with no overflow and 6.83 m of wire. Setup read
-0.517 ns and hold -0.433 ns on its own parasitics after its repair
(66b7aba: -0.420 and -0.292). The detailed router ended with no violation
and 43 nets over the antenna ratio. The post-route repair then read::

  ECO round 1: 38 slew and 38 capacitance misses
  worst slack max -0.31
  worst slack min -0.19
  ECO round 2: 11 slew and 15 capacitance misses
  worst slack max -0.20
  worst slack min -0.01
  ECO round 3: 13 slew and 17 capacitance misses
  worst slack max -0.11
  worst slack min 0.00

Each round ends with up to three rounds of antenna repair, each with a
detailed route of the whole design. They took 1,459 s after the first round
and 1,816 s after the second, against 61 minutes for the whole repair of
66b7aba. The first round's reroute found 96 antenna violations, the second
13 and the third 3.

The third round added 19 cells and rerouted 43 nets, yet its detailed route
began with 1,414 violations, most of them shorts on Metal2 to Metal5::

  [INFO DRT-0199]   Number of violations = 1414.
  Short              203    395    143    325

Its fourth iteration then stopped at "Completing 80% with 39 violations"
at 11:25 and ran on one thread, with no further line, until the run was
stopped at 12:10 at the end of the session. Why 43 rerouted nets gave so many shorts
was not found. The next run should look at the third round's edits (the
cells it placed against the routed wires) before it trusts a third round.

What was not done: the repair did not end, so there is no final database,
GDS, sign-off run, script result or hand-off view of this layout. The
project's scripts, the power ratios and the bad-input tests were not run
on it.
