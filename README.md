# Khojak-PCG

Khojak-PCG is the block-Jacobi preconditioned conjugate-gradient solver of a
SLAM mapping accelerator. It solves the reduced camera system of one
bundle-adjustment window (up to 32 cameras, 256 landmarks and 1,024
observations) in IEEE binary32, bit for bit as the reference model does, and
is hardened as one flat block, `khojak_pcg`, in ASAP7 at 1.175 GHz with its 18
SRAM macros inside. The chip carries two of these blocks, which take windows in
turn.

<img src="runs/layout_small.png" alt="Release 2.0 layout: standard cells coloured by unit, the 18 macros labelled by group" width="600">

The picture shows the cells of the release 2.0 layout by unit (`make
pictures`), which release 2.1 keeps cell for cell. `runs/final_units.png` is
the same at full size, `runs/spares.png` the spare clusters,
`runs/metal_eco.png` the three spare gates and nine nets of release 2.1 (`make
metal-pictures`), `runs/clock_tree.png` the clock tree and
`runs/congestion.png` the congestion map of the global route.

The documents are in `doc/`: the specification, the port-level interface,
the integration notes and the design review table. Records of the runs that
decided something are in `runs/`, after the table of runs.

## Releases

| Release | Commit | What changed | How to build |
|---|---|---|---|
| 1.0 | 701d8cd | the block as signed off at RTL freeze | check out 701d8cd, then `make signoff` |
| 1.1 | d1cafb0 | the check field of the status beat, as a functional ECO on release 1.0's final database | check out d1cafb0, then `make eco-signoff` |
| 2.0 | d62f8c4 | release 1.1's function in the RTL, spare cells for metal-only changes, the outline, pins and macro places of release 1.0 | check out d62f8c4, then `make signoff`; `make signoff` on this checkout builds the same layout |
| 2.1 | 858c052 | status code 6, `PRECISION_LIMIT`, as a metal-only change on release 2.0's masks: three spare gates, nine nets, M1 to M5 and V1 to V4 | `make metal-signoff` on this checkout |

Release 2.1's commit 858c052 passed both its release run (`make metal-signoff`
on a clean clone, 69 minutes at 8 threads with CI running beside it) and CI
(`.ci/run` on a clean clone, 45 of 45 steps). The commits after it change
documents, move the setting of the negative equivalence test's budget into
`tools/`, and show three of the project's own scripts failing on bad inputs:
the splice and the changed-paths table on made-up files, and the floorplan
check on the changed layout with a partly connected spare gate (`make
metal-check-floorplan-fails`, now also in `make metal-signoff` and CI). No
input of the flow or of the sign-off changed. CI on a clean clone of d9d58c5,
alone on the machine, passed 45 of 45 steps in 24 minutes; CI on a clean clone
of dcc64ae, with the added check, passed 46 of 46 steps in 26 minutes. Each
build takes about an hour at 8 threads and leaves the hand-off views in
`build/khojak_pcg_metal/views/` (release 2.1), `build/khojak_pcg/views/`
(release 2.0) or `build/khojak_pcg_eco/views/` (release 1.1). The run records
Release 1.0 to Release 2.1 hold each release's run and its full table of
targets.

## Release 2.1

Release 2.1 gives a zero p . q after at least one completed iteration a status
code of its own, `PRECISION_LIMIT` (6): the solve went as far as binary32
allows, and x is that of the last completed update. `ZERO_CURVATURE` (4) is
left for a zero p . q in the first iteration, where x is zero. Nothing else
changes at the ports (interface document, section "Status codes"). The change
is a metal-only change on release 2.0's masks, as a block owner makes one on a
handed-off block. `rtl/` stays release 2.0's; the change to the RTL, the model,
the bench and the cases is `eco/precision_limit.patch`, and its smallest form
is one term on the data input of `status_code[1]`. A NOR2 and two NAND2 of the
spare cluster at (264, 89) um take it (`eco/precision_limit.spares`, picture
`runs/metal_eco.png`), and only the nine nets whose pins changed were routed
again, on M2 and M3, while every other wire was held. No cell was added,
removed, moved or resized, and the fill stays. The abstract is release 2.0's.

Every figure below comes from the release run of commit 858c052 (`make
metal-signoff` on a clean clone, run record Release 2.1): the full run of the
`signoff` command on `signoff/khojak_pcg_metal.toml` (SIGNOFF PASS
khojak_pcg_metal, 29 passed, figures in `runs/signoff.csv`) and the project's
scripts named in the last column. The memories have only typical timing views
and stated power, so every timing, power and IR figure that includes them is
an estimate. Release 2.0's own table is in its run record.

