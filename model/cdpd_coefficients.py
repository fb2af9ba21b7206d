"""Coefficient and arcsine table design"""

import math

import numpy as np

SAMPLE_RATE = 13.5e9
WAVELENGTH_NM = 1550.0
LIGHT_SPEED = 299792458.0
SIZE = 64
OVERLAP = 16
BULK_DELAY = 8

# Occupied band of the pulse shaper, as a fraction of the sample rate
LOWER_EDGE = 0.05
UPPER_EDGE = 0.40

GRID_POINTS = 256
LAWSON_PASSES = 60
KEPT = np.arange(OVERLAP, SIZE)


def dispersion_response(freq, cd_ps_nm, wavelength_nm=WAVELENGTH_NM, sample_rate=SAMPLE_RATE):
    """Inverse fiber phase exp(j*pi*lambda^2*CD*f^2/c); freq in cycles per sample"""
    wavelength = wavelength_nm * 1e-9
    cd_s_per_m = cd_ps_nm * 1e-3
    beta = wavelength ** 2 * cd_s_per_m / LIGHT_SPEED
    hertz = np.asarray(freq, dtype=float) * sample_rate
    return np.exp(1j * math.pi * beta * hertz ** 2)


def target_response(freq, cd_ps_nm, **optics):
    """Dispersion response with the bulk delay of the stored table"""
    freq = np.asarray(freq, dtype=float)
    return dispersion_response(freq, cd_ps_nm, **optics) * np.exp(-2j * math.pi * freq * BULK_DELAY)


def band_grid(lower=LOWER_EDGE, upper=UPPER_EDGE, points=GRID_POINTS):
    step = (upper - lower) / points
    return lower + step * (np.arange(points) + 0.5)


def position_matrices(freq):
    """Response of each kept position m to each bin, shape (48, len(freq), 32)

    Output m of a block sees tap n at lag n for n <= m and at lag n - 64 otherwise,
    because the circular convolution wraps the late taps onto samples after m.
    """
    taps = np.arange(SIZE)
    bins = np.arange(32)
    synthesis = np.exp(2j * math.pi * np.outer(taps, bins) / SIZE) / SIZE
    matrices = []
    for m in KEPT:
        lags = np.where(taps <= m, taps, taps - SIZE)
        analysis = np.exp(-2j * math.pi * np.outer(freq, lags))
        matrices.append(analysis @ synthesis)
    return np.array(matrices)


def design_response(cd_ps_nm, lower=LOWER_EDGE, upper=UPPER_EDGE, **optics):
    """Complex table H[0..63] for one dispersion value

    Bins 32..63 stay exactly zero and bin 0 carries the carrier at exactly T(0) = 1.
    Bins 1..31 minimise the worst mean-square error over the kept positions between the
    block output and T(f) across the occupied band (weighted least squares, Lawson passes).
    """
    freq = band_grid(lower, upper)
    target = target_response(freq, cd_ps_nm, **optics)
    matrices = position_matrices(freq)

    # Fix the carrier bin
    carrier = target_response(0.0, cd_ps_nm, **optics)
    residual = target[None, :] - matrices[:, :, 0] * carrier
    free = matrices[:, :, 1:]

    # Form normal equations per position
    points = len(freq)
    gram = np.conj(free.transpose(0, 2, 1)) @ free / points
    rhs = (np.conj(free.transpose(0, 2, 1)) @ residual[:, :, None])[:, :, 0] / points
    energy = np.mean(np.abs(residual) ** 2, axis=1)

    # Reweight until the positions have equal error
    weights = np.ones(len(KEPT)) / len(KEPT)
    for _ in range(LAWSON_PASSES):
        solution = np.linalg.solve(np.tensordot(weights, gram, 1), np.tensordot(weights, rhs, 1))
        error = ((solution.conj() @ gram @ solution).real
                 - 2 * (solution.conj() @ rhs.T).real + energy)
        weights = weights * np.maximum(error, 1e-30)
        weights = weights / weights.sum()

    table = np.zeros(SIZE, dtype=complex)
    table[0] = carrier
    table[1:32] = solution
    return table


def predicted_errors(table, cd_ps_nm, lower=LOWER_EDGE, upper=UPPER_EDGE, **optics):
    """Mean-square error of each kept position relative to the sideband power, in dB"""
    freq = band_grid(lower, upper)
    target = target_response(freq, cd_ps_nm, **optics)
    matrices = position_matrices(freq)
    response = matrices @ np.asarray(table)[:32]
    error = np.mean(np.abs(response - target[None, :]) ** 2, axis=1)
    return 10 * np.log10(error / np.mean(np.abs(target) ** 2))


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def to_int16(value):
    return max(-32768, min(32767, value))


