# Testbench vectors

The folders here are generated, one per run of the top-level testbench (`tb/cdpd_tb.sv`). Do not edit them by hand. They are written by the vector generator from the reference model in `model/`:

```
python3 tests/cases/gen_vectors.py            # every run
python3 tests/cases/gen_vectors.py swap park  # some runs
```

`tests/test_vectors.py` regenerates every run into a temporary folder and fails if any file differs from the one committed here, so you must regenerate and commit the vectors whenever the model or the generator changes.

The generator drives the model with the same sequence of register accesses, pauses and stream segments that the testbench applies, for 6, 7 and 8 engines. A stream must not depend on the engine count. An expected output that does depend on it is written once per engine count, and the testbench picks the file for the count it reads from `CAPABILITY`.

## Files

| File | Contents |
|---|---|
| `stream.hex` | one line per core cycle, 61 hex digits: the valid bit in the first digit, then `shaper_data[239:0]` (zero when not valid) |
| `stream_a.hex`, `stream_b.hex` | the stream before and after the core reset of the `core_reset` run |
| `stream_c.hex` | the short segment that the `core_reset` run replays after each of its resets in output bursts |
| `expect.hex` | one line per output beat, 48 hex digits: `dac_code[191:0]` of every beat with `dac_valid` high, in order |
| `expect_a.hex`, `expect_b.hex` | the output of the stream before the core reset (the bench compares what leaves before the reset as a prefix) and after it |
| `expect_c.hex` | the output of `stream_c.hex`, compared as a prefix up to each reset and in full after the last |
| `expect_eN.hex` | the expected output for N engines, where it depends on the engine count |
| `coef.hex`, `coef_b.hex` | the 64 `COEF` register values of the tables at 1,280 ps/nm and 4,000 ps/nm |
| `coef_random.hex` | the `swap` run's table B, random coefficients within +-1.0 in both halves of every word |
| `arcsine.hex` | `ARCSINE_I[0..15]` then `ARCSINE_Q[0..15]` (modulator arms driven to 0.6 and 0.5 of their half-wave voltage) |
| `arcsine_b.hex` | random segment tables near the identity, for the last segment of the `loop` run |
| `params.txt` | `key value` lines in decimal: pause points, block indices, drop counts and bounds that the run needs; a key ending in `_eN` applies to N engines only |

## Streams

The `workload`, `half_load` and `loop` runs carry the model's single-sideband field with its carrier (peak 480 of 511). The other runs carry uniform random samples over the full 10-bit range, which exercises the saturation at every step. In `workload` every line is valid, and the testbench spaces the lines to NUM_ENGINES valid beats in every 8 cycles, 1.5 samples per clock per engine. Random gaps never put more than 20 valid beats into 32 cycles, so six engines carry every stream without a drop except in `overrun`. The `gaps` run ends with engines 2 to 5 alone at their full rate. The `park` run pauses its stream twice right after a block's beat 4, so that two engines hold incomplete blocks while they are parked. At the first pause they are parked one at a time, and at the second they are parked by one write, with a table swap armed at the block that the pause leaves open. Its only drops are these four aborts. The `overrun` run starts with 14 beats while no engine is enabled, which drops blocks 0 to 3 at their first beats.
