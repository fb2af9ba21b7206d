===========================================================================
Top T36: engine-pin registers under their pins, stronger channels, useful skew
===========================================================================

T36 is the top rebuilt by ``make`` from synthesis on commit f70fc46, whose placement changes
follow the routed misses of T35 (``runs/top_t35.rst``), and its routed ECO of commit 59f2995.
Six threads, 13 for detailed routing, on the engine of record (E7 vt rebuilt) and the views
and constraints of commit 4f8460b.

What changed at placement (``flow/cdpd_top/bands.tcl``, ``place_global.tcl``, ``config.mk``)
=========================================================================================

- On T35's global placement 291 pairs of an engine input pin and the register that drives it
  (directly or through one or two one-input cells) were more than 50 um apart: engine 5's
  control registers (``g_fanout[5]``: ``bist_q``, ``park_q``, ``table_q``, ``beat_q``) 380 to
  404 um, engine 4's 279 to 317 um, and the coefficient pairs' registers (``g_coef``) up to
  251 um. Placement had left them beside the logic that loads them, so the long wire stood in
  the path into the engine, which carries the engine's 58 ps of setup uncertainty and its
  derate. Now each such register over ``TOP_PULL_UM`` (50 um) is packed under the centroid of
  its pins in the 16 rows nearest the engines, fixed, and global placement runs again around
  it; the registers are released for legalization. T36: 188 registers, 376 cells with their
  chains.
- The north ports' buffers, channel repeaters and foot buffers are BUFx6f (were BUFx2 at the
  port, BUFx4 in the channel), with 22 repeater rows a window (were 18) for the wider cell.
- An output port's foot buffer drives the port's wire alone. In the first start (T36a, on
  the working tree of commit f70fc46 without its foot-buffer change) it also drove the band's loads of the
  port's signal, and placement read -210.9 ps: the register file's drop counter read its own
  bit 7 after a foot buffer 230 um away, behind its monitor port. T36a was stopped in its
  tree stage.

The base flow
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading (flow, two corners, unless said)
   * - Placement
     - setup +0.1 ps after the placement repair (T35: -18.3 ps); 2,827 buffers in 866 nets from
       the slew repair
   * - Tree
     - setup -13.3 ps after the tree's repair (T35: -214.0 ps on engine 5's ``bist_start``);
       3,842 hold buffers (T35: 5,456); port registers from 711.5 to 755.0 ps against a mean of
       724.9 ps at SS, clock-pin slew at most 40.6 ps
   * - First global routes
     - setup -7.0 ps, hold -54.1 ps
   * - After one round of repair (448 hold buffers) and a whole new route
     - setup -5.8 ps (TNS -40.0 ps), hold -14.9 ps; no overflow on any layer, 991,921 um
       (T35: -9.8 / -18.3 ps, 970,132 um). Clock arrival at SS: engines' pins 224.1 to 248.1
       ps, the top's registers 623.7 to 759.3 ps
   * - Detailed route
     - 0 violations after its iterations, 47 minutes, 20.4 GB peak
   * - Routed, one corner a session with the ``func`` constraints and the final report's
       extraction
     - setup -91.3 ps at SS (TNS -461.4 ps, 22 endpoints), hold -10.7 ps at FF, +4.0 ps at TT;
       clock-pin slew at most 42.0 ps at SS and 33.5 ps at TT; 143 pins over the slew limit at
       SS

The routed setup misses moved to the inputs of the registers that placement stood under
engine 5: ``park_q`` (-91.3 ps), ``beat_q[0]`` (-66.8), ``bist_q`` (-49.1), ``beat_q[1]``.
``park_q``'s path runs from the core reset synchronizer through the reset's buffer tree (350
ps) to the NAND of its synchronous set, and from there 400 um through eight BUFx6f wire
repeaters to the register (530 ps). Their outputs, a few microns from the engine, kept 207 to
397 ps of setup, and their inputs 412 to 507 ps of hold. The other misses: the register file's
``access_rdata[20]`` (-48.8), ``bist_request`` (-16.6), one ``g_coef`` clock-gate enable
(-16.4), and rail-map registers of pair 3 (-25.7). The global routes' worst path had read
-5.8 ps, so between the global routes and the routed database these paths lost at least 43 to
85 ps, as T32's and T35's long wires did (45 to 53 ps).

The routed ECO (``flow/cdpd_top/eco_route.tcl``, commit 59f2995)
==============================================================

