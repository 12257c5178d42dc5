Release 1.1 sign-off runs
=========================

The layouts of release 1.1 (spare clusters in both levels, the offset change
taken metal-only) were built in the shared build folder from commits 9630159
to 1eb0722, and each level's whole sign-off run was made there with
``--record``, which renewed runs/signoff.csv. The partition runs came first,
because a top's levels and lvs checks read the partition's own run. These
runs are of the first metal-only ECO, whose detailed route could move any
neighbouring net. The ECO that holds every other net's wires (commit
c37e983), the ``make signoff`` from a clean checkout of commit de95f8b and
the release runs came after them: runs/make_signoff_clean.rst,
runs/release.rst and runs/ldpc_dec_eco.rst hold their figures, which are the
ones the README gives.

A first set of runs, before runs/signoff.csv was renewed, ended FAIL at both
partition levels on the record check alone (cell area 504,470 um2 against
494,270 recorded, 2% over its tolerance, from the spare clusters). The tops
of that set then failed levels and lvs (``inside/ldpc_dec``: nothing shows
that this macro is clean), because those checks take only a partition run
that ends PASS or OPEN. The runs below are the repeated ones.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The tops are open only through their levels check, which reads the
partition's run (``says OPEN``). Figures of the tops: setup +0.623 ns (func,
slow), hold +0.063 ns (shift, fast), 10,656 cells at synthesis, power 161.6
mW (base) and 160.3 mW (ECO'd).

IR sum (``make ir-total``): base 0.065% + 0.222% = 0.287% on VDD and 0.057% +
0.168% = 0.225% on VSS; ECO'd 0.286% and 0.224%, against 1.5% a level and 3%
a rail.

Own checks
----------

Flat timing across both routed levels (``make flat-timing`` with the
extracted netlists and SPEF of the whole sign-off runs, clocks propagated):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base design: setup, hold (ns), least budget margin
     - ECO'd design
   * - func, slow
     - +0.622, +0.056, 0.654 ns at ``u_dec0/llr_ready``
     - +0.622, +0.056, 0.651 ns
   * - func, fast
     - +3.103, +0.020
     - +3.103, +0.020
   * - shift, slow
     - +23.919, +0.246
     - +23.919, +0.246
   * - shift, fast
     - +25.771, +0.063
     - +25.771, +0.063

All eight runs pass. The thinnest hold, +0.020 ns in functional mode at the
fast corner, lies inside the partition (``post_write_data[28]`` to the
posterior SRAM's ``B_DIN[28]``), as in the partition's own run; release 1.0
had +0.065 ns there.

Clock skew across levels (``make clock-skew``, base design): every copy's
registers lie -0.084 to -0.048 ns (slow) and +0.029 to +0.044 ns (fast) from
the top's, within the bound of 0.15 ns.

Scan shift through every chain of the base design's routed netlists
(``make ldpc_dec-scan bukoba_rx-scan``): all 16 partition chains (longest
317 flops, the spare flops included) and all 72 top chains (longest 348)
pass.

Not run in this set: the clock skew and scan shift checks on the ECO'd
files, the four-state runs, the strict antenna deck on the merged top, the
hand-off (``make handoff``) and the release runs. The clean-checkout run and
the release runs made all of them later (runs/make_signoff_clean.rst,
runs/release.rst).
