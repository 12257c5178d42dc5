Make signoff from a clean checkout, release 1.5
===============================================

``make signoff SIGNOFF_FLAGS=--record`` was run for release 1.5 in a fresh
clone of commit 948125b with an empty build folder and a fresh copy of the
lock beside it. It rebuilt both levels from synthesis to GDS, ran the whole
sign-off of each, took the ECO with its proof, cases and views, and ran the
whole sign-off of both ECO'd levels and the own checks on the base and the
ECO'd files. It ran through without a stop in 71 minutes and ended with exit
0. runs/signoff.csv, which ``--record`` renews, came out with the new
figures of both levels.

A first clean run, of commit 0e6c764, was stopped during the top's sign-off
once the clock tree's slew aim had been changed (commit 948125b). Before
it, a build of the working tree had taken the partition through its whole
sign-off (SIGNOFF OPEN, 28 passed, open: mutants) and the ECO with its
frozen table, and had shown the gate-level simulation to stop on a net
named like its cell, which the network script no longer does.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   eco: 160 spares used, 240 registers, 64 dead gates, 365 nets rerouted, 22701 held and none moved, cell count 72036 unchanged
   ECO'd partition against the patched RTL (make eco-equivalence): equivalent, exit 0, registers free, scan_en held at 0
   lef compare ldpc_dec: PASS, outline and pins equal
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's mutant draw catches 24 of 30 with the six survivors of 1.4
(2, 11, 12, 13, 28 and 29) and 17 of 20 control mutants, at both levels of
the partition, so the pending rows stand with the same draw. The top's draw
catches 27 of 30 in the base run and 28 of 30 in the ECO'd run, as in 1.4.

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
     - 30.118
     - 134.701
     - 29.828
     - 133.540
   * - Supply estimate (mW), ``make power-estimate`` on these runs
     - 35.679
     - 159.504
     - 35.389
     - 158.346
   * - Setup slack, func, slow (ns)
     - +0.677
     - +0.213
     - +0.678
     - +0.213
   * - Setup slack, func, fast (ns)
     - +1.563
     - +2.746
     - +1.560
     - +2.746
   * - Hold slack, func, slow (ns)
     - +0.198
     - +0.180
     - +0.198
     - +0.180
   * - Hold slack, func, fast (ns)
     - +0.052
     - +0.068
     - +0.053
     - +0.068
   * - Hold slack, shift, slow (ns)
     - +0.239
     - +0.126
     - +0.240
     - +0.126
   * - Hold slack, shift, fast (ns)
     - +0.075
     - +0.016
     - +0.075
     - +0.016
   * - Static IR drop (%)
     - 0.058
     - 0.183
     - 0.058
     - 0.183
   * - Cells at synthesis
     - 18,999
     - 10,555
     - 18,924
     - 10,555

The partition's registers are reached 2.02 ns after its clock pin at the
slow corner, 1.24 ns at the typical and 0.79 ns at the fast corner (mean
arrival, 1.4: 1.98, 1.21 and 0.77 ns), with a clock slew of 63 ps at the
typical corner. The top's clk_core registers are reached 3.48 ns after its
port at the slow corner and 1.36 ns at the fast corner (1.4: 3.00 and 1.11
ns).

The ECO's own timing gives the loop path into the changed snapshot bits
+2.337 ns before the change and +1.684 ns after it at the slow corner, with
+0.347 and +0.368 ns of hold at the fast corner, and +1.504 ns at its check
before the route.

Own checks
----------

.. code-block:: text

   flat timing func slow: setup +0.249 ns, hold +0.180 ns; func fast: hold +0.052 ns   (ECO'd +0.249, +0.180, +0.053)
   flat timing shift slow: hold +0.126 ns; shift fast: hold +0.016 ns                  (ECO'd the same)
   PASS budgets: 520 partition pins, 0 over a side, least margin 0.520 ns at u_dec2/scan_in[2] (ECO'd 0.521 ns)
   PASS clk_core u_dec0..3: offset -0.057 to -0.036 ns (slow), -0.007 to +0.003 ns (fast) from the top's registers, bound 0.150 ns
   PASS VDD: partition 0.058% + top 0.183% = 0.241%; PASS VSS: 0.055% + 0.149% = 0.204%   (ECO'd 0.240% and 0.203%)
   scan shift: all 16 and all 72 chains pass (longest 317 and 348), base and ECO'd
   antenna bukoba_rx: PASS, no violation (base and ECO'd)
   scale-zero: both check-node functions map 0 to 0
   partition floorplan, placed: 23 passed, 1 open, 0 failed (OPEN utilization: 0.5812 against at most 0.56)
   partition floorplan, routed: 23 passed, 1 open, 0 failed (OPEN utilization: 0.5952, 48,397 physical cells left out)
   top floorplan, placed and routed: 30 passed
   networks slow: PASS; scan_en 1.881 ns to the slowest load, worst slew 0.684 ns; rst release setup +1.368 ns, hold +1.285 ns
   networks fast: PASS; scan_en 0.275 ns to the fastest load; rst release setup +4.941 ns, hold +0.456 ns

The networks check of the ECO'd partition passes with the same counts
(scan_en 1.884 ns, reset release +1.354 ns of setup and +0.459 ns of hold).

``make area-breakdown`` on the same build gives 771,713 um2 placed (58.12%)
and 790,295 um2 routed (59.52%), the figures of runs/distribution_networks.rst.

After the run, ``make handoff``, ``make power-estimate``, ``make
area-breakdown`` and ``make check-cases lef-case`` ran in the same clone. The
hand-off wrote 27 files and its checksums verify, every case was refused
(``networks-case``, ``floorplan-case-routed`` and the inverted chain of
``floorplan-case`` among them), and the supply estimate is 5.56 mW over the
sign-off figure in each partition and 24.80 mW over it at the top, as in
1.4. The release runs of both ECO'd levels are in runs/release.rst. The
survivor proofs ran in a clean clone of commit 0e6c764, whose RTL, proofs
and ECO patch are those of 948125b.
