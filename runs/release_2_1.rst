Release 2.1
===========

Release 2.1 gives a zero p . q after at least one completed iteration a status
code of its own, ``PRECISION_LIMIT`` (6), and keeps ``ZERO_CURVATURE`` (4) for a
zero p . q in the first iteration. It is a metal-only change on release 2.0's
masks: three spare gates of one cluster take the new logic, nine nets are
routed again, and every cell, fill included, stays where release 2.0 put it.
This record covers the sources, the mapping onto the spares, the routing with
every other wire held, the sign-off, and the figures against release 2.0.

Sources
-------

``rtl/`` stays release 2.0's, which the sign-off's lock check holds. The change
is ``eco/precision_limit.patch``, applied to a copy in ``build/eco/tree`` as
release 1.1's was. In its smallest form the change is one term on the data
input of ``status_code[1]`` in the sequencer::

    precision_limit = stop_code[2] & ~stop_code[0] & ~first_iteration
    status_code    <= {stop_code[3:2], stop_code[1] | precision_limit, stop_code[0]}

``first_iteration`` is set with the go of iteration 0 and cleared with the go of
every later iteration, so it already tells the two cases apart, and no
comparison of the 16-bit iteration count is needed. Codes 3 and 5 have bit 0
set and pass unchanged, and a delta stop never carries code 4, so the same
form serves both stop arms. The model returns 6 for a zero p . q after at least
one iteration, and the generator gives two cases a new expected code:
``tol_zero_unit_scale`` (6 after 43 iterations) and ``tol_flushed_small`` (6
after 35). ``zero_curvature`` still ends with 4 after zero iterations and
x = 0. Only the code nibble of those two status beats and their ``case.txt``
status lines changed; every other expected figure, solution beat and cycle
count is release 2.0's. The bench also fails a status of 4 after one or more
iterations and a status of 6 after none.

The bench on the patched RTL passed all twelve runs. Run on release 2.0's RTL
with the new cases, it stopped at ``BENCH FAIL ZERO_CURVATURE status of
tol_zero_unit_scale window 0 after 43 iterations``. The specification (section
"Stop rule") and the interface document (section "Status codes") describe the
new code.

Mapping onto the spares
-----------------------

The flops give QN only, and each of the four stop-code and first-iteration
flops already drives an inverter beside it. Two mappings were weighed on
release 2.0's final DEF:

* an OAI21 and a NAND2 on the flops' QN nets. That needs two gates, but
  ``first_iteration``'s QN also feeds an OR3 21 um to the west, on wires up to
  M6, and a net that gains a pin is routed again whole, so V5 and M6 would
  change too.
* a NOR2 and two NAND2 on the inverters' outputs and on ``stop_code[1]``'s QN,
  whose wires stay on M2 and M3. This one was taken.

``eco/precision_limit.spares`` holds the mapping that ``flow/spare_mapping.tcl``
reads, and the next change can reuse its form:

.. list-table::
   :header-rows: 1
   :widths: 24 14 24 38

   * - Spare gate
     - Origin (um)
     - Function
     - Pins
   * - spare_x10y03_nor2_0
     - 264.276, 88.560
     - ~stop_code[0] & ~first_iteration
     - A = stop_code[0] (inverter _080817_), B = first_iteration (inverter _080973_)
   * - spare_x10y03_nand2_0
     - 264.600, 88.830
     - ~precision_limit
     - A = stop_code[2] (inverter _080819_), B = the NOR2's output
   * - spare_x10y03_nand2_1
     - 264.600, 88.560
     - stop_code[1] | precision_limit
     - A = stop_code[1]'s QN, B = the first NAND2's output; drives B3 of _106890_

``_106890_`` is the AO33 that holds ``status_code[1]``. Its B3 input moved from
``stop_code[1]``'s inverter to the new net. Cluster x10y03 is the nearest to
that AO33 (about 12 um of Manhattan distance) and lies about 19 um from the
stop-code inverters and 22 um from the first-iteration inverter. The script checks the whole mapping
before it edits: each gate must be a free spare (inputs on its cluster's tie,
output open) of the named function, every pin must be given, and every new net
must be read. ``make metal-mapping-fails`` shows it refusing the same mapping
on the changed layout (``spare_x10y03_nor2_0 is already used``) and a copy that
calls the NOR2 a NAND2 (``is a NOR2x1_ASAP7_75t_L (nor2), not a nand2``).

Routing with every other wire held
----------------------------------

``flow/metal_eco.tcl`` reads release 2.0's final DEF, whose SHA-256 the
Makefile checks first (89d99e18...), applies the mapping, and makes each of the
other 98,592 signal nets special, with its wires and vias as special wiring,
so that the router has to leave them. The nine nets whose pins changed lose
their wires and are routed on M2 and M3 alone (``METAL_ECO_LAYERS``)::

    metal ECO: 9 nets change: _001347_, _022629_, _022630_, _022631_, _022785_, eco_later_even, eco_precision_limit_n, eco_stop_status_1, spare_x10y03_tied
    metal ECO: 98592 nets held as special wiring
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 105 um.

