=================
Integration notes
=================

Camborne-CDPD is one hard block per transmit lane, so a DSP of four lanes holds
four copies of it, each with its own dispersion value and wavelength. You place
each copy between the lane's pulse shaper and its DAC interface. The block's
south edge abuts both, the pulse shaper under the west half and the DAC interface
under the east half, and the sample buses cross that edge without wiring of their
own. The pin order and pitch along the edge are given in the interface
specification ("South-edge pin order"), and both neighbours must follow them. The AXI4-Lite port,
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

In the ``shift`` mode ``clk`` runs at 100 MHz from the tester and ``scan_en`` is
1. Every chain shifts on ``clk``, and ``axi_phase`` has no effect, because
``scan_en`` opens every clock gate. The block has 2 + 2 x ``NUM_ENGINES`` chains, numbered as in the
interface specification. A chain can invert between its input and its output,
because the scan flop has only an inverted output. The reset synchronizers are not
on a chain.

BIST tests the three SRAMs of one engine at a time and can run in traffic on the
other engines. To run it on engine e:

#. Clear bit e of ``ENGINE_ENABLE``, and wait for bit e of ``ENGINE_PARKED``.
#. Write 1 << e to ``BIST_START``.
#. Poll ``BIST_STATUS`` until done bit e is set, and read fail bit e.
#. Reload the coefficient table and swap as in bring-up steps 3 and 4, because
   BIST clears both tables of the engine.
#. Set bit e of ``ENGINE_ENABLE`` again.


Power
=====

The block expects a bump array at a 50 um pitch over its whole outline, with VDD
and VSS alternating in a checkerboard, and the chip's bump plan must give it that
array. The block's own grid ends in an M8 and M9 mesh under the bumps. The IR-drop budget of the
specification runs from the bumps, so the package and the chip add their own drop
on top of it.


Hand-off views
==============

You build the hand-off views of both levels with ``make handoff``, from a clean
checkout and the installed tools. It takes the engine through its ECO and the top
through its final report, writes the timing views and the abstracts, and copies
every file below into ``build/handoff/``. No view is kept in the repository.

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
