==========================================================================
Top T37: repaired RTL, engine derate 1.092, engine-pin registers halfway
==========================================================================

T37 is the top rebuilt by ``make`` from synthesis on the RTL of commit b655caf (two-cycle
core reset, the AXI reset's mask on the monitor toggle, VALIDs checked at transfer) and the
constraints of commit 05fb367 (the engines' output arcs derated late by 1.092), with the flow
of commit f958267. Six threads, 13 for detailed routing. The engine is E7 vt, rebuilt on this
machine by ``make engine-handoff`` in 2 h 57 min at eight threads; its complete
``signoff run --record`` on commit fde24c7 again says SIGNOFF PASS (27 passed, setup
+15.9 ps, hold +4.3 ps), the same figures as before.

The engine's views and the base flow
====================================

The top's stages through the detailed route ran on views written from E7's threshold ECO
before its routed ECO (variant ``eco``, ``ENGINE_VIEWS`` pointed at them), so that the top
could start an hour before E7 vt's own views were written. Those views differ from E7 vt's
by -4 ps on average in the input hold constraints and +4 ps in the setup constraints, by up
to about 105 ps on a few ingest inputs (``blk_data[44]``, ``blk_data[48]``, where E7's
routed ECO added hold buffers and its threshold ECO swapped them), and by at most 19 ps on
the output arcs (``parked``). The threshold ECO below and the readings of the routed top
use E7 vt's views. A top run from ``make`` alone reads E7 vt's views from the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading (flow, two corners)
   * - Placement
     - 199 registers that drive engine pins from over 50 um moved halfway back from
       their pins (398 cells with their chains; T36 stood 188 under the pins); setup
       +0.6 ps after the placement repair (T36: +0.1 ps)
   * - Tree
     - setup -36.7 ps after the tree's repair (T36: -13.3 ps), on the pair reset's copy
       into pair 0's rail-map code registers over 680 ps of reset wire; 6,071 hold
       buffers on 2,363 endpoints (T36: 3,842), mostly ahead of the distributor's (523),
       collector's (463) and register file's (362) registers, none on an engine pin
   * - First global routes
     - setup -30.8 ps, hold -51.0 ps
   * - After one round of repair and a whole new route
     - setup -9.9 ps (TNS -68.9 ps, rail-map product and trim registers), hold -9.6 ps
       (the collector's ``held`` registers); no overflow, 974,613 um (T36: -5.8 / -14.9
       ps, 991,921 um)
   * - Detailed route
     - 0 violations after its iterations, 1 h 24 min (T36: 47 min), most of it in about
       35 iterations that held one to eleven violations; a CI run shared the machine
       for 26 minutes of it
   * - Routed, as the threshold ECO read it (E7 vt's views, the final report's
       extraction)
     - setup -33.4 ps, hold -12.4 ps (T36: -91.3 ps at SS and -10.7 ps at FF, read one
       corner a session)
   * - Threshold ECO (``flow/cdpd_top/eco_vt.tcl``, the routed ECO left out with
       ``TOP_ROUTE_ECO = 0``)
     - 222 cells to faster twins in two setup rounds (39 endpoints within 10 ps), 20 to
       slower twins in two hold rounds; setup +10.7 ps, hold -2.8 ps, 8 endpoints left
       within the 5 ps hold margin where no slower twin kept the setup guard

Halving the distance between the engine-pin registers and their pins took the routed top
from -91.3 ps to -33.4 ps in the flow's reading, and the long wire is no longer the worst
path. The tree stage needed 2,229 more hold buffers than T36's; where they come from was
not traced (none is on an engine pin).

Not run
=======

- The routed ECO of commit f958267 (legalization kept within 3 to 20 um of its cells, the
  skew step reading the scan input's hold) was not run on T37: the routed database with the
  threshold ECO alone was taken to sign-off in the time left.
- A ``make top-handoff`` called after the base run found the top's placement older than
  its inputs by date (the engine views' files had been written after it) and started the
  base flow again from synthesis; it was stopped in its placement stage, before it reached
  the tree, so the routed base results stand, but ``3_place.odb`` in the build folder is
  that of the stopped run. The threshold ECO, views and hand-off were then made by their
  own file targets.
- Own checks (flat timing, four-state, scan shift, cell shares, power) on T37's netlists.

.. image:: top_t37_route.png
   :alt: T37's routed database before its threshold ECO, placement density (scripts/layout_picture.tcl)

T37's routed database before its threshold ECO, placement density
(``scripts/layout_picture.tcl``).

T37 again: the top built a second time, with the threshold ECO of commit 99ac16a
=================================================================================

The build folder did not survive a change of machine, so both levels were built again from
the committed files. The engine came back as E7 vt with the same wire: the flow's detailed
route 402,126 um with 0 violations, and its routed ECO (``eco_route``) 404,514 um with 0
violations after passes of 4,639, 828, 93, 8 and 0 violations. On this machine the routed
ECO's detailed route took 2 h 31 min (the last rebuild: 44 min), part of it held back while
the top's detailed route needed the memory (each took 21 to 30 GB of the machine's 47).

The top's stages through routing ran as T37's did, on views written from E7's variant
``eco`` (``ENGINE_VIEWS`` set), six threads and 13 for detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - T37 again
     - T37
   * - Placement and tree
     - 199 registers pulled (398 cells), 6,071 hold buffers
     - the same
   * - First global routes
     - setup -30.8 ps, hold -51.0 ps
     - the same
   * - After one round of repair and a whole new route
     - setup -8.6 ps (TNS -110.7 ps), hold -9.4 ps, no overflow, 979,567 um
     - setup -9.9 ps (TNS -68.9 ps), hold -9.6 ps, no overflow, 974,613 um
   * - Detailed route
     - 0 violations after 12 passes (42,119, 12,989, 11,047, 1,201, 238, 113, 50, 29, 29,
       1, 1, 0), 2 h 18 min, 851,791 um; the first hour beside the engine's routed ECO
     - 0 violations, 1 h 24 min, about 35 passes
   * - Routed, as a trial of the threshold ECO read it (views of E7's ``eco``, two
       corners)
     - setup -8.1 ps (TNS -51.1 ps), hold -3.6 ps
     - setup -33.4 ps, hold -12.4 ps on E7 vt's views

From the repair round on the global routes the flow did not repeat T37 (cause not traced);
the routed top reads 25 ps better in setup than T37's did, though on the views of E7's
``eco`` rather than E7 vt's.

The threshold ECO was first tried on this routed top with the same views (variant
``eco_vt_try``, not kept): 22 drivers of nets over the slew limit went to faster twins (34
nets over the limit, 15 left, 9 of them driven by a port, an engine or the tree), 186 cells
went faster in three setup rounds and 27 slower in two hold rounds, and its timed hold tries
swapped the two distributor input registers still under zero (``in_data[230]`` and
``in_data[225]``, -1.0 and -0.0 ps) to their RVT twins, both of which stood; the flow's
reading after it was setup +6.0 ps and hold 0.0 ps, with 42 pins still over the slew limit
(up to 370.4 ps, the AXI slave's and the register file's clock-gate enables among them).

T37 again vt: the threshold ECO and the sign-off
================================================

The threshold ECO then ran as the variant ``eco_vt`` on E7 vt's views (``make -f
flow/cdpd_top/top.mk .../eco_vt/6_final.gds TOP_ROUTE_ECO=0``, commit 99ac16a), with the same
steps and counts as its trial: the routed top read setup -8.0 ps (TNS -51.1 ps) and hold
-2.9 ps; 22 drivers faster on the slew step, 186 cells faster in three setup rounds (to +6.0
ps), 26 slower in two hold rounds (to -1.0 ps), and the two timed tries on the distributor's
``in_data[230]`` and ``in_data[225]`` stood (to 0.0 ps in the flow's two-corner reading).

The complete ``signoff run --record`` (14 jobs, commit 99ac16a with its pending list, beside
the project's own checks) said **SIGNOFF FAIL**: 26 checks passed, slack failed, electrical and mutants open.

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
   * - slack
     - setup +5.964 ps, hold +0.839 ps over every mode and corner; the only failing
       item is the pending row for slack, which the check asks to remove now that nothing
       fails under it (removed in the commit that records this run; a ``signoff run --only slack,electrical``
       without the row passed slack, 30 of 30)
   * - electrical
     - 34 pins over the 320 ps slew limit at SS (worst ``_71364_/A2`` and ``_70138_/A2``,
       369.5 ps), 9 at TT and 16 at FF (worst the AXI slave's command-gate clock gate's SE,
       355.0 ps at TT and 370.4 ps at FF), in both modes; open under its pending row
   * - mutants
     - 24 of 30, 17 of 20 in control, the same survivors; the check's analysis of survivors
       again reported 'the design is too large'; open under its pending row
   * - routing, LVS, DRC
     - pass: 0 opens of 67,308 nets, 0 violations, 0 shorts, 851,792 um; LVS traced to the
       cells' pins; DRC 258 rules on 324 of 1,620 windows, 0 violations
   * - the rest
     - pass, among them clocks (port registers within 33.2 ps of the mean at SS, clock-pin
       slew 37.0 ps at TT), IR, gate-level simulation, levels and goals; 333.92 mW
       (T32 ECO: 333.58 mW)

Own checks on the final netlists of T37 again vt and E7 vt: flat timing passes in all four
sessions (func setup +6.0 ps at SS, hold +0.7 ps at FF; shift setup +578.6 ps, hold +0.7 ps),
after a mend of ``scripts/flat_timing.py`` (commit 0daddf7), whose first run failed in every
session on a variable that the top's constraints set; four-state passes (1,974 cycles, 0
errors); the lane's scan shift passes through 14 chains of 91,640 flops; cell shares pass
(SLVT 18.01% of the lane, 99.26% of flops behind a gate); power: idle / full 3.27%, half /
full 67.93% (open, as before).

.. image:: top_t37_again_route.png
   :alt: T37 again's routed database before its threshold ECO, placement density (scripts/layout_picture.tcl)

T37 again's routed database before its threshold ECO, placement density
(``scripts/layout_picture.tcl``).
