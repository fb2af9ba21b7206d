=====================================
One line of engines (E7, T14 and T15)
=====================================

The outline of T9 (588.9 x 333.6 um, 196,277 um\ :sup:`2`) was 42.1% full counted flat,
because each engine sat at 53% of its own outline in two rows of three, and a spine and a
north band came on top. The specification's outline goal is at most 156,400 um\ :sup:`2`
at 53%. These runs compare two arrangements of six engines at about 60% inside each engine,
build the engine for the one chosen, and take the top to global routing on it.

Outline: two rows against one line
==================================

Both arrangements took E6's synthesized engine to its tree stage (``engine_variant.sh``,
six threads), and the top's T13 netlist to global placement on those views, at commit
4f3ab77's flow with the layout chosen by ``TOP_LAYOUT``.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine outline, core utilization
     - Top die
     - Aspect
     - Bands
     - Flat at the floorplan
   * - T14a, two rows of three (``rows``)
     - 178.7 x 118.7 um, 60%
     - 549.4 x 319.7 um, 175,667 um\ :sup:`2`
     - 1.72
     - south 35.4 um (the east half's rail maps), spine 27.0 um (wires), north 7.0 um
     - 47.3%
   * - T14b, one line (``line``)
     - 85.0 x 242.5 um, 62%
     - 536.5 x 280.8 um, 150,651 um\ :sup:`2` (4.4 um channels)
     - 1.91
     - south 27.0 um (wires; cells 25.6 um), north 2.7 um (ten rows)
     - 55.3%

Two rows miss the outline goal by 12% and the aspect ratio, because the spine's wiring
room and the north band both span the die. One line puts every engine pin on the south
band, so the band's wiring room is paid once, and the north band holds only the AXI slave.
The committed floorplan is the line, with channels of 7.78 um (18 x 0.432 um), which give a
die of 553.8 x 280.8 um (155,504 um\ :sup:`2`, aspect 1.97) at 53.6% counted flat
(``scripts/flat_utilization.py`` on E7's and T15's floorplans).

T14a's placement stopped in ``repair_design`` after 40 minutes at four threads, as T13's
had been slow there on two rows, and was ended to free the cores; it was not routed.

Engine E7
=========

E7 is the committed engine flow of commit 4f3ab77 on E6's synthesized netlist (the RTL of
c71b564, unchanged since), run by ``make engine-final`` at eight threads: the tall outline
(85.0 x 242.5 um, 62.1% at the floorplan), the SRAMs halfway up with M5 straps at 1.35 um
over them, 20% slew and capacitance margins, and the tree on SLVT BUFx12 with the 66 clock
gates swapped to SLVT x2 before the tree.