1. Sizing: 267 nets over 260 ps, 172 drivers sized in one round; 7 nets split (engine 3's
   ``out_data`` wires to the collector).
2. Clock leaves: not cut. In the first ECO attempt the cut at 62 ps made 18 copies on 6
   leaves, and the flow's hold reading went from -10.7 ps to -49.5 ps on 655 endpoints (the
   cut leaves' old nets keep their whole extracted wire in the ECO's reading, the new ones
   stand on estimates). That attempt was stopped in its hold step (654 and 435 buffers in two
   rounds), and the cut is now off by default (``TOP_ECO_CLOCK_SLEW_PS = 0``), since the routed
   clock pins read at most 42.0 ps at SS.
3. Useful skew (new): each register whose data input is under 10 ps of setup gets BUFx2 cells
   ahead of its clock pin, one for each 25 ps missed, while its outputs' setup and its input's
   hold stay 30 ps over the delay: 24 buffers on 14 registers in two rounds (``park_q`` 4 + 1,
   ``beat_q[0]`` 4, ``bist_q`` 3 + 1, the rest one each). Not taken where the input's hold was
   short: the register file's ``bist_request`` (21 ps), ``write_status`` (14.5), the
   distributor's ``swap_due`` (0).
4. Setup sizing (new): the cells that drive the paths still under 10 ps take the size of their
   family with the best slack at their output: 54 of 107 cells in one round. The flow's
   reading after it: setup +10.7 ps, hold -51.5 ps, at the scan input of ``beat_q[0]``, whose
   clock the skew step had delayed; the step checks the data input's hold, not the scan
   input's.
5. Hold step (margin 2 ps): 17, 8 and 5 buffers in three rounds (30 in all), the delayed
   registers' scan inputs and the collector's ``held`` registers; the flow's reading after it:
   setup +10.7 ps, hold +2.2 ps. No setup path was left for the repeat step.
6. 2,164 cells added, resized or moved, 13,687 nets routed again (T35 ECO: 4,182 and 24,240).

The ECO's incremental global route finished with congestion (GRT-0115, in 284 s; its
congestion report was not written), and its detailed route started from 67,370 violations:
31,979, 27,912, 15,798 and 13,481 after the next iterations, about 13 minutes each at 13
threads, the same course as T35 ECO's (75,273, 30,615, 26,681, 13,069, 11,188). It was still
running when this record was landed, six hours into the session, and ended with the session,
so T36 ECO has no routed reading, threshold ECO, hand-off or sign-off, and no figure of it
stands in the README's table.

What this shows
===============

- Standing the engine-pin registers under their pins took the tree stage's setup from -214.0
  ps to -13.3 ps and cut its hold buffers by 1,614, and the global routes read as T35's did;
  but the long wire only moved to the registers' inputs, where the routed top lost at least 43
  to 85 ps against the global routes. Both ends of that wire are top registers, so it can take clock
  skew: the registers' outputs and inputs have hundreds of picoseconds of slack the other way.
  The ECO's skew step does that on the routed top (flow's reading +10.7 ps, not yet routed); doing it at the tree (the pulled
  registers' clock taken later by design), or giving the distributor's per-engine control a
  pipeline stage halfway, would keep it out of the ECO's route.
- The flow's global-route estimate of long band wires is too fast by 45 to 85 ps on each of
  T32, T35 and T36; the repair on the global routes does not see those paths. Calibrating
  the global-route parasitics against the routed extraction of such nets is the next
  measurement (``scripts/spef_compare.py`` ran on T35's two SPEF files but does not convert
  their units, and its figures were not used).
- A routed ECO of 13,687 nets whose incremental global route ends congested does not finish
  its detailed route in the time that is left after a base run in one session (T35: 24,240
  nets, 2 h 35 min to 3,762 violations). The ECO's own changes are 287 cells (172 and 54
  sized, 7 split buffers, 24 skew and 30 hold buffers); the other 1,877 of its 2,164 changed
  cells are ones that legalization moved, and its nets are theirs and those of the cells
  within 1 um. A
  smaller ECO needs sizing in place (no legalization when a cell fits its site gap) or the
  ECO's cells placed in free sites beside their pins.
- The skew step checks the data input's hold but not the scan input's: ``beat_q[0]``'s scan
  input read -51.5 ps after it, and the hold step mended it with seven buffers in three rounds.

.. image:: top_t36_route.png
   :alt: T36's routed database before its ECO, placement density (scripts/layout_picture.tcl)

T36's routed database before its ECO, placement density (``scripts/layout_picture.tcl``).
