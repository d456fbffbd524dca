Closure run of 1957a0d
======================

This run lays out four RTL changes on the RTL of closure run 9, two for
the placed core clock and two for idle power:

* Each bank of the frame buffer decides its read from the two channels'
  requests and bank numbers (d127cf5). ``rd_ready_b`` is low only while A
  reads the same bank at another row, so the bank reads whenever either
  channel asks for it, and the 9-bit row compare of the two pages no longer
  lies on the bank address path. A yosys equivalence run of the old and
  new ``frame_buffer`` (``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct``) proved 2,624 of 2,624 points.
* The replacement keys of the array (the offer's and the victim tree's
  "pending on a free channel") take ``channel_open`` registered a cycle
  earlier (d127cf5), so the trackers' window compare no longer runs into
  the victim tree's first level. This moves the keys by one cycle and is
  the only change of behaviour.
* ``time_link``, ``time_end`` and ``time_end_carried`` load only when their
  value changes, and the tracker's later blocking start ``later_offset``
  loads under its own enable (d127cf5). Synthesis had given the later start
  a leaf gate whose enable was high in 99.6% of the idle cycles of closure
  run 9, since the enable that it drew from the tracker's next-state logic
  was the tracker's own enable, not the load.
* The array's 48 eligible and due bits load together in a cycle with a
  commit, a tick or a scan hit (1957a0d), instead of under an enable per
  entry, so they share one leaf gate. The same equivalence run proved the
  array of 1957a0d equal to that of d127cf5 (10,878 of 10,878 points).

It ran as ``make signoff NUM_CORES=10 THREADS=10 SIGNOFF_ARGS=--record``
on a clone of 1957a0d from synthesis on.

Placement and global route
--------------------------

Synthesis counted 43,210 logic cells and 10,151 flip-flops (43,404 and
10,158 in closure run 9) and 185 clock gates (183). The placement read
setup +0.177 ns with TNS 0 and ideal clocks, against -0.703 ns and
-19.0 ns in closure run 9, and the CI dry run of 1957a0d placed the same
(50.5% utilization, 56,531 cells).

Global route ended with no overflow, and its repair read::

  Final guides, round0: 149 slew, capacitance and fanout violators
  worst slack max -3.890
  worst slack min -0.361
  Final guides, round3: 23 slew, capacitance and fanout violators
  worst slack max -0.235
  worst slack min -0.833

Hold was missed at 466 endpoints in a session of its own on the same
database (the worst -0.781 ns at slow, on a bank capture register's scan
input), against -0.138 ns in closure run 9. The gated branch of the
buffer group drives seven slew buffers from one net,
``clknet_1_0_1_u_core.buffer_clk``, whose guides run west to x = 763 um
from sinks that lie between 1,427 and 1,662 um. The net carries 0.54 pF,
and the buffer behind it arrives 1.04 ns after its driver at slow. The
registers below that buffer are the late captures. Setup stayed within
the range of the earlier runs.

Post-route repair
-----------------

The rounds read::

  ECO round 1: worst slack max -0.11, min -0.52, tns max -0.11
  ECO round 2: worst slack max -0.02, min -0.08, tns max -0.02
  ECO round 3: worst slack max 0.11, min -0.01, tns max 0.00
  ECO round 4: worst slack max 0.11, min -0.01, tns max 0.00
  ECO round 5: worst slack max 0.11, min -0.01, tns max 0.00

The first hold repair found 473 endpoints and inserted 79 hold buffers,
the second 55 and 21, the third 9 and 4. Three diode repairs then took 29 minutes, after which
the repair read setup +0.12 ns and hold -0.07 ns.

Touch-up stage
--------------

