Bukoba-RX release notes
=======================

After release 1.11
------------------

The RTL, layouts, views and sign-off figures are those of release 1.11.
A third bench of the top, tb/bukoba_rx_slow_mac_tb.sv, runs the receiver
with a MAC slower than the stream, so that about every other codeword is
dropped right after one that is delivered, and compares every delivered
codeword with its case (Testbenches, section Slow-MAC bench). ``make ci``
runs it on the base RTL and on the offset RTL at both periods
(``slow-mac-bench``), and on a copy of the deinterleaver that writes a bank
on a dropped codeword's start, which it must refuse (``drop-write-case``).
The three top sign-off configurations count it for their coverage and
mutant draw. The top bench, its cases and the locked limits are unchanged.

Release 1.11
------------

Release 1.11 is commit 80090a8. It mends three faults of the RTL of release
1.10 and lays out and signs off both products again. The run record is
runs/make_signoff_clean_1_11.rst.

- The decoder stopped with converged only after an iteration in which no
  write changed a hard decision and no row's parity over the posteriors read
  was 1, so a zero syndrome reached after iteration k was reported after
  iteration k+1, and one reached after the limit's iteration as unconverged.
  ``stop_check`` now keeps the 288 row parities of the decisions as each
  iteration leaves them and stops after the first iteration whose decisions
  have a zero syndrome, also at the limit (plan, section Stop rule). The
  reference model and every bench case follow, and most converging
  codewords now take one iteration fewer. The stop is registered one cycle
  later, so the decode interval at 8 iterations is 2,748 cycles.
- A frame start that formed no symbol never reached the core domain, so a
  codeword cut by it was counted as truncated only when a later frame formed
  a symbol. Every taken ``fe_start`` now crosses the LLR FIFO as a marker, on
  which the deinterleaver counts the truncation (plan, section Codeword order
  and drops).
- The write-back assertion allowed 10 edges to the sampled first write, one
  more than the loop has. The bound is 9, and ``make write-loop-case`` shows
  a loop one stage deeper failing on it.

The partition bench has a new run, ``+test=syndrome``, and the top bench's
``iter_change`` and ``truncate`` runs test the first two faults. The
interface document closes eleven gaps in the words of the design, and its
test-mode property allows a stop after one or two iterations.

The syndrome logic adds about 1.5 points of the partition's core: 59.6%
placed and 61.1% routed, which the open lists now bound. The partition's
power falls to 29.67 mW, since codewords stop an iteration earlier. The
grade's flat timing failed its scan port budget in the first clean run
(``u_dec1/scan_out[3]``, top side 4.434 ns against 4.3), so the grade's
split became 4.6 ns top and 2.066 ns partition (design review, row 96).

The mutant draw leaves the same six partition survivors, renumbered 2, 12,
13, 14, 29 and 30, and the proofs in formal/ follow the new RTL with their
folder names unchanged. The proof of control mutant 91 and the equivalence
with releases 1.1 and 1.3 no longer apply to this RTL; they stay in the tree
and run at commit d5c870a.

Integration of release 1.11
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hand-off view changes with the new layouts, with the same pins,
outlines and port budgets, except the grade's scan port split (4.6 ns top,
2.066 ns partition). Software sees converged set one iteration earlier and
FAIL_COUNT and IRQ_STATUS bit 2 only for codewords whose decisions fail the
syndrome after the limit, and a truncation counted at every frame start.

Release 1.10
------------

Release 1.10 is commit 41116c1. It rebuilds release 1.9's design from
empty and compares the result with the README. Both products were built in
fresh clones, each with an empty build folder and its own copy of the lock:
``make signoff`` and ``make signoff-150``, both with ``SIGNOFF_FLAGS=--record``,
and then the checks, cases, hand-off and supply estimate. The run record is
runs/make_signoff_clean_1_10.rst. No RTL, constraint, flow setting,
floorplan or ECO file changed.

