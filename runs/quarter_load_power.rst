Quarter-load power
==================

The release run of bdb75ca measured 30.65 mW of standard-cell power at quarter
load against 36.01 mW at full load (85.1%, limit 40%). We traced this to the
root clock gates, which never close while traffic runs. This note gives the
duty cycles, the cause, the RTL change and the estimated new ratio.

Where the power goes
--------------------

We followed the clock network of the release database (``6_final.odb``, a
traversal from each root gate's ``GCLK`` through buffers and leaf gates) and
summed ``instances.tsv`` of the release power runs over each root group. The
part that switches with the root gate is the tree above the leaf gates, the
flops without a leaf gate and the leaf gates' clock pins.

========== ================== =========== ==================
root gate  tree buffers (mW)  flops (mW)  flops without leaf
========== ================== =========== ==================
array      5.83               4.03        823
ingress    4.58               3.36        709
queue      3.51               2.93        593
buffer     1.14               0.24        51
txa, txb   0.25 each          0.08 each   16 each
========== ================== =========== ==================

Quarter load: 27.7 of the 30.65 mW sits in tree buffers and flops that see
every core edge (581 ``sg13g2_buf_16`` and 2,403 flops), identical to full
load. The flops behind leaf gates are quiet in both runs. The biggest flops
without a leaf gate are ``u_queue_mgr.backlog`` (512, one enable each),
``u_elig_array.ranks_above`` (276) and the policer's pipeline registers.

Duty cycles
-----------

We measured these in an RTL simulation of the bench (Verilator, seed 1,
``+period_ns=8.695``) with a probe bound into ``egr_tb``. The windows are the
steady phases that the bench reports (workload 34,645 to 434,645 ns, quarter
24,645 to 524,645 ns). Figures are the fraction of core cycles.

========================== ======== ======= ============
signal                     workload quarter quarter, new
========================== ======== ======= ============
root enable ingress        1.000    1.000   0.383
root enable queue          1.000    1.000   0.175
root enable buffer         1.000    1.000   0.474
root enable array          1.000    1.000   0.100
root enable txa            1.000    1.000   0.207
root enable txb            1.000    1.000   0.219
array ``busy``             1.000    1.000   0.099
entries valid              1.000    1.000   1.000
entries qualified          1.000    0.094   0.094
ingress ``busy``           0.947    0.915   0.095
policer ``busy``           0.434    0.138   0.152
queue ``busy``             1.000    0.077   0.089
buffer ``busy``            0.438    0.115   0.115
txa ``busy``               0.424    0.136   0.137
txb ``busy``               0.456    0.148   0.148
========================== ======== ======= ============

The io groups were already in step with traffic (host 1.000 and 0.250,
``rmii_a`` 0.984 and 0.284).

Register groups, before the change. Clocked is the mean clock rate of the
group's flops in the release gate-level power runs. Changed is the fraction
of cycles in which any flop of the group changes, from the RTL probe. Flops
with a leaf gate and those without are counted apart.

==================== ===== ================= ================= ================
group                flops clocked (W / Q)   changed, no leaf  changed, leaf
                                             (W / Q)           (W / Q)
==================== ===== ================= ================= ================
u_elig_array         3,266 0.265 / 0.252     1.000 / 1.000     0.194 / 0.004
u_policer            995   0.703 / 0.700     0.475 / 0.146     0.147 / 0.040
u_queue_mgr          810   0.742 / 0.733     0.687 / 0.077     0.450 / 0.042
u_tt_integration     342   0.251 / 0.251     0.125 / 0.125     0.000 / 0.000
u_timebase           100   0.580 / 0.580     1.000 / 1.000     0.125 / 0.125
==================== ===== ================= ================= ================

The array's flops without a leaf gate change in every cycle only because of
the eligibility scan counter. Without the scan registers they change in
43.8% of cycles at full load and 13.4% at quarter load (2.1% after the
change).

Cause
-----

* Every core group's wake term held ``array_busy``, which was high whenever
  the array held an entry. At quarter load the eight links always have a head
  waiting in the array for its eligible time, so all six core root gates
  stayed open although the array had a qualified entry in only 9.4% of cycles.
* The array itself had to run for its eligibility scan, which visits one
  entry per lane per cycle.
* Ingress held its ``busy`` for a whole frame (``state != IDLE``). With the
  host at a quarter of its rate that is 91.5% of cycles, and the ingress
  group also clocks the policer.

Change
------

* The eligibility scan registers and the eligible and due bits of
  ``elig_array`` move to a new ``scan_clk`` port on the ungated core clock
  (59 flops). ``commit_slot`` and ``accept``, which write those bits, come from
  the gated side. The offer phases keep that side clocked until both have
  fallen.
* The array's ``busy`` now means work in flight: an offer phase, a qualified
  entry, a valid bit in a selection tree stage (new ``busy`` output of
  ``elig_select_tree``), ``fetch_valid`` and ``end_valid``, a grant with its
  release (``grant_valid``, ``grant_finished``, ``spare_valid``),
  ``offer_done``, and an entry that turns eligible as the tick begins. That
  last term wakes the gated side one cycle before the qualified bit rises, so
  the selection tree sees it on the same edge as before.
* Ingress drops ``state != IDLE`` from its ``busy``. The host FIFO's
  ``rd_valid`` already wakes the group, and ``rd_flush`` is added to its wake
  term.
* The buffer's wake term adds ``host_fifo_rd_valid``, ``txa_busy`` and
  ``txb_busy``, so a page write or a frame read never waits for the buffer's
  gate.

The change is commit 3de7c2c (6 files, 80 lines added, 26 removed).

Checks
------

===================================================== ===================================
check                                                 result
===================================================== ===================================
``signoff run --only lock,design,bench,mutants -j 2`` SIGNOFF PARTIAL, lock not read in
                                                      that working copy
design                                                14 of 14
bench                                                 16 of 16
mutants, all                                          86.7%, 26 of 30 (release 86.7%)
mutants, control                                      85%, 17 of 20 (release 90%, 18 of 20)
12 bench runs, RTL assertions on (``--assert``)       12 pass, no assertion fired
hazard counters in the probe, 12 runs                 0 in every run
===================================================== ===================================

The probe counted cycles in which a receiving group's gate was closed while
the array drove a pulse to it (grant, release, save, offer answer), in which
``commit_slot`` or ``accept`` was high with the array gate closed, in which a
selection stage held a valid bit with the gate closed, and in which a buffer
request met a closed buffer gate. Every count was zero in all twelve runs.

The new control survivor is ``tick_wake`` stuck at 1. It only wakes the array
once per tick, so it is a power-only mutant like the existing ``array_busy``
survivor.

Workload, quarter and idle give the same frames and cycle counts as before.
Four runs differ slightly in their totals, because a word or a page request
can now wait one cycle for its group's gate: config (37,790 to 37,795
cycles), wrap (65,428 to 65,433), backlog (402,073 to 402,050) and resets
(32 to 31 frames on A after the mid-traffic resets, 118,280 to 117,484
cycles). The bench passes all of them.

