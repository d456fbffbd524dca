# Beysehir-EGR

Beysehir-EGR is the rate-constrained and best-effort egress controller of an
avionics TTEthernet end system, built as a full chip in IHP SG13G2. It takes
frames from the host processor on a 50 MHz 32-bit bus, queues them per virtual
link in a 32 KB buffer of eight SRAM banks, polices each link against its
bandwidth allocation gap, maximum length and credit, and sends every frame
with its sequence number and FCS on redundant RMII channels A and B around
the time-triggered windows of a schedule. The core runs at 115 MHz with 13
SRAMs behind 79 pads.

![Closure run by unit](runs/egr_chip_units.png)

The picture is the final database of the closure run of 66b7aba, drawn by
`make layout-picture`. Cells that synthesis named after
their unit are coloured by it, and the unnamed logic cells take the unit of most of their
neighbours, so the colours are an estimate from connectivity. Grey cells are
the clock tree and the repair buffers.

## Status

The chip is not signed off. Idle power is over its limit, the command's
routing row stays open on a fault of the command, and the RTL has changed
since the last layout with a sign-off verdict. Three faults found in the
RTL of that layout are mended: a frame waiting at a window edge behind a
run of shuffling windows started microseconds late, and an age that once
counted as 2^23-1 ticks stayed so after a load of the time base took it
back, each now with a bench test that failed before its repair, and the
array's pick of the entry to reorder was the worst path at placement, which
it no longer is. The RTL of b326074 holds all three. Its layout, the closure run of b326074
(run record Closure run of b326074), was stopped in its post-route repair
at the end of the session, so it has no final database, sign-off run or
views. Its placement misses the placed target by 0.13 ns on a different
path (below).

The table therefore keeps the figures of the closure run of 66b7aba (run
record Closure run of 66b7aba), the last full `make signoff`, on the RTL
before these three repairs. Its last line was

    SIGNOFF OPEN egr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check of the command passed except the routing row, which is a fault
of the command (below). Idle power, which the command does not measure, is
over its limit after three attempts. `signoff/pending` lists both with
their figures and causes, and `runs/signoff.csv` holds the command's own
figures from that run. The hand-off views and the Integration notes are
those of the closure run of 66b7aba, whose RTL has the three faults above.