Every figure of both README tables came out as before. The layouts equal
those of the clean runs of 01f69d4 (137 MHz) and 60a73af (grade) byte for
byte: netlists, DEF, extraction, abstracts and timing models of every level,
base and ECO'd. The GDS files and the hand-off's extraction files differ
only in the dates that they carry. The README's figures now name the runs of
commit 249ebe8.

The first clean runs, of commit 2937dd4, found two rules that failed when
their target ran alone, and both were fixed at the cause before the runs
were made again from empty:

- ``make checks`` ran flat timing on placement estimates with ideal
  clocks, where hold fails on any layout (``FAIL hold: worst slack -0.650
  ns``). Only ``make signoff`` had named the routed files. ``make checks``
  now names the routed levels and their sign-off runs itself, and ``make
  signoff`` calls it. The list of checks is ``make own-checks``, which
  ``make signoff-eco`` and ``make checks-150`` call with their own files.
- ``make check-cases-150`` stopped in ``lef-case-150``, which reads the
  137 MHz abstract but did not name it as a prerequisite. In a build that
  holds the grade alone the file was missing. ``lef-case-150`` and
  ``lef-compare-150`` now build it first.

The pending row of the partition's mutant draw names the proof of survivor
29 and its case (``make mutant-proof-case-29``) among the proofs that refuse
a wrong change. The draw of the clean runs is that of release 1.9, 24 of 30,
in all three partition levels.

Integration of release 1.10
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing handed over changes. The hand-off views of both products equal those
of release 1.9, apart from the dates in the GDS and extraction files.

Release 1.9
-----------

Release 1.9 is commit 7a6def5. It gives every check that the project writes a
case and changes no design, layout or figure. The figures are those of
release 1.7 (clean run of commit 01f69d4) and of the grade (clean run of
commit 60a73af).

The new cases cover the proofs of mutants 29 and 91, the checks of both
placed designs, the equivalence of the placed and the ECO'd partition
netlists, the frozen table of ``make signoff-eco``, the budgets of flat
timing and the grade's abstract comparison. ``make check-cases-150`` runs the
cases of the checks that read the grade's own constraints, budget file or
open lists on the grade's files. The cases run in ``make check-cases``,
``make check-cases-150``, the new ``make check-cases-long`` and ``make ci``
(Bukoba-RX verification, section Where the checks run). Each was run once
and seen to fail its check, and the run record is runs/check_cases.rst.

Two cases found a weak check, and both scripts were corrected. The
placed-design check (flow/check_placed.tcl) now reads the timer's singular
heading for one untimed port or endpoint, which it had taken for the gap
itself. The frozen table's script (eco/frozen_except.py) now reads the base
layout and checks every line of the change list and its summary, where it
had counted spare lines alone. Neither change alters a result on the release
files. The frozen comparison of ``make signoff-eco`` is now the target
``eco-frozen-compare``, and flat timing's period case takes its edit from
``FLAT_CASE_SED``.

The pending row of the partition's mutant draw names the lanes proof of
survivor 2 in place of the argument in its notes. The mutants group was run
again with the changed row and gives the same draw (runs/mutants_patience.rst).

Integration of release 1.9
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing handed over changes. The hand-off views, constraints and figures are
those of release 1.8.

Release 1.8
-----------

Release 1.8 is commit 075e8dc. It rewrites the plan, the integration
notes, the verification notes and the README as a reference for the design of release 1.7 and the 150 MHz
grade of release 1.6. The design, its build and its figures are those of
release 1.7. The figures come from the clean run of commit 01f69d4 for the
137 MHz product and from the clean run of commit 60a73af for the grade.

The plan's history of releases 1.2 to 1.7 (plans, expected figures, the
registers study, review findings and review cases) moves to the run record
of each release: runs/power.rst, runs/area_recovery.rst,
runs/distribution_networks.rst, runs/grade_150.rst and runs/top_1_7.rst, each
under the heading Plan of the release (Plan of release 1.2 in runs/power.rst).
The integration notes' change sections move into these release notes, and
the results of the verification notes to the run records that made them.

