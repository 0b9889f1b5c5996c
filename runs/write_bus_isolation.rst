Write bus isolation
===================

The power windows of the first full pass (``make measure-power`` on the layout
of commit 57a6429) met the idle target but missed the loading one::

    full     28.908 mW standard cells (sequential 11.244, combinational 12.444, clock 5.220 mW)
    loading  14.126 mW standard cells (sequential 2.473, combinational 9.044, clock 2.609 mW)
    idle      2.726 mW standard cells (sequential 0.609, combinational 0.150, clock 1.967 mW)
    FAIL power-windows: idle 9.4% (limit 15%) and loading 48.9% (limit 40%) of the full-load 28.908 mW

Most of the loading power was combinational, and the per-net report put about
half of it (7.1 mW) in the buffer trees of the write bus. The bus had one
256-bit data register at its last stage, and that register drove the data
inputs of all 18 macros across the die. Every beat of the coupling packet,
which is most of a window, toggled the trees towards the landmark, camera,
vector and list memories too, although only the three coupling triads take it.

Fix
---

Commit 6e78f2a isolates the bus by memory group. The first bus stage keeps
coupling beats and the other packets on two registers, each behind its own
clock gate, and the last stage has one gated data register for each group:
the three coupling triads, the landmark inverses (192 bits), the camera
blocks, the vectors (192 bits) and the list (32 bits). A beat now moves only
the wires towards the memories it fills. The bench, the LANES 2 run, the port
unit bench and the four-state check all passed on the changed RTL.

Results
-------

Both layouts were built from a clean build folder with ``make views`` at 8
threads, and the power windows were measured on each (typical corner,
extracted wires of the slow view, activity from the workload run on the final
netlist, every driven net annotated).

================================  ============================  ============================
Figure                            57a6429 (one data register)   6e78f2a (isolated)
================================  ============================  ============================
power, full load                  28.908 mW                     29.121 mW
power, loading                    14.126 mW (48.9%)             8.562 mW (29.4%)
power, idle                       2.726 mW (9.4%)               2.656 mW (9.1%)
synthesized cells (sign-off)      70,141                        71,902
flops (all on scan chains)        14,671                        16,111
flops behind clock gates          97.1%                         97.4%
core                              342.3 x 228.4 um              344.5 x 229.8 um
setup after placement             -209.5 ps                     -74.0 ps (TNS -0.59 ns)
setup at the tree, before/after   -245.3 ps, +16.5 ps           -128.6 ps, +4.1 ps
hold buffers at the tree          1,533                         2,059
clock buffers                     1,076                         1,069
global route overflow             294 tracks                    391 tracks on 385 edges
(over the adjusted capacity)
router DRC                        0                             0
setup and hold after the ECO      +12.3 ps, +8.8 ps             +14.2 ps, +7.7 ps
cells (no fill)                   96,119                        97,974
standard-cell area with taps      12,736 um2                    13,374 um2
routed utilization                61.5%                         61.6%
insertion delay at SS             266 to 341 ps                 271.4 to 358.1 ps
SLVT share of logic cells         10.2%                         9.2%
================================  ============================  ============================

The 1,440 new flops cost about 2% of cells and, because each group register
sits beside its macros, some 500 more hold buffers on the macro data inputs,
which need 50 ps of hold. Full-load power rose by 0.2 mW. All global-route
overflow is again against the adjusted capacity, with free tracks on every
edge, and detailed routing reached zero violations.

Insertion delay at SS with the constraints' late derates reaches 376.0 ps at
the worst flop, against the 380 ps limit, so the tree has little room left.

Sign-off
--------

``signoff run signoff/khojak_pcg.toml --record -j 8`` on this layout took 44
minutes and ended with ``SIGNOFF PASS khojak_pcg: 28 passed``, in both modes at
SS, TT and FF. Key lines of its report::

    slack | setup/func/SS  | 0.018672 ns, u_vector_unit.u_x_mul.partial_0[6] to u_vector_unit.u_x_mul.product[25]
    slack | hold/func/FF   | 0.006531 ns, u_load_port.bus_other_data[221] to u_load_port.bus_coupling_data[228] (scan input)
    slack | setup/shift/SS | 6.6058 ns, ld_valid to u_load_port.u_gate_input.u_icg/ENA
    ir    | drop/VDD       | 1.249 % (at most 3), 8.74 mV
    ir    | drop/VSS       | 1.3164 % (at most 3), 9.21 mV
    clocks | port_skew/func/SS/clk | 0.015223 ns (at most 0.04255), 0 of 558 port registers over
    power | total          | 124.3 mW on the run test=workload, mode func, corner TT
    routing | opens        | 0 of 96351 signal nets open
    mutants | all          | 28 of 30 caught (4 others proved equivalent)
    mutants | control      | 18 of 20 caught (2 others proved equivalent)
    drc   | deck           | ran 258 rules on 168 of the die's 840 windows
    figures: synth_cells=72031 core_area_um2=79148 cell_area_um2=13129 power_mw=124.34
             bench_iteration_cycles=7470 iteration_cycle_margin=530

As before, figures that include the memories rest on their typical-only views
and stated power, so they are estimates. The DRC deck ran on a sample of 168
windows, and 90,963 markers in 14 rules that stock blocks also break were not
judged. LVS traced the GDS's metal to the cells' pins, because the kit has no
LVS deck. The four mutant survivors are the same as in the first full pass
(see the run record Mutant survivors).

The project's own checks on this layout all passed: the floorplan check (ten
items, 61.6% utilization, 16 chains of 1,006 and 1,007 flops), the scan shift
through all 16 chains (with the swapped, cut and reordered copies failing),
the four-state reset check, the equivalence of the final netlist with the RTL
(4,747 points), and the insertion-delay, SLVT, clock-gating and power scripts
above. With the RTL change above, the RTL is frozen at commit 6e78f2a.

``make signoff`` from a clean clone of commit 24a4cd7 then rebuilt the whole
layout, whose final DEF was byte-identical to this one, and ran the sign-off
command (``SIGNOFF PASS khojak_pcg: 28 passed``, with its figures equal to
``runs/signoff.csv``) and every project check, the power windows included. All
passed, in 78 minutes at 8 threads.
