Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty; hold is at the fast
corner. Placement runs use ideal clocks and estimated wires, routed runs
extracted wires. A record of each run follows the table. ``signoff.csv`` holds
the figures of the last full sign-off run and is written by ``signoff run
signoff/khojak_pcg.toml --record``.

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
   * - first full pass, outline at 1.25
     - 1b873fe
     - GDS
     - +15.6 (flow, after the ECO)
     - 0
     - +5.9 (flow)
     - 1,771 tracks over the adjusted capacity, none short
     - 0
     - 12,792 with taps, 62.3% utilization
     - First full pass
   * - first full pass, outline at 1.30, signed off
     - 57a6429
     - GDS and full sign-off (SIGNOFF PASS)
     - +20.0 (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 294 tracks over the adjusted capacity, none short
     - 0
     - 12,736 with taps (12,491 at sign-off), 61.5% utilization
     - First full pass
   * - write bus isolated by memory group, signed off
     - 6e78f2a
     - GDS and full sign-off (SIGNOFF PASS)
     - +18.7 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - 391 tracks over the adjusted capacity, none short
     - 0
     - 13,374 with taps (13,129 at sign-off), 61.6% utilization
     - Write bus isolation

Records
-------

* Trial synthesis: cells by unit at two lane counts.
* First placement: the designed floorplan at LANES 6.
* First full pass: the first two layouts to GDS and
  the first full sign-off run.
* Write bus isolation: the loading power miss, its
  fix in the RTL, and the layout that was signed off.
* Mutant survivors: the four mutants that no bench
  run can catch, and why.
