# Seal ring and fill in the top cell of the final GDS
import fnmatch
import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["FILL_INPUT"])
top = layout.cell(os.environ["FILL_TOP"])
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# The SRAMs and bond pads are kept out of all fill, and the I/O cells out of the fill of the
# device layers and top metals. The shapes of a layer are read from every cell that the fill
# of that layer may come near, down to the last level of the I/O cells.
KEPT_OUT_CELLS = ("RM_IHPSG13*", "bondpad*")
PAD_CELLS = ("sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def shapes_of(layers, skipped_cells):
    region = db.Region()
    for number, datatype in layers:
        index = layer(number, datatype)
        shapes = top.begin_shapes_rec(index)
        unread = set(skipped_cells)
        unread.update(cell for cell in placed_cells if layout.cell(cell).bbox(index).empty())
        if unread:
            shapes.unselect_cells(sorted(unread))
        region += db.Region(shapes)
    return region.merged()


# Seal ring
# The kit's seal ring is copied flat into the top cell, so that the GDS holds no cell that
# the layout database lacks.
seal = db.Layout()
seal.read(os.environ["FILL_SEAL"])
seal_top = seal.top_cell()
for index in seal.layer_indexes():
    info = seal.get_info(index)
    region = db.Region(seal_top.begin_shapes_rec(index))
    if not region.is_empty():
        top.shapes(layout.layer(info)).insert(region)

# Fill area
# Fill stays inside the seal ring and off the bond pads and SRAMs, whose layouts are the
# kit's own, but Metal5 and the top metals fill over the SRAMs, which end at Metal4. Metal1 to
# Metal5 fill the gaps in the I/O cells too, which Metal2 needs to reach its global density,
# while the device layers and top metals stay off them. Activ, GatPoly and Metal1 also stay off
# the standard-cell rows, which leave them no room at the wells' and rails' spacing. A cell
# that is kept out whole is kept out by its box, grown by the layer's spacing to fill and at
# least 2 um, since its shapes reach its edge.
die = top.bbox()
inner = db.Region(die.enlarged(-um(float(os.environ["FILL_EDGE"]))))
sram_cells = set()
bond_cells = set()
pad_cells = set()
row_cells = set()
placed_cells = set()
srams = db.Region()
bonds = db.Region()
pads = db.Region()
rows = db.Region()
for instance in top.each_inst():
    cell = instance.cell_index
    name = layout.cell(cell).name
    placed_cells.add(cell)
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        sram_cells.add(cell)
        srams.insert(box)
    elif matches(name, KEPT_OUT_CELLS):
        bond_cells.add(cell)
        bonds.insert(box)
    elif matches(name, PAD_CELLS):
        pad_cells.add(cell)
        pads.insert(box)
    elif name.startswith("sg13g2_"):
        row_cells.add(cell)
        rows.insert(box)
srams.merge()
bonds.merge()
pads.merge()
rows.merge()

# Each layer: drawn layers with their spacing to fill, tile size, spacing between tiles, the
# spacing to the standard-cell rows where these are kept out whole, and whether each gap may
# take its own grid origin. The figures follow the kit's fill rules (AFil, GFil, MFil and
# TMnFil) with some room. Activ tiles keep 1.5 um from the device layers of the seal ring,
# since the GatPoly strips that cross them reach 0.18 um beyond them and must keep 1.1 um.
# Metal5 gets a second pass of small tiles, then narrow strips along the routing direction,
# long and then short, in the gaps that the first leaves.
#
# Metal2, Metal3 and Metal4 then get strips of the kit's smallest width (1 um), long, short and
# square, each gap on its own grid origin, so that they go into the free tracks between the
# routes. The logic between the SRAM pairs has a via or pin stub on these layers every few
# square microns, and on one grid its 800 um windows kept 20 to 25% against the 25% of MFil.h
# (Metal4 once the grid's via stacks were narrowed). Metal5 keeps one grid, because the strips
# took its chip-wide density near the 60% limit.
def later_keepouts(number, distance):
    return [((number, 0), distance), ((number, 2), distance), ((number, 22), distance), ((number, 23), 0.0)]


plans = [
    ("Activ", 1, [((1, 0), 1.5), ((5, 0), 1.5), ((6, 0), 1.5), ((7, 21), 1.5), ((14, 0), 1.5), ((26, 0), 1.5),
                  ((28, 0), 1.5), ((31, 0), 1.5), ((32, 0), 1.5), ((1, 23), 0.0), ((5, 23), 0.0)], (3.4, 3.4), 1.6, 1.5, False),
    ("Metal1", 8, [((8, 0), 0.6), ((8, 2), 0.6), ((8, 23), 0.0)], (2.0, 2.5), 0.6, 0.6, False),
    ("Metal2", 10, [((10, 0), 0.6), ((10, 2), 0.6), ((10, 23), 0.0)], (2.5, 2.0), 0.6, None, False),
    ("Metal3", 30, [((30, 0), 0.6), ((30, 2), 0.6), ((30, 23), 0.0)], (2.0, 2.5), 0.6, None, False),
    ("Metal4", 50, [((50, 0), 0.6), ((50, 2), 0.6), ((50, 23), 0.0)], (2.5, 2.0), 0.6, None, False),
    ("Metal5", 67, [((67, 0), 0.6), ((67, 2), 0.6), ((67, 23), 0.0)], (2.0, 2.5), 0.6, None, False),
    ("Metal5", 67, later_keepouts(67, 0.5), (1.2, 1.2), 0.5, None, False),
    ("Metal5", 67, later_keepouts(67, 0.45), (4.0, 1.0), 0.45, None, False),
    ("Metal5", 67, later_keepouts(67, 0.45), (2.0, 1.0), 0.45, None, False),
    ("Metal2", 10, later_keepouts(10, 0.45), (1.0, 5.0), 0.45, None, True),
    ("Metal4", 50, later_keepouts(50, 0.45), (1.0, 5.0), 0.45, None, True),
    ("Metal3", 30, later_keepouts(30, 0.45), (5.0, 1.0), 0.45, None, True),
    ("Metal2", 10, later_keepouts(10, 0.45), (1.0, 2.0), 0.45, None, True),
    ("Metal4", 50, later_keepouts(50, 0.45), (1.0, 2.0), 0.45, None, True),
    ("Metal3", 30, later_keepouts(30, 0.45), (2.0, 1.0), 0.45, None, True),
    ("Metal2", 10, later_keepouts(10, 0.45), (1.0, 1.0), 0.45, None, True),
    ("Metal4", 50, later_keepouts(50, 0.45), (1.0, 1.0), 0.45, None, True),
    ("Metal3", 30, later_keepouts(30, 0.45), (1.0, 1.0), 0.45, None, True),
    ("TopMetal1", 126, [((126, 0), 3.0), ((126, 2), 3.0), ((126, 23), 0.0)], (10.0, 5.0), 3.0, None, False),
    ("TopMetal2", 134, [((134, 0), 3.0), ((134, 2), 3.0), ((134, 23), 0.0)], (5.0, 10.0), 3.0, None, False),
]

# Fill tiles are laid in a scratch cell and copied flat into the top cell.
die_area = die.area() * dbu * dbu
for name, number, keepouts, (width, height), space, row_space, free_origin in plans:
    margin = um(max(2.0, keepouts[0][1]))
    free = inner - bonds.sized(margin)
    skipped = set(bond_cells)
    if number not in (67, 126, 134):
        free -= srams.sized(margin)
        skipped |= sram_cells
    if number not in (8, 10, 30, 50, 67):
        free -= pads.sized(margin)
        skipped |= pad_cells
    if row_space is not None:
        free -= rows.sized(um(row_space))
        skipped |= row_cells
    for (keep_number, keep_datatype), distance in keepouts:
        keep = shapes_of([(keep_number, keep_datatype)], skipped)
        if distance > 0:
            keep = keep.sized(um(distance))
        free -= keep

    tile_layout_cell = layout.create_cell(f"fill_tile_{name}")
    tile_layout_cell.shapes(layer(number, 22)).insert(db.Box(0, 0, um(width), um(height)))
    scratch = layout.create_cell(f"fill_scratch_{name}")
    if free_origin:
        scratch.fill_region_multi(free, tile_layout_cell.cell_index(), db.Box(0, 0, um(width), um(height)),
                                  db.Vector(um(width + space), 0), db.Vector(0, um(height + space)),
                                  db.Vector(um(space), um(space)), None, db.Box())
    else:
        footprint = db.Box(0, 0, um(width + space), um(height + space))
        scratch.fill_region(free, tile_layout_cell.cell_index(), footprint, die.p1)
    tiles = db.Region()
    tiles.merged_semantics = False
    for polygon in db.Region(scratch.begin_shapes_rec(layer(number, 22))).each():
        tiles.insert(polygon)

    # A gap's own origin follows its outline, which can be off the 5 nm grid inside the I/O
    # cells, so the tiles are snapped to it, moving 2 nm at most within their 0.45 um room.
    # Tiles of one pass keep their spacing within a gap, but gaps filled from different
    # origins can meet at a corner. Tiles closer than 0.42 um there (M2Fil.b, M3Fil.b) are dropped.
    if free_origin:
        tiles = tiles.snapped(um(0.005), um(0.005))
        tiles.merged_semantics = False
        crowded = tiles.sized(um(0.42 / 2) - 1).merged().interacting(tiles, 2)
        tiles = tiles.not_interacting(crowded)
    top.shapes(layer(number, 22)).insert(tiles)
    scratch.delete()
    tile_layout_cell.delete()

    # GatPoly fill crosses each Activ tile as a 2 um strip with 0.18 um end caps (GFil.j), as
    # the kit's own filler does, since the Activ tiles take all the room left beside the rows.
    if name == "Activ":
        strips = tiles.sized(um(0.18), -um(0.7), 2)
        top.shapes(layer(5, 22)).insert(strips)
        print(f"Fill: {'GatPoly':10s} {strips.count():9d} tiles, {100.0 * strips.area() * dbu * dbu / die_area:5.1f} % of the die")

    print(f"Fill: {name:10s} {tiles.count():9d} tiles, {100.0 * tiles.area() * dbu * dbu / die_area:5.1f} % of the die")

layout.write(os.environ["FILL_OUTPUT"])
