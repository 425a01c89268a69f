#!/usr/bin/env python3
# ============================================================================
# power_split.py : workload power by unit and by kind
# ============================================================================

import argparse
import collections
import json
import os
import re
import shlex
import sys

RELEASE = "2.1"

PROGRAM = os.path.splitext(os.path.basename(sys.argv[0]))[0]
MARGIN = 0.01
UPPER_NET_LIMIT_PF = 0.25


def fail(message):
    print(f"{PROGRAM}: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        fail(f"{path}: unreadable text at offset {position}")
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def text(token):
        return token[1:-1] if token.startswith('"') else token

    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            value = tokens[index + 2] if index + 2 < count else ""
            stack[-1].attributes[token] = text(value)
            index += 3
            continue
        if following == "(":
            closing = index + 2
            arguments = []
            while closing < count and tokens[closing] != ")":
                if tokens[closing] != ",":
                    arguments.append(text(tokens[closing]))
                closing += 1
            if closing >= count:
                fail(f"{path}: unclosed argument list of {token}")
            if closing + 1 < count and tokens[closing + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = closing + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                index = closing + 1
            continue
        fail(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


class Table:
    def __init__(self, group):
        self.values = [float(value) for row in group.attributes.get("values", ["0"]) for value in row.split(",")]
        index = group.attributes.get("index_1")
        self.index = [float(value) for value in index[0].split(",")] if index else []
        self.flat = "index_2" not in group.attributes

    def at(self, slew):
        # Only input pin tables are looked up, and those depend on the slew alone.
        if not self.flat:
            fail("a power table with a load index was looked up")
        if not self.index or len(self.values) == 1:
            return self.values[0]
        points = self.index
        upper = 1
        while upper < len(points) - 1 and slew > points[upper]:
            upper += 1
        lower = upper - 1
        share = (slew - points[lower]) / (points[upper] - points[lower])
        return self.values[lower] + share * (self.values[upper] - self.values[lower])


class Power:
    def __init__(self, group):
        when = group.attributes.get("when")
        self.condition = parse_expression(when) if when else None
        rise = group.find("rise_power")
        fall = group.find("fall_power")
        self.rise = Table(rise[0]) if rise else None
        self.fall = Table(fall[0]) if fall else None

    def mean_energy(self, slew):
        energies = [table.at(slew) for table in (self.rise, self.fall) if table]
        return sum(energies) / len(energies) if energies else 0.0


class Pin:
    def __init__(self, name, group, direction=None):
        attributes = group.attributes
        self.name = name
        self.direction = attributes.get("direction", direction)
        self.function = attributes.get("function")
        self.expression = parse_expression(self.function) if self.function else None
        self.clock = attributes.get("clock") == "true"
        self.gate_clock = attributes.get("clock_gate_clock_pin") == "true"
        self.gate_output = attributes.get("clock_gate_out_pin") == "true"
        self.capacitance = float(attributes.get("capacitance", 0.0))
        self.powers = [Power(power) for power in group.find("internal_power")]


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.pins = {}
        self.buses = {}
        for pin in group.find("pin"):
            self.pins[pin.arguments[0]] = Pin(pin.arguments[0], pin)
        for bus in group.find("bus"):
            direction = bus.attributes.get("direction")
            self.buses[bus.arguments[0]] = direction
            for pin in bus.find("pin"):
                self.pins[pin.arguments[0]] = Pin(pin.arguments[0], pin, direction)
        self.register = bool(group.find("ff"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.macro = bool(self.buses)
        outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        inputs = [pin for pin in self.pins.values() if pin.direction == "input"]
        self.output = outputs[0].name if len(outputs) == 1 else None
        self.buffer = False
        self.inverter = False
        if len(outputs) == 1 and len(inputs) == 1 and outputs[0].expression:
            table = evaluate(outputs[0].expression, {inputs[0].name: 0b10}, 0b11)
            self.buffer = table == 0b10
            self.inverter = table == 0b01
        self.input = inputs[0].name if len(inputs) == 1 else None
        self.clock_pin = next((pin.name for pin in inputs if pin.clock), None)

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin].direction
        return self.buses.get(pin.split("[")[0])


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        root = parse_liberty(path)
        for library in root.find("library"):
            if voltage is None and "nom_voltage" in library.attributes:
                voltage = float(library.attributes["nom_voltage"])
            for group in library.find("cell"):
                cell = Cell(group)
                cells[cell.name] = cell
    if not cells:
        fail("no Liberty cells read")
    return cells, voltage


# ============================================================================
# Boolean expressions of Liberty functions and conditions
# ============================================================================

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            fail(f"unreadable Liberty expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    place = [0]

    def peek():
        return tokens[place[0]]

    def take():
        token = tokens[place[0]]
        place[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced Liberty expression {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and token not in "*&+|^)'":
            node = ("pin", token)
        else:
            fail(f"unreadable Liberty expression {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = either()
    if peek() is not None:
        fail(f"unreadable Liberty expression {text!r}")
    return node


def evaluate(node, values, ones):
    # Values are truth tables packed into integers, so one call covers every input pattern.
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return ones if node[1] else 0
    if kind == "not":
        return ones ^ evaluate(node[1], values, ones)
    left = evaluate(node[1], values, ones)
    right = evaluate(node[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def probability(node, duties):
    kind = node[0]
    if kind == "pin":
        return duties(node[1])
    if kind == "const":
        return 1.0 if node[1] else 0.0
    if kind == "not":
        return 1.0 - probability(node[1], duties)
    left = probability(node[1], duties)
    right = probability(node[2], duties)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1.0 - right) + right * (1.0 - left)


# ============================================================================
# Netlist
# ============================================================================

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                break
            if not statement or statement.startswith(("module", "wire")):
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low = port.group(1), port.group(2), port.group(3)
                for name in port.group(4).split(","):
                    name = plain(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not head:
                fail(f"{path}: unreadable statement {statement[:80]!r}")
            cell_name, instance = head.group(1), plain(head.group(2))
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"{path}: cell {cell_name} of {instance} is in no Liberty file")
            pins = {}
            for pin, net in CONNECTION.findall(head.group(3)):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.instances[instance] = (cell_name, pins)
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    fail(f"{path}: pin {pin} of {instance} is not in {cell_name}")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        if not self.instances:
            fail(f"{path}: no instances")


# ============================================================================
# Activity, instance power and sign-off report
# ============================================================================

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# arguments, with the platform folder as $FLOW_HOME
def command_line():
    home = os.environ.get("FLOW_HOME", "")
    words = [shlex.quote(argument) for argument in sys.argv[1:]]
    if home:
        words = [word.replace(home, "$FLOW_HOME") for word in words]
    return " ".join(words)


def read_activity(path):
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if depth == 0:
                match = ACTIVITY.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    try:
                        activity[name] = (float(match.group(2)), float(match.group(3)))
                    except ValueError:
                        fail(f"{path}:{number}: unreadable activity {line!r}")
                    continue
                if not line.startswith("foreach "):
                    fail(f"{path}:{number}: unreadable line {line[:80]!r}")
            # applying loop, skipped
            depth += line.count("{") - line.count("}")
            if depth < 0:
                fail(f"{path}:{number}: unbalanced braces")
    if depth:
        fail(f"{path}: unbalanced braces at the end")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unreadable line {line.strip()[:80]!r}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unreadable line {line.strip()[:80]!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                fail(f"{path}:{number}: parts do not add up to the total")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    return figures


def read_spef_capacitance(path):
    names = {}
    capacitance = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line and line[1].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = re.sub(r"\\(.)", r"\1", name.strip())
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unreadable line {line.strip()!r}")
                name = names.get(fields[1], re.sub(r"\\(.)", r"\1", fields[1]))
                capacitance[name] = float(fields[2])
    if not capacitance:
        fail(f"{path}: no nets")
    return capacitance


# ============================================================================
# Clock network
# ============================================================================

# clock pins traced back to their ports
class ClockNetwork:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.net_root = {}
        self.tree_cells = set()
        self.sinks = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            if not (cell.register or cell.macro or cell.clock_gate):
                continue
            pin = cell.clock_pin
            if cell.clock_gate:
                pin = next(name for name, entry in cell.pins.items() if entry.gate_clock)
            if pin is None or pin not in pins:
                if cell.register:
                    fail(f"register {instance} has no clock net")
                continue
            self.sinks[instance] = self.trace(pins[pin])

    def trace(self, net):
        path = []
        current = net
        while current not in self.net_root:
            driver = self.netlist.driver.get(current)
            if driver is None:
                fail(f"clock net {current} has no driver")
            instance, pin = driver
            if instance == "":
                self.net_root[current] = (pin, None)
                break
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            path.append(current)
            self.tree_cells.add(instance)
            if cell.buffer or cell.inverter:
                current = pins[cell.input]
            elif cell.clock_gate and cell.pins[pin].gate_output:
                current = pins[next(name for name, entry in cell.pins.items() if entry.gate_clock)]
            else:
                fail(f"clock net {current} is driven by logic ({instance})")
        root, gate = self.net_root[current]
        # The nearest gate above a net is the one that counts, so assign from the root down.
        for step in reversed(path):
            instance = self.netlist.driver[step][0]
            if self.cells[self.netlist.instances[instance][0]].clock_gate:
                gate = instance
            self.net_root[step] = (root, gate)
        return self.net_root[net]


# ============================================================================
# Units
# ============================================================================

LANE_UNITS = {
    "u_ingest": "ingest",
    "u_ctrl": "control",
    "u_correlator": "correlator",
    "u_peak_fit": "peak fit",
    "u_interp": "interpolator",
    "u_spike": "spike",
    "u_accum": "accumulator",
    "u_outbuf": "output buffer",
}
SHARED_UNITS = {
    "u_dispatch": "dispatch",
    "u_reference": "reference",
    "u_merge": "merge",
    "u_regs": "registers/AXI",
    "u_axi": "registers/AXI",
    "u_rst_core": "reset",
    "u_rst_axi": "reset",
}
PORT_UNITS = (
    (re.compile(r"^(clk|aclk)$"), "clock tree"),
    (re.compile(r"^(rst_n|aresetn)$"), "reset"),
    (re.compile(r"^(scan_en|test_mode|scan_in.*)$"), "scan enable"),
    (re.compile(r"^in_"), "dispatch"),
    (re.compile(r"^axi_"), "registers/AXI"),
    (re.compile(r"^(out_|scan_out)"), "merge"),
)
LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.(.*)$")
LAG_NAME = re.compile(r"^u_correlator\.g_lag\[(\d+)\]\.")


def named_unit(instance):
    lane = LANE_NAME.match(instance)
    if lane:
        number, rest = lane.group(1), lane.group(2)
        lag = LAG_NAME.match(rest)
        if lag:
            return f"lane{number} lag{lag.group(1)}"
        top = rest.split(".", 1)[0]
        return f"lane{number} {LANE_UNITS.get(top, 'input register')}"
    top = instance.split(".", 1)[0]
    if top in SHARED_UNITS and "." in instance:
        return SHARED_UNITS[top]
    if instance.startswith("spare_c"):
        return "spares"
    if instance.startswith("reset_tree_"):
        return "reset"
    if instance.startswith(("scan_enable_", "test_mode_buffer")):
        return "scan enable"
    return None


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if pattern.match(port):
            return unit
    fail(f"port {port} belongs to no unit")


def assign_units(netlist, cells, clocks):
    units = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if not cell.output and not cell.macro and not cell.register:
            units[instance] = "fill/taps"
            continue
        unit = named_unit(instance)
        if instance in clocks.tree_cells:
            root, gate = clocks.net_root[pins[cell.output]]
            if cell.clock_gate:
                gate = instance
            unit = named_unit(gate) if gate else "clock tree"
        if unit:
            units[instance] = unit

    # Repair buffers take the unit of their loads, or of their driver where the loads disagree.
    def downstream(instance, seen):
        cell_name, pins = netlist.instances[instance]
        found = collections.Counter()
        net = pins.get(cells[cell_name].output)
        for load, _ in netlist.loads.get(net, []):
            if load in units:
                found[units[load]] += 1
            elif load not in seen:
                seen.add(load)
                found.update(downstream(load, seen))
        return found

    def upstream(instance, seen):
        cell_name, pins = netlist.instances[instance]
        for pin, net in sorted(pins.items()):
            if cells[cell_name].direction(pin) != "input":
                continue
            source, source_pin = netlist.driver.get(net, (None, None))
            if source is None:
                continue
            if source == "":
                return port_unit(source_pin)
            if source in units:
                return units[source]
            if source not in seen:
                seen.add(source)
                found = upstream(source, seen)
                if found:
                    return found
        return None

    for instance in netlist.instances:
        if instance in units:
            continue
        loads = downstream(instance, {instance})
        if len(loads) == 1:
            units[instance] = next(iter(loads))
            continue
        found = upstream(instance, {instance})
        if found is None and loads:
            found = loads.most_common(1)[0][0]
        if found is None:
            fail(f"instance {instance} belongs to no unit")
        units[instance] = found
    return units


def unit_order(unit):
    lane = re.match(r"^lane(\d+) (.*)$", unit)
    order = ["input register", "ingest", "control", "correlator", "lag0", "lag1", "lag2", "lag3",
             "peak fit", "interpolator", "spike", "accumulator", "output buffer"]
    shared = ["dispatch", "reference", "merge", "registers/AXI", "reset", "scan enable", "clock tree",
              "spares", "fill/taps"]
    if lane:
        return (0, int(lane.group(1)), order.index(lane.group(2)))
    return (1, 0, shared.index(unit) if unit in shared else len(shared))


# ============================================================================
# Register clock pins
# ============================================================================

def activity_of(activity, key):
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def clock_pin_power(instance, cell, activity, slew):
    # Sign-off's calculator weights each internal_power group of the pin by the probability of
    # its condition from the pin duties, and adds the group without a condition at full weight.
    # The same is done here, so that the clock pin's share matches what sign-off charged.
    density = activity_of(activity, f"{instance}.{cell.clock_pin}")[0]

    def duty(pin):
        return activity_of(activity, f"{instance}.{pin}")[1]

    energy = 0.0
    for power in cell.pins[cell.clock_pin].powers:
        weight = probability(power.condition, duty) if power.condition else 1.0
        energy += power.mean_energy(slew) * weight
    return energy * 1e-12 * density


# Liberty clock energy (pJ a cycle)
def liberty_clock_energy(cell, slew):
    groups = [power for power in cell.pins[cell.clock_pin].powers if not power.condition]
    if not groups:
        fail(f"{cell.name} has no clock pin energy without a condition")
    return 2 * groups[0].mean_energy(slew)


# ============================================================================
# Split by unit and kind
# ============================================================================

KINDS = (
    ("clock_buffer", "clkbuf", "clock buffers, internal"),
    ("clock_gate", "gate", "clock gates, internal"),
    ("clock_net", "clknet", "clock nets, switching"),
    ("pin_clk", "pin_clk", "register clock pins, clk ungated"),
    ("pin_gated", "pin_gcl", "register clock pins, behind gates"),
    ("pin_aclk", "pin_acl", "register clock pins, aclk"),
    ("register_data", "reg_dat", "register data, internal"),
    ("register_out", "reg_out", "register outputs, switching"),
    ("logic_internal", "log_int", "logic, internal"),
    ("logic_switching", "log_sw", "logic, switching"),
    ("sram", "sram", "SRAMs, internal and outputs"),
    ("leakage", "leak", "leakage, every cell"),
)


class Split:
    def __init__(self, power, netlist, cells, activity, clocks, units, slew):
        self.kinds = collections.defaultdict(float)
        self.cross = collections.defaultdict(float)
        self.signoff_groups = collections.defaultdict(float)
        self.gates = collections.defaultdict(lambda: collections.defaultdict(float))
        self.unit_registers = collections.Counter()
        self.charged = collections.defaultdict(list)
        self.quiet_ratios = []
        missing = set(netlist.instances) - set(power)
        if missing:
            fail(f"{len(missing)} netlist instances have no power figure, for example {sorted(missing)[0]}")
        for instance, (cell_name, internal, switching, leakage) in power.items():
            if instance not in netlist.instances:
                fail(f"instance {instance} of the power table is not in the netlist")
            if netlist.instances[instance][0] != cell_name:
                fail(f"instance {instance} is {cell_name} in the power table but not in the netlist")
            cell = cells[cell_name]
            unit = units[instance]
            parts = [("leakage", leakage)]
            if instance in clocks.tree_cells:
                group = "clock"
                parts += [("clock_gate" if cell.clock_gate else "clock_buffer", internal), ("clock_net", switching)]
                gate = clocks.net_root[netlist.instances[instance][1][cell.output]][1]
                if gate:
                    self.gates[gate]["gate" if cell.clock_gate else "subtree_buffers"] += internal
                    self.gates[gate]["subtree_nets"] += switching
            elif cell.register:
                group = "sequential"
                root, gate = clocks.sinks[instance]
                clock = clock_pin_power(instance, cell, activity, slew)
                kind = "pin_aclk" if root == "aclk" else "pin_gated" if gate else "pin_clk"
                parts += [(kind, clock), ("register_data", internal - clock), ("register_out", switching)]
                self.unit_registers[unit] += 1
                if gate:
                    self.gates[gate]["registers"] += 1
                    self.gates[gate]["clock_pins"] += clock
                pins = netlist.instances[instance][1]
                quiet = all(activity_of(activity, f"{instance}.{pin}")[0] < 1e5 for pin in ("D", "Q") if pin in pins)
                density = activity_of(activity, f"{instance}.{cell.clock_pin}")[0]
                if quiet and density > 0:
                    self.charged[cell_name].append(2e12 * clock / density)
                    self.quiet_ratios.append(internal / clock)
            elif cell.macro:
                group = "macro"
                parts.append(("sram", internal + switching))
            else:
                group = "combinational"
                parts += [("logic_internal", internal), ("logic_switching", switching)]
            for kind, value in parts:
                self.kinds[kind] += value
                self.cross[unit, kind] += value
                self.signoff_groups[group] += value
        self.total = sum(self.kinds.values())

    def unit_total(self, unit):
        return sum(self.cross[unit, kind] for kind, _, _ in KINDS)


# ============================================================================
# Layout
# ============================================================================

SEGMENT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# places and routed lengths (um)
def read_def(path, wanted_nets):
    places = {}
    lengths = {}
    scale = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
                continue
            if stripped.startswith(("COMPONENTS", "PINS", "NETS")) and stripped.endswith(";"):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if not stripped.endswith(";") or not statement:
                continue
            text = " ".join(statement)
            statement = []
            name = re.sub(r"\\(.)", r"\1", text.split()[1])
            if section in ("COMPONENTS", "PINS"):
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    places[name] = (int(place.group(1)), int(place.group(2)))
            elif section == "NETS" and name in wanted_nets:
                length = 0
                for x1, y1, x2, y2 in SEGMENT.findall(text):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                lengths[name] = length
    if not scale or not places:
        fail(f"{path}: no units or no placed cells")
    return {name: (x / scale, y / scale) for name, (x, y) in places.items()}, \
        {name: length / scale for name, length in lengths.items()}


# rectilinear minimum spanning tree (Prim)
def spanning_length(points):
    if len(points) < 2:
        return 0.0
    distance = [abs(points[0][0] - x) + abs(points[0][1] - y) for x, y in points]
    joined = [False] * len(points)
    joined[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        nearest = min((index for index in range(len(points)) if not joined[index]), key=distance.__getitem__)
        joined[nearest] = True
        total += distance[nearest]
        x, y = points[nearest]
        for index in range(len(points)):
            if not joined[index]:
                distance[index] = min(distance[index], abs(points[index][0] - x) + abs(points[index][1] - y))
    return total


# ============================================================================
# Ungated clk tree
# ============================================================================

# A designed upper tree is taken to need this much wire over the minimum spanning tree of the
# points that it must reach, because its branches are balanced in levels and near-equal in wire.
BALANCE_FACTOR = 1.5
DESIGNED_NET_PF = 0.20


class ClockTree:
    def __init__(self, root, netlist, cells, clocks, power, capacitance, voltage, activity):
        self.root = root
        self.nets = [net for net, (source, gate) in clocks.net_root.items() if source == root and gate is None]
        self.netlist = netlist
        self.cells = cells
        self.clocks = clocks
        buffers = {}
        self.pin_load = {}
        for net in self.nets:
            self.pin_load[net] = 0.0
            buffers[net] = []
            for load, pin in netlist.loads.get(net, []):
                cell = cells[netlist.instances[load][0]]
                self.pin_load[net] += cell.pins[pin].capacitance if pin in cell.pins else 0.0
                if load in clocks.tree_cells and not cell.clock_gate:
                    buffers[net].append(netlist.instances[load][1][cell.output])
            if net not in capacitance:
                fail(f"clock net {net} is not in the parasitics")
        self.level = {}
        for net in self.nets:
            if not buffers[net]:
                self.level[net] = "leaf"
            elif all(not buffers[output] for output in buffers[net]):
                self.level[net] = "cluster"
            else:
                self.level[net] = "upper"
        self.wire = {net: capacitance[net] for net in self.nets}
        self.switching = {}
        self.internal = {}
        for net in self.nets:
            driver, pin = netlist.driver[net]
            if driver:
                self.switching[net] = power[driver][2]
                self.internal[net] = power[driver][1]
            else:
                # A port drives the root net, so sign-off's table holds no switching figure for it.
                density = activity_of(activity, pin)[0]
                self.switching[net] = 0.5 * (self.wire[net] + self.pin_load[net]) * 1e-12 * voltage ** 2 * density
                self.internal[net] = 0.0

    def summary(self, level):
        nets = [net for net in self.nets if self.level[net] == level]
        return {
            "nets": len(nets),
            "wire": sum(self.wire[net] for net in nets),
            "pins": sum(self.pin_load[net] for net in nets),
            "largest": max((self.wire[net] + self.pin_load[net] for net in nets), default=0.0),
            "over": sum(1 for net in nets if self.wire[net] + self.pin_load[net] > UPPER_NET_LIMIT_PF),
            "switching": sum(self.switching[net] for net in nets),
            "internal": sum(self.internal[net] for net in nets),
        }

    # upper net loads outside the upper tree
    def upper_sinks(self):
        sinks = []
        for net in self.nets:
            if self.level[net] != "upper":
                continue
            for load, pin in self.netlist.loads.get(net, []):
                cell = self.cells[self.netlist.instances[load][0]]
                output = self.netlist.instances[load][1].get(cell.output)
                if cell.clock_gate or self.level.get(output) != "upper":
                    sinks.append((load, pin))
        return sinks


# ============================================================================
# Report
# ============================================================================

def mw(value):
    # Rounded first, so that a tiny negative figure (an antenna diode) prints as 0.000.
    return round(value * 1e3, 3) + 0.0


def rule(character="="):
    return character * 100


def write_report(path, header, figures, split, cells, units, slew, clock_frequency, tree):
    total = split.total
    lines = list(header)
    add = lines.append

    add(rule())
    add("1  Power by kind")
    add(rule())
    add("")
    add(f"The workload power of release {RELEASE} at the typical corner (1.20 V, 25 C) splits into these kinds.")
    add("")
    add(f"{'kind':<40}{'mW':>10}{'share':>9}")
    add(rule("-")[:59])
    for key, _, label in KINDS:
        add(f"{label:<40}{split.kinds[key] * 1e3:10.3f}{split.kinds[key] / total * 100:8.1f}%")
    add(rule("-")[:59])
    add(f"{'sum of the kinds':<40}{total * 1e3:10.3f}{100.0:8.1f}%")
    add(f"{'sign-off total (power_mw)':<40}{figures['power_mw']:10.3f}")
    add(f"{'difference':<40}{(total * 1e3 - figures['power_mw']) / figures['power_mw'] * 100:9.3f}%")
    add("")
    add("The kinds regroup into sign-off's own split as follows (leakage included).")
    add("")
    add(f"{'group':<40}{'this split':>11}{'sign-off':>10}")
    add(rule("-")[:61])
    for group, key in (("clock tree cells", "clock"), ("registers", "sequential"),
                       ("logic", "combinational"), ("SRAMs", "macro")):
        add(f"{group:<40}{split.signoff_groups[key] * 1e3:11.3f}{figures[key + '_power_mw']:10.3f}")
    add("")
    ratios = sorted(split.quiet_ratios)
    middle = ratios[len(ratios) // 2] if ratios else float("nan")
    add("A register's clock pin is charged every internal_power group of its Liberty clock pin, each")
    add("weighted by the probability of its condition from the workload's pin duties, at a clock pin slew")
    add(f"of {slew:.3f} ns and the pin's own toggle rate. Sign-off's calculator charges it the same way, as")
    add(f"the {len(ratios)} registers whose D and Q hardly toggle show: their internal power is {middle:.4f}")
    add("times the clock pin figure (median). The data kind is the rest of the register's internal power")
    add("(input and output pin arcs). Note that the calculator adds the group without a condition to the")
    add("conditional groups, which the Liberty means as alternatives, so a register that holds its value")
    add("is charged about twice the Liberty's clock energy.")
    add("")
    add(f"{'register cell':<22}{'Liberty pJ/cycle':>18}{'charged pJ/cycle':>18}{'quiet registers':>17}")
    add(rule("-")[:75])
    for cell_name in sorted(split.charged):
        charged = split.charged[cell_name]
        add(f"{cell_name:<22}{liberty_clock_energy(cells[cell_name], slew):18.4f}"
            f"{sum(charged) / len(charged):18.4f}{len(charged):17d}")
    add("")
    add(f"The clock runs at {clock_frequency / 1e6:.2f} MHz (the clk port's toggle rate over two).")
    add("")

    # by unit
    add(rule())
    add("2  Power by unit")
    add(rule())
    add("")
    add("Each cell is counted in the unit of its instance path. Repair buffers without a path take the unit")
    add("of their loads, or of their driver where the loads lie in several units. Buffers of a gated subtree")
    add("count in the unit of their gate, and the ungated clk and aclk trees form the clock tree unit.")
    add("")
    add(f"{'unit':<26}{'registers':>10}{'mW':>10}{'share':>9}")
    add(rule("-")[:55])
    ordered = sorted({unit for unit, _ in split.cross}, key=unit_order)
    lanes = collections.defaultdict(float)
    for unit in ordered:
        value = split.unit_total(unit)
        add(f"{unit:<26}{split.unit_registers[unit]:10d}{value * 1e3:10.3f}{value / total * 100:8.1f}%")
        lanes[unit.split()[0] if unit.startswith("lane") else "shared"] += value
    add(rule("-")[:55])
    for group in sorted(lanes):
        registers = sum(count for unit, count in split.unit_registers.items()
                        if (unit.split()[0] if unit.startswith("lane") else "shared") == group)
        add(f"{group + ' total':<26}{registers:10d}{lanes[group] * 1e3:10.3f}{lanes[group] / total * 100:8.1f}%")
    add("")
    add("Summed over the lanes, and with the shared units, the largest consumers are these.")
    add("")
    add(f"{'unit':<26}{'registers':>10}{'mW':>10}{'share':>9}")
    add(rule("-")[:55])
    summed = collections.defaultdict(float)
    summed_registers = collections.Counter()
    for unit in ordered:
        name = unit.split(" ", 1)[1] if unit.startswith("lane") else unit
        name = "lag units" if name.startswith("lag") else name
        summed[name] += split.unit_total(unit)
        summed_registers[name] += split.unit_registers[unit]
    for name in sorted(summed, key=summed.get, reverse=True)[:10]:
        add(f"{name:<26}{summed_registers[name]:10d}{summed[name] * 1e3:10.3f}{summed[name] / total * 100:8.1f}%")
    add("")

    # cross table
    add(rule())
    add("3  Power by unit and kind (mW)")
    add(rule())
    add("")
    add("The columns are the kinds of section 1 in the same order.")
    add("")
    add(f"{'unit':<22}" + "".join(f"{short:>8}" for _, short, _ in KINDS) + f"{'total':>9}")
    add(rule("-")[:22 + 8 * len(KINDS) + 9])
    for unit in ordered:
        row = "".join(f"{mw(split.cross[unit, key]):8.3f}" for key, _, _ in KINDS)
        add(f"{unit:<22}{row}{split.unit_total(unit) * 1e3:9.3f}")
    add(rule("-")[:22 + 8 * len(KINDS) + 9])
    add(f"{'total':<22}" + "".join(f"{split.kinds[key] * 1e3:8.3f}" for key, _, _ in KINDS) + f"{total * 1e3:9.3f}")
    add("")

    # gates
    add(rule())
    add("4  Register clock pins behind the clock gates")
    add(rule())
    add("")
    add("Each gate is listed with its registers, the share of clk cycles in which its output toggles, and")
    add("the power of its register clock pins, its subtree's buffers and nets, and the gate cell itself (mW).")
    add("")
    add(f"{'gate':<44}{'regs':>6}{'on':>7}{'pins':>8}{'buffers':>9}{'nets':>8}{'gate':>8}{'total':>8}")
    add(rule("-")[:98])
    sums = collections.defaultdict(float)
    for gate in sorted(split.gates, key=lambda name: (unit_order(units[name]), name)):
        entry = split.gates[gate]
        share = entry["share"]
        row_total = entry["clock_pins"] + entry["subtree_buffers"] + entry["subtree_nets"] + entry["gate"]
        short = gate.replace(".u_cell", "").replace(".u_lane", "")
        add(f"{short:<44}{int(entry['registers']):6d}{share * 100:6.1f}%{entry['clock_pins'] * 1e3:8.3f}"
            f"{entry['subtree_buffers'] * 1e3:9.3f}{entry['subtree_nets'] * 1e3:8.3f}{entry['gate'] * 1e3:8.3f}"
            f"{row_total * 1e3:8.3f}")
        for key in ("registers", "clock_pins", "subtree_buffers", "subtree_nets", "gate"):
            sums[key] += entry[key]
    add(rule("-")[:98])
    grand = sums["clock_pins"] + sums["subtree_buffers"] + sums["subtree_nets"] + sums["gate"]
    add(f"{str(len(split.gates)) + ' gates':<44}{int(sums['registers']):6d}{'':>7}{sums['clock_pins'] * 1e3:8.3f}"
        f"{sums['subtree_buffers'] * 1e3:9.3f}{sums['subtree_nets'] * 1e3:8.3f}{sums['gate'] * 1e3:8.3f}"
        f"{grand * 1e3:8.3f}")
    add("")

    lines += tree
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tree_report(tree, places, lengths):
    lines = []
    add = lines.append
    add(rule())
    add("5  Ungated clk tree")
    add(rule())
    add("")
    add("The nets of the clk tree above the gates fall into three levels. Upper nets drive buffers that")
    add("drive further buffers, cluster nets drive the leaf buffers, and leaf nets drive register, gate")
    add("and SRAM clock pins. Wire is the extracted capacitance at typical, pins the Liberty pin")
    add("capacitance, and power is the net's switching and its driver's internal power. The clk port")
    add("drives the root net, whose switching is computed here and is not in sign-off's total.")
    add("")
    missing = [net for net in tree.nets if net not in lengths]
    if missing:
        fail(f"{len(missing)} clk tree nets have no route in the layout, for example {missing[0]}")
    add(f"{'level':<10}{'nets':>6}{'wire pF':>9}{'pins pF':>9}{'largest':>9}{'>0.25':>7}{'wire mm':>9}"
        f"{'net mW':>8}{'buffer mW':>10}{'total mW':>10}")
    add(rule("-")[:87])
    summaries = {}
    for level in ("upper", "cluster", "leaf"):
        entry = tree.summary(level)
        summaries[level] = entry
        length = sum(lengths.get(net, 0.0) for net in tree.nets if tree.level[net] == level) / 1000
        entry["length"] = length
        add(f"{level:<10}{entry['nets']:6d}{entry['wire']:9.3f}{entry['pins']:9.3f}{entry['largest']:9.3f}"
            f"{entry['over']:7d}{length:9.2f}{entry['switching'] * 1e3:8.3f}{entry['internal'] * 1e3:10.3f}"
            f"{(entry['switching'] + entry['internal']) * 1e3:10.3f}")
    add("")

    upper = summaries["upper"]
    sinks = tree.upper_sinks()
    root = places.get(tree.root)
    points = [places[name] for name, _ in sinks if name in places]
    if len(points) != len(sinks) or root is None:
        fail("the layout places not every sink of the upper clk tree or not the clk pin")
    span = spanning_length([root] + points) / 1000
    sink_pins = sum(tree.cells[tree.netlist.instances[name][0]].pins[pin].capacitance for name, pin in sinks)
    per_mm = upper["wire"] / upper["length"] if upper["length"] else 0.0
    rate = (upper["switching"] + upper["internal"]) / (upper["wire"] + upper["pins"])
    buffer_pins = []
    for net in tree.nets:
        driver = tree.netlist.driver[net][0]
        if tree.level[net] == "upper" and driver:
            cell = tree.cells[tree.netlist.instances[driver][0]]
            buffer_pins.append(cell.pins[cell.input].capacitance)
    buffer_pin = sum(buffer_pins) / len(buffer_pins) if buffer_pins else 0.0
    designed_wire = BALANCE_FACTOR * span * per_mm
    designed_nets = max(1, round((designed_wire + sink_pins) / DESIGNED_NET_PF))
    designed_load = designed_wire + sink_pins + designed_nets * buffer_pin
    designed = rate * designed_load
    today = upper["switching"] + upper["internal"]
    add("Estimate for a designed upper tree. The cluster and leaf levels are taken to stay as they are, so")
    add(f"the designed tree reaches the same {len(sinks)} points (cluster buffers, gates and SRAM clock")
    add(f"buffers now on upper nets, {sink_pins:.3f} pF of pins) from the clk pin. Its wire is taken as")
    add(f"{BALANCE_FACTOR} times their rectilinear minimum spanning tree ({span:.2f} mm) at the upper nets'")
    add(f"present {per_mm:.3f} pF/mm, and its nets carry {DESIGNED_NET_PF:.2f} pF on average under the")
    add(f"{UPPER_NET_LIMIT_PF} pF limit, each driven by a buffer with the present mean input of "
        f"{buffer_pin * 1e3:.1f} fF.")
    add(f"Power is scaled by the present upper tree's {rate * 1e3:.3f} mW per pF driven (net and buffer).")
    add("")
    add(f"{'upper tree':<22}{'nets':>6}{'wire pF':>9}{'load pF':>9}{'mW':>8}")
    add(rule("-")[:54])
    add(f"{'release ' + RELEASE:<22}{upper['nets']:6d}{upper['wire']:9.3f}{upper['wire'] + upper['pins']:9.3f}"
        f"{today * 1e3:8.3f}")
    add(f"{'designed (estimate)':<22}{designed_nets:6d}{designed_wire:9.3f}{designed_load:9.3f}{designed * 1e3:8.3f}")
    add(rule("-")[:54])
    add(f"{'saving (estimate)':<22}{'':6}{'':9}{'':9}{(today - designed) * 1e3:8.3f}")
    add("")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--liberty", required=True, action="append", help="typical Liberty, cells and macros")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--spef", help="typical parasitics, for the clk tree")
    parser.add_argument("--def", dest="def_file", help="final layout, for the clk tree")
    parser.add_argument("--clock-slew", type=float, default=0.035, help="register clock pin slew (ns)")
    parser.add_argument("--release", default="2.1", help="release that the run built")
    parser.add_argument("output")
    args = parser.parse_args()
    global RELEASE
    RELEASE = args.release

    if bool(args.spef) != bool(args.def_file):
        fail("the clk tree needs both --spef and --def")

    # inputs
    cells, voltage = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, cells)
    activity = read_activity(args.activity)
    power = read_power(args.power)
    figures = read_report(args.report)

    # split
    clocks = ClockNetwork(netlist, cells)
    units = assign_units(netlist, cells, clocks)
    split = Split(power, netlist, cells, activity, clocks, units, args.clock_slew)
    difference = abs(split.total * 1e3 - figures["power_mw"]) / figures["power_mw"]
    print(f"{PROGRAM}: kinds {split.total * 1e3:.3f} mW, sign-off {figures['power_mw']:.3f} mW, "
          f"difference {difference * 100:.3f}%")
    if difference > MARGIN:
        fail(f"the kinds add up to {split.total * 1e3:.3f} mW, not sign-off's {figures['power_mw']:.3f} mW "
             f"within {MARGIN * 100:.0f}%")

    # gate output shares
    clock_density = activity_of(activity, "clk")[0]
    for gate, entry in split.gates.items():
        cell = cells[netlist.instances[gate][0]]
        output = next(name for name, pin in cell.pins.items() if pin.gate_output)
        entry["share"] = activity_of(activity, f"{gate}.{output}")[0] / clock_density

    # clk tree
    tree_lines = [rule(), "5  Ungated clk tree", rule(), "", "Not run, since no parasitics and layout were given.", ""]
    if args.spef:
        capacitance = read_spef_capacitance(args.spef)
        tree = ClockTree("clk", netlist, cells, clocks, power, capacitance, voltage, activity)
        places, lengths = read_def(args.def_file, set(tree.nets))
        tree_lines = tree_report(tree, places, lengths)

    # report
    header = [
        f"# Generated by scripts/power_split.py from release {RELEASE}'s sign-off run "
        f"({os.path.dirname(os.path.dirname(args.report))}).",
        f"# python3 scripts/power_split.py {command_line()}",
        "",
    ]
    write_report(args.output, header, figures, split, cells, units, args.clock_slew, clock_density / 2, tree_lines)


if __name__ == "__main__":
    main()
