Global-route congestion
=======================

The signed-off layout of commit 6e78f2a ends its first global route with
tracks over the capacity that the router keeps after the 25% layer
adjustment, and detailed routing was started on it. The log of
``make global-route`` (``5_1_grt.log``) reads::

    [INFO GRT-9038] Overflow: 391 tracks on 385 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 385 gcell edges exceed the adjusted capacity by 391 tracks; all have free tracks.
    M2             1136655        239987           21.11%             2 /  0 / 110
    M4             1195931        460686           38.52%             2 /  0 / 188
    M6             1275431        521169           40.86%             1 /  0 / 88
    [INFO GRT-9011] Tightest area (133.4, 143.6) (135.7, 145.9) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.
    [INFO GRT-9010] 298 gcell edges exceed the adjusted capacity by 300 tracks; all have free tracks.

The last line is the state after the repairs of the global-route stage. The
goal was a global route without overflow, with setup after the clock tree no
worse than +4.1 ps (after the post-CTS repair) and the outline unchanged.

Every run below was made with ``make BUILD_DIR=... NUM_CORES=4 global-route``
from the synthesized netlist of the frozen RTL. At 4 threads the unchanged
flow gave a global-route database identical to the signed-off one built at 8
threads (same checksum), so the baseline column is both.

Congestion map
--------------

``runs/congestion.png`` is drawn by ``scripts/congestion_image.tcl`` from the
router's congestion report (``congestion.rpt`` of the global-route stage) over
the global-routed DEF. Overflow is summed over tiles of 2.85 um and drawn in
three levels: teal for one track, wine for two to four, pink for five or more.
The committed picture shows the layout of the flow at commit c68b8c3. The
signed-off layout's map is the version of commit 03b7e36.

Hot spots
---------

Each report entry is one gcell with the overflow of one direction, the layers
of that direction added up, so the layer shares below are the horizontal
wire of the route guides inside each area. Unit names come from the cells
and flops on the nets of the entries.

=====  ===========================  ======  ====================  ==========================================  ===================================================
Spot   Area (um)                    Tracks  Layers (horizontal)   Nets and units                              Cause
=====  ===========================  ======  ====================  ==========================================  ===================================================
H1     x 130 to 165, y 110 to 170   295     M2 32%, M4 35%,       operand stage (618 OA332 select cells and   the mouth of the channel between coupling 2 and 3,
                                            M6 31%                608 scan flops from x 130 to 160), field    where the read buses of both macros turn into the
                                                                  registers of coupling 2 and 3, triad        band, filled with logic at the full target
                                                                  merge, read bus of coupling 3               density; triad 1's third part (coupling 5) in the
                                                                                                              south-west corner, whose field register fed the
                                                                                                              merge across the band
H2     x 165 to 215, y 125 to 150   56      M2 33%, M4 40%,       operand stage, field register of coupling   the same band at its densest, with the camera-block
                                            M6 25%                4, triad merge, read bus of camera block 1  read bus running west into it
H3     x 296 to 300, y 5 to 50      7       M2 10%, M4 30%,       pins of vector 0 and 1, and of camera       channel width: the 64x256 pairs face a 15 um channel
       and y 189                            M6 59%                blocks 0 and 2 (one track)                  with 523 pins a macro on 46.8 um of edge, 1.8 times
                                                                                                              the pin density of the coupling channels
H4     x 113 to 118, y 200 to 222   7       M4 4%, M6 95%         write data of coupling 0, 1 and 2 (one      macro order: the write data register of a triad
       and x 50, y 42                                             register for triad 0), and of 6, 7 and 8    drives pin edges in two channels, and the router
                                                                                                              crosses over the macros on M6, which the power
                                                                                                              straps there leave at one or two tracks
other  nine small spots in the      26      mostly M2 and M4      lane packer, landmark buffer, operand       cell density in the band
       band                                                       stage, read bus of camera block 1
=====  ===========================  ======  ====================  ==========================================  ===================================================

The routed picture also looks dense beside the north-east camera blocks and
at the east result pins. The report has one track at the camera-block pin
edge (H3) and none at the result pins, so the result pins were left as they
are. Most nets in H1 are short (1,082 of 1,384 span less than 20 um), so the
spot is pin density more than through traffic. Lowering the placement density
(run 1) spread every unit, lengthened the wires and made the overflow worse,
which ruled out a global density change.

Fixes
-----

All four are in ``flow/floorplan.tcl`` and ``flow/config.mk`` (commit
c68b8c3). ``flow/global_route.tcl`` is unchanged.

* Channel mouths (H1). A soft placement blockage covers each of the four
  coupling channel mouths, channel-wide, from 10 um inside the channel to 10
  um into the band. The placer keeps cells out, and the read and write buses
  can turn there. The lone pin edge of the last north macro faces open
  ground and gets none (in run 5 a blockage there moved 12 tracks up that
  edge).
* Placement aim (H1, H2). Routability-driven placement swells cells until its
  own routes reach ``-routability_target_rc_metric``. At the default 1.0 its
  last estimate still left the top 1% of gcells at 1.07 of capacity, in the
  band, so ``GLOBAL_PLACEMENT_ARGS`` aims at 0.8. The top 1% then ends at
  0.93.
