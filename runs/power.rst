Power breakdown
===============

``make power-breakdown`` runs checks/power_breakdown.py on the whole sign-off
runs of both levels. It reads each run's ``report.json`` and
``power/instances.tsv``, its activity (``activity/activity.tcl``) and the
final netlist (``layout/final.v``), and sorts every instance into one group.
The clock tree is traced from the clock ports through buffers, inverters and
clock gates. Register power is split into the clock pins, estimated from the
Liberty clock-pin energy at a slew of 0.1 ns times each pin's clock rate, and
the rest (data pins, internal nodes and outputs). Logic goes to the unit whose
instance prefix it carries, or to the unit that it drives for unnamed repair
buffers. A placed partition counts at its own run's power, as the top's power
check counts it. The script fails if the groups do not add up to the run's
``power_mw`` (``make power-breakdown-case`` drops one SRAM's row and is
refused).

Release 1.1
-----------

Clean-checkout sign-off runs of commit de95f8b (runs/make_signoff_clean.rst):
partition 36.520 mW on ``test=converge`` (112,986 ns), top 161.641 mW on
``test=workload`` (244,952 ns), func mode, typical corner.

.. list-table:: Partition, 36.520 mW
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Clock buffers and inverters
     - 1,349
     - 6.850
   * - Clock gates
     - 900
     - 2.284
   * - Lane registers, clock pins
     - 3,768
     - 1.910
   * - Lane registers, data and outputs
     - 3,768
     - 6.760
   * - Other registers (shifters, control, loader, unloader, glue), clock pins
     - 1,268
     - 2.498
   * - Other registers, data and outputs
     - 1,268
     - 2.531
   * - SRAM ``u_post0``, ``u_post1``, ``u_check``
     - 3
     - 3.779, 3.778, 1.910
   * - Lane logic
     - 8,735
     - 3.062
   * - Other logic (shifters 0.352, SRAM wrappers 0.206, row-state control
       0.119, write control 0.097, layer control 0.091, loader 0.075,
       unloader 0.031, glue 0.015, stop check 0.006)
     - 4,497
     - 0.992
   * - Spare and tie cells
     - 2,880
     - 0.165
   * - Leakage (inside the groups)
     -
     - 0.007

The decoder clock gate is open on 96.6% of cycles, so the converge run keeps
the decoder busy. Behind it the lanes' 756 bank gates, each with 4 or 5
registers, are open on 6.0% of cycles weighted by registers (3.0 to 21.6%).
The loader's gates are open 1.7%, the unloader's 11.9%, layer and write
control 28 and 27%, row-state control 21%. 933 of the 5,063 register clock pins are clocked
on every cycle of the decoder or core clock.

The lane registers lose most of their power with their clocks stopped. The Q
buffer's 1,512 registers take 3.38 mW while each entry's gate opens on 3% of
cycles, because all 21 entries of a lane share one data input, which toggles
0.36 times a cycle. ``prefetch`` (480 registers, 0.66 mW) and ``snapshot``
(480, 0.70 mW) follow the same pattern with their gates open 3 and 4%.

The SRAMs' share follows the power analysis, which weighs each Liberty state
by the enables' high times taken apart from each other. The posterior SRAMs'
read and write enables are high on 66 and 67% of cycles, the row-state
SRAM's on 42 and 50%. Every access is used: the row-state SRAM is already
left unread in the first iteration, whose row states are cleared. The
analysis weighs a read by the enable's high time twice (``A_MEN`` and
``A_REN`` are one signal), so the sign-off counts about half of the SRAMs'
clock energy that the enables' high times give (3.8 against 1.9 mW for
``u_check``).

.. list-table:: Top, 161.641 mW
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Four partitions at their own run's power
     - 4
     - 146.080
   * - Clock buffers and inverters
     - 909
     - 4.396
   * - Clock gates
     - 211
     - 0.528
   * - Registers, clock pins
     - 2,117
     - 3.634
   * - Registers, data and outputs
     - 2,117
     - 3.559
   * - Deinterleaver SRAMs
     - 2
     - 1.488
   * - Logic (fe_rx 1.519, deinterleaver 0.184, LLR FIFO 0.109, APB
       crossings 0.041, glue 0.039, collector 0.019, dealer 0.011, APB 0.003)
     - 9,835
     - 1.925
   * - Spare and tie cells
     - 797
     - 0.032

