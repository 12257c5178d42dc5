Area recovery, release 1.3 against release 1.4
==============================================

Release 1.4 takes the reset of the lanes' Q buffer, ``prefetch`` and
``snapshot`` registers through the isolation gates in front of them and sizes
the spare clusters again (plan, section Area recovery). The partition keeps
the 1.1 outline, pins, SRAM places, port budgets and clock plan. Its placed
utilization falls from 59.77% to 58.68% and its routed one from 61.25% to
60.11%, against the plan's 56%, which is not reached and stands open in
flow/ldpc_dec/open and in the README.

The 1.3 figures come from the clean checkout of commit 2a7249d (Make signoff
from a clean checkout, release 1.3), the 1.4 figures from the clean checkout
of commit fb6a0f2 (Make signoff from a clean checkout, release 1.4). Areas
are those of ``make area-breakdown`` on each build's placed and routed
partition DEF. The ECO adds, removes, moves and resizes no cell, so the
ECO'd partition has the base's areas.

Area by group
-------------

.. list-table:: Used area in um2 (percent of the core of 1,327,705 um2)
   :header-rows: 1

   * - Group
     - 1.3 placed
     - 1.4 placed
     - 1.3 routed
     - 1.4 routed
   * - SRAMs
     - 288,800 (21.75)
     - 288,800 (21.75)
     - 288,800 (21.75)
     - 288,800 (21.75)
   * - Registers
     - 319,837 (24.09)
     - 319,902 (24.09)
     - 319,861 (24.09)
     - 319,935 (24.10)
   * - Clock gates
     - 22,733 (1.71)
     - 22,733 (1.71)
     - 22,733 (1.71)
     - 22,733 (1.71)
   * - Reset, hold and isolation gates in front of D
     - 20,568 (1.55)
     - 10,094 (0.76)
     - 20,568 (1.55)
     - 10,068 (0.76)
   * - Other logic
     - 97,424 (7.34)
     - 96,755 (7.29)
     - 96,599 (7.28)
     - 96,615 (7.28)
   * - Repair and scan port buffers
     - 20,165 (1.52)
     - 18,403 (1.39)
     - 19,746 (1.49)
     - 18,033 (1.36)
   * - Logic rebuilt by timing repair
     -
     -
     - 416 (0.03)
     - 172 (0.01)
   * - Clock tree buffers
     -
     -
     - 16,286 (1.23)
     - 15,430 (1.16)
   * - Hold buffers
     -
     -
     - 4,121 (0.31)
     - 3,823 (0.29)
   * - Spare cells
     - 13,227 (1.00)
     - 11,659 (0.88)
     - 13,227 (1.00)
     - 11,659 (0.88)
   * - Tie cells
     - 10,807 (0.81)
     - 10,770 (0.81)
     - 10,807 (0.81)
     - 10,770 (0.81)
   * - Used
     - 793,561 (59.77)
     - 779,116 (58.68)
     - 813,162 (61.25)
     - 798,039 (60.11)
   * - Cells
     - 24,497
     - 22,767
     - 26,347
     - 24,481

Inside the gates in front of D, the synchronous reset gates fall from 1,502
(13,499 um2) to 349 (3,019 um2); the isolation ANDs (761) and hold
multiplexers (18) stay. The registered reset ``rst`` now drives a tree of 96
cells to 452 loads, against 376 cells to 1,784 loads. The register count
rises by one, ``snap_reset``, the copy of the reset register that shuts the
closing gates. Synthesis gives 18,999 cells (1.3: 20,398).

Figures
-------

