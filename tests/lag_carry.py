#!/usr/bin/env python3
# ============================================================================
# lag_carry.py : largest hand-over carry of a lag unit
# ============================================================================

# The correlator adds a lag unit's pending carries while it hands the sum
# over. The carry into bits 29:20 reaches 2 only when the last accumulate
# leaves bits 19:10 of both its sum and carry vectors all ones, which needs
# the product's sum and carry rows to be 1 together at bits 10 to 18. This
# script models the product tree of rtl/lag_unit.sv bit for bit, checks the
# model against exact products, and counts the sample and reference pairs
# whose rows are both 1 at bits 10 and 11. None means the carry stays 0 or 1.

import argparse
import random
import sys

import numpy as np

MASK32 = np.uint64((1 << 32) - 1)
MASK40 = (1 << 40) - 1
ACC_INIT = 0xD555800000


# ---------------------------------------------------------------- product tree
def booth_digits(reference):
    bits = (reference & 0xFFFF) << 1
    digits = []
    for k in range(8):
        low = (bits >> (2 * k)) & 1
        mid = (bits >> (2 * k + 1)) & 1
        high = (bits >> (2 * k + 2)) & 1
        two = (high and not mid and not low) or (not high and mid and low)
        digits.append((high, mid ^ low, int(two)))
    return digits


def majority(a, b, c):
    return (a & b) | (a & c) | (b & c)


def compress(a, b, c):
    return a ^ b ^ c, (majority(a, b, c) << np.uint64(1)) & MASK32


def product_rows(samples, reference):
    """Sum and carry rows of the product register for an array of samples."""
    sample = samples.astype(np.int64).astype(np.uint64) & np.uint64(0xFFFF)
    rows = []
    last = np.zeros_like(sample)
    for k, (neg, one, two) in enumerate(booth_digits(reference)):
        magnitude = np.zeros_like(sample)
        if one:
            magnitude = ((sample >> np.uint64(15)) << np.uint64(16)) | sample
        if two:
            magnitude = (sample << np.uint64(1)) & np.uint64(0x1FFFF)
        signed_row = magnitude ^ np.uint64(0x1FFFF if neg else 0)
        biased = (((~signed_row >> np.uint64(16)) & np.uint64(1)) << np.uint64(16)) | (signed_row & np.uint64(0xFFFF))
        rows.append((biased << np.uint64(2 * k)) & MASK32)
        last = last | np.uint64(neg << (2 * k))
    rows.append(last)

    level1 = []
    for g in range(3):
        level1.extend(compress(*rows[3 * g:3 * g + 3]))
    level2 = []
    for g in range(2):
        level2.extend(compress(*level1[3 * g:3 * g + 3]))
    level3 = list(compress(*level2[0:3])) + [level2[3]]
    total_sum, total_carry = compress(*level3)

    kept = sum(1 << b for b in list(range(6, 32)) + [4, 2])
    return total_sum & np.uint64((1 << 31) - 1), total_carry & np.uint64(kept)


# ---------------------------------------------------------------- accumulator
def accumulate(acc, pending, sum_row, carry_row):
    vector_sum = acc ^ sum_row ^ carry_row
    vector_carry = ((acc & sum_row) | (acc & carry_row) | (sum_row & carry_row)) << 1 & MASK40
    result = 0
    carries = 0
    for g in range(3):
        total = ((vector_sum >> (10 * g)) & 0x3FF) + ((vector_carry >> (10 * g)) & 0x3FF)
        total += 0 if g == 0 else (pending >> (g - 1)) & 1
        carries |= ((total >> 10) & 1) << g
        result |= (total & 0x3FF) << (10 * g)
    top = ((vector_sum >> 30) & 0x3FF) + ((vector_carry >> 30) & 0x3FF) + ((pending >> 2) & 1)
    return result | ((top & 0x3FF) << 30), carries


def settled(acc, pending):
    """The sum after the correlator has added the pending carries."""
    value = acc + ((pending & 1) << 10) + (((pending >> 1) & 1) << 20) + (((pending >> 2) & 1) << 30)
    value &= MASK40
    return value - (1 << 40) if value >> 39 else value


def self_check(count):
    rng = random.Random(1)
    for _ in range(count):
        samples = [rng.randint(-32768, 32767) for _ in range(128)]
        references = [rng.randint(-32768, 32767) for _ in range(128)]
        acc, pending = ACC_INIT, 0
        for sample, reference in zip(samples, references):
            sum_row, carry_row = product_rows(np.array([sample]), reference)
            acc, pending = accumulate(acc, pending, int(sum_row[0]), int(carry_row[0]))
        exact = sum(s * r for s, r in zip(samples, references))
        if settled(acc, pending) != exact:
            print(f"lag_carry: model gives {settled(acc, pending)}, exact sum {exact}")
            return False
    return True


# ---------------------------------------------------------------- search
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=int, default=1, help="reference values to skip between tries")
    parser.add_argument("--bits", default="10,11", help="bit positions where both rows must be 1")
    args = parser.parse_args()

    if not self_check(50):
        sys.exit(1)
    print("lag_carry: the model matches 50 exact 128-term sums")

    samples = np.arange(-32768, 32768, dtype=np.int64)
    positions = [int(bit) for bit in args.bits.split(",")]
    both = np.uint64(sum(1 << bit for bit in positions))
    found = 0
    tried = 0
    for reference in range(-32768, 32768, args.step):
        sum_row, carry_row = product_rows(samples, reference)
        found += int(((sum_row & carry_row & both) == both).sum())
        tried += samples.size
    print(f"lag_carry: {found} of {tried} pairs have both rows set at bits {args.bits}")
    sys.exit(0 if found == 0 else 1)


if __name__ == "__main__":
    main()
