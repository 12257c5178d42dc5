Make signoff from a clean checkout, release 1.7
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
01f69d4, with an empty build folder and a fresh copy of the lock beside it.
It synthesized and laid out the partition, proved its placed netlist equal
to the RTL, ran the partition's whole sign-off, laid out the top on the
partition's routed views with the new functional constraints and the
planned trunk, ran the top's whole sign-off and the own checks, then took
the offset change as the metal-only ECO, merged the top's GDS with the ECO'd
partition and ran the ECO'd design's sign-off and own checks. It ran through
in 79 minutes (13:41 to 15:00) and ended with exit 0, and ``--record``
wrote the rows of all four levels to runs/signoff.csv. The rows of both
partition levels came out as release 1.5 recorded them.

.. code-block:: text

   placed partition against the RTL (equivalence tool): EQUIVALENT (exit 0)
   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   clock port clk_apb: 2 of 9 loads behind a buffer at (2667.36 1084.86)
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   eco: 22701 nets kept with FIXED wires, 0 over a released obstruction, 73 within a Metal2 pitch of a used spare's pin
   ECO'd partition against the patched RTL (equivalence tool): EQUIVALENT (exit 0)
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's results are those of 1.5: its synthesized netlist, routed
DEF, final netlist, extraction, abstract and the three timing models are
byte-identical to those of the clean build of 6d04b60, and its GDS differs
only in the dates of the GDS library and structure records (KLayout's
comparison finds the layouts equal). Its figures are those of 1.5: 30.118 mW
(ECO'd 29.828 mW), +0.677 ns setup and +0.052 ns hold (ECO'd +0.678 and
+0.053 ns), 24 of 30 mutants caught. The top's synthesized netlist is that
of 1.5 too; its layout is new (runs/top_1_7.rst), and its DEF is
byte-identical to that of the working build before the clean run.

Own checks, base and ECO'd:

.. code-block:: text

   floorplan checks of the partition, placed and routed: 23 passed, 1 open, 0 failed (utilization 0.5812 and 0.5952)
   top floorplan checks, placed and routed: 30 passed
   networks slow and fast: PASS (scan_en 1.881 ns to its slowest load; rst release +1.368 ns setup)
   scan shift: all 16 chains pass (longest 317); all 72 chains pass (longest 348)
   flat timing func slow: setup +0.476 ns, hold +0.198 ns; func fast: hold +0.052 ns (ECO'd +0.476, +0.199, +0.053)
   flat timing shift slow: hold +0.247 ns; shift fast: hold +0.078 ns (ECO'd +0.248, +0.078)
   PASS budgets: 520 partition pins, 0 over a side, least margin 0.576 ns at u_dec2/scan_in[2] (ECO'd 0.577 ns)
   PASS VDD: partition 0.058% + top 0.208% = 0.266%; PASS VSS: 0.055% + 0.142% = 0.197% (ECO'd 0.265% and 0.196%)
   clock skew slow and fast: PASS, u_dec0..3 -0.080 to -0.068 ns (slow), -0.017 to -0.012 ns (fast)
   antenna bukoba_rx: PASS, no violation (base and ECO'd)
   clock trunk: PASS; its case (a buffer before u_dec1's pin): FAIL as required
   scan enable window slow and fast: PASS (scan_en least setup slack 10.669 ns, test_mode 10.240 ns)
   scale-zero: both check-node functions map 0 to 0

The mutant draws of the four runs (report.json of each):

.. code-block:: text

   ldpc_dec, ldpc_dec_eco: all 24 of 30 caught, control 17 of 20 caught
   bukoba_rx:              all 27 of 30 caught, control 19 of 20 caught
   bukoba_rx_eco:          all 28 of 30 caught, control 19 of 20 caught

The same clone then ran the release runs of both ECO'd levels
(runs/release.rst), ``make handoff`` (27 files, checksums verified), ``make
power-estimate`` (159.438 mW, ECO'd 158.280 mW for the top; the partition's
35.679 and 35.389 mW of 1.5), the top's pictures (doc/images), ``make
group-slack`` and ``make reset-leaves``, and these cases on the 1.7 files,
each of which failed as it must: ``flat-case`` (core clock at 5 ns: setup
-1.171 ns), ``skew-case`` (``u_dec1`` at +0.312 ns), ``top-floorplan-case``
(``u_dec1`` unmirrored) and ``scan-enable-window-case`` (shift clocks of
4 ns: setup -7.331 ns). ``skew-case`` first stopped, since its edit found
nothing to change in the 1.7 netlist: the trunk's leaf buffer drives the
pin under a net of its own. The edit now covers that buffer as well
(tests/cases/skew), and the case refused the top as above. ``make
group-slack`` and ``make reset-leaves`` ran from the working tree at later
commits on this clone's files, since they came after 01f69d4.