The release adds one check. ``ldpc_dec_mutant_02_lanes`` in ``make
mutant-proofs`` proves that only prefetch bits of lanes 0 and 1 load under
word 0 of ``check_load``, which the proof of survivor 2 had argued in its
notes, and ``make mutant-proof-case-lanes`` shows it refusing a lane 2 bit
moved under word 0. The partition's mutants group was run again with the
sign-off command of this release and gave the same draw
(runs/mutants_patience.rst).

The survivor proofs, last run in release 1.5, were run again on the
unchanged RTL with the lanes proof among them. Every proof passed.

.. list-table:: ``make mutant-proofs`` and ``make mutant-proofs-eco`` (minutes)
   :header-rows: 1

   * - Proof
     - Base RTL
     - Offset-patched RTL
   * - ``ldpc_dec_mutant_02``
     - 16.1
     - 16.7
   * - ``ldpc_dec_mutant_02_lanes``
     - 0.2
     - 0.2
   * - ``ldpc_dec_mutant_11``
     - 13.6
     - 16.5
   * - ``ldpc_dec_mutant_13``
     - 11.1
     - 11.4
   * - ``ldpc_dec_mutant_28``
     - 1.9
     - 2.0
   * - ``ldpc_dec_mutant_29``
     - 1.6
     - 1.5
   * - ``ldpc_dec_mutant_91``
     - under 0.1
     - under 0.1

Both targets ran side by side with the sign-off's mutant runs on the same
machine, so the times are longer than alone. The cases of the proofs of 2,
11, 13 and 28 (``make mutant-proof-case``, ``mutant-proof-case-11``,
``mutant-proof-case-13`` and ``mutant-proof-case-28``), of the lanes proof
and of the patched RTL (``mutant-proof-case-eco``) were run again as well,
and each proof refused its bad input.

The README's targets table and open list are shorter. Each figure that left
them stands in the place below.

