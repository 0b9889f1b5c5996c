Release 3.2
===========

Release 3.2 mends the stop rule, so that a solve with a zero or flushed
threshold keeps the x it has converged to, and times ``scan_en`` in the
sign-off's shift mode. The RTL change needs a new layout, which was built from
scratch by the flow with release 3.1's settings, and both configurations were
signed off on it. This record covers the fault and its fix, the new cases, the
shift-mode constraints and the layout.

The stop rule
-------------

With tol = 0 the threshold is zero, so only a delta' or p . q that flushes to
exactly zero ended the solve at the bottom of binary32's range. A window of one
camera, two landmarks and three observations at unit scale (condition number
of M^-1 S about 3.8) showed that this does not happen. The model, run without
the new test, gives:

=========  ===========  =============
Iteration  delta'       x_0 of camera 0
=========  ===========  =============
1          3.13e-2      3d2a23f3
6          1.65e-17     3d0e076e
7          8.15e-20     3d0e076f
12         1.53e-33     3d0e076f
14         1.31e-37     3d0e076f
16         1.51e-36     3d0e076f
40         1.57e-24     3d0e076f
80         2.73e-4      3d01f064
160        9.65e+36     5c47438e
164        infinite     de34e335
=========  ===========  =============

Below about 1e-36 some products of r . z and p . q flush, the step sizes lose
their accuracy, and the recurrence grows again until delta' overflows. The RTL
ended the same window with ``NOT_FINITE`` after 164 iterations, bit for bit as
the model.

The fix adds a fourth delta test after the threshold test: a delta' below
2^-100 (exponent field below 27) ends the solve with ``PRECISION_LIMIT``, before
the cap test, and delta_0 is never held to it. In ``pcg_dot_divide`` it is an
8-bit compare beside the threshold compare, in the same cycle, so no cycle count
moves. A threshold at or above 2^-100 always decides first, so such windows end
as before. The window above now ends after 12 iterations with the x it holds
from iteration 7.

The floor was chosen from a draw in the model, made with a script kept outside
the project: 200 windows of 1 to 32 cameras, 1 to 40 landmarks and L to 3L
observations, H = J^T J plus unit damping, tol = 0. Without the floor 54 ended
``NOT_FINITE``, 59 ``PRECISION_LIMIT`` and 87 ``CONVERGED``. With the floor at
2^-90, 2^-100 or 2^-110 every window ended with the same x, within 4.4e-7 of
the double-precision solution, and with 2^-100 all 200 ended
``PRECISION_LIMIT``. With damping 2^-6, 67 of 100 ended ``NOT_FINITE`` without
the floor and all 100 ended ``PRECISION_LIMIT`` with it, within 1.2e-4 of the
double-precision solution.

Cases
-----

Three new cases run through ``tests/run_bench_cases.sh``, which adds a one-case
scenario to a copy of the locked bench: ``tol_zero_floor`` (the window above),
``tol_zero_drawn`` (four drawn windows that end ``NOT_FINITE`` without the
floor, which the generator checks) and ``delta_floor`` (delta' exactly 2^-100
after iteration 1 goes on, and ends one iteration later). On the RTL of release
3.1 all three fail::

    tol_zero_floor   FAIL  BENCH FAIL result beat 0 of tol_zero_floor window 0 differs in x[0](de34e335, expected 3d0e076f) ...
    tol_zero_drawn   FAIL  BENCH FAIL result beat 0 of tol_zero_drawn window 0 differs in x[0](dd4acde9, expected 3e823659) ...
    delta_floor      FAIL  BENCH FAIL result beat 0 of delta_floor window 0 differs in x[1](26000000, expected 26650d79) ...

and on the new RTL all three pass. Four cases of the locked bench's
``stop_rules`` run were regenerated so that each keeps its purpose under the
floor: ``beta_underflow`` (b = (2^16, 2^-48, 0, ...), so delta' = 2^-96 and beta
still flushes), ``tol_zero_cap50`` (b scaled by 2^48, so all 50 iterations stay
above the floor), ``tol_zero_unit_scale`` (now ends at the floor after 36
iterations, against 43 on a flushed p . q) and ``tol_flushed_small`` (a second,
decoupled window whose p . q flushes after one iteration with delta' = 2^-95, so
``PRECISION_LIMIT`` from p . q stays tested). No other case changed.

