"""Bit-exact 64-point FFT and IFFT"""

import math

import numpy as np

SIZE = 64
INT16_MIN = -32768
INT16_MAX = 32767


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Bin k of the pair word at output slot i
OUTPUT_ORDER = [bitrev(i, 5) for i in range(32)]
BIN_AT_POSITION = np.array([bitrev(q, 6) for q in range(SIZE)])


def sat16(values):
    return np.minimum(np.maximum(values, INT16_MIN), INT16_MAX)


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def _twiddle_table(inverse):
    # Build per-stage twiddles for stages 1 and 3
    tables = {}
    sign = 1.0 if inverse else -1.0
    for stage in (1, 3):
        group = SIZE >> (stage - 1)
        exponents = np.zeros(SIZE, dtype=np.int64)
        for q in range(SIZE):
            r = q % group
            quarter = r // (group // 4)
            m = r % (group // 4)
            exponents[q] = m * (0, 2, 1, 3)[quarter]
        wr = np.array([round_away(16384 * math.cos(2 * math.pi * e / group)) for e in exponents], dtype=np.int64)
        wi = np.array([round_away(sign * 16384 * math.sin(2 * math.pi * e / group)) for e in exponents], dtype=np.int64)
        tables[stage] = (exponents != 0, wr, wi)
    return tables


def _quarter_mask(stage):
    group = SIZE >> stage
    q = np.arange(SIZE)
    return (q % group) // (group // 4) == 3


TWIDDLES = {False: _twiddle_table(False), True: _twiddle_table(True)}
QUARTER_MASKS = {stage: _quarter_mask(stage) for stage in (0, 2, 4)}


def transform(real, imag, inverse=False):
    """Run the pipeline arithmetic on int64 arrays of shape (blocks, 64), natural order in.

    Returns arrays in the pipeline's output order: position q holds bin bitrev6(q).
    """
    re = np.array(real, dtype=np.int64, copy=True)
    im = np.array(imag, dtype=np.int64, copy=True)
    blocks = re.shape[0]
    for stage in range(6):
        span = SIZE >> (stage + 1)

        # Run the butterflies
        shape = (blocks, SIZE // (2 * span), 2, span)
        re4 = re.reshape(shape)
        im4 = im.reshape(shape)
        a_re, c_re = re4[:, :, 0, :], re4[:, :, 1, :]
        a_im, c_im = im4[:, :, 0, :], im4[:, :, 1, :]
        if inverse:
            upper_re, lower_re = sat16(a_re + c_re), sat16(a_re - c_re)
            upper_im, lower_im = sat16(a_im + c_im), sat16(a_im - c_im)
        else:
            upper_re, lower_re = (a_re + c_re + 1) >> 1, sat16((a_re - c_re + 1) >> 1)
            upper_im, lower_im = (a_im + c_im + 1) >> 1, sat16((a_im - c_im + 1) >> 1)
        re = np.stack((upper_re, lower_re), axis=2).reshape(blocks, SIZE)
        im = np.stack((upper_im, lower_im), axis=2).reshape(blocks, SIZE)

        # Rotate by -j or +j after the first stage of a pair
        if stage in QUARTER_MASKS:
            mask = QUARTER_MASKS[stage]
            old_re = re[:, mask]
            old_im = im[:, mask]
            if inverse:
                re[:, mask] = sat16(-old_im)
                im[:, mask] = old_re
            else:
                re[:, mask] = old_im
                im[:, mask] = sat16(-old_re)

        # Apply twiddles after the second stage of a pair
        if stage in TWIDDLES[inverse]:
            active, wr, wi = TWIDDLES[inverse][stage]
            new_re = sat16((re * wr - im * wi + 8192) >> 14)
            new_im = sat16((re * wi + im * wr + 8192) >> 14)
            re = np.where(active, new_re, re)
            im = np.where(active, new_im, im)
    return re, im


def _pairs_to_arrays(pairs):
    if len(pairs) != 32:
        raise ValueError("a block is 32 pairs")
    real = np.zeros((1, SIZE), dtype=np.int64)
    imag = np.zeros((1, SIZE), dtype=np.int64)
    for n, (first, second) in enumerate(pairs):
        real[0, n], imag[0, n] = first
        real[0, n + 32], imag[0, n + 32] = second
    return real, imag


def _arrays_to_pairs(real, imag):
    # Take slot i from positions 2i and 2i+1
    return [((int(real[0, 2 * i]), int(imag[0, 2 * i])), (int(real[0, 2 * i + 1]), int(imag[0, 2 * i + 1])))
            for i in range(32)]


def fft64(pairs):
    """pairs[n] = ((I, Q) of x[n], (I, Q) of x[n+32]); returns pair words (X[k], X[k+32]) with k = OUTPUT_ORDER[i]"""
    real, imag = _pairs_to_arrays(pairs)
    return _arrays_to_pairs(*transform(real, imag, inverse=False))


def ifft64(pairs):
    """pairs[k] = ((I, Q) of Y[k], (I, Q) of Y[k+32]); returns pair words (y[m], y[m+32]) with m = OUTPUT_ORDER[i]"""
    real, imag = _pairs_to_arrays(pairs)
    return _arrays_to_pairs(*transform(real, imag, inverse=True))


def natural_order(real, imag):
    """Move transform() output to natural bin order"""
    out_re = np.empty_like(real)
    out_im = np.empty_like(imag)
    out_re[:, BIN_AT_POSITION] = real
    out_im[:, BIN_AT_POSITION] = imag
    return out_re, out_im
