#!/usr/bin/env python3
# ============================================================================
# equiv.py : eqcheck proof of a coadd netlist against RTL or netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CORNER = "slow_1p08V_125C"
CELL_LIBRARY = os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNER}.lib")
MEMORIES = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
MEMORY_LIBRARIES = [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_{CORNER}.lib") for name in MEMORIES]

TOP = "coadd"
CLOCKS = ["clk", "aclk"]

# Scan is stitched by the layout flow: scan_en is held at 0 and the scan
# outputs, tied low in the RTL, are taken off both designs.
HELD = {"scan_en": 0}
REMOVED_OUTPUTS = ["scan_out"]

# Reference findings under which an x of the RTL must be free to take any value.
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, cwd=None, log=None):
    print("equiv: " + " ".join(command), flush=True)
    with open(log, "w") if log else open(os.devnull, "w") as sink:
        result = subprocess.run(command, cwd=cwd, stdout=sink if log else None, stderr=subprocess.STDOUT if log else None)
    return result.returncode


def strip_outputs(source, target, ports):
    """Copy the netlist with the named outputs of the top turned into wires."""
    text = open(source).read()
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {TOP} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{source} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in {source}")
    stripped = text[:header.start()] + f"module {TOP}({kept});" + body + text[body_end:]
    with open(target, "w") as out:
        out.write(stripped)


def drop_register_kinds(path):
    """Take the kind suffix off every flip-flop name of a netlist copy."""
    text = open(path).read()
    text, count = re.subn(r"\$_S?DFF\w*(?=\s)", "", text)
    if count == 0:
        fail(f"no flip-flop names with a kind in {path}")
    with open(path, "w") as out:
        out.write(text)


def read_findings(path):
    kinds = {}
    if not os.path.exists(path):
        fail(f"no findings file {path}")
    for line in open(path):
        words = line.split()
        if words:
            kinds.setdefault(words[0], []).append(line.rstrip())
    return kinds


def main():
    parser = argparse.ArgumentParser(description="prove a coadd netlist equal to the RTL or to a golden netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", help="golden netlist; its clock gates and the netlist's are read as enables")
    parser.add_argument("--stages", help="stages folder of the synthesis run")
    parser.add_argument("--work", required=True, help="folder for the reference, the job and the report")
    parser.add_argument("--lanes", default="3")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600", help="time budget in seconds")
    parser.add_argument("rtl", nargs="*")
    args = parser.parse_args()

    if args.golden and args.rtl:
        fail("give either --golden or RTL files, not both")
    if not args.golden and not (args.rtl and args.stages):
        fail("a proof against the RTL needs --stages and the RTL files")

    inputs = [args.netlist, CELL_LIBRARY, *MEMORY_LIBRARIES, *args.rtl]
    inputs += [args.golden] if args.golden else [args.stages]
    for path in inputs:
        if not os.path.exists(path):
            fail(f"missing input {path}")

    # The checker refuses paths through links and inputs in its own folder,
    # so it runs in the real parent of the work folder.
    work = os.path.realpath(args.work)
    base = os.path.dirname(work)
    stages = os.path.realpath(args.stages) if args.stages else None
    if stages and not stages.startswith(base + os.sep):
        fail(f"stages {stages} must lie below {base}")
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    here = os.path.basename(work)

    if args.golden:
        prove_golden(args, work, base, here, stages)
    else:
        prove_rtl(args, work, base, here, stages)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_common(out, here, threads, wall):
    held = ", ".join(f"{name}: {value}" for name, value in HELD.items())
    out.write(f"verilog_design1_top: '{TOP}'\n")
    out.write(f"verilog_design2_top: '{TOP}'\n")
    out.write(f"liberty_files: {quoted([CELL_LIBRARY, *MEMORY_LIBRARIES])}\n")
    out.write(f"clock: {quoted(CLOCKS)}\n")
    # Two asynchronous clocks: pulses and crossings are judged by the
    # crossing and timing checks of sign-off instead.
    out.write("control_rule: off\n")
    out.write(f"constants: {{{held}}}\n")
    out.write(f"threads: {threads}\n")
    out.write(f"budget_wall_s: {wall}\n")
    out.write(f"report_json: '{here}/report.json'\n")
    out.write(f"log_file: '{here}/eqcheck.log'\n")


