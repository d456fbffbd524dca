Post-route repair
=================

The flow repairs slew, capacitance and timing only at global route, on
estimated parasitics. Sign-off extracts the routed wires and finds far more
(First full pass). ``flow/eco_repair.tcl`` is a repair stage on the routed
database. It was first written as the route stage's
``POST_DETAIL_ROUTE_TCL`` hook and now runs as a stage of its own after the
route step (``make eco-stage``), which ``make signoff`` includes. The
sections below follow its versions in order.

The first version's round:

* writes a copy of the database and extracts it in a session of its own
  with OpenRCX, the kit's extraction rules and the tech LEF's cut
  resistances, then reads one SPEF per corner,
* splits clock leaves that repair left over the fanout of 8,
* runs ``repair_design`` with 10% margins, setup repair and hold repair
  with a 0.05 ns margin,
* legalizes only new and resized cells, destroys the wires of every net
  whose pins changed, and routes again, with the flow's antenna rounds.

Trial
-----

One round ran on a copy of the trial full pass's routed database (flow of
0fd2e1b, RTL of ff6e3e4) at 4 threads. The extracted capacitance matched
sign-off's own SPEF of the same layout (1075.51 pF at the slow corner).
Sign-off (``--only parasitics,slack,electrical,routing,antenna``) read the
result as follows, against its full run on the unrepaired layout.

============================= ============================ ==========================
item                          before                       after one round
============================= ============================ ==========================
slew pins over, slow/typ/fast 595 / 35 / 3                 234 / 47 / 3
capacitance pins over         152 / 107 / 78               79 / 48 / 31
fanout pins over              9                            0
setup, func slow              -3.561 ns, 195 endpoints     -2.394 ns, 39 endpoints
hold, func fast               -0.510 ns, 293 endpoints     -0.283 ns, 86 endpoints
recovery, func slow           -2.800 ns                    -2.179 ns
removal, func fast            +0.157 ns                    -0.022 ns
detailed route                0 violations                 0 violations
============================= ============================ ==========================

The round added 1,329 cells (41 clock buffers, 197 repair buffers, 728
hold buffers, 363 antenna diodes) and resized 184. It took about 85
minutes, nearly all of it in detailed routing (26 minutes) and four
antenna rounds (52 minutes), each of which reruns the router's first
passes.

What failed or was not run:

* ``parasitics`` failed on 40 of the new clock buffers, whose nets had the
  buffers' own names, so the SPEF reader took net nodes for buffer pins.
  The script now names the nets apart. That change has not been run.
* The worst slew pin (``rd_data_a[12]``, 6.68 ns) is unchanged, because its
  net keeps its detoured route. Nets much longer than their bounding box
  need their wires destroyed as well.
* The buffers that ``repair_design`` adds are timed without wire
  (EST-0027) and some are undersized (718 fF against 300 fF).
* A second round, ``clocks``, DRC and ``placement`` were not run on the
  result.

Second version
--------------

The second version names the nets of new clock buffers apart
(``clock_leaf*``), reroutes detoured nets, and times new buffers with wire:

* A net counts as detoured when its guides are longer than 100 um and more
  than twice its bounding box. Detoured nets lose their wires before repair,
  and changed nets and every net of a failing setup path lose theirs after
  it. The incremental router only reroutes a net whose pins moved, so one
  cell of each such net is moved 50 um while the router starts and is then
  put back.
* Placement estimates are read first and the extracted values over them, so
  nets that repair changes keep a Steiner estimate (EST-0027 before).
* Slew and capacitance margins are 20%, hold 0.03 ns. Antenna repair runs
  again only where violations remain.

One round ran as the hook on a copy of the release run's routed database
of bdb75ca, at 4 threads, and sign-off read the result (``--only
parasitics,slack,electrical,routing,antenna``) against its full run on the
unrepaired layout:

============================= ============================ ============================
item                          release bdb75ca              after the round
============================= ============================ ============================
parasitics                    pass                         pass (46 ``clock_leaf`` nets)
setup, func slow              -7.215 ns, 67 endpoints      -2.104 ns, 131 endpoints
setup, func typical           -0.142 ns                    +2.628 ns
hold, slow / typical / fast   -0.234 / -0.230 / -0.216     -0.095 / -0.086 / -0.082
recovery, func slow           -1.220 ns                    -0.946 ns
slew pins, slow / typ / fast  422 / 37 / 3                 80 / 10 / 4
capacitance pins              155 / 104 / 54               53 / 30 / 9
fanout pins                   11 (worst 96)                1 (12)
antenna                       pass                         fail, 3 nets (ratios 279, 274, 246)
routing                       0 opens, shorts, rules       0 opens, shorts, rules
============================= ============================ ============================

