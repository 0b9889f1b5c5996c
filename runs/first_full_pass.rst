First full pass
===============

The first full pass took the frozen RTL at ``LANES`` 6 from synthesis to GDS
with ``make gds`` (8 threads, about 6 minutes) and then ran the whole sign-off
command on the result. It took two layouts. The first, with the outline sized
at 1.25 times the synthesized cell area, routed clean and met timing, but its
routed utilization was 62.3%, over the 62% target. The cell area had grown by
1.27 from synthesis to routing (10,042 to 12,792 um2 with taps), so the
growth factor went to 1.30, and the second layout (commit 57a6429) is the one
that was signed off. Both runs repeat exactly: two runs of the second layout
in separate build folders gave identical netlists and DEFs at every stage.

Flow
----

Figures of the second layout, from the stage logs and reports (slacks at SS
with 5% OCV and 25 ps setup uncertainty unless said otherwise):

================================  ==========================  ==========================
Stage                             Growth 1.25 (first)         Growth 1.30 (signed off)
================================  ==========================  ==========================
core                              340.5 x 227.1 um            342.3 x 228.4 um
setup after placement             -34.2 ps                    -209.5 ps (TNS -22.3 ns)
setup before and after repair     not kept                    -245.3 ps, then +16.5 ps
at the clock tree
hold buffers at the clock tree    1,858                       1,533
global route overflow             1,771 tracks on 1,741       294 tracks on 290 edges
(over the adjusted capacity)      edges
router DRC                        0                           0
setup and hold after the ECO      +15.6 ps, +5.9 ps           +12.3 ps, +8.8 ps
cells (no fill)                   96,280                      96,119
routed utilization                62.3%                       61.5%
================================  ==========================  ==========================

Placement slack is taken with ideal clocks and before setup repair, which the
flow runs after the clock tree. In the second layout the worst placed path ran
through the lane tree's second-level adder, whose alignment and carry chain
share one stage. The repair after the tree closed it with 49,504 resizings
and 4,278 new buffers (4,454 buffers removed). Both layouts close after the
tree, so the placed figure stands in the pending list
with its reason and no RTL change followed.

All global-route overflow is against the capacity left after the 25% layer
adjustment, and every one of those edges still has free tracks. The tightest
spot is at (198, 142) um in the middle band, at 108% of what detailed routing
can fill, with 0.4% of the die above 100%. Detailed routing reached zero
violations in nine passes.

The clock tree has 1,076 buffers. Register clock latency at SS came out at
323.7 to 344.0 ps (mean 332.6 ps) after the tree, and the 18 SRAM clock pins
were moved to taps that reach them at 283 to 327 ps, ahead of the register
leaves. The ECO on the routed design found nothing to repair.

Coupling read paths (``scripts/coupling_paths.tcl`` on the final DEF at SS)::

    u_coupling_6.g_part_0.field_bits[110]$_SDFF_PP0_/D      1070.4  775.8  294.6 (MET)
    u_sequencer.u_operand_stage.data_a[73]$_SDFF_PP0_/D     1087.9  943.0  144.9 (MET)
    u_coupling_0.u_macro/ce_in (fakeram7_256x256)           1042.6  930.8  111.8 (MET)

The project's own checks on the final layout: the floorplan check passed all
ten items (utilization 61.5%, outline 1.499, pins, keep-outs, layers, 14,671
scan flops on 16 chains of 916 and 917, 97.1% of flops behind clock gates);
the scan shift passed all 16 chains and failed on the swapped, cut and
reordered copies; the final netlist is equivalent to the RTL (4,720 points),
and the mutant netlist was caught.

Sign-off
--------

``signoff run signoff/khojak_pcg.toml --record -j 8`` on the second layout
took 60 minutes and ended with ``SIGNOFF PASS khojak_pcg: 28 passed``, in both
modes at SS, TT and FF. Key lines of its report::

    slack | setup/func/SS  | 0.019985 ns, u_lane_array.u_tree.u_level1_2.smaller_significand[0] to ...leading_zeros[3]
    slack | hold/func/FF   | 0.008428 ns, u_result_port.res_data[186] to u_result_port.res_data[180] (scan input)
    slack | setup/shift/SS | 6.5839 ns, ld_data[3] to u_load_port.ld_ready
    ir    | drop/VDD       | 1.0911 % (at most 3), 7.64 mV at u_observation_list.u_macro
    ir    | drop/VSS       | 1.1177 % (at most 3), 7.82 mV at u_observation_list.u_macro
    power | total          | 124.5 mW on the run test=workload, mode func, corner TT
    clocks | port_skew/func/SS/clk | 0.016015 ns (at most 0.04255), 0 of 558 port registers over
    routing | opens        | 0 of 94525 signal nets open
    drc   | deck           | ran 258 rules on 168 of the die's 840 windows
    figures: synth_cells=70141 core_area_um2=78190 cell_area_um2=12491 power_mw=124.5
             bench_iteration_cycles=7470 iteration_cycle_margin=530

Figures that include the memories rest on their typical-only timing views and
on the macro power that the specification states, so they are estimates. The
DRC deck ran on a sample of 168 windows, and 89,003 markers in 15 rules that
stock blocks also break were not judged. The kit has no LVS deck, so LVS traced
the GDS's metal to the cells' pins. The mutant group passed its bars with four
survivors:

* ``fp32_div`` sticky bit stuck at 1 (``normalized & quotient[0]``). A quotient
  of two binary32 values is never an exact tie at 25 bits, so whenever the round
  bit is set the remainder is not zero and the sticky bit is 1 anyway. We take
  this mutant as equivalent; no test can tell it apart.
* ``pcg_load_port`` bit 7 of ``left_high`` stuck at 0 in the beat counter.
* ``pcg_dot_divide`` ``~sum_zero`` stuck at 1 in ``alpha_start``.
* ``pcg_landmark_buffer`` ``inverse_single`` stuck at 0.

The last three are open: each needs a better test or a shown reason why no
output can differ.
