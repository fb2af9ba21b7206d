#!/usr/bin/env python3
"""Vectors for the cdpd_coef_mult unit testbench

Writes both coefficient tables as SRAM words {H[k+32], H[k]}, a cycle-by-cycle
stimulus of spectrum pairs in natural k with each block's table, blocks back to back
and with gaps and a reset in mid-traffic, and the expected products with the cycle in
which each must appear. Extreme words on both sides drive the saturation of both parts.
"""

import argparse
import random
from pathlib import Path

import fft64_golden as golden

LATENCY = 2 + 3
EXTREMES = (-32768, 32767, -32767, -1, 0, 1, 16384, -16384)


def random_sample(rng, extreme):
    if extreme:
        return (rng.choice(EXTREMES), rng.choice(EXTREMES))
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def build(seed):
    rng = random.Random(seed)

    # Table 0 mostly random, table 1 mostly extreme
    tables = [[random_sample(rng, table == 1 and k % 4 != 3) for k in range(64)] for table in range(2)]
    tables[0][0] = (-32768, -32768)
    tables[0][32] = (32767, -32768)
    tables[1][1] = (16384, 0)

    gaps = [0, 0, 1, 0, 9, 0, 0, 30, 0, 2, 0, 0, 1]
    cycles = []
    starts = []
    resets = set()
    reset_block = 14
    for number in range(30):
        # The block after the reset starts in the first cycle after it
        gap = 0 if number == reset_block + 1 else gaps[number % len(gaps)]
        for _ in range(gap):
            cycles.append((0, 0, 0, 0, 0, 0))
        table = rng.getrandbits(1)
        extreme = number % 3 == 0
        pairs = [(random_sample(rng, extreme), random_sample(rng, extreme)) for _ in range(32)]
        if number == 0:
            pairs[0] = ((-32768, -32768), (-32768, -32768))
            table = 0
        start = len(cycles)
        for k in range(32):
            if number == reset_block and k == 3:
                resets.add(len(cycles))
                cycles.append((1, 0, 0, 0, 0, 0))
                break
            cycles.append((0, 1, table, k, golden.pack(pairs[k][0]), golden.pack(pairs[k][1])))
        else:
            starts.append((start, table, pairs))

    expected = []
    for start, table, pairs in starts:
        for k in range(32):
            cycle = start + LATENCY + k
            if any(start <= reset < cycle for reset in resets):
                continue
            first = golden.multiply(pairs[k][0], tables[table][k])
            second = golden.multiply(pairs[k][1], tables[table][k + 32])
            expected.append((cycle, k, golden.pack(first), golden.pack(second)))
    words = [(golden.pack(tables[table][k + 32]) << 32) | golden.pack(tables[table][k])
             for table in range(2) for k in range(32)]
    return cycles, expected, words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    cycles, expected, words = build(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.hex", "w") as stream:
        for reset, valid, table, k, first, second in cycles:
            stream.write(f"{reset:01x}{valid:01x}{table:01x}{k:02x}{first:08x}{second:08x}\n")
    with open(args.out / "expect.hex", "w") as stream:
        for cycle, k, first, second in expected:
            stream.write(f"{cycle:04x}{k:02x}{first:08x}{second:08x}\n")
    with open(args.out / "coef.hex", "w") as stream:
        for word in words:
            stream.write(f"{word:016x}\n")
    with open(args.out / "config.txt", "w") as stream:
        stream.write(f"{len(cycles)} {len(expected)} {LATENCY}\n")
    print(f"coef_mult vectors: {len(cycles)} cycles, {len(expected)} output pairs, latency {LATENCY}")


if __name__ == "__main__":
    main()
