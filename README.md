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

The picture is the final database of the closure run of 92fcd2e (release
1.2), drawn by `make layout-picture`. Cells that synthesis named after
their unit are coloured by it, and the unnamed logic cells take the unit of
most of their neighbours, so the colours are an estimate from connectivity.
Grey cells are the clock tree and the repair buffers.

## Status

The chip is not signed off. Release 1.2 is the closure run of 92fcd2e (run
record Closure run of 92fcd2e), the layout of the RTL of b326074 with the
repairs of the window edge behind shuffling windows, of the age after a
load of the time base and of the reorder pick's placed timing. Its
`make signoff` passed 26 checks of the command and left routing open on
the command's fault (below), but the kernel ended the command for lack of
memory during DRC, while a second sign-off run, of the RTL on main, ran
beside it. So the run wrote no verdict line and no report, and
`runs/signoff.csv` keeps the figures of the closure run of 66b7aba. DRC
then ran on its own on the same GDS (`signoff run --only drc`) and passed
with no violation, density included.
The run before it, on 800f91f, ended

    SIGNOFF FAIL egr_chip (not signed off): 26 passed; failed: drc, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

on one Metal2 density window (24.958% against 25%) and one pin's load
(332.9 fF against 300 fF), and 92fcd2e mends both: electrical passes, and
the window holds 25.038% of Metal2. Idle power is over its limit, and
quarter-load power is over its limit by 0.01 points, which the command
does not measure. `signoff/pending` lists every open item with its figure
and cause. The hand-off views and the Integration notes are those of
release 1.2.

The RTL on main differs from that of release 1.2 in one place: the
eligibility array writes its grant bookkeeping from the grant registers, a
cycle after the start decision (1b3134c). The array's outputs are the same
in every cycle of all twelve bench runs, and the placed core clock now
meets its target. Its layout (closure run of 78ab23b, below) misses hold
by 0.031 ns and has no sign-off verdict.

