ldpc_dec routed
===============

The partition was synthesized again from the current RTL (17,272 cells, 5,036
flops, and an outline 3.78 um taller than before at 1473.12 x 914.76 um),
placed, and carried through clock tree, global and detailed routing, fill
cells and the final report. Log lines are kept with the tool notes in
tools/.

Clock tree
----------

The tree was built in clusters of at most eight sinks, so that no clock net
breaks the cells' fanout limit of 8. It has 1,265 buffers, 4 to 10 levels and
at most 102 ps of slew at a register. The builder put the SRAM clock pins on
short branches, so every SRAM is clocked before its capture and write-drive
registers. That is what the read path needs (clock to DOUT of 5.3 to 5.6 ns of
the 7.3 ns period). It also cures the hold miss of 0.651 ns into the SRAM data
pins that the placed design showed with ideal clocks. Before hold repair the
worst hold slack of the tree was +0.002 ns.

.. list-table:: Clock arrival at global route (ns)
   :header-rows: 1

   * - Pins
     - Slow corner
     - Fast corner
   * - ``u_check.u_mem`` A_CLK, B_CLK
     - 0.675
     - 0.287
   * - ``u_post1.u_mem`` A_CLK, B_CLK
     - 0.703
     - 0.307
   * - ``u_post0.u_mem`` A_CLK, B_CLK
     - 0.820
     - 0.372
   * - ``post_capture`` registers
     - 1.440 to 1.494
     - 0.624 to 0.655
   * - mean of all registers
     - 1.458
     - 0.640

Once the tree stood, the committed constraints were read again, so that the
port budgets count from the registers' mean arrival, and timing was repaired
at both corners. No setup path failed, and hold repair added 93 buffers to
bring 92 endpoints to its margin of 0.1 ns.

Routing
-------

Global routing with the layer adjustments of the placed run (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15) ended with no overflow, the fullest gcell
at 79% of what detailed routing can fill. Repair on the global routes added
106 buffers for slew and 80 hold buffers, and one diode. Detailed routing
ended with no violation. Its antenna check found 37 nets over the ratio, and
the router mended all of them with jumpers. 48,772 fill cells without decap
fill the rows.

Results
-------

The first layout (b38c773, row ldpc_dec_route_1) left the scan ports
without buffers, which the sign-off run failed (run record ldpc_dec sign-off
runs). The second (9b99072, ldpc_dec_route_2) buffers them in the scan
stitch and is otherwise the same flow. The clock tree and routing figures
above are those of the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed, first layout
     - Routed, scan ports buffered
   * - Setup slack, slow corner (ns)
     - 1.222
     - 1.741
     - 1.762
   * - Setup slack, fast corner (ns)
     -
     - 2.773
     - 2.825
   * - Hold slack, slow corner (ns)
     -
     - 0.126
     - 0.112
   * - Hold slack, fast corner (ns)
     -
     - 0.035
     - 0.062
   * - Total negative slack, setup and hold (ns)
     - 0
     - 0
     - 0
   * - Global route overflow
     - 0 (trial route)
     - 0
     - 0
   * - Router violations
     -
     - 0
     - 0
   * - Cell and SRAM area (um2)
     - 760,379
     - 778,229
     - 778,307

Slacks are those of the final report, by the flow's own extraction and the
committed functional constraints read on the routed tree. The placed figure
is by estimates with ideal clocks, and hold was not timed there.

Not checked here: DRC, LVS, IR drop and shift mode, which the sign-off runs
cover.
