Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty; hold is at the fast
corner. Placement runs use ideal clocks and estimated wires, routed runs
extracted wires. A record of each run follows the table. ``signoff.csv`` holds
the figures of the last full sign-off run of each configuration and is
written by ``signoff run signoff/khojak_pcg_1250.toml --record`` and
``signoff run signoff/khojak_pcg.toml --record`` (release 3.2's two grades,
which replaced release 3.1's rows), ``signoff run
signoff/khojak_pcg_eco.toml --record`` (release 1.1, whose configuration stays
at commit d1cafb0) and ``signoff run signoff/khojak_pcg_metal.toml --record``
(release 2.1, whose configuration stays at commit 858c052). Runs from release
3.0 on are timed at 800 ps unless a row says otherwise.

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
   * - placement timing: ready clears gated by issue_allowed
     - 33a7ca6
     - detailed placement (4 threads)
     - -12.5 (placed, before repair; -74.0 at 6e78f2a)
     - -0.16
     -
     - not routed
     -
     - 72,252 synthesized cells
     - Placement timing
   * - congestion: coupling macros by triad, channel mouths, routability-driven placement
     - c68b8c3
     - global route (4 threads, RTL of 6e78f2a)
     - +16.3 (flow, after the post-CTS repair)
     -
     -
     - 23 tracks over the adjusted capacity (391 before), none short
     - not routed
     - 61.8% utilization at global route
     - Global-route congestion
   * - clock margin: SLVT tree, 15 ps skew bound
     - 10ac474
     - GDS and sign-off slack and clocks (4 threads, placement of c68b8c3)
     - +27.8 (sign-off)
     - 0
     - +7.4 (sign-off, FF)
     - as above
     - 0
     - insertion 321.9 ps at SS with derates (376.0 before)
     - Clock margin
   * - tolerance copy in the dot-divide unit and landmark stack mouths
     - 287eb97
     - GDS (CI, 8 threads)
     - +23.7 (flow, after the ECO); placed -26.6
     - 0
     - +7.9 (flow)
     - 14 tracks over the adjusted capacity, none short
     - 0
     - 60.7% placed utilization
     - Placement timing, Global-route congestion
   * - release 1.0, make signoff from a clean clone, signed off
     - 701d8cd
     - GDS, views and full sign-off (SIGNOFF PASS)
     - +31.7 (sign-off)
     - 0
     - +8.0 (sign-off, FF)
     - 14 tracks over the adjusted capacity, none short
     - 0
     - 13,589 with taps (13,346 at sign-off), 61.9% utilization
     - Release 1.0
   * - release 1.1, functional ECO on release 1.0's final database, signed off
     - d1cafb0
     - ECO stage, GDS, views and full sign-off of the ECO configuration (SIGNOFF PASS)
     - +31.9 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - no overflow added by the incremental route of the touched nets
     - 0
     - 13,361 at sign-off, 61.9% utilization; 122 cells added, none moved
     - Release 1.1
   * - spare cells, first trial: eleven-cell clusters at the tile centres
     - working tree before 91207c3
     - GDS (8 threads)
     - +36.3 (flow, final report)
     -
     - +8.6 (flow)
     - not read
     - 0
     - 62.0% utilization (49,061 um2) with 73 clusters; a logic cell 38.9 um from a cluster
     - Release 2.0 (Trials)
   * - release 2.0, make signoff from a clean clone, signed off
     - d62f8c4
     - GDS, views and full sign-off (SIGNOFF PASS)
     - +22.6 (sign-off); placed -17.1
     - 0
     - +7.2 (sign-off, FF)
     - 59 tracks over the adjusted capacity after the first global route, none short
     - 0
     - 13,348 at sign-off, 61.9% utilization; 68 spare clusters
     - Release 2.0
   * - CI on a clean clone after the release documents
     - 07ed244
     - GDS and views; 30 of 31 steps, unit-ports failed (bench without the check field)
     - flow slack met (route, ECO and final stages)
     - 0
     - met
     - 59 tracks after the first global route (26 in the column at x = 159 um)
     - 0
     - same final DEF as the release
     - Release 2.0
   * - release 2.0, make signoff repeated on a clean clone, signed off
     - 23a9234
     - GDS, views and full sign-off (SIGNOFF PASS)
     - +22.6 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - 59 tracks, as above
     - 0
     - 13,348, 61.9% utilization
     - Release 2.0
   * - release 2.1, metal-only change, signoff --record in the checkout
     - 923933d
     - changed layout, GDS, views, full sign-off (SIGNOFF PASS)
     - +22.6 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - not run (no new placement or global route)
     - 0 (9 nets routed)
     - 13,348, 61.9% utilization
     - Release 2.1
   * - release 2.1, make metal-signoff on a clean clone, signed off
     - 858c052
     - release 2.0 rebuilt, changed layout, views, full sign-off (SIGNOFF PASS)
     - +22.6 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - not run
     - 0 (9 nets routed)
     - 13,348, 61.9% utilization
     - Release 2.1
   * - CI on a clean clone of the release commit
     - 858c052
     - release 2.0 to the GDS and views, release 2.1's change to the GDS
     - 45 of 45 steps passed (26 min, beside the release run)
     -
     -
     -
     -
     -
     - Release 2.1
   * - CI on a clean clone after the release documents
     - d9d58c5
     - as above
     - 45 of 45 steps passed (24 min, machine otherwise idle)
     -
     -
     -
     -
     -
     - Release 2.1
   * - CI on a clean clone after the added negative checks
     - dcc64ae
     - as above, with the partly connected spare gate
     - 46 of 46 steps passed (26 min, machine otherwise idle)
     -
     -
     -
     -
     -
     - Release 2.1
   * - release 2.0's final layout timed at 800 ps, no repair
     - f67bfa9
     - its own views' slow SPEF (``make timing-classes``)
     - -38.3
     - -2.69
     -
     -
     -
     - 262 failing endpoints in 39 classes
     - Speed grade trial
   * - speed grade trial, first run
     - 4cb900b
     - GDS
     - -52.1 placed (scan_out ports), +23.4 flow final
     - -0.31 placed
     - +9.4 (flow, FF)
     - 288 tracks after the first global route
     - 0
     - 62.1% utilization, over 62%
     - Speed grade trial
   * - speed grade trial with the fixes
     - 601bd94
     - GDS
     - -23.9 placed, +12.0 flow final
     - -0.05 placed
     - +8.7 (flow, FF)
     - 235 tracks after the first global route
     - 0
     - 61.8% utilization
     - Speed grade trial
   * - release 3.0, signoff --record on both configurations
     - 343437f
     - GDS, views, full sign-off of both grades (SIGNOFF PASS)
     - +22.3 at 800 ps, +73.3 at 851 ps (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 235 tracks, as above
     - 0
     - 13,315, 61.8% utilization
     - Release 3.0
   * - release 3.0, make signoff on a clean clone, signed off
     - 653b22d
     - GDS, views, full sign-off of both grades (SIGNOFF PASS, record check passed)
     - +22.3 at 800 ps, +73.3 at 851 ps (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 235 tracks, as above
     - 0
     - 13,315, 61.8% utilization
     - Release 3.0
   * - CI on a clean clone of the release commit
     - 653b22d
     - the flow at 800 ps to the GDS and views, early checks of both grades
     - 37 of 37 steps passed (20 min, beside the release run)
     -
     -
     -
     -
     - same final DEF as the release
     - Release 3.0
   * - release 3.1, first gated layouts (LVT chains, one correction)
     - 673f42b and the flow in the working tree
     - GDS
     - +28.6 and +25.4 flow final
     - 0
     -
     -
     - 0
     - 61.8 to 61.9% utilization
     - Release 3.1
   * - release 3.1, full sign-off at 800 ps, then --record on both configurations
     - 2719346
     - GDS, views, full sign-off at 800 ps (28 passed, record failed on release 3.0's figures), record runs of both grades
     - +25.0 at 800 ps, +76.0 at 851 ps (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 39 tracks after the first global route, 27 after repairs
     - 0
     - 13,132, 61.6% utilization
     - Release 3.1
   * - CI on clean clones of two earlier release candidates
     - 4d7aaba, 46bb585
     - the flow at 800 ps to the GDS and views
     - 4d7aaba: unit-ports failed (the port unit bench's harness lacked the wrappers' new scan_en); 46bb585: 38 of 39, memory-clocks-fails failed (a race on the stage stamps with the view steps)
     -
     -
     -
     -
     - same final DEF as the release
     - Release 3.1
   * - release 3.1, make signoff on a clean clone
     - 23eadbe
     - GDS, views, full sign-off of both grades (SIGNOFF PASS, record check passed); power step still running when recorded
     - +25.0 at 800 ps, +76.0 at 851 ps (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 39 tracks, as above
     - 0
     - 13,132, 61.6% utilization
     - Release 3.1
   * - CI on a clean clone of the release commit
     - 23eadbe
     - the flow at 800 ps to the GDS and views, early checks of both grades
     - 39 of 39 steps passed (55 min, beside the release run)
     -
     -
     -
     -
     - same final DEF as the release
     - Release 3.1
   * - release 3.2, the flow from synthesis, full sign-off of both grades with --record
     - 20c4d9c
     - GDS, views, full sign-off of both configurations side by side (SIGNOFF PASS, 28 passed each)
     - +32.0 at 800 ps, +83.0 at 851 ps (sign-off); -82.25 placed, ideal clocks
     - 0
     - +6.5 (sign-off, FF)
     - 76 tracks after the first global route, 48 after repairs
     - 0
     - 13,270, 61.8% utilization
     - Release 3.2
   * - CI on a clean clone of the release commit
     - a0cf8f3
     - the flow at 800 ps to the GDS and views, early checks of both grades, the delta-floor cases
     - 39 of 40 steps passed (49 min); check-views failed on an environment without PYTHON_EXE and passed with it
     -
     -
     -
     -
     - same final DEF as the release
     - Release 3.2
   * - release 3.2, full sign-off of both grades against the record
     - a0cf8f3
     - full sign-off of both configurations without --record (SIGNOFF PASS, 29 passed each, record 27 of 27)
     - +32.0 at 800 ps, +83.0 at 851 ps (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - as above
     - 0
     - 13,270, 61.8% utilization
     - Release 3.2
   * - delta floor against a threshold below 2^-100, model and RTL probe
     - 8d490bf
     - the model, and the RTL bench at 2, 5 and 6 lanes on one window
     - (no layout)
     -
     -
     -
     -
     -
     - Delta floor and the threshold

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
* Placement timing: the 20 worst placed endpoints by unit
  before and after the ready-clear change.
* Global-route congestion: the hot spots of the global route,
  their causes and the floorplan fixes.
* Clock margin: the insertion delay broken down, and the
  SLVT tree that recovered the room.
* Release 1.0: the release run from a clean clone, and how its
  figures compare with the layout signed off at RTL freeze.
* Release 1.1: the functional ECO that adds the check field, its sign-off,
  the faults found on the way, and its figures against release 1.0's.
* Release 2.0: the check field folded into the sources, the spare cells and
  their trials, the sign-off, the abstract against release 1.0's, and the
  figures against release 1.1's.
* Release 2.1: the new status code as a metal-only change on release 2.0's
  masks, the mapping onto the spares, the routing with every other wire held,
  the masks that change, the sign-off, and the figures against release 2.0's.
* Speed grade trial: release 2.0's layout at 800 ps, the trial at 800 ps on
  its outline, and the fixes that brought it within 62%.
* Release 3.0: the grade closed class by class, the flow rows, the sign-off
  of both grades, and the figures against release 2.1's.
* Release 3.1: the memory clock gates, the chains that keep the memories'
  lead, the clock edges by memory and window, the power against release
  3.0's at both grades, and the sign-off of both configurations.
* Release 3.2: the delta floor of the stop rule and the cases that fail
  without it, ``scan_en`` in the shift mode's sign-off, the new layout's flow
  rows, and the sign-off of both configurations against release 3.1's figures.
* Delta floor and the threshold: in a window whose threshold lies below
  2^-100 the first delta' below 2^-100 ends the solve, with ``CONVERGED`` at
  or below the threshold and otherwise with ``PRECISION_LIMIT`` before it; one
  window that stops at the floor, in the model and the RTL, drawn windows of
  the same kind, and windows that converge below the floor, in the model.
