Closure run of 143bc24
======================

This run lays out the RTL on main: the eligibility array's grant
bookkeeping a cycle after the start decision (1b3134c) and the window
tracker's schedule reads (906816a), in which each channel keeps its own
read in flight and a fetch leaves the channel open once the blocking window
is known. It ran as ``make signoff NUM_CORES=10 THREADS=10
SIGNOFF_ARGS=--record`` on a clone of 906816a from synthesis on. During
its clock tree the clone was moved to 26feeab, which adds a hold pass to
the touch-up stage and changes no file that the steps before it read. The
touch-up stage of 26feeab stopped in its second pass (below), so finish,
fill and the first ``signoff`` ran on the repair's database. The clone was
then moved to 143bc24, which mends the stage and lets it size cells for
setup, and the touch-up stage, finish, fill and ``signoff`` ran again, at
the same thread count.

=============================== =========== ===========================================
stage                           minutes     note
=============================== =========== ===========================================
synthesis to clock tree         8
global route                    35          with its timing repair (28 min)
detailed route                  17          0 violations
post-route repair               54          four readings, then three diode repairs (23)
touch-up stage                  7 + 19      the first stopped with EST-0104 (below)
finish, seal ring and fill      11          each time
``signoff``                     72 + 74  on the repair's database, then on the touched-up one
=============================== =========== ===========================================

Placement and global route
--------------------------

Synthesis counted 10,158 flip-flops (10,152 on 78ab23b) and 183 clock
gates (177), the six new registers being the read owner bits of the
schedule port and the six gates those of the guard start registers, which
now load only on a change. The placement check read setup -0.703 ns and
TNS -19.0 ns with ideal clocks, as did the CI dry run of 26feeab, against
+0.212 ns for 78ab23b. The worst path is not in the changed units: a
``nand3_1`` before ``u_frame_buffer.g_bank[5].address_q[8]`` drives its
wire in 1.80 ns, from ``u_tx_ctrl_a.rd_page[0]``, and the victim tree's
level-1 keys follow at -0.63 ns. Placement moved with the netlist, and the
placed figure is listed again as a miss.

Global route ended with no overflow, and its repair read::

  Final guides, round0: 104 slew, capacitance and fanout violators
  worst slack max -2.472
  Final guides, round3: 22 slew, capacitance and fanout violators
  worst slack max -0.056
  worst slack min -0.138

which is better than the closure run of 78ab23b (-0.470 ns and -0.418 ns).

Post-route repair
-----------------

The rounds read::

  ECO round 1: worst slack max -0.35, min -0.19, tns max -1.08
  ECO round 2: worst slack max -0.41, min -0.01, tns max -1.11
  ECO round 3: worst slack max -0.23, min 0.03, tns max -0.37
  ECO round 4: worst slack max 0.01, min 0.03, tns max 0.00

The round limit was not reached: the fourth reading found no miss of its
own, and the three diode repairs after it took 23 minutes. With the
diodes the repair read::

  ECO antennas: timing with the diodes
  worst slack max -0.07
  worst slack min 0.02
  tns max -0.07

The diodes load nets after the last reading, and one endpoint,
``u_frame_buffer.g_bank[0].address_q[8]`` from ``u_tx_ctrl_b.rd_page[7]``,
lost 0.08 ns. An ``sg13g2_nand3_1`` drives 98 fF at 1.33 ns of slew on it,
behind an ``sg13g2_buf_4`` that drives 301 fF.

Hold after the repair
---------------------

The closure run of 78ab23b failed sign-off's hold check at fast on four
endpoints, and a hold repair added after its diodes left them. The flow's
own timing, on the touch-up stage's extraction with the flow's SDC, reads
the same four endpoints as sign-off to 0.1 ps:

================================== ================================ ============ ============
endpoint                           launched from                    sign-off     flow
================================== ================================ ============ ============
``u_tx_ctrl_b.next_page_q[0]``     ``u_queue_mgr.read_word[0]``     -0.030878    -0.0309
``u_tx_ctrl_a.next_page_q[0]``     ``u_queue_mgr.read_word[0]``     -0.019526    -0.0195
``u_elig_array.offer_head_q[6]``   ``u_elig_array.offer_head[6]``   -0.009045    -0.0091
``u_elig_array.offer_head_q[1]``   ``u_elig_array.offer_head[1]``   -0.000824    -0.0008
================================== ================================ ============ ============

