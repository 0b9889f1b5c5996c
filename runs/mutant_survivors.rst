Mutant survivors
================

The mutant group of the sign-off command (``signoff run signoff/khojak_pcg.toml
--only mutants -j 4``) on the RTL of commit 6258e0c caught 28 of the 30 mutants
drawn over all modules (bar 26) and 18 of the 20 in control logic (bar 14), in
452 s. Four mutants of the draw were proved equivalent by the command and
replaced. Four survived, the same four as at commit 6e78f2a, and the command's
own proof left each of them undecided::

   PASS  mutants      2 of 2 items passed, 452 s
           note: survivor 5 (all): rtl/fp32_div.v:178: 'normalized & quotient[0]' stuck at 1 ...
           note: survivor 12 (all): rtl/pcg_load_port.v:649: u_load_port.left_high[7] stuck at 0 ...
           note: survivor 109 (control): rtl/pcg_dot_divide.v:211: '~sum_zero' stuck at 1, in the logic of u_dot_divide.alpha_start
           note: survivor 110 (control): rtl/pcg_landmark_buffer.v:63: u_sequencer.u_landmark_buffer.inverse_single stuck at 0

The numbers are the command's and can move when the RTL changes, so the
sections below name each mutant by its site.

Assertions for the two control survivors
----------------------------------------

The mutants in ``pcg_dot_divide`` and ``pcg_landmark_buffer`` break rules that
the specification sets for internal behaviour, so commit 6258e0c adds one
concurrent assertion for each, written like the existing ones:

* ``pcg_dot_divide``: every division starts on a denominator that is finite
  and above zero. A p . q of either zero sign ends the solve with
  ``ZERO_CURVATURE`` and must never reach the divider, and a delta used for
  beta has already passed its tests.
* ``pcg_landmark_buffer``: no entry is loaded while its ready bit is set. A
  set bit means the entry is final for its inverse or scatter, so the entry
  belongs to that landmark until the sequencer clears the bit for a new one.

These assertions do not catch the two mutants in the sign-off's mutant check,
and nothing kept in this repository does. As the command's help states, it
places its mutants in the RTL as Yosys reads it, without assertions. The
testbench then runs on that flattened netlist as ``dut`` (its ``mutated.v``
holds no assertion), so the assertions of ``pcg_dot_divide`` and
``pcg_landmark_buffer`` are absent from every mutant run. The testbench sees
only the ports, where the two mutants change nothing that we could find.

The assertions are part of every RTL simulation of the project. On commit
6258e0c we ran ``tb/run_bench.sh`` (eleven runs), ``tests/run_bench_lanes.sh
2`` (three runs) and ``tools/four_state.sh`` (1,419 cycles), and all passed.
The sign-off's bench, coverage and gatesim groups were not run for this
record.

``tests/assertions/run.sh BUILD_DIR`` keeps the evidence that the assertions
work. It writes each fault into a copy of the RTL, builds the bench, and
passes only if the named assertion stops the named run:

.. list-table::
   :header-rows: 1

   * - Fault written into the RTL copy
     - Bench before the assertions
     - Bench at 6258e0c
   * - ``~sum_zero`` taken out of ``alpha_start``
     - all eleven runs pass
     - ``stop_rules`` stops at the divider assertion (case
       ``tol_zero_unit_scale``)
   * - ``inverse_single`` held at 0
     - all eleven runs pass
     - ``pipeline_edges`` (case ``odd_landmarks``) and ``stop_rules`` stop at
       the buffer assertion
   * - none
     - all eleven runs pass
     - all eleven runs and the three LANES 2 runs pass

The script reported ``assertions: PASS both faults stop the bench at their
assertion`` in 91 s at 4 threads. With the zero test of the divider assertion
replaced by ``1'b1`` in a copy of the checkout, it failed as it must: ``only 1
of 2 faults stopped the bench at their assertion``. The script is not yet a
step of ``make test``.

Both faults also fired the same assertions in the simulator from a random
start state (``pipeline_edges`` and ``stop_rules``), and the clean RTL did not
fire them there (``stop_rules``, ``workload``, ``two_windows``). In each of
these runs, with or without a fault, an existing assertion of
``pcg_vector_unit`` fired once at 1.3 ns, before the reset had reached it. Synthesis of the two modules alone gave netlists with no
assertion in them. These two runs were made outside the repository and are not
kept.

Why the four mutants change no output
-------------------------------------

The arguments below are reasoning. Where a simulation, a solver query or an
enumeration is named, it was run outside the repository for the RTL of commit
6e78f2a and is not kept, so it is no check of the current RTL.

``fp32_div``, sticky bit stuck at 1
   The mutant can only change an exact tie, with the round bit set and nothing
   below it. The divider forms Q = floor(2^25 a / b) for significands a and b
   in [2^23, 2^24), and a zero remainder means Q b = 2^25 a. At most 23 of
   those 25 trailing zeros can come from b, so Q ends in two zeros and no tie
   exists. An SMT query of that step was unsat (the same claim for three
   zeros is sat). A bounded proof of the divider RTL against the mutant did
   not finish in 50 minutes.

``pcg_load_port``, bit 7 of ``left_high`` stuck at 0
   The count of flags still expected starts at L (at most 511) and stays
   between -1,024 and 511 over at most 256 list beats. Reading bit 7 as 0
   adds 1,024, so the mutant passes a list only for L = 0 with 1,024 flags,
   and a configuration with L = 0 already ends with ``CONFIG_ERROR``. An
   exhaustive enumeration of the counter over every L and every flag sequence
   of up to 256 beats found exactly that one difference, and the same
   enumeration with bit 5 in place of bit 7 found 1,409 differences at legal
   L.

``pcg_dot_divide``, ``~sum_zero`` stuck at 1 in ``alpha_start``
   The mutant acts only on p . q = +0, where it also starts a division by
   zero. The same sum raises ``ZERO_CURVATURE`` in the next cycle, and the
   sequencer leaves its wait phase. The extra division ends about 17 cycles
   later with a stop that no phase reads, and the next division reloads every
   register it uses. A side-by-side simulation of the design and the mutant
   over all eleven bench runs matched on every output in every cycle
   (``stop_rules`` reaches p . q = +0 twice). The new divider assertion
   catches this fault in the RTL bench.

``pcg_landmark_buffer``, ``inverse_single`` stuck at 0
   The mutant makes the inverse of a single last landmark L - 1 (L odd) also
   write its second sum into value 0 of entry L mod 8. In that pass the entry
   belongs only to landmark L - 8, whose scatter has already taken its values,
   and in every later pass a gather rewrites the whole entry before its ready
   bit lets an inverse read it. A side-by-side simulation matched on every
   output in every cycle, with 66 such writes in five runs, including windows
   of 9 and 33 landmarks. The new buffer assertion catches this fault in the
   RTL bench.

The four stay in the command's report as survivors, within its bars.
