Cases of the own checks
=======================

Release 1.9 gives every check that the project writes a case, a bad input
that the check must refuse with its own failure line (Bukoba-RX
verification, section Checks beside sign-off). This record gives the run of
each new case, the two checks that a case showed to be weak, and the times of
the targets that run the cases.

The cases ran at commit edee00d on copies of the build folders of the clean
runs, of commit 01f69d4 for the 137 MHz product and of commit 60a73af for the
grade, so every case read the layouts and sign-off runs that the README's
figures come from. In the first ``make check-cases`` the checkout's files
were newer than the copies, and the partition was laid out again from
synthesis as a prerequisite of the ECO's cases. Its placed database, routed
DEF and final netlist came out byte for byte equal to the clean run's.

New cases
---------

Each case below was run once and seen to fail its check for the reason
given. The lines that the layout tool and the equivalence checker print are
kept in tools/logs/check_cases.txt. Times are wall-clock seconds of the
target run alone, after the runs of the lists below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 30 8

   * - Check
     - Case
     - Bad input
     - Failing line
     - Time (s)
   * - Placed partition
     - ``ldpc_dec-check-case``
     - a load on llr_first, a port that the partition does not have; the first lane 0 cell (``g_lane[0].u_lane._1123_``) moved up by half its height; res_ready without its input delays
     - the timer's warning that port llr_first is not found; the placement check's site alignment failure naming the moved cell; ``check_setup: the constraints leave gaps, such as res_ready``
     - 2.8
   * - Placed top
     - ``bukoba_rx-check-case``
     - the same load; the first dealer cell (``u_deal._0262_``) moved; mac_ready without its input delays
     - the same warning and site failure; ``check_setup: the constraints leave gaps, such as mac_ready``
     - 3.5
   * - Placed netlist against the RTL
     - ``ldpc_dec-equivalence-case``
     - ``g_lane[0].u_lane._1131_`` made a NOR2 from a NAND2
     - not equivalent, with the checker's failing status and the changed gate named as the suspect
     - 29.4
   * - ECO'd netlist against the patched RTL
     - ``eco-equivalence-case``
     - the same gate of the ECO'd netlist
     - the same
     - 31.7
   * - Frozen table
     - ``eco-frozen-case``
     - the ECO's change list without its first spare; with that spare renamed ``spare_lane0_0_99``; with the unused ``spare_lane0_0_1`` added and the summary at 161 gates
     - ``frozen_except: summary gives gates 160 against 159``; ``frozen_except: 'spare spare_lane0_0_99 sg13g2_or3_1 gate 0 lane 0' names no sg13g2_or3_1 of`` the base DEF; ``signoff-eco: the ECO removed other cells; run make eco-frozen``
     - 4.8
   * - Flat timing, budgets
     - ``flat-budget-case``
     - the llr inputs' functional budget cut from 3.65 to 0.5 ns
     - ``PASS budgets: 520 partition pins, 0 over a side, 0 untimed, 0 without a budget, least margin 0.110 ns at u_dec2/cfg_max_iter[1]`` with the committed file, then ``FAIL budgets: 520 partition pins, 200 over a side, 0 untimed, 0 without a budget, least margin -1.341 ns at u_dec1/llr_data[5]``
     - 4.0
   * - Proof of mutant 29
     - ``mutant-proof-case-29``
     - a mutant 29 that loads ``memory_last_block`` with 1 on every read
     - ``DONE (FAIL, rc=2)``, the output comparison failing at step 8 with ``snap_valid`` high in the mutant only
     - 2.8
   * - Proof of mutant 91
     - ``mutant-proof-case-91``
     - a mutant 91 whose start keeps ``failed``
     - ``DONE (FAIL, rc=2)``, the relation of the two ``failed`` flags failing at step 2
     - 1.8
   * - Grade's abstract
     - ``lef-case-150``
     - res_valid of the grade's abstract moved by one pitch
     - ``FAIL pin res_valid shapes differ: Metal2 RECT 1192.700 0.000 1192.900 0.720; Metal2 RECT 1193.180 0.000 1193.380 0.720``
     - 0.8

The placed-design cases need only the placed levels and run in CI as well,
with the equivalence case of the placed partition. The flat timing cases of
``make check-cases`` run on the placed netlists with placement estimates,
which are the check's defaults. With ideal clocks these leave hold open, so
the budget case compares the budget lines alone. The same case on the
grade's sign-off netlists and extraction passes its budgets at 0.135 ns with
the grade's file and fails them at -2.615 ns (``u_dec0/llr_data[39]``) with
the edit.

The case of mutant 91 is refused by the stated relation of the two
``failed`` flags, which the proof asserts to make itself inductive, ahead of
the output comparison. A one-off run on a copy of the miter without its two
helper assertions, not committed, failed the output comparison at step 370
after 23 min 52 s, where the original stops converged after one iteration and
the mutant does not stop.

Cases on the grade
------------------

