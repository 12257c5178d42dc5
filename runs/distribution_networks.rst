Distribution networks, release 1.4 against release 1.5
======================================================

Release 1.5 builds the partition's scan enable and registered reset as
inverter trees from their placed loads, groups the tie-offs up to the fanout
limit, and has the clock tree aim at a 0.1 ns register slew (plan, section
Distribution networks). The outline, pins, SRAM places, port budgets, clock
plan and RTL are those of 1.4. The placed utilization falls from 58.68% to
58.12% and the routed one from 60.11% to 59.52%, against the plan's 56%,
which is not reached and stands open in flow/ldpc_dec/open and
flow/ldpc_dec/open_routed and in the README.

The 1.4 figures come from the clean checkout of commit fb6a0f2 (Make signoff
from a clean checkout, release 1.4), the 1.5 figures from the clean checkout
of commit 948125b (Make signoff from a clean checkout, release 1.5). Areas
are those of ``make area-breakdown`` on each build's placed and routed
partition DEF, with the breakdown of commit fe2777f, which puts the network
trees in a group of their own. In 1.4 the same nets were repair buffer
trees, whose cells are given beside it. The ECO adds, removes, moves and
resizes no cell, so the ECO'd partition has the base's areas.

Area by group
-------------

.. list-table:: Used area in um2 (percent of the core of 1,327,705 um2)
   :header-rows: 1

   * - Group
     - 1.4 placed
     - 1.5 placed
     - 1.4 routed
     - 1.5 routed
   * - SRAMs
     - 288,800 (21.75)
     - 288,800 (21.75)
     - 288,800 (21.75)
     - 288,800 (21.75)
   * - Registers
     - 319,902 (24.09)
     - 319,902 (24.09)
     - 319,935 (24.10)
     - 319,917 (24.10)
   * - Clock gates
     - 22,733 (1.71)
     - 22,733 (1.71)
     - 22,733 (1.71)
     - 22,733 (1.71)
   * - Reset, hold and isolation gates in front of D
     - 10,094 (0.76)
     - 10,094 (0.76)
     - 10,068 (0.76)
     - 10,094 (0.76)
   * - Other logic
     - 96,755 (7.29)
     - 96,758 (7.29)
     - 96,615 (7.28)
     - 96,566 (7.27)
   * - ``scan_en`` network
     - 1,004 repair cells, 6,708
     - 831 inverters, 4,779
     - 988 repair cells, 6,592
     - 831 inverters, 4,779
   * - ``rst`` network
     - 90 repair cells, 677
     - 66 inverters, 379
     - 100 repair cells, 717
     - 66 inverters, 379
   * - Other repair and scan port buffers
     - 1,606 cells, 11,018
     - 1,601 cells, 11,006
     - 1,542 cells, 10,725
     - 1,562 cells, 10,749
   * - Logic rebuilt by timing repair
     - 0
     - 0
     - 172 (0.01)
     - 136 (0.01)
   * - Clock tree buffers
     - 0
     - 0
     - 1,356 cells, 15,430 (1.16)
     - 1,378 cells, 14,847 (1.12)
   * - Hold buffers
     - 0
     - 0
     - 453 cells, 3,823 (0.29)
     - 459 cells, 4,033 (0.30)
   * - Spare cells
     - 11,659 (0.88)
     - 11,659 (0.88)
     - 11,659 (0.88)
     - 11,659 (0.88)
   * - Tie cells on SRAM pins
     - 762 cells, 5,530
     - 141 cells, 1,023
     - the same
     - the same
   * - Tie cells on register RESET_B and others
     - 722 cells, 5,240
     - 631 cells, 4,580
     - the same
     - the same
   * - Used
     - 779,116 (58.68)
     - 771,713 (58.12)
     - 798,039 (60.11)
     - 790,295 (59.52)

The partition has 21,853 placed cells against 22,767. The scan enable tree
has 726 ``sg13g2_inv_1``, 91 ``sg13g2_inv_2``, 12 ``sg13g2_inv_4`` and 2
``sg13g2_inv_8`` to 5,801 SCE pins. The reset tree has 32 inverters to the
223 loads that take ``rst`` and 34 to the 228 that take it inverted, and the
register's chain successor stays on its output. The clock tree has 1,175
leaf buffers (1.4: 1,239).

Figures
-------

