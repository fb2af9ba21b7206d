#!/usr/bin/env python3
"""Vectors of the top-level smoke testbench

Runs the reference model with the given number of engines through two stream
segments, the first at the rate the engines carry and the second with random
gaps, with a table swap in the pause between them. Writes into the folder:

  config.hex  register writes before the stream, one {address, data} per line
  swap.hex    register writes in the pause
  stream.hex  one line per stream cycle, {valid, data}; a line of all F marks the pause
  expect.hex  dac_code of every valid output beat, in order
  counts.hex  output beats, dropped blocks, swap block and stream lines
"""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cdpd_model as model  # noqa: E402

SEGMENT_CYCLES = 900
PAUSE_MARK = "f" * 61


def field_beats(cycles, seed, engines, regular):
    """Valid flags and packed beats of an SSB field, engines beats in every 8 cycles on average."""
    rng = np.random.default_rng(seed)
    real, imag = model.ssb_field(12 * cycles, seed)
    if regular:
        valid = np.arange(cycles) % 8 < engines
    else:
        valid = rng.integers(0, 8, cycles) < engines
    beats = []
    position = 0
    for flag in valid:
        if flag:
            samples = [(int(real[position + s]), int(imag[position + s])) for s in range(12)]
            beats.append(model.pack_beat(samples))
            position += 12
        else:
            beats.append(0)
    return valid, beats


def write_all(lane, writes):
    for addr, data in writes:
        if lane.write(addr, data) != 'OKAY':
            raise SystemExit(f"model refused the write {addr:03x} = {data:08x}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: top_vectors.py FOLDER ENGINES")
    folder = Path(sys.argv[1])
    engines = int(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)

    # Tables: arcsine I and Q, then the 1,280 ps/nm table into the shadow table and a swap at block 0
    config = []
    for seg, word in enumerate(model.arcsine_table(0.6)):
        config.append((model.ARCSINE_I + 4 * seg, word))
    for seg, word in enumerate(model.identity_arcsine()):
        config.append((model.ARCSINE_Q + 4 * seg, word))
    for k, word in enumerate(model.design_coefficients(1280)):
        config.append((model.COEF + 4 * k, word))
    config.append((model.SWAP_INDEX, 0))
    config.append((model.ENGINE_ENABLE, (1 << engines) - 1))
    config.append((model.GAIN_TRIM, 230))
    config.append((model.BIAS_TRIM, 0x3F0))

    # The 4,000 ps/nm table goes into the other table in the pause, with a swap at the next block
    swap = [(model.COEF + 4 * k, word) for k, word in enumerate(model.design_coefficients(4000))]

    lane = model.Lane(engines)
    write_all(lane, config)
    lines = []
    valid, beats = field_beats(SEGMENT_CYCLES, 11, engines, True)
    for flag, beat in zip(valid, beats):
        lane.step(bool(flag), beat)
        lines.append(f"{int(flag):01x}{beat:060x}")
    lane.flush(600)
    swap.append((model.SWAP_INDEX, lane.read(model.BLOCK_INDEX)[0]))
    write_all(lane, swap)
    lines.append(PAUSE_MARK)
    valid, beats = field_beats(SEGMENT_CYCLES, 12, engines, False)
    for flag, beat in zip(valid, beats):
        lane.step(bool(flag), beat)
        lines.append(f"{int(flag):01x}{beat:060x}")
    lane.flush(600)

    (folder / "config.hex").write_text("".join(f"{addr:03x}{data:08x}\n" for addr, data in config))
    (folder / "swap.hex").write_text("".join(f"{addr:03x}{data:08x}\n" for addr, data in swap))
    (folder / "stream.hex").write_text("\n".join(lines) + "\n")
    (folder / "expect.hex").write_text("".join(f"{code:048x}\n" for code in lane.outputs))
    dropped = lane.read(model.DROP_COUNT)[0]
    counts = [len(lane.outputs), dropped, swap[-1][1], len(lines)]
    (folder / "counts.hex").write_text("".join(f"{count:08x}\n" for count in counts))
    print(f"{engines} engines, {len(lines) - 1} stream cycles, {len(lane.outputs)} output beats, {dropped} blocks dropped")


if __name__ == "__main__":
    main()
