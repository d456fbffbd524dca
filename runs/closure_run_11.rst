Closure run of fc53910
======================

This run lays out the window guard repair on the RTL of closure run 10.

The tracker sums ``window_next_start`` from the cycle's start time and the
guard window's offset in two registered steps, so the start follows a
change of either two cycles late. Before the repair, only a new window in
``TRACK_SETTLE`` without a blocking window and the first cycle after a
``cycle_start`` closed the channel meanwhile, and a waiting frame could
pass the stale guard into a window:

* A ``cycle_start`` that the chip saw three core cycles after its own
  predicted start, with the fetch of window 0 in flight. The keep-place
  branch made the window being read that of the current cycle, which had
  already begun, and the channel opened in ``TRACK_SETTLE`` against the
  guard of the cycle after.
* A ``cycle_start`` before the predicted start while window 0 of the
  predicted cycle was held. The cycle's start time fell by about a cycle,
  and the channel was closed for one of the two cycles that the sum takes.
* A load of the time base, which moves ``time_next`` and not
  ``relative_time``, so the cycle's start time moved with the load while
  the channel stayed open.

The repair (0d7b96d, then fc53910) closes the channel in the cycle in
which the first step of the sum loads and in the cycle after. The offset
step is seen from its own registers, the cycle's start time from
registered events: a ``cycle_start``, a load of the time base, a write of
``cycle_length`` and a predicted cycle start that no guard leaving the
predicted cycle makes up. ``restart_settle`` no longer closes the outputs,
since the tracker covers that cycle. An assertion
(``guard_current_when_open``) holds that an open channel with a valid
guard compares against the guard of its own cycle. It fails in the
windows run on a copy of fc53910 whose ``window_closed`` leaves out the
two new terms.

The first version (0d7b96d) found the offset change from the tracker's
next state. Its placement, read with the wire RC fitted to sign-off's
extraction, showed -0.954 ns at ``guard_stale[0]``, from
``relative_time[8]`` through the due compare and the move of the block
pair into a 24-bit compare, so that run was stopped after its clock tree
and fc53910 watches the registers instead.

Three bench runs hold the cases (93bec6a): ``restart_late``,
``restart_early`` and ``load_wait``. On the RTL of e8203aa they fail with
frames that start in or run into window 0, and on fc53910 they pass.

It ran as ``make signoff NUM_CORES=10 THREADS=10 SIGNOFF_ARGS=--record``
on a clone of fc53910 from synthesis on. The clone was brought to 93bec6a,
which adds the three bench runs and changes no RTL or flow file, after its
touch-up stage and before ``signoff``.

Placement and global route
--------------------------

Synthesis counted 54,305 cells in its report (54,272 in sign-off's count,
54,300 in closure run 10) with 186 clock gates (185). The placement check read setup -1.620 ns with TNS -58.1 ns and ideal
clocks (+0.177 ns in closure run 10), and the CI dry run of 1d8dc77 placed
the same netlist (56,614 cells, 1.106 mm2). Read with the fitted wire RC,
the worst path is at -1.941 ns, and all but two of the violating
endpoints are ingress registers (``enq_identifier``, ``held_identifier``,
``enq_first``, ``enq_last``, ``held_first``, ``held_last``). Their path
starts at ``u_host_fifo.u_wr_reset_sync.sync_q`` at (755, 1671) um and
reaches the ingress logic near (1170, 1856) um through an ``inv_1`` that
drives 0.195 pF. The enable of the frame buffer's write request leaf gate
at (1188, 1304) um then runs 550 um south, to an ``inv_1`` that the placer
set beside that gate, and back north to the ingress registers::

  _49439_/Y (sg13g2_nor2_1)   5.593  (1183.7, 1856.0)
  _49447_/Y (sg13g2_inv_1)    6.961  (1187.5, 1311.7)
  _49448_/Y (sg13g2_nor3_1)   8.277  (1176.5, 1871.1)
  enq_identifier[1]/D         10.011  slack -1.941

The RTL of the ingress and the buffer is that of closure run 10, so the
path is a different placement of the same logic, not a result of the
repair. The same group went to -1.576 ns in the CI run of 3d69548 (Runs),
where the placer also set ingress apart from the bank stack. The clock tree's timing repair resized it away (-2.720 ns to
-0.626 ns in its first iterations, the rest then in the array's reorder
pick from ``commit_index``).

Global route ended with no overflow, and its repair read::

  Final guides, round0: 114 slew, capacitance and fanout violators
  worst slack max -1.723
  worst slack min -0.097
  Final guides, round3: 23 slew, capacitance and fanout violators
  worst slack max -0.890
  worst slack min -0.316

Post-route repair
-----------------