* Coupling order by triad (H1, H4). The coupling macros now stand in the
  slots north 0 1 3 4 5 and south 2 6 7 8. Triad 0 takes the west channel of
  the north row and the macro under it, so its write bus goes down one
  channel, across the band and up the other. Triad 1 fills the rest of the
  north row next to the operand stage. Triad 2 keeps the south row, and its
  bus still spans two channels.
* Channels of the 64x256 pairs (H3). The camera-block and vector pairs face
  27 um channels (15 um times 84 / 46.8). The south row then needs 343.9 um,
  still within the 344.5 um core.

Runs
----

Overflow is in tracks over the adjusted capacity, for the first global route
and after the repairs of the stage. Setup is the worst slack after the
post-CTS repair (SS), and latency the largest register clock latency that the
post-CTS script prints (placement estimate).

===  ========================================================  ======  =======  ========  =========
Run  Change                                                    First   After    Setup     Latency
                                                                       repairs  (ps)      (ps)
===  ========================================================  ======  =======  ========  =========
0    signed-off settings                                       391     300      +4.1      365.9
1    pair channels 27 um, placement density 0.47                449     375      +14.8     403.0
2    pair channels, triad 1 at the east end of both rows        725     578      +4.3      388.9
3    pair channels, placement aim 0.9                          317     298      +14.8     365.1
4    as 3, mouth blockages in the south row and, through a     83      68       +18.7     353.5
     script error, at the inner ends of the north channels
5    as 3, blockages at every mouth and at the lone pin edge   263     130      +14.6     387.8
6    as 3, blockages at the four channel mouths                125     81       +15.7     366.2
7    as 6, placement aim 0.8                                   81      64       +15.0     369.4
8    as 7, coupling order by triad (commit c68b8c3)            23      18       +16.3     386.1
9    as 8, layer adjustment 0.15 on M5 to M7                   2       2        +16.3     386.1
10   as 8, placement aim 0.9                                   127     120      +0.4      394.1
===  ========================================================  ======  =======  ========  =========

Run 9 lowers the adjustment of the upper layers, where no cell pins are. The
count falls to 2 tracks, but the router's own estimate then puts the tightest
area at 110% of what detailed routing can fill and 0.3% of the die above
100% (0.0% in run 8), so the lower adjustment only moves the limit and was
not kept. Run 4 came out better than run 6, but the blockages there sat
where no congestion had been seen, and the effect was not followed up.

Results
-------

Both columns at 4 threads, from the same netlist.

==========================================  ================================  ================================
Figure                                      signed-off settings (6e78f2a)     commit c68b8c3
==========================================  ================================  ================================
first global route, over adjusted capacity  391 tracks on 385 edges           23 tracks on 23 edges
by layer (M2, M3, M4, M5, M6, M7)           110, 4, 188, 1, 88, 0             6, 0, 7, 0, 10, 0
after the stage's repairs                   300 tracks on 298 edges           18 tracks on 18 edges
tightest area                               104%, 0.2% of the die over 100%   101%, 0.0% of the die over 100%
global-route wire                           1,452,306 um                      1,445,241 um
setup after the post-CTS repair             +4.1 ps                           +16.3 ps
setup and hold at the end of the CTS stage  +9.1 ps, +4.7 ps                  +16.2 ps, +6.7 ps
setup at the end of global route            +13.5 ps                          +15.9 ps
hold buffers at the tree, at global route   2,041, 3,944                      2,766, 3,859
clock buffers                               1,030                             1,536
register clock latency at the tree          350.6 to 365.9 ps                 371.9 to 386.1 ps
utilization at global route                 61.6% (48,749 um2)                61.8% (48,927 um2)
core, die                                   344.5 x 229.8 um, 81,647 um2      344.5 x 229.8 um, 81,647 um2
floorplan check                             10 passed                         10 passed
==========================================  ================================  ================================

What is left and what was not run
---------------------------------

Global route is not yet clean. Each of the 23 remaining edges is one track
over, and the router finds free tracks on all of them:

* 13 in the band under coupling 4 (x 147 to 154, y 125 to 137), on the gcell
  columns of two M5 straps, whose vias down to the M2 rails on every row take
  horizontal tracks from M3 and M4. The operand stage is placed there.
* 7 over the observation-list macro (x 221 to 230, y 73 to 83), from the read
  bus of vector 1 and the load port's write data crossing it westward, and at
  x 229, y 141 from the read bus of camera block 1.
* 2 at the pin edge of coupling 6, where the write bus of triad 2 crosses to
  the other south channel.
* 1 each at (99, 134), (164, 110) and (191, 93).

Detailed routing was not run, since the global route is not clean, so router
DRC and setup after routing are unchecked. Neither the 8-thread flow nor any
sign-off group was run on the new layout. The clock tree of run 8 has 506
more buffers and about 20 ps more register latency at the tree than the
signed-off one. The latency moved by up to 50 ps between runs whose changes
had nothing to do with the clock, so its cause is not known, and insertion
delay must be measured on the routed design before this layout is taken.
Setup after the post-CTS repair also moved by up to 18 ps between runs (run
10 reached only +0.4 ps), so the +16.3 ps of run 8 is not a stable margin.
The floorplan section of the specification still describes the coupling
macros in index order and 15 um channels for the camera-block and vector
pairs.
