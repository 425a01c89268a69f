#!/usr/bin/env python3
# ============================================================================
# port_arcs.py : port arcs of the timing views against a release
# ============================================================================

import argparse
import math
import os
import re
import shlex
import sys

TIME_TOLERANCE        = 0.002
CAPACITANCE_TOLERANCE = 0.0001
RELATIVE_TOLERANCE    = 0.01

KEY_COLUMNS       = ["pin", "related", "arc", "table"]
AXES              = ["index_1", "index_2"]
REFERENCE_COLUMNS = ["corner"] + KEY_COLUMNS + AXES + ["values"]
CHANGE_COLUMNS    = ["corner", "pin", "related", "arc", "table", "change", "low", "high", "statement"]
LISTED_POINTS     = 3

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
# A record holds its index points, one list an axis, and all its values,
# row by row with the last axis running fastest.
def table_record(table, templates, path):
    values = table.complex.get("values")
    if not values or len(values) != 1:
        fail(f"{path} line {table.line}: table {table.kind} without one values list")
    rows = [numbers(row, path, table.line) for row in values[0]]
    template = table.args[0] if table.args else ""
    if template == "scalar":
        shape = [1]
        indexes = ()
    else:
        if template not in templates:
            fail(f"{path} line {table.line}: table {table.kind} on unknown template {template!r}")
        indexes = []
        for name in AXES + ["index_3"]:
            index = table.complex.get(name) or templates[template].get(name)
            if index:
                indexes.append(tuple(numbers(",".join(index[0]), path, table.line)))
        indexes = tuple(indexes)
        shape = [len(index) for index in indexes]
    if len(shape) == 1:
        fits = len(rows) == 1 and len(rows[0]) == shape[0]
    elif len(shape) == 2:
        fits = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
    else:
        fits = False
    if not fits:
        fail(f"{path} line {table.line}: table {table.kind} does not fit the shape {shape} of {template}")
    return indexes, tuple(value for row in rows for value in row)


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
        records[("-", direction, "capacitance")] = ((), (min(sides), max(sides)))
        for limit in ("max_capacitance", "max_transition"):
            if limit in pin.simple:
                records[("-", direction, limit)] = ((), (float(pin.simple[limit]),))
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
            records[key] = table_record(table, templates, path)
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
        for (related, arc, table), record in pin_records(pin, name, templates, liberty_path).items():
            records[(corner, name, related, arc, table)] = record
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
            records[(corner, words[0], "-", "clock", "mean_arrival")] = ((), (value,))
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


# Index points are written in full, as they compare exactly.
def index_text(index):
    return ",".join(repr(value) for value in index)


def value_count(table, indexes):
    if indexes:
        return math.prod(len(index) for index in indexes)
    return 2 if table == "capacitance" else 1


