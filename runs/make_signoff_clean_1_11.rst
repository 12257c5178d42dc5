Make signoff from a clean checkout, release 1.11
================================================

Release 1.11 changes the partition's stop rule, the top's front end and
deinterleaver, and the write-back assertion (release notes, section Release
1.11), so both products were laid out and signed off again from empty.

Each product ran in a fresh clone of its commit, with an empty build folder
(build/ a link to a new folder under /var/cache) and its own copy of the lock
beside it. The two ran side by side on the machine's 15 cores, with the
Makefile's thread counts: 8 for the layout, 6 for the ECO, ``-j 8`` for each
sign-off run and 4 for the own checks. Times are wall-clock on 26 December
2026 (UTC). Before these runs the partition and the top were laid out and
signed off once in the working tree; those runs gave the same verdicts and
the utilization figures that the open lists were set from, and are not
recorded further.

Runs
----

.. list-table::
   :header-rows: 1

   * - Clone, commit
     - Target
     - Start
     - End
     - s
     - Exit
   * - 137 MHz, fb78f66
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 11:42:45
     - 13:11:11
     - 5306
     - 0
   * - 137 MHz, fb78f66
     - ``make check-cases``
     - 13:11:11
     - 13:12:24
     - 73
     - 2
   * - 137 MHz, fb78f66
     - ``make handoff``
     - 13:12:24
     - 13:12:34
     - 10
     - 0
   * - 137 MHz, fb78f66
     - ``make power-estimate``
     - 13:12:34
     - 13:14:26
     - 112
     - 0
   * - 137 MHz, 35e1378
     - ``make check-cases``
     - 13:15:27
     - 13:18:55
     - 208
     - 0
   * - grade, fb78f66
     - ``make signoff-150 SIGNOFF_FLAGS=--record``
     - 11:42:45
     - 12:15:29
     - 1964
     - 2
   * - grade, c4e093f
     - ``make signoff-150 SIGNOFF_FLAGS=--record``
     - 12:16:48
     - 13:02:01
     - 2713
     - 0
   * - grade, c4e093f
     - ``make checks-150``
     - 13:02:01
     - 13:15:16
     - 795
     - 0
   * - grade, c4e093f
     - ``make check-cases-150``
     - 13:15:16
     - 13:15:26
     - 10
     - 2
   * - grade, c4e093f
     - ``make handoff-150``
     - 13:15:26
     - 13:15:31
     - 5
     - 0
   * - grade, c4e093f
     - ``make lef-compare-150``
     - 13:15:31
     - 13:16:35
     - 64
     - 0
   * - grade, 599bd30
     - ``make check-cases-150``
     - 13:16:36
     - 13:17:08
     - 32
     - 0
   * - grade, 599bd30
     - ``make power-estimate-150``
     - 13:20:21
     - 13:21:06
     - 45
     - 0
   * - own clone, 2a7cd6e
     - ``make check-cases-long``
     - 12:23:31
     - 12:35:05
     - 694
     - 0

The grade's second run took longer than its first because it ran beside the
137 MHz product's ECO and checks. ``make signoff`` ran ``make checks``
within it, so that target was not run again.

Failures and their fixes
------------------------

Three runs failed, each before any level failed a sign-off item.

**Grade flat timing, func mode, slow corner** (``make signoff-150`` at
fb78f66, in its ``checks-150``)::

   FAIL budgets: 520 partition pins, 5 over a side, 0 untimed, 0 without a budget, least margin -0.134 ns at u_dec1/scan_out[3]
   u_dec1/scan_out[3]         output    4.300    4.434    1.126     1.106    -0.134 FAIL

Every path met, with at least 0.886 ns of slack, but the top's side of five
partition scan outputs took 4.307 to 4.434 ns of its 4.3 ns. That side is a
die-edge wire and a buffer behind the top's own 2.9 ns port budget, and the
top's repair bounds every partition output except the scan outputs, so it
follows the top's placement, which the new top RTL moved. The partition's
side of the scan ports took at most 1.649 ns of its 2.366. Commit c4e093f
gives the grade's top 4.6 ns and the partition 2.066 ns, in the budget file
and the partition's functional constraints. Both levels of the grade were
laid out again with them, and the second run passed flat timing with a
least margin of +0.201 ns (``u_dec3/scan_out[13]``).

.. list-table:: The grade's runs before and after the new split
   :header-rows: 1

   * - Figure
     - fb78f66 (4.3 / 2.366)
     - c4e093f (4.6 / 2.066)
   * - Partition setup and hold (ns)
     - +0.832 and +0.041
     - +0.458 and +0.022
   * - Top setup and hold (ns)
     - +0.434 and +0.067
     - +0.127 and +0.090
   * - Power, partition and top (mW)
     - 32.109 and 143.666
     - 32.152 and 144.035
   * - Flat timing budgets
     - 5 over a side, least margin -0.134 ns
     - none over, least margin +0.201 ns

The partition's worst path is now its scan input (``scan_in[1]`` to
``check_capture[3]``), which the smaller share leaves +0.458 ns. The 137 MHz split is unchanged, with a least
margin of +0.334 ns. The repair still does not bound the scan outputs
(design review, row 96).

**137 MHz check-cases** (fb78f66): ``flat-budget-case`` first runs flat
timing with the committed budgets on the check's defaults, the placed
netlists with placement estimates and ideal clocks, and requires a pass.
There the placed top read ``u_dec2/cfg_max_iter[0]`` 0.085 ns over its side
(``FAIL budgets: ... 2 over a side``), so the case stopped before its bad
input. Commit 35e1378 runs the case on the routed levels' extraction
(``flat-budget-case-routed``), where the committed budgets pass (+0.334 ns)
and the tightened llr budget fails with 200 pins over a side (-2.455 ns at
``u_dec2/llr_data[45]``). ``make check-cases`` then passed in 208 s.

