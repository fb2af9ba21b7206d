#!/usr/bin/env python3
"""Vectors for the cdpd_fft64 unit testbench

Writes a cycle-by-cycle stimulus (reset, valid, index, pair) and the expected output
pairs with the cycle in which each must appear. Blocks run back to back, with gaps of
one cycle and longer, and across a reset in mid-traffic. The data mixes random
full-scale words, engine-range samples and extreme patterns that drive every
saturation point.
"""

import argparse
import random
from pathlib import Path

import fft64_golden as golden


def pipeline_latency():
    """Six registered butterflies, two 3-stage twiddle multipliers, five commutators of span
    16, 8, 4, 2 and 1, each with an output register."""
    return 6 + 2 * 3 + (16 + 8 + 4 + 2 + 1) + 5


def block_patterns(rng, inverse):
    """Return a list of 64-sample blocks in natural order."""
    full = (-32768, 32767)
    blocks = []

    # Extremes
    blocks.append([(32767, 32767)] * 64)
    blocks.append([(-32768, -32768)] * 64)
    blocks.append([((32767, -32768)[n % 2], (-32768, 32767)[n % 2]) for n in range(64)])
    blocks.append([((32767, -32768)[(n >> 1) % 2], (32767, -32768)[n % 2]) for n in range(64)])
    blocks.append([(rng.choice(full), rng.choice(full)) for _ in range(64)])
    blocks.append([(-32768, 0)] + [(0, 0)] * 63)
    blocks.append([(0, 0)] * 64)

    # Forward difference of 32767 and -32768 at the first stage
    blocks.append([(32767, 32767)] * 32 + [(-32768, -32768)] * 32)

    # Random full scale, and the engine's input range
    for _ in range(10):
        blocks.append([(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)])
    for _ in range(6):
        blocks.append([(32 * rng.randint(-512, 511), 32 * rng.randint(-512, 511)) for _ in range(64)])

    # Large tones, which saturate the inverse transform
    for tone in (1, 5, 31):
        blocks.append([(16000 if (n * tone) % 64 < 32 else -16000, 0) for n in range(64)])
    rng.shuffle(blocks)
    return blocks


def build(inverse, seed):
    rng = random.Random(seed)
    blocks = block_patterns(rng, inverse)
    latency = pipeline_latency()

    # Gaps before each block; 0 means back to back
    gaps = [0, 0, 1, 0, 3, 0, 60, 0, 2, 0, 0, 17, 1, 0, 0, 90, 0, 5, 0, 0, 0, 1, 33, 0, 0, 8, 0, 0, 0]
    cycles = []
    starts = []
    resets = set()

    # Reset in mid-traffic: while block 12 is half loaded and block 11 is in the pipeline
    reset_block = 12
    for number, samples in enumerate(blocks):
        # The block after the reset starts in the first cycle after it
        gap = 0 if number == reset_block + 1 else gaps[number % len(gaps)]
        for _ in range(gap):
            cycles.append((0, 0, 0, 0, 0))
        start = len(cycles)
        for n in range(32):
            if number == reset_block and n == 20:
                for _ in range(2):
                    resets.add(len(cycles))
                    cycles.append((1, 0, 0, 0, 0))
                break
            cycles.append((0, 1, n, golden.pack(samples[n]), golden.pack(samples[n + 32])))
        else:
            starts.append((start, samples))

    # Expected outputs: slot i at start + latency + i, unless a reset fell in between
    expected = []
    for start, samples in starts:
        pairs = [(samples[n], samples[n + 32]) for n in range(32)]
        for slot, (k, first, second) in enumerate(golden.fft64_block(pairs, inverse)):
            cycle = start + latency + slot
            if any(start <= reset < cycle for reset in resets):
                continue
            expected.append((cycle, k, golden.pack(first), golden.pack(second)))
    return cycles, expected, latency


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--inverse", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    cycles, expected, latency = build(bool(args.inverse), args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.hex", "w") as stream:
        for reset, valid, index, first, second in cycles:
            stream.write(f"{reset:01x}{valid:01x}{index:02x}{first:08x}{second:08x}\n")
    with open(args.out / "expect.hex", "w") as stream:
        for cycle, k, first, second in expected:
            stream.write(f"{cycle:04x}{k:02x}{first:08x}{second:08x}\n")
    with open(args.out / "config.txt", "w") as stream:
        stream.write(f"{len(cycles)} {len(expected)} {latency}\n")
    kind = "ifft64" if args.inverse else "fft64"
    print(f"{kind} vectors: {len(cycles)} cycles, {len(expected)} output pairs, latency {latency}")


if __name__ == "__main__":
    main()