The nets are the four that gain a spare gate's input, the one that loses the
moved load (``_022630_``), the three new ones, and the cluster's tie net, which
loses the six inputs. ``scripts/splice_def.py`` then replaces those nine entries
of the start's DEF (three of them new) and leaves every other line as it was.
The spliced DEF goes through the flow's final report as its ``6_1_fill``
database. Release 2.0's own DEF taken through the same path with no mapping
came out byte-identical, so the path adds nothing of its own.

Masks
~~~~~

The sign-off configuration holds V5 to Pad with ``[frozen] layers``. To see
which layers did change, the frozen check ran once more with every layer listed
(a copy of the configuration in the build folder, ``--only frozen``)::

    layer/M1 fail 8 changes: _001347_ (VIA12 new at 264.627 88.785), ...
    layer/V1 fail 8 changes: ...
    layer/M2 fail 9 changes: ..., _022630_ (VIA23 gone from 270.621 94.959), ...
    layer/V2 fail 9 changes: ...
    layer/M3 fail 9 changes: ...
    layer/V3 fail 2 changes: _022630_ (VIA34 gone from 270.621 94.956), spare_x10y03_tied (VIA34 gone from 265.617 88.956)
    layer/M4 fail 2 changes: _022630_ (VIA34 gone from 270.621 94.956), spare_x10y03_tied (VIA34 gone from 265.617 88.956)
    layer/V4 fail 1 changes: _022630_ (VIA45 gone from 270.636 94.956)
    layer/M5 fail 1 changes: _022630_ (VIA45 gone from 270.636 94.956)
    layer/V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: pass, 0 changes

So M1 to M5 and V1 to V4 change, nine masks in all. The new wiring lies on M2
and M3 with V1 and V2. M4, M5, V3 and V4 change only where wires were taken out:
the moved load's old branch on ``_022630_`` ran up to M5 and back down to the
AO33, and the tie net had a short M4 bridge. Everything from V5 up, and every
base layer, is release 2.0's.

Sign-off
--------

``signoff run signoff/khojak_pcg_metal.toml -j 8 --record`` in the project's
checkout, on the build of 923933d, passed every check and wrote the rows of
``khojak_pcg_metal`` in ``runs/signoff.csv`` (33 minutes). Its frozen and goal
figures::

    PASS  frozen       15 of 15 items passed
    PASS  goals        7 of 7 items passed
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 9
    SIGNOFF PASS khojak_pcg_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goal of at most nine rerouted nets was set before the first run, counted
from the mapping as above. The mutant check names the same four survivors as
release 2.0, by site.

Release run
~~~~~~~~~~~

Release 2.1 is commit 858c052. It was cloned into an empty folder, and ``make
metal-signoff`` ran there at 8 threads (``TMPDIR=/tmp``, ``build/`` a plain
folder of the clone). The run rebuilt release 2.0 from the RTL, whose final DEF
matched release 2.0's SHA-256, made the change, wrote the views and the spare
table, ran the ``signoff`` command on every group and then each project script
on the changed layout. It took 69 minutes and wrote the same final DEF
as the recorded run (SHA-256 ba338043...). It ended::

    metal ECO: the start is release 2.0's final layout (SHA-256 89d99e1852860d768363a4e3b9e5d74e7713c080189c5d3e0c1f0eeac317e8ff)
    metal ECO database: 541 free spare gates dont_touch, 3 used: spare_x10y03_nand2_0, spare_x10y03_nand2_1, spare_x10y03_nor2_0
    Spare table: 680 cells in 68 clusters, 3 used, written to build/khojak_pcg_metal/views/khojak_pcg_spares.tsv
    PASS  frozen       15 of 15 items passed, 348 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS khojak_pcg_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    NOTE spares: cluster x10y03 uses nand2_0, nand2_1, nor2_0 and has left nand2 0, nor2 0, inv 2, buf 1, aoi21 1, oai21 1, flop 1
    PASS spares: 68 clusters with free gates (68 in all, 1 used by a change), 680 spare cells beside 91462 logic cells (0.74%); largest gap to free gates 19.2 um, 94.5 um in keep-out zones; every cluster complete, every gate free and tied or used whole, none in a keep-out zone
    metal ECO: the mapping eco/precision_limit.spares on build/khojak_pcg_metal/final/khojak_pcg.def was refused (already used)
    metal ECO: the mapping build/khojak_pcg_metal/function.spares on build/khojak_pcg/final/khojak_pcg.def was refused (not a nand2)
    SCAN SHIFT PASS: 16 chains
    FOUR STATE PASS
    equivalence: 1 passed, 0 failed
    PASS check-views: every arc class within 5.0 ps at SS and FF
    abstract: outline 348.84 x 234.09 um, 555 pins with 585 shapes, 18 macros; 0 differences
    worst through the changed nets: setup +356.9 ps at SS, hold +39.9 ps at FF
    PASS clock-gating: 15734 of 16154 flops (97.4%) behind clock gates; ... 68 spare flops apart
    PASS slvt-share: 11989 of 92329 logic cells SLVT (13.0%, 9.1% of their area)
    PASS insertion-delay: insertion delay 254.3 to 319.1 ps at SS (335.1 ps derated), 153.5 to 193.6 ps at FF, over 16172 sinks (18 SRAMs), port register skew 23.4 ps, limit 380 ps
    PASS power-windows: idle 10.7% (limit 15%) and loading 31.2% (limit 40%) of the full-load 30.083 mW

