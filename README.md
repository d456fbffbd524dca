# Beysehir-EGR

Beysehir-EGR is the rate-constrained and best-effort egress controller of an
avionics TTEthernet end system, built as a full chip in IHP SG13G2. It takes
frames from the host processor on a 50 MHz 32-bit bus, queues them per virtual
link in a 32 KB buffer of eight SRAM banks, polices each link against its
bandwidth allocation gap, maximum length and credit, and sends every frame
with its sequence number and FCS on redundant RMII channels A and B around
the time-triggered windows of a schedule. The core runs at 115 MHz with 13
SRAMs behind 79 pads.

![Routed chip](runs/egr_chip_routed.png)

## Status

The design is not signed off. The RTL was frozen at commit 852e6b0 and
changed once since, with its reason from a report (Specification, "Changes
after the freeze"). The release run below is `make signoff` from a clean
checkout of commit da2df31, on the core and die that 52% utilization gives
once routed (Floorplan, Die and core): synthesis to the filled GDS with seal
ring, the whole `signoff` run in both modes at every corner, and the
project's own scripts. Its figures are in the table, the command's own in
`runs/signoff.csv` and runs/Second release run, and `signoff/pending` lists
each miss.

| target | limit | measured | state |
|---|---|---|---|
| core clock, placed | WNS within 0.43 ns (5%) | -0.239 ns, TNS -1.1 ns (CI run of da2df31, fitted wire RC) | met |
| setup, signed off | no negative slack | -3.599 ns func slow, 21 endpoints (a transmit FIFO to RMII crossing on a detoured net); typical and fast met; shift +1.463 ns | open |
| hold, signed off | no negative slack | -0.355 ns slow (`host_valid` into the host input register), -0.085 ns fast, -0.103 ns shift fast | open |
| recovery, removal | no negative slack | met | met |
| slew, capacitance, fanout | Liberty and SDC limits | 46 pins over slew at slow (worst 7.3 ns), 43 over capacitance; fanout met | open |
| clock slew | 150 ps at typical | 562 ps, 139 of 9,681 clock pins over | open |
| port registers | within 0.6 ns of the mean | 0.50 ns at every corner | met |
| global and detailed route | no overflow, no violation | 0 overflow, 0 violations, antennas clean | met |
| DRC, LVS | kit decks clean | DRC clean, density included; LVS 27 of 27 | met |
| static IR drop | 1.6% at full load | 0.48% (5.7 mV) | met |
| full-load power | | 45.63 mW at the workload, 23.36 mW of it in the clock tree | measured |
| idle power | 15% of full load | 20.7% (8.76 of 42.38 mW of standard cells) | open |
| quarter-load power | 40% of full load | 38.0% (16.10 of 42.38 mW) | met |
| SRAM idle dynamic power | 10% of full load | 1.6% | met |
| scan shift, four-state | every chain, no unknown output | 4 chains of 2,419 to 2,420 flops shift; no unknown | met |
| synthesized cells | about 31,000 (ceiling 62,000) | 39,976 logic cells, 9,678 registers at ENTRIES 24 | nearest value in range |
| SRAMs, pads | 13, 79 | 13, 79 | met |
| core aspect, utilization | at most 1.3, 52% | 1.18; 53.2% routed, 49.3% placed | met within the floorplan check's window |
| north-east keep-out | 300 um square, no cells or Metal1-4 | held by the floorplan check and the fill | met |
| throughput | at most 8 core cycles per frame | 8.0 (capacity run) | met |
| bench on RTL and netlists | every run passes | 16 of 16 items; gate-level 24 of 24 | met |
| mutants | 26 of 30, 14 of 20 in control | 86.7% of all, 85% in control (27 of 30 and 18 of 20 with the gating bench) | met |
| line and branch coverage | 90% | 99.2% of lines, 98.4% of branches | met |

All figures in the table come from the release run of da2df31 (59,434
cells, 1.265 mm2 of standard cells, die 3420 x 3090 um, core 2620.3 x
2218.9 um, flow 116 minutes, sign-off 76 minutes at 6 threads), except the
placed figure (CI run of the same commit) and the gating bench's mutant
figures (commit d32c9ea). `signoff` passes lock, design, bench, coverage,
mutants, size, structure, equiv, rtl, crossings, gatesim, placement,
macros, grid, antenna, parasitics, corners, sdc, constrained, exceptions,
power, ir, lvs and goals. Its last line was SIGNOFF FAIL with drc as the
only failed check, because the DRC was clean and its pending row for the
old density windows was still listed; the row is removed. It leaves slack,
electrical, clocks and routing (the bond pads, below) open.

Two later runs were read by sign-off's timing checks alone (runs/Second
release run). The flow of e30342d, which repeats the slew and load repair
on the final global-route guides, reached -0.416 ns setup (6 endpoints), 9
slew and 32 capacitance misses. One round of the post-route repair stage
on the release layout reached -0.197 ns setup (2 endpoints), hold met at
slow and -0.028 ns at fast, no slew and 10 capacitance misses. That stage
is now the route step's hook, and no full release has run with it yet.

Closed: the specification and the other notes, both Murphi models, the
reference model and bench with an RTL-only gating bench, the full RTL,
constraints for both modes, the flow from synthesis through clock tree,
routing, post-route repair, fill and seal ring on the 52% outline, the
hand-off views, and the project's own sign-off scripts (scan shift,
four-state, power ratios, utilization), each shown failing on a bad input.

Open, in order:

* Idle power. The root buffer fix gave the ungated branch a full tree
  across the core, and the balance step's delay cells sit on it: 4.9 mW
  of tree buffers and 1.3 mW of delay cells run at idle. Quarter load
  met its limit with the gating change.
* Setup and electrical limits after routing. Reroutes at the end of global
  route detour nets in the bank stack's channels; the flow now repeats its
  repair there and repairs again on the extracted layout (figures above),
  but no full release has read both together.
* Clock-pin slew. About 140 leaf nets end 300 to 600 um from their
  buffer around the SRAM banks, and their routes detour.
* Hold at the host input register at slow (its clock now arrives at the
  mean) and on a few scan paths.
* Global route takes 57 minutes, 45 of them in hold repair on crossing
  synchronizers.
* The window edge bound is an RTL assertion, which the sign-off bench build
  leaves out. It was checked in a separate build with assertions on (all
  twelve runs, none fired), and not in CI.

One item is a fault of the command rather than of the design: `routing`
counts the signal ports as nets above Metal5, because each port's only shape
there is the kit's bond pad on TopMetal2. It stands in `signoff/pending`
with a reason that starts with 'tool:', and the floorplan check, which holds
the router to Metal5, stands in for it. It was tried again with signoff
1.6d on both release runs and still fails the same way.

## Building

The project needs the tools installed on this machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, OpenROAD, Verilator,
KLayout and rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make model` | the two Murphi models of the state pipeline (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan and global placement |
| `make signoff` | the whole flow to the filled GDS, the `signoff` run in both modes at every corner, and the project's scan shift, four-state, power ratio and utilization scripts with their bad-input tests (about 3.7 hours at 6 threads before the post-route repair stage, which adds about an hour; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF and both SDC files in `build/handoff` |

`build/` holds every result and can be a link to a cache folder.

## Documents

The notes in `doc/` are the Specification, the Interface (ports, packet
formats, registers, wire format, resets), the Microarchitecture (units,
stores and the signals between them), the Floorplan, Verification (the bench
runs), the Design review and Model checking. `runs/` holds the run table and
a record of each run that decided something.
