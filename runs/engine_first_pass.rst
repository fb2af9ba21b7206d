=====================================
Engine: first synthesis and placement
=====================================

First synthesis (E1)
====================

The first synthesis of ``cdpd_engine`` (flow ``flow/cdpd_engine/config.mk``, SS
Liberty, LVT, RVT and SLVT) gave 76,094 cells, of which 4,410 are buffers and 2
are tie cells, so 71,682 count against the size ceiling of 87,000 (1.5 times the
specification's 58,000). The plan estimated 29,000. The difference is in the
datapath: the two FFTs hold 16 general complex twiddle multiplies per clock, and
with the coefficient multiply the engine carries 40 real 16 x 16 products, each a
radix-4 Booth array with its compression and final adder. The flop count is
13,152 against the plan's 9,900, most of the difference being the pipeline
registers of those products and the commutator output registers that the
butterfly cycle needs at 888.9 ps.

::

    76094 1.14E+04 cells
    13152    DFFHQNx1_ASAP7_75t_L
       66    ICGx1_ASAP7_75t_R
        3    fakeregfile_64x64
    Chip area for module '\cdpd_engine': 11374.645440

Engine count
------------

``NUM_ENGINES`` is chosen so that the synthesized cells of all engines and the
top, buffers and ties aside, come nearest 251,000. With 71,682 cells an engine
and 45,706 at the top (its first synthesis, 49,679 cells with 3,966 buffers and
one tie), six engines give 475,800, seven 547,500 and eight 619,200. Six is the
nearest, so ``NUM_ENGINES`` is 6 and the lane carries 9 samples per clock, 1.5 an
engine, which the workload run measures. Note that half load (four engines busy at
6 samples per clock) is then two thirds of the full-load traffic rather than half
of it, so the half-load power ratio of at most 58% is at risk.

First placement (E1)
====================

The core was sized at 53% from the synthesized area, 188.6 x 127.1 um. Timing-
driven global placement took 30 minutes on four threads, and the placed design
missed by 88 ps::

    tns max -260885.44
    wns max -88.21
    core_clk period_min = 977.09 fmax = 1023.44

The worst paths started at ``scan_en``. The flow SDC left ``scan_en`` free with the
core budget of 533 ps, so the input fanned out through four buffer levels to
13,000 SE pins within one core period::

    533.00 v scan_en (in)
    588.36 v input453/Y (BUFx12_ASAP7_75t_R)
    712.36 v place6909/Y (BUFx6f_ASAP7_75t_L)
    770.44 v place6890/Y (BUFx10_ASAP7_75t_L)
    860.73 v place6889/Y (BUFx6f_ASAP7_75t_L)
    869.67 v u_fft.g_stage[1].u_stage.upper_q[21]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)

``scan_en`` is constant in both sign-off modes and changes at the tester's pace, so
the flow SDC now gives its paths eleven core periods for setup (one shift period of
10 ns) with hold kept on the launch edge. The reason is written above the
exception in ``constraints/cdpd_engine_flow.sdc``. The sign-off SDCs hold
``scan_en`` by case analysis and carry no such exception.

After the fix (E2, E3)
======================

With the exception, the placement settings of the committed flow and the same
RTL, the placed engine came to -6.6 ps (E2). A later synthesis with the current
settings (72,239 cells) placed at -20.8 ps, with the worst path into an SRAM
write mask pin (E3)::

    Timing with placement parasitics and ideal clocks: setup at slow WNS -20.8 ps TNS -20.8 ps, hold at fast WNS -6.5 ps
    CHECK PASS cdpd_engine_flow.sdc
    CHECK PASS cdpd_engine_func.sdc
    CHECK PASS cdpd_engine_shift.sdc

The SRAMs were then stood upright along the north edge, each pin edge facing the
middle of the engine, because laid flat with the pins to the south their pins sat
0.1 um apart on one M4 track and a trial route broke M4 end-of-line rules by the
thousand. The chains are now stitched by clock-gate branch and then by location.
The CI flow on a clean checkout with these settings placed at -23.2 ps (E4), the
worst path running from ``u_mbist.active`` through a chain of slew buffers along
the coefficient SRAM's 32 write-mask pins, which one net drives::

    Timing with placement parasitics and ideal clocks: setup at slow WNS -23.2 ps TNS -23.2 ps, hold at fast WNS -9.6 ps

All of E2 to E4 are inside the 44 ps (5% of the period) allowed at placement.
Registering the test-mode mask next to the SRAM would remove the chain. Hold is
repaired after the clock tree, which these runs did not reach.

Not checked
===========

These runs did not build a clock tree, route, or write views, so neither hold nor
the SRAM clock arrivals were judged. SLVT share, gating share and power were not
measured on these databases.
