# Activ, GatPoly and metal fill in tiles
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

started = time.time()


def say(text):
    print(f"fill_tiles: {time.time() - started:5.0f} s  {text}", flush=True)


def fail(text):
    print(f"fill_tiles: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail(f"missing setting, pass -rd {name}=...")
    return value


mode = setting("mode", "fill")
if mode not in ("fill", "check"):
    fail(f"unknown mode {mode}, expected fill or check")
input_path = setting("input")
output_path = setting("output") if mode == "fill" else None
layer_map = setting("layer_map")
threads = int(setting("threads", "4"))
ring_pattern = setting("ring_cells", r"^(sg13g2_(IOPad|Corner|Filler)|bondpad)")

# Spacings of the fill rules in the kit's layout rules (sections 5.6, 5.9
# and 5.18), in um. They match the kit's main and maximal DRC decks.
ACTIV_KEEP = {
    "Activ.drawing": 0.42,  # AFil.c1
    "Cont.drawing": 1.10,  # AFil.c
    "GatPoly.drawing": 1.10,  # AFil.c
    "NWell.drawing": 1.00,  # AFil.d
    "nBuLay.drawing": 1.00,  # AFil.d
    "TRANS.drawing": 1.00,  # AFil.e
    "PWell.block": 1.50,  # AFil.i, and AFil.j by keeping out
    "Activ.filler": 0.42,  # AFil.b
    "Activ.nofill": 0.0,
}
GATPOLY_KEEP = {
    "Activ.drawing": 1.10,  # GFil.d
    "GatPoly.drawing": 1.10,  # GFil.d
    "Cont.drawing": 1.10,  # GFil.d
    "pSD.drawing": 1.10,  # GFil.d
    "nSD.block": 1.10,  # GFil.d
    "SalBlock.drawing": 1.10,  # GFil.d
    "NWell.drawing": 1.10,  # GFil.e
    "nBuLay.drawing": 1.10,  # GFil.e
    "TRANS.drawing": 1.10,  # GFil.f
    "GatPoly.filler": 0.80,  # GFil.c
    "GatPoly.nofill": 0.0,
}
GATPOLY_FILL_SPACE = 0.80  # GFil.c
GATPOLY_END_CAP = 0.18  # GFil.j
METAL_SPACE = 0.42  # MFil.c
METAL_FILL_SPACE = 0.42  # MFil.b
METAL_SPACE_TRANS = 1.00  # MFil.d

# Density limits of the kit's density deck, global and per window
LIMITS = {
    "Activ": ((0.35, 0.55), (0.25, 0.65)),  # AFil.g, AFil.g1, AFil.g2, AFil.g3
    "GatPoly": ((0.15, 1.0), None),  # GFil.g
    "Metal1": ((0.35, 0.60), (0.25, 0.75)),  # M1.j, M1.k, M1Fil.h, M1Fil.k
    "Metal2": ((0.35, 0.60), (0.25, 0.75)),  # Mn.j, Mn.k, MnFil.h, MnFil.k
    "Metal3": ((0.35, 0.60), (0.25, 0.75)),
    "Metal4": ((0.35, 0.60), (0.25, 0.75)),
    "Metal5": ((0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ((0.25, 0.70), None),  # TM1.c, TM1.d
    "TopMetal2": ((0.25, 0.70), None),  # TM2.c, TM2.d
}
WINDOW = 800.0
WINDOW_STEP = 400.0

# Tiles hold whole fill cells, and 100 um divides the deck's window grid.
# Every metal tile is filled up to TARGET, two points over MnFil.h.
TILE = 100.0
TARGET = 0.27

# GatPoly squares with the Activ square 0.18 inside, largest first.
# GFil.a and AFil.a allow 5 um, and 4.8 keeps clear of that limit.
FEOL_SIZES = [4.8, 2.4, 1.5]

# Metal rectangles (across x along the routing direction), largest first.
# MFil.a2 bounds the longer side, MFil.a1 the shorter one.
METAL_SIZES = [(2.0, 4.0), (1.0, 4.0), (1.0, 1.5)]
METALS = [("Metal2", "vertical"), ("Metal3", "horizontal"), ("Metal4", "vertical"), ("Metal5", "horizontal")]

# The SRAM LEF obstructs Metal1 to Metal4, so a macro keeps those layers to
# itself. Metal5 is routed over the macros and is filled there too.
MACRO_FREE = {"Metal5"}
MACRO_AREA = 10000.0


def read_layer_map(path):
    if not os.path.isfile(path):
        fail(f"layer map {path} not found")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        fail(f"layer map {path} unreadable: {error}")
    layers = {}
    for node in tree.iter("properties"):
        name = (node.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
        if name and match:
            layers[name] = (int(match[1]), int(match[2]))
    return layers


def density_inputs(name):
    """Layers that the density deck adds up for a layer, and those it takes away."""
    if name == "Activ":
        return ["Activ.drawing", "Activ.mask", "Activ.filler"], []
    if name == "GatPoly":
        return ["GatPoly.drawing", "GatPoly.filler"], []
    return [f"{name}.drawing", f"{name}.filler"], [f"{name}.slit"]


# read the layer map and the layout
say(f"{mode}, layer map {layer_map}")
layer_numbers = read_layer_map(layer_map)
needed = set(ACTIV_KEEP) | set(GATPOLY_KEEP) | {"NoMetFiller.drawing", "EdgeSeal.drawing",
                                                  "EdgeSeal.boundary", "prBoundary.drawing"}
for name in LIMITS:
    counted, removed = density_inputs(name)
    needed |= set(counted) | set(removed)
for metal, _ in METALS:
    needed |= {f"{metal}.{purpose}" for purpose in ("drawing", "pin", "filler", "nofill", "slit")}
missing = sorted(needed - set(layer_numbers))
if missing:
    fail(f"layer map {layer_map} lacks {', '.join(missing)}")

if not os.path.isfile(input_path):
    fail(f"input {input_path} not found")
say(f"reading {input_path}")
layout = pya.Layout()
layout.read(input_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"input has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu


def layer(name):
    return layout.layer(*layer_numbers[name])


def to_dbu(value):
    return int(math.ceil(value / dbu - 1e-6))


def flat(name):
    return pya.Region(top.begin_shapes_rec(layer(name)))


# take the chip area as the density deck does
chip = flat("prBoundary.drawing")
if chip.is_empty():
    chip = flat("EdgeSeal.boundary")
if chip.is_empty():
    chip = pya.Region(top.bbox())
# Copy the shapes out, or every use of the region walks the hierarchy again.
chip = pya.Region(list(chip.each_merged()))
die = chip.bbox()
chip_area = chip.area()

# set up the tile grid
tile = to_dbu(TILE)
columns = (die.width() + tile - 1) // tile
rows = (die.height() + tile - 1) // tile
for side in (die.width(), die.height()):
    if side < to_dbu(WINDOW) or (side - to_dbu(WINDOW)) % tile:
        fail(f"chip {die.to_dtype(dbu)} does not fit the {TILE:.0f} um tiles of the density windows")


def tile_box(index):
    column, row = index
    return pya.Box(die.left + column * tile, die.bottom + row * tile,
                   die.left + (column + 1) * tile, die.bottom + (row + 1) * tile)


def tile_of(point):
    return (min(max((point.x - die.left) // tile, 0), columns - 1),
            min(max((point.y - die.bottom) // tile, 0), rows - 1))


class Collect(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, column, row, box, value, scale, clip):
        self.values[(column, row)] = float(value)


def run_tiles(title, inputs, variables, script, border):
    """Run a script on every tile; it puts a number to "value" and shapes to "free"."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(border, border)
    for name, source in inputs.items():
        if isinstance(source, pya.Region):
            processor.input(name, source)
        else:
            processor.input(name, layout, top.cell_index(), layer(source))
    for name, value in variables.items():
        processor.var(name, value)
    values = Collect()
    free = pya.Region()
    processor.output("value", values)
    processor.output("free", free)
    processor.queue(script)
    processor.execute(title)
    return values.values, free


def coverage(name):
    """Area that the density deck counts in each tile."""
    counted, removed = density_inputs(name)
    inputs = {f"counted{i}": source for i, source in enumerate(counted)}
    inputs.update({f"removed{i}": source for i, source in enumerate(removed)})
    shapes = " + ".join(f"counted{i}" for i in range(len(counted)))
    for i in range(len(removed)):
        shapes = f"({shapes}).merged - removed{i}"
    inputs["chip"] = chip
    values, _ = run_tiles(name, inputs, {}, f"_output(value, (({shapes}) & chip & _tile).area)", 0.0)
    return values


def windows(areas):
    """Density of each window that the deck steps over the chip."""
    span = int(round(WINDOW / TILE))
    step = int(round(WINDOW_STEP / TILE))

    def starts(count):
        first = list(range(0, count - span + 1, step))
        if first[-1] + span < count:
            first.append(count - span)
        return first

    result = []
    for column in starts(columns):
        for row in starts(rows):
            box = pya.Box(tile_box((column, row)).p1, tile_box((column + span - 1, row + span - 1)).p2)
            total = sum(areas.get((column + i, row + j), 0.0) for i in range(span) for j in range(span))
            result.append((total / (chip & pya.Region(box)).area(), box.to_dtype(dbu)))
    return result


def judge(name, areas):
    """Global density, lowest and highest window, and the limits missed."""
    global_limits, window_limits = LIMITS[name]
    density = sum(areas.values()) / chip_area
    problems = []
    if not global_limits[0] <= density <= global_limits[1]:
        problems.append(f"{name} global {density:.2%} outside {global_limits[0]:.0%}..{global_limits[1]:.0%}")
    low = high = None
    if window_limits:
        found = windows(areas)
        low, high = min(found, key=lambda item: item[0]), max(found, key=lambda item: item[0])
        for value, box in found:
            if not window_limits[0] <= value <= window_limits[1]:
                problems.append(f"{name} window {box} {value:.2%} outside "
                                f"{window_limits[0]:.0%}..{window_limits[1]:.0%}")
    return density, low, high, problems


def percent(item):
    return f"{item[0]:.2%}" if item else "-"


if mode == "check":
    print(f"fill_tiles: {'layer':10} {'global':>8} {'lowest window':>14} {'highest window':>15}  limits")
    problems = []
    for name, (global_limits, window_limits) in LIMITS.items():
        density, low, high, missed = judge(name, coverage(name))
        limits = f"global {global_limits[0]:.0%}..{global_limits[1]:.0%}"
        if window_limits:
            limits += f", window {window_limits[0]:.0%}..{window_limits[1]:.0%}"
        print(f"fill_tiles: {name:10} {density:8.2%} {percent(low):>14} {percent(high):>15}  {limits}", flush=True)
        problems += missed
    for problem in problems:
        print(f"fill_tiles: out of limits: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} density limits missed")
    say("every density limit met")
    sys.exit(0)

# find the pad ring and the macros
# The seal ring's cell spans the die, so it is no outline, but its shapes
# still keep the fill away.
ring = pya.Region()
ring_cells = re.compile(ring_pattern)
macros = pya.Region()
sealing = set()
for instance in top.each_inst():
    if not instance.cell.bbox_per_layer(layer("EdgeSeal.drawing")).empty():
        sealing.add(instance.cell_index)
    elif ring_cells.search(instance.cell.name):
        ring.insert(instance.bbox())
    elif instance.bbox().area() * dbu * dbu >= MACRO_AREA:
        macros.insert(instance.bbox())
if ring.is_empty():
    fail(f"no pad ring cells match {ring_pattern}")
ring.merge()
holes = [pya.Polygon(list(polygon.each_point_hole(hole)))
         for polygon in ring.each() for hole in range(polygon.holes())]
if not holes:
    fail("the pad ring encloses no area")
inside = pya.Region(max(holes, key=lambda polygon: polygon.area()))
if inside.area() < 0.25 * chip_area:
    fail(f"the area inside the pad ring {inside.bbox().to_dtype(dbu)} is too small")
macros.merge()
say(f"chip {die.to_dtype(dbu)}, inside the pad ring {inside.bbox().to_dtype(dbu)}, "
    f"{macros.count()} macros")


made = []


def new_cell(name):
    if layout.has_cell(name):
        fail(f"input already holds cell {name}, so it was filled before")
    made.append(layout.create_cell(name))
    return made[-1]


def fill_once(region, cell, box, shape_layer, margin):
    """Candidate places of a fill cell in a region, and the region left over."""
    scratch = layout.create_cell("FILL_TILES_SCRATCH")
    scratch.fill_region(region, cell.cell_index(), box, None, None, pya.Vector(0, 0), None, pya.Box())
    found = []
    for instance in scratch.each_inst():
        for trans in instance.cell_inst.each_trans():
            found.append((trans.trans(box.center()), trans))
    placed = pya.Region(scratch.begin_shapes_rec(shape_layer)).sized(margin)
    layout.delete_cell(scratch.cell_index())
    return found, region - placed


summary = []

# fill Activ and GatPoly outside every cell that holds front-end layers
say("Activ and GatPoly")
feol_layers = sorted(set(ACTIV_KEEP) | set(GATPOLY_KEEP))
holds_feol = {}
outlines = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in holds_feol:
        holds_feol[index] = index not in sealing and any(
            not layout.cell(index).bbox_per_layer(layer(name)).empty() for name in feol_layers)
    if holds_feol[index]:
        outlines.insert(instance.bbox())
open_area = inside - outlines.merged()
say(f"  {open_area.area() * dbu * dbu:.0f} um2 outside the cell outlines")

# Each blocker grows so that a fill cell clear of it keeps its GatPoly
# square (GFil.c / 2 inside the cell) and its Activ square (a further GFil.j
# inside) at the rule distance.
gatpoly_halo = GATPOLY_FILL_SPACE / 2
activ_halo = gatpoly_halo + GATPOLY_END_CAP
near = open_area.sized(to_dbu(2.0))
blocked = pya.Region()
for name in feol_layers:
    distance = max(GATPOLY_KEEP.get(name, 0.0) - gatpoly_halo, ACTIV_KEEP.get(name, 0.0) - activ_halo, 0.0)
    shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, layer(name), near, True))
    blocked += shapes.sized(to_dbu(distance))
region = open_area - blocked
say(f"  {region.area() * dbu * dbu:.0f} um2 clear of the front-end rules")

activ_filler = layer("Activ.filler")
gatpoly_filler = layer("GatPoly.filler")
activ_before = coverage("Activ")
gatpoly_before = coverage("GatPoly")
activ_after = dict(activ_before)
gatpoly_after = dict(gatpoly_before)
for size in FEOL_SIZES:
    cell = new_cell(f"FILL_ACTIV_GATPOLY_{size:.2f}".replace(".", "P"))
    halo, cap, width = to_dbu(gatpoly_halo), to_dbu(GATPOLY_END_CAP), to_dbu(size)
    cell.shapes(gatpoly_filler).insert(pya.Box(halo, halo, halo + width, halo + width))
    cell.shapes(activ_filler).insert(pya.Box(halo + cap, halo + cap, halo + width - cap, halo + width - cap))
    box = pya.Box(0, 0, width + 2 * halo, width + 2 * halo)
    found, region = fill_once(region, cell, box, gatpoly_filler, halo)
    for center, trans in found:
        top.insert(pya.CellInstArray(cell.cell_index(), trans))
        index = tile_of(center)
        activ_after[index] = activ_after.get(index, 0.0) + (width - 2 * cap) ** 2
        gatpoly_after[index] = gatpoly_after.get(index, 0.0) + width ** 2
    say(f"  {len(found)} cells of {size} um")
summary.append(("Activ", activ_before, activ_after))
summary.append(("GatPoly", gatpoly_before, gatpoly_after))

# fill each metal up to the target in every tile
for metal, direction in METALS:
    say(metal)
    halo = METAL_FILL_SPACE / 2
    inputs = {"drawn": f"{metal}.drawing", "pin": f"{metal}.pin", "filler": f"{metal}.filler",
              "slit": f"{metal}.slit", "nofill": f"{metal}.nofill", "trans": "TRANS.drawing",
              "nometal": "NoMetFiller.drawing", "chip": chip,
              "allowed": inside if metal in MACRO_FREE else inside - macros}
    variables = {"metal_keep": to_dbu(METAL_SPACE - halo), "trans_keep": to_dbu(METAL_SPACE_TRANS - halo),
                 "target": TARGET}
    script = """
        var covered = (((drawn + filler).merged - slit) & chip & _tile).area;
        _output(value, covered);
        var blocked = (drawn + pin + filler).sized(metal_keep) + trans.sized(trans_keep) + nofill + slit + nometal;
        covered < target * (chip & _tile).area ? _output(free, (allowed & _tile) - blocked) : nil
    """
    before, region = run_tiles(metal, inputs, variables, script, 2.0)
    need = {index: TARGET * (chip & pya.Region(tile_box(index))).area() - covered
            for index, covered in before.items()}

    # gather candidates, with smaller cells only where the larger ones fall short
    fill_layer = layer(f"{metal}.filler")
    candidates = {}
    for across, along in METAL_SIZES:
        width, height = (across, along) if direction == "vertical" else (along, across)
        cell = new_cell(f"FILL_{metal.upper()}_{across:.1f}X{along:.1f}".replace(".", "P"))
        border = to_dbu(halo)
        cell.shapes(fill_layer).insert(pya.Box(border, border, border + to_dbu(width), border + to_dbu(height)))
        box = pya.Box(0, 0, to_dbu(width) + 2 * border, to_dbu(height) + 2 * border)
        found, region = fill_once(region, cell, box, fill_layer, border)
        area = to_dbu(width) * to_dbu(height)
        for center, trans in found:
            candidates.setdefault(tile_of(center), []).append((center.y, center.x, cell.cell_index(), trans, area))
        lacking = pya.Region()
        for index, amount in need.items():
            if amount > sum(candidate[4] for candidate in candidates.get(index, [])):
                lacking.insert(tile_box(index))
        say(f"  {len(found)} candidates of {across} x {along} um, {lacking.count()} tiles still short")
        region &= lacking
        if region.is_empty():
            break

    # take an even share of the candidates in each tile short of the target
    after = dict(before)
    placed = 0
    for index, found in candidates.items():
        if need.get(index, 0.0) <= 0:
            continue
        found.sort()
        total = sum(candidate[4] for candidate in found)
        if total <= need[index]:
            chosen = found
        else:
            count = min(len(found), int(math.ceil(need[index] / (total / len(found)))))
            picks = sorted({int(i * len(found) / count) for i in range(count)})
            chosen = [found[i] for i in picks]
            taken = set(picks)
            spare = (candidate for i, candidate in enumerate(found) if i not in taken)
            while sum(candidate[4] for candidate in chosen) < need[index]:
                chosen.append(next(spare))
        for _, _, cell_index, trans, area in chosen:
            top.insert(pya.CellInstArray(cell_index, trans))
            after[index] = after.get(index, 0.0) + area
        placed += len(chosen)
    short = sum(1 for index in need if after[index] < TARGET * (chip & pya.Region(tile_box(index))).area())
    say(f"  {placed} cells placed, {short} tiles stay under {TARGET:.0%}")
    summary.append((metal, before, after))

# drop the fill cells that were not used, or they become top cells
for cell in made:
    if cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())
say(f"writing {output_path}")
layout.write(output_path)

# The kit's metal fill runs afterwards, so the metal figures are a floor.
print(f"fill_tiles: {'layer':10} {'global before':>14} {'after':>8} {'lowest window before':>21} {'after':>8}")
for name, before, after in summary:
    density_before, low_before, _, _ = judge(name, before)
    density_after, low_after, _, _ = judge(name, after)
    print(f"fill_tiles: {name:10} {density_before:14.2%} {density_after:8.2%} "
          f"{percent(low_before):>21} {percent(low_after):>8}")
say("done")
