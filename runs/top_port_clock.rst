=====================================
Port register clocks (T29, T30)
=====================================

The sign-off holds the clock arrival of every register on a port path within 5% of the
period (44.4 ps) of their mean, at every corner. T9 missed it by 47.7 ps. These two runs
measure it on the line of engines and fix it at the tree. Both are probes: they ran from
synthesis to global routing on provisional engine views, written from the rebuilt engine's
global route (``VIEW_STAGE=5_1_grt``, placement parasitics) into a folder of their own, since
the engine's routed views were not yet rebuilt on this machine. Their timing figures are
therefore not those of a run of record.

T29: the committed flow on this machine
=======================================

T29 is commit 0c84105's flow and RTL (T28's settings as the defaults), five threads. Its
first global route needed all 15 extra iterations and ended with **no overflow**, with setup
at -14.2 ps and hold at -14.8 ps, and +0.8 and +10.0 ps in the repair's own view after its
first round (T28: -26.6 and -15.3 ps, then +0.1 and +10.0). It was stopped in that round to
free memory, since it had answered what it was for: the flow reproduces T28's behaviour here.

After its tree, the 530 registers on the functional ports (and 17 clock gates whose enables
come from ports) arrived at SS as follows, read by the group ``port_registers`` that the
clock report now prints:

.. list-table::
   :header-rows: 1

   * - Cells
     - From the mean (ps)
     - Cause
   * - shaper input registers
     - -37.7 to +30.5
     - the twelve per-sample gates hung at different depths of the root tree
   * - DAC code registers
     - -38.4 to +20.2
     - each rail map's code gate, with two leaf buffers for its eight registers
   * - AXI slave registers
     - +28.9 to +45.9
     - two levels of tree buffers under each of the slave's gates, 60 to 87 ps after the gate
   * - clock gates enabled from ``shaper_valid``
     - -100.8 to -69.2
     - a gate is clocked ahead of its own registers by its subtree

So the registers spread from -40.3 to +44.0 ps around their mean, within 0.4 ps of the limit
before routing, and the gates lay far outside it. OpenSTA's ``all_registers`` leaves integrated clock gates out, so the sign-off most likely
counts the registers alone (the engine's run counted 490 port registers, where its 486
registers and 2 gates on port paths make 488), but that was not certain.

Fix
===

* RTL (commit ff276f4): the shaper input registers take the pins every cycle on the free
  clock. ``beat_data`` takes only a valid beat from them, so the function and the latency
  stay; the twelve gates and the gating check from ``shaper_valid`` go.
* Flow (``port_clock.tcl``, between the tree and its repair): each gate still on a port path
  (the AXI slave's five) drives its registers itself when it has at most 16 (upsized to
  ICGx2 or ICGx3 SLVT), or through one tree buffer; then every early group of port registers
  gets a delay buffer at the highest tree pin that serves port registers alone, round by
  round, until each group is within 15 ps of the 90th percentile of their arrivals.

On T29's tree (offline, before repair) the final step gives:

.. code-block:: text

   Port clocks: round 1, 39 groups, target 751.5 ps, earliest group 678.3 ps, 21 delayed
   Port clocks: round 5, 39 groups, target 751.5 ps, earliest group 737.8 ps, 0 delayed
   Port clocks: 530 registers, mean 745.2 ps, from -8.0 to +9.5 ps
   Port clocks: 547 registers and gates, mean 743.8 ps, from -53.8 to +10.9 ps
   Port clocks: clock pin slew at most 54.1 ps

At FF the same registers spread from -5.9 to +14.2 ps. A first version put each gate's
registers on the gate alone, and the AXI command gate then drove 48 registers at 120.6 ps of
slew at SS, so large groups keep one tree buffer.

T30: the new RTL with the step
==============================

T30 is T29 on the RTL of commit ff276f4 (the shaper inputs on the free clock) with the step's
first version, whose target was the latest group rather than the 90th percentile, five
threads. After the tree's repair the port registers read -10.4 to +20.6 ps around their mean
at SS and -7.8 to +18.7 ps at FF. The latest group, which set the target, was a single
register on a leaf of 104.8 ps of slew, so the committed step takes a percentile instead.
The tree's hold repair added 5,970 buffers, against 4,661 in T29, because the delayed port
registers capture later. Its first global route ended with no overflow after 15 extra
iterations, at -10.0 ps of setup (TNS -62.8 ps) and -18.1 ps of hold, and +2.6 ps of setup in
the repair's own view after the first round, where it was stopped for the run of record.

Clock slew
==========

The sign-off also bounds the slew at every clock pin to 60 ps at TT. Read at TT on T30's tree
(placement parasitics with the calibrated wire estimates), 106 clock pins were over it, the
worst at 128.1 ps below a level-2 buffer of the register file's decode gate, whose 14 loads
lie far apart along the band. The slew there is mostly wire: SS read 133 ps, and a try with
the builder's buffer distance at 60 um (``CTS_BUF_DISTANCE``) changed none of these leaves.

