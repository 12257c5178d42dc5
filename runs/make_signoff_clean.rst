make signoff from a clean checkout
==================================

``make signoff SIGNOFF_FLAGS=--record`` was run once, for release 1.1, in a
fresh clone of commit de95f8b with an empty build folder and the lock beside
it. It rebuilt the partition from synthesis to GDS with its spare cells,
wrote its routed views, ran its whole sign-off, built the top on those views
to GDS and ran its whole sign-off, ran the own checks and flat timing at both
corners, and then took the offset min-sum change on the routed partition as
a metal-only ECO, proved it, ran the moved-wire case, wrote its views,
compared its abstract, merged the top's GDS with it, ran the whole sign-off
of both ECO'd levels and the own checks again on the ECO'd files. It took
84 minutes on this machine (1:24:18 wall time, 4.1 GB peak) and ended
without an error. The run wrote runs/signoff.csv (``--record``), so the
record check is not applicable in it; the file it wrote is the one
committed with this page.

The base partition's and the ECO'd partition's DEF files and the ECO's
change list are byte for byte those of the shared build folder, which was
laid out from the same scripts earlier, so the layouts and the ECO repeat.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   eco: 22142 nets kept with FIXED wires, 80 beside the spares' pins left free
   eco: 230 spares used, 240 registers, 80 dead gates, 447 nets rerouted, 7 neighbouring nets moved, cell count 71581 unchanged
   Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   moved-wire case: found the moved wire of _0001_, kept _0002_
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
   * - Floorplan checks, partition and top
     - 23 and 30 passed
     - the same placed designs
   * - Scan shift through every chain (routed netlists)
     - 16 partition chains (18 trace checks), 72 top chains (74) pass
     - the same
   * - Four-state run, RTL and synthesized netlists
     - no unknown control output at either level
     - the same, on the patched RTL
   * - Flat timing, func slow: setup, hold, least budget margin (ns)
     - 0.622, 0.056, 0.654
     - 0.622, 0.057, 0.651
   * - Flat timing, func fast: setup, hold (ns)
     - 3.103, 0.020
     - 3.103, 0.021
   * - Flat timing, shift slow: setup, hold (ns)
     - 23.919, 0.246
     - 23.919, 0.246
   * - Flat timing, shift fast: setup, hold (ns)
     - 25.771, 0.063
     - 25.771, 0.063
   * - Clock skew, copies' offset from the top's registers (ns), bound 0.15
     - -0.084 to -0.048 (slow), +0.029 to +0.044 (fast)
     - -0.081 to -0.045 (slow), +0.030 to +0.045 (fast)
   * - IR sum, VDD and VSS
     - 0.287%, 0.225%
     - 0.286%, 0.224%
   * - Antennas of the merged top, strict deck
     - no violation
     - no violation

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
     - 0.888
     - 0.623
     - 0.846
     - 0.623
   * - Hold, func fast (ns)
     - 0.020
     - 0.096
     - 0.021
     - 0.096
   * - Setup, shift slow (ns)
     - 17.172
     - 25.668
     - 17.171
     - 25.668
   * - Hold, shift fast (ns)
     - 0.083
     - 0.063
     - 0.082
     - 0.063
   * - Cells at synthesis
     - 17,269
     - 10,656
     - 17,137
     - 10,656
   * - IR drop, VDD
     - 0.065%
     - 0.222%
     - 0.064%
     - 0.222%
   * - Power on the workload (mW)
     - 36.5
     - 161.6
     - 36.2
     - 160.3
   * - Mutants, all and control
     - 25/30 (open), 17/20
     - 28/30, 18/20
     - 25/30 (open), 17/20
     - 28/30, 18/20
   * - Workload, decode interval (cycles)
     - 2,747
     - 680 a codeword
     - 2,747
     - 680 a codeword

The ECO'd partition's frozen check passed with ports, pins, pin order,
outline, clock tree and base_layers kept and no exception (cells added,
removed, resized and moved 0; nets_rerouted 534, which are the 447 touched
nets, 7 neighbours and the 80 removed output nets of the dead gates,
runs/ldpc_dec_eco.rst). At sign-off the ECO'd partition's worst setup path
is the changed loop into ``g_lane[5].u_lane.snapshot[8]``.

After it, in the same clone, ``make handoff`` wrote build/handoff (27 files
and SHA256SUMS, checked with ``sha256sum --check``), and its four SDC files
each read back alone with their clocks (``handoff sdc ...: PASS``). The
release runs of both ECO'd levels followed (runs/release.rst).

``make check-cases lef-case`` then ran in the clone: every own check refused
its bad input (floorplan, top floorplan, scan, four-state, flat timing, IR
sum, clock skew, strict antenna, the ECO's moved wire and the LEF
comparison). Its first run stopped at the clock skew case, whose edit no
longer matched the 1.1 top (the leaf driver of u_dec1's clock pin is now an
inverter); the case was widened (commit 3bf8fb9) and the check refuses it at
+0.171 ns against 0.150.

``make mutant-proofs`` ran last in the clone: the proofs of survivors 2,
11, 28, 29 and of mutant 91 all passed, in 31 minutes together.

Not run here: the stricter antenna deck on the partition alone, DRC density
(the release runs' notes) and flat timing at the typical corner.

Release 1.0
-----------

The same command ran for release 1.0 in a fresh clone of commit ac9d7cf,
once the partition had its Metal5 straps and spare cells and the top's shift
constraints were timed by chain clock. The full record of that run is this
record as it stood at commit 97018d9. Flat timing gave these figures, for the base
and the ECO'd design alike within 1 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
     - Least budget margin (ns)
   * - func, slow
     - 0.726
     - 0.207
     - 0.168 base, 0.167 ECO (``u_dec0/llr_ready``)
   * - shift, slow
     - 25.426
     - 0.249
     - 13.038
   * - func, fast
     - 3.047
     - 0.065
     - 1.488 base, 1.480 ECO
   * - shift, fast
     - 26.302
     - 0.056
     - 14.407 base, 14.399 ECO

The scan shift passed through all 16 chains of the partition and all 72 of
the top on the routed netlists of both designs (longest chain 347 flops). The
four-state runs passed on the RTL and synthesized netlists of both levels,
the ECO'd design on its patched RTL. The static drops of both levels added
to 0.316% on VDD and 0.246% on VSS, and the clock skew check placed every
partition copy within 0.080 ns of the top's registers. The strict antenna
deck found nothing on either merged top, and the ECO'd abstract equalled the
base one in outline and pins. Flat timing at the typical corner was not run.
