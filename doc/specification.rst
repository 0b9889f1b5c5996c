Khojak-PCG specification
========================

Khojak-PCG solves the reduced camera system of one bundle-adjustment window
with block-Jacobi preconditioned conjugate gradients (PCG) in IEEE binary32.
The mapping accelerator carries two of these blocks and gives them windows in
turn, so one block loads, solves and returns one window at a time. The block is
hardened as one flat level, ``khojak_pcg``, in ASAP7, and one layout serves two
speed grades, 1.175 GHz (851 ps) and 1.25 GHz (800 ps). Its only sizing
parameter is the lane count ``LANES``, legal from 2 to 6.

The conjugate-gradient iteration follows the algorithm in "More FLOPS or More
Precision? Accuracy Parameterizable Linear Equation Solvers for Model
Predictive Control", section 2.5, with a block-Jacobi preconditioner and with
the order of every operation fixed here, so that the hardware and the
reference model agree bit for bit. The ports and packets are in
the interface document.

Problem
-------

A window holds up to 32 cameras, 256 landmarks and 1,024 observations. We solve
S x = b with

    S = B - E C^-1 E^T

where B holds the 6x6 camera blocks B_i, C the 3x3 landmark blocks and E the
6x3 coupling block E_o of each observation o, which links camera cam(o) with
landmark lm(o). S is never formed. The linearization engine supplies C_j^-1
for every landmark, and M_i^-1, the inverse of B_i, as the block-Jacobi
preconditioner.

Arithmetic
----------

Every value is binary32. Every multiply, add and divide is rounded on its own
to nearest, ties to even. There are no fused operations.

* A subnormal operand counts as a zero of the same sign.
* The exact result is rounded to a 24-bit significand with an unbounded
  exponent. A rounded magnitude below 2^-126 gives a zero with the exact
  result's sign, and one of 2^128 or more gives an infinity of that sign.
* x + (-x) is +0, (+0) + (-0) is +0 and (-0) + (-0) is -0. A product or
  quotient takes the XOR of the operand signs, zeros and infinities included.
* A NaN operand and every invalid operation (inf - inf, 0 x inf, 0 / 0,
  inf / inf) give the quiet NaN 0x7FC00000.
* a - b is a + (-b), where -b flips the sign bit.

Note that -0 is an exact additive identity: x + (-0) = x for every x. The
order below uses it to start sums.

Reduction order
~~~~~~~~~~~~~~~

Two fixed trees are used. For six terms v0 to v5,

    sum6(v) = ((v0 + v1) + (v2 + v3)) + (v4 + v5)

and for three terms,

    sum3(v) = (v0 + v1) + v2

Each term is a rounded product. A dot product over all cameras first forms one
sum6 row for each camera, then accumulates the rows into four interleaved
partial sums and merges them:

    s_i   = sum6 over c of u_i[c] x v_i[c]
    P_m   = -0, then P_m = P_m + s_i for i = m, m+4, m+8, ... below C
    dot(u, v) = (P_0 + P_1) + (P_2 + P_3)

The interleave of four is a constant of the specification. None of this order
depends on ``LANES``, so every legal lane count returns the same bits.

A matrix row of a 6x6 block uses sum6 over its columns, and a row of a 3x3 block
sum3. The symmetric blocks are stored as upper triangles, and element (r, c)
with r > c is read as (c, r).

Iteration
~~~~~~~~~

Setup, before the first iteration:

    x_i = +0, r_i = b_i, z_i[r] = sum6 over c of M_i^-1[r][c] x r_i[c]
    delta_0 = dot(r, z), delta = delta_0

Iteration n (n = 1, 2, ...), with the steps in this order:

1. Direction: p_i = z_i if n = 1, else p_i[r] = z_i[r] + (beta x p_i[r]).
2. Camera product: q_i[r] = sum6 over c of B_i[r][c] x p_i[c].
3. Landmarks, j = 0 to L-1 in order. The gather accumulates, over the
   observations o of landmark j in list order,

       g_o[k] = sum6 over r of E_o[r][k] x p_cam(o)[r]
       t_j[k] = -0, then t_j[k] = t_j[k] + g_o[k]

   The inverse forms u_j[r] = sum3 over c of C_j^-1[r][c] x t_j[c]. The scatter
   then takes every observation o of landmark j in list order and updates

       w_o[r] = sum3 over k of E_o[r][k] x u_j[k]
       q_cam(o)[r] = q_cam(o)[r] - w_o[r]

   so the updates of one camera's q apply in observation-list order.
4. Curvature: pq = dot(p, q), tested as below, then alpha = delta / pq.
5. Update, for every camera:

       x_i[r] = x_i[r] + (alpha x p_i[r])
       r_i[r] = r_i[r] - (alpha x q_i[r])
       z_i[r] = sum6 over c of M_i^-1[r][c] x r_i[c]

   then delta' = dot(r, z), and the iteration count becomes n.
6. delta' is tested as below. If the solve goes on, beta = delta' / delta and
   delta = delta'.

