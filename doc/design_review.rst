Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it (ordinary operation, limits, errors and
mode changes, and the budgets). A second reading of the plan added the cases
S1 to S5. Every finding below was shown with a failing case, and the plan in
the specification carries each fix. A finding is closed when the test or run
named for it exists and passes. The last column says where that stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A window of 1 camera, 1 landmark and 1 observation, or the drain after
       the last gather: the inverse of landmark j issues a fixed number of
       slots after its gather and reads t_j about 20 cycles too early.
     - high
     - A ready bit for each landmark in flight; the inverse and the scatter
       wait on it.
     - Bench runs ``pipeline_edges`` (1x1x1, three landmarks of two
       observations, a full window of single-observation landmarks) and an
       assertion in the sequencer that nothing issues on a clear ready bit. A
       run at ``LANES`` 2.
     - closed: ``pipeline_edges`` passes at LANES 6 and 2, and the assertion never fires
   * - R2
     - With one vector adder the scatter takes 6 cycles an observation and an
       iteration about 10,200 cycles.
     - high
     - Two adders of its own in the vector unit at every lane count (the
       plan's ceil(LANES/3) is two at six lanes, and one more at two or three
       lanes costs little); a tree that never drains between steps.
     - Workload ``FIGURE iteration_cycles``; bench run ``alternating`` (2 and 32
       observations a landmark); an assertion that no adder is claimed twice
       in a cycle.
     - closed: 7,470 cycles against 8,000 (``uneven_full``; 7,396 on ``workload_full``); ``alternating`` passes
   * - R3
     - Whole-row trees leave lanes idle unless ``LANES`` divides 6, and 7 or 8
       lanes can't meet the budget at all.
     - high
     - The row buffer packs products across cycle boundaries. ``LANES`` is
       legal from 2 to 6.
     - Lane-array unit test at 2 to 6 lanes (cycles per job); workload
       iteration cycles at the chosen ``LANES`` and at 2.
     - closed: the unit bench sustains 6/LANES cycles a job at 2 to 6 lanes; 21,257 cycles at LANES 2
   * - R4
     - Nine products on six lanes take two cycles, so the inverse costs 512
       cycles an iteration instead of 384.
     - medium
     - Two landmarks' inverses pack into three ROW3 jobs.
     - Cycles per step from the workload run: a probe bound into the
       sequencer counts the landmark pass and its inverse jobs on every
       full window (``tests/pass_cycles/run.sh``). A pass with unpacked
       inverses can't finish under 6,656 cycles.
     - closed: 384 inverse jobs a pass; the longest pass takes 6,608 cycles
       (6,534 on ``workload_full``) against 6,655; lowered limits fail
   * - R5
     - Eight macros and four channels in one north row need 326 um of a core
       about 340 um wide.
     - high
     - CB0 stands over CB1 with CB2 beside them; the row needs about 293 um.
     - The floorplan script at the chosen outline and at the ``LANES`` 2
       outline, with check_placement and the CI floorplan check.
     - closed: the floorplan check passes at the LANES 6 outline (342.3 by
       228.4 um) and at the LANES 2 outline (338.9 by 226.0 um)
   * - R6
     - A 62% outline sized from synthesis ends near 66% after scan, hold
       buffers, tree and repair.
     - high
     - Outline from the synthesized area times 1.25 plus the macros; macro
       clock pins tapped early and delay cells allowed for hold.
     - Utilization at synthesis, after placement (CI script) and after
       routing; hold buffer count after the clock tree.
     - closed: 61.6% routed, with the outline sized from the measured
       growth of 1.27 (62.3% on the first routed design, sized at 1.25);
       2,059 hold buffers after the clock tree
   * - R7
     - An observation's column straddles two macros of a triad, and two of the
       straddling reads cross channels.
     - medium
     - A field register beside each macro, loaded only after a read, and the
       triad merge in the band below.
     - Coupling read paths in the placed timing report; congestion map at
       global route.
     - closed: on the routed design of the first full pass at SS, macro to field register +294.6 ps,
       field register to the triad merge +144.9 ps, into the macros +111.8 ps;
       at global route 0.4% of the die is above capacity and detailed
       routing ends with no violation
   * - R8
     - With ``res_ready`` held low the output group's gate is off, so a reset
       gives those flops no edge and a stale beat leaves afterwards.
     - high
     - The reset is ORed into every clock gate's enable.
     - Bench run ``reset_output`` (reset under held back-pressure), run
       ``reset_solve`` (configuration beat in the first cycle after reset);
       gate-level runs from random starts.
     - closed: the RTL runs pass, and every run passes on the synthesized
       and final netlists from three random starts and from all ones
       (sign-off gatesim)
   * - R9
     - b = 0 gives 0/0 in alpha; a flushed b or tol = 0 reach 0/0 later.
     - high
     - Stop when delta <= threshold, tested on delta_0 before the first alpha
       and on each delta' before beta; a cap of 0 returns x = 0.
     - Bench run ``stop_rules`` (b = 0, b x 2^-70, tol = 0 with cap 50, cap 0,
       cap 1); the reference model's self-test.
     - closed: every case passes with its expected status
   * - R9b
     - Found while generating the R9 cases: with tol = 0 and cap 50 on a
       window at unit scale, the residual falls about tenfold an iteration,
       and in iteration 44 every product of p . q flushes, so the solve ends
       with ``ZERO_CURVATURE`` after 43 iterations although it has converged
       as far as binary32 allows.
     - medium
     - The outcome stands and is specified. A flushed p . q and the zero of a
       singular system are the same +0, so the block can't tell them apart, and
       a zero threshold asks for no stop before the cap. The solution is x of
       the last completed update. From release 2.1 a zero p . q after at
       least one completed iteration returns ``PRECISION_LIMIT``, which the
       state-update engine can take as converged, and ``ZERO_CURVATURE`` is
       left for a zero p . q in the first iteration.
     - Cases ``tol_zero_unit_scale`` and ``tol_flushed_small`` (tol = 2^-64,
       whose square flushes) in bench run ``stop_rules``, bit-exact with the
       model. With the delta floor of R9c, the first ends at the floor after
       36 iterations with x unchanged since iteration 23. The second holds
       three_landmarks, which ends at the floor after 31 iterations, and a
       decoupled window whose p . q flushes after one iteration with delta'
       still at 2^-95, so ``PRECISION_LIMIT`` from a flushed p . q stays
       tested.
     - closed: both cases pass, and an expected ``CONVERGED`` fails in the
       generator and in the bench
   * - R9c
     - Found after release 3.1: with tol = 0, a window of one camera, two
       landmarks and three observations at unit scale (condition number 3.8)
       holds its converged x from iteration 7, but delta' then falls to
       1.3e-37, where products of the dot products flush, and grows again
       until it overflows. The solve ends with ``NOT_FINITE`` after 164
       iterations and x near 1e19. Windows drawn at unit damping often end
       the same way.
     - high
     - A delta' below 2^-100 that passes the threshold test ends the solve
       with ``PRECISION_LIMIT``, before the cap test. The compare sits beside
       the threshold compare, so no cycle count changes, and a threshold at
       or above 2^-100 decides as before.
     - Cases ``tol_zero_floor`` (that window), ``tol_zero_drawn`` (four drawn
       windows) and ``delta_floor`` (delta' exactly 2^-100 goes on, below it
       stops) through ``tests/run_bench_cases.sh`` in CI; each fails on the
       RTL without the floor, and the generator checks that the model without
       it ends ``NOT_FINITE``. The model's tests of the floor's order.
     - closed: the three cases pass on the RTL. They run on the RTL only,
       because sign-off's netlist runs take the bench's own scenarios
   * - R10
     - A reset in the middle of a packet leaves both neighbours mid-packet.
     - medium
     - The reset aborts both streams; the neighbours' rules are in
       the interface document; the load port checks each packet's type and length.
     - Bench runs ``reset_load`` (reset at beat 1,000 of the coupling packet)
       and ``reset_output`` (after 10 solution beats), each followed by a
       transfer in the first cycle after reset.
     - closed
   * - R11
     - A beat transfers on the first edge of a reset.
     - high
     - The first reset stage sits beside the load pins; transfers on the first
       two edges belong to the aborted window.
     - Bench run ``reset_load`` with both handshakes high at the reset, beat
       counts on both sides.
     - closed: two beats on e0 and e1, the first new beat on f2
   * - R12
     - Nothing checks the observation list: a missing final flag hangs the
       solve, one flag too many wraps, a camera index of 20 with 16 cameras
       reads a stale p.
     - medium
     - The load port checks entry count, flag count, the final flag and the
       camera index range.
     - Bench run ``bad_packets``; the load port's unit test.
     - closed
   * - R13
     - Pipeline registers without an enable stay on ungated branches, about a
       quarter of all flops.
     - medium
     - A valid bit through every stage as its enable; field registers load only
       after a read.
     - The gating-share script on the netlist; the idle window of the power
       script.
     - closed: 97.4% of flops behind gates; idle power 9.1% and loading
       power 29.4% of full load, after the write bus was isolated by memory
       group
   * - R14
     - With a four-stage adder or a radix-2 divider the step size takes 44 or
       52 cycles against 40.
     - medium
     - Three-stage adder, radix-4 divider, split 18 + 1 + 16 + 3.
     - fp32_add and fp32_div synthesized alone at SS and 851 ps; the 40-cycle
       bound checked in simulation.
     - closed: both units meet about 700 ps a stage synthesized alone, and
       every instance meets 851 ps at SS in the routed design; neither was
       placed alone
   * - R15
     - The kit's macro models are an empty stub or OR writes into the old word,
       so every rewrite reads wrong data.
     - medium
     - Our own behavioural models with the kit's pins.
     - Bench run ``two_windows`` (two windows in a row on the same block).
     - closed
   * - S1
     - An indefinite M^-1 gives delta_0 = -1, and -1 <= -1e-6 reports
       convergence with x = 0.
     - high
     - A negative delta or p . q ends the solve with ``BREAKDOWN``, tested
       before the convergence test; in the specification and the model.
     - Case ``negative_delta`` in bench run ``stop_rules``; the model's
       self-test.
     - closed
   * - S2
     - Beats accepted after the first reset edge are erased, so a neighbour
       that restarts early loses its configuration beat.
     - high
     - The reset depth is stated: ``ld_ready`` and ``res_valid`` are low from
       edge e1, the logic is cleared from e2, and transfers on e0 and e1
       belong to the aborted window.
     - Bench run ``reset_load`` (``ld_ready`` timing around the reset); the
       load port's unit test.
     - closed
   * - S3
     - A reset between the solution and the status packet leaves a complete
       solution without a status, which the neighbour pairs with the next
       window.
     - medium
     - The state-update engine discards everything since the last accepted
       status packet.
     - Bench run ``reset_output`` (reset while the status beat is held back).
     - closed
   * - S4
     - With the plan's fallback to a four-stage adder and two partial sums,
       p . q delivers one camera row a cycle at six lanes but two partial sums
       absorb one row every two cycles, so the step size arrives about 70
       cycles after the last product against 40.
     - medium
     - The adder keeps three stages, so the fallback is not used. The
       specification states that a four-stage adder would also need p . q
       issued at one row every two cycles.
     - ``fp32_add`` synthesized alone at three stages (R14); the assertion of
       at most 27 cycles from the last dot row to the step register in the dot
       and divide unit, active in every bench run.
     - closed: the fallback is not built; the assertion holds in every run
       and fails in ``two_windows`` with its bound lowered to 5 cycles
   * - S5
     - A full window of 224 one-observation landmarks and 32 of 25: with fixed
       lags, each short landmark could wait for its t_j, adding about 1,680
       cycles to an iteration.
     - medium
     - None needed: the ready bits and the landmark pipeline keep the short
       landmarks issuing.
     - Case ``uneven_full`` in the workload run, which reports the longer of
       its two windows as ``FIGURE iteration_cycles``.
     - closed: 7,470 cycles against 8,000 at LANES 6

