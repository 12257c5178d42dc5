Make signoff from a clean checkout, release 1.6
===============================================

Release 1.6 was run from two fresh clones, each with an empty build folder
and a fresh copy of the lock beside it.

The 150 MHz grade
-----------------

``make signoff-150 SIGNOFF_FLAGS=--record`` ran in a clone of commit
60a73af. It built the offset RTL and the grade's design descriptions,
synthesized and laid out the partition to GDS, proved its placed netlist
equal to the offset RTL, reported the loop, ran the partition's whole
sign-off, laid out the top on the partition's routed views to GDS, ran the
top's whole sign-off and then the own checks of ``make checks-150``. It ran
through in 48 minutes and ended with exit 0, and ``--record`` added the rows
of both grade levels to runs/signoff.csv. Its DEF files of both levels are
byte-identical to those of the working build before it.

.. code-block:: text

   placed partition against the offset RTL (equivalence tool): EQUIVALENT (exit 0), registers free, scan_en=0
   loop max slow 1.5082, worst max slow 0.7269, loop min fast 0.3334, worst min fast 0.0793
   SIGNOFF OPEN ldpc_dec_150 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_150 (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   floorplan checks, placed and routed: 23 passed, 1 open, 0 failed (utilization 0.5809 and 0.5973)
   networks slow: PASS (scan_en 2.117 ns to its slowest load; rst release +0.884 ns setup)
   networks fast: PASS (scan_en 0.371 ns to its fastest load; rst release +0.503 ns hold)
   scan shift: all 16 chains pass; all 72 chains pass
   flat timing func slow, shift slow, func fast, shift fast: PASS, parasitics extracted
   PASS VDD: partition 0.066% + top 0.244% = 0.310% (shares 1.5%, total 3.0%)
   PASS VSS: partition 0.050% + top 0.165% = 0.215% (shares 1.5%, total 3.0%)
   clock skew slow: PASS, clock skew fast: PASS
   antenna bukoba_rx: PASS, no violation
   clock trunk: PASS; its case (a buffer before u_dec1's pin): FAIL as required

The partition's draw catches 24 of 30 with the six survivors of the ECO'd
1.5 partition (2, 11, 12, 13, 28 and 29) and 17 of 20 control mutants, so
its run is open on the pending row ``ldpc_dec_150:mutants:all`` and the
top's run is open through it (levels). The top's draw catches 28 of 30 and
19 of 20. Every other check of both runs passed, among them the benches on
the offset RTL at 6.666 ns (2,747 cycles of decode interval, 692 cycles a
codeword), both power goals (32.581 mW against 33.9, 145.633 mW against
151.0), the equivalence and RTL groups, DRC, LVS and the crossings.

The same clone then ran the release runs of both grade levels
(runs/release.rst), ``make handoff-150`` (27 files, checksums verified),
``make power-estimate-150`` (38.670 and 172.672 mW), ``make
area-breakdown-150`` and ``make grade-150-pictures``, whose pictures are the
committed ones. The figures are compared with the 137 MHz product in
runs/grade_150.rst.

The 137 MHz product
-------------------

``make signoff`` ran without ``--record`` in a clone of commit 6d04b60, which
holds every script change of the release but the flat timing check's budget
file, whose default is the 137 MHz file. Without ``--record`` each run's
record check compares its figures with the rows of runs/signoff.csv, which
release 1.5 wrote.

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN bukoba_rx (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
   eco: 22701 nets kept with FIXED wires, 0 over a released obstruction
   lef compare ldpc_dec: PASS, outline and pins equal
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults

The record check passed in all four runs (15 or 16 items each), so every
figure that runs/signoff.csv holds for the base and ECO'd levels came out
as release 1.5 recorded it. The own checks passed on the base and the ECO'd
files as in 1.5: floorplan, networks, scan shift, four-state runs, flat
timing in both modes at both corners, clock skew, the strict antenna deck,
and the IR sums of 1.5 (0.241% and 0.204% base, 0.240% and 0.203% ECO'd).
The run took 95 minutes beside the grade's and ended with exit 0.

The grade's partition abstract was then compared with this clone's
137 MHz one (``make lef-compare-150`` with ``LDPC_DEC_VIEWS`` naming it):
PASS, 133 pins and 173 port shapes equal, outline 1473.12 by 914.76 um.
The same comparison refuses the grade's abstract with ``res_valid`` moved
by a pitch.
