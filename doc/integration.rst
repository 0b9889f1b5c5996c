Integration notes
=================

The mapping accelerator carries two ``khojak_pcg`` blocks, which take
bundle-adjustment windows in turn. Each block is a hard macro of 348.840 by
234.090 um (a core of 344.5 by 229.8 um) with its 18 SRAM macros inside, one
clock, one synchronous reset and one supply. The load stream comes in on the
west edge from the linearization engine, the result stream leaves on the east
edge towards the state-update engine, and the clock and scan pins sit together
in the middle of the south edge. Signals inside the block use M1 to M7, and the
main supply straps run on M8 and M9. The ports and packets are defined in the
interface document.

The figures below belong to the layout of release 2.0, which the flow builds
from commit d62f8c4 and which was signed off. They hold for release 2.1 as
well, within the amounts that its section gives. The last column of each table
names the run that gave the figure:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What was run
   * - layout
     - the final DEF of release 2.0 (SHA-256 89d99e18...), built by ``make
       signoff`` at 8 threads in an empty build folder of a clean clone of
       d62f8c4
   * - views
     - the hand-off views of that run, and ``make check-views`` on them
   * - sign-off
     - the sign-off command's full run on that layout, as ``make signoff`` runs
       it, with SIGNOFF PASS (figures in ``runs/signoff.csv``)
   * - insertion
     - ``make measure-insertion MEASURE_BREAKDOWN=1 MEASURE_THREADS=2`` on a
       build of 50cf0f2 with the same final DEF, with the slow and fast
       extracted wires of its hand-off views; the release run's own insertion
       figures are the same
   * - power windows
     - ``make measure-power``, as ``make signoff`` runs it in the release run
   * - scan list
     - ``scripts/scan_chains.py check`` on the final netlist and chain list of
       the same layout, as ``tools/scan_shift.sh`` runs it

A rebuilt layout changes the tables and the worked example under Port budgets.
The budgets and rules in the text are the specification's.

Release 2.1
-----------

