Release 1.1
===========

Release 1.1 adds the check field to the status beat: after ``CONFIG_ERROR``,
bits 12:4 name each check of the start packet that failed (interface
document, section "Check field"). The change was made as a functional ECO on
release 1.0's final database, with release 1.0's placement, pins and clock
tree frozen. ``rtl/`` stays at release 1.0, and the change to the RTL, the
model, the bench and the cases is the patch ``eco/status_checks.patch``,
which make applies to a copy (``make eco-tree``).

What the ECO does
-----------------

``make eco-gds`` runs these stages on release 1.0's final database
(``build/khojak_pcg/final``), which the flow rebuilds from the committed
sources. Its DEF was byte-identical to the one of release 1.0's release run
(SHA-256 27ec9e1a...) in every build named here.

1. Synthesis of the patched copy: 72,032 cells and 16,154 registers, against
   71,995 and 16,144 for release 1.0 in the same build.
2. ``scripts/eco_cones.py`` takes the new registers (the nine
   ``u_load_port.start_checks`` flops and ``u_load_port.list_flags_ok``) and
   the changed ones (``eco/changed_registers.txt``: bits 4 to 12 of
   ``u_sequencer.beat_data``) and copies their fan-in cones from the patched
   synthesis, up to registers, clock gates, memories and ports of the start.
   It found 102 gates and 10 flops, which read or drive 80 nets of the start
   through 113 new nets. It stops with an error when a new register reaches a
   register that the list does not name; that error was seen while the list
   was still incomplete.
3. ``flow/functional_eco.tcl`` locks every cell of the start, creates the
   cells (``eco_status_1`` to ``eco_status_102`` and the ten flops), places
   them by relaxation towards the pins they connect (a new flop at the centre
   of its cone's gates) and legalizes only the new cells. Each new flop goes on the nearest leaf of its own clock gate's tree
   (``u_load_port.u_gate_window`` for ``start_checks``, ``u_gate_totals`` for
   ``list_flags_ok``) and into the nearest scan chain (chains 4 and 5), and a
   new scan list is written. Only the touched nets lose their wires and are
   routed again. The repair then runs with every start cell and every
   untouched net held, and adds 3 slew buffers and 7 hold buffers. Fill is
   placed again.
4. ``build/khojak_pcg_eco/eco/cells_added.txt`` lists every added cell and the
   reason for it: the registers whose cone it belongs to, the register it is,
   or the pins the repair buffer drives.

Flow slack of the ECO stage (router's timer, extracted wires, all corners in
one session):

==============================  ===========  ==========
Point                           Setup (ps)   Hold (ps)
==============================  ===========  ==========
release 1.0 as routed           +23.7        +7.9
after routing the change        +23.9        +3.6
after the repair                +23.8        +7.3
final report                    +23.8        (not in the report)
==============================  ===========  ==========

The router finished with no DRC violation.

The first repair and what changed
---------------------------------

A first repair ran on the whole database. It added 827 hold buffers, which
padded scan paths of the start up to the repair's hold margin, although
release 1.0's sign-off had found those paths met. The ECO now holds every
cell of the start and every untouched net (``dont_touch``) while the repair
runs, so that it works only on the change, and it adds 10 cells. Those 827
buffers were never part of a layout that was signed off.

Faults found on the way
-----------------------

* The bench found a width error in the first version of the patch: the status
  word had ``143'd0`` where ``147'd0`` belongs, which put the lane count and
  the fields above it four bits low. The patch was corrected.
* The first full sign-off of the ECO configuration failed ``parasitics``,
  ``power`` and ``ir``. The new flops had been created with the synthesis
  names as written (``start_checks[0]``), while the start's registers keep
  the netlist's escaped brackets (``received\[1\]``), so the extracted
  wires and the netlist named 28 nets of the new flops differently. The ECO
  now escapes the new flops' names as the start does. The layout was
  otherwise the same.
* CI's first check of the frozen figures ran ``--only frozen,goals``, and the
  goals check stopped because two goals of the locked limits need figures of
  the bench and the placement checks. CI now runs those checks with it.

Release run
-----------

Release 1.1 is commit d1cafb0. It was cloned into an empty folder, and
``make eco-signoff`` ran there at 8 threads (``TMPDIR=/tmp``, ``build/`` a plain
folder of the clone). The run rebuilt release 1.0 from the RTL to its final
database, whose DEF was byte-identical to release 1.0's (SHA-256
27ec9e1a...), ran the ECO to the GDS and the views, then the ``signoff``
command on the ECO configuration and each project script on the ECO layout.
It took 59 minutes. The sign-off part ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 180 s
    PASS  crossings    2 of 2 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  bench        15 of 15 items passed, 319 s
    PASS  slack        36 of 36 items passed, 320 s
    PASS  frozen       7 of 7 items passed, 326 s
    PASS  corners      11 of 11 items passed, 327 s
    PASS  coverage     11 of 11 items passed, 444 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  exceptions   3 of 3 items passed, 744 s
    PASS  constrained  19 of 19 items passed, 745 s
    PASS  clocks       10 of 10 items passed, 745 s
    PASS  sdc          20 of 20 items passed, 746 s
    PASS  macros       19 of 19 items passed, 757 s
    PASS  routing      6 of 6 items passed, 1050 s
    PASS  power        3 of 3 items passed, 1164 s
    PASS  rtl          7 of 7 items passed, 1229 s
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  gatesim      24 of 24 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 1838 s
    PASS  mutants      2 of 2 items passed, 1916 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The verdict line lists lock among the checks that did not apply: in that
