Clock margin
============

The specification limits the clock insertion delay to 380 ps from the ``clk``
pin to every sink, so that the block's tree balances with both neighbours'
trees. The signed-off layout of commit 6e78f2a measured 271.4 to 358.1 ps at
SS and 376.0 ps at the worst flop with the constraints' late derates, which
left 4 ps. We wanted at least 15 ps of room at SS with the derates (365 ps at
most) without giving up port register skew, setup or hold.

Breakdown
---------

``make measure-insertion MEASURE_BREAKDOWN=1`` (``scripts/clock_insertion.tcl``
from commit 93a49a4 on) splits the clock path to a sink into four parts: from
the ``clk`` pin to the output of the root buffer, the trunk from there to the
clock gate's clock pin, the gate itself, and the leaves behind the gate. A path
without a gate (an SRAM branch or an ungated flop) has its trunk end where the
run of single-load buffers in front of the sink begins, and those buffers are
its leaves. Figures are nominal (derates off), rising edge, on the final DEF
with the extracted SPEFs of the hand-off views. Buffer counts are in
parentheses.

Before, on the release layout of 6e78f2a:

==========================================  ======  =======  ===========  =====  ==========  ========
Sink (SS)                                   Total   To root  Trunk        Gate   Leaves      Distance
==========================================  ======  =======  ===========  =====  ==========  ========
latest flop, ``u_lane_array.u_tree``        358.1   31.2     254.9 (6)    29.9   42.2 (1)    217 um
``.u_level1_1.sum[9]``
farthest flop, ``u_load_port``              332.2   31.2     104.2 (2)    31.8   165.1 (4)   349 um
``.wr_camera_data[235]``
latest SRAM, ``u_landmark_inverse_0``       322.4   31.2     192.4 (4)    \-     98.9 (3)    47 um
farthest SRAM, ``u_camera_block_0``         304.8   31.2     158.6 (3)    \-     115.1 (3)   364 um
==========================================  ======  =======  ===========  =====  ==========  ========

After the fix below, on the floorplan and placement of commit c68b8c3 that the
repository builds now:

==========================================  ======  =======  ===========  =====  ==========  ========
Sink (SS)                                   Total   To root  Trunk        Gate   Leaves      Distance
==========================================  ======  =======  ===========  =====  ==========  ========
latest flop, ``u_sequencer.u_landmark``     306.6   24.2     171.9 (5)    22.1   88.3 (2)    163 um
``_buffer.g_entry[5].value[0][20]``
farthest flop, ``u_load_port``              294.0   24.2     141.5 (3)    28.2   100.1 (3)   356 um
``.wr_triad1_data[253]``
latest SRAM, ``u_coupling_0``               278.9   24.2     149.8 (3)    \-     104.8 (3)   345 um
farthest SRAM, ``u_camera_block_0``         245.6   24.2     110.1 (2)    \-     111.2 (3)   364 um
==========================================  ======  =======  ===========  =====  ==========  ========

The 18 SRAM branches. ``flow/post_cts.tcl`` hangs each SRAM on a register tree
net through a chain of ``BUFx6f`` buffers, aimed 40 ps ahead of the mean
register latency. "Tap" is the delay from ``clk`` to the chain and "chain" the
chain itself with its buffers, all at SS except the FF columns (totals):

======================  ========  ======  =====  ==========  =====  ========  ======  =====  ==========  =====
SRAM                    Distance  Before  Tap    Chain       FF     Distance  After   Tap    Chain       FF
======================  ========  ======  =====  ==========  =====  ========  ======  =====  ==========  =====
u_camera_block_0        364 um    304.8   189.8  115.1 (3)   181.4  364 um    245.6   134.3  111.2 (3)   149.6
u_camera_block_1        316 um    296.0   189.7  106.4 (3)   175.6  316 um    255.4   177.3  78.1 (2)    157.2
u_camera_block_2        316 um    302.9   189.8  113.2 (3)   179.6  304 um    273.5   199.7  73.8 (2)    168.4
u_coupling_0            345 um    300.7   187.9  112.9 (3)   174.6  345 um    278.9   174.0  104.8 (3)   165.6
u_coupling_1            297 um    315.4   213.0  102.4 (3)   178.5  297 um    247.2   168.7  78.4 (2)    148.4
u_coupling_2            263 um    310.9   189.1  121.8 (3)   185.7  200 um    253.4   174.3  79.1 (2)    153.2
u_coupling_3            215 um    306.7   189.1  117.6 (3)   182.1  263 um    267.8   192.3  75.4 (2)    162.1
u_coupling_4            199 um    297.1   223.7  73.5 (2)    175.0  215 um    266.0   192.3  73.6 (2)    160.8
u_coupling_5            200 um    292.3   182.2  110.1 (3)   167.0  199 um    274.7   175.3  99.4 (3)    167.7
u_coupling_6            151 um    271.4   220.9  50.5 (1)    156.7  151 um    252.1   172.7  79.4 (2)    151.7
u_coupling_7            117 um    280.5   229.8  50.7 (1)    159.1  117 um    268.8   226.9  41.8 (1)    163.2
u_coupling_8            69 um     283.1   234.1  49.1 (1)    157.3  69 um     256.0   207.8  48.2 (1)    155.2
u_landmark_inverse_0    47 um     322.4   223.6  98.9 (3)    188.9  47 um     253.5   176.7  76.8 (2)    153.8
u_landmark_inverse_1    90 um     303.3   257.5  45.8 (1)    175.3  90 um     254.3   177.1  77.2 (2)    151.0
u_landmark_inverse_2    79 um     290.3   244.8  45.6 (1)    167.7  79 um     267.7   198.7  69.0 (2)    161.2
u_observation_list      118 um    302.1   257.5  44.6 (1)    174.4  118 um    259.8   209.5  50.2 (1)    158.7
u_vector_0              133 um    296.6   218.5  78.1 (2)    170.1  121 um    247.3   171.6  75.6 (2)    149.4
u_vector_1              181 um    293.9   218.1  75.9 (2)    168.7  181 um    270.2   203.4  66.8 (2)    164.5
======================  ========  ======  =====  ==========  =====  ========  ======  =====  ==========  =====

