#!/usr/bin/env python3
"""Engine testbench vectors"""

import argparse
import math
import random
import sys
from pathlib import Path

# Take the expected beats from the reference model
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import cdpd_model  # noqa: E402

# Event bits of a block's info word. Bits 15:8 and 23:16 hold the versions of tables 0 and 1.
TABLE_BIT, FIRST_BIT, RESET_BIT, BIST_BIT, WRITE_BIT, WRITTEN_BIT = 1, 2, 4, 8, 16, 32


def random_table(rng):
    """Unit-magnitude phases with some zero bins and a few large values that saturate."""
    words = []
    for _ in range(64):
        choice = rng.random()
        if choice < 0.1:
            value = 0
        elif choice < 0.15:
            value = complex(rng.uniform(-2, 2), rng.uniform(-2, 2))
        else:
            angle = rng.uniform(-math.pi, math.pi)
            value = complex(math.cos(angle), math.sin(angle))
        words.append(cdpd_model.coefficient_word(complex(max(-2, min(1.99993, value.real)),
                                                         max(-2, min(1.99993, value.imag)))))
    return words


def pack(values, bits):
    """Pack (I, Q) pairs, pair p in bits [2*bits*p + 2*bits - 1 : 2*bits*p] as {Q, I}."""
    mask = (1 << bits) - 1
    return sum((((q & mask) << bits) | (i & mask)) << (2 * bits * p) for p, (i, q) in enumerate(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="output folder")
    parser.add_argument("--blocks", type=int, default=320)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Start with designed tables, then mix in random ones
    versions = [list(cdpd_model.design_coefficients(1280)), list(cdpd_model.design_coefficients(4000))]
    contents = [0, 1]
    active = 0
    info, blocks, expect = [], [], []

    # Blocks 0 to 19 of every 40 pick either table. Blocks 20 to 39 use the active table while
    # the other one is rewritten before block 30.
    for b in range(args.blocks):
        word = 0
        if b == 0 or (b > 10 and rng.random() < 0.02):
            word |= RESET_BIT | FIRST_BIT
        if b == args.blocks // 2:
            word |= BIST_BIT
            versions += [random_table(rng), random_table(rng)]
            contents = [len(versions) - 2, len(versions) - 1]
        if b % 40 == 20:
            active ^= 1
        if b % 40 == 30:
            word |= WRITE_BIT | (active ^ 1) * WRITTEN_BIT
            versions.append(random_table(rng))
            contents[active ^ 1] = len(versions) - 1
        table = rng.randint(0, 1) if b % 40 < 20 else active
        word |= table * TABLE_BIT

        samples = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(64)]
        if word & FIRST_BIT:
            samples[:16] = [(0, 0)] * 16
        real, imag = cdpd_model.engine_output([[i for i, _ in samples]], [[q for _, q in samples]],
                                              tuple(versions[contents[table]]))
        info.append(word | (contents[0] << 8) | (contents[1] << 16))
        blocks.append(pack(samples, 10))
        expect.append(pack(zip(real[0].tolist(), imag[0].tolist()), 8))

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "info.hex").write_text("".join(f"{w:08x}\n" for w in info))
    (args.out / "blocks.hex").write_text("".join(f"{w:0320x}\n" for w in blocks))
    (args.out / "expect.hex").write_text("".join(f"{w:0192x}\n" for w in expect))
    (args.out / "tables.hex").write_text("".join(f"{w:08x}\n" for table in versions for w in table))
    (args.out / "counts.hex").write_text(f"{args.blocks:08x}\n{len(versions):08x}\n")
    print(f"wrote {args.blocks} blocks and {len(versions)} tables to {args.out}")


if __name__ == "__main__":
    main()
