137 MHz top, release 1.7
========================

Release 1.7 lays out the 137 MHz top again on the unchanged 1.5 partitions,
with the scan ports counted against their chain's clock in the functional
constraints and the planned clk_core trunk (section Plan of the release). The
figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit 01f69d4 (runs/make_signoff_clean_1_7.rst). The 1.5 figures are
those of the clean clone of 6d04b60, which rebuilt the 1.5 product with the
1.5 scripts and constraints and held every figure to the 1.5 record
(runs/make_signoff_clean_1_6.rst).

Layout
------

Synthesis gave the netlist of 1.5, byte for byte, and placement left +0.185 ns of
setup with ideal clocks (1.5: +0.171 ns). The trunk took ten ``sg13g2_buf_8`` cells with its
hub at (1508.64, 1084.86) um, the same places as in the 150 MHz grade, and
the tree builder built 278 clk_core buffers below it against 324 in 1.5, 192
for clk_fe and 57 for clk_apb (187 and 66 in 1.5). The repair after the tree
added 95 hold buffers and the one at global route 299 (1.5: 97 and 195).

The first layout with the trunk failed the sign-off's fanout check on one
pin: the clk_apb port drove nine cells against the cells' limit of eight,
five branch buffers and four leaf buffers of the tree. The tree builder keeps
its own cells to the limit but not the port, and in 1.5 the port drove
three. The step after the tree (flow/bukoba_rx/post_cts.tcl) now puts the
surplus of any clock port behind one ``sg13g2_buf_4`` at the loads that lie
closest together, which here took two of the nine:

.. code-block:: text

   clock port clk_apb: 2 of 9 loads behind a buffer at (2667.36 1084.86)

The 150 MHz grade's top drives at most seven cells from a clock port, so
the step does nothing there. Its top was laid out again from synthesis with
the new step on the 1.6 partition views: the DEF is byte-identical to that
of release 1.6 and KLayout's comparison finds the GDS equal (only the dates
in the GDS records differ), so the grade's figures stand.

The flow's routed report gives +1.244 ns (clk_core), +0.526 ns (clk_fe) and
+7.498 ns (clk_apb) of setup at the slow corner and +0.064 ns of hold at the
fast corner (clk_fe). Its path group at the partition outputs, the repair's
own aim, is +0.252 ns (1.5: -0.027 ns). Global routing ended with 14 tracks
of overflow on 11 edges and no edge short of tracks (1.5: 35 on 26), and
the router with no violation.

The hold buffers rose from 292 to 394. Of the new ones, 32 sit in front of
``u_collect.link_data``, the registers that take ``res_data`` from the
partitions. The trunk gives each partition pin a branch of its own, so the
top's hold paths from the partitions no longer share clock cells with their
capture registers and lose the common path credit (0.021 to 0.051 ns at the
fast corner in 1.5; section Plan of the release, Review cases). Four sit on the
scan inputs that the repair now sees, three on ``scan_in[64]`` and one on
``scan_in[70]``. Most of the rest are on clk_fe paths, whose tree the new
placement spread from 0.10 to 0.25 ns at the slow corner.

.. image:: ../doc/images/bukoba_rx_routed.png
   :width: 480

1.5 against 1.7
---------------

Slack and power come from the whole sign-off runs, insertion delays from
``make clock-skew`` (mean arrival at the registers), the IR sum from ``make
ir-total``, the buffers from the layout logs and the routed DEF, and the
slack by path group from ``make group-slack`` on the sign-off databases and
extraction with the partition models. The 1.5 figures are those of its own
constraints, the 1.7 figures those of the new ones. The ECO'd top is the
base top's database with the ECO'd partition's views, so it has the base's
cells and buffers.