The partition's whole sign-off runs (base and ECO'd), the tops' runs with
them, ``make power-estimate`` and ``make ir-total`` of each clean run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 base
     - 1.4 base
     - 1.3 ECO'd
     - 1.4 ECO'd
   * - Partition power, sign-off (mW), goal 31.0
     - 30.532
     - 30.143
     - 30.258
     - 29.854
   * - Partition supply estimate (mW)
     - 36.093
     - 35.704
     - 35.820
     - 35.416
   * - Top power, sign-off (mW), goal 138.0
     - 136.358
     - 134.607
     - 135.261
     - 133.451
   * - Top supply estimate (mW)
     - 161.161
     - 159.410
     - 160.067
     - 158.258
   * - Partition setup, func, slow / fast (ns)
     - +0.618 / +1.563
     - +0.772 / +1.602
     - +0.611 / +1.560
     - +0.772 / +1.601
   * - Partition setup, shift, slow / fast (ns)
     - +16.647 / +17.980
     - +16.506 / +17.921
     - +16.649 / +17.981
     - +16.505 / +17.921
   * - Partition hold, func, slow / fast (ns)
     - +0.179 / +0.059
     - +0.257 / +0.067
     - +0.179 / +0.059
     - +0.257 / +0.067
   * - Partition hold, shift, slow / fast (ns)
     - +0.249 / +0.078
     - +0.277 / +0.081
     - +0.249 / +0.077
     - +0.278 / +0.082
   * - Partition static IR drop, VDD (%)
     - 0.062
     - 0.087
     - 0.062
     - 0.087
   * - IR sum, VDD / VSS (%)
     - 0.298 / 0.188
     - 0.305 / 0.193
     - 0.297 / 0.187
     - 0.305 / 0.193
   * - Loop path into the changed snapshot bits, slow (ns)
     - +2.724
     - +2.317
     - +1.629
     - +1.676

Spares by type
--------------

.. list-table:: Spare cells in the partition
   :header-rows: 1

   * - Cell
     - 1.3, a cluster
     - 1.4, a cluster
     - Offset change, 1.3 (all lanes)
     - Offset change, 1.4 (all lanes)
   * - ``sg13g2_inv_1``
     - 6
     - 3
     - 64
     - 16
   * - ``sg13g2_nor2_1``
     - 5
     - 4
     - 48
     - 32
   * - ``sg13g2_nor2b_1``
     - 1
     - 4
     - 16
     - 32
   * - ``sg13g2_a21oi_1``
     - 5
     - 2
     - 16
     - 16
   * - ``sg13g2_o21ai_1``
     - 3
     - 2
     - 16
     - 16
   * - ``sg13g2_a22oi_1``
     - 2
     - 2
     - 16
     - 16
   * - ``sg13g2_or3_1``
     - 0
     - 2
     - 0
     - 16
   * - ``sg13g2_xor2_1``
     - 1
     - 2
     - 16
     - 16
   * - ``sg13g2_nand2_1``
     - 3
     - 2
     - 32
     - 0
   * - ``sg13g2_or2_1``
     - 2
     - 2
     - 32
     - 0
   * - ``sg13g2_and3_1``
     - 2
     - 0
     - 32
     - 0
   * - ``sg13g2_and2_1``
     - 1
     - 1
     - 16
     - 0
   * - ``sg13g2_nand2b_1``
     - 3
     - 1
     - 0
     - 0
   * - ``sg13g2_buf_2``
     - 2
     - 2
     - 0
     - 0
   * - ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_sdfrbpq_1``
     - 1 each
     - 1 each
     - 0
     - 0
   * - All, 27 clusters
     - 1,053 cells and 324 ties
     - 864 cells and 270 ties
     - 304 for 240 gates
     - 160 for 160 gates

In 1.3 the change's 240 gates took 304 spares, 96 of them rebuilt from other
types (an AND2 from a NAND2 and an inverter, an OR3 from two OR2). In 1.4
the reset gate in front of ``snapshot`` is gone, so the change has 160 gates,
and each takes a spare of its own type in the cluster of its own minimum.
Each snapshot cluster keeps, by type, as many again.

Measures as measured
--------------------

Each trial took the partition through the layout flow of the commit named,
with the one change, and ``make area-breakdown`` on its DEF files.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed um2
     - Routed um2
     - Setup, flow report (ns)
     - Taken
   * - Release 1.3
     - 793,561
     - 813,162
     - +0.700
     -
   * - Reset through the isolation gates, with ``snap_reset``
     - 780,684 (-12,877)
     - 799,441 (-13,721)
     - +0.818
     - yes
   * - and the spare clusters of 32 cells (release 1.4)
     - 779,116 (-1,568)
     - 798,039 (-1,402)
     - +0.835
     - yes
   * - Reset through the isolation gates with ``rst`` in the closing gates,
       spare clusters of 31 cells (one BUF_2), and ties merged after
       placement repair in squares of 60 um
     - 773,905
     - 797,167
     - +0.764
     - no: the tree step split 659 of the merged ties off again
   * - the same with high-effort synthesis
     - 772,548 (-1,357)
     - 796,750 (-417)
     - +0.699
     - no: 65 ps of setup for 417 um2 routed
   * - Reset through the isolation gates with ``rst`` in the closing gates,
       global placement without timing-driven repair
     - 781,108 (+956 against 780,152 with it)
     -
     -
     - no

