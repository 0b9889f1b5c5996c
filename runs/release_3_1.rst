Release 3.1
===========

Release 3.1 gates each SRAM's clock, so that a memory sees a clock edge only
in a cycle that reads or writes it. Before, the 18 macro clock pins hung on
the register tree ungated, and the kit's memory views charge 1.345 pJ on every
clock edge whatever the chip enable, so the memories drew about 63 mW in every
window, idle included. Release 3.1 is a new layout on release 3.0's abstract,
with release 3.0's function, ports, budgets and both grades. This record
covers the gate, the layout of the memory clocks, the power against release
3.0, and the sign-off of both configurations.

The gate
--------

Each memory wrapper has a ``pcg_clock_gate`` (the kit's ``ICGx1``) whose
output serves that macro's clock and nothing else. Its enable is the
wrapper's chip enable, masked by ``scan_en``, and its test enable is tied low,
so the memories stay shut in scan shift and a shift leaves their contents
alone. The enable is exact rather than early, because an edge with the chip
enable low makes the kit's model drive its read data unknown, while the
design relies on read data holding between reads.

The plan allowed for a registered early enable where the chip enable came
too late for the gate's setup (about 60 to 84 ps at SS, depending on the edge
at ``ENA``). It was not needed. The gate sits beside the macro's clock pin,
where the chip enable goes anyway, and the enables' worst setup paths are:

=====================================  ==========================  ==============================================
Layout and timing                      worst enable setup          path
=====================================  ==========================  ==============================================
placed, ideal clocks, 800 ps           +85.9 ps (+136.9 at 851)    ``u_load_port.wr_memory[0]`` to ``u_coupling_0``
final, extracted, 800 ps               +85.2 ps                    ``u_camera_block_1``, from the write-bus decode
final, 851 ps                          +136.2 ps                   the same path, with the 51 ps longer period
=====================================  ==========================  ==============================================

Both configurations' sign-off passes setup on every endpoint, the gates'
enables included (+25.0 ps at 800 ps, +76.0 ps at 851 ps). The placed figure
times the gate's clock as ideal. Behind the tree the gate
is clocked about 110 ps before the mean register arrival (the 40 ps lead and
the gate with its buffer), and the repair after the tree keeps the enables
met. ``make memory-clocks`` gives the final figure on the delivered SPEF.

The gate's ``ICGx1`` cannot drive the 25 fF macro pin (review finding P1), so
it drives one BUFx12f at the pin. The first layouts used the register chains'
LVT BUFx6f there and found the gate with its buffer taking 75 to 80 ps at SS,
against 50 ps guessed, so every macro came in 15 to 60 ps after its aim.
Three changes in ``flow/post_cts.tcl`` brought them back:

1. the chain buffers and the gate's buffer are SLVT (BUFx6f and BUFx12f),
   which took the gate with its buffer to 69 ps and a chain buffer from
   34.5 ps to 25 ps;
2. the flow measures those delays on the chains it has built and rebuilds
   each chain that misses its aim from the tap that they pick, for up to
   three rounds;
3. a chain may carry up to two buffers more than its length needs, since the
   taps' arrivals lie a tree level (about 50 ps) apart.

On placement wires the macros went from 273 to 344 ps (first layout) to 273
to 302 ps against the aim of 282 ps. On the delivered SPEF they keep release
3.0's arrival, as the insertion script reads it::

                              release 3.0            release 3.1
    macros, SS                245.0 to 272.5 ps      246.7 to 275.7 ps, mean 259.8 (3.0: 257.5)
    macros, FF                146.3 to 164.5 ps      143.9 to 161.2 ps, mean 152.8 (3.0: 155.8)
    flops, SS                 281.6 to 318.0 ps      283.8 to 316.8 ps, mean 301.2
    latest sink, SS derated   333.9 ps               332.6 ps