Window checks
~~~~~~~~~~~~~

The load port checks every window as its packets pass (configuration ranges,
packet errors, the five data packets, the observation list's flags and camera
indices), and decides at the start packet. A window that fails any check is
not solved, and only a status packet with ``CONFIG_ERROR`` returns. From
release 1.1 that packet's check field carries one bit for each check that
failed, as the interface document states in section "Check field". The port
keeps the nine results in a register that the start packet loads, and the
sequencer copies it into the status beat, so the field costs no cycle. With
every other status code the field is zero, so solution beats, the solve and
every cycle figure are as in release 1.0.

Stop rule
~~~~~~~~~

The threshold is computed once, after delta_0 has passed tests 1 and 2:
threshold = (tol x tol) x delta_0. Each delta (delta_0, then every delta') is
tested in this order:

1. a NaN or infinity ends the solve with ``NOT_FINITE``;
2. a value below zero (sign set and magnitude not zero) ends it with
   ``BREAKDOWN``;
3. delta <= threshold ends it with ``CONVERGED``;
4. a delta' below 2^-100 (exponent field below 27) ends it with
   ``PRECISION_LIMIT``, which delta_0 is never held to;
5. n equal to the iteration cap ends it with ``ITERATION_CAP`` (n is 0 for
   delta_0).

pq is tested before the divide: a NaN or infinity gives ``NOT_FINITE``, a zero
of either sign ``ZERO_CURVATURE`` in iteration 1 and ``PRECISION_LIMIT`` in any
later iteration, and a value below zero ``BREAKDOWN``. An alpha or beta that is
a NaN or infinite gives ``NOT_FINITE``. The solution packet returns x as it
stands when the solve ends, and the status packet reports n, delta_0 and the
last delta computed.

Because delta_0 is tested before the first divide, b = 0 gives delta_0 = 0,
which is at or below the threshold, and the solve converges after zero
iterations with x = 0. A cap of 0 returns x = 0 unless delta_0 already
converged. Because 0 <= tol < 1, the threshold is finite and not above
delta_0. An indefinite M_i^-1, which rounding can produce for a nearly singular
camera block, shows as a negative delta and ends with ``BREAKDOWN`` rather than
as convergence.

The floor of test 4 decides only when the threshold lies below 2^-100, which
happens when tol = 0, when tol lies below 2^-63 (so that tol x tol flushes),
and when delta_0 lies below 2^-100 / (tol x tol), about 8e-19 at tol = 1e-6.
Far below the floor, near the bottom of the range, the products of r . z and
p . q flush, the step sizes lose their accuracy, and the recurrence can grow
again instead of falling, until a value overflows. With r . z at 2^-100 its
terms lie near 2^-108, so a product has to fall some 2^18 below the mean before
it flushes. The floor is an absolute level, while the threshold scales with
delta_0, so in a window whose threshold lies below 2^-100 the first delta'
below 2^-100 ends the solve, with ``CONVERGED`` only if it lies at or below the
threshold, and otherwise with ``PRECISION_LIMIT``, even where binary32 could
have gone on to the threshold.
When the floor ends the solve, x is that of the last completed update, and the
status carries that update's n and delta'. A window whose threshold lies at or
above 2^-100 is never stopped by the floor, because test 3 passes first.
Scaling b by 2^k scales x by 2^k and delta_0 and the threshold by 2^2k
exactly, as long as no value flushes or overflows, so a power-of-two scale on
b can lift a small window's threshold above the floor. If every product of
p . q flushes while delta' is still above the floor, p . q is the same +0 that
a singular system gives, and the block decides by the iteration count: after
at least one completed update the solve ends with ``PRECISION_LIMIT`` as well,
and in the first iteration with ``ZERO_CURVATURE`` and x = 0.

Two examples show both sides of the floor. A window of one camera, two
landmarks and three observations at unit scale, with tol = 0 and delta_0 =
0.446 (0x3EE4904D), reaches delta' = 1.5e-33 (0x08FE29E2) in iteration 12,
below the floor. The solve ends there with ``PRECISION_LIMIT`` and an x that
has not changed since iteration 7, whose preconditioned residual, computed in
double precision from the window's data, is 1.6e-14 of delta_0. Without the
floor, delta' would reach 1.3e-37 two iterations later, then grow, and
overflow in iteration 164.

In the second, one camera sees one landmark through one observation whose
coupling block is zero, with B_0 = diag(1, 2, 4, 1, 1, 1), C_0^-1 and
M_0^-1 the identity, b_0 = (2^-40, 2^-40, 2^-52, 0, 0, 0) and tol = 1e-6
(0x358637BD). delta_0 is 1.7e-24 (0x18000000), so the threshold is near
2^-119, a normal number. B has three distinct eigenvalues on this b, so the
third iteration would reach the solution. The floor ends the solve after two
iterations instead, with delta' = 4.4e-31 (0x0D0FFFE2), just below 2^-100, a
delta over delta_0 of 2.7e-7, and x_0 = (0x2B7FFFFA, 0x2B000004, 0xA4FFFFD0,
0, 0, 0), whose third entry has the wrong sign. Without the floor the solve
converges in iteration 3 with the binary32 solution x_0 = (0x2B800000,
0x2AFFFFFF, 0x24800000, 0, 0, 0). With b_0 at unit scale, (1, 1, 2^-12, 0, 0,
0), the same window converges in iteration 3 with that x times 2^40. With
b_0 doubled, (2^-39, 2^-39, 2^-51, 0, 0, 0), delta_0 is 2^-77 (0x19000000)
and the threshold still lies below 2^-100, but delta' of iteration 2 is
1.8e-30 (0x0E0FFFE2), above the floor. Iteration 3 reaches the solution with
delta' = 0, and the solve ends with ``CONVERGED`` and x_0 = (0x2C000000,
0x2B7FFFFF, 0x25000000, 0, 0, 0).