The top's own logic takes 15.561 mW. In the workload run each partition's
LLR input is valid 5.4% of the time and its result output 0.5%; the decoder
clock gate lies inside the partition and is seen in the partition's run.
The front end's gates are open 73% of cycles, the deinterleaver's 47%, the
others' under 6%.

Release 1.2
-----------

The measures of the power recovery (section Plan of release 1.2) on the
clean-checkout sign-off runs of release 1.2 (runs/make_signoff_clean.rst):
partition 30.532 mW on ``test=converge``, top 136.358 mW on ``test=workload``,
the same runs, mode and corner as for 1.1. Both goals are met (31.0 and
138.0 mW).

.. list-table:: Partition, 1.1 against 1.2
   :header-rows: 1

   * - Group
     - 1.1 cells
     - 1.1 mW
     - 1.2 cells
     - 1.2 mW
   * - Clock buffers and inverters
     - 1,349
     - 6.850
     - 1,486
     - 4.812
   * - Clock gates
     - 900
     - 2.284
     - 737
     - 1.422
   * - Lane registers, clock pins
     - 3,768
     - 1.911
     - 3,768
     - 1.911
   * - Lane registers, data and outputs
     - 3,768
     - 6.760
     - 3,768
     - 3.551
   * - Other registers, clock pins
     - 1,268
     - 2.498
     - 1,268
     - 2.501
   * - Other registers, data and outputs
     - 1,268
     - 2.531
     - 1,268
     - 2.568
   * - SRAMs
     - 3
     - 9.468
     - 3
     - 9.468
   * - Lane logic (the isolation gates included)
     - 8,735
     - 3.062
     - 11,409
     - 3.092
   * - Other logic
     - 4,497
     - 0.993
     - 4,810
     - 1.044
   * - Spare and tie cells
     - 2,880
     - 0.165
     - 2,866
     - 0.163
   * - Total
     -
     - 36.520
     -
     - 30.532

The Q buffer's registers fall from 3.38 to 0.92 mW, ``prefetch`` from 0.66 to
0.32 and ``snapshot`` from 0.70 to 0.30 mW: their data inputs now toggle 0.06,
0.08 and 0.06 times a cycle in place of 0.36, 0.21 and 0.21. The 713
synthesis gates of up to eight registers and the 24 bank gates replace 900
gates of four or five. The bank gates are open on 64% (``u_update_gate``),
42% (``u_prefetch_gate``) and 10% (``u_snap_gate``) of cycles, so the lane
gates behind them are clocked on those cycles only. The clock tree has more
buffers, all of drive 1 to 4, and takes 2.04 mW less. The SRAMs are
untouched.

.. list-table:: Top's own logic, 1.1 against 1.2
   :header-rows: 1

   * - Group
     - 1.1 mW
     - 1.2 mW
   * - Four partitions at their own run's power
     - 146.080
     - 122.129
   * - Clock buffers and inverters
     - 4.396 (909 cells)
     - 3.258 (579 cells)
   * - Clock gates
     - 0.528 (211)
     - 0.329 (132)
   * - Registers, clock pins and the rest
     - 7.193
     - 7.160
   * - Deinterleaver SRAMs
     - 1.488
     - 1.488
   * - Logic
     - 1.925
     - 1.962
   * - Spare and tie cells
     - 0.032
     - 0.032
   * - Total
     - 161.641
     - 136.358

The top's RTL is that of 1.1. Its own logic falls from 15.56 to 14.23 mW by
the synthesis setting and the tree alone.

1.1 against 1.2
---------------

