=========================================================
T37 ECO: the mean-valid repair and slew on the routed top
=========================================================

T37 ECO is T37 again's routed database (``runs/top_t37.rst``) with two ECOs: the routed ECO
of commit c423262 (variant ``eco_route``), which makes the drive loop's repair of commit
3925fda and sizes or splits the nets over the slew limit, and the threshold ECO after it
(variant ``eco_vt``), on E7 vt's views. Both run from
``make -f flow/cdpd_top/top.mk .../eco_vt/6_final.gds`` with the defaults of ``top.mk``.

The repair
==========

The drive loop cleared its mean-valid flag as soon as the loop was frozen. With a freeze
write taken two core edges before a monitor reading, the reading passed the freeze bit and
was used, but the flag fell before its mean step, which then loaded the mean from the reading
and integrated an AC term of zero (GAIN_TRIM 259 where the specification gives 136). The RTL
now keeps the flag while a reading is in step 1, and the bench's loop run checks the case
(commit 3925fda, and the fault of ``tests/faults/mean_valid_freeze.patch`` in the top's
sign-off).

The routed top was synthesized before the repair, so ``flow/cdpd_top/mean_valid_patch.tcl``
makes it on the database: an OA31 between the old enable and the flag's clock gate, fed by the
flag's and step 1's QN pins and by the loop's reset copy. The base's netlist with the patch
alone passed ``signoff run --only equiv`` against the repaired RTL's synthesized netlist (6 of
6 items, 68 s), before any routing. The synthesized netlist that the sign-off reads
(``base/1_2_yosys.v``) was written again from the repaired RTL by the flow's synthesis steps
alone; the base's floorplan to routing were not run again.

The routed ECO
==============

.. list-table::
   :header-rows: 1

   * - Step
     - First try (stopped)
     - Second try (kept)
   * - Sizing limit on the extracted wires at SS
     - 260 ps: 228 nets, 170 drivers sized
     - 300 ps: 70 nets, 54 drivers sized
   * - Pins over 320 ps after sizing, in the flow's reading
     - 27
     - 27
   * - Nets split (a BUFx6f for the far loads)
     - 11: the scan enable of 69 loads that a BUFx24 drives over 55 um, nine engine
       outputs to the collector and one collector register's output
     - the same 11
   * - Legalization
     - cells within 3 um of a change free: 1,497 cells moved
     - cells that touch a change free: 122 cells added, resized or moved
   * - Nets routed again
     - 10,448 (with every net within 1 um of a change)
     - 962
   * - Incremental global route
     - congested (GRT-0115)
     - no congestion reported
   * - Detailed route
     - 64,370 violations after the first pass, 55,648 at 30% of the second; stopped
     - 0 violations after 15 passes (44,550, 14,023, 12,265, 1,889, 744, 441, 233, 117, 87,
       86, 11, 8, 8, 3, 0), 1 h 45 min (6,318 s) at 13 threads, 849,056 um

The routed ECO's second try ran from ``make`` on commit c423262's files, and its first try on
the same scripts with the earlier settings (260 ps, reaches of 3, 8 and 20 um, 1 um), at 13
threads for the whole stage. The routed database
read setup -24.3 ps (TNS -39.1 ps) and hold -1.4 ps in the threshold ECO's two-corner reading,
with no net over the slew limit (T37 again: -8.0 and -2.9 ps, 34 nets over).

The threshold ECO
=================

.. list-table::
   :header-rows: 1

   * - Step
     - First run (commit c423262)
     - Second run (commit 9ae186e, kept)
   * - Slew
     - 0 nets over the limit
     - the same
   * - Setup rounds
     - 188 cells faster in three rounds (35, 7 and 6 endpoints within 10 ps), to +7.9 ps
     - the same
   * - Hold rounds
     - 11 cells slower in two rounds, to -1.4 ps
     - the same
   * - Timed hold tries
     - endpoints under 0 ps: ``in_data[225]`` and ``in_data[230]`` to their RVT twins
       (-1.4 to +0.9 ps, -1.3 to +1.0 ps), both stood; worst hold +0.2 ps
     - endpoints under 2 ps: the same two, then ``in_data[236]`` (+0.2 to +2.5 ps) and
       ``in_data[232]`` (+0.8 to +3.2 ps) to their RVT twins; 6 tries, 4 stood; worst hold
       +0.9 ps
   * - Sign-off
     - stopped after slack failed: hold -0.527 ps at FF from ``shaper_data[236]`` to
       ``u_distributor.in_data[236]``, one endpoint in both modes; electrical, equiv,
       gatesim, bench and 11 more checks had passed
     - complete run stopped by the out-of-memory killer (below); slack passed, setup +7.9 ps
       at SS and hold +0.2 ps at FF

Sign-off
========

