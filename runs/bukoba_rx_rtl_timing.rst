bukoba_rx result links and despreader
=====================================

Flat timing across both levels on placement estimates (commit d142391) put
``u_dec2``'s ``res_valid`` and ``res_last`` over the top side's 3.65 ns
budget, by 0.17 and 0.14 ns. The path ran from the south-west partition's pins
over the wire to the collector at the east end and through a 4:1 select and
the accept term before the collector's registers. The placed top's worst path
was inside the despreader of ``fe_rx``: 24 gates from ``beat_valid``, which
drove 0.159 pF, to ``running_imag[13]``.

The collector now samples every result link in plain registers with no logic
before them (commit 00446c9), and raises ``res_ready`` from a register only
while its output stage can hold the beats still in flight. ``fe_rx`` registers
each beat's weighted chips and the framer's flags for the sum (commit
33072e4); the phase tracker still turns in two cycles and the LLRs are
unchanged. Both benches, coverage (99.7% of lines, 99.4% of branches), the
four-state run and the mutant draw (28 of 30) pass after each change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``u_dec2/res_valid``, top side, func slow (ns)
     - 3.823
     - 0.594
   * - Worst top side of any result pin (ns)
     - 3.823
     - 0.639
   * - Partition pins over a side, not scan pins
     - 2
     - 0
   * - Placed top, worst setup, slow corner (ns)
     - +0.271 (despreader)
     - +0.426 (tracker, symbol_gain_shift to phase[15])
   * - Flat timing, func slow setup (ns)
     - -0.079
     - +0.426
   * - Top cells at synthesis
     - 10,796
     - 10,960

A result link now delivers at most one beat every two cycles, 18 cycles for a
codeword against an interval of about 690. The synthesis estimate still shows
about -1.4 ns on the derotator multiply inside the tracker loop, which meets
after placement (+0.78 ns or better on those paths) and is left as it is.
The partition side of these figures comes from a later partition placement
than the "before" column, so the two columns differ by up to 0.3 ns there.
