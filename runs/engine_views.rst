=========================================
Engine timing views against flat timing
=========================================

Flat timing on T32 with E7 vt rebuilt (``scripts/flat_timing.py``) read hold -18.2 ps at FF
on ``u_regs.bist_fail_q[0]``, where the top's own timing, which reads the engine through its
fast view, read +19.7 ps on the same path. Both readings were traced on the engine alone, in
OpenROAD sessions with one corner loaded, the engine's routed database and SPEF (E7 vt,
``eco_vt/6_final``) and the constraints that the views are written from. No sign-off run
was made for this record, and the slow and typical corners were not read.

Flat timing's boundary nets
===========================

Flat timing read the top's SPEF and then the engine's once for each engine. The two halves
of a net that crosses an engine pin did join, but the engine half's coupling capacitance on
its port node was dropped: ``read_spef`` grounds a coupling capacitor only on nodes of the
net that its D_NET names. Over the 493 port nets of an engine that came to 21.8 fF, most of
it on ``bist_fail`` (10.69 of its 16.95 fF, a port net of about 100 um inside the engine).
``scripts/spef_stitch.py`` now writes each boundary net as one D_NET, the engine half's nodes
under the instance's path, joined at the engine pin, with its coupling grounded on the net's
own nodes, and flat timing reads it after both levels' SPEF. It fails when a top net reaches
an engine pin whose port has no net in the engine's SPEF, and the timing session fails when
an engine pin joins cells of both levels on a net that was not stitched. Both were seen to
fail: on an engine SPEF without the ``bist_fail`` net (the stitch refused, "6 engine pins on
top nets have no port net"), and on a top SPEF without the ``bist_fail[0]`` net ("1 of 2958
engine pins join nets that are not stitched").

On one engine in a small wrapper at FF, against a netlist in which the same RC was merged by
hand:

.. list-table::
   :header-rows: 1

   * - Reading
     - Load at ``output454``
     - Wire to the top's first cell
     - Arrival at the wrapper's output, min / max
   * - the two SPEF files in turn
     - 7.28 fF
     - 6.93 ps
     - 284.65 / 326.72 ps
   * - stitched
     - 17.97 fF
     - 24.82 ps
     - 311.52 / 358.35 ps
   * - merged by hand
     - 17.97 fF
     - 24.82 ps
     - 311.52 / 358.35 ps

The whole lane in the ``func`` mode (two sessions of one thread, 8.9 and 8.6 minutes):

.. list-table::
   :header-rows: 1

   * - Reading
     - FF hold
     - SS setup
   * - before the stitch
     - -18.2 ps, TNS -257.8 ps, 103 endpoints
     - -22.8 ps, TNS -40.6 ps, 3 endpoints
   * - stitched
     - -7.3 ps, TNS -226.3 ps, 97 endpoints (the collector's ``held`` registers on the engines'
       ``out_data`` paths)
     - -22.8 ps, unchanged (engine 0's ``u_ingest.beat_data[28]``, fed by the distributor)

The ``shift`` mode was not read again.

The engine's views
==================

The views are written by ``flow/common/write_views.tcl``, one corner a session, with
``write_timing_model``. At FF, on the engine alone, with the output load of engine 0 at the
top:

.. list-table::
   :header-rows: 1

   * - Pin
     - Load (fF)
     - View, as the top reads it (ps)
     - Engine alone, min (ps)
     - Engine alone, max (ps)
   * - ``bist_fail`` fall
     - 1.1
     - 305.3
     - 288.3
     - 336.2 (at 5 fF)
   * - ``out_data[73]`` fall
     - 17.1
     - 269.3
     - 254.5
     - 290.1
   * - ``out_data[58]`` fall
     - 24.9
     - 298.1
     - 282.4
     - 321.2
   * - ``out_data[187]`` fall
     - 27.4
     - 296.0
     - 281.1
     - 320.2
   * - ``scan_out[1]`` rise
     - 12.1
     - 367.3
     - 346.1
     - 395.6

Times are after the engine's clock pin; min and max are with the engine's own 5% on-chip
variation. The view is 15 to 21 ps later than the engine's earliest arrival on every pin
read, for two reasons:

- ``write_timing_model`` writes one arc from the nominal late arrival, and it ignores
  ``set_timing_derate``: views written with and without the derates are the same to the byte.
  The engine's nominal gap between its earliest and latest arrival is 8.3 to 10.0 ps on
  ``out_data``, 9.5 ps on ``bist_fail`` and up to 13.0 ps on ``scan_out`` (all 398 output
  transitions read).
- The constraints' ``set_load 5`` on the outputs is built into each arc, and the top adds its
  own load on the arc's load axis: written with the load set to 0 before the first timing
  update, the tables moved down by 6.4 to 10 ps.

The views' input constraints pair the late clock with the earliest data, as they should, but
at nominal delays, and the top derates no checks, so the engine's own variation is lost on
them: ``bist_start``'s hold reads 132.8 ps in the view and 149.7 ps with it, and
``blk_data[0]``'s 135.7 ps against 153.4 ps. The setup side was not traced pin by pin; flat
timing's -22.8 ps on engine 0's ingest, where the top's sign-off read -2.076 ps on the same
path, is of the same size.

``write_timing_model`` has only ``-scene``, ``-library_name`` and ``-cell_name``, so it cannot
write an early view. The fix is to write the views without an output load and to carry the
engine's early side at the top as derates on the engine instances: on small wrappers around
the present fast view, ``set_timing_derate -early -cell_delay 0.89`` brought ``bist_fail`` to
286.0 ps and ``-early -cell_check 1.13`` brought ``bist_start``'s hold to 150.1 ps, covering
every pin read (not read at the whole top). Both change what the top's tree and repair work
against, so they wait for the top's next run from the tree; until then the top's boundary
paths read better at the top than they are, and flat timing is the reading that sees them.

Corrected views read at the top
===============================

Views written as ``flow/common/write_views.tcl`` writes them but with ``set_load 0`` on the
outputs set before the first timing update (fast and slow) put each arc within 0.1 to 2 ps of
the engine's own nominal late arrival at the loads that T32 gives it. How OpenSTA applies
derates to a view, read on small wrappers: a derate on an instance or library cell replaces
the global factor only for the side that it names; ``-early`` and ``-late -cell_delay`` scale
the clock-to-output arcs; ``-early -cell_check`` scales the hold constraints, and ``-late
-cell_check`` scales the setup constraints with their sign (the engine's are negative, so a
factor over 1 reads better, not worse); a clock uncertainty on the engine's clock pin replaces
the clock's own there and acts on the view's checks alone. Against the engine alone with its
5% on-chip variation, each pin read needs an early delay derate of at most 0.916 (FF) and 0.908
(SS) and a late one of at least 1.092 and 1.068; on the inputs the gap is nearly constant (15
to 20 ps at FF, up to 30 ps at SS), so a check derate overshoots by up to 31 ps on hold and 50
ps on setup, and a fixed uncertainty on the engine's clock pin by at most 16 ps.

T32's threshold ECO database, read with the flow's SDC one corner a session (the SPEF read
before the SDC):

.. list-table::
   :header-rows: 1

   * - Views
     - Setup at SS, WNS / TNS / endpoints
     - Hold at FF, WNS / TNS / endpoints
   * - present
     - -2.1 / -2.1 ps / 1
     - +0.6 ps / 0 / 0
   * - without the output load
     - -2.1 / -2.1 ps / 1
     - -0.9 / -3.1 ps / 5
   * - without the output load, with derates on the engines (early and late delay 0.90 and
       1.07, uncertainty 58 ps for setup and 39 ps for hold on the engines' clock pins)
     - -33.1 / -33.1 ps / 1
     - -14.8 / -1,800.5 ps / 313

Every violator in the last row is on an engine boundary path: the engines' inputs for setup,
the collector's ``held`` registers for hold. The last row is a bound on the safe side of flat
timing's -22.8 and -7.3 ps. It is the repair that the top's next run from the tree has to do;
neither the views nor the top's constraints were changed in this work.

A probe from the tree with them
===============================

T34 probe: T32's placement taken from the tree step again (leaf cut ``box``), with the
corrected fast and slow views and the derate and uncertainty lines above appended to the
flow's SDC, both in a scratch folder and not in the repository (the typical view copied
unchanged). T32's placement stage was not run again with the new views. The tree's repair
added 5,456 hold buffers (T33, the same tree on the present views: 4,611). On the global
routes, in the flow's reading with two corners loaded:

.. list-table::
   :header-rows: 1

   * - Reading
     - T33 (present views)
     - T34 probe (corrected views, derates)
   * - first global routes, setup / hold
     - -15.5 / -45.8 ps
     - -15.8 / -44.8 ps
   * - after one round of repair and a whole new route
     - -9.6 / -18.4 ps, 961,814 um, 58 slew pins
     - -12.9 / -20.4 ps (the rail maps; AXI outputs for hold), 970,350 um, 60 slew pins

Both have no overflow. The boundary derates cost the tree's repair some 850 hold buffers and
left the global routes about where T33's are; the probe was not routed in detail.
