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

The figures below belong to the layout of release 3.0. Every figure comes from
the build of commit 2e89679, whose flow inputs are those of the release commit
653b22d. The release run (``make signoff`` on a clean clone of 653b22d) built
the same final DEF, and its sign-off runs of both configurations passed their
record check against these figures. A figure that depends on the clock is given at both grades.
The last column of each table names the run that gave the figure:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What was run
   * - layout
     - the final DEF of release 3.0 (SHA-256 28786641...), built by the flow
       at 8 threads from 2e89679, and again by the release run of 653b22d
   * - views
     - the hand-off views of that build (``make views``), and ``make
       check-views`` on them
   * - read-back
     - the model and OpenSTA steps of ``scripts/check_views.tcl`` on those
       views at 2 threads, in a folder outside the build
   * - sign-off
     - the sign-off command's full runs on that layout in the configurations
       ``khojak_pcg`` (851 ps) and ``khojak_pcg_1250`` (800 ps), as ``make
       signoff`` runs them, each with SIGNOFF PASS (28 groups passed)
   * - insertion
     - ``make measure-insertion`` on the final DEF, with the slow and fast
       extracted wires of its hand-off views
   * - power windows
     - ``make measure-power GRADE=1175`` and ``make measure-power
       GRADE=1250`` on the final DEF, as ``make signoff`` runs them
   * - scan list
     - ``scripts/scan_chains.py check`` on the final netlist and chain list of
       the same layout, as ``tools/scan_shift.sh`` runs it

A rebuilt layout changes the tables and the worked example under Port budgets.
The budgets and rules in the text are the specification's.

Release 3.0
-----------

Release 3.0 is a new base layout, closed at 800 ps at SS. It is signed off in
two configurations of the one level, ``khojak_pcg`` at 851 ps and
``khojak_pcg_1250`` at 800 ps (specification, section "Speed grades"). For
the chip this means:

* One GDS, one abstract, one netlist, one set of SPEF files and one pair of
  Liberty models serve both grades. Only the functional hand-off SDC comes
  for each grade and corner (``khojak_pcg_1250_slow.sdc``,
  ``khojak_pcg_1250_fast.sdc``, ``khojak_pcg_1175_slow.sdc`` and
  ``khojak_pcg_1175_fast.sdc``). The scan-shift SDC stays one per corner.
* The abstract is release 2.0's. ``make compare-abstract`` checks the LEF and
  final DEF against release 2.0's reference and finds 0 differences in the
  outline (348.84 by 234.09 um), in the 555 pins with their 585 shapes and in
  the places and orientations of the 18 memories.
* The two grades' SDC files differ in the clock period (851 or 800 ps) and in
  the multicycle on ``scan_en``, which is 11 periods for setup and 10 for hold
  at 851 ps, and 12 and 11 at 800 ps (see Port budgets). Their port delays are
  the same (see Views).
* The clock tree is new. The mean clock arrival at the port registers is
  294.7 ps at SS and 183.9 ps at FF, 8.2 ps and 5.9 ps earlier than release
  2.0's 302.9 ps and 189.8 ps. The chip must balance the neighbours' port
  registers to these figures, because the port budgets count from them, so a
  chip tree balanced to release 2.0 must move by that much.
* Power is given for each grade at its own clock. The three load cases are
  windows of the same clock cycles at both grades (see Power).
* Status code 6, ``PRECISION_LIMIT``, which release 2.1 added as a metal-only
  change, is now part of the RTL. The state-update engine reads code 6 as
  before. No metal-only change is part of this release, so every spare cell is
  free.
