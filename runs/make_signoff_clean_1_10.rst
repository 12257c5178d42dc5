Make signoff from a clean checkout, release 1.10
================================================

Release 1.10 rebuilds both products from empty and compares the result with
the README of release 1.9 and with the clean builds of 01f69d4 (137 MHz,
Make signoff from a clean checkout, release 1.7) and 60a73af (grade, 150 MHz
grade, release 1.6).

Each product ran in a fresh clone of the candidate commit. Each clone had an
empty build folder (build/ a link to a new folder under /var/cache) and its
own copy of the lock beside it. The two products ran side by side on the
machine's 15 cores. The layout steps and the sign-off runs keep the
Makefile's thread counts: 8 for the layout (``THREADS``), 6 for the ECO, ``-j
8`` for each sign-off run and 4 for the own checks. All times are wall-clock
times on 25 December 2026 (UTC).

First runs, of commit 2937dd4
-----------------------------

Both ``make signoff SIGNOFF_FLAGS=--record`` (68 min 49 s) and ``make
signoff-150 SIGNOFF_FLAGS=--record`` (36 min 1 s) ended with exit 0, and
every sign-off line and figure came out as in the second runs below. Two of
the targets after them failed, each on a rule and not on the design:

.. list-table::
   :header-rows: 1

   * - Target
     - Exit
     - Failing line
     - Cause
   * - ``make checks`` (137 MHz clone)
     - 2 after 13 s
     - ``FAIL hold: worst slack -0.650 ns, total negative -194.725 ns`` and
       ``flat timing func slow: FAIL, parasitics placement estimates``
     - The target ran flat timing with its defaults: the placed netlists,
       placement estimates and ideal clocks, on which hold fails on any
       layout. Only ``make signoff`` had given it the routed files.
   * - ``make check-cases-150`` (grade clone)
     - 2 after 20 s
     - ``FileNotFoundError: [Errno 2] No such file or directory:
       '.../build/flow/ldpc_dec/views/ldpc_dec.lef'``
     - ``lef-case-150`` compares the grade's abstract with the 137 MHz one,
       but did not name that file as a prerequisite. A build that holds the
       grade alone does not have it.

Both were fixed at the cause. Commit ba8092e names the 137 MHz abstract as a
prerequisite of ``lef-compare-150`` and ``lef-case-150``, so that make
builds the 137 MHz partition first where it is missing. Commit 249ebe8 makes
``make checks`` name the routed levels and their sign-off runs itself, as
``make signoff`` did, and ``make signoff`` calls it. The list of checks
became ``make own-checks``, which ``make signoff-eco`` and ``make
checks-150`` call with their own files. In the first clones, the fixed
targets then passed: ``make check-cases-150`` at ba8092e in 75 s, building
the 137 MHz partition to its abstract, which equals the 137 MHz clone's byte
for byte, and ``make checks`` at 249ebe8 in 594 s. The other targets of the
first clones passed: ``make checks-150`` (513 s), ``make check-cases`` (155
s), ``make check-cases-long`` (992 s), ``make handoff`` (8 s), ``make
handoff-150`` (3 s) and ``make power-estimate`` (73 s).

Second runs, of commit 249ebe8, from empty
------------------------------------------

Two new clones of 249ebe8 were built from empty in the same way. The release
commit differs from 249ebe8 only by documents.

.. list-table::
   :header-rows: 1

   * - Clone
     - Target
     - Start
     - End
     - Seconds
     - Exit
   * - 137 MHz
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 20:46:19
     - 21:55:26
     - 4147
     - 0
   * - 137 MHz
     - ``make checks``
     - 21:55:26
     - 22:03:55
     - 509
     - 0
   * - 137 MHz
     - ``make check-cases``
     - 22:03:55
     - 22:06:15
     - 140
     - 0
   * - 137 MHz
     - ``make handoff``
     - 22:06:15
     - 22:06:22
     - 7
     - 0
   * - 137 MHz
     - ``make power-estimate``
     - 22:06:22
     - 22:07:28
     - 66
     - 0
   * - grade
     - ``make signoff-150 SIGNOFF_FLAGS=--record``
     - 20:46:19
     - 21:23:03
     - 2204
     - 0
   * - grade
     - ``make checks-150``
     - 21:23:03
     - 21:31:49
     - 526
     - 0
   * - grade
     - ``make check-cases-150``
     - 21:31:49
     - 21:33:01
     - 72
     - 0
   * - grade
     - ``make handoff-150``
     - 21:33:01
     - 21:33:05
     - 4
     - 0
   * - grade
     - ``make lef-compare-150``
     - 21:33:05
     - 21:33:05
     - 0
     - 0
   * - grade
     - ``make check-cases-long``
     - 21:34:41
     - 21:50:19
     - 938
     - 0