The placement of c68b8c3 swapped some coupling SRAMs, so their distances
differ between the two columns.

Cause
-----

The tree builder balances every branch to the slowest one and pads the others
with buffers. The slowest branches are behind clock gates whose registers are
spread over much of the die. ``u_load_port.g_group_gate[4]`` clocks 256
write-bus flops placed between x = 45 and 302 um and y = 94 and 221 um, so four
buffer levels under the gate take 180 ps with the derates, and the gate
itself is reached after only two trunk buffers. Every other branch is then
padded up to that latency: the latest flop, 217 um from the pin, reaches its
gate through six trunk buffers, two of which stand side by side.

Each of these stages is an LVT buffer that took 35 to 45 ps at SS with the
derates (the root ``BUFx12`` 30 ps), so the figure is the stage delay times the
depth of the deepest gated branch, eight to ten stages in all. Wires are not
the cause: the root stands 2 um from the pin (3 ps), no wire segment on the
worst paths takes more than 19 ps, and the trunk's detour adds about 100 um.
The SRAM chains never set the maximum either, since they aim 40 ps below the
mean register latency (the latest SRAM was 36 ps under the latest flop).

Fix
---

The tree is now built of SLVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and
``BUFx12`` of the ``_SL`` flavour) with a skew bound of 15 ps instead of 30,
and the repair margins are 10 ps for setup and 6 ps for hold instead of 0 and
4 (``flow/stages.mk``, commits 76564cd and 10ac474). The tree keeps its shape,
but every stage is faster: the root takes 24 ps instead of 31, and the widest
load-port branch now reaches its farthest flop 356 um away in 294.0 ps.

The skew bound keeps the port registers together. At 30 ps the SLVT tree
reached the same insertion delay, but the ``ld_*`` and ``res_*`` registers
spread over 30.1 ps against 14.3 ps before. The margins bring back setup and
hold, which the faster tree otherwise left up to 10 and 2 ps lower. The tree
builder answers small changes with quite different trees, so the settings were
judged on routed layouts and not on a trend.

Tried at the tree, on the release placement (flow estimate at the latest
register with the derates, 395.6 ps with the release settings):

=====================================================  ===========  ========================================
Tree settings                                          At the tree  Note
=====================================================  ===========  ========================================
LVT, ``-clone_clock_gates``                            395.2 ps     no gate was copied
LVT with ``BUFx16f`` and ``BUFx24``                    366.3 ps     setup +5.1 ps at the tree
LVT, ``-max_slew 50``                                  410.4 ps
LVT, ``-max_slew 60``                                  379.1 ps
LVT, ``-max_slew 70``                                  431.5 ps
LVT, ``-max_slew 80``                                  404.4 ps
LVT with ``BUFx16f`` and ``BUFx24``, ``-max_slew 60``  366.8 ps
SLVT                                                   324.6 ps
SLVT, ``-max_slew 60``                                 308.8 ps     61 ps slew at a register at SS
=====================================================  ===========  ========================================

Routed (``make views``, then ``make measure-insertion``), with the SLVT tree.
Setup and hold are the flow's figures after the ECO, port skew is the spread
given by the measurement script:

