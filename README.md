# Khojak-PCG

Khojak-PCG is the block-Jacobi preconditioned conjugate-gradient solver of a
SLAM mapping accelerator. It solves the reduced camera system of one
bundle-adjustment window (up to 32 cameras, 256 landmarks and 1,024
observations) in IEEE binary32, bit for bit as the reference model does, and
is hardened as one flat block, `khojak_pcg`, in ASAP7 with its 18 SRAM macros
inside. One layout serves two speed grades, 1.25 GHz (800 ps) and 1.175 GHz
(851 ps). The chip carries two of these blocks, which take windows in turn.

<img src="runs/layout_small.png" alt="Release 3.1 layout: standard cells coloured by unit, the 18 macros labelled by group" width="600">

The picture shows the cells of the release 3.1 layout by unit (`make
pictures`). `runs/final_units.png` is the same at full size, `runs/spares.png`
the spare clusters, `runs/clock_tree.png` the clock tree and
`runs/congestion.png` the congestion map of the first global route.

The documents are in `doc/`: the specification, the port-level interface,
the integration notes and the design review table. Records of the runs that
decided something are in `runs/`, after the table of runs.

## Releases

| Release | Commit | What changed | How to build |
|---|---|---|---|
| 1.0 | 701d8cd | the block as signed off at RTL freeze | check out 701d8cd, then `make signoff` |
| 1.1 | d1cafb0 | the check field of the status beat, as a functional ECO on release 1.0's final database | check out d1cafb0, then `make eco-signoff` |
| 2.0 | d62f8c4 | release 1.1's function in the RTL, spare cells for metal-only changes, the outline, pins and macro places of release 1.0 | check out d62f8c4, then `make signoff` |
| 2.1 | 858c052 | status code 6, `PRECISION_LIMIT`, as a metal-only change on release 2.0's masks | check out 858c052, then `make metal-signoff` |
| 3.0 | 653b22d | a new base closed at 800 ps: release 2.1's function in the RTL, signed off at 1.25 GHz and at 1.175 GHz on one layout with release 2.0's outline, pins and macro places | check out 653b22d, then `make signoff` |
| 3.1 | 23eadbe | each memory's clock gated by its chip enable, on a new layout with release 3.0's function, abstract, ports, budgets and both grades | `make signoff` on this checkout |

Release 3.1's commit is 23eadbe. CI on a clean clone of it (`.ci/run`, empty
HOME) passed 39 of 39 steps, in 55 minutes beside its release run. The
release run (`make signoff` on a clean clone at 8 threads) built the same
final DEF as the checkout (SHA-256 20503b3a...), and gave SIGNOFF PASS for
both configurations with the record check passing (27 of 27 items each).
Every project script that it had reached when this README was written
passed: the floorplan check and its bad layout, the memory clock check and
its negative run, scan shift, four-state, equivalence and its negative test,
the view read-back, the abstract, gating, SLVT, insertion and the memory
clocks. Its last steps, power at both grades with the memory edge count,
were still running, so they stand on the checkout's own runs of the same
layout (run record Release 3.1). The commits after 23eadbe change documents,
and take one slow negative test out of CI.

Each build takes one to two hours at 8 threads. Releases 3.1 and 3.0 leave
their hand-off views in `build/khojak_pcg/views/`, release 2.1 in
`build/khojak_pcg_metal/views/`, releases 1.0 and 2.0 in
`build/khojak_pcg/views/` and release 1.1 in `build/khojak_pcg_eco/views/` of
their own checkouts. The run records Release 1.0 to Release 3.1 hold each
release's run and its full table of targets.

## Release 3.1

Release 3.1 gates the clock of each of the 18 memories, so that a memory sees
a clock edge only in a cycle that reads or writes it. The kit's memory views
charge every clock edge whatever the chip enable, so the ungated memories of
release 3.0 drew about 63 mW at 800 ps in every window, idle included. Each
memory wrapper now has its own clock gate, enabled exactly by the wrapper's
chip enable and shut in scan shift, so a shift leaves the memories' contents
alone (specification, section "Memories"). The gate sits beside the macro's
clock pin and drives one strong buffer at the pin, and the flow aims each
memory's clock chain, through the gate, at release 3.0's lead on the
registers (section "Clocking, reset, gating and scan").