Both from their clean-checkout ``make signoff`` runs (runs/make_signoff_clean.rst
for 1.1, runs/make_signoff_clean_1_2.rst for 1.2). The measures' own savings,
as measured step by step in trial runs, are in section Plan of release 1.2,
Measures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - Power, base (mW)
     - 36.52
     - 30.53
     - 161.64
     - 136.36
   * - Power, ECO'd (mW)
     - 36.18
     - 30.26
     - 160.28
     - 135.26
   * - Clock buffers and gates (mW)
     - 9.13
     - 6.23
     - 4.92
     - 3.59
   * - Lane gates open, register-weighted
     - 6.0%
     - 6.0%, behind bank gates open 64, 42 and 10%
     -
     -
   * - Cells at synthesis
     - 17,269
     - 20,398
     - 10,656
     - 10,586
   * - Cell area (um2)
     - 504,470
     - 524,367
     - 249,661
     - 244,387
   * - Partition utilization, placed and routed
     - 58.7%, 59.7%
     - 59.8%, 61.2%
     -
     -
   * - Setup, func slow, base and ECO'd (ns)
     - 0.888, 0.846
     - 0.618, 0.611
     - 0.623, 0.623
     - 0.495, 0.495
   * - Hold, func fast, base and ECO'd (ns)
     - 0.020, 0.021
     - 0.059, 0.059
     - 0.096, 0.096
     - 0.079, 0.079
   * - Hold, shift fast, base (ns)
     - 0.083
     - 0.078
     - 0.063
     - 0.017
   * - IR sum, VDD and VSS, base
     - 0.287%, 0.225%
     - 0.298%, 0.188%
     -
     -
   * - Loop into the changed snapshot bits, flow's extraction, base and ECO'd (ns)
     - 2.060, 1.130
     - 2.724, 1.629
     -
     -

The power fell by 16.4% at the partition and 15.6% at the top. The worst
setup slack fell by about 0.27 ns at the partition and 0.13 ns at the top,
through the deeper clock trees; the partition's hold margin grew and the
top's shift-mode hold margin at the fast corner fell to 0.017 ns. The IR sum
on VDD rose by 0.011 points although the power fell: the partition's drop is
0.062% against 0.065% and the top's 0.236% against 0.222%, whose worst point
is now a leaf buffer of the deinterleaver's clock tree
(``clkbuf_leaf_4_u_deint__0``); the cause was not studied further.

Supply estimate
---------------

The power goals are judged on the sign-off figure. For an integrator's
supply budget, ``make power-estimate`` gives an estimate in which each SRAM's
enable states are counted as they occur. It runs checks/power_breakdown.py
with ``--estimate`` on the base and ECO'd sign-off runs of both levels
(``POWER_PARTITION_RUN``, ``POWER_TOP_RUN``, ``POWER_PARTITION_ECO_RUN`` and
``POWER_TOP_ECO_RUN``, by default the folders that ``make signoff`` and
``make signoff-eco`` write) and writes its tables to
``build/checks/power_estimate``.

The states are counted first (``make sram-states``, into
``build/checks/sram_states``). Each level's workload run is repeated on the
RTL with a monitor (checks/sram_states) bound to every SRAM macro. At each
rising edge of each SRAM clock pin the monitor counts the state of the pins
that the pin's internal power conditions name, which are ``MEN``, ``WEN`` and
``REN`` of the same port or of its BIST port. The runs are those of the
sign-off's activity, with seed 1 and ``period_ns=7.299``:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench run
     - RTL
   * - Partition
     - ``test=converge``
     - rtl/
   * - Top
     - ``test=workload``
     - rtl/
   * - Partition, ECO'd
     - ``test=converge``, the offset cases
     - the patched copy of the ECO
   * - Top, ECO'd
     - ``test=workload``, the offset cases
     - the patched copy of the ECO

The RTL is cycle-equal to the layout netlist, as the equivalence checks of
both levels prove, so the counts stand for the netlist. The bench runs in
Verilator, in which the sign-off's activity run was made, so that it draws
the same stimulus. The project's simulator does not repeat that run. Its
partition run ended at 113,029.664 ns against the activity's 112,985.870 ns,
with two edges of unknown enables after power-up.

