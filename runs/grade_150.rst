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
functional setup +0.641 ns (slow) and hold +0.065 ns (fast), shift hold +0.079
ns (fast), and a least budget margin of +0.135 ns at ``u_dec3``
``scan_out[11]`` (slow). The loop into the snapshot bits has +1.508 ns in the
flow's routed timing of the grade (+1.684 ns for the ECO'd 1.5 partition at
7.299 ns, +1.07 ns by the arithmetic of section Plan of the release), because
the grade synthesizes the offset logic and sizes it, where the ECO built it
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

Plan of the release
-------------------

The grade was planned as follows before any layout of it, from the routed
layouts of release 1.5 timed with the grade's constraints (design review,
rows 73 to 86). The design as built is described in the plan, section
150 MHz grade, and the grade's measured figures are in the sections above.

The grade is a second sign-off of the same block at a core clock of 150 MHz
(6.666 ns), with its own layouts of both levels, named ``ldpc_dec_150`` and
``bukoba_rx_150``. It is built from the offset min-sum RTL, the RTL of the 137
MHz product with the offset change of the plan, section Offset min-sum change
applied, which a new layout takes into the netlist as a new tape-out would.
The grade therefore has no metal-only change of its own, and it keeps the
spare plan (plan, section Spare cells) for later ones.

The partition's outline, pins and pin order, the SRAM places, the top's
outline, the partitions' places and channels, clk_fe, clk_apb, the shift
clock, the top's port budgets and the one-period bound on the crossings are
those of the 137 MHz product. Its RTL, constraints, flow and figures stay as
they are, and ``make signoff`` still builds and signs it off.

Slack at 6.666 ns
~~~~~~~~~~~~~~~~~

The starting point is the routed 137 MHz layout of release 1.5 (clean build of
948125b): the ECO'd partition, which carries the offset logic, and the top
with the ECO'd partition's netlist in all four places, timed flat. Each group
below was measured at 7.299 ns with the sign-off extraction, one corner a
session, and its worst path is then shifted to 6.666 ns by arithmetic. A path
captured one core period after its launch loses 0.633 ns of period and gains
0.019 ns of uncertainty, 0.614 ns in all. A crossing or reset bound of one
core period loses 0.633 ns, and paths on clk_fe and clk_apb alone keep their
slack. Hold does not depend on the period and is given as measured, at the
fast corner.

.. list-table:: Partition, ECO'd 1.5 layout
   :header-rows: 1

   * - Group
     - Worst setup path
     - Setup at 7.299 ns
     - At 6.666 ns
     - Hold func / shift
   * - Register to register
     - ``u_write.shift[2]`` to ``g_lane[4].u_lane.new_message[4]``
     - +1.106
     - +0.492
     - +0.152 / +0.152
   * - SRAM read
     - ``u_check.u_mem`` A_DOUT[6] to ``check_capture[6]``
     - +1.795
     - +1.181
     - +1.410 / +1.410
   * - SRAM write and address
     - ``post_write_enable`` to ``u_post0.u_mem`` B_MEN
     - +4.154
     - +3.540
     - +0.053 / untimed
   * - Clock gate enable
     - ``res_ready`` to ``u_unload`` clock gate
     - +1.121
     - +0.824 (with the new budget)
     - +0.260 / +0.260
   * - Write-back loop (240 snapshot bits)
     - ``u_layer.closed_word[1]`` to ``g_lane[1].u_lane.snapshot[26]``
     - +1.484
     - +0.870
     - +0.365 / +0.365
   * - Functional ports
     - ``res_ready``, ``llr_ready`` and ``res_data``
     - +1.121
     - +0.824 and more (with the new budget)
     - +0.080 / +0.080
   * - Scan input into a chain
     - ``scan_in[2]`` to ``check_capture[10]`` SCD
     - +0.679
     - +0.065
     - +0.089 / +0.089
   * - Chain end to scan output
     - ``check_capture[11]`` to ``scan_out[2]``
     - +0.844
     - +0.230
     - +0.087 / +0.087
   * - Reset release
     - ``rst`` to ``g_lane[5].u_lane.queue_out[6]``
     - +1.354
     - +0.740
     - +0.111 / +0.111

