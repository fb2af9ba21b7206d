# Camborne-CDPD

Camborne-CDPD predistorts one optical transmit lane for the chromatic dispersion of its fiber.
It sits between the pulse shaper and the DAC of a metro direct-detect DSP, takes 12 complex
samples per core clock, filters them by 64-point overlap-save in `NUM_ENGINES` identical
hardened engine partitions (`cdpd_engine`), maps every rail through an arcsine segment table
with a drive gain and bias trimmed from a monitor photodiode, and returns 12 pairs of 8-bit DAC
codes per clock. The target is ASAP7 at 1.125 GHz. The top level is `cdpd_top`.

![The routed top, the six engines in one line over the south band, placement density (run T37 ECO)](runs/top_t37_eco_route.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the chip-level notes are `doc/integration.rst`.

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete
at full size with `NUM_ENGINES` = 6, set from the first synthesis. The RTL is frozen at commit
67d44d9, with the changes listed under "RTL freeze" below, the last of them the drive loop's
mean-valid repair (commit 3925fda).

The engine is signed off. Its run of record is E7 vt (`runs/engine_eco_route.rst`), and its
complete `signoff run --record` on commit 1f05108 says **SIGNOFF PASS** (27 checks passed,
setup +15.9 ps, hold +4.3 ps, 51.561 mW, mutants 28 of 30), with the figures of its earlier
runs on 7d9e372 and 99ac16a.

The top's run of record is T37 ECO (`runs/top_t37_eco.rst`): T37 again's routed database with
the routed ECO of commit c423262 and the threshold ECO of commit 9ae186e, built by
`make -f flow/cdpd_top/top.mk .../eco_vt/6_final.gds` with E7 vt's views. The routed ECO makes
the drive loop's mean-valid repair on the database (`flow/cdpd_top/mean_valid_patch.tcl`, one
OA31 ahead of the flag's clock gate, since the routed top was synthesized before the repair),
sizes 54 drivers of nets over 300 ps at SS, splits 11 nets whose slew comes from the wire and
routes 962 nets again (0 violations). The threshold ECO then swaps 188 cells to faster twins
on setup paths and 11 to slower ones on hold paths, and times four register swaps on the
shaper input registers. Its complete `signoff run --record` on commit 1f05108, alone on the
machine (14 jobs, 1 h 13 min), says **SIGNOFF OPEN**: 29 checks passed, among them slack
(setup +7.881 ps at SS, hold +0.224 ps at FF), electrical (no pin over the 320 ps slew limit:
worst 309.2 ps at SS, 300.6 ps at TT, 313.9 ps at FF), routing, DRC, LVS, rtl, faults, levels
and goals; mutants is open under its pending row (24 of 30, the same six survivors).

Open items stand in `signoff/pending`: the top's mutants (its `tool:` part tried again in the
run above, with the same answer, 'the design is too large') and the half-load power ratio,
which is the project's own check.

The engines stand in one line on a south band that holds all of the top, each engine 85.0 x
242.5 um at 62% of its own core. The top's die is 532.2 x 293.5 um (156,191 um2, within the
specification's outline goal of 156,400 um2, aspect 1.81), 53.3% counted flat (T18's
floorplan, `scripts/flat_utilization.py`). The AXI slave runs on the core clock and loads only
in the cycles that the input `axi_phase` marks, so one clock tree serves every register of the
top (`doc/design_review.rst`, rows 21 to 33).

