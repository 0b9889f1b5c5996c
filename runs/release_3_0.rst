Release 3.0
===========

Release 3.0 is a new base layout closed at 800 ps at SS (0.63 V, 100 C). One
layout is signed off under two configurations of the level ``khojak_pcg``:
``khojak_pcg_1250`` at 800 ps (1.25 GHz) and ``khojak_pcg`` at 851 ps
(1.175 GHz). It carries release 2.1's function, status code 6, in ``rtl/``, the
model and the cases, and it keeps release 2.0's outline, pins, pin order and
macro places. This record covers how the grade was closed, class by class, the
sign-off of both configurations, and the figures against release 2.1.

Sources
-------

Release 2.1's patch was applied to the tree. The bench part of it equals the
sign-off's locked bench, and ``signoff lock`` passes (3 of 3 items). The
bench passes on ``rtl/`` at both grades' clocks, with ``tol_zero_unit_scale``
ending with code 6 after 43 iterations, ``tol_flushed_small`` with 6 after 35
and ``zero_curvature`` with 4 after 0. No RTL stage moved, so no latency or
forwarding path changed and the design review had nothing new to read in the
pipeline.

Closing at 800 ps
-----------------

The runs below are the project's flow on release 2.0's outline. Paths are
grouped by endpoint class with ``make timing-classes`` at 800 ps (sign-off
constraints, ``scan_en`` low). Release 2.0's and release 3.0's final layouts
are timed on their own delivered slow SPEF, the stages in between on
estimated wires.

1. Release 2.0's final layout at 800 ps fails on 262 endpoints, worst
   -38.3 ps, total -2.69 ns, in 39 classes. The lane multipliers'
   ``product`` (-38.3 ps, from the partial products), the vector unit's x
   multiplier partials (-26.5 ps) and the adders' leading-zero counts
   (-24.0 ps) lead. Its cells were sized for 851 ps.

2. Vt choice and sizing at the new clock. Synthesis at 800 ps (74,392 cells,
   0.5% more area than at 851 ps) and the flow's repair at 800 ps chose the
   flavors and sizes. Behind the tree the trial stood at -8.0 ps on 8
   endpoints (lane multiplier partials and an overflow flag), and the routed
   flow at +23.4 ps, so the multiplier and normalization classes closed
   without a new stage. A synthesis that priced the leaky flavors lower
   (leak price 0.02 against 0.08) placed at -138 ps and was dropped.

3. Placement. The placed list was led by three ``scan_out`` ports at
   -52.1 ps, whose chains ended up to 200 um from the scan pins. The scan
   stitch now ends each chain on the flop nearest its ``scan_out`` pin, and
   the placed slack became -23.9 ps, on the landmark buffer's adder (ripple
   difference of the significands and its leading-zero count in one stage).
   ``scan_en``, timed against the shift budget in the flow, no longer shows.

4. Area. The first trial ended at 62.1% (49,137 um2), 58 um2 over. Area
   recovery on the global routes, in the routing stage's own session, sized
   26,242 cells (10,983 down, 8,223 to another flavor) for 295 um2, and the
   final layout holds 61.8% (48,932 um2). SLVT fell from 13.0% in release 2.0
   to 8.5%.

5. Restaging in the RTL was not needed.

Release 3.0's final layout at 800 ps has no failing endpoint. Its closest
classes on the delivered slow SPEF::

    class                                            endpoints  worst (ps)
                                                     under 30 ps
    u_lane_array.g_lane[*].u_multiply.product[*]            27       +12.6
    u_lane_array.g_lane[*].u_multiply.partial_2[*]          22       +14.5
    u_lane_array.g_lane[*].u_multiply.partial_1[*]          34       +15.2
    u_lane_array.g_lane[*].u_multiply.partial_0[*]          31       +15.9
    u_vector_unit.u_x_add.leading_zeros[*]                   5       +19.7
    u_dot_divide.u_mul.product[*]                            9       +20.5

The sign-off's own extraction reads +22.3 ps on the worst path.

Flow rows
---------

``flow_setup_place`` is re-measured at -23.9 ps, within the aim of -40 ps,
with its cause (step 3). ``scan_en``'s setup check in the flow is its shift
budget: 3,000 ps of input delay and a multicycle of 12 periods (9,600 ps),
against the 7,000 ps that the shift mode signs off, with the hold check at
the launch edge. Sign-off's shift mode passes with +6.61 ns.

``flow_overflow_global_route`` stays, with 235 tracks after the first global
route. Release 2.0's column at x = 159 um came from a strap pair across a
gcell boundary. The gcells are 0.57 um wide from the die's origin, and the
pairs stood every 5.4 um, so they drifted across the gcell grid. They now
stand every 5.7 um (ten gcells), each 0.13 um inside its gcell's west edge.
On the same netlist that took the first route from 288 to 235 tracks, but the
overflow still sits at the strap columns of the band between the macro rows
(x = 132 to 196 um, y = 106 to 147 um), on the boundary into each strap's
gcell, since the band's east-west demand at 800 ps exceeds what the via
stacks leave. A pitch of 11.4 um gave 120 tracks, and was not taken because
the flow's own drop analysis had already risen from 2.16% to 3.66% at the
slow corner with the higher power. Detailed routing ends with no violation.

Sign-off
--------