clone the command found no locked limits to compare with (its own line is left
out above because it names a folder outside the repository). In the project's
checkout the same configuration's lock check passed in the recorded run named
next. The record check compared the figures with those that
``signoff run signoff/khojak_pcg_eco.toml -j 8 --record`` wrote on the build
of commit f0650fd, the first full run that passed (SIGNOFF PASS
khojak_pcg_eco: 29 passed, lock 1 of 1 passed, 29 minutes); the ECO stage of
both builds wrote the same DEF (SHA-256 0ac1d55f...).

The project's scripts on the ECO layout, in the same run (make ended with exit 0)::

    PASS utilization: 61.9% (101794 cells, 18 macros; 48978 of 79160 um2), within 52% to 62%
    PASS outline: core 344.5 x 229.8 um, width to height 1.499, within 5% of 1.5
    PASS pins: 260 west, 259 east, 34 south; clk in the middle of the south edge, all on M1 to M7
    PASS scan-flops: 16154 scan flops, 0 others, 0 with SE not on scan_en
    PASS scan-chains: 16 chains of 1009 to 1018 flops, every scan flop on one
    SCAN SHIFT PASS: 16 chains
    four-state check passed
    PASS views-gds: every cell and memory of the netlist is in the GDS
    PASS check-views: every arc class within 5.0 ps at SS and FF
    PASS clock-gating: 15734 of 16154 flops (97.4%) behind clock gates; ...
    PASS slvt-share: 11571 of 93493 logic cells SLVT (12.4%, 8.5% of their area), ...
    PASS insertion-delay: insertion delay 238.9 to 311.2 ps at SS (326.8 ps derated), 143.8 to 187.4 ps at FF, ...
    PASS power-windows: idle 10.5% (limit 15%) and loading 31.1% (limit 40%) of the full-load 29.778 mW

The equivalence step, whose lines name the tool and are left out above,
compared 4,750 points of the ECO's final netlist with the patched RTL and
passed, and its negative test found release 1.0's netlist different from the
patched RTL in the check field, at ``res_data[10]``.

The frozen check's figures and their goals, set in the configuration before
the first ECO run:

=================  ======  ========================================================
Figure             Value   Goal and its basis
=================  ======  ========================================================
cells_added        122     at most 140: the cone's 112 cells and a quarter more
                           for the repair
nets_rerouted      239     at most 300: 113 new nets, 80 touched nets of the start,
                           up to two nets for each repair cell, and 50 nets of
                           neighbours
cells_moved        0       0
cells_removed      0       0
cells_resized      0       0
=================  ======  ========================================================

Release 1.0 and release 1.1
---------------------------

Sign-off figures of release 1.0 (its record in ``runs/signoff.csv``) and of
the ECO run above:

==========================  ==================  ==================
Figure                      release 1.0         release 1.1
==========================  ==================  ==================
setup at SS                 +31.7 ps            +31.9 ps
hold at FF                  +8.0 ps             +6.5 ps
timed endpoints             73,038              73,078
synthesized cells           71,977              72,014
cell area                   13,346.4 um2        13,360.8 um2
wire length                 1.24684 m           1.25058 m
sign-off power (TT)         124.98 mW           124.98 mW
IR drop, VDD and VSS        1.10%, 1.12%        1.10%, 1.12%
bench cycles                66,876              66,876
iteration, uneven window    7,470 cycles        7,470 cycles
die                         81,660 um2          81,660 um2
==========================  ==================  ==================

Hold at FF fell by 1.5 ps. The nine ``start_checks`` flops hang on the leaf
net of the window flags' clock gate (``clknet_0__020117_``, a BUFx4 leaf),
which drove nine flops of the start and now drives eighteen, so its clock
arrives later. The worst hold path at FF is now the scan path from
``u_sequencer.u_landmark_buffer.inverse_sum1[17]`` into
``u_load_port.received[0]``, a flop of the start on that leaf, at +6.5 ps. The
next four paths (+8.0, +8.6, +9.0 and +9.8 ps) are release 1.0's four worst
with the same slack: ``signoff run signoff/khojak_pcg.toml --only slack`` on
the build of release 1.0 that the ECO started from gave them in the same order, with
+8.0 ps as its worst hold slack. The repair held
the start's cells and nets, so it did not pad this path; it meets its limit.

