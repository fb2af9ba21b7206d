=================================
Top: global and detailed routing
=================================

Run T9 takes T8's placement and clock tree (RTL of commit ``ce0fddb``) through global and
detailed routing, the final report and the GDS, with the flow of commit ``5908281``: layers
assigned by resistance (``ENABLE_RESISTANCE_AWARE``), the clock tree's non-default rules
taken off before global routing (``pre_grt.tcl``), and no repair after it
(``post_grt.tcl`` only reports). Detailed routing ran at 13 threads.

Global routes
=============

Global routing took 18 minutes after 7 minutes of pin access, with no overflow after extra
iterations; 957,927 um of wire::

    M2   1538698   404644   26.30%   0 / 0 / 0
    M3   1842056   353822   19.21%   0 / 0 / 0
    M4   1431843   334787   23.38%   0 / 0 / 0
    M5   1323422    99025    7.48%   0 / 0 / 0
    M6    792596   201164   25.38%   0 / 0 / 0
    M7    904986    79519    8.79%   0 / 0 / 0
    Total 7833601 1472961   18.80%   0 / 0 / 0

The same settings with the tree's non-default rules kept had needed 35 minutes of overflow
iterations; the last overflow lay in the north band at x = 237 to 240 um, beside the clock
ports, among the double-spaced root nets of the tree and of axi_clk's balancing chain.

On the routes, in the routing session, the top reads setup -217.2 ps (TNS -18,058 ps) and
hold -52.8 ps, against -11.0 ps and no hold miss on placement parasitics. The comparison of
layer assignments that led here is in ``top_placement.rst`` ("T8 on its global routes").

Repair on the global routes
===========================

Three attempts to repair on the routes stopped with GRT-0183 (heap underflow during 3D maze
routing) in the incremental global router, each time on a net that the repair had just
buffered:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Where
     - Reached
     - Stopped on
   * - 1
     - ``post_grt.tcl`` in the routing stage, tree rules kept
     - ``repair_design``, 26,000 of 66,000 nets
     - ``net10763``
   * - 2
     - as 1, tree rules taken off
     - ``repair_design``, 30,000 of 66,000 nets
     - ``net10780``
   * - 3
     - a session of its own, from the routes saved by attempt 2
     - ``repair_design`` (636 buffers on 477 nets, 499 slew misses) and ``repair_timing``
       for setup, then hold repair on 1,012 endpoints
     - ``net12760``

In attempt 3, ``repair_design`` took setup from -217.2 to -339.7 ps, and setup repair then
reported -129.7 ps in its own estimate but -243.0 ps once the changed nets were routed
again. The drivers of ``net10763`` and ``net10780`` lay in the top's rows, not over an engine.
The cause inside the router is not known. The top was therefore routed in detail from the
unrepaired global routes, and its timing is left to repair on the routed database.

Detailed routing, final report and GDS
======================================

Detailed routing took 97 minutes at 13 threads (25.5 GB at its peak) and ended clean after
eight passes::

    violations by pass   26241  4568  3297  95  14  14  5  0