With ``rst`` itself in the closing gates the ECO's loop path into the
changed snapshot bits kept 1.274 ns after the change in its routed timing,
because it started at the reset register and crossed the reset tree. The
copy ``snap_reset`` gives 2.317 ns before the change and 1.676 ns after it
(1.3: 2.724 and 1.629 ns).

Tie merging with smaller squares or fewer loads a tie (30 um and 8, 30 um and
6, 60 um and 4) still had 569 to 625 ties split off again by the tree step.

Plan of the release
-------------------

The area recovery of release 1.4 was planned as follows, with the figures of
the trial layouts that chose its measures, before its RTL and layout changes
were taken (design review, rows 50 to 63). The design as built is described
in the plan, sections Area recovery and Spare cells, and the release's
measured figures are in the sections above.

The partition's outline was drawn for 56% utilization (plan, section
Partition), but the spare clusters of release 1.1 and the power measures of
release 1.2 filled it to 59.8% placed and 61.2% routed. Release 1.4 takes cell
area out of the same outline, with the same pins, SRAM places, port budgets,
clock plan and function at every port in every cycle, and without giving back
timing, power or the metal-only offset change.

Where the area goes
~~~~~~~~~~~~~~~~~~~

``checks/area_breakdown.py`` (``make area-breakdown``) splits the used area
of the placed and the routed partition into groups, from the DEF, the
synthesized netlist and the cells' areas, and adds them up to the
utilization that the floorplan check computes. For release 1.3 (runs/area.rst)
the placed partition splits as follows, in um2 and in percent of the core of
1,327,705 um2.

.. list-table::
   :header-rows: 1

   * - Group
     - Placed, release 1.3
     - What it holds
   * - SRAMs
     - 288,800 (21.75)
     - three two-port macros
   * - Registers
     - 319,837 (24.09)
     - 5,036 scan flops, all ``sg13g2_sdfrbpq`` (Q only), 3,768 of them in
       the lanes
   * - Clock gates
     - 22,733 (1.71)
     - 710 inferred on register banks and 27 instantiated
   * - Reset, hold and isolation gates in front of D
     - 20,568 (1.55)
     - 1,502 synchronous reset gates (13,499), 760 isolation ANDs and 18
       hold multiplexers
   * - Other logic
     - 97,424 (7.34)
     - 66,610 in the lanes, about 8,300 a lane
   * - Placement repair buffers
     - 19,933 (1.50)
     - fanout trees, 1,013 cells of them for ``scan_en`` and 376 for the
       registered reset ``rst``
   * - Spare cells
     - 13,227 (1.00)
     - 1,026 gates, 27 flops and 324 ties in 27 clusters
   * - Tie cells
     - 10,807 (0.81)
     - 762 on SRAM pins, one a pin, and 725 on register RESET_B pins
   * - Used
     - 793,561 (59.77)
     -

The routed partition adds 16,286 um2 of clock tree and 4,121 um2 of hold
buffers, 61.25% in all.

At 56% the core holds 743,515 um2, so 50,046 um2 must go at placement. The
SRAMs, the registers and the clock gates alone take 47.55% of the core, which
leaves 112,145 um2 for all logic, buffers, spares and ties, against the
162,191 um2 that they take in release 1.3. No measure of 1.4 removes a
register. The registers are listed by unit in runs/distribution_networks.rst,
section Registers, with the forty bits that follow from other state.

Measures
~~~~~~~~

The figures are those of trial layouts of the partition with the 1.3 flow and
each change, placed and routed, with the layout flow's own timing report
(extracted, 5% OCV, func mode) and the ECO's timing of the loop path.

