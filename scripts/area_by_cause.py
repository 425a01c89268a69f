#!/usr/bin/env python3
# ============================================================================
# area_by_cause.py : cell area of routed layouts split by cause
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

# The first match wins, so a spare clock gate counts as a spare.
RULES = [
    ("SRAM macros", "master", r"RM_IHPSG13_"),
    ("fill", "master", r"sg13g2_fill_"),
    ("decap", "master", r"sg13g2_decap_"),
    ("tap", "master", r"sg13g2_\w*tap"),
    ("antenna", "master", r"sg13g2_antennanp$"),
    ("spare cells", "name", r"spare_"),
    ("clock tree buffers", "name", r"clkbuf_"),
    ("clock split copies", "name", r"clock_split_"),
    ("SRAM clock buffers", "name", r"sram_clock_"),
    ("clock gates", "master", r"sg13g2_s?lgcp_"),
    ("reset trees", "name", r"reset_tree_\d+_\d+_\d+$"),
    ("scan enable tree", "name", r"scan_enable_\d+_\d+$"),
    ("port buffers, inputs", "name", r"(input\d+|test_mode_buffer\d*)$"),
    ("port buffers, outputs", "name", r"output\d+$"),
]
RULES += [(f"repair: {kind}", "name", rf"{kind}\d+$")
          for kind in ["hold", "rebuffer", "load_slew", "fanout", "split", "remap", "max_cap"]]
CAUSES = [label for label, _, _ in RULES]

LANE = re.compile(r"g_lane\\?\[(\d+)\\?\][./]")
UNIT = re.compile(r"([ug]_\w+?)(?:\\?\[\d+\\?\])?[./]")
SYNTHESIZED = re.compile(r"_\d+_$")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")

# check_floorplan.tcl counts every instance, SRAMs too, but masters *fill*.
UNCOUNTED = "fill"
EMPTY = (0, 0.0, 0, 0.0)


def fail(message):
    print(f"area_by_cause: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def open_or_fail(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def classify(name, master):
    # masters, flow names and repair
    for label, field, pattern in RULES:
        if re.match(pattern, name if field == "name" else master):
            return label

    # synthesized logic by unit
    kind = "registers" if REGISTER.match(master) else "combinational"
    lane = LANE.match(name)
    if lane:
        return f"logic lane{lane.group(1)} {kind}"
    unit = UNIT.match(name)
    if unit:
        return f"logic {unit.group(1)} {kind}"
    if SYNTHESIZED.match(name):
        return f"logic top {kind}"
    prefix = re.sub(r"[0-9\\[.$/].*$", "", name)
    return f"other: {prefix or name}"


def row_order(label):
    return (CAUSES.index(label) if label in CAUSES else len(CAUSES) + label.startswith("other"), label)


# ---------------------------------------------------------------- LEF
def read_lefs(paths):
    sizes, sites, files, read = {}, {}, [], []
    for path in paths:
        found = sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
        if not found:
            fail(f"no .lef file in {path}")
        files += found
        read.append(f"{os.path.join(path, '*.lef')} ({len(found)} files)" if os.path.isdir(path) else path)
    for path in files:
        with open_or_fail(path) as stream:
            text = stream.read()
        for block in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(3), re.M)
            if not size:
                continue
            table = sizes if block.group(1) == "MACRO" else sites
            width, height = float(size.group(1)), float(size.group(2))
            if table.setdefault(block.group(2), (width, height)) != (width, height):
                fail(f"{path}: {block.group(2)} has another size in an earlier LEF")
    return sizes, sites, read


# ---------------------------------------------------------------- DEF
def read_def(path):
    scale, die, rows, declared, pending = None, None, [], None, ""
    components, unparsed = [], []
    with open_or_fail(path) as stream:
        for line in stream:
            text = line.strip()
            if declared is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)]
                elif text.startswith("ROW "):
                    row = re.fullmatch(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY"
                                       r"\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text)
                    if not row:
                        fail(f"{path}: cannot read {text}")
                    rows.append(row.groups())
                elif re.fullmatch(r"COMPONENTS\s+\d+\s*;", text):
                    declared = int(text.split()[1])
                continue
            if text == "END COMPONENTS":
                break
            pending = f"{pending} {text}".strip()
            if not pending.endswith(";"):
                continue
            component = re.fullmatch(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+;]*)*);", pending)
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+F?[NSEW]\b", pending)
            if component and placed:
                components.append((component.group(1), component.group(2)))
            else:
                unparsed.append(pending)
            pending = ""
        else:
            fail(f"{path}: no COMPONENTS section" if declared is None else f"{path}: no END COMPONENTS")
    if scale is None or die is None or not rows:
        fail(f"{path}: no UNITS, DIEAREA or ROW lines before COMPONENTS")
    unparsed += [pending] if pending else []
    if unparsed:
        fail(f"{path}: {len(unparsed)} COMPONENTS statements unread, the first: {unparsed[0][:160]}")
    if len(components) != declared:
        fail(f"{path}: read {len(components)} components, the section holds {declared}")
    return scale, die, rows, components