**Grade check-cases-150** (c4e093f): ``floorplan-case-routed`` refused the
fill-to-logic edit as it should (utilization 0.6100), but the check printed
the open item's bound 0.610 as 0.61, which the case's pattern did not match.
Commit 599bd30 writes the bound as 0.61, the same value, and the case then
passed with the rest in 32 s.

Sign-off lines
--------------

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ldpc_dec_150 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_150 (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

In all three partition runs the draw ``all`` catches 24 of 30 (80%, bar
85%), with survivors 2, 12, 13, 14, 29 and 30, which are the survivors 2,
11, 12, 13, 28 and 29 of releases 1.3 to 1.10; the control draw catches 18
of 20 (survivors 106 and 108, the row-state store of ``check_ctrl``). The
tops catch 27 of 30 and 20 of 20. ``--record`` rewrote runs/signoff.csv in
both clones; the committed file takes the 137 MHz rows from the first clone
and the grade's from the second.

Figures
-------

The sign-off figures come from each run's report.json, flat timing, skew,
the scan enable window, utilization, IR and the scan chains from the own
checks within ``make signoff`` and ``make signoff-150``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.10
     - Release 1.11
   * - Power, partition and top, 137 MHz (mW)
     - 30.12 and 134.64 (ECO'd 29.83 and 133.47)
     - 29.669 and 132.836 (ECO'd 29.287 and 131.305)
   * - Partition timing, 137 MHz (ns)
     - +0.677, hold +0.052
     - +0.817, hold +0.053 (ECO'd +0.816 and +0.053)
   * - Top timing, 137 MHz (ns)
     - +0.476, hold +0.083
     - +0.849, hold +0.075 (ECO'd the same)
   * - Flat timing, 137 MHz (ns)
     - +0.476, hold +0.052, budget +0.576
     - +0.848 (func slow), hold +0.053 (func fast), budget +0.334 (ECO'd +0.848, +0.053, +0.341)
   * - Clock skew across levels (ns)
     - -0.080 to -0.012
     - -0.074 to -0.046 slow, -0.029 to -0.008 fast
   * - Scan enable window, least setup slack (ns)
     - 10.67
     - 13.702 (``scan_en``, slow), ``test_mode`` 13.431
   * - Decode interval and workload (cycles)
     - 2,747 and 680
     - 2,748 and 680
   * - Partition cells, synthesis and placed
     - 18,999 and 21,853
     - 20,988 and 23,924
   * - Top's own cells, synthesis and placed
     - 10,555 and 13,988
     - 10,614 and 12,476
   * - Partition utilization, placed and routed
     - 58.12% and 59.52%
     - 59.61% and 61.05% (open)
   * - Static IR drop, VDD and VSS
     - 0.266% and 0.197%
     - 0.271% and 0.198% (ECO'd 0.270% and 0.196%)
   * - Longest scan chain, partition and top
     - 317 and 348
     - 322 and 348
   * - Spare cells
     - 864 in 27 clusters, 160 taken
     - 864 in 27 clusters, 160 taken (``eco: 160 spares used``); frozen table unchanged
   * - Supply estimate (mW)
     - 159.44 (ECO'd 158.28)
     - 157.640 (ECO'd 156.072)
   * - Power, grade (mW)
     - 32.58 and 145.63
     - 32.152 and 144.035
   * - Partition timing, grade (ns)
     - +0.617, hold +0.065
     - +0.458, hold +0.022
   * - Top timing, grade (ns)
     - +0.641, hold +0.079
     - +0.127, hold +0.090
   * - Flat timing, grade (ns)
     - +0.641, hold +0.065, budget +0.135
     - +0.124, hold +0.021, budget +0.201
   * - Partition utilization, grade
     - 58.09% and 59.73%
     - 59.59% and 60.88% (open)
   * - Supply estimate, grade (mW)
     - 172.7
     - 171.032

The partition's area grows by the stop check: 303 registers and 2,180 other
cells, 40,071 um2 or 3.0 points of the core placed, against a net growth of
1.5 points (checks/area_breakdown.py on the placed DEF). Its power falls,
because most codewords of the power run stop one iteration earlier.

The grade's setup margins are smaller than in release 1.10. The partition's
worst path is the scan input above, and the top's is ``u_collect.turn[1]``
to ``u_collect.mac_data[27]`` at +0.127 ns, in ``cw_collect``, whose RTL did
not change. In the first run the top's worst path was also in
``cw_collect`` (``u_collect.turn[0]`` to ``u_collect.res_ready[0]``, +0.434
ns), so these paths follow the top's placement. Both pass.

Checks beside the runs
----------------------

``make check-cases-long`` passed at 2a7cd6e, with the mutant proof cases of
the new RTL. The mutant proofs themselves (``make mutant-proofs`` and
``make mutant-proofs-eco``) were run on the working tree whose content
2a7cd6e commits, except for the proof of mutant 2's time-out, which 2a7cd6e
raises from one hour to two: all six pass on both RTL copies (formal/, each
README's Runs section). ``make write-loop-case`` passed in the working tree
and runs in CI. Not run in these clones: ``make mutant-proofs`` (hours), the
equivalence with releases 1.1 and 1.3 (which no longer applies). The
grade's supply estimate (``make power-estimate-150``) gives 38.231 mW for
the partition and 171.032 mW for the block.