* The M5 strap pairs of the power grid moved to a pitch of 5.7 um, from
  release 2.0's 5.4 um, so that each pair lies inside one of the router's
  gcells (see Power grid). The straps on M6 to M9 are unchanged, and so are
  the M9 supply pins.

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
these notes quote its figures only where release 3.0 is compared with it.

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
and the clock pins of the 18 memories. The memories hang on the same
tree, ungated, and are tapped ahead of the register leaves so that they get
their 50 ps of input hold. Their branches are therefore shorter than those of
the flops. Insertion delay is counted on the rising edge from the ``clk`` pin,
driven as the constraints assume (by a BUFx4 cell), to each clock pin. The
specification limits it to 380 ps at SS so that the block's tree balances with
those of both neighbours. The tree does not depend on the grade, and the
sign-off runs at 851 ps and at 800 ps give the same arrivals.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS (0.63 V, 100 C)
     - FF
     - Run
   * - flops, minimum to maximum
     - 281.6 to 318.0 ps
     - 167.9 to 192.4 ps
     - insertion
   * - flops, mean
     - 299.0 ps
     - 178.7 ps
     - insertion
   * - memory branches, minimum to maximum
     - 245.0 to 272.5 ps
     - 146.3 to 164.5 ps
     - insertion
   * - latest sink with the constraints' 5% late OCV derate
     - 333.9 ps
     - not measured
     - insertion
   * - mean arrival at the port registers, the reference of the port budgets
     - 294.7 ps
     - 183.9 ps
     - sign-off
   * - skew of the 560 port registers, as the largest distance of an arrival
       from their mean (limit 42.6 ps at 851 ps, 40 ps at 800 ps)
     - 11.2 ps
     - 7.5 ps
     - sign-off
   * - ``clk`` in the Liberty models, earliest and latest clock tree path at
       the least input slew
     - 217.5 to 296.8 ps
     - 138.0 to 191.0 ps
     - views

At TT the mean arrival at the port registers is 222.5 ps. The insertion
script finds 527 registers on ``ld_*`` and ``res_*`` and measures their spread
from the earliest to the latest, 18.9 ps at SS. That is another measure of the
same registers and not the one the limit applies to.

The chip's tree should reach the neighbours' port registers at the block's
mean arrival, because the port budgets below count from it.

The Liberty models give the insertion delay as tables over the slew at the
``clk`` pin, without an outside driver and without the OCV derates, so their
first entry, at a slew of zero, lies below the measured figures. Those drive
the pin with the constraints' BUFx4 cell, which gives it a slew and adds its
own delay, so the latest flop at SS measures 318.0 ps against the model's
296.8 ps. When the chip is timed with the model, its timer reads the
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
   * - every port in scan shift (10 ns)
     - 3 ns
     - 3 ns

The budgets count from the mean clock arrival at the block's port registers,
not from the ``clk`` pin. The constraints take as their reference the register
whose arrival lies nearest that mean at every corner, so the budgets follow the
built tree. Take the load stream at SS, where the mean arrival is 294.7 ps.
Data launched by an edge at the ``clk`` pin must reach the ``ld`` pins within
294.7 + 340 = 634.7 ps of that edge. The block has the rest of the cycle,
511 ps at 851 ps or 460 ps at 800 ps, from the pin to its register, less the
25 ps uncertainty and its own skew. In the other
direction ``ld_ready`` must be at its pin within 511 ps (or 460 ps) of the mean
arrival, again less the uncertainty, which leaves the linearization engine
340 ps to its register. If the chip balances the neighbours' port registers to
the same arrival, each side sees exactly its budget, and any offset of a
neighbour's registers from the mean comes out of that neighbour's share. The
result stream works the same way with 425 ps, because the state-update engine
lies farther away, which leaves the block 426 ps at 851 ps and 375 ps at
800 ps.

``scan_en`` is static in function, and the sign-off holds it low there. The
hand-off SDC still times it, against the shift budget. Its input delay is
3 ns, and its setup check moves out by the whole functional periods that fit in
the 10 ns shift period, so the check falls at 9,361 ps at 851 ps and at
9,600 ps at 800 ps. The hold check stays at the launch edge. The chip must keep
this multicycle, because at SS the block's ``scan_en`` tree takes longer than
a functional cycle (see Views).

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
flop and holds every clock gate open, and the chains shift at 100 MHz.
``scan_en`` must be held low in functional operation. The Liberty models
leave it free, as the flow does, so they carry its setup and hold arcs, and
the functional hand-off SDC times them against the shift budget with the
multicycle given under Port budgets. The sign-off holds it low in function,
which only takes those arcs away.

The views deliver a stand-alone scan-shift SDC per corner,
``khojak_pcg_shift_slow.sdc`` and ``khojak_pcg_shift_fast.sdc``, for both
grades. Each holds the 100 MHz shift clock with ``scan_en`` held at 1 and every
port at its 3 ns budget as plain port delays relative to the ``clk`` port
(3,290.681 ps ``-max`` and 253.149 ps ``-min`` for inputs at SS). It is
written like the functional files and read back alone on the netlist without a
warning.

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
     - 16,154, every functional flop of the block; the 71 spare flops are on
       no chain
     - scan list
   * - shift cycles to fill every chain
     - 1,010 (10.10 us at 100 MHz)
     - scan list
   * - setup slack in scan shift at SS
     - +6.6 ns
     - sign-off

