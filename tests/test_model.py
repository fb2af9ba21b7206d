"""Reference model tests"""

import math
import time

import numpy as np
import pytest

import cdpd_model as model
from cdpd_fft import BIN_AT_POSITION, transform

LIMIT_DB = -25.0
BLOCKS = 300


def report(message):
    print(message, flush=True)


def complex_of(words):
    return np.array([complex(*model.coefficient_value(word)) for word in words]) / 16384


def natural_transform(values, inverse=False):
    values = np.atleast_2d(values)
    real, imag = model.natural_order(*transform(values.real.astype(np.int64), values.imag.astype(np.int64),
                                                inverse=inverse))
    return real + 1j * imag


def make_lane(num_engines, table, mask=None):
    """Lane with a table loaded and swapped in at block 0, identity arcsine maps and the engines of mask enabled"""
    lane = model.Lane(num_engines)
    for k, word in enumerate(table):
        assert lane.write(model.COEF + 4 * k, word) == 'OKAY'
    assert lane.write(model.SWAP_INDEX, 0) == 'OKAY'
    for seg, word in enumerate(model.identity_arcsine()):
        assert lane.write(model.ARCSINE_I + 4 * seg, word) == 'OKAY'
        assert lane.write(model.ARCSINE_Q + 4 * seg, word) == 'OKAY'
    assert lane.write(model.ENGINE_ENABLE, (1 << num_engines) - 1 if mask is None else mask) == 'OKAY'
    return lane


