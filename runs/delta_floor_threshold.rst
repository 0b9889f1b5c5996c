Delta floor and the threshold
=============================

Release 3.2's documents said that ``PRECISION_LIMIT`` from the delta floor
ends a solve that has converged as far as binary32 allows. That holds for
tol = 0 at unit scale, where the release's cases were drawn, but not for a
window whose threshold (tol x tol) x delta_0 is a normal number below 2^-100.
The floor is an absolute level and the threshold scales with delta_0, so such
a window stops at the floor before its threshold even where binary32 could
reach it. The stop rule stays as it is. The specification (section "Stop
rule"), the interface document (section "Status codes"), the integration
notes (section "Release 3.2") and the README now state it as a limit of the
block, with the bound delta_0 >= 2^-100 / (tol x tol) for a window that needs
its tolerance.

One window
----------

One camera sees one landmark through one observation whose coupling block is
zero, so S = B. B_0 = diag(1, 2, 4, 1, 1, 1), C_0^-1 and M_0^-1 are the
identity, b_0 = (2^-40, 2^-40, 2^-52, 0, 0, 0), the cap is 65,535 and tol is
1e-6 (0x358637BD). delta_0 is 0x18000000 (2^-79), so the threshold lies near
2^-119. The model was run as it stands and with its floor taken out
(``DELTA_FLOOR_EXPONENT`` set to 0 in a scratch script):

=====================  ===============  ==  ====================  ================================
Run                    Status           n   Last delta            x_0 (first three entries)
=====================  ===============  ==  ====================  ================================
with the floor         PRECISION_LIMIT  2   0x0D0FFFE2 (4.4e-31)  2B7FFFFA 2B000004 A4FFFFD0
without the floor      CONVERGED        3   0                     2B800000 2AFFFFFF 24800000
b_0 at unit scale      CONVERGED        3   0x264FFD30 (7.2e-16)  3F800000 3EFFFFFF 38800000
=====================  ===============  ==  ====================  ================================

The last row has b_0 = (1, 1, 2^-12, 0, 0, 0), whose x is the second row's
times 2^40. With the floor, delta over delta_0 at the stop is 2.7e-7 against
the 1e-12 that tol asks for, and the third entry of x has the wrong sign.

The first and third windows were written as scratch cases by the case
generator's own writer into a copy of the checkout and run through
``tests/run_bench_cases.sh`` on the RTL at 6 lanes, and on copies of the RTL
with ``LANES`` set to 2 and to 5. Every run gave ``BENCH PASS``, so the RTL
returns the model's beats bit for bit at each lane count. The scratch cases
were not added to ``tests/cases``.

Drawn windows
-------------

Twenty windows were drawn with the case generator's window function, seeds
1001 to 1020: 4 to 8 cameras, two landmarks per camera, L to 3L
observations, H = J^T J plus unit damping, b scaled by 2^-40 and tol = 1e-6.
The true delta over delta_0 was computed in double precision from each
window's data and the returned x.

=================================  ===============  =================
Figure over the 20 windows         With the floor   Without the floor
=================================  ===============  =================
Status                             PRECISION_LIMIT  CONVERGED
Iterations                         6 to 9           11 to 14
True delta over delta_0            6.7e-9 to        9.1e-14 to
                                   1.2e-7           1.2e-12
=================================  ===============  =================

Each window converges 3 to 6 iterations after the floor stops it.

Not checked
-----------

- The probe scripts (the model runs, the case writer's call and the draw)
  were scratch scripts and are not part of the project.
- The drawn windows ran in the model only. The RTL ran the one window and its
  unit-scale copy, and no netlist ran either.
