=====================================
Engine: clock tree, routing and GDS
=====================================

Run E5 took ``cdpd_engine`` from the RTL of commit ``31470c4`` (unchanged since) through
``make engine-views`` at ``NUM_CORES=8`` on commit ``f2d68ea``: synthesis, floorplan and
placement as in E4 (the same 72,239 cells and the same placed slack, -23.2 ps, repeated
exactly at eight threads), then the clock tree, global and detailed routing, filler cells,
the final report with extraction, the GDS and the timing views.

Clock tree
==========

The tree uses BUFx12 alone, with the clock wires estimated on M5. The SRAMs' six clock
pins were taken off the clock net before the tree and hung on the nearest register leaf
afterwards. The registers' clock arrival came out at 485 ps on average (365 to 531 ps at
the slow corner with placement parasitics), against about 490 ps in a trial tree with
mixed buffers, so the single buffer size did not shorten the tree: the three levels of
clock gates (root, stage and commutator) set its depth.

After the tree the SDC was read again with the ports' mean arrival, and repair at both
corners closed setup and nearly closed hold::

    final |  7 | 28 | 1 | 0 | 1 | -0.0% |  0.065 | 0.0 | 0.0 |  0 | u_coef_sram.u_macro/wmask_in[31]
    [INFO RSZ-0046] Found 1187 endpoints with hold violations.
    final |  0 | 20 | 0 | +1.5% | -0.261 | -0.261 | bist_start_q$_SDFF_PN0_/SI

Hold repair added 2,603 buffers (1.5% of the area). The worst hold endpoints were the
input port flops (``coef_*_q``, ``u_ingest.beat_data``), whose budgets start at the mean
clock arrival while their own clock comes later.

Routing
=======

Global routing had no overflow; M2 is the busiest layer::

    M2   553311   241957   43.73%   0 / 0 / 0
    M3   760878   238947   31.40%   0 / 0 / 0
    Total 2857036  672934  23.55%   0 / 0 / 0

Repair after global routing met setup (+1.4 ps) and hold at its 10 ps margin with 182
more buffers. Pin access took 816 s. Detailed routing took 3 h 05 min on eight threads,
peaking at 28.6 GB, and ended clean::

    [INFO DRT-0199]   Number of violations = 24752.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 3851.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The routed engine has 78,703 cells (13,728 scan flops, 66 clock gates, 9,506 buffers), a
design area of 13,175 um\ :sup:`2` on the 188.0 x 126.7 um outline (57% of the core with
the SRAMs). The flow's own drop analysis, fed over the whole M6 grid, read 1.96% on VDD
and 2.09% on VSS at its slow-corner power of 280 mW; these are not the sign-off figures.

Timing views
============

The views were written one corner a session from the flow SDC, which has no driving cell,
with the extracted SPEF. The slack that each session read with the flow SDC::

    slow     setup -77.7 ps   hold 11.7 ps
    typical  setup 126.0 ps   hold 8.0 ps

Setup at the slow corner lost 79 ps between global and detailed routing, against the gain
that earlier runs on this kit showed; the sign-off run below has the paths.

Sign-off run
============

``signoff run signoff/cdpd_engine.toml`` ran in full on the routed engine (six cores, 52
minutes) and ended ``SIGNOFF FAIL cdpd_engine (not signed off): 23 passed; failed: ir,
slack, clocks, electrical, record``::

    PASS  placement    4 of 4     PASS  equiv        6 of 6     PASS  lvs          7 of 7
    PASS  size         2 of 2     PASS  crossings    2 of 2     PASS  parasitics   3 of 3
    PASS  structure    6 of 6     PASS  corners     11 of 11    PASS  macros       7 of 7
    PASS  grid         7 of 7     PASS  bench       15 of 15    PASS  coverage     3 of 3
    PASS  design      14 of 14    PASS  power        3 of 3     PASS  exceptions   3 of 3
    PASS  constrained 19 of 19    PASS  sdc         20 of 20    PASS  routing      5 of 5
    PASS  rtl          6 of 6     PASS  gatesim     24 of 24    PASS  drc          3 of 3
    PASS  mutants      2 of 2     PASS  lock         2 of 2
    FAIL  electrical  11 of 13    FAIL  slack       31 of 36    FAIL  clocks       8 of 10
    FAIL  ir           0 of 2     ERROR record       0 of 1

The DRC deck ran on 50 of the die's 247 windows, and 30,789 markers in 14 rules that stock
blocks also break were not judged. LVS traced the GDS's metal and vias to the cells' pins,
since the kit has no LVS deck. The run's figures: 72,236 synthesized cells, 12,387
um\ :sup:`2` of cells, 3.94e5 um of wire, 50.1 mW at TT from the workload's activity.