def beats_of(real, imag):
    return [model.pack_beat(list(zip(real[12 * c:12 * c + 12].tolist(), imag[12 * c:12 * c + 12].tolist())))
            for c in range(len(real) // 12)]


def drive(lane, beats, pattern, start=0):
    """Feed beats on the cycles where the repeating valid pattern is 1; returns the next beat"""
    position = start
    cycle = 0
    while position < len(beats):
        if pattern[cycle % len(pattern)]:
            lane.step(True, beats[position])
            position += 1
        else:
            lane.step(False, 0)
        cycle += 1
    return position


def decode(codes):
    """Signed 8-bit I and Q of each output beat, through an identity map"""
    pairs = [model.unpack_codes(code) for code in codes]
    real = np.array([[i - 128 for i, _ in beat] for beat in pairs]).reshape(-1)
    imag = np.array([[q - 128 for _, q in beat] for beat in pairs]).reshape(-1)
    return real, imag


def block_samples(real, imag, index):
    """Samples 48j-16 .. 48j+47 of the stream, zeros before the first sample"""
    positions = np.arange(48 * index - 16, 48 * index + 48)
    valid = positions >= 0
    return np.where(valid, real[np.maximum(positions, 0)], 0), np.where(valid, imag[np.maximum(positions, 0)], 0)


def expected_codes(real, imag, log, table):
    """Output stream of the committed blocks, computed block by block outside the lane"""
    committed = [entry['index'] for entry in log if entry['fate'] == 'committed']
    block_re = []
    block_im = []
    for index in committed:
        samples = block_samples(real, imag, index)
        block_re.append(samples[0])
        block_im.append(samples[1])
    out_re, out_im = model.engine_output(np.array(block_re), np.array(block_im), table)
    return out_re.reshape(-1), out_im.reshape(-1), committed


def carried_rate(lane, first, last):
    commits = [entry for entry in lane.log if entry['fate'] == 'committed' and first <= entry['commit_cycle'] < last]
    return 48 * len(commits) / (last - first)


@pytest.fixture(scope='module')
def tables():
    started = time.time()
    designed = {cd: model.design_coefficients(cd) for cd in (1280, 4000)}
    report(f"designed tables for 1280 and 4000 ps/nm in {time.time() - started:.2f} s")
    return designed


# Transforms

def test_fft_against_numpy():
    rng = np.random.default_rng(11)
    values = rng.integers(-16384, 16384, (200, 64)) + 1j * rng.integers(-16384, 16384, (200, 64))
    error = np.abs(natural_transform(values) - np.fft.fft(values, axis=1) / 64)

    # Bound six butterfly roundings and two twiddle roundings, which the halving stages never grow
    coefficient_error = 0.5 * math.sqrt(2) / 16384
    bound = 8 * 0.5 * math.sqrt(2) + 2 * 16384 * math.sqrt(2) * coefficient_error
    report(f"fft64 worst error {error.max():.3f} LSB, bound {bound:.3f}")
    assert error.max() <= bound

    spectrum = rng.integers(-512, 512, (200, 64)) + 1j * rng.integers(-512, 512, (200, 64))
    error = np.abs(natural_transform(spectrum, inverse=True) - np.fft.ifft(spectrum, axis=1) * 64)

    # Bound the twiddle roundings at stages 1 and 3, doubled by each unscaled stage after them
    stage1 = 4 * 512 * math.sqrt(2)
    stage3 = 16 * 512 * math.sqrt(2)
    bound = (16 * (0.5 * math.sqrt(2) + stage1 * coefficient_error)
             + 4 * (0.5 * math.sqrt(2) + stage3 * coefficient_error))
    report(f"ifft64 worst error {error.max():.3f} LSB, bound {bound:.3f}")
    assert error.max() <= bound


def test_fft_exact_cases():
    # Check that a constant lands in bin 0 only
    constant = np.full(64, 1000 - 700j)
    spectrum = natural_transform(constant)[0]
    assert spectrum[0] == 1000 - 700j
    assert np.all(spectrum[1:] == 0)

    # Check that an alternating input lands in bin 32 only
    alternating = 640 * (-1.0) ** np.arange(64)
    spectrum = natural_transform(alternating)[0]
    assert spectrum[32] == 640
    assert np.all(np.delete(spectrum, 32) == 0)

    # Check that bin 0 alone comes back as a constant
    single = np.zeros(64, dtype=complex)
    single[0] = 300 + 200j
    assert np.all(natural_transform(single, inverse=True)[0] == 300 + 200j)

    # Check the upward rounding, which spreads +1 to every bin and drops -1
    impulse = np.zeros(64, dtype=complex)
    impulse[0] = 1
    assert np.all(natural_transform(impulse)[0] == 1)
    impulse[0] = -1
    assert np.all(natural_transform(impulse)[0] == 0)
    impulse[0] = 32
    assert np.all(natural_transform(impulse)[0] == 1)

    # Check saturation in the unscaled inverse
    loud = np.full(64, 1000.0)
    assert np.all(natural_transform(loud, inverse=True)[0] == np.r_[32767, np.zeros(63)])

    # Check that slot i holds (X[k], X[k+32]) with k = bitrev5(i)
    rng = np.random.default_rng(3)
    values = rng.integers(-9000, 9000, 64) + 1j * rng.integers(-9000, 9000, 64)
    pairs = [((int(values[n].real), int(values[n].imag)), (int(values[n + 32].real), int(values[n + 32].imag)))
             for n in range(32)]
    reference = natural_transform(values)[0]
    for slot, (first, second) in enumerate(model.fft64(pairs)):
        k = model.OUTPUT_ORDER[slot]
        assert complex(*first) == reference[k]
        assert complex(*second) == reference[k + 32]
    assert model.OUTPUT_ORDER[:4] == [0, 16, 8, 24]
    assert BIN_AT_POSITION[2] == 16


def test_round_trip():
    rng = np.random.default_rng(5)
    values = rng.integers(-16000, 16000, (200, 64)) + 1j * rng.integers(-16000, 16000, (200, 64))
    spectrum = natural_transform(values)
    back = natural_transform(spectrum, inverse=True)
    error_db = 10 * np.log10(np.mean(np.abs(back - values) ** 2) / np.mean(np.abs(values) ** 2))
    report(f"ifft64(fft64(x)) error {error_db:.1f} dB, worst {np.abs(back - values).max():.1f} LSB")
    assert error_db < -60
    assert np.abs(back - values).max() < 64


# Overlap-save against a whole-record filter

@pytest.mark.parametrize('cd', [1280, 4000])
def test_overlap_save_float(cd, tables):
    table = complex_of(tables[cd])
    length = 48 * BLOCKS
    real, imag = model.ssb_field(length, seed=cd)
    field = real + 1j * imag
    reference = model.whole_record_filter(field, cd)
    sideband = np.mean(np.abs(model.whole_record_filter(field, cd, carrier=False)) ** 2)

    # Cut the periodic record into blocks with their 16-sample history
    positions = (48 * np.arange(BLOCKS)[:, None] - 16 + np.arange(64)[None, :]) % length
    output = np.fft.ifft(np.fft.fft(field[positions], axis=1) * table, axis=1)[:, 16:]
    error = np.mean(np.abs(output - reference[positions][:, 16:]) ** 2, axis=0) / sideband
    error_db = 10 * np.log10(error)
    predicted = model.predicted_errors(table, cd)
    sampled = model.predicted_errors(complex_of(model.plain_coefficients(cd)), cd)
    report(f"{cd} ps/nm float: worst kept position {error_db.max():.1f} dB at m = {16 + error_db.argmax()}, "
           f"predicted {predicted.max():.1f} dB, {sampled.max():.1f} dB with H sampled at the bins")
    assert np.all(error_db < LIMIT_DB)
    assert abs(error_db.max() - predicted.max()) < 1.5
    assert predicted.max() < sampled.max() - 6


@pytest.mark.parametrize('cd', [1280, 4000])
def test_overlap_save_lane(cd, tables):
    length = 48 * BLOCKS
    real, imag = model.ssb_field(length, seed=cd)
    reference = model.whole_record_filter(real + 1j * imag, cd) / 4
    sideband = np.mean(np.abs(model.whole_record_filter(real + 1j * imag, cd, carrier=False) / 4) ** 2)

    started = time.time()
    lane = make_lane(8, tables[cd])
    drive(lane, beats_of(real, imag), [1])
    lane.flush()
    out_re, out_im = decode(lane.outputs)
    assert len(out_re) == length

    # Skip block 0, whose history is zero in the lane but not in the periodic reference
    error = np.abs(out_re + 1j * out_im - reference) ** 2
    error = error[48:].reshape(BLOCKS - 1, 48).mean(axis=0) / sideband
    error_db = 10 * np.log10(error)
    report(f"{cd} ps/nm bit-exact lane: worst kept position {error_db.max():.1f} dB at m = "
           f"{16 + error_db.argmax()}, best {error_db.min():.1f} dB ({time.time() - started:.1f} s)")
    assert np.all(error_db < LIMIT_DB)


def test_table_keeps_unwanted_bins_zero(tables):
    for cd, table in tables.items():
        assert all(word == 0 for word in table[32:])
        assert table[0] == 16384
        assert max(max(abs(v) for v in model.coefficient_value(word)) for word in table) < 32768


# Dealing

def stream_run(num_engines, pattern, cycles, table, mask=None, seed=1):
    rng = np.random.default_rng(seed)
    beats_needed = sum(pattern[c % len(pattern)] for c in range(cycles))
    real = rng.integers(-400, 400, 12 * beats_needed)
    imag = rng.integers(-400, 400, 12 * beats_needed)
    lane = make_lane(num_engines, table, mask)
    drive(lane, beats_of(real, imag), pattern)
    lane.flush()
    return lane, real, imag


@pytest.mark.parametrize('num_engines, mask, pattern, rate', [
    (8, 0xFF, [1], 12.0),
    (6, 0x3F, [1, 1, 1, 0], 9.0),
    (7, 0x7F, [1, 1, 1, 1, 1, 1, 1, 0], 10.5),
    (8, 0x0F, [1, 0], 6.0),
])
def test_dealing_carries_rated_load(num_engines, mask, pattern, rate, tables):
    started = time.time()
    lane, real, imag = stream_run(num_engines, pattern, 2400, tables[1280], mask)
    carried = carried_rate(lane, 600, 2376)
    fates = [entry['fate'] for entry in lane.log]
    enabled = bin(mask).count('1')
    report(f"{enabled} of {num_engines} engines, valid {pattern}: carried {carried:.2f} samples per cycle, "
           f"{fates.count('committed')} blocks, {lane.read(model.DROP_COUNT)[0]} dropped ({time.time() - started:.1f} s)")
    assert lane.read(model.DROP_COUNT) == (0, 'OKAY')
    assert lane.read(model.STATUS)[0] & 1 == 0
    assert set(fates) == {'committed'}
    assert abs(carried - rate) < 0.1

    # Compare every block, in order and bit-exact
    out_re, out_im = decode(lane.outputs)
    expect_re, expect_im, committed = expected_codes(real, imag, lane.log, tables[1280])
    assert committed == list(range(len(committed)))
    assert np.array_equal(out_re, expect_re) and np.array_equal(out_im, expect_im)
    assert len(out_re) == len(real)

    # Check that the enabled engines take turns
    engines = [entry['engine'] for entry in lane.log]
    assert engines[:2 * enabled] == list(range(enabled)) * 2


def test_dealing_overrun_seven_engines(tables):
    lane, real, imag = stream_run(7, [1], 2400, tables[1280])
    carried = carried_rate(lane, 600, 2376)
    fates = [entry['fate'] for entry in lane.log]
    dropped = lane.read(model.DROP_COUNT)[0]
    report(f"7 engines at full rate: carried {carried:.2f} samples per cycle, "
           f"{fates.count('committed')} committed, {dropped} dropped or cancelled")
    assert lane.read(model.STATUS)[0] & 1 == 1
    assert dropped == len(fates) - fates.count('committed') > 0

    # A block cancelled at beat 5 also keeps its engine from the next block, so at full rate
    # two blocks in nine are lost and seven engines carry 9.33 rather than 10.5
    assert 9.0 <= carried <= 10.5

    # Check the commit spacing of every engine
    for engine in range(7):
        commits = [e['commit_cycle'] for e in lane.log if e['engine'] == engine and e['fate'] == 'committed']
        assert all(b - a >= 32 for a, b in zip(commits, commits[1:]))

    # Compare the carried blocks, in order and bit-exact
    out_re, out_im = decode(lane.outputs)
    expect_re, expect_im, committed = expected_codes(real, imag, lane.log, tables[1280])
    assert committed == sorted(committed)
    assert np.array_equal(out_re, expect_re) and np.array_equal(out_im, expect_im)


def test_parking_engine_aborted_after_idle(tables):
    rng = np.random.default_rng(4)
    real = rng.integers(-400, 400, 12 * 200)
    imag = rng.integers(-400, 400, 12 * 200)
    beats = beats_of(real, imag)
    lane = make_lane(8, tables[1280])

    # Stop after beat 2 of block 20, which is loading in engine 4
    stop = 4 * 20 - 2 + 3
    drive(lane, beats[:stop], [1])
    loading = [engine for engine, block in enumerate(lane.loading) if block is not None]
    assert loading == [4] and lane.loading[4].index == 20

    # Park engine 4 and wait 64 cycles
    assert lane.write(model.ENGINE_ENABLE, 0xEF) == 'OKAY'
    for _ in range(63):
        lane.step(False, 0)
    assert lane.loading[4] is not None
    assert lane.read(model.DROP_COUNT)[0] == 0
    lane.step(False, 0)
    report(f"engine 4 block aborted after 64 idle cycles, drop count {lane.read(model.DROP_COUNT)[0]}")
    assert lane.loading[4] is None
    assert lane.read(model.DROP_COUNT)[0] == 1
    assert lane.read(model.STATUS)[0] & 1 == 0
    lane.flush()
    assert lane.read(model.ENGINE_PARKED)[0] == 0x10

    # Check that an enabled engine keeps its incomplete block through a long pause
    drive(lane, beats[stop:stop + 4], [1])
    assert lane.loading[5] is not None and lane.loading[5].index == 21
    lane.flush(500)
    assert lane.loading[5] is not None
    drive(lane, beats[stop + 4:], [1])
    lane.flush()
    out_re, out_im = decode(lane.outputs)
    expect_re, expect_im, committed = expected_codes(real, imag, lane.log, tables[1280])
    assert 20 not in committed and 21 in committed
    assert 4 not in [e['engine'] for e in lane.log if e['index'] > 20]
    assert np.array_equal(out_re, expect_re) and np.array_equal(out_im, expect_im)


# Table swap

def swap_run(tables, offset):
    """Stream with table A, arm a swap at BLOCK_INDEX + offset after 40 beats, then stream on"""
    table_a = tables[1280]
    table_b = tables[4000]
    rng = np.random.default_rng(9)
    real = rng.integers(-400, 400, 12 * 240)
    imag = rng.integers(-400, 400, 12 * 240)
    beats = beats_of(real, imag)
    lane = make_lane(8, table_a)
    drive(lane, beats[:40], [1])

    # Load the shadow table, then arm
    for k, word in enumerate(table_b):
        assert lane.write(model.COEF + 4 * k, word) == 'OKAY'
    current = lane.read(model.BLOCK_INDEX)[0]
    target = (current + offset) & 0xFFFFFFFF
    assert lane.write(model.SWAP_INDEX, target) == 'OKAY'
    status = lane.read(model.STATUS)[0]
    assert status & 0b110 == 0b110
    assert lane.write(model.COEF, table_a[0]) == 'SLVERR'
    assert lane.write(model.SWAP_INDEX, target) == 'SLVERR'
    return lane, beats, real, imag, current, target


def check_swap_outputs(lane, real, imag, tables, swap_block):
    out_re, out_im = decode(lane.outputs)
    committed = [e['index'] for e in lane.log if e['fate'] == 'committed']
    assert committed == list(range(len(committed)))
    blocks = [block_samples(real, imag, index) for index in committed]
    block_re = np.array([b[0] for b in blocks])
    block_im = np.array([b[1] for b in blocks])
    old_re, old_im = model.engine_output(block_re, block_im, tables[1280])
    new_re, new_im = model.engine_output(block_re, block_im, tables[4000])
    use_new = (np.array(committed) >= swap_block)[:, None]
    assert np.array_equal(out_re.reshape(-1, 48), np.where(use_new, new_re, old_re))
    assert np.array_equal(out_im.reshape(-1, 48), np.where(use_new, new_im, old_im))
    assert not np.array_equal(old_re, new_re)


def test_swap_index_in_past(tables):
    lane, beats, real, imag, current, target = swap_run(tables, -5)
    drive(lane, beats, [1], start=40)
    lane.flush()
    taken = lane.read(model.SWAP_TAKEN)[0]
    report(f"swap index {target} written at block index {current}: taken at block {taken}")
    assert taken == current
    assert lane.read(model.STATUS)[0] & 0b1110 == 0b0000
    check_swap_outputs(lane, real, imag, tables, taken)


def test_swap_index_in_future(tables):
    lane, beats, real, imag, current, target = swap_run(tables, 20)
    position = drive(lane, beats[:100], [1], start=40)

    # Check pending and lock before the index is reached
    assert lane.read(model.BLOCK_INDEX)[0] < target
    assert lane.read(model.STATUS)[0] & 0b110 == 0b110
    assert lane.write(model.COEF + 8, 0) == 'SLVERR'
    drive(lane, beats, [1], start=position)

    # Check the unlock once the last old-table block has read its coefficients
    taken = lane.read(model.SWAP_TAKEN)[0]
    report(f"swap index {target} written at block index {current}: taken at block {taken}")
    assert taken == target
    assert lane.read(model.STATUS)[0] & 0b1110 == 0b0000
    assert lane.write(model.COEF + 8, tables[4000][2]) == 'OKAY'
    lane.flush()
    check_swap_outputs(lane, real, imag, tables, taken)


def test_coefficient_lock_timing(tables):
    lane, beats, real, imag, current, target = swap_run(tables, 0)

    # Start the swap block while the block before it still loads
    drive(lane, beats[40:43], [1])
    swap_block = lane.read(model.SWAP_TAKEN)[0]
    assert swap_block == current
    assert [e for e in lane.log if e['index'] == swap_block - 1] == []
    assert lane.read(model.STATUS)[0] & 0b110 == 0b100
    locked = [lane.coefficient_locked()]
    drive(lane, beats[43:44], [1])
    commit = [e for e in lane.log if e['index'] == swap_block - 1][0]['commit_cycle']
    while lane.cycle < commit + lane.coef_done:
        locked.append(lane.coefficient_locked())
        assert lane.write(model.COEF, 0) == 'SLVERR'
        lane.step(False, 0)
    assert all(locked)
    assert lane.write(model.COEF, tables[4000][0]) == 'OKAY'


# Drive loop

def test_drive_loop_holds_while_idle(tables):
    lane = make_lane(8, tables[1280])
    assert lane.write(model.LOOP_CONTROL, (64 << 16) | (4 << 8) | (4 << 4)) == 'OKAY'
    held = dict(lane.loop_state())

    # Check that readings while idle change nothing but MON_LAST
    for reading in (100, 4000, 3000):
        lane.monitor(reading)
        lane.step(False, 0)
    assert lane.read(model.MON_LAST) == (3000, 'OKAY')
    assert (lane.loop_state()['gain'], lane.loop_state()['bias']) == (held['gain'], held['bias'])
    assert lane.loop_state()['gain_acc'] == held['gain_acc']

    # Start traffic and check the hold until the lane has been active for mon_delay cycles
    rng = np.random.default_rng(2)
    beats = beats_of(rng.integers(-400, 400, 12 * 600), rng.integers(-400, 400, 12 * 600))
    drive(lane, beats[:lane.out_latency + 30], [1])
    assert 0 < lane.loop_state()['run'] < 64
    lane.monitor(3000)
    assert lane.loop_state()['gain_acc'] == held['gain_acc']
    drive(lane, beats[lane.out_latency + 30:], [1])
    assert lane.loop_state()['run'] >= 64

    # Check that readings move the trims now
    for reading in [2500, 1700] * 20:
        lane.monitor(reading)
    state = lane.loop_state()
    report(f"drive loop after 40 readings: gain {state['gain']}, bias {state['bias']}")
    assert state['bias'] == (40 * 2048 - 20 * 4200) >> 4

    # A swing of 400 about the mean is below the AC target of 512, so the gain must rise
    assert state['gain'] > held['gain']

    # Check the hold once the lane has been idle for 64 cycles
    lane.flush(lane.out_latency + 4 + 64)
    assert lane.loop_state()['run'] == 0
    trims = (lane.read(model.GAIN_TRIM)[0], lane.read(model.BIAS_TRIM)[0])
    lane.monitor(10)
    assert (lane.read(model.GAIN_TRIM)[0], lane.read(model.BIAS_TRIM)[0]) == trims


def test_drive_loop_arithmetic():
    lane = model.Lane(8)
    assert lane.write(model.LOOP_CONTROL, (0 << 16) | (2 << 8) | (3 << 4)) == 'OKAY'
    assert lane.write(model.LOOP_TARGET, (500 << 16) | 2000) == 'OKAY'
    assert lane.write(model.GAIN_TRIM, 300) == 'OKAY'
    assert lane.write(model.BIAS_TRIM, 0x3F0) == 'OKAY'
    assert lane.loop_state()['gain_acc'] == 1200 and lane.loop_state()['bias_acc'] == -128
    lane.monitor(2100)

    # Check that the first reading loads the mean: bias_acc = -128 - 100, ac = 0, gain_acc = 1200 + 500
    state = lane.loop_state()
    assert state['mean'] == 2100 << 4 and state['mean_valid']
    assert state['bias_acc'] == -228 and state['bias'] == -29
    assert state['gain_acc'] == 1700 and state['gain'] == 425
    assert lane.read(model.BIAS_TRIM) == ((-29) & 0x3FF, 'OKAY')

    # Check the running mean: mean = 33600 + (28800 - 33600) >> 4, ac = |1800 - 2081|, gain_acc = 1700 + 500 - 281
    lane.monitor(1800)
    state = lane.loop_state()
    assert state['mean'] == 33300
    assert state['bias_acc'] == -28 and state['bias'] == -4
    assert state['gain_acc'] == 1919 and state['gain'] == 479

    # Check that a trim write keeps the mean and that the gain clamps at zero: ac = |0 - 1951|
    assert lane.write(model.GAIN_TRIM, 10) == 'OKAY'
    lane.monitor(0)
    state = lane.loop_state()
    assert state['mean'] == 31218
    assert state['gain_acc'] == 40 + 500 - 1951 and state['gain'] == 0
    assert state['bias_acc'] == 1972 and state['bias'] == 246


def test_drive_loop_gain_holds_after_reset_and_unfreeze():
    lane = model.Lane(8)

    # Let the loop settle on another level, so that the reset has a mean to clear
    assert lane.write(model.LOOP_CONTROL, (0 << 16) | (4 << 8) | (4 << 4)) == 'OKAY'
    for _ in range(100):
        lane.monitor(3500)
    lane.reset_core()

    # Steady readings at the mean target have no AC, so with an AC target of 0 both errors are zero.
    # A mon_delay of 0 lets the readings in without traffic.
    assert lane.write(model.LOOP_TARGET, (0 << 16) | 2048) == 'OKAY'
    assert lane.write(model.LOOP_CONTROL, (0 << 16) | (4 << 8) | (4 << 4)) == 'OKAY'
    gains = []
    for _ in range(200):
        lane.monitor(2048)
        gains.append(lane.loop_state()['gain'])
    report(f"gain after reset and unfreeze: first {gains[:4]}, range {min(gains)}..{max(gains)}")
    assert max(abs(gain - 256) for gain in gains) <= 2
    assert lane.loop_state()['bias'] == 0

    # Freeze, move the level and its target, and unfreeze: the gain must hold again
    held = lane.loop_state()['gain']
    assert lane.write(model.LOOP_CONTROL, 1 | (0 << 16) | (4 << 8) | (4 << 4)) == 'OKAY'
    lane.monitor(1000)
    assert lane.loop_state()['gain'] == held and lane.loop_state()['mean'] == 2048 << 4
    assert lane.write(model.LOOP_TARGET, (0 << 16) | 3000) == 'OKAY'
    assert lane.write(model.LOOP_CONTROL, (0 << 16) | (4 << 8) | (4 << 4)) == 'OKAY'
    gains = []
    for _ in range(200):
        lane.monitor(3000)
        gains.append(lane.loop_state()['gain'])
    report(f"gain after a second unfreeze: first {gains[:4]}, range {min(gains)}..{max(gains)}")
    assert max(abs(gain - held) for gain in gains) <= 2
    assert lane.loop_state()['mean'] == 3000 << 4


# Registers, rail map and resets

def test_register_map():
    lane = model.Lane(6)
    assert lane.read(model.ID) == (0x43445044, 'OKAY')
    assert lane.read(model.CAPABILITY) == (6 | (12 << 8) | (64 << 16), 'OKAY')
    assert lane.write(model.ENGINE_ENABLE, 0xFF) == 'OKAY'
    assert lane.read(model.ENGINE_ENABLE) == (0x3F, 'OKAY')
    assert lane.write(model.ENGINE_ENABLE, 0x12, strb=0x3) == 'SLVERR'
    assert lane.read(model.ENGINE_ENABLE) == (0x3F, 'OKAY')
    assert lane.read(0x00C) == (0, 'SLVERR')
    assert lane.write(0x00C, 1) == 'SLVERR'
    assert lane.read(model.COEF + 4) == (0, 'SLVERR')
    assert lane.write(model.ID, 0) == 'SLVERR'
    assert lane.read(model.LOOP_CONTROL) == (1 | (4 << 4) | (4 << 8) | (256 << 16), 'OKAY')
    assert lane.read(model.LOOP_TARGET) == (2048 | (512 << 16), 'OKAY')
    assert lane.read(model.GAIN_TRIM) == (256, 'OKAY')
    assert lane.read(model.ARCSINE_Q + 8) == (None, 'OKAY')
    assert lane.write(model.ARCSINE_Q + 8, 0xFFFFFFFF) == 'OKAY'
    assert lane.read(model.ARCSINE_Q + 8) == (0xFF03FF, 'OKAY')

    # Start BIST on exactly one parked engine whose enable bit is clear
    assert lane.write(model.BIST_START, 1 << 2) == 'SLVERR'
    assert lane.write(model.ENGINE_ENABLE, 0x3B) == 'OKAY'
    assert lane.write(model.BIST_START, 0b0101) == 'SLVERR'
    assert lane.write(model.BIST_START, 1 << 6) == 'SLVERR'
    assert lane.write(model.BIST_START, 1 << 2) == 'OKAY'
    assert lane.read(model.ENGINE_PARKED)[0] == 0
    assert lane.write(model.BIST_START, 1 << 2) == 'SLVERR'
    lane.flush(lane.bist_cycles)
    assert lane.read(model.BIST_STATUS) == (1 << 2, 'OKAY')
    assert lane.read(model.ENGINE_PARKED)[0] == 1 << 2
    assert lane.tables[2] == [[0] * 64, [0] * 64]


def test_rail_map_and_arcsine():
    identity = model.identity_arcsine()
    values = list(range(-128, 128))
    assert model.rail_map(values, identity, 256, 0) == [v + 128 for v in values]
    assert model.rail_map([0, 100, -100], identity, 512, 0) == [128, 255, 0]
    assert model.rail_map([0], identity, 256, 8) == [130]

    # Check that the arcsine map is odd, steeper at the ends and reaches full scale
    table = model.arcsine_table(0.6)
    codes = model.rail_map(values, table, 256, 0)
    assert all(b >= a for a, b in zip(codes, codes[1:]))
    steps = np.diff(codes)
    assert steps[:16].mean() > steps[120:136].mean()
    assert abs(codes[0] - 0) <= 1 and abs(codes[-1] - 255) <= 2
    assert all(abs((codes[128 + v] - 128) + (codes[128 - v] - 128)) <= 2 for v in range(1, 128))


def test_core_reset_restores_defaults(tables):
    lane = make_lane(8, tables[1280])
    rng = np.random.default_rng(8)
    beats = beats_of(rng.integers(-400, 400, 12 * 100), rng.integers(-400, 400, 12 * 100))
    drive(lane, beats[:60], [1])
    in_flight = len(lane.pending)
    lane.write(model.GAIN_TRIM, 400)
    lane.reset_core()
    log_start = len(lane.log)
    assert len(lane.lost_at_reset) == in_flight > 0
    assert lane.read(model.ENGINE_ENABLE) == (0, 'OKAY')
    assert lane.read(model.STATUS) == (0, 'OKAY')
    assert lane.read(model.BLOCK_INDEX) == (0, 'OKAY')
    assert lane.read(model.GAIN_TRIM) == (256, 'OKAY')

    # Check that the tables survive and block 0 starts with zero history
    assert lane.write(model.ENGINE_ENABLE, 0xFF) == 'OKAY'
    assert lane.write(model.SWAP_INDEX, 0) == 'OKAY'
    before = len(lane.outputs)
    drive(lane, beats[60:], [1])
    lane.flush()
    real = np.array([s[0] for b in beats[60:] for s in model.unpack_beat(b)])
    imag = np.array([s[1] for b in beats[60:] for s in model.unpack_beat(b)])
    out_re, out_im = decode(lane.outputs[before:])
    expect_re, expect_im, committed = expected_codes(real, imag, lane.log[log_start:], tables[1280])
    assert committed == list(range(len(real) // 48))
    assert np.array_equal(out_re, expect_re) and np.array_equal(out_im, expect_im)
