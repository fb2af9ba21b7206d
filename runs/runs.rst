====
Runs
====

Each row is one run of a level's flow. Times are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 27 ps setup uncertainty, from placement parasitics with
ideal clocks unless the row says otherwise. Hold is at the fast corner. DRC is the
detailed router's count of violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - E1
     - engine
     - detailed placement
     - -88.2
     - -260,885
     - not read
     - not run
     - not run
     - 11,375 um\ :sup:`2` synthesized (76,094 cells), die 188.6 x 127.1 um
     - ``engine_first_pass.rst``
   * - E2
     - engine
     - detailed placement
     - -6.6
     - -6.6
     - -8.0
     - not run
     - not run
     - die 188.6 x 127.1 um
     - ``engine_first_pass.rst``
   * - E3
     - engine
     - detailed placement
     - -20.8
     - -20.8
     - -6.5
     - not run
     - not run
     - 11,250 um\ :sup:`2` synthesized (72,239 cells)
     - ``engine_first_pass.rst``
   * - T1
     - top
     - detailed placement, stand-in engine abstract
     - -737.9
     - -409,586
     - -8,877
     - not run
     - not run
     - die 367.2 x 245.4 um (stand-in engines)
     - ``top_first_placement.rst``
   * - E4
     - engine
     - detailed placement, CI flow on a clean checkout (SRAMs upright)
     - -23.2
     - -23.2
     - -9.6
     - not run
     - not run
     - 11,250 um\ :sup:`2` synthesized (72,239 cells), die 188.0 x 126.7 um
     - ``engine_first_pass.rst``
   * - E5
     - engine
     - GDS and timing views, commit f2d68ea (RTL of 31470c4), eight threads
     - -77.7 (sign-off, extracted)
     - 29 endpoints, -842 in all
     - -9.4 at FF (sign-off)
     - 0 (global route)
     - 0
     - 78,703 cells, 13,175 um\ :sup:`2`, die 188.0 x 126.7 um
     - ``engine_route.rst``
   * - T2
     - top
     - global placement and repair (stopped), provisional engine views, commit f2d68ea
     - -278.8
     - not read
     - not read
     - not run
     - not run
     - 51,715 cells synthesized
     - ``top_placement.rst``
   * - T3
     - top
     - detailed placement, then clock tree, commit 5854269
     - -255.6
     - -5,416
     - -8,875 (scan enable, flow SDC)
     - not run
     - not run
     - die 588.9 x 335.2 um
     - ``top_placement.rst``
   * - T4
     - top
     - detailed placement, compact north band, commit eb3a662
     - -183.6
     - -11,348
     - -8,755 (scan enable, flow SDC)
     - not run
     - not run
     - die 588.9 x 333.6 um
     - ``top_placement.rst``
   * - T5
     - top
     - detailed placement, arcsine write registers in the north band, commit 674dbb2
     - -163.5 (functional -124.5)
     - -1,213
     - 11.8
     - not run
     - not run
     - die 588.9 x 333.6 um
     - ``top_placement.rst``
   * - T6
     - top
     - detailed placement on the routed engine's views, own valid registers, commit 1bb4fd4
     - -109.9
     - -8,932
     - -0.7
     - not run
     - not run
     - die 588.9 x 333.6 um
     - ``top_placement.rst``
   * - T7
     - top
     - detailed placement, core reset copies and trim flag, commit 67d44d9
     - -8.8
     - -132
     - -0.1
     - not run
     - not run
     - die 588.9 x 333.6 um
     - ``top_placement.rst``
   * - T7, tree and global route
     - top
     - clock tree (-46.5 after repair), global route and the flow's repair_design (stopped), commit 67d44d9
     - -469 at global route after repair_design (a -71 read over ``read_guides`` had no wire parasitics and is void)
     - not read
     - +10.0 after the tree's repair
     - 0
     - not run
     - 4,513 hold buffers
     - ``top_placement.rst``
   * - T8
     - top
     - clock tree, a clock gate for each input sample, commit ce0fddb
     - -2.0 placed, +0.08 after the tree
     - -7.3 placed, 0 after the tree
     - +10.0 after the tree's repair
     - not run
     - not run
     - 4,095 hold buffers
     - ``top_placement.rst``
   * - T9
     - top
     - T8's tree routed by resistance without repair after global routing, then detailed route, final report and GDS, flow of commit 5908281, 13 threads for detailed routing
     - -217.2 at global route, -427.6 extracted (sign-off, func, SS)
     - -18,058 at global route; 829 endpoints, -82,490 in all (sign-off)
     - -52.8 at global route; -191.5 at FF (sign-off)
     - 0 (global route)
     - 0
     - 64,435 cells, 851,809 um of wire, die 588.9 x 333.6 um
     - ``top_route.rst``
   * - T10a
     - top
     - repair on T9's routed database (slew, setup and hold, ``eco.tcl``), then global route (stopped, GRT-0116), commit c71b564 with ``eco.tcl``
     - -211.8 after repair, new nets without wire (not a forecast)
     - not read
     - -86.8 after repair, as for setup
     - 6,432 (north band)
     - not run
     - 5,522 cells added, about 5,200 of them hold buffers
     - ``top_eco.rst``
   * - T10b
     - top
     - as T10a without hold repair, then global route; not routed in detail
     - -270.0 at global route (T9: -217.2)
     - -19,171 at global route
     - -73.3 at global route
     - 0
     - not run
     - 236 cells added, 963,124 um of global routes
     - ``top_eco.rst``
   * - E6
     - engine
     - rebuild of E5's flow on the RTL of c71b564 (new mapping, same function), GDS, ECO and timing views, eight threads
     - +13.7 (sign-off, extracted)
     - not read
     - +0.6 (sign-off)
     - 0 (global route)
     - 0
     - 72,832 cells synthesized, die 188.6 x 127.1 um
     - ``engine_route.rst``
   * - T11a
     - top
     - global route on E6's provisional views (tree stage), T9's repair settings, commit 670c2c6
     - -171.5 at global route
     - -11,766 (316 endpoints)
     - -78.3 at global route
     - 0
     - not run
     - 8,843 hold buffers at the tree
     - ``top_t11.rst``
   * - T11b
     - top
     - as T11a, repair_design with 20% slew and capacitance margins and again after the tree
     - -149.0 at global route
     - -9,618 (289 endpoints)
     - -159.1 at global route (the tree's hold repair stopped, RSZ-0064)
     - 0
     - not run
     - 6,974 hold buffers at the tree
     - ``top_t11.rst``
   * - T11c
     - top
     - T11a's tree, clock nets held to M4 to M7 at global routing (no effect)
     - -171.5 at global route
     - -11,766
     - -78.3
     - 0
     - not run
     - the same database as T11a
     - ``top_t11.rst``
   * - T12
     - top
     - as T11a on the RTL of commit 64d35f7 (free-running lock registers, swap index copy, arcsine write stage)
     - -165.5 at global route
     - -6,006 (224 endpoints)
     - -194.3 at global route (the tree's hold repair stopped, RSZ-0064)
     - 0
     - not run
     - 7,198 hold buffers at the tree
     - ``top_t11.rst``
   * - T13
     - top
     - as T12 with T11b's repair margins (the committed flow of 64d35f7)
     - -116.3 at global route
     - -5,341 (205 endpoints)
     - -187.7 at global route (the tree's hold repair stopped, RSZ-0064)
     - 0
     - not run
     - 7,183 hold buffers at the tree
     - ``top_t11.rst``
   * - T14a
     - top
     - global placement on two rows of three engines of 178.7 x 118.7 um at 60% (provisional views at their tree stage), the T13 netlist; stopped in ``repair_design`` after 40 minutes
     - not read
     - not read
     - not read
     - not run
     - not run
     - die 549.4 x 319.7 um, 175,667 um\ :sup:`2`, 47.3% flat
     - ``top_line.rst``
   * - T14b
     - top
     - one line of engines of 85.0 x 242.5 um at 62% (provisional views at their tree stage), the T13 netlist, tree and repair; stopped in the first global route after 15 overflow iterations (55 minutes)
     - -35.7 after the tree's repair
     - -78.5 (4 endpoints)
     - +10.0 after the tree's repair (7,615 hold buffers)
     - not read
     - not run
     - die 536.5 x 280.8 um, 150,651 um\ :sup:`2`, 55.3% flat
     - ``top_line.rst``
   * - E7
     - engine
     - the tall outline (85.0 x 242.5 um, 62%), SLVT tree and gates, commit 4f3ab77's flow on E6's netlist, eight threads, to GDS
     - -30.3 routed, +5.5 after the ECO (extracted, the flow SDC); -8.8 after the tree
     - not read
     - -3.9 routed and after the ECO; +1.6 after the tree (the fast corner alone; 2,122 hold buffers)
     - 0 (global route)
     - 0 (detailed route, 2 h 58 min at eight threads; 405,020 um of wire)
     - 62.1% at the floorplan
     - ``top_line.rst``
   * - T15
     - top
     - the line of engines (commit d65e69a's flow) on E7's views at the tree stage, the AXI slave on the core clock, SLVT tree and gates; the first attempt placed with timing and diverged (GPL-0307)
     - not read (stopped in the first global route)
     - not read
     - not read
     - 19 overflow iterations in 95 minutes, then stopped to free the cores for E7
     - not run
     - die 553.8 x 280.8 um, 155,504 um\ :sup:`2`, 53.6% flat; registers at 798 ps after the tree; setup -121.6 ps (139 endpoints, TNS -5,947 ps) and hold +10.0 ps with 6,606 hold buffers after the tree's repair
     - ``top_line.rst``
   * - T16
     - top
     - as T15 with a south band of 38.9 um and channels of 2.6 um, placed without the routability mode (it diverged twice, GPL-0307)
     - not read (first global route still in its overflow iterations)
     - not read
     - not read
     - over 9 overflow iterations
     - not run
     - die 527.8 x 292.7 um, 154,496 um\ :sup:`2`; registers at 731 ps after the tree; setup +0.1 ps and hold +10.0 ps with 2,775 hold buffers after the tree's repair
     - ``top_line.rst``
   * - T17
     - top
     - the collector's groups of neighbouring engines, a reset copy for each engine and the sample pins packed at 0.24 um (commit 91d93fb), on T16's outline, six threads
     - -0.03 after the tree's repair
     - not read
     - -0.0 with 7,100 hold buffers after the tree's repair
     - 15,512 after 5 extra iterations (T16: 19,078 cells); stopped after 12
     - not run
     - die 527.9 x 292.7 um; registers at 744 to 754 ps after the tree, the north band at 788 ps
     - ``top_congestion.rst``
   * - T18
     - top
     - no north band, the north pins over the three central channels, channels of 3.456 um and a south band of 42.39 um (commit 3a4c17d), six threads
     - -13.5 after the tree's repair
     - not read
     - -29.9 (one path) with 9 hold buffers after the tree's repair
     - 620 after 15 extra iterations, 1,162 after 30 (GRT-0116)
     - not run
     - die 532.2 x 293.5 um, 156,191 um\ :sup:`2`, 53.3% flat; registers at 667 to 675 ps after the tree
     - ``top_congestion.rst``
   * - T18b to T18d
     - top
     - T18's tree with 15 extra iterations allowed to end with overflow; the flow's later steps stopped (GRT-0116, then EST-0005 twice)
     - not read
     - not read
     - not read
     - 608 after 15 extra iterations
     - not run
     - as T18
     - ``top_congestion.rst``
   * - E7 route
     - engine
     - routed ECO on E7's threshold ECO: two clock balance buffers out, 73 input hold buffers, changed nets routed again (``eco_route.tcl``), eight threads
     - not read after routing
     - not read
     - every input path at 12 ps or more before routing
     - none in its global route
     - 4,638 after pass 0, 1,065 after pass 1, 933 at 40% of pass 2, then stopped (DRT-1231, then ODB-0269)
     - 73 cells added
     - ``engine_eco_route.rst``
   * - T18e
     - top
     - T18's tree again with the committed flow (commit 6a4d145) and a repair round after global routing
     - not read
     - not read
     - not read
     - 888 after 10 extra iterations, as T18; stopped to free the cores for T19
     - not run
     - as T18
     - ``top_congestion.rst``
   * - T19
     - top
     - T18 with the sample pins at 0.48 um (commit 6a4d145's flow), six threads
     - -435.6 on the first global routes, before repair (TNS -24,530 ps, 289 endpoints); -33.8 after the tree's repair
     - -24,530
     - -40.1 on the first global routes (22 endpoints), with 4,529 hold buffers from the tree's repair
     - 230 after 15 extra iterations (M4 127, M2 60, M6 39)
     - not run
     - die 532.2 x 293.5 um; 708 pins over the slew limit on the first routes; the repair round was ended by the session's stop
     - ``top_congestion.rst``
   * - T20
     - top
     - commit 1e492b3: coefficient write copies for each engine pair, ``axi_phase`` beside ``clk``, six rows above the engines for the north ports' buffers, placement density 0.5; first global route stopped after 9 extra iterations; four threads
     - +0.1 after the tree's setup repair
     - not read
     - +10.0 after the tree's hold repair (5,829 buffers)
     - 4,360 after 5 extra iterations: 360 in the band (T19: 2,466), the rest on nine nets that ran straight over engines 2 and 3 from buffers above their middles
     - not run
     - die 532.2 x 293.5 um, 53.4% flat (floorplan check passes)
     - ``top_congestion.rst``
   * - T21
     - top
     - T20 with the north port buffers stood over their pins (commit 3f234e4's flow); repair on the global routes stopped (SIGFPE in the resizer); four threads
     - -366.9 on the first global routes, before repair (327 endpoints); +0.1 after the tree's setup repair
     - -18,498
     - -57.9 on the first global routes (501 endpoints), with 5,598 hold buffers from the tree's repair
     - 442 after 5 extra iterations, 30 after 10, 4 at the end (M2 1, M4 3)
     - not run
     - 994 pins over the slew limit on the first routes, worst 828 ps at the far end of a north port's channel wire
     - ``top_congestion.rst``
   * - T22a
     - top
     - T21's tree, M3 out of the channels at global routing, rule misses repaired net by net on placement parasitics (commit 96cc027's flow), four threads; setup repair on the routes stopped (SIGSEGV in the resizer)
     - not read after repair
     - not read
     - not read
     - 468 after 5 extra iterations, 37 after 10, 2 after 15, 4 at the end (M4 2, M2 1, M6 1)
     - not run
     - 906 pins over the slew limit on the first routes; 373 nets repaired before the stop
     - ``top_congestion.rst``
   * - T22b
     - top
     - as T22a with the whole-design rule repair, three threads; stopped by hand in its first global route, since its setup repair would have met T22a's fault
     - not read
     - not read
     - not read
     - 468 after 5 extra iterations, 37 after 10
     - not run
     - as T21
     - ``top_congestion.rst``
   * - T23, T23b
     - top
     - T21's placement, clock tree only: with ``-balance_levels`` (T23), and with the gates and engines clustered 8 at a time within 40 um (T23b)
     - +0.1 and +0.2 after the tree's setup repair
     - not read
     - +10.0 with 5,598 and 5,948 hold buffers
     - not run
     - not run
     - registers' late arrivals 628 to 791 ps at SS (T21: 644 to 789); ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and left the tree as T21's
     - ``top_congestion.rst``
   * - T22c, T22d
     - top
     - T21's tree with the incremental router open around repair (commit b757190's flow), rule repair net by net (T22c) or whole-design (T22d); T22c stopped at its first repair (SIGFPE in the detailed placer's ``pointOffMacro``, on the engine abstract without a site), T22d stopped by hand for the same cause
     - -419.4 on the first global routes, before repair
     - not read
     - -21.9 on the first global routes
     - 4 at the end, as T22a
     - not run
     - as T22a
     - ``top_congestion.rst``
   * - E7 route 2
     - engine
     - routed ECO as E7 route, three blocked pins' nets freed ahead, the nets beside the new cells left in place; eight threads
     - not read
     - not read
     - not read
     - none in its global route
     - stopped after pass 0 (DRT-1231 on an ingest register's scan enable beside a new buffer), then ODB-0269 in the retry
     - 73 cells added
     - ``engine_eco_route.rst``
   * - E7 route 3
     - engine
     - routed ECO with the nets within a micron of the new cells freed and four blocked pins' nets freed ahead (commit f1a030f); complete sign-off on commit 8ad0f82's files; eight threads, 1 h 53 min of detailed routing, 30.2 GB
     - -119.1 at sign-off (func, SS), 8 of 27,789 endpoints, all ECO input paths
     - -377.2 at sign-off
     - met at every mode and corner at sign-off
     - none in its global route
     - 4,639 after pass 0, 0 after pass 6; sign-off drc, lvs and routing pass
     - 404,514 um of wire; port skew and every electrical item pass
     - ``engine_eco_route.rst``
   * - E7 vt
     - engine
     - threshold ECO on E7 route 3: the cells of the input paths within 40 ps of failing swapped to SLVT, hold buffers included, none under 20 ps of hold (variant ``eco_vt``, commit f289d26); complete sign-off with ``--record``
     - +15.9 at sign-off (every mode and corner)
     - 0
     - +4.3 at sign-off
     - none (no wire changed)
     - 0; sign-off drc, lvs and routing pass
     - 311 cells swapped, none moved; SIGNOFF PASS
     - ``engine_eco_route.rst``
   * - T24
     - top
     - T21 with a second buffer at the foot of each north port's channel and BUFx2 port buffers (commit 867554c's flow), M3 out of the channels; repair on the global routes stopped (SIGFPE in ``pointOffMacro``, the engine abstract given a site); four threads
     - -460.1 on the first global routes, before repair (312 endpoints); +0.1 after the tree's setup repair
     - -18,804
     - -47.2 on the first global routes (434 endpoints), with 6,185 hold buffers from the tree's repair
     - 673 after 5 extra iterations, 84 after 10, 36 after 15, 30 at the end (M4 17, M2 9, M6 3, M5 1)
     - not run
     - 919 pins over the slew limit on the first routes, 617 of them on synthesized gates in the band, 85 on placement repair buffers; floorplan check passes (53.4% flat)
     - ``top_congestion.rst``
   * - T24b
     - top
     - T24's tree, one whole legalization ahead of repair on the global routes (commit 73a6fc2's flow at the repair), four threads
     - -460.1 on the first global routes, as T24
     - not read
     - not read
     - as T24
     - not run
     - stopped by the session's end after over an hour in repair without a line of output; its log ends at "Repair on the global routes: round 1 of 1"
     - ``top_congestion.rst``
   * - T25
     - top
     - T24's tree, repair on the first routes' parasitics read back as SPEF with the resizer on placement estimates, then a whole new global route (``TOP_GRT_REPAIR_PARASITICS = spef``); six threads
     - -338.5 on the first routes; +0.2 in the repair's own view; -317.0 on the new routes (220 endpoints)
     - -17,811 on the first routes, -9,662 on the new
     - -36.4 on the first routes, -21.2 on the new (78 endpoints), with 600 more hold buffers
     - 27 on the first routes, 25 on the new
     - not run
     - 905 pins over the slew or capacitance limit before repair, 10 in its view, 377 on the new routes
     - ``top_congestion.rst``
   * - T26
     - top
     - whole top from synthesis on commit 28c17d5's RTL (arcsine read beside each table), E7 vt's views, one round of repair on the routes read back as SPEF; six threads at global routing; detailed route stopped within minutes
     - -517.2 on the first routes, -237.8 on the new routes
     - -15,063 on the first routes, -5,081 on the new
     - -82.9 on the first routes, -30.0 on the new, with 2,364 hold buffers from the tree's repair
     - 5,768 on the first routes, 6,338 on the new, in the band's middle around both arcsine tables
     - not run
     - 1,029 pins over the slew or capacitance limit on the first routes, 464 on the new
     - ``top_congestion.rst``
   * - T27
     - top
     - T26's global placement with the calibrated wire estimates; stopped in the tree's setup repair
     - -197.9 in the tree's repair when stopped
     - not read
     - not read
     - not run
     - not run
     - stopped, since it carried T26's placement
     - ``top_congestion.rst``
   * - T28
     - top
     - whole top from synthesis on commit 546d49a's RTL (three arcsine table copies), calibrated wire estimates, two rounds of repair on the routes read back as SPEF; six threads; not yet detail-routed
     - -26.6 on the first routes, -8.9 after round 1, -8.4 after round 2 (23 endpoints); -102.6 after the tree's repair
     - -109.2, -82.2, -78.6
     - -15.3, -5.6, -6.7 (1 endpoint), with 4,825 hold buffers from the tree's repair and 681 from the two rounds
     - 0 on every global route
     - not run
     - 260 pins over the limits on the first routes, 103 at the end; floorplan check passes (53.7% flat)
     - ``top_congestion.rst``
   * - T29
     - top
     - probe: commit 0c84105's flow and RTL on provisional engine views (the rebuilt engine's global route), five threads; first global route, stopped in the first round of repair
     - -14.2 on the first routes, +0.8 in the repair's own view after round 1
     - not read
     - -14.8 on the first routes, with 4,661 hold buffers from the tree's repair
     - 0 after 15 extra iterations
     - not run
     - port registers -40.3 to +44.0 ps around their mean at SS after the tree
     - ``top_port_clock.rst``
   * - T30
     - top
     - probe: T29 on commit ff276f4's RTL (shaper inputs on the free clock) with the port clock step's first version; first global route, stopped in the first round of repair
     - -10.0 on the first routes, +2.6 in the repair's own view after round 1
     - -62.8
     - -18.1 on the first routes, with 5,970 hold buffers from the tree's repair
     - 0 after 15 extra iterations
     - not run
     - port registers -10.4 to +20.6 ps at SS and -7.8 to +18.7 ps at FF after the tree's repair
     - ``top_port_clock.rst``
   * - E7 vt rebuilt
     - engine
     - ``make engine-handoff`` from the committed files on a new machine (commit 7d9e372, engine files of f289d26), eight threads, 2 h 38 min; complete sign-off with ``--record``, six jobs
     - +15.9 at sign-off (every mode and corner)
     - 0
     - +4.3 at sign-off
     - none
     - 0 (detailed route 1 h 04 min; routed ECO 4,106 after pass 0, 0 after pass 5); sign-off drc, lvs and routing pass
     - 404,514.8 um of wire, 51.561 mW, as the first build; SIGNOFF PASS (again on 99ac16a, and on 1f05108 after the drive loop's repair, 27 passed, the same figures)
     - ``engine_eco_route.rst``
   * - T31
     - top
     - run of record: ``make top-handoff`` from synthesis on the rebuilt engine's views, shaper inputs on the free clock, long clock leaves split and port registers aligned after the tree, one round of repair on the routes (commits 7d9e372, c1664cc and fbeed36, see the record), six threads, 13 for detailed routing
     - -40.7 on the first routes, -11.4 after round 1 (a second round, in the first try, -127.8)
     - -936.6, -71.7
     - -20.3, -11.6, with 6,728 hold buffers from the tree's repair and 283 from the round
     - 0 on both routes (the first try's second round: 2)
     - 0 (46 minutes at 13 threads, 856,235 um); routed as read -148.5 ps setup (TNS -2,073) and -9.8 ps hold, after the threshold ECO -31.4 ps (one endpoint) and +0.6 ps, 431 pins over the slew limit
     - port registers -13.9 to +13.4 ps at SS and -7.9 to +10.7 ps at FF on the global routes; not signed off
     - ``top_port_clock.rst``
   * - T31 read
     - top
     - T31's threshold ECO database read one corner a session (sign-off run stopped after its lvs group at a session's end; drc alone, ``--only drc``, four jobs, 4,356 s)
     - +0.9 at SS in func
     - 0
     - +0.6 at FF
     - not run
     - sign-off drc passes (3 items, 324 of 1,620 windows); lvs passes
     - 431 pins over the slew limit at SS (128 at TT, 117 at FF), 145 north port wires unbuffered in the channels; port registers 89.9 ps from the registers' mean at SS (530 of 530 over), aligned to the wrong mean
     - ``top_channel_repeaters.rst``
   * - T32
     - top
     - run of record: ``make`` from the floorplan on T31's synthesized netlist (commit 121b56c's flow; its threshold ECO on 9c65c04's, unchanged for it), repeater rows in the channels, port registers aligned to the registers' mean, repair on the routes held to 230 ps; six threads, 13 for detailed routing; threshold ECO ``eco_vt``
     - -14.3 on the first routes, -5.6 after round 1 (flow, two corners); routed -50.1, after the threshold ECO -2.1 (one corner a session)
     - -98.6, -50.2; routed -178.2, after the ECO -2.1
     - -52.4 and -14.5 on the routes (AXI outputs); routed +0.1, after the ECO +0.6 at FF; 4,739 hold buffers from the tree's repair
     - 0 on both routes
     - 0 (46 minutes at 13 threads)
     - 91 pins over the slew limit at SS (4 at FF); port registers within 33.3 ps (SS) and 31.1 ps (FF) of the registers' mean; a slew repair on the routed top (``eco_route``) made it worse and is off; sign-off SIGNOFF FAIL, 23 pass: clock-pin slew at TT 62.8 ps and one M3 corner spacing (drc, routing) fail, setup -2.076 ps, slew and mutants open
     - ``top_channel_repeaters.rst``
   * - T32 ECO
     - top
     - run of record: T32's routed database with the sizing ECO (``eco_route``: 178 drivers sized, four nets split, ten clock leaves cut, 885 cells changed or moved, 9,088 nets routed again, commit b09ca4e) and the threshold ECO; 13 threads for its detailed route
     - routed -89.3 (an AXI output), after the threshold ECO -8.5 (one corner a session); sign-off -8.538
     - after the threshold ECO -89.8; sign-off -89.8 (21 endpoints)
     - -5.5 at FF after the ECO; sign-off -5.466 (13 endpoints)
     - not run (incremental global route of the changed nets)
     - 0 (55 minutes at 13 threads, from 36,748 after its first iteration)
     - 3 pins over the slew limit at SS, 1 at TT; clock-pin slew at most 46.6 ps at TT; port registers within 30.2 ps of the mean; sign-off SIGNOFF OPEN, 26 pass: slack, electrical and mutants open, drc and routing pass
     - ``top_routed_eco.rst``
   * - T33
     - top
     - T32's placement with the tree step again, the leaf cut that commit b09ca4e holds as ``TOP_CLOCK_LEAF_MODE = box`` (run before the mode's switch was written, with the same cut); stopped after global routing, not routed in detail
     - -15.5 on the first routes, -9.6 after round 1 (flow, two corners)
     - -61.1 after round 1
     - -45.8 and -18.4 on the routes; 4,611 hold buffers from the tree's repair
     - 0 on both routes (961,814 um)
     - not run
     - 58 pins over the slew limit on the last global routes; port registers -26.1 to +30.5 ps of the mean at SS after the tree, their clock pins at most 43.7 ps of slew (T32: 79.5)
     - ``top_routed_eco.rst``
   * - T35
     - top
     - ``make`` from synthesis on commit 4f8460b: engine views without output load, the engines' derates and clock-pin uncertainty in the top's constraints, leaf cut in boxes; six threads, 13 for detailed routing
     - -15.8 on the first routes, -9.8 after round 1 (flow, two corners); routed -63.0 at SS (one corner a session, ``func``)
     - -96.8, -70.9; routed -268.9
     - -44.8 and -18.3 on the routes; routed -11.3 at FF (3 endpoints), +0.3 at TT; 5,456 hold buffers from the tree's repair
     - 0 on both routes (970,132 um)
     - 0 (49 minutes at 13 threads)
     - 140 pins over the slew limit at SS (4 at TT); clock-pin slew at most 41.8 ps at SS; not signed off
     - ``top_t35.rst``
   * - T35 ECO
     - top
     - T35's routed database with the routed ECO of commit 4f8460b's successor (199 drivers sized, 23 clock-leaf copies, 1,096 hold buffers, 51 setup-path nets repeated, 24,240 nets routed again); three attempts stopped in the new steps
     - -49.7 in the flow's reading after the hold step, before the setup step's repeaters
     - not read
     - +8.0 in the flow's reading after the hold step
     - the incremental global route of the changed nets finished with congestion (GRT-0115)
     - 3,762 after 12 iterations and about 2 h 35 min, from 75,273; stopped there
     - not finished: no threshold ECO, hand-off or sign-off
     - ``top_t35.rst``
   * - T36a
     - top
     - first start of T36 on the working tree of commit f70fc46 without its foot-buffer change (engine-pin registers pulled, BUFx6f channels); stopped in its tree stage
     - -210.9 after the placement repair (the drop counter behind its monitor port's foot buffer, 230 um away)
     - -6,302.1 (placement)
     - not read
     - not run
     - not run
     - led to the output foot buffer driving the port's wire alone
     - ``top_t36.rst``
   * - T36
     - top
     - ``make`` from synthesis on commit f70fc46: 188 registers that drive engine pins stood under them and the placer run again, BUFx6f at the north ports and in the channels; six threads, 13 for detailed routing
     - +0.1 placed; -13.3 after the tree; -7.0 on the first routes, -5.8 after round 1 (flow, two corners); routed -91.3 at SS (one corner a session, ``func``)
     - -40.0 after round 1; routed -461.4
     - -54.1 and -14.9 on the routes; routed -10.7 at FF, +4.0 at TT; 3,842 hold buffers from the tree's repair
     - 0 on both routes (991,921 um)
     - 0 (47 minutes at 13 threads)
     - 143 pins over the slew limit at SS; clock-pin slew at most 42.0 ps at SS, 33.5 at TT; the misses moved to the inputs of the pulled registers (400 um from the distributor's centre)
     - ``top_t36.rst``
   * - T36 ECO
     - top
     - T36's routed database with the routed ECO of commit 59f2995 (172 drivers sized, 7 nets split, 24 skew buffers on 14 registers' clocks, 54 cells sized on setup paths, 30 hold buffers, no leaf cut); a first attempt with the leaf cut was stopped in its hold step
     - +10.7 in the flow's reading before legalization
     - not read
     - +2.2 in the flow's reading before legalization
     - the incremental global route of the changed nets finished with congestion (GRT-0115)
     - 67,370 after its first iteration, then 31,979, 27,912, 15,798 and 13,481 (about 13 minutes an iteration at 13 threads); still running when this record was landed, and ended with the session
     - not finished: no threshold ECO, hand-off or sign-off
     - ``top_t36.rst``
   * - T37
     - top
     - ``make`` from synthesis on the RTL of commit b655caf, the constraints of 05fb367 (engine output derate 1.092) and the flow of f958267: 199 engine-pin registers moved halfway back from their pins; stages through routing on the views of E7's variant ``eco``; six threads, 13 for detailed routing
     - +0.6 placed; -36.7 after the tree; -30.8 on the first routes, -9.9 after round 1; routed -33.4 (flow, two corners, E7 vt's views)
     - -68.9 after round 1
     - -51.0 and -9.6 on the routes; routed -12.4 (flow); 6,071 hold buffers from the tree's repair
     - 0 on both routes (974,613 um)
     - 0 (1 h 24 min at 13 threads)
     - routed misses no longer on the long wires to engine 5
     - ``top_t37.rst``
   * - T37 vt
     - top
     - T37's routed database with the threshold ECO alone (``TOP_ROUTE_ECO = 0``): 222 cells faster, 20 slower
     - +10.7 (flow, two corners)
     - not read
     - -2.8 (flow; 8 endpoints within the 5 ps margin)
     - as T37
     - as T37
     - complete sign-off started at the session's end; no outcome in this record
     - ``top_t37.rst``
   * - T37 again
     - top
     - built again as T37 was (stages through routing on the views of E7's variant ``eco``, the same thread counts) after the build folder was lost with the machine
     - -30.8 on the first routes, as T37; -8.6 after round 1 (T37: -9.9); routed -8.1 (flow, two corners, views of E7's ``eco``), -8.0 on E7 vt's views
     - -110.7 after round 1 (T37: -68.9); routed -51.1
     - -51.0 on the first routes, as T37; -9.4 after round 1 (T37: -9.6); routed -2.9 on E7 vt's views; 6,071 hold buffers from the tree, as T37
     - 0 on both routes (979,567 um; T37: 974,613 um)
     - 0 (2 h 18 min at 13 threads, 12 passes, 851,791 um)
     - placement and tree as T37's (199 registers pulled, 398 cells); from the repair round on the global routes, not as T37's (cause not traced)
     - ``top_t37.rst``
   * - T37 again vt
     - top
     - T37 again's routed database with the threshold ECO of commit 99ac16a alone (``TOP_ROUTE_ECO = 0``), on E7 vt's views: 22 drivers of nets over the slew limit faster, 186 cells faster on setup paths, 26 slower on hold paths, 2 timed hold tries stood
     - +5.964 (sign-off); +6.0 in the flow
     - 0.0 in the flow
     - +0.839 (sign-off); 0.0 in the flow
     - as T37 again
     - as T37 again
     - complete sign-off on 99ac16a: SIGNOFF FAIL, 26 pass; slack fails only on its stale pending row (met), electrical and mutants open
     - ``top_t37.rst``
   * - T37 ECO try
     - top
     - T37 again's routed database with the routed ECO at a sizing limit of 260 ps, legalization reaches of 3, 8 and 20 um and the nets within 1 um of a change freed: the mean-valid patch, 170 drivers sized, 11 nets split, 1,497 cells moved, 10,448 nets to route again
     - not read
     - not read
     - not read
     - incremental route congested (GRT-0115)
     - 64,370 after the first pass, 55,648 at 30% of the second; stopped
     - abandoned for the smaller change of T37 ECO
     - ``top_t37_eco.rst``
   * - T37 ECO
     - top
     - T37 again's routed database with the routed ECO of commit c423262 (the mean-valid patch, 54 drivers sized at 300 ps, 11 nets split, 122 cells added, resized or moved, 962 nets routed again) and the threshold ECO of commit 9ae186e (188 cells faster, 11 slower, 4 timed register swaps), on E7 vt's views
     - +7.9 (sign-off); -24.3 routed, +7.9 after the threshold ECO (flow, two corners)
     - -39.1 routed, 0.0 after the threshold ECO (flow)
     - +0.2 (sign-off); -1.4 routed, +0.9 after the threshold ECO (flow)
     - no congestion reported on the incremental route
     - 0 (1 h 45 min at 13 threads, 15 passes, 849,056 um)
     - complete sign-off on 1f05108, alone on the machine: SIGNOFF OPEN, 29 passed, mutants open under its pending row; sign-off DRC 0 violations on 324 of 1,620 windows (the first complete run, on 9ae186e, was stopped by the out-of-memory killer)
     - ``top_t37_eco.rst``