Figures come from the runs that the Run column names (`runs/runs.rst`). The rows that name
T37 ECO's or E7 vt's complete runs are of the two complete sign-off runs on commit 1f05108
(above); the rows of the project's scripts on T37 ECO's and E7 vt's final netlists are of runs
on commit 9ae186e's tree, whose netlists commit 1f05108 keeps; rows that name an earlier run
are of that run (`runs/history.rst` gives the states that this section gave before).
`.ci/run` passed on clean clones of commits c423262 (1,793 s), 9ae186e (1,228 s) and fbc8495
(1,090 s); the commits between them and after them change records, the pending list and
documents.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs bit-exact against the model | pass | 12 of 12 pass | `signoff run --only bench`, both levels | met |
| Lane throughput | >= 9 samples/clock, >= 1.5 an engine | 9.0 with 6 engines | `test=workload` | met |
| Latency, first sample of a block to its first code | <= 240 cycles | 201 cycles | `test=workload` | met |
| Coverage, lines and branches | >= 90% each | top 99.83% and 99.81%, engine 100% and 100% | `signoff run --only coverage`, CI on d65e69a | met |
| Mutants caught, engine | 26 of 30, 14 of 20 in control | 28 of 30 (E7 vt's earlier runs: 28 and 29 of 30) | E7 vt, complete run on 99ac16a | met |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 (the same survivors in T37 ECO's runs on 9ae186e and 1f05108); four of the six survivors proven to change no port (`formal/run_proofs.py`), two (14 and 23) differ only from power-on states that the check's all-ones start never has, so no test can catch them there | T37 ECO, complete run on 1f05108 | open |
| Engine cells, first synthesis (buffers and ties aside) | <= 87,000 | 71,682 | E1, `runs/engine_first_pass.rst` | met |
| Top cells, first synthesis (buffers and ties aside) | <= 57,000 | 45,706 (51,715 with buffers after the trim copies; 51,685 with the AXI slave on the core clock) | T1, T2, T15 | met |
| Placed engine setup WNS at SS, ideal clocks | >= -44 ps | -23.2 ps | E4, E5 | met |
| Placed top setup WNS at SS | >= -44 ps | -8.8 ps (T7), -2.0 ps (T8), on the routed engine's views | T7, T8, `runs/top_placement.rst` | met |
| Engine routing | no violation | 0 routing and 0 antenna violations (E5 and E6) | E6 | met |
| Engine sign-off | pass | SIGNOFF PASS: 27 checks pass, 7 with nothing to judge (record wrote its figures, unchanged) | E7 vt built again by `make`, complete run with `--record` on commit 1f05108 (before: 7d9e372, 99ac16a), `runs/engine_eco_route.rst` | met |
| Engine setup and hold at SS with OCV, hold at FF | closed | setup +15.9 ps, hold +4.3 ps over every mode and corner (E7 route 3: setup -119.1 ps on 8 input paths) | E7 vt and E7 vt rebuilt, complete runs | met |
| Engine slew, port skew | Liberty and 44.4 ps | every electrical and clocks item passes (port skew 43.1 ps) | E7 vt rebuilt, complete run | met |
| Top routing, LVS and DRC | no violation | detailed router 0 violations (962 nets routed again); sign-off routing (0 opens of 67,320 nets, 0 violations, 0 shorts, 849,057 um), LVS (traced to the cells' pins) and DRC (258 rules on 324 of the die's 1,620 windows, 0 violations) pass | T37 ECO, complete run on 1f05108 | met |
| Top sign-off | pass | SIGNOFF OPEN: 29 checks pass, mutants open (above) | T37 ECO, complete run with `--record` on 1f05108, `runs/top_t37_eco.rst` | open |
| Top setup and hold | closed | setup +7.881 ps (SS), hold +0.224 ps (FF) over every mode and corner (T37 again vt: +5.964 and +0.839 ps) | T37 ECO, complete run on 1f05108 (slack 30 of 30) | met |
| Top slew and capacitance | 320 ps and Liberty, every corner | no pin over: worst slew 309.2 ps at SS, 300.6 ps at TT and 313.9 ps at FF in both modes (T37 again vt: 34, 9 and 16 pins over, up to 370.4 ps) | T37 ECO, complete run on 1f05108 (electrical 13 of 13) | met |
| Top port register clocks | within 44.4 ps of the registers' mean, every corner | clocks passed 10 of 10: within 35.7 ps at SS, 29.2 ps at TT, 27.8 ps at FF; clock-pin slew at most 35.3 ps at TT | T37 ECO, complete run on 1f05108 | met |
| Flat timing over both levels | closed, every mode and corner | boundary nets stitched: func setup +7.9 ps at SS, hold +1.2 ps at FF; shift setup +592.0 ps, hold +1.2 ps at FF | T37 ECO with E7 vt, `scripts/flat_timing.py` | met |
| SLVT share of cells | <= 25% | 18.00% of the lane (engine 18.88%, top 11.73%) | `scripts/cell_shares.py` on E7 vt's and T37 ECO's final netlists | met |
| Flops behind clock gates | >= 90% | 99.26% of the lane (90,979 of 91,657) | `scripts/cell_shares.py`, as above | met |
| Idle / full-load standard-cell power | <= 15% | 3.27% (13.65 of 418.02 mW) | `scripts/power_ratios.py` on E7 vt's and T37 ECO's final netlists with their SPEF, TT | met |
| Half / full-load standard-cell power | <= 58% | 67.93% (283.96 of 418.02 mW); with six engines, four busy engines carry two thirds of the full traffic | `scripts/power_ratios.py`, as above | open |
| SRAMs enabled while idle | none | none of 18 | `scripts/power_ratios.py`, as above | met |
| Flat utilization at the start | 53% | 53.6% (T32's floorplan; T8's old outline: 42.1%) | `scripts/flat_utilization.py` and the floorplan check on T32 | met |
| Outline, die area | <= 156,400 um2 | 156,191 um2, 532.2 x 293.5 um, aspect 1.81 | T37 ECO, complete run on 1f05108 (goals pass) | met |
| Static IR drop at 1.25 x full load | <= 3% a rail (engine share 0.7%, top 1.7% at full load) | lane 0.781% VDD and 0.820% VSS (engine 0.450% and 0.428%, top 0.330% and 0.391%, each at 1.25 x its sign-off power); engine at full load 0.360% and 0.343%, top 0.264% and 0.313% | E7 vt's and T37 ECO's complete runs on 1f05108, `scripts/lane_ir_drop.py` | met |
| Scan shift through every chain | pass | lane: 14 chains, 91,640 flops, each matches its pattern after its length in cycles (2,324 s); engine: 2 chains of 6,864 flops | T37 ECO with E7 vt (lane), E7 vt rebuilt (engine), `scripts/scan_shift.py` | met |
| MBIST in netlist simulation | pass | pass on the engine's netlist (392 cycles), and fails with a planted stuck cell in each of its three SRAMs | E7 vt rebuilt (and E5, E6, E7 with their ECOs, E7 route 3), `scripts/mbist_sim.py` | met |
| No control output unknown after reset (four-state) | pass | pass on the final netlists of both levels (1,974 cycles, 100 output beats, 103 AXI responses, 0 errors) | T37 ECO with E7 vt, `scripts/four_state_reset.py` | met |