| Target | Limit | Result | Run |
|---|---|---|---|
| Function | bit for bit against the model | every case of the bench matches on the patched RTL and on the synthesized and final netlists, the two cases that now end with code 6 among them | sign-off: bench, gatesim |
| Status codes | 4 after zero iterations, 6 after one or more | `zero_curvature` ends with 4 after 0 iterations, `tol_zero_unit_scale` and `tol_flushed_small` with 6 after 43 and 35; the bench fails a 4 after iterations and a 6 after none | sign-off: bench |
| Iteration over a full window | 45,000 / LANES + 500 = 8,000 at LANES 6 | 7,470 cycles (uneven window), 7,396 (workload window), as in release 2.0 | sign-off: bench |
| Metal-only | no cell added, removed, moved or resized; base layers kept; only the change's nets rerouted | 0, 0, 0 and 0 cells; 9 nets rerouted (goal at most 9); base layers, V5 to V9, M6 to M9 and Pad unchanged; ports, pins, pin order and outline kept | sign-off: frozen, goals |
| Start | release 2.0's final layout | rebuilt from the checkout with SHA-256 89d99e18..., checked before the change | `make metal-start` (in `make metal-layout`) |
| Abstract | release 2.0's | outline, 555 pins and 18 macro places: 0 differences | `make metal-compare-abstract` |
| Setup at SS, 851 ps, 5% OCV, 25 ps uncertainty | slack >= 0 | +22.6 ps (func), +6.62 ns (shift); through the changed nets +356.9 ps | sign-off: slack; `make metal-changed-paths` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.2 ps; through the changed nets +39.9 ps | sign-off: slack; `make metal-changed-paths` |
| Scan shift at 100 MHz, full scan | every functional flop on a chain | 16 chains of 1,009 to 1,010 flops, pattern through every chain | `tools/scan_shift.sh`, floorplan check |
| Port budgets | 340 ps load stream, 425 ps result stream | met; port register skew 17.2 ps at SS (limit 42.6 ps), the largest distance of a port register's clock arrival from the mean over the 559 registers that the sign-off finds at the ports; the insertion script's 23.4 ps is the spread from the earliest to the latest of the 527 registers it finds on `ld_*` and `res_*` | sign-off: clocks; `make measure-insertion` |
| Clock insertion delay | at most 380 ps | 254.3 to 319.1 ps at SS, 335.1 ps with the late derates; 153.5 to 193.6 ps at FF | `make metal-measure` |
| Utilization | 62% routed | 61.9% (48,965 of 79,160 um2) | floorplan check |
| Spare cells | at least 60 clusters with free gates; every logic cell within 22 um of free gates, 100 um in the pin channels | 68 clusters with free gates, one of them used (x10y03 keeps two inverters, a buffer, an AOI21, an OAI21 and its flop); largest gap 19.2 um, 94.5 um in the channels | floorplan check |
| Static IR drop | at most 3% per rail | 1.15% on VDD, 1.14% on VSS | sign-off: ir |
| SLVT share | at most 28% of cells | 13.0% of logic cells | `make metal-measure` |
| Flops behind clock gates | at least 90% | 97.4% (15,734 of 16,154 functional flops) | `make metal-measure` |
| Standard-cell power, idle | at most 15% of full load | 10.7% (3.227 of 30.083 mW, TT) | `make metal-views-power` |
| Standard-cell power, loading | at most 40% of full load | 31.2% (9.378 of 30.083 mW, TT) | `make metal-views-power` |
| Size | about 85,000 cells | 72,404 synthesized cells of the patched RTL at LANES 6, the largest legal lane count | sign-off: size |
| Coverage | 90% of lines and branches | 100% (1,809 lines, 789 branches) with 10 points excluded for stated reasons | sign-off: coverage |
| Mutants | sign-off bars (85% and 70%) | 28 of 30 and 18 of 20; the same four survivors as release 2.0 | sign-off: mutants |
| Equivalence | final netlist equal to the patched RTL | equivalent (4,750 points); release 2.0's netlist fails the same check, with status_code[1] the only point left undecided | `make metal-equivalence`, `make metal-equivalence-stale` |
| Hand-off views | Liberty arcs match flat timing; every SDC reads alone | every arc class within 5 ps at SS and FF (largest 0.66 ps); the functional and scan-shift SDC of each corner read alone without a warning | `make metal-check-views`, `make metal-views` |
| DRC, LVS | no class of error beyond a stock block's | pass; DRC on 168 of 840 windows, LVS traced metal to the cells' pins | sign-off: drc, lvs |

