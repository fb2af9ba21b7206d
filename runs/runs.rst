====
Runs
====

Each row is one run of a level's flow. Times are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 27 ps setup uncertainty, from placement parasitics with
ideal clocks unless the row says otherwise. Hold is at the fast corner. No run
has reached detailed routing, so overflow and DRC counts are not available.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - E1
     - engine
     - detailed placement
     - -88.2
     - -260,885
     - not read
     - not run
     - not run
     - 11,375 um\ :sup:`2` synthesized (76,094 cells), die 188.6 x 127.1 um
     - ``engine_first_pass.rst``
   * - E2
     - engine
     - detailed placement
     - -6.6
     - -6.6
     - -8.0
     - not run
     - not run
     - die 188.6 x 127.1 um
     - ``engine_first_pass.rst``
   * - E3
     - engine
     - detailed placement
     - -20.8
     - -20.8
     - -6.5
     - not run
     - not run
     - 11,250 um\ :sup:`2` synthesized (72,239 cells)
     - ``engine_first_pass.rst``
   * - T1
     - top
     - detailed placement, stand-in engine abstract
     - -737.9
     - -409,586
     - -8,877
     - not run
     - not run
     - die 367.2 x 245.4 um (stand-in engines)
     - ``top_first_placement.rst``
   * - E4
     - engine
     - detailed placement, CI flow on a clean checkout (SRAMs upright)
     - -23.2
     - -23.2
     - -9.6
     - not run
     - not run
     - 11,250 um\ :sup:`2` synthesized (72,239 cells), die 188.0 x 126.7 um
     - ``engine_first_pass.rst``