## RTL freeze

The RTL is frozen at commit 67d44d9, the RTL of placement T7. After it, an RTL change needs a
reason from a report, a review or a failing test, written in its commit. One change has
followed, with its reason: the distributor's input register has a clock gate for each
sample (commit ce0fddb), because T7's clock tree clocked the single gate 295 ps
before its registers and its enable from `shaper_valid` missed by 46.5 ps after repair.
Two more changes touch only the engine's simulation checks, whose variables nothing but the
assertions reads, so synthesis removes them: commit 82a50bf arms the engine's checks after
eight edges of reset in a row, because the top's gate-level runs stopped at time 0 on them
(signoff gatesim on T9), and moves the SRAM wrapper's read-while-write check into the
engine; commit c71b564 lets a scan shift disarm them until the next reset, because gatesim's
run 'registers' stopped on one after its shift outside reset on T9's final netlist. These two
changed the engine's synthesized mapping, though not its function (E6). Commit 64d35f7 clocks
the distributor's swap and lock registers freely, copies the swap index beside the block
counter and registers the arcsine write once more beside the tables, because the enables of
the lock gate and the arcsine entry gates and the swap crossing were the worst setup paths of
T9's sign-off (-427.6 ps) and of T11a's global routes (-171.5, -159.0 and -151.9 ps).
Commits 0144e60, e6d882d and 02762ca move the AXI slave onto the core clock, loading at the
edges that the new input `axi_phase` marks, because no buffer chain at a second clock port
balanced axi_clk to core_clk at both corners (hold at the fast corner and RSZ-0064 in T11b
to T13). Commit ad87219 holds the core's reset request to the slave for four core cycles,
because a review of the new plan showed that the shortest legal core reset could pass
between two AXI edges unseen (`doc/design_review.rst`, row 23). Commit 91d93fb groups the
collector's engines as neighbours in the line (0 and 1, 2 and 3, 4 and 5) instead of k and
k + 3, and gives each engine its own copy of the core reset's last stage, because T16's
congestion report put the engines' output buses and the collector's group inputs among its
worst nets, with the group registers 255 um from half their engines, and T14b's worst setup
path after the tree was the single reset copy along the band; the stages and the latency
are unchanged (bench: 201 cycles). Commit 2447d62 registers the coefficient write once for
each pair of neighbouring engines, in the same cycle, because T19's first global routes
missed setup into engines 5, 4 and 3 by up to 435.6 ps from the single register; the latency
is unchanged (bench: 201 cycles). Commit 673b041 drops the AXI READYs from the AXI reset
request on, because the engine's gate-level runs from an all-ones start found them high one
AXI edge later than the interface allows, from a power-on state outside the slave's machine.
Commit 28c17d5 splits the register file's arcsine
read-back into a read beside each table (I and Q, 16 entries each, with its own copy of the
index) and picks the table in the answer, because T24's first global routes missed setup by
460.1 ps on the single 32:1 read from one index register across the 120 um between the
tables; the answer's cycle is unchanged (bench: 201 cycles, every entry read back).
Commit 546d49a keeps the arcsine tables in
three copies along the band, each beside the rail maps of four pairs, every copy written
in the same cycle, because with one copy the 24 rail maps' segment reads gathered around
it and T26's first global routes overflowed by 5,768 there (T24, with the two tables 120 um
apart, by 30); the top's synthesized area grows from 6,714 to 7,120 um2 and the latency is
unchanged.
Commit 905e6fc makes the distributor take a new swap's arm a cycle later, beside its copy of
the swap index, because reading the RTL against the interface specification showed that a
swap armed for a later block was compared once with the previous index and taken at once at
one arming phase in four; the distributor's unit bench now sweeps the arming phase and fails
on the previous RTL. Commit ff276f4 clocks the shaper input registers freely instead of behind
twelve gates enabled from `shaper_valid`, because those gates sat on the input ports' paths
70 to 101 ps ahead of the port registers' mean arrival after T29's tree
(`runs/top_port_clock.rst`); function and latency are unchanged.
Commit b655caf repairs three faults found after the freeze (`doc/design_review.rst`, rows 34
to 36), each with a bench check that fails on the previous RTL: the core reset's last stage
and its copies are held for at least two core cycles, because with `rst_n` sampled low at a
single edge the engines, which register their reset, entered it a cycle after the top and one
beat of a lost block left at K0 + 13; the drive loop masks a reading event for a second core
cycle after an AXI reset, because a reset one AXI cycle long let the cleared monitor toggle
count as a reading; and the AXI slave takes a transfer only with its VALIDs high, because a
master that dropped them in its own reset under a raised READY had its payload performed.
Commit 3925fda keeps the drive loop's mean-valid flag while a reading is in step 1, because a
freeze write taken two core edges before a monitor reading cleared the flag after the reading
had passed the freeze bit, and the reading then loaded the mean instead of updating it; the
bench's loop run checks the case and fails on the previous RTL, and the routed top carries the
repair as a patch of its routed ECO (T37 ECO).
The areas below are
standard cells, with the SRAMs given apart; the engine's figures are one engine.