scan_en in the shift mode
-------------------------

Both sign-off modes held ``scan_en`` by case analysis (0 in function, 1 in
shift), and a constant port starts no path, so no sign-off run timed
``scan_en``. ``constraints/shift.sdc`` and the hand-off shift SDC now leave it
free. The shift mode then times its paths to every scan flop's SE pin, the
register gates' test enables and the memory gates' enables at 10 ns against the
3 ns budget, and each flop's D input as well as SI. The worst shift setup path
now starts at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_load_port.wr_camera_data[226]$_SDFF_PP0_
                          3.0000    3.3363 ^ input external delay
                                    4.6285   data arrival time
                                   10.1909   data required time
                                    5.5624   slack (MET)

That is +5.56 ns at SS and +6.29 ns at FF. Shift hold is at least +6.5 ps at FF
on every path, ``scan_en``'s included, and its worst path is the same load
input as in function.

The layout
----------

The flow ran from synthesis to the GDS at 8 threads on the new RTL, with
release 3.1's scripts and settings. The new netlist (72,770 cells, against
73,126) placed and routed differently, and three flow figures moved:

==================================  =================  =================
Figure                              release 3.1        release 3.2
==================================  =================  =================
placed setup slack, 800 ps, ideal   +2.8 ps            -82.25 ps
first global route overflow         39 tracks          76 tracks
after the global-route repairs      27 tracks          48 tracks
final report setup, 800 ps          (met)              +16.1 ps
flops' clock arrival at SS          283.8 to 316.8 ps  304.8 to 331.0 ps
mean arrival at port registers, SS  298.9 ps           315.4 ps
port register skew                  8.2 ps             14.6 ps
utilization                         61.6%              61.8%
spare clusters                      72                 68
SLVT share of logic cells           8.4%               12.4%
==================================  =================  =================

The placed worst path is ``u_vector_unit.x_p[15]`` to
``u_vector_unit.u_x_mul.partial_2[16]``, a partial-product path of 24 cells of
which synthesis mapped 9 as high-threshold cells. Timing repair after the
clock tree swaps and sizes them, and the routed layout meets timing, so
``flow_setup_place`` is listed again rather than mended. The overflow stays on
horizontal edges in the band between the macro rows, and detailed routing ends
with no violation. The later clock tree moves the point to which the chip
balances the neighbours by +16.5 ps at SS; the integration notes give the new
figures, and the hand-off SDC follows the tree.

Sign-off
--------

Both configurations were run in full with ``--record`` on the final DEF
(SHA-256 f8fe6a0b...), side by side at 6 threads each (about 90 minutes)::

    SIGNOFF PASS khojak_pcg_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS khojak_pcg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ==================  ==================
Figure                                     release 3.1         release 3.2
=========================================  ==================  ==================
setup, func, SS, 800 ps                    +25.0 ps            +32.0 ps
setup, func, SS, 851 ps                    +76.0 ps            +83.0 ps
setup, shift, SS                           +6.61 ns            +5.56 ns (from ``scan_en``)
hold, FF, both modes                       +9.5 ps             +6.5 ps
mean port-register arrival, SS and FF      298.9 and 184.8 ps  315.5 and 199.6 ps
port register skew                         8.2 ps              11.6 ps
IR drop VDD and VSS, 800 ps                0.94% and 0.79%     0.91% and 0.86%
IR drop VDD and VSS, 851 ps                0.89% and 0.74%     0.85% and 0.81%
workload power, 800 and 851 ps             75.8 and 73.7 mW    76.4 and 74.2 mW
timed endpoints                            69,246              89,433
synthesized logic cells                    73,126              72,770
lines and branches covered                 100% and 100%       99.89% and 99.87%
mutants caught, all and control            28/30 and 18/20     28/30 and 18/20
=========================================  ==================  ==================

