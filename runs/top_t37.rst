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
