# Khojak-PCG

Khojak-PCG is the block-Jacobi preconditioned conjugate-gradient solver of a
SLAM mapping accelerator. It solves the reduced camera system of one
bundle-adjustment window (up to 32 cameras, 256 landmarks and 1,024
observations) in IEEE binary32, bit for bit as the reference model does, and
is hardened as one flat block, `khojak_pcg`, in ASAP7 with its 18 SRAM macros
inside. One layout serves two speed grades, 1.25 GHz (800 ps) and 1.175 GHz
(851 ps). The chip carries two of these blocks, which take windows in turn.

<img src="runs/layout_small.png" alt="Release 3.0 layout: standard cells coloured by unit, the 18 macros labelled by group" width="600">

The picture shows the cells of the release 3.0 layout by unit (`make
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
| 3.0 | 653b22d | a new base closed at 800 ps: release 2.1's function in the RTL, signed off at 1.25 GHz and at 1.175 GHz on one layout with release 2.0's outline, pins and macro places | `make signoff` on this checkout |

Release 3.0's commit 653b22d passed both its release run (`make signoff` on a
clean clone, 1 hour 39 minutes at 8 threads, with CI beside it for the first
20 minutes: SIGNOFF PASS for both configurations and every project script)
and CI (`.ci/run` on a clean clone, 37 of 37 steps in 20 minutes). The release
run built the same final DEF as the checkout (SHA-256 28786641...). The
commits after it change documents only.

Each build takes one to two hours at 8 threads. Release 3.0 leaves its
hand-off views in `build/khojak_pcg/views/`, release 2.1 in
`build/khojak_pcg_metal/views/`, releases 1.0 and 2.0 in
`build/khojak_pcg/views/` and release 1.1 in `build/khojak_pcg_eco/views/` of
their own checkouts. The run records Release 1.0 to Release 3.0 hold each
release's run and its full table of targets.

## Release 3.0

Release 3.0 is a new base layout, closed at 800 ps, and it carries release
2.1's status code 6 (`PRECISION_LIMIT`) in `rtl/`, the model and the cases,
where release 2.1 had it as a patch and a metal-only change. The one layout is
signed off under two configurations of the level `khojak_pcg`:
`signoff/khojak_pcg_1250.toml` at 800 ps (design file `design_1250.json`) and
`signoff/khojak_pcg.toml` at 851 ps (`design.json`). The period is set once per
grade, in `constraints/grade_1250.sdc` and `constraints/grade_1175.sdc`, and
both grades read the same functional constraints after it (specification,
section "Speed grades"). The outline, pins, pin order and macro places are
release 2.0's, and the chip takes one GDS, one abstract, one netlist and one
pair of Liberty models for both grades, with a functional SDC for each grade
(integration notes, section "Release 3.0").

A trial at 800 ps on release 2.0's outline decided that the grade fits
without an added pipeline stage (run record Speed grade trial). Speed came
from synthesis at 800 ps and the layout's own repair, which left SLVT at 8.5%
of the cells. Three fixes in the flow closed it within 62%:

- each scan chain ends on the flop nearest its `scan_out` pin, which took the
  port paths off the placed list;
- area recovery ahead of detailed routing sizes cells down and moves them to
  slower flavors on paths with slack (295 um2 and 8,223 flavor changes);
- the flow times `scan_en`, which is static in functional mode, against the
  shift budget, so no area goes to a path that no sign-off mode times.

No RTL stage moved, so the latencies, the forwarding and the 38-cycle
step-size path are release 2.0's. The M5 power straps now sit inside one gcell
each, which took the first global route from 288 to 235 tracks of overflow on
this netlist, and the rest stays open (below).

Every figure below comes from this layout: the full runs of the `signoff`
command on both configurations with `--record` (SIGNOFF PASS khojak_pcg_1250
and SIGNOFF PASS khojak_pcg, 28 passed each; figures in `runs/signoff.csv`),
which the release run of 653b22d repeated with its record check passing, and
the project's scripts named in the last column, which the release run also
passed with the same figures (run record Release 3.0). Where one figure
serves both grades it stands once. The memories have only typical timing
views and stated power, so every timing, power and IR figure that includes
them is an estimate. Release 2.1's table is
in its run record.

| Target | Limit | 1.25 GHz (800 ps) | 1.175 GHz (851 ps) | Run |
|---|---|---|---|---|
| Function | bit for bit against the model | every case of the bench matches on the RTL and on the synthesized and final netlists, at each grade's clock | as at 800 ps | sign-off: bench, gatesim |
| Status codes | 4 after zero iterations, 6 after one or more | `zero_curvature` ends with 4 after 0 iterations, `tol_zero_unit_scale` and `tol_flushed_small` with 6 after 43 and 35 | as at 800 ps | sign-off: bench |
| Iteration over a full window | 8,000 cycles at LANES 6 | 7,470 cycles (uneven window), 7,396 (workload window) | the same cycles | sign-off: bench |
| Setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 | +22.3 ps (func), +6.61 ns (shift) | +73.3 ps (func), +6.61 ns (shift) | sign-off: slack |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +8.4 ps | +8.4 ps | sign-off: slack |
| Port budgets | 340 ps load stream, 425 ps result stream, from the mean clock arrival at the port registers | met; port register skew 11.2 ps (limit 40.0 ps); mean arrival 294.7 ps at SS and 183.9 ps at FF, 8.2 and 5.9 ps before release 2.0's 302.9 and 189.8 ps | met; skew limit 42.6 ps | sign-off: clocks; `make measure-insertion` |
| Clock insertion delay | at most 380 ps | 245.0 to 318.0 ps at SS, 333.9 ps with the late derates; 146.3 to 192.4 ps at FF | the same tree | `make measure` |
| Utilization | 62% routed | 61.8% (48,932 of 79,160 um2) | one layout | floorplan check |
| Abstract | release 2.0's | outline, 555 pins and 18 macro places: 0 differences | one abstract | `make compare-abstract` |
| Scan shift at 100 MHz | every functional flop on a chain | 16 chains of 1,009 to 1,010 flops, pattern through every chain | one layout | `tools/scan_shift.sh`, floorplan check |
| Spare cells | at least 60 clusters with free gates; every logic cell within 22 um, 100 um in the pin channels | 71 clusters; largest gap 18.0 um, 95.1 um in the channels | one layout | floorplan check |
| Static IR drop | at most 3% per rail | 1.17% on VDD, 1.20% on VSS | 1.12% on VDD, 1.14% on VSS | sign-off: ir |
| SLVT share | at most 28% of cells | 8.5% of logic cells | one layout | `make measure` |
| Flops behind clock gates | at least 90% | 97.4% (15,734 of 16,154 functional flops) | one layout | `make measure` |
| Standard-cell power, idle | at most 15% of full load at the grade's clock | 10.5% (of 32.131 mW, TT) | 10.6% (of 30.214 mW, TT) | `make views-power` |
| Standard-cell power, loading | at most 40% of full load | 30.8% | 30.9% | `make views-power` |
| Block power on the workload (TT) | for the IR analysis | 130.8 mW | 125.4 mW | sign-off: power |
| Size | about 85,000 cells | 74,374 synthesized cells at LANES 6, the largest legal lane count | one netlist | sign-off: size |
| Coverage | 90% of lines and branches | 100% (1,809 lines, 789 branches) with 10 points excluded for stated reasons | as at 800 ps | sign-off: coverage |
| Mutants | sign-off bars (85% and 70%) | 28 of 30 and 18 of 20; the same four survivors | as at 800 ps | sign-off: mutants |
| Equivalence | final netlist equal to the RTL | equivalent (4,750 points); a netlist with one gate changed fails at the macro input it drives | one netlist | `make equivalence-final`, `make equivalence-mutant` |
| Hand-off views | Liberty arcs match flat timing; every SDC reads alone | every arc class within 5 ps at SS and FF (largest 0.87 ps); the functional SDC of each grade and corner and the scan-shift SDC of each corner read alone without a warning | one set of views, a functional SDC per grade | `make check-views`, `make views` |
| DRC, LVS | no class of error beyond a stock block's | pass; DRC on 168 of 840 windows, LVS traced metal to the cells' pins | one layout | sign-off: drc, lvs |

## Status

Release 3.0 is signed off at both grades (above), and releases 1.0 to 2.1
stay buildable from their commits.

Closed:

- Release 3.0: release 2.1's change folded into `rtl/`, the model and the
  cases, with the sign-off's locked bench passing on them; the two grades from
  one set of constraints and two design files; the speed-grade trial on
  release 2.0's outline; the layout closed at 800 ps within 62%; both
  configurations signed off on one layout; the abstract compared with release
  2.0's; power at each grade's clock; the integration notes, the
  specification's section "Speed grades" and the review findings G1 to G5.
- `scan_en` is timed against the shift budget in the flow and the views, with
  hold repair still seeing it, and it left the placed list.
- The specification, interface and review table, with review findings R1 to
  R15, S1 to S5 and G1 to G5 closed; the reference model and its cases; the
  RTL at full size, bit-exact against the model; the testbench, coverage and
  mutants; constraints by mode and grade.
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

Open, each in `signoff/pending` with its figure and cause in this layout:

- `flow_setup_place`: -23.9 ps placed slack before repair, within the aim of
  -40 ps, on the landmark buffer's adder (the difference of the significands
  and its leading-zero count in one stage); listed because the flow's slack
  check fails on any negative stage slack. The flow repairs setup after the
  clock tree.
- `flow_overflow_global_route`: 235 tracks over the adjusted capacity after
  the first global route, 165 after the global-route stage's repairs, all
  with free tracks. Every M5 strap pair now lies inside one gcell (288 tracks
  on this netlist with release 2.0's strap grid), but the overflow sits at the
  strap columns of the band between the macro rows, where the east-west
  demand at 800 ps exceeds what the straps' via stacks leave. Detailed routing
  ends with no violation.

Not checked in full, or weak:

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
- The mean clock arrival at the port registers is within 10 ps of release
  2.0's by the sign-off's measure (-8.2 ps at SS, -5.9 ps at FF). The
  insertion script, over its own set of 527 registers on `ld_*` and `res_*`,
  reads 294.9 ps at SS against its 305.4 ps on release 2.0, 10.5 ps earlier.
- The first global route overflows more than release 2.0's (235 tracks
  against 59), because the 800 ps netlist puts more east-west demand through
  the band; a wider strap pitch, which halved it in a trial, would cost IR
  margin, so it was not taken.
- The logic cells deep in the macros' pin channels lie up to 95 um from a
  spare cluster, since no spare stands in a channel; a change there needs the
  cluster's buffer for the long wire.
- Release 2.0's layout timed at 800 ps on its delivered wires fails on 262
  endpoints; an earlier count of the same layout gave 292, and the difference
  was not traced.
- At LANES 6, the largest legal value, the block synthesizes to about 74,000
  cells, below the planned 85,000; no logic was added to reach a size.

## Hand-off views

`make views` writes the views of release 3.0's layout into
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
| `make test` | the test command that CI runs: model self-test, unit benches, the lanes, four-state, landmark-pass and assertion runs, the sign-off command on the RTL (lock, design, bench, coverage and mutants at 851 ps; lock, design and bench at 800 ps), the project's checks on made-up inputs, the flow at full size at 800 ps to the GDS and the views with its slack, router DRC, floorplan and spare checks, the early checks of both configurations, the bad mappings and the partly connected spare, scan, equivalence and its negative test, the abstract, the view read-back and the measurement checks |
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
