=======================================
Channel repeaters and port clocks (T32)
=======================================

T31's routed top was read at sign-off for the first time at the start of this work, and it
failed on two classes, both found at their cause here. T32 is the rebuild from the floorplan
with both fixed.

What T31's sign-off read
========================

The complete sign-off run on T31 (threshold ECO variant) was stopped by the end of a session
after its ``lvs`` group, so ``drc``, ``mutants`` and ``levels`` were not read. Of the groups
that ran, all passed but these:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - slew, pins over 320 ps (func and shift alike)
     - 431, worst ``wire11418/A`` 1.026 ns
     - 128
     - 117
   * - port register clock arrival from the registers' mean (limit 44.4 ps)
     - 89.9 ps, 530 of 530 over
     - 70.8 ps
     - 61.1 ps

Setup and hold met at every mode and corner. The flow's threshold ECO had reported -31.4 ps of
setup with both corners loaded in one session; read one corner a session, as the sign-off
reads it, the same database gave +0.9 ps at SS and +0.6 ps of hold at FF. The flow's figures
with two corners loaded are therefore not taken as the design's in this record.

Slew: 145 unbuffered channel wires
==================================

The AXI, monitor and scan ports stand on the north edge, over the three channels nearest the
centre, and their logic is in the south band. Each port's wire ran the full 246 um down its
channel between a buffer in the strip above the engines and one at the band's top row,
because no cell could stand in between: the channels had no rows. Repair on the global routes
found them as long wires and added two buffers each, which the legalizer could only put at the
two ends again. Read from the routed database (``6_final.def`` and the final SPEF):

.. list-table::
   :header-rows: 1

   * - Layer of the 246 um run
     - Wires
     - Slew at the far end
   * - M3
     - 81
     - up to 1.03 ns (``net11418``: 8.17 kohm, 58.4 fF)
   * - M5
     - 29
     - up to 0.71 ns
   * - M7
     - 34
     - up to 0.68 ns

The global router had put the M3 runs in the engines' outer 1.08 um, which the engine's
abstract leaves open on M1 to M6 and which the channel's M3 adjustment did not cover. On the
global routes the worst of these read 496 ps; extracted, 1,026 ps. No wider or higher layer
brings 246 um under 320 ps, so the wires need repeaters along them.

The other pins over the limit were band nets of 40 to 90 um from weak drivers (SDFHx1 outputs,
INVx1), which met the limit on the global routes. Comparing the last global routes' SPEF with
the final one, net for net, the extracted capacitance was 1.1 times the global routes' at the
median and 1.4 times at the 90th percentile (resistance 0.95 times), and repair on the routes
only touched nets already over the limit.

Port clocks: aimed at the wrong mean
====================================

The sign-off measures each port register from the mean clock arrival of all the clock's
registers (midway between early and late at each corner, clock gates and macros left out), the
same mean that the SDC's port budgets count from. T31's port clock step aligned the port
registers to the latest group of port registers, a lone register behind a split clock leaf,
so the port registers sat within 14 ps of each other and about 74 ps after the registers'
mean. The leaf split itself put each run under a new buffer, a level deeper than its
neighbours, which is what made those groups late.

Fixes in T32
============

* Floorplan: each channel gets two windows of 18 repeater rows, at a third and two thirds of
  the engines' height, 0.6 um in from the engines, with a tap cell at both ends of each row.
  The top's M1 and M2 rails cover them and reach the M5 straps that already run down every
  channel. The channel blockages stop at the windows.
* Placement: each north port's channel wire gets a repeater (BUFx4) in each window of its
  channel, after the foot buffer, so the wire runs in three pieces of about 82 um.
* Global routing: the repair of the rule violations holds the nets to 230 ps, then restores
  the 320 ps limit, so that the extracted capacitance's 90th percentile stays under the limit.
* Tree: a long leaf is split by copies of its buffer on the same input net, so the registers
  keep their level; the port registers are aligned to the mean arrival of all the clock's
  registers. A gate's long leaf still gets a buffer for each run.
* The floorplan check allows cells in the channels only inside the repeater rows, and fails
  if a channel repeater stands outside them.

T32
===

T32 is ``make`` from the floorplan on the synthesized netlist of T31 (the RTL is unchanged),
six threads, 13 for detailed routing, on commit 121b56c's flow. Three starts were stopped at
placement or in the tree and restarted after a fix, each recorded here because each showed a
fault of the new steps:

* ``insert_buffer`` appends a number to the buffer's name, so the second repeater of each wire
  found no load and was not placed (145 of 290); the repeater is now found as its load's driver.
