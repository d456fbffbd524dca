# Beysehir-EGR

Beysehir-EGR is the rate-constrained and best-effort egress controller of an
avionics TTEthernet end system, built as a full chip in IHP SG13G2. It takes
frames from the host processor on a 50 MHz 32-bit bus, queues them per virtual
link in a 32 KB buffer of eight SRAM banks, polices each link against its
bandwidth allocation gap, maximum length and credit, and sends every frame
with its sequence number and FCS on redundant RMII channels A and B around
the time-triggered windows of a schedule. The core runs at 115 MHz with 13
SRAMs behind 79 pads.

![Placed chip](runs/egr_chip_placed.png)

## Status

The figures come from commit 3d69548 (its CI run in runs/runs.rst) unless a
row names another. The design is not signed off: the flow stops after global
placement, and clock tree, routing, GDS and the full `signoff` run are still
to come.

| target | limit | measured | state |
|---|---|---|---|
| core clock, slow corner, placed | 8.695 ns, WNS within 0.43 ns | WNS -1.576 ns, TNS -19.0 ns (ideal clocks, no repair); -0.542 ns at f8ea3c5 | open |
| synthesized cells | about 31,000 (ceiling 62,000) | 39,754 logic cells at ENTRIES 24 | nearest value in range |
| SRAMs, pads | 13, 79 | 13, 79 | met |
| core aspect, utilization | at most 1.3, 52% | 1.23, 52.9% placed | met |
| north-east keep-out | 300 um square, no cells or Metal1-4 | held by the floorplan check | met |
| throughput | at most 8 core cycles per frame | 8.0 (capacity run) | met |
| window edge to transmit FIFO | at most 7 core cycles | 6, and 7 with a bank 0 clash (RTL assertion) | met |
| bench on RTL | every run passes | 12 of 12 runs | met |
| mutants | 85% of 30, 70% of 20 | 76.7% (23 of 30), control set passes | open |
| clock tree, routing, GDS, DRC, LVS | clean | not run | open |
| setup and hold in both modes | no negative slack | not run | open |
| static IR drop | 1.6% at full load | not run | open |
| idle and quarter power | 15% and 40% of full load | not run | open |

Closed: the specification, interface and microarchitecture notes, the
design review table, both Murphi models (`make model`), the reference model
and the twelve-run bench, the full RTL at ENTRIES 24, constraints for both
modes, and the flow through global placement with scan stitching and its
checks. Open: placed timing (the bank write enables and the policer's issue select
miss 5% of the period), the
mutant score, and everything after placement. `signoff/pending` lists each
miss with its figure.

## Building

The project needs the tools installed on this machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, OpenROAD, Verilator,
KLayout and rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants under `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make model` | the two Murphi models of the state pipeline (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan and global placement |

`build/` holds every result and can be a link to a cache folder.

## Documents

The notes in `doc/` are the Specification, the Interface (ports, packet
formats, registers, wire format, resets), the Microarchitecture (units,
stores and the signals between them), the Floorplan, Verification (the bench
runs), the Design review and Model checking. `runs/` holds the run table and
a record of each run that decided something.
