#!/usr/bin/env python3
# ============================================================================
# wire_by_unit.py : routed wire length by unit of two layouts
# ============================================================================

import argparse
import collections
import re
import shlex
import sys

LANE_UNITS = [("u_correlator", "correlator"), ("u_interp", "interpolator"), ("u_accum", "accumulator"),
              ("u_ctrl", "control"), ("u_ingest", "ingest"), ("u_peak_fit", "peak fit"),
              ("u_spike", "spike"), ("u_outbuf", "output buffer")]
SHARED_UNITS = [("u_dispatch", "dispatch"), ("u_reference", "reference"), ("u_merge", "merge"),
                ("u_regs", "registers"), ("u_axi", "registers"), ("spare_", "spares")]


def fail(message):
    print(f"wire_by_unit: FAIL, {message}", file=sys.stderr)
    sys.exit(2)


# Unit of an instance by its path; None where the name carries none (tree,
# repair and hold buffers).
def unit_of(instance):
    lane = re.match(r"g_lane\\?\[(\d)\\?\]\.u_lane[./](\w+)", instance)
    if lane:
        for prefix, name in LANE_UNITS:
            if lane.group(2) == prefix:
                return name
        return "lane input"
    for prefix, name in SHARED_UNITS:
        if instance.startswith(prefix):
            return name
    return None


# ---------------------------------------------------------------- DEF
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or NETS section")
    scale = float(units.group(1))
    nets = {}
    for block in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = block.split(None, 1)[0]
        pins = re.findall(r"\( (\S+) \S+ \)", block.split("+", 1)[0])
        length = 0.0
        for x1, y1, x2, y2 in re.findall(r"\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        nets[name] = (pins, length / scale)
    if len(nets) != int(section.group(1)):
        fail(f"{path}: read {len(nets)} nets, the section holds {section.group(1)}")
    return nets


# A net counts in the unit of its pins' instances; a net of several units
# or of none counts as shared wiring, and clock nets as the clock tree.
def split(nets):
    totals = collections.Counter()
    for name, (pins, length) in nets.items():
        if name.startswith(("clk", "clknet", "sram_clock", "aclk")) or "_gclk" in name:
            totals["clock tree"] += length
            continue
        units = {unit_of(pin) for pin in pins if pin != "PIN"} - {None}
        if len(units) == 1:
            totals[units.pop()] += length
        elif pins and all(pin == "PIN" for pin in pins):
            totals["ports"] += length
        else:
            totals["between units"] += length
    return totals


def main():
    parser = argparse.ArgumentParser(prog="wire_by_unit.py")
    parser.add_argument("--before", required=True, help="NAME=DEF")
    parser.add_argument("--after", required=True, help="NAME=DEF")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    columns = []
    for argument in (options.before, options.after):
        if "=" not in argument:
            fail(f"{argument} is not NAME=DEF")
        label, path = argument.split("=", 1)
        columns.append((label, split(read_def(path))))
    names = sorted(set(columns[0][1]) | set(columns[1][1]), key=lambda unit: -columns[0][1][unit])
    lines = [f"{'unit':20s} {columns[0][0]:>12s} {columns[1][0]:>12s} {'change':>9s}"]
    for unit in names + ["total"]:
        old = sum(columns[0][1].values()) if unit == "total" else columns[0][1][unit]
        new = sum(columns[1][1].values()) if unit == "total" else columns[1][1][unit]
        if not old and not new:
            continue
        change = f"{(new - old) / old:+.1%}" if old else "new"
        lines.append(f"{unit:20s} {old / 1000:10.1f} mm {new / 1000:10.1f} mm {change:>9s}")
    with open(options.report, "w") as stream:
        stream.write("# routed wire by unit, written by: python3 scripts/wire_by_unit.py "
                     + " ".join(shlex.quote(arg) for arg in sys.argv[1:]) + "\n")
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
