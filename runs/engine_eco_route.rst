===================================
Engine: routed ECO on E7 (E7 route)
===================================

E7's partial sign-off on its threshold ECO left two items open (``top_line.rst``): hold
at FF missed by 4.5 ps on five ``blk_data`` inputs into the ingest port registers, and
core_clk's port registers spread 52.0 ps from the mean arrival at SS against 44.4 ps.
This ECO fixes both on the routed database, as the variant ``eco_route`` after the
threshold swaps of the variant ``eco`` (``flow/cdpd_engine/eco_route.tcl``,
``make engine-eco-route``; the attempts ran as scripts outside make, with E7's threshold
ECO as their input, at eight threads).

Cause
=====

Sign-off's figures, read from its own timing tables on E7 (``sink`` arrivals at SS),
place the port registers in three groups against a mean arrival of 361.9 ps over all
13,731 clock pins:

.. list-table::
   :header-rows: 1

   * - Port registers
     - Count
     - Arrival at SS (ps)
   * - control and coefficient registers (``abort_q``, ``coef_data_q`` and the rest)
     - 52
     - 412.3 to 413.9
   * - ingest registers (``u_ingest.beat_data``)
     - 240
     - 399.6 to 404.7
   * - egress registers (``u_egress.out_data``)
     - 192
     - 346.5 to 353.1

The tree builder balanced the gated branches of the first two groups to the latest sinks
with chains of BUFx12 balance buffers: 16 on the control branch (``delaybuf_50`` to
``delaybuf_65``), 11 on the ingest branch and one ahead of the coefficient port gate
(``delaybuf_38``), each about 20 ps at SS. The control and coefficient registers are the
52 over the limit. The input hold misses are on bits whose hold buffers the flow's repair
left short: the flow read them at -3.9 to -1.0 ps with both corners loaded, with 67 input
paths under 12 ps.

Fix
===

* Take one balance buffer out of the control chain and the one ahead of the coefficient
  port gate (``delaybuf_65_core_clk``, ``delaybuf_38_core_clk``), which brings 52
  registers 20 ps earlier. Taking one out of the ingest chain as well would move the ingest
  registers too, but it left 13.3 ps of setup missing on the input paths that the hold
  buffers had already made slow, so the ingest branch stays. In the flow's timing the
  worst port register then sits 42.6 ps from the mean (51.2 ps before).
* Put a BUFx2 (RVT) ahead of each ingest register whose input path has under 12 ps of
  hold at FF and over 40 ps of setup: 67 buffers in the first round and 6 in the second,
  after which every input path has 12 ps. Hold at a block's inputs reads a few picoseconds
  worse in flat timing than in the block alone, hence the margin over the flow's 10 ps.
* Place the new cells with every other cell locked, take the wires off the changed nets
  and off the signal nets of every cell within a micron of a new one, route them globally
  and run the detailed router.

The first two attempts stopped ten minutes into detailed routing with::

    [ERROR DRT-1231] Pin u_egress.g_pair\[24\].g_low.low_sample\[14\]$_DFF_P_/SE does not have access point

on a scan enable net (``net923``, 54 pins) that the ECO had not touched, once before and
once after the nets beside the new cells were freed. With that net's wire taken off too
(``ENGINE_ECO_FREE_NETS``) the router went on. Its first pass ended with 4,638 violations,
where E7's full route had 24,579 after the same pass.

Outcome
=======

The route did not finish. Its passes went as follows, at eight threads and about 30 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0 (every net, the existing wires kept)
     - 4,638
     - about 30
   * - 1
     - 1,065
     - about 33
   * - 2
     - stopped at 40%, with 933
     - 8

Within eight minutes of pass 2 the router reported two more pins without access
(``u_fft.g_stage[5].u_stage.out_upper[15]`` at D, ``u_ifft.g_stage[0].u_stage.tag_index[6][3]``
at SI), on nets that the ECO had not touched, and stopped. The script took
that net's wire off for a new attempt, whose incremental global route then stopped with
ODB-0269 (it could not write its markers into the reports folder). No database was written,
so E7 with its threshold ECO stays the engine of record, and its two misses stay in
``signoff/pending``.