def extract(options):
    records, corners = read_views(options.model, options.cell)
    # The output is named from the checkout, where the table is kept.
    checkout = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    output = os.path.abspath(options.output)
    if output.startswith(checkout + os.sep):
        output = os.path.relpath(output, checkout)
    command = ["python3", "scripts/port_arcs.py", "extract", "--release", options.release, "--cell", options.cell,
               "--source", options.source] + [word for model in options.model for word in ("--model", model)]
    lines = [f"# release {options.release} port arcs of {options.cell}, generated by scripts/port_arcs.py; "
             "do not edit",
             f"# written by: {shlex.join(command + ['--output', output])}",
             f"# extracted from {options.source}, the views named by their paths in its checkout",
             "# Times in ns, capacitances in pF. One line a table of a corner: index_1 and index_2 are its index "
             "points (- for an axis it does not have) and values all its values, row by row over index_1 with "
             "index_2 running fastest. A capacitance gives the smaller and larger of rise and fall.",
             "\t".join(REFERENCE_COLUMNS)]
    for key in sorted(records, key=lambda key: (sort_key(key[1:]), corners.index(key[0]))):
        indexes, values = records[key]
        axes = [index_text(index) for index in indexes] + ["-"] * (len(AXES) - len(indexes))
        lines.append("\t".join(list(key) + axes + [",".join(figure_text(key[4], value) for value in values)]))
    try:
        with open(options.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {options.output}: {error}")
    arcs = sum(1 for key in records if key[3] not in ("input", "output", "inout", "clock"))
    values = sum(len(record[1]) for record in records.values())
    pins = len({key[1] for key in records if key[4] == "capacitance"})
    print(f"port_arcs: {len(records)} records ({arcs} tables, {values} values, {pins} pins) over "
          f"{len(corners)} corners written to {options.output}")


# ================================================================ comparison
def read_reference(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    records = {}
    corners = []
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != REFERENCE_COLUMNS:
                fail(f"{path} line {number}: the column line is not {' '.join(REFERENCE_COLUMNS)}")
            header = number
            continue
        if len(fields) != len(REFERENCE_COLUMNS) or not all(fields):
            fail(f"{path} line {number}: cannot parse {line[:80]!r}")
        key = tuple(fields[:1 + len(KEY_COLUMNS)])
        if key in records:
            fail(f"{path} line {number}: record given twice")
        axes = fields[1 + len(KEY_COLUMNS):-1]
        if "-" in axes and axes[axes.index("-"):] != ["-"] * (len(axes) - axes.index("-")):
            fail(f"{path} line {number}: an index follows a missing one")
        try:
            indexes = tuple(tuple(float(value) for value in axis.split(",")) for axis in axes if axis != "-")
            values = tuple(float(value) for value in fields[-1].split(","))
        except ValueError:
            fail(f"{path} line {number}: cannot parse {line[:80]!r}")
        if not all(math.isfinite(value) for value in values + sum(indexes, ())):
            fail(f"{path} line {number}: a value or index point is not a finite number")
        if len(values) != value_count(key[4], indexes):
            fail(f"{path} line {number}: {len(values)} values do not fit the index points "
                 f"({value_count(key[4], indexes)} expected)")
        records[key] = (indexes, values)
        if key[0] not in corners:
            corners.append(key[0])
    if header is None or not records:
        fail(f"{path} holds no records")
    return records, corners


def glob_match(name, pattern):
    # Brackets in a pin name are bus indexes, not character classes.
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


# A stated change names a group of records by patterns, one a key column,
# and what happened to them: a shift of every value (new less old) or the
# new values' range, both from low to high in ns or pF, or that the records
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


def point_name(indexes, position, count):
    if not indexes:
        return "value" if count == 1 else ("smaller", "larger")[position]
    steps = []
    for index in reversed(indexes):
        position, step = divmod(position, len(index))
        steps.insert(0, step)
    places = ", ".join(f"{axis} {index[step]!r}" for axis, index, step in zip(AXES, indexes, steps))
    return f"point {','.join(str(step + 1) for step in steps)} ({places})"


# Two tables compare point by point only on the same index points. The
# first difference names the moved point, else None.
def moved_points(old, new):
    old_indexes, new_indexes = old[0], new[0]
    if len(old_indexes) != len(new_indexes):
        return f"{len(new_indexes)} index axes, were {len(old_indexes)}"
    for axis, before, after in zip(AXES, old_indexes, new_indexes):
        if len(before) != len(after):
            return f"{axis} has {len(after)} points, had {len(before)}"
        moved = [(point, a, b) for point, (a, b) in enumerate(zip(before, after), 1) if a != b]
        if moved:
            point, a, b = moved[0]
            more = f" and {len(moved) - 1} more" if len(moved) > 1 else ""
            return f"{axis} point {point} {a!r} -> {b!r}{more}"
    if len(old[1]) != len(new[1]):
        return f"{len(new[1])} values, were {len(old[1])}"
    return None


def changes_of(table, old, new):
    return [(position, a, b) for position, (a, b) in enumerate(zip(old[1], new[1]))
            if abs(b - a) > tolerance(table, a)]


def value_range(table, values):
    if len(values) == 1:
        return figure_text(table, values[0])
    return f"{len(values)} values {figure_text(table, min(values))} to {figure_text(table, max(values))}"


def applies(statement, key, state):
    kinds = {"added": ("added",), "removed": ("removed",), "both": ("shift", "value")}[state]
    return statement["kind"] in kinds and all(glob_match(part, pattern)
                                              for part, pattern in zip(key, statement["patterns"]))


# A bound is widened by the value's tolerance, which also covers the
# rounding of the committed table. A table whose index points moved has no
# shift, so only a statement of its new values can hold it. The first value
# outside the bounds is named, else None.
def breach(statement, table, old, new):
    if statement["bounds"] is None:
        return None
    low, high = statement["bounds"]
    if statement["kind"] == "shift":
        moved = moved_points(old, new)
        if moved:
            return f"no shift, as {moved}"
        for position, (a, b) in enumerate(zip(old[1], new[1])):
            if not low - tolerance(table, a) <= b - a <= high + tolerance(table, a):
                return f"{point_name(new[0], position, len(new[1]))} shifts {b - a:+.4f}"
        return None
    indexes, values = new or old
    for position, b in enumerate(values):
        if not low - tolerance(table, b) <= b <= high + tolerance(table, b):
            return f"{point_name(indexes, position, len(values))} is {figure_text(table, b)}"
    return None


def describe(table, old, new, moved, changes):
    if moved:
        return f"index points differ, {moved}; not compared point by point, new {value_range(table, new[1])}"
    shifts = [b - a for a, b in zip(old[1], new[1])]
    text = f"{len(changes)} of {len(shifts)} values beyond tolerance, shift {min(shifts):+.4f} to {max(shifts):+.4f}"
    listed = [f"{point_name(new[0], position, len(new[1]))} {figure_text(table, a)} -> {figure_text(table, b)} "
              f"({b - a:+.4f})" for position, a, b in changes[:LISTED_POINTS]]
    if len(changes) > LISTED_POINTS:
        listed.append(f"{len(changes) - LISTED_POINTS} more")
    return "; ".join([text] + listed)


def compare(options):
    reference, reference_corners = read_reference(options.reference)
    statements = read_changes(options.changes)
    current, corners = read_views(options.model, options.cell)
    order = reference_corners + [corner for corner in corners if corner not in reference_corners]

    # records of either release
    rows = []
    failures = []
    counts = {"compared": 0, "values": 0, "changed": 0, "moved": 0, "added": 0, "removed": 0}
    keys = sorted(set(reference) | set(current), key=lambda key: (order.index(key[0]), sort_key(key[1:])))
    for key in keys:
        old = reference.get(key)
        new = current.get(key)
        state = "both" if old and new else ("added" if new else "removed")
        moved = moved_points(old, new) if state == "both" else None
        changes = changes_of(key[4], old, new) if state == "both" and not moved else []
        if state == "both":
            counts["compared"] += 1
            counts["values"] += len(new[1])
        else:
            counts[state] += 1
        statement = next((item for item in statements if applies(item, key, state)), None)
        changed = state != "both" or bool(moved) or bool(changes)
        if statement:
            statement["matched"] += 1
        outside = breach(statement, key[4], old, new) if statement else None
        if not changed and (statement is None or outside is None):
            continue
        if statement and outside is None:
            statement["held"] += 1
            verdict = f"stated, line {statement['line']}"
        elif statement:
            verdict = f"NOT AS STATED, line {statement['line']}: {outside}"
            failures.append(key)
        else:
            verdict = "NOT STATED"
            failures.append(key)
        if changed and state == "both":
            counts["changed"] += 1
            counts["moved"] += bool(moved)
        name = " ".join(key)
        if state == "both":
            rows.append(f"{'changed' if changed else 'unchanged'}  {name}  "
                        f"{describe(key[4], old, new, moved, changes)}  {verdict}")
        else:
            rows.append(f"{state}  {name}  {value_range(key[4], (new or old)[1])}  {verdict}")

    unused = [item for item in statements if item["held"] == 0]

    # report

    summary = (f"{counts['compared']} records ({counts['values']} values) compared, {counts['changed']} changed "
               f"({counts['moved']} in their index points), {counts['added']} added, {counts['removed']} removed, "
               f"{len(statements)} stated changes")
    lines = [f"port_arcs: release {options.new_release} against {options.reference}",
             f"stated changes: {options.changes}",
             f"tolerance: {TIME_TOLERANCE * 1000:.0f} ps on delays and checks, the larger of "
             f"{TIME_TOLERANCE * 1000:.0f} ps and {RELATIVE_TOLERANCE:.0%} on transitions, the larger of "
             f"{CAPACITANCE_TOLERANCE * 1000:.1f} fF and {RELATIVE_TOLERANCE:.0%} on capacitances, "
             "none on index points",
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
# of the shift of all its values rounded outward to a picosecond (0.1 fF for
# a capacitance). A group whose values all lie within tolerance gets no
# line. A group with a table whose index points moved has no shift and is
# stated by the range of its new values.
def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def state(options):
    reference, reference_corners = read_reference(options.reference)
    current, corners = read_views(options.model, options.cell)
    groups = {}
    for key in sorted(set(reference) | set(current), key=lambda key: (key[0], sort_key(key[1:]))):
        old = reference.get(key)
        new = current.get(key)
        if not old or not new:
            fail(f"{' '.join(key)} is only in one release; state it by hand")
        group = (key[0], bus(key[1]), bus(key[2]), key[3], key[4])
        entry = groups.setdefault(group, {"shifts": [], "values": [], "moved": False, "changed": False})
        entry["values"] += new[1]
        if moved_points(old, new):
            entry["moved"] = entry["changed"] = True
        else:
            entry["shifts"] += [b - a for a, b in zip(old[1], new[1])]
            entry["changed"] |= bool(changes_of(key[4], old, new))
    lines = ["\t".join(CHANGE_COLUMNS)]
    for group, entry in groups.items():
        if not entry["changed"]:
            continue
        kind, figures = ("value", entry["values"]) if entry["moved"] else ("shift", entry["shifts"])
        step = 0.0001 if group[4] in CAPACITANCES else 0.001
        low = math.floor(min(figures) / step) * step
        high = math.ceil(max(figures) / step) * step
        digits = 4 if step < 0.001 else 3
        lines.append("\t".join([*group, kind, f"{low:.{digits}f}", f"{high:.{digits}f}", options.statement]))
    try:
        with open(options.output, "w") as stream:
            stream.write(f"# stated changes of release {options.new_release} against {options.reference}, written by:"
                         f" python3 scripts/port_arcs.py {' '.join(shlex.quote(arg) for arg in sys.argv[1:])}\n")
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {options.output}: {error}")
    by_value = sum(1 for line in lines[1:] if line.split("\t")[5] == "value")
    print(f"port_arcs: {len(lines) - 1} stated groups of {len(groups)} ({by_value} by their new values, as their "
          f"index points moved) written to {options.output}")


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
    extract_parser.add_argument("--source", required=True, help="the build the views come from")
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
