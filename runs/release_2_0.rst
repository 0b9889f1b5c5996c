Release 2.0
===========

Release 2.0 is a new base layout. Release 1.1's check field moved from its
patch into ``rtl/``, the model, the bench and the cases, and the block was laid
out again from the RTL, with spare cells for later metal-only changes and with
the outline, pins and macro places of release 1.0. This record covers the
sources, the spare cells and the trials that shaped them, the sign-off, the
comparison of the abstract with release 1.0's, and the figures against
release 1.1.

Sources
-------

The patch of release 1.1 applied to release 1.0's sources gives exactly the
locked RTL of this release, and the sign-off's lock check passed on it
(``signoff lock``: 0 of 26 locked files missing or changed). The patch, its
register list and its sign-off configuration left the head, and the ECO
targets now wait for a patch named by ``ECO_PATCH``. The bench's run list
gained the ``window_checks`` run. Before any layout, the sign-off ran on the
folded RTL in the project's checkout::

    signoff run signoff/khojak_pcg.toml --only lock,design,bench,coverage,mutants -j 8
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     11 of 11 items passed
    PASS  mutants      2 of 2 items passed

The outline was derived from the synthesized area until now. Release 2.0's
RTL synthesizes to 10,503 um2 (release 1.0: 10,518 um2), which would give the
same core, but one more site of area would have moved the die. The flow now
fixes the core at 344.52 by 229.77 um (``CORE_SIZE``) and logs the derived size
beside it.

Spare cells
-----------

``flow/spare_cells.tcl`` runs in the global-placement hook after the scan
stitch. It places one cluster in every 25 um tile that holds at least 100
logic cells, at the free logic cell nearest the tile's centre, two in a tile of
over 2,000, and then adds clusters wherever a point of the rows lies more than
20 um from one, or a logic cell in a keep-out zone more than 95 um. Clusters
keep 4 um from the macros and out of the channels of up to 30 um between them
and out of every placement blockage. The specification's section "Spare
cells" gives the mix and the figures, and why.

On the release layout the hook logged::

    Spare cells: logic cells a tile 24 to 2527, median 1058; 10 tiles over 2000
    Spare cells: 62 clusters on the grid, 6 for gaps; largest gap 19.5 um, 95.7 um in the zones
    Spare cells: 68 clusters of 10 cells (680 cells)

and the floorplan check read on the final DEF::

    PASS utilization: 61.9% (100630 cells, 18 macros; 48965 of 79160 um2), within 52% to 62%
    PASS spares: 68 clusters, 680 spare cells beside 91462 logic cells (0.74%); largest gap 19.2 um, 94.5 um in keep-out zones; every cluster complete and tied, none in a keep-out zone
    PASS scan-flops: 16154 functional scan flops, 0 others, 0 with SE not on scan_en; 68 spare flops apart
    PASS clock-gating: 15734 of 16154 functional flops (97.4%) behind clock gates
    PASS scan-chains: 16 chains of 1009 to 1010 flops, every functional scan flop on one, no spare flop

The 680 spare cells are 0.94% of the 72,032 cells that synthesis gave, and the
68 clusters take 72 um2. The ten dense tiles lie in the lane array (four),
the sequencer (two), the vector unit (two), the dot and divide unit and beside
the load port, judged by the unit names that survive synthesis in them. ``runs/spares.png`` shows the clusters.

``make check-floorplan-fails`` removes from the final DEF the cluster whose
loss leaves the largest gap and runs the check on that copy::

    Removed spare cluster x02y05 (10 cells), which leaves a logic cell 95.8 um from the next
    FAIL spares: 67 clusters, 670 spare cells beside 91462 logic cells (0.73%); largest gap 24.0 um, 95.8 um in keep-out zones: u_coupling_1.g_part_1.field_bits\[57\]$_SDFF_PP0_ lies 24.0 um from the nearest cluster, over 22 um
    the floorplan check fails on the layout without a spare cluster, at its spares item

The scan list check of ``tools/scan_shift.sh`` lists the spare flops apart and
checks that each is on no chain with its clock pin on its cluster's tie net,
and the equivalence of the final netlist with the RTL holds with the spares in
the netlist (4,750 points, as in release 1.1), since they drive nothing.

Trials
~~~~~~

Four runs of the spare hook failed or misled before the one above, each on a
full layout in a build folder of its own.

1. Clusters of eleven cells (two NOR2) at the tile centres only, with a
   gap aim measured on the logic cells of global placement. The final layout
   came to 62.0% utilization (49,061 of 79,160 um2, 73 clusters), at the edge of
   the limit, and one of its cells lay 38.9 um from a cluster, near the north
   edge between coupling 5 and camera block 2, in rows that held no logic at
   placement and took hold and repair buffers later. The cluster lost one
   NOR2 (1.06 um2 instead of 1.15 um2), and the gaps are now judged on points
   of the rows, so that empty rows get their cluster too.