.. list-table::
   :header-rows: 1

   * - Measure
     - Acts on
     - Saving, placed and routed
     - Risk
   * - The Q buffer, ``prefetch`` and ``snapshot`` take their reset through
       the isolation gates in front of them: each group's ``operand_gate``
       (``g_queue_gate``, ``g_check_gate`` and ``u_closing_gate``) is
       closed in reset, and each register loads in reset (enable ``rst`` or
       its own load) the zeros that the gate gives. The closing gates take
       ``snap_reset``, a copy of the reset register in ``ldpc_dec`` whose
       loads are the eight lanes' gates and its successor on its scan chain
     - reset gates in front of D, and the ``rst`` tree
     - 13,400 um2 (1.01 points) placed, about 13,500 um2 routed
     - Each register holds the value of release 1.3 in every cycle. A reset
       clears ``snapshot`` only because the check-node function maps 0 to 0,
       which every later change of it must keep (``make scale-zero``). With
       ``rst`` itself in the closing gates, the loop path into the changed
       bits started at the reset register and crossed its tree: 1.274 ns
       after the offset change. With the copy, 2.317 ns before and 1.676 ns
       after it (1.3: 2.724 and 1.629 ns). Hold on the paths into these
       registers loses a gate in both modes and is repaired as before
       (fast corner: func +0.067, shift +0.081 ns at sign-off). Power falls
       with the gates; the denser placement raises the partition's static
       drop from 0.062% to 0.087%. Scan keeps every register, and
       ``snap_reset`` joins a chain. The offset change loses the reset gate
       of each snapshot bit, so it takes 160 gates in place of 240
   * - Each spare cluster holds 32 cells in place of 40: twice by type what
       the offset change takes from one snapshot cluster, two BUF_2, and
       one each of a few general types (plan, section Spare cells)
     - spare cells
     - 1,570 um2 (0.12 points), placed and routed
     - A change outside the check-node function finds 32 cells a
       cluster. The posterior-update and control clusters stay, and so does
       each cluster's spare flop on its chain. Spare gates sit idle, so
       timing, hold, power and IR do not move

Together they give 779,116 um2, 58.68% placed, and 798,039 um2, 60.11%
routed (1.3: 793,561 and 813,162 um2). The flow's report gives +0.835 ns of
setup and +0.080 ns of hold slack (1.3: 0.700 and 0.075 ns). The release's
clean run (runs/make_signoff_clean_1_4.rst) repeats these layouts and gives
30.143 mW in the partition and 134.607 mW in the top (1.3: 30.532 and
136.358 mW). The offset change on this base takes 160 gates
on 160 spares, each of its own type in the cluster of its own minimum, with
+1.560 ns at the check before the route. As in 1.3, the flow's repair
after the clock tree sizes some 200 cells down on paths that meet.

Tried and dropped:

- Tie cells merged after placement repair, up to eight loads within a
  square of 60 um, took 679 ties out of the placed partition (4,930 um2),
  but the timing repair of the clock tree step then split 659 ties off
  again where its own rule found a tie to hold too many pins or too much
  wire, since the merged ties were not dont_touch (plan, section Distribution
  networks), so the routed area did not fall. Squares of
  30 um with up to six or four loads a tie gave 569 to 625 such ties back.
- Synthesis at high effort gave 1,357 um2 less at placement but only 423
  um2 routed, and took 65 ps of setup slack.
- Global placement without timing-driven repair keeps the synthesized
  buffers, and placement repair then adds 1,605 more: 7,000 um2 more than
  with it.

Not taken:

- The power measures of release 1.2 stay. The partition has 0.47 mW of
  margin to its goal, and the top's goal leaves each partition 0.41 mW,
  while each measure saved more than that.
- Down-sizing as a stage of its own. The placed partition holds 28
  registers and 52 gates above the drive that synthesis gave, 215 um2 in
  all, and the repair after the clock tree already sizes down where slack
  allows.
- A clock gate of eight bits and a hold multiplexer in place of the two
  gates of each 9-bit Q-buffer entry would save about 2,100 um2 but would
  clock 168 more registers in every update cycle.
- Clock tree and hold buffers act on the routed figure only.

The limit
~~~~~~~~~

With the two measures the partition is at 58.68% placed, 2.7 points over the
plan. The SRAMs, the scan flops and the clock gates take 631,400 um2, 47.6% of
the core, and leave 112,100 um2 at 56%. The rest of the 1.4 netlist takes
about 147,700 um2: 96,800 of logic, 10,100 of reset, hold and isolation gates,
18,400 of placement repair and scan port buffers, 11,700 of spare cells and
10,800 of tie cells. The plan's 56% was sized from the first synthesis and its
scan swap (plan, section Partition), before the spare clusters, the clock
gates and isolation gates of the power recovery, and the buffers and ties of
placement. Reaching it would take another 35,600 um2, a quarter of all the
logic outside the registers, clock gates and SRAMs, or fewer registers. The
floorplan check reports the placed figure against 56% as a miss, which
flow/ldpc_dec/open lists with its reason and a bound of 59%.

Checks
~~~~~~

