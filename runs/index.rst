Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty; hold is at the fast
corner. Placement runs use ideal clocks and estimated wires. A record of each
run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis, LANES 6 and 2
     - 0463bf8
     - synthesis
     - (estimate only)
     -
     -
     -
     -
     - 9,109 (LANES 6), 8,285 (LANES 2)
     - Trial synthesis
   * - first placement, LANES 6
     - 0463bf8
     - detailed placement
     - -57.1
     - -5.95
     - 19 endpoints (no repair yet)
     - 0.10 (placer's estimate)
     - not routed
     - 11,763 placed, 61.4% utilization
     - First placement