The whole sign-off runs of both levels (base and ECO'd), ``make
power-estimate``, ``make networks-check``, ``make ir-total``, ``make
clock-skew`` and ``make flat-timing`` of each clean run, and the ECO's own
timing of the loop path. The 1.4 figures of the scan enable and the reset
release come from the same commands as the networks check, run in a scratch
session on the 1.4 build, because the check itself refuses the 1.4 layout,
whose trees the repair built.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 base
     - 1.5 base
     - 1.4 ECO'd
     - 1.5 ECO'd
   * - Partition power, sign-off (mW), goal 31.0
     - 30.143
     - 30.118
     - 29.854
     - 29.828
   * - Partition supply estimate (mW)
     - 35.704
     - 35.679
     - 35.416
     - 35.389
   * - Top power, sign-off (mW), goal 138.0
     - 134.607
     - 134.701
     - 133.451
     - 133.540
   * - Top supply estimate (mW)
     - 159.410
     - 159.504
     - 158.258
     - 158.346
   * - Partition setup, func, slow / fast (ns)
     - +0.772 / +1.602
     - +0.677 / +1.563
     - +0.772 / +1.601
     - +0.678 / +1.560
   * - Partition setup, shift, slow / fast (ns)
     - +16.506 / +17.921
     - +16.490 / +17.921
     - +16.505 / +17.921
     - +16.490 / +17.921
   * - Partition hold, func, slow / fast (ns)
     - +0.257 / +0.067
     - +0.198 / +0.052
     - +0.257 / +0.067
     - +0.198 / +0.053
   * - Partition hold, shift, slow / fast (ns)
     - +0.277 / +0.081
     - +0.239 / +0.075
     - +0.278 / +0.082
     - +0.240 / +0.075
   * - Top setup, func, slow / fast (ns)
     - +0.712 / +3.008
     - +0.213 / +2.746
     - +0.712 / +3.008
     - +0.213 / +2.746
   * - Top hold, func, slow / fast (ns)
     - +0.253 / +0.073
     - +0.180 / +0.068
     - +0.253 / +0.073
     - +0.180 / +0.068
   * - Top hold, shift, slow / fast (ns)
     - +0.111 / +0.023
     - +0.126 / +0.016
     - +0.111 / +0.023
     - +0.126 / +0.016
   * - Flat timing: func setup slow, func hold fast, shift hold fast (ns)
     - +0.689, +0.067, +0.023
     - +0.249, +0.052, +0.016
     - +0.687, +0.067, +0.023
     - +0.249, +0.053, +0.016
   * - Least port budget margin (ns)
     - +0.295
     - +0.520
     - +0.277
     - +0.521
   * - Reset release, setup slow / hold fast (ns)
     - +1.217 / +0.300
     - +1.368 / +0.456
     - not run
     - +1.354 / +0.459
   * - ``scan_en``, pin to slowest load, slow (ns)
     - 6.460
     - 1.881
     - not run
     - 1.884
   * - ``scan_en``, worst slew at a load, slow (ns)
     - 0.980
     - 0.684
     - not run
     - 0.684
   * - ``scan_en``, pin to fastest load, fast (ns)
     - 0.082
     - 0.275
     - not run
     - 0.276
   * - Partition static IR drop, VDD (%)
     - 0.087
     - 0.058
     - 0.087
     - 0.058
   * - IR sum, VDD / VSS (%)
     - 0.305 / 0.193
     - 0.241 / 0.204
     - 0.305 / 0.193
     - 0.240 / 0.203
   * - Clock skew across levels, slow / fast (ns)
     - -0.022 to +0.068 / +0.023 to +0.099
     - -0.057 to -0.036 / -0.007 to +0.003
     - -0.019 to +0.070 / +0.024 to +0.100
     - -0.056 to -0.035 / -0.007 to +0.004
   * - Loop path into the changed snapshot bits, slow (ns)
     - +2.317
     - +2.337
     - +1.676
     - +1.684

The repair's ``scan_en`` tree of 1.4 ran through fifteen levels to its
slowest load (``g_lane[6].u_lane.old_message[5]``), and the port itself drove
29 loads. The planned tree has four levels under two port loads.

Partition power, the supply estimates, the partition's IR drop, the port
budget margin, the reset release and the loop path are as good as in 1.4 or
better. These are worse:

- The partition's setup and hold slacks, by 0.095 ns of setup (an input port
  into the first flop of a scan chain, ``scan_in[2]`` to
  ``check_capture[10]``) and 0.015 ns of hold (the SRAM write data). Neither
  path crosses a network.
- The top's setup at the slow corner, +0.213 against +0.712 ns, and the
  flat func setup, +0.249 against +0.689 ns, on one path: ``scan_in[66]``
  into ``u_llr_fifo.entries[12][9]`` of clk_fe under the crossing's maximum
  delay, whose input delay counts from the mean clk_core arrival at the
  top's registers. The top, synthesized and laid out again on the new
  partition views (10,555 cells against 10,566), built all three of its
  trees later: clk_core reaches its registers at 3.48 ns against 3.00 ns,
  clk_fe at 2.08 against 1.87 ns, and clk_apb at 0.79 against 0.67 ns at the
  slow corner. The top's clock power rose from 3.44 to 3.64 mW, and with it
  the top's power by 0.09 mW. The top's scripts did not change.
- The top's shift hold at the fast corner, +0.016 against +0.023 ns, at
  ``scan_in[64]`` into ``u_fe_rx``, a top path.
- The VSS sum of the IR drop, 0.204% against 0.193%, from the top's own
  drop (0.149% against 0.144%).

Spares
------

The spare mix, the 27 clusters of 32 cells and their 270 ties are those of
1.4. The offset change takes 160 spares for its 160 gates, each of its own
type in its own minimum's cluster, with as many again left there by type.
The ECO held 22,701 nets and moved none (1.4: 23,546, in a partition with
more nets), and the frozen table of 1.4 stands unchanged.

Measures as measured
--------------------

Trial layouts took the 1.4 netlist, floorplan and global placement through
the layout flow from placement repair on, with the flow's own report (5%
OCV, func mode) and the sign-off power of the partition alone.