``make rtl-equivalence-1-3`` proves the release 1.4 RTL equal to that of
release 1.3 at both levels, with the SRAMs modelled, and refuses a copy in
which a reset clears the selected snapshot row group alone. ``make
scale-zero`` proves that the base and the offset check-node functions map 0
to 0. The locked benches run unchanged at both levels with the cycle
figures of 1.3, and the mutant draws run again on the new RTL, with the
survivor proofs on the base and the patched RTL. The partition, its offset
change and the top are built again and run through their whole sign-off,
flat timing in both modes at both corners, the clock skew check, the IR sum
and the scan and antenna checks. The top's RTL, constraints and scripts do
not change; it is built again on the new partition views.

Spare clusters
~~~~~~~~~~~~~~

The spare clusters of releases 1.1 to 1.3 were sized as follows, and release
1.4 sized the partition's clusters again.

The mix follows the gates of a synthesized lane's cones (lane 0,
``flow/ldpc_dec/lane_gates.py``): the check-node update (``running`` and
``parity``, 199 cells), the snapshot (167) and the posterior update
(``new_message``, ``queue_out``, ``posterior_new`` and ``decision_flip``,
492). Without buffers they hold 656 gates:

.. list-table:: Gates of a lane's cones
   :header-rows: 1

   * - Cell
     - Count
     - Share
   * - ``sg13g2_a22oi_1``
     - 164
     - 25.0%
   * - ``sg13g2_inv_1``
     - 134
     - 20.4%
   * - ``sg13g2_nand2_1``
     - 64
     - 9.8%
   * - ``sg13g2_o21ai_1``
     - 63
     - 9.6%
   * - ``sg13g2_nor2_1``
     - 57
     - 8.7%
   * - ``sg13g2_xnor2_1``
     - 30
     - 4.6%
   * - ``sg13g2_nand4_1``
     - 28
     - 4.3%
   * - ``sg13g2_nor2b_1``
     - 20
     - 3.0%
   * - ``sg13g2_a221oi_1``
     - 19
     - 2.9%
   * - ``sg13g2_a21oi_1``
     - 12
     - 1.8%
   * - ``sg13g2_and2_1``
     - 11
     - 1.7%
   * - ``sg13g2_nand2b_1``
     - 10
     - 1.5%
   * - ``sg13g2_nor3_1``
     - 9
     - 1.4%
   * - ``sg13g2_or2_1``
     - 8
     - 1.2%
   * - ``sg13g2_and3_1``
     - 7
     - 1.1%
   * - others (XOR2, NAND3, A21O, AND4, NAND3B)
     - 19
     - 2.9%

Every type above 1% is in the mix except NAND4, A221OI and NOR3, which a
change builds from two-input gates (a NAND4 from two NAND2 and a NOR2, for
example). XOR2 joins XNOR2 for arithmetic, MUX2 serves as the hold path of a
spare flop that must act as an enabled register, and two BUF_2 drive new
loads. The counts are sized with the offset min-sum change known (plan,
section Offset min-sum change). In the lane that needs most, its synthesis
takes 8 inverters, 6 NOR2, 6 A21OI, 4 NAND2B and 2 each of NAND2, O21AI, OR2
and AND3. The rule is that the two clusters by a lane's snapshot registers
hold at least one and a half times that of each type, so that a change of this
size fits in every lane at once and leaves a third of each type. A cluster
holds 39 cells:

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell
     - In a cluster
     - In a lane's two snapshot clusters
     - Offset change, most in one lane
   * - ``sg13g2_inv_1``
     - 6
     - 12
     - 8
   * - ``sg13g2_nor2_1``
     - 5
     - 10
     - 6
   * - ``sg13g2_a21oi_1``
     - 5
     - 10
     - 6
   * - ``sg13g2_nand2_1``
     - 3
     - 6
     - 2
   * - ``sg13g2_o21ai_1``
     - 3
     - 6
     - 2
   * - ``sg13g2_nand2b_1``
     - 3
     - 6
     - 4
   * - ``sg13g2_a22oi_1``
     - 2
     - 4
     - 0
   * - ``sg13g2_or2_1``
     - 2
     - 4
     - 2
   * - ``sg13g2_and3_1``
     - 2
     - 4
     - 2
   * - ``sg13g2_buf_2``
     - 2
     - 4
     - 0
   * - ``sg13g2_nor2b_1``, ``sg13g2_and2_1``, ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - 2 each
     - 0
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 2
     - 0

That is 27 clusters, 1,053 cells, 297 ``sg13g2_tielo`` and 27
``sg13g2_tiehi`` cells, about 12,800 um2. Inside the same outline the placed
utilization rises from 58.1% to 58.7% and the routed one from 59.0% to 59.7%,
and legalization moves no cell by more than 14.5 um. A constant 1 that a
change needs is taken from the cluster's ``sg13g2_tiehi``.

