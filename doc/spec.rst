==================================
Camborne-CDPD design specification
==================================

Camborne-CDPD predistorts one transmit lane of a metro direct-detect optical DSP
for the chromatic dispersion of its fiber. It is placed between the pulse shaper
and the DAC. The pulse shaper delivers the complex single-sideband field, carrier
included, as 12 samples per core clock, and the block returns 12 pairs of 8-bit
DAC codes per clock. At a core clock of 1.125 GHz the lane carries 13.5 GSa/s.
The DSP has four lanes, one per wavelength, and each lane has its own copy of the
block.

The filter is a 64-point overlap-save filter. The top level ``cdpd_top`` cuts the
stream into blocks and deals them to ``NUM_ENGINES`` identical engines
(``cdpd_engine``), which are hardened once and placed ``NUM_ENGINES`` times. An
engine transforms a block, multiplies every bin by a stored coefficient and
transforms it back. The top returns the blocks in order, maps every rail through
an arcsine segment table that linearizes the modulator, and trims the drive gain
and bias from a monitor-photodiode reading. Firmware reaches the tables and the
loop through AXI4-Lite.

The ports, their pin order and timing, the register map and the outcome of every
access that can meet another are given in the interface specification. You will
find the chip-level view in the integration notes.


Data flow
=========

Framing
-------

Count the valid input beats after the end of a core reset as c = 0, 1, 2 and so
on. Beat c carries input samples 12c to 12c + 11, sample s of the beat being
input sample 12c + s. Block j holds input samples 48j - 16 to 48j + 47, so it
repeats the last 16 samples of block j - 1 and adds 48 new ones. A block spans
the six beats 4j - 2 to 4j + 3, and its first two beats are the last two of block
j - 1. In other words, beat c is beat p = (c + 2) mod 4 of block J = (c + 2) div 4
and, when p is 0 or 1 and J is at least 1, also beat p + 4 of block J - 1. A block
is complete every four valid beats.

The beats of a block fill a 64-sample bank as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - Beat of the block
     - Bank positions
     - Samples of the beat
   * - 0
     - 0 to 3
     - 8 to 11
   * - 1
     - 4 to 15
     - 0 to 11
   * - 2
     - 16 to 27
     - 0 to 11
   * - 3
     - 28 to 39
     - 0 to 11
   * - 4
     - 40 to 51
     - 0 to 11
   * - 5
     - 52 to 63
     - 0 to 11

Block 0 has no history. Its first beat is c = 0, which is loaded as beat 2 with
``blk_first``, and bank positions 0 to 15 are written as zero with that beat.
Every input sample after a core reset therefore reaches the output.

Dealing
-------

The distributor (``cdpd_distributor``) broadcasts every beat to all engines on
one 240-bit bus and tells each engine which beats belong to its own block
(``blk_load``, ``blk_beat``). Every engine has two 64-sample input banks, used in
turn, so it can load one block while it reads the previous one.

An engine reads a committed block as 32 sample pairs in 32 consecutive cycles,
starting a fixed number of cycles after the block's beat 5. Every later step has
a fixed latency. Two commits to one engine must therefore be at least 32 cycles
apart, and blocks leave the engines in the order in which they were committed.
When valid has gaps, the time of a block's beat 5 is not known at its first beat,
so the distributor decides in two steps:

1. At the block's first beat it deals the block to one engine that qualifies. An
   engine qualifies if its enable bit is set and it is not running BIST, it is not
   loading a block, its ``blk_ready`` is high, and by the distributor's own count
   it holds fewer than two banks. A bank counts as held from the deal until 40
   cycles after that block's beat 5. A cancelled or aborted block's bank counts as
   free at once. Among the engines that qualify, the one whose last commit lies
   furthest in the past is taken (an engine that has never committed counts as the
   oldest). A tie goes to the lowest index after the engine dealt last, counted
   cyclically (after a core reset, from engine 0). If no engine qualifies, the
   block is dropped.
2. At the block's beat 5, if fewer than 32 cycles have passed since that engine's
   previous commit, the distributor sends ``blk_abort`` instead of beat 5 and the
   block is cancelled. Otherwise beat 5 commits the block.

A dropped or cancelled block sets the sticky overrun bit and adds one to the drop
counter. There is no backpressure on the input, so the output lacks that block's
four beats. The next block is not affected, because its history comes from the
input.

An engine whose enable bit is cleared takes no new block. Blocks already dealt to
it are finished, and the engine parks once none is in flight. If it holds an
incomplete block that has received no beat for 64 cycles, the distributor aborts
that block, adds one to the drop counter without setting the overrun bit, and the
engine can park. An enabled engine holding an incomplete block waits for the next
beat with its root clock gate closed. The last block of a stream therefore leaves
only when its last beat has arrived.

Engine steps
------------

Inside an engine the samples move two per clock as the pair (x[n], x[n + 32]),
which is the input of the first radix-2 butterfly. The input bank therefore
replaces the first stage's delay line. A complex sample is 32 bits ({Q16, I16}),
so one SRAM word holds one pair of samples or one pair of coefficients.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Step
     - Unit
     - Function
   * - 1
     - ``cdpd_engine_ingest``
     - two 64 x 20-bit input banks, loaded by beat and read as pairs n = 0 to 31
   * - 2
     - ``cdpd_fft64``
     - 64-point FFT, two-path radix-2\ :sup:`2` delay-commutator pipeline
   * - 3
     - ``cdpd_reorder``
     - pair words (X[k], X[k + 32]) from the FFT's output order to natural k, in SRAM
   * - 4
     - ``cdpd_coef_mult``
     - two complex multiplies per clock by H[k] and H[k + 32] from the coefficient SRAM
   * - 5
     - ``cdpd_fft64`` (``INVERSE = 1``)
     - 64-point IFFT of the same structure
   * - 6
     - ``cdpd_reorder``
     - pair words (y[m], y[m + 32]) to natural m, in SRAM
   * - 7
     - ``cdpd_engine_egress``
     - drops block samples 0 to 15 and returns samples 16 to 63 as a burst of four 12-sample beats

