Integration notes
=================

The mapping accelerator carries two ``khojak_pcg`` blocks, which take
bundle-adjustment windows in turn. Each block is a hard macro of 348.840 by
234.090 um (a core of 344.5 by 229.8 um) with its 18 SRAM macros inside, one
clock, one synchronous reset and one supply. One layout serves two speed
grades, 851 ps (1.175 GHz) and 800 ps (1.25 GHz), which differ only in the
clock period. The load stream comes in on the west edge from the linearization
engine, the result stream leaves on the east edge towards the state-update
engine, and the clock and scan pins sit together in the middle of the south
edge. Signals inside the block use M1 to M7, and the main supply straps run on
M8 and M9. The ports and packets are defined in the interface document.

The figures below belong to the layout of release 3.2. Every figure comes from
one build of the flow inputs of commit 20c4d9c. The release commit a0cf8f3
differs from them only in the comments of two constraint files, and its own
build gave the same final DEF. The exceptions are the figures marked as release
3.1's, which are quoted from release 3.1's notes. A figure that depends on the
clock is given at both grades. The last column of each table names the run that
gave the figure:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What was run
   * - layout
     - the final DEF of release 3.2 (SHA-256
       f8fe6a0b6e6f5cabfb23df3a774dc300383eb8091c4e54982a31e93f38d5853b),
       built by the flow at 8 threads
   * - views
     - the hand-off views of that build (``make views``)
   * - read-back
     - ``make check-views`` on those views, which compares the models with
       flat timing by the router's timer and by OpenSTA
   * - abstract
     - ``make compare-abstract`` on the LEF and the final DEF, against release
       2.0's reference
   * - floorplan
     - ``make check-floorplan`` on the final DEF
   * - sign-off
     - the sign-off command's full runs on that layout in the configurations
       ``khojak_pcg`` (851 ps) and ``khojak_pcg_1250`` (800 ps), both with
       ``--record``
   * - insertion
     - ``make measure-insertion`` on the final DEF, with the slow and fast
       extracted wires of its hand-off views
   * - memory clocks
     - ``scripts/memory_clocks.tcl``, as ``make memory-clocks`` runs it, on
       the final DEF with the wires of its hand-off views
   * - power windows
     - ``make measure-power GRADE=1175`` and ``make measure-power
       GRADE=1250`` on the final DEF, as ``make views-power`` runs them
   * - memory edges
     - ``scripts/memory_edges.py`` on the work folders of those two power
       runs, with the enabled cycles of the 851 ps run taken from the 800 ps
       run, as ``make views-power`` does
   * - scan list
     - ``scripts/scan_chains.py check`` on the final netlist and chain list of
       the same layout, as ``tools/scan_shift.sh`` runs it
   * - release 3.1
     - release 3.1's figures as its own notes gave them, from its final DEF
       (SHA-256 20503b3a...)

Both full sign-off runs passed all 28 groups that apply (SIGNOFF PASS). They
ran with ``--record``, so each wrote its 25 figures to the record instead of
comparing them with release 3.1's. Against that record the timed endpoints rose
from 69,246 to 89,433 and the exceptions fell from 2 to 1, because the shift
mode no longer holds ``scan_en`` by case analysis. Both configurations time the
same layout, so every figure that does not depend on the clock, the whole
shift mode included, came out the same in both.

A rebuilt layout changes the tables and the worked example under Port budgets.
The budgets and rules in the text are the specification's.

Release 3.2
-----------

Release 3.2 is a new layout of the block with two changes against release
3.1, a floor in the stop rule and a shift-mode sign-off that times
``scan_en``. The abstract, the outline, the pins, the places of the memories,
the flow and its settings are release 3.1's, as are the budgets and both
grades. For the chip this means:

* A new GDS, netlist, pair of SPEF files, pair of Liberty models and set of
  hand-off SDC files, which the chip takes together. The set is made as in
  release 3.1, with one functional SDC for each grade and corner and one
  scan-shift SDC for each corner (see Views).
* The abstract is unchanged. ``make compare-abstract`` checks the LEF and
  final DEF against release 2.0's reference and finds 0 differences in the
  outline (348.84 by 234.09 um), in the 555 pins with their 585 shapes and in
  the places of the 18 memories.
* The mean clock arrival at the port registers is 315.5 ps at SS and
  199.6 ps at FF, 16.6 ps and 14.8 ps later than release 3.1's 298.9 ps and
  184.8 ps. The chip must balance the neighbours' port registers to the new
  figures, because the port budgets count from them. The port delays of the
  hand-off SDC follow the new tree. At SS an input's ``-max`` delay on the
  load budget moves from 649.269 ps to 668.371 ps and its ``-min`` delay from
  269.236 ps to 283.088 ps (see Views).
* Neither the sign-off's shift constraints nor the hand-off scan-shift SDC
  hold ``scan_en`` at 1 any longer. The paths from ``scan_en`` to every scan
  flop's SE pin, to the register gates' test enables and to the enables of
  the 18 memory gates are now timed at the 10 ns shift period against the
  3 ns budget, setup and hold at SS and FF, and the worst shift setup path
  starts at ``scan_en`` (see Scan). The functional mode still holds
  ``scan_en`` low.