## Status

Release 2.1 is signed off (above), and releases 1.0, 1.1 and 2.0 stay
buildable from their commits.

Closed:

- Release 2.1: the new status code in the specification, the interface, the
  model, the cases and the bench as a patch; the metal-only flow (the start
  checked against release 2.0's final DEF, the mapping and its checks, the
  held wiring, the splice), its sign-off configuration with the frozen layers
  and goals, the spare table's `used` column and the floorplan check that
  counts free gates only, its hand-off views, and CI on it.

- The specification, interface and review table, with review findings R1 to
  R15 and S1 to S5 closed; the reference model and its cases; the RTL at full
  size, bit-exact against the model; the testbench, coverage and mutants;
  constraints by mode.
- The flow from synthesis through scan stitching, the spare cells, the clock
  tree, routing, the routed ECO and the GDS, on the outline fixed at RTL
  freeze; the hand-off views with the functional and the scan-shift SDC of
  each corner and the spare table, read back against flat timing; the
  integration notes.
- Release 1.1's check field in the sources, with its cases and the
  `window_checks` run of the bench. The vector-unit assertion that once fired
  from a random start state before reset reached it now starts with reset in
  the bench of the head release too.
- Spare cells: their mix, count and spacing in the specification, their
  placement script, the spare table as a hand-off view, and the floorplan
  check, which holds count, completeness, keep-outs and gaps, lists the spare
  flops apart from the functional flops, and fails on the layout without the
  cluster whose loss leaves the largest gap (`make check-floorplan-fails`).
- The functional-ECO machinery stays in the flow for the next change
  (`ECO_PATCH`, `ECO_REGISTERS`, `ECO_CONFIG`, `ECO_STALE_OUTPUTS`).

Open, each in `signoff/pending` with its figure and cause in this layout:

- `flow_setup_place`: -17.1 ps placed slack before repair, within the aim of
  -42.5 ps, on scan_en's buffer tree (left free in the flow's constraints,
  held low at sign-off); listed because the flow's slack check fails on any
  negative stage slack. The flow repairs setup after the clock tree.
- `flow_overflow_global_route`: 59 tracks over the adjusted capacity after the
  first global route (14 in release 1.0), 34 after the global-route stage's
  repairs, all with free tracks; 26 of them in one gcell column across the
  band. The same build without spare cells gave 66 tracks and the same
  column, so the spares are not its cause. `make congestion-nets` traced the
  column to east-west read data (coupling field registers and camera-block
  macros) crossing an M5 strap pair whose via stacks take M4 tracks on both
  sides of a gcell boundary. Detailed routing ends with no violation.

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
- The logic cells deep in the macros' pin channels, about a sixth of the
  total, lie up to 95 um from a spare cluster, since no spare stands in a
  channel; a change there needs the cluster's buffer for the long wire.
- CI of the release commit d62f8c4 fails its load-port unit bench, which the
  fold of the check field left without the new port (Verilator stops on the
  missing pin); `make signoff` runs no unit bench, so the release run did not
  show it. The bench was fixed in 23a9234 and now checks the field.
- The negative test of release 2.1's equivalence does not end on a
  difference: the equivalence tool's search doesn't reach a solve that shows the change at
  `res_data[1]`, so on release 2.0's netlist it ends without an answer and
  leaves one point undecided, bit 1 of `status_code`. The test accepts exactly
  that (tools note). The equivalence of release 2.1's own netlist is a full
  proof.
- Release 2.1 changes nine masks (M1 to M5, V1 to V4). The new wires lie on
  M2 and M3, but two rerouted nets had old wires on M4 and M5, which went.
- Release 2.1's CI leaves out the change's views, their read-back, the
  abstract comparison, the changed paths and power, which `make
  metal-signoff` runs, to stay within its time.
- At LANES 6, the largest legal value, the block synthesizes to about 72,000
  cells, below the planned 85,000; no logic was added to reach a size.

## Hand-off views

