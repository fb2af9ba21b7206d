======================================================
Top: sizing ECO on the routed T32, and the tree of T33
======================================================

T32's sign-off (``runs/top_channel_repeaters.rst``) failed on 91 pins over the slew limit at
SS, on the clock-pin slew at TT at two shaper input registers (62.8 ps against 60), and on one
M3 corner spacing, with setup -2.076 ps on one engine input. This record holds the routed ECO
that repairs them on T32 and T33, a rebuild of the tree that removes the clock-pin cause.

What the routed T32 had
=======================

Read one corner a session on T32's threshold ECO database with the flow's SDC (OpenROAD, the
extraction of the final report):

- The 91 slew pins sit on 40-odd nets. Most are driven by weak cells over the band: INVx1 in
  the rail maps driving five loads along 35 to 40 um of one row (up to 437 ps), SDFHx1
  outputs driving 55 um (up to 441 ps), the distributor's INVx2 drivers of the engines'
  coefficient ports, and a BUFx3 driving ten loads over 90 um. Most of them were within the
  limit on the first global routes; the whole-design route after the repair lengthened them
  (65 pins over on T32's last global routes, whose repair had held 501 nets to 230 ps).
- The clock pins over 60 ps at TT are on ``clkbuf_3_7_0_clk_regs``, a BUFx12 that the port
  step had given 22 shaper input registers spread over 37 x 33 um when it took the tree
  buffers out from under their late group, with one of the tree builder's dummy loads 45 um
  away (73.3 ps at SS, 62.8 at TT at the worst pin). The leaf split, which ran before the port
  step and cut leaves along x alone, did not see it.

The ECO (``flow/cdpd_top/eco_route.tcl``, variant ``eco_route``)
================================================================

On the extracted wires of the routed top, at SS:

1. Each net over 260 ps (``TOP_ECO_SLEW_LIMIT_PS``) gets its driver sized up within its
   family at its threshold voltage, smallest first, until the net's pins are within the limit;
   rounds follow for the nets that a larger input loads. The wire stays as it is, so the
   extraction holds for the sized net. The resizer's own repair of each net, tried on T32 in
   the previous form of this stage, buffered the long nets and made the top worse (197 pins
   over, up to 870 ps).
2. The nets still over 300 ps (``TOP_ECO_SPLIT_SLEW_PS``) are slew from wire: their loads
   beyond the median distance from the driver go to a BUFx6f halfway to their middle, and a
   net with one load (an engine output's wire to the collector) gets one halfway to it.
3. The clock leaves with more than 62 ps at a clock pin at SS (``TOP_ECO_CLOCK_SLEW_PS``; the
   worst pin read 73.3 ps at SS where it read 62.8 ps at TT) are cut into boxes of at most 40
   um a side, each further box on a copy of the leaf's buffer on the same input net, and the
   dummy loads of the cut leaves are taken off.
4. The cells are legalized, the router's pin access runs alone, and every cell with a pin
   without access gets a site of padding and is legalized again; the nets of the changed
   cells and of every cell within 1 um of them, and ``TOP_ECO_FREE_NETS`` (T32's net1414, in
   the M3 corner spacing that the detailed router did not count), are routed again through the
   incremental global router and the detailed router.

The threshold ECO (``eco_vt``) then reads the result as before.

Its reading before routing, on T32 (dry run, ``ECO_DRY = 1``): 223 nets over 260 ps, 178
drivers sized in two rounds (for example INVx1 to INVx2 in the rail maps, 437.6 to 241.0 ps;
SDFHx1 outputs to larger scan flops; INVx2 to INVx3 to INVx13 on the coefficient ports), 6 pins
over 320 ps left on the extracted wires, four nets split, ten clock leaves cut with 18 buffer
copies.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - 1
     - 885 cells added, resized or moved, 9,088 nets to route again; the detailed router
       stopped after ten minutes with DRT-1231 (no access point) on the scan enable of
       ``u_distributor.g_fanout[2].data_q[112]``, and the incremental global route of the
       retry stopped with ODB-0269 (a marker file it could not open).
   * - 2
     - The retry routed the pin's net on its stored guides instead, without the incremental
       router; the second detailed route in the same session went on from the first one's
       state (36,734 violations at its start) and stayed at 36,736 violations from its sixth
       to its seventeenth iteration. Stopped.
   * - 3
     - Pin access runs alone before routing, and cells with a pin without access are padded
       and legalized again (see step 4). The step alone found every pin accessible in its
       first round, and the detailed route passed its first iteration without DRT-1231 (why
       the first attempt stopped was not traced). 885 cells added, resized or moved, 9,088 nets
       routed again; the detailed router (13 threads) went from 36,748 violations after its
       first iteration to 0, in 55 minutes (3,303 s, 24.1 GB at its peak), 896,410 um of wire.

The script's last command ran on a file edited while it ran (a comment above the pin access
step): the interpreter reads the script in pieces, the write of the database completed, and
the next piece read from the edited file stopped it with an unknown command. The database had
been written whole, and the stage was taken up from it (``make`` saw it newer than its inputs).

The routed ECO, read one corner a session with the flow's SDC (its final report's extraction):