Each flop passes its inverted output to the next, so a bit is inverted at every
flop it passes. Chains 0 to 9 have an even length and deliver their stream at
``scan_out`` as it went in, and chains 10 to 15 have an odd length and deliver
it inverted. The flops are cut by position into 16 strips from west to east,
chain 0 westmost. The 18 memories are not on the chains. The scan shift bench
of ``make signoff`` shifts a marker and a pattern through all 16 chains of the
final netlist bit for bit.

Spare cells
-----------

The layout carries 71 clusters of spare cells for later metal-only changes
(specification, section "Spare cells"). Each cluster holds two NAND2, a NOR2,
two inverters, a buffer, an AOI21 and an OAI21 (all LVT), an SDFH scan flop and
a tie-low cell that ties every input of the cluster. The spares have no pins
at the block's edge and no function, so the chip sees them only in the views.
The netlist and the GDS hold them, and ``khojak_pcg_spares.tsv`` lists all 710
with their master, origin, orientation, cluster and dont_touch flag, and
whether a metal-only change used them. The spare flops' clock pins are tied
low, so they neither load the clock tree nor toggle, and they are on no scan
chain.

A metal-only change keeps the base layers of this layout. It changes the GDS,
the netlist, the SPEF and the Liberty models, and the chip takes them together
as it does now. The abstract stays unless the change moves a pin, which a
spare change is not meant to do. No change of release 3.0 uses a spare, so the
``used`` column reads ``no`` for every cell.

Power grid
----------

The block's grid ends in 16 VDD and 16 VSS straps on M9, which are its supply
pins. They run north to south over the full core height in pairs, each VSS
strap 1.0 um west of its VDD strap. Below them lie M8 straps of the same width
and pitch running east to west, straps on M5 to M7, the cell rails on M1 and
M2, and M5 straps over each memory that join its M4 supply stripes. The M9
straps are release 2.0's.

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
both grades the worst point lies at the observation-list memory, at x =
226.1 um and y = 66.3 um on VDD and 66.0 um on VSS.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 15 15

   * - Rail and grade
     - Drop in the block
     - Left to the chip
     - Limit
     - Run
   * - VDD, 851 ps
     - 1.116% (7.81 mV)
     - 1.88% (13.19 mV)
     - 3%
     - sign-off
   * - VSS, 851 ps
     - 1.145% (8.01 mV)
     - 1.86% (12.99 mV)
     - 3%
     - sign-off
   * - VDD, 800 ps
     - 1.167% (8.17 mV)
     - 1.83% (12.83 mV)
     - 3%
     - sign-off
   * - VSS, 800 ps
     - 1.197% (8.38 mV)
     - 1.80% (12.62 mV)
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
memories are left out of these figures. The sign-off's total covers the whole
block over the whole workload run.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 30 12

   * - Case
     - 851 ps, power at TT and share of full load
     - 800 ps, power at TT and share of full load
     - Window
     - Run
   * - full load
     - 30.214 mW, 100%
     - 32.131 mW, 100%
     - the solve of the workload window, from its start packet to its first
       solution beat, 66,876 cycles
     - power windows
   * - loading
     - 9.323 mW, 30.9% (limit 40%)
     - 9.907 mW, 30.8% (limit 40%)
     - the load of that window, 3,046 cycles
     - power windows
   * - idle
     - 3.188 mW, 10.6% (limit 15%)
     - 3.381 mW, 10.5% (limit 15%)
     - 2,000 cycles after the status beat, clock running, no window
     - power windows

The faster clock raises every dynamic figure by about the ratio of the
periods, and leakage stays, so both shares fall a little at 800 ps and the
851 ps grade is the one that binds. Most of the idle figure is the clock tree,
which keeps running. In the same windows it draws 6.698 mW at full load,
3.262 mW while loading and 2.474 mW when idle at 851 ps, and 7.122 mW,
3.466 mW and 2.628 mW at 800 ps. The other standard cells draw 0.715 mW when
idle at 851 ps and 0.754 mW at 800 ps.

