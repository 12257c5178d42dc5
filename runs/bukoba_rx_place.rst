bukoba_rx placed
================

The top was floorplanned, scan-swapped, placed and stitched, with the
partitions' placed abstract and models. The die is 3,017.28 x 2,162.16 um:
the four partitions lie round a band of 80 rows (302.4 um) with a plain
channel of 30.72 um between the west and east pairs, and the two
deinterleaver SRAMs sit side by side in the band's middle with their pins
down towards the dealer. The picture is doc/images/bukoba_rx_placed.png.
``fe_rx`` clusters beside the fe_* pins at the west end, the deinterleaver and
dealer round the SRAMs, and the collector and APB registers towards the east
edge.

Worst paths at the slow corner, with 5% derates and the setup uncertainty,
ideal clocks and placement wire estimates::

  Endpoint                                               Required  Actual   Slack
  u_fe_rx.running_imag[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.40    7.13    0.27 (MET)
  u_deint.capture[0][4]$_DFF_P_/D (sg13g2_sdfrbpq_1)         6.75    5.40    1.35 (MET)
  u_deint.drop_count[10]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)      6.94    3.96    2.98 (MET)
  u_apb.apb_prdata[22]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)       19.06   12.16    6.90 (MET)

The worst path is logic inside the despreader of ``fe_rx``: it starts at
``beat_valid``, whose output carries 0.159 pF and takes 0.96 ns, and passes 24
gates. The floorplan has no part in it, since the whole cone lies inside
``fe_rx``. The SRAM read paths keep 1.35 ns, and no path to or from a
partition pin is in the worst ten of clk_core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Worst setup slack, slow corner (ns)
     - +0.271
     - -0.365 or better
   * - Total negative slack (ns)
     - 0
     -
   * - Trial global route, overflow left (tracks)
     - 1
     -
   * - Area after detailed placement, macros included (um2)
     - 5,684,782
     -
   * - Top's own cell area (um2)
     - 217,909
     -
   * - Components
     - 12,224
     -
   * - Scan chains 64 to 71 (flops)
     - clk_fe 3 x 211, clk_core 295, 295, 294, clk_apb 2 x 183
     - one domain a chain, at most 360

Both supply nets are connected, no supply pin is open and every endpoint is
timed (the reset inputs by their bound alone). The early sign-off run on the
placed DEF passed (4 passed, placement not applicable).

Two straps of the partitions' grid end short under a TopMetal2 strap and get
no via there, and one Metal1 rail beside each SRAM has no via up over two
strap pitches. Neither leaves a shape unconnected.

Not checked: hold, clock tree, routing, DRC, IR drop, the equivalence of the
placed top and flat timing across the levels. The partition's figures rest on
its placed abstract and models, so every top figure is an estimate until the
partition is routed.
