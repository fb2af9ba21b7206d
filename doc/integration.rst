=================
Integration notes
=================

Camborne-CDPD is one hard block per transmit lane, so a DSP of four lanes holds
four copies of it, each with its own dispersion value and wavelength. You place
each copy between the lane's pulse shaper and its DAC interface. The block's
south edge abuts both, the pulse shaper under the west half and the DAC interface
under the east half, and the sample buses cross that edge without wiring of their
own. The pin order and pitch along the edge are given in the interface
specification ("South-edge pin order"), and both neighbours must follow them. ``clk``,
``axi_phase`` and ``rst_n`` enter at the centre of the south edge. The AXI4-Lite port,
the monitor reading and the scan ports enter from the north edge.


Clocks
======

Both clocks come from the DAC clock. The core clock is the DAC rate divided by 12
and the AXI clock is the core clock divided by 2, with every AXI rising edge on a
core rising edge. The block has one clock pin, ``clk``, and runs every register on
it. Instead of the AXI clock it takes ``axi_phase`` from the divider that makes
the AXI clock, high in every core cycle that ends on an AXI rising edge, and its
AXI slave loads only at those edges. Drive ``axi_phase`` from a flop on the core
clock, because it enables clock gates directly and is timed as a core input.

The port delays are counted from the mean arrival of ``core_clk`` at the block's
port registers. You time the neighbours' side of the south edge to the same
reference. The arcs of the block's Liberty view include its insertion delay, so
the chip's timing sees the clock of the port registers as it arrives.

