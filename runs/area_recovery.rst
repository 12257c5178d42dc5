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
