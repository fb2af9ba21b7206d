===================================
Engine: routed ECO on E7 (E7 route)
===================================

E7's partial sign-off on its threshold ECO left two items open (``top_line.rst``): hold
at FF missed by 4.5 ps on five ``blk_data`` inputs into the ingest port registers, and
core_clk's port registers spread 52.0 ps from the mean arrival at SS against 44.4 ps.
This ECO fixes both on the routed database, as the variant ``eco_route`` after the
threshold swaps of the variant ``eco`` (``flow/cdpd_engine/eco_route.tcl``,
``make engine-eco-route``; the attempts ran as scripts outside make, with E7's threshold
ECO as their input, at eight threads).

Cause
=====

Sign-off's figures, read from its own timing tables on E7 (``sink`` arrivals at SS),
place the port registers in three groups against a mean arrival of 361.9 ps over all
13,731 clock pins:

.. list-table::
   :header-rows: 1

   * - Port registers
     - Count
     - Arrival at SS (ps)
   * - control and coefficient registers (``abort_q``, ``coef_data_q`` and the rest)
     - 52
     - 412.3 to 413.9
   * - ingest registers (``u_ingest.beat_data``)
     - 240
     - 399.6 to 404.7
   * - egress registers (``u_egress.out_data``)
     - 192
     - 346.5 to 353.1

The tree builder balanced the gated branches of the first two groups to the latest sinks
with chains of BUFx12 balance buffers: 16 on the control branch (``delaybuf_50`` to
``delaybuf_65``), 11 on the ingest branch and one ahead of the coefficient port gate
(``delaybuf_38``), each about 20 ps at SS. The control and coefficient registers are the
52 over the limit. The input hold misses are on bits whose hold buffers the flow's repair
left short: the flow read them at -3.9 to -1.0 ps with both corners loaded, with 67 input
paths under 12 ps.

Fix
===

* Take one balance buffer out of the control chain and the one ahead of the coefficient
  port gate (``delaybuf_65_core_clk``, ``delaybuf_38_core_clk``), which brings 52
  registers 20 ps earlier. Taking one out of the ingest chain as well would move the ingest
  registers too, but it left 13.3 ps of setup missing on the input paths that the hold
  buffers had already made slow, so the ingest branch stays. In the flow's timing the
  worst port register then sits 42.6 ps from the mean (51.2 ps before).
* Put a BUFx2 (RVT) ahead of each ingest register whose input path has under 12 ps of
  hold at FF and over 40 ps of setup: 67 buffers in the first round and 6 in the second,
  after which every input path has 12 ps. Hold at a block's inputs reads a few picoseconds
  worse in flat timing than in the block alone, hence the margin over the flow's 10 ps.
* Place the new cells with every other cell locked, take the wires off the changed nets
  and off the signal nets of every cell within a micron of a new one, route them globally
  and run the detailed router.

The first two attempts stopped ten minutes into detailed routing with::

    [ERROR DRT-1231] Pin u_egress.g_pair\[24\].g_low.low_sample\[14\]$_DFF_P_/SE does not have access point

on a scan enable net (``net923``, 54 pins) that the ECO had not touched, once before and
once after the nets beside the new cells were freed. With that net's wire taken off too
(``ENGINE_ECO_FREE_NETS``) the router went on. Its first pass ended with 4,638 violations,
where E7's full route had 24,579 after the same pass.

Outcome
=======

The route did not finish. Its passes went as follows, at eight threads and about 30 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0 (every net, the existing wires kept)
     - 4,638
     - about 30
   * - 1
     - 1,065
     - about 33
   * - 2
     - stopped at 40%, with 933
     - 8

Within eight minutes of pass 2 the router reported two more pins without access
(``u_fft.g_stage[5].u_stage.out_upper[15]`` at D, ``u_ifft.g_stage[0].u_stage.tag_index[6][3]``
at SI), on nets that the ECO had not touched, and stopped. The script took
that net's wire off for a new attempt, whose incremental global route then stopped with
ODB-0269 (it could not write its markers into the reports folder). No database was written,
so E7 with its threshold ECO stays the engine of record, and its two misses stay in
``signoff/pending``.

What failed and was not checked
===============================

* The routed ECO's result: not obtained, so its slack, port skew and sign-off were not read.
* The flow's timing on the changed design was read only before routing, with estimated
  parasitics on the new nets.
* Each attempt of the detailed router on this database starts again from its first pass,
  so an attempt costs about an hour and a half before the passes that found the new
  blocked pins. A pin-access check on the whole design ahead of the router, or the ECO as
  part of the engine's own routing stage, would avoid that; neither was tried.
