#!/usr/bin/env python3
# ============================================================================
# views_liberty.py : port budgets against the block's timing models
# ============================================================================

# The neighbours' clocks are balanced to the mean clock arrival M at the
# block's registers, which is where the constraints count the port budgets
# from. The timer takes that arrival at a reference register, late or early
# by the constraints' derates kl and ke. With the Liberty arcs taken from the
# clock port, a period T, setup and hold uncertainty Us and Uh, and the
# budgets Bmax and Bmin of the port (the -max and -min delays of the
# constraints), a port leaves its neighbour the budget when:
#
#   input setup    kl M + Bmax + S + Us     <= T          S = setup arc
#   input hold     ke M + Bmin - Uh         >= H          H = hold arc
#   output setup   kl Dmax + Bmax + Us      <= T + ke M   Dmax = late clock-to-output
#   output hold    ke Dmin + Bmin - Uh      >= kl M       Dmin = early clock-to-output
#
# The model's checks already hold the block's derates, but its clock-to-
# output delays hold none: a chip derates them as cell delays, so they are
# derated here. The model has no uncertainty, so Us and Uh are added. The
# arcs are read at an ideal clock edge, as M was measured. A check takes its
# worst value for input transitions up to 0.2 ns: the slow corner's
# sg13g2_buf_4, the neighbours' driver in the constraints, gives about
# 0.17 ns into 0.1 pF, the largest port capacitance of the model. An output
# is read at the constraints' load. A port that the constraints time but
# whose arc is missing fails, and so does a port under a budget that is not
# in the model. Inputs that the block never reads have no arc at all: they
# are taken from the unread inputs that the sign-off configuration allows,
# and must stay without one.

import argparse
import bisect
import re
import sys
import tkinter
import tomllib

TOLERANCE       = 0.0005
DATA_TRANSITION = 0.2


def fail(message):
    print(f"views_liberty: FAIL, {message}", file=sys.stderr)
    sys.exit(2)


# ================================================================ Liberty
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"unreadable Liberty text at offset {position}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        tokens.append(word)
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(tokens, index, kind, args):
    group = Group(kind, args)
    while True:
        if index >= len(tokens):
            fail(f"Liberty group {kind} is not closed")
        word = tokens[index]
        if word == "}":
            return group, index + 1
        name = word
        index += 1
        if tokens[index] == ":":
            value = []
            index += 1
            while tokens[index] != ";":
                value.append(unquote(tokens[index]))
                index += 1
            group.attrs[name] = " ".join(value)
            index += 1
        elif tokens[index] == "(":
            index += 1
            values = []
            while tokens[index] != ")":
                if tokens[index] != ",":
                    values.append(unquote(tokens[index]))
                index += 1
            index += 1
            if tokens[index] == "{":
                child, index = parse_group(tokens, index + 1, name, values)
                group.groups.append(child)
            else:
                if tokens[index] == ";":
                    index += 1
                group.attrs.setdefault(name, []).append(values)
        else:
            fail(f"unexpected Liberty token {tokens[index]!r} after {name}")


