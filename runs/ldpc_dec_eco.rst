ldpc_dec offset min-sum ECO
===========================

The check-node update of every lane changes from normalized min-sum (scale
3/4) to offset min-sum with a one-LSB offset floored at zero. In
``cn_scale`` the scaled magnitude becomes ``magnitude - 1``, and 0 stays 0.
The change is taken on the frozen routed partition, whose RTL and flow are
those of commit 4275e77. Outline, pins, SRAM places, port budgets and the clock tree are unchanged.

Method
------

``make eco`` applies eco/ldpc_dec_offset.patch to a copy of the RTL and
synthesizes the copy with the base script and settings (17,140 cells against
17,272). eco/cones.py evaluates both synthesized netlists over 4,096 random
patterns from the register outputs and ports, and lists every endpoint whose
function differs. Exactly the 240 expected registers differ: bits 0 to 9 of
each of the three row-group states in the ``snapshot`` of all eight lanes.
No other register, clock gate, SRAM pin or port changes. Random patterns
can miss a difference, so the result rests on the equivalence check below.

The new cones are then taken against the netlist of the routed base. Every
node of a new cone whose function already exists on a routed net takes that
net, and a node whose inverse exists takes an inverter of it. What remains is
copied gate for gate from the patched netlist. The row-group select of
``closing`` is thereby kept, and the new logic is the decrement with 38
inverters of existing nets.

eco/eco.tcl reads the base 6_final.odb, removes the fill cells, starts
incremental global routing, builds the new gates, moves the 240 D pins onto
them (scan data and enable pins stay), and sweeps the old cones back from the
D pins. Each new gate is placed at the middle of the registers that it feeds
and of its inputs, and legalized with every other cell locked. Every net whose
pins changed loses its wires, and global routing, detailed routing, fill cells
and global connection follow. The final report and the GDS merge are the base
flow's steps, run in the flow variant ``eco``.

Spare cells
-----------

Of the 230 new gates, 182 have a master that the spare clusters hold, and 48
(32 ``nand2b``, 16 ``and3``) have none. The nearest unused spare of a matching
master lies 93 to 286 um from its gate's place (median 185 um), because each
lane's middle cluster sits among the ``running`` registers while the new
cones lie between them and the ``snapshot`` registers. Runs with a larger
reach took spares at the cost of the loop.

.. list-table:: Spare reach against the loop's setup slack (slow corner)
   :header-rows: 1

   * - Reach (um)
     - Spares used
     - New cells
     - Loop slack (ns)
   * - 40
     - 0
     - 234
     - 1.819
   * - 100
     - 1
     - 233
     - 1.671
   * - 150
     - 32
     - 202
     - 1.358
   * - 250
     - 78
     - 156
     - 0.258

At 250 um the loop becomes the partition's worst path. The reach stays at
40 um, so no spare is used and every new gate is a new cell in free sites
next to its cone. eco_changes.txt in the ECO's report folder gives the reason
for each gate.

Fanout
------

The first ECO layout failed the sign-off fanout check in both modes at all
three corners::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _2520_/Y 35 (at most 8)

The net ``_1163_`` (the output of ``_2520_``) carries the partition's
registered reset, which all eight lanes' new cones read 32 times. Loads that the ECO adds to an
existing net now go behind ``sg13g2_buf_2`` buffers, placed among their loads,
whenever the net would pass the library's fanout limit of 8. Four buffers
were added on ``_1163_``, and the check passed on the next layout.

Results
-------

.. list-table:: Changes
   :header-rows: 1

   * - Item
     - Count
   * - Registers with a new D cone
     - 240
   * - Cells added
     - 234 (230 gates, 4 buffers), 1,927 um2
   * - Cells removed
     - 310 (303 gates of the old cones, 7 repair buffers), 2,927 um2
   * - Cells resized
     - 0
   * - Spare cells used
     - 0
   * - Nets rerouted
     - 351
   * - Largest legalization move
     - 15.0 um
   * - Antenna repair rounds
     - 0

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Loop setup slack, slow corner (ns)
     - 2.176
     - 1.819
   * - Loop hold slack, fast corner (ns)
     - 0.357
     - 0.373
   * - Worst setup slack, slow corner (ns)
     - 0.919
     - 0.919
   * - Worst hold slack, fast corner (ns)
     - 0.074
     - 0.074
   * - Sign-off setup slack, func, slow (ns)
     - 0.861
     - 0.861
   * - Sign-off hold slack, func, fast (ns)
     - 0.065
     - 0.065
   * - Cells, fill excluded
     - 22,189
     - 22,113
   * - Design area (um2)
     - 783,071
     - 782,072
   * - Utilization (sign-off)
     - 58.98%
     - 58.90%
   * - Wire length (um)
     - 1,296,584
     - 1,302,700
   * - Router violations
     - 0
     - 0

