Always-on clock branch
======================

At idle every root gate is closed, yet the second release run drew 8.74 mW
of standard-cell power, 20.7% of full load (Workload power). Of that, 6.0 mW
was the tree of the two always-on branches: 4.92 mW on ``core_clk`` and
1.09 mW on ``io_clk``. The branches clock few registers. On the placed and
tree-built database of the release flow (run of 01db181, 4_cts) they hold:

=================== ========= ==================== =================== =====================
branch              sinks     x span (um)          y span (um)         buffers and inverters
=================== ========= ==================== =================== =====================
``core_clk``        281       921 to 2627          438 to 2223         139 buf_16, 35 buf_8, 26 inverters
``io_clk``          113       558 to 1753          438 to 1867         56 buf_16, 21 buf_8, 15 smaller
=================== ========= ==================== =================== =====================

The ``core_clk`` sinks are the integration unit (86), the eligibility array's
window registers (59), the time base (52), 21 leaf clock gates, the
synchronizers of the host and transmit FIFOs (49) and a few enable and reset
registers. They lie between the clock root at the south edge (y 438 um) and
the north of the core, so the tree builder spans the core with an H-tree of
``buf_16`` stages, and the balance step adds its delay chains on top.

Hand-built branch
-----------------

The trial flow replaces the tree builder on these two branches. Sinks are
split by location into groups of at most eight within 120 um, each group
gets one buffer sized for its load (``buf_4``, ``buf_8`` or ``buf_16``), and
the groups are grouped again up to one head buffer beside the root gates.
The balance step then delays the branch as a whole. It also takes the
synchronizer first stages out of hold repair in the flow (a crossing in
func, never captured in shift), and gives every clock pin more than 300 um
from its tree buffer a buffer of its own.

Estimated at the tree stage (typical corner, clock activity only, placement
parasitics), the always-on trees drew:

================================================ =========== ====================================
tree                                             power (mW)  note
================================================ =========== ====================================
tree builder (release flow)                      5.99        core 149 buf_16 and 51 buf_8
hand-built groups                                3.05
hand-built groups behind one root buffer         2.45        gated trees 1 ns later, not kept
clock pins of the always-on sinks alone          1.42        part of every row above
================================================ =========== ====================================

These figures come from experiment runs on the trial branch before its
first commit (9b0b03b), on the placed database of the release flow of
74af8ad. Their logs went with the machine that ran them, only the figures
noted at the time remain, and the exact working tree of each was not
recorded, so they are estimates that no committed file reproduces.

Trial runs
----------

Trial A ran the hand-built branch (commit 21ec978 of the trial branch)
through global route, and was stopped in detailed route when its machine was
replaced. Trial C is ``make signoff`` on commit 52dc924, which adds the far
rule to the branch's inner nets, beside the release run of 01db181 on the
same machine and thread count.

=============================== =================== =================== ===================
figure                          release flow        trial A             trial C
=============================== =================== =================== ===================
tree: slew buffers              --                  345 + 118 + 12      375 + 134 + 23
tree: mean latency core, io     3.99, 4.09 ns       4.80, 4.74 ns       5.23, 5.16 ns
hold buffers at the tree stage  1,206               2,017               2,259
hold repair at global route     2,200 s, stuck      2,362 s             1,545 s
global route, final guides      -0.278 / -0.217 ns  -2.306 / -1.422 ns  -1.643 / -1.971 ns
post-route round, first read    -0.42 / -0.41 ns    --                  -1.37 / -1.51 ns
=============================== =================== =================== ===================

Slack is setup / hold as the flow reads it, at the end of its repair on the
final guides and at the start of the post-route repair round. Trial C was
stopped in that round's detailed route, which still had 1,347 violations
after ten iterations and 16 minutes, so that the release run could finish
alone. Its idle power was therefore not measured on a routed database, and
no sign-off check ran on it.

Global route
------------

We read trial C's global-route database in an OpenSTA session with its
estimated parasitics at both corners. The worst setup and hold paths are
both at the slow corner. The worst setup path is a configuration register
behind the ingress root gate and a leaf gate into the integration unit's
window registers on the always-on branch::

  4.313 ^ u_core.u_cfg_ctrl.cycle_length[1]$_DFFE_PN0P_/CLK
  ...
  3.721 ^ u_core.u_tt_integration.channel[1].u_track.window_next_start[23]$_DFF_PN0_/CLK
         (12.416 in the next cycle)
  -0.510   slack (VIOLATED)

The launch clock passes the root gate, eight tree buffers, a leaf gate and
two balance chains (4.31 ns). The capture clock on the always-on branch
still carries balance chains as well, 3.72 ns in all. The worst hold paths
show the same spread the other way, up to 3.1 ns on ``io_clk``::

  2.959 ^ u_core.u_tx_fifo_b.rd_bin_q[1]$_DFFE_PN0P_/CLK     (always-on)
  6.077 ^ u_core.u_rmii_tx_b.sequence_q[4]$_DFFE_PN0P_/CLK   (gated, balanced)
  -1.657   slack (VIOLATED)