Every unit advances every cycle without a stall, and a block's control travels
with its data as a valid and index tag. The units' latencies are constants in
``cdpd_datapath_pkg`` (``FFT64_LATENCY``, ``REORDER_LATENCY``, ``COEF_MULT_LATENCY``),
and the engine's ``ENGINE_OUT_DELAY`` (182 cycles from beat 5 at the engine pins to
the first ``out_valid``) and ``ENGINE_COEF_DONE`` (106 cycles from beat 5 to the
cycle after the block's last coefficient read) are derived from them in
``cdpd_pkg``. A committed bank is free again no later than 36 cycles after
its beat 5.

Collector, rail map and drive loop
----------------------------------

An engine finishes every block ``ENGINE_OUT_DELAY`` cycles after its beat 5, and
consecutive commits are at least four cycles apart, so the four-beat bursts reach
the top in block order and never overlap. Every engine drives zero on
``out_data`` outside its burst, and the collector ORs the engines' buses and
valids into one registered bus. It does so in two registered stages: each group
register takes two neighbouring engines of the line (0 and 1, 2 and 3, 4 and 5)
and sits beside their pins, and the second stage ORs the three groups, masked by
their valids. Only the three group buses therefore run along the band to the
rail maps, where pairing engines k and k + 3 ran six 192-bit buses to one place
(run T16).

Each of the 24 rails (I and Q of the 12 pairs) then passes through
``cdpd_rail_map``. It looks up the segment of its rail's arcsine table (I rails use
``ARCSINE_I``, Q rails ``ARCSINE_Q``), applies the drive gain and bias of the loop,
and saturates to the 8-bit DAC code. While ``dac_valid`` is low every rail carries
the idle code.

``cdpd_drive_loop`` trims the drive bias toward a target mean of the monitor
reading and the drive gain toward a target AC amplitude, each through an
integrator with a programmable shift. The loop uses readings only while the lane
has been active for a programmable time, so the trims hold while the lane is idle.
Firmware can freeze the loop and write both trims directly.

Each of the 12 rail pairs holds its own registered copy of the gain and the bias
term, so that the loop's registers drive 12 local copies beside the pairs rather
than 24 rail maps along the band. A new trim therefore reaches the rail maps two
cycles after the loop's register changes. The rail map applies the gain one stage
before the bias, so the beat that is between those two stages when the copies change
takes the new bias with the old gain. A pair's copy loads in the cycle after the
loop's own copy may have changed, from a flag that the loop registers with its trim
enable and that each pair registers again, and throughout a core reset.