.. list-table::
   :header-rows: 1

   * - Measure
     - Placed um2
     - Routed um2
     - Setup / hold (ns), power
   * - 1.4 (clean build of fb6a0f2)
     - 779,116
     - 798,039
     - +0.835 / +0.080 (flow); 30.143 mW
   * - Networks built with buffers, ties by value (first trial)
     - 773,887
     - 793,230
     - +0.838 / +0.072 (flow)
   * - The same with inverter trees and a tree on ``snap_reset``
     - 771,467
     - 791,586
     - +0.726 / +0.070 (flow)
   * - The script as committed (inverters, no tree on ``snap_reset``,
       scan data kept off the reset tree, tie reach by kind of load)
     - 771,713
     - 791,329
     - +0.753 / +0.046 (flow); +0.684 / +0.055 and 30.254 mW at sign-off
   * - The same with the clock tree aiming at a 0.1 ns register slew
     - 771,713
     - 790,295
     - +0.732 / +0.068 (flow); +0.677 / +0.052 and 30.118 mW at sign-off

By network, at placement: the scan enable tree saves 1,929 um2 (0.15
points), the reset tree 298 um2 (0.02 points) and the tie groups 5,167 um2
(0.39 points), 7,403 um2 (0.56 points) in all. Routed, the networks' cells
take 7,318 um2 less than in 1.4 and the clock tree 583 um2 less, while hold
buffers and other cells take 157 um2 more. Without the slew aim the trial's
tree had put 112 more leaves into the freed rows (1,505 buffers, 16,008
um2).

Not taken: the forty register bits that follow from other state (section
Registers), at most 2,540 um2.

Plan of the release
-------------------

The distribution networks of release 1.5 were planned as follows, with the
figures of the trial layout that was built with the script as committed,
before their layout changes were taken (design review, rows 64 to 72). The
design as built is described in the plan, section Distribution networks,
and the release's measured figures are in the sections above.

Three networks of the partition reach thousands of pins with one value each:
the scan enable, the registered reset and the tie-offs. Up to release 1.4
the placement repair built them like any other net, at the library's
fanout limit of 8, with buffer and inverter pairs and one tie cell for each
pin that it did not merge. Release 1.5 builds them from their placed loads,
as the clock tree and the grid are built, in ``flow/ldpc_dec/networks.tcl``.
The script runs at the start of placement repair, on the globally placed
partition with its spares and scan chains. It takes out the buffers that
timing-driven global placement put on each net, builds the network, and
marks every cell and net of it dont_touch.

Loads
~~~~~

The loads are those of the 1.4 global placement (clean build of fb6a0f2),
from which the networks are built, counted behind the buffers of its
timing-driven repair.

.. list-table::
   :header-rows: 1

   * - Region
     - ``scan_en``
     - ``rst``
     - Tie high
     - Tie low
   * - Each lane (8)
     - 551
     - 325 in all
     - 471
     - 0
   * - Unloader
     - 448
     - 44
     - 397
     - 6
   * - Loader
     - 245
     - 58
     - 220
     - 0
   * - Top level (SRAM capture and write)
     - 184
     - 4
     - 184
     - 0
   * - Layer control, write control, check control
     - 335
     - 8
     - 318
     - 0
   * - Shifters, stop check, controller, bank gate
     - 154
     - 13
     - 150
     - 0
   * - Spare flops
     - 27
     - 0
     - 0
     - 0
   * - Each SRAM (3)
     - 0
     - 0
     - 34
     - 220
   * - All
     - 5,801
     - 452
     - 5,139
     - 666

The ``scan_en`` loads are the SCE pins of 5,037 scan flops, 27 spare flops
and 737 clock gates. The ``rst`` loads are the reset gates, the isolation
gates and the clock-gate enables that take the registered reset, seven
synthesized inverters of it and the scan data pin of the register's
successor on its chain. Every
register of the partition resets synchronously, so each has its RESET_B
pin tied high. The tied SRAM pins are the BIST inputs, the bit masks, the
unused write data of port A and the delay selects, all on the macro's pin
edge.

Scan enable
~~~~~~~~~~~

``scan_en`` is held by case analysis in both timed modes (0 in func and
capture, 1 in shift), so no timing check reads it. That is deliberate: it is
a static test control, and the test protocol, not a clock, places its
change. The tester changes it only at the falling edge of the 25 MHz shift
clock, 20 ns from either rising edge (integration notes, section Test), and
it has to settle at every load within that time. The tree therefore needs
no balance, only the electrical limits. It is an
inverter tree of even depth from the port buffer: the loads are split in
halves across the longer side of their spread until a group holds at most 8,
each group is driven by an inverter at its middle, and the inverters are
grouped the same way a level up. The levels are 726 ``sg13g2_inv_1``, 91
``sg13g2_inv_2``, 12 ``sg13g2_inv_4`` and 2 ``sg13g2_inv_8``, 831 cells
against 1,004 in 1.4. An inverter of drive 1 is 5.44 um2 against 7.26 um2
for a buffer.

In the trial layout (below), with the case analysis taken off, the slowest
load sees scan enable 1.71 ns after the partition pin at the slow corner and
the fastest 0.29 ns after it at the fast corner. The worst slew is 0.648 ns,
at a leaf that drives 0.103 pF, against the library's limits of 8 loads and
a 2.51 ns slew. Both delays lie far inside the 20 ns that the protocol
gives.

Registered reset
~~~~~~~~~~~~~~~~

