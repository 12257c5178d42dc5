ldpc_dec placed with 16 scan chains
===================================

The partition was run through detailed placement with 16 scan chains, its
placed checks and the equivalence of the placed netlist. The first placement
had 10 chains, which cannot hold 5,029 flops at the planned 360 a chain (503
each, so the stitch was run once at a limit of 600 to reach the checks; its
figures come from the log lines committed in 8a819a5). 16 chains hold 315
flops each.

.. list-table::
   :header-rows: 1

   * - Figure
     - 10 chains
     - 16 chains
   * - Longest chain (flops)
     - 503
     - 315
   * - Worst setup slack, slow corner, placed (ns)
     - 1.219
     - 1.120
   * - Total negative slack (ns)
     - 0
     - 0
   * - Trial global route, overflow left (tracks)
     - 1
     - 1
   * - Cell and SRAM area after detailed placement (um2)
     - 758,811
     - 759,542
   * - Utilization
     - 57%
     - 57%

The floorplan check passed all 23 items with 16 chains, and the placed netlist
was proved equal to the RTL with ``scan_en`` low. Log lines of both runs are
kept with the tool notes in tools/.

Not checked: hold, clock tree, routing, DRC and the partition's sign-off run.
The slack is by placement estimates with ideal clocks.
