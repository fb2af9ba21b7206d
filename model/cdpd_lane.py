"""Cycle-level model of the lane"""

import collections
import functools

import numpy as np

from cdpd_coefficients import arcsine_fields, coefficient_value
from cdpd_fft import natural_order, sat16, transform

SAMPLES_PER_BEAT = 12
BLOCK = 64
OVERLAP = 16
BANK_HOLD = 40
COMMIT_SPACING = 32
PARK_TIMEOUT = 64
INDEX_MASK = 0xFFFFFFFF
IDLE_CODE = int('80' * 24, 16)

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
ARCSINE_Q = 0x140
COEF = 0x400
ID_VALUE = 0x43445044


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - ((value >> (bits - 1)) << bits)


def saturate(value, low, high):
    return max(low, min(high, value))


def pack_beat(samples):
    """240-bit shaper_data from 12 (I, Q) pairs of 10-bit values"""
    data = 0
    for s, (real, imag) in enumerate(samples):
        data |= (((imag & 0x3FF) << 10) | (real & 0x3FF)) << (20 * s)
    return data


def unpack_beat(data):
    samples = []
    for s in range(SAMPLES_PER_BEAT):
        field = (data >> (20 * s)) & 0xFFFFF
        samples.append((sign_extend(field, 10), sign_extend(field >> 10, 10)))
    return samples


def unpack_codes(code):
    """dac_code as 12 (I, Q) offset-binary codes"""
    return [((code >> (16 * s)) & 0xFF, (code >> (16 * s + 8)) & 0xFF) for s in range(SAMPLES_PER_BEAT)]


def table_arrays(words):
    if any(word is None for word in words):
        raise ValueError("coefficient table used before it was written")
    values = [coefficient_value(word) for word in words]
    return (np.array([v[0] for v in values], dtype=np.int64),
            np.array([v[1] for v in values], dtype=np.int64))


def engine_output(real, imag, table_words):
    """Bit-exact engine path for blocks of 64 10-bit samples, arrays (blocks, 64) -> kept 8-bit samples (blocks, 48)"""
    real = np.asarray(real, dtype=np.int64).reshape(-1, BLOCK)
    imag = np.asarray(imag, dtype=np.int64).reshape(-1, BLOCK)

    # Scale and transform
    spectrum_re, spectrum_im = natural_order(*transform(real * 32, imag * 32))

    # Multiply by the table
    table_re, table_im = table_arrays(table_words)
    product_re = sat16((spectrum_re * table_re - spectrum_im * table_im + 8192) >> 14)
    product_im = sat16((spectrum_re * table_im + spectrum_im * table_re + 8192) >> 14)

    # Transform back and round to 8 bits
    out_re, out_im = natural_order(*transform(product_re, product_im, inverse=True))
    out_re = np.minimum(np.maximum((out_re + 64) >> 7, -128), 127)[:, OVERLAP:]
    out_im = np.minimum(np.maximum((out_im + 64) >> 7, -128), 127)[:, OVERLAP:]
    return out_re, out_im


@functools.lru_cache(maxsize=64)
def segment_drive(words):
    """Arcsine map output d for every unsigned input u = 0..255"""
    drive = []
    for unsigned in range(256):
        base, slope = arcsine_fields(words[unsigned >> 4])
        drive.append(base + ((slope * (unsigned & 15) + 8) >> 4))
    return drive


def rail_map(values, words, gain, bias):
    """8-bit offset-binary codes of signed 8-bit values through one arcsine table"""
    drive = segment_drive(tuple(words))
    return [saturate((drive[value + 128] * gain + bias * 64 + 128) >> 8, -128, 127) + 128 for value in values]


class Block:
    def __init__(self, index, engine, table, deal_cycle, first):
        self.index = index
        self.engine = engine
        self.table = table
        self.deal_cycle = deal_cycle
        self.commit_cycle = None
        self.fate = 'loading'
        self.samples = [(0, 0)] * OVERLAP if first else []
        self.words = None
        self.output = None

    def record(self):
        return {'index': self.index, 'engine': self.engine, 'table': self.table, 'fate': self.fate,
                'deal_cycle': self.deal_cycle, 'commit_cycle': self.commit_cycle}


