# Reference model

The model computes exactly what `cdpd_top` puts on `dac_code` for a given input stream and register traffic, bit for bit. It also designs the coefficient and arcsine tables that firmware writes. The testbench vectors in `tests/cases/` are generated from it, and its own tests are in `tests/test_model.py`.

| Module | Contents |
| --- | --- |
| `cdpd_model.py` | the public names, imported from the modules below |
| `cdpd_fft.py` | the radix-2^2 FFT and IFFT of the engines, with their rounding and saturation |
| `cdpd_lane.py` | `Lane`, the engine datapath, beat packing and the rail map |
| `cdpd_coefficients.py` | the coefficient design, the arcsine tables and the test field |

Add `model/` to `sys.path` and import `cdpd_model`. The model needs Python 3 and numpy.

## Lane

`Lane` follows the lane one core cycle at a time at the level of valid beats. Framing, dealing, swaps, drops and the register effects are decided cycle by cycle as in the design specification. The arithmetic of a block runs in batches after it has committed, which gives the same result because every block leaves in commit order at a fixed latency. The trims and arcsine tables are applied when a beat leaves, so a change takes effect at the beat that leaves after it.

| Member | Use |
| --- | --- |
| `Lane(num_engines=8, out_latency=200, coef_done=110, bist_cycles=640)` | a lane after power-up and both resets, with unwritten tables |
| `step(valid, data=0)` | one core cycle, `data` is the 240-bit `shaper_data` |
| `flush(cycles=400)` | idle cycles, so that every committed block leaves |
| `write(addr, data, strb=0xF)` | returns `'OKAY'` or `'SLVERR'`, applied between two cycles |
| `read(addr)` | returns `(data, 'OKAY')` or `(0, 'SLVERR')` |
| `monitor(reading)` | one 12-bit monitor reading, seen by the core between two cycles |
| `reset_core()`, `reset_axi()` | the reset of one domain alone |
| `outputs` | `dac_code` of every valid output beat, in order |
| `lost_at_reset` | beats that were in flight at a core reset and never leave |
| `log` | one record per block (index, engine, table, fate, deal and commit cycles) |
| `loop_state()` | gain, bias, mean, both accumulators, freeze, gap and run of the drive loop |
| `coefficient_locked()`, `parked(engine)` | `STATUS[2]` and `ENGINE_PARKED[e]` |

Cycle t is the t-th call of `step` since the last core reset. The first code of a block leaves `out_latency` cycles after the cycle of its beat 5, and its four beats follow on consecutive cycles. The lock after a swap clears `coef_done` cycles after the commit of the last block that uses the old table, and BIST takes `bist_cycles` cycles. Set these three from the RTL's `cdpd_pkg` when you need cycle-accurate status reads. The output order and data do not depend on them.

A table read before it has been written has no defined value. A block that uses such a coefficient table, or a beat that passes through such an arcsine table, raises `ValueError`, and a read of such an arcsine entry returns `None`.

| Function | Use |
| --- | --- |
| `fft64(pairs)`, `ifft64(pairs)` | one block as 32 pairs `((I, Q), (I, Q))`, returns 32 pair words in output order, where slot i holds bins k and k + 32 with k = `OUTPUT_ORDER[i]` |
| `transform(real, imag, inverse)`, `natural_order(real, imag)` | the same arithmetic on arrays of shape (blocks, 64), natural order in, and the move of its output to natural order |
| `engine_output(real, imag, words)` | the 48 kept 8-bit samples of blocks of 64 10-bit samples |
| `rail_map(values, words, gain, bias)` | offset-binary codes of signed 8-bit values |
| `pack_beat(samples)`, `unpack_beat(data)`, `unpack_codes(code)` | beat formats |
| `design_coefficients(cd_ps_nm)` | the 64 `COEF` register values |
| `design_response(cd_ps_nm)`, `predicted_errors(table, cd_ps_nm)` | the complex table before rounding, and the error of each kept position in dB |
| `ssb_field(length, seed)`, `whole_record_filter(field, cd_ps_nm)` | the test field and its reference output |
| `identity_arcsine()`, `arcsine_table(swing=0.6)` | 16 `ARCSINE_I` or `ARCSINE_Q` register values |

## Coefficient design

The pulse shaper's field occupies the carrier at 0 Hz and one sideband from 0.05 Fs to 0.40 Fs (0.675 GHz to 5.4 GHz at Fs = 13.5 GSa/s). The target is T(f) = H(f) * exp(-j*2*pi*8*f/Fs), the inverse fiber phase at 1,550 nm delayed by 8 samples.

Bins 32 to 63 are exactly zero, and bin 0 is exactly T(0) = 1, so the carrier passes without error. Output position m of a block (16 to 63) sees tap n of the 64-tap circular response at lag n for n <= m and at lag n - 64 otherwise. Its error against T is therefore linear in bins 1 to 31, and its mean square over a flat sideband is a quadratic form in them. `design_response` solves for bins 1 to 31 by weighted least squares over a 256-point grid of the band, and 60 Lawson passes reweight the 48 positions so that the worst position has the smallest error.

Bins sampled from T would leave -25.9 dB at the worst position over this band, with no room for the 8-bit output, and the design brings it to -35 dB. The guard bands give the response room to fall to the zero bins on either side, bin 63 next to the carrier and bin 32 above the band.

The test field is a periodic record of 300 blocks, with a flat random sideband over the band and a carrier 6 dB above it, scaled to a peak of 448 on I or Q. The reference is the whole record filtered by T over the carrier and the band. Each figure is the worst kept position, as mean-square error over the blocks relative to the sideband's power.

| Path | 1,280 ps/nm | 4,000 ps/nm |
| --- | --- | --- |
| Design prediction | -35.1 dB | -35.2 dB |
| Floating point, Q1.14 table | -35.0 dB | -34.9 dB |
| Bit-exact lane, 8-bit output | -31.8 dB | -31.8 dB |

The limit is -25 dB at every kept position. A single tone is held less tightly than a full sideband, and the worst tone, just above the lower edge, has -24.2 dB at 1,280 ps/nm. The bit-exact figure adds the rounding of the 8-bit output to the design error, and that rounding alone gives -35.3 dB against this sideband.

## Arcsine table

A single-drive arm biased at null gives a field proportional to sin(phi * d) for a drive d between -1 and 1, where phi = pi * swing / 2 and swing is the peak drive over V_pi. The map drives 128 * asin(v/128 * sin(phi)) / phi for a field value v, so the field comes out linear in v. Each segment's base is this curve at the start of the segment, and its slope takes the line to the curve at the start of the next one, both rounded half away from zero.

## Tests

Run `python3 -m pytest -s tests/test_model.py` from the repository root. It takes about 5 s.
