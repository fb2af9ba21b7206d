===============================================================
Top T35: rebuilt with the engine's variation, and its routed ECO
===============================================================

T35 is the top rebuilt by ``make`` from its synthesis on commit 4f8460b, whose changes follow
the engine-views record (``runs/engine_views.rst``):

- the engine's timing views are written with no output load (``flow/common/write_views.tcl``,
  ``set_load 0`` before the first timing update); the new slow view is byte-identical to the
  one written by hand for the T34 probe;
- the top's ``func`` and ``shift`` constraints derate the engines' output arcs (early 0.90, late
  1.07) and put 58 ps (setup) and 39 ps (hold) of uncertainty on the engines' clock pins, in
  place of the clock's 27 and 8;
- the leaf cut runs in boxes and again after the port step (``TOP_CLOCK_LEAF_MODE = box``, T33's
  cut);
- the routed ECO (``flow/cdpd_top/eco_route.tcl``) splits wire-dominated nets at the sizing
  limit (260 ps), frees no old net, and gained a hold step and a setup step (below).

Six threads, 13 for detailed routing, on the engine of record (E7 vt rebuilt).

The base flow
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - Synthesis to placement
     - 07:12 to 07:19; global placement 47 s (the same netlist and floorplan as T32)
   * - Tree
     - 5 minutes; 5,456 hold buffers from the tree's repair, as in the T34 probe
   * - First global routes (flow, two corners)
     - setup -15.8 ps (TNS -96.8 ps), hold -44.8 ps
   * - After one round of repair and a whole new route
     - setup -9.8 ps (TNS -70.9 ps), hold -18.3 ps; 721 hold buffers in the round; no overflow
       on any layer, 970,132 um
   * - Detailed route
     - 0 violations after 12 iterations, 49 minutes, 20.7 GB peak
   * - Routed, one corner a session with the ``func`` constraints and the final report's
       extraction
     - setup -63.04 ps at SS (TNS -268.9 ps), hold -11.31 ps at FF (3 endpoints, the collector's
       ``held`` registers of group 2), +0.26 ps at TT; clock-pin slew at most 41.8 ps at SS (none
       over 60); 140 pins over the slew limit at SS, 4 at TT, none at FF

The routed setup misses are boundary and long-wire paths: engine 5's ``bist_start`` (-63.0
ps), ``blk_table`` (-42.6), ``blk_beat[0]`` and ``park`` from the distributor's fan-out
registers, whose 500 ps of data path are four BUFx16f repeaters with 160 to 214 ps of slew at
their inputs, with the engines' 58 ps of setup uncertainty at the capture; the monitor's
clock-gate enable from ``mon_valid`` behind three BUFx4 channel repeaters (-49.7 ps); and
``s_axi_rdata[29]`` (-29.0 ps). The launching registers sit 723 ps down the register tree, 450
ps of it a chain of 21 delay buffers that balances them to the engines' flops, and that chain
carries the 5% on-chip variation against the engine's clock pin at 221 ps.

The routed ECO
==============

The ECO reads the routed database with the final report's extraction and both of the flow's
corners:

1. Sizing (as in T32 ECO): 237 nets over 260 ps, 199 drivers sized in one round, 1 pin over
   the limit left; one net split (engine output ``out_data[586]``).
2. Clock leaves: 9 over 62 ps of slew at SS, 23 buffer copies.
3. Hold step (new): each endpoint under 8 ps of hold whose setup slack is at least 40 ps gets
   a BUFx2 ahead of its pin, at the pin, in up to five rounds; an output port gets it on its
   driver's net. 663, 326, 90 and 17 buffers in four rounds (1,096 in all: 450 in the register
   file, 333 in the distributor, 188 in the rail maps, 64 in the collector, 59 in the drive
   loop, 2 at the AXI ports); none kept for its setup. The flow's reading after it: setup
   -49.7 ps, hold +8.0 ps. The rounds' log lines print 0 for the endpoints found, because the
   list is emptied before the line; the buffer counts are right. The script was not edited
   while its run went on.
4. Setup step (new): the nets of the 63 endpoints under 10 ps of setup whose slew at the
   path's load is over 110 ps get a BUFx12f (SLVT) halfway to their far loads: 51 nets, among
   them every repeater net of the distributor's paths into engines 3 and 5 and the monitor's
   channel repeaters. No timing is read after it, since the buffers stand on placement
   estimates.
5. 4,182 cells added, resized or moved; 24,240 nets routed again (T32 ECO: 885 and 9,088).

Attempts:

- 1: stopped in the hold step on STA-0100 ("unsupported object type Port") at an output port
  endpoint; output ports now get their buffer on the driver's net.
- 2 and 3: stopped on a segmentation fault in the hold step. The path ends that a search
  returns live only until the timing is read again, and the loop read another search (2) and
  then a pin's slack (3) while it still held them; the ends are now copied out first.
- 4: ran through both steps, pin access in one round, the incremental global route in 677 s,
  which finished with congestion (GRT-0115; its congestion report had not been written when
  this record was).
  Its detailed route started from 75,273 violations and fell to 3,762 after 12 iterations in
  about 2 h 35 min (30,615, 26,681, 13,069, 11,188, 9,989, 9,052, 8,583, 7,713, 6,682, 5,244,
  3,762), where T32 ECO's, with a third of the nets, had ended in 55 minutes. It was stopped
  there, since it could not end and be signed off within the session, so T35 ECO has no
  threshold ECO, no hand-off and no sign-off, and no figure of it stands in the README's
  table.

What this shows
===============

- The corrected views and the derates cost the tree's repair no more than the T34 probe
  showed, and the global routes with repair read about where T32's did (-9.8 / -18.3 ps).
- From the global routes to the detailed routes, setup fell by 53 ps on the long boundary
  wires (T32: -5.6 to -50.1 ps, on an AXI output); the flow's global-route estimate of these nets is too fast, and
  the repair on the routes did not see them. Their fix belongs before the route: repeaters at
  placement on the distributor's fan-out to the far engines (or the fan-out registers placed
  beside their engines), and the monitor's port path on a faster layer or with stronger
  channel repeaters.
- An ECO of 24,240 nets, left congested by the incremental global route, is too large for one
  detailed route in a session's time: the hold step's
  1,096 buffers come mostly from the 8 ps margin in the flow's two-corner reading (one corner
  at FF read 3 endpoints under 0).

.. image:: top_t35_route.png
   :alt: T35's routed database before its ECO, placement density (scripts/layout_picture.tcl)

T35's routed database before its ECO, placement density (``scripts/layout_picture.tcl``).
