Release 1.0
===========

Release 1.0 is commit 701d8cd. We cloned it into an empty folder and ran
``make signoff`` there at 8 threads (``TMPDIR=/tmp``, ``build/`` a plain folder
of the clone). The run rebuilt every stage from the RTL, wrote the hand-off
views, ran the ``signoff`` command on every group and then each project
script. It took 54 minutes and ended::

    PASS  bench        14 of 14 items passed, 109 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  clocks       10 of 10 items passed, 722 s
    PASS  ir           2 of 2 items passed, 1243 s
    PASS  drc          3 of 3 items passed, 1730 s
    PASS  mutants      2 of 2 items passed, 1792 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS utilization: 61.9% (101672 cells, 18 macros; 48964 of 79160 um2), within 52% to 62%
    SCAN SHIFT PASS: 16 chains
    PASS check-views: every arc class within 5.0 ps at SS and FF
    PASS insertion-delay: insertion delay 238.8 to 311.2 ps at SS (326.7 ps derated), 143.8 to 187.4 ps at FF, ...
    PASS power-windows: idle 10.5% (limit 15%) and loading 31.0% (limit 40%) of the full-load 29.775 mW

The equivalence step, whose lines name the tool and are left out above,
compared 4,750 points of the final netlist with the RTL and passed.

The sign-off's lock check had nothing to compare in a clone outside the
project's working folder, and the kit has no antenna rules; the other four
checks that did not apply have no entries in the configuration.

A first attempt on commit b5abf8f stopped in the final stage when the disk of
the machine filled (``ODB-0172 Cannot write DEF file ... No space left on
device``). After old build folders were removed, the run was started again on
a fresh clone of 701d8cd, which differs from b5abf8f only in the
specification's text.

Differences from the earlier runs
---------------------------------

The layout is the one recorded by ``signoff run --record`` on a clean clone of
038f45d (same flow inputs) before the release, and the one CI built from that
commit. The final DEF is byte-identical to both; the GDS has the same size and differs in 1,812 bytes, the first of them in the date fields of its library and structure records (the shapes were not compared). The sign-off's figures matched ``runs/signoff.csv``
(check record). Against the last release layout of 6e78f2a:

==========================  ======================  ======================
Figure                      6e78f2a                 release 1.0
==========================  ======================  ======================
setup at SS (sign-off)      +18.7 ps                +31.7 ps
hold at FF (sign-off)       +6.5 ps                 +8.0 ps
port register skew at SS    15.2 ps                 6.4 ps
insertion at SS, derated    376.0 ps                326.7 ps
global-route overflow       391 tracks              14 tracks
placed slack before repair  -74.0 ps                -26.6 ps
synthesized cells           72,031                  71,977
routed utilization          61.6%                   61.9%
die                         81,647 um2              81,660 um2
IR drop, VDD and VSS        1.25%, 1.32%            1.10%, 1.12%
SLVT share of cells         9.2%                    12.4%
idle and loading power      9.1%, 29.4%             10.5%, 31.0%
full-load cell power (TT)   29.121 mW               29.775 mW
sign-off power (TT)         124.3 mW                125.0 mW
==========================  ======================  ======================

The SLVT clock tree and its larger buffer count cost 0.65 mW of full-load
cell power and raised the idle share by 1.4 points, both within their
limits.

What is open
------------

Two rows stay in ``signoff/pending``: 14 tracks over the adjusted capacity
after the first global route (``flow_overflow_global_route``) and -26.6 ps of
placed slack before repair, within the placement aim (``flow_setup_place``).
The DRC deck ran on 168 of the 840 windows, LVS traced metal to the cells'
pins, and every figure that includes the memories rests on their typical
views and stated power.

Targets and results
-------------------

This table stood in the README while release 1.0 was the head release.