The layout is new, on release 3.0's abstract (outline, 555 pins and 18 macro
places), with release 3.0's function, ports, budgets and both grades:
`signoff/khojak_pcg_1250.toml` at 800 ps and `signoff/khojak_pcg.toml` at
851 ps, on one layout closed at 800 ps. The chip gets a new GDS, netlist,
SPEF, Liberty models and hand-off SDC files, the same abstract, and a mean
clock arrival at the port registers 4.2 ps later at SS and 0.9 ps later at FF
than release 3.0's (integration notes, section "Release 3.1").

Every figure below comes from this layout: the full runs of the `signoff`
command on both configurations (SIGNOFF PASS khojak_pcg_1250 and SIGNOFF PASS khojak_pcg in the release run, 28 passed each; figures recorded in
`runs/signoff.csv`) and the project's scripts named in the last column (run
record Release 3.1). Where one figure serves both grades it stands once. The
memories have only typical timing views and stated power, so every timing,
power and IR figure that includes them is an estimate.

| Target | Limit | 1.25 GHz (800 ps) | 1.175 GHz (851 ps) | Run |
|---|---|---|---|---|
| Function | bit for bit against the model | every case of the bench matches on the RTL and on the synthesized and final netlists, at each grade's clock | as at 800 ps | sign-off: bench, gatesim |
| Status codes | 4 after zero iterations, 6 after one or more | `zero_curvature` ends with 4 after 0 iterations, `tol_zero_unit_scale` and `tol_flushed_small` with 6 after 43 and 35 | as at 800 ps | sign-off: bench |
| Iteration over a full window | 8,000 cycles at LANES 6 | 7,470 cycles (uneven window), 7,396 (workload window) | the same cycles | sign-off: bench |
| Step-size latency | 40 cycles from a dot product's last product to its step size at the lanes | 38 cycles (specification, section "Step sizes"); an assertion of the RTL holds the bound in every bench run | the same cycles | sign-off: bench |
| Setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 | +25.0 ps (func), +6.61 ns (shift) | +76.0 ps (func), +6.61 ns (shift) | sign-off: slack |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.5 ps | +9.5 ps | sign-off: slack |
| Port budgets | 340 ps load stream, 425 ps result stream, from the mean clock arrival at the port registers | met; port register skew 8.2 ps (limit 40.0 ps); mean arrival 298.9 ps at SS and 184.8 ps at FF, 4.2 and 0.9 ps after release 3.0's 294.7 and 183.9 ps | met; skew 8.2 ps (limit 42.6 ps) | sign-off: clocks |
| Clock insertion delay | at most 380 ps to every sink | 246.7 to 316.8 ps at SS, 332.6 ps with the late derates; 143.9 to 190.9 ps at FF; the memories behind their gates 246.7 to 275.7 ps at SS | the same tree | `make measure` |
| Memory clock pins | 60 ps clock slew at TT | 16.9 to 18.4 ps; leads on the mean register arrival 26.8 to 57.2 ps at SS (release 3.0: 27.8 to 56.7 ps) | one layout | `make memory-clocks` |
| Memory clock edges | none in the idle window; in the other windows, exactly the cycles with the chip enable high | met for each of the 18 memories in all three windows (table in run record Release 3.1) | met, the same counts | `make views-power` |
| Utilization | 62% routed | 61.6% (48,750 of 79,160 um2) | one layout | floorplan check |
| Abstract | release 2.0's | outline, 555 pins and 18 macro places: 0 differences | one abstract | `make compare-abstract` |
| Scan shift at 100 MHz | every functional flop on a chain | 16 chains of 1,009 to 1,010 flops, pattern through every chain | one layout | `tools/scan_shift.sh`, floorplan check |
| Spare cells | at least 60 clusters with free gates; every logic cell within 22 um, 100 um in the pin channels | 72 clusters; largest gap 18.9 um, 95.8 um in the channels | one layout | floorplan check |
| Static IR drop | at most 3% per rail | 0.94% on VDD, 0.79% on VSS | 0.89% on VDD, 0.74% on VSS | sign-off: ir |
| SLVT share | at most 28% of cells | 8.4% of logic cells | one layout | `make measure` |
| Flops behind clock gates | at least 90% | 97.4% (15,734 of 16,154 functional flops) | one layout | `make measure` |
| Standard-cell power, idle | at most 15% of full load at the grade's clock | 11.6% (of 31.426 mW, TT) | 11.6% (of 29.549 mW, TT) | `make views-power` |
| Standard-cell power, loading | at most 40% of full load | 32.3% | 32.3% | `make views-power` |
| Block power by window (TT, cells and the memories' typical views) | against release 3.0 | full load 40.3 mW (95.0), loading 16.4 mW (72.8), idle 5.95 mW (66.2) | full load 38.0 mW (89.5), loading 15.6 mW (68.6), idle 5.75 mW (62.4) | `make views-power` |
| Block power on the workload (TT) | for the IR analysis | 75.8 mW (release 3.0: 130.8 mW) | 73.7 mW (release 3.0: 125.4 mW) | sign-off: power |
| Size | about 85,000 cells | 73,126 synthesized cells at LANES 6, the largest legal lane count | one netlist | sign-off: size |
| Coverage | 90% of lines and branches | 100% of lines and branches, with 10 points excluded for stated reasons | as at 800 ps | sign-off: coverage |
| Mutants | sign-off bars (85% and 70%) | 28 of 30 and 18 of 20; the same four survivors as release 3.0 | as at 800 ps | sign-off: mutants |
| Equivalence | final netlist equal to the RTL | equivalent (4,804 points); a netlist with one gate changed fails at the macro input it drives | one netlist | `make equivalence-final`, `make equivalence-mutant` |
| Hand-off views | Liberty arcs match flat timing; every SDC reads alone | every arc class within 5 ps at SS and FF (largest 1.40 ps); the functional SDC of each grade and corner and the scan-shift SDC of each corner read alone without a warning | one set of views, a functional SDC per grade | `make check-views`, `make views` |
| DRC, LVS | no class of error beyond a stock block's | pass; DRC on 168 of 840 windows, LVS traced metal to the cells' pins | one layout | sign-off: drc, lvs |

Release 3.0's table is in its run record, and its figures stand beside release
3.1's there.

## Status

Release 3.1 is signed off at both grades by the release run of 23eadbe
(above), whose power step had not ended when this README was written.
Releases 1.0 to 3.0 stay buildable from their commits.

Closed:

- Release 3.1: a clock gate for each memory in its wrapper, enabled exactly
  by the chip enable and shut in scan shift, with the four-state check
  holding every gate's enable known after reset; the gates beside the macro
  pins, each driving one BUFx12f, and the clock chains aimed through them at
  release 3.0's lead; no memory clock edge in the idle window and edges
  equal to the enabled cycles in the others, counted for each memory at both
  grades (`scripts/memory_edges.py`, which fails on release 3.0's layout);
  the macro pins' clock slew, arrival, lead, enable setup and input hold
  (`make memory-clocks`, and in CI `make memory-clocks-fails` on the layout
  without one gate's buffer); the block's power per window and grade against
  release 3.0; both configurations signed off on one layout within 62%; the
  abstract against release 2.0's reference; the review findings P1 and P2.
- `flow_setup_place` left the open list: the new layout places with +2.8 ps
  of setup slack at 800 ps.
- Release 3.0 was built again from its commit 653b22d (`make views` and `make
  views-power` in a worktree of it), with the same final DEF (SHA-256
  28786641...), for the comparisons in run record Release 3.1.
- Release 3.0's items: release 2.1's change folded into `rtl/`, the model and
  the cases; the two grades from one set of constraints and two design files;
  `scan_en` timed against the shift budget in the flow and the views.
- The specification, interface and review table, with review findings R1 to
  R15, S1 to S5, G1 to G5 and P1 and P2 closed; the reference model and its
  cases; the RTL at full size, bit-exact against the model; the testbench,
  coverage and mutants; constraints by mode and grade.
- The flow from synthesis through scan stitching, the spare cells, the clock
  tree, area recovery, routing, the routed ECO and the GDS; the hand-off views
  with a functional SDC for each grade and corner and the scan-shift SDC of
  each corner, and the spare table, read back against flat timing.
- Spare cells and the metal-only machinery for the next change: the mapping
  script and its refusal of bad mappings on the head's own layout, the splice,
  the held wiring, and the floorplan check on a partly connected spare gate
  (`make metal-mapping-fails`, `make metal-check-floorplan-fails`, both in
  CI). A change names its mapping, its start and its configuration
  (`METAL_ECO_MAPPING`, `METAL_ECO_START_SHA256`, `METAL_ECO_CONFIG`); the
  functional-ECO targets wait for `ECO_PATCH`.

Open, in `signoff/pending` with its figure and cause in this layout:

- `flow_overflow_global_route`: 39 tracks over the adjusted capacity on 38
  gcell edges after the first global route (235 in release 3.0), 27 after the
  global-route stage's repairs, all with free tracks. The edges are
  horizontal, 31 of them at the M5 strap columns of the band between the
  macro rows, where the via stacks of the strap pairs take M4 tracks.
  Detailed routing ends with no violation.

Not checked in full, or weak:

- The standard-cell idle share rose from 10.5% to 11.6% at 800 ps (the same at
  851 ps), where the plan expected it to fall a little. The cells' idle
  power rose by 0.25 mW, nearly all in the clock tree, and their full load
  fell by 0.7 mW. The rise was not split further between the new tree, the
  longer SLVT chains to the gates and the gates' own clock pins.
- The memory clock edges are counted exactly at 800 ps. At 851 ps the
  bench rounds the half period to whole picoseconds, so the enabled cycles
  come from the 800 ps run of the same netlist, whose windows hold the same
  cycles, and the 851 ps high times are only held within 1 ps a run of them.
  The count is a zero-delay simulation, so a glitch on a gated clock would not
  show.
- No mutant of a memory gate's enable was in the sign-off's draw. A mutant
  that only adds clock edges (an enable stuck at 1) leaves the ports
  unchanged, since the bench's memory models act only on edges with the chip
  enable high, so the bench cannot catch it. The edge count does: release
  3.0's layout, where every memory is clocked in every cycle, fails it with
  36,000 edges in the idle window.
- The memories' leads on the mean register arrival at SS run from 26.8 to
  57.2 ps on the delivered wires, against the flow's aim of 40 ps within
  15 ps; release 3.0's ran from 27.8 to 56.7 ps. The worst hold on a memory
  input at FF is +18.9 ps.
- The DRC deck ran on a sample of the die's windows (168 of 840), as the
  command chooses for a block of this size, and the kit has no LVS deck, so
  LVS traced the GDS's metal and vias to the cells' pins. The memories are
  black boxes in the GDS, since the kit has no layout for them.
- The RTL equivalence in the sign-off run rests partly on random simulation;
  the project's own equivalence of the final netlist is a full proof with
  scan held off.
- Four mutants survive (run record Mutant survivors). Two of them, `~sum_zero`
  stuck at 1 in `alpha_start` of `pcg_dot_divide` and `inverse_single` stuck
  at 0 in `pcg_landmark_buffer`, break rules of the specification that RTL
  assertions check, but the sign-off's mutant check simulates the RTL without
  its assertions. The other two, the divider's sticky bit stuck at 1 in
  `fp32_div` and bit 7 of `left_high` stuck at 0 in `pcg_load_port`, are argued
  equivalent. The command numbers its mutants afresh on each RTL, so the
  numbers of one run don't name the same mutants in another.
- In scan shift the memories get no clock, so the shift mode's sign-off times
  no memory input (69,246 timed endpoints in both modes, against 73,078 in
  release 3.0, which clocked the memories in shift too).
- The hand-off SDC's port delays moved more than the mean arrival did. They
  add the clock arrival of the register that the views' own session finds
  nearest the mean, and the load input's budget at SS went from 630.681 ps in
  release 3.0's files to 649.269 ps (+18.6 ps, +16.1 ps for the minimum, +5.7
  and +4.5 ps at FF), where the sign-off's mean moved by 4.2 ps. The views
  read back against flat timing within 1.40 ps, so the files are consistent
  with the layout, but why the reference moved further than the mean was not
  traced. The chip must take the new files (integration notes, section
  "Release 3.1").
- The release run of 23eadbe had not finished its power step at both grades
  when this README was written; the power, share and memory edge figures
  come from the checkout's runs of `make measure-power` and `make
  views-power` on the same final DEF.
- Releases 2.0 and 2.1 were not built again from their commits this time.
- The logic cells deep in the macros' pin channels lie up to 95.8 um from a
  spare cluster, since no spare stands in a channel.
- At LANES 6, the largest legal value, the block synthesizes to about 73,000
  cells, below the planned 85,000; no logic was added to reach a size.

## Hand-off views

`make views` writes the views of release 3.1's layout into
`build/khojak_pcg/views/`, each corner and mode in a session of its own, `make
views-power` adds the power of the three load cases at each grade's clock, and
`make check-views` reads the views back as the chip level will. One set serves
both grades, except the functional SDC. The integration notes describe each
file and what the chip sees.

| File | Contents |
|---|---|
| `khojak_pcg.gds` | layout, the same file that the sign-off reads; the 18 memories are empty cells, since the kit has no layout for them |
| `khojak_pcg.lef` | abstract: signal pins on M4 (west and east edges) and M5 (`clk` and scan on the south edge), M1 to M7 obstructed, `VDD` and `VSS` as pins on the M9 straps; release 2.0's outline, pins and macro places |
| `khojak_pcg_slow.lib`, `khojak_pcg_fast.lib` | timing models at SS and FF, written at 800 ps; their arcs don't depend on the period |
| `khojak_pcg.v` | final netlist, with the scan chains and the spare cells |
| `khojak_pcg_slow.spef`, `khojak_pcg_fast.spef` | extracted wires |
| `khojak_pcg_1250_slow.sdc`, `khojak_pcg_1250_fast.sdc` | functional constraints of the 1.25 GHz grade, the port budgets as plain port delays relative to `clk` |
| `khojak_pcg_1175_slow.sdc`, `khojak_pcg_1175_fast.sdc` | the same for the 1.175 GHz grade |
| `khojak_pcg_shift_slow.sdc`, `khojak_pcg_shift_fast.sdc` | scan-shift constraints: 100 MHz, `scan_en` held at 1, every port at its 3 ns budget |
| `khojak_pcg_spares.tsv` | spare table: cell, master, origin in um, orientation, cluster, dont_touch, and whether a metal-only change used it |
| `power/1250/`, `power/1175/` | power of the three load cases with their activity at each grade's clock |

## Using the repository

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, KLayout,
Python 3 with pytest and numpy, and the machine's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps they run.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, unit benches, the lanes, four-state, landmark-pass and assertion runs, the sign-off command on the RTL (lock, design, bench, coverage and mutants at 851 ps; lock, design and bench at 800 ps), the project's checks on made-up inputs, the flow at full size at 800 ps to the GDS and the views with its slack, router DRC, floorplan and spare checks, the early checks of both configurations, the bad mappings and the partly connected spare, scan, equivalence and its negative test, the memory clock check and its negative run, the abstract, the view read-back and the measurement checks |
| `make signoff` | the whole sign-off from the checkout: the flow to the views, the `signoff` command on both configurations, and every project check, power at both grades included |
| `make synth` ... `make gds` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds`), each rebuilt only when its inputs change |
| `make views`, `make views-power`, `make check-views`, `make compare-abstract` | the hand-off views, their power, their read-back against flat timing, and the abstract against release 2.0's (`runs/release_2_0_abstract.json`) |
| `make measure` | insertion delay with the mean clock arrival at the port registers, SLVT share, clock gating, the SRAM clocks and the power of the three load cases at both grades on the final layout |
| `make measure-power GRADE=1250` or `GRADE=1175` | the power of the three load cases at one grade's clock, in `power/GRADE/` of the measurement folder |
| `make timing-classes` | setup paths of a layout at a grade's period (`TIMING_GRADE`), grouped by endpoint class, as the run records quote them |
| `make check-floorplan`, `make check-floorplan-fails` | the floorplan, scan and spare targets on the placed design (`CHECK_DEF=` for another layout), and the same check on the final layout without one spare cluster, which must fail |
| `make memory-clocks`, `make memory-clocks-fails` | each SRAM's clock gate, clock arrival at SS and FF against the mean register arrival, clock slew at TT, gate enable setup and input hold (`MEASURE_DEF=` for another layout, `MEASURE_UNGATED=1` for one without SRAM clock gates), and the same check on the final layout with one SRAM driven straight from its gate, which must fail on that clock slew |
| `make pictures` | the layout pictures and the congestion map in `runs/` |
| `make metal-mapping-fails`, `make metal-check-floorplan-fails` | the spare-mapping script on three bad mappings of the final layout, and the floorplan check on a partly connected spare gate |
| `make metal-signoff` and the other `metal-` targets | a metal-only change on the final layout's masks, once it names its mapping, its start and its configuration (release 2.1 was built so) |
| `make eco-signoff` and the other `eco-` targets | a functional ECO on the final database, once `ECO_PATCH` names its patch (release 1.1 was built so) |
| `tb/run_bench.sh` | the top-level bench on the RTL, all runs |
| `python3 tests/gen_cases.py` | regenerates the case files from the reference model |

`build/` holds everything that is built; it may be a link to a cache folder.
