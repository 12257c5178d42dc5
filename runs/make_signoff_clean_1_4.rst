Make signoff from a clean checkout, release 1.4
===============================================

``make signoff SIGNOFF_FLAGS=--record`` was run for release 1.4 in a fresh
clone of commit fb6a0f2 with an empty build folder and a fresh copy of the
lock beside it. It rebuilt both levels from synthesis to GDS, ran the whole
sign-off of each, took the ECO with its proof, cases and views, and ran the
whole sign-off of both ECO'd levels and the own checks on the base and the
ECO'd files. It ran through without a stop in 85 minutes and ended with exit
0. runs/signoff.csv, which ``--record`` renews, came out with the new
figures of both levels.

A first clean run, of commit 72684c5, stopped at flat timing: the top, built
again on the new partition views, took 4.212 ns of the 3.65 ns budget on its
side of ``u_dec0/llr_ready`` (a path through the dealer to a clock gate,
whose clock comes 0.57 ns before the mean), and 3.659 ns on that of
``u_dec2/llr_ready``. The top's timing repair held only the partitions'
inputs to their budgets. Commit 0299e28 holds the outputs too, and commit
fb6a0f2 renews the ECO's frozen table for the 1.4 base. The partition's DEF
of the second run is byte for byte that of the first, and so is the top's
DEF with that of a rebuild of the first clone's top from the clock tree on.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   eco: 160 spares used, 240 registers, 64 dead gates, 362 nets rerouted, 23546 held and none moved, cell count 72501 unchanged
   ECO'd partition against the patched RTL (make eco-equivalence): equivalent, exit 0, registers free, scan_en held at 0
   lef compare ldpc_dec: PASS, outline and pins equal
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's mutant draw on the 1.4 RTL catches 24 of 30 with the six
survivors of 1.3 (2, 11, 12, 13, 28 and 29) and 17 of 20 control mutants
(16 in 1.3), at both levels of the partition. The top's draw catches 27 of 30
in the base run and 28 of 30 in the ECO'd run (1.3: 28 and 27). Both keep a
counter bit of the status handshake and the reset value of
``u_shift_fwd.lanes``; the base run also keeps the reset value of
``u_shift_inv.word``, which the 1.3 base run caught and its ECO'd run kept.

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
     - 30.143
     - 134.607
     - 29.854
     - 133.451
   * - Supply estimate (mW), ``make power-estimate`` on these runs
     - 35.704
     - 159.410
     - 35.416
     - 158.258
   * - Setup slack, func, slow (ns)
     - +0.772
     - +0.712
     - +0.772
     - +0.712
   * - Setup slack, func, fast (ns)
     - +1.602
     - +3.008
     - +1.601
     - +3.008
   * - Hold slack, func, slow (ns)
     - +0.257
     - +0.253
     - +0.257
     - +0.253
   * - Hold slack, func, fast (ns)
     - +0.067
     - +0.073
     - +0.067
     - +0.073
   * - Hold slack, shift, slow (ns)
     - +0.277
     - +0.111
     - +0.278
     - +0.111
   * - Hold slack, shift, fast (ns)
     - +0.081
     - +0.023
     - +0.082
     - +0.023
   * - Static IR drop (%)
     - 0.087
     - 0.218
     - 0.087
     - 0.218
   * - Cells at synthesis
     - 18,999
     - 10,566
     - 18,924
     - 10,566

The ECO's own timing gives the loop path into the changed snapshot bits
+2.317 ns before the change and +1.676 ns after it at the slow corner, with
+0.339 and +0.373 ns of hold at the fast corner (1.3: +2.724 and +1.629 ns),
and +1.560 ns at its check before the route.

Own checks
----------

.. code-block:: text

   flat timing func slow: setup +0.689 ns, hold +0.253 ns; func fast: hold +0.067 ns   (ECO'd +0.687, +0.253, +0.067)
   flat timing shift slow: hold +0.111 ns; shift fast: hold +0.023 ns                  (ECO'd the same)
   PASS budgets: 520 partition pins, 0 over a side, least margin 0.295 ns at u_dec2/rst_core_n (ECO'd 0.277 ns)
   PASS clk_core u_dec0..3: offset -0.022 to +0.068 ns (slow), +0.023 to +0.099 ns (fast) from the top's registers, bound 0.150 ns
   PASS VDD: partition 0.087% + top 0.218% = 0.305%; PASS VSS: 0.049% + 0.144% = 0.193%   (ECO'd 0.305% and 0.193%)
   scan shift: all 16 and all 72 chains pass (longest 317 and 348), base and ECO'd
   antenna bukoba_rx: PASS, no violation (base and ECO'd)
   scale-zero: both check-node functions map 0 to 0
   partition floorplan: 23 passed, 1 open, 0 failed (OPEN utilization: 0.5868 against at most 0.56); top: 30 passed

``make area-breakdown`` on the same build gives 779,116 um2 placed (58.68%)
and 798,039 um2 routed (60.11%), the figures of runs/area_recovery.rst.

After the run, ``make handoff``, ``make power-estimate``, ``make
area-breakdown`` and ``make check-cases lef-case`` ran in the same clone. The
hand-off wrote 27 files and its checksums verify, every case was refused
(``scale-zero-case``, ``area-breakdown-case`` and the floorplan check's
utilization cases among them), and the supply estimate is 5.56 mW over the
sign-off figure in each partition and 24.80 mW over it at the top, as in
1.3. The release runs of both ECO'd levels are in runs/release.rst. The
survivor proofs ran in a clean clone of commit 72684c5, whose RTL, proofs
and ECO patch are those of fb6a0f2.
