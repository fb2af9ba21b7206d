=========================
Earlier states of the top
=========================

The README's status gives the present state. These paragraphs are the states that it gave
before, each as it stood at the commit named in its heading, and they are kept for the
figures that later records compare with.

The top's T37 ECO before its complete sign-off, commit 1f05108
--------------------------------------------------------------

The engine is signed off. Its run of record is E7 vt (``runs/engine_eco_route.rst``), and its
complete ``signoff run --record`` on commit 99ac16a says **SIGNOFF PASS** (27 checks passed,
setup +15.9 ps, hold +4.3 ps, 51.561 mW, mutants 28 of 30). No engine file has changed since,
but that run read the drive loop's RTL before commit 3925fda, so it has to run again before
the top's levels check can pass.

The top's run of record is T37 ECO (``runs/top_t37_eco.rst``): T37 again's routed database with
the routed ECO of commit c423262 and the threshold ECO after it, built by
``make -f flow/cdpd_top/top.mk .../eco_vt/6_final.gds`` with E7 vt's views. The routed ECO makes
the mean-valid repair on the database (``flow/cdpd_top/mean_valid_patch.tcl``, one OA31 ahead of
the flag's clock gate, since the routed top was synthesized before the repair), sizes 54
drivers of nets over 300 ps at SS, splits 11 nets whose slew comes from the wire and routes 962
nets again (0 violations after 15 passes, 1 h 45 min, 849,056 um). It reads setup -24.3 ps
and hold -1.4 ps in the flow, and no net over the slew limit. The threshold ECO of commit
9ae186e then swaps 188 cells to faster twins on setup paths and 11 to slower ones on hold paths,
and times four register swaps on the shaper input registers (flow: setup +7.9 ps, hold +0.9 ps).
Its complete ``signoff run --record`` (14 jobs, commit 9ae186e with the pending list of the next
commit) was stopped by the kernel's out-of-memory killer 22 minutes in, while the project's own
checks ran beside it, so it gave no verdict and wrote no record. By then 22 checks had passed,
among them slack (setup +7.9 ps at SS, hold +0.2 ps at FF, over every mode and corner),
electrical (no pin over the 320 ps slew limit: worst 309.2 ps at SS, 300.6 ps at TT and 313.9
ps at FF), equiv, gatesim, bench, clocks, power and IR, and mutants was open under its row (24
of 30, the same six survivors). A later ``signoff run --only routing,rtl,lvs,faults,levels,goals``
on the same tree passed routing (0 opens of 67,320 nets, 0 violations, 0 shorts, 849,057 um),
rtl (every register and output proved equal to the repaired RTL), LVS and faults (the planted
mean-valid fault fails the bench's loop run). Its levels check failed: the engine's sign-off
report says PASS but predates ``rtl/cdpd_drive_loop.sv``, since the engine's sign-off reads the
whole RTL of ``design.json``, so the engine's record must be renewed although no engine file
changed. Its goals check had no bench figures to judge in a run of those checks alone. DRC, which took 74 minutes on T37 again vt, did not
fit the session and has not run on T37 ECO; the detailed router reported 0 violations.

Open items stand in ``signoff/pending``: the top's mutants (its ``tool:`` part tried again in
this run, with the same answer) and the half-load power ratio. The engine's complete sign-off
on the present RTL and a complete sign-off of T37 ECO with its record, DRC included, are still
to be run.

The top's T37 again vt, commit 40bdbc4
--------------------------------------

State at this commit (figures from runs T37 again, T37 again vt and E7 vt, this session). The
build folder was lost with a change of machine, and both levels were built again from the
committed files. ``make engine-handoff`` (eight threads) came back to E7 vt with the same
404,514 um of wire, and its complete ``signoff run --record`` on commit 99ac16a says **SIGNOFF
PASS** again (27 passed, setup +15.9 ps, hold +4.3 ps, 51.561 mW, mutants 28 of 30). The top
was built as T37 was (``runs/top_t37.rst``, section "T37 again"): the same placement, tree and
first global routes, then from the repair round on a different route (cause not traced),
routed with 0 violations on 851,791 um. With the threshold ECO of commit 99ac16a
(``make -f flow/cdpd_top/top.mk .../eco_vt/6_final.gds TOP_ROUTE_ECO=0``: 22 drivers of nets over
the slew limit faster, 186 cells faster on setup paths, 26 slower on hold paths, two timed hold
tries that stood) and E7 vt's views, the top's complete ``signoff run --record`` (14 jobs,
commit 99ac16a with its pending list) says **SIGNOFF FAIL**: 26 checks passed, slack failed, electrical and mutants open. The one
failing item is the pending row for slack: setup (+5.964 ps) and hold (+0.839 ps) are met in
every mode and corner, and the sign-off asks for the row's removal, which this commit makes
(a ``signoff run --only slack,electrical`` without the row: slack 30 of 30 passed). With it removed, the
top's open items are electrical (34 pins over the 320 ps slew limit at SS, 9 at TT and 16 at
FF, up to 370.4 ps) and mutants (24 of 30, as before). Flat timing over both levels now
passes (func setup +6.0 ps at SS and hold +0.7 ps at FF, shift met;
``scripts/flat_timing.py``, mended in commit 0daddf7: the top's constraints set a global of the
same name as its list of engines). The top's table rows below are of this run.

