Release runs of the ECO'd design
================================

Release 1.7
-----------

``signoff run --release`` was run on both ECO'd levels of release 1.7 in the
clean clone of its ``make signoff`` (runs/make_signoff_clean_1_7.rst), each
into a folder of its own.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL bukoba_rx_eco (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every other check passed at both levels, the record check among them
(15 and 16 items). Release 1.7 is therefore not signed off, for the
partition's mutant draw, which the command cannot decide (signoff/pending),
as in 1.5. The partition's utilization, 58.12% placed and 59.52% routed
against the plan's 56%, stands open beside it (flow/ldpc_dec/open and
open_routed). The survivor proofs were not run again: the RTL, proofs and
patch are those of their 1.5 runs below.

Release 1.6
-----------

``signoff run --release`` was run on both levels of the 150 MHz grade in
the clean clone of its ``make signoff-150`` (runs/make_signoff_clean_1_6.rst),
each into a folder of its own.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_150 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL bukoba_rx_150 (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every other check passed at both levels. The grade is therefore not signed
off, for the partition's mutant draw, the draw of the ECO'd 1.5 partition on
the same RTL, which the command cannot decide (signoff/pending). The
partition's utilization, 58.09% placed and 59.73% routed against the plan's
56%, is the project's own floorplan check and stands open beside it
(flow/ldpc_dec/open_150 and open_routed_150). The release runs of the
137 MHz product were not run again: its RTL, layouts and figures are those
of 1.5, whose runs are below.

Release 1.5
-----------

``signoff run --release`` was run on both levels of the ECO'd design of
release 1.5 in the clean clone of its ``make signoff``
(runs/make_signoff_clean_1_5.rst), each into a folder of its own.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL bukoba_rx_eco (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every other check passed at both levels, as in release 1.4. Release 1.5 is
therefore not signed off, for the partition's mutant draw, which the command
cannot decide (signoff/pending). The partition's utilization, 58.12% placed
and 59.52% routed against the plan's 56%, is the project's own floorplan
check and stands open beside it (flow/ldpc_dec/open and open_routed).

The survivor proofs ran in a clean clone of commit 0e6c764, whose RTL,
proofs and ECO patch are those of the release, base and patched RTL one
after the other, and all twelve passed (sby clock time):

.. list-table::
   :header-rows: 1

   * - Proof
     - ``make mutant-proofs`` (base)
     - ``make mutant-proofs-eco`` (patched)
   * - ldpc_dec_mutant_02 (lanes 0 and 1)
     - 13:59
     - 16:30
   * - ldpc_dec_mutant_11
     - 12:30
     - 15:39
   * - ldpc_dec_mutant_13
     - 9:48
     - 11:27
   * - ldpc_dec_mutant_28
     - 1:49
     - 2:05
   * - ldpc_dec_mutant_29
     - 1:37
     - 1:35
   * - ldpc_dec_mutant_91
     - 0:00
     - 0:01

Release 1.4
-----------

``signoff run --release`` was run on both levels of the ECO'd design of
release 1.4 in the clean clone of its ``make signoff``
(runs/make_signoff_clean_1_4.rst), each into a folder of its own, without
``patience`` in the partition's configuration.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL bukoba_rx_eco (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
   fail ldpc_dec: build/signoff/ldpc_dec_eco/report.json says OPEN [open: listed at the block's level]

Every other check passed at both levels, as in release 1.3. Release 1.4 is
therefore not signed off, for the partition's mutant draw, which the command
cannot decide (signoff/pending). The partition's utilization, 58.68% placed
against the plan's 56%, is the project's own floorplan check and stands open
beside it (flow/ldpc_dec/open).

The survivor proofs ran in a clean clone of commit 72684c5, whose RTL,
proofs and ECO patch are those of the release, base and patched RTL side by
side, and all twelve passed (sby clock time):

.. list-table::
   :header-rows: 1

   * - Proof
     - ``make mutant-proofs`` (base)
     - ``make mutant-proofs-eco`` (patched)
   * - ldpc_dec_mutant_02 (lanes 0 and 1)
     - 17:09
     - 19:21
   * - ldpc_dec_mutant_11
     - 14:19
     - 17:10
   * - ldpc_dec_mutant_13
     - 11:34
     - 11:44
   * - ldpc_dec_mutant_28
     - 2:03
     - 2:08
   * - ldpc_dec_mutant_29
     - 0:45
     - 1:41
   * - ldpc_dec_mutant_91
     - 0:00
     - 0:00

``make rtl-equivalence-1-3`` on the release RTL proved both levels equal to
release 1.3 by register correspondence, and ``make
rtl-equivalence-case-1-3`` saw the proof refuse its case with a
counterexample at step 2.

Release 1.3
-----------

``signoff run --release`` was run on both levels of the ECO'd design of
release 1.3 in the clean clone of its ``make signoff``
(runs/make_signoff_clean_1_3.rst), each into a folder of its own, with
``patience = 100`` in the partition's configuration.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL bukoba_rx_eco (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
   fail ldpc_dec: build/signoff/ldpc_dec_eco/report.json says OPEN [open: listed at the block's level]

Every other check passed at both levels, as in release 1.2. Release 1.3 is
therefore not signed off, for the one item of every release so far, the
partition's mutant draw, which the command cannot decide (signoff/pending).

The survivor proofs ran in a second clean clone of commit 824af8d, base and
patched RTL side by side, and all twelve passed (sby clock time):

.. list-table::
   :header-rows: 1

   * - Proof
     - ``make mutant-proofs`` (base)
     - ``make mutant-proofs-eco`` (patched)
   * - ldpc_dec_mutant_02 (lanes 0 and 1)
     - 21:03
     - 19:49
   * - ldpc_dec_mutant_11
     - 20:35
     - 19:09
   * - ldpc_dec_mutant_13
     - 12:27
     - 13:43
   * - ldpc_dec_mutant_28
     - 2:27
     - 2:17
   * - ldpc_dec_mutant_29
     - 1:26
     - 2:52
   * - ldpc_dec_mutant_91
     - 0:01
     - 0:01

Release 1.2
-----------

``signoff run --release`` was run on both levels of the metal-only ECO'd
design of release 1.2 in the clean clone of its ``make signoff``
(runs/make_signoff_clean_1_2.rst), each into a folder of its own.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL bukoba_rx_eco (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
   fail ldpc_dec: build/signoff/ldpc_dec_eco/report.json says OPEN [open: listed at the block's level]

Every other check passed at both levels, the power goals (30.26 and
135.26 mW against 31.0 and 138.0), the frozen check with base_layers kept and
the record check against the runs/signoff.csv of that run among them. The
release runs leave the kit's extra DRC rules out at this size and do not
check density, as their notes say. Release 1.2 is therefore not signed off,
for the one item of 1.0 and 1.1, the partition's mutant draw (signoff/pending),
now with six survivors, five proved to change no output.

Release 1.1
-----------

``signoff run --release`` was run on both levels of the metal-only ECO'd
design in the clean clone of commit de95f8b, right after its ``make
signoff`` (runs/make_signoff_clean.rst), each into a folder of its own. In a
release nothing may be open, so the pending row of the partition's mutant
draw counts as a failure.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL bukoba_rx_eco (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
   fail ldpc_dec: build/signoff/ldpc_dec_eco/report.json says OPEN [open: listed at the block's level]

Every other check passed at both levels, the frozen check with base_layers
kept and the record check against the runs/signoff.csv of that run among
them. The release runs leave the kit's extra DRC rules out at this size and
do not check density, as their notes say.

Release 1.1 is therefore not signed off, for the same one item as release
1.0: the partition's mutant draw (signoff/pending). Four of its five
survivors are proved to change no output and the fifth changes only a result
that the specification leaves undefined, while the bar allows four
survivors. The hand-off views of ``make handoff`` are built from these
databases all the same.

Release 1.0
-----------

The same runs on release 1.0's all-layer ECO'd design, in the clean clone of
commit ac9d7cf, gave the same verdicts for the same reason:

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL bukoba_rx_eco (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
