#!/usr/bin/env python3
# ============================================================================
# compare_gds.py : layer-by-layer comparison of two releases' GDS
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CHANGEABLE = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")
VIA_LAYERS = CHANGEABLE + ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
KIT_TECH   = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
EXAMPLES   = 3

report_lines = []


def fail(message):
    print(f"compare_gds: FAIL, {message}", file=sys.stderr)
    with open(args.report, "w") as report:
        report.write("\n".join(report_lines + [f"compare_gds: FAIL, {message}"]) + "\n")
    sys.exit(1)


# ---------------------------------------------------------------- arguments
parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--lyp", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
args = parser.parse_args()

if os.path.exists(args.report):
    os.remove(args.report)
for path in (args.before, args.after):
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# ---------------------------------------------------------------- kit layer names
# "<layer>.<purpose>" for each layer and datatype of the layer properties
try:
    properties = ElementTree.parse(args.lyp).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {args.lyp}: {error}")
kit_names = {}
for entry in properties.iter("properties"):
    name = (entry.findtext("name") or "").strip()
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
    if "." in name and source:
        kit_names.setdefault((int(source.group(1)), int(source.group(2))), name)
if not kit_names:
    fail(f"{args.lyp} names no layers")


def layer_name(number):
    return kit_names.get(number, "unknown")


def base_name(number):
    return layer_name(number).split(".")[0]


# ---------------------------------------------------------------- layouts
layouts = {}
for side, path in (("before", args.before), ("after", args.after)):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail(f"cannot read {path}: {error}")
    if layout.cell(args.top) is None:
        fail(f"{path} has no cell {args.top}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [args.top]:
        fail(f"{path} has top cells {' '.join(tops)}, not {args.top} alone")
    unknown = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos()
                     if (info.layer, info.datatype) not in kit_names)
    if unknown:
        fail(f"{path} has layers {' '.join(unknown)} that {args.lyp} does not name")
    layouts[side] = layout
before, after = layouts["before"], layouts["after"]
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"database units differ, {before.dbu} and {after.dbu} um")