For every SRAM instance the script reads the Liberty view that the run's power
analysis read (the list in ``power/power.tcl``), the run's activity and the
pin-to-net connection of ``layout/final.v``. Every internal power table of
the SRAM views is scalar, so a pin's internal power is the mean of its rise
and fall energy, weighted by the probability of the group's ``when``
condition, times the pin's toggle rate. The script computes each SRAM three
ways:

* Sign-off, with every pin of a condition taken as independent, as the
  analysis weighs the states. This must reproduce the instance's
  ``internal_w`` in ``power/instances.tsv`` within 0.1%, or the script fails,
  because the method would then not be the analysis' own. On the 1.2 runs
  every SRAM agrees within 0.00002%.
* Shared-net, with the pins on one net taken as one signal and tied pins at
  their constant. Distinct nets are still taken as independent.
* Counted, in which a clock pin takes the rise and fall energy of the state
  latched at each of its counted edges, summed and divided by the run's
  length (``workload_ns``). The other pins keep their shared-net power.

The counted figure is the estimate, and its difference from the sign-off
figure is added to the run's ``power_mw``. Switching and leakage stay as the
run gives them. At the top, each placed partition counts at its own run's
estimate.

The counts must come from the activity's own run. The script fails where
the monitors end more than 0.5% away from ``workload_ns``, or where a clock
pin's counted edges differ by more than 0.5% from half its toggle rate in
the activity times the run's length. On the 1.2 runs the ends are equal and
the edges agree within half an edge (15,480 against 15,479.5 at the
partition, 25,605 against 25,605.0 at each deinterleaver SRAM).

Where a clock is not gated and every condition of its pin rests on one net,
the counted and shared-net figures must agree. An enable's share of edges
and its share of time then differ only by the part cycles before the first
edge and after the last, and the activity is printed to six figures. The
tolerance is two edges of the costliest state that the run counts plus
0.001% of the figure, which is 0.0005 to 0.0007 mW a port. The 1.2 runs
agree within 0.00004 mW. The script also fails on an SRAM or clock pin
missing from the counts, a counted SRAM that the level does not have, an
edge in an unknown state or in a state that no condition of the view
describes, a condition that it cannot parse, a pin without activity, a table
that is not scalar, a tied pin whose activity disagrees with its constant,
and pins of one net with different activities.

``make power-estimate-case`` is refused on each of these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Refusal
   * - Activity without ``u_check.u_mem.B_WEN``
     - no activity on the pin
   * - SRAM view without the write state of port B
     - ``u_check.u_mem`` reproduced as 0.761 against 1.907 mW
   * - Counts without ``u_check``
     - no counted states for ``u_check.u_mem.A_CLK``
   * - Counts without the idle edges of ``u_check.u_mem.A_CLK``
     - 6,540 counted edges against 15,479.5
   * - Counts with two unknown edges at ``u_post0.u_mem.B_CLK``
     - unknown state on 2 edges
   * - Counts with three idle edges of ``u_post0.u_mem.A_CLK`` moved to reads
     - 2.3549 against 2.3542 mW shared-net, tolerance 0.0005 mW

In the partition each port's memory enable shares its net with the read or
the write enable, and the other enable is tied low (``A_MEN`` with ``A_REN``,
``B_MEN`` with ``B_WEN``). The SRAM clocks are not gated, so the counted and
shared-net figures agree. The access is weighed by the enable's high time
rather than its square, and the SRAMs take 5.56 mW more than the sign-off
figure.

The deinterleaver SRAMs at the top have three separate nets, because
``A_WEN`` and ``A_REN`` are ``A_MEN`` gated by the bank's write select, and
their clock is gated. It runs on 76.3% of core cycles (25,605 of 33,558
edges). Of its edges, 45.0% latch a write, 11.2% a read and 43.8% no access,
so a write comes on 34.3% of core cycles, the high time of ``A_WEN``. The
sign-off weighs the clock pin's write state at 13.5% and its read state at
2.4% of the pin's own cycles (the three enables' high times 42.9%, 34.3% and
8.6% taken apart), which gives the clock pin 0.599 mW. Counted, the clock
pin takes 1.879 mW, and each bank 2.023 mW in place of 0.743 mW.

