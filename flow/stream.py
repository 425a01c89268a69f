# ============================================================================
# stream.py : final DEF to GDS with the kit's cell layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"stream: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# ---------------------------------------------------------------- arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--report", required=True)
parser.add_argument("output")
args = parser.parse_args()

for path in [args.def_file, args.map] + args.lef + args.gds:
    need_file(path)

# ---------------------------------------------------------------- DEF
# Cells come in as empty placeholders and get their layout from the kit's
# GDS below. LEF paths are absolute, so the technology vias are found
# wherever the DEF lies.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_labels = True
config.produce_fills = True

layout = db.Layout()
layout.read(args.def_file, options)
if layout.cell(args.top) is None:
    fail(f"the DEF holds no cell {args.top}")
placeholders = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

# ---------------------------------------------------------------- cell layouts
# Each kit cell that the design uses replaces its placeholder. Cells of the
# kit's files that the design does not use are dropped again below.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, merge)

top = layout.cell(args.top)
top_index = top.cell_index()
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top_index]:
    layout.delete_cell_rec(index)

# ---------------------------------------------------------------- checks
# Every instance must reach a cell that holds shapes, and no placeholder may
# stay without a layout.
masters = {}
vias = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name in placeholders:
        masters[name] = masters.get(name, 0) + 1
    else:
        vias += 1

# The kit's SRAM layouts hold some empty cells of their own, which are
# listed but not counted.
referenced = {instance.cell_index for instance in top.each_inst()}
empty = []
empty_inside = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        if index in referenced:
            empty.append(cell.name)
        else:
            empty_inside.append(cell.name)
missing = sorted(name for name in placeholders if layout.cell(name) is None)
tops = [cell.name for cell in layout.top_cells()]

components = None
with open(args.def_file) as def_text:
    for line in def_text:
        if line.startswith("COMPONENTS"):
            components = int(line.split()[1])
            break

lines = [f"{'cell':<36} {'instances':>9}"]
for name in sorted(masters):
    lines.append(f"{name:<36} {masters[name]:>9}")
lines.append("")
lines.append(f"{'top cell':<24} {args.top}")
lines.append(f"{'masters':<24} {len(masters)}")
lines.append(f"{'instances':<24} {sum(masters.values())} of {components} DEF components")
lines.append(f"{'via instances':<24} {vias}")
lines.append(f"{'empty references':<24} {len(empty)} {' '.join(empty)}")
lines.append(f"{'empty inside kit cells':<24} {len(empty_inside)} {' '.join(sorted(empty_inside))}")
lines.append(f"{'top cells':<24} {' '.join(tops)}")
complete = sum(masters.values()) == components
result = "PASS" if complete and not empty and not missing and tops == [args.top] else "FAIL"
lines.append(f"stream: {result}")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")

if result != "PASS":
    fail(f"see {args.report}")

# ---------------------------------------------------------------- write
layout.write(args.output)
print(f"stream: {args.output}, {len(masters)} masters, {sum(masters.values())} instances")