The tree on the tall outline, read with placement parasitics on the tree stage's database
(registers' clock pins, 13,734):

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow corner, mean
     - 10th to 90th percentile
     - Latest
     - Fast corner, mean
   * - E6, LVT BUFx12 and RVT x1 gates, 188.6 x 127.1 um
     - 433.8 ps
     - 416.1 to 461.1 ps
     - 500.3 ps
     - 219.9 ps
   * - The same settings on the tall outline (trial)
     - 461.5 ps (median)
     - 437.2 to 517.7 ps
     - 543.8 ps
     - not read
   * - E7, SLVT BUFx12 and SLVT x2 gates
     - 357.1 ps
     - 331.8 to 390.0 ps
     - 420.7 ps
     - 203.3 ps

On the trial tree the ingest port registers, behind their own gate under 14 balancing
buffers, were clocked 120 ps after the mean, and hold from the ``blk_data`` inputs missed by
58 ps with a hold margin of 20 ps, after 11,109 hold buffers (RSZ-0064). E7 repaired hold to
10 ps at the tree with 2,122 buffers, and 144 more on the global routes, with no miss left.
Its global routes have no overflow (531,861 um, M2 39.6% and M3 48.6% of their resources).
Detailed routing took 2 h 58 min at eight threads, on a machine shared with two top runs, and
ended with no violation, by pass::

    violations by pass   24579  4516  3488  225  21  2  1  1  0

It left 405,020 um of wire (M2 87,568, M3 189,745, M4 60,583, M5 58,737, M6 8,386) and
833,575 vias. The final report and the GDS followed. A make target started after them began
the floorplan and placement again, because git had rewritten the hook scripts' dates while
their contents stayed the same, and it was stopped in global placement: the routed database,
its extraction and its GDS (``6_final.*``) predate it and are intact, but the stage databases
from ``2_2_floorplan_macro`` to ``3_3_place_gp`` are now the restarted ones.

Placement of the line
=====================

T15 is the top's committed flow of commit d65e69a up to global routing, on E7's views at the
tree stage and the RTL with the AXI slave on the core clock (before commit ad87219): the line
of engines with 7.78 um channels, the band fences, the SLVT tree with SLVT gates, and one
round of repair on the global routes (below).

Its first attempt placed with timing (``GPL_TIMING_DRIVEN = 1``) and the south band unfenced,
so that the buffers that the placer adds, which join no fence, could stand among the band's
cells. The placer diverged after its first timing-driven iteration::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 440.570 um^2 (+5.83%)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum,and the HPWL has significantly worsened.

Unfenced, the band's cells were free over the whole core, and their overflow stayed near 0.94
while the north band's converged. The band was fenced again and the placement left without
timing, as before; timing is repaired after placement, after the tree and on the global
routes.

The first global route of the line
==================================

T14b, on the 27 um band, was still in the router's overflow iterations after 55 minutes and
15 iterations, and was stopped. T15 was stopped after 19 iterations and 95 minutes. The
router's congestion report after 15 iterations (``congestion-15.rpt``, its first 20,000
entries) places the overflow as follows:

.. list-table::
   :header-rows: 1

   * - Direction
     - In the south band
     - Over the engines
   * - Horizontal
     - 2,583 places, overflow 7,618
     - 7,417 places, overflow 14,715
   * - Vertical
     - 216 places, overflow 526
     - 9,784 places, overflow 15,720

Over the engines the top has only vertical M7, so a horizontal route there has no capacity at
all: the router pushes there what the band's horizontal tracks cannot hold. The nets named
most often are the engines' outputs to the collector (``out_data``, 8,707 times, and the
collector's ``group_data_in``, 1,226), the sample beats to the engines (``blk_data``,
2,884), the arcsine table's entries to the rail maps (``entry``, 2,782), the coefficient
write broadcast (``coef_data`` and ``coef_addr``, 1,657) and the distributor's bus (967). Each
engine has its own 240-bit beat bus and 192-bit output bus, 2,592 wires for six, and all of
them run along the band to one distributor and one collector. So the band is short of
horizontal tracks, which is the design review's finding 21 (``doc/design_review.rst``): the
band was sized for one engine's wires, but it carries six engines' buses toward its middle,
and the table's 576 bits under the rail maps.

T16 tests the review's first remedy, a taller band: 38.9 um with 2.6 um channels (die 527.8 x
292.7 um, 154,496 um\ :sup:`2`, aspect 1.80). Its placement with the router-based
routability mode diverged twice (GPL-0307, also with ``MAX_PLACE_STEP_COEF`` 1.03): that mode
estimates congestion over the whole die, where the engines leave the top only M7, and
inflated the band's cells by 39%. It was placed with ``GPL_ROUTABILITY_DRIVEN = 0``. T16's
first global route also entered the overflow iterations, so a taller band alone does not
remove the shortage. The next step is in the RTL: collect the engines' outputs and deal
their beats along the band, a register stage beside each engine, so that one lane-wide bus
runs the length of the band instead of six engine buses converging on its middle. The
latency bound leaves 39 cycles for such stages.

The trees of T15 and T16
========================

