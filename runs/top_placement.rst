==================================
Top: placement on the real engine
==================================

The top was placed on the outline that the real engine gives, with the engine's timing
views written from its clock-tree database (``make engine-cts``, then ``write_views.tcl``
with ``VIEW_STAGE=4_cts``). These views carry the engine's insertion delay and its port
arcs with placement parasitics, so the top's figures here are estimates until the views of
the routed engine replace them.

T2: drive-loop fanout fixed, register file spread
==================================================

Before this run the RTL gained a registered copy of the gain and bias term beside each of
the 12 rail pairs, the fix that run T1 called for. The top synthesizes to 51,715 cells
(7,792 flops, 6 engines), 2,036 more than before. Placement (commit ``f2d68ea``) showed no
trim path among the worst, but it missed by 240 to 280 ps on paths that crossed the die
twice in one cycle, between the register file in the north band and the arcsine tables in
the south band::

    -278.8  u_regs.bist_request[4]$_SDFF_PN0_/D
    -242.0  u_regs.arcsine_read[10]$_DFF_P_/D
    -278.8  u_regs.g_arcsine[2].u_gate.u_icg/ENA

The table gates took their enable from the command address and the write pulse in the
north band, and the read register in the north band took the table entries from the south
band through a mux selected from the north. The north band itself was ten rows across the
whole die, so the register file was spread over about 400 um. The run was stopped in its
repair step.

T3: arcsine write registered in the south band
===============================================

The arcsine index and data are now registered beside the tables, in step with the write
pulse, so the table is written in the same cycle as before (commit ``5854269``). The read
register sits in the south band too, so each crossing has a cycle of its own. The north
band was made as deep as its cells need under the span of the north pins (8.4 um). The die
is 588.9 x 335.2 um.

Placement with repair came to -255.6 ps, with the drive loop and the arcsine tables clear::

    Timing with placement parasitics and ideal clocks: setup at slow WNS -255.6 ps TNS -5415.6 ps, hold at fast WNS -8874.7 ps
    u_regs.write_arcsine$_SDFF_PN0_/D      -255.6
    u_regs.bist_request[5]$_SDFF_PN0_/D    -115.7
    u_axi_slave.done_q$_DFF_P_/SI          -190.3  (from scan_in[1])

The worst path now starts at the command data register and runs through the BIST
acceptance logic to the write pulse, which this run had also moved to the south band::

    66.4 v u_regs.cmd_wdata[3]$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)
    628.8 v wire1761/Y (BUFx16f_ASAP7_75t_SL)
    825.6 ^ wire581/Y (BUFx16f_ASAP7_75t_SL)
    1062.2 v _88409_/Y (NOR2x2_ASAP7_75t_SL)

Two legs of wire take 560 ps and 240 ps. The first runs inside the north band, which still
spanned the die's width: the command data register sits where its loads in the south band
and the spine pull it, far from the acceptance logic. The second crosses to the write pulse.
The AXI chain's scan input runs the same length along the north band. The hold figure is
the scan enable's tree, which the flow SDC leaves free and which only the tree repairs.

The two unconstrained endpoints are the first stages of the reset synchronizers, whose
inputs have a bound (``set_max_delay``) and no hold requirement. The place check counts
them, so it fails. Sign-off's early run passes the constraints.

T4 and T5: north band fenced under its pins
============================================

The write pulse stays in the north band, where its logic is, and crosses to the table gates
from a flop. The north band's fence is no wider than the span of the north pins, so the
register file and the AXI slave sit together under their pins. These are floorplan changes
only (``flow/cdpd_top/bands.tcl``, ``flow/cdpd_top/floorplan.tcl``).

