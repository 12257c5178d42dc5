make signoff from a clean checkout
==================================

``make signoff SIGNOFF_FLAGS=--record`` was run once in a fresh clone of
commit ac9d7cf with an empty build folder and the lock beside it. It rebuilt
the partition from synthesis to GDS with its Metal5 straps and spare cells,
wrote its routed views, ran its whole sign-off, built the top on those views
to GDS and ran its whole sign-off, ran the own checks and flat timing at both
corners, and then took the offset min-sum ECO on the routed partition, proved
it, wrote its views, merged the top's GDS with it, ran the whole sign-off of
both ECO'd levels and the own checks again on the ECO'd files. It took 88
minutes on this machine and ended without an error. The run wrote
runs/signoff.csv (``--record``), so the record check is not applicable in it.
Its figures equal those of the runs in the shared build folder.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   eco: 230 gates, 0 on spares, 234 new cells (4 buffers), 310 removed, 240 registers, 351 nets rerouted, 0 antenna rounds
   Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   lef compare ldpc_dec: PASS, outline and pins equal
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base design
     - ECO'd design
   * - Scan shift through every chain (routed netlists)
     - 16 partition chains (18 trace checks), 72 top chains (74) pass
     - the same
   * - Four-state run, RTL and synthesized netlists
     - no unknown control output at either level
     - the same, on the patched RTL
   * - Flat timing, func slow: setup, hold, least budget margin (ns)
     - 0.726, 0.207, 0.168
     - 0.726, 0.207, 0.167
   * - Flat timing, func fast: setup, hold (ns)
     - 3.047, 0.065
     - 3.047, 0.065
   * - Flat timing, shift slow: setup, hold (ns)
     - 25.426, 0.249
     - 25.426, 0.249
   * - Flat timing, shift fast: setup, hold (ns)
     - 26.302, 0.056
     - 26.302, 0.056
   * - Clock skew, copies' offset from the top's registers (ns), bound 0.15
     - -0.080 to -0.029 (slow), -0.014 to +0.017 (fast)
     - -0.079 to -0.028 (slow), -0.013 to +0.018 (fast)
   * - IR sum, VDD and VSS
     - 0.316%, 0.246%
     - 0.316%, 0.245%
   * - Antennas of the merged top, strict deck
     - no violation
     - no violation
   * - Floorplan checks, partition and top
     - 23 and 30 passed
     - the same placed designs

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ldpc_dec
     - bukoba_rx
     - ldpc_dec_eco
     - bukoba_rx_eco
   * - Setup, func slow (ns)
     - 0.861
     - 0.727
     - 0.861
     - 0.727
   * - Hold, func fast (ns)
     - 0.065
     - 0.076
     - 0.065
     - 0.076
   * - Setup, shift slow (ns)
     - 17.156
     - 25.484
     - 17.155
     - 25.484
   * - Hold, shift fast (ns)
     - 0.079
     - 0.056
     - 0.078
     - 0.056
   * - Cells at synthesis
     - 17,269
     - 10,636
     - 17,137
     - 10,636
   * - IR drop
     - 0.068%
     - 0.249%
     - 0.068%
     - 0.248%
   * - Power on the workload (mW)
     - 36.4
     - 161.4
     - 36.0
     - 159.6
   * - Mutants, all and control
     - 25/30 (open), 17/20
     - 27/30, 18/20
     - 25/30 (open), 17/20
     - 27/30, 18/20
   * - Workload, decode interval (cycles)
     - 2,747
     - 680 a codeword
     - 2,747
     - 680 a codeword

The ECO'd partition's frozen check passed: ports, pins, pin order, outline
and clock tree unchanged, no kept cell moved, the 310 removed cells listed
(figures cells_added 234, cells_removed 310, cells_moved 0, nets_rerouted
724 by the command's count, which counts both ends of each touched net).

``make handoff`` then wrote build/handoff (27 files and SHA256SUMS) in the
same clone.

Not run: the stricter antenna deck on the partition alone, DRC density, flat
timing at the typical corner, and ``make mutant-proofs`` (its proof of
mutant 28 is undecided after an hour).