The arcsine tables are kept in three copies of all 32 entries along the band, each
beside the rail maps of four neighbouring pairs (pairs 0 to 3, 4 to 7 and 8 to 11),
since one copy read by all 24 rail maps drew their segment reads into one spot of the
band (run T26's global routes overflowed there). Every copy takes every write: the
arcsine index and data of a table write are registered beside each copy, and each
copy is written in the same cycle as the register file's write pulse. An arcsine read
reads the middle copy: each table (I and Q) reads its 16 entries into a register
beside it, from its own copy of the command's index registered in the same cycle as
the command register, and the answer picks the table, in the access's second cycle
as before.

The valid that loads each rail map stage is copied in the same way: each pair
registers the collector's beat valid into a pipeline of its own, in step with the
collector's, and ``dac_valid`` and the drive loop's beat valid come from separate
registers of equal value, so that each sits beside its loads. Synthesis keeps these
copies (``keep``), since it would otherwise merge equal registers into one.


Arithmetic
==========

The RTL and the reference model (``model/cdpd_model.py``) agree bit for bit at
every step below. Values are two's complement unless marked unsigned, ``>>>`` is
an arithmetic shift, and rounding adds half an LSB before the shift.
``sat16(x)`` clamps to [-32768, 32767] and ``sat8(x)`` to [-128, 127].

Ingest
   Each 10-bit component becomes 16 bits as ``x16 = x10 * 32``. A full-scale input
   (±511) becomes ±16352, which leaves one bit of headroom. Pair n, n = 0 to 31, is
   (x[n], x[n + 32]).

FFT and IFFT
   Both are 64-point radix-2\ :sup:`2` decimation in frequency, defined on an array
   x[0..63] in natural order. Stage s = 0 to 5 has the span L = 32 >> s. For every
   base b = 0, 2L, 4L and so on, and every j = 0 to L - 1, with a = x[b + j] and
   c = x[b + j + L], each component is computed as::

      FFT:   x[b+j] = (a + c + 1) >>> 1      x[b+j+L] = sat16((a - c + 1) >>> 1)
      IFFT:  x[b+j] = sat16(a + c)           x[b+j+L] = sat16(a - c)

   After stages 0, 2 and 4, with G = 64 >> s (64, 16, 4), every position q with
   (q mod G) div (G / 4) = 3 is multiplied by -j in the FFT or +j in the IFFT::

      -j:  (re, im) -> (im, sat16(-re))
      +j:  (re, im) -> (sat16(-im), re)

   After stages 1 and 3, with G = 64 >> (s - 1) (64, 16), r = q mod G,
   quarter = r div (G / 4), m = r mod (G / 4) and e = m * [0, 2, 1, 3][quarter],
   x[q] is multiplied by W = exp(-2*pi*i*e/G) in the FFT and exp(+2*pi*i*e/G) in
   the IFFT. The twiddle has 16-bit parts wr = round(16384 * cos) and
   wi = round(16384 * sin), where the sine takes the sign of the exponent and
   round() rounds half away from zero. The product is::

      re' = sat16((re*wr - im*wi + 8192) >>> 14)
      im' = sat16((re*wi + im*wr + 8192) >>> 14)

   A twiddle with e = 0 is the identity and needs no multiplier. At the output,
   positions 2i and 2i + 1 hold X[k] and X[k + 32] with k = bitrev5(i). The FFT
   thus returns the pair words (X[k], X[k + 32]), scaled to the DFT divided by 64,
   and cannot overflow. The IFFT, fed with (Y[k], Y[k + 32]) in natural k order,
   returns (y[m], y[m + 32]) as the unscaled sum, saturated. The lane gain is 1.

Reorder
   The SRAM word is {second, first} = {X[k + 32], X[k]}, each half {Q16, I16}. It is
   written at {parity, k} and read in natural k, where the address bit 5 (parity)
   alternates from block to block.

Coefficient multiply
   The coefficient word at {table, k} holds H[k] in bits [31:0] and H[k + 32] in bits
   [63:32], each {Q16, I16} in Q1.14 (16384 is 1.0). Z = X * H is computed as::

      re = sat16((Xr*Hr - Xi*Hi + 8192) >>> 14)
      im = sat16((Xr*Hi + Xi*Hr + 8192) >>> 14)

Egress
   Each component becomes ``y8 = sat8((y16 + 64) >>> 7)``. An 8-bit output thus
   carries the 10-bit input divided by 4, and peaks that the filter adds above the
   input's full scale are clipped here. Output beat b = 0 to 3 holds block samples
   16 + 12b to 27 + 12b, pair s in ``out_data[16s+15:16s]`` as {Q8, I8}.

Collector
   The OR of the engines' ``out_data`` and ``out_valid``, registered.

Rail map
   For every rail, with v the signed 8-bit value::

      u    = v + 128                        (0 to 255)
      seg  = u[7:4]
      off  = u[3:0]
      d    = base[seg] + ((slope[seg] * off + 8) >> 4)
      t    = (d * gain + bias * 64 + 128) >>> 8
      code = sat8(t) + 128                  (8-bit offset binary)

   The table entry has a signed 10-bit base and an unsigned 8-bit slope
   (16 is 1.0). The gain is unsigned 10-bit (256 is 1.0) and the bias signed
   10-bit in quarter LSBs. The identity table is base[seg] = 16 * seg - 128 with
   slope 16, and with gain 256 and bias 0 it returns code = v + 128. The idle code
   is 0x80 on every rail.

Drive loop
   The monitor reading r is 12 bits unsigned. The core counts the cycles since
   the last ``dac_valid`` beat (gap, saturating at 1023). The lane is active while
   gap < 64, and run counts consecutive active cycles (saturating at 1023, zero
   when not active). A reading is used only if the loop is not frozen and
   run >= mon_delay. Counted in core edges, with ``dac_valid`` at the port first high
   after a pause of 64 cycles or more in the cycle that ends at edge F + 1, a
   reading taken at AXI edge M (see "AXI slave and core") meets this test if
   M >= F + mon_delay and the lane has stayed active. With ``dac_valid`` last high
   in the cycle that ends at edge L + 1, a reading taken at M >= L + 65 fails it
   unless mon_delay is 0. For every reading used::

      mean      = r << 4                           (first reading used, see below)
      mean     += ((r << 4) - mean) >>> 4          (later readings, 16 bits unsigned, 4 fraction bits)
      bias_acc += mean_target - r                  (24 bits signed, saturating)
      ac        = |r - (mean >> 4)|
      gain_acc += ac_target - ac                   (24 bits signed, saturating)
      bias      = clamp(bias_acc >>> bias_shift, -512, 511)
      gain      = clamp(gain_acc >>> gain_shift, 0, 1023)

   The first reading used after a core reset, and the first used after a write
   that clears ``LOOP_CONTROL.freeze`` while it is set, loads the mean directly,
   so its AC term is zero. A mean that started at zero would count the whole
   reading as AC until it settled and drain the gain accumulator by about 31,000
   at mid-scale readings. A trim write does not reload the mean.

   A write of a trim loads it and sets its accumulator to the value shifted left by
   its shift, saturated to 24 bits. Because the accumulators are 24 bits wide,
   gain_shift 14 and 15 cap the gain at 511 and 255, so unity gain cannot be
   reached with 15, and bias_shift 15 limits the bias to -256 to 255. A trim
   written beyond its cap reads back as written until the next reading used
   (a gain of 1023 written with gain_shift 14 then becomes 511). A core reset
   freezes the loop and sets gain 256, bias 0, gain_acc 256 << gain_shift,
   bias_acc 0, mean 0, gap 1023 and run 0, and the next reading used loads the
   mean.

   Note that a write of a new shift does not rescale either accumulator. After
   changing ``gain_shift`` or ``bias_shift`` you must write ``GAIN_TRIM`` and
   ``BIAS_TRIM`` again before you unfreeze the loop, or the first reading used
   moves the trim by the change of scale.


Coefficient
===========

The coefficient undoes the fiber's quadratic phase. It is the frequency-domain
equalizer of "Experimental demonstration of adaptive digital monitoring and
compensation of chromatic dispersion for coherent DP-QPSK receiver" (section 2.1),

.. math::

   H(f) = \exp\left(j \pi \lambda^2 \, CD \, f^2 / c\right),

applied before the fiber instead of after it, with one dispersion value CD (in
ps/nm) per link and the lane's wavelength. Bin k is at f = k * Fs / 64 for
k = 0 to 31 and at f = (k - 64) * Fs / 64 for k = 32 to 63, where Fs = 13.5 GHz.

The impulse response of H is centred on tap 0, and its taps before zero would wrap
into the kept end of the block. The table therefore stores
H[k] * exp(-j*pi*k/4), which delays the response by 8 samples into taps 0 to 16,
inside the 16-sample overlap, with the unwanted-sideband bins zero and the wanted
bins set as described below. The lane output is then the input filtered by H and
delayed by 8 samples. The delay is less than one beat and does not change the
block timing. Firmware computes the table and writes it as 64 Q1.14 values,
rounded half away from zero. The reference design of the table is
``design_coefficients`` in ``model/cdpd_coefficients.py``.

Tables and swaps
----------------

Each engine's coefficient SRAM holds table 0 in words 0 to 31 and table 1 in
words 32 to 63. The coefficient address is {table, k mod 32}, and k div 32 selects
the half of the word. One of the two tables is active and the other is the shadow
table. A coefficient write from AXI goes to the shadow table of every engine at
once. The distributor registers the write once for each pair of neighbouring
engines, in the same cycle, and each copy stands beside its pair. A single register
for all six engines drove 250 um of band into the engines' coefficient ports, whose
input budget is shorter than a cycle, and missed setup by 435.6 ps on the first
global routes of run T19. Each copy has its own clock gate, so synthesis keeps the
three equal copies apart.

The active table travels with every block as ``blk_table``, taken at the block's
first beat. Every engine, parked or not, therefore changes tables on the same
block, and no engine keeps table state. A write of the swap index arms a swap.
The first block j whose first beat arrives while a swap is armed and for which
(j - swap_index) mod 2\ :sup:`32` < 2\ :sup:`31` uses the other table. The active
table flips at that block, its index is recorded as ``SWAP_TAKEN``, and the swap
is no longer pending. An index already passed thus takes effect at the next block.

Coefficient writes are locked while a swap is pending and until the last block
that uses the old table has read its coefficients. That is the block before the
swap block, ``ENGINE_COEF_DONE`` cycles after its commit. If that block was
cancelled, aborted or dropped, or if there is none, the lock clears when the last
block committed before it has read its coefficients, or at once if none is in
flight.

Coefficient table and occupied band
-----------------------------------

The pulse shaper's field occupies the carrier at 0 Hz and one sideband from
0.05 Fs to 0.40 Fs (0.675 GHz to 5.4 GHz). Bins 32 to 63, which hold the other
sideband and the Nyquist bin, carry no signal. They are stored as zero, so that
the block adds no noise or quantization products there.

Zeroing those bins multiplies H by a band mask, and the response of the product
is no longer held within taps 0 to 16. A block would then differ from a linear
filter by the part of the response that wraps around. The table design therefore
does not sample H. Bin 0 carries the carrier at exactly 1.0, and bins 1 to 31 are
chosen by weighted least squares so that the worst of the kept positions has the
smallest error across the occupied band.

The block output must stay within -25 dB of the whole-record linear filter by H
(with the 8-sample delay, over the carrier and the occupied band). The error is
the mean-square difference at a kept position, over many blocks, relative to the
sideband's power. It must hold at every kept position, at 1,280 ps/nm and at
4,000 ps/nm, for the bit-exact lane. ``tests/test_model.py`` checks this at a
wavelength of 1,550 nm.


Throughput and latency
======================

An engine reads 64 samples in 32 cycles, and 48 of them are new, so it carries
1.5 useful samples per clock. Eight engines carry the full 12 samples per clock,
and six carry 9 (10.125 GSa/s), in which case the lane is derated. The throughput
limit is therefore set per engine, at 1.5 samples per clock, and the lane must
carry at least 9. ``CAPABILITY`` reports the engine count, and the sustained
workload drives 1.5 x ``NUM_ENGINES`` samples per clock.

``NUM_ENGINES`` is set once, from the first synthesis. You take the engine and top
cell counts (buffers and ties aside) and choose the count from 6 to 8 that brings
``NUM_ENGINES`` x engine + top nearest 251,000 cells. On the plan's estimate of
29,000 cells per engine and 19,000 at the top, this count would be 8. The first
synthesis gave 71,682 cells an engine and 45,706 at the top, so six engines
(475,800 cells) come nearest, ``NUM_ENGINES`` is 6, and the lane carries 9 samples
per clock. The counts are recorded in ``runs/engine_first_pass.rst``.

Latency is counted from the cycle in which a block's first beat is on
``shaper_data`` to the cycle in which its first output beat is on ``dac_code``, at
full rate and without gaps. The limit is 240 core cycles. The budget below is the
plan's estimate. The exact figures are the units' constants, and the workload
run reports the measured latency, 201 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Input register, beats 0 to 5 of the block, distributor pipeline
     - 8
   * - FFT pipeline
     - about 50
   * - FFT reorder: the read starts 22 words after the first write, because words 3 and 7 are written 21 words late, plus the SRAM read
     - 23
   * - Coefficient read and multiply
     - 5
   * - IFFT pipeline
     - about 50
   * - IFFT reorder
     - 23
   * - Egress: the burst waits for pair m = 31, which holds samples 31 and 63
     - 33
   * - Collector, rail map, output register
     - 8
   * - Total
     - about 200

One more block buffer would cost 32 cycles of the margin of about 40, which must
also cover the two FFT figures that are still estimates. No block buffer can
therefore be added anywhere on the path.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Clock
     - Port
     - Period
     - Source
   * - ``core_clk``
     - ``clk``
     - 0.8889 ns (1.125 GHz)
     - the DAC rate divided by 12
   * - ``axi_clk``
     - none, virtual
     - 1.7778 ns (562.5 MHz)
     - divided from the same source outside the block, rising edges aligned with every other ``core_clk`` edge

Every register of the block runs on ``core_clk``, and one clock tree from ``clk``
reaches all of them. The AXI slave and its reset synchronizer hold the registers
that work at the AXI clock's rate. They sit behind clock gates that the input
``axi_phase`` opens, and ``axi_phase`` is high in the core cycle that ends on a
rising edge of the AXI clock, so these registers load at the AXI clock's edges
and at no other edge.

``axi_phase`` drives the enables of these clock gates directly, without a
register at the port, unlike the other inputs. A registered copy would be high in
the cycle after, which ends on a core-only edge, so the slave would load at the
wrong edges. The pin is timed as a clock-gate enable, against the gates' setup
before the rising edge of ``clk``, with the 355 ps input delay of the core ports.

The AXI clock is not a port of the block. The functional constraints create it as
the virtual clock ``axi_clk``, whose edges lie on every other ``core_clk`` edge
at the registers' mean clock arrival, so that the AXI and monitor ports keep the
specification's budgets against it. Paths from those inputs into the slave and
from the slave to those outputs are multicycle paths of two core periods. They
rest on two checks in the slave's simulation: every register of the slave changes
only after a cycle with ``axi_phase`` high, and ``axi_phase`` is never high in
two cycles in a row. Every other path is a single-cycle ``core_clk`` path, the
register bridge between ``cdpd_axi_slave`` and ``cdpd_regs`` included.

The AXI clock had a port and a tree of its own in earlier layouts. Two trees can
be balanced at one corner only, because a buffer chain at a clock port speeds up
from the slow to the fast corner more than ``core_clk``'s tree does. Balanced at
the slow corner, the AXI clock arrived about 250 ps early at the fast corner, and
every path from the AXI slave into the core missed hold there. With one tree, the
balance holds at every corner.

No clock is asynchronous to another. Setup uncertainty is 27 ps and hold
uncertainty 8 ps on every clock, with 5% OCV derates.

There are two modes. In ``func`` the clocks run as above. In ``shift``, ``clk``
runs at 100 MHz (10 ns) from the tester and ``scan_en`` is 1, which opens every
clock gate, so every chain shifts on ``clk``.

AXI slave and core
------------------

The slave's registers load only at AXI edges, so every signal that the slave
drives into the core lasts at least two core cycles, and the slave sees a signal
of the core only at AXI edges. No signal therefore crosses between them as a
one-cycle pulse. Each is either a level that stays until the other side has
answered it or a toggle, so that the core takes every request and every reading
once and the slave misses no answer.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - Signals
     - From, to
     - Scheme
     - Taken once because
   * - ``access_req`` with the command (``access_write``, ``access_addr``,
       ``access_wdata``, ``access_strobe_full``)
     - slave to ``cdpd_regs``
     - level, raised at an AXI edge together with the command, and dropped at the
       AXI edge at which the response goes out on the B or R channel
     - the register file starts an access only while no access is in progress
       and it holds no answer (``access_done`` low), so a request that stays up
       after it was performed is not taken again
   * - ``access_done`` with ``access_error`` and ``access_rdata``
     - ``cdpd_regs`` to slave
     - level, set with the answer in the cycle after the access, and held until
       the register file has seen the request low
     - the slave acts on it only while it waits for an answer, and raises no new
       request until it has seen ``access_done`` low at an AXI edge
   * - ``mon_toggle`` with ``mon_data``
     - slave to drive loop
     - toggle, inverted at every AXI edge that takes a reading, with the reading
       registered at the same edge
     - the drive loop compares the toggle with its own copy one cycle older,
       which gives one event for each inversion
   * - ``request_held`` of the core reset
     - reset synchronizer to slave
     - level of at least five core cycles (see "Resets")
     - the slave gives up an access only after it has seen the request at two AXI
       edges in a row

An access runs as follows, counted in core edges from the AXI edge A at which the
transfer is taken and the request rises. A + 2, A + 4 and so on are AXI edges.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - A
     - the slave raises ``access_req`` with the command
   * - A + 1
     - the register file registers the request
   * - A + 3
     - the register file registers the answer and any write pulse, and
       ``access_done`` rises, at a core-only edge
   * - A + 4
     - the slave samples ``access_done``, and a write of a loop setting or a trim
       has changed its register
   * - A + 6
     - the response is on the B or R channel, and ``access_req`` drops
   * - A + 8
     - ``access_done`` drops
   * - A + 10
     - the slave samples ``access_done`` low
   * - A + 12
     - earliest READY of the next access, whose transfer is taken at A + 14

Back-to-back accesses therefore follow each other every seven AXI cycles when the
master takes each response at once. A reading taken at AXI edge M inverts
``mon_toggle`` at M, the drive loop registers the toggle and the reading at
M + 1, and it takes the reading in the cycle after that. If the reading is used,
the loop integrates it at core edge M + 7 and derives the new trims at M + 8.
Readings come at most once an AXI cycle, which is the rate that the loop's
pipeline is built for.

The AXI unit testbench (``tb/units/axi_tb.sv``) checks this at both phases of
``axi_phase`` against the core's own cycle, as the runs ``axi`` and ``axi_late`` of
``tb/units/top_units.py``. It compares the register file's accesses with the
responses over 21 back-to-back accesses, a write of ``SWAP_INDEX`` among them,
checks the level handshake at every core edge, and checks that 18 readings, 12 of
them at consecutive AXI edges, reach the drive loop once each and in order.

Resets
------

The core reset ``rst_n`` and the AXI reset ``axi_aresetn`` are active low and
asynchronous at the pins. Each passes through ``cdpd_reset_sync``, a chain of
plain flops, so the reset is asserted and released on the clock. The core reset's
chain loads at every core edge and has four stages. Its second stage is the core's
reset request, one AXI cycle before the core logic enters reset, and the register
file starts no access while it is high.

The core logic takes its reset from nine copies of the fourth stage (see the table
below). Each copy takes the third stage, as the fourth stage does, but holds it
asserted for a second cycle when the third stage was asserted for one cycle only,
so all nine assert and release in the same cycle. Counted from the first core edge
K that samples ``rst_n`` low, the request is asserted at K + 1 and the copies at
K + 3, so the core logic is first reset at K + 4. The copies stay asserted for as
many cycles as ``rst_n`` was sampled low, and for two cycles at least, so the core
reset lasts at least two core cycles. ``rst_n`` low for two core cycles can be
sampled low at a single core edge. Every stage is then asserted for one cycle
only, but the copies stay asserted for two and release at K + 5, as after a reset
that two edges sample low.

A request of one cycle can fall between two AXI edges. The AXI slave therefore
takes the request held from the second stage until one core cycle after the core
reset's last cycle (``request_held``). It is asserted at K + 1 and released at
K + 6 when one or two edges sample ``rst_n`` low. That is at least five core
cycles, so the slave sees it at two AXI edges in a row whatever the phase. From
then on the slave raises no READY until the second AXI edge after the held request
has dropped, which is the fifth AXI edge after K when one or two edges sample
``rst_n`` low. It answers with SLVERR an access that it had taken and that the
core did not answer before its reset, once it has seen the request at two AXI
edges in a row. The register file takes no request that was up during a core reset
until the slave has dropped it, so such an access is never performed after the
reset.

The AXI reset's chain loads at the AXI clock's edges and has three
stages. The slave reads the second of them as its own reset request, one AXI
cycle before it enters reset. From the request on it raises no READY and drops
its request to the register file, so that no transfer is taken while the slave
is in reset and the bridge is idle when the reset ends.

The core clock must run and ``axi_phase`` must toggle while a reset is applied.
``rst_n`` must be held low for at least two core cycles and ``axi_aresetn`` for
at least two AXI cycles. Datapath registers have no reset, and control registers
have a synchronous reset.

Of the nine copies, three reset the top's own logic and one drives each engine's
``rst_n`` pin. In the line of engines every load sits in the south band, and each
copy is placed among its own loads. Each engine registers its pin, so the engine's
logic enters and leaves reset one core edge after the top's logic. Because the
core reset lasts at least two cycles, the two are in reset together at one edge at
least, and neither side samples the other's state from before the reset when it
leaves reset. The engine's control port registers are cleared from the pin itself,
at the same edges as the top's logic, so that they take a beat or a coefficient
write that the top sends in its first cycle after the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Copy
     - Band
     - Loads
   * - ``core_rst``
     - south band
     - the distributor, the collector, and the collector's ``dac_valid`` and
       ``loop_valid`` registers
   * - ``north_rst``
     - south band
     - the register file and the drive loop, and the register that carries an
       arcsine write to the tables
   * - ``pair_rst``
     - south band, about the centre
     - the 12 rail pairs, their stage valids, trim copies and rail maps
   * - ``engine_rst[e]``
     - south band, under engine e
     - the ``rst_n`` pin of engine e

The AXI slave takes ``request_held`` from the chain within the south band. A
single copy for all six ``rst_n`` pins ran from x of about 42 um to 510 um and was
the worst setup path after the tree's repair in run T14b (-35.7 ps on placement
parasitics), hence a copy for each engine. Every copy is timed as a single-cycle
path like any other.

