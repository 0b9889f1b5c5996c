Integration notes
=================

These notes are for the engineers who place two ``khojak_pcg`` blocks in the
mapping accelerator. The block is hardened flat, with its 18 SRAM macros inside,
and is delivered as GDS, LEF, Liberty at the slow (SS, 0.63 V, 100 C) and fast
(FF) corners, the routed netlist, SPEF and the SDC of both modes. The ports and
packets are in the interface document.

``make views`` builds the set in ``build/khojak_pcg/views/``: the GDS, the
abstract LEF, ``khojak_pcg_slow.lib`` and ``khojak_pcg_fast.lib``, the routed
netlist, the SPEF and the functional constraints. Each Liberty model is written
in a session that has only its own corner loaded, from constraints without the
outside drivers (``constraints/views.sdc``), so the models carry no driver
delay of ours and the fast model keeps the fast clock-to-output delays. The
scan-shift constraints are in ``constraints/shift.sdc``.

Placement and pins
------------------

The load stream (``ld_*``) and ``rst_n`` leave the west edge, and the result
stream (``res_*``) the east edge, so the block sits with its west edge towards
the linearization engine and its east edge towards the state-update engine.
``clk`` sits in a gap at the middle of the south edge with ``scan_en``,
``scan_in`` and ``scan_out`` beside it. Signals use M1 to M7 inside the block.
Power arrives on the straps of M8 and M9, which the chip's grid must join from
above.

Timing at the boundary
----------------------

================  =========================================================
Item              Budget
================  =========================================================
clock period      851 ps in function, 10 ns in scan shift
load stream       340 ps of input delay (``ld_valid``, ``ld_data``,
                  ``ld_last``, ``rst_n``) and of output delay (``ld_ready``)
result stream     425 ps of input delay (``res_ready``) and of output delay
                  (``res_valid``, ``res_data``, ``res_last``), because the
                  state-update engine lies farther away
scan shift        3 ns on every port
insertion delay   at most 380 ps from the ``clk`` pin to every sink, so the
                  block's tree balances with both neighbours' trees
================  =========================================================

The budgets count from the mean clock arrival at the port registers. Port
registers sit beside their pins, and ``ld_ready`` and ``res_valid`` come
straight from registers.

Reset
-----

``rst_n`` is synchronous and active low. It must be low for at least two
cycles. The block needs no reset sequence beyond that, and a reset of one block
alone is allowed at any time. What the neighbours must do around a reset
(restart with a configuration packet, discard a result without its status) is
in the interface document, section "Reset".

Scan
----

The block has 16 mux-D scan chains between ``scan_in`` and ``scan_out``, shifted
at 100 MHz with ``scan_en`` high. ``scan_en`` is also the test enable of every
clock gate, so the gates pass the clock during shift. ``scan_en`` must be held
low in functional operation.

Power
-----

The block has one supply, VDD and VSS. Static IR drop inside the block stays
within 3% of the supply per rail, counted with 3 mW for each of the nine
256x256 macros and 1.2 mW for each other macro. Standard-cell power at idle
(clock running, no window) is at most 15% of full load, and while a window
loads at most 40%.

``make measure-power`` gives the power of the three load cases with their
activity, in ``build/khojak_pcg/measure/power/`` (in
``$TMPDIR/khojak_pcg-measure/power/`` when ``build/`` is a plain folder of the
checkout rather than a link). The workload run of the
testbench is simulated on the final netlist, and its full-load, loading and
idle windows are cut from the recorded toggles (``saif/*.activity``). The power
of each window at the typical corner, with the extracted wires of the slow
view, is in ``power_full.json``, ``power_loading.json`` and ``power_idle.json``
(watts, split into sequential, combinational, clock and macro power). The
macro figures there come from the memories' typical views and are estimates.
