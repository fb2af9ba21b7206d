=================================
Top: global and detailed routing
=================================

Run T9 takes T8's placement and clock tree (RTL of commit ``ce0fddb``) through global and
detailed routing, the final report and the GDS, with the flow of commit ``5908281``: layers
assigned by resistance (``ENABLE_RESISTANCE_AWARE``), the clock tree's non-default rules
taken off before global routing (``pre_grt.tcl``), and no repair after it
(``post_grt.tcl`` only reports). Detailed routing ran at 13 threads.

Global routes
=============

Global routing took 18 minutes after 7 minutes of pin access, with no overflow after extra
iterations; 957,927 um of wire::

    M2   1538698   404644   26.30%   0 / 0 / 0
    M3   1842056   353822   19.21%   0 / 0 / 0
    M4   1431843   334787   23.38%   0 / 0 / 0
    M5   1323422    99025    7.48%   0 / 0 / 0
    M6    792596   201164   25.38%   0 / 0 / 0
    M7    904986    79519    8.79%   0 / 0 / 0
    Total 7833601 1472961   18.80%   0 / 0 / 0

The same settings with the tree's non-default rules kept had needed 35 minutes of overflow
iterations; the last overflow lay in the north band at x = 237 to 240 um, beside the clock
ports, among the double-spaced root nets of the tree and of axi_clk's balancing chain.

On the routes, in the routing session, the top reads setup -217.2 ps (TNS -18,058 ps) and
hold -52.8 ps, against -11.0 ps and no hold miss on placement parasitics. The comparison of
layer assignments that led here is in ``top_placement.rst`` ("T8 on its global routes").

Repair on the global routes
===========================

Three attempts to repair on the routes stopped with GRT-0183 (heap underflow during 3D maze
routing) in the incremental global router, each time on a net that the repair had just
buffered:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Where
     - Reached
     - Stopped on
   * - 1
     - ``post_grt.tcl`` in the routing stage, tree rules kept
     - ``repair_design``, 26,000 of 66,000 nets
     - ``net10763``
   * - 2
     - as 1, tree rules taken off
     - ``repair_design``, 30,000 of 66,000 nets
     - ``net10780``
   * - 3
     - a session of its own, from the routes saved by attempt 2
     - ``repair_design`` (636 buffers on 477 nets, 499 slew misses) and ``repair_timing``
       for setup, then hold repair on 1,012 endpoints
     - ``net12760``

In attempt 3, ``repair_design`` took setup from -217.2 to -339.7 ps, and setup repair then
reported -129.7 ps in its own estimate but -243.0 ps once the changed nets were routed
again. The drivers of ``net10763`` and ``net10780`` lay in the top's rows, not over an engine.
The cause inside the router is not known. The top was therefore routed in detail from the
unrepaired global routes, and its timing is left to repair on the routed database.