| target | limit | measured (closure run of 92fcd2e unless the row names another run) | state |
|---|---|---|---|
| core clock, placed | WNS within 0.43 ns (5%) | +0.212 ns, TNS 0.0 ns on the RTL of main (CI dry run of 1b3134c); -0.563 ns on the RTL of release 1.2 (CI dry run of d31d60c) | met on main |
| setup, signed off | no negative slack | +0.081 ns func slow, shift +2.811 ns; typical and fast met | met |
| hold, signed off | no negative slack | met in func and shift at every corner, worst +0.0006 ns at fast | met |
| recovery, removal | no negative slack | met | met |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner in either mode | met |
| clock slew | 150 ps at typical | met (68.2 ps, 0 of 10,098 clock pins over, on 800f91f) | met |
| port registers | within 0.6 ns of the mean | met at every corner | met |
| antenna | kit rules | no net over the ratio | met |
| global and detailed route | no overflow, no violation | 0 overflow (closure run of b326074), 0 detailed route violations | met |
| DRC, LVS | kit decks clean | DRC clean, density included (`signoff run --only drc` on the same GDS); LVS 27 of 27 items | met |
| static IR drop | 1.6% at full load | 0.54% (6.44 mV) on VDD, 0.46% on VSS | met |
| full-load power | | 48.83 mW at the workload (sign-off's power check) | measured |
| idle power | 15% of full load | 23.5% (10.70 of 45.61 mW of standard cells) | open |
| quarter-load power | 40% of full load | 40.01% (18.25 of 45.61 mW) | open |
| SRAM idle dynamic power | 10% of full load | 1.7% | met |
| scan shift, four-state | every chain, no unknown output | 4 chains of 2,524 flops shift; no unknown output after reset | met |
| synthesized cells | about 31,000 (ceiling 62,000) | 43,000 logic cells, 10,096 flip-flops at ENTRIES 24 (closure run of b326074); 43,073 and 10,152 on main (CI dry run of 1b3134c) | nearest value in range |
| SRAMs, pads | 13, 79 | 13, 79 | met |
| core aspect, utilization | at most 1.3, 52% | 1.18; 54.9% routed | met within the floorplan check's window |
| north-east keep-out | 300 um square, no cells or Metal1-4 | held by the floorplan check and the fill | met |
| throughput | at most 8 core cycles per frame | 8.0 in the capacity run for eight admitted links, for dropped frames (no credit, disabled link, credit held) and for one link with credit 63, on 7f14993 and on release 1.2 | met |
| bench on RTL and netlists | every run passes | 16 of 16 items on the RTL of main (`signoff run --only lock,design,bench,coverage,mutants` on 7f14993) and of release 1.2; gate-level 24 of 24 on the netlist of release 1.2 | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control (with the gating bench), on 7f14993 and on release 1.2 | met |
| line and branch coverage | 90% | 99.2% of lines, 98.5% of branches, on 7f14993 and on release 1.2 | met |

The figures of the layout come from the closure run of 92fcd2e (65,683
standard cells without fill, 1.359 mm2 of standard cells, die 3420 x 3090
um, core 2620.3 x 2218.9 um). The placed figure, the cell count and the
function rows on main name their own runs. In the release run `signoff`
passed lock, design, size, placement, structure, antenna, parasitics,
crossings, electrical, corners, slack, equiv, bench, grid, clocks,
constrained, sdc, exceptions, coverage, macros, power, ir, rtl, gatesim,
mutants and lvs, and routing stayed open; its figures above come from the
timing, IR and power files that it wrote before it was ended. Of the project's
scripts, scan shift, four-state, power tables, utilization and top layer
passed, and power ratios failed on idle and quarter-load power, both in
`make signoff` after the sign-off step and in a run of `make
signoff-scripts` beside it, and every bad-input test of the scripts failed
as it must.

Closed: the specification and the other notes, both Murphi models, the
reference model and bench with an RTL-only gating bench, the full RTL,
constraints for both modes, the flow from synthesis through clock tree,
routing, post-route repair, a touch-up stage, fill and seal ring on the 52%
outline, the hand-off views with the pinout and the board timing at the
pins (release 1.2, measured by `make handoff-figures` as the Integration
notes say), the integration notes, the power tables, and the project's own sign-off scripts (scan
shift, four-state, power ratios, power tables, utilization, top layer),
each shown failing on a bad input. Clock-pin slew closed in the closure run
of 02a85bc: the tree builder had left leaf buffers across a bank from their
registers, and a step of the clock script now moves or splits them (run
record Clock leaf drivers). Antennas closed in the closure run of 09afa6c
(run record Post-route repair), and again in release 1.2, where the
stage after the repair gives a gate that the last route leaves over the
ratio more gate area. Setup, slew and capacitance closed in the closure run
of 1778902 (run records Post-route repair and Closure run of 1778902); in
release 1.2 the stage after the repair also reads slew and capacitance
with the diodes. The six RTL faults of release 1.1 closed in the closure
run of 66b7aba. The window edge behind shuffling windows and the age after
a load of the time base closed in release 1.2, each with a bench test that
failed on 77fc7e7 (Verification, Directed cases), though two kinds of
denser schedule still miss the window edge bound (Open). The placed core clock
closed on main with the grant bookkeeping a cycle after the decision. The
post-route repair took 66 minutes (run record Closure run of 92fcd2e),
since its diode repairs now follow the last round.

Open:

* Idle power (23.5% against 15%) and quarter-load power (40.01% against
  40%), release 1.2. Against the closure run of 66b7aba (20.4% and 39.0%),
  standard cells at idle draw 10.70 mW instead of 9.01. The always-on
  integration unit has 150 more registers (the trackers' read-ahead and
  guard registers) and clocks them more often, since the trackers read the
  schedule ahead, so the always-on tree and registers take 1.67 mW more
  (run record Closure run of 92fcd2e, Power). The always-on branches of both clocks span the core under
  about 200 `sg13g2_buf_16` stages, and on the routed layout of the closure
  run of 1778902 they drew 5.15 mW of the 8.84 mW at idle. Most of it is
  the tree builder's H-tree over a few sinks spread across the core (leaf
  gates, FIFO synchronizers, the root gates' enable registers). Smaller
  buffers on those branches halved their tree-stage power in the trial of
  0ec249f, but the branch came out of global route 1.6 ns later than the
  gated ones. Sized in place on the routed layout of the closure run of
  1778902, `buf_4` saves 2.66 mW of the 2.77 mW needed, with hold misses
  over 1 ns. A separate head for the north-east cluster (tree-stage trial
  of 2d1b23e) made the branches dearer (run record Always-on clock branch).
  The next step is to take the leaf gates and synchronizers off the branch
  or place them together, which changes the clock structure.