class Lane:
    """cdpd_top at the level of valid beats and register effects

    Cycle t is the t-th call of step() since the last core reset. Output beats of a block
    leave at its beat-5 cycle plus out_latency; write(), read() and monitor() act between cycles.
    """

    def __init__(self, num_engines=8, out_latency=200, coef_done=110, bist_cycles=640):
        if not 1 <= num_engines <= 8:
            raise ValueError("num_engines must be 1..8")
        self.num_engines = num_engines
        self.out_latency = out_latency
        self.coef_done = coef_done
        self.bist_cycles = bist_cycles

        # Keep the tables, which have no reset
        self.tables = [[[None] * BLOCK, [None] * BLOCK] for _ in range(num_engines)]
        self.arcsine = {'I': [None] * 16, 'Q': [None] * 16}

        self.outputs = []
        self.lost_at_reset = []
        self.log = []
        self.reset_core()

    # Resets

    def reset_core(self):
        """Core reset: in-flight blocks are lost and go to lost_at_reset (mapped with the settings of the moment)"""
        if hasattr(self, 'pending'):
            for _, block, beat in self.pending:
                self.lost_at_reset.append(self._map_beat(block, beat))
            for block in self.loading:
                if block is not None:
                    block.fate = 'reset'
                    self.log.append(block.record())
            for engine in range(self.num_engines):
                if self.bist_end[engine] is not None:
                    self.tables[engine] = [[None] * BLOCK, [None] * BLOCK]

        self.cycle = 0
        self.beat_count = 0
        self.last_beat_cycle = None
        self.pending = collections.deque()
        self.uncomputed = []

        # Engines and dealing
        n = self.num_engines
        self.loading = [None] * n
        self.commits = [[] for _ in range(n)]
        self.last_commit = [None] * n
        self.busy_until = [0] * n
        self.last_dealt = n - 1

        # Registers
        self.enable = 0
        self.overrun = 0
        self.drop_count = 0
        self.block_index = 0
        self.swap_index = 0
        self.swap_pending = False
        self.swap_taken = 0
        self.active_table = 0
        self.lock_block = None
        self.lock_until = 0
        self.last_started = None
        self.bist_end = [None] * n
        self.bist_done = [0] * n
        self.bist_fail = [0] * n

        # Drive loop
        self.frozen = 1
        self.bias_shift = 4
        self.gain_shift = 4
        self.mon_delay = 256
        self.mean_target = 2048
        self.ac_target = 512
        self.gain = 256
        self.bias = 0
        self.mean = 0
        self.mean_valid = False
        self.gain_acc = 256 << 4
        self.bias_acc = 0
        self.gap = 1023
        self.run = 0
        self.mon_last = 0

    def reset_axi(self):
        """AXI reset: only the slave's channel state, which the model does not hold"""

    # Stream

    def step(self, valid, data=0):
        t = self.cycle
        if valid:
            self._beat(t, unpack_beat(data))
        else:
            self._abort_idle(t)

        # Send out due beats and track lane activity
        dac_valid = False
        while self.pending and self.pending[0][0] <= t:
            _, block, beat = self.pending.popleft()
            self.outputs.append(self._map_beat(block, beat))
            dac_valid = True
        self.gap = 0 if dac_valid else min(self.gap + 1, 1023)
        self.run = min(self.run + 1, 1023) if self.gap < 64 else 0

        self.cycle = t + 1
        self._finish_bist(self.cycle)

    def flush(self, cycles=400):
        for _ in range(cycles):
            self.step(False, 0)

    def _beat(self, t, samples):
        count = self.beat_count
        phase = (count + 2) % 4
        block = (count + 2) // 4
        self.beat_count = count + 1
        self.last_beat_cycle = t

        # Feed the last two beats of the previous block
        if phase in (0, 1) and block >= 1:
            self._feed(block - 1, phase + 4, samples, t)

        # Start a block at its first beat
        if phase == 0 or count == 0:
            self._start(block, t, first=(count == 0))
        self._feed(block, phase, samples, t)

    def _start(self, index, t, first):
        index &= INDEX_MASK
        self.block_index = (index + 1) & INDEX_MASK
        previous = self.last_started

        # Swap at the first block at or after the index
        if self.swap_pending and ((index - self.swap_index) & INDEX_MASK) < (1 << 31):
            self.active_table ^= 1
            self.swap_taken = index
            self.swap_pending = False
            if previous is not None and previous.index == ((index - 1) & INDEX_MASK) and previous.fate == 'loading':
                self.lock_block = previous

        engine = self._choose(t)
        if engine is None:
            self.overrun = 1
            self._count_drop()
            self.log.append({'index': index, 'engine': None, 'table': self.active_table, 'fate': 'dropped',
                             'deal_cycle': t, 'commit_cycle': None})
            self.last_started = None
            return
        block = Block(index, engine, self.active_table, t, first)
        self.loading[engine] = block
        self.last_dealt = engine
        self.last_started = block

    def _choose(self, t):
        candidates = []
        for engine in range(self.num_engines):
            if not (self.enable >> engine) & 1 or self.bist_end[engine] is not None:
                continue
            if self.loading[engine] is not None:
                continue
            held = [c for c in self.commits[engine] if t < c + BANK_HOLD]
            self.commits[engine] = held
            if len(held) >= 2:
                continue
            candidates.append(engine)
        if not candidates:
            return None

        # Prefer the oldest commit, then cyclic order after the engine dealt last
        def rank(engine):
            last = self.last_commit[engine]
            age = -1 if last is None else last
            return (age, (engine - self.last_dealt - 1) % self.num_engines)
        return min(candidates, key=rank)

    def _feed(self, index, beat, samples, t):
        index &= INDEX_MASK
        for engine, block in enumerate(self.loading):
            if block is None or block.index != index:
                continue
            if beat == 0:
                block.samples.extend(samples[8:])
            else:
                block.samples.extend(samples)
            if beat == 5:
                self._commit(engine, block, t)
            return

    def _commit(self, engine, block, t):
        self.loading[engine] = None
        last = self.last_commit[engine]
        if last is not None and t - last < COMMIT_SPACING:
            block.fate = 'cancelled'
            self.overrun = 1
            self._count_drop()
            self._release_lock(block, t, committed=False)
            self.log.append(block.record())
            return

        block.fate = 'committed'
        block.commit_cycle = t
        self.last_commit[engine] = t
        self.commits[engine].append(t)
        self.busy_until[engine] = t + self.out_latency + 4
        self._release_lock(block, t, committed=True)
        self.log.append(block.record())

        # Queue the beats at fixed latency and leave the arithmetic to a later batch
        words = self.tables[engine][block.table]
        if any(word is None for word in words):
            raise ValueError("coefficient table used before it was written")
        block.words = tuple(words)
        self.uncomputed.append(block)
        for beat in range(4):
            self.pending.append((t + self.out_latency + beat, block, beat))

    def _compute(self):
        groups = collections.defaultdict(list)
        for block in self.uncomputed:
            groups[block.words].append(block)
        for words, blocks in groups.items():
            real = np.array([[s[0] for s in block.samples] for block in blocks])
            imag = np.array([[s[1] for s in block.samples] for block in blocks])
            out_re, out_im = engine_output(real, imag, words)
            for row, block in enumerate(blocks):
                block.output = (out_re[row].tolist(), out_im[row].tolist())
                block.samples = None
        self.uncomputed = []

    def _abort_idle(self, t):
        if self.last_beat_cycle is None or t - self.last_beat_cycle < PARK_TIMEOUT:
            return
        for engine, block in enumerate(self.loading):
            if block is None or (self.enable >> engine) & 1:
                continue
            self.loading[engine] = None
            block.fate = 'aborted'
            self._count_drop()
            self._release_lock(block, t, committed=False)
            self.log.append(block.record())

    def _release_lock(self, block, t, committed):
        if block is not self.lock_block:
            return
        self.lock_block = None
        if committed:
            self.lock_until = t + self.coef_done

    def _count_drop(self):
        self.drop_count = min(self.drop_count + 1, INDEX_MASK)

    def _finish_bist(self, t):
        for engine, end in enumerate(self.bist_end):
            if end is not None and t >= end:
                # March C- ends on a read of zeros, so both tables are left at zero
                self.tables[engine] = [[0] * BLOCK, [0] * BLOCK]
                self.bist_end[engine] = None
                self.bist_done[engine] = 1
                self.bist_fail[engine] = 0

    def _map_beat(self, block, beat):
        if block.output is None:
            self._compute()
        span = slice(12 * beat, 12 * beat + 12)
        for kind in ('I', 'Q'):
            if any(word is None for word in self.arcsine[kind]):
                raise ValueError("arcsine table used before it was written")
        codes_i = rail_map(block.output[0][span], self.arcsine['I'], self.gain, self.bias)
        codes_q = rail_map(block.output[1][span], self.arcsine['Q'], self.gain, self.bias)
        code = 0
        for s in range(SAMPLES_PER_BEAT):
            code |= ((codes_q[s] << 8) | codes_i[s]) << (16 * s)
        return code

    # Status

    def coefficient_locked(self):
        return self.swap_pending or self.lock_block is not None or self.cycle < self.lock_until

    def parked(self, engine):
        return (not (self.enable >> engine) & 1 and self.loading[engine] is None
                and self.cycle >= self.busy_until[engine] and self.bist_end[engine] is None)

    def loop_state(self):
        return {'gain': self.gain, 'bias': self.bias, 'mean': self.mean, 'mean_valid': self.mean_valid,
                'gain_acc': self.gain_acc, 'bias_acc': self.bias_acc, 'frozen': self.frozen, 'gap': self.gap,
                'run': self.run, 'mon_last': self.mon_last}

    # Drive loop

    def monitor(self, reading):
        reading &= 0xFFF
        self.mon_last = reading
        if self.frozen or self.run < self.mon_delay:
            return

        # Load the mean from the first reading after a reset or an unfreeze, because a mean that starts
        # at zero would read the whole level as AC and drain the gain accumulator
        if self.mean_valid:
            self.mean += ((reading << 4) - self.mean) >> 4
        else:
            self.mean = reading << 4
            self.mean_valid = True

        # Integrate both errors, the AC term against the mean after this reading's update
        self.bias_acc = saturate(self.bias_acc + self.mean_target - reading, -(1 << 23), (1 << 23) - 1)
        ac = abs(reading - (self.mean >> 4))
        self.gain_acc = saturate(self.gain_acc + self.ac_target - ac, -(1 << 23), (1 << 23) - 1)
        self.bias = saturate(self.bias_acc >> self.bias_shift, -512, 511)
        self.gain = saturate(self.gain_acc >> self.gain_shift, 0, 1023)

    # Registers

    def read(self, addr):
        addr &= 0xFFC
        n = self.num_engines
        if addr == ID:
            return ID_VALUE, 'OKAY'
        if addr == CAPABILITY:
            return n | (SAMPLES_PER_BEAT << 8) | (BLOCK << 16), 'OKAY'
        if addr == ENGINE_ENABLE:
            return self.enable, 'OKAY'
        if addr == ENGINE_PARKED:
            return sum(1 << e for e in range(n) if self.parked(e)), 'OKAY'
        if addr == STATUS:
            value = (self.overrun | (int(self.swap_pending) << 1) | (int(self.coefficient_locked()) << 2)
                     | (self.active_table << 3))
            return value, 'OKAY'
        if addr == DROP_COUNT:
            return self.drop_count, 'OKAY'
        if addr == BLOCK_INDEX:
            return self.block_index, 'OKAY'
        if addr == SWAP_INDEX:
            return self.swap_index, 'OKAY'
        if addr == SWAP_TAKEN:
            return self.swap_taken, 'OKAY'
        if addr == BIST_STATUS:
            done = sum(bit << e for e, bit in enumerate(self.bist_done))
            fail = sum(bit << e for e, bit in enumerate(self.bist_fail))
            return done | (fail << 8), 'OKAY'
        if addr == LOOP_CONTROL:
            value = self.frozen | (self.bias_shift << 4) | (self.gain_shift << 8) | (self.mon_delay << 16)
            return value, 'OKAY'
        if addr == LOOP_TARGET:
            return self.mean_target | (self.ac_target << 16), 'OKAY'
        if addr == GAIN_TRIM:
            return self.gain, 'OKAY'
        if addr == BIAS_TRIM:
            return self.bias & 0x3FF, 'OKAY'
        if addr == MON_LAST:
            return self.mon_last, 'OKAY'
        for kind, start in (('I', ARCSINE_I), ('Q', ARCSINE_Q)):
            if start <= addr < start + 64:
                # None stands for the unknown value of a table that was never written
                return self.arcsine[kind][(addr - start) // 4], 'OKAY'
        return 0, 'SLVERR'

    def write(self, addr, data, strb=0xF):
        if strb != 0xF:
            return 'SLVERR'
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        n = self.num_engines
        if addr == ENGINE_ENABLE:
            self.enable = data & ((1 << n) - 1)
            return 'OKAY'
        if addr == STATUS:
            if data & 1:
                self.overrun = 0
            return 'OKAY'
        if addr == SWAP_INDEX:
            if self.swap_pending:
                return 'SLVERR'
            self.swap_index = data
            self.swap_pending = True
            return 'OKAY'
        if addr == BIST_START:
            return self._start_bist(data)
        if addr == LOOP_CONTROL:
            if self.frozen and not data & 1:
                self.mean_valid = False
            self.frozen = data & 1
            self.bias_shift = (data >> 4) & 0xF
            self.gain_shift = (data >> 8) & 0xF
            self.mon_delay = (data >> 16) & 0x3FF
            return 'OKAY'
        if addr == LOOP_TARGET:
            self.mean_target = data & 0xFFF
            self.ac_target = (data >> 16) & 0xFFF
            return 'OKAY'
        if addr == GAIN_TRIM:
            self.gain = data & 0x3FF
            self.gain_acc = saturate(self.gain << self.gain_shift, -(1 << 23), (1 << 23) - 1)
            return 'OKAY'
        if addr == BIAS_TRIM:
            self.bias = sign_extend(data, 10)
            self.bias_acc = saturate(self.bias << self.bias_shift, -(1 << 23), (1 << 23) - 1)
            return 'OKAY'
        for kind, start in (('I', ARCSINE_I), ('Q', ARCSINE_Q)):
            if start <= addr < start + 64:
                self.arcsine[kind][(addr - start) // 4] = data & 0xFF03FF
                return 'OKAY'
        if COEF <= addr < COEF + 256:
            if self.coefficient_locked():
                return 'SLVERR'
            k = (addr - COEF) // 4
            shadow = self.active_table ^ 1
            for engine in range(n):
                if self.bist_end[engine] is None:
                    self.tables[engine][shadow][k] = data
            return 'OKAY'
        return 'SLVERR'

    def _start_bist(self, data):
        if data == 0 or data & (data - 1):
            return 'SLVERR'
        engine = data.bit_length() - 1
        if engine >= self.num_engines or (self.enable >> engine) & 1 or not self.parked(engine):
            return 'SLVERR'
        self.bist_end[engine] = self.cycle + self.bist_cycles
        self.bist_done[engine] = 0
        self.bist_fail[engine] = 0
        return 'OKAY'