2. The points were taken from every ninth row piece rather than every ninth
   row, so some stretches of rows were never sampled, and a cell of the final
   layout lay 40.9 um from a cluster. The rows are now chosen by position.
3. Stacked macros stand 1 um apart, and that seam split the channel beside
   the landmark stacks into two zones with an unzoned row between them. Points
   in that row could not be reached, the loop placed cluster after cluster at
   the same site, and the hook stopped on a name used twice. Every zone now
   grows by 1 um, and a target that no free point can bring nearer is left as
   it is and reported.
4. The first bad-layout test removed the most isolated cluster, and the check
   passed on that copy, rightly, with a largest gap of 21.6 um under the limit
   of 25 um that the specification then held. The limit is now derived from the
   wire that a spare change may cost (22 um), and the test removes the cluster
   whose loss leaves the largest gap. It fails at 24.0 um.

Sign-off
--------

The first full ``make signoff`` in the project's checkout, on the build of
cded4d1, failed one check::

    FAIL  record       26 of 27 items passed, 0 s
            fail wire_length_um: 1.2754e+06, recorded as 1.2468e+06 (within 2.49e+04)
    SIGNOFF FAIL khojak_pcg (not signed off): 28 passed; failed: record

``runs/signoff.csv`` held release 1.0's figures, and the new layout's wire is
2.3% longer. ``signoff run signoff/khojak_pcg.toml -j 8 --record`` on the build
of 50cf0f2, whose final DEF is the same (SHA-256 89d99e18...), passed every
check and wrote the new figures, which d62f8c4 commits.

Release 2.0 is commit d62f8c4. It was cloned into an empty folder, and ``make
signoff`` ran there at 8 threads (``TMPDIR=/tmp``, ``build/`` a plain folder of
the clone). The run rebuilt every stage from the RTL, wrote the hand-off
views and the spare table, ran the ``signoff`` command on every group and then
each project script. It took 56 minutes, wrote a final DEF with SHA-256
89d99e18..., and ended::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS spares: 68 clusters, 680 spare cells beside 91462 logic cells (0.74%); largest gap 19.2 um, 94.5 um in keep-out zones; every cluster complete and tied, none in a keep-out zone
    the floorplan check fails on the layout without a spare cluster, at its spares item
    SCAN SHIFT PASS: 16 chains
    FOUR STATE PASS
    equivalence: 1 passed, 0 failed
    PASS check-views: every arc class within 5.0 ps at SS and FF
    PASS clock-gating: 15734 of 16154 flops (97.4%) behind clock gates; ... 68 spare flops apart
    PASS slvt-share: 11989 of 92329 logic cells SLVT (13.0%, 9.1% of their area)
    PASS insertion-delay: insertion delay 254.3 to 319.1 ps at SS (335.1 ps derated), 153.5 to 193.6 ps at FF, over 16172 sinks (18 SRAMs), port register skew 23.4 ps, limit 380 ps
    PASS power-windows: idle 10.7% (limit 15%) and loading 31.2% (limit 40%) of the full-load 30.083 mW

The make target ended with exit 0, so every step passed. The one FAIL line of
the log is the spares item on the copy without cluster x02y05, which the
bad-layout test requires. The final DEF equals that of the recorded run on
50cf0f2 and of the trial build in a separate folder, so the flow repeated
exactly at 8 threads.

The lock check had nothing to compare in a clone outside the project's
working folder; in the project's checkout the recorded run's lock check
passed.

Targets
-------