The rounds read::

  ECO round 1: worst slack max 0.06, min -0.05, tns max 0.00
  ECO round 2: worst slack max -0.06, min -0.05, tns max -0.06
  ECO round 3: worst slack max 0.11, min -0.05, tns max 0.00
  ECO round 4: worst slack max 0.11, min -0.05, tns max 0.00

The first hold repair found 247 endpoints and inserted 10 hold buffers,
the second 16 and 14, the third 2 and 1 (473, 55 and 9 endpoints in
closure run 10). Three diode repairs then took 30 minutes, after which the
repair read setup +0.09 ns and hold -0.05 ns.

Touch-up stage
--------------

The stage ran in two passes::

  Touch-up pass 1: 2 endpoints under the hold margin of 0.03 ns
  Touch-up pass 1: 2 cells added or resized, 4 nets rerouted
  worst slack max 0.09
  worst slack min 0.03
  Touch-up pass 2: 1 endpoints under the hold margin of 0.03 ns
  Touch-up pass 2: 1 cells added or resized, 2 nets rerouted

Every detailed route ended with no violation.

Sign-off
--------

``signoff`` ran on the touched-up database in 114 minutes, with DRC the
last check to end (6,836 s, on a machine that also ran the CI dry run and
the hand-off views), and ended::

  SIGNOFF OPEN egr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

======================= ================== ==================
figure                  closure run 10     this run
======================= ================== ==================
setup, func slow        +0.11801 ns        +0.093095 ns
setup, shift slow       +2.320984 ns       +2.515073 ns
hold, fast              +0.030617 ns       +0.030575 ns
clock slew, typical     77.49 ps           74.28 ps
IR drop, VDD            0.47% (5.68 mV)    0.46% (5.56 mV)
power (sign-off)        47.419 mW          47.588 mW
DRC                     0, 4,006 s         0, 6,836 s
LVS                     27 of 27           27 of 27
gate-level bench        24 of 24           24 of 24
mutants, all / control  93.3% / 90.0%      93.3% / 90.0%
coverage, lines         99.2%              99.4%
======================= ================== ==================

The worst setup path at slow now ends at the array's scan of aged
entries (``scan_aged_q[1]`` from ``scan_group[0]``), and the root gate
enable of closure run 10 is no longer the worst. Routing stays open on
the 59 signal ports whose bond pads lie on TopMetal2, the command's fault
that ``signoff/pending`` lists. The bench ran its twelve runs in 45 s,
the three window guard cases included, and the command notes that over
40 s slows the gate-level and mutant checks. The mutant check left the
four survivors of the earlier runs.

Power
-----

The project's scripts ran on the final database beside the end of
``signoff`` (``make signoff-scripts`` and ``make test-signoff-scripts`` at
four threads). ``make signoff`` was stopped once its ``signoff`` step had
ended, so that its own run of the same scripts would not write the same
folders. They read::

  standard cells at idle               18.9%     15%
  standard cells at quarter load       37.2%     40%
  SRAM dynamic power at idle            1.8%     10%
  POWER RATIOS FAIL: standard cells at idle is 18.9% of full load, over 15%

================================ =============== ===============
figure                           closure run 10  this run
================================ =============== ===============
idle, standard cells             8.10 mW         8.38 mW
quarter load, standard cells     16.42 mW        16.50 mW
full load, standard cells        44.28 mW        44.38 mW
idle, always-on clock tree       5.68 mW         5.89 mW
idle, always-on registers        1.15 mW         1.23 mW
idle ratio                       18.3%           18.9%
quarter-load ratio               37.1%           37.2%
================================ =============== ===============

The always-on group has 51 leaf gates (50), and one of them now passes
99.6% of the idle edges, where no leaf gate of closure run 10 passed more
than 12.5%. It gates 14 flops of ``block_offset`` in channel A's tracker.
The RTL of that register is unchanged, but synthesis drew its enable from
the tracker's enable instead of from its loads, as it did for
``later_offset`` in closure run 9. A load of its own, written as
``later_offset``'s is, would give it back a gate that stays shut, and
needs a new layout.

Scan shift (chains of 2,538, 2,539, 2,539 and 2,539 flops), four-state,
power tables, utilization (55.1% routed, 65,957 cells) and top layer
("TOP LAYER PASS: 65742 signal and clock nets, no wire or via above
Metal5") passed, and every bad input of ``make test-signoff-scripts``
failed as it must. ``make handoff``, ``make layout-picture`` and ``make
handoff-figures`` ran on the same database and ended "HANDOFF FIGURES
PASS".

Left open
---------

* Idle power, 18.9% against 15%, and above the 18.3% of closure run 10.
* The placed core clock, -1.620 ns against a target of -0.43 ns, on the
  ingress path above.
* The window edge on schedules denser than the Interface's rule
  (``density_miss`` on fc53910: 24 errors, worst 1,559.9 ns, as on
  1957a0d).