``make check-cases-150`` runs the cases of the checks that read the grade's
own constraints, budget file or open lists, and the scan enable window case,
on the grade's routed files and sign-off runs. The outputs are in
build/grade_150/cases.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Case
     - Grade's input
     - Failing line
   * - ``floorplan-case``
     - flow/ldpc_dec/open_150
     - ``FAIL orientation u_post0.u_mem: FS against N``; ``FAIL utilization: 0.5605 against at most 0.56`` (0.5599 passes); ``FAIL utilization: 0.5809 against at most 0.56, over the 0.561 that its open item allows``; ``FAIL scan chains: 16 chains against 16, scan_in[0] inverts``
   * - ``floorplan-case-routed``
     - flow/ldpc_dec/open_routed_150
     - ``FAIL utilization: 0.5990 against at most 0.56, over the 0.599 that its open item allows``
   * - ``networks-case``
     - the grade's partition constraints
     - ``FAIL rebuffer_case (sg13g2_buf_1) stands in the scan_en network``
   * - ``skew-case``
     - the grade's constraints of both levels
     - ``FAIL clk_core u_dec1: offset +0.367 ns from the top's registers, bound 0.150 ns``
   * - ``scan-enable-window-case``
     - none (the shift constraints are common)
     - ``FAIL scan_en: 25459 loads, least setup slack -5.902 ns at u_dec3/u_dec_gate.u_cell/SCE``
   * - ``flat-budget-case``
     - signoff/ldpc_dec_150.budgets.toml
     - ``FAIL budgets: 520 partition pins, 200 over a side, 0 untimed, 0 without a budget, least margin -2.615 ns at u_dec0/llr_data[39]``
   * - ``flat-case``
     - the grade's period, 6.666 ns cut to 5 ns (tests/cases/flat/tight_period_150.sed)
     - ``FAIL setup: worst slack -0.838 ns, total negative -878.154 ns``
   * - ``lef-case-150``
     - the grade's abstract
     - as above

Weak checks
-----------

Two cases showed a check that could not tell a bad input from a good one.
Both cases were kept and both scripts were corrected.

The placed-design check read the timer's lists of ports without an input
delay and of unconstrained endpoints only under their plural headings. With
one untimed port the heading is singular, so the check took the heading line
itself for the gap and reported ``such as Warning: There is 1 input port
missing set_input_delay.`` in place of res_ready. It still failed, but it
named no port and would have refused a good design in which a single port is
bounded by a set_max_delay alone. ``ldpc_dec-check-case`` failed on that
line with the check of release 1.8, since the case waits for the port's
name, and passed once flow/check_placed.tcl took both headings.

The frozen table's script (eco/frozen_except.py) counted the spare lines of
the change list and never read the base layout. Each of these lists gave the
committed table, and each is now refused:

.. list-table::
   :header-rows: 1

   * - Change list
     - Release 1.8
     - Release 1.9
   * - first spare renamed to ``spare_lane0_0_99``
     - committed table
     - ``names no sg13g2_or3_1 of`` the base DEF
   * - summary at 7 gates
     - committed table
     - ``summary gives gates 7 against 160``
   * - a line ``garbled line here``
     - committed table
     - ``unknown line``
   * - first spare line cut to its name
     - committed table
     - ``7 fields expected``
   * - first ``register`` misspelt
     - committed table
     - ``unknown line``

The script now reads the components of the base DEF and refuses a spare or
dead gate that the layout does not hold with that cell type, a register that
it does not hold, an unknown or short line and a summary whose counts differ
from the list. On the ECO's own list it writes the committed table, so
``make eco-frozen-compare`` passes.

Lists of cases
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Cases
     - Time (s)
     - Result
   * - ``make check-cases``
     - every case that takes seconds, on the 137 MHz files
     - 132.7
     - rc 0
   * - ``make check-cases-150``
     - the grade's cases above
     - 27.6
     - rc 0
   * - ``make check-cases-long``
     - the proof cases of mutants 2, 11, 13 and 28 and the two cases of the equivalence with earlier releases
     - 915, beside CI and the other lists
     - rc 0
   * - ``make handoff-sdc-case``
     - the hand-off constraints case, on the hand-off folder of the clean run
     - 0.7
     - rc 0
   * - ``make ci``
     - the cases that need no routed file (CI rehearsal of commit edee00d, fresh clone, empty HOME)
     - 649
     - ``ci: 24 passed, 0 failed``

``make check-cases-long`` ran the cases in turn. Their proofs took these
times, from the proof logs:

.. list-table::
   :header-rows: 1

   * - Case
     - Proof time (s)
     - Proof status
   * - ``mutant-proof-case``
     - 120
     - FAIL (abc pdr)
   * - ``mutant-proof-case-11``
     - 484
     - induction failed, then ERROR
   * - ``mutant-proof-case-13``
     - 134
     - induction failed, then ERROR
   * - ``mutant-proof-case-28``
     - 26
     - induction failed, UNKNOWN
   * - ``rtl-equivalence-case``
     - 2
     - FAIL
   * - ``rtl-equivalence-case-1-3``
     - 3
     - FAIL

The cases of mutants 11, 13 and 28 are refused by the induction step, with
the base case passing to its depth, as their targets expect. They show that
the proof cannot be closed on the bad input, not a trace from reset. In the
cases of 11 and 13 the proof tool then stops with an error, because the
solver's pipe breaks while the induction trace is written as a witness file
after the trace has been written in the other formats, so the proof's own
status is ERROR. The targets wait for the induction failure and do not look
at the final status.

Cases of release 1.11
---------------------

Release 1.11 adds ``write-loop-case`` (in ``make ci`` and ``make
check-cases``). The partition RTL copied with one more register on the
posterior write drive and on the column release decodes test converge bit
exact (BENCH PASS) and fails on the write-back assertion in ``layer_ctrl``,
first at 1,340 ns::

   ERROR: .../build/checks/write_loop_case/rtl/layer_ctrl.sv:308: [ProcAssertFail] immediate assertion failed

``flat-budget-case`` runs on the routed levels' extraction
(``flat-budget-case-routed``), since its first step, the committed budgets
on placement estimates, failed on the placed top of release 1.11
(runs/make_signoff_clean_1_11.rst). On the routed files the committed budgets
pass with +0.334 ns and the tightened llr budget fails with 200 pins over a
side. The proof cases of the mutant proofs refuse their wrong changes on the
new RTL (formal/, each README's Runs section); ``mutant-proof-case-91``,
``rtl-equivalence-case`` and ``rtl-equivalence-case-1-3`` run at commit
d5c870a and are in no target list.
