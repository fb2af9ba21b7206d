=============================================
Congestion of the line of engines (T17, T18)
=============================================

The first global routes of the line of engines (T15 and T16, ``top_line.rst``) went into
the router's extra iterations and did not come out of them. These runs find the causes in
the congestion reports, fix them in the RTL and the floorplan, and route again. Both ran
on the routed engine E7 with its threshold ECO (``build/flow/views``), six threads, from
commit 91d93fb's flow (T17) and commit 3a4c17d's (T18).

Where T16 overflowed
====================

T16's report after five extra iterations lists 19,078 overflowing grid cells. By net name
(buffered nets excluded), the main ones are the engines' ``out_data`` buses (4,843), the DAC
codes (2,051), the rail maps' table entries (2,691), the collector's group inputs (948) and
the distributor's spine (752). Two layout causes lie behind them:

* The collector paired engines k and k + 3, which faced each other across the spine in two
  rows but stand 255 um apart in the line. All three group registers sat at x of 172 to
  355 um, so engine 0's and engine 5's buses ran 300 um along the band, and 576 wires
  crossed the band's middle.
* The shaper and DAC pins were spread over each half of the south edge (260 um each). The
  24 rail maps followed their DAC pins over 310 um of the band, and the arcsine table that
  every rail map reads (576 bits) and the collected beat ran with them.

Fix: the collector groups engines 2k and 2k + 1, with the same stages and latency; the
sample pins keep their order at 0.24 um about the centre; each engine gets its own copy of
the core reset's last stage (commit 91d93fb). The bench passes at 201 cycles of latency.

T17: the band, and the north band
=================================

T17 (die 527.9 x 292.7 um, the band of 38.88 um as in T16) placed and built its tree as
before: setup -0.03 ps and 7,100 hold buffers after the tree's repair, the top's
registers at 744 to 754 ps mean arrival at SS, the north band at 788 ps. Its first global
route went into the extra iterations again. After five of them:

.. list-table::
   :header-rows: 1

   * - Overflowing grid cells
     - T16
     - T17
   * - horizontal, in the south band
     - 4,927
     - 2,669
   * - horizontal, over the engines
     - 4,957
     - 551
   * - vertical, over the engines, at zero capacity
     - 9,129
     - 9,898

In the band the overflow fell to about a third (4,360 against 14,357, summed), and what is
left lies at x of 200 to 325 um, where the rail maps and the pin field meet. The vertical
overflow over the engines did not move. Every one of those cells has a capacity of zero,
and the nets on them are buffered wires between the north band (y of 288 to 290 um) and
the south band (y of 37 to 40 um), such as::

    net9844: wire1627/A@(217.512,290.25) wire9845/Y@(212.76,39.69)

The global router gives the top no track over an engine, M7 included, although the
engine's abstract obstructs only M1 to M6. On T17's tree database, global routing alone
reports 805,746 M7 resources with the engines in place and 3,775,866 with them taken out;
taking the implant layers out of the abstract's obstructions changed nothing. The 130 nets
between the north band and the south band can therefore cross only in the channels, and
they must reach them along a north band 2.7 um deep. T17 was stopped after 12 extra
iterations.

Fix: no north band (``TOP_NORTH_BAND = 0``). The AXI slave joins the south band, and the
150 north pins stand 50 to a channel, one M5 track apart, over the three channels nearest
the centre, so that their wires run straight down to the band. The height saved goes to
the south band (42.39 um) and the channels (3.456 um), within the outline goal: the die is
532.2 x 293.5 um (156,191 um\ :sup:`2`, aspect 1.81), 53.3% counted flat. The floorplan
check passes on T18's placement and fails on T17's, whose north pins stand over no
channel.

T18: no north band
==================