The timed endpoints rose because the shift mode now clocks the memories: their
gates' enables are no longer constant. The worst hold is an input register of
the load stream (``ld_data[215]``) in both modes. Coverage lost the adder's
underflow arm (``fp32_add.v`` line 268), which the stop-rule cases reached
only by running deep into the range where sums flush. The four mutant
survivors are release 3.1's.

Power at TT, from ``make views-power`` on the final DEF:

=============================  ==================  ==================
Window, 800 ps                 release 3.1         release 3.2
=============================  ==================  ==================
standard cells, full load      31.426 mW           32.088 mW
standard cells, loading        10.146 mW (32.3%)   9.887 mW (30.8%)
standard cells, idle           3.633 mW (11.6%)    3.474 mW (10.8%)
block, full load               40.297 mW           40.960 mW
block, loading                 16.411 mW           16.152 mW
block, idle                    5.953 mW            5.794 mW
=============================  ==================  ==================

=============================  ==================  ==================
Window, 851 ps                 release 3.1         release 3.2
=============================  ==================  ==================
standard cells, full load      29.549 mW           30.174 mW
standard cells, loading        9.548 mW (32.3%)    9.307 mW (30.8%)
standard cells, idle           3.425 mW (11.6%)    3.278 mW (10.9%)
block, full load               38.027 mW           38.652 mW
block, loading                 15.576 mW           15.335 mW
block, idle                    5.745 mW            5.598 mW
=============================  ==================  ==================

The power step of each grade first ran twice at once, because one make call
reached it from two targets that write the same folder, and one of the runs
found its full window's activity file empty. The step was then run again
alone at each grade, and the figures above are from those runs.

The memory clock edges equal the enabled cycles in every window at both grades,
with none at idle, as in release 3.1.

How it was run
--------------

The steps of ``make signoff`` were run as separate make calls on one build:
``make final`` and ``make views`` (flow inputs of 20c4d9c), the two full
sign-off runs with ``--record``, ``make check-floorplan``, ``make
equivalence-final``, ``make check-views``, ``make compare-abstract``, ``make
measure``, ``make views-power``, ``make check-floorplan-fails``, ``make
memory-clocks-fails``, ``make equivalence-mutant``, ``tools/scan_shift.sh``
and ``tools/four_state.sh``. Every one passed. The flow was then run again on
the release commit a0cf8f3, whose flow inputs differ only in comments of
``constraints/flow.sdc`` and ``constraints/scan_enable.sdc``. The clean
clone of CI built a0cf8f3 from synthesis to the GDS and gave the same final
DEF (SHA-256 f8fe6a0b...). In the checkout, synthesis, the floorplan and the
clock tree ran again on the changed comments and gave the same outputs, so no
later stage ran.

Full runs of both configurations without ``--record``, on the checkout's
build of a0cf8f3 and side by side at 7 threads each (about 90 minutes), then
compared the layout with the recorded figures::

    SIGNOFF PASS khojak_pcg_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS khojak_pcg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing 27 of 27 items in each.

CI on the clean clone (``.ci/run``, empty HOME) passed 39 of 40 steps in 49
minutes. ``check-views`` failed because that run's environment had been
stripped of ``PYTHON_EXE``, the machine's Python with the klayout module; the
same step passed in the clone with it set.

Not checked, or weak
--------------------

- The new cases run on the RTL only. Sign-off's netlist runs take the locked
  bench's own scenarios, which name their cases.
- The draw that chose the floor was made in the model by a script that is not
  part of the project, and the floor is a rule of thumb: with delta' at 2^-100
  the terms of r . z lie near 2^-108, so a term must fall some 2^18 below the
  mean before it flushes. A window whose terms spread wider could still lose
  accuracy above the floor.
- ``flow_setup_place`` (-82.25 ps) and ``flow_overflow_global_route`` (76
  tracks) are worse than in release 3.1 and were not worked on.
- The mean port-register arrival moved by +16.5 ps at SS against release 3.1,
  outside the 10 ps that release 3.1 held to release 3.0. The tree is built
  by the same script on a new placement, and why it came out later was not
  traced.
