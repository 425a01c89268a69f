#!/usr/bin/env python3
# ============================================================================
# base_digest.py : digest of a DEF's placement and top-layer shapes
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

BASE_LAYERS = ("TopVia1", "TopMetal1")
CATEGORIES  = ("units", "components", "TopMetal1", "TopVia1", "pins")
KIT_LEF     = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                           "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
ORIENTS     = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
               "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
TOKEN       = re.compile(r'"[^"]*"|;|[^\s;]+')

report_lines = []


def fail(message):
    print(f"base_digest: FAIL, {message}", file=sys.stderr)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(report_lines + [f"base_digest: FAIL, {message}"]) + "\n")
    sys.exit(1)


def parse_error(kind, error, trace):
    fail(f"cannot parse {args.def_file}: {kind.__name__} {error}")


def number(token, what):
    try:
        return int(token)
    except ValueError:
        fail(f"{what}: '{token}' is not an integer")


# ---------------------------------------------------------------- arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", help="LEF files with the vias that the DEF uses")
mode = parser.add_mutually_exclusive_group(required=True)
mode.add_argument("--write", metavar="DIGEST")
mode.add_argument("--check", metavar="DIGEST")
parser.add_argument("--report")
parser.add_argument("--listing", help="also write every canonical item, for a diff after a failure")
args = parser.parse_args()
if args.check and not args.report:
    parser.error("--check needs --report")
lef_files = args.lef or [KIT_LEF]

# A malformed statement that slips past the checks below ends the run as a
# failure with a report, never as a pass.
sys.excepthook = parse_error

