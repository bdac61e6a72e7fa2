Runs
====

One row for each run that decided something. Slacks are at SS with 5% OCV in
the func mode, in ps; hold before the clock tree is with ideal clocks. Cells
are standard cells after the stage, without taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `r01 first synthesis and placement <r01_first_place.rst>`_
     - 56093e1
     - placement
     - -17.7
     - -142.8
     - -8.4 (ideal clocks)
     - not routed
     - not routed
     - 71,346
     - 49,224 at synthesis, macros included
   * - `r02 lane and normalizer split <r02_lane_split.rst>`_
     - 8c77eef
     - placement
     - +7.3
     - 0.0
     - not measured
     - not routed
     - not routed
     - not recorded
     - 49,883 at synthesis, macros included
