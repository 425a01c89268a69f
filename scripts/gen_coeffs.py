#!/usr/bin/env python3
# ============================================================================
# gen_coeffs.py : interpolation coefficient table and its listing
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

PHASES = 16
TAPS = 8
CENTRE = 3
ONE = 1 << 14
WINDOW_HALF = 4.5
SAMPLE_MAX = 1 << 15

BANNER = "=" * 76


def table():
    """Quantized taps h(f, t), one row per phase."""
    rows = []
    for phase in range(PHASES):
        x = np.arange(TAPS) - CENTRE - phase / PHASES
        window = 0.5 * (1.0 + np.cos(np.pi * x / WINDOW_HALF))
        taps = np.sinc(x) * window
        taps = taps / taps.sum()

        # round halves away from zero, then put the residue on the largest tap
        scaled = taps * ONE
        quant = (np.sign(scaled) * np.floor(np.abs(scaled) + 0.5)).astype(np.int64)
        largest = int(np.argmax(quant))
        quant[largest] += ONE - int(quant.sum())
        rows.append([int(v) for v in quant])
    return rows


def check(rows):
    if rows[0] != [0, 0, 0, ONE, 0, 0, 0, 0]:
        raise SystemExit("phase 0 is not the identity")
    for phase, row in enumerate(rows):
        if sum(row) != ONE:
            raise SystemExit(f"phase {phase} sums to {sum(row)}")
        if any(v < -(1 << 15) or v >= (1 << 15) for v in row):
            raise SystemExit(f"phase {phase} leaves 16 bits")

    # the interpolator's 31-bit sum must hold the rounded full-scale result
    bound = max(sum(abs(v) for v in row) for row in rows) * SAMPLE_MAX + (1 << 13)
    if bound >= 1 << 30:
        raise SystemExit(f"sum bound {bound} leaves 31 bits")


def literal(value):
    if value < 0:
        return f"-16'sd{-value}"
    return f"16'sd{value}"


def write_sv(rows, path):
    lines = [
        "// " + BANNER,
        "// lane_coeffs.sv : interpolation coefficients, generated",
        "// " + BANNER,
        "",
        "// Written by scripts/gen_coeffs.py. Edit the script, not this file.",
        "",
        "package lane_coeffs;",
        "",
        "  // h(phase, tap) in units of 2^-14",
        "  function automatic logic signed [15:0] coeff(input logic [3:0] phase, input logic [2:0] tap);",
        "    case ({phase, tap})",
    ]
    for phase, row in enumerate(rows):
        for tap, value in enumerate(row):
            label = f"{{4'd{phase}, 3'd{tap}}}"
            lines.append(f"      {label:<16}: coeff = {literal(value)};")
    lines += [
        "      default         : coeff = 16'sd0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    path.write_text("\n".join(lines))


def write_rst(rows, path):
    head = ["Phase"] + [f"t = {t}" for t in range(TAPS)] + ["Sum"]
    body = [[str(phase)] + [str(v) for v in row] + [str(sum(row))] for phase, row in enumerate(rows)]
    widths = [max(len(r[c]) for r in [head] + body) for c in range(len(head))]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(cell.rjust(w) for cell, w in zip(cells, widths)).rstrip()

    lines = [
        ".. " + BANNER,
        ".. coefficients.rst : interpolation coefficients, generated",
        ".. " + BANNER,
        "",
        ".. Written by scripts/gen_coeffs.py. Edit the script, not this file.",
        "",
        "The interpolator shifts the interferogram by f/16 sample, f = 0 to 15,",
        f"with {TAPS} taps h(f, t), t = 0 to {TAPS - 1}, so that y(i) approximates",
        "x(i + s + f/16). Each phase is a windowed sinc, sampled at",
        "x = t - 3 - f/16:",
        "",
        "   h(f, t) = sinc(x) * w(x),   sinc(x) = sin(pi x) / (pi x)",
        "",
        "   w(x) = 0.5 * (1 + cos(pi x / 4.5))",
        "",
        "The raised-cosine window reaches zero at x = 4.5, just outside the",
        "taps, which lie from x = -3.94 to x = 4, so no tap is cut to zero by",
        "the window.",
        "Each phase is scaled so that its taps sum to 1, multiplied by 2^14 and",
        "rounded to the nearest integer, halves away from zero. The difference",
        "between 16,384 and the sum of the rounded taps is then added to the",
        "largest tap (the lower t of two equal ones), so that every phase has a",
        "gain of exactly 1 and a constant input passes unchanged. Phase 0 is the",
        "identity.",
        "",
        "The coefficients, in units of 2^-14, are listed below.",
        "",
        rule,
        line(head),
        rule,
    ]
    lines += [line(r) for r in body]
    lines += [rule, ""]
    path.write_text("\n".join(lines))


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write the interpolation coefficient table.")
    parser.add_argument("--sv", type=pathlib.Path, default=root / "rtl" / "lane_coeffs.sv")
    parser.add_argument("--rst", type=pathlib.Path, default=root / "doc" / "coefficients.rst")
    args = parser.parse_args()

    rows = table()
    check(rows)
    write_sv(rows, args.sv)
    write_rst(rows, args.rst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