The loop slack is the worst path into bits 0 to 9 of the ``snapshot``
registers (eco/timing.tcl, on each database with its own SPEF). The worst
slacks come from the final report. The sign-off figures of the base are from
its last whole run, those of the ECO from the partial run below. The loop's
worst path now runs from the row-group select through the kept select of
``closing`` and the new decrement::

    0.421    4.391 ^ g_lane[5].u_lane._1414_/Y (sg13g2_a221oi_1)
    0.303    4.695 v eco_lane5_146/Y (sg13g2_inv_1)
    0.303    4.998 ^ eco_lane5_149/Y (sg13g2_nor2_1)
    0.253    5.250 v eco_lane5_150/Y (sg13g2_nand2_1)
    0.316    5.566 v eco_lane5_151/Y (sg13g2_nand2b_1)
    0.486    6.052 ^ eco_lane5_152/Y (sg13g2_o21ai_1)
    0.232    6.285 v eco_lane5_157/Y (sg13g2_a21oi_1)
             1.819   slack (MET)

Detailed routing started from 106 violations around the new cells and ended
with none. The antenna check found no violation.

Checks
------

Two runs of ``make eco``, each from an empty build/eco, gave the same DEF
(``cmp``, sha256 d2727be2), and the same database, netlist, SPEF and SDC.
The GDS files differ only in the date fields of their library and structure
records.

``make eco-equivalence`` proves the ECO's routed netlist equivalent to the
patched RTL, with scan_en held low. The base's routed netlist against the
same patched RTL is not equivalent, at exactly the 240 data inputs that
eco/cones.py listed.

A copy of signoff/ldpc_dec.toml whose ``[files]`` name the patched synthesis
and the ECO's DEF and GDS was run with ``--only
placement,routing,slack,electrical``. On the first layout it failed on
fanout (above). On the final layout it gave SIGNOFF PARTIAL with all four
groups passing. The ECO's own sign-off configuration is not part of this
run.

These first runs did not include the whole sign-off of the ECO'd partition,
the scan shift through the ECO'd netlist, the ECO'd views or the top with
them. All of these ran later in ``make signoff`` from a clean checkout
(make_signoff_clean.rst): the ECO'd partition's whole run passed 29 checks
and is open only on the mutant draw (frozen passed, with the 310 removed
cells listed), the ECO'd top passed 29 and is open only through the
partition, and flat timing, clock skew, scan shift, four-state runs, IR sum
and the strict antenna deck passed on the ECO'd files.

Commands::

    make eco
    make eco-equivalence
    make eco LDPC_DEC_ECO_DIR=SCRATCH LDPC_DEC_ECO_NETLIST=build/eco/flow/ldpc_dec/synth/ldpc_dec.v ECO_SPARE_REACH=150
    signoff run COPY.toml --only placement,routing,slack,electrical -j 4 --out build/signoff/ldpc_dec.eco_try

Facts for the plan
------------------

The offset change is taken as an ECO on the routed partition. It replaces
the decrement logic of ``cn_scale`` in all eight lanes: 240 registers take new
D cones, 230 gates and 4 fanout buffers are added and 310 cells removed, so
the partition has 76 cells fewer. The new gates of each lane (27 to 32) sit
in free sites between its ``running`` and ``snapshot`` registers, within a
box of at most 113 by 109 um, and each was legalized at most 15 um from the
middle of the registers that it feeds and of its inputs. The spare clusters
are not used. A third of the new gates have no spare master, and the nearest
spare of the others lies 93 to 286 um away, which would cost the loop up to
1.6 ns of its 1.8 ns of slack. Utilization falls from 58.98% to 58.90%, and
the loop keeps 1.819 ns of setup slack at the slow corner.
