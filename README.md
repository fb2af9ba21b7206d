# Camborne-CDPD

Camborne-CDPD predistorts one optical transmit lane for the chromatic dispersion of its fiber.
It sits between the pulse shaper and the DAC of a metro direct-detect DSP, takes 12 complex
samples per core clock, filters them by 64-point overlap-save in `NUM_ENGINES` identical
hardened engine partitions (`cdpd_engine`), maps every rail through an arcsine segment table
with a drive gain and bias trimmed from a monitor photodiode, and returns 12 pairs of 8-bit DAC
codes per clock. The target is ASAP7 at 1.125 GHz. The top level is `cdpd_top`.

![The routed top in its present outline, the six engines in one line over the south band, placement density (run T37 again, before its threshold ECO)](runs/top_t37_again_route.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the chip-level notes are `doc/integration.rst`.

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete
at full size with `NUM_ENGINES` = 6, set from the first synthesis. The RTL is frozen at commit
67d44d9, with the changes listed under "RTL freeze" below.

State at this commit (figures from runs T37 again, T37 again vt and E7 vt, this session). The
build folder was lost with a change of machine, and both levels were built again from the
committed files. `make engine-handoff` (eight threads) came back to E7 vt with the same
404,514 um of wire, and its complete `signoff run --record` on commit 99ac16a says **SIGNOFF
PASS** again (27 passed, setup +15.9 ps, hold +4.3 ps, 51.561 mW, mutants 28 of 30). The top
was built as T37 was (`runs/top_t37.rst`, section "T37 again"): the same placement, tree and
first global routes, then from the repair round on a different route (cause not traced),
routed with 0 violations on 851,791 um. With the threshold ECO of commit 99ac16a
(`make -f flow/cdpd_top/top.mk .../eco_vt/6_final.gds TOP_ROUTE_ECO=0`: 22 drivers of nets over
the slew limit faster, 186 cells faster on setup paths, 26 slower on hold paths, two timed hold
tries that stood) and E7 vt's views, the top's complete `signoff run --record` (14 jobs,
commit 99ac16a with its pending list) says **SIGNOFF FAIL**: 26 checks passed, slack failed, electrical and mutants open. The one
failing item is the pending row for slack: setup (+5.964 ps) and hold (+0.839 ps) are met in
every mode and corner, and the sign-off asks for the row's removal, which this commit makes
(a `signoff run --only slack,electrical` without the row: slack 30 of 30 passed). With it removed, the
top's open items are electrical (34 pins over the 320 ps slew limit at SS, 9 at TT and 16 at
FF, up to 370.4 ps) and mutants (24 of 30, as before). Flat timing over both levels now
passes (func setup +6.0 ps at SS and hold +0.7 ps at FF, shift met;
`scripts/flat_timing.py`, mended in commit 0daddf7: the top's constraints set a global of the
same name as its list of engines). The top's table rows below are of this run.