T18 placed on the new floorplan (commit 3a4c17d) and built its tree with the top's
registers at 667 to 675 ps mean arrival at SS (T17: 744 to 754 ps), setup -13.5 ps
(the AXI slave's monitor gate enable) and one hold path at -29.9 ps left after the tree's
repair (the drive loop's copy of the AXI reset), with 9 hold buffers where T17 took 7,100.
Its first global route went into the extra iterations once more, but the cells over the
engines came out of the overflow altogether:

.. list-table::
   :header-rows: 1

   * - Overflow (summed over the report's cells)
     - T17
     - T18
   * - after 5 extra iterations
     - 15,512
     - 3,503
   * - after 10
     - not read
     - 888
   * - after 15
     - not read
     - 620
   * - final (after 30 in T18), by layer
     - stopped at 12
     - 1,162: M2 470, M4 417, M6 163, M3 58, M5 31, M7 23

What is left lies in two columns of the band, x of 220 to 250 um and 290 to 300 um,
where engine 2's and engine 3's pins, the shaper and DAC pin fields, the distributor's
input registers and the rail maps meet. The nets named there are the engines'
``out_data`` (1,017), the distributor's spine (911), the rail maps' table entries and
sums, and the collector's group inputs. The router ended with GRT-0116.

T18b ran the same global route with at most 15 extra iterations and ``-allow_congestion``
(overflow 608: M4 319, M2 150, M6 86). The flow's own incremental route for power
recovery that follows takes no arguments from the configuration, and stopped on that
overflow with GRT-0116, so ``pre_grt.tcl`` now adds ``-allow_congestion`` to every global
route when ``TOP_GRT_ALLOW_CONGESTION`` is 1. T18c is T18b with that change.

.. figure:: top_line_t18.png
   :width: 100%

   T18 after the tree, placement density: the engines in one line, the north pins over the
   three central channels, and the south band below them with its cells gathered in the
   middle, under the two sample pin fields.

The picture shows where the overflow comes from: the placer gathers the band's cells in
its middle third, towards the pin fields and the rail maps, and leaves the band under
engines 0, 1, 4 and 5 nearly empty. The overflowing columns are the densest part of that
middle. Spreading the band's cells along its length (each engine's fan-out registers and
its collector group held under its own pins, or a lower placement density in the band) is
the next step; the sample pins at twice the pitch (T19) are a first, smaller one.

T19: sample pins at twice the pitch
===================================

T19 is T18 with the sample pins at 0.48 um (shaper 115 um, DAC 92 um of the edge), from
commit 6a4d145's flow with ``TOP_SOUTH_PIN_PITCH_UM = 0.48`` on the command line. After
the tree it read setup -33.8 ps (the AXI slave's command gate enable, from ``axi_phase``)
with 4,529 hold buffers. Its first global route ended the 15 extra iterations with far
less overflow than T18's, and the stage went on past the steps that had stopped T18b to
T18d:

.. list-table::
   :header-rows: 1

   * - Overflow
     - T18
     - T19
   * - after 5 extra iterations
     - 3,503
     - 2,493
   * - after 10
     - 888
     - 444
   * - after 15, by layer
     - 608: M4 319, M2 150, M6 86
     - 230: M4 127, M2 60, M6 39

On those routes, before any repair, setup reads -435.6 ps (TNS -24,530 ps, 289
endpoints) and hold -40.1 ps (22 endpoints), and 708 pins break the slew limit. The worst
setup endpoints are the coefficient write into engines 5, 4 and 3 (``coef_addr``,
``coef_data``, ``coef_we``), which one register drives across the whole band, and the
register file's ``arcsine_read`` registers. The slew misses are the north ports' wires,
which run 250 um down a channel where no buffer can stand, to the first buffer in the
band (up to 620 ps). The top's registers sit at 701 to 709 ps mean arrival at SS on the
routes. The repair round on those routes was running when the session ended, so its
result was not read.

T20: coefficient write copies, axi_phase south, rows above the engines
======================================================================

T20 (commit 1e492b3's flow, four threads) took the first three of the steps below
and spread the band at a placement density of 0.5. The floorplan check passes on its
placement (53.4% counted flat, 116 north port buffers in the rows above the engines).
After the tree, setup repair ended at +0.1 ps and hold repair at +10.0 ps, with 5,829
hold buffers over 3,257 endpoints (the collector's group registers took 871 and the
input registers 518).

Its first global route cleared the band: 360 overflowing cells after 5 extra
iterations, against T19's 2,466. The rest of its 4,360 came from nine nets, 424
overflowing cells each, that ran straight over engines 2 and 3:

.. code-block:: text

   net90    input91/Y (BUFx3, 230.2, 291.1)  ->  g_engine[2].u_engine/scan_in[0]
   net92    input93/Y (BUFx3, 318.8, 291.1)  ->  g_engine[3].u_engine/scan_in[0]
   net8957  wire8958/Y (BUFx16f, 229.1, 44.3) -> wire2979/A (228.7, 290.8)

The placer had left these north port buffers in the rows above the middle of an
engine, halfway between the pin over the channel and the cells in the band, and the
repair buffers of the long wires followed the straight line between them. With no track over
the engine, the router ran those wires over it anyway. The route was stopped after 9
extra iterations. T21 stands each north port buffer at its pin's x, over the channel,
before repair (``top_place_north_buffers`` in ``flow/cdpd_top/bands.tcl``).

T21: the north port buffers over their pins
============================================

T21 is T20 with each north port buffer moved to its pin's x after global placement
(``top_place_north_buffers``), from commit 3f234e4's flow at four threads. The floorplan
check passes on its placement. Its first global route took 19 minutes and ended with an
overflow of 4, the first route of this outline to come out nearly clean:

.. list-table::
   :header-rows: 1

   * - Overflow
     - T19
     - T21
   * - after 5 extra iterations
     - 2,493
     - 442
   * - after 10
     - 444
     - 30
   * - after 15
     - 230
     - 7
   * - final, by layer
     - 230: M4 127, M2 60, M6 39
     - 4: M4 3, M2 1

On those routes, before repair, setup read -366.9 ps (TNS -18,498 ps, 327 endpoints),
hold -57.9 ps (501 endpoints), and 994 pins broke the slew limit. The repair round
stopped at its first net with a floating-point exception (``Signal 8``) in the detailed
placer's ``dpl::Opendp::pointOffMacro``, which the resizer calls to legalize each buffer
that it adds on the global routes. The engine abstract has no site, which the detailed
placer divides by (T22c met the same stop). No repaired figures exist.

The causes read from the reports:

* The slew misses are the far ends of the north ports' channel wires, up to 828 ps.
  The router put them on M3 (36 ohm/um), where 250 um gives about 170 ps of RC delay
  (307 ps on ``s_axi_rdata[16]``). On M5 or M7 (19 and 13 ohm/um) the same wire stays
  within the limit, and no buffer can stand in a channel.
* The worst setup paths are the register file's arcsine read-back
  (``u_regs.arcsine_select`` to ``u_regs.arcsine_read``, -366.9 ps), whose select fans
  out through three buffers of 10 loads at 294 ps of slew over the tables spread along
  the band, and whose launch register is clocked 96 ps after its capture register.
  Rail pair 8's segment registers (-279.2 ps) and the collector's spine gate enable
  (-247.6 ps) follow.

T22a to T22e: repair on the global routes
==========================================

These runs start from T21's tree with M3 taken out of the channels at global routing
(``TOP_CHANNEL_M3_ADJUSTMENT``). Their first routes end with an overflow of 4, as T21's,
and read setup -419.4 ps and hold -21.9 ps before repair, with 906 pins over the slew
limit. Each stop below named the next fix:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - Stop
   * - T22a
     - rule misses net by net on placement parasitics (373 nets), then setup repair on
       the routes, incremental router closed
     - ``Signal 11`` in ``grt::GlobalRouter::addDirtyNet`` under setup repair: the
       resizer routes its changed nets through the incremental router
   * - T22b
     - whole-design rule repair, incremental router closed
     - stopped by hand, since its setup repair would meet T22a's stop
   * - T22c
     - rule misses net by net, incremental router open
     - ``Signal 8`` in ``pointOffMacro``, as T21
   * - T22d
     - whole-design rule repair, incremental router open
     - stopped by hand for T22c's cause
   * - T22e
     - as T22c, with the engine abstract given the core site
     - stopped by hand, to run T24 in its place

The slew misses did not move with M3 out of the channels: the worst (857 ps) were on
nets from repair buffers that the placement's repair had put in the rows above and
below an engine, on the straight line between a north port buffer over its channel and
its cells in the band, so that the route's detour down the channel made them about 350
um long. T24 gives each north port a second buffer at the foot of its channel, so that
the net between the two runs straight down it.

T24: a buffer at each channel's foot
=====================================

T24 (commit 867554c's flow) gives each north port a second buffer in the band's top rows
under its channel, so that the net between the two runs straight down the channel, and
names BUFx2 for the port buffers (``buffer_ports`` had taken the barred HB3xp67). Its
floorplan check passes (53.4% flat). After the tree setup repair ended at +0.1 ps, with
6,185 hold buffers. Its first global route ended with an overflow of 30 (M4 17, M2 9),
and read setup -460.1 ps, hold -47.2 ps and 919 pins over the slew limit. The long
channel nets are gone from the slew misses: 617 of them are now synthesized gates in the
band, the arcsine read-back's select fan-out and the rail maps' table reads among them,
which repair on the routes would size.

Its repair stopped with SIGFPE in ``pointOffMacro`` again, with the engine abstract given
the core site, from ``Resizer::replaceCell`` under ``repairDriverSlew``. T24b runs the
same routes with one whole legalization ahead of repair, so that the detailed placer
builds its grid before the resizer asks it to place single cells. The legalization moved
nothing, and repair then ran for over an hour without a line of output until the session
ended, which stopped it; its log ends at "Repair on the global routes: round 1 of 1".

The tree behind these runs spreads the registers' late arrivals at SS from 644 to 789 ps
(T21, mean 678 ps). The latest are small leaf clusters of ungated registers spread over up
to 130 um of the band (``clknet_leaf_27_clk_regs``: pair 2's stage valids, a trim load and
the core reset's first stages), and the register file's and drive loop's registers at
757 ps. Two clock tree trials did not move it: ``-balance_levels`` is obsolete in this
OpenROAD (CTS-0132, T23), and clustering the gates and engines 8 at a time within 40 um
left the same spread with 5,948 hold buffers (T23b).

T25: repair on the routes' parasitics read back as SPEF
=======================================================

T25 takes T24's tree (its files up to the tree, copied) and repairs on the first global
routes in a new way (``TOP_GRT_REPAIR_PARASITICS = spef``, ``post_grt.tcl``). Every repair so
far had stopped inside the resizer on the routes' own parasitics: the resizer legalizes each
cell that it changes through the detailed placer (SIGFPE in ``pointOffMacro``, T21 to T24) and
marks its nets for the incremental router (SIGSEGV in ``addDirtyNet``, T22a). T25 writes the
first routes' parasitics out as SPEF (``estimate_parasitics -global_routing -spef_file``, one
file a corner; ``write_spef`` writes only extracted parasitics and stopped the first attempt,
T25's log ``top-t25-try1``), puts the resizer on placement estimates and reads the SPEF over
them. Nets that repair leaves alone keep the routes' values; the nets that it adds or
changes are estimated from placement; the cells are legalized together, and the whole
design is routed again.

The resizer did not stop. Read back, the SPEF gave setup -330.5 ps and hold -35.5 ps, against
-338.5 and -36.4 ps on the routes themselves. Repair mended 348 of the nets over the slew or
capacitance limit (905 pins before, 10 after), resized 261 cells, inserted 3 buffers and 600
hold buffers, and read setup +0.2 ps and hold +10.0 ps in its own view. Routed again (overflow
25, as 27 before), the same top read setup -317.0 ps (220 endpoints), hold -21.2 ps (78) and
377 pins over the limits, TNS -9,662 ps from -17,810. The repair had mended nothing on the
worst paths: each cell that it resizes takes its nets back to the placement estimate, which
is optimistic on these routes, so a path reads as met once touched. On the arcsine read-back
the two BUFx3 that drive the select's fan-out kept 260 and 170 ps of delay.

``scripts/spef_compare.py`` compared, net by net, the placement estimate of T25's netlist
with its first routes' SPEF. The routes carry more than the estimate on every class but the
longest nets:

.. list-table::
   :header-rows: 1

   * - Nets (estimated capacitance)
     - Nets
     - Routes' capacitance / estimate, median
     - Routes' resistance / estimate, median
   * - signal, under 5 fF
     - 56,976
     - 1.53
     - 2.40
   * - signal, 5 to 10 fF
     - 2,375
     - 1.30
     - 1.60
   * - signal, 10 to 20 fF
     - 3,414
     - 1.38
     - 1.15
   * - signal, 20 to 40 fF
     - 171
     - 1.31
     - 1.19
   * - signal, 40 fF and over
     - 204
     - 0.99
     - 1.12
   * - clock, under 5 fF
     - 1,256
     - 1.31
     - 1.85
   * - clock, 5 to 10 fF
     - 170
     - 1.22
     - 1.25
   * - clock, 10 to 20 fF
     - 49
     - 1.41
     - 1.09
   * - clock, 20 to 40 fF
     - 13
     - 1.25
     - 0.97

The top's estimates per micron are therefore raised from placement on
(``WIRE_RC_SIGNAL``, ``WIRE_RC_CLOCK``): signals 1.2 times the platform's resistance and 1.35
times its capacitance, the clock 1.1 and 1.3 times M5's. Short nets carry more again, from
pin access and vias, which a per-micron value does not model. T27 runs with them.

T26: the split arcsine read, and one spot where every table read met
=====================================================================

T26 is the whole top again from synthesis on commit 28c17d5's RTL, whose register file reads
each arcsine table beside it (the read-back that T24 missed by 460.1 ps), on the views of
E7 vt and with repair on the routes read back as SPEF. The arcsine read-back left the worst
paths. The placer then put both tables together in the band's middle (x 208 to 283 um, where
T24 had them 120 um apart), and all 24 rail maps' 16:1 segment reads gathered around them:
the region from x 250 to 300 um held 7,027 synthesized cells against T24's 4,499. The first
global route overflowed by 5,768 (M4 2,525, M2 1,849, M6 1,182), almost all of it there, 705
of it in gcells with no capacity left, and read setup -517.2 ps and hold -82.9 ps. Repair
read back -511.0 ps, and the new routes -237.8 ps and -30.0 ps with an overflow of 6,338.
The worst path was the collector's spine gate enable from ``group_valid[1]``, whose leaf of
the ungated tree is driven through a branch buffer 140 um east of it and back (the tree's
branch at x 339 um feeds a repair buffer at x 261 um and the leaf at x 198 um), and which
arrived 925 ps into the tree against a mean of 774 ps.

Its detailed route was started and stopped within minutes, since it would have entered
with an overflow of 6,338. The tables are now kept in three copies along the band, each
beside the rail maps of four pairs (commit 546d49a).

T27 (T26's global placement with the calibrated wire estimates below) was stopped in its
tree's setup repair, then at -197.9 ps on the raised estimates, once T26's overflow was
understood, since it carried the same placement.

T28: three table copies and calibrated wire estimates
=====================================================

T28 is the whole top from synthesis on commit 546d49a's RTL (three table copies; top area
7,120 um2 synthesized), with the wire estimates calibrated on T25's routes from placement on
(``WIRE_RC_SIGNAL = 0.0388 0.234``, ``WIRE_RC_CLOCK = 0.0212 0.223``) and two rounds of repair
on the routes read back as SPEF (``TOP_GRT_REPAIR_ROUNDS = 2``), six threads. Its floorplan
check passes at 53.7% counted flat.

On the raised estimates the placement's repair did more, and the tree's setup repair ended at
-102.6 ps (18 endpoints) with 4,825 hold buffers. Every global route of T28 ended with **no
overflow**, the first of the line of engines to do so:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Pins over slew or capacitance
     - Overflow
   * - first
     - -26.6 (25 endpoints)
     - -109.2
     - -15.3 (131 endpoints)
     - 260
     - 0
   * - after round 1 (155 nets mended, 562 hold buffers; the repair's view +0.1 and +10.0)
     - -8.9
     - -82.2
     - -5.6
     - not read
     - 0
   * - after round 2 (90 nets mended, 119 hold buffers; the repair's view +3.0 and +10.0)
     - -8.4 (23 endpoints, rail map product registers)
     - -78.6
     - -6.7 (1 endpoint, a collector group register)
     - 103
     - 0

The routes now agree with the estimates: the tree's late arrivals read 630 to 752 ps on the
first routes against 655 to 775 ps on placement, where T26's grew by 70 ps on average and up
to 160 ps. The registers' late arrivals still spread by about 118 ps in each third of the band.

T28's routes are the first to meet the rule for detailed routing (no overflow, timing nearly
met). Its detailed route was not started in this session: at about 100 minutes it would have
run past the session's six hours.

Next steps found here
=====================

* Route T28 (``build/cdpd_top/results/asap7/cdpd_top/t28/5_1_grt.odb``) at a fixed thread
  count, then its complete sign-off; mend the last few picoseconds by an ECO on the routed
  database.
* The tree: the ungated registers' branches still detour (T26's leaf at x 198 um driven from
  x 339 um), and the spread within each third of the band is about 118 ps, with 4,825 hold
  buffers. An own trunk along the band with taps per segment is the structural fix.