.. list-table::
   :header-rows: 1

   * - Reading
     - T32 routed
     - T32 ECO routed
     - T32 ECO after the threshold ECO
   * - setup at SS
     - -50.1 ps (AXI output)
     - -89.3 ps (``s_axi_rresp[1]``), TNS -445.4 ps
     - -8.5 ps (``u_regs.drop_count[15]``), TNS -89.8 ps
   * - hold at FF
     - +0.1 ps
     - -5.5 ps
     - -5.5 ps (``u_regs.arcsine_read_i[15]`` scan input, a few top registers)
   * - pins over the slew limit, SS / TT / FF
     - 91 / 5 / 4
     - 3 / 1 / 0
     - 3 / 1 / 0
   * - worst clock-pin slew at TT
     - 62.8 ps (two pins over 60)
     - 46.6 ps
     - 46.6 ps
   * - port registers from the registers' mean, SS / TT / FF
     - -21.6 to +34.8 ps at SS (flow)
     - not read
     - -19.9 to +30.5 / -16.4 to +27.3 / -14.7 to +25.7 ps

The three nets left over the slew limit are 90 to 112 um long and their slew comes from the
wire: the collector's ``group_data_in[99]`` (an OR2x6, 51 ps at its output, 335.5 ps at its
load), a collector register's output (SDFHx4, sized by the ECO, 333.0 ps) and engine 3's
``out_data[6]`` to the collector (321.7 ps). On the extracted wires before the ECO's route they
were under the 300 ps at which the ECO splits a net, and the new route lengthened them. The
threshold ECO took setup from -89.3 to -8.5 ps (167 cells faster) and then found no faster
twin on the drop counter's paths; its hold swaps (19 cells slower) left -5.5 ps.

T33: the tree with the leaves cut after the port step
=====================================================

T33 is T32's placement with the tree step again (``TOP_CLOCK_LEAF_MODE = box``): leaves are
cut into boxes of 40 um a side, the cut leaves lose their dummy loads, and the leaves are cut
again after the port step. Its first start cut the second time along x alone with the dummy
loads kept, and the port registers' clock pins read up to 107.9 ps of slew at SS in the flow's
estimate; it was stopped at global routing. The second start:

.. list-table::
   :header-rows: 1

   * - Reading
     - T32
     - T33
   * - leaves cut after the tree, buffers added
     - 50, 49
     - 50, 87
   * - leaves cut after the port step, buffers added
     - none
     - 19, 31
   * - port registers from the registers' mean at SS (flow, placement estimates)
     - -21.6 to +34.8 ps
     - -26.1 to +30.5 ps
   * - worst port register clock-pin slew at SS (flow)
     - 79.5 ps
     - 43.7 ps
   * - hold buffers from the tree's repair
     - 4,739
     - 4,611
   * - first global routes, setup / hold (flow, two corners)
     - -14.3 / -52.4 ps
     - -15.5 / -45.8 ps
   * - after one round of repair and a whole new route
     - -5.6 / -14.5 ps, no overflow, 963,082 um, 65 slew pins
     - -9.6 / -18.4 ps, no overflow, 961,814 um, 58 slew pins

T33 was not routed in detail in this work: two detailed routes of about 20 GB each did not fit
beside each other, and the ECO on T32 came first.

Sign-off of T32 ECO
===================

