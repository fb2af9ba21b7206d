#!/usr/bin/env python3
"""Vectors for the cdpd_reorder unit testbench

Writes pair words in the FFT's output order (bin k = bitrev5(slot)), blocks back to
back and with gaps, with a reset in mid-traffic, and the expected words in natural k
with the cycle in which each must leave the SRAM.
"""

import argparse
import random
from pathlib import Path

import fft64_golden as golden


def reorder_latency():
    """Word bitrev5(s) is written in cycle s; reads start one cycle after the latest word."""
    delay = max(slot - golden.bitrev(slot, 5) for slot in range(32)) + 1
    return delay + 1


def build(seed):
    rng = random.Random(seed)
    latency = reorder_latency()
    gaps = [0, 0, 0, 1, 0, 7, 0, 0, 45, 0, 2, 0, 0, 0, 23, 0, 1, 1, 0, 70, 0, 0, 0]
    cycles = []
    starts = []
    resets = set()
    reset_block = 11
    for number in range(40):
        # The block after the reset starts in the first cycle after it
        gap = 0 if number == reset_block + 1 else gaps[number % len(gaps)]
        for _ in range(gap):
            cycles.append((0, 0, 0, 0, 0))
        start = len(cycles)
        words = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(32)]
        for slot in range(32):
            if number == reset_block and slot == 10:
                resets.add(len(cycles))
                cycles.append((1, 0, 0, 0, 0))
                break
            k = golden.bitrev(slot, 5)
            cycles.append((0, 1, k, words[k][0], words[k][1]))
        else:
            starts.append((start, words))

    expected = []
    for start, words in starts:
        for k in range(32):
            cycle = start + latency + k
            if any(start <= reset < cycle for reset in resets):
                continue
            expected.append((cycle, k, words[k][0], words[k][1]))
    return cycles, expected, latency


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    cycles, expected, latency = build(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.hex", "w") as stream:
        for reset, valid, k, first, second in cycles:
            stream.write(f"{reset:01x}{valid:01x}{k:02x}{first:08x}{second:08x}\n")
    with open(args.out / "expect.hex", "w") as stream:
        for cycle, k, first, second in expected:
            stream.write(f"{cycle:04x}{k:02x}{first:08x}{second:08x}\n")
    with open(args.out / "config.txt", "w") as stream:
        stream.write(f"{len(cycles)} {len(expected)} {latency}\n")
    print(f"reorder vectors: {len(cycles)} cycles, {len(expected)} output pairs, latency {latency}")


if __name__ == "__main__":
    main()
