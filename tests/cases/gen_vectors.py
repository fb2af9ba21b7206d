#!/usr/bin/env python3
"""Testbench vector generator"""

import argparse
import os
import random
import sys
from pathlib import Path

# Keep numpy on one thread, since the tables are small
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cdpd_coefficients  # noqa: E402
import cdpd_model as model  # noqa: E402

# Register map
ID = 0x000
CAPABILITY = 0x004
ENGINE_ENABLE = 0x010
ENGINE_PARKED = 0x014
STATUS = 0x018
DROP_COUNT = 0x01C
BLOCK_INDEX = 0x020
SWAP_INDEX = 0x024
SWAP_TAKEN = 0x028
BIST_START = 0x030
BIST_STATUS = 0x034
LOOP_CONTROL = 0x040
LOOP_TARGET = 0x044
GAIN_TRIM = 0x048
BIAS_TRIM = 0x04C
MON_LAST = 0x050
ARCSINE_I = 0x100
COEF = 0x400

ENGINE_COUNTS = (6, 7, 8)
CD_TABLE_A = 1280
CD_TABLE_B = 4000
ARCSINE_SWING_I = 0.6
ARCSINE_SWING_Q = 0.5

# Trims of the loop run's last segment; the gain sets every bit of the lowest partial product
FROZEN_GAIN = 0x16F
FROZEN_BIAS = -77

# Trims, targets and readings that drive the loop into both limits of each trim
CLAMP_GAIN = 1020
CLAMP_BIAS = 500
CLAMP_MEAN_TARGET = 1000
CLAMP_AC_TARGET = 100
CLAMP_READINGS = (200, 4000)

# Loop settings and readings of a freeze that meets a reading, with mon_delay 0 since the lane is idle
LATE_FREEZE_CONTROL = (4 << 8) | (4 << 4)
LATE_FREEZE_MEAN_TARGET = 2048
LATE_FREEZE_AC_TARGET = 512
LATE_FREEZE_READINGS = (2204, 3776, 199, 3000)

# Engines of the last segment of the gaps run
TAIL_MASK = 0x3C

# First output beat after which the core_reset run's last segment is cut by a reset
BURST_RESET_BEAT = 12

# Bench timing that the model has to cover
FLUSH_CYCLES = 400
POLL_LIMIT = 4000
MONITOR_INTERVAL = 8


class GenError(Exception):
    pass


def bits32(value):
    return value & 0xFFFFFFFF


def signed10(value):
    return bits32(value) & 0x3FF


def from_signed10(value):
    value &= 0x3FF
    return value - 1024 if value & 0x200 else value


class Recorder:
    """Drives one lane of the model and records what the bench must replay."""

    def __init__(self, engines):
        self.engines = engines
        self.lane = model.Lane(engines)
        self.streams = {}
        self.expects = {}
        self.params = {}
        self.tables = {}
        self.stream_name = "stream"
        self.expect_base = 0
        self.cycle = 0

    # Stream
    def beat(self, valid, data):
        data = data if valid else 0
        self.lane.step(bool(valid), data)
        self.streams.setdefault(self.stream_name, []).append((1 if valid else 0, data))
        self.cycle += 1

    def gap(self, cycles):
        for _ in range(cycles):
            self.lane.step(False, 0)
            self.cycle += 1

    def flush(self):
        self.lane.flush(FLUSH_CYCLES)
        self.cycle += FLUSH_CYCLES

    def output_count(self):
        return len(self.lane.outputs) - self.expect_base

    def close_expect(self, name):
        self.expects[name] = list(self.lane.outputs[self.expect_base:])
        self.expect_base = len(self.lane.outputs)

    # Registers
    def write(self, addr, data, strb=0xF, expect="OKAY"):
        resp = self.lane.write(addr, bits32(data), strb)
        if expect is not None and resp != expect:
            raise GenError(f"model write 0x{addr:03x} <- 0x{bits32(data):08x} gave {resp}, bench expects {expect}")
        return resp

    def read(self, addr, expect="OKAY"):
        data, resp = self.lane.read(addr)
        if expect is not None and resp != expect:
            raise GenError(f"model read 0x{addr:03x} gave {resp}, bench expects {expect}")
        return data

    def poll(self, addr, mask, value):
        for _ in range(POLL_LIMIT):
            if self.read(addr) & mask == value:
                return
            self.gap(1)
        raise GenError(f"model register 0x{addr:03x} never reached 0x{value:x} under mask 0x{mask:x}")

    def param(self, key, value):
        self.params[key] = int(value)


# Stream data
class RandomBeats:
    """Full-scale uniform samples, every code equally likely"""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def __call__(self):
        return self.rng.getrandbits(240)


class FieldBeats:
    """Single-sideband field with carrier, from the model's field generator"""

    def __init__(self, seed, beats):
        real, imag = cdpd_coefficients.ssb_field(12 * beats, seed)
        self.beats = [model.pack_beat(list(zip(real[12 * b:12 * b + 12].tolist(), imag[12 * b:12 * b + 12].tolist())))
                      for b in range(beats)]
        self.next = 0

    def __call__(self):
        data = self.beats[self.next % len(self.beats)]
        self.next += 1
        return data