| target | limit | measured (closure run of 66b7aba unless the row names another run) | state |
|---|---|---|---|
| core clock, placed | WNS within 0.43 ns (5%) | -0.563 ns, TNS -3.9 ns (CI dry run of d31d60c, the RTL of b326074), on the start decision into the array's entry bookkeeping; -0.864 ns on 66b7aba | missed at placement |
| setup, signed off | no negative slack | +0.224 ns func slow, shift +3.205 ns; typical and fast met | met |
| hold, signed off | no negative slack | met in func and shift at every corner, worst +0.030 ns at fast | met |
| recovery, removal | no negative slack | met | met |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner in either mode | met |
| clock slew | 150 ps at typical | 129.2 ps, 0 of 9,918 clock pins over (closure run of 1bdba35: 68.5 ps) | met |
| port registers | within 0.6 ns of the mean | met at every corner | met |
| antenna | kit rules | no net over the ratio | met |
| global and detailed route | no overflow, no violation | 0 overflow, 0 detailed route violations | met |
| DRC, LVS | kit decks clean | DRC clean, density included; LVS 27 of 27 | met |
| static IR drop | 1.6% at full load | 0.47% (5.63 mV) | met |
| full-load power | | 47.32 mW at the workload (sign-off's power check) | measured |
| idle power | 15% of full load | 20.4% (9.01 of 44.07 mW of standard cells) | open |
| quarter-load power | 40% of full load | 39.0% (17.17 of 44.07 mW) | met |
| SRAM idle dynamic power | 10% of full load | 1.7% | met |
| scan shift, four-state | every chain, no unknown output | 4 chains of 2,478 to 2,479 flops shift; no unknown output after reset | met |
| synthesized cells | about 31,000 (ceiling 62,000) | 43,000 logic cells, 10,096 flip-flops at ENTRIES 24 (closure run of b326074; 41,565 and 9,915 on 66b7aba) | nearest value in range |
| SRAMs, pads | 13, 79 | 13, 79 | met |
| core aspect, utilization | at most 1.3, 52% | 1.18; 54.4% routed | met within the floorplan check's window |
| north-east keep-out | 300 um square, no cells or Metal1-4 | held by the floorplan check and the fill | met |
| throughput | at most 8 core cycles per frame | 8.0 in the capacity run for eight admitted links, for dropped frames (no credit, disabled link, credit held) and for one link with credit 63 | met |
| bench on RTL and netlists | every run passes | 16 of 16 items on the RTL of b326074 (`signoff run --only lock,design,bench,coverage,mutants`); gate-level 24 of 24 on the netlist of 66b7aba | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control (with the gating bench), on b326074 in the same run | met |
| line and branch coverage | 90% | 99.2% of lines, 98.5% of branches, on b326074 in the same run | met |

The figures of the layout come from the closure run of 66b7aba (63,623
standard cells without fill, 1.331 mm2 of standard cells, die 3420 x 3090
um, core 2620.3 x 2218.9 um). The placed figure, the cell count and the
function rows name their own runs. On 66b7aba `signoff` passed
lock, design, size, structure, crossings, placement, antenna, equiv, grid,
parasitics, corners, bench, exceptions, constrained, sdc, coverage, clocks,
macros, power, ir, lvs, rtl, gatesim, mutants, drc, slack, electrical and
goals. Of the project's scripts, scan shift, four-state, power tables,
utilization and top layer passed, and power ratios failed on idle power. The
scripts' figures come from a run of `make signoff-scripts` beside the
sign-off step on the same database and bench. The scripts' bad-input tests
were not rerun on this run's results before these figures were recorded.

Closed: the specification and the other notes, both Murphi models, the
reference model and bench with an RTL-only gating bench, the full RTL,
constraints for both modes, the flow from synthesis through clock tree,
routing, post-route repair, fill and seal ring on the 52% outline, the
hand-off views with the pinout and the board timing at the pins (closure
run of 66b7aba, measured by `make handoff-figures`), the integration
notes, the power tables, and the project's own
sign-off scripts (scan shift, four-state, power ratios, power tables,
utilization, top layer), each shown failing on a bad input. Clock-pin slew
closed in the closure run of 02a85bc: the tree builder had left leaf buffers across a
bank from their registers, and a step of the clock script now moves or
splits them (run record Clock leaf drivers). Antennas closed in the closure
run of 09afa6c: a gate that diode repair leaves over the ratio gets more
gate area, and the repair runs a second round (run record Post-route
repair). Setup, slew and capacitance closed in the closure run of 1778902:
the repair's long-wire buffers now judge the extracted wire ahead of
`repair_design`, a load whose wire alone slows its edge gets a buffer
beside it, and touch-up rounds mend what the last reroute brought back
(run records Post-route repair and Closure run of 1778902). The six RTL
faults of release 1.1 closed in the closure run of 66b7aba, each with a
bench test in its run of the bench (Verification, Directed cases). The
window edge behind shuffling windows and the age after a load of the time
base closed in the RTL of b326074, each with a bench test that failed on
77fc7e7, and the reorder pick left the placed critical paths there. Their
layout is open (below).

Open:

* Idle power (20.4% against 15%, closure run of 66b7aba). The always-on
  branches of both clocks span the core under about 200 `sg13g2_buf_16`
  stages, and on the routed layout of the closure run of 1778902 they drew
  5.15 mW of the 8.84 mW at idle. Most of it is the tree builder's H-tree
  over a few sinks spread across the core (leaf gates, FIFO synchronizers,
  the root gates' enable registers). Smaller buffers on those branches
  halved their tree-stage power in the trial of 0ec249f, but the branch
  came out of global route 1.6 ns later than the gated ones. Sized in place
  on the routed layout of the closure run of 1778902, `buf_4` saves 2.66 mW
  of the 2.77 mW needed, with hold misses over 1 ns. A separate head for
  the north-east cluster (tree-stage trial of 2d1b23e) made the branches
  dearer, 5.60 against 5.23 mW (run record Always-on clock branch). The
  next step is to take the leaf gates and synchronizers off the branch or
  place them together, which changes the clock structure. Quarter load is
  now 39.0% against its limit of 40% (closure run of 66b7aba), so it has
  little margin left.
* The layout of b326074. Its closure run was stopped in the post-route repair,
  with setup at -0.11 ns and hold at 0.00 ns when the third round read
  the extracted routing (run record Closure run of b326074). The next run
  must take it through fill, `signoff` and the scripts, and then write the
  hand-off views and the Integration notes from it.
* Hand-off views. Those of the closure run of 66b7aba, written with
  `make handoff-views` and read by `make handoff-figures`, are the last.
  Their RTL has the three faults mended in b326074.
* Placement timing. The placed core clock reads -0.563 ns against the
  target of -0.43 ns (CI dry run of d31d60c). The reorder pick is off the
  list since it is registered a cycle ahead, and the worst path is now the
  start decision into the array's entry bookkeeping (`time_tick` through
  the window compare and `decide` into `entry_valid`), on unsized cells
  that the repair at the clock tree resizes. Writing the bookkeeping from
  the grant registers a cycle later would take it out of the decision
  cycle. It was not tried.
* Run time. The post-route repair of b326074 ran three rounds of antenna
  repair after each of its rounds, each with a detailed route of the whole
  design (24 and 30 minutes after the first two). The third round's
  detailed route began with 1,414 violations from 43 rerouted nets and
  then stalled at 80% of an iteration from 11:25 until the run was stopped
  at 12:10, so the repair had not ended after 138 minutes, against 61 for
  the whole repair of 66b7aba. The cause of those violations was
  not found. A run now takes more than a session's six hours to its
  sign-off verdict.
* The window edge bound needs the tracker to have read the schedule up to
  the next blocking window. The `windows` run holds it at the schedule
  density that the Interface gives (Window edge at the pins), but on two
  kinds of schedule that meet that density `tx_en` rose up to 596 ns after
  the edge, against 217 ns, because the rule does not count the entries
  that the chip passes for the other channel (Verification, Open items).
  The run `density_miss`, outside the bench list, repeats those schedules
  and fails.

One item is a fault of the command rather than of the design: `routing`
counts the signal ports as nets above Metal5, because each port's only shape
there is the kit's bond pad on TopMetal2. It stands in `signoff/pending`
with a reason that starts with 'tool:'. Its stand-in is `make top-layer`,
which walks every signal and clock wire and via of the final database and
fails on any above Metal5 outside the pads' own shapes. On the closure run
of 66b7aba it read "TOP LAYER PASS: 63337 signal and clock nets, no wire or via above Metal5", and `make test-top-layer` shows it
failing on a copy with one TopVia1 and TopMetal1 wire added. The row fails
the same way with signoff 1.6d on all five closure runs that reached it,
and again when run on its own on the final database of 66b7aba.

## Building

The project needs the tools installed on this machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, OpenROAD, Verilator,
KLayout and rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check (about 20 minutes) |
| `make model` | the two Murphi models of the state pipeline (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan and global placement |
| `make signoff` | the whole flow to the filled GDS (route step, then the post-route repair as `make eco-stage`), the `signoff` run in both modes at every corner, and the project's scan shift, four-state, power ratio, power table, utilization and top-layer scripts with their bad-input tests (on the closure run of 66b7aba at 12 threads: 55 minutes to global route, 18 for detailed route, 61 for the repair's two rounds and one touch-up round, 14 for finish, seal ring and fill, then 93 for `signoff` at 14 threads and about 20 for the scripts beside it; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS with seal ring and fill, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the board timing at the pins for each corner, netlist, both SDC files and the pinout in `build/handoff` |
| `make handoff-figures` | every measured figure of the Integration notes in one report (`build/handoff_figures/handoff_figures.txt`), from the final database, the filled GDS, the hand-off views, the sign-off report and the scripts' logs; it fails on any figure it cannot read and on any view that disagrees with sign-off |
| `make eco-stage` | the post-route repair on the detailed router's saved result (`5_2_drt.odb`), as `make signoff` runs it after the route step |
| `make layout-picture` | the picture above, from the final database |

`build/` holds every result and can be a link to a cache folder.

## Documents

The notes in `doc/` are the Specification, the Interface (ports, packet
formats, registers, wire format, resets), the Microarchitecture (units,
stores and the signals between them), the Floorplan, Verification (the bench
runs), the Design review, Model checking and the Integration notes for the
board, package and analog teams. `runs/` holds the run table and a record of
each run that decided something.
