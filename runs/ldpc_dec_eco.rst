ldpc_dec offset min-sum ECO, metal-only
=======================================

The check-node update of every lane changes from normalized min-sum (scale
3/4) to offset min-sum with a one-LSB offset floored at zero. In
``cn_scale`` the scaled magnitude becomes ``magnitude - 1``, and 0 stays 0.
The change is taken on the routed base partition of release 1.1, whose
spare clusters are laid out for it (plan, section Spare cells), in the metal
layers alone. Outline, pins, SRAM places, port budgets, the clock tree and
every cell of the base layers are unchanged.

Method
------

``make eco`` applies eco/ldpc_dec_offset.patch to a copy of the RTL and
synthesizes the copy with the base script and settings (17,137 cells against
17,269). eco/cones.py evaluates both synthesized netlists over 4,096 random
patterns from the register outputs and ports, and finds exactly the 240
expected registers changed: bits 0 to 9 of each of the three row-group
states in the ``snapshot`` of all eight lanes. A node of a new cone whose
function exists on a routed net takes that net, and one whose inverse exists
takes an inverter of it, so the new logic is the decrement and the final
selection, 230 gates.

eco/spare_map.py then maps every gate onto the nearest free spare of its type
in its lane, measured from the middle of its inputs and the registers that
it feeds, and every input that an existing net gives onto the nearest copy
of that net with room under the library's fanout limit of 8. The registered
reset reaches the lanes through 82 buffered copies, so it needs no spare
buffer. A gate whose type has run out in its lane would be rebuilt from the
types left, and a lane that cannot hold its gates stops the run with the
shortfall listed. On the release 1.0 base, whose spares lacked NAND2B, AND3
and half the A21OI, the mapping stops so in every lane.

eco/eco.tcl reads the base 6_final.odb and starts incremental global
routing. It connects each chosen spare's output to a new net, releases its
tied inputs and joins them to their sources. A tie net that would be left
with no load takes a tied pin of an unused spare of the same cluster (12
pins moved), so no tie cell is left driving nothing. The 240 data pins move
onto the new cones, with the scan data and enable pins kept. The 80 gates
that drove them lose their output wires, and the rest of the old cones stays
placed and wired. Every net whose pins changed loses its wires, and global
and detailed routing run again. Every other routed net gets a FIXED wire for
the detailed route, so that the router routes around it, and its ROUTED type
back after; the session stops if any of those wires differs from the base
shape for shape (eco/wire_type.tcl; ``make eco-wire-case`` moves one such
wire by a pitch and must see it found). Five spare outputs had no access
point with every neighbour fixed, two of them under clock wires, so the 80
nets with Metal1 or Metal2 within one Metal2 pitch of a used spare's pin stay
free; 7 of them moved, each by a jog of at most 1 um (two clock nets among
them, whose lengths changed by 0 and 0.96 um). Antenna diodes would be new cells, so an
antenna violation stops the change, and there was none. The cell count is
checked unchanged (71,581 with fill). The final report and the GDS merge are
the base flow's steps, run in the flow variant ``eco``.

Spares used
-----------

Every gate took a spare of its own type, and no gate was rebuilt.

.. list-table:: Spares used a lane (left in the lane's two snapshot clusters and its third cluster)
   :header-rows: 1

   * - Lane
     - A21OI
     - NOR2
     - NAND2B
     - Inverter
     - NAND2, O21AI, OR2, AND3
     - Total
   * - 0
     - 6 (9 left)
     - 6 (9)
     - 4 (5)
     - 4 (14)
     - 2 each
     - 28
   * - 1
     - 6 (9)
     - 6 (9)
     - 4 (5)
     - 3 (15)
     - 2 each
     - 27
   * - 2
     - 6 (9)
     - 6 (9)
     - 4 (5)
     - 4 (14)
     - 2 each
     - 28
   * - 3
     - 6 (9)
     - 6 (9)
     - 4 (5)
     - 7 (11)
     - 2 each
     - 31
   * - 4
     - 6 (9)
     - 6 (9)
     - 4 (5)
     - 8 (10)
     - 2 each
     - 32
   * - 5
     - 6 (9)
     - 6 (9)
     - 4 (5)
     - 5 (13)
     - 2 each
     - 29
   * - 6
     - 6 (9)
     - 6 (9)
     - 4 (5)
     - 3 (15)
     - 2 each
     - 27
   * - 7
     - 6 (9)
     - 6 (9)
     - 4 (5)
     - 4 (14)
     - 2 each
     - 28

A spare lies 2 to 107 um from the register that it feeds (Manhattan, median
35 um; the largest in lanes 5 and 6 at 107 and 94 um, where a first-minimum
cluster served a second-minimum bit). The 230 new nets are 9,659 um long
when routed, median 40 um, longest 118 um (eco/timing.tcl, ``make eco`` at
commit de95f8b).

Results
-------

The metal-only column comes from ``make eco`` and the whole sign-off run of
signoff/ldpc_dec_eco.toml at commit de95f8b (OPEN, 30 passed, open:
mutants); the base column from the runs of release 1.1 (runs/release_1_1.rst),
and the 1.0 column from release 1.0's runs.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Metal-only ECO 1.1
     - All-layer ECO 1.0
   * - Cells added, removed, resized, moved (sign-off frozen figures)
     - 
     - 0, 0, 0, 0
     - 234, 310, 0, 0
   * - Spare cells used
     - 
     - 230
     - 0
   * - Nets rerouted (the ECO's touched nets, neighbours moved; the sign-off's count)
     - 
     - 447, 7; 534
     - 351, not counted; 724
   * - Loop setup slack, slow corner (ns)
     - 2.060
     - 1.130
     - 1.819 (base 2.176)
   * - Loop hold slack, fast corner (ns)
     - 0.358
     - 0.403
     - 0.373
   * - Worst setup slack of the final report, slow (ns)
     - 0.898
     - 0.897
     - 0.919
   * - Worst hold slack of the final report, fast (ns)
     - 0.028
     - 0.029
     - 0.074
   * - Sign-off setup slack, func, slow (ns)
     - 0.888
     - 0.846
     - 0.861
   * - Sign-off hold slack, func, fast (ns)
     - 0.020
     - 0.021
     - 0.065
   * - Power on the converge workload (mW)
     - 36.52
     - 36.18
     - 36.0

The loop keeps 1.130 ns of setup slack, 0.689 ns less than the all-layer
change of 1.0, whose new gates stood next to their registers. Of the 240
data pins, 82% lie within 50 um of the spare that drives them. The worst loop
path ends in lane 5 at ``snapshot[8]``, whose last two stages (an O21AI in
the second-minimum cluster and an A21OI that the mapping took from the
first-minimum cluster, both of drive strength 1) take 0.96 ns. The sign-off,
with its 5% derating, puts this path at +0.846 ns, which makes it the ECO'd
partition's worst setup path (the base's worst, +0.888 ns, starts at a scan
input). With the neighbours' wires held, the new nets
route a little longer than when the router could move them (loop slack
1.321 ns in that run), at the same total length.