The make target ended with exit 0, so every step passed. The equivalence step
compared 4,750 points of the changed layout's netlist with the patched RTL, and
its negative test found release 2.0's netlist failing the same check with
``u_sequencer.status_code[1]`` as the only point left undecided. The two refusals are
the bad-mapping test, and the four-state check ran on the patched RTL. The lock
check had nothing to compare in a clone outside the project's working folder;
in the project's checkout the recorded run's lock check passed.

CI on a clean clone of 858c052, beside the release run, passed 45 of 45 steps
in 26 minutes and wrote the same two final DEFs. CI on a clean clone of
d9d58c5, after the release documents and with the machine otherwise idle,
passed 45 of 45 steps in 24 minutes.

Against release 2.0
-------------------

Every figure of release 2.1 is from its release run; those of release 2.0
are from its own (run record Release 2.0). The slack through the changed nets
is ``make metal-changed-paths``: the worst setup path at SS and hold path at FF
through each net, on each release's views, with ``constraints/func.sdc``.

======================================  =======================  =======================
Figure                                  Release 2.0              Release 2.1
======================================  =======================  =======================
setup at SS, sign-off                   +22.6 ps                 +22.6 ps
hold at FF, sign-off                    +7.2 ps                  +7.2 ps
setup and hold, flow's final report     +11.9 ps, +7.1 ps        +11.9 ps, +7.1 ps
setup at SS, worst changed net          +555.4 ps                +356.9 ps
hold at FF, worst changed net           +20.7 ps                 +39.9 ps
cells in the layout                     92,329 placed            92,329 placed
spare gates used                        0                        3 of 544
rerouted nets                           (base layout)            9
wire length                             1.27537 m                1.27545 m
port register skew at SS (sign-off)     17.2 ps                  17.2 ps
insertion at SS, derated                335.1 ps                 335.1 ps
SLVT share of logic cells               13.0%                    13.0%
flops behind clock gates                97.4%                    97.4%
idle and loading power                  10.7%, 31.2%             10.7%, 31.2%
full-load cell power (TT)               30.083 mW                30.083 mW
sign-off power (TT)                     125.34 mW                125.34 mW
IR drop, VDD and VSS                    1.15%, 1.14%             1.15%, 1.14%
synthesized cells (sign-off)            72,014                   72,404 (patched RTL)
======================================  =======================  =======================

The changed paths lost setup slack as expected, since ``status_code[1]`` now
waits for three gates and up to 25 um of M2 and M3 staircase wire where it
had one inverter, but they keep more than 350 ps. Their hold slack rose,
because the same gates and wires add delay. The worst paths of the block, a
lane multiplier's product register at SS and a scan path in the vector unit at
FF, are untouched, so the sign-off slacks are release 2.0's (setup +22.575 ps in
both, hold +7.207 and +7.206 ps).
The synthesized cell count is that of the patched RTL, which the sign-off
reads as ``files.synth``; the layout's cells are release 2.0's.

Faults found on the way
-----------------------

* The first full sign-off of the change failed drc and lvs with no GDS: the
  change's stages were rebuilt in the same build folder while the run read
  them, since a tools file they depend on had changed. The recorded run above
  ran on a build that nothing touched.
* The first CI with the change failed two steps: parallel make calls rewrote
  the same stage input hashes. The change's makes now run one after another.
* The first negative equivalence test failed on its own judge, which wanted a
  difference at ``res_data[1]`` and got no answer (next section).

After the release
-----------------

The commits after 858c052 change documents, move the negative test's budget
setting into ``tools/``, and add three checks of the project's own scripts on
bad inputs: the splice and the changed-paths table on made-up files (CI step
flow-checks), and the floorplan check on a copy of the changed layout whose
``spare_x10y03_nand2_0`` has one input back on the tie, which fails at its
spares item with ``spare_x10y03_nand2_0 is partly connected (1 inputs tied,
1 not, output loaded)`` (``make metal-check-floorplan-fails``, in ``make
metal-signoff`` and CI). CI on a clean clone of dcc64ae, which adds them, passed 46 of
46 steps in 26 minutes.

Open and unchecked
------------------

The negative equivalence test can't show the change at an output. The
equivalence tool's search needs a solve that ends on a zero p . q after an
iteration to see ``res_data[1]`` differ, and it does not find one, so on
release 2.0's netlist it ends without an answer and leaves exactly one compare
point undecided, bit 1 of ``u_sequencer.status_code``. The test takes that as the
place where the change shows, and fails on anything else (tools note).
The two rows of ``signoff/pending`` are release 2.0's and unchanged, since
placement and global route were not run again. The DRC deck ran on a sample of
windows, LVS traced metal to the cells' pins, and the memories' figures rest on
their typical views, as in release 2.0. The change's views, their read-back,
the abstract comparison, the changed paths and power run in ``make
metal-signoff`` and not in CI.
