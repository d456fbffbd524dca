import sys
import time
import klayout.db as db

# The seal ring and all fill go into the top cell as plain shapes, so the cells,
# wires and vias of the database stay exactly as streamed.

started = time.time()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def log(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


# LAYERS
ACTIV, GATPOLY = 1, 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22
TRANS = 26
EDGE_SEAL = 39
NO_METAL_FILL = 160
BOUNDARY_LAYERS = {63, 189, 235}  # text, prBoundary and the flow's die outline
BEOL_LAYERS = {8, 9, 10, 19, 29, 30, 41, 49, 50, 66, 67, 125, 126, 133, 134}

# FILL RULES
# Spacings carry a margin over the deck's MFil.c (0.42), TM1Fil.c and
# TM2Fil.c (3.0), AFil.c, AFil.d, AFil.i, GFil.d and GFil.e (at most 1.5),
# and TM1Fil.d (4.9 from TRANS). The TopMetal spacing is 3.1 because fill at
# exactly 3.0 gives stray markers. Metal1 to Metal3 keep only 0.01 um of
# margin, since between routed wires every hundredth counts: with 0.45 and
# four passes of the 1.0 um tiles, the window from (1200, 1600) to
# (2000, 2400) um over the array held 24.96% of Metal2 on the closure run
# of 70a8ede, under the 25% of M2Fil.h, and 25.04% with 0.43.
SEAL_MARGIN = 6.0
FEOL_SPACING = 1.6
METAL_SPACING = 0.45
DRAWN_METAL_SPACING = 0.43
TOP_METAL_SPACING = 3.1
TRANS_SPACING = 5.0

# Tile patterns as (width, height, x pitch, y pitch). Metal tiles come in
# three sizes, each smaller one filling what the larger leave. The 1.0 um
# tiles (the least width the deck allows) reach between routed wires, where
# the larger ones left the logic area under its window density.
METAL_TILES = [(3.0, 3.0, 4.2, 4.2), (1.2, 1.2, 1.9, 1.9), (1.0, 1.0, 1.44, 1.44)]
TOP_METAL_TILES = [(5.0, 10.0, 8.2, 13.2)]

# Metal1 to Metal3 keep out only the drawn shapes, so that fill also goes
# into the cell rows. Each pass sizes that keep-out by what its pitch margin
# leaves of METAL_SPACING, so that no tile comes closer to the metal than
# that. The 1.2 um pass is left out, since it fits once in the 3.34 um
# between two rails where the 1.0 um pass fits twice. The 1.0 um pass runs
# four times because fill_region takes one grid origin per polygon, so in a
# polygon that spans many routing channels most of them miss that grid in
# the first round.
DRAWN_METALS = {"Metal1", "Metal2", "Metal3"}
DRAWN_METAL_TILES = [(3.0, 3.0, 4.2, 4.2)] + [(1.0, 1.0, 1.44, 1.44)] * 4

# Each Activ tile carries a GatPoly strip across it, ending 0.3 past its
# edges (GFil.j asks 0.18), with 0.9 between strips of adjacent tiles (GFil.c
# asks 0.8).
FEOL_PITCH = 5.0
ACTIV_SIZE = 3.5
GATPOLY_WIDTH = 4.1
GATPOLY_HEIGHT = 1.6

layout = db.Layout()
layout.read(in_gds)  # noqa: F821
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{in_gds} has {len(tops)} top cells")  # noqa: F821
top = tops[0]
dbu = layout.dbu
log(f"read {in_gds}, top cell {top.name}")  # noqa: F821


def um(value):
    return int(round(value / dbu))


def layer_indexes(number, with_filler=False):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number
            and (with_filler or layout.get_info(index).datatype != FILLER)]


# DIE OUTLINE
design_box = db.Box()
for index in layout.layer_indexes():
    if layout.get_info(index).layer not in BOUNDARY_LAYERS:
        design_box += top.bbox(index)
die_box = db.Box()
for index in layer_indexes(189) + layer_indexes(235):
    die_box += top.bbox(index)
if die_box.empty():
    fail("the design has no die outline (layer 189 or 235)")
if not die_box.contains(design_box.p1) or not die_box.contains(design_box.p2):
    fail(f"shapes reach out of the die outline {die_box.to_dtype(dbu)}")

