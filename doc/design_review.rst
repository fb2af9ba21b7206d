=============
Design review
=============

The plan of Camborne-CDPD was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through the
design and kept only the faults that it could show with a failing case. Rows 1 to
13 are the findings on the plan. Rows 14 to 19 are the findings of a second
review, on the later changes to dealing, the coefficient table, parking, resets
and the drive loop. Row 20 is a later finding on the drive loop. Rows 21 to 30
are the findings of a third review, on the floorplan of one line of engines and
the AXI slave on the core clock. Row 31 is a later finding from the global routes
of that floorplan. Rows 32 and 33 are the findings of a fourth review, on the
coefficient write's copies for each engine pair, ``axi_phase`` beside ``clk`` and
the rows above the engines. Rows 34 to 37 are faults found after the RTL freeze,
in the shortest resets, the AXI slave and the top's constraints. The
specification carries every fix. A cover marked planned has not been run yet.
The model tests named here pass.

The bench runs (``test=...``) are bit-exact against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With one input bank per engine and eight engines at full rate, block j + 8
       reaches the same engine 26 cycles after the read of block j starts. Its
       fourth beat overwrites samples 28 to 39 before pairs 30 and 31 are read,
       and gaps in valid lose more. Holding ``blk_ready`` low instead halves the
       lane's rate.
     - high
     - Two 64-sample banks per engine, used in turn.
     - ``test=workload``, ``test=half_load``, ``test=gaps``, and an engine
       assertion that no bank entry is written before it is read.
   * - 2
     - The coefficient with zero delay has its response centred on tap 0, and
       the taps before zero wrap into the kept samples. At 1,280 ps/nm sample 63
       of every block is wrong by -7.5 dB against a whole-record filter. A
       bit-exact model written from the same formula does not see it.
     - high
     - The table stores H[k] * exp(-j*pi*k/4), which delays the response by 8
       samples into taps 0 to 16.
     - ``tests/test_model.py``, comparison with the whole-record linear filter
       at 1,280 and 4,000 ps/nm
   * - 3
     - A control register gated by its write enable misses the synchronous
       reset, so the enable mask keeps its value through a core reset. A parked
       engine's closed root gate can leave ``out_valid`` high from power-up and
       OR garbage into every burst.
     - high
     - The synchronized reset is ORed into every clock-gate enable.
     - Register reads in the first cycle after each reset in
       ``test=core_reset`` and ``test=axi_reset``. Planned:
       ``scripts/four_state_reset``, signoff gatesim.
   * - 4
     - The AXI port accepts a write at the edge after ``rst_n`` falls, because
       the slave learns of the reset late, and the write is lost. An SLVERR
       answer during the reset would need the AW and W handshakes of a core in
       reset.
     - high
     - The slave takes the core's reset request one AXI cycle before the core
       enters reset, and holds its READYs low until the core has left it.
     - ``test=core_reset``.
   * - 5
     - The rule that sets the engine count from the cell counts can fail the
       throughput limit. An engine of 31,500 cells makes seven engines nearest
       251,000 cells, and seven carry 10.5 samples per clock against a lane limit
       of 12.
     - high
     - The throughput limit is 1.5 samples per clock per engine, with the engine
       count read from ``CAPABILITY``, and at least 9 per lane. The rule compares
       synthesized cell counts.
     - ``test=workload`` figures, and the first synthesis's cell counts (run
       record in ``runs/``).
   * - 6
     - The first block after a core reset has no history. Bank positions 0 to 15
       hold X or an old block, and all 48 outputs of block 0 are wrong while
       ``dac_valid`` is high.
     - medium
     - Block 0 loads zeros as its history (``blk_first``).
     - ``test=core_reset``. Planned: ``scripts/four_state_reset`` with no X
       on ``dac_code`` while ``dac_valid`` is high.
   * - 7
     - With the reorder read 21 words behind the first write, words 3 and 7 are
       read in the cycle in which they are written.
     - medium
     - The read starts 22 words after the first write. Latency rises to about
       200 cycles.
     - ``test=workload``, and a reorder assertion that no word is read in the
       cycle in which it is written.
   * - 8
     - Strict round-robin with seven engines at full rate offers each engine a
       block every 28 cycles while it is busy for 32. Every second offer is
       refused, and the lane carries 6 samples per clock instead of 10.5.
     - medium
     - A block goes to an engine that qualifies, and is dropped only when none
       does. Row 14 replaces the qualifying test.
     - ``tests/test_model.py``, seven engines at full rate, and
       ``test=overrun``.
   * - 9
     - A swap index matched by equality waits for a counter wrap once it has
       passed. The index advances every four cycles, so a read-modify-write of
       the current index arrives late and the shadow table stays locked for
       2\ :sup:`32` blocks.
     - medium
     - The swap takes effect at the first block at or after the index, modulo
       2\ :sup:`32` within half the range. The current and last-swap indices are
       readable, and a swap-index write is refused while a swap is pending.
     - ``tests/test_model.py``, an index in the past and one in the future.
       ``test=swap``.
   * - 10
     - BIST started on a busy engine takes its SRAMs for about 640 cycles and
       corrupts about 160 blocks. March C- leaves both coefficient tables at
       zero.
     - medium
     - BIST is accepted only for a parked engine, which stays out of traffic
       until it is done. Firmware reloads the table and swaps before it enables
       the engine.
     - ``test=bist``. Planned: BIST in signoff gatesim.
   * - 11
     - The shared bump array leaves 16 bumps per rail, 70.7 um apart. Fed at
       single points, they drop an estimated 5.7% at 1.6 W/mm\ :sup:`2`, against
       the top's 1.9% share.
     - high
     - The bump array stays as required. Each bump is modelled as a 16 um pad on
       the M9 straps, and the M8 and M9 mesh is sized from a drop analysis of the
       first placed floorplan.
     - Planned: the drop analysis of the placed top (run record in ``runs/``),
       then the sign-off IR check.
   * - 12
     - An outline of 385 x 200 um at 53% leaves 0.14 um\ :sup:`2` a cell. Once the
       engines' flops at 0.36 um\ :sup:`2` are counted, every other cell would have
       less than an inverter's area.
     - medium
     - The outline and the engines are sized from the first synthesis's area,
       and the top is built from the engines, channels and bands.
     - The floorplan script's utilization report, and the first synthesis's
       cell counts (run record in ``runs/``).
   * - 13
     - The size check allows 1.5 times the planned cells, so the engine ceiling
       of 58,000 admits an engine of 87,000 cells, three times the estimate.
     - low
     - Not changed. The ceiling stays at twice the estimate, because synthesis
       settings alone move the count by half. The first synthesis's count is
       recorded against the estimate, and the engine-count rule holds the total
       to its size.
     - The first synthesis's cell counts (run record in ``runs/``).
   * - 14
     - ``blk_ready`` promised that a block dealt now would start its FFT on
       time, which depends on when its beat 5 arrives. With gaps in valid,
       half-load and six-engine lanes dropped blocks that an engine could have
       taken.
     - high
     - The dealing rule. At the first beat the block goes to the qualifying
       engine whose last commit is oldest. At beat 5 it is cancelled if fewer
       than 32 cycles have passed since that engine's previous commit.
     - ``tests/test_model.py``, eight, six and four engines at their rated
       loads without a drop. ``test=workload``, ``test=half_load``,
       ``test=gaps``, ``test=overrun``.
   * - 15
     - Zeroing the unwanted-sideband bins multiplies H by a band mask, whose
       response spreads beyond the 16-sample overlap, so blocks differ from a
       linear filter even with the 8-sample delay.
     - medium
     - The occupied band and the maximum error against the whole-record filter
       are specified, and the table design chooses the wanted bins to meet them.
     - ``tests/test_model.py``
   * - 16
     - An engine whose enable bit is cleared while it holds an incomplete block
       never parks if the input stops, so BIST can never start on it.
     - medium
     - The block is aborted after 64 cycles without a beat and counted as
       dropped without the overrun bit. The root gate stays closed while an
       incomplete block waits.
     - ``tests/test_model.py``, abort after 64 idle cycles, and ``test=park``.
   * - 17
     - A core reset during an accepted AXI access leaves it without a response,
       because the logic that would answer is in reset, and the bus hangs.
     - high
     - The slave completes the access with SLVERR itself and discards any late
       response from the core.
     - ``test=core_reset``.
   * - 18
     - After a core reset the active table returns to table 0, which may hold an
       old or cleared table, and the lane resumes with it.
     - medium
     - The enable mask resets to 0, and firmware reloads the table and swaps
       before it enables the engines. The tables keep their contents through a
       core reset.
     - ``tests/test_model.py``, defaults after a core reset, ``test=core_reset``
       and ``test=registers``.
   * - 19
     - While the lane was idle the AC reading was low, so the loop raised the
       drive gain, and the first blocks after traffic resumed clipped.
     - medium
     - Readings are used only after the lane has been active for ``mon_delay``
       cycles, and the trims hold otherwise.
     - ``tests/test_model.py``, trims hold while idle, and ``test=loop``.
   * - 20
     - The running mean of the drive loop starts at 0 after a core reset, so the
       first readings used count nearly the whole reading as AC (about 1,900 of
       a mid-scale reading of 2,048) until the mean settles. The gain
       accumulator loses about 31,000, and with steady readings at the targets
       and ``gain_shift`` 4 the gain falls from 256 to 0 within three readings.
       An unfreeze after the level has moved does the same from the old mean.
     - medium
     - The first reading used after a core reset or an unfreeze loads the mean
       (mean = r << 4), so its AC term is zero. Later readings update the mean
       as before. A flag in ``cdpd_drive_loop`` marks the mean as loaded.
     - ``tests/test_model.py``, gain holds after a reset and an unfreeze. The
       loop unit testbench (``tb/units/top_units.py --only loop``), first
       reading after a reset and after an unfreeze. ``test=loop``.
   * - 21
     - The south band is sized for one engine's 492 wires, but beside the
       arcsine tables it carries their 576 bits to every rail pair as well as the
       sample buses: about 856 to 1,050 wires at the worst cut, 47 to 58 um at
       half the M4 and M6 tracks, against a band of 27 um.
     - high
     - Open. The first global routes of T14b and T15 (27 um band) and of T16
       (38.9 um band) all went into the router's overflow iterations. The
       distributor's fan-out registers already sat under their engines; the
       collector's groups paired engines 255 um apart, and the rail maps followed
       DAC pins spread over half the edge. The collector now groups neighbouring
       engines, the sample pins are packed about the centre, and the band is
       42.39 um: T17's band overflow fell to a third of T16's, and T18's first
       global route came down to an overflow of 620 after 15 extra iterations,
       all in the band's middle (``runs/top_congestion.rst``).
     - Runs T14b and T15 at global routing, T16 (``runs/top_line.rst``), T17
       and T18 (``runs/top_congestion.rst``).
   * - 22
     - The plan said that the top reaches an engine's M6 pins only through vias
       under the M8 straps, so only some pins would be fed and the engine's drop
       would exceed its 0.7% share.
     - medium
     - The plan's text was wrong, not the grid: vertical M7 straps stand every
       10.32 um over every engine and join each M6 pin at every crossing. The
       specification now says so.
     - Planned: the top's sign-off drop analysis on the new floorplan.
   * - 23
     - A core reset held for the shortest legal two cycles is seen by one core
       edge only, and the AXI slave, which samples the request at AXI edges,
       can miss it; an access in flight then completes with OKAY after the reset.
     - medium
     - ``request_held`` in ``cdpd_reset_sync`` stays high for at least five core
       cycles, the slave takes it as the core's reset request, and the register
       file performs no request that was up during the reset.
     - ``tb/units/axi_tb.sv``, shortest core reset at both phases (runs ``axi``
       and ``axi_late``), failing on the RTL before the fix.
   * - 24
     - Signals from the phase-gated slave stay two core cycles, so the core could
       take a monitor reading or a register request twice, or miss a one-cycle
       answer.
     - medium
     - None needed: the bridge is a level handshake and the monitor reading a
       toggle, each taken once. The specification now states the handshake.
     - ``axi_tb``, back-to-back accesses and readings at every AXI edge, each
       taken once (runs ``axi`` and ``axi_late``).
   * - 25
     - One tree inside the block moves the skew between the AXI master's clock
       and the core clock to the AXI ports, where the block's minimum input
       delay of 0 cannot hold hold at the fast corner.
     - medium
     - The interface and the integration notes state the alignment that the chip
       must hold between the AXI clock at the master and ``clk`` at the block.
     - None in the block: a chip-level requirement.
   * - 26
     - A setup multiplier of 2 on the AXI ports alone moves their hold checks by a
       core period, and ``-setup 2`` on outputs without ``-start`` widens the window.
     - low
     - The constraints give setup 2 with hold 1, ``-end`` on inputs and ``-start``
       on outputs, each with its reason.
     - ``signoff run --early`` on the synthesized top (sdc, constrained and
       exceptions pass).
   * - 27
     - ``axi_phase`` cannot be both registered at the boundary and the direct
       enable of the slave's clock gates.
     - low
     - It drives the gate enables unregistered; the specification and the
       interface say so and why.
     - The slave's assertion that its registers change only after ``axi_phase``
       is high, and the bench's check that AXI outputs move only at AXI edges.
   * - 28
     - The outline's derivation claims 53% flat, but its channels give 53.6%.
     - low
     - The specification states 53.6%, and the floorplan check allows 52% to
       55%. 53.0% would need 9.1 um channels and a die over the outline goal.
     - ``scripts/flat_utilization.py`` and ``scripts/check_top_floorplan.py`` on
       T15's floorplan.
   * - 29
     - The reset copies were described for two rows, with the register file and
       the drive loop in a north band.
     - low
     - The specification now places every load of the three copies in the south
       band, with only the AXI slave north.
     - ``scripts/check_top_floorplan.py``, band rules, on T15's placement.
   * - 30
     - The drop analysis took 2 mW for each of 24 SRAMs, but six engines hold 18.
     - low
     - 36 mW for the 18 SRAMs.
     - The sign-off drop analysis of each engine takes 2 mW per SRAM from the
       specification's limits (``macro_mw``).
   * - 31
     - The plan crosses the engine line on M7 between the north band and the
       south band, but the global router gives the top no track over an engine,
       M7 included, so the 130 wires between the bands must jog along a north
       band 2.7 um deep to the channels.
     - high
     - No north band: the AXI slave sits in the south band, and the north pins
       stand over the three channels nearest the centre, so that their wires run
       straight down.
     - T17 against T18 at global routing (9,898 overflowing cells over the
       engines against none), and the floorplan check's rule that every north
       pin stands over a channel (``scripts/check_top_floorplan.py``).
   * - 32
     - After ``axi_phase`` moved beside ``clk``, the interface's port table still
       gave it the north edge, so the table and the south-edge pin order
       disagreed, and the plan still gave 50 north pins to each channel where 149
       are left.
     - low
     - The port table gives south, centre, and the plan splits the north pins 50,
       50 and 49.
     - The floorplan check's pin-side rules (``pins/south_centre``,
       ``pins/north``, ``scripts/check_top_floorplan.py``) on run T20.
   * - 33
     - A coefficient write taken at AXI edge A + 1 and answered at A + 3, with the
       core's reset request rising at A + 2, is loaded by the pair copies at A + 4
       and never written, because every engine's coefficient port resets at A + 5.
       The slave has seen the request at one AXI edge only, so it answers OKAY,
       against the interface's rule for a core reset with an access in flight.
     - low
     - No change to the RTL, because the tables are reloaded after every core
       reset. The interface states that such a write can be lost.
     - Planned: the bench's ``core_reset`` run with the reset request one and two
       cycles after a coefficient write is taken.
   * - 34
     - A core reset that a single core edge K0 samples low lasts one core cycle,
       and each engine enters it one cycle after the top, because it registers
       its ``rst_n`` pin. The collector clears its group at K0 + 4, takes the
       engine's ``out_valid`` again at K0 + 5, and one beat of a lost block
       leaves on ``dac_code`` at K0 + 13. Every top register that samples an
       engine output sees a cycle of the engine's state from before the reset.
     - high
     - The core reset's last stage and its copies stay asserted for at least two
       core cycles, so the top and the engines share a cycle of reset in both
       directions.
     - The bench's ``core_reset`` run: ten resets sampled at one edge, with
       beats due at K0 + 10 to K0 + 14, the idle code from K0 + 7, and every
       engine parked after each.
   * - 35
     - An AXI reset sampled low at a single AXI edge clears the monitor toggle
       at that edge. The cleared toggle reaches the drive loop two core cycles
       later, after the mask (the AXI reset one core cycle late) has fallen, so
       the loop integrates whatever ``mon_data`` carried at the reset. With trims
       of 258 and 4, BIAS_TRIM became 10.
     - medium
     - The drive loop masks a reading event for a second core cycle after the
       AXI reset.
     - The bench's ``axi_reset`` run: the trims and MON_LAST hold across AXI
       resets sampled low at one and at two AXI edges.
   * - 36
     - A master in its own reset drops AWVALID and WVALID under a READY that
       rose at E0. The slave's accept states took the transfer at the next AXI
       edge without looking at the VALIDs, and the register file performed the
       payload (ENGINE_ENABLE written 0, and the lane stopped). A read was taken
       the same way.
     - high
     - The accept states take a transfer only with its VALIDs high, and otherwise
       drop READY and return to idle.
     - The bench's ``axi_reset`` run: a write and a read whose VALIDs drop under
       READY, at four phases of the AXI reset, change no register or table and
       get no response.
   * - 37
     - The top's ``func`` and ``shift`` constraints derated the engines' output
       arcs late by 1.07 at both corners, where the engine's timing views need at
       least 1.092 at FF and 1.068 at SS.
     - medium
     - A late derate of 1.092 at both corners, since one SDC serves both.
     - The top's sign-off slack on run T37.