The state at commit 5a73f95
---------------------------

The state at commit 5a73f95 (figures from runs T37 and E7 vt rebuilt). The RTL carries three
repairs of commit b655caf (a core reset sampled low at a single edge now lasts two cycles, an
AXI reset one AXI cycle long no longer passes a stale monitor reading, and a transfer is taken
only with its VALIDs high), each with a bench check that fails on the previous RTL, and the
top's constraints derate the engines' output arcs late by 1.092 at both corners (commit
05fb367). The bench passes 12 of 12 runs and ``make units-top`` passes on the repaired RTL, and
``.ci/run`` passed on a clean clone of commit fde24c7 (1,565 s, beside the top's detailed route).
The engine was rebuilt on this machine by ``make engine-handoff`` (2 h 57 min) and its complete
``signoff run --record`` on fde24c7 says **SIGNOFF PASS** again (27 passed, setup +15.9 ps, hold
+4.3 ps). The top was rebuilt from synthesis on the repaired RTL as T37 (``runs/top_t37.rst``):
the registers that drive engine pins now stand halfway between their pins and their first
place, and the routed top reads setup -33.4 ps and hold -12.4 ps in the flow (T36: -91.3 ps),
+10.7 ps and -2.8 ps after the threshold ECO. Its stages through routing ran on views of the
engine's earlier threshold ECO, since E7 vt's were not yet written; the ECO and sign-off read
E7 vt's. T37's complete sign-off was started at the end of that session and was stopped with it
before its record, so the top's figures below are still those of T32 ECO on commit b09ca4e, and
the top stays open.

The engine's ECOs
-----------------

The engine in this outline is E7 (``make engine-final``, eight threads), routed with no
violation, followed by a routed ECO (E7 route 3, variant ``eco_route``) and a threshold ECO on it
(E7 vt, variant ``eco_vt``, ``make engine-eco-vt``, ``runs/engine_eco_route.rst``), which is the
engine of record. E7 route 3 put a hold buffer ahead of 73 ingest registers, but the router
detoured some of those buffers' nets to about 97 um, and 8 input paths missed setup at SS by
up to 119.1 ps. E7 vt swaps the cells of the input paths within 40 ps of failing to SLVT, the
hold buffers included, keeping 20 ps of hold on each (311 cells, no cell moved, no wire
changed). **The engine is signed off:** its complete ``signoff run --record`` says SIGNOFF PASS,
with setup +15.9 ps and hold +4.3 ps over every mode and corner. The build folder did not
survive a change of machine, and ``make engine-handoff`` rebuilt E7 vt from the committed files
in 2 h 38 min to the same wire, timing and power; the rebuilt engine's complete run (commit
7d9e372, whose engine files are f289d26's) again says SIGNOFF PASS, with 27 checks passed,
mutants 29 of 30 and port skew 43.1 ps of the 44.4 allowed. MBIST and scan shift pass on its
netlist.

T32 ECO
-------

The top's run of record is now T37 again vt (above); before it, it was T32 ECO
(``runs/top_routed_eco.rst``): the routed T32
(``runs/top_channel_repeaters.rst``, rebuilt from the floorplan on T31's synthesized netlist,
with repeater rows in the channels and the port registers aligned to the registers' mean)
with a sizing ECO on its routed database and the threshold ECO after it. T32's sign-off had
failed on 91 pins over the slew limit at SS, mostly weak drivers (INVx1, SDFHx1, INVx2) on band
nets that its second global route had lengthened, on the clock-pin slew at TT at two shaper
input registers (62.8 ps against 60, a leaf that the port step had given 22 registers over 37 x
33 um), and on one M3 corner spacing that the detailed router did not count. The ECO
(``flow/cdpd_top/eco_route.tcl``, ``make top-eco-vt``) sizes the drivers of the nets over 260 ps on
the extracted wires within their family (178 drivers), splits four nets whose slew comes from
the wire, cuts the ten clock leaves over 62 ps at SS on copies of their buffers, frees the
marked net, legalizes and routes 9,088 nets again (0 violations in 55 minutes). Its first two
tries stopped in detailed routing (DRT-1231 at a scan enable, then a second route in the same
session that did not converge); the third ran the router's pin access alone first.

T32 ECO's complete ``signoff run --record`` (twelve jobs, 38 minutes, commit b09ca4e with the
pending list of the next commit) says **SIGNOFF OPEN** with 26 checks passed (T32: SIGNOFF
FAIL, 23): the clocks (clock-pin slew at most 46.6 ps at TT, port registers within 30.2 ps of
the mean), DRC and routing now pass, as do LVS, IR, gate-level simulation, the levels and the
goals. Open under their rows in ``signoff/pending``: slack (setup -8.538 ps at SS on the drop
counter's registers, 21 endpoints; hold -5.466 ps at FF on 13 endpoints, the ECO's new routes
having taken setup to -89.3 ps before the threshold ECO), electrical (3 pins over the slew
limit at SS, up to 335.5 ps, on three wire-dominated nets of 90 to 112 um that the ECO's route
lengthened) and mutants. The engine's sign-off is still that of its rebuild (SIGNOFF PASS),
whose inputs have not changed.

The engine's timing views
-------------------------

The engine's timing views, which the top's flow and sign-off read, were found to put the
engine's outputs 15 to 21 ps late at FF (one late arc, and the views' output load counted again
with the top's) and to carry none of the engine's on-chip variation on its input constraints
(``runs/engine_views.rst``). Since commit 4f8460b the views are written without an output load,
and the top's ``func`` and ``shift`` constraints derate the engines' output arcs (0.90 early, 1.07
late) and put 58 and 39 ps of uncertainty on their clock pins. T32 ECO's sign-off above ran
on the earlier views and constraints (commit b09ca4e); read with the new ones, T32 ECO's
database reads setup -33.1 ps and hold -14.8 ps on 313 engine boundary endpoints, so its
figures stand for that commit only.

T35 and T36
-----------

T35 (``runs/top_t35.rst``) is the top rebuilt by ``make`` from synthesis on 4f8460b with these
views and constraints and the leaf cut in boxes. Its global routes after repair read -9.8 ps
setup and -18.3 ps hold with no overflow, and it routed with 0 violations in 49 minutes, but
the routed database reads setup -63.0 ps at SS (engine 5's inputs behind four long-wire
repeaters from the distributor, the monitor's clock-gate enable, one AXI output) and hold
-11.3 ps at FF on 3 endpoints. Its routed ECO, now with a hold step (1,096 buffers) and a
setup step (51 long nets of the failing paths repeated), changed 4,182 cells and 24,240 nets;
the incremental global route left congestion, and its detailed route was stopped at 3,762
violations after 12 iterations (2 h 35 min), so T35 has no sign-off here. T32 ECO stayed
the run of record.

T36 (``runs/top_t36.rst``, ``make`` from synthesis on commit f70fc46) stands the 188 registers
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

Where the figures came from, commit 40bdbc4
-------------------------------------------

Figures come from the runs that the Run column names (``runs/runs.rst``), on the commits that
the table of runs gives; the top's rows that name T37 again vt are of commit 99ac16a's flow,
constraints and views, and its own checks ran on its final netlists with E7 vt's (flat timing
with 0daddf7's script); rows that still name T32 ECO are of the runs below; the project's scripts ran on the netlists that the table names (T32
ECO with E7 vt rebuilt for cell shares, four-state, flat timing, power, lane IR and the lane's
scan shift, ``runs/top_routed_eco.rst``; flat utilization on T32's floorplan; E5 and T9 where a
row still says so; the engine's scan shift and MBIST on E7 vt rebuilt). T32 ECO's flow is
commit b09ca4e's (T32's own stages ran on commit 121b56c's files, whose leaf cut b09ca4e keeps
as ``TOP_CLOCK_LEAF_MODE = x``, written again as a shared procedure and not rerun), and its
sign-off ran on b09ca4e as above. ``.ci/run`` passed on clean clones of commits b09ca4e (730 s), caf5c2f (755 s), 4f8460b
(1,614 s, at a lower priority beside T35's detailed route), abc21d0 (534 s) and 0e365a7
(830 s, at a lower priority beside T36 ECO's detailed route),
with coverage in its function checks and the formal runs on the top's mutants. Commit
4f8460b changed the views, the top's constraints and the routed ECO, so the table's top
figures are of b09ca4e's constraints and are not those of the present tree. Commits f70fc46
(the top's placement) and 59f2995 (the routed ECO's skew and sizing steps) changed the top's
flow again; T36 ran on them, and no top figure in the table is of that flow. The last commit
adds only this CI line and the mutants row's retry to 0e365a7.
