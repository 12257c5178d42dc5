150 MHz grade, release 1.6
==========================

The grade lays both levels out anew at a clk_core period of 6.666 ns from
the offset min-sum RTL, in the outlines, pins and SRAM places of the 137 MHz
product (plan, section 150 MHz grade). The figures come from the clean
checkout of commit 60a73af (Make signoff from a clean checkout, release
1.6). The working build before it, with the same scripts, gave the same
figures at every stage given here. The 137 MHz figures are those of the
ECO'd design of release 1.5 (clean checkout of 948125b), which has the same
RTL.

Stages
------

Both levels were judged after placement and after the clock tree before
any detailed route, as the plan asks.

The partition's synthesis at 6.666 ns estimated 18,950 cells with 0.33 ns
to spare. After global placement, with ideal clocks and placement
parasitics, the worst setup path was -1.267 ns (total -35.7 ns), on 32
``u_check_ctrl.write_data`` bits and a few lane registers. Those paths start
at the reset register and take 3.57 ns through the reset tree, whose leaf
``rst_odd_tree0_8`` (``sg13g2_inv_1``) drives 0.20 pF, then a lane's
inverter of the reset and about 3.7 ns of control logic. The tree is
dont_touch, but the logic behind it is not. The timing repair after the
clock tree (1,124 cells sized up, 525 buffers, 157 cones rebuilt) brought
the worst path to +0.310 ns with propagated clocks, over the plan's +0.2 ns,
and 289 hold buffers took hold to its 0.1 ns margin, so the partition was
routed. The flow's routed report gave +0.721 ns of setup at the slow corner
and +0.079 ns of hold at the fast corner, and sign-off gave +0.617 and
+0.065 ns.

The top, laid out on the grade's partition views, had +0.493 ns after
placement. The clock trunk (10 cells, hub at 1508.64, 1084.86 um) fed the
four partition pins, and the tree builder built 293 clk_core buffers
against 324 in 1.5. The repair after the tree left +0.637 ns and 107 hold
buffers. The routed report gave clk_core +0.930 ns and clk_fe +0.656 ns of
setup at the slow corner, and sign-off +0.641 ns (a clk_fe path) and
+0.079 ns of hold.

The top's flow report also lists a path group of -0.084 ns at the input of
the antenna diode on ``u_dec3`` ``llr_ready`` (1.5: -0.027 ns on
``u_dec1`` ``res_data[2]``). The group comes from the maximum delays that
the top's repair puts through the partition outputs (flow/bukoba_rx/post_cts.tcl),
counted from the arrival at the pin, and a diode input right at the pin has
no time left after it. It is the flow's own aim and no sign-off constraint.
Flat timing holds the partition outputs to their budgets, with a least
margin of +0.135 ns.

The insertion delays came out as the plan set them: the partitions' pins at
the end of the trunk, and the top's clk_core registers at 3.09 ns (slow)
and 1.22 ns (fast), with the partitions' registers 0.037 to 0.044 ns earlier
at the slow corner and level at the fast one. The trial on the 1.5 views had
given 3.11 and 1.23 ns.

137 MHz against 150 MHz
-----------------------