The round added 1,912 cells (1,254 hold buffers, 342 antenna diodes, 148
wire and 86 fanout buffers, 46 clock buffers) and took 67.5 minutes: 34
minutes of detailed routing and 30 of two antenna rounds, each of which
repeats about five minutes of pin access. 161 nets were found detoured
(300 mm of guides for 117 mm of bounding box), and after rerouting their
guides total 217 mm. The read-mux net behind ``rd_data_a[41]`` fell from
1,872 to 633 um, but the net that feeds it was rerouted into a detour of
its own (1,713 um for a 460 um box) and now carries the worst setup path.
The three antenna nets are left because that trial capped the repair at two
rounds; the stage now allows a third and asks each repair for 20% margin,
which has not been run.

Not run on that result: clocks, placement, DRC, LVS and a second round.

On the second release layout
----------------------------

The committed stage (antenna repair with 20% margin, up to three rounds)
ran once as the route step's hook on a copy of the routed database of the
second release run (da2df31), at 3 threads, in 65 minutes. It added 225
cells in its repair, rerouted 964 nets and needed two antenna rounds (56
then 5 violations). Sign-off's timing checks on the result, against the
release's own: setup at slow -3.599 to -0.197 ns (21 to 2 endpoints), hold
at slow -0.355 ns to met, at fast -0.085 to -0.028 ns, slew pins at slow 46
to 0, capacitance pins 43 to 10, clock pins over 150 ps 139 to 115, antenna
pass (Second release run). The stage is now the route step's
``POST_DETAIL_ROUTE_TCL`` hook. DRC, LVS and the rest of sign-off were not
run on that result.

A second round on release 1.0
-----------------------------

Release 1.0 (01db181) ends its one round with a read of -0.42 ns setup,
-0.03 ns hold, 16 slew and 22 capacitance misses, and two antenna nets
after three antenna rounds. The stage ran once more on that release's
routed database, as ``flow/eco_stage.tcl`` (``make eco-stage``, commit
56be681, which also allows six antenna rounds), at 6 threads:

============================== ============================ ============================
item                           read at its start            read at its end
============================== ============================ ============================
setup / hold (flow's read)     -0.42 / -0.03 ns             -0.21 / +0.02 ns
slew / capacitance misses      16 / 22                      37 / 35
antenna nets                   2                            1 (``_01732_``)
============================== ============================ ============================

Its repair inserted 62 buffers and resized 6 cells for 20 slew, 25 fanout
and 71 capacitance misses (with its 20% margins), and 20 hold buffers; 255
nets were routed again (63 of them detoured). Detailed routing took 592 s,
and six antenna rounds 4,084 s: 18, 4, 2, 1, 1 and 1 nets, the last being
the net that release 1.0 left, ``_01732_`` at ``hold15137/A``.

A script read the end state's misses with the round's own slow extraction:

* 11 are the output pads' board load (3.75 pF against their 1.2 pF pin
  limit), which sign-off holds to the pads' tables instead;
* most of the rest are ``sg13g2_buf_1`` fanout buffers that this round's
  repair had put on nets over the fanout limit of 8 only by their antenna
  diodes, which the next antenna repair then loaded with more diodes
  (3.45 ns of slew on the worst, 2 to 5 diodes each). Sign-off's fanout
  check sets diodes aside;
* the frame buffer's bank address registers (``sg13g2_sdfrbpq_1``) at 0.30
  to 0.36 pF against 0.30 pF, and three SRAM data outputs at 0.07 ns against
  their 0.06 ns pin limit.

Changes of d29b2d0
~~~~~~~~~~~~~~~~~~

* A net over the fanout limit only by its diodes is set don't-touch during
  the round's repair (14 nets in the release run of 56be681's first round).
* After the diode rounds (``ECO_ANTENNA_ROUNDS``, now 3), a net that the
  check still names gets a ``sg13g2_buf_2`` at each gate pin in the check's
  report, so that the gate sees only the wire from that buffer; those nets
  are routed again. Run on the end state above, at 4 threads: two buffers
  on ``_01732_`` (``_68808_/A`` and ``hold15137/A``), one detailed route
  with 0 violations left, and the antenna check then found 0 nets.
* The route step saves the detailed router's result as ``5_2_drt.odb``
  before the repair, and ``make eco-stage`` reruns the repair from it.

On the bank address registers: ``repair_design`` alone, run on the end
state with its slow extraction, resized 4 cells and inserted 18 buffers,
and left only the host_ready pad's board load over its limit. A start of
d29b2d0's round on the same end state (stopped after its reroute, to check
the script) counted 16 slew and 70 capacitance misses with its 20% margins,
but its ``repair_design`` inserted one buffer and resized nothing. Why it
did not act there was not found.

