Placement repair buffers
========================

On the 52% outline the placed design missed setup at the slow corner by
2.36 ns (Release route, "Placement"). The RTL is frozen, so the fix had to
come from the flow. Every figure below is read on the placed database with
placement parasitics from the platform's wire RC, ideal clocks, 5% OCV and
the setup uncertainty, the same way as in Placement timing.

Cause
-----

The worst paths run through buffer trees that placement repair builds for
the fanout limit of 8. The host FIFO's read pointer selects a 16 to 1 mux
over the whole word, and each select net became a tree of four levels of
``sg13g2_buf_1``::

  u_core.u_host_fifo.rd_bin_q[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.750
  fanout6329/X (sg13g2_buf_1)                                      1.588
  fanout6308/X (sg13g2_buf_1)                                      2.244
  fanout6307/X (sg13g2_buf_1)                                      2.664
  fanout6305/X (sg13g2_buf_1)                                      3.113
  _41733_/Y (sg13g2_nand2_1)                                       4.589
  ... six more sg13g2_buf_1
  _42470_/Y (sg13g2_nor2_1)                                       10.044
  -2.357   slack (VIOLATED)

Placement repair inserted 9,102 buffers in 1,454 nets, and 8,310 of them
were ``sg13g2_buf_1``. The resizer builds a fanout tree from the weakest
buffer that it may use and does not size it afterwards. The flow repairs
no setup before the clock tree, so the trees reach the placed database
as built. The core reset tree is built the same way, and after routing
its ``sg13g2_buf_1`` stages drive 350 to 530 fF.

Fix
---

A hook before placement repair (``PRE_RESIZE_TCL``) makes ``sg13g2_buf_1``
and ``sg13g2_buf_2`` unusable for that step. With both gone the resizer
took ``sg13g2_dlygate4sd3_1`` for the trees, so the three delay cells are
excluded as well and the trees are built of ``sg13g2_buf_4``. The setting
is not stored in the database. The clock tree, hold repair and the repair
at global route use every buffer as before. ``DONT_USE_CELLS`` was not
used, because synthesis reads it too and would give a new netlist.

Results
-------

All runs start from the release run's global placement (bdb75ca), at 3
threads. Timing is from the platform's wire RC, and in parentheses from
the per-layer RC of the sign-off extraction at the slow corner.

==================== ================== ======== ========= ======== ===========
run                  fanout buffers     WNS (ns) TNS (ns)  failing  utilization
==================== ================== ======== ========= ======== ===========
release bdb75ca      buf_1              -2.357   -34.4     48       48.1%
                                        (-3.010) (-75.1)   (106)
no buf_1             buf_2              -0.148   -0.28     2        48.5%
                                        (-0.642) (-3.88)   (12)
no buf_1, buf_2      dlygate4sd3_1      -7.846   -27360    10322    49.4%
no buf_1, buf_2,     buf_4              +0.366   0         0        49.3%
delay cells                             (-0.155) (-0.27)   (2)
==================== ================== ======== ========= ======== ===========

We kept the last row. Its worst paths at the platform RC are the array's
scan (``scan_reached_q[1]``, +0.37 ns) and the queue gate enable
(``group_enable_queue``, +0.50 ns), and the host FIFO paths into
``u_ingress.entry`` have +0.65 ns. The reset tree into the recovery
checks now has 3.19 ns of slack at placement instead of 1.13 ns. The
placement has 51,594 cells, 35 more than before, and placement repair
took 184 s against 198 s without the hook.

A setup repair at the end of placement repair (``POST_RESIZE_TCL``) found
no violation on the kept run and one on the buf_2 run, which it fixed by
one resize. That run still missed by 0.637 ns at the sign-off RC, so no
timing repair is added at placement.

The clock tree and global route were run once on the kept placement, at
3 threads, against the release run at 6 threads:

=============================== ================= =================
stage figure                    release bdb75ca   buf_4 trees
=============================== ================= =================
hold buffers after the tree     2,986             1,883
utilization after the tree      51.6%             52.8%
setup after global route repair -0.224 ns         -0.225 ns
hold after global route repair  -0.162 ns         -0.208 ns
global route overflow           0 (13 rounds)     0 (14 rounds)
utilization after global route  51.9%             53.2%
global route step               735 s             1,994 s
=============================== ================= =================

Setup after global route ends on the same endpoint as before
(``window_next_start[23]`` in the integration unit). Hold starts worse at
global route (-0.970 ns over 996 endpoints against -0.742 ns), and its
repair took 1,053 s. The last hold miss is the bank write data gate
``_79868_/GATE``. The routed utilization will come out about one point
over the outline's 52%, which the floorplan check's window still holds.

Read with placement parasitics on the global route database, the clock
gate enables in ``u_clock_ctrl`` miss by up to 1.45 ns against 0.49 ns in
the release run. The worst of them launches from ``grant_valid_a`` at a
clock latency of 3.77 ns and is captured at 0.52 ns, so it depends on the
tree and not on the fanout buffers.

Not run
-------

Detailed routing, the post-route repair stage and sign-off were not run on
this placement, so the recovery slack of the reset tree after routing is
not measured yet. Timing-driven global placement was not tried, and the
per-layer RC was only used to read timing, not in the flow.