The complete ``signoff run signoff/cdpd_top.toml -j 12 --record`` on commit b09ca4e, with the
pending list of the next commit (the rows for the clock-pin slew, the routing rule and the DRC
taken out before the run, the slack and slew rows with the flow's readings), took 38 minutes
and said **SIGNOFF OPEN**, 26 checks passed (T32: SIGNOFF FAIL, 23 passed):

.. list-table::
   :header-rows: 1

   * - Check
     - T32
     - T32 ECO
   * - clocks
     - FAIL: clock-pin slew 62.8 ps at TT at 2 pins
     - PASS: clock-pin slew at most 46.6 ps at TT; port registers within 30.2 ps (SS), 27.1 ps
       (TT) and 25.5 ps (FF) of the registers' mean, against 44.4 ps
   * - drc
     - FAIL: one M3.S.6 corner spacing at (339.72, 7.39) um
     - PASS: 258 rules
   * - routing
     - FAIL: the same corner spacing (a clock net and net1414)
     - PASS: 0 opens of 65,798 nets, 0 violations, 0 shorts
   * - electrical
     - open: 91 pins over the slew limit at SS, 5 at TT, 4 at FF
     - open: 3 pins at SS (worst 335.5 ps), 1 at TT, none at FF
   * - slack
     - open: setup -2.076 ps at SS (1 endpoint), hold met
     - open: setup -8.538 ps at SS (21 endpoints, the drop counter), hold -5.466 ps at FF (13
       endpoints, a scan path in the register file), hold +0.5 ps at TT
   * - mutants
     - open: 24 of 30
     - open: 24 of 30 (unchanged)

LVS, IR (drop 0.37% in the flow's own reading), gate-level simulation, power (333.6 mW at
TT on the workload), the levels (the engine's report says PASS) and the goals (die 156,191
um2) pass. The cell area rose from 9,535.8 to 9,545.3 um2, the wire from 843,283 to 836,327 um.

.. image:: top_t32_eco_route.png
   :alt: T32 ECO, the routed top with its six engines over the south band

What is left and why
====================

The three slew pins and the hold misses need cells on the routed top again, and each round of
it is a detailed route of the whole top here (55 minutes, the router reworking all of it from
its first iteration). The split of wire-dominated nets at 300 ps on the extracted wires before
the route left three nets that the route took over the limit: a split at the sizing limit of
260 ps would have taken 60 nets in the dry run. The hold misses are on paths that the ECO's
route changed and that the threshold ECO could slow by no more than its swaps gave (19 cells).
T32 ECO's boundary paths read better at the top than flat timing reads them, since the
engine's views are late on its outputs and carry no on-chip variation on its inputs
(``runs/engine_views.rst``); the corrected views and the engine derates need the top's tree and
repair again, which is the next run.

The project's checks on T32 ECO
===============================

On the final netlists of T32 ECO (``eco_vt/6_final.v``) and E7 vt rebuilt, with their SPEF
where the check reads parasitics, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/cell_shares.py``
     - PASS: SLVT 18.03% of the lane (engine 18.88%, top 11.84%); 99.26% of flops behind a
       clock gate
   * - ``scripts/flat_utilization.py``
     - PASS: 53.6% counted flat (T32's floorplan, unchanged by the ECO)
   * - ``scripts/four_state_reset.py``
     - PASS: 1,974 cycles, 100 output beats, 103 AXI responses, 0 errors
   * - ``scripts/flat_timing.py`` (boundary nets stitched)
     - FAIL: func setup -19.3 ps at SS (24 endpoints, TNS -112.6 ps), hold -7.6 ps at FF in
       func and shift (134 endpoints, TNS -394.5 ps); shift setup and SS hold met
   * - ``scripts/power_ratios.py`` (TT, 1,309 s)
     - FAIL on the half-load ratio only: full load 417.67 mW of standard cells, half load
       283.51 mW (67.88%, limit 58%), idle 13.29 mW (3.18%, limit 15%), no SRAM enabled
       while idle
   * - ``scripts/lane_ir_drop.py``
     - PASS: 0.792% VDD and 0.820% VSS at 1.25 x full load (engine 0.450% and 0.428%, top
       0.342% and 0.391%)
   * - ``scripts/scan_shift.py --level cdpd_top`` (the lane, 2,293 s)
     - PASS: 14 chains, 91,639 flops, each matches its pattern after its length in cycles
   * - ``scripts/mbist_sim.py`` on E7 vt rebuilt
     - PASS in 392 cycles; with a planted stuck cell in each SRAM (coefficient stuck at 1,
       forward FFT stuck at 0, inverse FFT stuck at 1, address 42 bit 17) it fails as it
       should, ``bist_fail`` high with ``bist_done``