The 1.2 figures are from the clean-checkout sign-off runs of release 1.2
(runs/make_signoff_clean_1_2.rst), the folders ``ldpc_dec``, ``bukoba_rx``,
``ldpc_dec_eco`` and ``bukoba_rx_eco``, with
``make power-estimate SIGNOFF_OUT=FOLDER`` on the folder that holds them.
The ECO'd runs resolve through ``ECO_OUT``, which is ``SIGNOFF_OUT``. The
target took under two minutes with ``CHECK_THREADS=2``, the four builds of
the benches included.

.. list-table:: SRAM internal power, 1.2 (mW)
   :header-rows: 1

   * - Instance
     - Base, sign-off
     - Base, shared-net
     - Base, counted
     - ECO'd, sign-off
     - ECO'd, shared-net
     - ECO'd, counted
   * - ``u_check.u_mem``
     - 1.907
     - 3.895
     - 3.895
     - 1.831
     - 3.808
     - 3.808
   * - ``u_post0.u_mem``
     - 3.775
     - 5.562
     - 5.562
     - 3.752
     - 5.544
     - 5.544
   * - ``u_post1.u_mem``
     - 3.774
     - 5.560
     - 5.560
     - 3.751
     - 5.543
     - 5.543
   * - ``u_deint.u_bank0.u_mem`` (top)
     - 0.743
     - 0.743
     - 2.023
     - 0.743
     - 0.743
     - 2.023
   * - ``u_deint.u_bank1.u_mem`` (top)
     - 0.743
     - 0.743
     - 2.023
     - 0.743
     - 0.743
     - 2.023

.. list-table:: Supply estimate
   :header-rows: 1

   * - Level
     - 1.1 sign-off (mW)
     - 1.1 estimate (mW)
     - 1.2 sign-off (mW)
     - 1.2 estimate (mW)
     - Difference (mW)
   * - Partition
     - 36.520
     - 42.081
     - 30.532
     - 36.093
     - +5.561
   * - Top
     - 161.641
     - 186.444
     - 136.358
     - 161.161
     - +24.803
   * - Partition, ECO'd
     - 36.180
     - 41.741
     - 30.258
     - 35.820
     - +5.562
   * - Top, ECO'd
     - 160.281
     - 185.087
     - 135.261
     - 160.067
     - +24.806

The top's difference is four times the partition's and 2.560 mW for the two
deinterleaver SRAMs. The differences of 1.1 equal those of 1.2 to the
microwatt, because the power measures of 1.2 change no SRAM access.

Release 1.4 (clean clone of commit fb6a0f2, ``make power-estimate`` after its
``make signoff``) gives 30.143 and 35.704 mW in the partition, 134.607 and
159.410 mW at the top, 29.854 and 35.416 mW in the ECO'd partition and 133.451
and 158.258 mW at the ECO'd top, with the same differences (+5.561, +24.803,
+5.562 and +24.806 mW), since the area recovery changes no SRAM access either.

Release 1.5 (clean clone of commit 948125b, ``make power-estimate`` after its
``make signoff``) gives 30.118 and 35.679 mW in the partition, 134.701 and
159.504 mW at the top, 29.828 and 35.389 mW in the ECO'd partition and 133.540
and 158.346 mW at the ECO'd top, again with the same differences (+5.561,
+24.803, +5.562 and +24.806 mW). The top's own clock trees take 0.19 mW more
than in 1.4 (runs/distribution_networks.rst).

