================================
Camborne-CDPD interface
================================

This document gives what you see at the ports of ``cdpd_top`` and
``cdpd_engine``, and at the registers. The function behind them is described in
the design specification.


Top-level ports
===============

``cdpd_top`` has the parameter ``NUM_ENGINES`` (6 to 8), which is 6 in this
design (``cdpd_pkg``). Every data and control port is registered at the
boundary, except ``axi_phase``, which drives clock-gate enables (see "AXI clock
phase"). The resets enter their synchronizers, and ``scan_en`` and the scan
chains serve the shift mode. Each port group is timed on the clock given in the
table. ``axi_clk`` is the AXI clock outside the block, which has no port of its
own (see "AXI clock phase" below).

.. list-table::
   :header-rows: 1
   :widths: 19 6 11 11 14 11 28

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
     - south, centre
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - south, centre
     -
     - core reset, active low, asynchronous
   * - ``shaper_valid``
     - in
     - 1
     - ``core_clk``
     - south, west half
     -
     - the beat on ``shaper_data`` is valid
   * - ``shaper_data``
     - in
     - 240
     - ``core_clk``
     - south, west half
     -
     - 12 samples, sample s in bits [20s+19:20s] as {Q[9:0], I[9:0]}, two's complement
   * - ``dac_valid``
     - out
     - 1
     - ``core_clk``
     - south, east half
     - 0
     - the beat on ``dac_code`` is valid
   * - ``dac_code``
     - out
     - 192
     - ``core_clk``
     - south, east half
     - 0x80 per rail
     - 12 pairs, pair s in bits [16s+15:16s] as {Q[7:0], I[7:0]}, offset binary, 0x80 on every rail while ``dac_valid`` is low
   * - ``axi_phase``
     - in
     - 1
     - ``core_clk``
     - south, centre
     -
     - high in every second core cycle, the one that ends on a rising edge of the AXI clock, not registered
   * - ``axi_aresetn``
     - in
     - 1
     - none
     - north
     -
     - AXI reset, active low, asynchronous
   * - ``s_axi_awaddr``, ``s_axi_awvalid``
     - in
     - 12, 1
     - ``axi_clk``
     - north
     -
     - write address channel
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - north
     - 0
     -
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``
     - in
     - 32, 4, 1
     - ``axi_clk``
     - north
     -
     - write data channel
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - north
     - 0
     -
   * - ``s_axi_bresp``, ``s_axi_bvalid``
     - out
     - 2, 1
     - ``axi_clk``
     - north
     - 0, 0
     - write response channel
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - north
     -
     -
   * - ``s_axi_araddr``, ``s_axi_arvalid``
     - in
     - 12, 1
     - ``axi_clk``
     - north
     -
     - read address channel
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - north
     - 0
     -
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``
     - out
     - 32, 2, 1
     - ``axi_clk``
     - north
     - 0, 0, 0
     - read data channel
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - north
     -
     -
   * - ``mon_valid``
     - in
     - 1
     - ``axi_clk``
     - north
     -
     - one monitor reading in this AXI cycle
   * - ``mon_data``
     - in
     - 12
     - ``axi_clk``
     - north
     -
     - monitor-photodiode reading, unsigned
   * - ``scan_en``
     - in
     - 1
     - none
     - north
     -
     - 1 in ``shift``
   * - ``scan_in``
     - in
     - 2 + 2 x ``NUM_ENGINES``
     - shift clocks
     - north
     -
     - chains 0 and 1 top, chain 2 + 2e + c engine e chain c, every chain on ``clk``
   * - ``scan_out``
     - out
     - 2 + 2 x ``NUM_ENGINES``
     - shift clocks
     - north
     - 0 in the RTL
     - as ``scan_in``

Sample s = 0 of a beat is the earliest in time. The AXI port has no AWPROT or
ARPROT, because the slave would not read them.

The reset column gives the value of an output while its own reset is applied,
which is ``rst_n`` for ``dac_valid`` and ``dac_code`` and ``axi_aresetn`` for the
``s_axi_*`` outputs. A core reset alone also holds the three READY outputs low
(see "Core reset"). The scan chains are stitched after synthesis, so in
the RTL every ``scan_out`` bit is tied to 0.

Sample stream
-------------

A beat is taken from ``shaper_data`` at every rising edge of ``clk`` at which
``shaper_valid`` is high, and the input has no backpressure. Count the valid
beats after the end of a core reset as c = 0, 1, 2 and so on. Block j takes the
new beats 4j to 4j + 3 and, as history, the last 16 samples of beats 4j - 2 and
4j - 1 (design specification, section "Framing"). Block 0 has 16 samples of zero
as history.

Every block that is not dropped leaves as four beats in consecutive cycles with
``dac_valid`` high. Output beat b holds samples 12b to 12b + 11 of the filtered
input, which the coefficient table delays by 8 samples (design specification,
section "Coefficient"). The output therefore keeps the input order, and a
dropped block is missing as four beats. The first output beat of block j is on
``dac_code`` exactly 196 cycles after the cycle in which input beat 4j + 3 was
on ``shaper_data``. When the six beats of a block arrive in consecutive cycles,
this is 201 cycles after its first beat (4j - 2), within the specification's
limit of 240. A block leaves only after beat 4j + 3 has arrived, so the last
beats of a stream wait in the lane until the block is complete.

An engine takes a block at most every 32 cycles, so the lane carries at most
1.5 x ``NUM_ENGINES`` samples per clock on average (9 with six engines). Input at
that rate is carried without loss when every engine is enabled and
``shaper_valid`` is high in ``NUM_ENGINES`` of every 8 cycles, for example in the
first six of every eight. Input that the enabled engines cannot take loses
whole blocks (see "Overrun" under "Requests that meet").

South-edge pin order
--------------------

The block abuts the pulse shaper and the DAC interface on its south edge, so the
pins follow their order. From the west corner eastward:

#. ``shaper_valid``, then ``shaper_data[0]`` to ``shaper_data[239]``, in the
   pulse shaper's order, ending 2 um west of the centre.
#. ``clk``, ``axi_phase`` and ``rst_n`` at the centre.
#. ``dac_valid``, then ``dac_code[0]`` to ``dac_code[191]``, in the DAC
   interface's order, starting 2 um east of the centre.

The sample pins stand at a pitch of 0.48 um (ten M5 tracks), so the shaper's pins
take about 115 um and the DAC's about 92 um of the edge. The neighbours place
their own pins at the same positions. The pins are packed about the centre so
that the input registers, the rail maps and the three copies of the arcsine
tables stay together in the band.

``axi_phase`` stands beside ``clk`` because the clock generator makes it with the
divider beside the DAC, and because it drives the AXI slave's clock-gate enables in
the south band without a register (see "AXI clock phase").

The north edge carries, from west to east, ``axi_aresetn``, the
``s_axi_*`` ports grouped by channel (AW, W, B, AR, R), ``mon_valid``,
``mon_data``, ``scan_en``, ``scan_in`` and ``scan_out``, every bus in ascending
bit order. These 149 pins stand one M5 track apart over the three channels
between engines nearest the centre, 50, 50 and 49 to a channel.

AXI clock phase
---------------

Every register of the block runs on ``clk``. The AXI clock (562.5 MHz) is derived
outside from the source of ``clk``, with a rising edge on every other rising edge
of ``clk``, and the block receives its phase instead of the clock. The chip's
clock generator drives ``axi_phase`` from the divider that makes the AXI clock.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Core cycle
     - n
     - n + 1
     - n + 2
     - n + 3
   * - ``axi_phase`` during the cycle
     - 0
     - 1
     - 0
     - 1
   * - Rising edge of ``clk`` at its end
     - core only
     - AXI clock edge
     - core only
     - AXI clock edge

The AXI4-Lite ports and the monitor reading keep the AXI clock's protocol and
timing. Their inputs are sampled, and their outputs change, only at the rising
edges of ``clk`` that end a cycle in which ``axi_phase`` was high. A master on the
AXI clock therefore sees a plain AXI4-Lite slave at 562.5 MHz. ``axi_phase`` must
never be high in two cycles in a row, and the slave checks this in simulation.

``axi_phase`` is the one input that is not registered at the boundary. It drives
the enables of the AXI slave's clock gates directly, because a registered copy
would be high in the cycle after, which ends on a core-only edge. It is timed as
a clock-gate enable, with the input delay of the core ports.

Port timing
-----------

Each delay is counted from the clock edge as it arrives, on average, at the
block's port registers. The insertion delay of the clock tree therefore neither
adds to these budgets nor takes from them, and only the spread of arrival across
the port registers does. The minimum external delay is 0 on every port. The
budget in the last column is the clock period less the external delay, from
which the uncertainty and the register's own setup or clock-to-output time are
still taken. The AXI and monitor ports are timed against ``axi_clk``, whose edges
lie on every other ``core_clk`` edge at the same mean arrival, so their budget
spans two core periods.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 16 20

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Budget inside
     - Driver, load
   * - ``shaper_valid``, ``shaper_data``
     - ``func``
     - 355 ps
     -
     - 533.9 ps
     - BUFx2
   * - ``dac_valid``, ``dac_code``
     - ``func``
     -
     - 400 ps
     - 488.9 ps
     - 5 fF
   * - ``s_axi_*``
     - ``func``
     - 890 ps
     - 890 ps
     - 887.8 ps
     - BUFx2, 10 fF
   * - ``mon_valid``, ``mon_data``
     - ``func``
     - 890 ps
     -
     - 887.8 ps
     - BUFx2
   * - every other port but the resets
     - ``func``
     - 355 ps
     - 400 ps
     - as above
     - BUFx2, 5 fF
   * - every port
     - ``shift``
     - 2.5 ns
     - 2.5 ns
     - 7.5 ns
     - BUFx2, 10 fF

In ``func`` the setup check is dropped from ``scan_in`` and to ``scan_out``,
because ``scan_en`` is held at 0 and no register uses them. The reset inputs are
asynchronous and feed only the first flop of their synchronizer, which resolves
any arrival time, so they have no hold requirement. In both modes the delay from
each reset pin to that flop is bounded to one core period (888.9 ps).

AXI clock alignment
-------------------

In the chip the AXI master runs on the AXI clock's own tree, while the block's
AXI and monitor port registers run on ``clk``. The block is signed off for AXI
inputs that change no earlier than ``core_clk``'s mean arrival at its port
registers and for a master that needs the outputs held only up to that instant
(minimum delay 0 on both). The spread of arrival across the port registers and
the 8 ps hold uncertainty are covered inside the block, and it gives no hold
margin beyond that instant. The chip must therefore keep the skew between the AXI
clock at the master's flops and ``core_clk`` at the block's port registers within
the following limits. ``core_clk`` at the port registers is the clock at the
``clk`` pin plus the block's insertion delay, which the arcs of the block's
Liberty view include.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - The AXI clock at the master's flops may be
   * - hold, AXI inputs
     - early by at most the master's minimum clock-to-output delay plus the
       minimum wire delay to the block's pins
   * - hold, AXI outputs
     - late by at most the minimum wire delay from the block's pins to the
       master's flops less the master's hold time
   * - setup, AXI inputs
     - late by at most 890 ps less the master's maximum clock-to-output delay and
       the wire delay to the block's pins
   * - setup, AXI outputs
     - early by at most 890 ps less the wire delay from the block's pins and the
       master's setup time

An AXI clock aligned with ``core_clk`` at the port registers meets both hold
limits with any master whose flops have a positive clock-to-output delay and no
hold time beyond the wire delay back from the block.


Engine ports
============

Every signal pin of ``cdpd_engine`` is on its south edge in R0. Every input is
captured by a port register inside the engine, and every output is driven from a
flop. The pins are spread evenly over the core's width on M5 tracks, every bus in
ascending bit order, and from west to east they are ``blk_load``, ``blk_first``,
``blk_abort``, ``blk_table``, ``blk_beat``, ``blk_data``, ``blk_ready``,
``clk``, ``rst_n``, ``coef_we``, ``coef_half``, ``coef_addr``, ``coef_data``,
``park``, ``parked``, ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_en``,
``scan_in``, ``scan_out``, ``out_valid`` and ``out_data``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, at least two cycles long
   * - ``blk_data``
     - in
     - 240
     - the broadcast beat, formatted as ``shaper_data``
   * - ``blk_load``
     - in
     - 1
     - this beat belongs to this engine's block, as beat ``blk_beat``
   * - ``blk_beat``
     - in
     - 3
     - beat of the block, 0 to 5
   * - ``blk_first``
     - in
     - 1
     - with ``blk_load``, the block has no history, and bank positions 0 to 15 are written as zero with this beat
   * - ``blk_table``
     - in
     - 1
     - coefficient table of the block, valid with ``blk_load`` and taken at beat 5
   * - ``blk_abort``
     - in
     - 1
     - discard the block being loaded, and free its bank
   * - ``blk_ready``
     - out
     - 1
     - a bank is free, neither loading nor holding a block whose read is unfinished
   * - ``out_valid``
     - out
     - 1
     - burst of four beats, rising exactly 182 cycles (``ENGINE_OUT_DELAY``) after the edge that captures beat 5
   * - ``out_data``
     - out
     - 192
     - pair s in bits [16s+15:16s] as {Q8, I8}, two's complement, zero outside the burst
   * - ``coef_we``
     - in
     - 1
     - shadow-table write
   * - ``coef_addr``
     - in
     - 6
     - {table, k[4:0]}
   * - ``coef_half``
     - in
     - 1
     - k[5], where 0 writes bits [31:0] (H[k]) and 1 writes bits [63:32] (H[k + 32])
   * - ``coef_data``
     - in
     - 32
     - {Q16, I16}
   * - ``park``
     - in
     - 1
     - take no new block
   * - ``parked``
     - out
     - 1
     - ``park`` is high, no block is loading, waiting or in the pipeline, and BIST is not running
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, honoured only while parked
   * - ``bist_done``
     - out
     - 1
     - level, high after a BIST run completes and cleared by the next ``bist_start``
   * - ``bist_fail``
     - out
     - 1
     - level, valid with ``bist_done``
   * - ``scan_en``
     - in
     - 1
     - 1 in ``shift``
   * - ``scan_in``
     - in
     - 2
     - two scan chains
   * - ``scan_out``
     - out
     - 2
     - two scan chains, tied to 0 in the RTL

A committed bank is free again, and ``blk_ready`` can rise, no later than 36
cycles after the edge that captures beat 5.


AXI4-Lite port
==============

The slave has a 12-bit byte address and 32-bit data, and it responds OKAY (00) or
SLVERR (10). Read data is 0 with every SLVERR. Address bits [1:0] are ignored. It
handles one access at a time, and it accepts no new address of either kind until
the response of the current access has been taken (``s_axi_bready`` or
``s_axi_rready``). The write address and the write data can arrive in either
order or together. The slave waits until both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high and then raises ``s_axi_awready`` and ``s_axi_wready``
together.

A READY rises at an AXI edge at which the slave is idle and sees the VALID high,
and it falls at the next AXI edge. That edge takes the transfer if the VALIDs are
still high (``s_axi_awvalid`` and ``s_axi_wvalid`` for a write, ``s_axi_arvalid``
for a read). Otherwise, as when the master drops its VALIDs in its own reset, the
slave takes nothing and is idle again. The response is on the B or R channel three
AXI cycles after the transfer. The next READY rises no earlier than one AXI cycle
after the response has been taken and six AXI cycles after the transfer, so
accesses follow each other at most once every seven AXI cycles. A core reset
during the access can bring the response forward to two AXI cycles and the next
READY to four AXI cycles after the transfer (see "Core reset").

A write takes effect only if all four strobes are set. Any other strobe pattern
leaves every register and table as it was and gets SLVERR.

AXI reset
---------

``axi_aresetn`` resets the AXI slave alone. It is synchronized at the AXI clock's
edges, so its effect is given in AXI clock edges. E0 is the first AXI edge that
samples ``axi_aresetn`` low, and R0 the first that samples it high again. Because
the pin is asynchronous, each can come one AXI edge later when the pin changes
close to an edge. ``axi_aresetn`` must be low at two AXI edges at least.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - AXI edge
     - Slave
   * - E0, E1
     - works as usual, and can raise a READY at E1
   * - E2
     - takes a transfer whose READY rose at E1 if its VALIDs are still high, raises no READY, and withdraws its request to the register file
   * - E3 to R2
     - in reset: every READY, ``s_axi_bvalid`` and ``s_axi_rvalid`` low, ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` 0
   * - R3
     - out of reset, raises READY for a VALID that is high at this edge, unless the core logic holds it off (see "Core reset") or the slave still sees an earlier access's answer (see below)
   * - R4
     - earliest edge at which the first transfer after the reset is taken, or R5 in the case below

Every READY is therefore low in the cycles from E2 to R3, and the slave takes no
address or write data at E3 to R3. A response that is on the B or R channel after
E2 is withdrawn at E3, and an access that is not answered by E2 gets no response.
A master that raises VALID in the first cycle after R0 has its first transfer
taken at R4, four AXI cycles after R0. When ``axi_aresetn`` is sampled low at one
AXI edge only (R0 is the AXI edge after E0) and an access was taken at the AXI
edge before E0, at E0 or at E1, the slave still sees that access's answer at R2.
The first READY then rises at R4, and the first transfer is taken at R5. A monitor
reading sampled at E2 to R2 does not reach the core, and one sampled at E1 or
before, or at R3 or after, does.

Core reset
----------

A core reset is counted in core edges from K, the first core edge that samples
``rst_n`` low (design specification, section "Resets"). The slave raises no READY
from K + 2 on until the first READY after the reset. That can rise at the fifth
AXI edge after K (K + 9 or K + 10) when ``rst_n`` is sampled low at one or two
core edges, and at the second AXI edge after K + m + 4 when it is sampled low at
m edges in a row, m of three or more. A READY that rose before K + 2 takes its
transfer as usual.

An access whose transfer is taken at AXI edge A ends as below. The response and
its effect are the same for a core reset of any length. The next READY is given
for ``rst_n`` sampled low at one or two core edges, with the response taken at
once and the next VALID waiting. It is the later of the first READY above and one
AXI cycle after the response has been taken.

.. list-table::
   :header-rows: 1
   :widths: 18 22 36 24

   * - K
     - Response
     - Effect of the access
     - Next READY
   * - A - 3 or A - 2
     - SLVERR at A + 4
     - none
     - A + 8
   * - A - 1 or A
     - SLVERR at A + 6
     - none
     - A + 10
   * - A + 1
     - the core's, at A + 6
     - performed, but a coefficient write is lost
     - A + 10
   * - A + 2 to A + 10
     - the core's, at A + 6
     - performed
     - fifth AXI edge after K, A + 12 to A + 20

With K at A + 1 the register file answers the access at A + 3, before the core
logic enters reset at A + 4, so the slave returns the core's response. A
coefficient write then reaches the engines' coefficient ports at A + 5, the edge
at which they are reset, and is lost although it was answered with OKAY. The
coefficient tables are reloaded after every core reset in any case.

Register map
------------

Bits not listed read 0, and writes to them are ignored, except in
``BIST_START``. A write to a read-only address and a read of a write-only address
get SLVERR and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 17 10 9 14 38

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x43445044
     - "CDPD" in ASCII
   * - 0x004
     - ``CAPABILITY``
     - RO
     - [3:0]
     - ``NUM_ENGINES``
     - number of engines
   * -
     -
     -
     - [15:8]
     - 12
     - samples per beat
   * -
     -
     -
     - [23:16]
     - 64
     - block length
   * - 0x010
     - ``ENGINE_ENABLE``
     - RW
     - [7:0]
     - 0
     - enable mask. Bits at and above ``NUM_ENGINES`` read 0.
   * - 0x014
     - ``ENGINE_PARKED``
     - RO
     - [7:0]
     - 1 for every engine
     - engine e is parked (``parked``). Bits at and above ``NUM_ENGINES`` read 0.
   * - 0x018
     - ``STATUS``
     - RO, W1C
     - [0]
     - 0
     - overrun, sticky. Writing 1 clears it.
   * -
     -
     - RO
     - [1]
     - 0
     - swap pending
   * -
     -
     - RO
     - [2]
     - 0
     - coefficient write locked
   * -
     -
     - RO
     - [3]
     - 0
     - active table
   * - 0x01C
     - ``DROP_COUNT``
     - RO
     - [31:0]
     - 0
     - blocks dropped, cancelled or aborted, saturating at 0xFFFFFFFF
   * - 0x020
     - ``BLOCK_INDEX``
     - RO
     - [31:0]
     - 0
     - index of the next block to start, counting every block whose first beat has arrived, dealt or not
   * - 0x024
     - ``SWAP_INDEX``
     - RW
     - [31:0]
     - 0
     - a write arms a swap at this block index. A read returns the last value written.
   * - 0x028
     - ``SWAP_TAKEN``
     - RO
     - [31:0]
     - 0
     - index of the block at which the last swap took effect
   * - 0x030
     - ``BIST_START``
     - WO
     - [7:0]
     -
     - writing 1 << e starts BIST on engine e. Any other value is refused with SLVERR.
   * - 0x034
     - ``BIST_STATUS``
     - RO
     - [7:0]
     - 0
     - BIST done, one bit per engine
   * -
     -
     -
     - [15:8]
     - 0
     - BIST failed, one bit per engine, valid with its done bit
   * - 0x040
     - ``LOOP_CONTROL``
     - RW
     - [0]
     - 1
     - freeze the drive loop
   * -
     -
     -
     - [7:4]
     - 4
     - bias_shift. With 15 the bias is limited to -256 to 255.
   * -
     -
     -
     - [11:8]
     - 4
     - gain_shift. With 14 and 15 the gain is capped at 511 and 255.
   * -
     -
     -
     - [25:16]
     - 256
     - mon_delay, the number of consecutive core cycles of lane activity before a monitor reading is used
   * - 0x044
     - ``LOOP_TARGET``
     - RW
     - [11:0]
     - 2048
     - mean_target
   * -
     -
     -
     - [27:16]
     - 512
     - ac_target
   * - 0x048
     - ``GAIN_TRIM``
     - RW
     - [9:0]
     - 256
     - drive gain, unsigned, 256 is 1.0. A read returns the loop's current value.
   * - 0x04C
     - ``BIAS_TRIM``
     - RW
     - [9:0]
     - 0
     - drive bias, signed, in quarter LSBs. A read returns the loop's current value.
   * - 0x050
     - ``MON_LAST``
     - RO
     - [11:0]
     - 0
     - last monitor reading seen by the core
   * - 0x100 + 4 x seg
     - ``ARCSINE_I[seg]``
     - RW
     - [9:0]
     - none
     - base of segment seg (0 to 15) for the I rails, signed
   * -
     -
     -
     - [23:16]
     - none
     - slope of the segment, unsigned, 16 is 1.0
   * - 0x140 + 4 x seg
     - ``ARCSINE_Q[seg]``
     - RW
     - [9:0], [23:16]
     - none
     - as ``ARCSINE_I``, for the Q rails
   * - 0x400 + 4 x k
     - ``COEF[k]``
     - WO
     - [15:0]
     - none
     - real part (I) of coefficient k (0 to 63), Q1.14, written into the shadow table of every engine
   * -
     -
     -
     - [31:16]
     - none
     - imaginary part (Q)

Every other address in 0x000 to 0xFFF is unmapped. The arcsine tables have no
reset and keep their contents through a core reset, and a read before the first
write returns an undefined value (X in simulation). The coefficient tables are in
SRAM and keep their contents through a core reset.

The arcsine tables are held in three copies, each beside the rail maps of four
neighbouring pairs (pairs 0 to 3, 4 to 7 and 8 to 11). Every write updates the
entry in all three copies in the same cycle, and a read returns the copy of pairs
4 to 7. Once an entry has been written, every pair therefore uses the value that
a read returns. Until then the three copies of the entry can hold different
values.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, and says where the order is free. The timing of an AXI access relative
to the sample stream is not defined to the cycle. Where it matters, the registers
named below tell you which block an action took effect at.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A read and a write both waiting
     - The slave takes the kind that it did not take last, one access at a time, and the write first after an AXI reset. A write counts as waiting once ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and a read once ``s_axi_arvalid`` is high.
   * - A coefficient write while a swap is pending, or before the last block that uses the old table has read it (``STATUS[2]`` is 1)
     - SLVERR, and no table changes. Poll ``STATUS[2]`` until it is 0, then write.
   * - A coefficient write while an engine runs BIST
     - The write is performed in every other engine and answered as usual. The engine under BIST does not receive it, because its SRAMs belong to BIST, and its tables are reloaded after BIST anyway.
   * - A write of ``SWAP_INDEX`` while a swap is pending
     - SLVERR. The pending swap keeps its index, which a read of ``SWAP_INDEX`` still returns.
   * - A write of ``SWAP_INDEX`` with an index already passed
     - The swap takes effect at the next block to start. ``SWAP_TAKEN`` gives its index, and the output uses the old table before that block and the new one from it on.
   * - A swap armed while no beat arrives
     - The swap stays pending until the next block's first beat, and the coefficient lock stays set until then.
   * - ``BIST_START`` with more or fewer than one bit set, for an engine at or above ``NUM_ENGINES``, for an engine whose enable bit is set, or for an engine that is not parked (still draining, or already running BIST)
     - SLVERR, and no BIST starts. BIST can run on several engines at once, started by one write each.
   * - An enable bit set while that engine runs BIST
     - The engine takes no block until BIST is done and then takes blocks with the tables it holds, which BIST has cleared. Set the bit only after the coefficient table has been reloaded and swapped.
   * - An enable bit cleared during traffic (park)
     - The engine is dealt no block whose first beat comes after the write. Blocks already dealt are finished and leave in order, and ``ENGINE_PARKED`` shows the bit once none is in flight. If the other engines cannot take the input, blocks are dropped as for an overrun.
   * - An enable bit set during traffic
     - The engine can be dealt the next block to start.
   * - Park with an incomplete block
     - If the engine's block receives no beat for 64 core cycles, it is aborted and counted in ``DROP_COUNT``, ``STATUS[0]`` is not set, and the engine parks. If a beat arrives sooner, the block is finished and output.
   * - Overrun
     - A block that no engine can take is dropped at its first beat, or cancelled at its beat 5. ``STATUS[0]`` is set and ``DROP_COUNT`` rises by one. The output lacks that block's four beats, and later blocks are not affected.
   * - A write of 1 to ``STATUS[0]`` in the cycle in which a block is dropped
     - The bit stays set.
   * - A trim write and a monitor reading that the loop uses
     - A trim write taken at AXI edge A loads the trim and its accumulator at core edge A + 4. A reading taken at AXI edge M is integrated at M + 7 and changes the trims at M + 8 (design specification, section "AXI slave and core"). A write taken at M + 2 or before is therefore integrated by the reading, and one taken at M + 4 or after replaces the reading's result. Freeze the loop (``LOOP_CONTROL[0]``) before you write a trim that must hold exactly.
   * - A write of ``LOOP_CONTROL`` or ``LOOP_TARGET`` while a reading is in the loop
     - A write taken at AXI edge A changes the register at core edge A + 4. A reading taken at AXI edge M reads the freeze bit and mon_delay in the cycle that ends at M + 2, the targets in the one that ends at M + 7 and the shifts in the one that ends at M + 8. A write taken at M - 4 or before therefore applies to every step of the reading, one taken at M - 2 to M + 2 to the targets and shifts only, and one taken at M + 4 or after to none. A reading that has passed the freeze bit is integrated even if the loop is frozen meanwhile.
   * - A core reset with an access in flight
     - The outcome is given edge by edge in "Core reset", also for the shortest core reset, in which a single core edge samples ``rst_n`` low. An accepted access that the core answered before it entered reset gets the core's response. Any other accepted access is answered with SLVERR (read data 0) and is not performed, neither before the reset nor after it. A response already on the B or R channel stays as it was. Repeat a coefficient or arcsine write that was answered with SLVERR, and reload the coefficient tables after every core reset, because one coefficient write answered with OKAY can be lost.
   * - An access in the first cycle after a core reset
     - It waits with its READY low until the first READY that "Core reset" gives, and then completes normally.
   * - An AXI reset with an access in flight
     - The access gets no response, since the slave resets ``s_axi_bvalid`` and ``s_axi_rvalid``. A write may or may not have been performed in the core. No READY is high while the slave is in reset (see "AXI reset"). The sample stream and every setting carry on.
   * - An access in the first cycle after an AXI reset
     - It waits with its READY low until R3, is taken at R4 (R5 in the case given under "AXI reset"), and then completes normally.
   * - A monitor reading during a reset
     - A reading sampled at AXI edges E2 to R2 of an AXI reset never reaches the core. A reading during a core reset is lost, and ``MON_LAST`` reads 0 after it.
   * - A core reset while BIST runs
     - BIST stops and ``BIST_STATUS`` reads 0. The SRAM contents are undefined, and they are reloaded as after every core reset.
   * - A write with ``s_axi_wstrb`` other than 0xF
     - SLVERR at every address, with no effect.
   * - An unmapped address
     - SLVERR. A read returns 0, and a write has no effect.
   * - A read in the coefficient window (0x400 to 0x4FC)
     - SLVERR, with data 0. The tables can be checked only through the output.
