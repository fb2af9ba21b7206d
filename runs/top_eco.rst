==========================
Top: repair on the routes
==========================

T9 was routed without repair after global routing, because every repair on the global routes
stopped in the incremental global router (GRT-0183, ``top_route.rst``). Runs T10a and T10b
repair T9's routed database instead and route it again: ``flow/cdpd_top/eco.tcl`` (the
target ``top-eco``, variant ``eco`` of the flow) reads T9's ``6_final.odb`` with the final
report's extraction (``6_final.spef``, one ``read_spef -corner`` for each corner), takes the
fillers out, runs the flow's ``repair_design`` and setup repair, and hold repair only where
``TOP_ECO_REPAIR_HOLD`` is 1, legalizes, takes the wires off every signal net and writes the
variant's ``4_cts.odb``, from which the flow's own global and detailed routing start. Both
runs were judged at global routing, and neither went on to detailed routing. Both used the
flow of commit ``c71b564`` with ``eco.tcl`` and its targets as they are now committed.

Placement estimates for the new nets under the SPEF stop ``repair_design`` (EST-0104), so
the nets that repair adds or changes are timed without wire until they are routed again; the
stage's own slack after repair is therefore not a forecast, and only the figures on the new
global routes count.

T10a: with hold repair
======================

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Changes
   * - as read (T9, extracted)
     - -427.6
     - -86,194.5
     - -191.5
     -
   * - ``repair_design``
     - not read
     - -46,736.6
     - -201.7
     - 824 slew misses; 227 buffers on 796 nets, 104 cells resized
   * - setup repair
     - -212.2
     - -12,162.9
     - not read
     - 728 endpoints; 1,258 cells resized (310 larger, 948 to a faster Vt), 125 pin swaps,
       9 clones, no buffer (RSZ-0062)
   * - hold repair
     - -211.8
     - not read
     - -86.8 (TNS -39,754 to -249)
     - 1,436 endpoints; BUFx2 cells went from 10,937 to 16,431, about 5,200 hold buffers
   * - detailed placement
     - not read
     - not read
     - not read
     - 69,957 cells, mean move 0.5 um, largest 70.4 um, HPWL +3%; 5,522 cells added in all

Global routing of T10a stopped with GRT-0116 after 30 overflow iterations: 6,432 overflows
(M2 2,479, M3 1,475, M4 885, M6 818, M5 570, M7 205), 1,215,858 um of wire on 71,040 nets,
where T9's routes had cleared. The overflow lay in the north band, at y = 275 to 325 um and
x = 200 to 350 um, under the band's pins. Where the new hold buffers stand was not mapped.

T10b: without hold repair
=========================

The same stage with ``TOP_ECO_REPAIR_HOLD`` = 0 (the committed default) added 236 cells and
reached -212.2 ps after setup repair, as T10a did. Its global routes had no overflow:
963,124 um of wire, 23.5 minutes, 3.4 GB. On the new routes, in the routing session:

.. list-table::
   :header-rows: 1

   * - Figure, global routes
     - T9
     - T10b
   * - Setup WNS at SS (ps)
     - -217.2
     - -270.0
   * - Setup TNS (ps)
     - -18,058
     - -19,171.4
   * - Hold WNS (ps)
     - -52.8
     - -73.3

T10b reads worse than T9 at global routing, so it was not routed in detail. The repair was
sized for T9's routed layers and lengths; global routing assigns the layers again, by
resistance, and takes new paths where cells moved. The likely cause, not traced net by net,
is that the nets that repair sized against their routed layers and lengths came back on
other ones. A repair that is routed again then has to be made against the routes that it
will get, or its nets must keep their wires.

Hold at FF on T9
================

An OpenSTA session on T9's sign-off parasitics at FF sorted the 1,123 hold misses by the
module of their endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Misses
     - Worst (ps)
     - Cause read on the worst paths
   * - ``g_engine[1]`` input pins
     - 255
     - -50.4 (sum -7.6 ns)
     - the hold that the engine's fast view asks at its input pins; not traced further
   * - ``g_engine[0]`` input pins
     - 252
     - -68.9 (sum -12.8 ns)
     - as above
   * - ``u_distributor``
     - 146
     - -38.7
     - input ports to the sample registers (in_valid)
   * - ``u_drive_loop``
     - 100
     - -122.8
     - ``axi_rst_q`` from axi_clk into core_clk registers, clock skew -186 ps
   * - ``u_regs``
     - 87
     - -191.5
     - the AXI slave's command gate enable (``u_cmd_gate``), launched on axi_clk about
       271 ps after the core_clk capture
   * - ``u_collector``
     - 54
     - not read
     - not read
   * - ``g_pair[*]``
     - 13 to 30 each
     -
     - configuration registers into the rail pairs, clock skew about -150 ps

The worst misses read as clock skew between the top's two clocks and between branches of
the tree; hold buffers can cover them only at the cost that T10a shows.

Next steps
==========

- Hold: balance axi_clk's branch to the AXI slave and the drive loop against core_clk's
  where they exchange data, and put the engines' input-side timing at the tree, before any
  buffer is added.
- Setup: the worst path (``u_distributor.swap_pending`` to the lock gate's enable through two
  long nets of 85 and 95 fF) needs a buffered or shortened route at placement, not after it.
- Repair on the global routes again, once GRT-0183's cause is found; or repair on the routed
  database with every layer kept, and route only the changed nets.