Both trees run on SLVT BUFx12 with the clock gates swapped to SLVT x2, on E7's views
(``4_clock_arrivals.rpt``, written by ``post_cts.tcl`` after the tree's repair, placement
parasitics; late arrivals at the slow corner, early ones at the fast corner):

.. list-table::
   :header-rows: 1

   * - Run
     - Engine clock pins
     - South band, west, centre, east thirds (mean)
     - North band (AXI slave)
     - Setup after the tree's repair
     - Hold buffers
   * - T13 (two rows, E6's views, LVT tree)
     - 678.0 ps (395.3 ps fast)
     - 1,219.3, 1,244.0, 1,240.0 ps
     - 1,235.2 ps; axi_clk 1,235.1 ps (635.2 ps fast against core's 667.2 ps)
     - +0.1 ps (hold stopped at -115.0 ps on ``axi_rst_q``, RSZ-0064)
     - 7,183
   * - T15
     - 338.2 ps (195.7 ps fast)
     - 796.8, 797.0, 799.8 ps (460.4, 459.7, 461.6 ps fast)
     - 827.7 ps (509.9 ps fast)
     - -121.6 ps, 139 endpoints (an engine's ``coef_data``)
     - 6,606
   * - T16
     - 282.7 ps (160.6 ps fast)
     - 730.5, 739.4, 725.1 ps (418.2, 422.7, 414.2 ps fast)
     - 778.7 ps (473.4 ps fast)
     - +0.1 ps
     - 2,775

The top's registers now sit 440 to 500 ps earlier than in T13, and the band's thirds within
14 ps of each other. The north band's branch crosses the engines and arrives 30 to 50 ps after
the band, which hold repair absorbs inside one clock. T16's taller band, placed without the
routability mode, met setup after the tree with less than half of T15's hold buffers.

E7's ECO
========

The engine's ECO (``eco.tcl``, threshold swaps on the routed database, no wire touched) ran on
E7 with the extracted parasitics of its final report, both corners loaded, from the flow SDC:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, worst
     - Hold, worst
   * - E7 as routed
     - -30.3 ps
     - -3.9 ps
   * - After one slew driver and 38 path cells swapped to SLVT (none kept back by the 15 ps hold guard)
     - +5.5 ps
     - -3.9 ps

Its first run with the hold guard stopped with a segmentation fault, because reading a pin's
hold slack releases the storage of the setup paths that the loop was still walking; the loop
now collects the paths' cell outputs first (commit ef46091). The hold miss of 3.9 ps at the
fast corner is E7's own, and the ECO, which swaps only toward faster cells, leaves it.

A sign-off run of E7's ECO database, ``signoff run signoff/cdpd_engine.toml --only
slack,clocks,electrical`` at six jobs (its folder ``build/signoff/e7-partial``), read:

.. code-block:: text

    FAIL  electrical   13 of 14 items passed, 305 s
            fail pending/*: nothing fails under the pending row cdpd_engine:electrical: remove the row
    FAIL  slack        34 of 36 items passed, 308 s
            fail hold/func/FF: -0.004477 ns (at least 0), blk_data[10] to u_ingest.beat_data[10]$_DFF_P_/D;
            5 of 27789 endpoints miss, by 0.01449 ns in all

Every electrical item passes, so the 20% slew margin at placement removed E6's one slew miss,
and its pending row went. Every setup item passes. Hold misses at the fast corner on five
input paths into the ingest port registers; the row ``cdpd_engine:slack`` lists it. The
clocks check then read::

    FAIL  clocks       9 of 10 items passed, 996 s
            fail port_skew/func/SS/core_clk: 0.051994 ns (at most 0.044444), abort_q$_SDFF_PN0_/CLK
            at 0.4139, mean 0.3619; 52 of 490 port registers over

so the tall engine's port registers spread 52.0 ps from their mean at the slow corner, against
44.4 ps allowed (``cdpd_engine:clocks``). The setup slack is +4.8 ps.