Reset release is timed in func mode at 137 MHz, from the reset register
``rst`` through its network into reset gates, isolation gates and clock-gate
enables. Copies of the reset register per lane, as ``snap_reset`` is for the
closing gates, would each be a 63.5 um2 scan flop and would still need a tree
of their own beyond eight loads, so the reset gets a planned tree instead. The
repair's tree holds both polarities: 223 loads take ``rst`` and 228 take it
inverted, because the repair folded an inversion into some of the loads. The
scan data pin of the register's chain successor stays on the register's
output, outside the tree, so that no shift path crosses a net that hold repair
cannot buffer. Each polarity gets its own inverter tree from the register, of
even depth for the first (32 inverters) and of odd depth for the second (34),
66 cells against 90 in 1.4. ``snap_reset``, nine loads on the decoder loop
path of the offset change, stays with the repair. In the trial layout the
reset release has +1.57 ns of setup slack at the slow corner with the
constraints' OCV derates, and its hold at the fast corner is not near its
limit, since the path crosses the whole tree.

Tie-offs
~~~~~~~~

One tie cell serves up to 8 pins of one value, grouped by the same halving:
SRAM pins of either value along their own macro's pin edge within 40 um,
with the tie placed 2 um off the edge at the group's middle, and register
RESET_B pins within 150 um. The tie nets carry no signal, so only the
fanout limit and the routing they take bound them. The spares keep their
own ties. The partition then has 772 tie cells against 1,484 in 1.4: 88
low (1.4: 661) and 684 high (823).

Release 1.4 merged ties after placement repair and lost 659 of them in the
clock tree stage. The timing repair of that stage applies the router's own
rule for ties, which splits a tie that it finds to hold too many pins or
too much wire, and gives each SRAM pin a tie of its own. It leaves only
cells and nets under dont_touch as they are, and the 1.4 merge set none.
The repair still reports the SRAM ties as over its rule and leaves them.

Kept from the later steps
~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell and net of the three networks is dont_touch from the moment it is
wired. Placement repair, the timing repair after the clock tree, hold repair
and repair at global routing neither size, buffer nor remove them. Detailed
placement still legalizes their cells, and the timing repair after the tree
still swaps pins and rebuilds cones at their loads (18 load pins of the reset
tree change in the trial), so a network stands as built at its drivers and is
checked at its loads on the routed layout. The clock tree step reads only
clock nets. The offset change touches only spares and the nets of the changed
cones, and holds every other net as before. A change that needs a constant
cannot take it from these ties, which are full and dont_touch. The cone
mapping refuses a constant input today, and the offset change needs none. A
later change would take a constant 0 from a low tie of the same spare cluster
with room and a constant 1 from the cluster's high tie (a spare gate taken
into use frees a place on its tie). The mapping does not do this yet.

Expected saving and risk
~~~~~~~~~~~~~~~~~~~~~~~~

A trial layout of the 1.4 RTL with the networks, built with the flow and
script as committed, gave these figures from the area breakdown and the
flow's report.

.. list-table::
   :header-rows: 1

   * - Network
     - 1.4, placed
     - Trial, placed
     - Saving
   * - ``scan_en``
     - 1,004 cells, 6,708 um2
     - 831 cells, 4,779 um2
     - 1,929 um2 (0.15 points)
   * - ``rst``
     - 90 cells, 677 um2
     - 66 cells, 379 um2
     - 298 um2 (0.02 points)
   * - Tie cells
     - 1,484 cells, 10,770 um2
     - 772 cells, 5,603 um2
     - 5,167 um2 (0.39 points)
   * - Partition
     - 22,767 cells, 779,116 um2 (58.68%)
     - 21,853 cells, 771,713 um2 (58.12%)
     - 7,403 um2 (0.56 points)

Routed, the trial has 791,329 um2 (59.60%) against 798,039 um2 (60.11%).
The risks, and what covers them:

- Timing. The reset release keeps +1.57 ns of setup at the slow corner
  with the constraints' OCV derates and about +0.4 ns of hold at the fast
  corner. The flow's report gives +0.753 ns of setup and +0.046 ns of hold
  for the whole partition (1.4: +0.835 and +0.080 ns), the hold at an SRAM
  data pin that the networks do not reach. ``scan_en`` is held constant in
  both modes. Sign-off times both modes at every corner, and flat timing
  times the partition in the top.
- Hold. The reset paths cross the tree and stay far from hold, and no scan
  data pin hangs on a network net.
- IR drop and density. 914 fewer cells sit spread over the core, and the new
  inverters are no larger than the buffers they replace. The ties gather
  at the SRAM pin edges, where the cell density of a 15 um band still falls
  (about 36% to 23% in the first trial). The IR sum is run again.
- Scan. Every SCE pin stays on ``scan_en`` with its polarity. The scan
  checks trace the chains and the floorplan check counts them.
- Spares. Their cells and ties are not touched. Their flops' SCE pins join
  the tree like any other.

The clock tree builder puts more leaves where rows have room, and the area
that the networks free went that way: the trial's tree had 1,351 leaf
buffers against 1,239 in 1.4 (1,505 clock buffers against 1,356), and the
partition's clock power rose from 5.95 to 6.12 mW at sign-off. The tree
therefore aims at a register clock slew of 0.1 ns in place of the
library's 0.084 ns (flow/ldpc_dec/config.mk), well inside the 150 ps that
sign-off allows at the typical corner. On the same placement that gives
1,175 leaves and 1,378 clock buffers, 5.98 mW of clock power and 30.118 mW
in all (1.4: 30.143 mW), and 790,295 um2 routed (59.52%), with +0.677 ns
of setup and +0.052 ns of hold at sign-off (1.4: +0.772 and +0.067 ns).
The lower slacks are on paths that the networks do not touch: an input port
into the first flop of a chain, and the SRAM write data. The release's clean
run (runs/make_signoff_clean_1_5.rst) repeats this layout, and gives 134.701
mW at the top (1.4: 134.607 mW), whose own trees came later when it was laid
out again on the new views (runs/distribution_networks.rst).

