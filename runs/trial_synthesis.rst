Trial synthesis
===============

We synthesized the full design at LANES 6 and at LANES 2 with the project's
synthesis script at the slow corner (commit 0463bf8, ``make synth`` and
``make synth LANES=2 BUILD_DIR=...``).

=====  ======  =========  ======================  ===========================
LANES  Cells   Registers  Cell area (um2)         Macro area (um2)
=====  ======  =========  ======================  ===========================
6      68,329  14,293     9,109                   35,375
2      61,094  14,131     8,285                   35,375
=====  ======  =========  ======================  ===========================

A lane therefore costs about 1,800 cells and 206 um2, a multiplier with its
operand steering. Two lanes take about 11% of the cells off, not the 40% the
requirements estimated, because the reduction tree keeps its six adders at
every lane count and most of the area sits in the sequencer, the vector unit
and the memory-side registers. LANES 6, the largest legal count, comes nearest
to the planned 85,000 cells, so we set LANES to 6. The design is then about 80%
of the planned size, well under the limit of 170,000 synthesized cells.

Registers by unit at LANES 6, counted in the synthesized netlist by instance
name:

=====================  =========
Unit                   Registers
=====================  =========
``pcg_sequencer``      3,667
``pcg_vector_unit``    3,325
``pcg_lane_array``     3,255
``pcg_dot_divide``     972
``pcg_load_port``      951
``pcg_result_port``    519
coupling field regs    1,491
other                  113
=====================  =========

The flat netlist does not keep module names on gates, so cells by unit come
from each unit synthesized alone by its own script: the lane array had 23,954
cells at LANES 6 and 18,412 at LANES 2, the sequencer (with its operand stage,
landmark buffer and list walkers) 15,419, the vector unit 14,339 and the dot and
divide unit 6,096. Synthesis kept all 155 instantiated clock gates, and 97.1% of
the flops sit behind them.