# ---------------------------------------------------------------- committed digest
committed = {}
if args.check:
    try:
        with open(args.check) as text:
            lines = [line.split() for line in text if line.strip() and not line.startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {args.check}: {error}")
    for fields in lines:
        if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            fail(f"{args.check}: bad line '{' '.join(fields)}'")
        committed[fields[0]] = (int(fields[1]), fields[2])
    if not committed:
        fail(f"{args.check} holds no categories")

# A stale output must not outlive a failed run.
for path in (args.write, args.report, args.listing):
    if path and os.path.exists(path):
        os.remove(path)

# ---------------------------------------------------------------- DEF text
try:
    with open(args.def_file) as text:
        def_text = text.read()
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {args.def_file}: {error}")

header = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", def_text, re.M)
design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", def_text, re.M)
if not header or not design:
    fail(f"{args.def_file} has no DESIGN or UNITS statement")
if not re.search(r"^\s*END\s+DESIGN\b", def_text, re.M):
    fail(f"{args.def_file} has no END DESIGN, so it is cut short")
units = int(header.group(1))


# section body and its declared statement count
def section(name, required=False):
    starts = list(re.finditer(rf"^\s*{name}\s+(\d+)\s*;", def_text, re.M))
    if not starts:
        if required:
            fail(f"{args.def_file} has no {name} section")
        return "", 0
    if len(starts) > 1:
        fail(f"{args.def_file} has {len(starts)} {name} sections")
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(def_text, starts[0].end())
    if not end:
        fail(f"{args.def_file} has no END {name}")
    return def_text[starts[0].end():end.start()], int(starts[0].group(1))


# token lists of a section's statements, from '-' to ';'
def statements(name, required=False):
    body, declared = section(name, required)
    result = []
    current = None
    for token in TOKEN.findall(body):
        if current is None:
            if token != "-":
                fail(f"{name}: '{token}' outside a statement")
            current = []
        elif token == ";":
            result.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        fail(f"{name}: the last statement has no ';'")
    if len(result) != declared:
        fail(f"{name}: {len(result)} statements, {declared} declared")
    return result


# one '( x y [ext] )', where '*' repeats the previous value
def point(tokens, index, previous=None):
    if tokens[index] != "(":
        fail(f"expected '(' at '{' '.join(tokens[index:index + 6])}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        fail(f"bad point '( {' '.join(values)} )'")
    x = previous[0] if values[0] == "*" and previous else number(values[0], "point")
    y = previous[1] if values[1] == "*" and previous else number(values[1], "point")
    ext = number(values[2], "point") if len(values) == 3 else None
    return x, y, ext, close + 1


def contour(corners):
    corners = [(corner.x, corner.y) for corner in corners]
    start = corners.index(min(corners))
    return " ".join(f"{x},{y}" for x, y in corners[start:] + corners[:start])


# Merged polygons are written point by point from the lowest corner, since
# the text form of a KLayout polygon differs between versions.
def polygon_text(polygon):
    holes = sorted(contour(polygon.each_point_hole(hole)) for hole in range(polygon.holes()))
    return " / ".join([contour(polygon.each_point_hull())] + holes)


def points(tokens, index):
    result = []
    previous = None
    while index < len(tokens) and tokens[index] == "(":
        x, y, _, index = point(tokens, index, previous)
        previous = (x, y)
        result.append(db.Point(x, y))
    return result, index


# ---------------------------------------------------------------- via definitions
# Each via becomes a list of (layer, polygon) in DEF database units. Vias
# built from a rule are expanded as the LEF/DEF rule parameters describe.
vias = {}


def generated_via(name, rule):
    cut_x, cut_y = rule["CUTSIZE"]
    bottom, cut, top = rule["LAYERS"]
    space_x, space_y = rule.get("CUTSPACING", (0, 0))
    enclosure = rule["ENCLOSURE"]
    rows, columns = rule.get("ROWCOL", (1, 1))
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offset = rule.get("OFFSET", (0, 0, 0, 0))
    if "PATTERN" in rule and set(BASE_LAYERS) & {bottom, cut, top}:
        fail(f"via {name} has a cut pattern, which is not expanded")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = -(width // 2), -(height // 2)
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, db.Box(x, y, x + cut_x, y + cut_y)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                             (top, enclosure[2:4], offset[2:4])):
        shapes.append((layer, db.Box(left - enclose_x + shift_x, low - enclose_y + shift_y,
                                     left + width + enclose_x + shift_x, low + height + enclose_y + shift_y)))
    move = db.Trans(origin_x, origin_y)
    return [(layer, db.Polygon(box).transformed(move)) for layer, box in shapes]


# LEF vias, in microns
def lef_tokens(path):
    try:
        with open(path) as text:
            return TOKEN.findall(re.sub(r"#[^\n]*", "", text.read()))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def dbu(value):
    return int(round(float(value) * units))


lef_widths = {}
for lef in lef_files:
    tokens = lef_tokens(lef)
    index = 0
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword in ("VIA", "LAYER", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = index + 2
            while end + 1 < len(tokens) and not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                fail(f"{lef}: {keyword} {name} has no END")
            body = tokens[index + 2:end]
            if body and body[0].upper() in ("DEFAULT", "GENERATED"):
                body = body[1:]
            index = end + 2
            if keyword in ("VIA", "LAYER"):
                body_statements = []
                current = []
                for token in body:
                    if token == ";":
                        body_statements.append(current)
                        current = []
                    else:
                        current.append(token)
                body_statements.append(current)
            if keyword == "LAYER":
                for statement in body_statements:
                    if statement and statement[0].upper() == "WIDTH" and len(statement) == 2:
                        lef_widths[name] = dbu(statement[1])
            elif keyword == "VIA":
                shapes = []
                rule = {}
                layer = None
                for statement in body_statements:
                    if not statement:
                        continue
                    word = statement[0].upper()
                    values = [value for value in statement[1:] if value.upper() != "MASK"]
                    if word == "LAYER":
                        layer = statement[1]
                    elif word == "RECT":
                        coordinates = [dbu(value) for value in values[-4:]]
                        shapes.append((layer, db.Polygon(db.Box(*coordinates))))
                    elif word == "POLYGON":
                        coordinates = [dbu(value) for value in values[len(values) % 2:]]
                        shapes.append((layer, db.Polygon([db.Point(x, y) for x, y in zip(coordinates[0::2], coordinates[1::2])])))
                    elif word == "LAYERS":
                        rule["LAYERS"] = statement[1:4]
                    elif word in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                        rule[word] = tuple(int(value) if word == "ROWCOL" else dbu(value) for value in statement[1:])
                    elif word == "PATTERN":
                        rule["PATTERN"] = statement[1]
                vias[name] = generated_via(name, rule) if "LAYERS" in rule else shapes
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            while index < len(tokens) and tokens[index].upper() != "END":
                index += 1
            index += 2
        elif keyword == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
            break
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1

# DEF vias, in database units, override LEF vias of the same name
for statement in statements("VIAS"):
    name = statement[0]
    shapes = []
    rule = {}
    index = 1
    while index < len(statement):
        if statement[index] != "+":
            fail(f"VIAS {name}: unexpected '{statement[index]}'")
        keyword = statement[index + 1]
        index += 2
        if keyword in ("RECT", "POLYGON"):
            layer = statement[index]
            index += 1
            if statement[index] == "+" and statement[index + 1] == "MASK":
                index += 3
            corners, index = points(statement, index)
            polygon = db.Polygon(db.Box(corners[0], corners[1])) if keyword == "RECT" else db.Polygon(corners)
            shapes.append((layer, polygon))
        elif keyword == "VIARULE" or keyword == "PATTERN":
            rule[keyword] = statement[index]
            index += 1
        elif keyword == "LAYERS":
            rule["LAYERS"] = statement[index:index + 3]
            index += 3
        elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[keyword] = (number(statement[index], name), number(statement[index + 1], name))
            index += 2
        elif keyword in ("ENCLOSURE", "OFFSET"):
            rule[keyword] = tuple(number(value, name) for value in statement[index:index + 4])
            index += 4
        else:
            fail(f"VIAS {name}: unknown keyword {keyword}")
    vias[name] = generated_via(name, rule) if "VIARULE" in rule else shapes

via_layers = {name: {layer for layer, _ in shapes} for name, shapes in vias.items()}
base_vias = sorted(name for name, layers in via_layers.items() if layers & set(BASE_LAYERS))

# Non-default rule widths, for regular wires on the base layers
rule_widths = {}
for statement in statements("NONDEFAULTRULES"):
    for index in range(1, len(statement) - 3):
        if statement[index] == "LAYER" and statement[index + 2] == "WIDTH":
            rule_widths[(statement[0], statement[index + 1])] = number(statement[index + 3], statement[0])

# ---------------------------------------------------------------- components
items = {category: [] for category in CATEGORIES}
items["units"].append(f"UNITS DISTANCE MICRONS {units}")

names = set()
for statement in statements("COMPONENTS", required=True):
    if len(statement) < 2:
        fail(f"COMPONENTS: short statement '{' '.join(statement)}'")
    name, master = statement[0], statement[1]
    if name in names:
        fail(f"COMPONENTS: {name} appears twice")
    names.add(name)
    place = "UNPLACED"
    for index in range(2, len(statement) - 1):
        if statement[index] != "+":
            continue
        keyword = statement[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y, _, after = point(statement, index + 2)
            if after >= len(statement) or statement[after] not in ORIENTS:
                fail(f"COMPONENTS: {name} has no orientation")
            place = f"{keyword} {x} {y} {statement[after]}"
    items["components"].append(f"{name} {master} {place}")

# ---------------------------------------------------------------- shapes on the base layers
# Shapes are gathered per net (or pin) and layer, and merged, so that the
# writer's choice of paths, rectangles and via pads does not show.
shapes = {}


def add_shape(key, layer, polygon):
    if layer in BASE_LAYERS:
        shapes.setdefault((key, layer), []).append(polygon)


def add_via(key, name, x, y, orient="N", columns=1, rows=1, step_x=0, step_y=0):
    if name not in vias:
        fail(f"{key}: via {name} is defined neither in the DEF nor in {' '.join(lef_files)}")
    if not via_layers[name] & set(BASE_LAYERS):
        return
    for column in range(columns):
        for row in range(rows):
            move = db.Trans(ORIENTS[orient], x + column * step_x, y + row * step_y)
            for layer, polygon in vias[name]:
                add_shape(key, layer, polygon.transformed(move))


# one wiring statement from its first layer, up to the next net option
def wiring(statement, index, net, special, rule):
    while True:
        layer = statement[index]
        index += 1
        width = None
        if special:
            width = number(statement[index], f"{net} wire width")
            index += 1
        taper = False
        while index < len(statement):
            if statement[index] == "+" and statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif statement[index] == "TAPER":
                taper = True
                index += 1
            elif statement[index] in ("TAPERRULE", "STYLE"):
                index += 2
            else:
                break
        if width is None and layer in BASE_LAYERS:
            width = lef_widths.get(layer) if taper or rule is None else rule_widths.get((rule, layer), lef_widths.get(layer))
            if width is None:
                fail(f"{net}: no width for {layer}")
        # Special wires end flush at their points, as the GDS stream reads them,
        # and regular wires half a width beyond.
        extension = 0 if special else (width or 0) // 2
        previous = None
        virtual = False
        while index < len(statement):
            token = statement[index]
            if token == "(":
                x, y, ext, index = point(statement, index, previous)
                if previous and not virtual and layer in BASE_LAYERS:
                    begin = previous[2] if previous[2] is not None else extension
                    end = ext if ext is not None else extension
                    path = db.Path([db.Point(previous[0], previous[1]), db.Point(x, y)], width, begin, end)
                    add_shape(net, layer, path.polygon())
                previous = (x, y, ext)
                virtual = False
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "RECT":
                if statement[index + 1] != "(" or statement[index + 6] != ")" or previous is None:
                    fail(f"{net}: bad RECT")
                dx0, dy0, dx1, dy1 = (number(value, net) for value in statement[index + 2:index + 6])
                add_shape(net, layer, db.Polygon(db.Box(previous[0] + dx0, previous[1] + dy0,
                                                        previous[0] + dx1, previous[1] + dy1)))
                index += 7
            elif token in ("NEW", "+"):
                break
            else:
                if previous is None:
                    fail(f"{net}: via {token} before any point")
                index += 1
                orient = "N"
                if index < len(statement) and statement[index] in ORIENTS:
                    orient = statement[index]
                    index += 1
                array = (1, 1, 0, 0)
                if index < len(statement) and statement[index] == "DO":
                    array = tuple(number(statement[index + offset], net) for offset in (1, 3, 5, 6))
                    index += 7
                add_via(net, token, previous[0], previous[1], orient, *array)
        if index < len(statement) and statement[index] == "NEW":
            index += 1
            continue
        return index


def net_shapes(statement, special):
    net = statement[0]
    rule = None
    index = 1
    while index < len(statement):
        if statement[index] != "+" or index + 1 >= len(statement):
            index += 1
            continue
        keyword = statement[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = wiring(statement, index + 2, net, special, rule)
        elif keyword == "SHIELD":
            index = wiring(statement, index + 3, net, special, rule)
        elif keyword == "NONDEFAULTRULE":
            rule = statement[index + 2]
            index += 3
        elif special and keyword in ("RECT", "POLYGON"):
            layer = statement[index + 2]
            index += 3
            if statement[index] == "+" and statement[index + 1] == "MASK":
                index += 3
            corners, index = points(statement, index)
            add_shape(net, layer, db.Polygon(db.Box(corners[0], corners[1])) if keyword == "RECT" else db.Polygon(corners))
        elif special and keyword == "VIA":
            name = statement[index + 2]
            index += 3
            if statement[index] == "+" and statement[index + 1] == "MASK":
                index += 3
            orient = "N"
            if statement[index] in ORIENTS:
                orient = statement[index]
                index += 1
            corners, index = points(statement, index)
            for corner in corners:
                add_via(net, name, corner.x, corner.y, orient)
        else:
            index += 2


for statement in statements("SPECIALNETS"):
    net_shapes(statement, special=True)

# Regular nets are parsed in full only when their text names a base layer or
# a via that reaches one, because the section holds most of the file. Every
# via that they use must still be defined.
body, declared = section("NETS")
base_words = re.compile(r"(?<!\S)(?:" + "|".join(re.escape(name) for name in list(BASE_LAYERS) + base_vias) + r")(?!\S)")
if base_words.search(body):
    for statement in statements("NETS"):
        net_shapes(statement, special=False)
else:
    if len(re.findall(r"^\s*-\s", body, re.M)) != declared:
        fail(f"NETS: statement count differs from the {declared} declared")
    used = set(re.findall(r"\)\s+(?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([^\s()+;]\S*)", body))
    unknown = sorted(used - set(vias))
    if unknown:
        fail(f"NETS: vias {' '.join(unknown[:5])} are defined neither in the DEF nor in {' '.join(lef_files)}")

# Fill shapes
for statement in statements("FILLS"):
    if statement[0] == "LAYER":
        index = 2
        while index < len(statement):
            if statement[index] in ("RECT", "POLYGON"):
                corners, after = points(statement, index + 1)
                polygon = db.Polygon(db.Box(corners[0], corners[1])) if statement[index] == "RECT" else db.Polygon(corners)
                add_shape("(fill)", statement[1], polygon)
                index = after
            else:
                index += 1
    elif statement[0] == "VIA":
        corners, _ = points(statement, statement.index("("))
        for corner in corners:
            add_via("(fill)", statement[1], corner.x, corner.y)

for (net, layer), polygons in shapes.items():
    merged = db.Region(polygons).merged()
    items[layer].extend(f"{net} {polygon_text(polygon)}" for polygon in merged.each())

# ---------------------------------------------------------------- pins
for statement in statements("PINS"):
    pin = statement[0]
    net = pin
    ports = [[]]
    index = 1
    while index < len(statement):
        if statement[index] != "+":
            index += 1
            continue
        keyword = statement[index + 1]
        index += 2
        if keyword == "NET":
            net = statement[index]
        elif keyword == "PORT":
            if ports[-1]:
                ports.append([])
        elif keyword in ("LAYER", "POLYGON"):
            layer = statement[index]
            while statement[index] != "(":
                index += 1
            corners, index = points(statement, index)
            ports[-1].append(("shape", layer, db.Polygon(db.Box(corners[0], corners[1])) if keyword == "LAYER" else db.Polygon(corners)))
        elif keyword == "VIA":
            name = statement[index]
            while statement[index] != "(":
                index += 1
            corners, index = points(statement, index)
            ports[-1].append(("via", name, corners[0]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, _, index = point(statement, index)
            if index >= len(statement) or statement[index] not in ORIENTS:
                fail(f"PINS: {pin} has no orientation")
            ports[-1].append(("place", db.Trans(ORIENTS[statement[index]], x, y)))
    pin_shapes = {}
    for port in ports:
        places = [entry[1] for entry in port if entry[0] == "place"]
        move = places[-1] if places else db.Trans()
        for entry in port:
            if entry[0] == "shape" and entry[1] in BASE_LAYERS:
                pin_shapes.setdefault(entry[1], []).append(entry[2].transformed(move))
            elif entry[0] == "via":
                if entry[1] not in vias:
                    fail(f"PINS: {pin} uses an unknown via {entry[1]}")
                for layer, polygon in vias[entry[1]]:
                    if layer in BASE_LAYERS:
                        shifted = polygon.transformed(db.Trans(entry[2].x, entry[2].y))
                        pin_shapes.setdefault(layer, []).append(shifted.transformed(move))
    for layer, polygons in pin_shapes.items():
        items["pins"].extend(f"{pin} {net} {layer} {polygon_text(polygon)}" for polygon in db.Region(polygons).merged().each())

# ---------------------------------------------------------------- digest
digest = {}
for category in CATEGORIES:
    lines = sorted(items[category])
    text = "".join(line + "\n" for line in lines)
    digest[category] = (len(lines), hashlib.sha256(text.encode()).hexdigest())

if args.listing:
    with open(args.listing, "w") as listing:
        for category in CATEGORIES:
            listing.writelines(f"{category} {line}\n" for line in sorted(items[category]))

source = f"# written by base_digest.py from {args.def_file} (design {design.group(1)})"
if args.write:
    with open(args.write, "w") as output:
        output.write(source + "\n")
        for category in CATEGORIES:
            count, sha = digest[category]
            output.write(f"{category:<12} {count:>8} {sha}\n")
    report_lines = [source] + [f"{category:<12} {digest[category][0]:>8} {digest[category][1]}" for category in CATEGORIES]
    report_lines.append(f"base_digest: wrote {args.write}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(report_lines) + "\n")
    print("\n".join(report_lines))
    sys.exit(0)

# ---------------------------------------------------------------- check
report_lines = [f"Base of {args.def_file} against {args.check}", "",
                f"{'category':<12} {'committed':>9} {'current':>9}  result  sha256 (committed, current)"]
differ = []
for category in list(CATEGORIES) + sorted(set(committed) - set(CATEGORIES)):
    old_count, old_sha = committed.get(category, ("-", "-"))
    new_count, new_sha = digest.get(category, ("-", "-"))
    same = (old_count, old_sha) == (new_count, new_sha)
    if not same:
        differ.append(category)
    report_lines.append(f"{category:<12} {old_count:>9} {new_count:>9}  {'same' if same else 'DIFFERS':<7} {old_sha}")
    report_lines.append(f"{'':<12} {'':>9} {'':>9}  {'':<7} {new_sha}")
report_lines.append("")
if differ:
    report_lines.append(f"base_digest: FAIL, differs in {' '.join(differ)}")
else:
    report_lines.append("base_digest: PASS")
with open(args.report, "w") as report:
    report.write("\n".join(report_lines) + "\n")
print("\n".join(report_lines))
sys.exit(1 if differ else 0)