Release 2.1 is a metal-only change on release 2.0's masks. A zero p . q after
at least one completed iteration now ends the solve with status code 6,
``PRECISION_LIMIT``, and ``ZERO_CURVATURE`` (4) is left for a zero p . q in the
first iteration, where x is zero (interface document, section "Status
codes"). No other code, field, test order, cycle figure or solution beat
changes. The state-update engine that read code 4 with a nonzero iteration
count as converged as far as binary32 allows now reads code 6 for it.

The change uses three spare gates of the cluster at x = 264 um, y = 89 um (a
NOR2 and two NAND2) and reroutes nine nets. Every cell, fill included, stands
where release 2.0 put it, and no cell was added, removed or resized. For the
chip this means:

* The abstract is release 2.0's. ``scripts/compare_abstract.py`` finds 0
  differences in outline, pins and macro places between the two releases'
  LEF and final DEF, and the two LEF files differ only in the order in which
  the VDD and VSS pin blocks are written.
* The chip takes the GDS, the netlist, the SPEF and the Liberty models of
  ``build/khojak_pcg_metal/views/`` together, with the hand-off SDC of each
  corner and mode and the spare table, whose ``used`` column marks the three
  gates.
* Masks: the sign-off's frozen check, run with every layer listed, found
  changes on M1 to M5 and V1 to V4 only. The new wiring lies on M2 and M3 with
  its vias, and M4, M5, V3 and V4 change only where the old wires of two
  rerouted nets were taken out. The base layers (wells, implants, active, gate,
  V0) and V5 to V9, M6 to M9 and Pad are unchanged.
* Timing at the pins moves very little. Every table entry of the Liberty
  models lies within 0.62 ps of release 2.0's at SS and 0.28 ps at FF, and
  the port delays of the hand-off SDC within 0.08 ps, because the new wires
  couple to their neighbours. The port budgets, the clock insertion delay and
  the worked example under Port budgets stand (run record Release 2.1).

Release 2.0
-----------

Release 2.0 is a new base layout. Release 1.1's check field is now part of the
RTL, and the block was laid out again from it, with spare cells for later
metal-only changes. For the chip this means:

* Nothing changes at the block's edge. The outline, all 555 pins of the
  abstract (name, direction, layer, shape and place) and the places and
  orientations of the 18 memories equal release 1.0's, as
  ``scripts/compare_abstract.py`` found on the two releases' LEF and final
  DEF (0 differences). The supply straps and the port budgets are unchanged.
* Every other view is new, and the chip takes the GDS, the netlist, the SPEF
  and the Liberty models of ``build/khojak_pcg/views/`` together.
* The status beat carries the check field after a ``CONFIG_ERROR`` (interface
  document, section "Check field"), as in release 1.1.
* The views add the spare table, ``khojak_pcg_spares.tsv``: every spare cell
  with its master, origin, orientation and cluster (see Spare cells below), and
  the stand-alone scan-shift SDC per corner that release 1.1 introduced.
* Scan: the chains were stitched again, and ten of them now have an even
  length, so they deliver their stream at ``scan_out`` as it went in (see
  Scan).

Pins
----

Every signal pin is a rectangle of 24 by 84 nm at the block's boundary.
Positions are pin centres in um from the block's lower-left corner, in the
orientation of the views. The abstract LEF carries the same shapes as the DEF.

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
those of both neighbours.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS (0.63 V, 100 C)
     - FF
     - Run
   * - flops, minimum to maximum
     - 288.3 to 319.1 ps
     - 171.3 to 193.6 ps
     - insertion
   * - flops, mean
     - 304.4 ps
     - 182.9 ps
     - insertion
   * - memory branches, minimum to maximum
     - 254.3 to 289.7 ps
     - 153.5 to 175.7 ps
     - insertion
   * - latest sink with the constraints' 5% late OCV derate
     - 335.1 ps
     - not measured
     - insertion
   * - mean arrival at the registers, the reference of the port budgets
     - 302.9 ps
     - 189.8 ps
     - sign-off
   * - skew of the 559 port registers (limit 42.6 ps)
     - 17.2 ps
     - 11.9 ps
     - sign-off
   * - ``clk`` in the Liberty models, earliest and latest clock tree path at
       the least input slew
     - 242.3 to 312.0 ps
     - 150.5 to 196.1 ps
     - views

The chip's tree should reach the neighbours' port registers at the block's
mean arrival, because the port budgets below count from it.

The Liberty models give the insertion delay as tables over the slew at the
``clk`` pin, without an outside driver and without the OCV derates, so their
first entry, at a slew of zero, lies below the measured figures. Those drive
the pin with the constraints' BUFx4 cell, which gives it a slew and adds its
own delay, so the latest flop at SS measures 319.1 ps against the model's
312.0 ps. When the chip is timed with the model, its timer reads the
tables at the slew of the chip's own clock net, and nothing needs correcting.
When the chip's tree is balanced to a fixed latency, use the measured figures,
because the specification's 380 ps limit is counted the same way, and the mean
arrival for the port registers.

Port budgets
------------

A budget is the neighbour's share of the cycle. The block takes the rest.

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
   * - ``scan_en``, ``scan_in`` and ``scan_out`` in function
     - 340 ps
     - 425 ps
   * - every port in scan shift (10 ns)
     - 3 ns
     - 3 ns

The budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The constraints take as their reference the register
whose arrival lies nearest that mean at every corner, so the budgets follow the
built tree. Take the load stream at SS, where the mean arrival is 302.9 ps.
Data launched by an edge at the ``clk`` pin must reach the ``ld`` pins within
302.9 + 340 = 642.9 ps of that edge, and the block has the remaining 511 ps of
the 851 ps cycle, less the 25 ps uncertainty and its own skew, from the pin to
its register. In the other direction ``ld_ready`` must be at its pin within
511 ps of the mean arrival, again less the uncertainty, which leaves the
linearization engine 340 ps to its register. If the chip balances the
neighbours' port registers to the same arrival, each side sees exactly its
budget, and any offset of a neighbour's registers from the mean comes out of
that neighbour's share. The result stream
works the same way with 425 ps, because the state-update engine lies farther
away, which leaves the block 426 ps.

Every minimum delay is zero. An input may therefore change at the mean arrival
itself, and an output changes no earlier than that. A neighbour whose registers
are clocked later than the mean must cover the difference in its own hold
margin. The sign-off timed both modes at SS, TT and FF against these budgets
and met them all.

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
leave it free, as the flow does, so they carry its setup and hold arcs against
the functional budget of 340 ps. The sign-off holds it low in function, which
only takes those arcs away.

The views deliver a stand-alone scan-shift SDC per corner,
``khojak_pcg_shift_slow.sdc`` and ``khojak_pcg_shift_fast.sdc``: the 100 MHz
shift clock with ``scan_en`` held at 1 and every port at its 3 ns budget as
plain port delays relative to the ``clk`` port (3,312.126 ps ``-max`` and
271.396 ps ``-min`` for inputs at SS). Each is written like the functional file
and read back alone on the netlist without a warning. Release 1.0's views hold
the functional SDC only.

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
   * - setup slack in scan shift at SS
     - +6.6 ns
     - sign-off

Each flop passes its inverted output to the next, so a bit is inverted at every
flop it passes. Chains 0 to 9 have an even length and deliver their stream at
``scan_out`` as it went in, and chains 10 to 15 have an odd length and deliver
it inverted. In release 1.0 every chain was odd and inverted. The flops are
cut by position into 16 strips from
west to east, chain 0 westmost. The 18 memories are not on the chains. The
scan shift bench of ``make signoff`` shifts a marker and a pattern through all
16 chains of the final netlist bit for bit.

Spare cells
-----------

The layout carries 68 clusters of spare cells for later metal-only changes
(specification, section "Spare cells"). Each cluster holds two NAND2, a NOR2,
two inverters, a buffer, an AOI21 and an OAI21 (all LVT), an SDFH scan flop and
a tie-low cell that ties every input of the cluster. The spares have no pins
at the block's edge and no function, so the chip sees them only in the views:
the netlist and the GDS hold them, and ``khojak_pcg_spares.tsv`` lists each
with its master, origin, orientation, cluster and dont_touch flag, and whether
a metal-only change used it. The spare
flops' clock pins are tied low, so they neither load the clock tree nor
toggle, and they are on no scan chain.

A metal-only change keeps the base layers of this layout. It changes the GDS,
the netlist, the SPEF and the Liberty models, and the chip takes them together
as it does now. The abstract stays unless the change moves a pin, which a
spare change is not meant to do. Release 2.1 is such a change: it uses three
gates of cluster x10y03, which leaves 67 clusters untouched and that one with
two inverters, a buffer, an AOI21, an OAI21 and its flop.

Power grid
----------

The block's grid ends in 16 VDD and 16 VSS straps on M9, which are its supply
pins. They run north to south over the full core height in pairs, each VSS
strap 1.0 um west of its VDD strap. Below them lie M8 straps of the same width
and pitch running east to west, straps on M5 to M7, the cell rails on M1 and
M2, and M5 straps over each memory that join its M4 supply stripes.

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

The chip's grid must land on all 32 straps from the layer above M9, at points
along their length. The block's drop below was computed with every strap held
at the supply over its whole length, so a strap fed at one end only, or not at
all, makes the drop inside the block larger than the table gives.

The specification allows a static drop of 3% of the supply on each rail, from
the chip's supply to the cells. The block's share is what the sign-off measured
from the M9 straps, at the workload's power at TT (0.7 V) with the memories
counted at 3 mW for each of the nine 256x256 macros and 1.2 mW for each other.
The rest is left to the chip's grid and bumps.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 18 10 10

   * - Rail
     - Drop in the block
     - Worst point (x, y)
     - Left to the chip
     - Limit
     - Run
   * - VDD
     - 1.150% (8.05 mV)
     - 209.5, 72.1 um, at a clock leaf buffer in the channel between the
       landmark stacks
     - 1.85% (12.95 mV)
     - 3%
     - sign-off
   * - VSS
     - 1.144% (8.01 mV)
     - 226.1, 66.0 um, at the observation-list memory
     - 1.86% (12.99 mV)
     - 3%
     - sign-off

Power
-----

Three standard-cell figures describe the block's load cases. They come from the
workload case of the testbench, simulated on the final netlist without cell
delays (so glitches are not counted), with its activity cut into three windows
and analysed at TT with the extracted wires of the hand-off views. Every driven
net is annotated. The memories are left out of these figures. The sign-off's
total covers the whole block over the whole workload run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 18 30 12

   * - Case
     - Power at TT
     - Share of full load
     - Window
     - Run
   * - full load
     - 30.083 mW, standard cells
     - 100%
     - the solve of the workload window, from its start packet to its first
       solution beat, 66,876 cycles
     - power windows
   * - loading
     - 9.378 mW, standard cells
     - 31.2% (limit 40%)
     - the load of that window, 3,046 cycles
     - power windows
   * - idle
     - 3.226 mW, standard cells
     - 10.7% (limit 15%)
     - 2,000 cycles after the status beat, clock running, no window
     - power windows
   * - whole block
     - 125.3 mW, of which 27.9 mW standard cells and 97.4 mW memories
     -
     - the whole workload run of the testbench, 83.4 us
     - sign-off

Most of the idle figure is the clock tree, which keeps running. In the same
power windows it draws 6.374 mW at full load, 3.225 mW while loading and
2.434 mW when idle, where the other standard cells draw 0.794 mW.

The sign-off's total splits as follows, at TT over the whole workload run
(10.45 uJ in 83.4 us):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Power at TT
     - Run
   * - clock tree
     - 6.00 mW
     - sign-off
   * - registers
     - 10.42 mW
     - sign-off
   * - combinational logic
     - 11.51 mW
     - sign-off
   * - memories
     - 97.41 mW
     - sign-off
   * - whole block
     - 125.34 mW
     - sign-off

By kind, the standard cells and the memories' typical views give 72.90 mW of
internal power, 12.13 mW of switching power and 2.51 mW of leakage, and the
sign-off adds the stated 3 mW or 1.2 mW a memory (37.8 mW in all). The
memories' 97.41 mW are therefore 59.6 mW from their typical views and 37.8 mW
stated. Over the full-load window their typical views give 59.3 mW.

``make views-power`` puts the three load cases beside the views, once for
each speed grade at its own clock, in ``views/power/1175/`` and
``views/power/1250/``: the power report of each window in watts by group
(``power_full.json``, ``power_loading.json`` and ``power_idle.json``), the
activity it was computed from (``full.activity``, ``loading.activity`` and
``idle.activity``, toggle counts and time high of every net), and
``conditions.txt`` with the corner, the clock, the wires and the three figures.
The windows are bounded by clock edges of the workload, so they hold the same
cycles at both grades, and ``make views-power`` stops if they don't. It needs
the power run of ``make measure-power`` at each grade (``GRADE=1175`` or
``GRADE=1250``, about 25 minutes each), so it runs at the end of ``make
signoff`` and not in ``make views``.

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
* the sign-off's total power and its 97.4 mW of memories, and the memory power
  left out of the three window figures.

The insertion delays to the flops, the port budgets, the pins, the grid and
the three standard-cell power figures do not rest on the memory views.

Views
-----

``make metal-views`` writes the hand-off set of release 2.1's layout into
``build/khojak_pcg_metal/views/``, and ``make views`` that of release 2.0 into
``build/khojak_pcg/views/``. The README lists both under "Using the
repository". Each corner is written in a session of its own from
``constraints/views.sdc``, which leaves the outside drivers out (a Liberty
model would count the clock port's driver into every arc) and ``scan_en``
free. The session reads back the SPEF it has just written before it times the
block, so the Liberty models are timed on the extracted wires that are
delivered.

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
     - timing models at SS and FF: setup and hold of every input, early and
       late clock-to-output of every output, and the ``clk`` insertion delay
   * - ``khojak_pcg.v``
     - final netlist, with the scan chains
   * - ``khojak_pcg_slow.spef``, ``khojak_pcg_fast.spef``
     - extracted wires, one file a session. The kit has a single set of
       extraction rules, so both files hold the same wires.
   * - ``khojak_pcg_slow.sdc``, ``khojak_pcg_fast.sdc``
     - functional hand-off constraints of each corner
   * - ``khojak_pcg_shift_slow.sdc``, ``khojak_pcg_shift_fast.sdc``
     - scan-shift hand-off constraints of each corner (see Scan)
   * - ``khojak_pcg_spares.tsv``
     - the spare table (see Spare cells)
   * - ``power/``
     - the three load cases, after ``make views-power`` (see Power)
   * - ``logs/``
     - the sessions that wrote the views and read the SDC back

The hand-off SDC holds the clock, its uncertainties, the OCV derates and the
port budgets, without drivers or loads. The project's constraints count the
budgets from the mean clock arrival at the registers through a helper of the
sign-off installation, so the hand-off SDC gives them as plain port delays
relative to the ``clk`` port instead. An input delay adds the reference
register's late clock arrival for ``-max`` and its early one for ``-min``, and
an output delay takes off the early arrival for ``-max`` and the late one for
``-min``. Timed flat, the file gives the sign-off's port slacks, except that an
output path loses the credit for the clock path it shares with the reference
register. The views recipe reads each file alone into a fresh session on the
final netlist and fails on any warning. Earlier sets held copies of the
functional constraint files, which need the sign-off installation, and these
are no longer delivered.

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
       ``rst_n``, ``scan_en``, ``scan_in``)
     - 652.126 ps
     - 271.396 ps
     - 534.907 ps
     - 171.076 ps
     - views
   * - input, 425 ps budget (``res_ready``)
     - 737.126 ps
     - 271.396 ps
     - 619.907 ps
     - 171.076 ps
     - views
   * - output, 340 ps budget (``ld_ready``)
     - 68.604 ps
     - -312.126 ps
     - 168.924 ps
     - -194.907 ps
     - views
   * - output, 425 ps budget (``res_*``, ``scan_out``)
     - 153.604 ps
     - -312.126 ps
     - 253.924 ps
     - -194.907 ps
     - views

``make check-views`` reads the views back as the chip level will. It checks
that the GDS holds every cell and memory of the netlist, checks the abstract's
pins and obstructions, times each Liberty model under a small top with the
hand-off SDC, and compares every port's setup, hold and clock-to-output arcs
with flat timing of the netlist and SPEF at SS and FF. An arc may differ by
5 ps, which is below the smallest hold margin at sign-off (+7.2 ps). The
differences are written to ``build/khojak_pcg/check_views/differences.txt``.
The comparison is made against the flat timing of the router's timer, which
wrote the models, and repeated against OpenSTA for information only, because
the two timers' cell delays differ a little. In the release layout every arc
class lies within 5 ps against OpenSTA as well. The setup of ``res_ready`` at
FF, which was a listed miss in an earlier layout (5.56 ps, where the two
timers gave one AO32x1 cell different delays), is now within 0.33 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Largest arc difference, model less flat
     - SS
     - FF
     - Run
   * - against the router's timer (limit 5 ps)
     - 0.66 ps
     - 0.61 ps
     - views
   * - against OpenSTA, for information
     - 0.62 ps
     - 0.61 ps
     - views