def prove(job, base, netlist):
    status = run(["eqcheck", "--config", os.path.relpath(job, base)], cwd=base)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "could not run"}.get(status, f"exit {status}")
    print(f"equiv: {netlist}: {verdict}")
    sys.exit(0 if status == 0 else 1)


def prove_golden(args, work, base, here, stages):
    """Prove the netlist against a golden netlist, register by register."""
    golden = os.path.join(work, "golden.v")
    strip_outputs(os.path.abspath(args.golden), golden, REMOVED_OUTPUTS)
    netlist = os.path.join(work, "netlist.v")
    strip_outputs(os.path.abspath(args.netlist), netlist, REMOVED_OUTPUTS)

    # Synthesis names a flip-flop with its kind (d_shift[0]$_DFFE_PN0P_),
    # which changes where a gate takes over an enable. Both copies drop it,
    # so that every register pairs by name and a difference is not taken
    # for a pairing that failed.
    drop_register_kinds(golden)
    drop_register_kinds(netlist)

    # A gate of either netlist stands for an enable of its registers, so a
    # gate whose enable is late or wrong shows as a register that differs.
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as out:
        out.write("input_paths:\n")
        out.write(f"  - {quoted([here + '/golden.v'])}\n")
        out.write(f"  - {quoted([here + '/netlist.v'])}\n")
        write_common(out, here, args.threads, args.wall)
        out.write("registers: paired\n")
        out.write("clock_gates: as_enables\n")
        if stages:
            out.write(f"hints: {quoted([os.path.relpath(stages, base)])}\n")

    prove(job, base, args.netlist)


def prove_rtl(args, work, base, here, stages):
    """Prove the netlist against a reference written from the RTL."""
    reference = os.path.join(work, "reference.v")
    findings = os.path.join(work, "reference.findings")
    command = ["gatesyn", "ref", "--top", TOP, "-G", f"LANES={args.lanes}", "--threads", args.threads,
               "--lib", CELL_LIBRARY]
    for library in MEMORY_LIBRARIES:
        command += ["--lib", library]
    for port in REMOVED_OUTPUTS:
        command += ["--remove-port", port]
    command += ["-o", reference, "--findings", findings]
    command += [os.path.abspath(path) for path in args.rtl]
    if run(command, log=os.path.join(work, "reference.log")) != 0:
        fail(f"the reference was not written; see {work}/reference.log")

    kinds = read_findings(findings)
    loose = sorted(X_FINDINGS & set(kinds))
    for kind in loose:
        for line in kinds[kind]:
            print(f"equiv: finding {line}")
    golden_x = "dont_care" if loose else "free"

    # ------------------------------------------------------------ netlist
    netlist = os.path.join(work, "netlist.v")
    strip_outputs(os.path.abspath(args.netlist), netlist, REMOVED_OUTPUTS)

    # ------------------------------------------------------------ job
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as out:
        out.write("input_paths:\n")
        out.write(f"  - {quoted([here + '/reference.v', here + '/reference.v.boxes'])}\n")
        out.write(f"  - {quoted([here + '/netlist.v', here + '/reference.v.boxes'])}\n")
        write_common(out, here, args.threads, args.wall)
        out.write("mode: replace\n")
        out.write(f"golden_x: {golden_x}\n")
        out.write("coarse_cells: true\n")
        out.write(f"hints: {quoted([os.path.relpath(stages, base)])}\n")

    prove(job, base, args.netlist)


if __name__ == "__main__":
    main()
