Delta floor and the threshold
=============================

Release 3.2's documents said that ``PRECISION_LIMIT`` from the delta floor
ends a solve that has converged as far as binary32 allows. That holds for
tol = 0 at unit scale, where the release's cases were drawn, but not for a
window whose threshold (tol x tol) x delta_0 is a normal number below 2^-100.
The floor is an absolute level and the threshold scales with delta_0, so in a
window whose threshold lies below 2^-100 the first delta' below 2^-100 ends
the solve. The threshold test comes before the floor test, so the solve ends
with ``CONVERGED`` if that delta' lies at or below the threshold, and
otherwise with ``PRECISION_LIMIT`` before the threshold, even where binary32
could reach it. The stop rule stays as it is. The specification (section
"Stop rule"), the interface document (section "Status codes"), the
integration notes (section "Release 3.2") and the README state it as a limit
of the block, with the bound delta_0 >= 2^-100 / (tol x tol) for a window
that needs its tolerance.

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

Windows that converge below the floor
-------------------------------------

This record's first text, and the documents with it, said that every window
whose threshold lies below 2^-100 ends at the floor. That passes over the
order of the tests: test 3 (``CONVERGED``) comes before test 4 (the floor),
so a first delta' below 2^-100 that is also at or below the threshold ends
the solve with ``CONVERGED``. The documents now state the test order's
outcome. Six windows of one camera and one landmark with a zero coupling
block, C_0^-1 and M_0^-1 the identity, were run in the model with a scratch
script:

- A: B_0 = diag(1, 2, 4, 1, 1, 1), b_0 = (2^-39, 2^-39, 2^-51, 0, 0, 0),
  tol = 1e-6, cap 65,535 (the window above with b_0 doubled).
- B: B_0 = diag(1, 2, 1, 1, 1, 1), b_0 = (1, 2^-50, 0, 0, 0, 0), tol = 0,
  cap 10.
- C: B with the second entry of b_0 one ulp less (0x267FFFFF).
- D and E: B and C with tol = 2^-55 (0x24000000), a normal threshold of
  2^-110.
- F: B_0 the identity, b_0 = (1e-10, 1e-10, 0, 0, 0, 0), tol = 0, cap 10.

======  ========  ===============  ==  ==========
Window  delta_0   Status           n   Last delta
======  ========  ===============  ==  ==========
A       19000000  CONVERGED        3   0
B       3F800000  CONVERGED        2   0
C       3F800000  PRECISION_LIMIT  1   0D7FFFFE
D       3F800000  CONVERGED        2   0
E       3F800000  PRECISION_LIMIT  1   0D7FFFFE
F       1EBCE509  CONVERGED        1   0
======  ========  ===============  ==  ==========

In A, delta' of iteration 2 is 0x0E0FFFE2 (1.8e-30), above the floor, and
iteration 3 returns the binary32 solution x_0 = (2C000000, 2B7FFFFF,
25000000). In B and D, delta' of iteration 1 is exactly 2^-100 (0D800000),
which is not below the floor; in C and E it is 0D7FFFFE, below it. The
delta' of an iteration before the last was read from a run of the same window
with the cap set to that iteration. These windows ran in the model only, not
on the RTL.

Not checked
-----------

- The probe scripts (the model runs, the case writer's call and the draw)
  were scratch scripts and are not part of the project.
- The drawn windows ran in the model only. The RTL ran the one window and its
  unit-scale copy, and no netlist ran either.