# SEAL RING
seal_layout = db.Layout()
seal_layout.read(seal_gds)  # noqa: F821
seal_top = seal_layout.top_cell()
scale = seal_layout.dbu / dbu
seal_shapes = {}
for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    if info.layer in BOUNDARY_LAYERS:
        continue
    region = db.Region(seal_top.begin_shapes_rec(index))
    if scale != 1.0:
        region = region.transformed(db.ICplxTrans(scale))
    seal_shapes[(info.layer, info.datatype)] = region

seal_boundary = seal_shapes.get((EDGE_SEAL, 4), db.Region()).bbox()
if seal_boundary != die_box:
    fail(f"seal ring boundary {seal_boundary.to_dtype(dbu)} is not the die "
         f"{die_box.to_dtype(dbu)}")

# The ring's own metal, corners included, bounds the area inside it
seal_ring = db.Region()
for (number, datatype), region in seal_shapes.items():
    if number != EDGE_SEAL or datatype == 0:
        seal_ring += region
seal_ring.merge()
openings = list((seal_ring.holes() - seal_ring).each())
if not openings:
    fail("the seal ring encloses no area")
inside = db.Region(max(openings, key=lambda polygon: polygon.area()))
log(f"seal ring {seal_boundary.to_dtype(dbu)}, inner edge "
    f"{(inside.bbox().left - die_box.left) * dbu:.1f} um from the die edge")

# Every instance and top-level shape must clear the seal ring by the margin
# that fill keeps, which also covers Seal.b (4.9 um).
fill_area = inside.sized(-um(SEAL_MARGIN))
design = db.Region()
for instance in top.each_inst():
    design.insert(instance.bbox())
for index in layout.layer_indexes():
    if layout.get_info(index).layer not in BOUNDARY_LAYERS:
        design.insert(top.shapes(index))
offenders = design.not_inside(fill_area)
if not offenders.is_empty():
    for polygon in list(offenders.each())[:10]:
        print(f"  outside the seal ring: {polygon.bbox().to_dtype(dbu)}")
    fail(f"{offenders.count()} shapes or cells lie on or outside the seal ring's "
         f"inner edge less {SEAL_MARGIN} um")

for (number, datatype), region in seal_shapes.items():
    top.shapes(layout.layer(number, datatype)).insert(region)
log("seal ring merged into the top cell")

# KEEP-OUT SQUARE
keepout_values = [float(value) for value in keepout.split()]  # noqa: F821
if len(keepout_values) != 4:
    fail(f"keepout needs four numbers, got '{keepout}'")  # noqa: F821
keepout_box = db.DBox(*keepout_values).to_itype(dbu)


# OBSTACLES
def layer_obstacles(numbers, whole_cell=False):
    """Cell outlines on those layers and top-level shapes on them."""
    indexes = [index for number in numbers for index in layer_indexes(number)]
    region = db.Region()
    boxes = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in boxes:
            box = db.Box()
            for index in indexes:
                box += cell.bbox(index)
            if whole_cell and not box.empty():
                box = cell.bbox()
            boxes[cell.cell_index()] = box
        box = boxes[cell.cell_index()]
        if box.empty():
            continue
        if instance.is_regular_array():
            for trans in instance.cell_inst.each_trans():
                region.insert(box.transformed(trans))
        else:
            region.insert(box.transformed(instance.trans))
    for index in indexes:
        region.insert(top.shapes(index))
    return region


# SRAMs, pads and bond pads keep their outline as the Metal1 to Metal3
# keep-out too. Sign-off checks them as black boxes, so fill inside them
# would go unchecked.
BLOCK_HEIGHT = 10.0
blocks = {instance.cell_index for instance in top.each_inst()
          if instance.cell.bbox().height() > um(BLOCK_HEIGHT)}


def drawn_obstacles(number):
    """Every shape on that layer as placed, with blocks as their outline."""
    indexes = layer_indexes(number)
    region = db.Region()
    for instance in top.each_inst():
        if instance.cell_index not in blocks:
            continue
        box = db.Box()
        for index in indexes:
            box += instance.cell.bbox(index)
        if not box.empty():
            for trans in instance.cell_inst.each_trans():
                region.insert(box.transformed(trans))
    for index in indexes:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(blocks))
        region.insert(shapes)
    region.merge()
    return region