So extraction, derating and OCV agree, and the miss lies in the repair.
``repair_timing -hold`` first tries a buffer at the launching flop. The
trial estimates the flop's output net again, at 0.118 pF against 0.075 pF
extracted at slow (0.119 against 0.062 at fast), the flop's slew grows by
more than 20% (0.394 to 0.615 ns), and the repair backs the buffer out.
The net keeps the estimate, which makes the four endpoints read 0.09 to
0.13 ns better at fast than they are, so the repair inserts nothing there.
After the next reroute and extraction the misses are back. Setup does not
limit them (6.85 to 7.3 ns of setup slack at slow on every pin involved).
The capture clocks of ``tx_ctrl`` arrive about 0.78 ns after the queue
manager's, through their own gated branches, which is why these paths need
hold delay at all.

The touch-up stage now reads hold on the extracted wires in each pass and
puts a ``sg13g2_dlygate4sd3_1`` in front of every endpoint below the hold
margin that has at least 1.1 ns of setup slack, then legalizes and
reroutes those nets, and it fails when hold is negative after its last
pass (dbe5f72). On a copy of the repaired database of 78ab23b at four
threads it added five delay cells and rerouted nine nets in 840 s, with no
routing violation and no antenna net, and OpenSTA on a sign-off style
extraction (which gave sign-off's own -0.030878 ns on the original) read
hold +0.031418 ns at fast in func and +0.031413 ns in shift, with setup
unchanged at +0.056525 ns.

Touch-up stage
--------------

The stage of 26feeab read one slew miss and one endpoint under the hold
margin in its first pass, added seven cells and routed 13 nets again with
no violation. Its second pass found five antenna nets, resized one
buffer for gate area, and stopped before its next insert::

  Antenna gate eco_far_17832/A: ratio 1.38 of its limit, sg13g2_buf_4 resized to sg13g2_buf_8
  [ERROR EST-0104] inconsistent parasitics state

The gate step made its full estimator pass at its start, and from then on
the estimator tracks every edit, so the resize left nets that
``insert_buffer`` refused. Earlier gate steps had only inserted buffers.
A session on a copy gave EST-0104 for a resize followed by an insert,
with and without a SPEF read before it, and none once a full pass ran
between them. The pass now runs before each insert (6aab638). Nothing
mended setup after the diodes, so the stage now sizes cells up on a
miss (``repair_timing -setup`` with buffering, cloning, pin swaps and
downsizing off, the repair's 0.1 ns margin), routes their nets again with
the others, and fails when setup misses after its last pass, as it does
for hold.

The stage of 143bc24 then ran on the repair's database in 19 minutes::

  Touch-up pass 1: 1 endpoints under the hold margin of 0.03 ns
  Touch-up pass 1: 1 cells sized up for setup
  worst slack max 0.11
  Touch-up pass 1: 8 cells added or resized, 15 nets rerouted
  Antenna gates: 1 cells resized, 4 buffers inserted
  Antenna gates: 0 cells resized, 2 buffers inserted
  Touch-up pass 2: 2 gate passes, 0 nets over the antenna ratio, 0 drivers and loads over a slew or capacitance limit
  worst slack max 0.01
  worst slack min 0.03
  Touch-up pass 2: 0 endpoints under the hold margin of 0.03 ns

Sizing took ``fanout4377`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` and
read +0.11 ns, but the reroute and the antenna buffers of the second pass
took back 0.1 ns, so setup ends 0.01 ns over. Every detailed route ended
with no violation. A copy of the same database had given the same readings
in a folder of its own at four threads. 81e3b74 later changes the text of
two of the stage's messages (slack printed in ns), which this run did not
print.

Sign-off
--------

The first ``signoff``, on the repair's database (touch-up stage of
26feeab stopped), ended::

  SIGNOFF FAIL egr_chip (not signed off): 26 passed; failed: slack, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

on setup at slow (-0.069855 ns, the bank 0 address path above), one pin's
slew at fast (``g_bank[1].u_ram.u_macro/A_ADDR[8]``, 0.381 ns against
0.38 ns, the miss that the touch-up stage buffers) and the two hold rows
of ``signoff/pending``, which no longer failed: hold read +0.022 ns at
fast. DRC (3 of 3, 4,236 s), LVS (27 of 27), IR, power, gate-level
bench and mutants passed.

The second ``signoff`` ran on the touched-up database with the pending
file of 87431f0, which drops the hold rows. A start with the old file was
stopped after its slack check had read setup +0.008 ns and failed only on
those rows. It ended::

  SIGNOFF OPEN egr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

=================== ================== ==================
figure              first (repair)     second (touch-up)
=================== ================== ==================
setup, func slow    -0.069855 ns       +0.008392 ns
hold, fast          +0.022092 ns       +0.031755 ns
slew misses         1 pin              none
IR drop, VDD        0.48% (5.72 mV)    0.48% (5.72 mV)
power (sign-off)    47.886 mW          47.887 mW
=================== ================== ==================

Power
-----

The project's power ratio script ran beside the second ``signoff`` on the
same database (``make signoff-scripts``)::

  standard cells at idle               21.3%     15%
  standard cells at quarter load       38.6%     40%
  SRAM dynamic power at idle            1.8%     10%
  POWER RATIOS FAIL: standard cells at idle is 21.3% of full load, over 15%

Against release 1.2 (23.5% and 40.01%) idle drew 9.51 mW instead of 10.70
and quarter load is met again. The integration unit's registers take
0.216 of the clock edges at idle (0.466 in release 1.2, 0.273 in the
closure run of 66b7aba), because the guard start's three 24-bit registers
per channel, which were clocked in every cycle, now load only on a change.
Idle stays above the 20.4% of the closure run of 66b7aba: the always-on
clock tree draws 6.95 mW at idle (power tables of this run, 6.09 mW in
66b7aba), and full load is 44.70 mW against 44.07. The same script on the
repair's database before the touch-up stage read the same ratios.

Scan shift (four chains of 2,539 and 2,540 flops), four-state, power
tables, utilization (55.2% routed, 50.5% placed) and top layer ("TOP LAYER
PASS: 66024 signal and clock nets, no wire or via above Metal5") passed,
and every bad input of ``make test-signoff-scripts`` failed as it must.
The routed utilization is 0.2 points above the floorplan check's window
of 52% +3, which that check holds at placement.

Hand-off
--------

``make handoff`` wrote the views of this layout (release 1.3) and ``make
layout-picture`` its picture. ``make handoff-figures`` ran its layout and
timing sessions beside the second ``signoff``, before its report existed,
and stopped at its last step for the missing report. That step, run again
once the report was written, ended "HANDOFF FIGURES PASS": the GDS and the
final database are the ones sign-off read, the three SPEF files agree with
sign-off's extraction (1,106.6, 988.0 and 869.5 pF), and the flat netlist
gives sign-off's worst slack at every corner to 0.1 ps. The Integration
notes take their figures from that report.

Left open
---------

* Idle power, 21.3% against 15% (above).
* The placed core clock: the CI dry run of 26feeab places at -0.703 ns
  against -0.43 ns, on a bank address path outside the changed units.
* One mutant of channel B's tracker survived the sign-off's mutant check
  (``look_resume`` stuck at 0 where a predicted cycle becomes current),
  because the bench now judges edges by the Interface's density rule. A
  case added after this run (8b0b53f) holds frames on A and B behind the
  blocking window of the second predicted cycle. It fails on that
  mutation made by hand in a copy of the RTL (a frame on B starts 422.7
  ticks after the cycle start, before the blocking window at 1000) and
  passes on the RTL. The mutant check of the CI dry run of d10ea6c
  catches it (90.0% of all, 85.0% in control).
* Setup at slow is met by 8 ps, and the touch-up stage's sizing gave back
  0.1 ns of its estimate to the reroute and the antenna buffers after it.