The failures, in the tool's words::

    fail setup/func/SS: -0.077708 ns (at least 0), u_ctrl.read_index[1]$_SDFFE_PP0P_/QN to u_ingest.out_sample_a[16]$_DFF_P_/D; 29 of 27789 endpoints miss, by 0.8418 ns in all
    fail hold/func/FF: -0.009417 ns (at least 0), rst_n to rst$_DFF_P_/D; 17 of 27789 endpoints miss, by 0.02619 ns in all
    fail slew/func/SS: 370 pins over; worst u_ingest.g_bank[1].g_group[4].entry[0][45]$_DFF_P_/D 0.4026 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.064649 ns (at most 0.044444), abort_q$_SDFF_PN0_/CLK at 0.4801, mean 0.4155; 292 of 490 port registers over
    fail drop/VDD: 0.51729 % (at most 0.5), 3.62 mV at u_coef_sram.u_macro (93.94, 111.456)
    fail drop/VSS: 0.54414 % (at most 0.5), 3.81 mV at u_coef_sram.u_macro (93.94, 111.456)

Diagnosis and next steps:

- Setup: the ingest's read mux (the bank entry selected by ``read_index`` for
  ``out_sample_a``) lost 79 ps in detailed routing. A scripted ECO on the routed database
  (repair of setup, slew and hold, then incremental routing) is the next stage. If it does
  not close, the mux gets a pipeline stage in the RTL before the freeze.
- Hold at FF: ``rst_n`` enters a flop at the port with a minimum delay of 0 from the mean
  clock arrival, and that flop is clocked later than the mean. The ECO adds delay there.
- Slew: the beat bus reaches the entries of both banks' twelve groups; repair after
  detailed routing did not run in the flow. The ECO repairs the design first.
- Port skew: the port flops hang on gated and ungated branches of a tree 485 ps deep. The
  next clock script puts the port flops on one branch of their own.
- Drop: the worst point is at the coefficient SRAM, 3% over the engine's share. Its cause
  in the engine's grid has not been analysed yet.

- Record: the run was made without ``--record``, so ``runs/signoff.csv`` has no row yet.
  The next full run records its figures.

These failures stand in ``signoff/pending``. The project's own scripts on the routed engine
netlist: ``scripts/scan_shift.py`` PASS (2 chains of 6,864 flops, 402 s) and
``scripts/mbist_sim.py`` PASS (done 392 cycles after the start, no failure), and
``scripts/four_state_reset.py`` PASS with the synthesized top (1,968 cycles checked).

ECO on the routed engine
========================

