Mutant draw with patience, release 1.3
======================================

The partition's mutant draw catches 24 of 30 against a bar of 26, and the six
survivors (2, 11, 12, 13, 28 and 29) keep every level open. Five of them are
proved equal to the design by the project's own proofs (formal/, ``make
mutant-proofs``). The sign-off replaces a survivor when its own proof shows
that the survivor changes no output, or when its set-aside analysis finds
that the survivor changes only an SRAM's pins while idle, unused reads or a
clock gate's test pin. A survivor that is still undecided after its time-out
stays. The configuration key ``patience`` multiplies the command's time-outs.
This page records what the command concluded on each survivor, and the run
with ``patience = 100`` in signoff/ldpc_dec.toml and signoff/ldpc_dec_eco.toml.

The value comes from the project's proofs. The slowest of them, that of
survivor 11, takes about 22 minutes, and the command gives its set-aside
analysis 13 s of processor time, a ratio of about 100.

What the command concluded
--------------------------

The proof logs of the partition's last whole run (release 1.2, clean clone,
``mutants/proofs``) and those of the two runs below give the same verdicts.
Each survivor has two logs: ``proofN.log``, the equivalence proof of the
mutant against the design (an ABC ``dprove`` under a processor limit of
20 s), and ``spreadN.log``, the set-aside analysis (ABC ``pdr`` under a
processor limit of 13 s). The command's model cuts out the SRAM instances, so
their outputs are free inputs there.

.. list-table:: Partition survivors, ``ldpc_dec.mutants_p100``
   :header-rows: 1

   * - Survivor
     - Proof
     - Set-aside analysis
   * - 2, capture valid stuck high
     - output differs at frame 0 in the command's model
     - undecided at 13 s (frame 16)
   * - 11, start term of the decoder clock enable
     - output differs at frame 4 in the command's model
     - undecided at 13 s (frame 16)
   * - 12, row-state SRAM read in test mode
     - undecided, frame limit of 8 reached in 0.00 s
     - undecided at 13 s (frame 16)
   * - 13, decoder clock gate's scan enable stuck high
     - output differs (combinational check, satisfiable) in the command's model
     - undecided at 13 s (frame 11)
   * - 28, scoreboard stall term
     - undecided, frame limit of 8 reached in 0.03 s
     - undecided at 13 s (frame 16)
   * - 29, reset value of ``memory_last_block``
     - undecided, frame limit of 8 reached in 0.02 s
     - undecided at 13 s (frame 2)

The control draw's survivors 91, 100, 102 and 105 end the same way (105
differs at frame 0; the others reach the frame limit), and that draw passes
its bar. No survivor is decided by the command. For 2, 11 and 13 its proof
finds a difference only because the SRAM outputs are free in its model; the
project's proofs model the SRAMs and show no difference at any output. For
12, 28 and 29 the proof stops at its frame limit, which no time-out governs.
Only the set-aside analysis stops at its processor limit, so only that
analysis could gain from time.

Runs
----

.. code-block:: text

   signoff run signoff/ldpc_dec.toml --only mutants -j 8 --out build/signoff/ldpc_dec.mutants_p100
   OPEN  mutants      1 of 2 items passed, 115 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   signoff run signoff/ldpc_dec_eco.toml --only mutants -j 8 --out build/signoff/ldpc_dec_eco.mutants_p100
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Both runs were made from commit e7f9948 with ``patience = 100`` added to the
two configurations. They drew the same 30 and 20 mutants as the release 1.2
run, with the same verdicts; only the bench run that first caught mutant 94
differs (``test_mode`` against ``saturate``), since the runs go in parallel.
The command files beside the proof logs (``proofN.log.cmd``,
``spreadN.log.cmd``) still give ``prlimit --cpu=20`` and ``prlimit
--cpu=13``, exactly as in the release 1.2 run without patience, and the
set-aside logs end in the middle of their analysis at 7 to 12 s. Patience
therefore did not reach the limits that decide the survivors, and each
survivor was as undecided as before. A run with no progress to read took
115 s, so there was nothing to stop.

The patched RTL that the ECO'd run reads (build/eco/rtl) was written anew,
with the same content, while that run was going. The ECO'd run of the
release 1.3 clean checkout (runs/make_signoff_clean_1_3.rst) repeats its
draw and verdicts on an undisturbed folder.

The item stays open (signoff/pending, a row that begins with ``tool:``). No
mutant was proved or set aside, so the draw gained no replacement to test.
The seed, the RTL and the ``[[mutants.keep]]`` list are unchanged.

Run again in release 1.8
------------------------

The mutants group of the partition was run again with the sign-off command
of release 1.8 (signoff 1.6d), on the unchanged RTL and configuration of
release 1.7 and without ``patience``.

.. code-block:: text

   signoff run signoff/ldpc_dec.toml --only mutants --out build/s18/mut -j 4
   OPEN  mutants      1 of 2 items passed, 181 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   signoff run signoff/ldpc_dec_eco.toml --only mutants --out build/s18/mut_eco -j 4
   OPEN  mutants      1 of 2 items passed, 181 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   signoff run signoff/ldpc_dec_150.toml --only mutants --out build/s18/mut_150 -j 4
   OPEN  mutants      1 of 2 items passed, 184 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The ECO'd run read the offset-patched RTL written anew for it from the
committed RTL and patch, and the grade's run the grade's patched RTL. In all
three runs the draw, the verdicts and the six survivors are those of the
table above, and the control draws leave 91, 104 and 106.
The command files still give each proof 20 s and each set-aside analysis
13 s of processor time. Proofs 2, 11 and 13 again find a difference at an
output of the command's own model, in which the SRAM outputs are free, and
12, 28 and 29 again end at the limit of 8 frames. The set-aside analyses of
2, 11, 12, 13 and 28 stop undecided after 8 to 10 s, and that of 29 leaves an
empty log in all three runs. The item stays open.

Run again in release 1.9
------------------------

The pending row's sentence on survivor 2 was changed to name the lanes proof
(formal/ldpc_dec_mutant_02_lanes), and the partition's mutants group was run
again with the same command (signoff 1.6d) to see that the row still matches
what stays open.

.. code-block:: text

   signoff run signoff/ldpc_dec.toml --only mutants --out build/s19/mut2 -j 4
   OPEN  mutants      1 of 2 items passed, 158 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The run quotes the changed row as the reason of the open item, and the draw,
the verdicts and the six survivors are those of the table above, with 91, 104
and 106 left by the control draw. The command files still give each proof
20 s and each set-aside analysis 13 s.

Run again in release 1.11
-------------------------

The RTL of release 1.11 changes the partition's stop rule, so the mutants
group ran again in every partition run of the clean builds (signoff 1.6d,
runs/make_signoff_clean_1_11.rst). The draw leaves the same six mutants as
the table above, numbered 2, 12, 13, 14, 29 and 30 (there 2, 11, 12, 13, 28
and 29), and catches 24 of 30 in ``ldpc_dec``, ``ldpc_dec_eco`` and
``ldpc_dec_150``. The control draw catches 18 of 20 and leaves 106 and 108.
The command files still give each proof 20 s and each set-aside analysis
13 s. Proofs 2, 12 and 14 find a difference at an output of the command's
own model (at frame 0, frame 4, and by the combinational check), 13, 29 and
30 end at the limit of 8 frames, and the set-aside analyses stop undecided
after 10 to 14 s at frames 6 to 26 (the 137 MHz base run). The item stays open, with the project's
proofs standing in (formal/).