| Level | Synthesized | At the floorplan, scan flops in | Placed |
|---|---|---|---|
| `cdpd_engine` | 72,239 cells, 10,562.5 um2, and 3 SRAMs of 229.3 um2 (E5 synthesis) | 72,395 cells, 11,570.3 um2, SRAMs 702.2 um2 | 73,305 cells, 11,735.0 um2 (E5) |
| `cdpd_top` | 51,967 cells, 6,719.6 um2, engines aside (T7 synthesis) | 51,930 cells, 7,293.9 um2 | 55,446 cells, 8,139.0 um2 (T7) |

Counted flat at the floorplan of the frozen RTL, the lane held 6 x (11,570.3 + 702.2) +
7,293.9 = 80,928.9 um2 (`scripts/flat_utilization.py`), which at 53% needs a core of
152,696 um2. On the old outline of two rows the figure was 42.1%. The line of tall engines
at 62% holds 6 x (11,651.2 + 702.2) + 7,266.4 = 81,386.7 um2 on a core of 151,912 um2,
53.6% (E7 and T15).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and coefficient-table design |
| `tests/` | model tests (pytest), `tests/cases/`, the testbench vectors written by `tests/cases/gen_vectors.py`, and `tests/faults/`, the faults that the top's sign-off plants |
| `tb/` | top-level testbench `cdpd_tb`, the project's SRAM model, unit testbenches in `tb/units/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow SDC of each level |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts of both levels |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `scripts/` | the project's own checks: floorplan rules, early IR drop, scan shift, MBIST and four-state simulation, flat timing, cell shares, flat utilization, power ratios, lane IR |
| `formal/` | formal runs on the top's surviving mutants (`formal/run_proofs.py`) |
| `runs/` | table of runs and run records |

