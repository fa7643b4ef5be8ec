====
Runs
====

One row per layout run that decided something. Slack is at SS with 5% OCV and
25 ps setup uncertainty; hold at FF with 5 ps. Records of single runs sit
beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``place-1`` first placement
     - ``9b1d3c8``
     - global placement
     - -10 (ideal clocks)
     - -29
     - not measured
     - not routed
     - not routed
     - 11,325