A core reset alone does the following:

* The control logic of the top and the engines and ``cdpd_regs`` return to their
  defaults.
  The enable mask is 0, table 0 is active, no swap is pending and the loop is
  frozen with gain 256 and bias 0. Blocks in flight are lost.
* ``dac_valid`` is low with the idle code on ``dac_code`` from the eighth core
  edge of the reset (K + 7) on, and input beats are ignored until the reset ends.
  This holds also when a single core edge samples ``rst_n`` low, so no beat of a
  block in flight comes out after that edge. The first valid beat after the reset
  is c = 0 of block 0.
* The coefficient SRAMs and the arcsine tables keep their contents. The enable
  mask is 0, so no engine runs until firmware has reloaded the coefficient table,
  swapped, and enabled the engines again.
* The AXI slave accepts no transfer while the core logic is in reset. It
  completes with SLVERR, and without performing it, an access that it had
  accepted and that the core did not answer before the reset.

An AXI reset alone resets the slave. It clears the monitor toggle and loads the
monitor data register from the pins at every AXI edge of the reset, and the drive
loop never counts the cleared toggle as a reading, also when a single AXI edge
samples ``axi_aresetn`` low. The access in flight gets no response, no transfer is
accepted while the slave is in reset, and no monitor reading is passed to the
core. The sample stream and every setting carry on. The first transfer after the
reset is taken four AXI cycles after the first AXI edge that samples
``axi_aresetn`` high. It is taken five AXI cycles after it when a single AXI edge
samples the pin low and an access was taken at that edge, at the AXI edge before
it or at the one after it, because the register file then still holds that
access's answer. The exact outcome at the AXI port, edge by edge, is given in the
interface specification.

