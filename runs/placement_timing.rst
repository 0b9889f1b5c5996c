Placement timing
================

After RTL freeze the placed design missed setup by 74.0 ps at SS with ideal
clocks, before any setup repair (commit 6e78f2a, ``make place``). The flow
repairs setup after the clock tree and the routed design met with +18.7 ps,
but the placed figure was well outside the aim of the trial netlist, 5% of the
851 ps period (-42.5 ps), so we read the 20 worst placed endpoints by unit.
Both runs below read the placed database in a timing session of their own
with the slow libraries, the platform's wire estimate and the flow's
constraints (``report_checks -group_path_count 20 -endpoint_path_count 1``).

Diagnosis
---------

Only one endpoint was beyond -31 ps. The worst path ran from the sequencer's
camera counter ``z_count`` to ready bit 0 of the landmark buffer, 17 cells::

    u_sequencer.z_count[2]$_SDFFE_PP0P_/QN        104.27  104.27 v
    ... compare z_count > camera, issue decision, fire ...
    _129272_/Y (AO331x1)             13.44 fF     134.50  707.10 ^
    _129273_/Y (AOI21x1)             11.30 fF     109.73  834.33 v
    u_sequencer.u_landmark_buffer.ready[0]$_SDFF_PP0_/D          846.77
    slack (VIOLATED)                                               -74.04

The ready bits are cleared by ``ready_clear = wish_ready_clear & fire``, and
``fire`` is the whole issue decision, which contains every phase's start
condition, including the camera-loop compares of ``z_count`` and ``p_count``.
A clear is only ever wished by a gather or inverse issue on a first beat, where
``fire`` equals ``issue_allowed``, so the compare was a structural dependency
without a function. The last two stages also drive long wires (13.4 and
11.3 fF), because the ready flops sit between the sequencer and the landmark
buffer's readers.

The other 19 endpoints were the scan enable pins of the vector unit's x adder
and the load port's camera write data (-12.4 to -11.0 ps), timed because the
flow constraints leave ``scan_en`` free, and ``scan_out[15]`` (-30.6 ps), the
end of a chain that finishes at a result-port register on the east edge, about
190 um from its pin on the south edge.

Fix
---

The clear is now gated by ``issue_allowed`` alone, and an RTL assertion checks
that a clear is wished only together with a first-beat issue. The change is
equivalent at every cycle. The top-level bench passed all 14 of its items on
it before the commit (``signoff run --only bench``).

Result
------

Both runs at 4 threads from the same floorplan settings:

=====================  ======================  ======================
Figure                 6e78f2a                 33a7ca6
=====================  ======================  ======================
placed WNS             -74.0 ps                -12.5 ps
placed TNS             -0.59 ns                -0.16 ns
worst path             z_count to ready[0]     dot adder rounding to
                                               ``result_value[4]``
synthesized cells      72,031                  72,252
=====================  ======================  ======================

The 20 worst endpoints by unit:

===================  ===========================  ===========================
Unit                 6e78f2a (count, worst ps)    33a7ca6 (count, worst ps)
===================  ===========================  ===========================
sequencer            1, -74.0                     none
scan_out port        1, -30.6                     none
vector unit (SE)     12, -12.4                    17, -6.0
load port (SE)       6, -11.3                     1, -4.7
dot and divide       none                         2, -12.5
===================  ===========================  ===========================

The placed slack is now within the aim of 5% of the period. The new worst
path is the dot adder's last stage, whose rounding select drives 23 loads and
a long wire, and the scan enable paths follow. Both are repaired after the
clock tree. Because the flow's slack check fails on any negative stage slack
that is not listed, the row ``flow_setup_place`` stays in the open items with
the new figure.

The triad floorplan
-------------------

The floorplan that cleared most of the global-route overflow (run record
Global-route congestion) moved the units, and the placed slack of the same RTL
fell to -82.6 ps (TNS -3.08 ns, commit 76564cd at 4 and 8 threads alike). The
20 worst endpoints were now the dot-divide unit's multiplier partial products,
from ``u_load_port.cfg_tol``::

    u_load_port.cfg_tol[19]$_SDFF_PP0_/QN   9.12 fF   137.79  137.79 ^
    _109538_/Y (OA21x2)                     15.74 fF   71.87  275.30 ^
    _109539_/Y (INVx3)                      21.23 fF   60.63  335.93 v
    ... operand select and partial products ...
    u_dot_divide.u_mul.partial_0[29]$_SDFF_PP0_/D                  878.53
    slack (VIOLATED)                                               -82.64

The tolerance register is loaded from the load port's header beat on the west
edge and read only by the multiplier in the east, which squares it when a
solve starts. The unit now multiplies a local copy, taken while it differs from
the register (commit 0cbbf1a). A configuration packet is written at least two
cycles before ``solve_start``, and an RTL assertion checks that the copy is
current then. The bench passed all 14 items, and ``tests/assertions/run.sh``
sees the assertion stop the bench when the copy never loads. Placed slack came
to -38.4 ps, and to -26.6 ps with the landmark stack mouths of commit 287eb97,
within the aim.

=====================  ==================  ==================  ==================
Figure                 76564cd             0cbbf1a             287eb97
=====================  ==================  ==================  ==================
placed WNS             -82.6 ps            -38.4 ps            -26.6 ps
worst path             cfg_tol to the      not read            operand stage
                       dot multiplier                          ``data_a[410]``,
                                                               then scan enables
                                                               of the load port
=====================  ==================  ==================  ==================

At 287eb97 (CI, 8 threads) the worst endpoint is one operand register,
``u_sequencer.u_operand_stage.data_a[410]`` at -26.6 ps, and the next 19 are
scan enable pins of the load port's write-data registers (-22.4 to -15.5 ps),
which the flow constraints time at the core clock with ``scan_en`` free. The
row ``flow_setup_place`` stays open with -26.6 ps, within the aim, because the
flow's slack check fails on any negative stage slack that is not listed.