The partition stays over the plan's 56% after three attempts. The SRAMs,
scan flops and clock gates alone take 47.6% of the core
(runs/area_recovery.rst, section Plan of the release, The limit).

Checks
~~~~~~

``make networks-check`` reads the routed partition and fails unless the
three networks stand as built: every driver on them is a network cell under
dont_touch, no driver holds more than 8 loads, no repair cell stands in
them, and every scan flop, clock gate and tied pin is reached. It also
reports the scan enable's delay and worst slew and the reset release's
setup and hold slack at the slow and fast corners. Its case runs it on a
layout whose ``scan_en`` tree was built by the repair and must be refused.

Registers
---------

The partition of release 1.4 holds 5,041 register bits in its synthesized
netlist and 5,037 scan flops after placement. The lanes hold 3,768 of them,
471 a lane. The figures come from the clean ``make signoff`` build of release
1.4 (commit fb6a0f2). Each register bit of the synthesized netlist is an
``sg13g2_dfrbpq`` cell named after its RTL register, and the placed DEF keeps
these names on the ``sg13g2_sdfrbpq`` cells of the scan swap. The bits were
counted by name prefix in both, with the 27 spare flops (``spare_*``) left
out. At the floorplan the layout removes four one-bit registers that have no
load (the first-write flags below), so the placed figure is four lower than
the synthesized one. The 5,036 scan flops of the area breakdown are those of
release 1.3, which had no ``snap_reset``.

.. list-table:: Register bits by unit
   :header-rows: 1

   * - Unit
     - Synthesized, 1.4
     - Placed, 1.4
     - Placed, 1.3
   * - Lanes (``cn_lane``, 8 x 471)
     - 3,768
     - 3,768
     - 3,768
   * - Unloader (``dec_unload``)
     - 397
     - 397
     - 397
   * - Loader (``dec_load``)
     - 220
     - 220
     - 220
   * - Top level (``ldpc_dec``)
     - 185
     - 184
     - 183
   * - Layer control (``layer_ctrl``)
     - 131
     - 131
     - 131
   * - Shifters (``shift_fwd``, ``shift_inv``)
     - 128
     - 128
     - 128
   * - Write control (``write_ctrl``)
     - 100
     - 97
     - 97
   * - Check control (``check_ctrl``)
     - 90
     - 90
     - 90
   * - Stop check (``stop_check``)
     - 16
     - 16
     - 16
   * - Controller (``dec_ctrl``)
     - 6
     - 6
     - 6
   * - Total
     - 5,041
     - 5,037
     - 5,036

The table below gives the bits of the synthesized netlist, so each unit adds
up to its first column above. For the lanes the bits are given for one lane
and, in parentheses, for all eight.