``make memory-clocks`` reads each macro against release 3.0 on both layouts'
own SPEF (figures with the 5% late derate). The leads at SS run from 26.8 to
57.2 ps, against 27.8 to 56.7 ps in release 3.0. The macro pins' clock slew at
TT is 16.9 to 18.4 ps, against 34.3 to 42.3 ps behind release 3.0's BUFx6f,
and the sign-off allows 60 ps. The worst hold on a macro input at FF is
+18.9 ps (``u_vector_1``), against +20.8 ps. Hold repair placed 2,430 cells
behind the tree, against 3,164 in release 3.0.

The area stayed inside the 147 um2 that 62% leaves. The final layout holds
48,750 um2 (61.6%), 182 um2 less than release 3.0, since the new netlist
and tree needed fewer hold cells.

Memory clock edges
------------------

``make views-power`` counts each macro's clock edges in the three windows of
the workload run (zero-delay simulation of the final netlist) against the
cycles in which its chip enable is high (``scripts/memory_edges.py``). At
800 ps every count is exact. At 851 ps the bench's half period of 425.5 ps is
rounded to whole picoseconds, so the enabled cycles are taken from the 800 ps
run, whose windows hold the same cycles, and the 851 ps high times must agree
with them within 1 ps a high run. The edges are counted exactly at both
grades.

========================  ============  ============  ============
Memory                    full          loading       idle
========================  ============  ============  ============
clk cycles                66,876        3,046         2,000
each coupling macro       9,216         256           0
each landmark inverse     2,304         256           0
each camera block         608           64            0
camera vector V0          11,265        0             0
camera vector V1          21,440        32            0
observation list          4,637         254           0
========================  ============  ============  ============

Each figure is both the edge count and the enabled cycles, which are equal for
every macro in every window at both grades. Release 3.0's macros get an edge
in every cycle (66,876, 3,046 and 2,000), and the check fails it with 36,000
edges in the idle window.

Power
-----

TT, each grade at its own clock, the memories' typical views (estimates),
without the allowance that the IR analysis adds for the memories::

    grade 1250 (800 ps)        release 3.0                      release 3.1
                               cells    macros   block          cells    macros   block
    full load                  32.131   62.909   95.040         31.426    8.871   40.297
    loading                     9.907   62.872   72.779         10.146    6.265   16.411
    idle                        3.381   62.845   66.226          3.633    2.320    5.953

    grade 1175 (851 ps)
    full load                  30.214   59.278   89.492         29.549    8.478   38.027
    loading                     9.323   59.243   68.566          9.548    6.029   15.576
    idle                        3.188   59.218   62.406          3.425    2.320    5.745

In mW. The block draws 58% less at full load, 77% less while loading and 91%
less at idle. The memories' idle figure is their leakage. The standard-cell
shares of full load are 11.6% idle and 32.3% loading at 800 ps (11.6% and
32.3% at 851 ps), against 10.5% and 30.8% (10.6% and 30.9%) in release 3.0. They rose rather than
fell. The cells' full load fell by 0.7 mW with the new netlist and tree,
while their idle power rose by 0.25 mW, nearly all in the clock tree (2.877
against 2.628 mW). The new tree, the longer SLVT chains from earlier taps and
the 18 gates' clock pins all toggle at idle; the figures were not split
further.

Sign-off
--------

The 800 ps configuration was run in full on the final layout, and both
configurations were then run with ``--record`` on the checks whose figures
``runs/signoff.csv`` holds (bench, size, placement, routing, power, slack,
constrained, exceptions and goals), which wrote their rows. The full run::

    PASS  slack        33 of 33 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       25 of 27 items passed
            fail power_mw: 75.831, recorded as 130.8 (within 2.62)
            fail timed_endpoints: 69246, recorded as 73078 (within 1.46e+03)
    SIGNOFF FAIL khojak_pcg_1250 (not signed off): 28 passed; failed: record