def place_tiles(area, shapes, x_pitch, y_pitch):
    """Tiles of the given shapes, centred in their pitch, wherever a pitch
    box fits inside area. Returns the tiles per layer and the area left."""
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    tile = scratch.create_cell("tile")
    pitch_box = db.Box(0, 0, um(x_pitch), um(y_pitch))
    for (number, datatype), box in shapes:
        tile.shapes(scratch.layer(number, datatype)).insert(box.moved(
            (pitch_box.width() - box.width()) // 2, (pitch_box.height() - box.height()) // 2))
    left = db.Region()
    holder.fill_region(area, tile.cell_index(), pitch_box, None, left, db.Vector(), None)
    # Copy the tiles out, since a region made from the iterator reads the
    # scratch layout lazily and comes back empty once that is gone.
    tiles = {}
    for index in scratch.layer_indexes():
        info = scratch.get_info(index)
        tiles[(info.layer, info.datatype)] = db.Region()
        tiles[(info.layer, info.datatype)].insert(holder.begin_shapes_rec(index))
    return tiles, left


# ACTIV AND GATPOLY FILL
# Every device shape sits inside a cell, so cell outlines are the keep-out.
feol_layers = {info.layer for info in (layout.get_info(i) for i in layout.layer_indexes())}
feol_layers -= BEOL_LAYERS | BOUNDARY_LAYERS | {EDGE_SEAL}
feol_keepout = layer_obstacles(feol_layers, whole_cell=True).sized(um(FEOL_SPACING))
feol_keepout.insert(keepout_box)
feol_area = fill_area - feol_keepout
log(f"Activ fill area {feol_area.area() * dbu * dbu:.0f} um2 in {feol_area.count()} polygons")
activ_box = db.Box(0, 0, um(ACTIV_SIZE), um(ACTIV_SIZE))
gatpoly_box = db.Box(0, 0, um(GATPOLY_WIDTH), um(GATPOLY_HEIGHT))
tiles, _ = place_tiles(feol_area, [((ACTIV, FILLER), activ_box), ((GATPOLY, FILLER), gatpoly_box)],
                       FEOL_PITCH, FEOL_PITCH)
for key, region in tiles.items():
    top.shapes(layout.layer(*key)).insert(region)
log(f"Activ and GatPoly: {tiles[(ACTIV, FILLER)].count()} tiles")

# METAL FILL
# Metal1 to Metal4 stay empty in the keep-out square, which is reserved for
# the analog blocks. Metal5 and the top metals are filled there.
metal_keepout = layer_obstacles([TRANS]).sized(um(TRANS_SPACING)) + layer_obstacles([NO_METAL_FILL])
for name, number in METALS.items():
    top_metal = name.startswith("TopMetal")
    spacing = TOP_METAL_SPACING if top_metal else METAL_SPACING
    if name in DRAWN_METALS:
        spacing = DRAWN_METAL_SPACING
    area = fill_area - metal_keepout
    if number in (8, 10, 30, 50):
        area -= db.Region(keepout_box)
    if name in DRAWN_METALS:
        obstacles = drawn_obstacles(number)
        tile_patterns = DRAWN_METAL_TILES
    else:
        obstacles = layer_obstacles([number])
        tile_patterns = TOP_METAL_TILES if top_metal else METAL_TILES
    log(f"{name}: {obstacles.count()} obstacle polygons")
    count = 0
    cleared = None
    for width, height, x_pitch, y_pitch in tile_patterns:
        clearance = spacing
        if name in DRAWN_METALS:
            clearance = max(spacing - min(x_pitch - width, y_pitch - height) / 2, 0)
        if clearance != cleared:
            area -= obstacles.sized(um(clearance))
            cleared = clearance
        tile_box = db.Box(0, 0, um(width), um(height))
        tiles, area = place_tiles(area, [((number, FILLER), tile_box)], x_pitch, y_pitch)
        top.shapes(layout.layer(number, FILLER)).insert(tiles[(number, FILLER)])
        count += tiles[(number, FILLER)].count()
    log(f"{name}: {count} tiles")

# OUTPUT
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)  # noqa: F821
log(f"wrote {out_gds}")  # noqa: F821