.. list-table:: Registers of the partition
   :header-rows: 1
   :widths: 12 22 9 27 30

   * - Unit
     - Register group (RTL name)
     - Bits
     - What it holds
     - Why it is a register
   * - Lanes
     - ``prefetch``
     - 60 (480)
     - Row states of the next layer, three row groups of 20 bits, gathered
       from ``u_check``
     - The 15 words of a layer arrive over 15 cycles from one 32-bit port,
       which is longer than the 9-cycle gap between layers, so they collect
       beside the set in use. It holds the next layer, so it copies no other
       register.
   * - Lanes
     - ``old_state``
     - 60 (480)
     - Row states of the layer being read, zero in the first iteration
     - Every lane reads one of its row groups in every read cycle, 480 bits a
       cycle against a 32-bit SRAM port. It equals ``prefetch`` only in the
       few cycles between its load and the next prefetched word.
   * - Lanes
     - ``old_message``
     - 6 (48)
     - R_old of the posterior that the forward rotator delivers
     - It is formed from ``old_state`` in the capture stage and used the
       next cycle. No other register holds it.
   * - Lanes
     - ``q_value``
     - 8 (64)
     - Q = P - R_old, saturated
     - Subtract stage of the loop. The running minimum reads it the next
       cycle and the Q buffer takes it then.
   * - Lanes
     - ``q_decision``
     - 1 (8)
     - Hard decision of P at the subtract stage
     - It feeds the parity and enters the Q buffer with Q. It cannot be taken
       from ``q_value``, whose sign can differ from that of P.
   * - Lanes
     - ``running``
     - 60 (480)
     - Running minima, index and signs of the three row groups
     - Read and written in the same cycle in every update cycle, as the
       one-cycle running minimum requires. A group starts again as soon as
       it closes, so it is not the snapshot.
   * - Lanes
     - ``parity``
     - 3 (24)
     - Parity of the hard decisions of each row group
     - Read and written in every update cycle. Nothing else records it
       before the group closes.
   * - Lanes
     - ``queue``
     - 189 (1,512)
     - Q buffer, 21 entries of Q and its decision
     - All lanes write one 72-bit entry and read another in every cycle. The
       specification gives the partition three SRAMs, all in use, and three
       64x32 two-port macros would take 157,900 um2 against the 96,000 um2 of
       these flops. Q cannot be formed again from P, because the posterior
       read port is busy.
   * - Lanes
     - ``snapshot``
     - 60 (480)
     - Scaled state of each row group of the last closed layer
     - Every lane reads it in every write cycle for R_new, and it is written
       back to ``u_check`` over 15 cycles. ``running`` already holds the next
       layer by then.
   * - Lanes
     - ``new_message``
     - 6 (48)
     - R_new of the word being written
     - Message stage of the loop. No other register holds it.
   * - Lanes
     - ``queue_out``
     - 9 (72)
     - Q buffer entry of the word being written
     - It is the entry read the cycle before, held beside ``new_message`` so
       that the 21-way select does not sit in front of the adder.
   * - Lanes
     - ``posterior_new``
     - 8 (64)
     - P_new = Q + R_new, saturated
     - Update stage of the loop, read by the inverse rotator the next cycle.
   * - Lanes
     - ``decision_flip``
     - 1 (8)
     - Whether P_new changed the hard decision
     - Update stage. It is read only through the OR of all lanes in front of
       the stop check.
   * - Top level
     - ``rst``
     - 1
     - Reset, registered at the pin
     - The specification registers the reset at the pin.
   * - Top level
     - ``snap_reset``
     - 1
     - Copy of ``rst``
     - A deliberate copy whose only loads are the lanes' closing gates, so
       the loop path into ``snapshot`` does not wait for the reset tree
       (plan, section Area recovery). It equals ``rst`` in every cycle after the
       first.
   * - Top level
     - ``max_iter``
     - 4
     - ``cfg_max_iter`` at the pin
     - Every input other than the links' ready is registered at its pin. The
       stop check's ``limit`` holds the value of the codeword's start, which
       differs once the input changes.
   * - Top level
     - ``post_read_enable``, ``post_read_address``
     - 9
     - Read port of ``u_post0`` and ``u_post1``, from the layer reads or the
       unload reads
     - Registers at the SRAM pins. The enable always equals
       ``u_layer.address_valid`` or ``u_unload.read_valid`` (see Findings).
       The address is held nowhere else.
   * - Top level
     - ``post_capture``
     - 64
     - DOUT of the posterior SRAMs
     - Read capture stage of the loop. DOUT arrives late in the cycle, so no
       logic may sit in front of these registers.
   * - Top level
     - ``check_capture``
     - 32
     - DOUT of ``u_check``
     - DOUT arrives late and fans out to 480 prefetch bits in eight lanes,
       so it is captured beside the pins first.
   * - Top level
     - ``post_write_enable``, ``post_write_address``, ``post_write_data``
     - 73
     - Write port of ``u_post0`` and ``u_post1``, the decoder first and the
       loader otherwise
     - Write drive stage of the loop, registered beside the SRAM pins. No
       other register holds the chosen word.
   * - Top level
     - ``post_write_first``
     - 1
     - First write of a layer
     - Read only by the RTL assertion on the 10-cycle bound. It has no load
       in the netlist, and the layout removes it.
   * - Layer control
     - ``running``
     - 1
     - The read side is active
     - It equals ``u_ctrl.state == DECODE`` in every cycle (see Findings).
   * - Layer control
     - ``next_index``
     - 7
     - Schedule ROM index of the next block
     - State of the read side's walk through the schedule.
   * - Layer control
     - ``column``, ``shift``, ``layer_end``, ``iteration_end``
     - 12
     - ROM entry of the current block
     - Registered ROM output, a function of ``next_index`` while reading,
       kept so that the ROM stays off the read address path.
   * - Layer control
     - ``base``
     - 8
     - First SRAM word of the block, the slot offset plus 3 x ``column``
     - Registered sum in front of the read address. Bit 0 always equals
       ``column[0]`` and bits 2:1 follow from ``column`` (see Findings).
   * - Layer control
     - ``word``, ``position``
     - 5
     - Word within the block and block within the layer
     - State of the walk. ``position`` is also a function of ``next_index``.
   * - Layer control
     - ``layer``, ``first_pass``
     - 5
     - Layer number and the first-iteration flag
     - ``first_pass`` is held nowhere else. ``layer`` is a function of
       ``next_index``.
   * - Layer control
     - ``pending``
     - 24
     - Column scoreboard, one bit a column
     - Set by a column's read and cleared by its write. No other register
       holds it.
   * - Layer control
     - ``since_last_read``
     - 4
     - Cycles since the last read of a layer
     - It holds the next layer's first read for the 9-cycle gap.
   * - Layer control
     - ``queue_write_index``
     - 5
     - Q buffer write pointer of every lane
     - It counts update cycles modulo 21 and copies no other counter.
   * - Layer control
     - ``address_valid``, ``address_word``, ``address_shift``,
       ``address_position``, ``address_last_block``, ``address_layer_first``,
       ``address_first_pass``, ``address_layer``
     - 16
     - Tags of the read whose address the SRAM samples
     - Tags travel with each read, and a new read enters every cycle.
       ``address_layer`` and ``address_first_pass`` equal ``layer`` and
       ``first_pass`` whenever they are used (see Findings).
   * - Layer control
     - ``memory_*``, ``capture_*``, ``posterior_*``, ``update_*`` (valid,
       word, shift, position, last block)
     - 40
     - Tags of the read in the SRAM, capture, rotate and subtract stages, 10
       bits a stage
     - Each stage holds the tags of a different read. The ``capture_*`` and
       ``update_*`` tags drive every lane.
   * - Layer control
     - ``closed_valid``, ``closed_word``, ``closed_last_block``
     - 4
     - Tags at the running-minimum stage
     - They give ``snap_valid``, ``snap_group`` and ``layer_done``.
   * - Write control
     - ``active``, ``next_index``, ``column``, ``shift``, ``layer_end``,
       ``iteration_end``, ``base``, ``word``, ``position``
     - 33
     - Walk of the write side through the schedule
     - The write side works on the layer before the one being read, so it
       copies no register of layer control. ``base[0]`` always equals
       ``column[0]`` (see Findings).
   * - Write control
     - ``queue_base``, ``queue_index``
     - 10
     - Q buffer read position of the layer and of the word
     - ``queue_index`` always equals ``queue_base`` + 3 x ``position`` +
       ``word`` modulo 21 (see Findings).
   * - Write control
     - ``message_valid``, ``message_shift``, ``message_address``,
       ``message_block_done``, ``message_column``,
       ``message_iteration_done``
     - 19
     - Tags of the word in the message stage
     - Tags travel with each word, and a new word enters every cycle.
   * - Write control
     - ``posterior_valid``, ``inverse_shift``, ``posterior_address``,
       ``posterior_block_done``, ``posterior_column``,
       ``posterior_iteration_done``
     - 19
     - Tags of the word in the update stage
     - As above, one word later.
   * - Write control
     - ``post_write``, ``post_write_address``, ``shifted_block_done``,
       ``shifted_column``, ``shifted_iteration_done``
     - 16
     - Write request and address, column completion and iteration end
     - As above. ``iteration_done`` times the stop decision.
   * - Write control
     - ``message_first``, ``posterior_first``, ``post_write_first``
     - 3
     - First write of a layer
     - They feed only the top level's ``post_write_first``, so they have no
       load in the netlist, and the layout removes them.
   * - Check control
     - ``fetching``, ``fetch_word``, ``fetch_base``
     - 13
     - Prefetch of a layer's 15 row-state words
     - Sequencer state, held nowhere else.
   * - Check control
     - ``read_enable``, ``read_address``
     - 9
     - Read port of ``u_check``
     - Registers at the SRAM pins.
   * - Check control
     - ``read_word``, ``fetch_valid_memory``, ``fetch_word_memory``,
       ``fetch_valid_capture``, ``fetch_word_capture``
     - 14
     - Tags of each prefetch read through the SRAM and the capture
     - Each stage holds a different word. They select the lanes' prefetch
       loads.
   * - Check control
     - ``storing``, ``store_word``, ``store_base``
     - 13
     - Write-back of a closed layer
     - Sequencer state. ``store_base`` follows the closed layer, which
       differs from the one being fetched.
   * - Check control
     - ``write_enable``, ``write_address``, ``write_data``
     - 41
     - Write port of ``u_check``
     - Registers at the SRAM pins. ``write_data`` is the 32-bit slice of the
       lanes' snapshots chosen the cycle before.
   * - Controller
     - ``state``, ``full``, ``load_slot``, ``decode_slot``
     - 6
     - Codeword state and the two slots
     - ``decode_slot`` always equals ``load_slot`` xor ``full[0]`` xor
       ``full[1]`` (see Findings).
   * - Stop check
     - ``limit``
     - 4
     - Iteration limit latched at the start
     - ``max_iter`` may change during a decode.
   * - Stop check
     - ``count``, ``failed``, ``changed``, ``stop``, ``converged``
     - 8
     - Iteration count, flags of the iteration and the stop decision
     - The flags clear at each iteration's end and ``converged`` keeps the
       last one.
   * - Stop check
     - ``iterations``
     - 4
     - Iteration count of the stopped codeword
     - It equals ``count`` whenever the unloader samples it (see Findings).
   * - Loader
     - ``valid_pin``, ``data_pin``, ``last_pin``
     - 50
     - LLR link inputs at the pins
     - Every input other than the links' ready is registered at its pin.
   * - Loader
     - ``ready_pin``
     - 1
     - ``llr_ready`` of the cycle before
     - It tells whether the beat in the pin registers was accepted.
   * - Loader
     - ``entries``
     - 147
     - Three beats of 48 LLR bits and the last flag
     - Beats wait here while the decoder holds the posterior write port, and
       one more beat may arrive after ``llr_ready`` falls.
   * - Loader
     - ``count``, ``head``, ``tail``
     - 6
     - Fill and pointers of the beat buffer
     - ``tail`` always equals ``head`` + ``count`` modulo 3, so ``count``
       adds only the difference between empty and full.
   * - Loader
     - ``taken``
     - 7
     - Beats of the codeword seen at the pins
     - It equals ``beat`` + ``count`` outside a codeword's closing and 0
       during it, under the link rule that ``llr_last`` marks the 72nd beat
       (see Findings).
   * - Loader
     - ``closing``, ``llr_ready``
     - 2
     - Last beat not yet written, and the output ready
     - ``llr_ready`` is an output register.
   * - Loader
     - ``beat``
     - 7
     - SRAM word of the next beat written
     - Write address counter, held nowhere else.
   * - Unloader
     - ``reading``, ``word``, ``base``
     - 15
     - Reads of the 36 information words
     - Sequencer state. ``base`` is only ever 0 or 72 (see Findings).
   * - Unloader
     - ``read_valid``, ``read_last``, ``memory_valid``, ``memory_last``,
       ``capture_valid``, ``capture_last``
     - 6
     - Tags of the unload reads
     - Each ``*_last`` equals its own valid and not the valid of the stage
       before (see Findings).
   * - Unloader
     - ``result``
     - 288
     - The decided bits, filled a byte a cycle and sent 32 bits a beat
     - The slot and the posterior read port go back to the decoder while the
       collector drains, so the bits cannot stay in the SRAM.
   * - Unloader
     - ``result_converged``, ``result_iterations``
     - 5
     - Status of the codeword being sent
     - The stop check's figures change with the next decode before the last
       beat may leave.
   * - Unloader
     - ``draining``, ``beat``
     - 5
     - Drain state and beat count
     - Held nowhere else.
   * - Unloader
     - ``res_valid``, ``res_data``, ``res_last``, ``res_status``
     - 39
     - Result link outputs
     - Output registers.
   * - Unloader
     - ``skid_valid``, ``skid_data``, ``skid_last``, ``skid_status``
     - 39
     - A beat taken while the output was stalled
     - ``res_ready`` enables only the output loads. Without the skid entry
       the buffer would keep its last beat until the collector takes it and
       become free later, which moves the next unload and ``llr_ready``.
   * - Shifters
     - ``u_shift_fwd.lanes``
     - 64
     - Word in lane order
     - Forward rotate stage of the loop.
   * - Shifters
     - ``u_shift_inv.word``
     - 64
     - Eight posteriors in memory order
     - Inverse rotate stage of the loop.