The record check compared the new layout with release 3.0's rows, and the
two figures that it failed are the ones this release moves. The memories'
power fell, and in scan shift the memories get no clock, so the shift mode
has no check on the 3,850 memory input pins (73,078 - 3,850 + 18 new gate
enables in function = 69,246). The record runs then wrote::

    figures (800 ps): setup_slack_ns=0.024994 hold_slack_ns=0.009456 power_mw=75.831 cell_area_um2=13132.5 synth_cells=73126 timed_endpoints=69246
    figures (851 ps): setup_slack_ns=0.075994 hold_slack_ns=0.009456 power_mw=73.698 cell_area_um2=13132.5 synth_cells=73126 timed_endpoints=69246

Other figures of the full run at 800 ps: mean arrival at the port registers
298.9 ps at SS and 184.8 ps at FF (release 3.0: 294.7 and 183.9 ps), port
register skew 8.2 ps, IR drop 0.94% on VDD and 0.79% on VSS (release 3.0:
1.17% and 1.20%), shift setup +6.61 ns. At 851 ps the IR and clock groups,
run alone on the same layout, gave 0.89% on VDD and 0.74% on VSS (release
3.0: 1.12% and 1.14%) and the same port register skew. The sign-off's power of 75.8 mW holds
46.7 mW for the memories, of which the IR analysis's stated allowance is
37.8 mW. 

Release run: ``make signoff`` on a clean clone of 23eadbe built the same final
DEF (SHA-256 20503b3a...) and gave::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project scripts it had reached passed (floorplan check and its bad
layout, memory clock check and its negative run, scan shift, four-state,
equivalence and its negative test, view read-back, abstract, gating, SLVT,
insertion, memory clocks). Its power step at both grades was still running
when this record was written, 3 hours into the run, so the power and memory
edge figures above come from the checkout's runs on the same layout. CI on a
clean clone of 23eadbe passed 39 of 39 steps in 55 minutes beside it.

The project's scripts on the same build: the floorplan check (61.6%, 72
spare clusters, largest gap 18.9 um, 95.8 um in the channels), scan shift
through all 16 chains (1,010 flops on chains 0 to 9, 1,009 on 10 to 15),
four-state with the gates' enables, equivalence of the final netlist (4,804
points) and its negative test (a changed gate fails at
``u_observation_list.u_macro.wd_in[8]``), the view read-back (every arc
class within 5 ps, largest 1.40 ps), the abstract (0 differences), gating
97.4%, SLVT 8.4%, insertion, ``make memory-clocks`` and its negative run, and
power with the memory edge count at both grades::

    PASS power-windows: grade 1250 at 800 ps, idle 11.6% (limit 15%) and loading 32.3% (limit 40%) of the full-load 31.426 mW
    PASS power-windows: grade 1175 at 851 ps, idle 11.6% (limit 15%) and loading 32.3% (limit 40%) of the full-load 29.549 mW
    PASS memory-edges: each of the 18 macros gets a clock edge exactly in its enabled cycles and none in the 2000 idle cycles

Release 3.0 was built again from its commit 653b22d in a worktree of its own
(``make views`` and ``make views-power``), for the comparisons above. Its
final DEF has the SHA-256 of its release run (28786641...).

Flow rows
---------

``flow_setup_place`` leaves the list. The gated layout places with +2.8 ps of
setup slack at 800 ps with ideal clocks, against -23.9 ps in release 3.0, on
a new netlist and placement with the same floorplan and settings.

``flow_overflow_global_route`` stays, with 39 tracks on 38 gcell edges after
the first global route (235 in release 3.0) and 27 after the stage's repairs.
Every edge is horizontal, and 31 of them lie at the M5 strap columns between
x = 150 and 196 um in the band between the macro rows, the cause recorded in
run record Release 3.0. Detailed routing ends with no violation.

What failed or went unchecked
-----------------------------

- CI failed on two release candidates before the release commit. On 4d7aaba
  the port unit bench did not build, because its memory harness lacked the
  wrappers' new ``scan_en`` input (fixed in 46bb585). On 46bb585 the memory
  clock check's negative run, moved beside the view steps to save time, named
  the final layout as a make prerequisite and raced another make on the
  stage stamps (``mv: cannot stat 'build/khojak_pcg/synth/inputs.sha256.new'``);
  it now checks the layout in its recipe (23eadbe). The release runs of both
  candidates were stopped, since the release commit must pass CI too.