# Valid patterns
def paced_valid(cycles, per_eight):
    return [1 if i % 8 < per_eight else 0 for i in range(cycles)]


def gapped_valid(rng, cycles, probability, window=32, limit=20, long_gap_chance=0.0):
    """Random gaps, never more than limit valid beats in any window of cycles."""
    valid = []
    while len(valid) < cycles:
        if long_gap_chance and rng.random() < long_gap_chance:
            valid.extend([0] * rng.randint(65, 140))
            continue
        recent = sum(valid[-(window - 1):])
        valid.append(1 if rng.random() < probability and recent < limit else 0)
    return valid[:cycles]


def mid_block_position(valid, start, beats_in_block):
    """First cycle at or after start where the block being loaded holds beats_in_block beats."""
    count = sum(valid[:start])
    for i in range(start, len(valid)):
        if (count + 2) % 4 == beats_in_block and (count + 2) // 4 >= 1 and valid[i - 1]:
            return i
        count += valid[i]
    raise GenError("no mid-block position found")


# Tables
def tables():
    coef_a = [bits32(v) for v in model.design_coefficients(CD_TABLE_A)]
    coef_b = [bits32(v) for v in model.design_coefficients(CD_TABLE_B)]
    arcsine = [bits32(v) for v in model.arcsine_table(ARCSINE_SWING_I)] + [bits32(v) for v in model.arcsine_table(ARCSINE_SWING_Q)]
    for name, values, length in (("coef", coef_a, 64), ("coef_b", coef_b, 64), ("arcsine", arcsine, 32)):
        if len(values) != length:
            raise GenError(f"{name} has {len(values)} values, expected {length}")
    return coef_a, coef_b, arcsine


def random_arcsine(rng):
    """Segments near the identity with random base offsets and slopes"""
    words = []
    for seg in range(32):
        base = 16 * (seg % 16) - 128 + rng.randint(-24, 24)
        words.append(bits32(model.arcsine_word(base, rng.randint(4, 40))))
    return words


def random_coefficients(rng):
    """Both halves of every word, each component within +-1.0"""
    return [bits32(((rng.randint(-16384, 16383) & 0xFFFF) << 16) | (rng.randint(-16384, 16383) & 0xFFFF))
            for _ in range(64)]


def load_coef(rec, coef):
    for k, value in enumerate(coef):
        rec.write(COEF + 4 * k, value)


def configure(rec, mask, coef, arcsine):
    """Tables, swap to the loaded table at the next block, engine mask (bench task configure)."""
    for seg, value in enumerate(arcsine):
        rec.write(ARCSINE_I + 4 * seg, value)
    load_coef(rec, coef)
    rec.write(SWAP_INDEX, rec.read(BLOCK_INDEX))
    rec.write(ENGINE_ENABLE, mask)


def drive(rec, valid, source, start=0, stop=None):
    stop = len(valid) if stop is None else stop
    for i in range(start, stop):
        rec.beat(valid[i], source() if valid[i] else 0)


def check_no_drops(rec, run):
    drops = rec.read(DROP_COUNT)
    if drops:
        raise GenError(f"{run}: the model dropped {drops} blocks with {rec.engines} engines")