It left 851,809 um of wire (M2 212,755, M3 212,306, M4 211,282, M5 57,848, M6 113,211,
M7 44,405) and 723,023 vias, and no antenna violation. The final report, the fill and the
GDS merge (with the engine's layout from its ECO) then took 13 minutes; the final report's
static drop is 0.43% on VDD with the flow's own sources.

The timing views, one corner a session from the flow SDC, read with the extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow
     - -427.6
     - -97.1
   * - typical
     - -182.7
     - -135.7
   * - fast
     - -40.2
     - -191.5

.. image:: top_route.png
   :width: 600

The routed top of T9, as placement density (``scripts/layout_picture.tcl`` on
``6_final.odb``).

Sign-off run
============

``signoff run signoff/cdpd_top.toml -j 10 --record`` ran on T9's layout and was killed by the
machine's out-of-memory handler 33 minutes in (exit 137), while the project's own checks ran
beside it; its figures were therefore not recorded. The checks that had ended gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - lock, size, design, placement, bench, equiv, grid, coverage, parasitics, corners,
       macros, exceptions, sdc, power, rtl, ir
     - pass
     - ir: static drop within the limit on VDD and VSS, fed over the 58 M9 pin shapes of each
   * - frozen, rebuilt, antenna
     - not applicable
     - nothing frozen or listed; the kit has no antenna rules
   * - mutants
     - open (listed)
     - 24 of 30 caught (80%, 85% needed), 17 of 20 in control
   * - slack
     - fail
     - setup -427.6 ps at SS in func (829 endpoints); hold -97.1 ps at SS, -191.5 ps at FF
       (1,123 endpoints at FF); output setup -2.2 ps at dac_code[51]
   * - electrical
     - fail
     - 1,344 pins over the 320 ps slew limit at SS (worst 1.72 ns, a cloned clock gate's scan
       enable); three output buffers over their capacitance limit in shift
   * - clocks
     - fail
     - core_clk port registers 92.1 ps from their mean arrival at SS (44.4 allowed)
   * - constrained
     - fail
     - no bound on a scan path from core_clk into an axi_clk register's SI in func
   * - gatesim
     - fail
     - every run stops at time 0 on one of the RTL's assertions inside an engine
   * - structure
     - fail
     - s_axi_bresp[0] and s_axi_rresp[0] constant, s_axi_araddr[1:0] and s_axi_awaddr[1:0]
       unread: the interface's OKAY/SLVERR responses and word addresses, now listed under
       ``[[allow]]``
   * - crossings
     - fail
     - scan_in into the engines' scan_in in func, now listed as a static crossing

A second run (``--only routing,drc,lvs,structure,crossings,levels,goals,faults,record -j 6``)
took the checks that the first had not reached, with the top's configuration now listing
the interface's constant and unread AXI bits and scan_in's static crossing:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or note
   * - structure, crossings
     - pass
     - the entries above hold; the static crossing is taken on its reason, not verified
   * - routing
     - pass
     - 5 of 5 items, in 33 minutes of tiles
   * - lvs
     - pass
     - 7 of 7 items
   * - drc
     - not finished
     - the deck runs in 402 windows of the top's GDS (the engines' layout included), about 11
       windows in 5 minutes on six workers, so about three hours; it was stopped at the end of
       the working session with no verdict
   * - levels
     - open (listed)
     - the engine's own run says OPEN (its drop), so the top is open too
   * - goals, record
     - not judged
     - a run with ``--only`` measures no bench figures, so these need the whole run

Power and ir ran once more on their own (``--only power,ir``), so that the lane's drop
could be read from a report: see the own checks below.

The worst setup path runs from ``u_distributor.swap_pending`` to the enable of the clock gate
that clocks it (``u_lock_gate``): the register's clock arrives 230 ps after the gate's own
clock, through the gate and the tree below it, and the enable's path crosses two long nets of 95 and 85 fF whose wire
delays are 342 and 315 ps after extraction. Long band nets of this kind, buffered at placement
but not after global routing, are the main cause of both the setup and the slew misses.

The project's own checks
========================

On the final netlists of T9 and of the engine's ECO (``eco/6_final.v``), with the final
reports' SPEF:

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures
   * - ``scripts/flat_timing.py``
     - fail
     - func: setup -427.6 ps at SS (864 endpoints), -40.2 ps at FF; hold -98.0 ps at SS,
       -191.5 ps at FF (1,355 endpoints). shift: setup met, hold as in func. Four sessions of
       about 17 minutes each, two at a time.
   * - ``scripts/cell_shares.py``
     - pass
     - SLVT 14.37% of the lane's 536,635 cells; 89,966 of 90,288 flops behind a clock gate
       (99.64%)
   * - ``scripts/power_ratios.py``
     - fail
     - idle / full 2.59% (pass), half / full 67.70% (limit 58%), no SRAM enabled while idle;
       400.32, 271.03 and 10.36 mW of standard cells at TT, 42 minutes
   * - ``scripts/four_state_reset.py``
     - pass
     - 1,968 cycles, 100 output beats, 103 AXI responses, no unknown control output
   * - ``scripts/scan_shift.py``
     - pass
     - 14 chains and 90,280 flops flushed from scan_in to scan_out: the top's two (7,807 flops
       on core_clk, 105 on axi_clk) and the engines' twelve of 6,864; 52 minutes in Icarus
   * - ``scripts/lane_ir_drop.py``
     - pass
     - at 1.25 times each level's sign-off power: VDD 1.160% (engine 0.647%, top 0.513% at
       323.02 mW), VSS 1.433% (0.680% and 0.753%), against 3%; read from the engine's second
       run and a top run of ``--only power,ir``
   * - ``scripts/flat_utilization.py``
     - fail
     - 42.1% at T8's floorplan (53% wanted); unchanged by routing