``make engine-eco`` runs ``flow/cdpd_engine/eco.tcl`` on run E5's ``6_final.odb`` and writes
the variant ``eco`` of the flow (``6_1_fill.odb``, then the flow's own final report and GDS).
Every change is a swap of a cell to its SLVT twin, whose pins and outline are the same, so
no cell moves and no wire changes; the stage stops (FLW-0963) if any cell or net differs
in place, outline, pins or wire. A routed ECO was tried first and left out: a
``detailed_route`` after an incremental global route rerouted the whole engine from its
first pass and passed 29 GB within ten minutes, and ``repair_timing``'s swaps made the
global router drop the wires of 191 nets.

The stage reads the routed wires by extraction, as the final report does, and then:

- makes the late port registers' branches faster: the ingest and coefficient port gates
  with the buffers below them, and the balancing chain above the ungated port registers
  (``clk_regs``). The 292 port registers over the limit were all 45 to 65 ps late, while
  every other port register lay within 20 ps of the mean, so delaying the early ones would
  not have moved the mean;
- makes the chain above ``root_clk_regs`` faster, whose 25 control registers launched the
  ingest's read mux about 40 ps late;
- reads the SDC again with the tree built, so that port budgets count from the new mean;
- swaps the drivers of the nets over the slew limit, and the logic of every path within
  10 ps of failing setup, registers and hold buffers aside.

From the stage's log in ``build/flow/logs/asap7/cdpd_engine/eco/6_eco.log``::

    ECO: u_ingest.u_port_gate.u_icg and the buffers below it, 16 cells swapped to SLVT
    ECO: u_coef_port_gate.u_icg and the buffers below it, 6 cells swapped to SLVT
    ECO: 17 balancing buffers above clk_regs swapped to SLVT
    ECO: 10 balancing buffers above root_clk_regs swapped to SLVT
    ECO: slew round 1, 39 drivers over the limit, 39 swapped to SLVT
    ECO: setup round 1, 19 endpoints within 10 ps, 73 cells swapped to SLVT

Measured in OpenSTA on the extracted wires, before and after the stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - E5
     - E5 with the ECO
   * - Setup at SS, functional mode
     - -77.7 ps, 29 endpoints
     - +8.8 ps
   * - Hold at FF
     - -9.4 ps, 17 endpoints
     - +1.2 ps
   * - Pins over 0.32 ns of slew at SS
     - 370
     - 0 (worst 0.3187 ns)
   * - Port register skew at SS, TT, FF
     - 64.6, 51.4, 44.0 ps
     - 33.0, 29.6, 33.0 ps

The margins are thin: hold at FF is +1.2 ps on ``rst_n``, and flat timing at the top may
read it 4 to 6 ps worse. The stage does not touch the grid, so the drop at the coefficient
SRAM stays.

Second sign-off run, on the ECO's layout
========================================

A first run on the ECO's layout failed routing, DRC and LVS: the stage had extracted the
wires in its own session, which reordered them in the database, and the layout it wrote
broke corner spacing on M2 to M6. The stage now reads the final report's parasitics
instead (commit ``db673e6``), and its DEF and GDS match E5's in size again.

``signoff run signoff/cdpd_engine.toml --record -j 6`` on that layout (about 52 minutes)::

    SIGNOFF OPEN cdpd_engine (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.008785 hold_slack_ns=0.001216 timed_endpoints=55970 ...

Slack (36 of 36 items), electrical (13 of 13), clocks (10 of 10, port skew among them),
routing, DRC, LVS, gate-level simulation, equivalence, mutants and the rest pass. The run's
18 figures are in ``runs/signoff.csv``, which ``signoff run --record`` writes. Only the
static drop stays open, as before (0.517% on VDD and 0.544% on VSS at the coefficient SRAM,
against the engine's 0.5% share); it needs a change of the engine's grid and a new route.

The project's own scripts on the ECO's netlist (``eco/6_final.v``): ``scripts/scan_shift.py``
PASS (2 chains of 6,864 flops) and ``scripts/mbist_sim.py`` PASS.

Rebuild on the RTL of commit c71b564 (E6)
=========================================

The machine that held E5's database was replaced, so ``make engine-handoff`` rebuilt the
engine from commit ``c71b564`` at eight threads (the engine's flow has not changed since). Its synthesis differs from E5's although
the engine's function does not: 72,832 cells and 11,331.4 um\ :sup:`2` with the SRAMs,
against 72,239 cells and 11,250.5 um\ :sup:`2`, with the same 13,728 flops and 66 clock
gates. The RTL of commit ``67d44d9`` synthesized on the same machine gives E5's 72,239
cells again, so the change comes from commits ``82a50bf`` and ``c71b564``, whose check
variables only the assertions read. They are gone from the netlist, but the logic mapping
around them came out differently (more SLVT XNOR gates and buffers, fewer RVT ones). E6
is therefore a new engine layout, and E5's figures do not carry over to it.

The floorplan follows the synthesized area, so E6's die is 188.6 x 127.1 um, against E5's
188.0 x 126.7 um. Detailed routing took 2 h 20 min at eight threads (29.2 GB) and ended with
no violation. The ECO stage ran unchanged, with the same swaps in the clock tree as on E5::

    ECO: u_ingest.u_port_gate.u_icg and the buffers below it, 16 cells swapped to SLVT
    ECO: u_coef_port_gate.u_icg and the buffers below it, 6 cells swapped to SLVT
    ECO: 17 balancing buffers above clk_regs swapped to SLVT
    ECO: 10 balancing buffers above root_clk_regs swapped to SLVT
    ECO: slew round 1, 28 drivers over the limit, 28 swapped to SLVT
    ECO: slew round 2, 1 drivers over the limit, 0 swapped to SLVT
    ECO: setup round 1, 21 endpoints within 10 ps, 58 cells swapped to SLVT

``signoff run signoff/cdpd_engine.toml --record -j 6`` on E6 with its ECO (53 minutes)::

    SIGNOFF FAIL cdpd_engine (not signed off): 25 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    fail slew/func/SS: 1 pins over; worst _065940_/A2 0.3275 ns (at most 0.32)
    fail drop/VDD: 0.51929 % (at most 0.5), 3.63 mV at u_coef_sram.u_macro (94.276, 111.696)
    fail drop/VSS: 0.53857 % (at most 0.5), 3.77 mV at u_coef_sram.u_macro (94.276, 111.696)

Slack (36 of 36 items: setup +13.7 ps, hold +0.6 ps), clocks, DRC (the deck on 50 of 247
windows), LVS, routing, gatesim, equivalence, mutants and the rest pass, and the run's 18
figures replace E5's in ``runs/signoff.csv``. The one slew miss is the one driver that the
ECO's second slew round could not swap: ``coef_data_q[28]``, an SDFHx1 flop already in SLVT
at the south edge, drives the scan input of its neighbour and a gate 102 um to the north. Its
fix needs a larger flop or a buffer, so a routed ECO, and it stands in ``signoff/pending``
with the drop, which moved by less than 0.01 percentage points from E5's.

The project's own scripts on E6's ECO netlist (``eco/6_final.v``): ``scripts/scan_shift.py``
PASS (2 chains, 13,728 flops, 474 s) and ``scripts/mbist_sim.py`` PASS (56 s).