On the layout of the closure run of 02a85bc
-------------------------------------------

The closure run of 02a85bc left, after its one round, -0.135 ns of setup at
sign-off, 8 slew and 14 capacitance pins at slow and 4 antenna nets (Closure
run of 02a85bc). Three short runs on its databases found why the round did
not repair them.

A second round (6490bd3's stage, at 8 threads, 22 minutes) on the round's
own result:

============================== ============================ ============================
item                           read at its start            read at its end
============================== ============================ ============================
setup / hold (flow's read)     -0.14 / +0.02 ns             -0.13 / +0.02 ns
setup TNS                      -0.60 ns                     -0.34 ns
slew / capacitance misses      19 / 25                      16 / 24
antenna nets                   4                            0 (15, then 2, then 0)
============================== ============================ ============================

``repair_design`` found 20 slew and 66 capacitance misses with its 20%
margins, inserted 11 buffers and left 16 and 18 of the 19 and 20 it started
from. Setup repair to zero reached +0.025 ns by one resize, and the reroute
of 134 nets then put four other endpoints below zero (bank 5 and 7 address
registers, -0.13 ns, and a leaf clock gate's enable). A read of the end
state with its slow extraction showed what repair cannot see:

* ``sg13g2_a22oi_1`` outputs at 2.66 and 2.69 ns of slew whose nets run
  907 and 929 um of guides for 460 and 514 um between their pins, just
  under the stage's detour rule of twice the box;
* bank address and write registers (``sg13g2_sdfrbpq_1``) at 0.31 to
  0.33 pF, most of it a wire of 460 um either to a diode that had been
  placed for the SRAM pin before a hold buffer took that pin to a new net,
  or to a buffer input at the bank;
* SRAM data outputs at 69 to 72 fF against 64 fF, where the capture
  register or its buffer stands 200 to 260 um from the pin;
* the 11 output pads' board load, counted twice (slew and capacitance).

``repair_design`` plans its buffers on a net's Steiner estimate, which is
close to the pin distance, so it sees none of the first three as a miss
that needs a buffer. A buffer beside each of those 15 drivers that takes
all their loads left only the pads on the estimate, and 44 of the 642
diodes stood over 100 um from every other input pin of their net.

The four antenna nets that sign-off found each had a gate at the end of a
long Metal3 or Metal4 wire on which the check counts no diffusion up to
that layer, and three diode rounds had not helped. The ratio is the wire's area
over the one gate's area, so a larger gate lowers it. A pass over the check's
report on the final layout of the closure run of 02a85bc resized 8 cells within their
family (``sg13g2_buf_2`` to ``sg13g2_buf_8``, ``nand2_1`` to ``nand2_2``)
and put a ``sg13g2_buf_2`` ahead of one hold delay cell; after one detailed
route (0 violations) 2 nets were left, one of them ``net4170``, whose
Metal3 wire grew in the reroute to a ratio of 718. Jumpers were tried on
the same layout: the four nets lost their wires, were routed again
globally, and ``repair_antennas -jumper_only -ratio_margin 20`` found 3
violations on their global routes; after the detailed route the check named
3 nets, ``net4170`` again and two new ones.

Changes of 8333acc and 09afa6c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After ``repair_design``, each driver whose net still misses slew or
  capacitance on the extracted values, at slow or fast, gets a
  ``sg13g2_buf_8`` beside it that takes over every load (pads and clock
  nets aside).
* Setup repair aims at +0.1 ns instead of zero.
* After the diode rounds, each gate that the check still names is resized
  within its family to the smallest size with 25% more input area than the
  ratio needs, or else gets the smallest buffer from ``buf_2`` to
  ``buf_16`` that has that area.
* Two rounds (``ECO_REPAIR_ROUNDS = 2``).
* 8333acc also removed diodes over 100 um from every other gate of their
  net. Its trial on the detailed-route database of the closure run of 02a85bc (4 threads)
  read -0.47 ns, 20 slew and 49 capacitance misses at its start; repair
  left 11 and 21, the 10 long-wire buffers 11 and 11 (the pads), setup
  repair reached +0.109 ns, and after the detailed route (1,471 s) the
  first ``repair_antennas`` stopped with signal 11 in
  ``RepairAntennas::setDiodeLoc``. A short test on the final layout of the closure run of 02a85bc
  repeated it: 44 diodes destroyed, their nets routed again, and
  ``repair_antennas`` crashed with no violation to repair, while the same
  test without the removal ran through. 09afa6c takes the removal out; the
  long-wire buffer covers the stranded diodes' wires where they miss.
  Destroying the diodes between ``global_route -start_incremental`` and
  ``-end_incremental``, while the router listens for changes, passed that
  short test, which has no violation to repair, but a full trial of it on
  the detailed-route database (46 diodes on 24 nets, 4 threads) stopped in
  the same way at its first ``repair_antennas``, with 95 nets to repair.
  The removal stays out of the flow.

On the repaired layout of the closure run of 09afa6c
----------------------------------------------------

The closure run of 09afa6c left 8 register outputs over their capacitance
limit and -0.016 ns of setup at sign-off (Closure run of 09afa6c). Its
repaired database, read with the flow's slow extraction, showed the cause
of the first. Each of the 8 nets is a bank 0 or bank 4 address or write
register in the pin channel above its bank, and its wire runs 1,260 to
1,390 um of guides for 460 um between its pins, because the banks block
Metal1 to Metal4 and Metal5 runs across them, so the route goes round the
bank's end. Five of them end at a wire buffer that an earlier repair put
at the bank pins (``wire4254``, ``wire4269`` and others), which is where the
Steiner estimate of the net puts the load. The long-wire buffers ran after
``repair_design`` and judged every net that it had changed on that estimate,
so a net that it buffered at the far end could not get a buffer beside its
driver. The other three reach their bank only through a diode left on the
register's net when a hold buffer took the SRAM pin.

Two trials ran the changed repair as touch-up rounds on that database
(``ECO_REPAIR_ROUNDS = 0``, one touch-up round each, 4 threads), the second
on the first one's result:

=============================== ================= ================== ==================
item                            start             after trial 1      after trial 2
                                                  (0d832d1's stage)  (1778902's stage)
=============================== ================= ================== ==================
setup / hold (flow's read)      -0.02 / +0.01 ns  +0.09 / +0.00 ns   +0.11 / +0.03 ns
slew / capacitance misses       11 / 19           12 / 13            11 / 11
nets that miss, pads aside      9                 3                  0
long-wire buffers added         --                27                 7
cells added, resized            --                34, 7              12, 0
nets routed again               --                95                 24
detailed route                  --                945 s              702 s
antenna rounds                  --                1 (6 nets)         0
=============================== ================= ================== ==================

In trial 1 the buffers beside the 9 drivers and the 18 within 10% of a
limit left only the pads' board load on the estimate, and setup repair took
the four endpoints from -0.016 to +0.113 ns with 7 resized cells and 2
buffers. After the reroute three misses were left at slow: bank 1's
``A_ADDR[5]`` at 0.61 ns of slew against the SRAM's 0.6, behind one of the
new ``buf_8`` cells that drives 1,411 um of guides round the bank; the hold
delay cell ``hold15289``, whose net to bank 0 grew to 0.31 pF; and bank 7's
``A_DOUT[40]`` just over its 64 fF, which the report's two digits had shown
as met. Trial 2 put a ``buf_4`` beside the SRAM pin and buffers beside the
other drivers, and its closing read found no miss but the 11 output pads,
whose board load sign-off judges on the pads' own tables.

Trial 2's database then went through the flow's finishing steps, seal ring
and fill, and ``signoff run --only parasitics,slack,electrical,clocks,antenna``
(4 threads). Slack and electrical each failed on one item only, the pending
row that now names nothing (``nothing fails under the pending row
egr_chip:slack: remove the row``, and the same for electrical), and
antenna and clocks passed::

  figures: period_ns=8.695 setup_slack_ns=0.11178 hold_slack_ns=0.030607

Setup is +0.112 ns in func at slow, hold +0.065 ns at slow and +0.031 ns at
fast (shift mode's), and the clock-pin slew 68.1 ps. This chain of trials
on the closure run's layout is not a run of any one commit, so the pending
rows stayed until a run of the flow that carries the change read the same.
The closure run of 1778902 did: setup +0.094 ns, hold +0.032 ns and no
slew or capacitance miss at sign-off (Closure run of 1778902).

Changes of 0d832d1 and 1778902
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The long-wire buffers come ahead of ``repair_design``, so that they judge
  the extracted wire, and take drivers within 10% of a slew or capacitance
  limit as well as those over it. The report is read at four digits.
* A load that misses its slew limit behind a driver that meets its own
  gets a ``sg13g2_buf_4`` beside it.
* Up to two touch-up rounds follow the two repair rounds
  (``ECO_TOUCH_UP_ROUNDS = 2``). A touch-up round skips the detour reroute
  and the reroute of unchanged nets on failing paths, so only the nets whose
  pins change are routed again, and it stops once nothing but the pads
  misses and setup and hold are met.