Findings
~~~~~~~~

Most registers hold state that exists nowhere else or a stage of the decoder
loop, whose depth the requirements' 10-cycle bound fixes. Forty bits are
constant or always follow from other registers, as the table below gives.
Each relation holds in every cycle from the first reset on in functional
mode. Each held under k-induction in a scratch proof of the whole
partition's RTL with the SRAM read data left free, which is not kept in the
repository, and ``taken`` also needs the link rule. Without
the keep policy, synthesis itself drops or joins the constant and equal bits
of ``u_unload.base``, ``u_write.base[0]`` and ``snap_reset``.

.. list-table:: Register bits that follow from other state
   :header-rows: 1

   * - Register
     - Bits
     - Relation
   * - ``u_unload.base`` bits 0, 1, 2, 4, 5 and 7
     - 6
     - always 0
   * - ``u_unload.base[6]``
     - 1
     - equals ``base[3]``
   * - ``u_layer.base[0]``, ``u_write.base[0]``
     - 2
     - equal ``column[0]``
   * - ``u_layer.base[2:1]``, ``u_write.base[2:1]``
     - 4
     - bits 2:1 of 3 x ``column``
   * - ``post_read_enable``
     - 1
     - ``u_layer.address_valid`` or ``u_unload.read_valid``
   * - ``u_unload.read_last``, ``memory_last``, ``capture_last``
     - 3
     - own valid and not the valid of the stage before
   * - ``u_layer.running``
     - 1
     - ``u_ctrl.state == DECODE``
   * - ``u_ctrl.decode_slot``
     - 1
     - ``load_slot`` xor ``full[0]`` xor ``full[1]``
   * - ``u_stop.iterations``
     - 4
     - equals ``count`` whenever the unloader samples it
   * - ``u_layer.address_layer``, ``address_first_pass``
     - 5
     - equal ``layer`` and ``first_pass`` whenever they are used
   * - ``u_write.queue_index``
     - 5
     - ``queue_base`` + 3 x ``position`` + ``word`` modulo 21
   * - ``u_load.taken``
     - 7
     - 0 while ``closing``, else ``beat`` + ``count``

