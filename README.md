# Beysehir-EGR

Beysehir-EGR is the rate-constrained and best-effort egress controller of an
avionics TTEthernet end system, built as a full chip in IHP SG13G2. It takes
frames from the host processor on a 50 MHz 32-bit bus, queues them per virtual
link in a 32 KB buffer of eight SRAM banks, polices each link against its
bandwidth allocation gap, maximum length and credit, and sends every frame
with its sequence number and FCS on redundant RMII channels A and B around
the time-triggered windows of a schedule. The core runs at 115 MHz with 13
SRAMs behind 79 pads.

![Release 1.0 by unit](runs/egr_chip_units.png)

The picture is the final database of release 1.0, drawn by `make
layout-picture`. Cells that synthesis named after their unit are coloured by
it, and the unnamed logic cells take the unit of most of their neighbours,
so the colours are an estimate from connectivity. Grey cells are the clock
tree and the repair buffers.

## Status

Release 1.0 is commit 01db181. It is not signed off. The release run is `make
signoff` from a clean checkout of that commit, then `make handoff` (run
record Release 1.0): synthesis to the filled GDS with seal ring, the whole
`signoff` run in both modes at every corner, and the project's own scripts.
Its last line was

    SIGNOFF FAIL egr_chip (not signed off): 24 passed; failed: antenna; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

`signoff/pending` lists each miss with its figure and cause, and
`runs/signoff.csv` holds the command's own figures from that run. The commits
after 01db181 add the layout picture, the pin timing of the hand-off views and
the records. None of them changes the RTL, the constraints or a flow step
ahead of the hand-off.

