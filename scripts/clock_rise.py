#!/usr/bin/env python3
# ============================================================================
# clock_rise.py : clock arrivals of global routes against extraction
# ============================================================================

import argparse
import statistics
import sys
from collections import defaultdict


def load(path):
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("net\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"clock_rise: {path}: unparsed line: {line.rstrip()}")
            net, pin, direction, master, arrival, capacitance, x, y = fields
            if arrival == "":
                continue
            pins[pin] = {
                "net": net,
                "direction": direction,
                "master": master,
                "arrival": float(arrival),
                "capacitance": float(capacitance) if capacitance else 0.0,
                "x": float(x),
                "y": float(y),
            }
    if not pins:
        sys.exit(f"clock_rise: {path}: no pins")
    return pins


def drivers(pins):
    found = {}
    for name, pin in pins.items():
        if pin["direction"] == "out":
            found[pin["net"]] = name
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routes", required=True, help="arrivals on global routes")
    parser.add_argument("--extracted", required=True, help="arrivals with extraction")
    parser.add_argument("--registers", default="sdfrbp", help="part of a register's cell name")
    parser.add_argument("--count", type=int, default=20)
    options = parser.parse_args()

    routes = load(options.routes)
    extracted = load(options.extracted)

    # ------------------------------------------------------------ registers
    registers = [name for name, pin in extracted.items()
                 if pin["direction"] == "in" and name.endswith("/CLK") and options.registers in pin["master"]
                 and name in routes]
    if not registers:
        sys.exit("clock_rise: no register clock pin in both files")
    before = [routes[name]["arrival"] for name in registers]
    after = [extracted[name]["arrival"] for name in registers]
    rises = [a - b for a, b in zip(after, before)]
    print(f"{len(registers)} register clock pins")
    print(f"  global routes  skew {max(before) - min(before):.3f} ns, mean {statistics.mean(before):.3f} ns")
    print(f"  extracted      skew {max(after) - min(after):.3f} ns, mean {statistics.mean(after):.3f} ns")
    print(f"  rise           mean {statistics.mean(rises):.3f} ns, from {min(rises):.3f} to {max(rises):.3f} ns")
    early = min(registers, key=lambda name: extracted[name]["arrival"])
    late = max(registers, key=lambda name: extracted[name]["arrival"])
    print(f"  earliest {early} {extracted[early]['arrival']:.3f} ns (routes {routes[early]['arrival']:.3f})")
    print(f"  latest   {late} {extracted[late]['arrival']:.3f} ns (routes {routes[late]['arrival']:.3f})")

    # ------------------------------------------------------------ nets
    # A net's rise is the growth of its delay from driver to each load.
    route_drivers = drivers(routes)
    extracted_drivers = drivers(extracted)
    nets = defaultdict(list)
    for name, pin in extracted.items():
        net = pin["net"]
        if pin["direction"] != "in" or name not in routes or net not in route_drivers or net not in extracted_drivers:
            continue
        delay_after = pin["arrival"] - extracted[extracted_drivers[net]]["arrival"]
        delay_before = routes[name]["arrival"] - routes[route_drivers[net]]["arrival"]
        nets[net].append(delay_after - delay_before)
    rows = []
    for net, growth in nets.items():
        driver = extracted_drivers[net]
        rows.append((max(growth), statistics.mean(growth), net, len(growth),
                     routes[route_drivers[net]]["capacitance"], extracted[driver]["capacitance"],
                     extracted[driver]["master"]))
    rows.sort(reverse=True)
    print()
    print(f"{'net':48s} {'loads':>5s} {'rise max':>9s} {'mean':>7s} {'cap routes':>11s} {'extracted':>10s}  driver")
    for rise, mean, net, loads, cap_before, cap_after, master in rows[:options.count]:
        print(f"{net[:48]:48s} {loads:5d} {rise:9.3f} {mean:7.3f} {cap_before:11.4f} {cap_after:10.4f}  {master}")

    # ------------------------------------------------------------ cells
    cells = defaultdict(dict)
    for tag, pins in (("routes", routes), ("extracted", extracted)):
        for name, pin in pins.items():
            instance = name.rsplit("/", 1)[0]
            cells[instance].setdefault(tag, {})[pin["direction"]] = pin["arrival"]
    growth = []
    for instance, tags in cells.items():
        try:
            before = tags["routes"]["out"] - tags["routes"]["in"]
            after = tags["extracted"]["out"] - tags["extracted"]["in"]
        except KeyError:
            continue
        growth.append((after - before, instance))
    growth.sort(reverse=True)
    print()
    print("cells whose delay grew most (ns)")
    for rise, instance in growth[:options.count // 2]:
        print(f"  {rise:7.3f}  {instance}")

    # ------------------------------------------------------------ totals
    net_total = sum(statistics.mean(values) for values in nets.values())
    cell_total = sum(rise for rise, _ in growth)
    print()
    print(f"sum over nets of the mean rise {net_total:.3f} ns over {len(nets)} nets, "
          f"sum over cells {cell_total:.3f} ns over {len(growth)} cells")


if __name__ == "__main__":
    main()