The forty bits are about 2,540 um2 of scan flops, 7% of the 35,600 um2 that
56% would still take. Removing one means changing the RTL so that the
register goes away as function, and then proving the partition equal to
release 1.4 at every port in every cycle from reset with ``scan_en`` low. That
is a sequential proof, because the register correspondence breaks. A scan
flop may not be dropped from the netlist alone. ``taken`` may go only under
the link rule, which the interface states, and a codeword cut short breaks
the relation. The other relations replace a register by gates, which then sit
on the read address path (``base``, ``queue_index``), on the SRAM enable
(``post_read_enable``) or on ``llr_ready`` (``taken``), and each needs its
timing checked again.

The four first-write flags serve only the RTL assertion on the 10-cycle bound,
and the layout already removes them. ``snap_reset`` is a copy by design and
stays. A few stages look as if they could be retimed with no change at any
port, though none was proved, and each would put logic back where the plan
keeps a register. These stages are ``old_message`` (48 bits, formed a cycle
later from ``old_state``), ``queue_out`` (72 bits for a 5-bit delayed read
index), ``decision_flip`` (8 bits for one after the OR), ``check_capture`` and
the ``u_check`` write port. Removing them would need the same sequential
proof, with the SRAMs modelled. None of this reaches the 56% outline. A
register saving of that size would have to come from the row-state sets, the Q
buffer or the result buffer, which all hold function.

Release 1.5 removes none of the forty bits, and the removal stays open. The
project's proof of unchanged function pairs registers by correspondence,
and a removed register has no partner. The remaining proof by k-induction
leaves the unpaired register free, so it can end only where the relation
is itself given to the proof as an invariant, which the project's proof
does not take today. This was reasoned from the proof's method and not run.
The whole saving, at most 2,540 um2 (0.19 points), would not bring the
partition to 56%, and most of the bits would put gates back on paths that
the plan registers on purpose.
