#!/usr/bin/env python3
# ============================================================================
# metal_density.py : layer density of the block's GDS over the die
# ============================================================================

import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")


def fail(message):
    print(f"metal_density: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- arguments
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--top", default="coadd")
parser.add_argument("--lyp", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
parser.add_argument("--map", default=os.path.join(KIT_TECH, "sg13g2.map"))
parser.add_argument("--layers", nargs="+", default=LAYERS)
parser.add_argument("--empty-ok", nargs="*", default=["TopMetal2"])
parser.add_argument("--tile", type=float, default=100.0)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

# A stale report must not outlive a failed run, since make would take it as
# up to date.
if os.path.exists(args.report):
    os.remove(args.report)

# ---------------------------------------------------------------- kit layer numbers
# Layer and datatype of each "<layer>.<purpose>" entry of the layer properties.
try:
    properties = ElementTree.parse(args.lyp).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {args.lyp}: {error}")
numbers = {}
for entry in properties.iter("properties"):
    name = entry.findtext("name") or ""
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
    if "." in name and source:
        numbers[name] = (int(source.group(1)), int(source.group(2)))

# The stream writes the die outline where the map puts DIEAREA.
die_layer = None
try:
    with open(args.map) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "DIEAREA":
                die_layer = (int(fields[2]), int(fields[3]))
except OSError as error:
    fail(f"cannot read {args.map}: {error}")
if die_layer is None:
    fail(f"{args.map} has no DIEAREA entry")

# Density counts drawn and fill shapes less slits, as the kit's density
# rules do. Every layer needs its drawing purpose; fill and slit may be
# missing from the kit for a layer.
purposes = {}
for layer in args.layers:
    if f"{layer}.drawing" not in numbers:
        fail(f"{args.lyp} has no {layer}.drawing")
    purposes[layer] = {purpose: numbers.get(f"{layer}.{purpose}") for purpose in ("drawing", "filler", "slit")}

# ---------------------------------------------------------------- GDS
layout = db.Layout()
try:
    layout.read(args.gds)
except (RuntimeError, OSError) as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
dbu = layout.dbu


def layer_index(number):
    if number is None:
        return None
    return layout.find_layer(db.LayerInfo(*number))


def has_shapes(index):
    return index is not None and not top.begin_shapes_rec(index).at_end()


# ---------------------------------------------------------------- die
die_index = layer_index(die_layer)
if not has_shapes(die_index):
    fail(f"{args.gds} has no die outline on {die_layer[0]}/{die_layer[1]}")
die = db.Region(top.begin_shapes_rec(die_index)).bbox()
die_area = die.width() * die.height() * dbu * dbu
if die_area <= 0.0:
    fail(f"{args.gds} has an empty die outline")

# ---------------------------------------------------------------- layers
# A layer without a single drawn shape is a damaged stream, except for the
# layers that the block leaves empty on purpose.
empty_layer = layout.insert_layer(db.LayerInfo())
inputs = {}
for layer, numbers_of in purposes.items():
    indexes = {purpose: layer_index(number) for purpose, number in numbers_of.items()}
    if not has_shapes(indexes["drawing"]) and layer not in args.empty_ok:
        drawing = numbers_of["drawing"]
        fail(f"{args.gds} has no {layer} shapes on {drawing[0]}/{drawing[1]}")
    inputs[layer] = {purpose: (index if index is not None else empty_layer) for purpose, index in indexes.items()}


# ---------------------------------------------------------------- tiles
class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        if not isinstance(tile, db.Box):
            tile = tile.to_itype(dbu)
        self.areas[(ix, iy)] = (tile, float(value))


processor = db.TilingProcessor()
processor.threads = args.threads
processor.dbu = dbu
processor.frame = die.to_dtype(dbu)
processor.tile_origin(die.left * dbu, die.bottom * dbu)
processor.tile_size(args.tile, args.tile)
processor.var("die", die)
receivers = {}
for number, (layer, indexes) in enumerate(inputs.items()):
    names = [f"{purpose}_{number}" for purpose in ("drawing", "filler", "slit")]
    for name, purpose in zip(names, ("drawing", "filler", "slit")):
        processor.input(name, layout, top.cell_index(), indexes[purpose])
    receivers[layer] = TileAreas()
    processor.output(f"area_{number}", receivers[layer])
    drawing, filler, slit = names
    processor.queue(f"_output(area_{number}, (({drawing} + {filler}) - {slit}).area(_tile.bbox & die))")
try:
    processor.execute("layer density")
except RuntimeError as error:
    fail(f"density of {args.gds} failed: {error}")

# ---------------------------------------------------------------- table
columns = math.ceil(round(die.width() * dbu / args.tile, 6))
tile_rows = math.ceil(round(die.height() * dbu / args.tile, 6))
rows = []
for layer, receiver in receivers.items():
    if len(receiver.areas) != columns * tile_rows:
        fail(f"{len(receiver.areas)} of {columns * tile_rows} tiles were measured on {layer}")
    area = 0.0
    tile_densities = []
    for tile, value in receiver.areas.values():
        clipped = tile & die
        tile_area = clipped.width() * clipped.height()
        area += value * dbu * dbu
        if tile_area > 0:
            tile_densities.append(value / tile_area)
    sources = " ".join(f"{'-' if purpose == 'slit' else ''}{number[0]}/{number[1]}"
                       for purpose, number in purposes[layer].items() if number is not None)
    rows.append((layer, sources, area, area / die_area, min(tile_densities), max(tile_densities)))

lines = [
    f"{'gds':<16} {os.path.abspath(args.gds)}",
    f"{'top cell':<16} {args.top}",
    f"{'die':<16} {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um at ({die.left * dbu:.2f}, {die.bottom * dbu:.2f}), "
    f"{die_area / 1e6:.4f} mm2",
    f"{'tiles':<16} {columns} x {tile_rows} of {args.tile:g} x {args.tile:g} um from the die origin, edge tiles clipped to the die",
    f"{'counted':<16} drawing and fill, less slits (kit layer properties)",
    "",
    f"{'layer':<10} {'layers':<20} {'area mm2':>9} {'density':>8} {'tile min':>9} {'tile max':>9}",
]
for layer, sources, area, density, low, high in rows:
    lines.append(f"{layer:<10} {sources:<20} {area / 1e6:>9.4f} {100 * density:>7.2f}% "
                 f"{100 * low:>8.2f}% {100 * high:>8.2f}%")
lines.append("metal_density: PASS, every layer measured")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