The hand-built groups halve the branch's tree power at the tree stage, but
the balance step still puts its chains on the always-on branch, and the
branch's latency moves by up to a nanosecond between the tree stage and
global route. Both trials came out of global route with hold misses of
1.4 to 2.0 ns that the release flow does not have, so the release keeps the
tree builder's always-on branch and its idle power.

The next attempt follows from the sink table. The always-on sinks sit in
three clusters (the integration unit and the array's window registers in the
north-east, the time base, and the FIFO synchronizers in the middle), while
the root is at the south edge. Placing them in one region beside the root
gates would shorten the branch to a few buffers. The balance step must then
leave that branch alone and take its latency as the target of the gated
ones.

Smaller buffers on the branch
-----------------------------

The tree builder makes nearly every stage of the always-on branches a
``sg13g2_buf_16``. On the tree-stage database of 56be681's flow (release
1.0's placement), the core_clk branch held 174 buffers and 26 inverters for
281 sinks, 93 of the buffers inner stages that drive only other buffers.
Those inner stages alone drew 2.0 of the branch's 3.46 mW (slow corner,
placement parasitics, clock activity). A trial step (commit 0ec249f), after
the clock-slew step, set each buffer of the two ungated branches, leaves
first, to the smallest of a given list that kept its loads' slew within
0.12 ns (register and gate pins) or 0.2 ns (inputs of tree buffers) at the
slow corner. Tree-stage runs from release 1.0's placed database:

================================ =============== =========== ============ =============================
sizes allowed                    always-on (mW)  tree (mW)   mean core    after the tree stage's repair
================================ =============== =========== ============ =============================
none (the flow of 56be681)       4.12            20.33       3.92 ns      -0.25 / +0.02 ns
``buf_8``                        2.85            19.02       4.01 ns      -0.26 / +0.01 ns
``buf_4``, ``buf_8``             2.03            18.40       4.88 ns      -0.09 / -0.08 ns
``buf_2``, ``buf_4``, ``buf_8``  1.75            18.14       5.56 ns      -0.40 / -2.18 ns
================================ =============== =========== ============ =============================

The last column is setup / hold as the tree stage reads them after its own
repair. The smaller sizes make the always-on branch later, and the balance
step then raises every gated branch to it (625 delay cells in its first
pass with ``buf_2``). Applied to release 1.0's measured clock-tree power in
the same way as in Clock leaf drivers, ``buf_4``/``buf_8`` would bring the
idle share to an estimated 14%, ``buf_8`` alone to about 16%.

Global route of the ``buf_4``/``buf_8`` trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route step ran on that trial's tree at 4 threads and was
stopped in its hold repair. At the start of repair it read setup -1.839 ns
(858 endpoints, worst at a leaf gate's enable) and hold -1.803 ns (1,227
endpoints, -190.9 ns in all, worst the scan enable of a time-base
synchronizer), against -1.500 ns (81) and -1.275 ns (963) in the release
run of 56be681. Routing the clock nets on Metal4 and Metal5 only (commit
4e5c91a) read
-1.928 ns (1,401) and -1.916 ns, and was stopped too.

To see why, a script routed each tree-stage database globally without
repair and read the mean register latencies at the slow corner with
placement and with global-route parasitics, and read release 1.0's final
layout with sign-off's slow extraction:

====================================== ================= ================= ================= =================
database and parasitics                core always-on    core gated        io always-on      io gated
====================================== ================= ================= ================= =================
release 1.0, placement                 3.98              3.99              3.89              4.11
release 1.0, global route              4.32              4.32              5.25              5.47
release 1.0, sign-off (final layout)   4.01              4.04              4.60              4.80
56be681, placement                     3.98              3.91              3.81              4.02
56be681, global route                  4.47              4.41              5.06              5.38
56be681, global route, clocks M4/M5    4.37              4.38              5.05              5.14
``buf_4``/``buf_8``, placement         5.37              4.87              4.82              4.95
``buf_4``/``buf_8``, global route      7.10              5.49              7.41              7.43
``buf_4``/``buf_8``, clocks M4/M5      6.13              5.53              7.42              7.35
====================================== ================= ================= ================= =================

Three findings:

* The balance step works on placement estimates, which put io_clk 0.12 ns
  after core_clk on release 1.0; sign-off put it 0.76 ns after. Global
  route's estimate put it 1.15 ns after, and its repair repairs hold across
  that gap wherever the flow's constraints time the two clocks together.
  The io_clk trunk runs from its pad at the south edge to the centre of its
  registers between the bank rows. A buffer of the clock-slew step
  (``clock_slew_11792`` at 1569, 759 um) stands below bank 1 and drives the
  trunk's root buffer at 1369, 1190 um above bank 2, so the wire goes round
  the bank: 0.138 pF estimated at placement, 0.414 pF at global route.
* With ``buf_4`` stages the always-on branch moved 1.7 ns between placement
  and global route, the gated branches 0.6 ns, so the branch that the
  balance step had matched came out 1.6 ns late. Clocks on Metal4 and
  Metal5 cut that to 0.6 ns in this read, yet the step's repair started
  worse.