Memories
--------

All 18 memories are single-port ASAP7 fakeram macros, each behind its own
wrapper. Each macro's clock comes through a clock gate of its own, so that the
macro sees a clock edge only in a cycle that reads or writes it.

=================  ====================  =====  ===============================================
Group              Macro                 Count  Contents
=================  ====================  =====  ===============================================
Coupling           ``fakeram7_256x256``  9      E, four observations a word, one triad a column
Landmark inverse   ``fakeram_256x64``    3      the six distinct entries of C_j^-1, word j
Camera blocks      ``fakeram7_64x256``   3      B_i (word 2i) and M_i^-1 (word 2i+1), 768 bits
Camera vectors     ``fakeram7_64x256``   2      V0: p, x. V1: q (or z), r
Observation list   ``fakeram7_256x32``   1      four 8-bit entries a word, in landmark order
=================  ====================  =====  ===============================================

A full window is 589,824 bits of coupling data, which fills the nine coupling
macros exactly. Macro 3k+s holds part s of triad k, and triad k holds column k
of E. Word a of a triad carries the column of observations 4a to 4a+3, 192 bits
each, so the column of observation 4a+h sits in bits 192h+191:192h of the
768-bit triad word. Slots 0 and 3 lie in one macro and slots 1 and 2 straddle
two. Each coupling wrapper keeps a 192-bit register beside its macro, loaded
only in the cycle after a read with the bits of the requested slot, and the
triad's column is merged from those registers in the band below the macros.

The camera vectors use words 0 to 31 of V0 for p and 32 to 63 for x, and words
0 to 31 of V1 for q and 32 to 63 for r, one camera a word in bits 191:0. z needs
no words of its own. It lives in the q words from the update step, where q is
read for the last time, to the next direction step, where q is written again.
Gather reads p from V0 while the scatter works on q in V1, so the two streams
never meet on one port.

The kit's memory views charge 1.345 pJ on every clock edge, whatever the chip
enable, which is about 3.4 mW a macro at 800 ps and 60 mW for the 18, at idle
as much as at full load. Each wrapper therefore has a ``pcg_clock_gate`` in
front of its macro's clock pin, whose enable is the wrapper's chip enable
(``ce``) itself, with ``scan_en`` masking it. The gate opens for exactly the
cycles in which ``ce`` is high. That exactness matters. The kit's model drives
its read data unknown on an edge with ``ce`` low, and the design relies on read
data holding between reads (a coupling field register, for example, loads one
cycle after the read). An early enable that covered more cycles than ``ce``
would break that, so the enable is not registered ahead. It reaches the gate
in time at 800 ps (run record "Release 3.1"), because the gate sits beside the
macro's clock pin where ``ce`` already goes.

In scan shift the memory gates stay shut (their test enable is tied low and
``scan_en`` masks the enable), so a shift leaves the memories' contents and
their read data alone. In a capture cycle ``scan_en`` is low and a macro is
clocked when its ``ce`` is high, as in functional mode.

The memories keep their contents through a reset and are not cleared. The
kit's simulation models of these macros are unusable (the one for
``fakeram7_64x256`` is an empty stub, and the others OR each write into the old
word), so the testbench and the gate-level runs use our own behavioural models
with the kit's pins.

Units
-----

=====================  ==========================================================
Module                 Function
=====================  ==========================================================
``pcg_load_port``      west edge: input registers, packet decode and checks,
                       configuration registers, pipelined write bus to every
                       memory, first reset stage
``pcg_lane_array``     ``LANES`` multipliers, the row buffer and a six-adder
                       reduction tree
``pcg_vector_unit``    the two vector memories, scatter read-modify-write of q
                       with forwarding on two adders of its own, the
                       element-wise adds, x += alpha p
``pcg_dot_divide``     p . q and r . z accumulation, threshold, stop tests,
                       the divides for alpha and beta
``pcg_sequencer``      step state machine, landmark pipeline, memory addressing,
                       job issue, status