Second and third attempts (E7 route 2 and 3)
=============================================

The pins that had stopped the router were freed ahead of it: the nets ``net923``,
``_007514_`` and ``u_fft.g_stage[5].u_stage.sum_path[15]`` (``ENGINE_ECO_FREE_NETS``).

E7 route 2 also left the nets beside the new cells in place (``ECO_FREE_REACH_UM = 0``).
Its first pass reported another pin without access, beside a new hold buffer::

    [ERROR DRT-1231] Pin u_ingest.beat_data\[112\]$_DFF_P_/SE does not have access point

and its retry stopped on ODB-0269 again, because a run of its own does not make the
reports folder, where the incremental global route writes its markers.

E7 route 3 freed the nets within a micron of the new cells again, freed that scan enable
(``net962``) ahead too, and made the reports folder. It routed clean in 1 hour 53 minutes
at eight threads (30.2 GB at its peak), with 404,514 um of wire and no antenna violation
in the flow's check:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 4,639
     - 30
   * - 1
     - 1,065
     - 32
   * - 2
     - 828
     - 18
   * - 3
     - 93
     - 12
   * - 4 and 5
     - 8
     - 8
   * - 6
     - 0
     - 14

E7 route 3 is the engine of record (``ENGINE_VARIANT = eco_route``).

Sign-off of E7 route 3
======================

A complete ``signoff run`` of the engine on commit 8ad0f82's files (the command's folder
``build/signoff/s9_engine``) gave:

* clocks: the port registers' spread passes. The item failed only on its pending row,
  which named E7's 52.0 ps and is now removed.
* slack: hold passes at every mode and corner, including the fast corner that E7 missed
  by 4.5 ps. Setup fails in func at SS by 119.1 ps on 8 of 27,789 endpoints, all inputs
  into ``u_ingest.beat_data``. On the worst (``blk_data[44]``), the ECO's hold buffer
  stands 4.6 um from its register and 4.1 um from its driver, but the detailed router
  gave its two nets 96.6 and 97.6 um of wire (19.2 fF each, 227 ps together), detouring
  around the crowded pin edge. 17 of the ECO's 140 nets have over 40 um of wire, and no
  buffer stands more than 12.8 um from its register. The ECO inserted a buffer only where
  the flow read over 40 ps of setup, on estimated parasitics that assumed short wires.
* gatesim: 0 of 24, every run stopping 5.5 ns in with the AXI READYs high in the all-ones
  start. This is the top's AXI slave (RTL in the engine's gate-level runs), not the
  engine. From a power-on state outside the slave's states, the READYs stayed high until
  the reset itself, one AXI edge later than the interface allows. The slave now drops
  every READY from the reset request on (commit after 8ad0f82).
* every other check passes: drc, lvs, routing, electrical, ir, power, crossings, equiv,
  structure, rtl, bench and coverage among them.

Threshold ECO on E7 route 3 (E7 vt)
===================================

Two fixes for the 8 setup misses were weighed on E7 route 3's sign-off layout and
parasitics, one corner a session in OpenSTA:

* Taking the detoured hold buffers out. At FF the paths held 49.6 to 107.0 ps of hold
  slack, but the buffer and its two detoured nets made 47.9 to 100.0 ps of their delay
  there (``blk_data[44]``: 107.0 ps of slack, 97.2 ps through the buffer), so without them
  hold would have been near 0 ps, under the ECO's 12 ps margin. Not done.
* Swapping the buffers of the failing paths to SLVT, the hold buffers among them. On the
  ten slowest paths this gave +30.7 to +167.3 ps of setup at SS and 13.0 to 121.9 ps of
  hold at FF, except on the two paths that already met setup with little hold to spare
  (``beat_data[59]`` and ``[112]``, -1.6 and -7.6 ps), which the ECO must leave alone.