| target | limit | measured (release 1.0, 01db181) | state |
|---|---|---|---|
| core clock, placed | WNS within 0.43 ns (5%) | -0.239 ns, TNS -1.1 ns (CI run of da2df31, fitted wire RC; the placement flow is unchanged since) | met |
| setup, signed off | no negative slack | -0.423 ns func slow, 6 endpoints, -1.03 ns in all; typical and fast met | open |
| hold, signed off | no negative slack | func met at every corner; shift -0.027 ns at fast, 2 endpoints | open |
| recovery, removal | no negative slack | met | met |
| slew, capacitance, fanout | Liberty and SDC limits | 5 pins over slew at slow, 11 over capacitance at slow (3 typical, 1 fast); fanout met | open |
| clock slew | 150 ps at typical | 475.5 ps, 130 of 9,681 clock pins over | open |
| port registers | within 0.6 ns of the mean | met at every corner | met |
| antenna | kit rules | 2 nets over the ratio (344 and 768 against 200) | open |
| global and detailed route | no overflow, no violation | 0 overflow, 0 violations | met |
| DRC, LVS | kit decks clean | DRC clean, density included; LVS 27 of 27 | met |
| static IR drop | 1.6% at full load | 0.48% (5.75 mV) | met |
| full-load power | | 45.56 mW at the workload (sign-off's power check) | measured |
| idle power | 15% of full load | 20.7% (8.75 of 42.27 mW of standard cells) | open |
| quarter-load power | 40% of full load | 38.0% (16.07 of 42.27 mW) | met |
| SRAM idle dynamic power | 10% of full load | 1.6% | met |
| scan shift, four-state | every chain, no unknown output | 4 chains of 2,419 to 2,420 flops shift; no unknown output after reset | met |
| synthesized cells | about 31,000 (ceiling 62,000) | 39,976 logic cells, 9,678 registers at ENTRIES 24 | nearest value in range |
| SRAMs, pads | 13, 79 | 13, 79 | met |
| core aspect, utilization | at most 1.3, 52% | 1.18; 53.3% routed | met within the floorplan check's window |
| north-east keep-out | 300 um square, no cells or Metal1-4 | held by the floorplan check and the fill | met |
| throughput | at most 8 core cycles per frame | 8.0 (capacity run) | met |
| bench on RTL and netlists | every run passes | 16 of 16 items; gate-level 24 of 24 | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control; 27 and 17 by the design's own bench alone (90.0%, 85.0%), which binds at a release | met |
| line and branch coverage | 90% | 99.2% of lines, 98.4% of branches | met |

All figures in the table come from release 1.0 (59,964 standard cells
without fill, 1.271 mm2 of standard cells, 5.32 m of wire, die 3420 x 3090
um, core 2620.3 x 2218.9 um; flow 195 minutes, sign-off 87 minutes and the
project's scripts 15 minutes at 6 threads), except the placed figure.
`signoff` passes lock, design, size, structure, crossings, placement,
equiv, grid, parasitics, corners, bench, exceptions, constrained, sdc,
coverage, macros, power, ir, lvs, rtl, gatesim, mutants, drc and goals. Of
the project's scripts, scan shift, four-state, power tables, utilization and
top layer pass, and power ratios fails on idle power. Every bad-input test
of the scripts failed as it must.

Closed: the specification and the other notes, both Murphi models, the
reference model and bench with an RTL-only gating bench, the full RTL,
constraints for both modes, the flow from synthesis through clock tree,
routing, post-route repair, fill and seal ring on the 52% outline, the
hand-off views with the pinout and the board timing at the pins, the
integration notes, the power tables, and the project's own sign-off scripts
(scan shift, four-state, power ratios, power tables, utilization, top layer),
each shown failing on a bad input.

Open, in order:

* Idle power (20.7% against 15%). The always-on branches of both clocks span the
  core: their tree builder puts about 200 buffers and inverters under 281
  `core_clk` sinks and 90 under 113 `io_clk` sinks. A trial with a
  hand-built always-on tree halved that tree's power at the tree stage but
  lost its balance after routing (run record Always-on clock branch, and
  Workload power for the tables).
* Setup and electrical limits after routing. The post-route repair round
  reaches met timing and limits on its own estimate, but the rerouted nets
  come out longer, and the round's closing read (-0.42 ns, 16 slew and 22
  capacitance misses) is not repaired again.
* Clock-pin slew. About 130 leaf nets end 300 to 800 um from their buffer
  around the SRAM banks.
* Two antenna nets left after the round's third antenna repair.
* Global route takes about an hour, 45 minutes of it in hold repair that
  stalls on scan inputs whose capture clock runs late behind a leaf gate on
  a long clock wire (run record Hold repair at global route).
* Shift hold by 27 ps at two transmit FIFO B words.

One item is a fault of the command rather than of the design: `routing`
counts the signal ports as nets above Metal5, because each port's only shape
there is the kit's bond pad on TopMetal2. It stands in `signoff/pending`
with a reason that starts with 'tool:'. Its stand-in is `make top-layer`,
which walks every signal and clock wire and via of the final database and
fails on any above Metal5 outside the pads' own shapes. On release 1.0 it
read "TOP LAYER PASS: 59512 signal and clock nets, no wire or via above Metal5", and `make test-top-layer` shows it failing on a copy
with one TopVia1 and TopMetal1 wire added. The row was tried again with
signoff 1.6d on release 1.0 and fails the same way.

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
| `make signoff` | the whole flow to the filled GDS, the `signoff` run in both modes at every corner, and the project's scan shift, four-state, power ratio, power table, utilization and top-layer scripts with their bad-input tests (about 5 hours at 6 threads; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS with seal ring and fill, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the board timing at the pins for each corner, netlist, both SDC files and the pinout in `build/handoff` |
| `make layout-picture` | the picture above, from the final database |

`build/` holds every result and can be a link to a cache folder.

## Documents

The notes in `doc/` are the Specification, the Interface (ports, packet
formats, registers, wire format, resets), the Microarchitecture (units,
stores and the signals between them), the Floorplan, Verification (the bench
runs), the Design review, Model checking and the Integration notes for the
board, package and analog teams. `runs/` holds the run table and a record of
each run that decided something.
