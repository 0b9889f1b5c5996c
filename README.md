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

Two releases build from this repository. Release 1.0 is the block as signed
off at RTL freeze (`make signoff`). Release 1.1 adds the check field of the
status beat as a functional ECO on release 1.0's final database
(`make eco-signoff`). `rtl/` holds release 1.0's sources, and release 1.1's
change to them is the patch in `eco/`.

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

## Release 1.1

After a `CONFIG_ERROR`, the status beat now names each check of the start
packet that failed, one bit each in bits 12:4 (the check field): no valid
configuration, a packet error, each of the five data packets not received,
the observation list's flags wrong, and a camera index at or above C. The
field is zero with every other status code, and solution beats, the solve
and every cycle count are unchanged. The interface document (section "Check
field") gives the bit layout, and the specification (section "Window
checks") the rules.

The change was made as a late change to a handed-off block: a functional ECO
on release 1.0's final database, with nothing of release 1.0 moved, removed
or resized. `eco/status_checks.patch` changes the RTL, the reference model,
the bench and the cases, and make applies it to a copy. `make eco-gds`
synthesizes the copy, copies the cones of the ten new and nine changed
registers into the database, places the new cells in free sites, hangs each
new flop on a leaf of its own clock gate's tree and on the nearest scan
chain, routes only the touched nets, repairs, fills and writes the GDS. The
patch also gives the vector-unit assertion, which fired once from a random
start state before reset reached it, its reset condition.

ECO figures, each from the run named:

| Figure | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| Cells added | | 122: 102 gates and 10 flops copied from the patched synthesis, 3 slew and 7 hold buffers of the repair | sign-off: frozen; `build/khojak_pcg_eco/eco/cells_added.txt` gives each cell's reason |
| Cells moved, removed, resized | | 0, 0, 0 | sign-off: frozen |
| Nets rerouted | | 239: 113 new nets, 80 nets of the start that the change touches, and nets of the repair and of neighbours | sign-off: frozen |
| Setup at SS, sign-off | +31.7 ps | +31.9 ps | sign-off: slack |
| Hold at FF, sign-off | +8.0 ps | +6.5 ps | sign-off: slack |
| Setup and hold, flow | +23.7 / +7.9 ps | +23.9 / +3.6 ps after routing the change, +23.8 / +7.3 ps after the repair | the ECO stage's log |

The figures of the release 1.1 column come from the release run below (the
sign-off part of `make eco-signoff`) and from the ECO stage of the same build;
those of release 1.0 from its release run. Hold at FF fell by 1.5 ps because the nine new check flops
hang on the leaf net of the window flags' clock gate, which drove nine flops
of the start and now drives eighteen, so its clock arrives later. The worst
hold path is now the scan path into `u_load_port.received[0]`, a flop of the
start on that leaf; release 1.0's five worst hold paths have the same slack in
both runs (sign-off timing reports of the two runs, mode func at FF).

### Targets of release 1.1

Every figure comes from the release run of commit d1cafb0 (`make
eco-signoff` on a clean clone): the full sign-off run of the ECO
configuration (SIGNOFF PASS khojak_pcg_eco, 29 passed; its record check
found the figures within 2% of `runs/signoff.csv`) and the project's scripts on the ECO layout,
named in the last column. The limits are those of release 1.0.

| Target | Limit | Result | Run |
|---|---|---|---|
| Function | bit for bit against the patched model | every case of the bench matches, among them the `window_checks` run (each check failing alone, several together, the first window after a reset) and the check-field rule on every status beat, on the RTL and the synthesized and final netlists | sign-off: bench, gatesim |
| Iteration over a full window | 8,000 cycles at LANES 6 | 7,470 cycles (uneven window), 7,396 (workload window), as in release 1.0 | sign-off: bench |
| Frozen layout | no cell of release 1.0 moved, removed or resized; ports, pins, pin order, outline, placement and clock tree kept | 0 moved, 0 removed, 0 resized; the ten new flops are the only clock-tree changes, listed with their reason | sign-off: frozen |
| Cells added, nets rerouted | goals set before the run: at most 140 and 300 | 122 and 239 | sign-off: frozen, goals |
| Setup at SS, 851 ps | slack >= 0 | +31.9 ps (func), +6.58 ns (shift) | sign-off: slack |
| Hold at FF | slack >= 0 | +6.5 ps | sign-off: slack |
| Scan shift, full scan | every flop on a chain | 16 chains of 1,009 to 1,018 flops (16,154), pattern through every chain | `tools/scan_shift.sh` on the ECO netlist, `make eco-check-floorplan` |
| Port budgets | 340 ps load stream, 425 ps result stream | met; port register skew 6.4 ps at SS | sign-off: clocks |
| Clock insertion delay | at most 380 ps | 238.9 to 311.2 ps at SS, 326.8 ps with the late derates; 143.8 to 187.4 ps at FF | `make eco-measure` |
| Utilization | 62% routed | 61.9% (48,978 of 79,160 um2) | `make eco-check-floorplan` |
| Static IR drop | at most 3% per rail | 1.10% on VDD, 1.12% on VSS | sign-off: ir |
| SLVT share | at most 28% of cells | 12.4% of logic cells | `make eco-measure` |
| Flops behind clock gates | at least 90% | 97.4% (15,734 of 16,154) | `make eco-measure` |
| Standard-cell power, idle | at most 15% of full load | 10.5% (3.129 of 29.778 mW, TT) | `make eco-views-power` |
| Standard-cell power, loading | at most 40% of full load | 31.1% (9.257 of 29.778 mW, TT) | `make eco-views-power` |
| Coverage | 90% of lines and branches | 100% (1,809 lines, 789 branches) with the exclusions of release 1.0 | sign-off: coverage |
| Mutants | sign-off bars | 28 of 30 and 18 of 20 | sign-off: mutants |
| Equivalence | final netlist equal to the patched RTL | equivalent (4,750 points); release 1.0's final netlist against the patched RTL differs at `res_data[10]`, a bit of the check field | `make eco-equivalence`, `make eco-equivalence-stale` |
| Hand-off views | Liberty arcs match flat timing; every SDC reads alone | every arc class within 5 ps at SS and FF (largest 0.64 ps); the functional and the scan-shift SDC of each corner read alone without a warning | `make eco-check-views`, `make eco-views` |
| DRC, LVS | as release 1.0 | pass, with release 1.0's notes | sign-off: drc, lvs |

Release 1.1 is commit d1cafb0. `make eco-signoff` on a clean clone of that
commit rebuilt release 1.0 from the RTL (the same final DEF as release 1.0's
run), ran the ECO to the GDS and the views, ended the sign-off run with
`SIGNOFF PASS khojak_pcg_eco: 29 passed`, and passed every project script on
the ECO layout, in 59 minutes at 8 threads (run record Release 1.1). The
commits after it change only pictures, run records and documents, and no
input of the flow. CI on a clean clone of d1cafb0 passed all 39 steps in 17
minutes.

To build either release from a checkout of this repository:

    make signoff        # release 1.0: the flow to the views, sign-off and every project check
    make eco-signoff    # release 1.1: release 1.0's layout, the ECO, its sign-off and checks

## Targets and results of release 1.0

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

Both releases are signed off: release 1.0 (above) and release 1.1, its
functional ECO.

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
- Release 1.1: the check field of the status beat in the specification, the
  interface document, the model and the bench (eleven new cases and the
  `window_checks` run); the functional ECO on release 1.0's database with its
  own sign-off configuration, frozen table and goals; SIGNOFF PASS on it and
  every project script on the ECO layout; the 1.1 hand-off views with a
  stand-alone scan-shift SDC per corner; CI on the ECO (lock, design, bench,
  the ECO stage's slack and router DRC, the frozen figures against their
  goals, scan shift and equivalence). Pictures of the added cells are
  `runs/eco_cells.png` and `runs/eco_cells_zoom.png` (`make eco-pictures`).
- The vector-unit assertion that fired once from a random start state before
  reset reached it: the bench starts the design's assertions once the
  power-on reset has reached every unit (release 1.1's patch), and a run of
  `pipeline_edges` from a random start state on the patched sources passed
  with no assertion firing.

Open, each in `signoff/pending` with its figure (both belong to release
1.0's flow, which release 1.1 starts from; the ECO adds no row):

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
- Release 1.0's hand-off views hold the functional SDC only; the stand-alone
  scan-shift SDC comes with release 1.1's views. Release 1.0 as committed in
  701d8cd is unchanged, and its shift constraints need a helper of the
  sign-off installation.
- The vector-unit assertion's fix is in release 1.1's patch only, since `rtl/`
  and the bench of release 1.0 stay as they were released; `rtl/` on its own
  still fires it once from a random start state.
- Release 1.1's repair held every cell and untouched net of release 1.0, so
  paths of the start that the change slowed were not repaired: the worst hold
  path at FF (+6.5 ps) is a start path whose capture clock the new flops
  delayed. It meets its limit.
- The ECO's functional checks in CI run the sign-off's lock, design and bench;
  the full ECO sign-off (`make eco-signoff`) takes about an hour and ran on
  the release commit, not in CI.
- At LANES 6, the largest legal value, the block synthesizes to about 72,000
  cells, below the planned 85,000; no logic was added to reach a size.

## Hand-off views

Release 1.1's views come from `make eco-views` in
`build/khojak_pcg_eco/views/`, with the same files as below and two more:
`khojak_pcg_shift_slow.sdc` and `khojak_pcg_shift_fast.sdc`, the scan-shift
constraints (100 MHz, `scan_en` held at 1, every port at its 3 ns budget as
plain port delays relative to `clk`), each written in a session of its own
and read back alone on the netlist like the functional SDC. `make
eco-views-power` and `make eco-check-views` do for them what the 1.0
targets below do. The integration notes (section "Release 1.1") list what
moved.

Release 1.0: `make views` writes the views of the final layout into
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
| `make test` | the test command that CI runs: model self-test, unit benches, the lanes, four-state, landmark-pass and assertion runs, the sign-off command on the RTL (bench, coverage, mutants), the flow at full size to the GDS and the views with its slack, DRC, floorplan, scan, equivalence, view read-back and measurement checks, and release 1.1: the patched copy, its model, the sign-off's lock, design and bench on it, the ECO stage with its slack and router DRC, its frozen figures against their goals, scan shift and equivalence |
| `make signoff` | the whole sign-off from the checkout: the flow to the views, the `signoff` command on every group, and every project check, power included (about an hour at 8 threads) |
| `make synth` ... `make gds` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds`), each rebuilt only when its inputs change |
| `make views`, `make views-power`, `make check-views` | the hand-off views, their power, and their read-back against flat timing |
| `make measure` | insertion delay, SLVT share, clock gating and the power of the three load cases on the final layout |
| `make check-floorplan` | the floorplan and scan targets on the placed design (`CHECK_DEF=` for another layout) |
| `make pictures` | the layout pictures and the congestion map in `runs/` |
| `make eco-signoff` | release 1.1 from the checkout: release 1.0's layout, the functional ECO to the views, the `signoff` command on the ECO configuration and every project check on the ECO layout (about an hour at 8 threads) |
| `make eco-tree`, `eco-synth`, `eco-layout`, `eco-final`, `eco-gds`, `eco-views` | release 1.1's stages: the patched copy of the sources, its synthesis, the functional ECO, the final report, the GDS and the views |
| `make eco-check-views`, `eco-check-floorplan`, `eco-measure`, `eco-views-power`, `eco-equivalence`, `eco-equivalence-stale`, `eco-pictures` | the project's checks and pictures on the ECO layout; `eco-equivalence-stale` must find release 1.0's netlist different from the patched RTL |
| `tb/run_bench.sh` | the top-level bench on the RTL, all runs |
| `python3 tests/gen_cases.py` | regenerates the case files from the reference model |

`build/` holds everything that is built; it may be a link to a cache folder.