The threshold ECO (``flow/cdpd_engine/eco.tcl``, variant ``eco_vt``, ``make
engine-eco-vt``) was run on E7 route 3 with ``ECO_SETUP_MARGIN = 40`` (the paths from the
inputs within 40 ps of failing, since the flow read these paths about 15 ps better than
sign-off), ``ECO_SWAP_HOLD_BUFFERS = 1`` and ``ECO_HOLD_GUARD = 20`` (no cell swapped whose
output has under 20 ps of hold slack). In one round it swapped 311 cells on 59 paths and
kept 28 for hold; the second round found one path within 40 ps and nothing left to swap.
The flow read setup -120.2 ps before and +14.8 ps after, and hold +4.3 ps before and after
(the flow's own view of a path that sign-off passes). No cell moved and no wire changed:
the script stops if any cell's place or outline, or any net's pins or wire, differ.

E7 vt is the engine of record (``ENGINE_VARIANT = eco_vt``). Its views were written from
it, one corner a session.

Sign-off of E7 vt
=================

A complete ``signoff run --record`` of the engine on E7 vt (commit f289d26's engine files,
which no later commit changes; the command's folder ``build/signoff/s10_engine_rec``, three
jobs, about 75 minutes) ended **SIGNOFF PASS**: 27 checks passed, and frozen, antenna,
rebuilt, levels, goals, faults and record had nothing to judge (record wrote its 18 figures
to ``runs/signoff.csv``). Its figures: setup slack +15.9 ps and hold slack +4.3 ps over every
mode and corner, 55,970 timed endpoints, die 20,616 um2, cells 12,422 um2, 404,510 um of wire,
51.561 mW. Mutants 28 of 30, gatesim 24 of 24, drc (45 of 225 windows, the command's draw),
lvs, routing, ir, power, electrical and clocks pass.

A first complete run on the same files without ``--record`` (``build/signoff/s10_engine``)
failed only on record: the figures then in ``runs/signoff.csv`` were E6's, in the old
outline (core 23,259 um2 against 19,905, power 50.511 mW against 51.561).

The project's own checks on E7 vt's netlist: MBIST passes in netlist simulation and fails
with a stuck-at-1 planted at address 42, bit 17 of the coefficient SRAM
(``scripts/mbist_sim.py``); scan shift passes through both chains of 6,864 flops
(``scripts/scan_shift.py``).

E7 vt rebuilt on a new machine
==============================

The build folder did not survive a change of machine, so ``make engine-handoff`` rebuilt the
engine from the committed files, eight threads throughout, in 2 h 38 min. The stages on the
way differ a little from the first build but end at the same engine:

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Rebuild
   * - hold buffers after the tree
     - 2,122
     - 2,122
   * - detailed route of the flow
     - 2 h 58 min on a shared machine, 0 violations
     - 1 h 04 min, 0 violations, 402,126 um
   * - threshold ECO (``eco``), setup and hold at SS and FF
     - -30.3 to +5.5 ps, -3.9 ps
     - -30.3 to +5.5 ps, -3.9 ps
   * - routed ECO (``eco_route``), violations after pass 0
     - 4,639
     - 4,106, then 1,020, 770, 92, 8 and 0, in 44 min
   * - routed ECO, wire
     - 404,514 um
     - 404,514 um
   * - ``eco_vt``, cells swapped, setup in the flow's view
     - 311, +14.8 ps
     - 311, +14.8 ps

A complete ``signoff run --record`` of the rebuilt engine (six jobs, 21 minutes, commit
7d9e372, whose engine files are f289d26's) ended **SIGNOFF PASS** with 27 checks passed and
the first build's timing, wire and power: setup +15.9 ps, hold +4.3 ps, port skew 43.1 ps
(44.4 ps allowed), clock slew 38.1 ps, 404,514.8 um of wire, 51.561 mW. Its mutation check
caught 29 of 30 (the first build's run, 28). The figures it wrote to ``runs/signoff.csv`` are
unchanged.

What was not checked
====================

* No top has been detail-routed on these views yet.
* Hold inside the engine is +4.3 ps at its worst. Flat timing over both levels has read
  hold inside a block a few picoseconds worse than the block alone, so the engine's hold
  margin is thin for the flat check, which has not been run on E7 vt.