* After at least one completed iteration, a delta' that passes the NaN,
  negative and threshold tests but lies below 2^-100 now ends the solve with
  ``PRECISION_LIMIT`` (status 6), before the cap test (interface document,
  section "Status codes", and specification, section "Stop rule"). Only a
  window whose threshold (tol x tol) x delta_0 lies below 2^-100 can end
  differently from release 3.1, that is one with tol = 0, with tol below
  2^-63 or with a very small delta_0. In such a window the first delta'
  below 2^-100 now ends the solve, with ``CONVERGED`` if it lies at or below
  the threshold, and otherwise with ``PRECISION_LIMIT`` and x of the last
  completed iteration. With tol = 0, release 3.1 could let the solve run on
  until a value overflowed and return ``NOT_FINITE``. With a normal
  threshold below 2^-100, the floor can now end the solve with
  ``PRECISION_LIMIT`` before its threshold even where binary32 could have
  reached it, so a window that needs its tolerance must keep delta_0 at or
  above 2^-100 / (tol x tol). Scaling b by a power of two 2^k scales x by
  2^k and delta_0 and the threshold by 2^2k exactly, as long as no value
  flushes or overflows. The ports, the packets and every cycle count are
  release 3.1's.
* The power of each grade at TT, at its own clock, against release 3.1's in
  parentheses, is:

  .. list-table::
     :header-rows: 1
     :widths: 12 18 18 18 18 16

     * - Case
       - 851 ps, block with the memories
       - 851 ps, standard cells
       - 800 ps, block with the memories
       - 800 ps, standard cells
       - Run
     * - full load
       - 38.652 mW (38.027 mW)
       - 30.174 mW (29.549 mW)
       - 40.960 mW (40.297 mW)
       - 32.088 mW (31.426 mW)
       - power windows, release 3.1
     * - loading
       - 15.335 mW (15.576 mW)
       - 9.307 mW (9.548 mW)
       - 16.152 mW (16.411 mW)
       - 9.887 mW (10.146 mW)
       - power windows, release 3.1
     * - idle
       - 5.598 mW (5.745 mW)
       - 3.278 mW (3.425 mW)
       - 5.794 mW (5.953 mW)
       - 3.474 mW (3.633 mW)
       - power windows, release 3.1

  The memories draw what they drew in release 3.1, because each one gets the
  same clock edges. At 851 ps the standard cells draw 2.1% more at full load,
  2.5% less while loading and 4.3% less at idle, and the 800 ps grade moves
  alike, so the loading and idle shares of full load fell (see Power).
* The layout carries 68 spare clusters, four fewer than release 3.1, and no
  change uses them (see Spare cells).

Release 3.1
-----------

Release 3.1 gated the clock of each of the 18 memories. Each memory wrapper
has its own clock gate, enabled exactly by the wrapper's chip enable and shut
in scan shift, so a memory sees a clock edge only in a cycle that reads or
writes it (specification, section "Memories"). Release 3.0's memories hung on
the register tree ungated and drew 59.2 to 62.9 mW in every window, idle
included, so release 3.1's block drew 58% less than release 3.0 at full load,
77% less while loading and 91% less at idle, at both grades. It was a new
layout on release 3.0's abstract, with release 3.0's function, ports, budgets
and grades. Its shift SDC held ``scan_en`` at 1, so no sign-off mode timed
the paths from ``scan_en``. Run record Release 3.1 gives its figures.

Release 3.0
-----------

Release 3.0 was a new base layout closed at 800 ps at SS and signed off in two
configurations of the one level, ``khojak_pcg`` at 851 ps and
``khojak_pcg_1250`` at 800 ps, with one set of views for both grades and a
functional hand-off SDC for each grade and corner. It carried release 2.1's
status code 6 in the RTL, kept release 2.0's abstract, moved the M5 strap
pairs to a pitch of 5.7 um, and clocked its memories from the register tree
without gates. Commit 653b22d builds it with ``make signoff``. Run record
Release 3.0 gives its figures.

Release 2.1
-----------

Release 2.1 was a metal-only change on release 2.0's masks. It added status
code 6 for a zero p . q after at least one completed iteration (interface
document, section "Status codes") with three spare gates and nine rerouted
nets, and it kept release 2.0's abstract. Run record Release 2.1 gives its
figures. The head no longer builds its views folder,
``build/khojak_pcg_metal/views/``. To get those views, check out 858c052 and
run ``make metal-views``, or ``make metal-signoff`` for the whole sign-off.

Release 2.0
-----------

Release 2.0 was a new base layout with release 1.1's check field in the RTL
and the first spare cells. Its outline, pins and memory places equal release
1.0's, and it added the spare table to the views. It was signed off at 851 ps.
Commit d62f8c4 builds it with ``make signoff`` (run record Release 2.0), and
these notes quote its figures only where a later release is compared with it.

Pins
----