Every figure below comes from the release run of commit 701d8cd (its flow
inputs are those of cf3ed90, and CI of 038f45d built the same final DEF). "Sign-off" is the full run of the ``signoff``
command on it (``make signoff``, figures in ``runs/signoff.csv``); the other
figures come from the project's own scripts named in the last column, run by
``make signoff`` and by CI. The memories have only typical timing views and
stated power, so every timing, power and IR figure that includes them is an
estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Function
     - bit for bit against the model
     - every case of the bench matches, on the RTL and on the synthesized and final netlists
     - sign-off: bench, gatesim
   * - Iteration over a full window
     - 45,000 / LANES + 500 = 8,000 at LANES 6
     - 7,470 cycles (uneven window), 7,396 (workload window)
     - sign-off: bench
   * - Same at LANES 2
     - 23,000
     - 21,257 cycles
     - ``tests/run_bench_lanes.sh 2``
   * - Landmark pass (review R4)
     - under 6,656 cycles, 384 inverse jobs
     - 6,608 cycles, 384 jobs
     - ``tests/pass_cycles/run.sh``
   * - Setup at SS, 851 ps, 5% OCV, 25 ps uncertainty
     - slack >= 0
     - +31.7 ps (func), +6.58 ns (shift)
     - sign-off: slack
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +8.0 ps
     - sign-off: slack
   * - Scan shift at 100 MHz, full scan
     - every flop on a chain
     - 16 chains of 1,009 flops (16,144), pattern through every chain
     - ``tools/scan_shift.sh``, floorplan check
   * - Port budgets
     - 340 ps load stream, 425 ps result stream
     - met; port register skew 6.4 ps at SS (limit 42.6 ps)
     - sign-off: clocks
   * - Clock insertion delay
     - at most 380 ps
     - 238.8 to 311.2 ps at SS, 326.7 ps with the late derates; 143.8 to 187.4 ps at FF
     - ``make measure-insertion``
   * - Outline and pins
     - about 3:2; load west, results east; die at most 82,000 um2
     - core 344.5 x 229.8 um (1.499), die 348.8 x 234.1 um (81,660 um2); pins on their edges
     - sign-off: goals; floorplan check
   * - Utilization
     - 62% routed
     - 61.9% (13,589 um2 of cells with taps and 35,375 um2 of macros on 79,160 um2)
     - floorplan check
   * - Layers
     - signals M1 to M7, power M8 and M9
     - as limited
     - sign-off: routing; floorplan check
   * - Static IR drop
     - at most 3% per rail
     - 1.10% on VDD, 1.12% on VSS
     - sign-off: ir
   * - SLVT share
     - at most 28% of cells
     - 12.4% of logic cells
     - ``make measure-vt``
   * - Flops behind clock gates
     - at least 90%
     - 97.4%
     - ``make measure-gating``
   * - Standard-cell power, idle
     - at most 15% of full load
     - 10.5% (3.127 of 29.775 mW, TT)
     - ``make measure-power``
   * - Standard-cell power, loading
     - at most 40% of full load
     - 31.0% (9.237 of 29.775 mW, TT)
     - ``make measure-power``
   * - Size
     - about 85,000 cells
     - 71,977 synthesized cells at LANES 6, the largest legal lane count
     - sign-off: size
   * - Coverage
     - 90% of lines and branches
     - 100% with 10 points excluded for stated reasons
     - sign-off: coverage
   * - Mutants
     - sign-off bars (26 of 30, 14 of 20)
     - 28 of 30 and 18 of 20; four survivors
     - sign-off: mutants
   * - Equivalence
     - final netlist equal to the RTL
     - equivalent (4,750 points)
     - ``make equivalence-final``
   * - Hand-off views
     - Liberty arcs match flat timing
     - every arc class within 5 ps at SS and FF (largest 0.7 ps)
     - ``make check-views``
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass; DRC on 168 of the 840 windows, LVS traced metal to the cells' pins (see the last paragraph)
     - sign-off: drc, lvs

Flow figures of the same layout: placed slack before repair -26.6 ps at SS
(aim -42.5 ps), 14 tracks over the adjusted capacity after the first global
route, no router DRC violation, and +23.7 ps setup and +7.9 ps hold after the
routed ECO. Sign-off power at TT is 125.0 mW, 97.5 mW of it in the memories.
