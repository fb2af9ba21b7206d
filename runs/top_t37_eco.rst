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

The complete ``signoff run --record`` (14 jobs, commit 9ae186e with the pending list of the
commit that records this run) ran beside the project's flat timing, scan shift and power
scripts, and the kernel's out-of-memory killer stopped its main process 22 minutes in (one
Python process at 11.4 GB, with about 47 GB on the machine). It therefore gave no verdict
and wrote neither ``report.json`` nor a record. The checks that had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
   * - slack
     - pass, 30 of 30: setup +7.9 ps at SS (func), hold +0.2 ps at FF (both modes), from
       ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
   * - electrical
     - pass, 13 of 13 (its pending row removed): no pin over 320 ps, worst 309.2 ps at SS
       (``_79063_/A2``), 300.6 ps at TT and 313.9 ps at FF (``u_distributor.in_data[214]``'s
       scan enable), in both modes (a separate ``--only electrical`` run on the first threshold
       ECO read the same)
   * - mutants
     - open under its row: 24 of 30, 17 of 20 in control, the same six survivors; the check
       again did not try them for differences that no output uses ('the design is too large')
   * - lock, size, placement, design, structure, grid, crossings, equiv, bench, macros,
       coverage, parasitics, corners, gatesim, constrained, clocks, exceptions, power, sdc, ir
     - pass
   * - routing, rtl, drc, lvs, levels, goals, faults, record
     - not reported before the stop. A later ``--only routing,rtl,lvs,faults,levels,goals`` on
       the same tree: routing pass (0 opens of 67,320 nets, 0 violations, 0 shorts, 849,057
       um), rtl pass (9,299 registers and 234 outputs proved equal to the RTL), LVS pass,
       faults pass; levels fail (the engine's report predates ``rtl/cdpd_drive_loop.sv``,
       which the engine's sign-off reads with the rest of the RTL); goals could not judge
       without the bench's figures; DRC and record not run

Own checks on the final netlists of T37 ECO and E7 vt, run beside the sign-off: flat timing
passes in all four sessions (func setup +7.9 ps at SS, hold +1.2 ps at FF; shift setup +592.0
ps, hold +1.2 ps); four-state passes (1,974 cycles, 100 output beats, 103 AXI responses, 0
errors); the lane's scan shift passes through 14 chains of 91,640 flops (2,324 s); cell
shares pass (SLVT 18.00% of the lane, engine 18.88%, top 11.73%; 99.26% of flops behind a
gate); power: idle / full 3.27%, half / full 67.93% (418.02, 283.96 and 13.65 mW), open as
before. The lane's IR figure (``scripts/lane_ir_drop.py``) read the report of a later ``--only
power,ir`` run on the same tree: 0.781% VDD and 0.820% VSS at 1.25 x full load (top 333.90 mW),
PASS.

.. image:: top_t37_eco_route.png
   :alt: T37 ECO's final database, placement density (scripts/layout_picture.tcl)

T37 ECO's final database, placement density (``scripts/layout_picture.tcl``).
