make signoff from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit 0072245 with an empty
build folder. It rebuilt the partition from synthesis through placement,
clock tree, routing and GDS and wrote its routed views, ran the partition's
whole sign-off, placed and routed the top on those views, ran the top's whole
sign-off, and then ran the project's own checks and flat timing at both
corners. It took 28 minutes on this machine and ended without an error.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN bukoba_rx (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
   PASS coverage: 22261 of 22261 scan flops on a chain
   flat timing func slow: PASS, parasitics extracted
   flat timing shift slow: PASS, parasitics extracted
   flat timing func fast: PASS, parasitics extracted
   flat timing shift fast: PASS, parasitics extracted
   PASS VDD: partition 0.060% + top 0.226% = 0.286% (shares 1.5%, total 3.0%)
   PASS VSS: partition 0.057% + top 0.182% = 0.239% (shares 1.5%, total 3.0%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Flat timing, func slow: setup, hold, least budget margin (ns)
     - 0.711, 0.168, 0.095 at ``u_dec2/llr_ready``
   * - Flat timing, shift slow: setup, hold (ns)
     - 0.127, 0.227
   * - Flat timing, func fast: setup, hold (ns)
     - 3.027, 0.079
   * - Flat timing, shift fast: setup, hold (ns)
     - 1.927, 0.079

The figures equal those of the runs in the shared build folder, so the
layouts rebuild from the committed files. Both levels stay open on the
partition's mutant draw alone. The scan shift of this run read the placed
netlists; the sign-off target now gives it the routed ones (commit e4e6509),
on which all 72 chains of the top shift through as well.
