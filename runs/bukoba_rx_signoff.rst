bukoba_rx sign-off runs
=======================

The routed top (run record bukoba_rx routed) was given to the whole sign-off
run with the synthesized netlist, 6_final.def and 6_final.gds of the flow
as its files. The partitions are black boxes with their routed abstract,
timing models and GDS. The IR check feeds each TopMetal2 strap at both ends,
5 um inside the core edge (x = 15.0 and 3002.0 um), as a row of supply pads
along the west and east die edges would: 36 VDD straps at y = 53.78 +
60k um and 36 VSS straps at y = 23.78 + 60k um, 72 points a net. Each run
took about 13 minutes on eight jobs, most of it in DRC and the mutant draw.
The runs are named here by their output folders in build/signoff.

bukoba_rx.full
--------------

The first run, on the first layout (commit 37feb73), ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": mac_status[5], mac_status[6], mac_status[7]
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  crossings    8 of 9 items passed
           fail reset/rst_core_n: rst_core_n reaches u_dec0.rst_core_n, which is no flip-flop, rst_core_n reaches u_dec1.rst_core_n, which is no flip-flop, rst_core_n reaches u_dec2.rst_core_n, which is no flip-flop and 261 more
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fe_start
   FAIL  exceptions   1 of 3 items passed
           fail reasons: 3 of 22 exceptions have no reason (...): set_false_path at constraints/bukoba_rx.shift.sdc:84, ...:86, ...:88
           fail paths: 7 of 31 exceptions match no path in any mode: set_max_delay at constraints/bukoba_rx.shift.sdc:75, ...
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=basic: fails from seed2: %Error: layer_ctrl.sv:294: Assertion failed in bukoba_rx_tb.dut.u_u_dec2.u_layer: 'assert' failed.
   FAIL  levels       0 of 1 items passed
           fail ldpc_dec: build/signoff/ldpc_dec.full2/report.json says FAIL
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL bukoba_rx (not signed off): 24 passed; failed: gatesim, structure, crossings, electrical, exceptions, levels, record

Causes and fixes:

- structure: the MAC status word keeps bits 7:5 at zero and APB ignores the
  two low address bits, both as the interface specification states. Both
  are now listed under ``[[allow]]`` with that reason.
- crossings: synthesis built the reset bypass of ``u_rst_core``
  (``test_mode ? ~rst_core_n : stage2``) into a NAND, an OAI and an AOI,
  merged with the inversion for the partitions' reset pins. With
  ``test_mode`` held low the raw reset is masked only logically, so the
  check saw it reach 264 pins of the core domain. The bypass is now a kit
  mux (commit d51f0fe), whose select case analysis cuts.
- electrical: setup repair in placement had taken the input buffer off
  ``fe_start``. The top's flow now puts a buffer back before the clock tree
  and keeps port buffers through the later repairs (commit f42b4c9).
- exceptions: the shift-mode constraints were being edited in the working
  tree during the run, and the committed file of commit 6e19b82 passes.
- gatesim: the top's gate-level runs simulate the partitions as RTL from a
  random start state. The loop-bound assertion of ``layer_ctrl`` fired at the
  first clock edge from seed 2, before any reset. It is now enabled only
  after a reset (commit f2e2876).
- levels and record follow from the partition's run and from the missing
  row in runs/signoff.csv.

A shift-mode entry for the reset crossings, as the tool notes suggest for a
reset bypass, matches nothing here, because the crossing check searches only
the functional mode (``mode shift only shifts scan chains``), and an entry
that matches nothing fails. The reset entry is therefore functional only.

bukoba_rx.full2
---------------

The second run, on the second layout (commit f42b4c9), passed structure,
electrical and exceptions, and failed on the reset crossing and the
gate-level assertion as before, which the RTL fixes above followed. Its
levels check found the partition's RTL changed since that partition's run.

bukoba_rx.full3 and bukoba_rx.full4
-----------------------------------