T4 (commit ``eb3a662``) fenced the north band under the span of its pins and kept the write
pulse there: -183.6 ps. Its worst path still came from the command data register, whose
buffer tree reached the arcsine data register in the south band before the BIST acceptance
logic beside it::

    44.6 v u_regs.cmd_wdata[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    432.2 v _46610_/Y (BUFx12f_ASAP7_75t_SL)
    750.9 v wire1763/Y (BUFx16f_ASAP7_75t_SL)
    1005.6 ^ _88419_/Y (NOR2x1_ASAP7_75t_SL)
    -183.6 slack, u_regs.bist_request[5]$_SDFF_PN0_/D

T5 (commit ``674dbb2``) keeps the arcsine index and data registers in the north band too, so
every load of the command data is local and each crossing to the tables starts at a flop.
The register file left the worst paths, and TNS fell from -11,348 to -1,213 ps::

    Timing with placement parasitics and ideal clocks: setup at slow WNS -163.5 ps TNS -1212.8 ps, hold at fast WNS 11.8 ps
    u_axi_slave.mon_toggle$_SDFF_PN0_/SI   -163.5  (from scan_in[1], at the core rate)
    dac_valid (output)                     -124.5
    u_drive_loop.gap[6]$_SDFFE_PN1P_/D      -53.1
    u_regs.arcsine_read[17]$_DFF_P_/D       -44.6

The first path is a shift path, which the flow SDC times at the core rate because it leaves
the scan enable free; the shift mode's own SDC times it at 100 MHz. The worst functional
path is the output ``dac_valid``: the collector's flop sits in the spine, because it also
drives the 24 rail maps, and reaches the south pin through 350 ps of wire. The fix is in the
RTL: a flop of its own for the port, beside the pin, as the DAC codes have. The target of
-44 ps is not met at the top.

T6 and T7: registers beside their loads
=========================================

From T6 on, the top is placed on the timing views of the routed engine (run E5), not on the
provisional ones.

T6 (commit ``1bb4fd4``) gives ``dac_valid``, the drive loop and each rail pair valid
registers of their own, and the arcsine read a copy of its select beside the tables. The
functional SDC drops setup from ``scan_in`` and to ``scan_out``, which ``scan_en`` = 0 leaves
unused. Synthesis merges equal registers into one, so the copies carry ``keep`` in the RTL and
``flow/common/synth.tcl`` passes it to their registers. Placement came to -109.9 ps, TNS
-8,932 ps. ``dac_valid`` and the arcsine read left the worst paths; the core reset now led::

    u_core_reset.stage_n[3]$_DFF_P_/QN        68.2
    wire3177 .. wire845 (7 BUFx16f)          720.0
    g_pair[5].u_rail_i.code[4]$_SDFF_PN0_/D  927.7   slack -109.9

The reset synchronizer sat in the south-west band, and one register drove the rail maps,
the drive loop and the register file across the die. Two more groups missed: each pair's
trim compare took the drive loop's copy through 12 comparators (-55.7 ps), and the gain
integrator's three-input sum with its comparisons against the 24-bit limits was 900 ps of
logic (-62.9 ps).

T7 (commit ``67d44d9``) gives the core reset's last stage three copies (the spine, the north
band and the rail pairs), each placed with its loads, loads each pair's trims on a flag that
the drive loop registers with its trim enable, and takes the loop's 13-bit error before its
accumulator, with the overflow read from the sum's top bits. The synchronizer moves to the
spine. Top synthesis: 51,967 cells, 7,924 flops. Placement came to -8.8 ps::

    Timing with placement parasitics and ideal clocks: setup at slow WNS -8.8 ps TNS -131.8 ps, hold at fast WNS -0.1 ps
    u_regs.drop_count[8]$_SDFF_PN0_/D        -8.8
    g_pair[1].u_rail_i.slope[7]$_DFF_P_/D    -8.4

The placed top meets the target of -44 ps. The remaining paths are the drop counter's
32-bit increment and a rail map's lookup, both inside one band.

The place checks now accept an endpoint without a clocked check when a ``set_max_delay``
bounds every path to it, as they already did for the reset ports, so the reset
synchronizers' first stages no longer fail them. On T7 the checks pass with the flow,
functional and shift SDCs, and the floorplan rules pass (``make top-floorplan-check``). With
the ``set_max_delay`` on ``rst_n`` deleted from a copy of the functional SDC, the check fails
on that endpoint and that port.

Clock tree and global routing of T7
====================================

The tree of T7 (``make top-cts``, 22 minutes) balanced the top's registers to the engines'
internal registers, through 359 delay buffers on core_clk: core_clk's registers sit at
1,133 ps, and ``clock_balance.tcl`` brought axi_clk from 198 ps to 1,146 ps with 38 BUFx4.
Repair after the tree ended at -46.5 ps on one endpoint, with 4,513 hold buffers::

    final |  7 | 794 | 45 | 0 | 29 | +0.0% | -46.514 | -8195.3 | -46.5 | 1 | u_distributor.u_in_gate.u_icg/ENA

That endpoint is the enable of the input register's clock gate, from the port
``shaper_valid``. The gate drives 240 registers, so the tree below it took 295 ps, and the
gate itself was clocked that much before the registers' mean arrival, from which the port
budget counts. This called for the one RTL change after the freeze: a gate for each sample.

Global routing of T7 had no overflow after extra iterations (19.0% of the resources used,
15 minutes). The flow's repair after it then found 692 slew misses with the global routes'
parasitics, buffered 671 nets, and read setup at -469 ps; the flow's log gives no figure from
before that repair. The run was stopped. A separate session that read the written guides
into T7's database had read -71 ps, but that figure is void: ``read_guides`` gives
``estimate_parasitics -global_routing`` nothing to estimate from (GRT-0008), so the session
timed the routes without their wires. See "T8 on its global routes" below.

