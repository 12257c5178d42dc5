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

Not taken: the forty register bits that follow from other state (plan,
section Distribution networks, Registers), at most 2,540 um2.
