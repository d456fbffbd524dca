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

The picture is the final database of closure run 11 (the RTL and flow of
fc53910), drawn by `make layout-picture`. Cells that synthesis named
after their unit are coloured by it, and the unnamed logic cells take the
unit of most of their neighbours, so the colours are an estimate from
connectivity. Grey cells are the clock tree and the repair buffers.

## Status

The chip is not signed off. The RTL on main is laid out in closure run 11
(run record Closure run of fc53910): the RTL of closure run 10 with the
window guard repair (0d7b96d, fc53910). The tracker now closes the channel
for the two cycles that `window_next_start` takes to follow any change of
its guard window or of its cycle's start time, which a `cycle_start`, a
load of the time base, a write of `cycle_length` or a predicted cycle
start can bring. Before it, a waiting frame could start into a window
after a `cycle_start` just after or well before the predicted start and
after a load of the time base. The bench holds the three cases at the end
of its `windows` and `wrap` runs (1d8dc77), and each fails on the RTL of
e8203aa.
Its `signoff` ended

    SIGNOFF OPEN egr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

with every check passed but routing, which stays open on the command's
fault (below). The project's power ratio script fails on idle power, now
18.9% of full load against 18.3% in closure run 10, and the placed core
clock missed its target, so the chip is not signed off.

Closure run 11 is release 1.5: `make handoff` wrote its views, and the
Integration notes give its figures as `make handoff-figures` read them
from its final database, its views and this sign-off report.