Clock gating
------------

Clock gates are ``cdpd_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R`` with the
test enable tied to ``scan_en``, so every gate is open in ``shift``. Each engine has
a root gate at its clock pin. It is open while the engine loads a beat, while a
block is in the pipeline, and during a coefficient write, BIST, reset or scan
shift. Every pipeline stage has its own gate below the root. The top gates every
register group by its valid or write enable, except the shaper input registers,
which take the pins every cycle on the free clock so that no gate stands on the
input ports' paths (a gate there is clocked about 100 ps ahead of the port
registers). The synchronized reset of each
reset domain is ORed into every gate enable of that domain, so every gated
control register sees its reset. In the AXI slave every gate enable also
requires ``axi_phase``, so the reset acts at the AXI clock's edges too. The read
and write enables of every SRAM are low while no block is in flight.


Memories and BIST
=================

Each engine holds three 1R1W 64 x 64 SRAMs, the kit's ``fakeregfile_64x64``
(8.36 x 28 um, all pins on its left edge on M4, separate read and write clocks, a
64-bit write mask). The project writes its own behavioural model, because the
kit's Verilog model has different ports. The macro sits behind the wrapper
``cdpd_sram_1r1w_64x64``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - SRAM
     - Use
   * - FFT reorder
     - two halves of 32 pair words, one block each, written in the FFT's order and read in natural order
   * - Coefficient
     - table 0 in words 0 to 31, table 1 in words 32 to 63
   * - IFFT reorder
     - as the FFT reorder

