#!/usr/bin/env python3
# ============================================================================
# enable_groups.py : enable-register groups on the ungated clock
# ============================================================================

import argparse
import collections
import os
import re
import sys

# No bytecode of the shared readers is left in the checkout.
sys.dont_write_bytecode = True

from power_split import (ClockNetwork, Netlist, activity_of, assign_units, clock_pin_power, command_line, evaluate,
                         fail, read_activity, read_liberty, read_spef_capacitance)

# Cone sizes tried in turn (gates deep, open nets): small cones keep the search fast, larger ones
# reach an enable net that synthesis buried under the data path.
CONE_SIZES = ((4, 12), (6, 18))
ENABLE_TERMS = 4
RULE_WIDTH = 8
RULE_SHARE = 0.25
GATE_CELL = "sg13g2_slgcp_1"

# Enable registers on the ungated clock as the plan counts them, by unit.
PLAN_COUNTS = (
    ("control", 311, True),
    ("peak fit", 201, True),
    ("correlator", 168, True),
    ("ingest", 65, True),
    ("merge", 267, False),
    ("registers/AXI", 70, False),
)
PLAN_TOTAL = 2961


# ============================================================================
# Hold multiplexers
# ============================================================================

# D-pin logic as truth tables
class Cone:
    def __init__(self, netlist, cells, net, depth_limit, leaf_limit):
        self.nodes = {}
        self.depth = {net: 0}
        queue = collections.deque([net])
        open_nets = 1
        # Shallow gates are expanded first, so that a deep data path cannot use up the leaves
        # before the hold multiplexer's select and the register's own output are reached.
        while queue:
            current = queue.popleft()
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "":
                continue
            instance, pin = driver
            cell_name, pins = netlist.instances[instance]
            cell = cells[cell_name]
            if cell.register or cell.macro or cell.clock_gate or cell.pins[pin].expression is None:
                continue
            step = 0 if cell.buffer or cell.inverter else 1
            inputs = {name: pins[name] for name, entry in cell.pins.items()
                      if entry.direction == "input" and name in pins}
            fresh = [source for source in set(inputs.values()) if source not in self.depth]
            depth = self.depth[current] + step
            if depth > depth_limit or open_nets - 1 + len(fresh) > leaf_limit:
                continue
            self.nodes[current] = (cell.pins[pin].expression, inputs)
            open_nets += len(fresh) - 1
            for source in sorted(fresh):
                self.depth[source] = depth
                if step == 0:
                    queue.appendleft(source)
                else:
                    queue.append(source)
        self.leaves = sorted(name for name in self.depth if name not in self.nodes)
        self.order = []
        placed = set()

        def place(name):
            if name in placed or name not in self.nodes:
                return
            placed.add(name)
            for source in self.nodes[name][1].values():
                place(source)
            self.order.append(name)

        place(net)
        size = 1 << len(self.leaves)
        self.ones = (1 << size) - 1
        self.tables = {}
        for index, leaf in enumerate(self.leaves):
            period = 1 << (index + 1)
            block = ((1 << (1 << index)) - 1) << (1 << index)
            self.tables[leaf] = block * (self.ones // ((1 << period) - 1))

    def evaluate(self, forced=None, value=0):
        tables = dict(self.tables)
        if forced is not None:
            tables[forced] = self.ones if value else 0
        for net in self.order:
            if net == forced:
                continue
            expression, inputs = self.nodes[net]
            tables[net] = evaluate(expression, {pin: tables[source] for pin, source in inputs.items()}, self.ones)
        return tables


# back through buffers and inverters
def logical_net(netlist, cells, net, value):
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "":
            return net, value
        cell_name, pins = netlist.instances[driver[0]]
        cell = cells[cell_name]
        if not (cell.buffer or cell.inverter):
            return net, value
        if cell.inverter:
            value = 1 - value
        net = pins[cell.input]


# The answer lists the (net, value) pairs at which the register holds. It is empty where the
# hold condition is no AND of a few nets, and None for a register that never holds.
def hold_enable(netlist, cells, instance):
    pins = netlist.instances[instance][1]
    data, output = pins.get("D"), pins.get("Q")
    if data is None or output is None:
        return None
    answer = None
    for depth_limit, leaf_limit in CONE_SIZES:
        cone = Cone(netlist, cells, data, depth_limit, leaf_limit)
        found = cone_enable(cone, data, output)
        if found is None:
            continue
        found = sorted({logical_net(netlist, cells, net, value) for net, value in found})
        if len(found) == 1:
            return found
        if not answer:
            answer = found
    return answer


# hold as an AND of nets
def cone_enable(cone, data, output):
    if output not in cone.tables:
        return None
    low = cone.evaluate(output, 0)
    high = cone.evaluate(output, 1)
    hold = ~low[data] & high[data] & cone.ones
    if hold == 0:
        return None

    # every net value implied by the hold
    implied = []
    for net in sorted(low, key=lambda name: (cone.depth[name], name)):
        if net in (output, data) or low[net] != high[net]:
            continue
        for value in (0, 1):
            table = low[net] if value else cone.ones ^ low[net]
            if hold & ~table == 0 and table != cone.ones:
                implied.append((net, value, table))
    for net, value, table in implied:
        if table == hold:
            return [(net, value)]
    product = cone.ones
    for _, _, table in implied:
        product &= table
    if product != hold:
        return []

    # drop the deepest while the AND holds
    kept = list(implied)
    for entry in reversed(implied):
        rest = [other for other in kept if other is not entry]
        product = cone.ones
        for _, _, table in rest:
            product &= table
        if product == hold:
            kept = rest
    if len(kept) > ENABLE_TERMS:
        return []
    return [(net, value) for net, value, _ in kept]


# ============================================================================
# Main
# ============================================================================

# RTL register of a flip-flop
def bus_name(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


def describe(members):
    buses = collections.Counter(bus_name(member) for member in members)
    parts = [f"{bus}[{count}]" if count > 1 else bus for bus, count in sorted(buses.items())]
    return ", ".join(parts[:4]) + (f" and {len(parts) - 4} more" if len(parts) > 4 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--liberty", required=True, action="append", help="typical Liberty, cells and macros")
    parser.add_argument("--spef", help="typical parasitics, for the leaf wire saved")
    parser.add_argument("--clock-slew", type=float, default=0.035, help="register clock pin slew (ns)")
    parser.add_argument("output")
    args = parser.parse_args()

    cells, voltage = read_liberty(args.liberty)
    if GATE_CELL not in cells:
        fail(f"no Liberty for {GATE_CELL}")
    netlist = Netlist(args.netlist, cells)
    activity = read_activity(args.activity)
    clocks = ClockNetwork(netlist, cells)
    units = assign_units(netlist, cells, clocks)
    clock_density = activity_of(activity, "clk")[0]
    frequency = clock_density / 2

    # gate cost
    gate = cells[GATE_CELL]
    gate_energy = sum(2 * power.mean_energy(args.clock_slew) for power in gate.pins[gate.clock_pin].powers
                      if not power.condition)
    gate_power = gate_energy * 1e-12 * frequency

    # leaf wire per clock pin
    wire_per_pin = 0.0
    if args.spef:
        capacitance = read_spef_capacitance(args.spef)
        wire = 0.0
        count = 0
        for net, (root, gated) in clocks.net_root.items():
            loads = netlist.loads.get(net, [])
            registers = [load for load, _ in loads if cells[netlist.instances[load][0]].register]
            if root == "clk" and not gated and registers and len(registers) == len(loads):
                wire += capacitance.get(net, 0.0)
                count += len(registers)
        wire_per_pin = wire / count if count else 0.0

    # hold multiplexers
    groups = collections.defaultdict(list)
    ungated = []
    unresolved = []
    unmatched = []
    for instance, (cell_name, pins) in netlist.instances.items():
        if not cells[cell_name].register or clocks.sinks[instance] != ("clk", None) or units[instance] == "spares":
            continue
        ungated.append(instance)
        enables = hold_enable(netlist, cells, instance)
        if enables is None:
            if "$_DFFE_" in instance or "$_SDFFE_" in instance:
                unmatched.append(instance)
        elif enables:
            groups[tuple(enables)].append(instance)
        else:
            unresolved.append(instance)

    def change_share(members):
        return max(activity_of(activity, f"{member}.Q")[0] for member in members) / frequency

    def clock_pins(members):
        return sum(clock_pin_power(member, cells[netlist.instances[member][0]], activity, args.clock_slew)
                   for member in members)

    def leaf_saving(members, share):
        pins = sum(cells[netlist.instances[member][0]].pins[cells[netlist.instances[member][0]].clock_pin]
                   .capacitance for member in members)
        return (pins + wire_per_pin * len(members)) * 1e-12 * voltage ** 2 * frequency * (1.0 - share)

    def enable_share(enables):
        shares = []
        for net, value in enables:
            source, pin = netlist.driver[net]
            duty = activity_of(activity, pin if source == "" else f"{source}.{pin}")[1]
            shares.append(duty if value == 0 else 1.0 - duty)
        # With several nets the group loads where any of them loads, so the sum of their load
        # shares bounds it from above, since their joint duty is not known.
        return min(1.0, sum(shares))

    # Synthesis copies a busy enable, so one RTL enable can reach the bits of one RTL register
    # through several nets. Groups that share an RTL register and load in the same share of
    # cycles are taken as one enable and merged.
    merged = True
    while merged:
        merged = False
        owners = collections.defaultdict(set)
        for key, members in groups.items():
            for member in members:
                owners[bus_name(member)].add(key)
        for keys in owners.values():
            keys = sorted(keys, key=lambda key: (-len(groups[key]), key))
            for other in keys[1:]:
                first, second = enable_share(keys[0]), enable_share(other)
                if abs(first - second) <= 1e-4 + 0.01 * max(first, second):
                    groups[keys[0]] += groups.pop(other)
                    merged = True
            if merged:
                break

    # A register whose hold condition was not resolved joins the other bits of its RTL register
    # where they share one enable and it changes no more often than that enable loads. The rest
    # are grouped by RTL register.
    bus_keys = collections.defaultdict(set)
    for key, members in groups.items():
        for member in members:
            bus_keys[bus_name(member)].add(key)
    left = collections.defaultdict(list)
    for instance in unresolved:
        keys = bus_keys.get(bus_name(instance), set())
        key = next(iter(keys)) if len(keys) == 1 else None
        if key and change_share([instance]) <= enable_share(key) + 1e-3:
            groups[key].append(instance)
        else:
            left[bus_name(instance)].append(instance)

    def unit_of(members):
        found = collections.Counter(units[member] for member in members)
        return "+".join(sorted(found))

    rows = []
    for enables, members in groups.items():
        drivers = []
        for net, _ in enables:
            source, pin = netlist.driver[net]
            drivers.append(f"{source or pin} ({'port' if source == '' else netlist.instances[source][0]})")
        rows.append({
            "enables": enables, "members": members, "share": enable_share(enables),
            "basis": "enable duty" if len(enables) == 1 else f"bound over {len(enables)} nets",
            "enable": " | ".join(f"{'!' if value else ''}{net}" for net, value in enables),
            "driver": ", ".join(drivers),
        })
    for bus, members in left.items():
        rows.append({
            "enables": (), "members": members, "share": change_share(members),
            "basis": "output changes", "enable": "not resolved", "driver": "-",
        })
    for row in rows:
        members = row["members"]
        row["unit"] = unit_of(members)
        row["width"] = len(members)
        row["changes"] = change_share(members)
        row["now"] = clock_pins(members)
        row["saving"] = row["now"] * (1.0 - row["share"]) - gate_power
        row["net_saving"] = leaf_saving(members, row["share"])
        small = row["width"] >= RULE_WIDTH and row["share"] < RULE_SHARE
        row["rule"] = ("undecided" if small else "no") if row["basis"] == "output changes" else \
            ("yes" if small else "no")
    rows.sort(key=lambda row: (-row["saving"], row["enable"]))

    # checks
    # A register changes only in a cycle where it loads, so its measured output changes bound
    # the load share from below. A group under that bound has a wrong enable or polarity.
    wrong = [row for row in rows if row["basis"] != "output changes" and row["changes"] > row["share"] + 1e-3]
    if wrong:
        fail(f"{len(wrong)} groups load less often than their registers change, for example "
             f"{wrong[0]['enable']} ({wrong[0]['share']:.4f} against {wrong[0]['changes']:.4f})")

    # output
    run = os.path.dirname(os.path.dirname(os.path.dirname(args.activity)))
    header = (f"# Generated by scripts/enable_groups.py from release 2.1's sign-off run ({run}): "
              f"python3 scripts/enable_groups.py {command_line()}")
    columns = ("saving_mw", "unit", "width", "load_share", "share_basis", "change_share", "clock_pins_mw",
               "leaf_net_saving_mw", "rule", "enable", "enable_driver", "registers")
    lines = [header, "\t".join(columns)]
    for row in rows:
        lines.append("\t".join((
            f"{row['saving'] * 1e3:.4f}", row["unit"], str(row["width"]), f"{row['share']:.4f}", row["basis"],
            f"{row['changes']:.4f}", f"{row['now'] * 1e3:.4f}", f"{row['net_saving'] * 1e3:.4f}", row["rule"],
            row["enable"], row["driver"], describe(row["members"]))))

    def total(selection, key):
        return sum(row[key] for row in selection)

    chosen = [row for row in rows if row["rule"] == "yes"]
    undecided = [row for row in rows if row["rule"] == "undecided"]
    positive = [row for row in rows if row["saving"] > 0 and row["rule"] != "undecided"]
    summary = [
        f"{len(ungated)} registers on the ungated clk (spares left out), {total(rows, 'width')} of them "
        f"enable registers in {len(rows)} groups.",
        f"At the rule (at least {RULE_WIDTH} registers, load share under {RULE_SHARE:.0%}): {len(chosen)} groups, "
        f"{total(chosen, 'width')} registers, clock pins now {total(chosen, 'now') * 1e3:.3f} mW, estimated "
        f"saving {total(chosen, 'saving') * 1e3:.3f} mW net of {len(chosen)} gates, and "
        f"{total(chosen, 'net_saving') * 1e3:.3f} mW more of leaf clock net switching.",
        f"Undecided, enable not resolved and output changes under {RULE_SHARE:.0%}: {len(undecided)} groups, "
        f"{total(undecided, 'width')} registers, at most {total(undecided, 'saving') * 1e3:.3f} mW.",
        f"Every group with a positive saving: {len(positive)} groups, {total(positive, 'saving') * 1e3:.3f} mW.",
        f"Gate cost {gate_power * 1e6:.2f} uW ({GATE_CELL} clock pin, {gate_energy:.4f} pJ a cycle at "
        f"{args.clock_slew:.3f} ns); leaf clock wire {wire_per_pin * 1e3:.2f} fF a register.",
        f"Registers named as enable registers by synthesis with no hold found: {len(unmatched)}"
        + (f" (for example {sorted(unmatched)[0]})" if unmatched else "") + ".",
        "",
        "Enable registers by unit (found here, named so by synthesis, and the plan's count):",
        f"{'unit':<16}{'found':>8}{'named':>8}{'plan':>8}",
    ]

    def kind(unit):
        return unit.split(" ", 1)[1] if unit.startswith("lane") else unit

    found = collections.Counter(kind(units[member]) for row in rows for member in row["members"])
    named = collections.Counter(kind(units[member]) for member in ungated
                                if "$_DFFE_" in member or "$_SDFFE_" in member)
    lanes = len({units[member].split()[0] for member in ungated if units[member].startswith("lane")})
    listed = set()
    for unit, count, per_lane in PLAN_COUNTS:
        summary.append(f"{unit:<16}{found[unit]:8d}{named[unit]:8d}{count * lanes if per_lane else count:8d}")
        listed.add(unit)
    for unit in sorted((set(found) | set(named)) - listed):
        summary.append(f"{unit:<16}{found[unit]:8d}{named[unit]:8d}{'-':>8}")
    summary.append(f"{'total':<16}{sum(found.values()):8d}{sum(named.values()):8d}{PLAN_TOTAL:8d}")
    summary += ["", "Groups at the rule by unit, over the lanes:",
                f"{'unit':<16}{'groups':>8}{'regs':>8}{'pins mW':>9}{'saving mW':>11}"]
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for row in chosen:
        entry = by_unit[kind(row["unit"])]
        entry[0] += 1
        entry[1] += row["width"]
        entry[2] += row["now"]
        entry[3] += row["saving"]
    for unit, (count, width, now, saving) in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        summary.append(f"{unit:<16}{count:8d}{width:8d}{now * 1e3:9.3f}{saving * 1e3:11.3f}")
    lines += ["#"] + [f"# {line}" if line else "#" for line in summary]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