.. list-table:: Top, worst slack in ns and its path (sign-off, extracted)
   :header-rows: 1
   :widths: 20 40 40

   * - Check, mode, corner
     - 1.5 (base and ECO'd)
     - 1.7 (base and ECO'd)
   * - Setup, func, slow
     - +0.213, ``scan_in[66] to u_llr_fifo.entries[12][9]/SCD``
     - +0.476, ``u_fe_rx.phase[10]/Q to u_fe_rx.yr[0][11]/D``
   * - Setup, func, fast
     - +2.746, ``scan_in[66] to u_llr_fifo.entries[12][9]/SCD``
     - +3.127, ``fe_start to u_fe_rx.beat_start/D``
   * - Setup, shift, slow
     - +25.381, ``rst_apb_n to apb_pready``
     - +25.416, ``rst_apb_n to apb_pslverr``
   * - Setup, shift, fast
     - +26.294, ``rst_apb_n to apb_pready``
     - +26.304, ``rst_apb_n to apb_pslverr``
   * - Hold, func, slow
     - +0.180, ``u_deint.cw_data[15]/Q to u_deal.skid_data[15]/D``
     - +0.261, ``u_fe_rx.phase[11]/Q to u_fe_rx.phase[5]/SCD``
   * - Hold, func, fast
     - +0.068, ``u_deint.cw_data[15]/Q to u_deal.skid_data[15]/D``
     - +0.083, ``u_fe_rx.phase[11]/Q to u_fe_rx.phase[5]/SCD``
   * - Hold, shift, slow
     - +0.126, ``scan_in[64] to u_fe_rx.chip_imag[3][8]/SCD``
     - +0.261, ``u_fe_rx.phase[11]/Q to u_fe_rx.phase[5]/SCD``
   * - Hold, shift, fast
     - +0.016, ``scan_in[64] to u_fe_rx.chip_imag[3][8]/SCD``
     - +0.083, ``u_fe_rx.phase[11]/Q to u_fe_rx.phase[5]/SCD``

.. list-table:: Top, worst slack by path group (ns), base design
   :header-rows: 1
   :widths: 22 12 12 54

   * - Mode, check, corner, group
     - 1.5
     - 1.7
     - Worst path of 1.7
   * - func, setup, slow, clk_core
     - +1.213
     - +1.351
     - ``u_collect.turn[1]/Q to u_collect.res_ready[0]/D``
   * - func, setup, slow, clk_fe
     - +0.249
     - +0.476
     - ``u_fe_rx.phase[10]/Q to u_fe_rx.yr[0][11]/D``
   * - func, setup, slow, clk_apb
     - +6.513
     - +7.335
     - ``apb_paddr[8] to u_apb.apb_prdata[1]/D``
   * - func, setup, slow, path delay
     - +0.213
     - +5.030
     - ``u_llr_fifo.entries[13][2]/Q to u_llr_fifo.rd_data[2]/D``
   * - func, setup, fast, clk_core
     - +3.220
     - +3.161
     - ``mac_ready to u_collect.out_status[2]/D``
   * - func, setup, fast, clk_fe
     - +3.086
     - +3.127
     - ``fe_start to u_fe_rx.beat_start/D``
   * - func, setup, fast, clk_apb
     - +9.579
     - +9.880
     - ``apb_paddr[8] to u_apb.apb_prdata[1]/D``
   * - func, setup, fast, path delay
     - +2.746
     - +6.493
     - ``u_llr_fifo.entries[8][5]/Q to u_llr_fifo.rd_data[5]/D``
   * - func, hold, slow, clk_core
     - +0.180
     - +0.318
     - ``u_deint.cw_seq[6]/Q to u_deal.queue[11][6]/SCD``
   * - func, hold, slow, clk_fe
     - +0.337
     - +0.261
     - ``u_fe_rx.phase[11]/Q to u_fe_rx.phase[5]/SCD``
   * - func, hold, slow, clk_apb
     - +0.429
     - +0.292
     - ``u_stat_sync.u_counter_receive.data[65]/Q to u_apb.drop_previous[9]/SCD``
   * - func, hold, fast, clk_core
     - +0.068
     - +0.099
     - ``u_collect.cw_count[22]/Q to u_stat_sync.u_counter_send.held[86]/D``
   * - func, hold, fast, clk_fe
     - +0.098
     - +0.083
     - ``u_fe_rx.phase[11]/Q to u_fe_rx.phase[5]/SCD``
   * - func, hold, fast, clk_apb
     - +0.147
     - +0.093
     - ``u_stat_sync.u_counter_receive.data[65]/Q to u_apb.drop_previous[9]/SCD``
   * - shift, setup, slow, clk_core
     - +28.516
     - +28.449
     - ``rst_core_n to u_deint.bank_addr[0][4]/D``
   * - shift, setup, slow, clk_fe
     - +29.128
     - +28.791
     - ``rst_fe_n to u_fe_rx.u_gate.u_cell/GATE``
   * - shift, setup, slow, clk_apb
     - +25.381
     - +25.416
     - ``rst_apb_n to apb_pslverr``
   * - shift, setup, fast, clk_core
     - +32.495
     - +32.490
     - ``rst_core_n to u_deint.bank_addr[0][4]/D``
   * - shift, setup, fast, clk_fe
     - +32.724
     - +32.600
     - ``rst_fe_n to u_fe_rx.u_gate.u_cell/GATE``
   * - shift, setup, fast, clk_apb
     - +26.294
     - +26.304
     - ``rst_apb_n to apb_pslverr``
   * - shift, hold, slow, clk_core
     - +0.180
     - +0.318
     - ``u_deint.cw_seq[6]/Q to u_deal.queue[11][6]/SCD``
   * - shift, hold, slow, clk_fe
     - +0.126
     - +0.261
     - ``u_fe_rx.phase[11]/Q to u_fe_rx.phase[5]/SCD``
   * - shift, hold, slow, clk_apb
     - +0.219
     - +0.292
     - ``u_stat_sync.u_counter_receive.data[65]/Q to u_apb.drop_previous[9]/SCD``
   * - shift, hold, fast, clk_core
     - +0.068
     - +0.099
     - ``u_collect.cw_count[22]/Q to u_stat_sync.u_counter_send.held[86]/D``
   * - shift, hold, fast, clk_fe
     - +0.016
     - +0.083
     - ``u_fe_rx.phase[11]/Q to u_fe_rx.phase[5]/SCD``
   * - shift, hold, fast, clk_apb
     - +0.054
     - +0.093
     - ``u_stat_sync.u_counter_receive.data[65]/Q to u_apb.drop_previous[9]/SCD``

The ECO'd top gives the same figure and path in every row, in 1.5 and in
1.7. The group ``path delay`` holds the crossings under their one-period
bound; in 1.5 it held the false scan input crossing as well. Shift mode times
no path under a bound.

.. list-table:: Scan inputs of the clk_fe and clk_apb chains, worst slack (ns)
   :header-rows: 1

   * - Port
     - Setup, func, slow: 1.5 / 1.7
     - Hold, shift, fast: 1.5 / 1.7
   * - ``scan_in[64]``
     - +0.283 / +3.755
     - +0.016 / +0.177
   * - ``scan_in[65]``
     - +0.250 / +3.731
     - +0.039 / +0.142
   * - ``scan_in[66]``
     - +0.213 / +3.466
     - +0.052 / +0.193
   * - ``scan_in[70]``
     - +0.258 / +15.643
     - +0.054 / +0.137
   * - ``scan_in[71]``
     - +0.280 / +15.821
     - +0.073 / +0.114

In 1.7 the functional hold of these ports equals their shift hold, since both
modes count them from their chain's clock.

.. list-table:: Clocks, cells, power and drop
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.7
   * - clk_core, top's registers, slow / fast (ns)
     - 3.481 / 1.360
     - 3.120 / 1.236
   * - clk_core, partitions' registers against the top's, slow
     - -0.057 to -0.036 (ECO'd -0.056 to -0.035)
     - -0.080 to -0.068 (ECO'd -0.079 to -0.068)
   * - clk_core, partitions' registers against the top's, fast
     - -0.007 to +0.003 (ECO'd -0.007 to +0.004)
     - -0.017 to -0.012 (ECO'd -0.016 to -0.011)
   * - clk_core, spread of the top's registers, slow / fast
     - 0.280 / 0.102
     - 0.245 / 0.106
   * - clk_fe, slow / fast (spread at slow)
     - 2.081 / 0.807 (0.103)
     - 1.874 / 0.723 (0.250)
   * - clk_apb, slow / fast (spread at slow)
     - 0.785 / 0.305 (0.044)
     - 0.749 / 0.291 (0.184)
   * - Tree buffers built, clk_core, clk_fe, clk_apb
     - 324, 187, 66
     - 278 and 10 trunk cells, 192, 57, and 1 at the clk_apb port
   * - Clock buffers in the routed top (flow's report)
     - 577
     - 528, with 38 other buffers against 28
   * - Hold buffers, after the tree and at global route
     - 97 and 195 (292)
     - 95 and 299 (394)
   * - Cells placed; cell area
     - 13,899; 243,373 um2
     - 13,988; 244,394 um2
   * - Clock power of the top, sign-off
     - 3.636 mW
     - 3.544 mW
   * - Power, top with its partitions (goal 138.0 mW)
     - 134.701 mW, ECO'd 133.540 mW
     - 134.635 mW, ECO'd 133.474 mW
   * - Supply estimate
     - 159.504 mW, ECO'd 158.346 mW
     - 159.438 mW, ECO'd 158.280 mW
   * - IR drop of the top, VDD
     - 0.183%
     - 0.208%
   * - IR sum, VDD / VSS
     - 0.241% / 0.204% (ECO'd 0.240% / 0.203%)
     - 0.266% / 0.197% (ECO'd 0.265% / 0.196%)

The figures are those that the plan of the release expected, but for two. The
hold buffers are 394 against about 300 to 380 (cause above). The partitions'
registers come 0.07 to 0.08 ns before the top's at the slow corner, where the
trial had them 0.02 to 0.04 ns after, inside the bound either way; the pins
are reached at about 1.11 ns (3.04 ns less the 1.93 ns behind the pin),
against the plan's 1.2 ns. The top's own drop rose from 0.183% to 0.208% of
VDD, with the same grid and about the same power; its worst point moved with
the new placement.

The three faults of 1.5
-----------------------

**False crossing.** The worst functional setup path of the top and of flat
timing is ``u_fe_rx.phase[10]`` to ``u_fe_rx.yr[0][11]`` at +0.476 ns, a
clk_fe path of the front end's derotation that every symbol exercises (1.5:
``u_fe_rx.phase[8]`` to ``u_fe_rx.yr[1][13]`` at +0.249 ns, behind the false
crossing at +0.213 ns). Flat timing at the slow corner names the same path at
the same slack, and its worst clk_core path is inside a partition at +1.128
ns. The scan inputs of the clk_fe and clk_apb chains now have 3.47 ns and
15.6 ns of functional setup against their own clock.

**Clock tree.** The clk_core registers of the top are reached 3.120 ns after
the port at the slow corner and 1.236 ns at the fast corner, against 3.00 and
1.11 ns in 1.4 and 3.48 and 1.36 ns in 1.5, and the plan's 3.11 and 1.23 ns.
Each partition's registers lie 0.068 to 0.080 ns before them at the slow
corner and 0.012 to 0.017 ns at the fast corner, inside the bound of
0.15 ns. ``make clock-trunk-check`` passes on the top, every partition pin
behind six trunk cells, and its case refuses the top with a buffer put before
``u_dec1``'s pin:

.. code-block:: text

   PASS trunk: u_dec0/clk_core behind 6 trunk cells, last clock_trunk_u_dec0
   PASS trunk: u_dec1/clk_core behind 6 trunk cells, last clock_trunk_u_dec1
   PASS trunk: u_dec2/clk_core behind 6 trunk cells, last clock_trunk_u_dec2
   PASS trunk: u_dec3/clk_core behind 6 trunk cells, last clock_trunk_u_dec3
   clock trunk: PASS
   case: trunk_case (sg13g2_buf_1) put in front of u_dec1/clk_core
   FAIL trunk: u_dec1/clk_core behind 1 cells outside the trunk, such as trunk_case (sg13g2_buf_1)

The clock skew check's case changed its leaf buffer into a delay cell, which
with the trunk is the trunk's leaf ``clock_trunk_u_dec1``; the case refuses
the new top with ``u_dec1`` at +0.312 ns.

**Shift hold.** The top's shift hold at the fast corner is +0.083 ns, against
+0.016 ns in 1.5, on ``u_fe_rx.phase[11]`` to the scan input of
``u_fe_rx.phase[5]``, a stitch of a clk_fe chain. ``scan_in[64]`` into
``u_fe_rx.chip_imag[3][8]`` has +0.177 ns. No path of either mode at any
corner is under +0.020 ns. In flat timing at the fast corner the least hold
is inside the partitions, +0.052 ns in functional mode and +0.078 ns in
shift mode, as in 1.5.

Scan enable window
------------------

``make scan-enable-window`` ran on the sign-off netlists and extraction of
both 1.7 designs, and on the files of release 1.5 and of the 150 MHz grade
(release 1.6, clean clone of 60a73af) with the same commands. Every scan
enable pin of the design (25,459, of which 2,255 in the top and 5,801 in each
partition) is reached, in all three clock domains.

.. code-block:: text

   port      level   loads pin late pin early   latest earliest    setup     hold  slowest load
   scan_en   top      2255        -        -    7.976    0.710   12.193   18.228  u_fe_rx.map_shift[1]/SCE
   scan_en   u_dec0   5801    3.824    3.004    5.804    3.684   14.150   20.741  u_dec0/g_lane[4].u_lane.u_update_gate.u_cell/SCE
   scan_en   u_dec1   5801    7.235    5.928    9.081    6.554   10.827   23.602  u_dec1/g_lane[4].u_lane.u_update_gate.u_cell/SCE
   scan_en   u_dec2   5801    3.590    2.830    5.460    3.467   14.451   20.522  u_dec2/g_lane[4].u_lane.u_update_gate.u_cell/SCE
   scan_en   u_dec3   5801    7.375    5.776    9.254    6.418   10.669   23.464  u_dec3/g_lane[4].u_lane.u_update_gate.u_cell/SCE
   PASS scan_en: 25459 loads, least setup slack 10.669 ns at u_dec3/u_dec_gate.u_cell/SCE, least hold slack 18.228 ns at spare_deint_0_38/SCE
   PASS test_mode: 663 loads, least setup slack 10.240 ns at u_stat_sync.u_counter_receive.data[49]/D, least hold slack 18.016 ns at u_dec2/u_check.u_mem/A_REN
   scan enable window slow: PASS

.. list-table:: Latest arrival after the falling edge and least setup slack (ns), slow / fast corner
   :header-rows: 1

   * - Port
     - 1.5
     - 1.7
     - 150 MHz grade
   * - ``scan_en``, latest
     - 9.220 / 3.339
     - 9.254 / 3.427
     - 7.488 / 2.681
   * - ``scan_en``, least setup slack
     - 11.058 / 16.078
     - 10.669 / 15.864
     - 12.098 / 16.476
   * - ``test_mode``, latest
     - 9.398 / 3.607
     - 8.871 / 3.532
     - 6.676 / 2.445
   * - ``test_mode``, least setup slack
     - 9.815 / 15.352
     - 10.240 / 15.386
     - 12.427 / 16.466

The ECO'd 1.7 design gives 10.663 and 15.862 ns for ``scan_en``. The top's
share is the larger one at ``u_dec1`` and ``u_dec3``: their pins are reached
7.2 and 7.4 ns after the edge, against 3.6 and 3.8 ns at ``u_dec0`` and
``u_dec2``, because the top's enable is distributed by the timing repair's
buffers behind a ``sg13g2_buf_2`` port buffer (0.48 pF at a 1.52 ns slew).
The partition's own network adds 1.88 ns, as the networks check gives. The
window holds at every load by more than 10 ns, so the enable's change needs
no timed mode of its own. A planned tree for the top's enable is listed for
its next layout. The case, shift clocks of 4 ns, fails as it must:

.. code-block:: text

   FAIL scan_en: 25459 loads, least setup slack -7.331 ns at u_dec3/u_dec_gate.u_cell/SCE, least hold slack 0.228 ns at spare_deint_0_38/SCE
   scan enable window slow: FAIL

Reset tree leaf
---------------

The 150 MHz grade's partition showed a reset tree leaf ``sg13g2_inv_1``
driving 0.20 pF after placement. ``make reset-leaves`` lists the partition's
reset tree cells by load from the sign-off netlist and slow extraction. The
1.5 partition, which 1.7 keeps byte for byte, has such leaves too, though
less loaded: its most loaded ``sg13g2_inv_1`` is ``rst_odd_tree0_0`` at
0.134 pF with a 0.865 ns slew, and the routed grade's ``rst_odd_tree0_8``
drives 0.190 pF with a 1.195 ns slew. The cell's limits are 0.3 pF and
2.51 ns, and sign-off's electrical checks pass.

.. code-block:: text

   reset tree cells: 66
   reset tree rst_odd_tree1_0    sg13g2_inv_2   load 0.199 pF  slew 0.634 ns  fanout 8
   reset tree rst_odd_tree2_0    sg13g2_inv_4   load 0.178 pF  slew 0.338 ns  fanout 4
   reset tree rst_even_tree1_0   sg13g2_inv_2   load 0.139 pF  slew 0.472 ns  fanout 8
   reset tree rst_odd_tree0_0    sg13g2_inv_1   load 0.134 pF  slew 0.865 ns  fanout 8
   reset tree rst_even_tree1_2   sg13g2_inv_2   load 0.123 pF  slew 0.434 ns  fanout 8

The network hook sizes each tree level with one cell, not each cell by its
load, so a leaf far from its loads keeps drive 1. Sizing by load is listed
for the partition's next layout, since it would lay out both products'
partitions again.

Not run
-------

- The survivor proofs: the RTL, the proofs and the ECO patch are those of
  their 1.5 runs.
- The cases of the partition's checks (floorplan, networks, scan, known,
  ECO and mutant proof cases) on the 1.7 files: the partition is that of
  1.5, byte for byte. The top's cases that ran on the 1.7 files are the
  flat timing, clock skew, top floorplan, clock trunk and scan enable window
  cases.
- The typical corner is given by sign-off only.

Plan of the release
-------------------

The release was planned as follows before its layout, from the layouts of
release 1.5 and of the 150 MHz grade (design review, rows 87 to 90). The
design as built is described in the plan, sections Clocks and crossings and
Port budgets, and the release's measured figures are in the sections above.

Release 1.7 lays out the 137 MHz top again on the unchanged partitions of
release 1.5, base and ECO'd, and gives it the two changes that the 150 MHz
grade made to its top (runs/grade_150.rst, section Review findings of
release 1.5). The partitions' RTL, constraints, scripts, layouts and views, the
metal-only ECO with its patch and frozen table, the port budgets with the
137 MHz scan split (5.0 ns top, 2.299 ns partition), the locked limits and
the grade's files stay as they are. The ECO'd top is, as before, the new top
database with the ECO'd partition's view merged.

Constraints
~~~~~~~~~~~

constraints/bukoba_rx.func.sdc counts each scan input and output against
the clock of its chain, as shift mode and the grade do: chains 0 to 63 (the
partitions') and 67 to 69 on clk_core, 64 to 66 on clk_fe, 70 and 71 on
clk_apb, with the same 2.9 ns on each side and ``scan_en`` and
``test_mode`` still counted against clk_core. No port budget changes.

The top's worst functional setup path is then one that functional operation
can exercise. In 1.5 that was ``u_fe_rx.phase[8]`` to ``u_fe_rx.yr[1][13]``
on clk_fe at +0.249 ns, behind the false ``scan_in[66]`` crossing at
+0.213 ns; the new layout is repaired against the new constraints and
gives its own figure, which the record names. Flat timing reads the same
constraints and should name the same path or a clk_core path of about
+1.1 ns, the worst that it finds on the 1.5 layouts with these constraints.

With every scan output counted against its chain's clock, no scan port
crosses between clocks in functional mode. The crossings entry of the clk_fe
and clk_apb chains' outputs (signoff/bukoba_rx.scan_out.toml) would then
match nothing, which fails the crossings check, so the file goes and
``bukoba_rx`` and ``bukoba_rx_eco`` include only the limits and the common
file, as the grade's top does. No scan input had an entry: the inputs into
the clk_fe and clk_apb chains were timed under the one-period crossing bound.

Clock trunk
~~~~~~~~~~~

The top plans its clk_core trunk to the four partition clock pins before
the tree step (flow/bukoba_rx/clock_trunk.tcl), which becomes the default of
both products. The trunk is that of the grade, unchanged: a ``sg13g2_buf_8``
every 500 um from the clk_core port to a hub between the two columns of
partition pins, a hub for each column and a leaf at each pin, dont_touch,
with the tree builder building the rest of the tree and balancing the top's
registers against the pins' arrival plus the partition model's insertion
delay.

Expected figures, from the trial of this trunk on the 1.5 top and views (run
for the grade's review) and from the grade itself:

- Insertion delay. The top's clk_core registers at 3.11 ns (slow) and 1.23
  ns (fast), the trial's figures, against 3.00 and 1.11 ns in 1.4 and 3.48
  and 1.36 ns in 1.5. The grade, with its own partition model and
  extraction, came to 3.09 and 1.22 ns. In the top the 1.5 partition's
  registers sit 1.93 ns (slow) and 0.76 ns (fast) behind its pin (2.02 and
  0.79 ns in a session of the partition alone), so the trunk should reach
  the pins at about 1.2 ns and 0.47 ns. A result more than
  0.1 ns from the trial's figures is read before the route.
- Skew. The bound is that of the clock skew check: the mean arrival at each
  partition's registers within 0.15 ns of that at the top's registers at
  both corners. The trial gave 0.02 to 0.04 ns, the grade -0.044 to
  -0.037 ns (slow) and 0.000 to +0.002 ns (fast).
- Clock buffers and clock power. The trial's tree step built 371 clock
  buffers against 324 in 1.5, and the grade 293 clk_core buffers and the
  ten trunk cells. The sign-off's clock power of the 1.5 ECO'd top is
  3.636 mW; the grade's 3.859 mW at 150 MHz is 3.52 mW at 137 MHz. The new
  top is expected between 3.5 and 3.8 mW, and its total within 0.5 mW of
  1.5's 133.540 mW, under the goal of 138.0 mW.
- Hold buffers. The 1.5 top has 292 in its routed layout and the grade's
  top 371. The scan inputs into the clk_fe and clk_apb chains now get a
  hold check in the functional constraints, so the repair sees them and a
  few more buffers are expected, about 300 to 380.
- Shift hold. The repair keeps its 0.1 ns margin on the scan inputs in the
  functional constraints, so the top's shift hold at the fast corner should
  be near the grade's +0.079 ns, against +0.016 ns in 1.5. Any path under
  +0.020 ns is named with its cause.

The tree builder keeps its own cells within the cells' fanout limit of 8
but not the clock port. On the first layout of the top with the trunk the
clk_apb port drove nine cells, which the sign-off's fanout limit refuses, so
the step after the tree puts the surplus of any clock port behind one buffer
at the loads that lie closest together (flow/bukoba_rx/post_cts.tcl). The
1.5 top drives at most three cells from a clock port and the grade's top at
most seven, so the step leaves both as they were.

``make clock-trunk-check`` and its case run in ``make checks``, so ``make
signoff`` runs them on the 137 MHz top (once for the base and once in the
ECO'd run, which reads the same database) and ``make signoff-150`` on the
grade's top.

Scan enable window check
~~~~~~~~~~~~~~~~~~~~~~~~

The constraints hold ``scan_en`` and ``test_mode`` constant in both timed
modes, and the interface leaves the top's share of the enable's arrival
unmeasured. A project check, ``make scan-enable-window``, times the enable
on the flat design of both levels, from sign-off's netlists and extraction,
at the slow and the fast corner, for both products. It reports the latest
and earliest arrival from the ``scan_en`` port at every scan flop's enable
pin and every clock gate's test enable, for the top's own loads and for each
partition, and does the same for ``test_mode`` at its loads. It judges the
arrivals against the tester's window of the interface's Test section: the
enable changes at the falling edge of the 25 MHz shift clock, 20 ns from
either rising edge, so the latest arrival with the capture flop's setup and
the clock's insertion delay must come before the next rising edge, and the
earliest after the hold time past the last one. It fails if a load is not
reached, if a report cannot be read or if an arrival leaves the window, and
its case gives it a window too short for the measured arrival. In 1.5 the
partition's own network took 1.88 ns to its slowest load at the slow corner,
so the whole block is expected at a few nanoseconds, well inside the
window, and the enable's change then needs no timed mode of its own.

Reset tree leaf report
~~~~~~~~~~~~~~~~~~~~~~

The grade's partition showed a reset tree leaf, an ``sg13g2_inv_1``
driving 0.20 pF, because the partition's network hook sizes leaves by their
level in the tree and not by their load. Release 1.7 reports whether the
1.5 partition has the same leaf, with its load and slew at the slow corner,
and lists it for the partition's next layout; the hook is not changed,
since a change would lay out both products' partitions anew.

Review cases
~~~~~~~~~~~~

These cases were worked through this plan before the layout, on the 1.5
and 150 MHz layouts timed flat and with the partition's timing model (design
review, rows 87 to 90):

- ``scan_in[64]`` into the top's clk_fe chain. On the 1.5 layout with the new
  constraints it has +4.162 ns of setup (slow) and +0.126 and +0.016 ns of
  hold (slow and fast) in functional mode, which shift mode already gave.
  The functional constraints timed it before as a crossing under the
  one-period bound, with no hold check, and the setup repair sized its port
  buffer up. The flow's hold repair now sees it.
- A partition clock pin at the end of the trunk against a top register
  beside it, for hold at the fast corner in shift mode. The registers next to
  the west pins are clk_fe front-end registers that exchange nothing with the
  partitions, and those on the data links lie 460 to 700 um from the pins. No
  scan stitch crosses the boundary. The trunk takes away the clock path that
  top and partition registers shared (0.021 to 0.051 ns of pessimism credit
  in 1.5), and the functional repair sees that loss as flat timing does. The
  grade's worst boundary hold in shift mode at the fast corner is +0.188 ns.
- ``res_data`` into the collector in flat timing at the slow corner. On 1.5
  the top's side takes at most 1.375 ns of 3.65 ns, and the trunk adds about
  0.07 ns to it (0.19 ns with the partitions at the skew bound). The repair's
  bound on the partition inputs is looser than its aim (row 87), and the 1.5
  inputs use at most 2.771 ns.
- The ECO'd top on the unchanged trunk. The ECO'd partition model's clock
  insertion is 2.0 ps (slow) and 1.25 ps (fast) later than the base's, and
  its changed arcs take 6 to 8 ps of hold near the partition pins at the
  fast corner. The trunk check reads the base top's database, which the
  ECO'd top copies.

Checks
~~~~~~

``make signoff`` from a clean checkout rebuilds both levels, and the
partition DEFs and GDS are compared byte for byte with 1.5's. The top is
judged after placement and after the tree before its route. The whole
sign-off of all four levels runs with ``--record``, then the release runs
of both ECO'd levels, ``make handoff`` and ``make power-estimate``. The
grade's scripts change only where its settings were already explicit: the
trunk is the grade's and the grade passes its own constraints and trunk
setting, so its effective settings stay those of 1.6.