Release 1.4 sizes the partition's clusters again from what the offset change
takes on its base (plan, section Area recovery): 20 gates a lane, 10 from each
snapshot cluster, with no AND2 now that the reset no longer passes through a
gate in front of ``snapshot``. Every cluster holds twice that by type, so the
change and one more of its size fit in the snapshot clusters with no gate
rebuilt, two BUF_2 for new loads on nets that a second change would take past
the fanout limit, and one each of a few general types. The posterior and
control clusters take the same mix, and the top's clusters keep the mix
above. A reset clears ``snapshot`` through ``cn_scale``, so every change of
the check-node function must map a magnitude of 0 to 0 (``make scale-zero``).

.. list-table:: Partition spare cluster from release 1.4
   :header-rows: 1

   * - Cell
     - In a cluster
     - Offset change, from one snapshot cluster
   * - ``sg13g2_nor2_1``, ``sg13g2_nor2b_1``
     - 4 each
     - 2 each
   * - ``sg13g2_inv_1``
     - 3
     - 1
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``,
       ``sg13g2_or3_1``, ``sg13g2_xor2_1``
     - 2 each
     - 1 each
   * - ``sg13g2_nand2_1``, ``sg13g2_or2_1``, ``sg13g2_buf_2``
     - 2 each
     - 0
   * - ``sg13g2_nand2b_1``, ``sg13g2_and2_1``, ``sg13g2_xnor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_sdfrbpq_1``
     - 1 each
     - 0

That is 864 cells and 270 tie cells in the 27 clusters, 11,659 um2 placed.

The offset change on earlier bases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan gave the change on the bases of releases 1.1, 1.2 and 1.4 as
follows.

The patched RTL is synthesized with the base settings, and the registers whose
input function differs are found by comparing the base and the patched
netlists. Their new input cones are built against the routed netlist: a node
whose function already exists on a routed net takes that net, so the row-group
select of ``closing`` and its isolation gate stay, and only the decrement and
the final selection are new. On the release 1.2 base these are 240 gates (30 a
lane); the 1.1 base, without the isolation gate, took 230. On the 1.4 base,
whose snapshot takes its reset through the closing gate, the reset gates in
front of the snapshot bits are gone, and the change is 160 gates (20 a lane).
A register that the layout dropped because nothing reads it (four that only
feed an assertion) may stay out of the layout, provided no new cone reads it.

The change is metal-only. Every new gate takes a free spare of its type in the
cluster of its own minimum (plan, section Spare cells), or is rebuilt from
other types in that cluster, and only if neither fits does it go to another
cluster of its lane. A rebuild makes an AND2 from an AND3 with one input
doubled or from a NAND2 and an inverter, an OR3 from two OR2, and a NOR2B from
an inverter and a NOR2. On the 1.2 base 96 gates are rebuilt so, 304 spares
are used and no gate leaves its cluster; the spares lie a median of 34.5 um
and at most 170 um from their targets. On the 1.4 base every one of the 160
gates takes a spare of its own type in its own cluster, none rebuilt, a median
of 34.7 um and at most 118.5 um from its target. Every existing input is taken
from the nearest copy of its net with room under the fanout limit of 8. The
spares' tie pins are released by rewiring, and a tie net that would be left
without a load takes a tied pin of an unused spare of its cluster. The gate
that drove each changed data pin loses its output wire (80 gates on the 1.2
base, 64 on the 1.4 base), and the rest of the old cones stays placed and
wired. No cell is added, removed, moved or resized, and the fill stays.

On the 1.2 base, at the slow corner, the worst path into the changed snapshot
bits has 2.724 ns of setup slack in the base and 1.629 ns after the change
(7.299 ns period), against 2.060 and 1.130 ns on the 1.1 base, whose mapping
took spares from the other minimum's cluster. Its hold slack at the fast
corner goes from 0.327 to 0.263 ns. These are the layout flow's figures with
extracted parasitics; the check before the route gives +1.450 ns. The port
budgets are the same file (runs/ldpc_dec_eco.rst). On the 1.4 base the path
has 2.317 ns before and 1.676 ns after the change (+1.560 ns at the check
before the route), and its hold slack goes from 0.339 to 0.373 ns, with the
closing gates shut in reset by ``snap_reset`` (plan, section Area recovery).