``pcg_result_port``    east edge: output registers, skid buffer
``fp32_mul``           three-stage multiplier
``fp32_add``           three-stage adder
``fp32_div``           radix-4 divider, 16 cycles
``pcg_sram_*``         one wrapper for each macro type
``pcg_clock_gate``     wrapper around the kit's integrated clock gate
``pcg_reset_stage``    one stage of the reset tree
=====================  ==========================================================

Lane array
~~~~~~~~~~

The sequencer hands the lane array jobs of six products. A job is one 6-term
row (ROW6), two 3-term rows (ROW3) or six separate products (ELEM). The row
buffer feeds the lanes ``LANES`` consecutive products of the job stream every
cycle, across job boundaries, so that at four lanes a job takes one and a half
cycles and no lane waits. After the multipliers the buffer regroups the
products into whole jobs. Rows pass a fixed tree of six adders: three at the
first level, two at the second and one at the third. A ROW6 job uses the tree
as sum6, and a ROW3 job uses the first two levels as two sum3 and passes the
third through a delay, so every row leaves after the same latency and in job
order. ELEM products leave before the tree, for the vector unit. The tree never
drains between steps, because jobs of any kind follow each other without gaps.

At six lanes one job a cycle keeps every multiplier busy. The inverse of two
landmarks packs into three ROW3 jobs, so it costs 1.5 cycles a landmark.

Sequencer and landmark pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An iteration runs these steps, each one interleaving cameras or landmarks with
a small lag so that the lanes never wait for one item's latency:

* direction and camera product: an ELEM job for beta x p_i (the vector unit adds
  z_i), then six ROW6 jobs for the rows of B_i p_i;
* landmarks: the gather of landmark j (three ROW6 jobs an observation), the
  inverse of an earlier pair of landmarks (three ROW3 jobs) and the scatter of
  a still earlier landmark (three ROW3 jobs an observation), in a fixed issue
  order;
* curvature: one ROW6 job a camera for p . q;
* update: an ELEM job for alpha x q_i, six ROW6 jobs for M_i^-1 r_i and one
  ROW6 job for r_i . z_i, while the vector unit's own multiplier and adder
  update x.

The gather, inverse and scatter of one landmark depend on each other. Each
landmark in flight has a ready bit, set when t_j is final and again when u_j
is written, and the inverse and the scatter wait on it. The lags therefore fix
only the order, and a one-landmark window or the drain at the end of a pass
waits instead of reading early. Each observation's whole coupling block is read
in one cycle from the three triads, once for its gather and once for its
scatter.

The scatter is a read-modify-write of q on a single-port memory, and
consecutive observations often hit the same camera. The vector unit keeps the
newest q of a camera in flight and forwards it, so the updates apply in list
order as the arithmetic requires.

Step sizes
~~~~~~~~~~

From a dot product's last product to its step size at the lanes takes at most
40 cycles: 18 for the reduction (three tree levels, the accumulation and two
merge levels of four interleaved partial sums with a three-stage adder), 1 to
transfer, 16 for the radix-4 divider and 3 for the broadcast. Alpha and beta
reach every lane and the vector unit through registered fan-out stages.

The adder has three stages, and the bound depends on it. With a four-stage
adder, two interleaved partial sums would each take a new row only every four
cycles, so at six lanes, where p . q delivers one camera row a cycle, the
accumulation would end about 30 cycles after the last product and miss the
bound, and four partial sums would give 44 cycles. A four-stage adder would
therefore also need p . q issued at one camera row every two cycles (32 more
cycles an iteration at six lanes). Because the interleave is part of the
summation order, that change would reach the reference model too.

Schedule and budget
-------------------

One iteration over a full window (32 cameras, 256 landmarks, 1,024
observations) must take at most 45,000 / ``LANES`` + 500 cycles, which is 8,000
at six lanes. The lanes carry 42,240 products an iteration.

==================================  ========  ==================
Step                                Products  Cycles at 6 lanes
==================================  ========  ==================
direction and q = B p               1,344     224
gather                              18,432    3,072
inverse                             2,304     384
scatter                             18,432    3,072
p . q                               192       32
r update, z = M^-1 r, r . z         1,536     256
two step sizes                                at most 80
==================================  ========  ==================

That leaves about 880 cycles at six lanes, and about 1,800 at two, for
pipeline fill, ready-bit waits and scatter stalls. Seven and eight lanes are
not legal: one observation a cycle from the coupling memory already makes
gather and scatter 6,144 cycles, over the 6,125 allowed at eight lanes.

An iteration of a smaller window must stay within the same budget. From the
start beat to the first solution beat (the solve cycles of the status beat), a
solve of n completed iterations must take at most (n + 1) budgets. The setup
of z and delta_0 and an iteration that stops before its r . z are not counted
in n.

Clocking, reset, gating and scan
--------------------------------

There is one clock, ``clk``, and two modes, ``func`` at the speed grade's
period (851 ps or 800 ps, section "Speed grades") and ``shift`` at 10 ns.
There are no asynchronous clocks and no asynchronous resets, because no ASAP7
scan flop has one.

