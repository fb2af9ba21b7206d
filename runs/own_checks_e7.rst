=======================================
Own checks on E7: MBIST, scan and power
=======================================

The project's MBIST, scan shift and power scripts ran on the routed engine E7 after its
ECO, the netlist ``eco/6_final.v`` with its ``6_final.spef`` (the RTL of commit c71b564),
copied into a work folder of its own. Each script had its own ``--build`` or ``--work``
folder. Wall times are on a machine that also ran place-and-route, at most two jobs at a time.

MBIST in netlist simulation
===========================

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``scripts/mbist_sim.py --netlist 6_final.v``
     - PASS, done after 392 cycles, fail 0, every step of the bench ok
     - 49 s
   * - ``scripts/mbist_sim.py --netlist 6_final.v --fault coef``
     - FAIL as expected, stuck at 1 at address 42 bit 17 of ``u_coef_sram.u_macro``
     - 38 s
   * - ``scripts/mbist_sim.py --netlist 6_final.v --fault fft --stuck-at 0``
     - FAIL as expected, stuck at 0 in ``u_fft_sram.u_macro``
     - 40 s
   * - ``scripts/mbist_sim.py --netlist 6_final.v --fault ifft``
     - FAIL as expected, stuck at 1 in ``u_ifft_sram.u_macro``
     - 44 s

The run with the fault in the coefficient SRAM printed::

    planted stuck-at-1 at address 42 bit 17 of u_coef_sram.u_macro
    BIST done 1 after 392 cycles, bist_fail 1
    ERROR bist_fail is low with bist_done
    FAIL engine BIST in netlist simulation, with the planted fault

The planted fault is a single stuck cell, so the runs show that a failure reaches
``bist_fail`` from each SRAM, and no more about the March C- coverage of other faults.

Scan shift
==========

``scripts/scan_shift.py --level cdpd_engine --netlist 6_final.v`` passed in 453 s::

    chain 0: 6864 flops, 6864 inversions (non-inverting), scan_in[0] to scan_out[0]
    chain 1: 6864 flops, 6864 inversions (non-inverting), scan_in[1] to scan_out[1]
    13728 flops on chains, 13728 scan flops in the netlist
    shifted 6992 cycles at 10 ns in 424 s
    chain 0: PASS, length 6864, matches the pattern after 6864 cycles, as shifted in
    chain 1: PASS, length 6864, matches the pattern after 6864 cycles, as shifted in

To see the check fail, it ran once more on a copy of the netlist in which the ``SE`` pin of
one scan flop (``_121897_``) was tied to 0. The trace still found both chains, and the shift
failed on chain 1 (459 s)::

    chain 1: FAIL, expected length 6864 as shifted in, scan_out matches no delay of the pattern
    FAIL scan shift of cdpd_engine

The top's shift (``--level cdpd_top`` with the engine as ``--block-netlist``) was not run,
because no routed top exists in the present outline. The top's chain lengths in the
integration notes (2 x 3,984) are those that T15's placement log gives at the stitch
(``Scan chain 0: 3984 flops on core_clk``), after ``Scan swap: 7972 flops swapped, 9 kept as
plain flops``. The difference of four flops between the two counts was not traced.

BIST requests on an engine that is not parked
=============================================

The register file refuses ``BIST_START`` unless exactly one bit below ``NUM_ENGINES`` is set
and that engine's enable bit is clear, its registered ``parked`` is 1 and it is not running
BIST. The case of an engine whose enable bit is clear but which is still draining is covered
by no bench of the repository. A copy of the AXI unit bench with one case added (engine 3
alone enabled under traffic, then disabled, then ``BIST_START`` for it before it parks)
answered SLVERR on the RTL, and OKAY when the term ``parked_q`` was taken out of the
check on a copy of the RTL, so the case fails as it should without it. That copy is not
kept, so the case stays uncovered.

Power
=====

``scripts/power_ratios.py --top-netlist rtl --engine-netlist 6_final.v --jobs 2`` ran the
three bench runs on the six E7 engines with the top from RTL, in 1,628 s (netlist build
978 s). It reported the SRAMs from OpenSTA, whose macro figure is the internal power of the
clock pins and the leakage alone (6.0606 mW a macro at full load, the same for all three
SRAMs of an engine although only two have their data buses toggling). The Liberty gives
0.013 pJ a transition on the address, data and mask buses too. The script now reads every
pin's energy and the leakage from the macro's Liberty and sums them over the pins' toggles
in each window. Run again on the same activity (``--activity``, 595 s):

.. code-block:: text

    run         cells mW  SRAMs mW  estimate  annotated
    workload      379.36    111.41    117.23     100.0%
    half_load     254.37     75.02     78.91     100.0%
    idle            4.83      2.32      2.32     100.0%

    idle / full load with SRAMs    1.44%  estimate, not judged
    half / full load with SRAMs   67.11%  estimate, not judged
    idle / full load        1.27%  limit 15%  PASS
    half / full load       67.05%  limit 58%  FAIL
    SRAMs enabled idle    0 of 18  PASS

The new estimate stopped, as it should, on a copy of the activity in which the SRAMs'
``raddr_in`` had been renamed (``the SRAMs ... lack activity on raddr_in``). Its first run
read the leakage as 0 from ``default_cell_leakage_power``, which was then fixed.

The script fails on the half-load ratio of the engines, 67.05% against 58%, as the lane did
on T9 (67.70%, ``signoff/pending``). The lane's figures with a routed top were not obtained.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SRAMs at full load, 18 macros
     - 111.41 mW (clock pins and leakage)
     - 117.23 mW (every pin and leakage, estimate)
   * - Half / full load with SRAMs
     - not reported
     - 67.11% (estimate)
