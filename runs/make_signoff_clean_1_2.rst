Make signoff from a clean checkout, release 1.2
===============================================

``make signoff SIGNOFF_FLAGS=--record`` was run for release 1.2 in a fresh
clone of commit 203eb91 with an empty build folder and the lock beside it. It
rebuilt the partition from synthesis to GDS, wrote its routed views, ran its
whole sign-off, built the top on those views to GDS and ran its whole
sign-off. Its first start stopped at once, because the copy of the lock
beside the clone was that of release 1.1 (the lock check failed on the two
limits files, which now carry the power goals); with the lock copy renewed,
``make signoff`` was started again in the same clone and took the partition
layout that it had already built. The run then stopped at the floorplan check
of the own checks: the check still wanted the partition's utilization within
three points of 56%, while the outline is now frozen at the 240 rows of 1.1
and the 1.2 partition is placed at 59.8%. The check was changed to hold the
core at 240 rows and the placed utilization under 62% (commit 45ef7db), the
clone was brought to that commit (which changes the check and documents
only), and the rest of the ``make signoff`` recipe ran from the own checks
on: flat timing at the fast corner, the ECO with its proof, cases and views,
the LEF comparison, the top's GDS with the ECO'd partition, the whole
sign-off of both ECO'd levels and the own checks on the ECO'd files. The base
sign-offs took 35 minutes and the rest 58 minutes. The run wrote
runs/signoff.csv (``--record``), which is the file committed with this page.

The base partition's and top's DEF files, the ECO'd partition's DEF and the
ECO's change list are byte for byte those of the shared build folder, which
was laid out from the same scripts earlier, so the layouts and the ECO
repeat.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   eco: 304 obstructions over 304 spare outputs released, 722 left
   eco: worst new path, max delay at the slow corner, +1.450 ns into g_lane[2].u_lane.snapshot[26]$_SDFFE_PP0P_/D
   eco: worst new path, min delay at the fast corner, +0.279 ns into g_lane[0].u_lane.snapshot[42]$_SDFFE_PP0P_/D
   eco: 25150 nets kept with FIXED wires, 0 over a released obstruction, 142 within a Metal2 pitch of a used spare's pin
   eco: 304 spares used, 240 registers, 80 dead gates, 563 nets rerouted, 25150 held and none moved, cell count 74598 unchanged
   Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   moved-wire case: found the moved wire of _0001_, kept _0002_
   covered-pin case: found the wire of covered_pin_case over the output of spare_lane0_0_0
   negative-path case: stopped as expected, ... misses its max delay at the slow corner by 0.955 ns
   lef compare ldpc_dec: PASS, outline and pins equal
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ldpc_dec
     - bukoba_rx
     - ldpc_dec_eco
     - bukoba_rx_eco
   * - Power on the workload (mW), goal 31.0 and 138.0
     - 30.532
     - 136.358
     - 30.258
     - 135.261
   * - Setup, func slow (ns)
     - 0.618
     - 0.495
     - 0.611
     - 0.495
   * - Hold, func fast (ns)
     - 0.059
     - 0.079
     - 0.059
     - 0.079
   * - Setup, shift slow (ns)
     - 16.647
     - 24.952
     - 16.649
     - 24.952
   * - Hold, shift fast (ns)
     - 0.078
     - 0.017
     - 0.077
     - 0.017
   * - Clock latency, slow (ns)
     - 2.078
     - 3.179
     - 2.078
     - 3.179
   * - Cells at synthesis
     - 20,398
     - 10,586
     - 20,319
     - 10,586
   * - Cell area (um2)
     - 524,367
     - 244,387
     - 524,367
     - 244,387
   * - IR drop, VDD
     - 0.062%
     - 0.236%
     - 0.062%
     - 0.235%
   * - Mutants, all and control
     - 24/30 (open), 16/20
     - 28/30, 19/20
     - 24/30 (open), 16/20
     - 27/30, 19/20
   * - Workload, decode interval (cycles)
     - 2,747
     - 680 a codeword
     - 2,747
     - 680 a codeword

The ECO'd partition's frozen check passed with ports, pins, pin order,
outline, clock tree and base_layers kept and no exception (cells added,
removed, resized and moved 0; nets_rerouted 643, which are the 563 touched
nets and the 80 removed output nets of the dead gates). No other net was
freed for the ECO's route, and none moved.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base design
     - ECO'd design
   * - Floorplan checks, partition and top
     - 24 and 30 passed (core 240 rows, placed utilization 0.598 under 0.62)
     - the same placed designs
   * - Scan shift through every chain (routed netlists)
     - 16 partition chains (18 trace checks), 72 top chains (74) pass
     - the same
   * - Four-state run, RTL and synthesized netlists
     - no unknown control output at either level
     - the same, on the patched RTL
   * - Flat timing, func slow: setup, hold, least budget margin (ns)
     - 0.437, 0.180, 0.478
     - 0.434, 0.180, 0.474
   * - Flat timing, func fast: setup, hold, least budget margin (ns)
     - 2.858, 0.049, 1.528
     - 2.857, 0.048, 1.526
   * - Flat timing, shift slow: setup, hold (ns)
     - 24.879, 0.145
     - 24.879, 0.145
   * - Flat timing, shift fast: setup, hold (ns)
     - 26.106, 0.017
     - 26.106, 0.017
   * - Clock skew, copies' offset from the top's registers (ns), bound 0.15
     - +0.056 to +0.061 (slow), +0.037 to +0.052 (fast)
     - +0.059 to +0.064 (slow), +0.039 to +0.054 (fast)
   * - IR sum, VDD and VSS
     - 0.298%, 0.188%
     - 0.297%, 0.187%
   * - Antennas of the merged top, strict deck
     - no violation
     - no violation

The rest of the recipe ended without an error at 00:17 (58 minutes after it
was started). In the same clone ``make handoff`` then wrote build/handoff (27
files and SHA256SUMS, checked with ``sha256sum --check``), and its four SDC
files each read back alone with their clocks (``handoff sdc ...: PASS``).
The release runs of both ECO'd levels followed (runs/release.rst).

``make check-cases lef-case`` then ran in the clone, brought to commit
a1b9f60 (documents only since 45ef7db): every own check refused its bad
input, the new ones among them (the power breakdown without one SRAM's row,
a spare output under a wire, the ECO stopped on a failing new path). The
flat timing case, run once more on the ECO'd levels' extracted parasitics,
is refused there too: setup -1.237 ns, which the case now judges by its sign
(1.1's case wanted -1 ns or worse and would have missed -0.996 ns).

Not run here: ``make mutant-proofs`` and ``make rtl-equivalence`` (run in
the shared build folder: all six proofs pass in 50 minutes, and both levels
pass by register correspondence; formal/ says more), the stricter antenna deck on the
partition alone, DRC density (the release runs' notes) and flat timing at
the typical corner.