Both were stopped. The third run was stopped in its first minute, because
the top's build folder was rebuilt under it when the partition's views
changed. The fourth, on the third layout (commit d51f0fe), passed every
check up to DRC, crossings and gate-level runs included, but no partition
run had yet signed off the partition's new GDS:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 247 s
           error inside/ldpc_dec: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

DRC then checked the four partitions flat inside the top, and its extra
rules were still running after 30 minutes, against under 13 for the whole
deck with the partitions as black boxes. The run was stopped there, because
flat timing had meanwhile found the core reset over its budget on that
layout (run record bukoba_rx flat timing), and the fourth layout followed.

bukoba_rx.full5
---------------

The fifth run, on the fourth layout (commit b18cc95), with the partition's
own run on its new GDS in build/signoff/ldpc_dec (SIGNOFF OPEN, its mutant
draw listed as pending), passed every check but the record:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 36 s
   PASS  gatesim      24 of 24 items passed, 195 s
   PASS  lvs          11 of 11 items passed, 234 s
   PASS  drc          3 of 3 items passed, 768 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ldpc_dec: build/signoff/ldpc_dec/report.json says OPEN [open: listed at the block's level]
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bukoba_rx (not signed off): 29 passed; failed: record; open: levels; not applicable: frozen, rebuilt, faults

Its mutant draw passed with five survivors noted, one of them new with the
kit mux (``rtl/rst_sync.sv:19: u_rst_core.reset_pin stuck at 0``, the
test-mode reset path, which functional runs never select).

bukoba_rx.full6
---------------

The same layout was run again with ``--record``, which wrote the top's rows
of runs/signoff.csv. Its figures equal those of bukoba_rx.full5:

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 0 s
           fail ldpc_dec: build/signoff/ldpc_dec/report.json says OPEN [open: listed at the block's level]
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bukoba_rx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The top is open only through the partition, whose mutant draw stands in
the pending list. Nothing is listed there for the top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full
     - full2
     - full5
   * - Setup slack, func, slow (ns)
     - 0.658
     - 0.664
     - 0.712
   * - Setup slack, shift, slow (ns)
     - 0.285
     - 0.229
     - 0.031
   * - Hold slack, fast, worst mode (ns)
     - 0.060
     - 0.067
     - 0.083
   * - Clock latency, slow (ns)
     - 2.077
     - 2.096
     - 2.236
   * - Clock skew (ns)
     - 0.141
     - 0.120
     - 0.137
   * - Port register skew from the mean (ns)
     - 0.050
     - 0.047
     - 0.057
   * - Clock pin slew, typical (ps, limit 150)
     - 93.5
     - 62.6
     - 54.9
   * - Static IR drop, worst rail (%, limit 1.5)
     - 0.212
     - 0.211
     - 0.226
   * - Power, partitions included (mW)
     - 159.3
     - 159.4
     - 159.9
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Placed cells of the top, without fill
     - 14,389
     - 14,324
     - 14,008
   * - Cell area of the top without SRAMs (um2)
     - 248,740
     - 248,281
     - 246,408
   * - Cycles a codeword, sustained workload (limit 850)
     - 680
     - 680
     - 680

The worst setup slack is in shift mode, from a top scan input with its
4.0 ns test budget into a clk_fe chain under the 7.299 ns crossing bound.
It fell to 0.031 ns on the fourth layout, which leaves little for the next
change there. The partitions are timed by their
models, so no figure here includes a path inside them (see run record
bukoba_rx flat timing).

Not checked
-----------

The runs leave out the density rules of the DRC deck, and DRC and LVS take
the partitions and SRAMs as black boxes checked in their own runs. The
stricter antenna deck for hardened blocks was not run on the merged GDS. The
drop is static, and the partitions' own share is in their run. The crossing
check searches the functional mode only, and the qualified and scan output
entries rest on their reasons. Equivalence holds ``scan_en`` low.
