================
Vierzon-MSP runs
================

.. sectnum::

Table of runs
=============

Each run that decided something is listed in the following table, with the
commit whose files it ran. Timing is at the slow corner (1.08 V, 125 C) with
ideal clocks, scan flops, clock gates, 5% derates and the 190 ps setup and
50 ps hold uncertainty in. Overflow and DRC count are given once the flow
routes. Area is the standard-cell and macro area over the core.

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 10 10 10 9 9 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - P1
     - working tree before 4d8ca2c, flow before setup repair
     - detailed placement, 2,990 x 1,870 um core
     - -1.306
     - -21.09
     - -0.498
     - not routed
     - not routed
     - 53%
   * - P2
     - working tree before 4d8ca2c, setup repair added
     - detailed placement, 2,990 x 1,870 um core
     - 0.000
     - 0.000
     - -0.498
     - not routed
     - not routed
     - 55%
   * - S1
     - 4d8ca2c and 56aabb9 with N_UNITS 8 in a copy of the package
     - synthesis only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.90 mm2
   * - S2
     - 56aabb9 (clock gates inferred)
     - synthesis, then detailed placement in the 2,990 x 1,870 um core
     - 0.000
     - 0.000
     - -0.429
     - not routed
     - not routed
     - 50% at start, 52% placed
   * - P3
     - 55466a7 (core sized to 62%)
     - detailed placement, 2,686.56 x 1,678.32 um core
     - -0.202
     - -0.915
     - -0.487
     - not routed
     - not routed
     - 62.0% at start, 64% placed

   * - P4
     - a0e7cfd, a clean clone in CI conditions (make ci)
     - detailed placement, 2,686.56 x 1,678.32 um core
     - -0.014
     - -0.014
     - -0.520
     - not routed
     - not routed
     - 61.7% at start, 64% placed

Records
=======

The runs that decided something have a record each:

- ``001_first_synthesis.rst``: cells per unit and the choice of N_UNITS (S1, S2).
- ``002_placement.rst``: the first placements, setup repair and the 62% outline (P1 to P4).
- ``003_verification.rst``: the testbench, the mutants and their tests, and coverage.
