bukoba_rx routed
================

The placed top (run record bukoba_rx placed) was carried through clock
trees, timing repair, global and detailed routing, fill cells and the final
report, on the routed partition's abstract and timing models. Its GDS is
merged with the partition's GDS and the deinterleaver SRAMs' GDS. The
picture of the fourth layout is doc/images/bukoba_rx_routed.png. Log lines
are kept with the tool notes in tools/.

Clock trees
-----------

The trees were built in clusters of at most eight sinks, so that no clock net
breaks the cells' fanout limit of 8. The builder reads each partition's
insertion delay from the ``max_clock_tree_path`` arc of its timing model
(1.34 to 1.83 ns at the slow corner, by input slew) and drives the four
partition clock pins that much earlier than the top's registers.

.. list-table:: Trees of the third and fourth layouts
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Levels
     - Latency at the sinks (ns)
     - Worst slew at a register (ps)
   * - clk_core
     - 1,047
     - 421
     - 6 to 15
     - 0.77 to 2.19
     - 84
   * - clk_fe
     - 710
     - 264
     - 8 to 10
     - 1.22 to 1.27
     - 82
   * - clk_apb
     - 366
     - 87
     - 4 to 5
     - 0.61 to 0.64
     - 78

.. list-table:: clk_core arrival on the fourth layout, slow corner, extracted (ns)
   :header-rows: 1

   * - Pins
     - Arrival
   * - ``u_dec0`` to ``u_dec3`` clk_core
     - 0.744 to 0.750
   * - ``u_deint.u_bank0.u_mem``, ``u_bank1.u_mem`` A_CLK
     - 1.587
   * - ``u_deint.capture`` registers
     - 2.208 to 2.272
   * - ``u_deal`` LLR link registers
     - 2.256 to 2.294
   * - ``u_collect`` result link registers
     - 2.226 to 2.312

With the partition's own tree of 1.32 to 1.45 ns behind its pin, its port
registers are clocked at about 2.1 to 2.2 ns, within about 0.1 ns of the
top's link registers. Both SRAMs are clocked about 0.65 ns before their
capture registers, and the read paths keep 1.89 ns of slack. After the tree the committed
constraints were read again so that the port budgets count from the mean
arrival, and setup and hold were repaired at both corners with a hold margin
of 0.1 ns.

Routing
-------

Before global routing an ``sg13g2_antennanp`` is placed beside each of the
partitions' inputs and beside each gate that a partition output drives (524
diodes), then legalized (flow/bukoba_rx/antenna_cells.tcl). Global routing
runs on Metal2 to TopMetal1 with the partition's layer adjustments. On the
third and fourth layouts it ended with no overflow, the fullest gcell at 88% of what
detailed routing can fill, at (1829, 1022) um beside the pin row of
``u_deint.u_bank1``. The first two layouts ended with 4 and 5 gcell edges over
their adjusted capacity, each with free tracks left. Detailed routing ended
with no violation on all four, and its antenna check mended 73, 22, 22
and 25 nets with jumpers.

Layouts
-------

Four layouts were routed with the same flow.

1. The first (commit 37feb73) went to the first sign-off run, which found
   ``fe_start`` wired straight to an AND gate of ``fe_rx`` (run record
   bukoba_rx sign-off runs). Setup repair in placement had taken its input
   buffer off, and CI's placement is kept as it is.
2. The second (commit f42b4c9) adds a hook before the clock tree
   (flow/bukoba_rx/port_buffers.tcl) that puts a buffer on every input that
   still meets logic bare, and tells the later repairs to keep port
   buffers. It buffered ``fe_start`` and the two test controls, whose loads
   include clock gates and the reset bypass.
3. The third (commit d51f0fe) is synthesized from the RTL with the reset
   bypass built from a kit mux, on the views of the partition routed again
   after its loop-bound assertion changed. Placement kept the buffer on
   ``fe_start`` this time, and the hook buffered the test controls.
4. The fourth (commit b18cc95) adds a bound in the repair after the tree
   (flow/bukoba_rx/post_cts.tcl). Flat timing of the third layout found the
   core reset 0.10 ns over the top's 3.65 ns side of its budget at the west
   partitions (run record bukoba_rx flat timing), which the partitions'
   models cannot show. Every timed partition input is now bounded at the
   mean clk_core arrival plus 3.65 ns less 0.4 ns, and the repair sized the
   reset chain up. The reset now reaches the partitions about 1.95 ns after
   the mean arrival by the flow's extraction, against about 3.4 ns before.

A hazard showed while the third layout was made. ``make top-flow`` writes the
partition's views from its placed database whenever that is newer than the
views, as it is after the partition is placed again. One top was routed on
those placed views (no insertion delay in the model, 1.31 pF on the clock
pin, 529 ps of slew there) before it was found. The routed views were
written again (``make ldpc_dec-routed-views`` after removing the placed ones)
and the top was rebuilt on them. A routed top must therefore start from
``ldpc_dec-routed-views`` run after the partition's last placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - First
     - Second
     - Third
     - Fourth
   * - Setup slack, slow corner (ns)
     - 0.684
     - 0.654
     - 0.671
     - 0.673
     - 0.731
   * - Setup slack, fast corner (ns)
     -
     - 3.039
     - 3.018
     - 3.016
     - 3.027
   * - Hold slack, slow corner (ns)
     -
     - 0.093
     - 0.149
     - 0.266
     - 0.226
   * - Hold slack, fast corner (ns)
     -
     - 0.042
     - 0.069
     - 0.090
     - 0.089
   * - Total negative slack, setup and hold (ns)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Global route, edges over real capacity
     - 0 (trial route)
     - 0
     - 0
     - 0
     - 0
   * - Router violations
     -
     - 0
     - 0
     - 0
     - 0
   * - Hold buffers, tree and global route
     -
     - 86 and 325
     - 86 and 267
     - 80 and 299
     - 80 and 294
   * - Design area, partitions and SRAMs included (um2)
     - 5,719,050
     - 5,737,922
     - 5,737,463
     - 5,734,941
     - 5,735,590

Slacks are those of the final report, by the flow's own extraction and the
committed functional constraints with the tree built, and on the fourth
layout the partition input bound too. The worst setup path is in ``fe_rx`` on
clk_fe. The placed column is the placement of the third and fourth layouts,
by estimates with ideal clocks. The partitions are timed by their models, so
every figure leaves out the paths inside them.

Not checked here: DRC, LVS, IR drop, shift mode and flat timing, which the
sign-off runs and the flat timing run cover. The stricter antenna deck for
hardened blocks was not run on the merged GDS, so the diodes at the
partition pins are judged only by the router's check, which passes.
