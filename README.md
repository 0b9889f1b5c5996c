# Khojak-PCG

Khojak-PCG is the block-Jacobi preconditioned conjugate-gradient solver of a
SLAM mapping accelerator. It solves the reduced camera system of one
bundle-adjustment window (up to 32 cameras, 256 landmarks and 1,024
observations) in IEEE binary32, bit for bit as the reference model does, and
is hardened as one flat block, `khojak_pcg`, in ASAP7 at 1.175 GHz with its 18
SRAM macros inside. The chip carries two of these blocks, which take windows in
turn.

<img src="runs/final.png" alt="Routed block: cells, the 18 macros and the M9 straps" width="480">

The documents are in `doc/`: the specification, the port-level interface,
integration notes and the design review table. Records of the runs that
decided something are in `runs/`, after the table of runs.

## Targets and results

Every figure below comes from the RTL and layout of commit 6e78f2a (the later commits change no input of the flow; the landmark-pass probe came with dc98ed2), built from an
empty build folder with `make views` at 8 threads. "Sign-off" is the full run
of the `signoff` command on that layout (`signoff run signoff/khojak_pcg.toml
--record`, figures in `runs/signoff.csv`); the other figures come from the
project's own scripts named in the last column. The memories have only
typical timing views and stated power, so every timing, power and IR figure
that includes them is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Function | bit for bit against the model | every case of the 11 bench runs matches, on the RTL and on the synthesized and final netlists | sign-off: bench, gatesim |
| Iteration over a full window | 45,000 / LANES + 500 = 8,000 at LANES 6 | 7,470 cycles (uneven window), 7,396 (workload window) | sign-off: bench |
| Same at LANES 2 | 23,000 | 21,257 cycles | `tests/run_bench_lanes.sh 2` |
| Landmark pass (review R4) | under 6,656 cycles, 384 inverse jobs | 6,608 cycles, 384 jobs | `tests/pass_cycles/run.sh` |
| Setup at SS, 851 ps, 5% OCV, 25 ps uncertainty | slack >= 0 | +18.7 ps (func), +6.6 ns (shift) | sign-off: slack |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +6.5 ps | sign-off: slack |
| Scan shift at 100 MHz, full scan | every flop on a chain | 16 chains of 1,006 and 1,007 flops (16,111), pattern through every chain | `tools/scan_shift.sh`, floorplan check |
| Port budgets | 340 ps load stream, 425 ps result stream | met; port register skew 15.2 ps at SS (limit 42.6 ps) | sign-off: clocks |
| Clock insertion delay | at most 380 ps | 271.4 to 358.1 ps at SS (376.0 ps with the late derates) | `make measure-insertion` |
| Outline and pins | about 3:2; load west, results east | core 344.5 x 229.8 um (1.499); pins on their edges | floorplan check |
| Utilization | 62% routed | 61.6% (13,374 um2 of cells with taps and 35,375 um2 of macros on 79,148 um2) | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | as limited | sign-off: routing; floorplan check |
| Static IR drop | at most 3% per rail | 1.25% on VDD, 1.32% on VSS | sign-off: ir |
| SLVT share | at most 28% of cells | 9.2% of logic cells | `make measure-vt` |
| Flops behind clock gates | at least 90% | 97.4% | `make measure-gating` |
| Standard-cell power, idle | at most 15% of full load | 9.1% (2.656 of 29.121 mW, TT) | `make measure-power` |
| Standard-cell power, loading | at most 40% of full load | 29.4% (8.562 of 29.121 mW, TT) | `make measure-power` |
| Size | about 85,000 cells | 72,031 synthesized cells at LANES 6, the largest legal lane count | sign-off: size |
| Coverage | 90% of lines and branches | 100% with 10 points excluded for stated reasons (99.4% and 98.7% without) | sign-off: coverage |
| Mutants | sign-off bars (26 of 30, 14 of 20) | 28 of 30 and 18 of 20; four survivors, each argued equivalent | sign-off: mutants |
| Equivalence | final netlist equal to the RTL | equivalent (4,747 points) | `make equivalence-final` |
| DRC, LVS | no class of error beyond a stock block's | pass; see the notes below | sign-off: drc, lvs |

The design is signed off. `make signoff` from a clean clone of commit 24a4cd7
rebuilt the layout (its final DEF is byte-identical to the one above), ended
the sign-off run with `SIGNOFF PASS khojak_pcg: 28 passed`, and passed every
project script, the power windows included, in 78 minutes at 8 threads.

Notes on what was not checked in full:

- The DRC deck ran on a sample of the die's windows, as the command chooses
  for a block of this size, and the kit has no LVS deck, so LVS traced the
  GDS's metal and vias to the cells' pins.
- The RTL equivalence in the sign-off run rests partly on random simulation
  (841 of 52,579 points); the project's own equivalence of the final netlist
  is a full proof with scan held off.
- Four mutants survive. Each is argued equivalent in the run record Mutant survivors.
- At LANES 6, the largest legal value, the block synthesizes to about 72,000
  cells, below the planned 85,000; no logic was added to reach a size.

## Status

RTL freeze: the RTL is frozen at commit 6e78f2a. After it, every RTL change
needs a reason from a report, a review or a failing test.

Closed: the specification, interface and review table; the reference model
and its cases; the whole RTL at full size, bit-exact against the model; the
testbench, coverage and mutants; constraints by mode; the flow from synthesis
through scan stitching, the clock tree, routing, the routed ECO and the GDS;
the hand-off views; a full sign-off run with SIGNOFF PASS; the scan shift,
four-state, floorplan, insertion-delay, SLVT, clock-gating and power scripts;
the write-bus isolation that brought loading power within its target; review
findings R1 to R15 except R9b, and S1 to S5.

Open:

- Placement slack before repair is -74.0 ps at SS (the flow repairs after the
  clock tree, where it closes); it stands in `signoff/pending`.
- Review finding R9b: with tol = 0 on a window at unit scale, p . q underflows
  after 43 iterations and the solve ends with `ZERO_CURVATURE`; no fix yet.

## Using the repository

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, KLayout,
Python 3 with pytest and numpy, and the machine's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps they run.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, unit benches, the sign-off command on the RTL (bench, coverage, mutants), the flow at full size to the GDS and the views with its slack, DRC, floorplan, scan, equivalence and measurement checks |
| `make signoff` | the whole sign-off from the checkout: the flow to the views, the `signoff` command on every group, and every project check, power included (about 80 minutes) |
| `make synth` ... `make gds` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds`), each rebuilt only when its inputs change |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make measure` | insertion delay, SLVT share, clock gating and the power of the three load cases on the final layout |
| `make check-floorplan` | the floorplan and scan targets on the placed design (`CHECK_DEF=` for another layout) |
| `make pictures` | the layout pictures in `runs/` |
| `tb/run_bench.sh` | the top-level bench on the RTL, all runs |
| `python3 tests/gen_cases.py` | regenerates the case files from the reference model |

`build/` holds everything that is built; it may be a link to a cache folder.