Every signal pin is a rectangle of 24 by 84 nm at the block's boundary.
Positions are pin centres in um from the block's lower-left corner, in the
orientation of the views. The abstract LEF carries the same shapes as the DEF.
The pins are release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 9 16 7 22 38 8

   * - Edge
     - Pins
     - Layer
     - Span along the edge
     - Order, from the south or west end
     - Run
   * - west
     - ``ld_*`` and ``rst_n`` (260)
     - M4
     - y = 88.284 to 145.788, at 0.192 or 0.240 um
     - ``ld_data[0]`` to ``ld_data[127]``, ``ld_last``, ``ld_ready``,
       ``ld_valid``, ``rst_n``, ``ld_data[128]`` to ``ld_data[255]``
     - layout
   * - east
     - ``res_*`` (259)
     - M4
     - y = 51.132 to 135.132, at 0.288 or 0.336 um
     - ``res_data[0]`` to ``res_data[127]``, ``res_last``, ``res_ready``,
       ``res_valid``, ``res_data[128]`` to ``res_data[255]``
     - layout
   * - south
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out`` (34)
     - M5
     - x = 167.196 to 189.180, mostly at 0.672 um
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[9]``, ``clk`` (x = 174.444),
       ``scan_in[10]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - layout
   * - north
     - none
     -
     -
     -
     -
   * - top
     - ``VDD``, ``VSS``
     - M9
     - 16 straps each, given under Power grid
     -
     - layout

Each stream keeps its control pins between bits 127 and 128 of its data, with
bit 0 southmost, so the neighbours' buses can reach the edges in the same order
without crossing. The port registers sit beside their pins, and ``ld_ready`` and
``res_valid`` come straight from registers. The abstract closes M1 to M7
over the whole block, so no route of the chip crosses it there, and carries
the M8 straps as obstructions. M9 holds only the ``VDD`` and ``VSS`` pins,
open to the chip's grid above.

Clock
-----

``clk`` drives one tree with one level of clock gates, which reaches every flop
and the clock pins of the 18 memories. Each memory sits behind a gate of its
own, one level like every other sink. The gate (``ICGx1``) stands beside the
macro's clock pin and drives one ``BUFx12f_ASAP7_75t_SL`` at the pin, and a
chain of SLVT ``BUFx6f`` buffers hangs it on the register tree. The chains are
aimed so that the macro pin leads the mean register arrival by 40 ps at SS,
which gives the memories their 50 ps of input hold, so the memory branches are
shorter than those of the flops. Insertion delay is counted on the rising edge
from the ``clk`` pin, driven as the constraints assume (by a BUFx4 cell), to
each clock pin. The specification limits it to 380 ps at SS so that the
block's tree balances with those of both neighbours. The tree does not depend
on the grade, and the sign-off runs at 851 ps and at 800 ps time the same
arrival at every register.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS (0.63 V, 100 C)
     - FF
     - Run
   * - flops, minimum to maximum
     - 304.8 to 331.0 ps
     - 183.4 to 203.7 ps
     - insertion
   * - flops, mean
     - 318.8 ps
     - 192.8 ps
     - insertion
   * - memories behind their gates, minimum to maximum
     - 265.7 to 285.1 ps
     - 159.2 to 168.5 ps
     - insertion
   * - latest sink with the constraints' 5% late OCV derate
     - 347.6 ps
     - not measured
     - insertion
   * - mean arrival at the port registers, the reference of the port budgets
     - 315.5 ps
     - 199.6 ps
     - sign-off
   * - skew of the 560 port registers, as the largest distance of an arrival
       from their mean (limit 40 ps at 800 ps)
     - 9.4 ps
     - 7.4 ps
     - sign-off
   * - ``clk`` in the Liberty models, earliest and latest clock tree path at
       the least input slew
     - 249.7 to 324.1 ps
     - 156.4 to 206.2 ps
     - read-back

At TT the mean arrival at the port registers is 240.5 ps and their skew
7.6 ps. Both configurations gave the same arrivals and skews, against limits
of 40 ps at 800 ps and 42.6 ps at 851 ps. The insertion script finds 527
registers on ``ld_*`` and ``res_*`` and measures their spread from the
earliest to the latest, 14.6 ps at SS. That is another measure of the same
registers and not the one the limit applies to.

