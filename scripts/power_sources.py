#!/usr/bin/env python3
# ============================================================================
# power_sources.py : IR-drop feed points at the chip's strap crossings
# ============================================================================

import argparse
import re
import sys

# ---------------------------------------------------------------- chip straps
# The chip's TopMetal2 straps over the block (Stonefish-COADD Integration
# Notes, section 5): east to west, 10 um wide, VDD and VSS alternating 50 um
# apart, so each net every 100 um. The notes fix no phase, so the pattern is
# centred on the block's height, VDD lowest, with as many straps of each net
# as fit inside the die.
CHIP_STRAP_WIDTH = 10.0
CHIP_STRAP_STEP  = 50.0
CHIP_NETS        = ("VDD", "VSS")
BLOCK_LAYER      = "TopMetal1"


def fail(message):
    print(f"power_sources: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("output")
args = parser.parse_args()

# ---------------------------------------------------------------- DEF
units = None
die = None
straps = {net: set() for net in CHIP_NETS}
net = None
in_special = False
stripe = re.compile(rf"(?:\+ ROUTED|NEW) {BLOCK_LAYER} (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
try:
    with open(args.def_file) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                match = stripe.search(line)
                if match and net in straps:
                    width, x0, y0, x1, y1 = match.groups()
                    if x1 in ("*", x0):
                        straps[net].add((int(x0), int(width)))
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")

if units is None or die is None:
    fail(f"{args.def_file} has no units or die area")
for net in CHIP_NETS:
    if not straps[net]:
        fail(f"{args.def_file} has no {BLOCK_LAYER} straps on {net}")


def um(value):
    return value / units


# ---------------------------------------------------------------- chip pattern
die_low = um(die[1])
height = um(die[3]) - die_low
count = int((height - CHIP_STRAP_WIDTH) // CHIP_STRAP_STEP) + 1
count -= count % len(CHIP_NETS)
if count == 0:
    fail(f"the die is {height:.2f} um high, too low for one strap of each net")
first = die_low + (height - (count - 1) * CHIP_STRAP_STEP) / 2.0
chip_straps = [(CHIP_NETS[index % len(CHIP_NETS)], first + index * CHIP_STRAP_STEP) for index in range(count)]

# ---------------------------------------------------------------- crossings
sources = {net: [] for net in CHIP_NETS}
for net, y in chip_straps:
    for x, width in sorted(straps[net]):
        sources[net].append((um(x), y))

# ---------------------------------------------------------------- write
lines = [
    "# Feed points of the static IR-drop analysis: the crossings of the",
    "# chip's TopMetal2 straps with the block's TopMetal1 straps of the same",
    "# net. Written by scripts/power_sources.py from the final DEF.",
    "[power]",
]
for net in CHIP_NETS:
    points = ",\n  ".join(f'["{BLOCK_LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
    lines.append(f"sources.{net} = [\n  {points},\n]")
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")

report = [f"{'die height':<28} {height:.2f} um", f"{'chip straps':<28} {count} ({count // len(CHIP_NETS)} per net)"]
for net in CHIP_NETS:
    xs = sorted(um(x) for x, width in straps[net])
    widths = sorted({um(width) for x, width in straps[net]})
    steps = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
    ys = [y for strap_net, y in chip_straps if strap_net == net]
    report.append(f"{net + ' block straps':<28} {len(xs)}, x {xs[0]:.2f} to {xs[-1]:.2f} um, "
                  f"width {' '.join(f'{w:.2f}' for w in widths)} um, step {' '.join(f'{s:.2f}' for s in steps)} um")
    report.append(f"{net + ' chip straps':<28} y {ys[0]:.2f} to {ys[-1]:.2f} um, step {CHIP_STRAP_STEP * len(CHIP_NETS):.0f} um")
    report.append(f"{net + ' sources':<28} {len(sources[net])}")
with open(args.report, "w") as output:
    output.write("\n".join(report) + "\n")
print("\n".join(report))