A read returns the word one cycle after the read clock edge. A read and a write of
one address in the same cycle return the old word. The design never relies on it,
and the engine asserts that it never happens.

The macro has a typical-corner Liberty view only (218 ps clock to output, 50 ps
setup and hold). A 10% derate is applied to it, and every timing or power figure
that rests on it is marked as an estimate.

``cdpd_mbist`` runs March C- over all three SRAMs of an engine through the
wrapper's test port. BIST starts from a register write, and it is accepted only
for a parked engine, which stays out of traffic until BIST is done. March C-
leaves both coefficient tables at zero, so firmware reloads the table and swaps
before it enables the engine again. BIST is shown passing in netlist simulation.


Scan
====

Every flop except the reset synchronizers is on a scan chain. Each engine has two
chains of similar length. The top's own flops, all on ``clk``, form top chains 0
and 1, and chain 2 + 2e + c is chain c of engine e. On the plan's estimate of
9,900 flops per engine, an engine chain holds about 5,000 flops, and one load
takes about 50 us at 100 MHz.

The scan flop ``SDFHx1_ASAP7_75t_R`` has only an inverted output, so a chain can
invert between its input and output. The scan ports are declared in the RTL of
both levels, and outputs that have no chain yet are tied low until stitching.

In the functional mode ``scan_en`` is held at 0, so no SI pin is selected and nothing
samples ``scan_out``. The top's functional constraints therefore drop the setup check
from ``scan_in`` and to ``scan_out`` (hold stays), and the shift mode times both at the
tester's rate. The scan stitch stops with an error if ``scan_in`` drives anything but
the first register of a chain.


