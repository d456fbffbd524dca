Post-route repair
=================

The flow repairs slew, capacitance and timing only at global route, on
estimated parasitics. Sign-off extracts the routed wires and finds far more
(First full pass). ``flow/eco_repair.tcl`` is a repair stage on the routed
database, written to run as the route stage's ``POST_DETAIL_ROUTE_TCL``
hook. It is not yet in the flow's settings, so the release run does not
include it.

Each round:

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