Complete sign-off runs at both levels
=====================================

After the first two partial runs, both levels ran ``signoff run`` in full, every mode and
corner, on the RTL of commit ``82a50bf`` (whose engine checks arm only after eight edges of
reset; see the README's RTL freeze section). The layouts were those of the runs above: the
engine's ECO on E5, and T9.

The engine (``signoff run signoff/cdpd_engine.toml``, on the ECO's layout)::

    SIGNOFF OPEN cdpd_engine (not signed off): 26 passed; open: ir

As in its second run, every check passes but the static drop (DRC's deck on the 50
windows that the command chose of the engine's 247, LVS, routing, slack 36 of 36 items,
electrical 13 of 13, gatesim, mutants and the rest).

The top (``signoff run signoff/cdpd_top.toml --record -j 9``, about two hours, most of it
DRC): **SIGNOFF FAIL**, 21 checks passed, 4 not applicable (frozen, antenna, rebuilt,
faults), and 20 figures recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, size, design, placement, structure, crossings, grid, bench, macros,
       parasitics, corners, equiv, coverage, exceptions, sdc, power, rtl, ir, lvs,
       routing, goals
     - pass
     - power 323.02 mW at TT; lane throughput 9 samples a cycle and latency 201 cycles
       (goals)
   * - drc
     - fail, on the pending list alone
     - all three items of the deck passed, over the 402 windows that the command chose of
       the layout's 2,006 (7,041 s); the check failed because ``signoff/pending`` still
       listed it. The row is removed.
   * - constrained
     - fail, on the pending list alone
     - 19 of 20 items pass and the twentieth is the stale row: scan_in[1] and scan_out[1],
       now budgeted against axi_clk in func, took away the unbounded path. The row is
       removed.
   * - levels
     - fail
     - the top read the engine's report in the engine's default output folder, which was
       from a run on the RTL before ``82a50bf``: the engine's run above wrote to a folder of
       its own
   * - gatesim
     - open (listed)
     - 23 of 24: on the final netlist, run ``registers`` stopped at 4,679 ns on the engine
       control's check of a load without an abort, after the bench's scan shift outside
       reset
   * - mutants
     - open (listed)
     - 24 of 30 (80%, 85% needed): the six survivors listed, three of them in control logic
   * - slack
     - open (listed)
     - func at SS: setup -427.6 ps (829 endpoints), output dac_code[51] -2.2 ps; hold
       -97.1 ps at SS and -191.5 ps at FF (1,123 endpoints); TT setup -182.7 ps and hold
       -135.7 ps; FF setup -40.2 ps
   * - clocks
     - open (listed)
     - core_clk's port registers 92.1, 82.7 and 77.4 ps from their mean arrival at SS, TT
       and FF, against 44.4 ps
   * - electrical
     - open (listed)
     - 1,344 pins over the slew limit at SS (worst 1.718 ns, the scan enable of a cloned
       register-file clock gate); three output capacitances of 26.16 fF against 23.04 fF
       in shift

The gatesim stop was traced in a waveform of that run: the bench shifts the chains outside
reset, which leaves the distributor's registers arbitrary, and every engine then saw
``blk_load`` and ``blk_abort`` together in the next cycle. The synthesized netlist has no
chains, so its runs passed. Commit ``c71b564`` lets a scan shift disarm the engine's checks
until the next reset; ``signoff run signoff/cdpd_top.toml --only gatesim`` then passed 24 of
24 on T9's final netlist and failed only on its own stale pending row, which is removed.

A third pair of complete runs, on commit ``c71b564`` with the three rows removed, was under
way when the working session's machine was shut down, and gave no verdict. T9's database
went with that machine; ``make top-handoff`` rebuilds it from the committed flow, and the next
complete runs are made on the rebuilt layouts. The last complete verdicts are therefore the
ones above. Of the top's failures, drc and constrained failed on stale rows alone and gatesim
has since passed in a run of its own; levels needs the engine's run in its default folder,
ended before the top's run reads it (``make signoff`` runs them in that order).