Size and floorplan
==================

Size
----

The plan's estimate was about 29,000 cells per engine, of which about 9,900 are
flops, and 19,000 at the top, so that eight engines and the top came to 251,000
cells and 24 SRAMs. The first synthesis replaced it: an engine has 72,239 cells
with 13,728 flops in 10,562 um\ :sup:`2` of standard cells plus 688 um\ :sup:`2` of
SRAMs, and the top has 49,679 cells with 7,540 flops. With six engines the lane
holds 18 SRAMs.

Utilization is counted flat, as the standard cells of both levels plus the SRAMs
over the top's core area, and starts at 53%. At the floorplan, with scan flops
swapped in, an engine holds 12,353 um\ :sup:`2` and the top 7,266 um\ :sup:`2`, so
the lane holds 81,387 um\ :sup:`2` and needs a core of about 153,600 um\ :sup:`2`.
The outline is derived as follows:

1. The engines stand in one line, so the die's width is six engine widths plus
   five channels, and its height is one engine's height plus the south band.
2. The south band must carry the engines' buses, the distributor's spine and the
   collector's groups along its length on M2, M4 and M6. With 26 um (run T15) and
   38.9 um (run T16) the global routes overflowed in the band, so it is 42.39 um,
   about 1,300 horizontal tracks. Its cells need about 26 um at 53%.
3. The engine's outline follows from the width and height left over. An engine of
   85.0 x 242.5 um holds its content at 62% of its own core.
4. The channels take what is left within the outline goal and an aspect of at
   least 1.8: 3.54 um each, about 220 vertical tracks for the north pins' wires.

The result is a die of 532.2 x 293.5 um (156,191 um\ :sup:`2`, aspect 1.81), and
53.3% counted flat at the floorplan (``scripts/flat_utilization.py``).

A first layout placed the engines in two rows of three, flipped so that their pins
faced a spine between the rows, each engine at 53% of its own core. Its die was
588.9 x 333.6 um, 42.1% counted flat, because the spine's wiring room and a
north band came on top of the engine rows. At the same 60% engine density, two
rows of three engines of 178.7 x 118.7 um give a die of 549.4 x 319.7 um
(175,667 um\ :sup:`2`, aspect 1.72), over the outline goal, so the engines stand
in one line.

Bands
-----

The outline is about twice as wide as tall, with its long side to the south. From
south to north it holds a band of cells and the line of engines:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Band
     - Contents
   * - South band
     - every register and gate of the top: input port registers just west of the
       centre, the distributor's fan-out registers and
       the collector's group registers under their engines, rail maps, arcsine
       tables and DAC registers just east of the centre, the register file and the
       drive loop and the AXI slave
   * - Engine line
     - engines 0 to 5 in R0 from west to east, pin edge facing south onto the band
   * - North rows
     - six rows from 0.54 um above the engines to the core's edge, holding only
       the buffers of the north pins

Every engine pin therefore faces the south band, and only the band runs the length
of the block. Engines route on M1 to M6 and the top on M1 to M7, but the global
router gives the top no track at all over an engine, M7 included (its resources
over the die rise from 805,746 to 3,775,866 when the engines are taken out). The
north pins therefore stand over the three channels nearest the centre, 50, 50 and
49 to a channel one M5 track apart, and their wires run straight down the channels to the
south band. A north band of 2.7 um under the AXI slave (runs T15 to T17) left the
130 wires between it and the south band to jog along it to the channels, and the
global routes overflowed there. The engines' north edges carry no pins, so the rows
come within 0.54 um of them there, and the six rows above the engines hold a buffer
for each north pin at the top of its channel wire. Without them the north inputs
drove 250 um of channel wire into the band unbuffered, 708 pins over the slew limit
on the first global routes of run T19. Each channel wire has a BUFx6f at the port, two
repeaters in rows cut into the channel at a third and two thirds of the engine's height,
and a foot buffer in the band's top rows; an output's foot buffer drives the port's wire
alone, and the band reads the signal before it. Channels between neighbouring engines
carry no other logic.