The targets of release 2.0 against its release run (``make signoff`` on a clean clone of
d62f8c4), as the README gave them until release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 20 20 45 15

   * - Target
     - Limit
     - Result
     - Run
   * - Function
     - bit for bit against the model
     - every case of the bench matches, the ``window_checks`` run among them, on the RTL and on the synthesized and final netlists
     - sign-off: bench, gatesim
   * - Iteration over a full window
     - 45,000 / LANES + 500 = 8,000 at LANES 6
     - 7,470 cycles (uneven window), 7,396 (workload window)
     - sign-off: bench
   * - Setup at SS, 851 ps, 5% OCV, 25 ps uncertainty
     - slack >= 0
     - +22.6 ps (func), +6.62 ns (shift)
     - sign-off: slack
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +7.2 ps
     - sign-off: slack
   * - Scan shift at 100 MHz, full scan
     - every functional flop on a chain
     - 16 chains of 1,009 to 1,010 flops (16,154), pattern through every chain; the 68 spare flops on none
     - ``tools/scan_shift.sh``, floorplan check
   * - Port budgets
     - 340 ps load stream, 425 ps result stream
     - met; port register skew 17.2 ps at SS (limit 42.6 ps), the largest distance of a port register's clock arrival from the mean over the 559 registers that the sign-off finds at the ports; the insertion script's 23.4 ps is another measure, the spread from the earliest to the latest of the 527 registers it finds on ``ld_*`` and ``res_*``
     - sign-off: clocks; ``make measure-insertion``
   * - Clock insertion delay
     - at most 380 ps
     - 254.3 to 319.1 ps at SS, 335.1 ps with the late derates; 153.5 to 193.6 ps at FF
     - ``make measure-insertion``
   * - Outline, pins, macros
     - release 1.0's; die at most 82,000 um2
     - core 344.5 x 229.8 um, die 81,660 um2; abstract and macro places equal release 1.0's (0 differences)
     - sign-off: goals; floorplan check; ``scripts/compare_abstract.py``
   * - Utilization
     - 62% routed
     - 61.9% (48,965 of 79,160 um2, spares included)
     - floorplan check
   * - Spare cells
     - at least 60 clusters; every logic cell within 22 um of one, 100 um in the pin channels
     - 68 clusters (680 cells); largest gap 19.2 um, 94.5 um in the channels
     - floorplan check, ``make check-floorplan-fails``
   * - Layers
     - signals M1 to M7, power M8 and M9
     - as limited
     - sign-off: routing; floorplan check
   * - Static IR drop
     - at most 3% per rail
     - 1.15% on VDD, 1.14% on VSS
     - sign-off: ir
   * - SLVT share
     - at most 28% of cells
     - 13.0% of logic cells
     - ``make measure-vt``
   * - Flops behind clock gates
     - at least 90%
     - 97.4% (15,734 of 16,154 functional flops)
     - ``make measure-gating``
   * - Standard-cell power, idle
     - at most 15% of full load
     - 10.7% (3.226 of 30.083 mW, TT)
     - ``make measure-power``
   * - Standard-cell power, loading
     - at most 40% of full load
     - 31.2% (9.378 of 30.083 mW, TT)
     - ``make measure-power``
   * - Size
     - about 85,000 cells
     - 72,014 synthesized cells at LANES 6, the largest legal lane count
     - sign-off: size
   * - Coverage
     - 90% of lines and branches
     - 100% (1,809 lines, 789 branches) with 10 points excluded for stated reasons
     - sign-off: coverage
   * - Mutants
     - sign-off bars (85% and 70%)
     - 28 of 30 and 18 of 20; four survivors
     - sign-off: mutants
   * - Equivalence
     - final netlist equal to the RTL
     - equivalent (4,750 points), spares in the netlist
     - ``make equivalence-final``
   * - Hand-off views
     - Liberty arcs match flat timing; every SDC reads alone
     - every arc class within 5 ps at SS and FF (largest 0.66 ps); the functional and scan-shift SDC of each corner read alone without a warning
     - ``make check-views``, ``make views``
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass; DRC on 168 of 840 windows, LVS traced metal to the cells' pins
     - sign-off: drc, lvs

Abstract against release 1.0
----------------------------

The chip keeps release 1.0's abstract. ``scripts/compare_abstract.py``
compared the LEF and the final DEF of release 1.0 (rebuilt from 701d8cd,
final DEF SHA-256 27ec9e1a...) with those of the release run::

    scripts/compare_abstract.py 1.0/khojak_pcg.lef 2.0/khojak_pcg.lef 1.0/khojak_pcg.def 2.0/khojak_pcg.def
    abstract: outline 348.84 x 234.09 um, 555 pins with 585 shapes, 18 macros; 0 differences

Each pin is compared by name, direction, use, layer and rectangles, so its
place and its order along the edge are held as well, and each macro by
master, origin and orientation. On a copy of the LEF with one pin renamed the
script reported two differences and exited 1.

Against release 1.1
-------------------

