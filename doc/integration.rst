=================
Integration notes
=================

Camborne-CDPD is one hard block per transmit lane, so a DSP of four lanes holds
four copies of it, each with its own dispersion value and wavelength. You place
each copy between the lane's pulse shaper and its DAC interface. The block's
south edge abuts both, the pulse shaper under the west half and the DAC interface
under the east half, and the sample buses cross that edge without wiring of their
own. The pin order along the edge is given in the interface specification
(``doc/interface.rst``), and both neighbours must follow it. The AXI4-Lite port,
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

The Makefile builds every view from a clean checkout and the installed tools. No
view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - layout of the top with its engines, for the chip's assembly and checks
   * - LEF
     - abstract of the top, with its pins and obstructions, for the chip's floorplan and routing
   * - Liberty
     - timing model of the top at its ports, for the chip's timing
   * - Netlist
     - Verilog netlists of the top and the engine, for simulation and equivalence
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The SRAM macro has a typical-corner view only. Every timing and power figure that
rests on it, the Liberty view included, is therefore an estimate.


Open items
==========

The engine count and the outline are fixed from the first synthesis. The sign-off
status of both levels, with every target against its measured figure and the
misses still pending, is kept in the README.