.. list-table:: Top, flat with the ECO'd partition
   :header-rows: 1

   * - Group
     - Worst setup path
     - Setup at 7.299 ns
     - At 6.666 ns
     - Hold func / shift
   * - clk_core register to register in the top
     - ``u_collect.turn[0]`` to ``u_collect.mac_data[18]``
     - +1.210
     - +0.596
     - +0.068 / +0.068
   * - Deinterleaver SRAM read
     - ``u_deint.u_bank0.u_mem`` A_DOUT[29] to ``u_deint.capture[0][23]``
     - +1.917
     - +1.303
     - +1.485 / +1.485
   * - clk_fe register to register
     - ``u_fe_rx.phase[8]`` to ``u_fe_rx.yr[1][13]``
     - +0.249
     - +0.249 (clk_fe unchanged)
     - +0.098 / +0.098
   * - Partition internal, flat
     - ``u_dec0`` ``u_write.shift[2]`` to ``new_message[4]``
     - +1.113
     - +0.499
     - +0.053 / +0.078
   * - Top into the partitions
     - ``u_deal.llr_data[29]`` to ``u_dec3`` ``u_load.data_pin[29]``
     - +3.291
     - +2.677
     - +0.327 / +0.327
   * - Partitions into the top
     - ``u_dec0`` ``u_load.llr_ready`` to ``u_deal`` clock gate
     - +4.068
     - +3.454
     - +0.125 / +0.125
   * - Crossing clk_fe to clk_core
     - ``u_llr_fifo.entries[12][1]`` to ``u_llr_fifo.rd_data[1]``
     - +5.239
     - +4.606
     - false path
   * - Other crossings
     - clk_apb to clk_fe, ``u_cfg_sync.u_fe_send.held[2]``
     - +5.873 and more
     - +5.240 and more
     - false path
   * - MAC stream
     - ``mac_ready`` to ``u_collect.out_status[8]``
     - +1.820
     - +1.206
     - +0.107 / +0.107
   * - Scan input into a clk_fe chain
     - ``scan_in[66]`` to ``u_llr_fifo.entries[12][9]`` SCD
     - +0.255
     - -0.378
     - untimed / +0.052
   * - Scan input into a clk_apb chain
     - ``scan_in[70]`` to ``u_cfg_sync.u_fe_send.held[47]`` SCD
     - +0.300
     - -0.333
     - untimed / +0.054
   * - Scan input into a clk_fe chain, shift hold
     - ``scan_in[64]`` to ``u_fe_rx.chip_imag[3][8]`` SCD
     - 
     - 
     - untimed / +0.016

The partition's worst path at 6.666 ns is the scan input into the first flop
of a chain, at +0.065 ns with the scan ports' 137 MHz split. Its port buffer
is a ``sg13g2_buf_1`` that drives 111 fF of wire with a 0.7 ns slew, so the
capture flop's setup is 0.51 ns, and the repair had no reason to size it at
137 MHz. The grade gives the partition more of the scan budget (Port budgets
below), which puts the path at about +0.77 ns. The next paths have
about 0.5 ns. An SRAM read leaves 0.58 ns for wire and skew at 6.666 ns
(1.20 ns at 7.299 ns): the measured clock-to-output with derate is 5.56 ns
and the capture setup 0.32 ns. With the datasheet's worst clock-to-output
(5.85 ns with derate) it would leave 0.30 ns. The capture registers sit
behind the decoder's clock gate ``u_dec_gate`` and the SRAM clocks do not,
so the SRAM clocks arrive 0.6 ns ahead of their capture registers, and the
read gains that by the tree's structure. The loop with the offset logic in
place keeps +0.870 ns by the sign-off extraction (+1.07 ns by the flow's own
extraction, which reads about 0.2 ns more optimistic on this path).

At the top, only the two scan input paths fail, and both are the first finding
of section Review findings of release 1.5. The worst path that functional
operation can exercise is on clk_fe, which the grade does not change, and the
worst clk_core path has about 0.5 ns.

Means
~~~~~

No group needs more than the flow's own repair at the grade's period. Both
levels are synthesized and laid out with the scripts of the 137 MHz product
and the grade's constraints, which give the period, the uncertainty, the
port budgets and the crossing bounds. The repair at every stage then sizes
and buffers against 6.666 ns. The port buffer of the scan inputs is the only
path under 0.1 ns by arithmetic, and sizing it is the repair's routine work.
Useful skew on the SRAM clocks, register placement at the SRAM pins and a
change of the floorplan inside the outline are not needed by these figures,
and no RTL change is planned. An RTL change would need a report's path as its
reason and a proof that it equals the offset RTL at every port in every
cycle.

Synthesis at 6.666 ns estimates the partition at 18,953 cells with 0.33 ns
to spare (0.58 ns at 7.299 ns). The layout is judged after placement and
after the clock tree, before any detailed route, and a run that does not
converge is stopped and its paths read. The flow's estimates read up to
0.2 ns more optimistic than the sign-off extraction on these paths (0.732
against 0.677 ns on the scan input of 1.5, 1.684 against 1.484 ns on the
loop), while the repair keeps no setup margin. A level goes on to detailed
routing only with at least +0.2 ns of setup in the flow's report after the
tree and no global routing overflow; otherwise the repair is given a setup
margin, as a named difference of the grade's settings.

Port budgets
~~~~~~~~~~~~