.. code-block:: text

   TT  127.5 clkbuf_2_1__f_u_regs.decode_clk/Y
   TT  121.5 clkbuf_2_0__f_u_regs.decode_clk/Y
   TT   97.4 clkbuf_leaf_41_clk_regs/Y
   TT   90.6 clkbuf_2_3__f_u_regs.cmd_clk/Y
   TT   87.0 clkbuf_4_5__f_u_collector.south_clk/Y

Fix (``port_clock.tcl``, ahead of the port step): every leaf with more than 45 ps of slew at
a clock pin at SS is cut into runs of at most 40 um along x, each run driven by its own BUFx8,
so that the long wires end at buffer inputs. On T29's tree (offline) 43 leaves got 84
buffers, no clock pin was left over 60 ps at TT (worst 52.3 ps), and the port step that
follows brought the port registers to -10.8 to +9.9 ps around their mean at SS. A first
version, which left the run nearest the driver unbuffered, still left 67 pins over, since
the drivers of the collector's gated subtrees stand away from all their runs.

Run of record
=============

T31 is the whole top from synthesis with the rebuilt engine's routed views
(``make top-handoff``), six threads and 13 for detailed routing. Its synthesis, floorplan and
placement ran on commit 7d9e372. Its first tree left a single shaper input register behind a
split leaf 47.2 ps over the port registers' mean, because the target was then the 90th
percentile, and gave the AXI command registers a delay buffer of their own at 68.4 ps of slew
at TT, so the tree was run again from placement on commit c1664cc, whose step targets the
latest group and moves a register below a gate's tree buffer with its gate (the stages before
the tree have the same inputs in both commits). After that tree's repair, with 6,728 hold
buffers:

.. code-block:: text

   Clock leaves: 50 over 45 ps of slew, 96 buffers added
   Port clocks: round 1, 59 groups, target 803.8 ps, earliest group 687.5 ps, 58 delayed
   Port clocks: round 6, 59 groups, target 803.8 ps, earliest group 789.1 ps, 0 delayed
   Port clocks: 530 registers, mean 801.0 ps, from -12.3 to +10.6 ps

   core_clk   port_registers    530   801.9   788.9   812.6   459.0   450.2   469.5

Its global routes (first try):

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Wire (um)
   * - first
     - -40.7
     - -936.6
     - -20.3
     - 0
     - not read
   * - after round 1
     - -11.6
     - -82.3
     - -6.2
     - 0
     - 977,032
   * - after round 2
     - -127.8
     - -4,784.5
     - -31.0
     - 2 (M4, after all 15 extra iterations)
     - 1,024,016

The second round's route detoured: 5% more wire, overflow left, and the port registers
spread from -26.8 to +37.4 ps on those routes. Detailed routing had started on them against
the rule and was stopped. The default is now one round (commit fbeed36), and T31 goes on from
its tree on that commit. Its global routes then read:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Wire (um)
   * - first
     - -40.7
     - -936.6
     - -20.3
     - 0
     - not read
   * - after round 1 (283 hold buffers)
     - -11.4
     - -71.7
     - -11.6
     - 0
     - 977,532

On these routes the port registers arrive from -13.9 to +13.4 ps around their mean at SS
(762.7 to 790.0 ps) and from -7.9 to +10.7 ps at FF, within the 44.4 ps allowed. Detailed
routing on them at 13 threads ended with **no violation** after 46 minutes (32,672, 11,659
and 9,443 violations after passes 0 to 2, then 72, 14 and 0), with 856,235 um of wire.

The routed top, timed by its threshold ECO stage on the final report's extraction (the flow
SDC, SS and FF), and what the stage did:

.. code-block:: text

   ECO: routed top as read
   worst slack max -148.5
   worst slack min -9.8
   tns max -2073.0
   ECO: setup round 1, 79 endpoints within 10 ps, 498 cells faster
   ECO: setup round 2, 7 endpoints within 10 ps, 61 cells faster
   ECO: hold round 1, 20 endpoints within 5 ps, 19 cells slower
   ECO: hold round 2, 12 endpoints within 5 ps, 11 cells slower
   ECO: after the hold swaps
   worst slack max -31.4
   worst slack min 0.6
   tns max -31.4

So the detailed routes cost about 137 ps of setup against the global routes' -11.4 ps, and
the swaps brought all but one endpoint back (-31.4 ps) and hold to +0.6 ps, with no cell
moved and no wire changed. The same report lists 431 pins over the 320 ps slew limit at SS,
the worst at the inputs of the resizer's wire buffers (``wire11418/A``, 1,026 ps): long nets
that the detailed router lengthened beyond what the global routes held. Neither the worst
setup path nor these nets were read before the session stopped, and no sign-off of T31 ran.

Left open
=========

* Both steps run on placement estimates. Whether the spread and the slew hold on the routed
  top is read at sign-off, which has not run on T31.
* The routed top misses setup by 31.4 ps after its threshold ECO and has 431 pins over the
  slew limit; the cause (the wire buffers' nets after detailed routing) is not yet read.