Estimate
--------

Each group's gate-following power at quarter load (table above, plus the
leaf gates' clock pins) is scaled by its new root enable duty. The 59 moved
flops keep full rate at 11.4 uW each (flop and its share of the tree, from
the release averages). Logic, leaf-gated flops, SRAMs and the io groups are
held at their release figures. Every core root enable stays at 1.000 under
the workload, so the full-load figure is taken as unchanged.

========== =========== ============ ===========
group      power (mW)  duty, new    saving (mW)
========== =========== ============ ===========
array      9.91        0.100        8.32
ingress    7.99        0.383        4.93
queue      6.46        0.175        5.33
buffer     1.43        0.474        0.75
txa, txb   0.34 each   0.207, 0.219 0.54
========== =========== ============ ===========

============== ============= =============
workload       release (mW)  estimate (mW)
============== ============= =============
full load      36.01         36.01
quarter load   30.65 (85.1%) 10.8 (29.9%)
idle           2.97 (8.3%)   3.64 (10.1%)
============== ============= =============

Idle rises because the scan now runs with no entries in the array. It stays
under its 15% limit.

Open
----

* The estimate is not a sign-off figure. Nothing was synthesized, placed or
  routed with the change, and ``power-ratios`` was not run. Clock tree
  synthesis will rebuild the trees, and the ungated core clock branch takes
  59 more flops (that branch already misses some registers, README open
  item on the clock tree).
* The new wake terms were not timed. The qualified OR over 24 entries and
  the tree stage valids now feed the array's enable register, and the spec
  warns that root gate enables sit on some of the worst setup paths.
* Coverage was not run, so the line and branch figures for the new terms are
  unknown.
* The mutant figures above come from a working copy whose RTL was briefly
  swapped out during the run to build a reference probe. The mutant bench
  had been compiled before that and the restored RTL was identical, but the
  step was not repeated on the committed RTL.