The state at commit 5a73f95 (figures from runs T37 and E7 vt rebuilt). The RTL carries three
repairs of commit b655caf (a core reset sampled low at a single edge now lasts two cycles, an
AXI reset one AXI cycle long no longer passes a stale monitor reading, and a transfer is taken
only with its VALIDs high), each with a bench check that fails on the previous RTL, and the
top's constraints derate the engines' output arcs late by 1.092 at both corners (commit
05fb367). The bench passes 12 of 12 runs and `make units-top` passes on the repaired RTL, and
`.ci/run` passed on a clean clone of commit fde24c7 (1,565 s, beside the top's detailed route).
The engine was rebuilt on this machine by `make engine-handoff` (2 h 57 min) and its complete
`signoff run --record` on fde24c7 says **SIGNOFF PASS** again (27 passed, setup +15.9 ps, hold
+4.3 ps). The top was rebuilt from synthesis on the repaired RTL as T37 (`runs/top_t37.rst`):
the registers that drive engine pins now stand halfway between their pins and their first
place, and the routed top reads setup -33.4 ps and hold -12.4 ps in the flow (T36: -91.3 ps),
+10.7 ps and -2.8 ps after the threshold ECO. Its stages through routing ran on views of the
engine's earlier threshold ECO, since E7 vt's were not yet written; the ECO and sign-off read
E7 vt's. T37's complete sign-off was started at the end of that session and was stopped with it
before its record, so the top's figures below are still those of T32 ECO on commit b09ca4e, and
the top stays open.

Both levels have a new outline. The engines stand in one line on a south band that holds
all of the top, each engine 85.0 x 242.5 um at 62% of its own core. The top's die is 532.2 x
293.5 um (156,191 um2, within the specification's outline goal of 156,400 um2, aspect 1.81),
53.3% counted flat (run T18's floorplan, `scripts/flat_utilization.py`; 53.4% on T24's, 53.7% on T28's with the three table copies). The
AXI slave runs on the core clock and loads only in the cycles that the input `axi_phase`
marks, so one clock tree serves every register of the top; `axi_phase` enters beside `clk` at
the centre of the south edge (`doc/design_review.rst`, rows 21 to 33).

The engine in this outline is E7 (`make engine-final`, eight threads), routed with no
violation, followed by a routed ECO (E7 route 3, variant `eco_route`) and a threshold ECO on it
(E7 vt, variant `eco_vt`, `make engine-eco-vt`, `runs/engine_eco_route.rst`), which is the
engine of record. E7 route 3 put a hold buffer ahead of 73 ingest registers, but the router
detoured some of those buffers' nets to about 97 um, and 8 input paths missed setup at SS by
up to 119.1 ps. E7 vt swaps the cells of the input paths within 40 ps of failing to SLVT, the
hold buffers included, keeping 20 ps of hold on each (311 cells, no cell moved, no wire
changed). **The engine is signed off:** its complete `signoff run --record` says SIGNOFF PASS,
with setup +15.9 ps and hold +4.3 ps over every mode and corner. The build folder did not
survive a change of machine, and `make engine-handoff` rebuilt E7 vt from the committed files
in 2 h 38 min to the same wire, timing and power; the rebuilt engine's complete run (commit
7d9e372, whose engine files are f289d26's) again says SIGNOFF PASS, with 27 checks passed,
mutants 29 of 30 and port skew 43.1 ps of the 44.4 allowed. MBIST and scan shift pass on its
netlist.

The top's run of record is now T37 again vt (above); before it, it was T32 ECO
(`runs/top_routed_eco.rst`): the routed T32
(`runs/top_channel_repeaters.rst`, rebuilt from the floorplan on T31's synthesized netlist,
with repeater rows in the channels and the port registers aligned to the registers' mean)
with a sizing ECO on its routed database and the threshold ECO after it. T32's sign-off had
failed on 91 pins over the slew limit at SS, mostly weak drivers (INVx1, SDFHx1, INVx2) on band
nets that its second global route had lengthened, on the clock-pin slew at TT at two shaper
input registers (62.8 ps against 60, a leaf that the port step had given 22 registers over 37 x
33 um), and on one M3 corner spacing that the detailed router did not count. The ECO
(`flow/cdpd_top/eco_route.tcl`, `make top-eco-vt`) sizes the drivers of the nets over 260 ps on
the extracted wires within their family (178 drivers), splits four nets whose slew comes from
the wire, cuts the ten clock leaves over 62 ps at SS on copies of their buffers, frees the
marked net, legalizes and routes 9,088 nets again (0 violations in 55 minutes). Its first two
tries stopped in detailed routing (DRT-1231 at a scan enable, then a second route in the same
session that did not converge); the third ran the router's pin access alone first.

T32 ECO's complete `signoff run --record` (twelve jobs, 38 minutes, commit b09ca4e with the
pending list of the next commit) says **SIGNOFF OPEN** with 26 checks passed (T32: SIGNOFF
FAIL, 23): the clocks (clock-pin slew at most 46.6 ps at TT, port registers within 30.2 ps of
the mean), DRC and routing now pass, as do LVS, IR, gate-level simulation, the levels and the
goals. Open under their rows in `signoff/pending`: slack (setup -8.538 ps at SS on the drop
counter's registers, 21 endpoints; hold -5.466 ps at FF on 13 endpoints, the ECO's new routes
having taken setup to -89.3 ps before the threshold ECO), electrical (3 pins over the slew
limit at SS, up to 335.5 ps, on three wire-dominated nets of 90 to 112 um that the ECO's route
lengthened) and mutants. The engine's sign-off is still that of its rebuild (SIGNOFF PASS),
whose inputs have not changed.

The engine's timing views, which the top's flow and sign-off read, were found to put the
engine's outputs 15 to 21 ps late at FF (one late arc, and the views' output load counted again
with the top's) and to carry none of the engine's on-chip variation on its input constraints
(`runs/engine_views.rst`). Since commit 4f8460b the views are written without an output load,
and the top's `func` and `shift` constraints derate the engines' output arcs (0.90 early, 1.07
late) and put 58 and 39 ps of uncertainty on their clock pins. T32 ECO's sign-off above ran
on the earlier views and constraints (commit b09ca4e); read with the new ones, T32 ECO's
database reads setup -33.1 ps and hold -14.8 ps on 313 engine boundary endpoints, so its
figures stand for that commit only.

T35 (`runs/top_t35.rst`) is the top rebuilt by `make` from synthesis on 4f8460b with these
views and constraints and the leaf cut in boxes. Its global routes after repair read -9.8 ps
setup and -18.3 ps hold with no overflow, and it routed with 0 violations in 49 minutes, but
the routed database reads setup -63.0 ps at SS (engine 5's inputs behind four long-wire
repeaters from the distributor, the monitor's clock-gate enable, one AXI output) and hold
-11.3 ps at FF on 3 endpoints. Its routed ECO, now with a hold step (1,096 buffers) and a
setup step (51 long nets of the failing paths repeated), changed 4,182 cells and 24,240 nets;
the incremental global route left congestion, and its detailed route was stopped at 3,762
violations after 12 iterations (2 h 35 min), so T35 has no sign-off here. T32 ECO stayed
the run of record.

T36 (`runs/top_t36.rst`, `make` from synthesis on commit f70fc46) stands the 188 registers
that drive engine pins from afar (engine 5's control registers had sat 380 to 404 um from its
pins) under those pins and runs the placer again around them, and drives the north ports'
channel wires with BUFx6f. The tree stage read setup -13.3 ps (T35: -214.0 ps) with 3,842
hold buffers (T35: 5,456), and the global routes after repair -5.8 / -14.9 ps with no
overflow; it routed with 0 violations in 47 minutes. Routed, it reads setup -91.3 ps at SS (22
endpoints): the long wire moved to those registers' inputs, 400 um from the distributor's
centre, and lost at least 43 to 85 ps from the global routes to the routed wires, as on T32 and
T35. Hold reads -10.7 ps at FF and +4.0 ps at TT, and 143 pins are over the slew limit at SS.
Its routed ECO (commit 59f2995) adds a useful-skew step (BUFx2 ahead of the clock pins of the
14 registers whose inputs miss setup while their outputs have hundreds of picoseconds) and a
sizing step on the setup paths, and the flow's reading after its hold step was setup +10.7
ps and hold +2.2 ps; but its 13,687 nets to route again left the incremental global route
congested, and its detailed route (67,370 violations, then 31,979 to 13,481 over four more
iterations) was still running when this commit landed and ended with the session. So T36 has
no sign-off either, and T32 ECO stayed the run of record.

What stays open is in `signoff/pending`: the top's slew and mutants, and the half-load power
ratio.

Figures come from the runs that the Run column names (`runs/runs.rst`), on the commits that
the table of runs gives; the top's rows that name T37 again vt are of commit 99ac16a's flow,
constraints and views, and its own checks ran on its final netlists with E7 vt's (flat timing
with 0daddf7's script); rows that still name T32 ECO are of the runs below; the project's scripts ran on the netlists that the table names (T32
ECO with E7 vt rebuilt for cell shares, four-state, flat timing, power, lane IR and the lane's
scan shift, `runs/top_routed_eco.rst`; flat utilization on T32's floorplan; E5 and T9 where a
row still says so; the engine's scan shift and MBIST on E7 vt rebuilt). T32 ECO's flow is
commit b09ca4e's (T32's own stages ran on commit 121b56c's files, whose leaf cut b09ca4e keeps
as `TOP_CLOCK_LEAF_MODE = x`, written again as a shared procedure and not rerun), and its
sign-off ran on b09ca4e as above. `.ci/run` passed on clean clones of commits b09ca4e (730 s), caf5c2f (755 s), 4f8460b
(1,614 s, at a lower priority beside T35's detailed route), abc21d0 (534 s) and 0e365a7
(830 s, at a lower priority beside T36 ECO's detailed route),
with coverage in its function checks and the formal runs on the top's mutants. Commit
4f8460b changed the views, the top's constraints and the routed ECO, so the table's top
figures are of b09ca4e's constraints and are not those of the present tree. Commits f70fc46
(the top's placement) and 59f2995 (the routed ECO's skew and sizing steps) changed the top's
flow again; T36 ran on them, and no top figure in the table is of that flow. The last commit
adds only this CI line and the mutants row's retry to 0e365a7.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs bit-exact against the model | pass | 12 of 12 pass | `signoff run --only bench`, both levels | met |
| Lane throughput | >= 9 samples/clock, >= 1.5 an engine | 9.0 with 6 engines | `test=workload` | met |
| Latency, first sample of a block to its first code | <= 240 cycles | 201 cycles | `test=workload` | met |
| Coverage, lines and branches | >= 90% each | top 99.83% and 99.81%, engine 100% and 100% | `signoff run --only coverage`, CI on d65e69a | met |
| Mutants caught, engine | 26 of 30, 14 of 20 in control | 28 of 30 (E7 vt's earlier runs: 28 and 29 of 30) | E7 vt, complete run on 99ac16a | met |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 (the same survivors in the complete run of T37 again vt on 99ac16a); four of the six survivors proven to change no port (`formal/run_proofs.py`), two (14 and 23) differ only from power-on states that the check's all-ones start never has, so no test can catch them there | `signoff run --only mutants`, top, CI on bf4fecd | open |
| Engine cells, first synthesis (buffers and ties aside) | <= 87,000 | 71,682 | E1, `runs/engine_first_pass.rst` | met |
| Top cells, first synthesis (buffers and ties aside) | <= 57,000 | 45,706 (51,715 with buffers after the trim copies; 51,685 with the AXI slave on the core clock) | T1, T2, T15 | met |
| Placed engine setup WNS at SS, ideal clocks | >= -44 ps | -23.2 ps | E4, E5 | met |
| Placed top setup WNS at SS | >= -44 ps | -8.8 ps (T7), -2.0 ps (T8), on the routed engine's views | T7, T8, `runs/top_placement.rst` | met |
| Engine routing | no violation | 0 routing and 0 antenna violations (E5 and E6) | E6 | met |
| Engine sign-off | pass | SIGNOFF PASS: 27 checks pass, 7 with nothing to judge (record wrote its figures, unchanged) | E7 vt built again by `make`, complete run with `--record` on commit 99ac16a (before: 7d9e372), `runs/engine_eco_route.rst` | met |
| Engine setup and hold at SS with OCV, hold at FF | closed | setup +15.9 ps, hold +4.3 ps over every mode and corner (E7 route 3: setup -119.1 ps on 8 input paths) | E7 vt and E7 vt rebuilt, complete runs | met |
| Engine slew, port skew | Liberty and 44.4 ps | every electrical and clocks item passes (port skew 43.1 ps) | E7 vt rebuilt, complete run | met |
| Top routing, LVS and DRC | no violation | detailed router 0 violations; sign-off routing (0 opens of 67,308 nets, 0 violations, 0 shorts, 851,792 um), LVS and DRC (258 rules, 324 of 1,620 windows) pass | T37 again vt, complete run on 99ac16a | met |
| Top sign-off | pass | complete run: SIGNOFF FAIL, 26 pass; slack fails only on its stale pending row (met; row removed since), electrical and mutants open under their rows (T32 ECO: SIGNOFF OPEN, 26 pass) | T37 again vt, complete run with `--record` on 99ac16a, `runs/top_t37.rst` | open |
| Top setup and hold | closed | setup +5.964 ps, hold +0.839 ps over every mode and corner, 41,712 endpoints (T32 ECO: -8.538 and -5.466 ps) | T37 again vt, complete run on 99ac16a | met |
| Top port register clocks | within 44.4 ps of the registers' mean, every corner | within 33.2 ps (SS), 29.3 ps (TT) and 27.9 ps (FF); clock-pin slew at most 37.0 ps at TT against 60 | T37 again vt, complete run | met |
| Flat timing over both levels | closed, every mode and corner | boundary nets stitched: func setup +6.0 ps at SS, hold +0.7 ps at FF; shift setup +578.6 ps, hold +0.7 ps at FF (T32 ECO: func setup -19.3 ps, hold -7.6 ps) | T37 again vt with E7 vt, `scripts/flat_timing.py` | met |
| SLVT share of cells | <= 25% | 18.01% of the lane (engine 18.88%, top 11.74%) | `scripts/cell_shares.py` on E7 vt's and T37 again vt's final netlists | met |
| Flops behind clock gates | >= 90% | 99.26% of the lane (90,979 of 91,657) | `scripts/cell_shares.py`, as above | met |
| Idle / full-load standard-cell power | <= 15% | 3.27% (13.66 of 418.04 mW) | `scripts/power_ratios.py` on E7 vt's and T37 again vt's final netlists with their SPEF, TT (T32 ECO: 3.18%) | met |
| Half / full-load standard-cell power | <= 58% | 67.93% (283.98 of 418.04 mW); with six engines, four busy engines carry two thirds of the full traffic | `scripts/power_ratios.py`, as above (T32 ECO: 67.88%) | open |
| SRAMs enabled while idle | none | none of 18 | `scripts/power_ratios.py`, as above | met |
| Flat utilization at the start | 53% | 53.6% (T32's floorplan; T8's old outline: 42.1%) | `scripts/flat_utilization.py` and the floorplan check on T32 | met |
| Outline, die area | <= 156,400 um2 | 156,191 um2, 532.2 x 293.5 um, aspect 1.81 | T32, complete run (goals pass) | met |
| Static IR drop at 1.25 x full load | <= 3% a rail (engine share 0.7%, top 1.7% at full load) | lane 0.782% VDD and 0.820% VSS (engine 0.450% and 0.428%, top 0.332% and 0.391%, each at 1.25 x its sign-off power); engine at full load 0.360% and 0.343%, top 0.266% and 0.313% | E7 vt's and T37 again vt's sign-off runs, `scripts/lane_ir_drop.py` | met |
| Scan shift through every chain | pass | lane: 14 chains, 91,640 flops, each matches its pattern after its length in cycles (2,693 s); engine: 2 chains of 6,864 flops | T37 again vt with E7 vt (lane), E7 vt rebuilt (engine), `scripts/scan_shift.py` | met |
| MBIST in netlist simulation | pass | pass on the engine's netlist (392 cycles), and fails with a planted stuck cell in each of its three SRAMs | E7 vt rebuilt (and E5, E6, E7 with their ECOs, E7 route 3), `scripts/mbist_sim.py` | met |
| No control output unknown after reset (four-state) | pass | pass on the final netlists of both levels (1,974 cycles, 100 output beats, 103 AXI responses, 0 errors) | T37 again vt with E7 vt, `scripts/four_state_reset.py` | met |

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
| `tests/` | model tests (pytest) and `tests/cases/`, the testbench vectors written by `tests/cases/gen_vectors.py` |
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
`make top-eco-vt` puts the routed ECO (variant `eco_route`: sizing, splits, repeaters, hold
buffers, a new detailed route of the changed nets) ahead of the threshold ECO, as on T32 ECO;
`TOP_ROUTE_ECO=0` gives the threshold ECO the routed top itself, as on T37 vt.
