First placement
===============

The first placement of the real design at LANES 6 (commit 0463bf8, ``make
place``, 8 threads, 1 minute 41 seconds from RTL) used the designed floorplan:
the core came out 339.1 by 226.3 um (1.499) from the synthesized area, with the
18 macros fixed in their rows, each R0 or MY. Every plain flop was swapped for
an SDFH scan flop after the floorplan, so the placed timing counts them.

The floorplan check passed all nine of its items::

    PASS utilization: 61.4% (87951 cells, 18 macros; 47138 of 76729 um2), within 52% to 62%
    PASS outline: core 339.1 x 226.3 um, width to height 1.499, within 5% of 1.5
    PASS macros: 18 memories fixed, each R0 or MY, inside the core
    PASS pins: 260 west, 259 east, 34 south; clk in the middle of the south edge, all on M1 to M7
    PASS clock-gating: 13873 of 14293 flops (97.1%) behind clock gates
    NOTE scan-chains: not stitched yet (no SI pin is connected)

Setup at SS with ideal clocks is -57.1 ps (TNS -5.95 ns) after detailed
placement, before any setup repair. The worst path lies inside the gather
accumulator's adder (``u_sequencer.u_landmark_buffer.u_add``), from its
operand register through alignment and the 28-bit add to the sum register,
about 30 cells with the scan flop's 101 ps clock-to-output. The adder and the
multiplier use their first stage only to register the operands, so the other
two stages carry all the logic. The fix is to move the operand compare and
swap (and the multiplier's first partial products) into the first stage.

Still open at this stage: utilization is already 61.4% before the clock tree
and hold buffers, so the growth factor of 1.25 from synthesis to the routed
design looks too small for 62% routed; hold repair has not run (19 endpoints
miss at FF, into the vector macros); the scan chains are not stitched.

.. image:: placed.png
   :width: 600
