# Khojak-PCG

Khojak-PCG is the block-Jacobi preconditioned conjugate-gradient solver of a
SLAM mapping accelerator. It solves the reduced camera system of one
bundle-adjustment window (up to 32 cameras, 256 landmarks and 1,024
observations) in IEEE binary32, bit for bit as the reference model does, and
is hardened as one flat block, `khojak_pcg`, in ASAP7 at 1.175 GHz with its 18
SRAM macros inside. The chip carries two of these blocks, which take windows in
turn.

<img src="runs/layout_small.png" alt="Release layout: standard cells coloured by unit, the 18 macros labelled by group" width="600">

The picture shows the placed cells of the release layout by unit (`make
pictures`). `runs/final_units.png` is the same at full size,
`runs/clock_tree.png` the clock tree and `runs/congestion.png` the congestion
map of the global route.

The documents are in `doc/`: the specification, the port-level interface,
the integration notes and the design review table. Records of the runs that
decided something are in `runs/`, after the table of runs.

## Release 1.0

Release 1.0 is commit 701d8cd. `make signoff` on a clean clone of
that commit rebuilt the block from the RTL to the GDS and the hand-off views,
ended the sign-off run with `SIGNOFF PASS khojak_pcg: 28 passed`, and passed every project
script, in 54 minutes at 8 threads (run record Release 1.0). The
commits after it add only this README, run records and documents, and change
no input of the flow. CI (`.ci/run`, which calls `make test`) on a clean clone
of 5946206 passed all 29 steps in 14 minutes and built the same final DEF.

To rebuild it:

    git clone PATH-OF-THIS-REPOSITORY khojak && cd khojak && git checkout 701d8cd
    make signoff        # about an hour at 8 threads; views in build/khojak_pcg/views/

## Targets and results

Every figure below comes from the release run of commit 701d8cd (its flow
inputs are those of cf3ed90, and CI of 038f45d built the same final DEF). "Sign-off" is the full run of the `signoff`
command on it (`make signoff`, figures in `runs/signoff.csv`); the other
figures come from the project's own scripts named in the last column, run by
`make signoff` and by CI. The memories have only typical timing views and
stated power, so every timing, power and IR figure that includes them is an
estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Function | bit for bit against the model | every case of the bench matches, on the RTL and on the synthesized and final netlists | sign-off: bench, gatesim |
| Iteration over a full window | 45,000 / LANES + 500 = 8,000 at LANES 6 | 7,470 cycles (uneven window), 7,396 (workload window) | sign-off: bench |
| Same at LANES 2 | 23,000 | 21,257 cycles | `tests/run_bench_lanes.sh 2` |
| Landmark pass (review R4) | under 6,656 cycles, 384 inverse jobs | 6,608 cycles, 384 jobs | `tests/pass_cycles/run.sh` |
| Setup at SS, 851 ps, 5% OCV, 25 ps uncertainty | slack >= 0 | +31.7 ps (func), +6.58 ns (shift) | sign-off: slack |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +8.0 ps | sign-off: slack |
| Scan shift at 100 MHz, full scan | every flop on a chain | 16 chains of 1,009 flops (16,144), pattern through every chain | `tools/scan_shift.sh`, floorplan check |
| Port budgets | 340 ps load stream, 425 ps result stream | met; port register skew 6.4 ps at SS (limit 42.6 ps) | sign-off: clocks |
| Clock insertion delay | at most 380 ps | 238.8 to 311.2 ps at SS, 326.7 ps with the late derates; 143.8 to 187.4 ps at FF | `make measure-insertion` |
| Outline and pins | about 3:2; load west, results east; die at most 82,000 um2 | core 344.5 x 229.8 um (1.499), die 348.8 x 234.1 um (81,660 um2); pins on their edges | sign-off: goals; floorplan check |
| Utilization | 62% routed | 61.9% (13,589 um2 of cells with taps and 35,375 um2 of macros on 79,160 um2) | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | as limited | sign-off: routing; floorplan check |
| Static IR drop | at most 3% per rail | 1.10% on VDD, 1.12% on VSS | sign-off: ir |
| SLVT share | at most 28% of cells | 12.4% of logic cells | `make measure-vt` |
| Flops behind clock gates | at least 90% | 97.4% | `make measure-gating` |
| Standard-cell power, idle | at most 15% of full load | 10.5% (3.127 of 29.775 mW, TT) | `make measure-power` |
| Standard-cell power, loading | at most 40% of full load | 31.0% (9.237 of 29.775 mW, TT) | `make measure-power` |
| Size | about 85,000 cells | 71,977 synthesized cells at LANES 6, the largest legal lane count | sign-off: size |
| Coverage | 90% of lines and branches | 100% with 10 points excluded for stated reasons | sign-off: coverage |
| Mutants | sign-off bars (26 of 30, 14 of 20) | 28 of 30 and 18 of 20; four survivors | sign-off: mutants |
| Equivalence | final netlist equal to the RTL | equivalent (4,750 points) | `make equivalence-final` |
| Hand-off views | Liberty arcs match flat timing | every arc class within 5 ps at SS and FF (largest 0.7 ps) | `make check-views` |
| DRC, LVS | no class of error beyond a stock block's | pass; see the notes below | sign-off: drc, lvs |

Flow figures of the same layout: placed slack before repair -26.6 ps at SS
(aim -42.5 ps), 14 tracks over the adjusted capacity after the first global
route, no router DRC violation, and +23.7 ps setup and +7.9 ps hold after the
routed ECO. Sign-off power at TT is 125.0 mW, 97.5 mW of it in the memories.

## Status

