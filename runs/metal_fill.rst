Metal fill over the logic
=========================

The release run of bdb75ca failed only the density rules of the DRC: 11
windows of 800 x 800 um over the logic under 25% (4 M1Fil.h, 5 M2Fil.h,
2 M3Fil.h). The fill took every standard cell outline as occupied on
Metal1, so the cell rows there stayed empty. Standard cells have no Metal2
or Metal3, so on those layers the cause was the tiling: a keep-out of
0.45 um plus half the pitch margin left 0.67 um to 1.05 um between tiles and
wires, and ``fill_region`` takes one grid origin per polygon, so most narrow
routing channels missed the grid.

``flow/seal_fill.py`` now builds the Metal1 to Metal3 keep-out from every
drawn shape as placed (cell layouts, wires, vias, pins), with the SRAMs,
pads and bond pads kept as their outline because sign-off checks them as
black boxes. Each tile pass sizes that keep-out so that its tiles stand
exactly 0.45 um from metal. 3.0 um tiles go first, then three passes of
1.0 um tiles, which fit twice between two rails (3.34 um). Activ, GatPoly
and Metal4 and above are filled as before.

On a copy of the release GDS, the kit's density deck and its Metal1 to
Metal3 rules (tables ``metal1``, ``metaln`` and ``metalnfiller``) read:

============================== ============== ==============
check                          release fill   new fill
============================== ============== ==============
M1Fil.h / M2Fil.h / M3Fil.h    4 / 5 / 2      0 / 0 / 0
M1Fil.k to M3Fil.k (max 75%)   0              0
Metal1 / Metal2 / Metal3       38.4 / 36.9 /  44.9 / 38.7 /
global density (%)             47.5           49.2
Metal1 to Metal3 width,        0              0
spacing and fill rules
fill step                      263 s          556 s
============================== ============== ==============

The margin on Metal2 is thin: the worst window, (1200, 1600) to (2000,
2400) um, holds 25.7% by our own area count. Not run on the new fill:
the full kit deck, sign-off's DRC and LVS. The added Metal1 fill inside the
rows couples to the cell wiring, which sign-off's extraction from the
database does not see.