The 1.1 runs were rebuilt for this estimate in a clone of release 1.1
(commit 7494372): its four layouts by the steps of ``make signoff`` and
``signoff-eco``, then ``--only power,lvs`` for each partition (the top counts
a partition's power only from a run that has judged its GDS) and ``--only
power`` for each top. The power figures repeat those of the 1.1 record
exactly (36.520, 161.641, 36.180 and 160.281 mW), and the ECO repeats its
change list (230 spares, 447 nets rerouted). The estimate ran there with
this release's Makefile, checks/power_breakdown.py and checks/sram_states
(with formal/equivalence.mk, which the Makefile includes), so that the counts come from the 1.1 RTL, benches and cases; their ends and
edges agree with the 1.1 activity as they do on 1.2::

   make -f PATH/Makefile power-estimate SIGNOFF_OUT=FOLDER POWER_BREAKDOWN="python3 PATH/checks/power_breakdown.py --liberty \$(STDCELL_TYP_LIB)"

Plan of release 1.2
-------------------

The power recovery of release 1.2 was planned as follows, with the figures of
the trial runs that chose its measures, before its RTL and layout changes
were taken (design review, rows 41 to 49). The design as built is described
in the plan, section Power recovery, and the release's measured figures are
in the sections above.

Release 1.1 took 36.52 mW in the partition on its sign-off power run (the
bench's ``test=converge``, func mode, typical corner) and 161.64 mW in the
top with its four partitions (``test=workload``). The goals are 31.0 and
138.0 mW at the same period, outline, pins, SRAM places, port budgets, clock
plan and spare plan, with nothing changed at any port in any cycle. The top
counts each partition at its own run's power, so the top's goal is met when
four times the partition's power and the top's own logic (15.56 mW in 1.1)
stay within 138.0 mW. At a partition of 31.0 mW the top's own logic has
14.0 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``checks/power_breakdown.py`` reads a sign-off run's power figures, its
instance table, its activity and its layout netlist, and splits the power
into the clock tree, register clock pins, the rest of the registers,
combinational logic by unit, SRAMs by port, spare and tie cells and
leakage. It also gives the share of cycles in which each clock gate is open.
For release 1.1 (section Release 1.1) the partition splits into these groups.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - What the activity shows
   * - Clock buffers and inverters
     - 6.85
     - 1,349 buffers; the open part of the tree ends in 257 leaf buffers of
       drive 8 and 16 at an aimed slew of 84 ps
   * - Clock gates
     - 2.28
     - 900 gates, each with 4 or 5 registers, each clocked on every cycle
       of the decoder clock (open 96.6%)
   * - Lane registers other than clock pins
     - 6.76
     - the Q buffer's 1,512 registers take 3.38 mW with their clocks open
       3% of cycles, because their common data input toggles 0.36 times a
       cycle; ``prefetch`` (480, 0.66 mW) and ``snapshot`` (480, 0.70 mW)
       likewise, at 3 and 4% open
   * - SRAMs
     - 9.47
     - reads and writes on 66% of cycles in each posterior SRAM, 42 and 50%
       in the row-state SRAM
   * - Combinational logic
     - 4.05
     - 3.06 mW in the lanes
   * - Register clock pins
     - 4.41
     - 536 pipeline registers behind the decoder gate are clocked on 97% of
       cycles

No SRAM access is dropped. The row-state SRAM is already left unread in the
first iteration, but for the prefetch of layer 0 for the second iteration.
The writes after every layer of the last iteration, and that iteration's
prefetch, are never read, since the stop flushes the decoder and the next
codeword clears its row states. In the ``converge`` case nearly every
codeword stops by convergence, which is known only at the end of its last
iteration, so holding these accesses low would save little there. It would
also change what the SRAM holds, and the proof against 1.1 below compares
register states.

Measures
~~~~~~~~

Each measure acts on one line of the table. None changes a register's value
in any cycle, so the registers of 1.2 pair one to one with those of 1.1. The
figures are those of trial runs that took the layout flow and the sign-off's
power, slack and clocks checks after each step, on the partition alone, with
the outline sized by each netlist as in 1.1 (up to 248 rows). The outline is
then held at the 240 rows of 1.1 (plan, section Partition), where the last step
gives 30.53 mW and a clock latency of 2.08 ns.

.. list-table::
   :header-rows: 1

   * - Measure
     - Acts on
     - Partition after it
     - Risk
   * - None (release 1.1)
     -
     - 36.52 mW
     -
   * - Clock gates of up to eight registers, set in synthesis (eight is the
       cells' fanout limit)
     - clock gates, clock buffers
     - 35.20 mW (900 to 713 gates, and fewer sinks for the tree)
     - 8 clock pins on a gate's output, about 0.11 ns of slew at the
       typical corner against 0.150
   * - Q-buffer write data held low outside its group of three entries
       (``cn_lane``, seven ``operand_gate`` instances of 9 bits a lane) and
       prefetch data held low outside the row group being loaded
       (``ldpc_dec``, three ``operand_gate`` instances of 32 bits shared by
       the lanes)
     - Q buffer, ``prefetch``
     - 32.60 mW
     - 504 and 96 AND gates on register-to-register paths with a cycle to
       spare
   * - Closing row state held low outside a layer's last block
       (``cn_lane``, ``operand_gate`` on ``closing``, enabled by the new
       ``snap_block`` of ``layer_ctrl``), and a clock tree of buffers of
       drive 1 to 4 only (``CTS_BUF_LIST``)
     - ``snapshot``, clock buffers
     - 30.91 mW (the tree alone 1.0 mW)
     - one AND gate on the path from ``running`` into ``snapshot``, which
       the offset change also lengthens; a clock latency of about 1.9 in
       place of 1.43 ns at the slow corner
   * - Bank clock gates in each lane: ``u_update_gate`` (Q buffer,
       ``running``, ``parity``, enabled by ``update_valid``),
       ``u_snap_gate`` (``snapshot``, by ``snap_valid``) and
       ``u_prefetch_gate`` (``prefetch``, by any ``check_load``), each also
       open in reset, in front of the registers' own gates
     - clock gates
     - 30.61 mW
     - 24 gates and a third level of gating under the decoder gate; the
       registers' own enables stay, so nothing loads in another cycle; the
       clock latency grows to about 2.05 ns

``operand_gate`` is an AND of a bus with an enable. Synthesis keeps each
instance as a module of its own, because an isolation term that the
register's own enable implies would otherwise be taken out again as a
don't-care (the first trial lost the ``closing`` gate so). The enables are
supersets of the registers' load enables: a group of three entries for the Q
buffer, any word of a row group for ``prefetch``, and the whole last block of
a layer for ``snapshot``. On a cycle in which a register loads, its gate is
therefore open and it loads the same value as in 1.1; on every other cycle
its input is not sampled. The new gates' own power is in the figures above.

The same synthesis setting and tree take the top's own logic from 15.56 to
13.99 mW in the trial, against the partition at 30.61 mW, so the top would
take about 136.4 mW. The top's RTL does not change. Without the bank gates
the partition's tree is shallower than the top's by about 0.3 ns and the
cross-level skew check fails at the slow corner, so they are needed for the
clock plan as well as for power. The top's worst setup path, from the scan
inputs of the clk_fe and clk_apb chains, has about 0.5 ns of slack, which a
deeper top tree would take away.

Measures that were tried and dropped: splitting ``running`` by row group
gave no saving (32.61 against 32.60 mW), because each group's input then
toggles on every change of the update group; a tree without non-default
rules gave none either (32.61); a tree of buffers of drive 1 and 2 only gave
30.53 against 30.91 mW, but a clock latency of 2.24 ns, a skew of 0.44 ns
and a clock slew of 94 ps, too much for the top's tree to follow.

Checks
~~~~~~

The locked benches run unchanged at both levels, with the cycle figures of 1.1
(decode interval 2,747, 680 cycles a codeword). ``make rtl-equivalence``
proves the 1.2 RTL equal to the 1.1 RTL at each level with the SRAMs modelled
(formal/rtl_release). That proof is the only check that sees the reset term of
each bank gate's enable: without it a reset in mid-decode leaves old values in
``running``, ``parity`` and the Q buffer, which no port shows, since every
codeword starts by writing them. Scan sees no new register, and every gate
keeps its test enable on ``scan_en``. The spare plan, counts and places, is
unchanged, and the offset change is taken again on the new base with the same
scripts.

The partition's deeper tree moves the mean clock arrival at its registers by
about half a nanosecond. The top is therefore built again on the new
partition views: its tree balances its own registers against the views'
insertion delay, and its sign-off, flat timing in both modes at both
corners, the clock skew check across the levels at both corners and the
hand-off views are all run again. The integration notes give the new
insertion delays.