``rst_n`` is registered beside the load pins (the first reset stage) and then
by one register in each unit (the second stage), so every unit leaves reset on
the same edge. ``ld_ready`` and ``res_valid`` are cleared from the first stage,
one edge ahead of the rest, which gives the port timing of the interface document.

Clock gating has one level. Every register group sits behind its own
``pcg_clock_gate``, and a valid bit travels with the data through every
pipeline stage (arithmetic units, broadcast, write bus) to serve as that
stage's enable. Unit-level idle conditions are ANDed into those enables
rather than gating the clock a second time. The reset is ORed into every
gate's enable, so a synchronous reset reaches flops whose group is idle (for
example the output registers while ``res_ready`` is held low). At least 90% of
the flops must be behind gates. Operand registers load only on valid work, and
a lane with no product in a cycle holds its multiplier inputs.

The write bus is isolated by memory group for the same reason. Its data
crosses the die from the west edge to every macro, and at first one 256-bit
register drove all 18 macros' inputs, so that while a window loaded the bus
trees took half of the standard-cell power. The bus now keeps coupling beats
and the other packets on separate registers, and its last stage has one data
register for each group (the three coupling triads, the landmark inverses,
the camera blocks, the vectors and the list), each behind its own gate. A beat
then toggles only the wires towards the memories it fills. The vector memories'
top 64 bits are written as zero during the load.

Every sink is behind one gate level, the SRAMs included, so one tree reaches
every sink within 380 ps. The farthest sinks lie about
360 um from the clock pin, eight to ten buffer stages away, so the tree is
built of SLVT buffers. With LVT buffers each stage took 35 to 45 ps at SS, and
the latest flop came within 4 ps of the limit with the derates. The tree is
balanced to a skew bound of 15 ps, which keeps the load and result port
registers close to their mean arrival, from which the port budgets count. At
30 ps their spread doubled. The macros need 50 ps of hold on every input, so
their clocks are tapped ahead of the register leaves (useful skew, checked at
both corners) and the kit's delay cells are allowed for hold repair.

The SRAM clock gates are taken off the clock before the tree is built, since
the tree builder would clock them well ahead of the flops. Each gate is then
placed beside its macro's clock pin, on the side of the logic, and drives one
strong buffer (BUFx12f) at the pin. The gate's own cell, ``ICGx1``, would take
about 186 ps with a 360 ps edge into the 25 fF pin at SS, against the 60 ps
clock-pin slew that sign-off allows at TT. A chain of buffers then joins each
gate to a net of the register tree. The chain is aimed so that the macro pin,
behind the gate and its buffer (about 70 ps at SS), leads the mean register
arrival by 40 ps at SS, within 15 ps, as the ungated macros did. The flow
measures the delays of the chains it built and rebuilds those that miss, for
up to three rounds.

Full scan uses 16 mux-D chains of SDFH flops, swapped in after the floorplan
and stitched by placement. The clock gates take ``scan_en`` as their test
enable.

Speed grades
------------

Release 3.0 has one layout, closed at 800 ps at SS (0.63 V, 100 C). It is
signed off in two configurations of the one level, ``khojak_pcg`` at 851 ps
(1.175 GHz) and ``khojak_pcg_1250`` at 800 ps (1.25 GHz). The rest of this
specification holds at both grades. The function is the same bit for bit, and
every bound counted in cycles stays as it is, so the faster grade only
finishes sooner. At six lanes an iteration of 7,470 cycles takes 6.36 us at
851 ps and 5.98 us at 800 ps.

The period is set once for each grade. ``constraints/grade_1175.sdc`` sets
851 ps and ``constraints/grade_1250.sdc`` sets 800 ps, and one of them is read
ahead of the shared functional constraints (``func.sdc`` for sign-off,
``views.sdc`` for the timing views). Nothing else in the constraints differs
between the grades, and shift mode has one file for both. The layout flow
reads the 800 ps file. Each configuration also has its own design file with
its grade's clock (``design.json`` at 0.851 ns, ``design_1250.json`` at
0.800 ns), so that the testbench, power and IR drop run at that grade's
period.

Margins
~~~~~~~

The uncertainty, the derates and the port budgets are fixed in ps, so the
faster grade leaves less of each cycle for logic. The table gives the figures
at SS. For a port, the logic left is the period less the budget and the 25 ps
setup uncertainty, and the block's own skew at its port registers still comes
off that.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.175 GHz, 851 ps
     - 1.25 GHz, 800 ps
   * - setup uncertainty, 25 ps, as a share of the period
     - 2.9%
     - 3.1%
   * - nominal delay of a register-to-register path that fits, after
       uncertainty and the 5% late derate
     - 786.7 ps
     - 738.1 ps
   * - load budget, 340 ps (``ld_`` inputs, ``rst_n``, ``ld_ready``, scan
       inputs), as a share of the period
     - 40.0%
     - 42.5%
   * - logic left behind the load pins
     - 486 ps
     - 435 ps
   * - result budget, 425 ps (``res_ready``, ``res_`` outputs, ``scan_out``),
       as a share of the period
     - 49.9%
     - 53.1%
   * - logic left behind the result pins
     - 401 ps
     - 350 ps

