#!/usr/bin/env python3
# ============================================================================
# check_held_wiring.py : wiring outside a metal-only change is unchanged
# ============================================================================
"""Compares the DEF of a metal-only change with the DEF it started from.
Every component, pin and special net must be the same, and every net but
the listed changed ones must have the same connections and routing."""

import argparse
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def fail(message):
    print(f"check_held_wiring: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- reading
def read_sections(path):
    """Entries of each section as a dict of name to the entry's text."""
    sections = {}
    current = None
    entries = None
    name = None
    try:
        stream = open(path, encoding="ascii")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            line = line.rstrip("\n")
            words = line.split()
            if current is None:
                if words and words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    entries = {}
                    declared = int(words[1])
                continue
            if words[:2] == ["END", current]:
                if len(entries) != declared:
                    fail(f"{path}: {current} declares {declared} entries and holds {len(entries)}")
                sections[current] = entries
                current = None
                continue
            if words and words[0] == "-":
                name = words[1]
                if name in entries:
                    fail(f"{path}: {current} holds {name} twice")
                entries[name] = [line.strip()]
            elif name is None:
                fail(f"{path}: line outside an entry in {current}: {line}")
            else:
                entries[name].append(line.strip())
    if current is not None:
        fail(f"{path}: {current} is not closed")
    missing = [section for section in SECTIONS if section not in sections]
    if missing:
        fail(f"{path}: no {', '.join(missing)} section")
    return {section: {key: " ".join(value) for key, value in entries.items()}
            for section, entries in sections.items()}


def read_changed(path):
    """Changed nets and their classes from the ECO stage's list."""
    changed = {}
    try:
        lines = open(path, encoding="ascii").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["net", "class", "length_um"]:
        fail(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("new", "existing", "tie"):
            fail(f"{path}: line {number} unparsable")
        changed[fields[0]] = fields[1]
    return changed


# ---------------------------------------------------------------- comparison
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF that the change started from")
    parser.add_argument("--after", required=True, help="DEF of the change")
    parser.add_argument("--changed", required=True, help="changed nets with their classes")
    parser.add_argument("--report", required=True, help="report file")
    args = parser.parse_args()

    before = read_sections(args.before)
    after = read_sections(args.after)
    changed = read_changed(args.changed)
    faults = []
    lines = [f"before {args.before}", f"after  {args.after}"]

    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        differ = sorted(name for name in set(before[section]) | set(after[section])
                        if before[section].get(name) != after[section].get(name))
        lines.append(f"{section.lower():<12} {len(after[section]):7d} entries, {len(differ)} differ")
        faults += [f"{section.lower()} {name} differs" for name in differ]

    nets_before = before["NETS"]
    nets_after = after["NETS"]
    held = same = 0
    for name in sorted(set(nets_before) | set(nets_after)):
        if name in changed:
            continue
        held += 1
        if name not in nets_after:
            faults.append(f"net {name} is gone")
        elif name not in nets_before:
            faults.append(f"net {name} is new and not listed")
        elif nets_before[name] != nets_after[name]:
            faults.append(f"net {name} changed and is not listed")
        else:
            same += 1
    lines.append(f"held nets    {held:7d}, {same} with the same pins and wiring")

    counts = {"new": 0, "existing": 0, "tie": 0}
    for name, kind in sorted(changed.items()):
        counts[kind] += 1
        if kind == "new" and (name in nets_before or name not in nets_after):
            faults.append(f"new net {name} is not new in the layout")
        if kind != "new" and (name not in nets_before or name not in nets_after):
            faults.append(f"changed net {name} is not in both layouts")
        if name in nets_before and name in nets_after and nets_before[name] == nets_after[name]:
            faults.append(f"changed net {name} is the same in both layouts")
    lines.append(f"changed nets {len(changed):7d}: {counts['new']} new, {counts['existing']} existing, "
                 f"{counts['tie']} tie nets")

    for fault in faults[:20]:
        lines.append(f"FAIL {fault}")
    if len(faults) > 20:
        lines.append(f"FAIL and {len(faults) - 20} more")
    lines.append("held wiring check " + ("FAILED" if faults else "passed"))
    with open(args.report, "w", encoding="ascii") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