The sign-off's total splits as follows, at TT over the whole workload run of
the testbench (10.46 uJ in 83.4 us at 851 ps, 10.25 uJ in 78.4 us at
800 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 851 ps
     - 800 ps
     - Run
   * - clock tree
     - 6.28 mW
     - 6.68 mW
     - sign-off
   * - registers
     - 10.32 mW
     - 10.98 mW
     - sign-off
   * - combinational logic
     - 11.35 mW
     - 12.07 mW
     - sign-off
   * - memories
     - 97.41 mW
     - 101.07 mW
     - sign-off
   * - whole block
     - 125.37 mW
     - 130.80 mW
     - sign-off

By kind, the standard cells and the memories' typical views give 72.86 mW of
internal power, 12.27 mW of switching power and 2.44 mW of leakage at 851 ps,
and 77.51 mW, 13.05 mW and 2.44 mW at 800 ps. The sign-off adds the stated
3 mW or 1.2 mW a memory (37.8 mW in all) at both grades, so the memories'
typical views give 59.61 mW at 851 ps and 63.27 mW at 800 ps. Over the
full-load window they give 59.3 mW at 851 ps and 62.9 mW at 800 ps.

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
so the counts of the 800 ps run are used there. It needs the power run of ``make measure-power`` at each grade
(``GRADE=1175`` or ``GRADE=1250``, about 18 minutes each), so it runs at the
end of ``make signoff`` and not in ``make views``.

Estimates
---------

The memories have a single typical timing view and stated power, so every
figure that includes them is an estimate:

* the timing of paths to and from the memories at SS and FF, which carry twice
  the OCV derate (10%) for that reason, and the memory arcs inside the block's
  Liberty models;
* the memory branches of the clock tree, whose last stage drives the pin
  capacitance of the typical views;
* the static IR drop, which counts the stated memory power;
* the sign-off's total power and its memories (97.4 mW at 851 ps, 101.1 mW at
  800 ps), and the memory power left out of the three window figures.

The insertion delays to the flops, the port budgets, the pins, the grid and
the three standard-cell power figures of each grade do not rest on the memory
views.

Views
-----

``make views`` writes the hand-off set of release 3.0 into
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

The hand-off SDC holds the clock, its uncertainties, the OCV derates, the port
budgets and the multicycle on ``scan_en``, without drivers or loads. The
project's constraints count the budgets from the mean clock arrival at the
registers through a helper of the sign-off installation, so the hand-off SDC
gives them as plain port delays relative to the ``clk`` port instead. An input
delay adds the reference register's late clock arrival for ``-max`` and its
early one for ``-min``, and an output delay takes off the early arrival for
``-max`` and the late one for ``-min``. Timed flat, the file gives the
sign-off's port slacks, except that an output path loses the credit for the
clock path it shares with the reference register. The views recipe reads each
file alone into a fresh session on the final netlist and fails on any warning.

The port delays are the same in both grades' files. In the 851 ps slow file
the figures that carry the early arrival end in 0.001 ps more or less
(253.149, 86.851 and 171.851 ps), which is rounding.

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
     - 630.681 ps
     - 253.148 ps
     - 525.377 ps
     - 162.146 ps
     - views
   * - input, 425 ps budget (``res_ready``)
     - 715.681 ps
     - 253.148 ps
     - 610.377 ps
     - 162.146 ps
     - views
   * - input, 3 ns shift budget with the multicycle (``scan_en``)
     - 3,290.681 ps
     - 253.148 ps
     - 3,185.377 ps
     - 162.146 ps
     - views
   * - output, 340 ps budget (``ld_ready``)
     - 86.852 ps
     - -290.681 ps
     - 177.854 ps
     - -185.377 ps
     - views
   * - output, 425 ps budget (``res_*``, ``scan_out``)
     - 171.852 ps
     - -290.681 ps
     - 262.854 ps
     - -185.377 ps
     - views

The models' setup arc from ``scan_en`` is 1,416.2 ps at SS and 691.3 ps at FF
at the least input slew, because its buffer tree reaches every flop and clock
gate. At SS that is more than a functional cycle, so the chip's timer must
apply the hand-off SDC's multicycle with the model. The models also give
``clk`` a minimum period of 788.0 ps at SS and 600.1 ps at FF, below both
grades.

``make check-views`` reads the views back as the chip level will. It checks
that the GDS holds every cell and memory of the netlist, checks the abstract's
pins and obstructions, times each Liberty model under a small top with the
800 ps hand-off SDC, and compares every port's setup, hold and clock-to-output
arcs with flat timing of the netlist and SPEF at SS and FF. An arc may differ
by 5 ps, which is below the smallest hold margin at sign-off (+8.4 ps at FF).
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
     - 0.87 ps
     - 0.45 ps
     - views
   * - against OpenSTA, for information
     - 0.88 ps
     - 0.49 ps
     - read-back