The AXI master runs on the AXI clock's own tree, so the balance of that tree
against ``core_clk`` at the block's port registers is yours to hold. The block
gives no hold margin beyond that of its own sign-off, which assumes that the
master's data change no earlier than ``core_clk`` arrives at the port registers
and that the master needs the outputs held no later than that. The limits on the
skew, for hold and for setup, are given in the interface specification ("AXI
clock alignment"). As an example, a master built of the kit's
``DFFHQNx1_ASAP7_75t_R`` has a clock-to-output delay of at least 32 ps at the
fast corner, so its AXI clock may arrive up to 32 ps plus its wire delay ahead of
``core_clk`` at the block's port registers.

In the chip's timing, create the AXI clock as a generated clock, divided by 2 from
the source of the core clock, and propagate both trees. The Liberty view relates
the AXI and monitor pins to ``clk``, so give the paths between the master and
these pins the same multicycle paths as the block's own constraints: two core
periods for setup, counted at the block's end for the inputs and at its start for
the outputs, with hold at the launching edge. The chip's timing then checks the
skew limits directly.


Resets
======

Both resets are active low and asynchronous at the pins. The core clock must run
and ``axi_phase`` must toggle while either is low. At power-up, assert ``rst_n``
and ``axi_aresetn`` together and hold them as long as the specification requires.
You can release them in any order. The AXI port accepts its first access once both domains are out of reset,
and holds its READYs low until then.

Either reset can be applied alone later. A core reset stops the lane and loses
the blocks in flight, but keeps the coefficient and arcsine tables, and after it
you run the bring-up below from step 3 on. An AXI reset only resets the
register port, and the lane carries on.


Firmware bring-up
=================

After reset every engine is disabled, table 0 is active, and the drive loop is
frozen with unit gain and zero bias. Bring the lane up in this order:

#. Read ``ID`` and ``CAPABILITY``, and take ``NUM_ENGINES`` from ``CAPABILITY``.
#. Write the 16 entries of ``ARCSINE_I`` and of ``ARCSINE_Q``.
#. Check that ``STATUS[2]`` is 0, then write the 64 words ``COEF[0]`` to
   ``COEF[63]`` for the link's dispersion. The words go into the shadow table of
   every engine.
#. Read ``BLOCK_INDEX`` and write that value to ``SWAP_INDEX``. The next block
   to start will use the new table.
#. Write ``ENGINE_ENABLE`` with one bit for each engine, (1 << ``NUM_ENGINES``) - 1.
#. Start the pulse shaper. The swap takes effect at its first block, and
   ``STATUS[1]`` falls and ``STATUS[3]`` flips.
#. Write ``LOOP_TARGET`` and the shifts and ``mon_delay`` of ``LOOP_CONTROL``, then
   clear the freeze bit.

To change the dispersion in traffic, wait for ``STATUS[2]`` to be 0, write the new
table, and write ``SWAP_INDEX`` with a block index at or after the current one.
``SWAP_TAKEN`` then gives the block at which the new table took effect.

Clear ``STATUS[0]`` after bring-up, and check it with ``DROP_COUNT`` from time to
time. A set overrun bit means that the enabled engines could not take the input.


Scan and BIST
=============

Scan chains
-----------

In the ``shift`` mode ``clk`` runs at 100 MHz from the tester and ``scan_en`` is
1. Every chain shifts on ``clk``, and ``axi_phase`` has no effect, because
``scan_en`` opens every clock gate. Hold ``rst_n`` and ``axi_aresetn`` high while
you shift, as the shift checks below do.

The flow replaces every flop by its scan twin before the floorplan is sized, and
stitches the chains after global placement. The scan flops of each level are cut
into chains of equal length, ordered by clock-gate branch and then by place, and
each chain starts and ends at a port buffer. Only the 17 flops of the top's two
reset synchronizers, 14 in the core reset's and 3 in the AXI reset's, are left off
the chains. The engines' chains are not joined to the top's. Each of them has its
own pair of scan ports on the block, wired to its engine, so the block has
2 + 2 x ``NUM_ENGINES`` chains, 14 with six engines.

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 8 12 26

   * - Chain
     - Level
     - Ports
     - Clock
     - Length (flops)
     - Taken from
   * - 0, 1
     - top
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``clk``
     - 3,984 each
     - T15, the stitch at placement; no routed netlist of this outline yet
   * - 2 + 2e + c
     - engine e, its chain c
     - ``scan_in[2 + 2e + c]`` and ``scan_out[2 + 2e + c]`` of the top, wired to
       ``scan_in[c]`` and ``scan_out[c]`` of engine e
     - ``clk``
     - 6,864 each
     - E7 vt, traced and shifted (below)

The longest chain is an engine's, so one load of every chain takes 6,864 shift
cycles, 68.6 us at 100 MHz. Every stage inverts, because the scan flop has only an
inverted output, so a chain of odd length inverts between its input and its
output. Every chain above has an even length and shifts without inversion. The
lengths follow from the flop count, so read them again from the netlist that you
receive.

Memory BIST
-----------

Each engine holds a March C- BIST that tests its three SRAMs together. A run takes
392 core cycles from the start at the engine and leaves every word of the three
SRAMs at 0. You start it over AXI on a parked engine, while the other engines
carry traffic. Parking one engine takes 1.5 samples per clock from the lane, so
at full load blocks are dropped and counted in ``DROP_COUNT`` until the engine is
enabled again. BIST can run on several engines at once, started by one write each.
The registers are described in the interface specification ("Register map").

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Address
     - Register
     - Access
     - Use for BIST
   * - 0x010
     - ``ENGINE_ENABLE``
     - RW
     - clear bit e to park engine e, set it again afterwards
   * - 0x014
     - ``ENGINE_PARKED``
     - RO
     - bit e is 1 once engine e has no block in flight and no BIST running
   * - 0x030
     - ``BIST_START``
     - WO
     - write 1 << e to start BIST on engine e
   * - 0x034
     - ``BIST_STATUS``
     - RO
     - bits [7:0] done and bits [15:8] failed, one bit per engine

To run BIST on engine e:

#. Clear bit e of ``ENGINE_ENABLE``, and poll ``ENGINE_PARKED`` until bit e is 1.
#. Write 1 << e to ``BIST_START``. The answer is OKAY when the run starts.
#. Poll ``BIST_STATUS`` until done bit e is 1, then read fail bit e. A 1 means
   that a word of one of the SRAMs read back wrong. Done bit e falls within six
   core cycles of the write, sooner than a following access can read it, so a done
   bit left from an earlier run is never seen as the new result.
#. Wait for ``STATUS[2]`` to be 0, write ``COEF[0]`` to ``COEF[63]``, write
   ``SWAP_INDEX`` with the value of ``BLOCK_INDEX``, and wait for ``STATUS[1]`` to
   fall, which needs a block at the input. Write the 64 words once more, so that
   the shadow table of engine e holds them too.
#. Set bit e of ``ENGINE_ENABLE`` again.

``BIST_START`` is refused with SLVERR in every case that the table lists, and
nothing starts. The register file makes the check, so the engine never receives
such a request. The engine has a guard of its own for a start that comes while
it is not parked.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Request
     - Answer
     - Covered by
   * - ``BIST_START`` for an engine whose bit in ``ENGINE_ENABLE`` is set
     - SLVERR, no BIST starts
     - AXI unit bench; testbench run ``registers``
   * - ``BIST_START`` for an engine whose bit is clear but which has not parked
       yet (blocks in flight)
     - SLVERR, no BIST starts
     - no bench
   * - ``BIST_START`` for an engine that is already running BIST
     - SLVERR, the run goes on
     - testbench runs ``bist`` and ``registers``
   * - ``BIST_START`` with no bit or more than one bit set, or for an engine at
       or above ``NUM_ENGINES``
     - SLVERR, no BIST starts
     - AXI unit bench; testbench runs ``bist`` and ``registers``
   * - ``bist_start`` at the engine's port while ``parked`` is low
     - ignored, ``bist_done`` and ``bist_fail`` keep their values
     - engine unit bench; the MBIST netlist check (below)
   * - A core reset during a run
     - the run stops, ``BIST_STATUS`` reads 0
     - testbench run ``registers``

Results
-------

Each check ran on the netlist of the routed engine E7 after its ECO
(``eco/6_final.v``, the RTL of commit c71b564), and the pass cases and the
``coef`` fault again on E7 route 3 (``eco_route/6_final.v``) and on the engine of record,
E7 vt (``eco_vt/6_final.v``, the threshold ECO on E7 route 3), and again on E7 vt as
``make`` rebuilt it from the committed files on a new machine.
The MBIST check runs the engine
with its three SRAMs in Icarus and compares ``bist_done`` and ``bist_fail`` with
the expected values, and its ``--fault`` option plants a stuck cell (address 42,
bit 17) in one SRAM's model, which the check must then fail.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check on E7 with its ECO
     - Outcome
     - Expected
     - Result
   * - ``scripts/mbist_sim.py``
     - done after 392 cycles, fail 0
     - pass
     - PASS, 49 s
   * - ``scripts/mbist_sim.py --fault coef`` (stuck at 1)
     - done after 392 cycles, fail 1
     - fail
     - FAIL, as expected, 38 s
   * - ``scripts/mbist_sim.py --fault fft --stuck-at 0``
     - done after 392 cycles, fail 1
     - fail
     - FAIL, as expected, 40 s
   * - ``scripts/mbist_sim.py --fault ifft`` (stuck at 1)
     - done after 392 cycles, fail 1
     - fail
     - FAIL, as expected, 44 s
   * - ``scripts/mbist_sim.py`` on E7 route 3
     - done after 392 cycles, fail 0
     - pass
     - PASS, 34 s
   * - ``scripts/mbist_sim.py --fault coef`` on E7 route 3
     - done after 392 cycles, fail 1
     - fail
     - FAIL, as expected, 36 s
   * - ``scripts/mbist_sim.py`` on E7 vt
     - done after 392 cycles, fail 0
     - pass
     - PASS, 63 s
   * - ``scripts/mbist_sim.py --fault coef`` on E7 vt
     - done after 392 cycles, fail 1
     - fail
     - FAIL, as expected, 62 s
   * - ``scripts/mbist_sim.py`` on E7 vt rebuilt
     - done after 392 cycles, fail 0
     - pass
     - PASS, 26 s
   * - ``scripts/mbist_sim.py --fault coef`` on E7 vt rebuilt
     - done after 392 cycles, fail 1
     - fail
     - FAIL, as expected, 21 s

The scan shift check traces every chain from ``scan_in`` to ``scan_out`` through
the netlist, then shifts for the longest chain plus 128 cycles at 10 ns with
``scan_en`` at 1 and compares each ``scan_out`` with its input pattern. The first
128 bits of each pattern repeat 0011 with inverted bits at growing spacings, so
that no other delay or polarity matches, and the rest is 0.

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - Level
     - Netlist
     - Cycles
     - Result
   * - ``cdpd_engine``
     - E7 with its ECO
     - 6,992
     - PASS: 2 chains of 6,864 flops, all 13,728 scan flops on them, each
       ``scan_out`` repeats its pattern 6,864 cycles later, not inverted (453 s)
   * - ``cdpd_engine``
     - E7 route 3
     - 6,992
     - PASS: 2 chains of 6,864 flops, all 13,728 scan flops on them, each
       ``scan_out`` matches its pattern after 6,864 cycles (368 s)
   * - ``cdpd_engine``
     - E7 vt
     - 6,992
     - PASS: 2 chains of 6,864 flops, all 13,728 scan flops on them, each
       ``scan_out`` matches its pattern after 6,864 cycles (537 s)
   * - ``cdpd_engine``
     - E7 vt rebuilt
     - 6,992
     - PASS: 2 chains of 6,864 flops, 13,728 flops, each ``scan_out`` matches
       its pattern after 6,864 cycles (300 s)
   * - ``cdpd_top`` with six engines
     - none
     - not run
     - No routed top exists in the present outline, so the 14 chains of the block
       have not been shifted on a netlist of it. The last such run was T9 on the old
       outline, with chains of the top on two clocks.


Power
=====

The block expects a bump array at a 50 um pitch over its whole outline, with VDD
and VSS alternating in a checkerboard, and the chip's bump plan must give it that
array. The block's own grid ends in an M8 and M9 mesh under the bumps. The IR-drop budget of the
specification runs from the bumps, so the package and the chip add their own drop
on top of it.

Power figures
-------------

The specification's power targets compare the standard-cell power at idle and at
half load with that at full load. ``scripts/power_ratios.py`` takes the activity
of three testbench runs in their steady windows on the final netlists, with the
extracted parasitics, and reports the power at TT in OpenSTA.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Load
     - Testbench run
     - Activity in the window
   * - Full load
     - ``workload``
     - every engine enabled, a full-scale random field in 6 of every 8 cycles
       (9 samples per clock with six engines)
   * - Half load
     - ``half_load``
     - engines 0 to 3 enabled, a beat in every other cycle (6.75 GSa/s)
   * - Idle
     - ``idle``
     - every engine enabled, the clock running, no valid beat for 2,000 cycles

The SRAM macro has a typical-only Liberty, so every SRAM figure is an estimate.
The script sums the Liberty's internal energy of every SRAM pin over its toggles
in the window, and adds the leakage (128.9 uW a macro). OpenSTA's own figure for
the macros holds only their clock pins and leakage.

No routed top exists in the present outline, so the figures below are those of
the six engines alone (``--top-netlist rtl``). The top runs from its RTL in the
testbench and is left out of the power. The netlist is E7 with its ECO, with its
SPEF, and the lane's figures are left to the final run of both levels.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 16 14 16 12

   * - Load
     - Standard cells (mW)
     - SRAMs, 18 (mW, estimate)
     - Standard cells / full load
     - Limit
     - With SRAMs / full load (estimate)
     - State
   * - Full load
     - 379.36
     - 117.23
     - 100%
     -
     - 100%
     -
   * - Half load
     - 254.37
     - 78.91
     - 67.05%
     - 58%
     - 67.11%
     - missed
   * - Idle
     - 4.83
     - 2.32
     - 1.27%
     - 15%
     - 1.44%
     - met
   * - Lane, top and six engines
     - not run
     - not run
     - not run
     -
     - not run
     - no routed top

No SRAM is enabled in the idle window (0 of 18), and the SRAMs draw their leakage
alone there. Half load misses its limit, because four of the six engines carry
two thirds of the full-load traffic and the power follows the traffic. At full
load the estimate comes to 6.5 mW a macro, against the 2 mW a macro that the
specification takes for the IR analysis.


Hand-off views
==============

You build the hand-off views of both levels with ``make handoff``, from a clean
checkout and the installed tools. It takes each level through its routed flow and
its threshold ECO (the variant ``eco_vt`` at both levels), writes the timing views
and the abstracts, and copies every file below into ``build/handoff/``. No view is
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File under ``build/handoff/``
     - Use
   * - ``cdpd_top/cdpd_top.gds``
     - layout of the block with the engines' layout streamed in, for the chip's
       assembly, DRC and LVS
   * - ``cdpd_top/cdpd_top.lef``
     - abstract of the block with its pins and obstructions, for the chip's
       floorplan and routing
   * - ``cdpd_top/cdpd_top_slow.lib``
     - timing model of the block at SS (0.63 V, 100 C), for the chip's setup and
       hold checks (estimate)
   * - ``cdpd_top/cdpd_top_typical.lib``
     - timing model at TT (0.70 V, 25 C), for the chip's power analysis
       (estimate)
   * - ``cdpd_top/cdpd_top_fast.lib``
     - timing model at FF (0.77 V, 0 C), for the chip's hold checks (estimate)
   * - ``cdpd_top/cdpd_top.v``
     - final netlist of the top, with each engine as an instance of
       ``cdpd_engine``, for simulation and equivalence
   * - ``cdpd_top/cdpd_top.spef``
     - parasitics extracted from the routed top, engines excluded
   * - ``cdpd_top/cdpd_top_func.sdc``, ``cdpd_top/cdpd_top_shift.sdc``
     - sign-off constraints of the block in the ``func`` and ``shift`` modes
   * - ``cdpd_engine/cdpd_engine.gds``
     - layout of one engine after its ECO, the one that the top's GDS contains
   * - ``cdpd_engine/cdpd_engine.lef``
     - abstract of the engine, which the top's flow places
   * - ``cdpd_engine/cdpd_engine_slow.lib``,
       ``cdpd_engine/cdpd_engine_typical.lib``,
       ``cdpd_engine/cdpd_engine_fast.lib``
     - timing models of the engine at SS, TT and FF, which the top's flow and
       timing read (estimate)
   * - ``cdpd_engine/cdpd_engine.v``
     - final netlist of the engine, which completes the top's netlist for
       gate-level simulation
   * - ``cdpd_engine/cdpd_engine.spef``
     - parasitics extracted from the routed engine, for timing across both
       levels with the top's SPEF
   * - ``cdpd_engine/cdpd_engine_func.sdc``,
       ``cdpd_engine/cdpd_engine_shift.sdc``
     - sign-off constraints of the engine in the ``func`` and ``shift`` modes

Each Liberty view is written in a session that loads only its own corner.
With several corners loaded, the fast view took the slow corner's
clock-to-output delays, which would hide hold misses in the chip's timing. The
views are written with a 30 ps slew at every input but ``clk`` and no driving
cell, so no driver delay on ``clk`` is counted into the arcs. You give the real
drivers in the chip's constraints.

The SDC files read the sign-off command's clock procedures
(``/opt/signoff/sdc.tcl``), which refer the port delays to the register whose
clock arrives nearest the mean. They time the block by itself, in OpenROAD or
OpenSTA.

The SRAM macro (``fakeregfile_64x64``) has a single Liberty view, a typical one,
which the flow reads at every corner. Every Liberty view in the table rests on
it, so each is an estimate, and so is every timing or power figure taken from
them. The SRAM has no layout in the kit either, and its cell is empty in both
GDS files.

At the end of each level, ``scripts/check_handoff.py`` stops the build when a
file is missing or empty, or names another design. For the top it also
compares the counts of shapes and instances in the ``cdpd_engine`` cell of the
top's GDS with those of the engine's own layout, and the number of engines
placed in the top's GDS with the number that its netlist instantiates.


Open items
==========

The engine count and the outline are fixed from the first synthesis. The sign-off
status of both levels, with every target against its measured figure and the
misses still pending, is kept in the README.