=====================================  =======================  ====================
Figure                                 Release 1.1              Release 2.0
=====================================  =======================  ====================
setup at SS, sign-off                  +31.9 ps                 +22.6 ps
hold at FF, sign-off                   +6.5 ps                  +7.2 ps
setup and hold, flow, routed repair    +23.8 ps, +7.3 ps        +11.9 ps, +7.1 ps
synthesized cells (sign-off)           72,014                   72,014
cell area (sign-off)                   13,360.8 um2             13,348.1 um2
routed utilization                     61.9% (48,978 um2)       61.9% (48,965 um2)
spare cells                            none                     680 in 68 clusters
wire length                            1.25058 m                1.27537 m
port register skew at SS (sign-off)    6.4 ps                   17.2 ps
insertion at SS, derated               326.8 ps                 335.1 ps
SLVT share of logic cells              12.4%                    13.0%
flops behind clock gates               97.4%                    97.4%
idle and loading power                 10.5%, 31.1%             10.7%, 31.2%
full-load cell power (TT)              29.778 mW                30.083 mW
sign-off power (TT)                    124.98 mW                125.34 mW
IR drop, VDD and VSS                   1.10%, 1.12%             1.15%, 1.14%
placed slack before repair             -26.6 ps (release 1.0)   -17.1 ps
overflow after the first global route  14 tracks (release 1.0)  59 tracks
scan chains                            1,009 to 1,018 flops     1,009 to 1,010 flops
die                                    81,660 um2               81,660 um2
=====================================  =======================  ====================

Release 1.1 kept release 1.0's placement and tree and added its cells in free
sites, while release 2.0 was placed, clocked and routed afresh. The setup
slack fell by 9.3 ps: the worst path at SS is now a lane multiplier's
partial product into its product register, inside the lane array, where the
flow's own final report had +11.9 ps. The port registers spread more (17.2 ps
against 6.4 ps, limit 42.6 ps), and the mean arrival at SS rose from 294.8 to
302.9 ps, which the integration notes' worked example follows.

Open and unchecked
------------------

The two rows of ``signoff/pending`` carry this layout's figures: -17.1 ps of
placed slack before repair, on scan_en's tree, and 59 tracks over the adjusted
capacity after the first global route, 26 of them in one gcell column across
the band. Detailed routing ends with no violation, and the routed design meets
timing, so neither stands in the way of the release. To see whether the spares
caused the rise from release 1.0's 14 tracks, the same commit was built to the
global route without them (``make global-route`` in a separate build folder
with ``SPARE_LEAST_CELLS=100000000 SPARE_MOST_ADDED=0``, 8 threads). That build
ended its first global route with 66 tracks over on 66 gcell edges, 20 of them
in the same column at x = 158 to 159 um, and placed slack of -18.7 ps. The
column therefore comes with the new netlist's placement, not with the spares.
The nets that crowd it were not traced. The DRC deck ran on 168 of the 840
windows, LVS traced metal to the cells' pins, and every figure that includes
the memories rests on their typical views and stated power. No metal-only
change has yet used the spares.

After the release
-----------------

CI on a clean clone of 07ed244, the head after the release documents, passed
30 of its 31 steps in 18 minutes and failed ``unit-ports``: the load port's unit
bench still instantiated the port without the check field's output, and
Verilator stops on the missing pin. The release run did not show it, since
``make signoff`` runs no unit bench, so CI of the release commit d62f8c4 fails
the same way. The bench now connects ``start_checks`` and checks it at every
start: against bits 12:4 of the expected status beat when it streams a case,
and for a clear field exactly when the start passes in the directed tests. A
copy of the port with two field bits swapped failed the cases (``bad_length``:
``start_checks is 005, expected 006``), and one that drops the packet-error bit
failed the directed run.

The overflow column of the first global route was traced with ``make
congestion-nets REGION="158.4 112 159.7 143"`` on the CI build of 07ed244,
whose final DEF has the release's checksum. Its 21 edges (26 tracks over)
carry 316 nets, among them 82 from coupling field registers (66 in couplings
0 to 3, west of the column), 55 from the camera-block macros (east), 12 from
the operand stage's data registers, the clock and scan_en. They cross the
band between the macro rows. The column itself is the M5 strap pair at x =
159.0 to 159.3 um, whose via stacks down to the M2 rails on every row take M4
tracks in the gcells on both sides of the boundary at 159.03 um. The pair at
164.4 um lies inside one gcell and has no overflowed edge, and the pair at
153.6 um, which reaches 0.01 um over a boundary, has three. The row stays in
``signoff/pending`` with this cause, since moving the straps would change the
released grid and detailed routing already ends clean.

``make signoff`` was then repeated on a clean clone of 23a9234 on the replaced
machine (8 threads, 51 minutes, exit 0): the same final DEF (SHA-256
89d99e18...), ``SIGNOFF PASS khojak_pcg: 28 passed`` with ``signoff`` 1.6d (setup +22.6 ps at SS, hold +7.2 ps at FF),
and every project script passed again::

    PASS  slack        36 of 36 items passed, 271 s
    PASS  drc          3 of 3 items passed, 1634 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS spares: 68 clusters, 680 spare cells beside 91462 logic cells (0.74%); largest gap 19.2 um, 94.5 um in keep-out zones; every cluster complete and tied, none in a keep-out zone
    the floorplan check fails on the layout without a spare cluster, at its spares item