.. list-table::
   :header-rows: 1

   * - README figure of release 1.7
     - Where it stands now
   * - Comparisons with releases 1.1 to 1.5 in every row
     - runs/top_1_7.rst, runs/make_signoff_clean_1_4.rst, runs/make_signoff_clean_1_5.rst, runs/distribution_networks.rst, runs/area_recovery.rst and runs/power.rst
   * - Supply estimates of both designs (35.68 and 159.44 mW, ECO'd 35.39 and 158.28 mW)
     - integration notes, section Supply power (the README keeps 159.44 mW)
   * - Partition shift hold (+0.075 ns), reset release (+1.368 and +0.456 ns), ECO'd slack (+0.678 and +0.053 ns), loop into the snapshot bits (+1.684 ns, base +2.337 ns)
     - runs/make_signoff_clean_1_5.rst and runs/make_signoff_clean_1_7.rst, plan sections Distribution networks and Offset min-sum change
   * - The top's worst paths by name
     - runs/top_1_7.rst
   * - Flat timing in shift mode (+0.078 ns) and on the ECO'd design
     - runs/make_signoff_clean_1_7.rst
   * - clk_core at the top's registers (3.12 and 1.24 ns) and the trunk check
     - plan, section Clock trees, and integration notes, section Assembly and timing
   * - Scan enable window detail (25,459 loads, 9.25 ns latest arrival, 18.23 ns hold slack, ``test_mode`` at 663 loads by 8.87 ns with 10.24 ns of slack)
     - integration notes, section Test
   * - Own checks row (chains, networks at 1.88 ns and 0.68 ns slew, floorplan checks)
     - runs/make_signoff_clean_1_7.rst, and runs/make_signoff_clean_1_5.rst for the slew
   * - Sizes of 1.1 and 1.3, the ECO'd synthesis (18,924 cells), 394 hold buffers and 10 trunk cells
     - runs/make_signoff_clean_1_5.rst, runs/area_recovery.rst, runs/power.rst, runs/top_1_7.rst
   * - Spare cells in detail (obstructions, 234 top spares in 6 clusters, 20 a lane taken by the ECO)
     - plan, section Spare cells
   * - Utilization of 1.3 and 1.4
     - runs/area_recovery.rst
   * - IR drop by level (0.058% and 0.208%) and of the ECO'd design
     - integration notes, section Power and floorplan
   * - Frozen table and fixed wires of the ECO
     - runs/ldpc_dec_eco.rst and runs/release.rst
   * - Mutants of the ECO'd top (28 of 30)
     - runs/make_signoff_clean_1_7.rst
   * - Grade rows in detail (path names, loop +1.508 ns, reset release +0.884 and +0.503 ns, insertion delays, own checks, sizes 18,950, 21,812 and 10,655 cells, spares, IR 0.310% and 0.215%, decode interval)
     - runs/grade_150.rst, runs/make_signoff_clean_1_6.rst and integration notes, sections Test, Power and floorplan, Assembly and timing
   * - Grade throughput (62.4 and 124.9 Mb/s)
     - plan, section Throughput
   * - The grade's flow-report path group (-0.084 ns)
     - runs/grade_150.rst
   * - Release paragraphs (which clean run gave which figure)
     - these release notes, sections Release 1.6 and Release 1.7
   * - Open list in full (the utilization's attempts, the mutant draw's reasons, the top's ``scan_en`` distribution, the repair's bound, the reset leaves)
     - runs/distribution_networks.rst, signoff/pending and runs/mutants_patience.rst, runs/top_1_7.rst, design review row 87
   * - Hand-off file table and the description of every make target
     - integration notes, section Hand-off views, and Bukoba-RX verification, section Where the checks run

Release 1.7
-----------

Release 1.7 is commit 37504c7.

Release 1.7 lays out the 137 MHz top anew on the unchanged partitions of
release 1.5 (runs/top_1_7.rst). The top's functional constraints count each
scan port against the clock of its chain, its clk_core trunk to the
partitions is planned, and a clock port over the cells' fanout limit gets a
buffer after the tree. A project check (``make scan-enable-window``) times
the scan enable and ``test_mode`` against the tester's window. The
partitions with their ECO and views, the port budgets and the 150 MHz grade
are those of releases 1.5 and 1.6, and the RTL is that of release 1.4.

Its figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 01f69d4, followed there by the release runs of both ECO'd
levels, ``make handoff``, ``make power-estimate`` and the cases of the top's
checks (runs/make_signoff_clean_1_7.rst, runs/top_1_7.rst). The partition's
layouts and views came out byte-identical to those of release 1.5, so its
figures are those of 1.5 and of this run alike. The commits after 01f69d4
add ``make reset-leaves``, the scan inputs' paths of ``make group-slack``,
the trunk's form of the clock skew case and the records. They change none
of the RTL, constraints, flow scripts or checks that gave the figures.

Integration of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions of 1.5 keep their layouts, views and ECO, which the clean run
rebuilt byte for byte. The top's pins, their order, shapes and layers, its outline, SRAM and partition
places, clocks and port budgets are those of 1.5, and so is its synthesized
netlist. Its functional constraints count each scan port against its
chain's clock, and its clk_core trunk to the partitions is planned
(Bukoba-RX integration notes, sections Test and Assembly and timing). The
integrator takes the top's new database, GDS, abstract, Liberty and SPEF
together, with the 1.5 partition views.

.. list-table:: Mean arrival at the registers (ns), slow / fast corner
   :header-rows: 1

   * - Clock and sinks
     - Release 1.7
     - Release 1.5
     - Release 1.4
   * - clk_core, top port to the top's registers
     - 3.12 / 1.24
     - 3.48 / 1.36
     - 3.00 / 1.11
   * - clk_core, top port to the partitions' registers
     - 3.04 to 3.05 / 1.22
     - 3.42 to 3.45 / 1.35 to 1.36
     -
   * - clk_fe, top port to its registers
     - 1.87 / 0.72
     - 2.08 / 0.81
     -
   * - clk_apb, top port to its registers
     - 0.75 / 0.29
     - 0.79 / 0.31
     -

The figures of release 1.7 come from the clean run of commit 01f69d4, and
those of 1.5 from the clean run of commit 6d04b60, which held every figure to
the 1.5 record (runs/top_1_7.rst). Those of 1.4 come from the clean run of
commit fb6a0f2 (runs/distribution_networks.rst). A chip-level tree that
balances against the top's Liberty models takes the new insertion delay from
them. The scan enable's window is given in the integration notes, section
Test. The power on the
sign-off workloads is 134.6 mW for the top with its four partitions (ECO'd
133.5 mW), against 134.7 and 133.5 mW in 1.5, and the supply estimates are
159.4 and 158.3 mW. The static drop is 0.058% in the partition and 0.208% in
the top, 0.266% in all on VDD and 0.197% on VSS (ECO'd 0.265% and 0.196%).

Release 1.6
-----------

Release 1.6 is commit f93b302.

Release 1.6 adds the 150 MHz grade (plan, section 150 MHz grade). Both levels
are laid out anew at a clk_core period of 6.666 ns from the offset min-sum
RTL, which is the RTL of release 1.4 with the ECO's patch applied, in the
outlines, pins and SRAM places of release 1.5. The grade has its own
constraints, in which each scan port is counted against the clock of its
chain, its own budgets and open lists, and a planned clk_core trunk to the
partitions at the top. ``make signoff-150``, ``make handoff-150`` and ``make
power-estimate-150`` build, hand off and estimate it. The RTL, constraints,
layouts and figures of the 137 MHz product are those of release 1.5.

The grade's figures come from ``make signoff-150 SIGNOFF_FLAGS=--record`` in
a clean clone of commit 60a73af, followed there by the release runs of both
grade levels, ``make handoff-150``, ``make power-estimate-150`` and ``make
area-breakdown-150`` (runs/make_signoff_clean_1_6.rst). A second clean clone
(commit 6d04b60) ran ``make signoff`` of the 137 MHz product without
``--record``, so its record check held every figure to the committed rows of
1.5 (runs/make_signoff_clean_1_6.rst). The figures of the 137 MHz product in
release 1.6 are therefore those of 1.5.

Integration of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 changes nothing of the 137 MHz product. Its RTL, constraints,
layouts and views are those of 1.5, rebuilt by the same scripts, which now
also build the 150 MHz grade. The grade's views are a set of their own
(Bukoba-RX integration notes, section 150 MHz grade).

.. list-table:: Mean arrival at the registers (ns), slow / fast corner
   :header-rows: 1

   * - Clock and sinks
     - 150 MHz grade
     - 137 MHz, release 1.5
   * - clk_core, partition pin to its registers
     - 2.01 / 0.78
     - 2.02 / 0.79
   * - clk_core, top port to the top's registers
     - 3.09 / 1.22
     - 3.48 / 1.36
   * - clk_core, top port to the partitions' registers
     - 3.04 to 3.05 / 1.22
     - 3.43 to 3.45 / 1.35 to 1.36
   * - clk_fe, top port to its registers
     - 1.75 / 0.68
     - 2.08 / 0.81
   * - clk_apb, top port to its registers
     - 0.69 / 0.27
     - 0.79 / 0.31

The grade's figures come from ``make clock-skew`` in the clean run of commit
60a73af. The 1.5 figures are those of the ECO'd design in the clean run of
commit 948125b (runs/grade_150.rst).

Release 1.5
-----------

Release 1.5 is commit c6264fc, and its figures come from the clean run of
commit 948125b (runs/make_signoff_clean_1_5.rst).

Release 1.5 builds the partition's scan enable and registered reset as
inverter trees from their placed loads and groups its tie-offs up to the
fanout limit, all under dont_touch before placement repair. It aims the
partition's clock tree at a register slew of 0.1 ns (plan, section
Distribution networks). The partition is placed at 58.1%. The RTL of 1.4,
the pins and the outline are unchanged, and both levels have new layouts and
views, with the offset change taken again metal-only. The floorplan check
now reads the routed DEFs as well, the networks check and the register list
are new, and the folder of the release-to-release proofs is renamed
formal/rtl_release.

Integration of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes nothing at the pins and nothing in function. The RTL,
constraints, ports, their order, shapes and layers, the outlines, the SRAM
places, the clocks and the port budgets are those of 1.4. The partition's
scan enable and reset are now inverter trees built from their loads, its
tie cells serve up to eight pins each, and its clock tree aims at a slower
register slew, so the partition's layout and every view of it are new, and
the top is built again on them with its own scripts. The integrator takes
every view of 1.5 together: the partition's abstract, Liberty of each
corner, GDS and SPEF, and the top's database, GDS, abstract, Liberty and
SPEF.

The partition's registers are reached about 2.02 ns after its clock pin at
the slow corner and 0.79 ns at the fast corner (1.98 and 0.77 ns in 1.4), and
the top's clk_core registers about 3.48 ns after the top's clk_core port at
the slow corner and 1.36 ns at the fast corner (3.00 and 1.11 ns in 1.4). A
chip-level tree that balances against the top's Liberty models takes the new
insertion delay from them. The power on the sign-off workloads is 30.1 mW a
partition and 134.7 mW for the top with its four partitions (ECO'd 29.8 and
133.5 mW), against 30.1 and 134.6 mW in 1.4, and the supply estimates are
35.7 and 159.5 mW (ECO'd 35.4 and 158.3 mW). The static drop is 0.058% in the
partition and 0.183% in the top, 0.241% in all on VDD and 0.204% on VSS.
Release 1.5 first gave the tester a window for ``scan_en``, which the
integration notes give in section Test.

.. list-table:: Power on the sign-off workloads, release 1.5 (mW)
   :header-rows: 1

   * - Level
     - Sign-off figure
     - Supply estimate
   * - Partition
     - 30.118
     - 35.679
   * - Top with four partitions
     - 134.701
     - 159.504
   * - Partition, ECO'd
     - 29.828
     - 35.389
   * - Top, ECO'd
     - 133.540
     - 158.346

The power figures come from the clean run of commit 948125b, with ``make
power-estimate`` in the same clone (runs/power.rst).

Release 1.4
-----------

Release 1.4 is commit 4bdde87, and its figures come from the clean run of
commit fb6a0f2 (runs/make_signoff_clean_1_4.rst).

Release 1.4 recovers partition area in the same outline, pins and function
(plan, section Area recovery). The reset of the lanes' Q buffer, prefetch and
snapshot registers is taken through their isolation gates, with a reset copy
for the closing gates, and the spare clusters hold 32 cells each, sized from
the offset change. The partition is placed at 58.7% against the plan's 56%,
which stays open. Both levels have new layouts and views, and the top's
timing repair now holds the partitions' output budgets as well. The offset
change is taken again metal-only, on 160 spares, and ``patience`` is out of
the partition's configurations. The RTL of 1.4 is proved equal to that of
1.3 at every port in every cycle at both levels (``make
rtl-equivalence-1-3``).

Integration of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 takes cell area out of the partition at the same function and
pins. The ports, their order, shapes and layers, the outlines, the SRAM
places, the clocks, the port budgets and the constraints are those of 1.3,
and what is seen at every port in every cycle is unchanged (proved against
the 1.3 RTL at both levels). The partition's RTL takes the reset of three
register banks through the isolation gates in front of them, and its spare
clusters are smaller, so the partition's layout and every view of it are
new, and the top is built again on them. The integrator takes every view of
1.4 together: the partition's abstract, Liberty of each corner, GDS and
SPEF, and the top's database, GDS, abstract, Liberty and SPEF.

The partition's registers are reached about 1.98 ns after its clock pin at
the slow corner and 0.77 ns at the fast corner (2.08 and 0.81 ns in 1.3), and
the top's clk_core registers about 3.00 ns after the top's clk_core port at
the slow corner and 1.11 ns at the fast corner (3.18 and 1.21 ns in 1.3). A
chip-level tree that balances against the top's Liberty models takes the new
insertion delay from them. The power on the sign-off workloads falls to
30.1 mW a partition and 134.6 mW for the top with its four partitions (ECO'd
29.9 and 133.5 mW), against 30.5 and 136.4 mW in 1.3. The static drop of the
partition rises from 0.062% to 0.087% of the supply and that of the top falls
from 0.236% to 0.218%, 0.305% in all on VDD.

.. list-table:: Power on the sign-off workloads, release 1.4 (mW)
   :header-rows: 1

   * - Level
     - Sign-off figure
     - Supply estimate
   * - Partition
     - 30.143
     - 35.704
   * - Top with four partitions
     - 134.607
     - 159.410
   * - Partition, ECO'd
     - 29.854
     - 35.416
   * - Top, ECO'd
     - 133.451
     - 158.258

The power figures come from the clean run of commit fb6a0f2, with ``make
power-estimate`` in the same clone (runs/power.rst).

Release 1.3
-----------

Release 1.3 is commit b21901d, and its figures come from the clean run of
commit 2a7249d (runs/make_signoff_clean_1_3.rst).

Release 1.3 keeps the layouts, views and function of release 1.2 and
rebuilds the layouts of 1.2 from the same RTL and scripts. The partition's
sign-off runs give the mutant proofs more patience, which decides no
survivor (runs/mutants_patience.rst), and the survivor proofs run on the
offset-patched RTL too. A supply estimate, which counts each SRAM's enable
states as they occur, stands beside the sign-off power.

Integration of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes nothing that the integrator takes. The RTL, constraints
and scripts are those of 1.2, and a clean rebuild gave byte-identical DEF
files for the base partition, the base top and the ECO'd partition, and
identical abstracts and timing models. Each timing model is written in a
session that loads its own corner alone, so the fast model carries the fast
corner's clock-to-output arcs (about 1.08 ns on the first output arc of the
partition, against 2.62 ns in the slow model). The sign-off power figures
are those of 1.2. New is the supply estimate beside them (Bukoba-RX
integration notes, section Supply power), which a supply budget should take.

Release 1.2
-----------

Release 1.2 is commit e7f9948, and its figures come from the clean run of
commit 203eb91 (runs/make_signoff_clean_1_2.rst).

Release 1.2 recovers power at the same function, pins and targets
(runs/power.rst). The lanes' register-bank inputs are held still between
loads, the banks get clock gates of their own, synthesis gates the clocks of
up to eight registers at a time, and the clock trees are built from small
buffers. Both levels have new base layouts in the 1.1 outline, and the
offset change is taken again metal-only, with every spare output kept clear
and each gate in its own minimum's spare cluster. The RTL of 1.2 is proved
equal to that of 1.1 at every port in every cycle at both levels (``make
rtl-equivalence``, formal/rtl_release).

Integration of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 takes the power down at the same function and pins. The ports,
their order, shapes and layers, the outlines, the SRAM places, the clocks, the
port budgets and the constraints are those of 1.1, and what is seen at every
port in every cycle is unchanged. The partition's RTL holds the inputs of its
register banks still between their loads and gates three more banks' clocks,
and both levels' clock trees are built from smaller buffers, so every layout
and view is new. The integrator takes every view of 1.2 together: the
partition's abstract, Liberty of each corner, GDS and SPEF, and the top's
database, GDS, abstract, Liberty and SPEF.

The clock insertion delay grows. The partition's registers are reached about
2.08 ns after its clock pin at the slow corner (1.44 ns in 1.1), and the top's
clk_core registers about 3.18 ns after the top's clk_core port (slow), 1.93 ns
(typical) and 1.21 ns (fast). A chip-level tree that balances against the
top's Liberty models takes the new insertion delay from them. The power on the
sign-off workloads is 30.5 mW a partition and 136.4 mW for the top with its
four partitions, against 36.5 and 161.6 mW in 1.1. The partition's static
drop falls from 0.065% to 0.062% of the supply and the top's rises from
0.222% to 0.236%, 0.298% in all on VDD (runs/power.rst).

.. list-table:: Power on the sign-off workloads, releases 1.2 and 1.3 (mW)
   :header-rows: 1

   * - Level
     - Sign-off figure
     - Supply estimate
   * - Partition
     - 30.532
     - 36.093
   * - Top with four partitions
     - 136.358
     - 161.161
   * - Partition, ECO'd
     - 30.258
     - 35.820
   * - Top, ECO'd
     - 135.261
     - 160.067

The power figures come from the clean run of commit 203eb91, with ``make
power-estimate`` on its runs (runs/power.rst).

Release 1.1
-----------

Release 1.1 is commit 7494372, and its figures come from the clean run of
commit de95f8b (runs/make_signoff_clean.rst).

Release 1.1 plans spare clusters from the lanes' logic in both levels (plan,
section Spare cells). Both levels have new base layouts from the same RTL,
outline, pins and SRAM places, and the offset change is taken again as a
metal-only ECO on the spares. The ECO uses 230 spares and adds, removes,
moves or resizes no cell. Release 1.1 rebuilds from its commit with ``make
signoff``, from the RTL of release 1.0.