- The first layouts missed the memories' aim by 15 to 60 ps, because the
  flow guessed 50 ps for the gate with its buffer and 30 ps a chain buffer
  and corrected only once. The figures above are from the flow as it stands.
- Four memories land 15 to 19 ps after the aim on the placement wires
  (``u_landmark_inverse_1`` and ``_2``, ``u_vector_0`` and ``_1``), where no
  tap gives a closer chain. On the delivered wires the leads run from 26.8 to
  57.2 ps, as wide as release 3.0's 27.8 to 56.7 ps.
- The standard-cell idle share rose from 10.5% to 11.6% at 800 ps where the
  plan expected a small fall; the split of the 0.25 mW rise in the clock tree
  between the new tree, the SLVT chains and the gates was not measured.
- The memory edge count at 851 ps takes the enabled cycles from the 800 ps
  run, since the bench's edges at 851 ps fall off the picosecond grid; the
  count is a zero-delay simulation and would not show a glitch.
- No mutant of a memory gate's enable was in the sign-off's draw. One that
  only adds clock edges leaves the ports unchanged, so the bench cannot catch
  it, and the edge count does (release 3.0, clocked in every cycle, fails it
  with 36,000 edges in the idle window).
- The 851 ps configuration was not run in full before the release run; its
  record run covered the checks with recorded figures, and its IR drop and
  clocks were run alone. The release run then ran it in full.
- The hand-off SDC's load input budget at SS is 649.269 ps against 630.681 ps
  in release 3.0's files (+18.6 ps, +16.1 ps for the minimum, +5.7 and
  +4.5 ps at FF), while the sign-off's mean arrival moved by 4.2 ps and the
  insertion script's port-register mean by 2.9 ps. The views write each delay
  from the register that their own session finds nearest the mean, and why
  that register's arrival moved further was not traced. The views read back
  within 1.40 ps.
- Releases 2.0 and 2.1 were not built again from their commits.
- Unchanged from earlier releases: DRC on 168 of 840 windows, LVS traced
  metal only, typical-only memory views, the same four mutant survivors, and
  about 73,000 cells against 85,000 planned.

Targets
-------