| target | limit | measured (closure run 11 of fc53910 unless the row names another run) | state |
|---|---|---|---|
| core clock, placed | WNS within 0.43 ns (5%) | -1.620 ns, TNS -58.1 ns (placement check; the CI dry run of 1d8dc77 placed the same netlist); +0.177 ns in closure run 10 (1957a0d) | open |
| setup, signed off | no negative slack | +0.093 ns func slow (`u_elig_array.scan_aged_q[1]` from `u_elig_array.scan_group[0]`), shift +2.515 ns; typical and fast met | met |
| hold, signed off | no negative slack | met in func and shift at every corner, worst +0.031 ns at fast | met |
| recovery, removal | no negative slack | met | met |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner in either mode | met |
| clock slew | 150 ps at typical | 74.3 ps, 0 of 10,158 clock pins over | met |
| port registers | within 0.6 ns of the mean | met at every corner | met |
| antenna | kit rules | no net over the ratio | met |
| global and detailed route | no overflow, no violation | 0 overflow, 0 detailed route violations | met |
| DRC, LVS | kit decks clean | DRC clean, density included; LVS 27 of 27 items | met |
| static IR drop | 1.6% at full load | 0.46% (5.56 mV) on VDD, 0.43% (5.14 mV) on VSS | met |
| full-load power | | 47.59 mW at the workload (sign-off's power check), 53.72 mW in its steady phase | measured |
| idle power | 15% of full load | 18.9% (8.38 of 44.38 mW of standard cells); 18.3% in closure run 10 (1957a0d) | open |
| quarter-load power | 40% of full load | 37.2% (16.50 of 44.38 mW) | met |
| SRAM idle dynamic power | 10% of full load | 1.8% | met |
| scan shift, four-state | every chain, no unknown output | 4 chains of 2,538 and 2,539 flops shift; no unknown output after reset | met |
| window edge to first FIFO word | 7 core cycles, 206.95 ns at the pins (Interface, Window edge at the pins) | met on schedules within the Interface's density: `windows` run, 92 edges, worst 204.3 ns against the bench's 217.0 ns; missed on denser ones: 1,560 ns behind forty shuffling windows after a one-tick window, 444 ns behind eight (`density_miss`; both runs on fc53910) | open on dense schedules |
| window guard after a `cycle_start` or a time load | no frame starts into a window (Interface, Time and windows) | the three cases of `windows` and `wrap` pass on fc53910 and fail on e8203aa | met |
| synthesized cells | about 31,000 (ceiling 62,000) | 54,272 cells with flip-flops at ENTRIES 24 (54,300 in closure run 10) | nearest value in range |
| SRAMs, pads | 13, 79 | 13, 79 | met |
| core aspect, utilization | at most 1.3, 52% | 1.18; 50.4% placed (CI dry run of 1d8dc77), 55.1% routed | met at placement; routed 0.1 points over the floorplan check's window of +3 |
| north-east keep-out | 300 um square, no cells or Metal1-4 | held by the floorplan check and the fill | met |
| throughput | at most 8 core cycles per frame | 8.0 in the capacity run of closure run 11's bench check (1d8dc77) for eight admitted links, for dropped frames (no credit, disabled link, credit held) and for one link with credit 63 | met |
| bench on RTL and netlists | every run passes | 16 of 16 items on the RTL and 24 of 24 at gate level on its netlist | met |
| mutants | 26 of 30, 14 of 20 in control | 93.3% of all, 90.0% in control with the gating bench, 90.0% and 85.0% by the design's bench alone (the same on the CI dry run of 1d8dc77) | met |
| line and branch coverage | 90% | 99.4% of lines, 98.7% of branches | met |

The figures of the layout come from closure run 11 (65,957 standard cells
without fill, 1.370 mm2 of standard cells, die 3420 x 3090 um, core
2620.3 x 2218.9 um), whose `signoff` ran on the database of its touch-up
stage (run record Closure run of fc53910). Of the project's scripts beside
it, scan shift, four-state, power tables, utilization and top layer
passed, power ratios failed on idle power, and every bad-input test of the
scripts failed as it must.

Closed: the specification and the other notes, both Murphi models, the
reference model and bench with an RTL-only gating bench, the full RTL,
constraints for both modes, the flow from synthesis through clock tree,
routing, post-route repair, a touch-up stage, fill and seal ring on the 52%
outline, the hand-off views with the pinout and the board timing at the
pins (release 1.5, measured by `make handoff-figures` as the Integration
notes say), the integration notes, the power tables, and the project's own
sign-off scripts (scan shift, four-state, power ratios, power tables,
utilization, top layer), each shown failing on a bad input. Clock-pin slew
closed in the closure run of 02a85bc (run record Clock leaf drivers),
antennas in the closure run of 09afa6c (run record Post-route repair), and
setup, slew and capacitance in the closure run of 1778902. The six RTL
faults of release 1.1 closed in the closure run of 66b7aba, and the window
edge behind shuffling windows and the age after a load of the time base in
release 1.2. In closure run 9 the window edge closed on schedules that meet
the Interface's density with windows of the other channel around the edge
(five schedules of the `windows` run, both channels, every phase of
`cycle_start` in a tick, failing on a39fa87 by up to 611 ns), the read
ahead's clock load is gone (the integration unit's registers take 0.216 of
the edges at idle, 0.466 in release 1.2) and quarter-load power is met
again. Hold at fast closed too: the repair had left four endpoints that it
misread, and the touch-up stage now gives them delay cells on the
extracted wires (run record Closure run of 143bc24, Hold after the
repair). The windows run holds frames on A and B behind the blocking
window of the second predicted cycle (8b0b53f), which catches the tracker
mutant that survived closure run 9's mutant check. In closure run 10 the
placed core clock closed again (+0.177 ns, -0.703 ns in closure run 9 of 143bc24):
the bank address registers no longer wait for the row compare of the two
channels' pages (a yosys equivalence run proved the new frame buffer equal
to the old), and the victim tree's keys no longer wait for the trackers'
window compare. Idle power fell from 21.3% to 18.3% of full load, below the
20.4% of the closure run of 66b7aba, since the always-on registers that
were clocked in every idle cycle without a change now load only on one.
In closure run 11 a waiting frame no longer starts into a window after a
`cycle_start` or a load of the time base: the tracker keeps the channel
closed until `window_next_start` has followed the change (0d7b96d,
fc53910), the three cases run in `windows` and `wrap` (1d8dc77) and fail
on the RTL of e8203aa, and the RTL assertion `guard_current_when_open`
holds the rule on every bench run.

Open:

* Idle power, 18.9% of full load against 15%. The always-on branches of
  both clocks span the core and drew 5.89 mW of the 8.38 mW idle
  figure (power tables of closure run 11). Most of it is the tree
  builder's H-tree over a few sinks spread across the core (leaf gates,
  FIFO synchronizers, the root gates' enable registers). Smaller buffers on
  those branches halved their tree-stage power in the trial of 0ec249f,
  but the branch came out of global route 1.6 ns later than the gated
  ones, and a separate head for the north-east cluster made the branches
  dearer (run record Always-on clock branch). The next step is to take the
  leaf gates and synchronizers off the branch or place them together,
  which changes the clock structure. Closure run 11 reads 0.6 points more
  than closure run 10 because synthesis gave the block start of channel A's
  tracker (`block_offset`, 14 of its flops) a leaf gate whose enable is
  high in 99.6% of the idle cycles, the fault that `later_offset` had in
  closure run 9. The always-on tree rose from 5.68 to 5.89 mW and the
  always-on registers from 1.15 to 1.23 mW. A load of its own for
  `block_offset`, as `later_offset` has, is the next RTL step, and needs
  a new layout.
* The placed core clock missed its target in closure run 11: -1.620 ns
  with TNS -58.1 ns (placement check, also the CI dry run of 1d8dc77),
  against +0.177 ns in closure run 10. The RTL of the path is unchanged.
  Ingress logic placed 450 um from the host FIFO's reset synchronizer
  drives the frame buffer's write request leaf gate 550 um to the south
  through weak cells, and back to the ingress registers. The clock tree's
  repair resized it away and sign-off setup is met, but the placement of
  ingress against the bank stack stays the most fragile path of the
  floorplan. A register between ingress and the buffer's write request, or
  a region that keeps ingress beside the bank stack, would take it off.
* The window edge bound holds only on schedules that the chip can read in
  time. The Interface (Window edge at the pins) states that density as the
  miss that it is: the tracker reads a window in four or five core cycles
  and keeps at most two blocking windows ahead, so a blocking window behind
  many windows that follows a very short one is found late. On the forty
  shuffling windows of `density_miss` `tx_en` rose 1,483 to 1,560 ns after
  the edge, and 376 to 444 ns behind eight (fc53910, the same as on
  1957a0d). Meeting every schedule needs the next blocking window of each
  window computed when the schedule is written.
* The bench meets the late `cycle_start` of the window guard repair at one
  of the eight cycle starts of `restart_late`, because the chip sees that
  rise just after its predicted start only in two neighbouring core cycles
  of a tick. The rise always comes a quarter core cycle after an edge, so
  a synchronizer that catches it a cycle late is not exercised.
* Hold at fast is met by 31 ps (setup at slow by 93 ps) in closure run 11
  of fc53910, which leaves
  little for a later change of the layout. Clock nets are routed like
  other nets, so a detour like the one of closure run 10's global route
  (one leaf 1 ns late) can come back with any new placement. Closure run
  11's global route read hold -0.316 ns.
* A time-base copy mutant survives: with bit 3 of `time_end_carried`'s
  load value stuck at 1, end times read 2^16 ticks late after a
  `time_load` until the copy loads again in the tick's seventh cycle
  (Verification, Mutants and coverage).

One item is a fault of the command rather than of the design: `routing`
counts the signal ports as nets above Metal5, because each port's only shape
there is the kit's bond pad on TopMetal2. It stands in `signoff/pending`
with a reason that starts with 'tool:'. Its stand-in is `make top-layer`,
which walks every signal and clock wire and via of the final database and
fails on any above Metal5 outside the pads' own shapes. On release 1.5 it
read "TOP LAYER PASS: 65742 signal and clock nets, no wire or via above
Metal5", and `make test-top-layer` shows it failing on a copy with one
TopVia1 and TopMetal1 wire added. The row fails the same way with signoff
1.6d on every closure run that reached it, and again when run on its own
on the final databases of 66b7aba and of closure run 9.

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
| `make signoff` | the whole flow to the filled GDS (route step, then the post-route repair as `make eco-stage` and the touch-up stage as `make antenna-stage`), the `signoff` run in both modes at every corner, and the project's scan shift, four-state, power ratio, power table, utilization and top-layer scripts with their bad-input tests (for closure run 10 at 10 threads: 11 minutes to the clock tree, 28 for global route, 18 for detailed route, 68 for the repair, 24 for the touch-up stage, 11 for finish, seal ring and fill, then 67 for `signoff` and about 25 for the scripts beside it; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