What is open
------------

CI (``.ci/run``) on a clean clone of d1cafb0 passed all 39 steps in 17
minutes, among them the ECO's lock, design and bench, the ECO stage's slack
and router DRC, the frozen figures against their goals, scan shift and
equivalence.

The two rows of ``signoff/pending`` from release 1.0 stand for the start's
flow (placed slack before repair and the first global route's overflow);
the ECO adds none. The DRC deck ran on 168 of the 840 windows, LVS traced
metal to the cells' pins, and every figure that includes the memories rests
on their typical views and stated power, as in release 1.0.

Targets of release 1.1
----------------------

This table stood in the README while release 1.1 was the head release.

Every figure comes from the release run of commit d1cafb0 (`make
eco-signoff` on a clean clone): the full sign-off run of the ECO
configuration (SIGNOFF PASS khojak_pcg_eco, 29 passed; its record check
found the figures within 2% of ``runs/signoff.csv``) and the project's scripts on the ECO layout,
named in the last column. The limits are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Function
     - bit for bit against the patched model
     - every case of the bench matches, among them the ``window_checks`` run (each check failing alone, several together, the first window after a reset) and the check-field rule on every status beat, on the RTL and the synthesized and final netlists
     - sign-off: bench, gatesim
   * - Iteration over a full window
     - 8,000 cycles at LANES 6
     - 7,470 cycles (uneven window), 7,396 (workload window), as in release 1.0
     - sign-off: bench
   * - Frozen layout
     - no cell of release 1.0 moved, removed or resized; ports, pins, pin order, outline, placement and clock tree kept
     - 0 moved, 0 removed, 0 resized; the ten new flops are the only clock-tree changes, listed with their reason
     - sign-off: frozen
   * - Cells added, nets rerouted
     - goals set before the run: at most 140 and 300
     - 122 and 239
     - sign-off: frozen, goals
   * - Setup at SS, 851 ps
     - slack >= 0
     - +31.9 ps (func), +6.58 ns (shift)
     - sign-off: slack
   * - Hold at FF
     - slack >= 0
     - +6.5 ps
     - sign-off: slack
   * - Scan shift, full scan
     - every flop on a chain
     - 16 chains of 1,009 to 1,018 flops (16,154), pattern through every chain
     - ``tools/scan_shift.sh`` on the ECO netlist, ``make eco-check-floorplan``
   * - Port budgets
     - 340 ps load stream, 425 ps result stream
     - met; port register skew 6.4 ps at SS
     - sign-off: clocks
   * - Clock insertion delay
     - at most 380 ps
     - 238.9 to 311.2 ps at SS, 326.8 ps with the late derates; 143.8 to 187.4 ps at FF
     - ``make eco-measure``
   * - Utilization
     - 62% routed
     - 61.9% (48,978 of 79,160 um2)
     - ``make eco-check-floorplan``
   * - Static IR drop
     - at most 3% per rail
     - 1.10% on VDD, 1.12% on VSS
     - sign-off: ir
   * - SLVT share
     - at most 28% of cells
     - 12.4% of logic cells
     - ``make eco-measure``
   * - Flops behind clock gates
     - at least 90%
     - 97.4% (15,734 of 16,154)
     - ``make eco-measure``
   * - Standard-cell power, idle
     - at most 15% of full load
     - 10.5% (3.129 of 29.778 mW, TT)
     - ``make eco-views-power``
   * - Standard-cell power, loading
     - at most 40% of full load
     - 31.1% (9.257 of 29.778 mW, TT)
     - ``make eco-views-power``
   * - Coverage
     - 90% of lines and branches
     - 100% (1,809 lines, 789 branches) with the exclusions of release 1.0
     - sign-off: coverage
   * - Mutants
     - sign-off bars
     - 28 of 30 and 18 of 20
     - sign-off: mutants
   * - Equivalence
     - final netlist equal to the patched RTL
     - equivalent (4,750 points); release 1.0's final netlist against the patched RTL differs at ``res_data[10]``, a bit of the check field
     - ``make eco-equivalence``, ``make eco-equivalence-stale``
   * - Hand-off views
     - Liberty arcs match flat timing; every SDC reads alone
     - every arc class within 5 ps at SS and FF (largest 0.64 ps); the functional and the scan-shift SDC of each corner read alone without a warning
     - ``make eco-check-views``, ``make eco-views``
   * - DRC, LVS
     - as release 1.0
     - pass, with release 1.0's notes
     - sign-off: drc, lvs