=============================================  ==========  =========  ========  =======
Placement, skew bound, setup and hold margins  SS derated  Port skew  Setup     Hold
=============================================  ==========  =========  ========  =======
release, 30 ps, 0 and 4 ps                     316.2 ps    30.1 ps    +11.0 ps  +5.6 ps
release, 20 ps, 0 and 4 ps                     316.9 ps    14.9 ps    +6.4 ps   +5.6 ps
release, 15 ps, 0 and 4 ps                     338.8 ps    18.5 ps    +16.6 ps  +8.8 ps
release, 20 ps, 5 and 6 ps (76564cd)           320.2 ps    14.9 ps    +23.1 ps  +8.0 ps
c68b8c3, 20 ps, 5 and 6 ps                     341.8 ps    18.9 ps    +17.6 ps  +7.5 ps
c68b8c3, 15 ps, 5 and 6 ps                     322.6 ps    13.9 ps    +13.0 ps  +7.2 ps
c68b8c3, 10 ps, 5 and 6 ps                     322.6 ps    13.9 ps    +13.0 ps  +7.2 ps
c68b8c3, 15 ps, 10 and 6 ps (10ac474)          321.9 ps    14.3 ps    +17.2 ps  +7.5 ps
=============================================  ==========  =========  ========  =======

At 10 ps the tree builder made the same tree as at 15 ps. The settings of
76564cd were chosen on the release placement. The congestion fix of c68b8c3
then moved macros and cells, and there they spread the port registers over
18.9 ps, so 10ac474 tightened the skew bound.

Results
-------

Every layout below was built from the placement named at the top of its column
with ``make views`` at 4 threads, and measured with ``make measure-insertion``
(nominal delays unless marked). Sign-off figures come from ``signoff run
--only slack,clocks`` on a copy of the configuration that names the build
folder.

=================================  ===============  ===============  ===============  ===============
Figure                             6e78f2a, LVT     release, SLVT    c68b8c3, LVT     c68b8c3, SLVT
                                   (signed off)     (76564cd)        (release tree)   (10ac474)
=================================  ===============  ===============  ===============  ===============
insertion delay at SS              271.4 to 358.1   221.0 to 304.9   285.1 to 369.2   245.6 to 306.6
same with the late derates         376.0            320.2            387.6            321.9
insertion delay at FF              156.7 to 203.2   134.6 to 183.9   161.7 to 206.5   148.4 to 187.5
SRAMs at SS                        271.4 to 322.4   221.0 to 277.3   285.1 to 318.1   245.6 to 278.9
SRAMs at FF                        156.7 to 188.9   134.6 to 167.2   161.7 to 181.5   148.4 to 168.4
port skew, script (spread)         14.3             14.9             9.7              14.3
port skew, sign-off at SS          15.2             14.7             not run          7.8
setup, flow after the ECO          +14.2            +23.1            +23.4            +17.2
setup, sign-off at SS              +18.7            +30.5            not run          +27.8
hold, flow after the ECO           +7.7             +8.0             +5.7             +7.5
hold, sign-off at FF               +6.5             +7.0             not run          +7.4
clock slew at TT, sign-off         not read         34.7             not run          28.7
clock buffers and inverters        1,069            1,094            1,573            1,590
hold cells at the tree             2,041            1,949            2,766            1,985
SLVT share of logic cells          9.2%             9.3%             10.4%            9.0%
=================================  ===============  ===============  ===============  ===============

All delays and skews are in ps. The script's port skew is the spread between
the earliest and the latest of the 527 registers it finds on ``ld_*`` and
``res_*`` paths, while sign-off gives the largest distance of its 558 or 559 port
registers from their mean (limit 42.6 ps). The clock buffers include the SRAM
chains. On the placement of c68b8c3 the LVT tree of 6e78f2a would end 7.6 ps
over 380 ps with the derates, so the SLVT tree is needed there as well.

Key lines of the sign-off checks on the layout of 10ac474 (both passed)::

    slack  | setup/func/SS          | 0.027849 ns, u_dot_divide.u_add.shift_amount[0] to u_dot_divide.u_add.leading_zeros[3]
    slack  | hold/func/FF           | 0.007384 ns, u_sequencer.u_operand_stage.vector1[102] to u_sequencer.u_operand_stage.data_v[110] (scan input)
    clocks | port_skew/func/SS/clk  | 0.0078343 ns (at most 0.04255), 0 of 559 port registers over
    clocks | port_skew/func/FF/clk  | 0.0075198 ns (at most 0.04255), 0 of 559 port registers over
    clocks | slew/func/TT           | 28.691 ps (at most 60), 0 of 16111 pins over

The same checks on the release placement with the settings of 76564cd gave
setup +30.5 ps, hold +7.0 ps, port skew 14.7 ps and a clock slew of 34.7 ps.

Not checked
-----------

The whole sign-off was not run on either new layout, only its slack and clocks
checks, so equivalence, electrical, IR drop and the power windows are open.
SLVT clock buffers leak about ten times as much as LVT ones (72 against 7 nW
for a ``BUFx12`` at TT). Even if all 1,590 clock buffers leaked as much, that is
0.12 mW against 2.656 mW of idle power, but ``make measure-power`` was not run. The ICGs
are still ``ICGx1`` RVT cells with 22 to 32 ps each, which is the next place to
look for room. Clock wire layers and non-default rules (``CLOCK_WIRE_LAYER``,
``-apply_ndr``) were left as they were, because wires take a small share of
the delay. The layout of 10ac474 was built as a trial with its two
settings given on make's command line; its inputs equal the committed files.
