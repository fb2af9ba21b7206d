# Camborne-CDPD

Camborne-CDPD predistorts one optical transmit lane for the chromatic dispersion of its fiber.
It sits between the pulse shaper and the DAC of a metro direct-detect DSP, takes 12 complex
samples per core clock, filters them by 64-point overlap-save in `NUM_ENGINES` identical
hardened engine partitions (`cdpd_engine`), maps every rail through an arcsine segment table
with a drive gain and bias trimmed from a monitor photodiode, and returns 12 pairs of 8-bit DAC
codes per clock. The target is ASAP7 at 1.125 GHz. The top level is `cdpd_top`.

![Placed engine partition, placement density (run E4)](runs/engine_place.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the chip-level notes are `doc/integration.rst`.

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete
at full size with `NUM_ENGINES` = 6, set from the first synthesis. The engine has been taken
through placement on its own floorplan. The top has been placed only on a stand-in of the
engine's abstract, because the abstract needs a routed engine. Nothing has been routed, so no
sign-off run beyond the function checks and the engine's early run has been made. Open items
stand in `signoff/pending`.

The RTL is not frozen. The figures below come from the CI run of `.ci/run` on a clean clone of
commit 31470c4, except where the Run column names a run of `runs/runs.rst` (E1 and T1 ran on
earlier commits with the same RTL of the engine and the top).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs bit-exact against the model | pass | 12 of 12 pass | `signoff run --only bench`, both levels | met |
| Lane throughput | >= 9 samples/clock, >= 1.5 an engine | 9.0 with 6 engines | `test=workload` | met |
| Latency, first sample of a block to its first code | <= 240 cycles | 201 cycles | `test=workload` | met |
| Mutants caught, engine | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff run --only mutants`, engine | met |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 | `signoff run --only mutants`, top | open |
| Engine cells, first synthesis (buffers and ties aside) | <= 87,000 | 71,682 | E1, `runs/engine_first_pass.rst` | met |
| Top cells, first synthesis (buffers and ties aside) | <= 57,000 | 45,706 | T1, `runs/top_first_placement.rst` | met |
| Placed engine setup WNS at SS, ideal clocks | >= -44 ps | -23.2 ps | E4 | met |
| Placed top setup WNS at SS | >= -44 ps | -737.9 ps on a stand-in engine | T1 | open |
| Flat utilization at the start | 53% | about 44% | topflow sizing, `doc/spec.rst` | open |
| Setup and hold at SS 0.63 V 100 C with OCV, hold at FF | closed | not routed | none | open |
| SLVT share of cells | <= 25% | 15.3% on the placed engine | E4 | not yet on a final netlist |
| Idle / full-load standard-cell power | <= 15% | not measured | none | open |
| Half / full-load standard-cell power | <= 58% | not measured | none | open |
| Flops behind clock gates | >= 90% | all but 13 of 13,728 engine flops | E4 | not yet on a final netlist |
| SRAMs enabled while idle | none | enables low while idle in the engine unit bench | `tb/units` | not yet on a netlist |
| Static IR drop at 1.25 x full load | <= 3% a rail (0.5% engine, 1.9% top) | 1.98% at the top on a stand-in, estimated power | T1 | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and coefficient-table design |
| `tests/` | model tests (pytest) and `tests/cases/`, the testbench vectors written by `tests/cases/gen_vectors.py` |
| `tb/` | top-level testbench `cdpd_tb`, the project's SRAM model, unit testbenches in `tb/units/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow SDC of each level |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts of both levels |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `scripts/` | the project's own checks (floorplan rules, early IR drop) |
| `runs/` | table of runs and run records |

## Tools

The project needs the tools installed on the build machine: `signoff` (the sign-off command,
whose SIGNOFF PASS is the only sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Python 3 with the packages in
`requirements.txt`, and GNU make.

## Test command

```
bash .ci/run
```

This installs the Python packages and runs `make ci`: the model and vector tests, the unit
testbenches, `signoff run --only lock,design,bench,mutants` at both levels, the engine's flow
through placement with its floorplan, constraint and supply checks, and `signoff run --early`
on the engine. The top's early run is not in CI yet (see `signoff/pending`).