The stage ran in three passes::

  Touch-up pass 1: 16 endpoints under the hold margin of 0.03 ns
  Touch-up pass 1: 16 cells added or resized, 32 nets rerouted
  Antenna gates: 1 cells resized, 4 buffers inserted
  worst slack max 0.12
  worst slack min -0.00
  Touch-up pass 2: 1 endpoints under the hold margin of 0.03 ns
  Touch-up pass 2: 1 cells added or resized, 2 nets rerouted
  Antenna gates: 0 cells resized, 2 buffers inserted
  worst slack max 0.12
  worst slack min 0.03
  Touch-up pass 3: 0 endpoints under the hold margin of 0.03 ns

Every detailed route ended with no violation.

Power
-----

The project's power ratio script ran on the final database beside
``signoff``, with the scan shift, four-state, power table, utilization
and top-layer scripts and their bad-input tests::

  standard cells at idle               18.3%     15%
  standard cells at quarter load       37.1%     40%
  SRAM dynamic power at idle            1.8%     10%
  POWER RATIOS FAIL: standard cells at idle is 18.3% of full load, over 15%

================================ =============== ===============
figure                           closure run 9   this run
================================ =============== ===============
idle, standard cells             9.51 mW         8.10 mW
quarter load, standard cells     17.25 mW        16.42 mW
full load, standard cells        44.70 mW        44.28 mW
idle, always-on clock tree       6.45 mW         5.68 mW
idle, always-on registers        1.76 mW         1.15 mW
idle ratio                       21.3%           18.3%
quarter-load ratio               38.6%           37.1%
================================ =============== ===============

At idle the array's always-on registers now take 0.382 of the clock
edges (1.000 before), the time base's 0.202 (0.580) and the integration
unit's 0.132 (0.216). The always-on tree lost its leaves at the 35 time
base copies and the 48 eligibility bits, and the two leaf gates of the
later start stay shut. Idle is below the 20.4% of the closure run of
66b7aba and still above 15%. What is left is mostly the always-on clock
tree itself, which spans the core to reach the FIFO synchronizers, the
leaf gates and the root gates' enables.

Scan shift (chains of 2,537, 2,538, 2,538 and 2,538 flops), four-state,
power tables, utilization (55.2% routed, 66,376 cells) and top layer
("TOP LAYER PASS: 65984 signal and clock nets, no wire or via above
Metal5") passed, and every bad input of ``make test-signoff-scripts``
failed as it must.

Sign-off
--------

``signoff`` ran on the touched-up database in 67 minutes and ended::

  SIGNOFF OPEN egr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

======================= ================== ==================
figure                  closure run 9      this run
======================= ================== ==================
setup, func slow        +0.008392 ns       +0.11801 ns
setup, shift slow       +2.599 ns          +2.320984 ns
hold, fast              +0.031755 ns       +0.030617 ns
clock slew, typical     93.0 ps            77.49 ps
IR drop, VDD            0.48% (5.72 mV)    0.47% (5.68 mV)
power (sign-off)        47.887 mW          47.419 mW
DRC                     0, 4,389 s         0, 4,006 s
LVS                     27 of 27           27 of 27
gate-level bench        24 of 24           24 of 24
mutants, all / control  86.7% / 85.0%      93.3% / 90.0%
======================= ================== ==================

The worst setup path at slow now ends at a root gate's enable register,
``u_clock_ctrl.group_enable_buffer`` from ``u_elig_array.commit_index[1]``,
and no longer at a bank address register. Routing stays open on the 59
signal ports whose bond pads lie on TopMetal2, the command's fault that
``signoff/pending`` lists. The same check, run again on its own on the
final database of closure run 9 before this run, named the same 59 nets.

The mutant check left the four survivors of the earlier runs, among them
bit 3 of the sum that ``time_end_carried`` loads on a ``time_load``. Since
the time base copies load only on a change, that mutant's end times stay
2^16 ticks late until the copy loads again in the seventh cycle of the
tick, not just for one cycle (Verification, Mutants and coverage).

Hand-off
--------

``make handoff`` wrote the views of this layout (release 1.4) and ``make
layout-picture`` its picture, beside ``signoff``. The pinout tables are
the same as those of release 1.0.