# Core area as the database gives it: the bounding box of all rows.
def core_area(path, scale, rows, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            fail(f"{path}: row site {site} has no size in the LEFs")
        width, height = (round(size * scale) for size in sites[site])
        boxes.append((int(x), int(y), int(x) + (int(across or 1) - 1) * int(step_x or 0) + width,
                      int(y) + (int(up or 1) - 1) * int(step_y or 0) + height))
    x0, y0, _, _ = map(min, zip(*boxes))
    _, _, x1, y1 = map(max, zip(*boxes))
    return (x1 - x0) * (y1 - y0) / scale / scale


def measure(label, path, sizes, sites, given_core):
    scale, die, rows, components = read_def(path)
    missing = collections.Counter(master for _, master in components if master not in sizes)
    if missing:
        fail(f"{path}: no LEF size for " + ", ".join(f"{master} ({count} placed)"
                                                 for master, count in sorted(missing.items())))

    # area by cause
    table = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, master in components:
        width, height = sizes[master]
        counted = UNCOUNTED not in master
        entry = table[classify(name, master)]
        entry[:] = entry[0] + 1, entry[1] + width * height, entry[2] + counted, entry[3] + counted * width * height

    core = given_core or core_area(path, scale, rows, sites)
    macros = table.get("SRAM macros", EMPTY)[3]
    counted = sum(entry[3] for entry in table.values())
    return {"label": label, "path": path, "table": dict(table), "core": core, "cells": counted - macros,
            "macros": macros, "die": (die[2] - die[0]) * (die[3] - die[1]) / scale / scale,
            "utilization": counted / core}


# ---------------------------------------------------------------- report
def format_row(label, layouts, counts):
    groups = [(cells, area, 100 * area / layout["core"]) for layout, (cells, area) in zip(layouts, counts)]
    if len(groups) == 2:
        groups.append(tuple(after - before for before, after in zip(*groups)))
    return f"{label:32s}" + "".join(f" {cells:{sign}7d} {round(area, 2) + 0.0:{sign}12.2f} "
                                    f"{round(share, 3) + 0.0:{sign}8.3f}"
                                    for sign, (cells, area, share) in zip(["", "", "+"], groups))


def render(layouts, lef_files, given_core):
    header = "; ".join(f"DEF {layout['label']} {layout['path']}" for layout in layouts)
    source = "given on the command line" if given_core else "the bounding box of the DEF rows"
    lines = [f"# cell area by cause from {header}; LEF {', '.join(lef_files)}",
             f"# core area {source}; utilization as check_floorplan.tcl counts it: every instance but "
             f"masters *{UNCOUNTED}* (rows marked *)", ""]

    # column heads
    top = f"{'':32s}" + "".join(f" {layout['label']:^29s}" for layout in layouts)
    if len(layouts) == 2:
        top += f" {layouts[1]['label'] + ' - ' + layouts[0]['label']:^29s}"
    columns = f" {'cells':>7s} {'area um2':>12s} {'share %':>8s}" * (len(layouts) + (len(layouts) == 2))
    lines += [top.rstrip(), f"{'cause':32s}{columns}"]

    # cause rows and totals
    for label in sorted({label for layout in layouts for label in layout["table"]}, key=row_order):
        entries = [layout["table"].get(label, EMPTY) for layout in layouts]
        marked = " *" if not any(entry[2] for entry in entries) else ""
        lines.append(format_row(label + marked, layouts, [entry[:2] for entry in entries]))
    lines.append("-" * len(lines[-1]))
    for label, first in (("total", 0), ("in utilization", 2)):
        counts = [tuple(sum(entry[index] for entry in layout["table"].values()) for index in (first, first + 1))
                  for layout in layouts]
        lines.append(format_row(label, layouts, counts))
    lines.append("")

    # utilization
    for layout in layouts:
        lines.append(f"{layout['label']}: cells {layout['cells']:.2f} um2 + SRAMs {layout['macros']:.2f} um2 "
                     f"over core {layout['core']:.2f} um2 (die {layout['die']:.2f} um2): "
                     f"utilization {100 * layout['utilization']:.2f} % ({100 * layout['utilization']:.3f})")
    if len(layouts) == 2:
        change = 100 * (layouts[1]["utilization"] - layouts[0]["utilization"])
        lines.append(f"utilization {layouts[1]['label']} - {layouts[0]['label']}: {change:+.3f} points")
    return lines


def main():
    parser = argparse.ArgumentParser(prog="area_by_cause.py")
    parser.add_argument("--def", dest="layouts", action="append", required=True, help="NAME=DEF, once or twice")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, or a directory of LEFs")
    parser.add_argument("--core-area-um2", type=float)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    if len(options.layouts) > 2 or (options.core_area_um2 is not None and options.core_area_um2 <= 0):
        fail("at most two --def, and a positive --core-area-um2")

    # layouts
    pairs = []
    for argument in options.layouts:
        label, _, path = argument.partition("=")
        if not label or not path:
            fail(f"{argument} is not NAME=DEF")
        pairs.append((label, path))

    sizes, sites, lef_files = read_lefs(options.lef)
    layouts = [measure(label, path, sizes, sites, options.core_area_um2) for label, path in pairs]
    lines = render(layouts, lef_files, options.core_area_um2)
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
