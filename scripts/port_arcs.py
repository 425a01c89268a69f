#!/usr/bin/env python3
# ============================================================================
# port_arcs.py : port arcs of the timing views against a release
# ============================================================================

import argparse
import os
import re
import shlex
import sys

TIME_TOLERANCE        = 0.002
CAPACITANCE_TOLERANCE = 0.0001
RELATIVE_TOLERANCE    = 0.01

KEY_COLUMNS    = ["pin", "related", "arc", "table"]
CHANGE_COLUMNS = ["corner", "pin", "related", "arc", "table", "change", "low", "high", "statement"]
FIGURES        = ["first", "max"]

TABLES            = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                     "rise_transition", "fall_transition"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}
CAPACITANCES      = {"capacitance", "max_capacitance"}
TRANSITIONS       = {"rise_transition", "fall_transition", "max_transition"}
CHANGE_KINDS      = {"shift", "value", "added", "removed"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ================================================================ Liberty
TOKEN = re.compile(r'(?P<space>[ \t\r\n]+|/\*.*?\*/|\\\r?\n)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r'|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path} line {line}: unreadable text {text[position:position + 20]!r}")
        word = match.group(0)
        if not match.group("space"):
            value = word[1:-1] if match.group("string") else word
            tokens.append((value, line, bool(match.group("mark"))))
        line += word.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                self.tokens = tokenize(stream.read(), path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: ends inside a group")
        return self.tokens[self.position]

    def take(self, mark=None):
        value, line, is_mark = self.peek()
        if mark is not None and (value != mark or not is_mark):
            fail(f"{self.path} line {line}: expected {mark!r}, found {value!r}")
        self.position += 1
        return value, line

    def arguments(self):
        args = []
        self.take("(")
        while True:
            value, line, is_mark = self.peek()
            self.position += 1
            if is_mark and value == ")":
                return args
            if is_mark and value == ",":
                continue
            if is_mark:
                fail(f"{self.path} line {line}: unexpected {value!r} in an argument list")
            args.append(value)

    def group_body(self, group):
        self.take("{")
        while True:
            value, line, is_mark = self.peek()
            if is_mark and value == "}":
                self.position += 1
                return group
            if is_mark:
                fail(f"{self.path} line {line}: unexpected {value!r}")
            self.position += 1
            following, _, following_mark = self.peek()
            if following_mark and following == ":":
                self.position += 1
                words = []
                while True:
                    item, item_line, item_mark = self.peek()
                    self.position += 1
                    if item_mark and item == ";":
                        break
                    if item_mark:
                        fail(f"{self.path} line {item_line}: unexpected {item!r} in attribute {value}")
                    words.append(item)
                if value in group.simple:
                    fail(f"{self.path} line {line}: attribute {value} given twice")
                group.simple[value] = " ".join(words)
            elif following_mark and following == "(":
                args = self.arguments()
                after, _, after_mark = self.peek()
                if after_mark and after == "{":
                    group.groups.append(self.group_body(Group(value, args, line)))
                else:
                    if after_mark and after == ";":
                        self.position += 1
                    group.complex.setdefault(value, []).append(args)
            else:
                fail(f"{self.path} line {line}: cannot parse the statement {value} {following}")

    def library(self):
        value, line = self.take()
        if value != "library":
            fail(f"{self.path} line {line}: does not start with a library group")
        library = self.group_body(Group("library", self.arguments(), line))
        if self.position != len(self.tokens):
            fail(f"{self.path} line {self.tokens[self.position][1]}: text after the library group")
        return library


def numbers(text, path, line):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        fail(f"{path} line {line}: {text[:40]!r} is not a list of numbers")


# ================================================================ extraction
# A table is held by its value at the first index point (an ideal clock
# edge, the lightest load) and its largest value. A change inside a table
# that moves neither is not seen, which a layout change, shifting whole
# paths, does not give.
def table_figures(table, templates, path):
    values = table.complex.get("values")
    if not values or len(values) != 1:
        fail(f"{path} line {table.line}: table {table.kind} without one values list")
    rows = [numbers(row, path, table.line) for row in values[0]]
    template = table.args[0] if table.args else ""
    if template == "scalar":
        shape = [1]
    else:
        if template not in templates:
            fail(f"{path} line {table.line}: table {table.kind} on unknown template {template!r}")
        shape = []
        for name in ("index_1", "index_2", "index_3"):
            index = table.complex.get(name) or templates[template].get(name)
            if index:
                shape.append(len(numbers(",".join(index[0]), path, table.line)))
    if len(shape) == 1:
        fits = len(rows) == 1 and len(rows[0]) == shape[0]
    elif len(shape) == 2:
        fits = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
    else:
        fits = False
    if not fits:
        fail(f"{path} line {table.line}: table {table.kind} does not fit the shape {shape} of {template}")
    return rows[0][0], max(value for row in rows for value in row)


def pin_records(pin, name, templates, path):
    direction = pin.simple.get("direction")
    if direction not in ("input", "output", "inout"):
        fail(f"{path} line {pin.line}: pin {name} without a direction")
    records = {}

    # The capacitance attribute is rounded to 0.1 fF, so the rise and fall
    # figures are kept instead.
    try:
        sides = [float(pin.simple[key]) for key in ("rise_capacitance", "fall_capacitance") if key in pin.simple]
        for key in ("rise_capacitance_range", "fall_capacitance_range"):
            for args in pin.complex.get(key, []):
                sides.extend(float(value) for value in args)
        sides = sides or [float(pin.simple["capacitance"])]
        records[("-", direction, "capacitance")] = (min(sides), max(sides))
        for limit in ("max_capacitance", "max_transition"):
            if limit in pin.simple:
                value = float(pin.simple[limit])
                records[("-", direction, limit)] = (value, value)
    except (KeyError, ValueError) as error:
        fail(f"{path} line {pin.line}: pin {name} capacitance or limit unreadable ({error})")

    # timing arcs
    for group in pin.groups:
        if group.kind != "timing":
            fail(f"{path} line {group.line}: group {group.kind} of pin {name} is not compared")
        unknown = set(group.simple) - TIMING_ATTRIBUTES
        if unknown or group.complex:
            fail(f"{path} line {group.line}: timing of pin {name} has {sorted(unknown | set(group.complex))}")
        if "timing_type" not in group.simple:
            fail(f"{path} line {group.line}: timing of pin {name} without a timing type")

        # The early times of an arc stand in the group with an sdf_cond.
        related = group.simple.get("related_pin", "-").replace(" ", "+")
        arc = group.simple["timing_type"] + ("/early" if "sdf_cond" in group.simple else "")
        for table in group.groups:
            if table.kind not in TABLES:
                fail(f"{path} line {table.line}: table {table.kind} of pin {name} is not compared")
            key = (related, arc, table.kind)
            if key in records:
                fail(f"{path} line {table.line}: pin {name} has two {arc} {table.kind} tables to {related}")
            records[key] = table_figures(table, templates, path)
    return records


def read_view(corner, liberty_path, arrival_path, cell_name):
    library = Parser(liberty_path).library()
    units = (library.simple.get("time_unit"), tuple(library.complex.get("capacitive_load_unit", [[]])[0]))
    if units != ("1ns", ("1", "pF")):
        fail(f"{liberty_path}: units {units} are not ns and pF")

    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.args:
            templates[group.args[0]] = group.complex
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        fail(f"{liberty_path}: no single cell {cell_name}")

    # pins and bus members
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind != "pin":
                    fail(f"{liberty_path} line {member.line}: group {member.kind} of bus {group.args[0]} "
                         "is not compared")
                pins.append(member)
        elif group.kind != "pg_pin":
            fail(f"{liberty_path} line {group.line}: group {group.kind} of cell {cell_name} is not compared")

    records = {}
    names = set()
    for pin in pins:
        name = pin.args[0]
        if name in names:
            fail(f"{liberty_path} line {pin.line}: pin {name} given twice")
        names.add(name)
        for (related, arc, table), figures in pin_records(pin, name, templates, liberty_path).items():
            records[(corner, name, related, arc, table)] = figures
    if not any(key[3] not in ("input", "output", "inout") for key in records):
        fail(f"{liberty_path}: cell {cell_name} has no timing arc")

    # mean clock arrival
    if arrival_path:
        try:
            with open(arrival_path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            fail(f"cannot read {arrival_path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if len(words) != 2:
                    raise ValueError
                value = float(words[1])
            except ValueError:
                fail(f"{arrival_path} line {number}: cannot parse {line!r}")
            records[(corner, words[0], "-", "clock", "mean_arrival")] = (value, value)
    return records


def read_views(models, cell_name):
    records = {}
    corners = []
    for entry in models:
        parts = entry.split("=")
        if len(parts) not in (2, 3) or not all(parts):
            fail(f"--model {entry} is not CORNER=LIBERTY or CORNER=LIBERTY=ARRIVAL")
        if parts[0] in corners:
            fail(f"corner {parts[0]} given twice")
        corners.append(parts[0])
        records.update(read_view(parts[0], parts[1], parts[2] if len(parts) == 3 else None, cell_name))
    return records, corners


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def sort_key(key):
    return natural(key[0]), key[1], key[2], key[3]


def figure_text(table, value):
    return f"{value:.6f}" if table in CAPACITANCES else f"{value:.4f}"


def extract(options):
    records, corners = read_views(options.model, options.cell)
    # The output is named from the checkout, where the table is kept.
    checkout = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    output = os.path.abspath(options.output)
    if output.startswith(checkout + os.sep):
        output = os.path.relpath(output, checkout)
    command = ["python3", "scripts/port_arcs.py", "extract", "--release", options.release,
               "--cell", options.cell] + [word for model in options.model for word in ("--model", model)]
    lines = [f"# release {options.release} port arcs of {options.cell}, written by: "
             f"{shlex.join(command + ['--output', output])}",
             "# Times in ns, capacitances in pF. first is the value at the first index point of every axis "
             "and max the largest value of the table. A capacitance gives the smaller and larger of rise "
             "and fall.",
             "\t".join(KEY_COLUMNS + [f"{corner}_{figure}" for corner in corners for figure in FIGURES])]
    for key in sorted({key[1:] for key in records}, key=sort_key):
        fields = list(key)
        for corner in corners:
            figures = records.get((corner,) + key)
            if figures:
                fields.extend(figure_text(key[3], value) for value in figures)
            else:
                fields.extend(["-"] * len(FIGURES))
        lines.append("\t".join(fields))
    try:
        with open(options.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {options.output}: {error}")
    arcs = sum(1 for key in records if key[3] not in ("input", "output", "inout", "clock"))
    pins = len({key[1] for key in records if key[4] == "capacitance"})
    print(f"port_arcs: {len(records)} records ({arcs} tables, {pins} pins) over {len(corners)} corners "
          f"written to {options.output}")


# ================================================================ comparison
def read_reference(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    records = {}
    corners = None
    seen = set()
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if corners is None:
            figures = fields[len(KEY_COLUMNS):]
            corners = [name.rsplit("_", 1)[0] for name in figures[::len(FIGURES)]]
            expected = KEY_COLUMNS + [f"{corner}_{figure}" for corner in corners for figure in FIGURES]
            if fields != expected or not corners:
                fail(f"{path} line {number}: the column line is not {' '.join(KEY_COLUMNS)} "
                     f"and {', '.join(FIGURES)} of each corner")
            continue
        width = len(KEY_COLUMNS) + len(FIGURES) * len(corners)
        if len(fields) != width or not all(fields):
            fail(f"{path} line {number}: cannot parse {line!r}")
        key = tuple(fields[:len(KEY_COLUMNS)])
        if key in seen:
            fail(f"{path} line {number}: record given twice")
        seen.add(key)
        for position, corner in enumerate(corners):
            start = len(KEY_COLUMNS) + position * len(FIGURES)
            values = fields[start:start + len(FIGURES)]
            if values == ["-"] * len(FIGURES):
                continue
            try:
                records[(corner,) + key] = tuple(float(value) for value in values)
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line!r}")
    if corners is None or not records:
        fail(f"{path} holds no records")
    return records, corners


def glob_match(name, pattern):
    # Brackets in a pin name are bus indexes, not character classes.
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


# A stated change names a group of records by patterns, one a key column,
# and what happened to them: a shift of every figure (new less old) or the
# new figures' range, both from low to high in ns or pF, or that the records
# were added or removed. The first statement that fits a record decides it,
# so a narrow statement goes before a broad one.
def read_changes(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    statements = []
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != CHANGE_COLUMNS:
                fail(f"{path} line {number}: the column line is not {' '.join(CHANGE_COLUMNS)}")
            header = number
            continue
        if len(fields) != len(CHANGE_COLUMNS) or not all(field.strip() for field in fields):
            fail(f"{path} line {number}: cannot parse {line!r}")
        kind = fields[5]
        if kind not in CHANGE_KINDS:
            fail(f"{path} line {number}: change {kind!r} is none of {', '.join(sorted(CHANGE_KINDS))}")
        bounds = fields[6:8]
        if kind in ("shift", "value") or bounds != ["-", "-"]:
            try:
                low, high = float(bounds[0]), float(bounds[1])
            except ValueError:
                fail(f"{path} line {number}: bounds {bounds} are not numbers")
            if low > high:
                fail(f"{path} line {number}: low bound above the high one")
            bounds = (low, high)
        else:
            bounds = None
        statements.append({"line": number, "patterns": fields[:5], "kind": kind, "bounds": bounds,
                           "text": fields[8], "matched": 0, "held": 0})
    if header is None:
        fail(f"{path} has no column line")
    return statements


def tolerance(table, old):
    if table in CAPACITANCES:
        return max(CAPACITANCE_TOLERANCE, RELATIVE_TOLERANCE * abs(old))
    if table in TRANSITIONS:
        return max(TIME_TOLERANCE, RELATIVE_TOLERANCE * abs(old))
    return TIME_TOLERANCE


def applies(statement, key, state):
    kinds = {"added": ("added",), "removed": ("removed",), "both": ("shift", "value")}[state]
    return statement["kind"] in kinds and all(glob_match(part, pattern)
                                              for part, pattern in zip(key, statement["patterns"]))


# A bound is widened by the figure's tolerance, which also covers the
# rounding of the committed table.
def holds(statement, table, old, new):
    if statement["bounds"] is None:
        return True
    low, high = statement["bounds"]
    if statement["kind"] == "shift":
        return all(low - tolerance(table, a) <= b - a <= high + tolerance(table, a)
                   for a, b in zip(old, new))
    return all(low - tolerance(table, b) <= b <= high + tolerance(table, b) for b in (new or old))


def compare(options):
    reference, reference_corners = read_reference(options.reference)
    statements = read_changes(options.changes)
    current, corners = read_views(options.model, options.cell)
    order = reference_corners + [corner for corner in corners if corner not in reference_corners]

    # records of either release
    rows = []
    failures = []
    counts = {"compared": 0, "changed": 0, "added": 0, "removed": 0}
    keys = sorted(set(reference) | set(current), key=lambda key: (order.index(key[0]), sort_key(key[1:])))
    for key in keys:
        old = reference.get(key)
        new = current.get(key)
        state = "both" if old and new else ("added" if new else "removed")
        if state == "both":
            counts["compared"] += 1
        else:
            counts[state] += 1
        statement = next((item for item in statements if applies(item, key, state)), None)
        changed = state != "both" or any(abs(b - a) > tolerance(key[4], a) for a, b in zip(old, new))
        if statement:
            statement["matched"] += 1
        if not changed and (statement is None or holds(statement, key[4], old, new)):
            continue
        if statement and holds(statement, key[4], old, new):
            statement["held"] += 1
            verdict = f"stated, line {statement['line']}"
        elif statement:
            verdict = f"NOT AS STATED, line {statement['line']}"
            failures.append(key)
        else:
            verdict = "NOT STATED"
            failures.append(key)
        if changed and state == "both":
            counts["changed"] += 1
        name = " ".join(key)
        if state == "both":
            figures = "  ".join(f"{figure} {figure_text(key[4], a)} -> {figure_text(key[4], b)} ({b - a:+.4f})"
                                for figure, a, b in zip(FIGURES, old, new))
            rows.append(f"{'changed' if changed else 'unchanged'}  {name}  {figures}  {verdict}")
        else:
            figures = " ".join(figure_text(key[4], value) for value in (new or old))
            rows.append(f"{state}  {name}  {figures}  {verdict}")

    unused = [item for item in statements if item["held"] == 0]

    # report

    summary = (f"{counts['compared']} records compared, {counts['changed']} changed, {counts['added']} added, "
               f"{counts['removed']} removed, {len(statements)} stated changes")
    lines = [f"port_arcs: release {options.new_release} against {options.reference}",
             f"stated changes: {options.changes}",
             f"tolerance: {TIME_TOLERANCE * 1000:.0f} ps on delays and checks, the larger of "
             f"{TIME_TOLERANCE * 1000:.0f} ps and {RELATIVE_TOLERANCE:.0%} on transitions, the larger of "
             f"{CAPACITANCE_TOLERANCE * 1000:.1f} fF and {RELATIVE_TOLERANCE:.0%} on capacitances",
             summary, ""] + rows
    if rows:
        lines.append("")
    for item in statements:
        bounds = " {:+.4f} to {:+.4f}".format(*item["bounds"]) if item["bounds"] else ""
        lines.append(f"statement line {item['line']}: {' '.join(item['patterns'])} {item['kind']}{bounds}, "
                     f"{item['matched']} records matched, {item['held']} changes covered"
                     f"{'' if item['held'] else ', FAIL'}  ({item['text']})")
    verdict = "PASS"
    if failures or unused:
        verdict = (f"FAIL, {plural(len(failures), 'record')} not as stated, "
                   f"{plural(len(unused), 'stated change')} not seen")
    lines.append(f"port_arcs: {verdict}")
    write_report(options.report, lines)

    for row in rows:
        print(row)
    print(f"port_arcs: {summary}")
    if failures or unused:
        print(f"port_arcs: {verdict}, report {options.report}", file=sys.stderr)
        return 1
    print(f"port_arcs: PASS, report {options.report}")
    return 0


# ================================================================ statements
# The changes of a new release's views, stated by group for the integration
# notes: one line a corner, bus, related pin, arc and table, with the range
# of its shift rounded outward to a picosecond (0.1 fF for a capacitance).
# A group whose records all lie within tolerance gets no line.
def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def state(options):
    import math
    reference, reference_corners = read_reference(options.reference)
    current, corners = read_views(options.model, options.cell)
    groups = {}
    for key in sorted(set(reference) | set(current), key=lambda key: (key[0], sort_key(key[1:]))):
        old = reference.get(key)
        new = current.get(key)
        if not old or not new:
            fail(f"{' '.join(key)} is only in one release; state it by hand")
        group = (key[0], bus(key[1]), bus(key[2]), key[3], key[4])
        entry = groups.setdefault(group, {"shifts": [], "changed": False})
        entry["shifts"] += [b - a for a, b in zip(old, new)]
        entry["changed"] |= any(abs(b - a) > tolerance(key[4], a) for a, b in zip(old, new))
    lines = ["\t".join(CHANGE_COLUMNS)]
    for group, entry in groups.items():
        if not entry["changed"]:
            continue
        step = 0.0001 if group[4] in CAPACITANCES else 0.001
        low = math.floor(min(entry["shifts"]) / step) * step
        high = math.ceil(max(entry["shifts"]) / step) * step
        digits = 4 if step < 0.001 else 3
        lines.append("\t".join([*group, "shift", f"{low:.{digits}f}", f"{high:.{digits}f}", options.statement]))
    try:
        with open(options.output, "w") as stream:
            stream.write(f"# stated changes of release {options.new_release} against {options.reference}, written by:"
                         f" python3 scripts/port_arcs.py {' '.join(shlex.quote(arg) for arg in sys.argv[1:])}\n")
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {options.output}: {error}")
    print(f"port_arcs: {len(lines) - 1} stated groups of {len(groups)} written to {options.output}")


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def write_report(path, lines):
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"port_arcs: FAIL, cannot write {path}: {error}", file=sys.stderr)
        sys.exit(2)


# ================================================================ command line
def main():
    parser = argparse.ArgumentParser(prog="port_arcs.py")
    commands = parser.add_subparsers(dest="command", required=True)

    extract_parser = commands.add_parser("extract")
    extract_parser.add_argument("--release", required=True)
    extract_parser.add_argument("--cell", required=True)
    extract_parser.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY[=ARRIVAL]")
    extract_parser.add_argument("--output", required=True)

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--reference", required=True)
    compare_parser.add_argument("--new-release", required=True)
    compare_parser.add_argument("--cell", required=True)
    compare_parser.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY[=ARRIVAL]")
    compare_parser.add_argument("--changes", required=True)
    compare_parser.add_argument("--report", required=True)
    state_parser = commands.add_parser("state")
    state_parser.add_argument("--reference", required=True)
    state_parser.add_argument("--new-release", required=True)
    state_parser.add_argument("--cell", required=True)
    state_parser.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY[=ARRIVAL]")
    state_parser.add_argument("--statement", required=True)
    state_parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        if options.command == "extract":
            extract(options)
            return 0
        if options.command == "state":
            state(options)
            return 0
        return compare(options)
    except Failure as error:
        if options.command == "compare":
            write_report(options.report, [f"port_arcs: FAIL, {error}"])
        print(f"port_arcs: FAIL, {error}", file=sys.stderr)
        return 2


sys.exit(main())
