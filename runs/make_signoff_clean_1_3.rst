Make signoff from a clean checkout, release 1.3
===============================================

``make signoff SIGNOFF_FLAGS=--record`` was run for release 1.3 in a fresh
clone of commit 2a7249d with an empty build folder and a fresh copy of the
lock beside it. The clone holds the RTL, constraints and scripts of release
1.2 and the partition's sign-off configurations with ``patience = 100``
(runs/mutants_patience.rst). It rebuilt both levels from synthesis to GDS,
ran the whole sign-off of each, took the ECO with its proof, cases and views,
and ran the whole sign-off of both ECO'd levels and the own checks on the
base and the ECO'd files. It ran through without a stop in 91 minutes and
ended with exit 0. runs/signoff.csv, which ``--record`` renews, came out
unchanged.

The base partition's and top's DEF files, the ECO'd partition's DEF, the
partition's abstract and its timing models are byte for byte those of the
release 1.2 clean run. The hand-off files are the same too, except for the
date line of each SPEF and the time stamps in the GDS headers, whose
geometry compares equal.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   eco: 304 spares used, 240 registers, 80 dead gates, 563 nets rerouted, 25150 held and none moved, cell count 74598 unchanged
   Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   lef compare ldpc_dec: PASS, outline and pins equal
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

With ``patience = 100`` the partition's mutants group took 383 s in the base
run and 417 s in the ECO'd run (431 and 373 s in release 1.2). The command
files of its proofs again give 20 s and 13 s of processor time, and the
draw, the verdicts and the six survivors are those of runs/mutants_patience.rst.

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
   * - Supply estimate (mW), ``make power-estimate`` on these runs
     - 36.093
     - 161.161
     - 35.820
     - 160.067
   * - Setup slack, func, slow (ns)
     - +0.618
     - +0.495
     - +0.611
     - +0.495
   * - Hold slack, func, fast (ns)
     - +0.059
     - +0.079
     - +0.059
     - +0.079
   * - Hold slack, shift, fast (ns)
     - +0.078
     - +0.017
     - +0.077
     - +0.017
   * - Static IR drop (%)
     - 0.062
     - 0.236
     - 0.062
     - 0.235

Own checks
----------

.. code-block:: text

   flat timing func slow: setup +0.437 ns, hold +0.180 ns; func fast: hold +0.049 ns   (ECO'd +0.434, +0.180, +0.048)
   flat timing shift slow: hold +0.145 ns; shift fast: hold +0.017 ns                   (ECO'd the same)
   PASS budgets: 520 partition pins, 0 over a side, least margin 0.478 ns at u_dec0/llr_ready (ECO'd 0.474 ns)
   PASS clk_core u_dec0..3: offset +0.037 to +0.052 ns (fast) from the top's registers, bound 0.150 ns (ECO'd +0.039 to +0.054)
   PASS VDD: partition 0.062% + top 0.236% = 0.298%; PASS VSS: 0.050% + 0.138% = 0.188%   (ECO'd 0.297% and 0.187%)
   scan shift: all 16 and all 72 chains pass (longest 317 and 348), base and ECO'd
   antenna bukoba_rx: PASS, no violation (base and ECO'd)

After the run the clone was brought to commit 21612d6, which adds the supply
estimate, the proofs on the patched RTL and documents, and ``make handoff``
and ``make check-cases lef-case`` ran there. The hand-off wrote 27 files and
its checksums verify. Every case was refused, the new
``power-estimate-case`` and ``mutant-proof-case-eco`` among them.

The release runs of both ECO'd levels and the survivor proofs are in
runs/release.rst.