A register-to-register path fits when 1.05 times its nominal delay stays
within the period less 25 ps. The derate takes 39.3 ps of such a path at
851 ps and 36.9 ps at 800 ps, and the late and early derates on the unshared
clock branches come on top at both grades alike. An internal path therefore
loses 48.6 ps of nominal delay between the grades, and a port path 51 ps. Hold
at FF, the 8 ps hold uncertainty and the 3 ns budgets of shift mode do not
depend on the functional period.

The port budgets count from the mean clock arrival at the port registers, and
a new clock tree moves that point. Release 2.0 had 302.9 ps at SS and
189.8 ps at FF. The chip balances the neighbours' registers to it, so release
3.0 should stay within 10 ps of those figures. The integration notes give the
arrival for both grades.

scan_en in the layout flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` is static in functional mode, and sign-off holds it low there by
case analysis. The shift mode leaves it free, so sign-off times every path
from ``scan_en`` (the scan flops' SE pins, the register gates' test enables
and the memory gates' enables) at the 10,000 ps shift period against the
3,000 ps budget, for setup and hold at SS and FF. Each flop's D and SI inputs
are then both timed at the shift period.

The flow leaves ``scan_en`` free as well, so that it gets a buffer tree and
hold repair. Timed against the functional budget of 340 ps, that tree was
release 2.0's worst placed path (-17.1 ps at 851 ps) and would come to about
-68 ps at 800 ps, and repair would spend area on a path that is only ever
exercised at the shift clock.

The flow therefore times ``scan_en`` for setup against the shift budget. Its
input delay is 3,000 ps, and a multicycle setup of floor(10,000 / 800) = 12
functional periods puts the check at 9,600 ps. The path then has
9,600 - 3,000 = 6,600 ps, which is never looser than the 10,000 - 3,000 =
7,000 ps that the shift mode signs off. The hold check stays at the launch
edge (a multicycle hold of 11), so hold repair sees every path from
``scan_en``, as sign-off's shift mode does.

Power
~~~~~

Idle power must stay at or below 15% and loading power at or below 40% of
full-load standard-cell power at each grade, with each grade run at its own
clock. The windows are counted in cycles of the workload run (the loading of a
full window, its solve, and 2,000 idle cycles after it), so both grades
measure the same work. A window fixed in ns would cover 6.4% more cycles at
800 ps. Dynamic power scales with the clock in every window and leakage does
not, so both ratios fall slightly at the faster clock, and the 851 ps grade is
the one that binds. Release 2.0 measured 10.7% idle and 31.2% loading at
851 ps (TT).

The shares count standard cells only. The memories' own clock power, which
their views charge on every clock edge, is cut by the memory clock gates
(section "Memories"). A memory then draws clock power only in the cycles that
read or write it, and at idle only its leakage. In every window of the
workload each memory's clock edges must equal the cycles in which its chip
enable is high, with none in the idle window, and ``make views-power``
checks that at both grades.

Choice of grade
~~~~~~~~~~~~~~~

Timed at 800 ps on its own extracted wires, release 2.0's layout fails 262
register endpoints by up to 38.3 ps, and at 769 ps (1.3 GHz) 756 endpoints by
up to 69.3 ps (run record Speed grade trial). The first gap can be closed
without new area, because SLVT was 13% of cells against the 28% allowed and a
swap costs no area. The second would need another pipeline stage.

Area decides the grade. The core of 79,160 um2 allows 49,079 um2 at 62%, and
release 2.0 uses 48,965 um2, which leaves about 114 um2. One more multiplier
stage in the lanes needs about 56 flops a lane, 336 at six lanes. That is
122 um2 of scan flops before routing and about 158 um2 after the routed growth
of 1.29, which brings utilization to about 62.06%. No stage is added, and the
speed comes from these, in this order:

* threshold voltage, with swaps to SLVT within the 28% limit;
* placement;
* sizing, with area recovered on paths that have slack;
* restaging of logic inside the existing stages, written in the RTL.

Retiming in synthesis is not used, because equivalence matches the RTL's
register points. The adder keeps its three stages and the reduction its
interleave of four partial sums. A fourth adder stage would take the step
sizes, at 38 of their 40 cycles today, past the bound, and another interleave
would change the summation order that the reference model follows.

The outline, pins, pin order and macro places stay those of release 2.0 (core
344.52 by 229.77 um, die 348.84 by 234.09 um, 81,660 um2). Only if 62% did not
hold on that outline would the 1.25 GHz grade take the outline that 62% gives
on a 3:2 core, with a die of at most 86,000 um2, and be signed off on its own.

Floorplan and power grid
------------------------

The core is about 3:2. Utilization counts standard cells (taps included, fill
and decap left out) and macros over the core area, on the routed design, and
must come to 62% at most. Scan, hold buffers, the clock tree and repair add
about a quarter to the synthesized cell area. The first routed design grew
from 10,042 um2 synthesized to 12,792 um2 routed (1.27), so the outline is the
synthesized cell area times 1.30 plus 35,375 um2 of macros, divided by 0.62,
on a core of 3:2. At ``LANES`` 6 the RTL of release 1.0 synthesizes to
10,518 um2 of cells, which gives a core of 344.5 by 229.8 um (the outline
fixed at RTL freeze, from 10,511 um2). The routed design of release 1.0 holds
13,589 um2 of cells with taps (a growth of 1.29, with the larger clock tree and
hold repair of the triad floorplan) and fills the core to 61.9%. The chip
keeps that outline, so the flow now fixes it, and the size that synthesis
would give is only logged beside it. The data flows from west to east. In the sketch below a colon marks
a channel that two pin edges face::

 +------------------------------------------------------------------------+
 | E0 : E1  E3 : E4  E5                                      CB2  :  CB0  |
 |                                                                   CB1  |
 | load   lane array and reduction    sequencer     dot/div   vector  res |
 | port   (between the coupling rows)                          unit  port |
 |                          LI1 : OBS                                     |
 | E2 : E6  E7 : E8   pins  LI0 : LI2                        V0   :   V1  |
 +------------------------------------------------------------------------+

The coupling macros stand in a north row of five and a south row of four over
the western two thirds, mirrored in pairs so that the pin edges of each pair
face one channel of 15 um. The channel holds the read selects, the field
registers and room for hold buffers. The macros are ordered by triad, because
the three macros of a triad share one write data register whose nets reach all
three pin edges. Triad 0 (E0 to E2) takes the west channel of the north row
and the macro below it, triad 1 (E3 to E5) the rest of the north row and
triad 2 (E6 to E8) the rest of the south row. In index order two triads' write
buses crossed over the macros from one channel to another, on M6, where the
power straps leave one or two tracks. The lone pin edge of E5 faces open
ground. The lane array sits in the band between the two rows, under its
operands.

The camera-block macros stand in the north-east (CB0 over CB1 at the edge, CB2
across a channel) and the vector macros in the south-east, beside the vector
unit and the dot and divide unit. These 64x256 macros bring as many pins as a
coupling macro on 46.8 um of edge instead of 84 um, so their pairs face
channels of 27 um (15 um x 84 / 46.8), which gives every pin as much room as
in a coupling channel. With 15 um the global route overflowed at their pin
edges. The landmark-inverse and observation-list macros stack two high in the
south row next to the sequencer, across a channel from each other. The south
row (coupling, pin gap, landmark stacks and vectors) then needs 343.9 um,
just within the core width, and the north row 306.8 um. Macros are
mirrored but never rotated. The clock pin sits in a gap at the middle of the
south edge with the scan pins beside it, and the reset pin sits with the load
pins.

The buses of the macros turn into the band where a channel opens, and the
placer filled those corners with logic at full density, so the global route
overflowed there. Soft placement blockages therefore keep six mouths free of
cells, each reaching 10 um on either side of the macro edge: the four
coupling channels, the channel between the landmark stacks together with the
top of the observation list, and the column above the pin gap, where the
clock and scan nets climb past the inverse stack. Placement is
routability-driven and aims at a ratio of routing demand to capacity of 0.8.
At the default of 1.0 the top 1% of gcells in the band stayed at 1.07 of
capacity, and the global route overflowed there. The run record Global-route
congestion gives the hot spots and the trials.

Signals route on M1 to M7. The standard-cell rails are tied to a grid whose
main straps run on M8 and M9, where the power pins are, and the macros' M4
supply stripes are joined by straps over each macro. Static IR drop must stay
within 3% per rail, counting 3 mW for each 256x256 macro and 1.2 mW for each
other macro, fed from points that model the chip's bumps.

Spare cells
-----------

From release 2.0 the layout carries spare cells, so that a late change of a
few gates can be made in the metal and via layers alone. We plan for the
changes that a block like this usually needs after hand-off: a gate or a mux
changed in a datapath or control cone, a new register bit behind an existing
clock gate, and a control inverted or retimed by a cycle. A change the size of
release 1.1's check field (102 gates and 10 flops) is beyond spares and needs
a functional ECO on all layers.

The spares stand in clusters. Each cluster holds the cells below and one
tie-low cell, which ties every input of the cluster. Every output is left
open.

==============  ===============  =====  ==================================================
Type            Cell             Count  Serves
==============  ===============  =====  ==================================================
two-input NAND  NAND2x1, LVT     2      a changed gate, or with an inverter a 2:1 mux
two-input NOR   NOR2x1, LVT      1      a changed gate of the other polarity
inverter        INVx1, LVT       2      an inverted control, the flop's QN, or a constant 1
                                        from an inverter whose input stays tied
buffer          BUFx2, LVT       1      a long wire to the change, or a hold delay
AOI21           AOI21x1, LVT     1      a 2:1 mux with an inverter, or an and-or term
OAI21           OAI21x1, LVT     1      the same in the other polarity
scan flop       SDFHx1, RVT      1      a new register bit or a retimed control
==============  ===============  =====  ==================================================

The gates are LVT because a change usually enters a path that repair has
already sped up, and an RVT gate there would be the slowest cell of the path.
SLVT would leak more for cells that mostly wait unused. The flop is RVT like
every functional flop. A cluster takes 1.06 um2.

A spare flop waits off the clock tree and off the scan chains, with its clock
pin tied low, so it neither loads the tree nor toggles. A change that uses one
connects its clock pin to a leaf of the clock gate whose registers it joins,
which adds one sink to that leaf, and links it into the nearest chain. The
spare gates are dont_touch, so that repair leaves them as placed. The spare
flops are not, because the clock tree builder stops on a dont_touch flop.

A spare is worth as much as the wire that reaches it. At SS an x1 LVT gate
slows by about 5 ps for each fF of load, and an M3 wire adds 0.15 fF per um,
so a spare 22 um away (at most 31 um of Manhattan wire) adds roughly 25 ps,
3% of the period, to the path it enters. That is about the setup slack that
the release keeps at sign-off on its worst path, so nearly every path can take
it. Every logic cell outside the keep-out zones must therefore lie
within 22 um of a cluster's centre. The flow places one cluster in each 25 um
tile that holds at least 100 logic cells, at the logic cell nearest the tile's
centre, so no point of a tile lies more than about 18 um from it. A tile of
more than 2,000 logic cells, about twice the median tile, gets a cluster in
each half. On the release layout such tiles lie in the lane array, the
sequencer and the vector unit, with one in the dot and divide unit and one
beside the load port. Repair and hold buffers later fill places where global placement left no
logic, so the flow then adds clusters wherever a point of the rows is still
farther than 20 um from one.

No cluster stands within 4 um of a macro (the 2 um halo and room for
legalization), in a channel of up to 30 um between two macros, or in a
placement blockage. The channels carry the macros' pin escapes, the field
registers, the read selects and the hold buffers of the macro inputs, and the
blockages keep the channel mouths free for routing. The logic cells in the
channels, about a sixth of the total, are reached from the band instead. The
deepest of them, at the closed end of an 84 um coupling channel, lie about
95 um from a cluster, so their limit is 100 um, and a change there needs the
cluster's buffer to drive the wire.

On this floorplan the grid and the gaps give about 68 clusters, 680 cells or
0.9% of the synthesized cells, and about 72 um2, which the 62% utilization
limit still holds beside the cells of release 1.0. The figures below are what
the floorplan check holds the layout to.

==========================================================  ====================
Figure                                                      Specification
==========================================================  ====================
clusters, each complete and tied, with a free gate left     at least 60
largest gap, logic cell outside the keep-out zones          22 um
largest gap, logic cell in a keep-out zone                  100 um
keep-out                                                    4 um round a macro,
                                                            channels up to 30 um,
                                                            placement blockages
==========================================================  ====================

The spare table of the final layout (cell, master, origin, orientation,
cluster, dont_touch, used) is one of the hand-off views, since a metal-only
change starts from it.

A metal-only change uses a spare gate whole: every input comes off the tie and
the output drives the change. The change lifts dont_touch from the gates it
uses and from no other, and leaves every cell, the fill included, where it
stands. After a change the clusters and gaps above count free gates only, so a
cluster whose gates are all used no longer counts, and a partly used cluster
counts from the centre of its free cells. A gate with some inputs tied and
some not, or with inputs connected and its output open, fails the floorplan
check.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Measured by
   * - 851 ps (1.175 GHz) and 800 ps (1.25 GHz) at SS (0.63 V, 100 C),
       hold at FF, 25 ps and 8 ps uncertainty, 5% OCV, both modes
     - the sign-off command (timing), in each grade's configuration
   * - port budgets (ld 340 ps, res 425 ps, shift 3 ns)
     - the sign-off command (sdc, timing)
   * - iteration cycles, 45,000 / LANES + 500
     - the workload run's FIGURE lines, a goal of the sign-off configuration
   * - IR drop 3%, signals at or below M7
     - the sign-off command (ir, routing)
   * - insertion delay 380 ps to every sink
     - project script
   * - 62% utilization, 3:2 outline, pin sides, macro orientation, chains,
       layers, spare clusters and their gaps
     - project script in CI
   * - SLVT at most 28% of cells
     - project script
   * - 90% of flops behind clock gates
     - project script
   * - idle at most 15% and loading at most 40% of full-load standard-cell
       power, at each grade's clock
     - project power script over windows of the workload run, counted in
       cycles

Figures that rest on the macros' single, typical-only timing view are
estimates, and the documents that quote them say so.