# Runs
def run_workload(rec, tabs):
    coef, _, arcsine = tabs
    beats = 1600
    source = FieldBeats(101, beats)
    configure(rec, 0xFF, coef, arcsine)

    # Write valid beats only, which the bench spaces to NUM_ENGINES of every 8 cycles
    valid = paced_valid(beats * 8 // rec.engines + 8, rec.engines)
    sent = 0
    for v in valid:
        if sent == beats:
            break
        if v:
            rec.beat(1, source())
            sent += 1
        else:
            rec.lane.step(False, 0)
    rec.flush()
    check_no_drops(rec, "workload")
    rec.close_expect("expect")
    rec.param("latency_block", 60)
    rec.param("rate_from_beat", 400)
    rec.param("rate_to_beat", 1400)
    rec.param("block_index", rec.read(BLOCK_INDEX))


def run_half_load(rec, tabs):
    coef, _, arcsine = tabs
    source = FieldBeats(202, 1200)
    configure(rec, 0x0F, coef, arcsine)
    valid = [1 - (i % 2) for i in range(2400)]
    drive(rec, valid, source)
    rec.flush()
    check_no_drops(rec, "half_load")
    rec.close_expect("expect")
    rec.param("mask", 0x0F)
    rec.param("block_index", rec.read(BLOCK_INDEX))


def run_idle(rec, tabs):
    coef, _, arcsine = tabs
    configure(rec, 0xFF, coef, arcsine)
    rec.gap(2000)
    if rec.lane.outputs:
        raise GenError("idle: the model produced output without input")
    rec.close_expect("expect")
    rec.param("idle_cycles", 2000)


def run_gaps(rec, tabs):
    coef, _, arcsine = tabs
    rng = random.Random(303)
    source = RandomBeats(303)
    configure(rec, 0xFF, coef, arcsine)
    valid = gapped_valid(rng, 3000, 0.62, long_gap_chance=0.004)
    drive(rec, valid, source)
    rec.flush()

    # Engines 2 to 5 at their full rate, where engine 5 often holds the oldest
    # commit and engine 2 the next oldest
    rec.param("pause", len(valid))
    rec.param("tail_mask", TAIL_MASK)
    rec.write(ENGINE_ENABLE, TAIL_MASK)
    drive(rec, [1 - (i % 2) for i in range(800)], source)
    rec.flush()
    check_no_drops(rec, "gaps")
    rec.close_expect("expect")
    rec.param("block_index", rec.read(BLOCK_INDEX))


def run_swap(rec, tabs):
    coef_a, _, arcsine = tabs
    rng = random.Random(404)
    source = RandomBeats(404)

    # Table B has random coefficients in both halves, so that every product bit moves
    coef_b = rec.tables["coef_random"] = random_coefficients(random.Random(405))
    configure(rec, 0xFF, coef_a, arcsine)
    valid = gapped_valid(rng, 2400, 0.6)
    pause_1 = mid_block_position(valid, 700, 3)
    pause_2 = mid_block_position(valid, 1500, 2)
    rec.param("pause_1", pause_1)
    rec.param("pause_2", pause_2)

    # Table B behind a swap index already passed
    drive(rec, valid, source, 0, pause_1)
    rec.gap(FLUSH_CYCLES)
    rec.poll(STATUS, 0x4, 0)
    load_coef(rec, coef_b)
    index_1 = rec.read(BLOCK_INDEX)
    rec.param("block_index_1", index_1)
    rec.param("swap_back", 3)
    rec.write(SWAP_INDEX, index_1 - 3)
    rec.write(COEF + 4 * 5, 0, expect="SLVERR")
    rec.write(SWAP_INDEX, index_1 + 100, expect="SLVERR")

    # Table A again behind a future index
    drive(rec, valid, source, pause_1, pause_2)
    rec.gap(FLUSH_CYCLES)
    if rec.read(SWAP_TAKEN) != index_1:
        raise GenError("swap: the past index did not take effect at the next block")
    rec.poll(STATUS, 0x4, 0)
    index_2 = rec.read(BLOCK_INDEX)
    rec.param("block_index_2", index_2)
    rec.param("swap_ahead", 5)
    rec.write(SWAP_INDEX, index_2 + 5)
    rec.write(COEF + 4 * 9, 0x12345678, expect="SLVERR")
    drive(rec, valid, source, pause_2)
    rec.flush()
    if rec.read(SWAP_TAKEN) != index_2 + 5:
        raise GenError("swap: the future index did not take effect at its block")
    check_no_drops(rec, "swap")
    rec.close_expect("expect")


def run_park(rec, tabs):
    coef, _, arcsine = tabs
    source = RandomBeats(505)
    full = (1 << rec.engines) - 1
    configure(rec, 0xFF, coef, arcsine)
    valid = [1 - (i % 2) for i in range(2400)]
    stop = mid_block_position(valid, 500, 1)
    park_at = 900
    unpark_at = 1700
    rec.param("stop", stop)
    rec.param("park_engine", 2)
    rec.param("park_at", park_at)
    rec.param("unpark_at", unpark_at)
    drive(rec, valid, source, 0, stop)

    # Park every engine in turn while two hold incomplete blocks. The engine with
    # beats 0 to 3 goes first, so that its abort comes while the other still waits
    # for beat 5. This comes before any mask change in traffic, which would move
    # the dealing of the bench away from the model's.
    open_blocks = sorted((block.index, engine) for engine, block in enumerate(rec.lane.loading) if block is not None)
    if len(open_blocks) != 2:
        raise GenError(f"park: {len(open_blocks)} incomplete blocks at the stop instead of two")
    park_first = open_blocks[1][1]
    rec.param("park_first", park_first)
    rec.gap(300)
    mask = full
    aborted = 0
    for step in range(rec.engines):
        engine = (park_first + step) % rec.engines
        before = rec.read(DROP_COUNT)
        mask &= ~(1 << engine)
        rec.write(ENGINE_ENABLE, mask)
        rec.poll(ENGINE_PARKED, 1 << engine, 1 << engine)
        if rec.read(DROP_COUNT) != before:
            aborted |= 1 << engine
    if aborted != sum(1 << engine for _, engine in open_blocks) or rec.read(STATUS) & 1:
        raise GenError(f"park: aborts on engines 0x{aborted:02x} instead of the two open blocks, or the overrun bit is set")
    rec.param("park_aborted", aborted)
    rec.param("drop_count", rec.read(DROP_COUNT))
    rec.write(ENGINE_ENABLE, full)

    # Park and unpark engine 2 in traffic
    drive(rec, valid, source, stop, park_at)
    rec.write(ENGINE_ENABLE, full & ~(1 << 2))
    drive(rec, valid, source, park_at, unpark_at)
    rec.write(ENGINE_ENABLE, full)
    drive(rec, valid, source, unpark_at, len(valid))
    rec.flush()
    if rec.read(DROP_COUNT) != len(open_blocks):
        raise GenError("park: the model dropped blocks in traffic")
    rec.param("main_end", len(valid))
    rec.param("main_beats", rec.output_count())

    # Reload the shadow table and arm a swap at the block whose first beat ends the
    # next segment. That beat is beat 4 of the block before, so the swap leaves the
    # block before it open, and one write parks both open blocks.
    tail = valid + [1 - (i % 2) for i in range(800)]
    stop_2 = mid_block_position(tail, len(valid) + 200, 1)
    last_beat = sum(tail[:stop_2]) - 1
    swap_block = (last_beat + 2) // 4
    rec.param("stop_2", stop_2)
    rec.param("swap_block", swap_block)
    rec.poll(STATUS, 0x4, 0)
    load_coef(rec, coef)
    rec.write(SWAP_INDEX, swap_block)
    drive(rec, tail, source, len(valid), stop_2)
    open_at_stop = sorted(block.index for block in rec.lane.loading if block is not None)
    if open_at_stop != [swap_block - 1, swap_block]:
        raise GenError(f"park: blocks {open_at_stop} open at the second stop instead of the swap block and the one before")
    rec.gap(300)
    rec.write(ENGINE_ENABLE, 0)
    rec.poll(ENGINE_PARKED, full, full)
    if rec.read(DROP_COUNT) != 4 or rec.read(SWAP_TAKEN) != swap_block or rec.read(STATUS) != 0:
        raise GenError("park: the second stop did not abort both blocks and take the swap")
    rec.write(ENGINE_ENABLE, full)
    drive(rec, tail, source, stop_2)
    rec.flush()
    rec.param("drop_count_2", rec.read(DROP_COUNT))
    rec.close_expect("expect")


def run_overrun(rec, tabs):
    coef, _, arcsine = tabs
    source = RandomBeats(606)

    # Beats before any engine is enabled. Blocks 0 to 3 are dropped at their first
    # beat, block 0 at the first beat after the reset, and the next block starts with
    # the first beat after the prefix.
    prefix = 14
    drive(rec, [1] * prefix, source)
    if not rec.read(STATUS) & 1:
        raise GenError("overrun: beats with no engine enabled did not set the overrun bit")
    rec.param("prefix", prefix)
    rec.param("prefix_drops", rec.read(DROP_COUNT))
    rec.param("prefix_blocks", rec.read(BLOCK_INDEX))
    rec.write(STATUS, 1)
    configure(rec, 0x7F, coef, arcsine)
    valid = [1] * 1200
    drive(rec, valid, source)
    rec.flush()
    rec.close_expect("expect")
    blocks = (sum(valid) - 2) // 4
    rec.param("mask", 0x7F)
    rec.param("blocks", blocks)
    rec.param("drop_count", rec.read(DROP_COUNT))
    if not rec.read(STATUS) & 1 or rec.read(DROP_COUNT) == 0:
        raise GenError("overrun: the model shows no overrun")


def run_core_reset(rec, tabs):
    coef_a, coef_b, arcsine = tabs
    rng = random.Random(707)
    source = RandomBeats(707)
    configure(rec, 0xFF, coef_a, arcsine)
    rec.write(GAIN_TRIM, 280)
    rec.write(BIAS_TRIM, signed10(-24))
    reset_at = 600
    reset_cycles = 20
    valid = gapped_valid(rng, reset_at + reset_cycles + 40, 0.6)
    rec.param("reset_at", reset_at)
    rec.param("reset_cycles", reset_cycles)

    # Outputs before the reset are a prefix of the uninterrupted lane
    rec.stream_name = "stream_a"
    drive(rec, valid, source)
    rec.flush()
    rec.close_expect("expect_a")
    prefix = Recorder(rec.engines)
    configure(prefix, 0xFF, coef_a, arcsine)
    prefix.write(GAIN_TRIM, 280)
    prefix.write(BIAS_TRIM, signed10(-24))
    for v, data in rec.streams["stream_a"][:reset_at - 260]:
        prefix.beat(v, data)
    prefix.flush()
    rec.param("min_beats_a", len(prefix.lane.outputs))

    # Reconfigure with table B after the reset
    rec.lane.reset_core()
    rec.lane.reset_axi()
    if rec.read(GAIN_TRIM) != 256 or rec.read(ENGINE_ENABLE) != 0:
        raise GenError("core_reset: the model kept settings through a core reset")
    rec.write(LOOP_TARGET, 0x01230456)
    configure(rec, 0xFF, coef_b, arcsine)
    rec.stream_name = "stream_b"
    drive(rec, gapped_valid(rng, 600, 0.6), source)
    rec.flush()
    check_no_drops(rec, "core_reset")
    rec.close_expect("expect_b")

    # Short segment replayed after each of several resets that land in output
    # bursts; table B is still in table 1, so a swap at block 0 is enough
    rec.lane.reset_core()
    rec.write(SWAP_INDEX, 0)
    rec.write(ENGINE_ENABLE, 0xFF)
    rec.stream_name = "stream_c"
    drive(rec, paced_valid(200, 6), source)
    rec.flush()
    check_no_drops(rec, "core_reset")
    rec.close_expect("expect_c")
    rec.param("burst_reset_beat", BURST_RESET_BEAT)
    if rec.read(SWAP_TAKEN) != 0 or len(rec.expects["expect_c"]) < BURST_RESET_BEAT + 4 * (rec.engines + 1) + 16:
        raise GenError("core_reset: the replayed segment is too short for its resets")
    rec.lane.reset_core()


def run_axi_reset(rec, tabs):
    coef, _, arcsine = tabs
    rng = random.Random(808)
    source = RandomBeats(808)
    configure(rec, 0xFF, coef, arcsine)
    valid = gapped_valid(rng, 1500, 0.6)
    first = 400
    second = 900
    rec.param("reset_1", first)
    rec.param("reset_2", second)
    rec.param("reading", 0x5A5)
    drive(rec, valid, source, 0, first)
    rec.lane.monitor(0x5A5)
    rec.lane.reset_axi()
    drive(rec, valid, source, first, second)
    rec.lane.reset_axi()
    drive(rec, valid, source, second)

    # Clear the mask while the last blocks are in flight
    rec.write(ENGINE_ENABLE, 0)
    rec.flush()
    if rec.read(MON_LAST) != 0x5A5:
        raise GenError("axi_reset: the model lost the monitor reading")
    if rec.read(ENGINE_PARKED) != (1 << rec.engines) - 1:
        raise GenError("axi_reset: the model has engines in flight after the flush")
    rec.param("drop_count", rec.read(DROP_COUNT))
    rec.close_expect("expect")


def run_bist(rec, tabs):
    coef, _, arcsine = tabs
    source = RandomBeats(909)
    full = (1 << rec.engines) - 1
    engine = 1
    configure(rec, 0xFF, coef, arcsine)
    valid = [1 - (i % 2) for i in range(3200)]
    park_at = 200
    pause_1 = 2400
    pause_2 = 2600
    rec.param("bist_engine", engine)
    rec.param("park_at", park_at)
    rec.param("pause_1", pause_1)
    rec.param("pause_2", pause_2)

    # BIST on a parked engine while the others stream
    drive(rec, valid, source, 0, park_at)
    rec.write(ENGINE_ENABLE, full & ~(1 << engine))
    drive(rec, valid, source, park_at, 800)
    rec.poll(ENGINE_PARKED, 1 << engine, 1 << engine)
    rec.write(BIST_START, 1 << 0, expect="SLVERR")
    rec.write(BIST_START, 0x3, expect="SLVERR")
    rec.write(BIST_START, 1 << engine)
    rec.write(BIST_START, 1 << engine, expect="SLVERR")
    drive(rec, valid, source, 800, 1600)
    rec.poll(BIST_STATUS, 1 << engine, 1 << engine)
    if rec.read(BIST_STATUS) & (0x100 << engine):
        raise GenError("bist: the model reports a BIST failure")

    # BIST again on the same engine, while its done bit is still set
    rec.write(BIST_START, 1 << engine)
    rec.write(BIST_START, 1 << engine, expect="SLVERR")
    if rec.read(BIST_STATUS) & (1 << engine):
        raise GenError("bist: the done bit stayed set at the second start")
    drive(rec, valid, source, 1600, pause_1)
    rec.poll(BIST_STATUS, 1 << engine, 1 << engine)
    if rec.read(BIST_STATUS) & (0x100 << engine):
        raise GenError("bist: the model reports a failure of the second run")

    # Reload both tables through a swap, then unpark
    rec.gap(FLUSH_CYCLES)
    rec.poll(STATUS, 0x4, 0)
    load_coef(rec, coef)
    index = rec.read(BLOCK_INDEX)
    rec.write(SWAP_INDEX, index)
    drive(rec, valid, source, pause_1, pause_2)
    rec.gap(FLUSH_CYCLES)
    rec.poll(STATUS, 0x4, 0)
    load_coef(rec, coef)
    rec.write(ENGINE_ENABLE, full)
    drive(rec, valid, source, pause_2)
    rec.flush()
    if rec.read(SWAP_TAKEN) != index:
        raise GenError("bist: the reload swap did not take effect")
    check_no_drops(rec, "bist")
    rec.close_expect("expect")


def monitor_reading(code, count):
    """Photodiode model: the reading follows rail I of pair 0, with a small dither."""
    return min(4095, max(0, 2048 + 8 * ((code & 0xFF) - 128) + (count & 3)))


class LoopDriver:
    """Closed loop of the model lane and the photodiode model of the bench."""

    def __init__(self, rec):
        self.rec = rec
        self.count = 0
        self.code = 0x80
        self.last = None
        self.enabled = True
        self.readings = []

    def step(self, valid, data, record=True):
        outputs = len(self.rec.lane.outputs)
        if record:
            self.rec.beat(valid, data)
        else:
            self.rec.gap(1)
        if len(self.rec.lane.outputs) > outputs:
            self.code = self.rec.lane.outputs[-1] & 0xFF
        else:
            self.code = 0x80
        if self.enabled and self.rec.cycle % MONITOR_INTERVAL == 0:
            self.last = monitor_reading(self.code, self.count)
            self.readings.append(self.last)
            self.rec.lane.monitor(self.last)
            self.count += 1

    def drive(self, valid, source, start, stop):
        for i in range(start, stop):
            self.step(valid[i], source() if valid[i] else 0)

    def idle(self, cycles):
        for _ in range(cycles):
            self.step(0, 0, record=False)


def trims(rec):
    return rec.read(GAIN_TRIM), from_signed10(rec.read(BIAS_TRIM))


def trim_bounds(start, end, name):
    """Accept a move in the model's direction, from a third of its size to twice it"""
    move = end - start
    if abs(move) < 16:
        raise GenError(f"loop: the model moves {name} by only {move}, too little to check")
    low, high = sorted((start + move // 3, start + 2 * move))
    return low, high


def run_loop(rec, tabs):
    coef, _, arcsine = tabs
    rng = random.Random(1010)
    source = FieldBeats(1010, 2600)
    configure(rec, 0xFF, coef, arcsine)
    valid = gapped_valid(rng, 4200, 0.6)
    s1, s2, s3 = 500, 2100, 3700
    for key, value in (("segment_1", s1), ("segment_2", s2), ("segment_3", s3)):
        rec.param(key, value)
    loop = LoopDriver(rec)

    # Frozen: readings reach MON_LAST only
    loop.drive(valid, source, 0, s1)
    loop.idle(FLUSH_CYCLES)
    loop.enabled = False
    loop.idle(32)
    if trims(rec) != (256, 0):
        raise GenError("loop: frozen trims moved")
    if rec.read(MON_LAST) != loop.last:
        raise GenError("loop: MON_LAST is not the last reading")
    checked_1 = rec.output_count()

    # Targets from the readings of the frozen segment
    readings = loop.readings
    mean = sum(readings) / len(readings)
    ac = sum(abs(r - mean) for r in readings) / len(readings)
    mean_target = int(round(mean + 96))
    ac_target = int(round(ac * 2.0))
    loop_control = (128 << 16) | (7 << 8) | (7 << 4)
    rec.param("mean_target", mean_target)
    rec.param("ac_target", ac_target)
    rec.param("loop_control", loop_control)
    rec.write(LOOP_TARGET, (ac_target << 16) | mean_target)
    rec.write(LOOP_CONTROL, loop_control)

    # Unfrozen: the bias moves toward its target
    loop.enabled = True
    loop.drive(valid, source, s1, s2)
    loop.idle(FLUSH_CYCLES)
    gain_2, bias_2 = trims(rec)

    # Idle: trims hold although readings arrive
    loop.idle(1000)
    if trims(rec) != (gain_2, bias_2):
        raise GenError("loop: trims moved while idle")
    rec.write(GAIN_TRIM, 256)
    rec.write(BIAS_TRIM, 0)

    # Traffic again: trims hold for mon_delay, then move from the written values
    loop.drive(valid, source, s2, s3)
    loop.idle(FLUSH_CYCLES)
    gain_3, bias_3 = trims(rec)
    rec.write(LOOP_CONTROL, loop_control | 1)
    rec.write(GAIN_TRIM, FROZEN_GAIN)
    rec.write(BIAS_TRIM, signed10(FROZEN_BIAS))
    checked_4 = rec.output_count()

    # Frozen with written trims, an odd gain and random segment tables
    rec.tables["arcsine_b"] = random_arcsine(random.Random(1011))
    for seg, value in enumerate(rec.tables["arcsine_b"]):
        rec.write(ARCSINE_I + 4 * seg, value)
    loop.drive(valid, source, s3, len(valid))
    loop.idle(FLUSH_CYCLES)
    if trims(rec) != (FROZEN_GAIN, FROZEN_BIAS):
        raise GenError("loop: written trims did not hold while frozen")
    rec.close_expect("expect")

    # Drive both trims into their limits with unit shifts and no activity delay: the
    # first reading takes gain and bias above their ranges, the second below them
    rec.write(LOOP_CONTROL, 1)
    rec.write(LOOP_TARGET, (CLAMP_AC_TARGET << 16) | CLAMP_MEAN_TARGET)
    rec.write(GAIN_TRIM, CLAMP_GAIN)
    rec.write(BIAS_TRIM, signed10(CLAMP_BIAS))
    rec.write(LOOP_CONTROL, 0)
    expected = []
    for number, reading in enumerate(CLAMP_READINGS):
        rec.lane.monitor(reading)
        rec.gap(32)
        gain, bias = trims(rec)
        rec.param(f"clamp_reading_{number}", reading)
        rec.param(f"clamp_gain_{number}", gain)
        rec.param(f"clamp_bias_{number}", bias)
        expected.append((gain, bias))
    if expected != [(1023, 511), (0, -512)]:
        raise GenError(f"loop: the clamp readings give trims {expected} instead of both limits")
    for key, value in (("clamp_gain", CLAMP_GAIN), ("clamp_bias", CLAMP_BIAS),
                       ("clamp_mean_target", CLAMP_MEAN_TARGET), ("clamp_ac_target", CLAMP_AC_TARGET)):
        rec.param(key, value)
    late_freeze(rec)
    rec.param("frozen_gain", FROZEN_GAIN)
    rec.param("frozen_bias", FROZEN_BIAS)
    rec.param("skip_from", checked_1)
    rec.param("skip_to", checked_4)

    # Bounds that the bench applies around the model's closed-loop moves
    print(f"    loop with {rec.engines} engines: targets {mean_target}, {ac_target}; "
          f"segment 2 gain {gain_2} bias {bias_2}; segment 3 gain {gain_3} bias {bias_3}")
    for key, start, end in (("bias_2", 0, bias_2), ("gain_3", 256, gain_3), ("bias_3", 0, bias_3)):
        low, high = trim_bounds(start, end, key)
        rec.param(f"{key}_min", low)
        rec.param(f"{key}_max", high)


def late_freeze_start(rec):
    """Unfreeze the loop from the default trims and take the two readings that load and move the mean"""
    rec.write(LOOP_CONTROL, LATE_FREEZE_CONTROL | 1)
    rec.write(LOOP_TARGET, (LATE_FREEZE_AC_TARGET << 16) | LATE_FREEZE_MEAN_TARGET)
    rec.write(GAIN_TRIM, 256)
    rec.write(BIAS_TRIM, 0)
    rec.write(LOOP_CONTROL, LATE_FREEZE_CONTROL)
    moves = []
    for reading in LATE_FREEZE_READINGS[:2]:
        rec.lane.monitor(reading)
        rec.gap(32)
        moves.append(trims(rec))
    return moves


def late_freeze(rec):
    rec.param("late_freeze_control", LATE_FREEZE_CONTROL)
    rec.param("late_freeze_mean_target", LATE_FREEZE_MEAN_TARGET)
    rec.param("late_freeze_ac_target", LATE_FREEZE_AC_TARGET)
    for number, reading in enumerate(LATE_FREEZE_READINGS):
        rec.param(f"late_freeze_reading_{number}", reading)

    # Trims after the readings that load and move the mean
    moves = late_freeze_start(rec)
    for number, (gain, bias) in enumerate(moves):
        rec.param(f"late_freeze_gain_{number}", gain)
        rec.param(f"late_freeze_bias_{number}", bias)
    settled = rec.lane.loop_state()

    # The bench takes the freeze write one AXI cycle before the third reading. The reading
    # has then read the freeze bit and is integrated as usual, so the model takes it first.
    reading = LATE_FREEZE_READINGS[2]
    rec.lane.monitor(reading)
    rec.write(LOOP_CONTROL, LATE_FREEZE_CONTROL | 1)
    rec.gap(32)
    gain, bias = trims(rec)
    zero_ac_gain = (settled["gain_acc"] + LATE_FREEZE_AC_TARGET) >> ((LATE_FREEZE_CONTROL >> 8) & 0xF)
    if rec.lane.loop_state()["mean"] == reading << 4 or gain == zero_ac_gain:
        raise GenError("loop: the reading before the freeze does not tell an updated mean from a loaded one")
    rec.param("late_freeze_gain_2", gain)
    rec.param("late_freeze_bias_2", bias)

    # The first reading after the unfreeze loads the mean again
    rec.write(LOOP_CONTROL, LATE_FREEZE_CONTROL)
    rec.lane.monitor(LATE_FREEZE_READINGS[3])
    rec.gap(32)
    if rec.lane.loop_state()["mean"] != LATE_FREEZE_READINGS[3] << 4:
        raise GenError("loop: the first reading after the unfreeze did not load the mean")
    gain, bias = trims(rec)
    rec.param("late_freeze_gain_3", gain)
    rec.param("late_freeze_bias_3", bias)

    # A freeze taken two AXI cycles before the third reading stops it, and the trims hold
    if late_freeze_start(rec) != moves:
        raise GenError("loop: the readings after the unfreeze do not repeat")
    rec.write(LOOP_CONTROL, LATE_FREEZE_CONTROL | 1)
    rec.lane.monitor(reading)
    rec.gap(32)
    if trims(rec) != moves[1]:
        raise GenError("loop: a reading after the freeze moved the trims")


def run_registers(rec, tabs):
    # Reset values that the bench checks, held against the model
    resets = {
        ID: 0x43445044,
        CAPABILITY: rec.engines | (12 << 8) | (64 << 16),
        ENGINE_ENABLE: 0,
        ENGINE_PARKED: (1 << rec.engines) - 1,
        STATUS: 0,
        DROP_COUNT: 0,
        BLOCK_INDEX: 0,
        SWAP_INDEX: 0,
        SWAP_TAKEN: 0,
        BIST_STATUS: 0,
        LOOP_CONTROL: (256 << 16) | (4 << 8) | (4 << 4) | 1,
        LOOP_TARGET: (512 << 16) | 2048,
        GAIN_TRIM: 256,
        BIAS_TRIM: 0,
        MON_LAST: 0,
    }
    rec.gap(8)
    for addr, value in resets.items():
        got = rec.read(addr)
        if got != value:
            raise GenError(f"registers: model reset value of 0x{addr:03x} is 0x{got:08x}, bench expects 0x{value:08x}")
    for addr in (0x008, 0x054, 0x180, 0x500, 0x800, 0xFFC, COEF, COEF + 0xFC):
        rec.read(addr, expect="SLVERR")
    rec.write(LOOP_TARGET, 0x01230456, strb=0x3, expect="SLVERR")
    rec.write(ID, 0, expect="SLVERR")
    rec.close_expect("expect")


RUNS = {
    "workload": run_workload,
    "half_load": run_half_load,
    "idle": run_idle,
    "gaps": run_gaps,
    "swap": run_swap,
    "park": run_park,
    "overrun": run_overrun,
    "core_reset": run_core_reset,
    "axi_reset": run_axi_reset,
    "bist": run_bist,
    "loop": run_loop,
    "registers": run_registers,
}


# Output files
def stream_lines(stream):
    return [f"{valid:x}{data:060x}" for valid, data in stream]


def expect_lines(beats):
    return [f"{beat:048x}" for beat in beats]


def table_lines(values):
    return [f"{v:08x}" for v in values]


def merge(per_engines, what):
    """One file if every engine count agrees, else one per engine count."""
    first = per_engines[ENGINE_COUNTS[0]]
    if all(per_engines[n] == first for n in ENGINE_COUNTS):
        return {"": first}
    return {f"_e{n}": per_engines[n] for n in ENGINE_COUNTS}


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def generate(run, folder, tabs):
    recs = {}
    for engines in ENGINE_COUNTS:
        rec = Recorder(engines)
        RUNS[run](rec, tabs)
        recs[engines] = rec
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*"):
        old.unlink()

    # Streams must not depend on the engine count
    names = set().union(*(r.streams for r in recs.values()))
    for name in sorted(names):
        streams = {n: recs[n].streams.get(name, []) for n in ENGINE_COUNTS}
        if len(merge(streams, name)) != 1:
            raise GenError(f"{run}: {name} depends on the engine count")
        write_lines(folder / f"{name}.hex", stream_lines(streams[ENGINE_COUNTS[0]]))

    names = set().union(*(r.expects for r in recs.values()))
    for name in sorted(names):
        per = {n: recs[n].expects.get(name, []) for n in ENGINE_COUNTS}
        for suffix, beats in merge(per, name).items():
            write_lines(folder / f"{name}{suffix}.hex", expect_lines(beats))

    keys = sorted(set().union(*(r.params for r in recs.values())))
    lines = []
    for key in keys:
        per = {n: recs[n].params.get(key) for n in ENGINE_COUNTS}
        for suffix, value in merge(per, key).items():
            if value is None:
                raise GenError(f"{run}: parameter {key} is missing for some engine count")
            lines.append(f"{key}{suffix} {value}")
    write_lines(folder / "params.txt", lines)

    names = set().union(*(r.tables for r in recs.values()))
    for name in sorted(names):
        per = {n: recs[n].tables.get(name) for n in ENGINE_COUNTS}
        if len(merge(per, name)) != 1:
            raise GenError(f"{run}: table {name} depends on the engine count")
        write_lines(folder / f"{name}.hex", table_lines(per[ENGINE_COUNTS[0]]))

    coef_a, coef_b, arcsine = tabs
    write_lines(folder / "coef.hex", table_lines(coef_a))
    write_lines(folder / "coef_b.hex", table_lines(coef_b))
    write_lines(folder / "arcsine.hex", table_lines(arcsine))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases", help="folder of the run folders")
    parser.add_argument("--list", action="store_true", help="print the run names and stop")
    parser.add_argument("runs", nargs="*", help=f"runs to write (default: all of {', '.join(RUNS)})")
    args = parser.parse_args()
    if args.list:
        print("\n".join(RUNS))
        return
    unknown = [run for run in args.runs if run not in RUNS]
    if unknown:
        parser.error(f"unknown runs: {', '.join(unknown)}")
    tabs = tables()
    for run in args.runs or list(RUNS):
        print(f"gen_vectors: {run}", flush=True)
        generate(run, args.out / run, tabs)
    print("gen_vectors: done")


if __name__ == "__main__":
    try:
        main()
    except GenError as error:
        print(f"gen_vectors: {error}", file=sys.stderr)
        sys.exit(1)
