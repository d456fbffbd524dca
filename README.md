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

FIGURES_TABLE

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