* Kept from the resizer (``set_dont_touch``), the repeaters stopped repair at placement
  (RSZ-3006, a buffer can't go in ahead of a kept one); they are no longer kept.
* The port step first hung late groups one level higher, through a delay buffer where the
  level above was early; the groups kept their arrivals (the delay came from their load) and
  the run ended with the port registers at -22.5 to +67.4 ps of the mean. The step now takes
  the tree buffers out from under a late group's tree pin.

With these, all 290 repeaters stand in the repeater rows (floorplan check, 650 cells in the
rows: 290 repeaters and 360 tap cells), and the flow read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - tree, after the port step
     - 
     - 
     - port registers -21.6 to +34.8 ps of the registers' mean (721.2 ps) at SS; 4,739 hold
       buffers (T31: 6,728)
   * - first global route
     - -14.3 (TNS -98.6)
     - -52.4, AXI outputs
     - no overflow, 954,482 um; 202 pins over 320 ps
   * - repair at 230 ps, own view
     - +1.5
     - +10.0
     - 501 nets repaired
   * - second global route
     - -5.6 (TNS -50.2)
     - -14.5, AXI outputs
     - no overflow, 963,082 um; 65 pins over 320 ps; port registers at -17 to +32 ps of the
       registers' mean at SS

These global-route figures have both corners loaded in one session, as the flow runs.

Detailed routing took 46 minutes at 13 threads to 0 violations. The routed top, read one
corner a session with the sign-off's functional SDC (T32 base):

.. list-table::
   :header-rows: 1

   * - Reading
     - T31 routed (as read)
     - T32 routed (as read)
   * - pins over 320 ps of slew at SS
     - 431
     - 91 (worst 441 ps, band nets from weak drivers)
   * - setup at SS
     - not read one corner at a time
     - -50.1 ps (TNS -178.2), ``s_axi_rresp[1]`` through two hold buffers and its channel wire
   * - hold at FF
     - -9.8 ps (two corners loaded)
     - +0.1 ps

A slew repair on the routed database (``eco_route.tcl``, variant ``eco_route``) was tried
on it: 124 nets over 280 ps repaired on the final extraction, 589 cells added, resized or
moved by the legalizer, 6,562 nets routed again through the incremental router (which did
not stop with GRT-0183 on these routes) and the detailed router (0 violations after its
iterations). Its first try stopped after ten minutes of detailed routing on a scan enable
without access beside a moved cell (DRT-1231), and its retry on ODB-0269; the second try freed
the nets of every cell within 1 um of a changed one. It made the top worse: 197 pins over the
limit at SS (worst 870 ps, at the resizer's wire buffers), setup -109.8 ps (TNS -2,454 ps) and
hold -10.1 ps at FF. The new routes were not read further; the stage is off by default
(``TOP_ROUTE_ECO = 0``), and the threshold ECO reads the routed top as before.

Sign-off of T32
===============

The threshold ECO on the routed top (208 cells faster, 9 slower, no cell moved, no wire
changed) read setup -2.1 ps and hold +0.6 ps in the flow. The complete ``signoff run
--record`` (twelve jobs, 34 minutes, on commit 9c65c04 with the pending list and the
``TOP_ROUTE_ECO`` default of the next commit) said **SIGNOFF FAIL**, 23 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What failed
   * - clocks
     - FAIL
     - clock-pin slew 62.8 ps at TT against 60 at 2 of 9,287 pins (worst
       ``u_distributor.in_data[231]``); the port register items pass at every corner
   * - drc, routing
     - FAIL
     - one M3 corner spacing at (339.72, 7.39) um between a clock net and ``net1414``
       (M3.S.6 in the deck); the detailed router had counted 0
   * - slack
     - open
     - setup -2.076 ps at SS in func, ``u_distributor.g_fanout[0].data_q[28]`` into engine 0's
       ``blk_data[28]``, 1 of 20,607 endpoints; hold met
   * - electrical
     - open
     - 91 pins over the slew limit at SS, 5 at TT, 4 at FF (worst 441 ps)
   * - mutants
     - open
     - 24 of 30, the same six survivors; the command again did not try them
   * - the other 23
     - PASS
     - among them LVS, IR, gate-level simulation, levels and goals (die area 156,191 um2)

The clock-pin slew most likely comes from the port clock step taking tree buffers out under
late port groups after the long leaves were split (not traced pin by pin); the corner spacing
is one spot. Both are pending rows now, with the slack and slew rows carrying T32's figures.

The project's own checks on T32's and E7 vt rebuilt's final netlists: cell shares pass (SLVT
18.03% of the lane, 99.26% of flops behind gates), flat utilization 53.6% passes, four-state
passes (1,974 cycles, 0 errors), flat timing fails (func setup -22.8 ps at SS on 3 endpoints,
hold -18.2 ps at FF on 103 endpoints in both modes). The scan shift through every chain of
the lane passes (14 chains, 91,639 flops, 2,178 s); power ratios, MBIST and lane IR were not
run on these netlists.

.. image:: top_t32_route.png
   :alt: T32 routed, placement density