Both configurations were run in full on the final layout with ``--record``,
one after the other at 8 threads, and wrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS khojak_pcg_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS khojak_pcg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures (800 ps): period_ns=0.8 setup_slack_ns=0.022322 hold_slack_ns=0.00844 ir_drop_pct=1.197 power_mw=130.8
    figures (851 ps): period_ns=0.851 setup_slack_ns=0.073322 hold_slack_ns=0.00844 ir_drop_pct=1.145 power_mw=125.4

The power check of each reads the workload at its own period ("the workload
test=workload runs clk at 0.8 ns, and the mode func signs it off at 0.8 ns").
The project's scripts on the same build: the floorplan check (61.8%, 71 spare
clusters, largest gap 18.0 um, 16 chains of 1,009 to 1,010 flops), scan shift
through every chain, four-state, equivalence of the final netlist (4,750
points) and its negative test (a changed gate fails at
``u_observation_list.u_macro.wd_in[27]``), the view read-back (largest arc
error 0.87 ps), the abstract against release 2.0's (0 differences), insertion
(245.0 to 318.0 ps at SS, 333.9 ps derated), SLVT 8.5%, gating 97.4%, and
power in the three load cases at each grade::

    PASS power-windows: grade 1250 at 800 ps, idle 10.5% (limit 15%) and loading 30.8% (limit 40%) of the full-load 32.131 mW
    PASS power-windows: grade 1175 at 851 ps, idle 10.6% (limit 15%) and loading 30.9% (limit 40%) of the full-load 30.214 mW



Release run
-----------

``make signoff`` on a clean clone of 653b22d, at 8 threads with CI beside it
for its first 20 minutes, ended with exit 0 after 1 hour 39 minutes. It built
the same final DEF as the checkout (SHA-256 28786641...), and both sign-off
runs passed, with the record check of each within 2% of ``runs/signoff.csv``::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone without the lock folder beside
it. In the checkout both recorded runs passed it (3 of 3). Every project
script of the target passed on the release build: the floorplan check and its
bad layout, scan shift, four-state, equivalence (4,750 points) and its
negative test, the view read-back, the abstract (0 differences), gating,
SLVT, insertion, and power at both grades with the same 66,876, 3,046 and
2,000 cycles in the windows::

    PASS power-windows: grade 1175 at 851 ps, idle 10.6% (limit 15%) and loading 30.9% (limit 40%) of the full-load 30.214 mW
    PASS power-windows: grade 1250 at 800 ps, idle 10.5% (limit 15%) and loading 30.8% (limit 40%) of the full-load 32.131 mW

CI on a clean clone of 653b22d (``.ci/run``, empty HOME) passed 37 of 37
steps in 20 minutes beside the release run, with the same final DEF.

Against release 2.1
-------------------

Release 2.1 keeps release 2.0's cells, so its column at 800 ps is release
2.0's layout timed there (``make timing-classes``, no repair).

=======================================  =======================  =======================
Figure                                   Release 2.1              Release 3.0
=======================================  =======================  =======================
WNS at 800 ps (own extracted wires)      -38.3 ps                 +22.3 ps (sign-off)
TNS at 800 ps                            -2.69 ns                 0
failing endpoints at 800 ps              262                      0
setup at 851 ps, sign-off                +22.6 ps                 +73.3 ps
hold at FF, sign-off                     +7.2 ps                  +8.4 ps
SLVT share of logic cells                13.0%                    8.5%
cell area (sign-off)                     13,348 um2               13,315 um2
routed utilization                       61.9% (48,965 um2)       61.8% (48,932 um2)
overflow after the first global route    59 tracks                235 tracks
full-load cell power (TT), 851 ps        30.083 mW                30.214 mW
full-load cell power (TT), 800 ps        31.987 mW (release 2.0)  32.131 mW
idle and loading, 851 ps                 10.7%, 31.2%             10.6%, 30.9%
idle and loading, 800 ps                 10.7%, 31.1% (2.0)       10.5%, 30.8%
sign-off power (TT)                      125.34 mW (851 ps)       125.4 mW (851 ps), 130.8 mW (800 ps)
IR drop, VDD and VSS                     1.15%, 1.14%             1.12%, 1.14% (851 ps); 1.17%, 1.20% (800 ps)
mean clock arrival, port registers       302.9 ps SS, 189.8 ps FF 294.7 ps SS, 183.9 ps FF
port register skew at SS (sign-off)      17.2 ps                  11.2 ps
insertion at SS, derated                 335.1 ps                 333.9 ps
synthesized cells (sign-off)             72,404                   74,374
die                                      81,660 um2               81,660 um2
=======================================  =======================  =======================

Release 2.0's power at 800 ps is its final layout with the power script at
the 1.25 GHz grade.

What failed or went unchecked
-----------------------------

- Releases 2.0 and 2.1 were not built again from their commits this time;
  their last builds are in their own run records.
- The first hook for area recovery ran after the global-route stage's own
  repair in the same session and changed no cell. It now runs in the routing
  stage's session.
- The first views timed ``scan_en`` at the 340 ps functional budget and read
  -1.27 ns on its tree, because the flow had stopped spending area there. The
  views now read the flow's ``scan_en`` constraint too.
- The floorplan check did not follow clock inverters (CKINVDC), which timing
  repair also puts on data nets, and failed the trial's ``scan_en`` tree and
  chain 2. It counts them as inverters now.
- The mean clock arrival at the port registers moved by -8.2 ps at SS and
  -5.9 ps at FF by the sign-off's measure, within the 10 ps the chip allows
  for. The insertion script, over its own set of registers, reads -10.5 ps
  at SS against its reading of release 2.0 (305.4 ps).