The registers that drive engine pins (the distributor's fan-out and coefficient-pair
registers) are stood under those pins after the first global placement, fixed, and the
placer runs again around them, so that a long wire to a far engine ends at such a
register's input, in a path between the top's own registers, and not in a path into the
engine, which carries the engine's setup uncertainty and derate (``flow/cdpd_top/bands.tcl``;
on run T35 engine 5's control registers had sat 380 to 404 um from its pins). Inside an
engine the pins
sit on the south edge in the order of the band's buses, and the SRAMs stand in one
row halfway up, where the data turns back south, with their pin edges facing the
datapath.

Power grid and IR drop
----------------------

Each engine has M1 and M2 rails and M5 and M6 straps, with its power pins on the M6
straps (5.4 um apart). The top adds M5 and M6 straps over its own rows, and vertical
M7 straps of 0.544 um over the whole block at a ninth of the engine pitch (10.32
um), a VDD and VSS pair centred on each engine, so that every M6 pin of an engine is
joined to M7 at every crossing. An M8 mesh (2 um at 6 um) and an M9 mesh (4 um at 10
um, aligned to the bumps) carry the current from the bumps down to M7. Bumps form
one 50 um array over the whole block, with VDD and VSS alternating in a
checkerboard, so each rail's nearest bumps are 70.7 um apart. The outline of 532.2 x
293.5 um holds bump sites 11 by 5 (``flow/cdpd_top/pdn.tcl`` centres them). Each bump is modelled as a 16 um pad feeding
the M9 straps under it.

Static IR drop must be at most 3% per rail at 1.25 times full-load power. The
analysis is linear, so this is 2.4% at full-load power. The drops of the two
levels add along the path from a bump to a cell, and the budget is split
as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Path
     - Share at full load
   * - Engine
     - from its M6 pins to its cells and SRAMs
     - 0.7%
   * - Top
     - from the bumps to the engines' pins and to the top's cells
     - 1.7%

The top carries the current of the whole block from bumps 70.7 um apart, while an
engine spreads its own current over its own straps, joined to M7 every 10 um. Each
SRAM is taken as 2 mW, 36 mW for the 18 of six engines. At the plan's estimate of 2
to 3 W/mm\ :sup:`2`, bumps fed at single points would drop several percent, so the
M8 and M9 mesh is sized from a drop analysis of the first placed floorplan with
estimated power. This is the tightest budget of the design.


Power
=====

Power is measured on the final netlist with the testbench's activity. Full load
is all engines streaming a full-scale random field. Idle is the clock running
with no valid beat. Half load is four engines enabled with input valid on half the
beats, so the lane carries 6.75 GSa/s. Idle standard-cell power must be at most
15% of full load, and half load at most 58%.

If idle power sits at its limit and the rest scales with the number of busy
engines and the data rate, half load comes to 15% + 85% / 2 = 57.5%. The half-load
target leaves only 0.5 points above that, so the idle power, which is set by the
clock root and the ungated flops, decides both targets.


Sign-off targets
================

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Target
     - Limit
     - Measured by
   * - Setup and hold
     - closed at SS, 0.63 V, 100 C with 5% OCV, hold also at FF, in every mode
     - ``signoff``
   * - SLVT share
     - at most 25% of cells
     - project script
   * - Idle power
     - at most 15% of full-load standard-cell power
     - project script
   * - Half-load power
     - at most 58% of full-load standard-cell power
     - project script
   * - Gated flops
     - at least 90% of all flops
     - project script
   * - SRAMs while idle
     - none enabled
     - project script
   * - Static IR drop
     - at most 3% per rail at 1.25 times full-load power, split between the levels as above
     - ``signoff``
   * - Throughput
     - at least 1.5 samples per clock per engine and 9 per lane
     - workload run
   * - Latency
     - at most 240 core cycles
     - workload run
   * - Utilization
     - 53% flat at the start
     - floorplan script

The port budgets are in the interface specification. The cell ceilings, routing
layers and the other limits are in ``signoff/cdpd_engine.limits.toml`` and
``signoff/cdpd_top.limits.toml``.


Verification
============

The reference model is bit-exact and writes the testbench's vectors into
``tests/cases/``. The testbench is self-checking, tests the engine where it stands
in the top, and compares every output beat with the model. It has these runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives and checks
   * - ``test=workload``
     - every engine enabled, a full-scale random field at 1.5 x ``NUM_ENGINES`` samples per clock. It reports ``FIGURE lane_samples_per_cycle``, ``FIGURE engines`` and ``FIGURE latency_cycles``, and gives the full-load activity.
   * - ``test=half_load``
     - four engines enabled and input valid on half the beats, with no drop. It gives the half-load activity.
   * - ``test=idle``
     - the clock running with no valid beat. It gives the idle activity and checks the SRAM enables.
   * - ``test=gaps``
     - random gaps in valid
   * - ``test=swap``
     - table swaps at an index in the past and one in the future, the write lock
   * - ``test=park``
     - clearing and setting enable bits in traffic, park with an incomplete block
   * - ``test=overrun``
     - more input than the enabled engines can take, the carried rate, overrun bit and drop counter
   * - ``test=core_reset``
     - a core reset alone in mid-traffic, with an access pending across it and one in the first cycle after it, and resets that a single core edge samples low
   * - ``test=axi_reset``
     - an AXI reset alone in mid-traffic, with an access in flight and one in the first cycle after it, a write and a read whose VALIDs drop under READY in the master's own reset, and the drive loop's trims across resets that one and two AXI edges sample low
   * - ``test=bist``
     - BIST on a parked engine while the others stream, refused requests
   * - ``test=loop``
     - monitor readings, trims and their hold while idle
   * - ``test=registers``
     - reset values, access rules and error responses of the register map

Every run checks the idle code on every rail with ``dac_valid`` low from the
eighth core edge of each core reset until normal checking starts.

The model's own tests are in ``tests/test_model.py``. A four-state simulation
(``scripts/four_state_reset``) checks that no control output is unknown after
reset and that ``dac_code`` carries no unknown while ``dac_valid`` is high.