``make check-cases-long`` reads no layout, so it ran in the grade's clone
once that clone's other targets had ended. ``make lef-compare-150`` built
nothing: ``make check-cases-150`` had already built the 137 MHz abstract in
that clone.

Sign-off lines
--------------

.. code-block:: text

   placed partition against the RTL (equivalence tool): EQUIVALENT (exit 0)
   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   ECO'd partition against the patched RTL (equivalence tool): EQUIVALENT (exit 0)
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_eco (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   placed grade partition against the offset RTL (equivalence tool): EQUIVALENT (exit 0)
   SIGNOFF OPEN ldpc_dec_150 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bukoba_rx_150 (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition levels are open on the pending rows of their mutant draws
alone, and the tops through them (levels). The rows ``ldpc_dec:mutants:all``,
``ldpc_dec_eco:mutants:all`` and ``ldpc_dec_150:mutants:all`` each stand
under a failing item: the draw ``all`` catches 24 of 30 (80%, bar 85%) in
each of the three runs, with the survivors 2, 11, 12, 13, 28 and 29 that
the rows name. No other item of the six runs fails, so no row was removed.
The open reason of ``ldpc_dec`` quotes the row with the proof of 29 and
``mutant-proof-case-29``. ``--record`` rewrote runs/signoff.csv in both
clones with the rows that it held already, so the file did not change.

Figures
-------

Each figure of the README's tables, with its release 1.9 value and its
value in the second runs. The sign-off figures come from each run's
report.json; flat timing, skew, the scan enable window, utilization, IR and
the scan chains from the own checks of ``make signoff`` and ``make
signoff-150``, which ``make checks`` and ``make checks-150`` repeated with
the same lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - README 1.9
     - Clean 1.10
   * - Power, partition and top (137 MHz)
     - 30.12 and 134.64 mW (ECO'd 29.83 and 133.47)
     - 30.118 and 134.635 mW (ECO'd 29.828 and 133.474)
   * - Function
     - benches pass, netlists equal their RTL
     - bench, equivalence and RTL groups pass; placed and ECO'd partitions EQUIVALENT
   * - Partition timing, 137 MHz
     - setup +0.677 ns, hold +0.052 ns
     - +0.677084 and +0.052145 ns (ECO'd +0.678003 and +0.052813)
   * - Top timing, 137 MHz
     - setup +0.476 ns, hold +0.083 ns
     - +0.476065 and +0.082877 ns (ECO'd the same)
   * - Flat timing, 137 MHz
     - setup +0.476, hold +0.052, budget margin +0.576 ns
     - +0.476 (func slow), +0.052 (func fast), +0.576 ns (ECO'd +0.476, +0.053, +0.577)
   * - Clock skew across levels
     - -0.080 to -0.012 ns
     - -0.080 to -0.068 ns slow, -0.017 to -0.012 ns fast
   * - Scan enable window
     - 10.67 ns
     - 10.669 ns (scan_en, slow), test_mode 10.240 ns
   * - Sustained workload, 137 MHz
     - 680 cycles
     - 680 cycles
   * - Decode interval, 8 iterations
     - 2,747 cycles
     - 2,747 cycles
   * - Partition size
     - 18,999 at synthesis, 21,853 placed
     - 18,999 and 21,853 (placed DEF)
   * - Top's own size
     - 10,555 at synthesis, 13,988 placed
     - 10,555 and 13,988
   * - Partition die area
     - 1,347,551 um2
     - 1,347,551.25 um2
   * - Partition utilization
     - 58.1% placed, 59.5% routed
     - 0.5812 and 0.5952 (open)
   * - Channels between partitions
     - 30.72 um
     - 30.72 um north and south
   * - Static IR drop
     - 0.266% (VDD), 0.197% (VSS)
     - 0.266% and 0.197% (ECO'd 0.265% and 0.196%)
   * - DRC, LVS, antennas, routing
     - clean
     - 0 DRC, 0 router violations, LVS and antennas pass, strict antenna deck: no violation
   * - Scan chain length
     - 317 and 348
     - 317 (16 chains) and 348 (72 chains)
   * - Spare cells
     - 864 in 27 clusters, 160 taken
     - the same cells, since the routed DEF is equal; the ECO used 160 (``eco: 160 spares used``), and its frozen table is equal
   * - Mutants caught, 137 MHz
     - partition 24 and 17, top 27 and 19
     - 24 of 30 and 17 of 20; top 27 and 19 (ECO'd top 28 and 19)
   * - ECO'd partition
     - EQUIVALENT
     - EQUIVALENT
   * - Supply estimate
     - 159.44 mW
     - 159.438 mW (ECO'd 158.280)
   * - Power, grade
     - 32.58 and 145.63 mW
     - 32.581 and 145.633 mW
   * - Partition timing, grade
     - setup +0.617 ns, hold +0.065 ns
     - +0.617024 and +0.064723 ns
   * - Top timing, grade
     - setup +0.641 ns, hold +0.079 ns
     - +0.641328 and +0.079437 ns
   * - Flat timing, grade
     - setup +0.641, hold +0.065, budget margin +0.135 ns
     - +0.641, +0.065, +0.135 ns
   * - Sustained workload, grade
     - 692 cycles
     - 692 cycles
   * - Partition utilization, grade
     - 58.09% placed, 59.73% routed
     - 0.5809 and 0.5973 (open)
   * - Mutants caught, grade
     - partition 24 and 17, top 28 and 19
     - 24 of 30 and 17 of 20; top 28 and 19

Every one of the 78 to 93 figures in the report.json of each of the six runs
equals that of the clean run of 01f69d4 or 60a73af, and each run passes,
fails and leaves open the same items.

Build products
--------------

Each file of the second runs against the same file of the clean builds of
01f69d4 (137 MHz) and 60a73af (grade). "Equal" is byte for byte (``cmp``).

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Against the clean build
   * - 137 MHz partition
     - synthesized netlist, placed DEF and netlist
     - equal
   * - 137 MHz partition
     - final netlist, routed DEF, database, extraction
     - equal
   * - 137 MHz partition
     - abstract, slow, typical and fast timing models
     - equal
   * - 137 MHz partition
     - GDS (flow and views)
     - record dates only
   * - 137 MHz top
     - synthesized netlist, placed DEF, final netlist, routed DEF, extraction
     - equal
   * - 137 MHz top
     - GDS
     - record dates only
   * - ECO'd partition
     - final netlist, routed DEF, extraction, abstract, timing models, frozen table
     - equal
   * - ECO'd partition and top
     - GDS
     - record dates only
   * - ECO'd top
     - routed DEF and final netlist
     - equal (the base top's)
   * - 137 MHz hand-off
     - SHA256SUMS: 19 of 27 files
     - equal; the 2 GDS and 6 extraction files differ by dates only
   * - Grade partition
     - synthesized netlist, placed DEF and netlist, final netlist, routed DEF, database, extraction
     - equal
   * - Grade partition
     - abstract, slow, typical and fast timing models
     - equal
   * - Grade partition
     - GDS (flow and views)
     - record dates only
   * - Grade top
     - synthesized netlist, placed DEF, final netlist, routed DEF, extraction
     - equal
   * - Grade top
     - GDS
     - record dates only
   * - Grade hand-off
     - SHA256SUMS: 19 of 27 files
     - equal; the 2 GDS and 6 extraction files differ by dates only

The GDS files were read record by record. They hold the same number of
records, and only the BGNLIB record and the BGNSTR records differ: these
carry the dates on which the library and each structure were written. The
hand-off's six extraction files are the sign-off runs' own extraction,
whose third line is ``*DATE`` with the time of the run; no other line
differs. The other 19 hand-off files of each product are equal.
