Mutant survivors
================

The mutant group of the sign-off command (``signoff run signoff/khojak_pcg.toml
--only mutants -j 4``) on the RTL of commit 6e78f2a caught 28 of the 30 mutants
drawn over all modules (bar 26) and 18 of the 20 in control logic (bar 14).
Four other mutants of the draw were proved equivalent by the command and
replaced. Four survived, the same four as in the first full pass, and the
command's own proof left each of them undecided.

We looked for an input that makes any output differ in any cycle and found
none. No better test could be written, so the bench is unchanged. To check
the reasoning, the design and four copies with one mutant each written in by
hand were simulated side by side over all eleven bench runs, with every output
(``ld_ready``, ``res_valid``, ``res_last``, ``res_data``, ``scan_out``) compared
in every cycle. All four copies matched the design. Mutants 109 and 110 are
triggered in those runs and 5 and 12 are not. The side-by-side build, the
small proofs and the enumeration named below were run outside the repository
and are not kept in it.

``fp32_div``, sticky bit stuck at 1 (mutant 5)
   The mutant can only change an exact tie, with the round bit set and nothing
   below it. The divider forms Q = floor(2^25 a / b) for significands a and b
   in [2^23, 2^24), and a zero remainder means Q b = 2^25 a. At most 23 of
   those 25 trailing zeros can come from b, so Q ends in two zeros and no tie
   exists. An SMT check of that step was unsat (the same claim for three zeros
   is sat). A bounded check of the divider RTL against the mutant did not
   finish in 50 minutes.

``pcg_load_port``, bit 7 of ``left_high`` stuck at 0 (mutant 12)
   The count of flags still expected starts at L (at most 511) and stays
   between -1,024 and 511 over at most 256 list beats. Reading bit 7 as 0 adds
   1,024, so the mutant passes a list only for L = 0 with 1,024 flags, and a
   configuration with L = 0 already ends with ``CONFIG_ERROR``. An exhaustive
   enumeration of the counter over every L and every flag sequence of up to
   256 beats found exactly that one difference, and the same enumeration with
   bit 5 in place of bit 7 found 1,409 differences at legal L.

``pcg_dot_divide``, ``~sum_zero`` stuck at 1 in ``alpha_start`` (mutant 109)
   The mutant acts only on p . q = +0, where it also starts a division by
   zero. The same sum raises ``ZERO_CURVATURE`` in the next cycle, and the
   sequencer leaves its wait phase. The extra division ends about 17 cycles
   later with a stop that no phase reads, and the next division reloads every
   register it uses. Checked by reasoning and by the side-by-side simulation
   (``stop_rules`` reaches p . q = +0 twice).

``pcg_landmark_buffer``, ``inverse_single`` stuck at 0 (mutant 110)
   The mutant makes the inverse of a single last landmark also write its
   second sum into value 0 of entry L mod 8. In that pass the entry belongs
   only to landmark L - 8, whose scatter has already taken its values, and in
   every later pass a gather rewrites the whole entry before its ready bit lets
   an inverse read it. Checked by reasoning and by the side-by-side simulation
   (66 such writes in five runs, including windows of 9 and 33 landmarks).

The four stay in the command's report as survivors, within its bars.