A reading of the 1.25 GHz plan, which closes one layout at 800 ps and signs it
off at both grades, found the cases G1 to G5 below. The specification, section
"Speed grades", carries the fixes that concern the design. The cases stay open
until the runs named for them have passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - One more multiplier stage in each lane, about 56 flops a lane and 336
       at six lanes. That is 122 um2 of scan flops, or about 158 um2 after the
       routed growth of 1.29. The kept core of 79,160 um2 allows 49,079 um2 at
       62%, release 2.0 already uses 48,965 um2, and utilization would reach
       about 62.06%.
     - high
     - No stage is added. Speed comes from threshold voltage, placement,
       sizing with area recovered on paths that have slack, and restaging
       inside the existing stages. A trial at 800 ps through the clock tree
       on the kept outline decides. If it does not fit, the 1.25 GHz grade
       takes the outline that 62% gives (a die of at most 86,000 um2) and is
       signed off on its own.
     - Utilization and placed slack of the trial (run record "Speed grade
       trial"). The floorplan check at 62% and the comparison of the
       abstract with release 2.0's, on the final layout.
     - closed: the trial held after its fixes (61.9% behind the tree, placed -23.9 ps, run record Speed grade trial); the final layout is at 61.8% and its abstract has 0 differences from release 2.0's
   * - G2
     - The plan changes an RTL that the sign-off locks, and its function
       lacks release 2.1's change, which lived only in that release's patch.
       A layout from ``rtl/`` ends ``tol_zero_unit_scale`` with code 4 after
       43 iterations, and release 2.1's bench fails it. Retiming in synthesis
       would remove the register points that equivalence matches.
     - high
     - The RTL leaves the lock and release 2.1's bench enters it. Release
       2.1's change is folded into the RTL, the model and the cases before
       anything else. Restaging is written in the RTL.
     - The lock check and the locked bench on the folded RTL. Equivalence of
       the final netlist with the RTL.
     - closed: the change is folded, the locked bench passes on ``rtl/`` at both grades and the lock check passes; the final netlist is equivalent to the RTL (4,750 points); no restaging was needed
   * - G3
     - One layout at 800 ps replaces release 2.0's at the head. The head's
       flow rebuilt release 2.0 and compared its final DEF by SHA-256 before
       release 2.1's metal-only steps, which CI ran, so both releases would
       break. The new clock tree also moves the mean clock arrival at the port
       registers, to which the chip balances the neighbours.
     - high
     - Releases 2.0 and 2.1 are built from their own commits. The metal-only
       steps leave the head's CI, and the scripts that map a change onto the
       spares stay. The mean arrival should stay within 10 ps of release
       2.0's, and the integration notes give it for both grades.
     - ``make signoff`` on the head builds release 3.0. The commands in the
       README, section "Releases", rebuild 2.0 and 2.1. The insertion script
       reports the mean arrival.
     - closed: release 2.0 and 2.1 build from d62f8c4 and 858c052 and the head's CI runs no metal-only step; the mean arrival is 294.7 ps at SS and 183.9 ps at FF (sign-off), 8.2 and 5.9 ps before release 2.0's, and the insertion script reports it
   * - G4
     - The flow times ``scan_en`` at the functional clock. Its tree had
       -17.1 ps of placed slack at 851 ps and would have about -68 ps at
       800 ps, against a placement aim of -40 ps. Repair would spend scarce
       area on a path that no sign-off mode times.
     - medium
     - The flow times ``scan_en`` for setup against the shift budget, and its
       constraints say why. Hold repair still sees it.
     - Placed slack within 40 ps at 800 ps, with ``scan_en`` no longer the
       worst path. The shift-mode sign-off of ``scan_en``.
     - open: the shift mode's sign-off times ``scan_en`` in both configurations
       (setup +5.56 ns at SS on a path from ``scan_en``, +6.29 ns at FF, and
       every shift hold path at least +6.5 ps at FF); the placed slack of the
       current layout is -82.25 ps on an x-multiplier path, outside 40 ps,
       with ``scan_en`` off the list
   * - G5
     - The 1.25 GHz configuration's bench, power and IR drop run at 851 ps,
       because the design file gives ``clk`` 0.851 ns. The power check takes
       the workload only at the constraints' period within 1%, so at 800 ps,
       6.4% away, power and IR fail. Power windows given in ns would also
       cover other cycles.
     - medium
     - Each configuration has its own design file with its grade's clock.
       Power of the three load cases is delivered for each grade.
     - The power and IR checks of both configurations. The power script's
       three windows at each grade.
     - closed: both configurations pass power and IR at their own clocks (130.8 mW and 1.20% at 800 ps, 125.4 mW and 1.14% at 851 ps); the windows hold the same 66,876, 3,046 and 2,000 cycles at both grades

A reading of the plan for gated memory clocks, which gates each SRAM's clock
in its wrapper on a new layout that keeps release 3.0's abstract, found the
cases P1 and P2 below. The specification, sections "Memories" and "Clocking,
reset, gating and scan", carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - The register gates' ``ICGx1`` cannot drive a macro clock pin of
       25 fF. It takes 181 to 191 ps at SS with a 357 to 378 ps edge, which
       fails the sign-off's 60 ps clock-pin slew at TT on all 18 macros and
       the cell's own 320 ps transition limit. Keeping a macro's arrival
       behind such a gate would put it near 430 ps, over the 380 ps cap, and
       the gate's enable setup, counted against a clock 186 ps earlier,
       would turn the +111.8 ps of ``ce_in`` slack on ``u_coupling_0`` into
       about -95 ps.
     - high
     - Each memory gate sits one stage up the macro's clock chain, beside
       the clock pin, and drives one strong buffer at the pin. The chain's
       aim includes the gate and its buffer at SS, so the macro pin keeps
       its lead on the registers. The enable would come a cycle early from a
       register if it missed its setup.
     - The sign-off's clock and electrical checks on the 18 macro pins;
       ``make memory-clocks`` in CI (TT clock slew, arrival and lead at SS
       and FF, enable setup, input hold) and its negative run without the
       buffer; the insertion script with the macros behind their gates; the
       worst enable setup at placement and at sign-off at both grades.
     - closed: each gate sits beside its pin and drives one BUFx12f; the 18 pins' clock slew at TT is 16.9 to 18.4 ps (``make memory-clocks``, in CI with its negative run), insertion 246.7 to 316.8 ps at SS (332.6 ps derated) with the memories behind their gates, worst memory input hold at FF +18.9 ps against release 3.0's +20.8 ps; the worst enable setup is +85.9 ps placed with ideal clocks and +85.2 ps on the final wires at 800 ps (+136.2 ps at 851 ps), so no early enable was needed; both configurations pass the sign-off's clock, electrical and slack checks (run record Release 3.1)
   * - P2
     - A rebuilt layout cannot keep release 3.0's hand-off SDC. Its port
       delays include the reference register's clock arrival (630.681 ps =
       340 + 290.681 ps for the load input at SS), and the last rebuild
       moved the mean port arrival by 8.2 ps at SS and 5.9 ps at FF. The
       plan claimed the same SDC with no bound or check.
     - medium
     - The abstract, ports and budgets stay. The mean clock arrival at the
       port registers stays within 10 ps of release 3.0's (294.7 ps at SS,
       183.9 ps at FF), and the integration notes publish the new arrival
       and port delays.
     - The sign-off's mean arrival and the insertion script against release
       3.0's; the abstract against release 2.0's reference; the view
       read-back.
     - closed: the mean arrival is 298.9 ps at SS and 184.8 ps at FF by the sign-off, 4.2 and 0.9 ps after release 3.0's (the insertion script reads +2.9 and -1.8 ps against its own reading of release 3.0); the abstract has 0 differences from release 2.0's reference; the views read back within 1.40 ps on every arc class; the integration notes give the new arrival and port delays