## Tools

The project needs the tools installed on the build machine: `signoff` (the sign-off command,
whose SIGNOFF PASS is the only sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Python 3 with the packages in
`requirements.txt`, Icarus Verilog (`iverilog`, for the scan shift, MBIST and four-state
simulations), and GNU make.

## Test command

```
bash .ci/run
```

This installs the Python packages and runs `make -k -j 8 ci`: the model and vector tests, the
unit testbenches, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
formal runs on the top's surviving mutants, the
engine's flow through placement with its floorplan, constraint and supply checks, and
`signoff run --early` on the engine's placed database and on the top's synthesized netlist.
The steps run side by side, and the engine's flow, the longest of them, starts first. Each
step writes its output to `build/ci/STEP.log`, a step that fails prints its log, and the run
ends with a table of the steps, their verdicts and their times. The function checks write to
`build/signoff/NAME.function`, so that `build/signoff/NAME` keeps each level's last whole run.

`make signoff` rebuilds both levels to GDS, runs `signoff run` at each level and then
`make own-checks`, the project's own scripts on the final netlists. It takes hours; run it
with `-k` to see every failure. `make handoff` builds the hand-off views (GDS, LEF, Liberty
for each corner, netlist, SPEF and SDC) under `build/handoff/`. `make top-eco` is the
experiment of `runs/top_eco.rst`: repair on the routed top and a new route, as the flow's
variant `eco`; it was judged at global routing only, and the hand-off does not read it.
`make top-eco-vt` puts the routed ECO (variant `eco_route`: the RTL patches that
`TOP_ECO_PATCHES` names, sizing and splits for slew, the skew, hold and repeater steps where
their settings turn them on, and a new detailed route of the changed nets) ahead of the
threshold ECO, as on T37 ECO; `TOP_ROUTE_ECO=0` gives the threshold ECO the routed top itself,
as on T37 again vt.
