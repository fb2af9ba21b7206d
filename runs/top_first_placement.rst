===========================
Top: first placement (T1)
===========================

The top was synthesized from its RTL with the engines as black boxes and placed on
its banded floorplan (``flow/cdpd_top/``). The engine abstract of a routed engine
did not exist yet, so this run used a stand-in abstract of the engine's pins with
an estimated size. Its outline, utilization and drop figures therefore do not
describe the final top, and they are recorded only for the causes they show.

Synthesis
=========

::

    49679 5.85E+04 cells
     7540    DFFHQNx1_ASAP7_75t_L
        6    cdpd_engine

Less 3,966 buffers and one tie cell, 45,706 cells count against the ceiling of
57,000 (1.5 times the specification's 38,000). The plan estimated 19,000. The
largest parts are the 24 rail maps with their six pipeline stages, the arcsine
tables held in flops, and the distributor's per-engine fan-out registers of the
240-bit beat.

Timing
======

The placed top missed by 738 ps, with two endpoints unconstrained::

    Timing with placement parasitics and ideal clocks: setup at slow WNS -737.9 ps TNS -409586.3 ps, hold at fast WNS -8877.2 ps
    CHECK FAIL check_setup: Warning: There are 2 unconstrained endpoints.

The worst path runs from the drive loop's gain register in the north band to the
product registers of every rail map in the south band, through a buffer tree of
fourteen levels that synthesis built for its fanout of 24 rails::

    140.3 ^ u_drive_loop.gain_out[7]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    329.8 ^ _45349_/Y (BUFx4f_ASAP7_75t_SL)
    ...
    1070.7 ^ _45761_/Y (BUFx2_ASAP7_75t_SL)
    1563.2 ^ g_pair[7].u_rail_q.product_middle[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The gain and bias trims change at most once a monitor reading, so their delay to
the rail maps has no bearing on the function. The planned fix is in the RTL:
register both trims in the south band, one copy for each group of rail maps, so
that the long wire from the north band ends in a flop and the fanout is local.
The placement in this run was also not timing-driven, so no repair ran on these
trees. The second worst group is the scan input of the AXI domain's chain, which
crosses the die from the north pins (-56 ps), and comes right once the chains are
stitched by location.

Early drop analysis
===================

``scripts/ir_early.tcl`` solved both rails of the placed top with estimated power:
engines at 2.5 W/mm\ :sup:`2` of the stand-in area plus 2 mW an SRAM, the top's
cells from TT Liberty at an input activity of 0.5, and every bump a 16 um pad on
the M9 straps::

    IR: 6 engines at 27.71 mW each (estimated: 2.5 W/mm2 over 8684 um2 plus 3 SRAMs at 2.0 mW)
    IR: top cells 80.45 mW (estimated: TT Liberty, input activity 0.50), total 246.7 mW
    IR: VDD worst drop 10.91 mV (1.56% of 0.70 V, within the 1.9% top share)
    IR: VSS worst drop 13.88 mV (1.98% of 0.70 V, over the 1.9% top share)

These are estimates on a stand-in outline. The real engines are about 2.8 times
the stand-in's area, so the power density and the bump count per rail both change.
The analysis is repeated on the real abstract before the mesh is sized.

Not checked
===========

The top was not placed on the real engine abstract, and no clock tree or routing
was built. The two unconstrained endpoints were not identified in this record.