* The layout of the RTL on main. Its only change against release 1.2 is
  the array's grant bookkeeping, which changes no port behaviour on any
  bench run. Its closure run, beside the release run, routed with no
  overflow and no violation, but ended its repair with hold at -0.03 ns
  after the diodes, and sign-off's slack check failed at fast on 4
  endpoints by up to 0.031 ns (`u_queue_mgr.read_word[0]` to
  `u_tx_ctrl_b.next_page_q[0]`). It was stopped in its DRC (run record
  Closure run of 78ab23b). A hold repair after the diodes, tried on a copy
  of its final database, left hold at -0.03 to -0.04 ns after each
  reroute, so the next run must first find why those paths resist repair.
* The window edge bound needs the tracker to have read the schedule up to
  the next blocking window. The `windows` run holds it at the schedule
  density that the Interface gives (Window edge at the pins), but on two
  kinds of schedule that meet that density `tx_en` rose up to 487 ns after
  the edge, against 217 ns, because the rule does not count the entries
  that the chip passes for the other channel, nor the time that a very
  short window leaves the tracker (Verification, Open items). The run
  `density_miss`, outside the bench list, repeats those schedules and
  fails. Either the Interface's density rule must count those entries, or
  the tracker must not wait behind them.
* Hold at the fast corner is met by 0.6 ps in both modes, which leaves
  nothing for a later change of the layout.

One item is a fault of the command rather than of the design: `routing`
counts the signal ports as nets above Metal5, because each port's only shape
there is the kit's bond pad on TopMetal2. It stands in `signoff/pending`
with a reason that starts with 'tool:'. Its stand-in is `make top-layer`,
which walks every signal and clock wire and via of the final database and
fails on any above Metal5 outside the pads' own shapes. On release 1.2 it
read "TOP LAYER PASS: 65217 signal and clock nets, no wire or via above
Metal5", and `make test-top-layer` shows it failing on a copy with one
TopVia1 and TopMetal1 wire added. The row fails the same way with signoff
1.6d on all six closure runs that reached it, and again when run on its own
on the final database of 66b7aba.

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
| `make signoff` | the whole flow to the filled GDS (route step, then the post-route repair as `make eco-stage` and the touch-up stage as `make antenna-stage`), the `signoff` run in both modes at every corner, and the project's scan shift, four-state, power ratio, power table, utilization and top-layer scripts with their bad-input tests (for release 1.2 at 12 threads: 68 minutes to global route and 24 for detailed route in the closure run of b326074, 66 for the repair, 25 for the touch-up stage, about 15 for finish, seal ring and fill, then 79 for `signoff` on 800f91f and about 25 for the scripts beside it; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS with seal ring and fill, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the board timing at the pins for each corner, netlist, both SDC files and the pinout in `build/handoff` |
| `make handoff-figures` | every measured figure of the Integration notes in one report (`build/handoff_figures/handoff_figures.txt`), from the final database, the filled GDS, the hand-off views, the sign-off report and the scripts' logs; it fails on any figure it cannot read and on any view that disagrees with sign-off |
| `make eco-stage` | the post-route repair on the detailed router's saved result (`5_2_drt.odb`), as `make signoff` runs it after the route step |
| `make antenna-stage` | the touch-up stage on the repaired database: more gate area where a net is over the antenna ratio, and on the extracted wires with the diodes buffers where a driver or load is over its slew or capacitance limit, larger cells on a path that misses setup and delay cells where an endpoint is under the hold margin |
| `make layout-picture` | the picture above, from the final database |

`build/` holds every result and can be a link to a cache folder.

## Documents

The notes in `doc/` are the Specification, the Interface (ports, packet
formats, registers, wire format, resets), the Microarchitecture (units,
stores and the signals between them), the Floorplan, Verification (the bench
runs), the Design review, Model checking and the Integration notes for the
board, package and analog teams. `runs/` holds the run table and a record of
each run that decided something.
