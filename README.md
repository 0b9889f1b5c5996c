# Khojak-PCG

Khojak-PCG is the block-Jacobi preconditioned conjugate-gradient solver of a
SLAM mapping accelerator. It solves the reduced camera system of one
bundle-adjustment window (up to 32 cameras, 256 landmarks and 1,024
observations) in IEEE binary32, bit for bit as the reference model does, and
is hardened as one flat block, `khojak_pcg`, in ASAP7 with its 18 SRAM macros
inside. One layout serves two speed grades, 1.25 GHz (800 ps) and 1.175 GHz
(851 ps). The chip carries two of these blocks, which take windows in turn.

<img src="runs/layout_small.png" alt="Release 3.2 layout: standard cells coloured by unit, the 18 macros labelled by group" width="600">

The picture shows the cells of the release 3.2 layout by unit (`make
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
| 3.1 | 23eadbe | each memory's clock gated by its chip enable, on a new layout with release 3.0's function, abstract, ports, budgets and both grades | check out 23eadbe, then `make signoff` |
| 3.2 | a0cf8f3 | the delta floor of the stop rule, and `scan_en` timed in the shift mode's sign-off, on a new layout with release 3.1's abstract, ports, budgets and both grades | `make signoff` on this checkout |

Release 3.2's commit is a0cf8f3. Its figures come from one build of the
flow inputs of 20c4d9c, which differ from a0cf8f3's only in the comments of
two constraint files, and a0cf8f3's own build gave the same final DEF (SHA-256
f8fe6a0b...). On that layout both configurations gave SIGNOFF PASS in full
runs with `--record`, and every project script that `make signoff` runs
passed: the floorplan check and its bad layout, the memory clock check and
its negative run, scan shift, four-state, equivalence and its negative test,
the view read-back, the abstract, gating, SLVT, insertion, the memory clocks,
power at both grades and the memory edge count (run record Release 3.2). Full
runs of both configurations on the head's build without `--record` then
gave SIGNOFF PASS again, 29 groups each, with the record check passing (27 of
27 items each). CI
on a clean clone of a0cf8f3 (`.ci/run`, empty HOME) built the same final DEF
and passed 39 of 40 steps in 49 minutes. The one failure, `check-views`, came
from that run's environment, which had been stripped of `PYTHON_EXE` (the
machine's Python with the klayout module); the step passed in the same clone
once it was set. The commits after a0cf8f3 hold the records.

Each build takes one to two hours at 8 threads. Releases 3.2, 3.1 and 3.0
leave their hand-off views in `build/khojak_pcg/views/`, release 2.1 in
`build/khojak_pcg_metal/views/`, releases 1.0 and 2.0 in
`build/khojak_pcg/views/` and release 1.1 in `build/khojak_pcg_eco/views/` of
their own checkouts. The run records Release 1.0 to Release 3.2 hold each
release's run and its full table of targets.

The scripts of the earlier changes stay in the tree for the next change, and
run from the commits named above: the functional ECO (`flow/functional_eco.tcl`,
`scripts/eco_cones.py`, the `eco-` targets) with release 1.1's patch at
d1cafb0, and the metal-only change (`flow/metal_eco.tcl`,
`flow/spare_mapping.tcl`, `scripts/splice_def.py`, `scripts/changed_paths.tcl`,
the `metal-` targets) with release 2.1's mapping at 858c052. The head names no
patch or mapping, so neither runs in its build. CI runs only the mapping
script's refusal of bad mappings and the floorplan check on a partly connected
spare, on the head's own layout.

## Release 3.2

Release 3.2 changes the stop rule. After at least one completed iteration, a
delta' that has passed the threshold test but lies below 2^-100 now ends the
solve with `PRECISION_LIMIT` (specification, section "Stop rule"). With tol =
0, or with a threshold that flushes, a well-conditioned window used to iterate
on until products of the dot products flushed, and the recurrence could then
grow until it overflowed: a window of one camera at unit scale held its
converged x from iteration 7 and ended `NOT_FINITE` after 164 iterations with
x near 1e19. It now ends after 12 iterations with that x. A window whose
threshold lies at or above 2^-100 ends as before, and no cycle count changes.
The floor is an absolute level, while the threshold scales with delta_0, so in
a window whose threshold lies below 2^-100 the first delta' below 2^-100 ends
the solve: with `CONVERGED` if it lies at or below the threshold, and
otherwise with `PRECISION_LIMIT`, even where binary32 could have gone on to
the threshold. A window
that needs its tolerance must keep delta_0 at or above 2^-100 / (tol x tol),
for example by scaling b by a power of two (run record Delta floor and the
threshold).
The sign-off's shift mode also no longer holds `scan_en` by case analysis, so
its paths to the scan enables and the clock gates' enables are timed at the
shift period against the 3 ns budget, for setup and hold at SS and FF.

The layout is new, on release 3.1's abstract (outline, 555 pins and 18 macro
places), with release 3.1's ports, budgets and both grades:
`signoff/khojak_pcg_1250.toml` at 800 ps and `signoff/khojak_pcg.toml` at
851 ps, on one layout closed at 800 ps. The chip gets a new GDS, netlist,
SPEF, Liberty models and hand-off SDC files, and a mean clock arrival at the
port registers 16.6 ps later at SS and 14.8 ps later at FF than release 3.1's
(integration notes, section "Release 3.2").

Every figure below comes from this layout: the full runs of the `signoff`
command on both configurations (SIGNOFF PASS khojak_pcg_1250 and SIGNOFF PASS
khojak_pcg, 28 groups each, figures recorded in `runs/signoff.csv`) and the
project's scripts named in the last column (run record Release 3.2). Where one
figure serves both grades it stands once. The memories have only typical
timing views and stated power, so every timing, power and IR figure that
includes them is an estimate.

| Target | Limit | 1.25 GHz (800 ps) | 1.175 GHz (851 ps) | Run |
|---|---|---|---|---|
| Function | bit for bit against the model | every case of the bench matches on the RTL and on the synthesized and final netlists, at each grade's clock; the delta-floor cases match on the RTL | as at 800 ps | sign-off: bench, gatesim; `tests/run_bench_cases.sh` |
| Status codes | 4 after zero iterations, 6 after one or more | `zero_curvature` ends with 4 after 0 iterations; `tol_zero_unit_scale` ends with 6 at the delta floor after 36 iterations, `tol_flushed_small` at the floor after 31 and on a flushed p . q after 1; `tol_zero_floor` ends with 6 after 12 with its converged x | as at 800 ps | sign-off: bench; `tests/run_bench_cases.sh` |
| Iteration over a full window | 8,000 cycles at LANES 6 | 7,470 cycles (uneven window), 7,396 (workload window) | the same cycles | sign-off: bench |
| Step-size latency | 40 cycles from a dot product's last product to its step size at the lanes | 38 cycles (specification, section "Step sizes"); an assertion of the RTL holds the bound in every bench run | the same cycles | sign-off: bench |
| Setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 | +32.0 ps (func); +5.56 ns (shift, on a path from `scan_en`) | +83.0 ps (func); +5.56 ns (shift) | sign-off: slack |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +6.5 ps in both modes, `scan_en`'s paths included in shift | +6.5 ps | sign-off: slack |
| Port budgets | 340 ps load stream, 425 ps result stream, 3 ns in shift, from the mean clock arrival at the port registers | met; port register skew 11.6 ps (limit 40.0 ps); mean arrival 315.5 ps at SS and 199.6 ps at FF, 16.6 and 14.8 ps after release 3.1's 298.9 and 184.8 ps | met; skew 11.6 ps (limit 42.6 ps) | sign-off: clocks |
| Clock insertion delay | at most 380 ps to every sink | 265.7 to 331.0 ps at SS, 347.6 ps with the late derates; 159.2 to 203.7 ps at FF; the memories behind their gates 265.7 to 285.1 ps at SS | the same tree | `make measure` |
| Memory clock pins | 60 ps clock slew at TT | at most 18.5 ps; leads on the mean register arrival 35.3 to 55.7 ps at SS; worst input hold at FF +12.5 ps | one layout | `make memory-clocks` |
| Memory clock edges | none in the idle window; in the other windows, exactly the cycles with the chip enable high | met for each of the 18 memories in all three windows | met, the same counts | `make views-power` |
| Utilization | 62% routed | 61.8% (48,888 of 79,160 um2) | one layout | floorplan check |
| Abstract | release 2.0's | outline, 555 pins and 18 macro places: 0 differences | one abstract | `make compare-abstract` |
| Scan shift at 100 MHz | every functional flop on a chain | 16 chains of 1,009 to 1,010 flops, pattern through every chain | one layout | `tools/scan_shift.sh`, floorplan check |
| Spare cells | at least 60 clusters with free gates; every logic cell within 22 um, 100 um in the pin channels | 68 clusters; largest gap 19.6 um, 95.1 um in the channels | one layout | floorplan check |
| Static IR drop | at most 3% per rail | 0.91% on VDD, 0.86% on VSS | 0.85% on VDD, 0.81% on VSS | sign-off: ir |
| SLVT share | at most 28% of cells | 12.4% of logic cells | one layout | `make measure` |
| Flops behind clock gates | at least 90% | 97.4% (15,734 of 16,154 functional flops) | one layout | `make measure` |
| Standard-cell power, idle | at most 15% of full load at the grade's clock | 10.8% (of 32.088 mW, TT) | 10.9% (of 30.174 mW, TT) | `make views-power` |
| Standard-cell power, loading | at most 40% of full load | 30.8% | 30.8% | `make views-power` |
| Block power by window (TT, cells and the memories' typical views) | against release 3.1 | full load 40.96 mW (40.30), loading 16.15 mW (16.41), idle 5.79 mW (5.95) | full load 38.65 mW (38.03), loading 15.34 mW (15.58), idle 5.60 mW (5.75) | `make views-power` |
| Block power on the workload (TT) | for the IR analysis | 76.4 mW (release 3.1: 75.8 mW) | 74.2 mW (release 3.1: 73.7 mW) | sign-off: power |
| Size | about 85,000 cells | 72,770 synthesized logic cells at LANES 6, the largest legal lane count | one netlist | sign-off: size |
| Coverage | 90% of lines and branches | 99.89% of lines and 99.87% of branches, with 10 points excluded for stated reasons; the adder's underflow arm is not reached | as at 800 ps | sign-off: coverage |
| Mutants | sign-off bars (85% and 70%) | 28 of 30 and 18 of 20; the same four survivors as release 3.1 | as at 800 ps | sign-off: mutants |
| Equivalence | final netlist equal to the RTL | equivalent (4,804 points); a netlist with one gate changed fails | one netlist | `make equivalence-final`, `make equivalence-mutant` |
| Hand-off views | Liberty arcs match flat timing; every SDC reads alone | every arc class within 5 ps at SS and FF (largest 1.45 ps); the functional SDC of each grade and corner and the scan-shift SDC of each corner read alone without a warning | one set of views, a functional SDC per grade | `make check-views`, `make views` |
| DRC, LVS | no class of error beyond a stock block's | pass; DRC on 168 of 840 windows, LVS traced metal to the cells' pins | one layout | sign-off: drc, lvs |

Release 3.1's table is in its run record, and its figures stand beside release
3.2's there.

## Status

Release 3.2 is signed off at both grades on the layout described above
(SIGNOFF PASS in both configurations, and every project script passed).
Releases 1.0 to 3.1 stay buildable from their commits.

Closed:

- Release 3.2: the delta floor of the stop rule in the specification, the
  model, the RTL and the interface; the cases `tol_zero_floor`,
  `tol_zero_drawn` and `delta_floor`, which fail on release 3.1's RTL, in CI
  through `tests/run_bench_cases.sh`; the stop-rule cases of the bench kept to
  their purpose under the floor; `scan_en` timed in the sign-off's shift mode
  in both configurations (setup +5.56 ns at SS, hold covered by the mode's
  +6.5 ps at FF), which closes review finding G4's sign-off test; review
  finding R9c.
- Release 3.1: a clock gate for each memory, the memory clock edges counted
  at both grades, and review findings P1 and P2.
- Release 3.0's items: release 2.1's change folded into `rtl/`, the model and
  the cases; the two grades from one set of constraints and two design files;
  `scan_en` timed against the shift budget in the flow and the views.
- The specification, interface and review table, with review findings R1 to
  R15, S1 to S5, G1 to G3, G5 and P1 and P2 closed; the reference model and
  its cases; the RTL at full size, bit-exact against the model; the
  testbench, coverage and mutants; constraints by mode and grade.
- The flow from synthesis through scan stitching, the spare cells, the clock
  tree, area recovery, routing, the routed ECO and the GDS; the hand-off views
  with a functional SDC for each grade and corner and the scan-shift SDC of
  each corner, and the spare table, read back against flat timing.
- Spare cells and the metal-only machinery for the next change (see
  Releases); the functional-ECO targets wait for `ECO_PATCH`.

Open, in `signoff/pending` with its figure and cause in this layout:

- `flow_setup_place`: -82.25 ps of setup slack at 800 ps after detailed
  placement with ideal clocks, on an x-multiplier partial-product path of 24
  cells, 9 of them high-threshold cells as synthesis mapped them (release 3.1:
  +2.8 ps). Timing repair after the clock tree mends it, and the final report
  has +16.1 ps. Review finding G4 stays open on it, since its test asks for
  placed slack within 40 ps.
- `flow_overflow_global_route`: 76 tracks over the adjusted capacity on 75
  gcell edges after the first global route (39 in release 3.1), 48 after the
  global-route stage's repairs, all with free tracks, nearly all horizontal in
  the band between the macro rows. Detailed routing ends with no violation.

Not checked in full, or weak:

- The delta-floor cases run on the RTL only, because the sign-off's netlist
  runs take the locked bench's own scenarios, which name their cases.
- The floor of 2^-100 was chosen from a draw of windows in the model, made
  with a script outside the project (run record Release 3.2). It is a rule of
  thumb: a window whose dot-product terms spread far wider than those drawn
  could still lose accuracy above it.
- In a window whose threshold lies below 2^-100, the floor ends the solve
  with `PRECISION_LIMIT` whenever the first delta' below 2^-100 lies above the
  threshold, even where binary32 could have gone on to it. Drawn windows of 4 to 8 cameras with b scaled by 2^-40 and
  tol = 1e-6 end at the floor after 6 to 9 iterations with a delta over
  delta_0 of 6.7e-9 to 1.2e-7, where without the floor they converge 3 to 6
  iterations later at 9e-14 to 1.2e-12 (run record Delta floor and the
  threshold). The documents state this as a limit of the block.
- With the stop-rule cases now ending at the floor, no bench run reaches the
  adder's underflow arm (`fp32_add.v` line 268), so coverage fell from 100% to
  99.89% of lines.
- The mean clock arrival at the port registers moved by +16.6 ps at SS and
  +14.8 ps at FF against release 3.1, more than the 10 ps that release 3.1 held
  to release 3.0. The chip must balance to the new figures. Why the same
  clock-tree script gave a later tree on the new placement was not traced.
- The worst hold at FF fell from +9.5 ps to +6.5 ps (an input register of the
  load stream), and on a memory input from +18.9 ps to +12.5 ps.
- The standard-cell idle and loading shares fell (10.8% and 30.8% at 800 ps,
  10.9% and 30.8% at 851 ps), partly because the cells' full-load power rose
  by 0.66 mW at 800 ps on the new netlist; the split was not traced.
- No mutant of a memory gate's enable was in the sign-off's draw; the memory
  edge count stands in (release 3.1's record).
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
- Releases 2.0, 2.1, 3.0 and 3.1 were not built again from their commits this
  time.
- The logic cells deep in the macros' pin channels lie up to 95.1 um from a
  spare cluster, since no spare stands in a channel.
- At LANES 6, the largest legal value, the block synthesizes to about 73,000
  cells, below the planned 85,000; no logic was added to reach a size.

## Hand-off views

`make views` writes the views of release 3.2's layout into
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
| `khojak_pcg_shift_slow.sdc`, `khojak_pcg_shift_fast.sdc` | scan-shift constraints: 100 MHz, `scan_en` free, every port at its 3 ns budget |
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
| `make test` | the test command that CI runs: model self-test, unit benches, the lanes, the delta-floor cases, four-state, landmark-pass and assertion runs, the sign-off command on the RTL (lock, design, bench, coverage and mutants at 851 ps; lock, design and bench at 800 ps), the project's checks on made-up inputs, the flow at full size at 800 ps to the GDS and the views with its slack, router DRC, floorplan and spare checks, the early checks of both configurations, the bad mappings and the partly connected spare, scan, equivalence and its negative test, the memory clock check and its negative run, the abstract, the view read-back and the measurement checks |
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
| `tests/run_bench_cases.sh DIR CASE...` | the top-level bench on named cases outside its own scenarios (`RTL_DIR=` for another RTL folder) |
| `python3 tests/gen_cases.py` | regenerates the case files from the reference model |

`build/` holds everything that is built; it may be a link to a cache folder.