The memory clocks are measured with the constraints' derates, late at SS and
early at FF, against the mean arrival of the 16,154 registers (334.7 ps at SS
and 183.1 ps at FF, against release 3.1's 316.3 ps and 169.6 ps). The memory
branches moved later with the register tree, and their lead on the registers
at SS now lies closer to the 40 ps aim. The worst hold margin at a memory
input is smaller than release 3.1's and lies at ``wd_in[31]`` of
``u_vector_0``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Memory clock pins, all 18
     - Release 3.2
     - Release 3.1
     - Run
   * - arrival at SS, late derate
     - 279.0 to 299.4 ps
     - 259.1 to 289.5 ps
     - memory clocks, release 3.1
   * - arrival at FF, early derate
     - 151.2 to 160.1 ps
     - 136.7 to 153.1 ps
     - memory clocks, release 3.1
   * - lead on the mean register arrival at SS (aim 40 ps)
     - 35.3 to 55.7 ps
     - 26.8 to 57.2 ps
     - memory clocks, release 3.1
   * - lead on the mean register arrival at FF
     - 23.1 to 31.9 ps
     - 16.5 to 32.9 ps
     - memory clocks, release 3.1
   * - clock slew at TT (limit 60 ps)
     - 17.0 to 18.5 ps
     - 16.9 to 18.4 ps
     - memory clocks, release 3.1
   * - setup slack of the gate's enable at SS
     - +105.4 to +169.9 ps
     - +85.2 to +174.5 ps
     - memory clocks, release 3.1
   * - worst hold slack on each memory's inputs at FF
     - +12.5 to +46.9 ps
     - +18.9 to +40.4 ps
     - memory clocks, release 3.1

The chip's tree should reach the neighbours' port registers at the block's
mean arrival, because the port budgets below count from it.

The Liberty models give the insertion delay as tables over the slew at the
``clk`` pin, without an outside driver and without the OCV derates, so their
first entry, at a slew of zero, lies below the measured figures. Those drive
the pin with the constraints' BUFx4 cell, which gives it a slew and adds its
own delay, so the latest flop at SS measures 331.0 ps against the model's
324.1 ps. When the chip is timed with the model, its timer reads the
tables at the slew of the chip's own clock net, and nothing needs correcting.
When the chip's tree is balanced to a fixed latency, use the measured figures,
because the specification's 380 ps limit is counted the same way, and the mean
arrival for the port registers.

Port budgets
------------

A budget is the neighbour's share of the cycle. The block takes the rest. The
budgets are the same at both grades, so the block's share is 51 ps smaller at
800 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay
     - Output delay
   * - ``ld_valid``, ``ld_data``, ``ld_last``, ``rst_n``
     - 340 ps
     -
   * - ``ld_ready``
     -
     - 340 ps
   * - ``res_ready``
     - 425 ps
     -
   * - ``res_valid``, ``res_data``, ``res_last``
     -
     - 425 ps
   * - ``scan_in`` and ``scan_out`` in function
     - 340 ps
     - 425 ps
   * - ``scan_en`` in function, with a setup multicycle of 11 periods at
       851 ps or 12 at 800 ps
     - 3 ns
     -
   * - every port in scan shift (10 ns), ``scan_en`` included
     - 3 ns
     - 3 ns

The budgets count from the mean clock arrival at the block's port registers,
not from the ``clk`` pin. The constraints take as their reference the register
whose arrival lies nearest that mean at every corner, so the budgets follow
the built tree. Take the load stream at SS, where the mean arrival is
315.5 ps. Data launched by an edge at the ``clk`` pin must reach the ``ld`` pins
within 315.5 + 340 = 655.5 ps of that edge. The block has the rest of the
cycle, 511 ps at 851 ps or 460 ps at 800 ps, from the pin to its register,
less the 25 ps uncertainty and its own skew. In the other direction
``ld_ready`` must be at its pin within 511 ps (or 460 ps) of the mean arrival,
again less the uncertainty, which leaves the linearization engine 340 ps to
its register. If the chip balances the neighbours' port registers to the same
arrival, each side sees exactly its budget, and any offset of a neighbour's
registers from the mean comes out of that neighbour's share. The result stream
works the same way with 425 ps, because the state-update engine lies farther
away, which leaves the block 426 ps at 851 ps and 375 ps at 800 ps.

``scan_en`` is static in function, and the sign-off's functional mode holds
it low. The functional hand-off SDC still times it, against the shift budget.
Its input delay is 3 ns, and its setup check moves out by the whole functional
periods that fit in the 10 ns shift period, so the check falls at 9,361 ps at
851 ps and at 9,600 ps at 800 ps. The hold check stays at the launch edge. The
chip must keep this multicycle, because at SS the block's ``scan_en`` tree
takes longer than a functional cycle (see Views). In scan shift the sign-off
and the shift SDC time it like every other input (see Scan).

Every minimum delay is zero. An input may therefore change at the mean arrival
itself, and an output changes no earlier than that. A neighbour whose registers
are clocked later than the mean must cover the difference in its own hold
margin. The sign-off timed both modes at SS, TT and FF against these budgets at
both grades and met them all.

Reset
-----

``rst_n`` is synchronous and active low, and the block has no asynchronous
reset. The chip must drive it from a register on ``clk``, within the load
stream's 340 ps, and keep the clock running while it is low. It must be low
for at least two cycles. The testbench holds it low for four cycles in the
middle of a load, 2,000 cycles into a solve, and while a solution beat or the
status beat waits. Each block has its own ``rst_n``, and one block may be
reset at any time while the other works.

The reset is two registers deep. The first stage sits beside the load pins and
the second is a local register in each unit, so every unit leaves reset on the
same edge. Counting from e0, the first rising edge that samples ``rst_n`` low,
and from f0, the first that samples it high again:

=====================  ======================================================
Edge                   Block
=====================  ======================================================
e0 and e1              a beat can still transfer on either stream, and
                       belongs to the window that the reset aborts
from e1 on             ``ld_ready`` and ``res_valid`` are low, cleared from
                       the first stage
e2 and later           every other control register is cleared on each edge
                       while the reset lasts
f1                     ``ld_ready`` rises
f2                     the first beat can transfer
=====================  ======================================================

No beat transfers while the logic behind a port is in reset, so the neighbours
may leave their valid and ready signals as they are. A reset aborts both
streams and forgets the window. The memories keep their contents, but the load
port forgets which packets it has received. The neighbours must follow these
rules:

* The linearization engine treats every beat up to and including e1 as part of
  the aborted window. Once ``ld_ready`` is high again it loads a new window in
  full, starting with a configuration packet and sending all five data packets
  before the start packet.
* The state-update engine discards everything received since the last status
  packet it accepted, a complete solution packet included, because a reset
  between a solution and its status leaves that solution without one.

The interface document, section "Reset", gives the same sequence from the
ports' side.

Scan
----

Full scan uses mux-D flops. ``scan_en`` high selects the scan input of every
flop, holds every register clock gate open and shuts the 18 memory gates, and
the chains shift at 100 MHz. The memories therefore get no clock edge in
shift and keep their contents and read data. ``scan_en`` must be held low in
functional operation. The Liberty models leave it free, as the flow does, so
they carry its setup and hold arcs, and the functional hand-off SDC times them
against the shift budget with the multicycle given under Port budgets. The
sign-off's functional mode holds it low, which only takes those arcs away.

The shift mode is timed with ``scan_en`` free. Neither the sign-off's shift
constraints nor the hand-off scan-shift SDC hold it by case analysis, so the
paths from ``scan_en`` to every scan flop's SE pin, to the test enables of the
register clock gates and to the enables of the 18 memory gates are timed at
the 10 ns shift period against the 3 ns budget, setup and hold, at SS and FF.
Every flop's D and SI inputs are then both timed at the shift period. The
memory gates' enables are no longer constant in this timing, so the memories
are clocked in it and the paths into their inputs are timed like those into
the flops. If the chip's own shift mode holds ``scan_en`` at 1, these paths
go untimed there, so it should leave ``scan_en`` free as the shift SDC does.

The views deliver a stand-alone scan-shift SDC per corner,
``khojak_pcg_shift_slow.sdc`` and ``khojak_pcg_shift_fast.sdc``, for both
grades. Each holds the 100 MHz shift clock, its uncertainties and derates, a
load of 10 fF on every output, and every port, ``scan_en`` included, at its
3 ns budget as plain port delays relative to the ``clk`` port. It is written
like the functional files and read back alone on the netlist without a
warning.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 15 10

   * - Port delay in the scan-shift SDC
     - SS, -max
     - SS, -min
     - FF, -max
     - FF, -min
     - Run
   * - every input, ``scan_en`` included
     - 3,328.371 ps
     - 283.088 ps
     - 3,206.737 ps
     - 180.037 ps
     - views
   * - every output
     - 2,716.912 ps
     - -328.371 ps
     - 2,819.963 ps
     - -206.737 ps
     - views

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Value
     - Run
   * - chains
     - 16, chain k from ``scan_in[k]`` to ``scan_out[k]``
     - scan list
   * - lengths
     - 1,010 flops on chains 0 to 9, 1,009 on chains 10 to 15
     - scan list
   * - flops on the chains
     - 16,154, every functional flop of the block; the 68 spare flops are on
       no chain
     - scan list
   * - shift cycles to fill every chain
     - 1,010 (10.10 us at 100 MHz)
     - scan list
   * - setup slack in scan shift at SS and FF
     - +5.56 ns and +6.29 ns, both from ``scan_en``
     - sign-off
   * - hold slack in scan shift at SS and FF, over every path, those from
       ``scan_en`` included
     - +20.9 ps and +6.5 ps
     - sign-off

The worst shift setup path runs from ``scan_en`` to the SE pin of
``u_load_port.wr_camera_data[226]``. At SS the signal reaches the pin at the
end of its 3 ns budget, takes 1.29 ns through the ``scan_en`` buffer tree and
arrives 5.56 ns ahead of the required time. The shift mode's worst hold paths
are the functional mode's, and at FF the worst one ends at the port register
of ``ld_data[215]``.

Each flop passes its inverted output to the next, so a bit is inverted at every
flop it passes. Chains 0 to 9 have an even length and deliver their stream at
``scan_out`` as it went in, and chains 10 to 15 have an odd length and deliver
it inverted. The flops are cut by position into 16 strips from west to east,
chain 0 westmost. The 18 memories are not on the chains. The scan shift bench
of ``make signoff`` shifts a marker and a pattern through all 16 chains of the
final netlist bit for bit.

Spare cells
-----------

The layout carries 68 clusters of spare cells for later metal-only changes
(specification, section "Spare cells"), as ``make check-floorplan`` counts
them on the final DEF. Each cluster holds two NAND2, a NOR2, two inverters, a
buffer, an AOI21 and an OAI21 (all LVT), an SDFH scan flop and a tie-low cell
that ties every input of the cluster. The spares have no pins
at the block's edge and no function, so the chip sees them only in the views.
The netlist and the GDS hold them, and ``khojak_pcg_spares.tsv`` lists all 680
with their master, origin, orientation, cluster and dont_touch flag, and
whether a metal-only change used them. The spare flops' clock pins are tied
low, so they neither load the clock tree nor toggle, and they are on no scan
chain.

A metal-only change keeps the base layers of this layout. It changes the GDS,
the netlist, the SPEF and the Liberty models, and the chip takes them together
as it does now. The abstract stays unless the change moves a pin, which a
spare change is not meant to do. No change of release 3.2 uses a spare, so the
``used`` column reads ``no`` for every cell.

Power grid
----------

The block's grid ends in 16 VDD and 16 VSS straps on M9, which are its supply
pins. They run north to south over the full core height in pairs, each VSS
strap 1.0 um west of its VDD strap. Below them lie M8 straps of the same width
and pitch running east to west, straps on M5 to M7, the cell rails on M1 and
M2, and M5 straps over each memory that join its M4 supply stripes. The M9
straps are release 2.0's, and every strap on M5 to M9 is release 3.0's.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 30 20 10

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres, x
     - Extent, y
     - Run
   * - VSS
     - 16
     - 1.6 um
     - 21.6 um
     - 6.16 to 330.16 um
     - 2.151 to 231.939 um
     - layout
   * - VDD
     - 16
     - 1.6 um
     - 21.6 um
     - 8.76 to 332.76 um
     - 2.151 to 231.939 um
     - layout

The M5 straps of the core run north to south in 61 VSS and VDD pairs at a
pitch of 5.7 um, starting 0.25 um into the core, broken where the memories
stand. The router's gcells are 0.57 um wide, so every tenth gcell holds one
pair whole. In release 2.0 the pairs started 0.3 um into the core at a pitch
of 5.4 um, and a pair that straddled two gcells took tracks from both. The
chip does not connect to M5, so this changes nothing at its level.

The chip's grid must land on all 32 M9 straps from the layer above M9, at
points along their length. The block's drop below was computed with every
strap held at the supply over its whole length, so a strap fed at one end
only, or not at all, makes the drop inside the block larger than the table
gives.

The specification allows a static drop of 3% of the supply on each rail, from
the chip's supply to the cells. The block's share is what the sign-off measured
from the M9 straps, at the workload's power at TT (0.7 V) and the grade's
clock, with the memories counted at 3 mW for each of the nine 256x256 macros
and 1.2 mW for each other. The rest is left to the chip's grid and bumps. At
both grades the worst point of each rail lies at the same clock buffer
(``clkbuf_leaf_28_clk``), at x = 203.0 um and y = 166.1 um on VDD and
y = 166.3 um on VSS.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 15 15

   * - Rail and grade
     - Drop in the block
     - Left to the chip
     - Limit
     - Run
   * - VDD, 851 ps
     - 0.854% (5.98 mV)
     - 2.15% (15.02 mV)
     - 3%
     - sign-off
   * - VSS, 851 ps
     - 0.814% (5.70 mV)
     - 2.19% (15.30 mV)
     - 3%
     - sign-off
   * - VDD, 800 ps
     - 0.906% (6.34 mV)
     - 2.09% (14.66 mV)
     - 3%
     - sign-off
   * - VSS, 800 ps
     - 0.863% (6.04 mV)
     - 2.14% (14.96 mV)
     - 3%
     - sign-off

Power
-----

Three standard-cell figures describe the block's load cases at each grade. They
come from the workload case of the testbench, run at the grade's own clock and
simulated on the final netlist without cell delays (so glitches are not
counted), with its activity cut into three windows and analysed at TT with the
extracted wires of the hand-off views. Every driven net is annotated. The
windows are counted in clock cycles, so both grades measure the same work. The
memories are left out of these figures and given beside them. The sign-off's
total covers the whole block over the whole workload run.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 30 12

   * - Case
     - 851 ps, power at TT and share of full load
     - 800 ps, power at TT and share of full load
     - Window
     - Run
   * - full load
     - 30.174 mW, 100%
     - 32.088 mW, 100%
     - the solve of the workload window, from its start packet to its first
       solution beat, 66,876 cycles
     - power windows
   * - loading
     - 9.307 mW, 30.8% (limit 40%)
     - 9.887 mW, 30.8% (limit 40%)
     - the load of that window, 3,046 cycles
     - power windows
   * - idle
     - 3.278 mW, 10.9% (limit 15%)
     - 3.474 mW, 10.8% (limit 15%)
     - 2,000 cycles after the status beat, clock running, no window
     - power windows

The faster clock raises every dynamic figure by about the ratio of the
periods, and leakage stays, so both shares fall a little at 800 ps (by less
than 0.1 point) and the 851 ps grade is the one that binds. Most of the idle
figure is the clock tree, which keeps running. In the same windows it draws
5.905 mW at full load, 3.360 mW while loading and 2.512 mW when idle at
851 ps, and 6.279 mW, 3.571 mW and 2.670 mW at 800 ps. The other standard cells
draw 0.766 mW when idle at 851 ps and 0.804 mW at 800 ps. Against release 3.1
at 851 ps the clock tree draws 0.780 mW less at full load and 0.196 mW less
both while loading and at idle, and the other standard cells draw 1.405 mW
more at full load, 0.045 mW less while loading and 0.049 mW more at idle. The
loading and idle shares therefore fell, from 32.3% and 11.6% at 851 ps.

In the same windows the memories' typical views give the following, and the
block draws the sum of both:

.. list-table::
   :header-rows: 1
   :widths: 16 19 19 19 19 8

   * - Case
     - 851 ps, memories
     - 851 ps, block
     - 800 ps, memories
     - 800 ps, block
     - Run
   * - full load
     - 8.478 mW
     - 38.652 mW
     - 8.871 mW
     - 40.960 mW
     - power windows
   * - loading
     - 6.029 mW
     - 15.335 mW
     - 6.265 mW
     - 16.152 mW
     - power windows
   * - idle
     - 2.320 mW
     - 5.598 mW
     - 2.320 mW
     - 5.794 mW
     - power windows

The memories' idle figure is their leakage, because none of them gets a clock
edge there. Each memory gets a clock edge in exactly the cycles in which its
chip enable is high, in every window and at both grades:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Memory
     - Full load
     - Loading
     - Idle
     - Run
   * - cycles of the window
     - 66,876
     - 3,046
     - 2,000
     - memory edges
   * - ``u_coupling_0`` to ``u_coupling_8``, each
     - 9,216
     - 256
     - 0
     - memory edges
   * - ``u_landmark_inverse_0`` to ``u_landmark_inverse_2``, each
     - 2,304
     - 256
     - 0
     - memory edges
   * - ``u_camera_block_0`` to ``u_camera_block_2``, each
     - 608
     - 64
     - 0
     - memory edges
   * - ``u_vector_0``
     - 11,265
     - 0
     - 0
     - memory edges
   * - ``u_vector_1``
     - 21,440
     - 32
     - 0
     - memory edges
   * - ``u_observation_list``
     - 4,637
     - 254
     - 0
     - memory edges

Each figure is both the count of clock edges and the count of enabled cycles.

The sign-off's total splits as follows, at TT over the whole workload run of
the testbench (6.19 uJ in 83.4 us at 851 ps, 5.99 uJ in 78.4 us at 800 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 851 ps
     - 800 ps
     - Run
   * - clock tree
     - 5.57 mW
     - 5.92 mW
     - sign-off
   * - registers
     - 10.38 mW
     - 11.04 mW
     - sign-off
   * - combinational logic
     - 11.91 mW
     - 12.66 mW
     - sign-off
   * - memories
     - 46.37 mW
     - 46.77 mW
     - sign-off
   * - whole block
     - 74.22 mW
     - 76.39 mW
     - sign-off

By kind, the standard cells and the memories' typical views give 21.78 mW of
internal power, 12.18 mW of switching power and 2.47 mW of leakage at 851 ps,
and 23.17 mW, 12.95 mW and 2.47 mW at 800 ps. The sign-off adds the stated
3 mW or 1.2 mW a memory (37.8 mW in all) at both grades, so the memories'
typical views give 8.57 mW at 851 ps and 8.97 mW at 800 ps. Over the
full-load window they give 8.48 mW at 851 ps and 8.87 mW at 800 ps. Release
3.1's sign-off gave 73.70 mW at 851 ps and 75.83 mW at 800 ps.

``make views-power`` puts the three load cases beside the views, once for
each speed grade at its own clock, in ``views/power/1175/`` and
``views/power/1250/``. Each folder holds the power report of each window in
watts by group (``power_full.json``, ``power_loading.json`` and
``power_idle.json``), the activity it was computed from (``full.activity``,
``loading.activity`` and ``idle.activity``, toggle counts and time high of
every net), and ``conditions.txt`` with the corner, the clock, the wires and
the three figures. The windows are bounded by clock edges of the workload, so
they hold the same cycles at both grades, and ``make views-power`` stops if
they don't. It also stops unless, in every window, each memory's clock pin
rises in exactly the cycles in which its chip enable is high, and never in the
idle window. The enabled cycles are the chip enable's time high over the
period. At 851 ps the simulator's edges fall half a picosecond off that grid,
so the counts of the 800 ps run are used there. It needs the power run of
``make measure-power`` at each grade (``GRADE=1175`` or ``GRADE=1250``, about
40 minutes each), so it runs at the end of ``make signoff`` and not in ``make
views``.

Estimates
---------

The memories have a single typical timing view and stated power, so every
figure that includes them is an estimate:

* the timing of paths to and from the memories at SS and FF, which carry twice
  the OCV derate (10%) for that reason, and the memory arcs inside the block's
  Liberty models;
* the memory clock branches behind their gates, whose last buffer drives the
  pin capacitance of the typical views;
* the static IR drop, which counts the stated memory power;
* the sign-off's total power and its memories (see Power), and the memory
  power of the three windows with the block power that includes it.

The insertion delays to the flops, the port budgets, the pins, the grid, the
three standard-cell power figures of each grade and the memory clock edge
counts do not rest on the memory views.

Views
-----

``make views`` writes the hand-off set of release 3.2 into
``build/khojak_pcg/views/``. Each corner is written in three sessions of its
own, one for each grade and one for scan shift. A grade's session reads its
grade file ahead of ``constraints/views.sdc``, which leaves the outside drivers
out (a Liberty model would count the clock port's driver into every arc) and
``scan_en`` free of case analysis. The 800 ps session writes every view, and
the 851 ps and shift sessions write only their SDC. Each session reads back the
SPEF it has just written before it times the block, so the Liberty models are
timed on the extracted wires that are delivered. Release 2.1's set is no
longer built by the head (see Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``khojak_pcg.gds``
     - layout, the file that the sign-off reads. The 18 memories are empty
       cells, because the kit has no layout for them.
   * - ``khojak_pcg.lef``
     - abstract, as described under Pins
   * - ``khojak_pcg_slow.lib``, ``khojak_pcg_fast.lib``
     - timing models at SS and FF for both grades: setup and hold of every
       input, early and late clock-to-output of every output, and the ``clk``
       insertion delay
   * - ``khojak_pcg.v``
     - final netlist, with the scan chains
   * - ``khojak_pcg_slow.spef``, ``khojak_pcg_fast.spef``
     - extracted wires, one file a session. The kit has a single set of
       extraction rules, so both files hold the same wires.
   * - ``khojak_pcg_1250_slow.sdc``, ``khojak_pcg_1250_fast.sdc``
     - functional hand-off constraints of each corner at 800 ps
   * - ``khojak_pcg_1175_slow.sdc``, ``khojak_pcg_1175_fast.sdc``
     - functional hand-off constraints of each corner at 851 ps
   * - ``khojak_pcg_shift_slow.sdc``, ``khojak_pcg_shift_fast.sdc``
     - scan-shift hand-off constraints of each corner (see Scan)
   * - ``khojak_pcg_spares.tsv``
     - the spare table (see Spare cells)
   * - ``power/1175/``, ``power/1250/``
     - the three load cases at each grade, after ``make views-power`` (see
       Power)
   * - ``logs/``
     - the sessions that wrote the views and read the SDC back

A functional hand-off SDC holds the clock, its uncertainties, the OCV derates,
the port budgets and the multicycle on ``scan_en``, without drivers or loads.
The scan-shift files are described under Scan. The project's constraints count
the budgets from the mean clock arrival at the registers through a helper of
the sign-off installation, so the hand-off SDC gives them as plain port delays
relative to the ``clk`` port instead. An input delay adds the reference
register's late clock arrival for ``-max`` and its early one for ``-min``, and
an output delay takes off the early arrival for ``-max`` and the late one for
``-min``. Timed flat, the file gives the sign-off's port slacks, except that
an output path loses the credit for the clock path it shares with the
reference register. The views recipe reads each file alone into a fresh
session on the final netlist and fails on any warning.

The two grades' files differ only in the period and the multicycle on
``scan_en``, and their port delays are the same.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 15 10

   * - Port delay in the hand-off SDC
     - SS, -max
     - SS, -min
     - FF, -max
     - FF, -min
     - Run
   * - input, 340 ps budget (``ld_valid``, ``ld_data``, ``ld_last``,
       ``rst_n``, ``scan_in``)
     - 668.371 ps
     - 283.088 ps
     - 546.737 ps
     - 180.037 ps
     - views
   * - input, 425 ps budget (``res_ready``)
     - 753.371 ps
     - 283.088 ps
     - 631.737 ps
     - 180.037 ps
     - views
   * - input, 3 ns shift budget with the multicycle (``scan_en``)
     - 3,328.371 ps
     - 283.088 ps
     - 3,206.737 ps
     - 180.037 ps
     - views
   * - output, 340 ps budget (``ld_ready``)
     - 56.912 ps
     - -328.371 ps
     - 159.963 ps
     - -206.737 ps
     - views
   * - output, 425 ps budget (``res_*``, ``scan_out``)
     - 141.912 ps
     - -328.371 ps
     - 244.963 ps
     - -206.737 ps
     - views

The models' setup arc from ``scan_en`` is 1,093.6 ps at SS and 473.9 ps at FF
at the least input slew (the later edge), because its buffer tree reaches
every flop and clock gate. At SS that is more than a functional cycle, so the
chip's timer must apply the hand-off SDC's multicycle with the model. The
models also give ``clk`` a minimum period of 783.9 ps at SS and 574.1 ps at
FF, below both grades.

``make check-views`` reads the views back as the chip level will. It checks
that the GDS holds every cell and memory of the netlist, checks the abstract's
pins and obstructions, times each Liberty model under a small top with the
800 ps hand-off SDC, and compares every port's setup, hold and clock-to-output
arcs with flat timing of the netlist and SPEF at SS and FF. An arc may differ
by 5 ps, which is below the smallest hold margin at sign-off (+6.5 ps at FF).
The differences are written to ``build/khojak_pcg/check_views/differences.txt``.
The comparison is made against the flat timing of the router's timer, which
wrote the models, and repeated against OpenSTA for information only, because
the two timers' cell delays differ a little.

The figures below come from ``make check-views`` on the current views, with
``scan_en`` timed against the shift budget in the models and the SDC, and
every port's arcs, ``scan_en``'s included, lie within the limit.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Largest arc difference, model less flat
     - SS
     - FF
     - Run
   * - against the router's timer (limit 5 ps)
     - 0.71 ps
     - 0.56 ps
     - read-back
   * - against OpenSTA, for information
     - 1.45 ps
     - 0.63 ps
     - read-back