The partition's area comes from ``make area-breakdown`` on the routed DEF
of each build (the ECO adds, removes and moves no cell, so the ECO'd 1.5
partition has the base's areas), power and slack from the whole sign-off
runs, insertion delay and skew from ``make clock-skew`` (mean arrival at the
registers; the partition's own from its pin, in a session of the partition
alone), and the IR sum from ``make ir-total``. The area breakdown covers the
partition; the top is given by its cells and cell area from its sign-off
run. The spare clusters of both levels come from the same scripts as in 1.5
and hold the same cells (the spare group of the breakdown is 1,134 cells and
11,659 um2 in both builds).

.. list-table:: Partition area, routed, in um2 (percent of the core of 1,327,705 um2)
   :header-rows: 1

   * - Group
     - 137 MHz, 1.5 ECO'd
     - 150 MHz grade
   * - SRAMs
     - 288,800 (21.75)
     - 288,800 (21.75)
   * - Registers
     - 319,917 (24.10)
     - 319,979 (24.10)
   * - Clock gates
     - 22,733 (1.71)
     - 22,733 (1.71)
   * - Reset, hold and isolation gates in front of D
     - 10,094 (0.76)
     - 10,103 (0.76)
   * - Other logic
     - 96,566 (7.27)
     - 94,712 (7.13)
   * - ``scan_en`` and ``rst`` networks
     - 897 inverters, 5,158 (0.39)
     - 890 inverters, 5,118 (0.39)
   * - Repair and scan port buffers
     - 1,562 cells, 10,749 (0.81)
     - 1,760 cells, 12,479 (0.94)
   * - Logic rebuilt by timing repair
     - 136 (0.01)
     - 365 cells, 3,466 (0.26)
   * - Clock tree buffers
     - 1,378 cells, 14,847 (1.12)
     - 1,313 cells, 14,196 (1.07)
   * - Hold buffers
     - 459 cells, 4,033 (0.30)
     - 497 cells, 4,155 (0.31)
   * - Spare cells
     - 11,659 (0.88)
     - 11,659 (0.88)
   * - Tie cells
     - 772 cells, 5,603 (0.42)
     - 772 cells, 5,603 (0.42)
   * - Used, routed
     - 790,295 (59.52)
     - 793,002 (59.73)
   * - Used, placed
     - 771,713 (58.12)
     - 771,298 (58.09)

.. list-table:: Both levels
   :header-rows: 1

   * - Figure
     - 137 MHz, 1.5 ECO'd
     - 150 MHz grade
   * - Partition cells, synthesis and placed
     - 18,924 and 21,853
     - 18,950 and 21,812
   * - Top's own cells, synthesis and placed; cell area
     - 10,555 and 13,899; 243,373 um2
     - 10,655 and 14,010; 245,133 um2
   * - Partition power, sign-off (goal)
     - 29.828 mW (31.0)
     - 32.581 mW (33.9)
   * - Partition supply estimate
     - 35.389 mW
     - 38.670 mW
   * - Top power with its partitions, sign-off (goal)
     - 133.540 mW (138.0)
     - 145.633 mW (151.0)
   * - Top supply estimate
     - 158.346 mW
     - 172.672 mW
   * - clk_core insertion, partition pin to its registers, slow / fast
     - 2.02 / 0.79 ns
     - 2.01 / 0.78 ns
   * - clk_core insertion, top port to the top's registers, slow / fast
     - 3.481 / 1.360 ns
     - 3.088 / 1.215 ns
   * - Partitions' registers against the top's, slow / fast
     - -0.056 to -0.035 / -0.007 to +0.004 ns
     - -0.044 to -0.037 / -0.000 to +0.002 ns
   * - Spread of the top's clk_core registers, slow / fast
     - 0.280 / 0.102 ns
     - 0.223 / 0.121 ns
   * - clk_fe and clk_apb insertion, slow
     - 2.081 and 0.785 ns
     - 1.752 and 0.686 ns
   * - IR sum, VDD / VSS (partition + top)
     - 0.240% / 0.203%
     - 0.310% / 0.215% (0.066% + 0.244%, 0.050% + 0.165%)
   * - Partition spares
     - 864 in 27 clusters, 160 taken by the offset change
     - 864 in 27 clusters, all free
   * - Top spares
     - 234 in 6 clusters
     - 234 in 6 clusters

.. list-table:: Partition, worst slack in ns and its path (sign-off, extracted)
   :header-rows: 1

   * - Check, mode, corner
     - 137 MHz, 1.5 ECO'd
     - 150 MHz grade
   * - Setup, func, slow
     - +0.678, ``scan_in[2] to check_capture[10]/SCD``
     - +0.617, ``scan_in[0] to check_capture[0]/SCD``
   * - Setup, func, fast
     - +1.560, ``scan_in[4] to u_check_ctrl.write_address[4]/SCD``
     - +1.612, ``scan_in[0] to check_capture[0]/SCD``
   * - Setup, shift, slow
     - +16.490, ``res_ready to u_unload.clockgate$_5/GATE``
     - +16.850, ``res_ready to u_unload.clockgate$_1/GATE``
   * - Setup, shift, fast
     - +17.921, ``res_ready to u_unload.clockgate$_5/GATE``
     - +18.042, ``res_ready to u_unload.clockgate$_1/GATE``
   * - Hold, func, slow
     - +0.198, ``post_write_data[30]/Q to u_post0.u_mem/B_DIN[30]``
     - +0.234, ``post_write_data[41]/Q to u_post1.u_mem/B_DIN[9]``
   * - Hold, func, fast
     - +0.053, ``post_write_data[11]/Q to u_post0.u_mem/B_DIN[11]``
     - +0.065, ``u_check_ctrl.write_data[8]/Q to u_check.u_mem/B_DIN[8]``
   * - Hold, shift, slow
     - +0.240, ``u_unload.base[6]/Q to u_shift_inv.word[7]/SCD``
     - +0.266, ``g_lane[2].u_lane.prefetch[33]/Q to g_lane[5].u_lane.old_message[4]/SCD``
   * - Hold, shift, fast
     - +0.075, ``post_write_data[51]/Q to g_lane[5].u_lane.queue[0][2]/SCD``
     - +0.082, ``g_lane[4].u_lane.queue_out[3]/Q to g_lane[4].u_lane.queue[1][3]/SCD``

.. list-table:: Top, worst slack in ns and its path (sign-off, extracted)
   :header-rows: 1

   * - Check, mode, corner
     - 137 MHz, 1.5 ECO'd
     - 150 MHz grade
   * - Setup, func, slow
     - +0.213, ``scan_in[66] to u_llr_fifo.entries[12][9]/SCD``
     - +0.641, ``u_fe_rx.phase[9]/Q to u_fe_rx.yi[0][9]/D``
   * - Setup, func, fast
     - +2.746, ``scan_in[66] to u_llr_fifo.entries[12][9]/SCD``
     - +2.661, ``mac_ready to u_collect.out_status[2]/D``
   * - Setup, shift, slow
     - +25.381, ``rst_apb_n to apb_pready``
     - +25.015, ``rst_apb_n to apb_pready``
   * - Setup, shift, fast
     - +26.294, ``rst_apb_n to apb_pready``
     - +26.168, ``rst_apb_n to apb_pready``
   * - Hold, func, slow
     - +0.180, ``u_deint.cw_data[15]/Q to u_deal.skid_data[15]/D``
     - +0.238, ``fe_data[7] to u_fe_rx.beat_data[7]/D``
   * - Hold, func, fast
     - +0.068, ``u_deint.cw_data[15]/Q to u_deal.skid_data[15]/D``
     - +0.079, ``fe_data[7] to u_fe_rx.beat_data[7]/D``
   * - Hold, shift, slow
     - +0.126, ``scan_in[64] to u_fe_rx.chip_imag[3][8]/SCD``
     - +0.238, ``fe_data[7] to u_fe_rx.beat_data[7]/D``
   * - Hold, shift, fast
     - +0.016, ``scan_in[64] to u_fe_rx.chip_imag[3][8]/SCD``
     - +0.079, ``fe_data[7] to u_fe_rx.beat_data[7]/D``

The top's worst functional setup path of 1.5, ``scan_in[66]`` into a clk_fe
chain, is gone: the grade counts the scan inputs against their chain's clock,
and its worst setup path is a clk_fe path of the front end, which the grade
does not change. The top's shift hold is +0.079 ns at the fast corner,
against +0.016 ns in 1.5 and +0.023 ns in 1.4, on ``fe_data[7]``; no path
of either mode is under +0.020 ns. The resets, which shift mode alone times
as inputs of their domain, have +0.360 ns (``rst_core_n``), +0.254 ns
(``rst_fe_n``) and +0.143 ns (``rst_apb_n``) of hold at the fast corner in
flat timing of the grade's sign-off netlists and extraction (1.5: +0.219,
+0.437 and +0.118 ns).

Flat timing of both grade levels passes at both corners in both modes:
functional setup +0.641 ns (slow) and hold +0.065 ns (fast), shift hold
+0.079 ns (fast), and a least budget margin of +0.135 ns at ``u_dec3``
``scan_out[11]`` (slow). The loop into the snapshot bits has +1.508 ns in
the flow's routed timing of the grade (+1.684 ns for the ECO'd 1.5
partition at 7.299 ns, +1.07 ns by the plan's arithmetic), because the
grade synthesizes the offset logic and sizes it, where the ECO built it
from drive-1 spares.

Not run
-------

- The cases of the flat timing, clock skew, floorplan and scan checks run on
  the 137 MHz files (``make check-cases``), not on the grade's; the grade's
  own clock trunk check ran with its case.
- The survivor proofs were not run again: the RTL, the proofs and the offset
  patch are those of their 1.5 runs (clean clone of 0e6c764, ``make
  mutant-proofs-eco``).
- The typical corner is given by sign-off only, not in the tables.