The sign-off counts 534 nets whose wiring changed: the 447 nets that the ECO
touched (new nets, sources, released tie nets and the data pins' old nets
that keep other loads), the 7 neighbours above, and the 80 output nets of
the dead gates, which were removed. A DEF comparison of the base and ECO'd
databases gives the same split. An earlier account of this ECO put 87
neighbours behind the difference; the same comparison of that run's files
shows 7 neighbours and the 80 removed nets there too.

Checks
------

The frozen check of the ECO'd sign-off passes with ``base_layers``, ports,
pins, pin order, outline and clock tree kept and no exception. ``make
eco-equivalence`` proves the ECO'd routed netlist equal to the patched RTL
(EQUIVALENT, scan_en held low), and the equiv and rtl groups of the ECO'd
sign-off pass. The ECO'd abstract equals the base one in outline and pins
(``make eco-lef-compare``). Two runs of the ECO session on the same base,
in a scratch folder, gave the same change list and the same DEF; the
clean-checkout run of ``make signoff`` (runs/make_signoff_clean.rst) gives a
third.

The first ECO session stopped on a tie cell marked so that no repair step
touches it (ODB-0370 on ``spare_lane0_1_tie2``), when its net was to be
removed; a second run removed 11 such nets and left their tie cells
unconnected, which the sign-off counted as 11 cells removed. The ECO now
keeps every tie net loaded instead, and the count is 0.

On the release 1.2 base
-----------------------

The change was taken again, by the same scripts, on the routed partition of
release 1.2 (``make eco`` in the clean clone of release 1.2,
runs/make_signoff_clean_1_2.rst), with two fixes found above. The base keeps
every open spare output under a Metal2 obstruction, which the ECO releases
for the spares that it uses, so no other net has to move. And the mapping
keeps each gate in the spare cluster of its own minimum, rebuilding it there
from other types where its own type has run out.

The patched synthesis of the 1.2 RTL gives other cones than that of 1.1,
because the cut now lies behind the isolation gate of ``closing``: 240 gates,
80 of them AND2 against 3 AND2 spares a lane. The first mapping, which took
a spare of the gate's type from any cluster of the lane before a rebuild,
scattered the cones over the three clusters, and the ECO's new check of the
paths stopped the change before routing: -1.436 ns into
``g_lane[5].u_lane.snapshot[29]``, through wires of 0.12 pF between clusters.
With rebuilds inside the cluster first (AND2 from an AND3 with an input
doubled or from NAND2 and inverter, OR3 from two OR2, NOR2B from inverter and
NOR2), no gate leaves its cluster and the path has +1.450 ns before the
route.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 base, 1.1 scripts
     - 1.2 base, 1.2 scripts
   * - New gates, spares used, rebuilt gates
     - 230, 230, 0
     - 240, 304, 96
   * - Gates outside their minimum's cluster
     - 41
     - 0
   * - Spare distance from its target, median and largest (um)
     - 35, 107
     - 34.5, 170
   * - Nets freed for the route, neighbours moved
     - 80, 7 (two clock nets)
     - 0, 0
   * - Nets rerouted (sign-off's count)
     - 534
     - 643 (563 touched, 80 removed outputs)
   * - Loop setup, slow, flow's extraction: base, ECO (ns)
     - 2.060, 1.130
     - 2.724, 1.629
   * - Loop hold, fast: base, ECO (ns)
     - 0.358, 0.403
     - 0.327, 0.263
   * - Partition setup, func slow, at sign-off (ns)
     - 0.846 (the loop)
     - 0.611 (not the loop)
   * - ECO'd partition's power (mW)
     - 36.18
     - 30.26

The ECO'd partition's sign-off passes every check but the mutant draw, its
frozen check with base_layers kept and no exception, and its netlist is
EQUIVALENT to the patched RTL. A second ECO in the shared build folder gave
the same DEF and change list.