The table of targets as the README gave it for this release (commit fc58788).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.25 GHz (800 ps)
     - 1.175 GHz (851 ps)
     - Run
   * - Function
     - bit for bit against the model
     - every case of the bench matches on the RTL and on the synthesized and final netlists, at each grade's clock
     - as at 800 ps
     - sign-off: bench, gatesim
   * - Status codes
     - 4 after zero iterations, 6 after one or more
     - ``zero_curvature`` ends with 4 after 0 iterations, ``tol_zero_unit_scale`` and ``tol_flushed_small`` with 6 after 43 and 35
     - as at 800 ps
     - sign-off: bench
   * - Iteration over a full window
     - 8,000 cycles at LANES 6
     - 7,470 cycles (uneven window), 7,396 (workload window)
     - the same cycles
     - sign-off: bench
   * - Step-size latency
     - 40 cycles from a dot product's last product to its step size at the lanes
     - 38 cycles (specification, section "Step sizes"); an assertion of the RTL holds the bound in every bench run
     - the same cycles
     - sign-off: bench
   * - Setup at SS, 5% OCV, 25 ps uncertainty
     - slack >= 0
     - +25.0 ps (func), +6.61 ns (shift)
     - +76.0 ps (func), +6.61 ns (shift)
     - sign-off: slack
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +9.5 ps
     - +9.5 ps
     - sign-off: slack
   * - Port budgets
     - 340 ps load stream, 425 ps result stream, from the mean clock arrival at the port registers
     - met; port register skew 8.2 ps (limit 40.0 ps); mean arrival 298.9 ps at SS and 184.8 ps at FF, 4.2 and 0.9 ps after release 3.0's 294.7 and 183.9 ps
     - met; skew 8.2 ps (limit 42.6 ps)
     - sign-off: clocks
   * - Clock insertion delay
     - at most 380 ps to every sink
     - 246.7 to 316.8 ps at SS, 332.6 ps with the late derates; 143.9 to 190.9 ps at FF; the memories behind their gates 246.7 to 275.7 ps at SS
     - the same tree
     - ``make measure``
   * - Memory clock pins
     - 60 ps clock slew at TT
     - 16.9 to 18.4 ps; leads on the mean register arrival 26.8 to 57.2 ps at SS (release 3.0: 27.8 to 56.7 ps)
     - one layout
     - ``make memory-clocks``
   * - Memory clock edges
     - none in the idle window; in the other windows, exactly the cycles with the chip enable high
     - met for each of the 18 memories in all three windows (table in run record Release 3.1)
     - met, the same counts
     - ``make views-power``
   * - Utilization
     - 62% routed
     - 61.6% (48,750 of 79,160 um2)
     - one layout
     - floorplan check
   * - Abstract
     - release 2.0's
     - outline, 555 pins and 18 macro places: 0 differences
     - one abstract
     - ``make compare-abstract``
   * - Scan shift at 100 MHz
     - every functional flop on a chain
     - 16 chains of 1,009 to 1,010 flops, pattern through every chain
     - one layout
     - ``tools/scan_shift.sh``, floorplan check
   * - Spare cells
     - at least 60 clusters with free gates; every logic cell within 22 um, 100 um in the pin channels
     - 72 clusters; largest gap 18.9 um, 95.8 um in the channels
     - one layout
     - floorplan check
   * - Static IR drop
     - at most 3% per rail
     - 0.94% on VDD, 0.79% on VSS
     - 0.89% on VDD, 0.74% on VSS
     - sign-off: ir
   * - SLVT share
     - at most 28% of cells
     - 8.4% of logic cells
     - one layout
     - ``make measure``
   * - Flops behind clock gates
     - at least 90%
     - 97.4% (15,734 of 16,154 functional flops)
     - one layout
     - ``make measure``
   * - Standard-cell power, idle
     - at most 15% of full load at the grade's clock
     - 11.6% (of 31.426 mW, TT)
     - 11.6% (of 29.549 mW, TT)
     - ``make views-power``
   * - Standard-cell power, loading
     - at most 40% of full load
     - 32.3%
     - 32.3%
     - ``make views-power``
   * - Block power by window (TT, cells and the memories' typical views)
     - against release 3.0
     - full load 40.3 mW (95.0), loading 16.4 mW (72.8), idle 5.95 mW (66.2)
     - full load 38.0 mW (89.5), loading 15.6 mW (68.6), idle 5.75 mW (62.4)
     - ``make views-power``
   * - Block power on the workload (TT)
     - for the IR analysis
     - 75.8 mW (release 3.0: 130.8 mW)
     - 73.7 mW (release 3.0: 125.4 mW)
     - sign-off: power
   * - Size
     - about 85,000 cells
     - 73,126 synthesized cells at LANES 6, the largest legal lane count
     - one netlist
     - sign-off: size
   * - Coverage
     - 90% of lines and branches
     - 100% of lines and branches, with 10 points excluded for stated reasons
     - as at 800 ps
     - sign-off: coverage
   * - Mutants
     - sign-off bars (85% and 70%)
     - 28 of 30 and 18 of 20; the same four survivors as release 3.0
     - as at 800 ps
     - sign-off: mutants
   * - Equivalence
     - final netlist equal to the RTL
     - equivalent (4,804 points); a netlist with one gate changed fails at the macro input it drives
     - one netlist
     - ``make equivalence-final``, ``make equivalence-mutant``
   * - Hand-off views
     - Liberty arcs match flat timing; every SDC reads alone
     - every arc class within 5 ps at SS and FF (largest 1.40 ps); the functional SDC of each grade and corner and the scan-shift SDC of each corner read alone without a warning
     - one set of views, a functional SDC per grade
     - ``make check-views``, ``make views``
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass; DRC on 168 of 840 windows, LVS traced metal to the cells' pins
     - one layout
     - sign-off: drc, lvs
