ldpc_dec grid straps, spare cells and routed views
==================================================

Three changes to the base partition's layout came first at closure, so that
the layout signed off is the one that the ECO starts from.

Metal5 straps
-------------

The grid joined the Metal1 rails straight to the TopMetal1 straps and had
Metal5 only over the SRAMs. Metal5 straps were added over the cells, sized
from the routing demand at global route:

.. list-table::
   :header-rows: 1

   * - Metal5 at global route
     - Before
     - After
   * - Capacity (tracks)
     - 313,769
     - 267,962
   * - Use
     - 16.45%
     - 16.08%

The first attempt put the straps into the rails' grid, whose channel repair
then failed (the grid generator left channels on Metal1 between every pair of
straps), because the grid tried to join the parallel rails to them. In a grid
of their own the straps first lay half over the rails, and a VSS strap
touched the Metal5 landing of a VDD rail's via stack to TopMetal1 near
``u_check``: the partition's sign-off found one short (routing: VDD to VSS
on Metal5 at 56.2, 158.6 um; LVS: VDD with VSS). The straps now run midway
between two rails, 0.68 um clear of every stack, and the next whole run had
no short and passed grid, routing, LVS and DRC.

Spare cells
-----------

336 spare cells in 24 clusters (three a lane) were added after global
placement, with 96 tie cells. The first whole run failed structure and
constrained: the spare flops' clock pins were tied low, so 24 registers had
no clock. The flops now hang on clk_core, and the next run passed both.

Routed views
------------

The top's targets now take the routed partition's views from a folder of
their own and follow them by checksum; a routed top refuses any other folder.
The clean-checkout run (make_signoff_clean.rst) built the top on the routed
views from an empty build folder.

Whole partition sign-off after all three (commit cea5634): 29 passed, open
only on the mutant draw; setup +0.861 ns at the slow corner, hold +0.065 ns
at the fast corner, utilization 58.1% placed and 59.0% routed, IR drop
0.068%, die area 1,347,551 um2 against the goal of 1,347,552 um2.
