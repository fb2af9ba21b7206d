"""Engine datapath arithmetic for the unit testbenches

Written from the stage definition of the design specification with plain integer
loops: 64-point radix-2^2 decimation in frequency, rotations after stages 0, 2 and 4,
twiddles after stages 1 and 3, and the coefficient multiply. Samples are (I, Q) tuples.
The forward difference saturates, as the 16-bit datapath does, for the single input
(32767 minus -32768) that would give 32768.
"""

import math

SIZE = 64


def sat16(value):
    return max(-32768, min(32767, value))


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def bitrev(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def twiddle(exponent, group, inverse):
    angle = 2 * math.pi * exponent / group
    sine = round_away(16384 * math.sin(angle))
    return round_away(16384 * math.cos(angle)), (sine if inverse else -sine)


def multiply(sample, coefficient):
    (xr, xi), (wr, wi) = sample, coefficient
    return (sat16((xr * wr - xi * wi + 8192) >> 14), sat16((xr * wi + xi * wr + 8192) >> 14))


def butterfly(a, c, inverse):
    if inverse:
        return (tuple(sat16(p + q) for p, q in zip(a, c)),
                tuple(sat16(p - q) for p, q in zip(a, c)))
    return (tuple((p + q + 1) >> 1 for p, q in zip(a, c)),
            tuple(sat16((p - q + 1) >> 1) for p, q in zip(a, c)))


def rotate(sample, inverse):
    re, im = sample
    return (sat16(-im), re) if inverse else (im, sat16(-re))


def transform(samples, inverse):
    """Natural order in, position order out: position q holds bin bitrev6(q)."""
    x = list(samples)
    for stage in range(6):
        span = 32 >> stage
        for base in range(0, SIZE, 2 * span):
            for j in range(span):
                x[base + j], x[base + j + span] = butterfly(x[base + j], x[base + j + span], inverse)
        if stage in (0, 2, 4):
            group = SIZE >> stage
            for q in range(SIZE):
                if (q % group) // (group // 4) == 3:
                    x[q] = rotate(x[q], inverse)
        if stage in (1, 3):
            group = SIZE >> (stage - 1)
            for q in range(SIZE):
                r = q % group
                exponent = (r % (group // 4)) * (0, 2, 1, 3)[r // (group // 4)]
                x[q] = multiply(x[q], twiddle(exponent, group, inverse))
    return x


def fft64_block(pairs, inverse=False):
    """32 input pairs (x[n], x[n+32]) to 32 output slots (k, X[k], X[k+32]) in output order."""
    samples = [pair[0] for pair in pairs] + [pair[1] for pair in pairs]
    x = transform(samples, inverse)
    return [(bitrev(slot, 5), x[2 * slot], x[2 * slot + 1]) for slot in range(32)]


def pack(sample):
    """(I, Q) to the 32-bit word {Q16, I16}."""
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack(word):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return (signed(word & 0xFFFF), signed((word >> 16) & 0xFFFF))