The design is signed off (release 1.0 above).

Closed:

- The specification, interface and review table, with review findings R1 to
  R15 and S1 to S5 closed. R9b (tol = 0 at unit scale) keeps
  `ZERO_CURVATURE` with x of the last completed update, now specified, with
  two bench cases.
- The reference model and its cases; the whole RTL at full size, bit-exact
  against the model; the testbench, coverage and mutants; constraints by mode.
- The flow from synthesis through scan stitching, the clock tree, routing, the
  routed ECO and the GDS, on the outline fixed at RTL freeze.
- Placement timing: the ready clears of the landmark buffer and a local copy
  of the tolerance in the dot-divide unit took placed slack from -74.0 ps
  (and -82.6 ps on the new floorplan) to -26.6 ps, within the aim of 5% of the
  period (run record Placement timing).
- Global-route congestion from 391 to 14 tracks over the adjusted capacity
  (run record Global-route congestion).
- Clock margin: an SLVT tree took the derated insertion delay from 376.0 ps to
  326.7 ps (run record Clock margin).
- The hand-off views, complete and read back against flat timing; the
  integration notes.
- Layout pictures by unit, the clock tree and the congestion map.

Open, each in `signoff/pending` with its figure:

- `flow_overflow_global_route`: 14 tracks over the adjusted capacity after the
  first global route, each one track over and all with free tracks. Six sit in
  gcells half under the landmark-inverse and observation-list macros, where
  east-west wires cross that stack, and eight are single tracks in the band.
  Detailed routing ends with no violation.
- `flow_setup_place`: -26.6 ps placed slack before repair, within the aim,
  listed because the flow's slack check fails on any negative stage slack.

Not checked in full, or weak:

- The DRC deck ran on a sample of the die's windows (168 of 840), as the
  command chooses for a block of this size, and the kit has no LVS deck, so
  LVS traced the GDS's metal and vias to the cells' pins. The memories are
  black boxes in the GDS, since the kit has no layout for them.
- The RTL equivalence in the sign-off run rests partly on random simulation
  (838 of 52,678 points); the project's own equivalence of the final netlist
  is a full proof with scan held off.
- Four mutants survive (run record Mutant survivors). Mutants 109 and 110
  break rules of the specification that RTL assertions now check, and
  `tests/assertions/run.sh` sees those assertions stop the bench on both
  faults, but the sign-off's mutant check simulates the RTL without its
  assertions, so it still counts them as survivors.
- From a random start state, an assertion of the vector unit fires once before
  reset reaches it.
- The hand-off SDC is the functional one; the shift-mode constraints use a
  helper of the sign-off installation and are not delivered stand-alone.
- At LANES 6, the largest legal value, the block synthesizes to about 72,000
  cells, below the planned 85,000; no logic was added to reach a size.

## Hand-off views

`make views` writes the views of the final layout into
`build/khojak_pcg/views/`, each corner in a session of its own;
`make views-power` adds the power of the three load cases, and `make
check-views` reads the views back as the chip level will.

| File | Contents |
|---|---|
| `khojak_pcg.gds` | layout, the same file that the sign-off reads; the 18 memories are empty cells, since the kit has no layout for them |
| `khojak_pcg.lef` | abstract: signal pins on M4 (west and east edges) and M5 (`clk` and scan on the south edge), M1 to M7 obstructed, the M8 straps as obstructions, `VDD` and `VSS` as pins on the M9 straps |
| `khojak_pcg_slow.lib` | timing model at SS (0.63 V, 100 C): setup and hold of every input, early and late clock-to-output of every output, the insertion delay of `clk` |
| `khojak_pcg_fast.lib` | the same at FF |
| `khojak_pcg.v` | final netlist, with the scan chains |
| `khojak_pcg_slow.spef`, `khojak_pcg_fast.spef` | extracted wires of each session (the kit has one set of extraction rules, so both hold the same wires) |
| `khojak_pcg_slow.sdc`, `khojak_pcg_fast.sdc` | functional constraints as plain values, the port budgets relative to the `clk` port; each reads into a fresh session with nothing but the netlist and libraries |
| `power/power_full.json`, `power_loading.json`, `power_idle.json` | power of the three load cases by group, in watts |
| `power/*.activity` | toggles and time high of every net in each window, from which its power was computed |
| `power/conditions.txt` | corner (TT, 0.7 V, 25 C), clock, wires and the three figures |
| `logs/` | the sessions that wrote the views and read the SDC back |

## Using the repository

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, KLayout,
Python 3 with pytest and numpy, and the machine's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps they run.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, unit benches, the lanes, four-state, landmark-pass and assertion runs, the sign-off command on the RTL (bench, coverage, mutants), the flow at full size to the GDS and the views with its slack, DRC, floorplan, scan, equivalence, view read-back and measurement checks |
| `make signoff` | the whole sign-off from the checkout: the flow to the views, the `signoff` command on every group, and every project check, power included (about an hour at 8 threads) |
| `make synth` ... `make gds` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds`), each rebuilt only when its inputs change |
| `make views`, `make views-power`, `make check-views` | the hand-off views, their power, and their read-back against flat timing |
| `make measure` | insertion delay, SLVT share, clock gating and the power of the three load cases on the final layout |
| `make check-floorplan` | the floorplan and scan targets on the placed design (`CHECK_DEF=` for another layout) |
| `make pictures` | the layout pictures and the congestion map in `runs/` |
| `tb/run_bench.sh` | the top-level bench on the RTL, all runs |
| `python3 tests/gen_cases.py` | regenerates the case files from the reference model |

`build/` holds everything that is built; it may be a link to a cache folder.
