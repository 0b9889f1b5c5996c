Speed grade trial
=================

Before the 1.25 GHz grade was built, a trial decided whether it fits release
2.0's outline. Release 2.0 fills its core to 61.9% (48,965 of 79,160 um2), so
62% leaves about 114 um2, and the grade had to close at 800 ps with scan,
clock gates, OCV and uncertainty in. The trial holds when utilization stays
within 62% and the placed slack at SS is within 40 ps (5% of 800 ps).

Each run below is the project's flow (``make``) on release 2.0's outline, pins
and macro places, from a synthesis at 800 ps with release 2.1's function in the
RTL. Slacks come from ``make timing-classes`` (``scripts/timing_classes.tcl``),
which reads a stage's DEF with the slow libraries and the sign-off's functional
constraints at 800 ps (``grade_1250.sdc`` and ``func.sdc``, ``scan_en`` held
low), estimated wires and, behind the tree, propagated clocks, and groups the
failing register endpoints by class. Utilization is the floorplan check's.

Release 2.0 at 800 ps
---------------------

Release 2.0's final layout (rebuilt to its final DEF, SHA-256 89d99e18...),
timed at 800 ps on its own extracted wires (the slow SPEF of its views) with
no repair, fails on 262 endpoints, worst -38.3 ps, total -2.69 ns, in 39
classes. The worst classes are the multipliers and the adders' normalization::

    class                                            endpoints  worst (ps)
    u_lane_array.g_lane[*].u_multiply.product[*]            31       -38.3
    u_vector_unit.u_x_mul.partial_1[*]                      10       -26.5
    u_vector_unit.u_x_mul.partial_3[*]                      13       -26.0
    u_vector_unit.u_x_mul.partial_0[*]                      15       -26.0
    u_lane_array.g_lane[*].u_multiply.partial_3[*]          25       -25.3
    u_vector_unit.u_x_add.leading_zeros[*]                   5       -24.0
    u_lane_array.u_tree.u_level2_0.leading_zeros[*]          5       -23.0

At 769 ps (1.3 GHz) the same layout fails on 756 endpoints, worst -69.3 ps,
in 57 classes, which is why the grade is 1.25 GHz. An earlier count of the
same layout at 800 ps gave 292 endpoints and -39 ps; ours rests on the wires
that the views deliver, and we did not trace the difference of 30 endpoints.

First trial
-----------

The first trial (commit 4cb900b, the constraints of the two grades and
``scan_en`` timed against the shift budget in the flow) synthesized to 74,392
cells, against 72,032 at 851 ps, and 0.5% more synthesized area. It missed on
both counts:

- Placed slack was -52.1 ps in the flow's report (-50.0 ps in ours) on three
  ``scan_out`` ports. The chains ended at the south ends of their strips, up
  to 200 um from the scan pins in the middle of the south edge (chain 1 ended
  at x = 70 um, y = 88 um, its pin is at x = 180 um), and functional mode
  times ``scan_out`` at the 425 ps result budget. The next class was the dot
  unit's adder alignment (``u_dot_divide.u_add.shift_amount``, -31.0 ps).
- Utilization was 61.6% behind the tree and 62.1% at the end (49,137 um2), 58
  um2 over. The repairs of the global-route stage took 0.4 points.

Behind the tree the trial was at -8.0 ps on 8 endpoints (lane multipliers), so
speed was within reach and area was the binding limit.

Fixes
-----

- The scan stitch ends each chain on the flop nearest its ``scan_out`` pin.
  The long wire then lies on the chain's own shift path, which has the whole
  period, and the port paths left the placed list.
- Area recovery (``flow/area_recovery.tcl``) sizes down cells and moves them
  to slower flavors on the global routes until the setup margin binds. It
  gave back 295 um2 and 8,223 flavor changes. Run as a hook of the
  global-route stage it changed nothing, since the router's timing repair in
  that session took every change back, so it runs at the start of the routing
  stage in a session of its own.
- The M5 strap pairs sit inside one gcell each (``flow/pdn.tcl``), which took
  the first global route from 288 to 235 tracks of overflow (run record
  Release 3.0).

With these (commit 601bd94) the placed slack is -23.9 ps in the flow's report
(-19.0 ps in ours), on the landmark buffer's adder, whose second stage forms
the difference of the significands and counts its leading zeros in one cycle.
Utilization is 61.9% behind the tree and 61.8% at the end (48,932 um2), and
the routed design has +12.0 ps of setup and +8.7 ps of hold in the flow.

==================================  ===============  ===============
Figure                              First trial      After the fixes
==================================  ===============  ===============
placed slack (flow report)          -52.1 ps         -23.9 ps
placed failing endpoints (ours)     16               5
behind the tree (ours)              -8.0 ps, 8       -22.2 ps, 12
utilization behind the tree         61.6%            61.9%
utilization, final                  62.1%            61.8%
==================================  ===============  ===============

The trial holds, so the 1.25 GHz grade keeps release 2.0's outline and both
grades share one layout. A first try at leak price 0.02 in synthesis (more
SLVT from the start) placed at -138 ps and was dropped.