def read_liberty(path):
    try:
        with open(path) as stream:
            tokens = tokenize(stream.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        fail(f"{path} does not start with a library group")
    end = tokens.index(")")
    library, index = parse_group(tokens, end + 2, "library", [unquote(tokens[2])])
    if index != len(tokens):
        fail(f"{path} has text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = [template.get(f"variable_{n}") for n in (1, 2)]
        self.indexes = []
        for n in (1, 2):
            key = f"index_{n}"
            source = group.attrs.get(key) or template.get(key)
            if source:
                self.indexes.append(numbers(",".join(source[0])))
        self.rows = [numbers(row) for row in group.attrs["values"][0]]

    def axis(self, variable):
        if variable not in self.variables:
            fail(f"table without the variable {variable}")
        return self.variables.index(variable)

    def line(self, variable, value):
        # Linear interpolation along one axis gives the values along the other.
        axis = self.axis(variable)
        if len(self.indexes) == 1:
            return [interpolate(self.indexes[0], self.rows[0], value)]
        if axis == 0:
            columns = list(zip(*self.rows))
            return [interpolate(self.indexes[0], list(column), value) for column in columns]
        return [interpolate(self.indexes[1], row, value) for row in self.rows]


def interpolate(index, values, value):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (value - low) / (high - low)


def up_to(index, values, limit):
    points = [value for value in index if value < limit] + [limit]
    return [interpolate(index, values, point) for point in points]


def templates_of(library):
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.args[0]] = group.attrs
    return templates


def model_pins(library, cell_name):
    cells = [cell for cell in library.children("cell") if cell.args[0] == cell_name]
    if len(cells) != 1:
        fail(f"the model has no cell {cell_name}")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
    return pins


# ================================================================ constraints
def glob_match(name, pattern):
    # Brackets in a port name are bus indexes, not character classes.
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def expand_range(pattern):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
    if not match:
        return [pattern]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


class Constraints:
    def __init__(self, path, ports):
        self.ports = ports
        self.clocks = {}
        self.uncertainty = {"setup": 0.0, "hold": 0.0}
        self.derate = {"early": 1.0, "late": 1.0}
        self.delays = {}
        self.exempt = {}
        self.loads = {}
        self.tcl = tkinter.Tcl()
        for name, command in {
            "create_clock": self.create_clock,
            "set_clock_uncertainty": self.set_clock_uncertainty,
            "get_ports": self.get_ports,
            "get_clocks": lambda *words: " ".join(words),
            "get_pins": lambda *words: words[-1],
            # Cells inside the block take part only in exceptions between
            # its registers, which no port arc sees.
            "get_cells": lambda *words: "",
            "all_clocks": lambda: " ".join(self.clocks),
            "all_inputs": lambda: self.tcl_list([p for p, d in ports.items() if d == "input"]),
            "all_outputs": lambda: self.tcl_list([p for p, d in ports.items() if d == "output"]),
            "set_input_delay": lambda *words: self.set_delay("input", words),
            "set_output_delay": lambda *words: self.set_delay("output", words),
            "set_false_path": self.set_false_path,
            "set_load": self.set_load,
            "set_timing_derate": self.set_timing_derate,
            "at_mean_arrival": lambda clock: f"-clock {clock}",
        }.items():
            self.tcl.createcommand(name, command)
        for name in ("set_case_analysis", "set_driving_cell", "set_max_delay",
                     "set_min_delay", "set_multicycle_path", "set_max_transition", "set_max_fanout",
                     "set_propagated_clock"):
            self.tcl.createcommand(name, lambda *words: "")
        self.tcl.createcommand("source", self.source)
        try:
            with open(path) as stream:
                self.tcl.eval(stream.read())
        except (OSError, tkinter.TclError) as error:
            fail(f"cannot read {path}: {error}")

    def tcl_list(self, items):
        return " ".join("{" + item + "}" for item in items)

    def words(self, text):
        return list(self.tcl.splitlist(text))

    def flat(self, words):
        items = []
        for word in words:
            items.extend(self.words(word))
        return items

    def source(self, path):
        # Sign-off's clock-arrival procedures only find the reference pin, and
        # the budget is the number after -max or -min.
        if not path.endswith("/signoff/sdc.tcl"):
            raise tkinter.TclError(f"source of {path} is not expected in the constraints")
        return ""

    def create_clock(self, *words):
        words = list(words)
        name = words[words.index("-name") + 1]
        period = float(words[words.index("-period") + 1])
        ports = self.flat([words[-1]])
        self.clocks[name] = {"period": period, "ports": ports}
        return name

    def set_clock_uncertainty(self, *words):
        value = float([word for word in words if not word.startswith("-")][0])
        for side in ("setup", "hold"):
            if f"-{side}" in words or not ({"-setup", "-hold"} & set(words)):
                self.uncertainty[side] = value
        return ""

    def get_ports(self, *words):
        words = list(words)
        direction = None
        if "-filter" in words:
            position = words.index("-filter")
            match = re.fullmatch(r"\s*direction\s*==\s*(\w+)\s*", words[position + 1])
            if not match:
                raise tkinter.TclError(f"filter {words[position + 1]} is not understood")
            direction = match.group(1)
            del words[position:position + 2]
        found = []
        for pattern in self.flat(words):
            for single in expand_range(pattern):
                found.extend(port for port in self.ports if glob_match(port, single) and port not in found)
        if direction:
            found = [port for port in found if self.ports[port] == direction]
        return self.tcl_list(found)

    def set_delay(self, kind, words):
        words = self.flat(words)
        clock, side, value, ports = None, None, None, []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "-clock":
                clock = words[index + 1]
                index += 2
                continue
            if word == "-reference_pin":
                index += 2
                continue
            if word in ("-max", "-min"):
                side = word[1:]
            elif re.fullmatch(r"-?[0-9.]+(e-?\d+)?", word):
                value = float(word)
            elif word.startswith("-"):
                raise tkinter.TclError(f"option {word} of set_{kind}_delay is not understood")
            else:
                ports.append(word)
            index += 1
        if clock is None or value is None:
            raise tkinter.TclError(f"set_{kind}_delay without a clock or a value")
        for port in ports:
            for single in ([side] if side else ["max", "min"]):
                self.delays.setdefault(port, {"kind": kind, "clock": clock})[single] = value
        return ""

    def set_false_path(self, *words):
        words = self.flat(words)
        sides = [side for side in ("setup", "hold") if f"-{side}" in words] or ["setup", "hold"]
        for option in ("-from", "-to"):
            if option in words:
                position = words.index(option)
                for port in words[position + 1:]:
                    if port.startswith("-"):
                        break
                    if port in self.ports:
                        self.exempt.setdefault(port, set()).update(sides)
        return ""

    def set_timing_derate(self, *words):
        value = float([word for word in words if re.fullmatch(r"[0-9.]+", word)][0])
        if "-early" in words:
            self.derate["early"] = min(self.derate["early"], value)
        if "-late" in words:
            self.derate["late"] = max(self.derate["late"], value)
        return ""

    def set_load(self, *words):
        words = self.flat(words)
        value = [word for word in words if re.fullmatch(r"[0-9.]+(e-?\d+)?", word)]
        for port in words:
            if port in self.ports:
                self.loads[port] = float(value[0])
        return ""


# ================================================================ check
def arcs_of(pin, clock_port, kind):
    return [timing for timing in pin.children("timing")
            if timing.attrs.get("related_pin") == clock_port and timing.attrs.get("timing_type") == kind]


def check_value(timing, templates, tables, pick):
    values = []
    for timing_group in timing:
        for group in timing_group.groups:
            if group.kind in tables:
                table = Table(group, templates)
                values.extend(pick(table))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY=ARRIVAL")
    parser.add_argument("--signoff", required=True, help="configuration with the allowed unread inputs")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        with open(options.signoff, "rb") as stream:
            configuration = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {options.signoff}: {error}")
    unread = set()
    for allow in configuration.get("allow", []):
        if allow.get("what") == "unread_input":
            unread.update(allow.get("names", []))

    lines = []
    failures = []
    for entry in options.model:
        parts = entry.split("=")
        if len(parts) != 3:
            fail(f"--model {entry} is not CORNER=LIBERTY=ARRIVAL")
        corner, liberty_path, arrival_path = parts
        library = read_liberty(liberty_path)
        templates = templates_of(library)
        pins = model_pins(library, options.cell)
        ports = {}
        for name, pin in pins.items():
            ports[name] = pin.attrs.get("direction", "")
        constraints = Constraints(options.sdc, ports)

        arrival = {}
        try:
            with open(arrival_path) as stream:
                for line in stream:
                    words = line.split()
                    if len(words) == 2 and not line.startswith("#"):
                        arrival[words[0]] = float(words[1])
        except (OSError, ValueError) as error:
            fail(f"cannot read {arrival_path}: {error}")

        # The mean arrival must lie within the model's clock tree, or the
        # arrival file belongs to another layout or corner.
        header = [f"{corner}: {liberty_path}"]
        for clock, info in constraints.clocks.items():
            if clock not in arrival:
                fail(f"{arrival_path} has no mean arrival of clock {clock}")
            clock_pin = pins.get(info["ports"][0])
            if clock_pin is None:
                fail(f"the model has no clock port {info['ports'][0]}")
            tree = {}
            for kind, pick in (("min_clock_tree_path", min), ("max_clock_tree_path", max)):
                values = check_value(arcs_of(clock_pin, None, kind), templates, ("cell_rise", "cell_fall"),
                                     lambda table: table.line("input_net_transition", 0.0))
                tree[kind] = pick(values) if values else None
            low, high = tree["min_clock_tree_path"], tree["max_clock_tree_path"]
            if low is None or high is None:
                failures.append(f"{corner} {clock}: no clock tree path in the model")
            elif not low - TOLERANCE <= arrival[clock] <= high + TOLERANCE:
                failures.append(f"{corner} {clock}: mean arrival {arrival[clock]:.3f} ns outside the model's "
                                f"clock tree, {low:.3f} to {high:.3f} ns")
            tree_text = f", tree {low:.3f} to {high:.3f} ns" if low is not None and high is not None else ""
            header.append(f"  clock {clock:5s} period {info['period']:.3f} ns, "
                          f"mean arrival {arrival[clock]:.3f} ns{tree_text}")
        header.append(f"  uncertainty setup {constraints.uncertainty['setup']:.3f} ns, "
                      f"hold {constraints.uncertainty['hold']:.3f} ns, derates "
                      f"{constraints.derate['early']:.2f} early and {constraints.derate['late']:.2f} late")
        rows = [f"  {'port':18s} {'clock':5s} {'check':13s} {'arc':>8s} {'limit':>8s} {'margin':>8s}"]

        checked = 0
        worst = {}
        setup_u = constraints.uncertainty["setup"]
        hold_u = constraints.uncertainty["hold"]
        for port in sorted(constraints.delays):
            budget = constraints.delays[port]
            if port not in pins:
                failures.append(f"{corner} {port}: constrained but not in the model")
                continue
            exempt = constraints.exempt.get(port, set())
            clock = budget["clock"]
            if clock not in constraints.clocks:
                failures.append(f"{corner} {port}: budget on unknown clock {clock}")
                continue
            period = constraints.clocks[clock]["period"]
            clock_port = constraints.clocks[clock]["ports"][0]
            early = arrival[clock] * constraints.derate["early"]
            late = arrival[clock] * constraints.derate["late"]
            pin = pins[port]
            results = []
            if port in unread:
                checked += 1
                if pin.children("timing"):
                    failures.append(f"{corner} {port}: allowed as unread but has arcs in the model")
                rows.append(f"  {port:18s} {clock:5s} {'unread':13s} {len(pin.children('timing')):8d} arcs")
                continue
            if budget["kind"] == "input":
                constraint_tables = ("rise_constraint", "fall_constraint")
                ideal = lambda table: up_to(table.indexes[table.axis("constrained_pin_transition")],
                                            table.line("related_pin_transition", 0.0), DATA_TRANSITION)
                if "setup" not in exempt:
                    arcs = arcs_of(pin, clock_port, "setup_rising")
                    values = check_value(arcs, templates, constraint_tables, ideal)
                    limit = period - budget["max"] - setup_u - late
                    results.append(("input setup", max(values) if values else None, limit, 1))
                if "hold" not in exempt:
                    arcs = arcs_of(pin, clock_port, "hold_rising")
                    values = check_value(arcs, templates, constraint_tables, ideal)
                    limit = early + budget["min"] - hold_u
                    results.append(("input hold", max(values) if values else None, limit, 1))
            else:
                load = constraints.loads.get(port, 0.0)
                delay_tables = ("cell_rise", "cell_fall")
                at_load = lambda table: [interpolate(
                    table.indexes[table.axis("total_output_net_capacitance")],
                    table.line("input_net_transition", 0.0), load)]
                # The model gives an output's early delays in the group with
                # an sdf_cond and its late delays in the group without one.
                arcs = arcs_of(pin, clock_port, "rising_edge")
                late_arcs = [arc for arc in arcs if "sdf_cond" not in arc.attrs] or arcs
                early_arcs = [arc for arc in arcs if "sdf_cond" in arc.attrs] or arcs
                if "setup" not in exempt:
                    values = check_value(late_arcs, templates, delay_tables, at_load)
                    values = [value * constraints.derate["late"] for value in values]
                    limit = period + early - budget["max"] - setup_u
                    results.append(("output setup", max(values) if values else None, limit, 1))
                if "hold" not in exempt:
                    values = check_value(early_arcs, templates, delay_tables, at_load)
                    values = [value * constraints.derate["early"] for value in values]
                    limit = late - budget["min"] + hold_u
                    results.append(("output hold", min(values) if values else None, limit, -1))
            for check, value, limit, sense in results:
                checked += 1
                if value is None:
                    failures.append(f"{corner} {port}: no {check} arc to {clock_port} in the model")
                    rows.append(f"  {port:18s} {clock:5s} {check:13s} {'missing':>8s} {limit:8.3f}")
                    continue
                margin = (limit - value) * sense
                if check not in worst or margin < worst[check][0]:
                    worst[check] = (margin, port)
                rows.append(f"  {port:18s} {clock:5s} {check:13s} {value:8.3f} {limit:8.3f} {margin:8.3f}")
                if margin < -TOLERANCE:
                    failures.append(f"{corner} {port}: {check} arc {value:.3f} ns against {limit:.3f} ns")
        if checked == 0:
            failures.append(f"{corner}: no port budget found in {options.sdc}")
        summary = ", ".join(f"{check} {margin:.3f} ns ({port})" for check, (margin, port) in sorted(worst.items()))
        header.append(f"  least margin: {summary}")
        lines.extend(header + [""] + rows + [""])
        print(f"views_liberty: {corner} {checked} checks, least margin {summary}")

    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
        for failure in failures:
            stream.write(f"FAIL {failure}\n")
        stream.write("views_liberty: " + ("PASS" if not failures else f"FAIL, {len(failures)} checks") + "\n")
    if failures:
        for failure in failures[:20]:
            print(f"views_liberty: FAIL, {failure}", file=sys.stderr)
        print(f"views_liberty: FAIL, {len(failures)} checks, report {options.report}", file=sys.stderr)
        sys.exit(1)
    print(f"views_liberty: PASS, report {options.report}")


main()