* Smaller always-on buffers reach the idle target only once the balance
  sees latencies that hold after routing. The next step is to keep the
  trunk's wires off the banks (the slew step's halfway buffer on a free
  corner instead of under a bank) and to balance on a latency estimate that
  matches the final layout, then to run the ``buf_4``/``buf_8`` branch
  again.

The branch on the routed layout
-------------------------------

We read the always-on branches of the closure run of 1778902 from its final
database, following each clock net from the two ungated head buffers
through buffers and inverters down to registers, latches and leaf gates.
Each cell's power is that of sign-off's idle power run on the same database
(typical corner, its own extraction and the bench's idle activity). The
branches hold 288 buffers and inverters for 392 sinks, and draw 5.15 mW of
the 6.0 mW that the power tables give the always-on tree at idle. The rest
is the gated nets below the 38 leaf gates on the branch.

================================================ ======= ===========
cells on the always-on branches                  count   power (mW)
================================================ ======= ===========
tree builder, inner levels (H-tree, four levels) 125     2.67
tree builder, leaf buffers                       64      1.33
tree builder, head and root buffers              6       0.10
clock-slew step buffers                          34      0.75
balance delay cells                              17      0.06
dummy loads, wire and repair buffers             42      0.24
``core_clk`` branch in all                       200     4.29
``io_clk`` branch in all                         88      0.86
================================================ ======= ===========

The ``core_clk`` sinks are few but far apart. The integration unit (86
registers) and the array's window registers (59) lie in the north-east,
within x 2065 to 2612 um and y 1830 to 2223 um. The time base's 52
registers spread from y 677 to 2200 um, the 64 first stages of the transmit
FIFOs sit between the bank rows, and the 38 leaf gates from x 866 to
2627 um. The tree builder spans that box with a four-level H-tree of
``sg13g2_buf_16`` stages at the 100 um buffer distance, and the H-tree,
not the balance step, is the largest part of the branch. Shared out over
the sinks below each cell, the integration unit, the time base and the
array's window registers carry 2.73 mW, and the 38 leaf gates 0.55 mW.

The branch draws about the same at full load, so a saving S on it lowers
both sides of the ratio, and 8.75 - S must be at most 15% of 42.67 - S.
That needs S of at least 2.77 mW. To see what sizing alone gives, the same
session swapped the branch's cells in place, with the placement, routing
and parasitics left as they were:

=============================== ============ =========== ============== ==============
branch cells                    branch (mW)  idle (mW)   core latency   clock pin slew
=============================== ============ =========== ============== ==============
as built                        5.15         8.84        2.56 ns        68 ps
``buf_16`` made ``buf_8``       3.54         7.23        2.64 ns        93 ps
every buffer ``buf_4``          2.49         6.16        3.30 ns        146 ps
=============================== ============ =========== ============== ==============

Idle is the whole chip at the typical corner, and latency is the mean at
the branch's ``core_clk`` registers, against 2.55 ns at the gated ones.
``buf_8`` saves 1.61 mW with little change in latency, and ``buf_4``
2.66 mW, still short of 2.77, with the branch 0.74 ns late and its slew
near the 150 ps limit. Timed with sign-off's slow and fast extraction, the
``buf_8`` branch kept setup at +0.09 ns and ``core_clk`` hold at +0.05 ns,
but the host input registers on the ``io_clk`` branch missed hold by
0.16 ns at slow. With ``buf_4``, setup read -1.06 ns and hold -1.63 ns,
worst at the host input registers and the root gates' enable registers. Moving the FIFO storage leaf gates behind their
groups' root gates would save about 0.55 mW more.

Split branch
~~~~~~~~~~~~

Since the north-east registers already lie together, a trial (commit
2d1b23e of a trial branch) gave them a head buffer of their own beside the
root, so that the tree builder would span that cluster alone. It ran the
tree stage of the flow on the placed database of the closure run of
1778902 at 3 threads. We read both tree-stage databases with placement
parasitics and the same idle activity. For the unchanged flow this
estimate (5.23 mW on both branches, 8.95 mW at idle) is within 0.11 mW of
the routed figures above.

=============================== ============ ============ ==============
``core_clk`` always-on branch   sinks        buffers      branch (mW)
=============================== ============ ============ ==============
one head (release flow)         281          200          4.39
north head                      194          80           1.88
other head                      87           112          2.88
both heads                      281          192          4.76
=============================== ============ ============ ==============

The ``io_clk`` branch was the same in both (88 buffers, 0.84 mW), so the
split made the branches dearer, 5.60 mW in all against 5.23. The 87 other
sinks are 21 leaf gates, the FIFO pointer synchronizers and Gray
registers, the root gates' enable registers and a few reset and
cycle-start synchronizers. They still span the core, and the tree builder
gave them a four-level H-tree of 112 buffers, while the north cluster took
a five-level one of 80. The spread of the small sinks, more than the large
cluster, sets the branch's size. A remedy must take the leaf gates and the
synchronizers off the branch or place them together, and either changes
the clock structure or the floorplan. Neither was tried.