Every functional port of the partition takes half of the 6.666 ns period,
3.333 ns, on each side of the boundary, counted from the mean clock arrival at
each level's registers as before. Of the scan ports' functional budget the top
took 5.0 ns at 137 MHz, but its side (the die-edge wire and a buffer) used at
most 3.66 ns there, while the partition's side left only +0.065 ns at 6.666
ns. The grade gives the top 4.3 ns and the partition 2.366 ns. Shift mode
keeps 20 ns on each side. The grade's budget file holds these figures, and the
top's repair keeps its side of each partition output to the partition's budget
less 0.4 ns, read from that file. Its bound on the partition inputs ends at
the model's setup check and leaves the top more than its side, so flat timing
alone holds the inputs to their budget. Flat timing of both levels in both
modes at both corners shows that the sides add up.

Power and area
~~~~~~~~~~~~~~

Power scales with the part that runs on clk_core. In the ECO'd partition of
release 1.5 that is all but 0.007 mW of leakage, so the 29.828 mW at 137 MHz
become 32.66 mW at 150 MHz, 1.24 mW under the grade's 33.9 mW. The top
counts each partition with the partition's own run (4 x 32.66 = 130.64 mW).
Of the top's own 14.23 mW, the front end (4.12 mW) and the APB registers
(0.35 mW) run on clk_fe and clk_apb, and the other 9.76 mW are scaled as a
whole, though the crossings and the LLR FIFO are partly on the other clocks.
That gives at most 145.8 mW against the goal of 151.0 mW. The repair at the
shorter period and the top's clock trunk (section Review findings of release
1.5) add cells and take some of this margin.

The 1.5 partition is 58.12% placed and 59.52% routed, and the metal-only
change left both figures. The grade is expected a few tenths of a point
higher, from sizing at the scan inputs and on the paths near 0.5 ns. Its
own open list bounds its utilization at its figure rounded up by at most
0.3 points.


Checks
~~~~~~

``make signoff-150`` builds both levels of the grade in build/grade_150 from a
clean checkout to GDS and runs the whole sign-off of each (configurations
``ldpc_dec_150`` and ``bukoba_rx_150``, which include the grade's locked
limits). It also runs the partition's networks check, the floorplan checks
placed and routed against the grade's own open lists, the scan shift and
four-state checks, flat timing of both levels in both modes at both corners,
the clock skew check, the clock trunk check and its case, the IR sum and the
strict antenna deck on the top's GDS, and it reports the loop's slack on the
routed partition. ``make lef-compare-150`` compares the grade's partition
abstract with the 137 MHz one, and CI runs the grade's benches on the offset
RTL at 6.666 ns (``make bench-150``). The placed netlist is proved equal to
the offset RTL, and the sign-off proves the routed netlists. ``make
handoff-150`` and ``make power-estimate-150`` write the grade's hand-off views
and supply estimate. The partition's mutant draw is that of the ECO'd
partition on the same RTL, and its survivor proofs on the offset RTL (``make
mutant-proofs-eco``) stand for the grade too.

Review findings of release 1.5
------------------------------

The top's worst functional setup path at 137 MHz (+0.213 ns in the top's
report) is ``scan_in[66]`` into the scan input of ``u_llr_fifo.entries[12][9]``,
a clk_fe flop. With ``scan_en`` held low the path cannot occur, but the
functional constraints count every ``scan_in`` from clk_core's mean
arrival, so the timer takes it as a clk_core to clk_fe crossing under the
one-period bound, with the launch at clk_core's late insertion delay. At
6.666 ns it fails by 0.378 ns, and ``scan_in[70]`` into a clk_apb chain by
0.333 ns. The grade's functional constraints count each scan input and output
against the clock of its chain, as shift mode does (chains 64 to 66 on
clk_fe, 70 and 71 on clk_apb, the rest on clk_core), with the same 2.9 ns.
The reports then give the top's worst path that functional operation can
exercise, ``u_fe_rx.phase[8]`` to ``u_fe_rx.yr[1][13]`` on clk_fe at +0.249
ns in 1.5. The 137 MHz constraints keep the old form in this release.

In 1.5 the top's clk_core reached its registers at 3.48 ns at the slow corner
against 3.00 ns in 1.4, with the top's scripts unchanged. The partition's
timing model is not the cause: its ``max_clock_tree_path`` rise arc, the only
arc that the tree builder balances against, rose from 1.885 to 1.941 ns, and
the partition's registers sit 1.93 ns behind its pin in the top against 1.91
ns. The cause is where the builder put the four partition clock pins. In 1.4
the root drove a leaf buffer at each pin, and the pins were reached at 1.08
to 1.17 ns. In 1.5 the pins became leaves six levels down the H-tree of the
top's own registers and were reached at 1.50 to 1.52 ns, and the top's
registers, balanced to the pin arrival plus the model's insertion delay,
followed them. Of the 0.48 ns, 0.39 ns is the later pins, 0.02 ns the
partition's own insertion and 0.07 ns the balance. The choice is not smooth
in its inputs: with the 1.5 placement and model, a 1 ps change of the model's
arcs moved the top's registers by 0.34 ns, and the flow set no latency target
that would hold it. This was found by rebuilding 1.4 (4bdde87) and running
the tree step on each placement with each model.