Integration of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes nothing at the pins of either level: the ports, their
order, shapes and layers, the outlines, the clocks, the port budgets and the
constraints are those of 1.0, and so is the function of the ECO'd design. The
layouts are new, because both levels now carry spare cells for metal-only
changes (27 clusters in the partition, six in the top). The integrator must
therefore take every view of 1.1 together: the partition's abstract, Liberty
of each corner, GDS and SPEF, and the top's database, GDS, abstract, Liberty
and SPEF. The partition's timing models differ from those of 1.0 by a few ps
on the port arcs and the clock insertion delay, and the spare flops add one
or two flops to each scan chain (at most 317 a partition chain and 348 a top
chain). A later change of the check-node update can be taken in the metal
layers on these layouts.

.. list-table:: Power on the sign-off workloads, release 1.1 (mW)
   :header-rows: 1

   * - Level
     - Sign-off figure
     - Supply estimate
   * - Partition
     - 36.520
     - 42.081
   * - Top with four partitions
     - 161.641
     - 186.444
   * - Partition, ECO'd
     - 36.180
     - 41.741
   * - Top, ECO'd
     - 160.281
     - 185.087

The sign-off figures come from the clean run of commit de95f8b. The supply
estimates come from the 1.1 runs rebuilt in a clone of commit 7494372, whose
power figures repeat those of the clean run exactly (runs/power.rst).

Release 1.0
-----------

Release 1.0 is commit ad45667, and its figures come from the clean run of
``make signoff`` at commit ac9d7cf, whose record is runs/make_signoff_clean.rst
as committed with 97018d9.

Release 1.0 is the base design, with the offset min-sum change taken as an
all-layer ECO on the partition, which added 234 cells and removed 310.
Release 1.0 rebuilds from its commit with ``make signoff``. Its RTL is frozen
at commit d51f0fe (runs/rtl_freeze.rst). The ECO's change is
eco/ldpc_dec_offset.patch in this and every later release.

Integration of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 hands over the ECO'd design, which is the base top's own routed
database with four copies of the ECO'd partition, collected by ``make
handoff``. The sum of both levels' static drop is 0.316% on VDD and 0.246%
on VSS for the base design, and 0.316% and 0.245% for the ECO'd design.