The first complete ``signoff run --record`` (14 jobs, commit 9ae186e) ran beside the
project's flat timing, scan shift and power scripts, and the kernel's out-of-memory killer
stopped it 22 minutes in, with no verdict and no record; 22 checks had passed by then, slack
and electrical among them. A later ``--only routing,rtl,lvs,faults,levels,goals`` run on that
tree passed routing, rtl, LVS and faults, and failed levels, since the engine's report then
predated ``rtl/cdpd_drive_loop.sv``, which the engine's sign-off reads with the rest of the RTL.

The engine's complete ``signoff run --record`` was then run again on commit 1f05108 (E7 vt,
no engine file changed): SIGNOFF PASS, 27 checks passed, setup +15.9 ps, hold +4.3 ps,
51.561 mW, the same figures as its run on 99ac16a, in 23 minutes at 14 jobs. The top's
complete ``signoff run --record`` followed on the same commit, alone on the machine (14 jobs,
1 h 13 min):

.. code-block:: text

   SIGNOFF OPEN cdpd_top (not signed off): 29 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
   * - slack
     - pass, 30 of 30: setup +7.881 ps at SS (func, ``u_distributor.drop_events[0]`` to
       ``u_regs.drop_count[2]``), hold +0.224 ps at FF, over every mode and corner
   * - electrical
     - pass, 13 of 13: no pin over 320 ps; worst 309.2 ps at SS (``_79063_/A2``), 300.6 ps at
       TT and 313.9 ps at FF (the scan enable of ``u_distributor.in_data[214]``), in both
       modes; capacitance at most 12.62 fF of 23.04
   * - clocks
     - pass, 10 of 10: port register skew 35.7 ps at SS, 29.2 ps at TT, 27.8 ps at FF (at
       most 44.4 ps in func); clock-pin slew at most 35.3 ps at TT
   * - routing
     - pass: 0 opens of 67,320 signal nets, 0 violations, 0 shorts, 849,057 um, 923,755 vias
   * - drc
     - pass: the GDS holds every wire, via, pin and cell of the database; the deck ran 258
       rules on 324 of the die's 1,620 windows with 0 violations (434,962 markers in 17
       rules that stock blocks break too, which the check does not judge), 3,642 s
   * - lvs
     - pass, 7 of 7 (the GDS's metal and vias traced to the cells' pins; the engines traced to
       their pins and not inside)
   * - rtl, equiv, gatesim, bench, faults
     - pass (rtl: every register and output proved equal to the repaired RTL with scan_en = 0;
       faults: the planted mean-valid fault fails the bench's loop run)
   * - levels, goals
     - pass, with the engine's report of the run above
   * - power, ir
     - pass: 333.904 mW at TT on the workload run (100% of 222,257 pins annotated); static
       drop 0.264% VDD and 0.313% VSS at that power (at most 1.7% each)
   * - mutants
     - open under its pending row: 24 of 30, 17 of 20 in control, the same six survivors;
       the check again did not try them for differences that no output uses ('the design is
       too large')
   * - lock, size, placement, design, structure, crossings, grid, macros, coverage,
       parasitics, corners, constrained, exceptions, sdc
     - pass

The record changed these figures in ``runs/signoff.csv`` (against T37 again vt's): setup
slack 5.964 to 7.881 ps, hold slack 0.839 to 0.224 ps, power 333.922 to 333.904 mW, cell
area 9,670.99 to 9,674.22 um2, wire length 851,792 to 849,057 um, and synthesized cells
53,154 to 53,688 (the synthesized netlist was written again from the repaired RTL; the
534 cells are spread over 103 cell types, for instance XNOR2x2 4,406 to 4,314 and OR2x2 681
to 769, which points to the logic mapper's choices over the whole top rather than to the
repair's few gates; not traced further).

The lane's IR figure (``scripts/lane_ir_drop.py``) on the two complete runs' reports: 0.781%
VDD and 0.820% VSS at 1.25 x full load (engine 0.450% and 0.428%, top 0.330% and 0.391%),
PASS.

Own checks on the final netlists of T37 ECO and E7 vt, run on commit 9ae186e's tree (the same
netlists): flat timing passes in all four sessions (func setup +7.9 ps at SS, hold +1.2 ps at
FF; shift setup +592.0 ps, hold +1.2 ps); four-state passes (1,974 cycles, 100 output beats,
103 AXI responses, 0 errors); the lane's scan shift passes through 14 chains of 91,640 flops
(2,324 s); cell shares pass (SLVT 18.00% of the lane, engine 18.88%, top 11.73%; 99.26% of
flops behind a gate); power: idle / full 3.27%, half / full 67.93% (418.02, 283.96 and 13.65
mW), open as before.

.. image:: top_t37_eco_route.png
   :alt: T37 ECO's final database, placement density (scripts/layout_picture.tcl)

T37 ECO's final database, placement density (``scripts/layout_picture.tcl``).