T8: a clock gate for each input sample
=======================================

T8 (commit ``ce0fddb``, run first from a separate work tree) places at -2.0 ps (TNS -7.3 ps),
and repair after its tree ends at +0.08 ps with no endpoint missing setup and 4,095 hold
buffers. core_clk's registers sit at 1,179 ps.

T8's global routing (31 minutes, 975,222 um of wire, no overflow after extra iterations)
went on into ``post_grt.tcl``, whose first report read setup at -1,123.1 ps with the global
routes' parasitics, inside the flow's own session. The run was stopped at the end of the
working session, before its repair.

T8 on its global routes
========================

Two sessions of their own routed T8's tree again (``global_route`` with the flow's layer
settings, without the pin access step) and timed the routes in the same session, once with
the stock layer assignment and once with ``-resistance_aware``:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - ``g_engine[0]`` clock pin (ps)
     - ``g_engine[5]`` clock pin (ps)
     - A rail register's clock (ps)
   * - Placement (tree built on these)
     - -11.0
     - -15
     -
     - 657.0
     - 689.9
     - 1,155.6
   * - Global routes, stock layers
     - -1,226.8
     - -250,711
     - -318.7
     - 993.4
     - 769.1
     - 1,413.5
   * - Global routes, by resistance
     - -227.9
     - -16,593
     - -49.3
     - 774.1
     - 719.9
     - 1,277.2

With the stock assignment the worst path runs from the north copy of the core reset through
a ``BUFx2`` whose net of 117.9 fF reads 2,933 ps of slew at its far end and 979 ps of wire
delay, to the drive loop's ``gap`` registers. The clock moves too: the engines' pins and the top's registers arrive 80 to 340 ps later than on the
estimate, unevenly, which gives the hold misses. Assigned by resistance, the worst endpoints
are clock-gate enables in the distributor and the arcsine table (-228 ps), and 860 pins still
miss their slew limit (up to 2.46 ns). The top's flow therefore sets
``ENABLE_RESISTANCE_AWARE``, and ``post_grt.tcl`` runs the flow's own repair (buffering, then
setup and hold) on the routes. That reverses the previous step, which had dropped
``repair_design`` on the strength of the void -71 ps reading.

.. image:: top_place.png
   :width: 600

The placed top of T7, as placement density (``scripts/layout_picture.tcl``): the six engines
in two rows, the spine between them, the north band under its pins and the south band with
the rail maps in its east half.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Worst group
   * - T1 (stand-in engine, earlier RTL)
     - -737.9
     - -409,586
     - gain to 24 rail maps
   * - T3
     - -255.6
     - -5,416
     - register file to the arcsine write pulse
   * - T4
     - -183.6
     - -11,348
     - command data to BIST acceptance
   * - T5
     - -163.5 (functional -124.5)
     - -1,213
     - scan input at the core rate, then dac_valid
   * - T6 (routed engine's views)
     - -109.9
     - -8,932
     - core reset to the rail maps
   * - T7 (routed engine's views)
     - -8.8
     - -132
     - drop counter, rail map lookup
   * - T7 after the tree
     - -46.5
     - -46.5
     - input register's clock gate enable
   * - T8 (routed engine's views)
     - -2.0
     - -7.3
     - arcsine read, drive loop integrator
   * - T8 after the tree
     - +0.08
     - 0
     - none

Clock tree and global routing of T3
====================================

The placement of T3 went on through the clock tree and global routing, still on the
provisional engine views. The tree started each engine's pin early by the engine's
insertion delay, which left core_clk's registers at 1,042 ps and axi_clk's at 227 ps, so
``clock_balance.tcl`` added 34 BUFx4 at the root of axi_clk (1,060 ps). Repair after the
tree then read setup at -320.7 ps, on the AXI chain's scan input at the core rate, and
hold at -8,133 ps on the scan enable of axi_clk's registers. That hold figure came from the
flow SDC: one multicycle pair for both clocks moved axi_clk's hold check 8 ns late, and
repair put 2,930 buffers on the scan enable tree for it. The SDC now gives each capturing
clock its own pair; with it, the same database reads hold at -81 ps (a reset crossing in the
drive loop) and the scan enable's tree misses setup by 7.9 ns, which only a new tree on the
corrected SDC can cure. Global routing had no overflow::

    M2   1601745   464324   28.99%   0 / 0 / 0
    M4   1493558   376116   25.18%   0 / 0 / 0
    M7    947787    17653    1.86%   0 / 0 / 0
    Total 8190004  1578404  19.27%   0 / 0 / 0

The run was stopped in its repair after global routing, at the end of the working session.
The top has not been routed in detail.

Not checked here: detailed routing, and timing against the routed engine's views.