def coefficient_word(value):
    """{Q16, I16} register value of one complex coefficient in Q1.14"""
    real = to_int16(round_away(16384 * value.real)) & 0xFFFF
    imag = to_int16(round_away(16384 * value.imag)) & 0xFFFF
    return (imag << 16) | real


def coefficient_value(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    real -= (real & 0x8000) << 1
    imag -= (imag & 0x8000) << 1
    return real, imag


def design_coefficients(cd_ps_nm, lower=LOWER_EDGE, upper=UPPER_EDGE, **optics):
    """64 COEF register values, COEF[k] = H[k]"""
    return [coefficient_word(value) for value in design_response(cd_ps_nm, lower, upper, **optics)]


def plain_coefficients(cd_ps_nm, delay=BULK_DELAY, **optics):
    """H[k] * exp(-j*2*pi*k*delay/64) on bins 0..31 with no band design, for comparison"""
    bins = np.arange(SIZE)
    freq = bins / SIZE
    response = dispersion_response(freq, cd_ps_nm, **optics) * np.exp(-2j * math.pi * freq * delay)
    response[32:] = 0
    return [coefficient_word(value) for value in response]


def arcsine_word(base, slope):
    if not -512 <= base <= 511 or not 0 <= slope <= 255:
        raise ValueError("arcsine entry out of range")
    return ((slope & 0xFF) << 16) | (base & 0x3FF)


def arcsine_fields(word):
    base = word & 0x3FF
    base -= (base & 0x200) << 1
    return base, (word >> 16) & 0xFF


def identity_arcsine():
    return [arcsine_word(16 * seg - 128, 16) for seg in range(16)]


def arcsine_curve(value, swing):
    """Drive code that gives field value/128 on an arm driven to +-swing*V_pi at full scale

    The arm's field goes as sin(phi * drive) with phi = pi * swing / 2, so the
    predistortion is drive = asin(field * sin(phi)) / phi, scaled to 128 at full scale.
    """
    phi = math.pi * swing / 2
    return 128 * math.asin(value / 128 * math.sin(phi)) / phi


def arcsine_table(swing=0.6):
    """16 segment register values, base and end points on the curve at u = 16*seg and 16*seg + 16"""
    words = []
    for seg in range(16):
        start = 16 * seg - 128
        base = round_away(arcsine_curve(start, swing))
        end = round_away(arcsine_curve(start + 16, swing))
        words.append(arcsine_word(base, end - base))
    return words


def in_band(freq, lower=LOWER_EDGE, upper=UPPER_EDGE):
    freq = np.asarray(freq, dtype=float)
    return (freq >= lower) & (freq <= upper)


def ssb_field(length, seed, lower=LOWER_EDGE, upper=UPPER_EDGE, carrier_db=6.0, peak=448):
    """Random periodic SSB field of 10-bit samples: carrier at 0 Hz and a flat sideband over the band

    carrier_db is the carrier-to-sideband power ratio; the field is scaled so that its largest
    I or Q magnitude is peak. Returns integer arrays (I, Q).
    """
    rng = np.random.default_rng(seed)
    freq = np.fft.fftfreq(length)
    spectrum = np.where(in_band(freq, lower, upper),
                        rng.standard_normal(length) + 1j * rng.standard_normal(length), 0)
    sideband = np.fft.ifft(spectrum)
    sideband /= np.sqrt(np.mean(np.abs(sideband) ** 2))
    field = sideband + 10 ** (carrier_db / 20)
    field *= peak / max(np.abs(field.real).max(), np.abs(field.imag).max())
    return np.round(field.real).astype(np.int64), np.round(field.imag).astype(np.int64)


def whole_record_filter(field, cd_ps_nm, lower=LOWER_EDGE, upper=UPPER_EDGE, carrier=True, **optics):
    """Circular filter of a whole periodic record by the target response over the occupied band"""
    field = np.asarray(field, dtype=complex)
    freq = np.fft.fftfreq(len(field))
    keep = in_band(freq, lower, upper) | ((freq == 0) & carrier)
    return np.fft.ifft(np.fft.fft(field) * np.where(keep, target_response(freq, cd_ps_nm, **optics), 0))