The grade's top therefore plans the clk_core trunk to the partitions before
the tree step (flow/bukoba_rx/clock_trunk.tcl): from the clk_core port a
``sg13g2_buf_8`` every 500 um to a hub between the two columns of partition
pins, a hub for each column and a leaf buffer at each pin. Its cells are
dont_touch, and the tree builder keeps its nets and builds the rest. The
insertion delay target of the top's registers is then the trunk's arrival at
the pins plus the partition's insertion delay, which the builder takes from
the grade's own partition model. The skew target is the clock skew check's
bound, which judges the result rather than steering the builder: the mean
arrival at each partition's registers within 0.15 ns (the hold uncertainty and
the repair's hold margin) of that at the top's. On the 1.5 top and views, a
trial with this trunk reached the pins at 1.23 to 1.24 ns and the top's
registers at 3.11 ns (slow) and 1.23 ns (fast), with the partitions 0.02 to
0.04 ns after them, in place of 3.48 and 1.36 ns. It took 371 clock buffers
against 324. A check of the routed top fails unless each partition pin is fed
by the trunk alone, and the clock skew check reports the insertion delay of
every group of sinks at both levels. A global skew target is not set, because
it moves no latency and would pull the top's SRAM clocks, which arrive 0.7 ns
ahead of their capture registers, level with the registers. The 137 MHz top
keeps the tree of release 1.5.

The top's shift hold at the fast corner was +0.016 ns in 1.5 (+0.023 ns in
1.4), on ``scan_in[64]`` into ``u_fe_rx.chip_imag[3][8]``. The path has one
port buffer and 0.052 ns of delay from the input's zero minimum delay at
clk_fe's early arrival, and the capture clock comes late behind the clock
gate ``u_fe_rx.u_gate``. The flow's hold repair reads only the functional
constraints, and there the input counted from clk_core, so the path was a
clk_core to clk_fe crossing, whose hold is not checked. The repair never saw
it. With the scan inputs counted against their chain's clock, the
functional constraints give these paths the same hold check as shift mode,
and the repair keeps its 0.1 ns margin on them. Shift mode alone still
times the resets as inputs of their own domain (1.5: ``rst_apb_n`` +0.118
ns, ``rst_core_n`` +0.219 ns, ``rst_fe_n`` +0.437 ns), which the repair does
not see; the grade's record gives their figures. The
grade's figure is recorded beside those of 1.4 and 1.5, and a path under
+0.020 ns is named with its cause.

Review cases
------------

These cases were worked through this plan before the grade's layout.

- A posterior SRAM read at the slow corner. ``u_post0.u_mem`` A_DOUT into its
  capture register has +1.826 ns at 7.299 ns and about +1.21 ns at 6.666 ns:
  5.56 ns of clock to output with the derate, 0.32 ns of setup, no wire to
  speak of, and the SRAM's clock 0.6 ns ahead of the capture register's. The
  grade's sign-off times it at every corner.
- The write-back loop with the offset logic in place keeps about +0.87 ns by
  the sign-off extraction. ``make signoff-150`` reports the loop's slack on
  the routed partition, and the sign-off times it.
- A partition output into the top across the channel. ``llr_ready`` of
  ``u_dec0`` into the dealer's clock gate has +3.45 ns at 6.666 ns flat, and
  ``res_data`` into the collector +4.45 ns. The top's repair keeps its side
  of each partition output within 2.933 ns of the mean arrival (the 3.333 ns
  budget less 0.4 ns), and flat timing checks the whole path in both modes
  at both corners.
- The LLR FIFO across clk_fe to clk_core. The worst path under the bound, a
  FIFO word into ``rd_data``, has +5.24 ns at 7.299 ns and +4.61 ns under the
  6.666 ns bound, and the Gray pointers into their synchronizers' first stage
  have more. The bound ignores clock latency, so the later trees of the top
  do not move it. The sign-off's crossings check and flat timing cover it.
- Hold at the fast corner after upsizing. The flow repairs hold at both
  corners with a 0.1 ns margin after the tree and after global routing, on
  the functional constraints. These time the scan stitches too, since the
  scan data pin's check stays with ``scan_en`` held, and now also the top's
  scan inputs against their chain's clock. Shift mode adds only the resets
  as inputs of their domain, and the crossing receivers' data inputs, whose
  hold is not checked in that mode. The sign-off times hold in both modes at
  every corner, and flat timing across both levels at the fast corner.
