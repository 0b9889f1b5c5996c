# Khojak-PCG

Khojak-PCG is the block-Jacobi preconditioned conjugate-gradient solver of a
SLAM mapping accelerator. It solves the reduced camera system of one
bundle-adjustment window (up to 32 cameras, 256 landmarks and 1,024
observations) in IEEE binary32, bit for bit as the reference model does, and
is hardened as one flat block, `khojak_pcg`, in ASAP7 at 1.175 GHz with its 18
SRAM macros inside. The chip carries two of these blocks, which take windows in
turn.

![Placed layout](runs/placed.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the port-level interface (`doc/interface.rst`), integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Targets and results

Figures come from commit 80be374 unless a row says otherwise; each names the
run that made it. The memories have one typical-only timing view, so every
timing figure that includes them is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Function | bit-exact against the model | all 26 cases match at LANES 6 and 2 | bench, 11 runs, `signoff --only bench` |
| Iteration over a full window | 45,000 / LANES + 500 = 8,000 at LANES 6 | 7,396 cycles | workload run, `FIGURE iteration_cycles` |
| Same at LANES 2 | 23,000 | 21,257 cycles | own LANES 2 run |
| Coverage, mutants | sign-off bars | pass | `signoff --only coverage,mutants` |
| Synthesized size | about 85,000 cells, at most 170,000 | 68,329 cells at LANES 6 | [trial synthesis](runs/trial_synthesis.rst) |
| Setup at SS, 851 ps, 5% OCV | slack >= 0 at sign-off | -57 ps after placement, ideal clocks, no repair yet | [first placement](runs/first_placement.rst) |
| Utilization | 62% routed | 61.4% placed | floorplan check |
| Outline, pins, macros | 3:2, ld west, res east, clk south | 339.1 x 226.3 um, all sides right | floorplan check |
| Flops behind clock gates | at least 90% | 97.1% | floorplan check |
| Hold at FF, insertion delay 380 ps, IR drop 3%, SLVT 28%, power ratios, DRC, LVS | see the specification | not measured yet | |

## Status

Closed: the specification and interface, the reference model and its cases,
the whole RTL at full size (bit-exact against the model on every case), the
testbench, mutants and coverage on the RTL, the constraints by mode, and the
flow through placement on the designed floorplan.

Open: setup at placement (-57 ps against about -43 ps wanted), scan
stitching, the clock tree, routing, GDS and a full sign-off run, the power,
insertion-delay and threshold-mix measurements, and RTL freeze. Open items
stand in `signoff/pending`. The design is not signed off.

## Using the repository

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, Python
3 with pytest, and the machine's synthesis, place-and-route, simulation and
equivalence tools, which `tools/README.rst` names with their versions and
the steps they run.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, unit benches, the sign-off command on the RTL, the flow through placement with its checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rebuilt only when its inputs change |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `tb/run_bench.sh` | the top-level bench on the RTL, all runs |
| `python3 tests/gen_cases.py` | regenerates the case files from the reference model |

`build/` holds everything that is built; it may be a link to a cache folder.