def number_of(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


# ---------------------------------------------------------------- via cells
# A via cell is a leaf that draws metal and cut layers only, with at least
# one cut. Standard cells and SRAMs always draw a base layer, so they never
# pass as vias.
def via_layers(layout, cell):
    if cell.child_cells() > 0:
        return None
    drawn = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            drawn[number_of(layout, index)] = count
    names = {base_name(number) for number in drawn}
    if not drawn or not names <= set(VIA_LAYERS) or not names & set(CUT_LAYERS):
        return None
    return drawn


vias = {side: {} for side in layouts}
for side, layout in layouts.items():
    for cell in layout.each_cell():
        drawn = via_layers(layout, cell)
        if drawn is not None:
            vias[side][cell.cell_index()] = drawn

# ---------------------------------------------------------------- flat shape counts
# Counts per layer as if flattened, summed bottom up through the hierarchy
# so that no cell is flattened.
counts = {}
top_instances = {}
for side, layout in layouts.items():
    totals = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        total = {}
        for index in layout.layer_indexes():
            size = cell.shapes(index).size()
            if size:
                total[number_of(layout, index)] = size
        uses = {}
        for instance in cell.each_inst():
            members = instance.na * instance.nb if instance.is_regular_array() else 1
            uses[instance.cell_index] = uses.get(instance.cell_index, 0) + members
        for child, members in uses.items():
            for number, size in totals[child].items():
                total[number] = total.get(number, 0) + size * members
        totals[cell_index] = total
        if cell.name == args.top:
            top_instances[side] = {
                "via": sum(members for child, members in uses.items() if child in vias[side]),
                "cell": sum(members for child, members in uses.items() if child not in vias[side]),
            }
    counts[side] = totals[layout.cell(args.top).cell_index()]

# ---------------------------------------------------------------- comparison
removed = {}
added = {}
examples = {}
changed_in_cells = set()
problems = []
events = {"count": 0}
via_changes = {"before": 0, "after": 0}
state = {"cell": None, "layer": None}


def place(layout, instance):
    trans = instance.cplx_trans
    return (f"{trans.disp.x * layout.dbu:.3f},{trans.disp.y * layout.dbu:.3f} um "
            f"{'m' if trans.is_mirror() else 'r'}{trans.angle:g}")


def note_shape(side, shape):
    number = state["layer"]
    events["count"] += 1
    if state["cell"] != args.top:
        changed_in_cells.add(number)
        problems.append(f"cell {state['cell']} differs on {layer_name(number)} ({number[0]}/{number[1]})")
        return
    tally = removed if side == "before" else added
    tally[number] = tally.get(number, 0) + 1
    if base_name(number) not in CHANGEABLE and len(examples.setdefault(number, [])) < EXAMPLES:
        examples[number].append(f"{'only before' if side == 'before' else 'only after'} {shape.to_dtype(before.dbu)} um")


def note_instance(side, instance):
    layout = layouts[side]
    child = layout.cell(instance.cell_index)
    events["count"] += 1
    members = instance.size()
    if state["cell"] == args.top and instance.cell_index in vias[side]:
        via_changes[side] += members
        tally = removed if side == "before" else added
        for number, size in vias[side][instance.cell_index].items():
            tally[number] = tally.get(number, 0) + size * members
        return
    problems.append(f"instance of {child.name} at {place(layout, instance)} in {state['cell']} only {side}")


def begin_cell(cell_before, cell_after):
    state["cell"] = (cell_before or cell_after).name


def begin_layer(info, index_before, index_after):
    state["layer"] = (info.layer, info.datatype)


def cell_only(side):
    def handler(cell):
        events["count"] += 1
        if cell.cell_index() in vias[side]:
            return
        problems.append(f"cell {cell.name} only {side}")
    return handler


difference = db.LayoutDiff()
difference.on_begin_cell = begin_cell
difference.on_begin_layer = begin_layer
difference.on_cell_in_a_only = cell_only("before")
difference.on_cell_in_b_only = cell_only("after")
difference.on_instance_in_a_only = lambda instance, property_id: note_instance("before", instance)
difference.on_instance_in_b_only = lambda instance, property_id: note_instance("after", instance)
for kind in ("polygon", "path", "box", "text", "edge"):
    setattr(difference, f"on_{kind}_in_a_only", lambda shape, property_id: note_shape("before", shape))
    setattr(difference, f"on_{kind}_in_b_only", lambda shape, property_id: note_shape("after", shape))

# Properties hold net and instance names, which no mask carries. Boxes and
# paths are compared as polygons so that the writer's choice does not show.
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames |
         db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts |
         db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
identical = difference.compare(before.cell(args.top), after.cell(args.top), flags)
if not identical and not events["count"]:
    problems.append("the layouts differ in a way that this script does not break down")

# ---------------------------------------------------------------- layers
numbers = sorted(set(counts["before"]) | set(counts["after"]) | set(removed) | set(added) | changed_in_cells)
changed = []
forbidden = []
table = [f"{'layer':<8} {'name':<22} {'before':>10} {'after':>10} {'removed':>9} {'added':>9}  result"]
for number in numbers:
    count_before = counts["before"].get(number, 0)
    count_after = counts["after"].get(number, 0)
    gone = removed.get(number, 0)
    new = added.get(number, 0)
    result = "same"
    if gone or new or count_before != count_after or number in changed_in_cells:
        changed.append(number)
        result = "changed"
        if base_name(number) not in CHANGEABLE:
            forbidden.append(number)
            result = "CHANGED, not allowed"
    table.append(f"{number[0]:>3}/{number[1]:<4} {layer_name(number):<22} {count_before:>10} {count_after:>10} "
                 f"{gone:>9} {new:>9}  {result}")

# ---------------------------------------------------------------- report
added_vias = sorted(after.cell(index).name for index in vias["after"] if before.cell(after.cell(index).name) is None)
removed_vias = sorted(before.cell(index).name for index in vias["before"] if after.cell(before.cell(index).name) is None)
report_lines = [f"GDS of {args.before} (before) against {args.after} (after), top cell {args.top}", ""]
report_lines.append("Shape counts are flat, summed through the hierarchy; removed and added count the top cell's")
report_lines.append("own shapes and the shapes of its via instances.")
report_lines.append("")
report_lines += table
report_lines.append("")
report_lines.append(f"{'top cell instances':<28} {'before':>10} {'after':>10}")
for kind, label in (("cell", "standard cells and SRAMs"), ("via", "vias")):
    report_lines.append(f"{label:<28} {top_instances['before'][kind]:>10} {top_instances['after'][kind]:>10}")
report_lines.append(f"{'via instances only before':<28} {via_changes['before']:>10}")
report_lines.append(f"{'via instances only after':<28} {via_changes['after']:>10}")
report_lines.append(f"{'via cells added':<28} {len(added_vias):>10} {' '.join(added_vias)}".rstrip())
report_lines.append(f"{'via cells removed':<28} {len(removed_vias):>10} {' '.join(removed_vias)}".rstrip())
report_lines.append("")
report_lines.append(f"changed layers: {' '.join(layer_name(number) for number in changed) or 'none'}")
for number in forbidden:
    problems.append(f"{layer_name(number)} ({number[0]}/{number[1]}) changed outside Metal1 to Metal5 and Via1 to Via4")
    problems += [f"  {example}" for example in examples.get(number, [])]
unique = list(dict.fromkeys(problems))
for problem in unique[:50]:
    report_lines.append(f"problem: {problem}")
if len(unique) > 50:
    report_lines.append(f"problem: {len(unique) - 50} more")
report_lines.append(f"compare_gds: {'FAIL' if unique else 'PASS'}")

with open(args.report, "w") as report:
    report.write("\n".join(report_lines) + "\n")
print("\n".join(report_lines))
sys.exit(1 if unique else 0)
