Clock tree
==========

The first trees were built on the placed database of the release RTL at
commit ff6e3e4 (scan stitched, 49,197 cells), with the stock tree builder
behind our own root-gate script. Latencies below are register clock-pin
arrivals at the slow corner with placement parasitics, read before timing
repair.

Gated branches
--------------

With the nine root gates moved next to the clock pads and the tree builder
left to its defaults, registers behind a root gate and a leaf gate arrived
more than a nanosecond after those on the bare root::

  Clock core_clk
     4.32 source latency u_core.u_ingress.entry[64]$_DFFE_PN0P_/CLK ^
    -1.53 target latency _76692_/CLK ^
  --------------
     2.93 setup skew

=================== ========= ==========
group               registers mean (ns)
=================== ========= ==========
elig_array          2951      3.36
frame_buffer        1370      3.98
policer             767       3.59
ingress             196       3.88
host_fifo (ungated) 1156      2.27
timebase (ungated)  32        2.21
=================== ========= ==========

The expanded clock path of an ingress register shows where the time goes:
the root gate (``sg13g2_slgcp_1``) drives its first tree buffer in 0.53 ns,
five levels of ``sg13g2_buf_16`` follow, then a leaf gate and six more
levels. A host FIFO register on the bare root passes one leaf gate and two
buffers. The tree builder balances each gated net on its own and never
against its parent, so the gates' own delay and their subtrees add up.

Timing repair then met hold across that skew with 2,244 delay cells, several
of them in series on paths that were also long. Setup fell to -2.20 ns
(``u_host_fifo.rd_bin_q[0]`` to ``u_ingress.entry[10]``, five
``dlygate4sd3`` cells on the path).

Attempts
--------

=============================================== ============================================
change                                          result
=============================================== ============================================
``-balance_levels``                             latencies unchanged to 10 ps
root gates left where the placer put them       latencies unchanged to 10 ps
two delay cells ahead of the ungated registers  ungated now late: tx FIFOs 5.5 ns, gated 3.4
one buffer ahead of the ungated registers,      enable flops at 0.24 ns, enable paths -7.1 ns
root-gate enable flops left on the bare root
one buffer ahead of the ungated registers and   kept (below)
the enable flops
=============================================== ============================================

A per-net balance (a head buffer and delay cells ahead of every early
register net, up to a percentile of the arrivals) added 3,408 cells and made
things worse: legalization moved the inserted cells and the upstream nets
took their load, so every arrival rose by about 0.8 ns and the skew grew to
4.1 ns. It was dropped.

Kept
----

The root gates and their enable flops stand next to the clock pads. One
``sg13g2_buf_8`` beside them takes every other register and leaf gate of the
root, so the tree builder gives the ungated registers their own tree that
starts where the gated trees start. The SRAM clock pins stay on the bare
root, because an early SRAM clock gives the read path its margin. On the
release placement the group means are now within 0.8 ns of each other
(elig_array 3.39, policer 3.42, ingress 3.66, host FIFO 3.34, queue manager
2.96, frame buffer 2.68). Registers that sit directly on a tree with no leaf
gate still arrive early: the host input register and the root-gate enable
flops at 0.61 ns. Repair after the tree placed 2,135 hold cells and left
setup at -1.16 ns (a root-gate enable flop), and repair after global route
brought setup to -0.317 ns.

Open
----

* Each leaf gate still adds its own subtree, about 1 ns, with no balance
  against plain registers on the same branch. The port registers on
  ``io_clk`` sit far from the clock's mean arrival.
* Hold repair on scan paths (``SCD`` pins) between branches is most of the
  delay cells.

Root buffer fixes and balance after the tree
--------------------------------------------

The release run of bdb75ca showed two faults in ``flow/clock_roots.tcl``.
It passed one Tcl list of pin names to ``get_pins``, which escaped the
backslashes of bus bits a second time, so 243 registers with indexed names
stayed on the bare root (STA-0363 in the tree log). And the tree builder
took the ungated head buffer for a repair buffer and gave its branch no tree
(CTS-0105), so that branch was buffered for wire length only. The script
now calls ``get_pins`` once per pin and marks the head buffer as a netlist
cell. Both messages are gone from the tree log.

``flow/clock_tree.tcl`` runs after the tree (``POST_CTS_TCL``). It repairs
leaf slew first, then raises early subtrees with delay chains ahead of the
highest tree pin whose registers are all early. Both clocks go to one
target, because the flow checks hold between them on the same edge: with
io_clk balanced to its own mean it ended 0.36 ns after core_clk, and hold
repair at global route stayed at -0.42 ns for 300 rounds. Two last passes
lift the port registers to their clock's mean. The SDC is then read again,
and timing is repaired on the built tree (``SKIP_CTS_REPAIR_TIMING``).

Figures from copies of the release placement at 3 threads, arrivals read
one corner at a time with placement or global-route parasitics:

============================================= ================= =================
figure                                        release bdb75ca   balanced tree
============================================= ================= =================
setup WNS after repair at the tree            -2.255 ns         -0.010 ns
hold buffers at the tree                      2,986             1,923
setup / hold after global route repair        -0.224 / -0.162   +0.004 / -0.012
mean arrival core / io at slow                3.282 / 2.774 ns  4.348 / 4.320 ns
worst io port register from the mean, slow    -2.290 ns         -0.107 ns
same at typical / fast                        -1.731 / -1.394   -0.180 / -0.208
clock pins over 150 ps at typical, tree       305 (996 ps)      0 (138 ps)
same after global route                       425 (965 ps)      136 (976 ps)
worst io port register, global route, slow    -2.196 ns         -0.282 ns
============================================= ================= =================

The 136 slow clock pins after global route sit on about 236 leaf nets whose
buffer ends up 300 to 600 um from its registers, mostly around the SRAM
banks, where the global routes detour (the worst carries 0.35 pF of wire).
Treating every sink beyond 200 um as slow did not converge: it added 860
buffers a round, and legalization moved cells up to 229 um. The io port
registers of ``rmii_tx_b`` sit 0.32 ns from the mean at global route, within
2% of the 20 ns period but over 300 ps. Neither figure has been read by
sign-off on a routed layout yet.