`make metal-views` writes the views of release 2.1's layout into
`build/khojak_pcg_metal/views/`, and `make views` those of release 2.0's into
`build/khojak_pcg/views/`, each corner and mode in a session of its own;
`make metal-views-power` and `make views-power` add the power of the three
load cases, and `make metal-check-views` and `make check-views` read the views
back as the chip level will. The integration
notes describe each file and what the chip sees.

| File | Contents |
|---|---|
| `khojak_pcg.gds` | layout, the same file that the sign-off reads; the 18 memories are empty cells, since the kit has no layout for them |
| `khojak_pcg.lef` | abstract: signal pins on M4 (west and east edges) and M5 (`clk` and scan on the south edge), M1 to M7 obstructed, `VDD` and `VSS` as pins on the M9 straps |
| `khojak_pcg_slow.lib`, `khojak_pcg_fast.lib` | timing models at SS and FF |
| `khojak_pcg.v` | final netlist, with the scan chains and the spare cells |
| `khojak_pcg_slow.spef`, `khojak_pcg_fast.spef` | extracted wires |
| `khojak_pcg_slow.sdc`, `khojak_pcg_fast.sdc` | functional constraints, the port budgets as plain port delays relative to `clk` |
| `khojak_pcg_shift_slow.sdc`, `khojak_pcg_shift_fast.sdc` | scan-shift constraints: 100 MHz, `scan_en` held at 1, every port at its 3 ns budget |
| `khojak_pcg_spares.tsv` | spare table: cell, master, origin in um, orientation, cluster, dont_touch, and whether a metal-only change used it |
| `power/1175/`, `power/1250/` | power of the three load cases with their activity at each speed grade's clock (`make views-power`); release 2.1's views keep one `power/` at 1.175 GHz |

## Using the repository

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, KLayout,
Python 3 with pytest and numpy, and the machine's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps they run.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, unit benches, the lanes, four-state, landmark-pass and assertion runs, the sign-off command on the RTL (lock, design, bench, coverage, mutants) and on release 2.1's patched copy (lock, design, bench), the flow at full size to the GDS and the views with its slack, router DRC, floorplan and spare checks, scan, equivalence, view read-back and measurement checks, then release 2.1's metal-only change with its router DRC, slack, frozen figures and goals, equivalence and its negative test, floorplan check, scan and bad mappings |
| `make signoff` | the whole sign-off from the checkout: the flow to the views, the `signoff` command on every group, and every project check, power included |
| `make synth` ... `make gds` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds`), each rebuilt only when its inputs change |
| `make views`, `make views-power`, `make check-views` | the hand-off views, their power, and their read-back against flat timing |
| `make measure` | insertion delay with the mean clock arrival at the port registers, SLVT share, clock gating and the power of the three load cases at both speed grades on the final layout |
| `make measure-power GRADE=1175` or `GRADE=1250` | the power of the three load cases at one grade's clock (default 1250, the grade the flow closes at), in `power/GRADE/` of the measurement folder |
| `make check-floorplan`, `make check-floorplan-fails` | the floorplan, scan and spare targets on the placed design (`CHECK_DEF=` for another layout), and the same check on the final layout without one spare cluster, which must fail |
| `make pictures` | the layout pictures and the congestion map in `runs/` |
| `make metal-signoff` | release 2.1's whole sign-off: release 2.0 rebuilt and checked against its final DEF, the metal-only change to its views, the `signoff` command on `signoff/khojak_pcg_metal.toml`, and every project check on the changed layout |
| `make metal-layout`, `metal-final`, `metal-gds`, `metal-views` | the stages of the metal-only change: the mapping and routing, the final report, the GDS, the views |
| `make metal-equivalence`, `metal-equivalence-stale`, `metal-mapping-fails`, `metal-check-floorplan`, `metal-check-floorplan-fails`, `metal-compare-abstract`, `metal-changed-paths`, `metal-pictures` | equivalence with the patched RTL and its negative test, the mapping script on two bad mappings, the floorplan check with the used spares and on a copy with a partly connected spare gate, the abstract against release 2.0's, the slack through the changed nets, and `runs/metal_eco.png` |
| `make eco-signoff` and the other `eco-` targets | a functional ECO on the final database, with `ECO_REGISTERS` and `ECO_CONFIG` for a change that needs new cells (release 1.1 was built so); `eco-tree` and `eco-synth` also serve release 2.1 |
| `tb/run_bench.sh` | the top-level bench on the RTL, all runs |
| `python3 tests/gen_cases.py` | regenerates the case files from the reference model |

`build/` holds everything that is built; it may be a link to a cache folder.
