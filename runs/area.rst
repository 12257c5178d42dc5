Partition area, release 1.3
===========================

The partition's core is 1,463.52 by 907.2 um (1,327,705 um2, 240 rows). At
the plan's 56% it holds 743,515 um2 of cells and SRAMs. Release 1.3 uses
793,561 um2 placed and 813,162 um2 routed, so 50,046 um2 must go from the
placed partition and 69,647 um2 from the routed one to return to 56%.

The figures come from ``make area-breakdown`` (checks/area_breakdown.py) with
``BUILD_DIR=/var/cache/bukoba-clean13/build`` and ``CHECKS_DIR`` set to a
scratch folder, on the build of the clean
checkout of commit 2a7249d whose layouts are those of release 1.3 (Make
signoff from a clean checkout, release 1.3). The script read the placed DEF
(``flow/ldpc_dec/placed/ldpc_dec.def``), the routed DEF
(``flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/base/6_final.def``) and the
synthesized netlist (``flow/ldpc_dec/synth/ldpc_dec.v``) of that build.

Utilization
-----------

The floorplan check counts every component of the DEF over the core, as
``python3 flow/check_floorplan.py --level ldpc_dec --config
flow/ldpc_dec/config.mk`` with the standard-cell and SRAM LEF files shows:

.. code-block:: text

   placed: PASS utilization: 0.598 against a ceiling of 0.62 (plan 0.56)
   routed: FAIL utilization: 0.986 against a ceiling of 0.62 (plan 0.56)

On the routed DEF this figure includes the 48,250 fill cells and the antenna
diode. The breakdown gives both figures and leaves the physical cells out of
the used area:

.. code-block:: text

   placed: utilization 0.5977 without physical cells, 0.5977 as the floorplan check counts (every component)
   routed: utilization 0.6125 without physical cells, 0.9862 as the floorplan check counts (every component)

The floorplan check then stops on the routed DEF with a ``KeyError`` in its
scan chain trace, because it reads the routing points of each net as
terminals. Its utilization line is printed before that. From release 1.5
the check reads only a net's connections and leaves physical cells out: on
the routed partition of release 1.4 (clean build of fb6a0f2) it gives 0.6011
with 48,020 physical cells left out, and the same scan verdicts as on the
placed DEF.

Breakdown
---------

.. list-table:: Used area by group (percent of the core)
   :header-rows: 1

   * - Group
     - Placed cells
     - Placed um2
     - Routed cells
     - Routed um2
   * - SRAMs
     - 3
     - 288,800 (21.75)
     - 3
     - 288,800 (21.75)
   * - Registers, lanes (8 x 471)
     - 3,768
     - 239,283 (18.02)
     - 3,768
     - 239,283 (18.02)
   * - Registers, other units
     - 1,268
     - 80,554 (6.07)
     - 1,268
     - 80,578 (6.07)
   * - Clock gates, inferred
     - 710
     - 21,900 (1.65)
     - 710
     - 21,900 (1.65)
   * - Clock gates, instantiated
     - 27
     - 833 (0.06)
     - 27
     - 833 (0.06)
   * - Reset gates in front of D
     - 1,502
     - 13,499 (1.02)
     - 1,502
     - 13,499 (1.02)
   * - Isolation ANDs
     - 760
     - 6,895 (0.52)
     - 760
     - 6,895 (0.52)
   * - Hold multiplexers
     - 18
     - 174 (0.01)
     - 18
     - 174 (0.01)
   * - Other logic, lanes
     - 7,076
     - 66,610 (5.02)
     - 6,985
     - 65,863 (4.96)
   * - Other logic, other units
     - 3,503
     - 30,814 (2.32)
     - 3,491
     - 30,736 (2.31)
   * - Repair buffers, fanout
     - 2,711
     - 17,935 (1.35)
     - 2,646
     - 17,710 (1.33)
   * - Repair buffers, slew
     - 4
     - 31 (0.00)
     - 4
     - 36 (0.00)
   * - Repair buffers, wire length
     - 0
     - 0
     - 0
     - 0
   * - Repair buffers, ports
     - 96
     - 697 (0.05)
     - 96
     - 704 (0.05)
   * - Repair buffers, no reason found
     - 153
     - 1,270 (0.10)
     - 147
     - 1,063 (0.08)
   * - Scan port buffers
     - 32
     - 232 (0.02)
     - 32
     - 232 (0.02)
   * - Logic rebuilt by timing repair
     - 0
     - 0
     - 44
     - 416 (0.03)
   * - Clock tree buffers
     - 0
     - 0
     - 1,486
     - 16,286 (1.23)
   * - Hold buffers, func mode
     - 0
     - 0
     - 195
     - 1,789 (0.13)
   * - Hold buffers, shift mode
     - 0
     - 0
     - 288
     - 2,199 (0.17)
   * - Hold buffers, both modes
     - 0
     - 0
     - 11
     - 133 (0.01)
   * - Spare cells (1,026 gates, 27 flops, 324 ties)
     - 1,377
     - 13,227 (1.00)
     - 1,377
     - 13,227 (1.00)
   * - Tie cells on SRAM pins
     - 762
     - 5,530 (0.42)
     - 762
     - 5,530 (0.42)
   * - Tie cells on register RESET_B
     - 725
     - 5,262 (0.40)
     - 725
     - 5,262 (0.40)
   * - Tie cells, other
     - 2
     - 15 (0.00)
     - 2
     - 15 (0.00)
   * - Used
     - 24,497
     - 793,561 (59.77)
     - 26,347
     - 813,162 (61.25)
   * - Fill cells and antenna diode, not counted
     - 0
     - 0
     - 48,251
     - 496,184 (37.37)

The registers of the other units are the unloader (397, 25,211 um2), loader
(220, 13,971), top level (183, 11,634, the SRAM capture and write
registers), layer control (131, 8,334), shifters (128, 8,129), write control
(97, 6,162), check control (90, 5,715), stop check (16, 1,018) and controller
(6, 381). Every register is a scan flop with Q only: 5,019 ``sg13g2_sdfrbpq_1``
and 17 ``sg13g2_sdfrbpq_2`` placed, 5,006 and 30 routed, and no
``sg13g2_sdfrbp``. Against the synthesized netlist, 450 registers went down
from drive 2 to 1 (-817 um2) and 17 placed or 30 routed went up
(+31 and +54 um2). Logic went up in 27 placed and 16 routed cells and down in
15 and 16. These changes stay in their groups. The target writes the
tables by unit to ``area/placed.txt`` and ``area/routed.txt`` in the checks
folder.

The largest repair trees are those of ``scan_en`` (1,013 cells placed and
1,020 routed, to 5,800 loads) and of the registered reset ``rst`` (376 and
351 cells, to 1,784 and 1,847 loads). The next are nets of the unloader with
40 to 51 cells.

Method
------

Every component falls into exactly one group, and the script fails if the
groups do not hold every component that the DEF declares, if a master has no
area, or if a master's LEF and Liberty (typical) areas differ by more than the
Liberty's rounding. The kit's Liberty gives ``sg13g2_a22oi_1`` 10.8486 um2
and ``sg13g2_sdfrbpq_2`` 72.576 um2, against LEF footprints of 10.8864 and
65.3184 um2. Placement and the floorplan check use the footprint, so the
script counts the LEF area and accepts exactly those two Liberty figures.

Groups follow instance names where the flow gives them (spare, clock tree,
hold and repair buffers, the ``clk_gate`` and ``operand_gate`` instances) and
the netlist elsewhere. A gate directly in front of a register's D pin, seen
through added buffers, is a reset gate when one of its inputs is ``rst`` or a
buffered or inverted copy of it, and a hold multiplexer when it takes the
register's own Q. A repair buffer tree is every repair buffer under one root
driver. A tree with more loads than the library's maximum fanout (8) is a
fanout tree. Otherwise the net's load without buffers is estimated from the
loads' pin capacitance and the signal wire capacitance of the platform's
``setRC.tcl`` over the half-perimeter of the driver and loads. If it exceeds
the driver's maximum capacitance, the buffers serve wire length when the
wire part is the larger and slew otherwise. Names ``fanout``, ``wire``,
``max_length``, ``load_slew``, ``input`` and ``output`` give their reason
directly. A hold buffer serves shift mode when every pin that it reaches
through added buffers is a scan data pin (SCD), func mode when none is, and
both modes otherwise.

The script cannot tell placement repair from the timing repair after the
clock tree, since both name their buffers ``rebuffer``, so in the routed DEF
both go through the same rules. The buffers with no reason found (153 placed,
147 routed) stand in trees of at most eight loads whose unbuffered load is
within the driver's limit, mostly behind a register with two or three loads.
No slew is computed, so a buffer that placement inserted for a slow input
transition also lands there. Only the first gate in front of D is
classified, so deeper reset or hold logic stays in other logic. A drive
change is counted against synthesis, whichever step made it.

What stands out
---------------

Beside the registers and SRAMs, the largest group is the lanes' other logic
(66,610 um2 placed), about 8,300 um2 a lane. Clock gates follow with
22,733 um2, and the 710 inferred gates take 96% of it at 30.8 um2 each
(``sg13g2_slgcp_1``). The
gates in front of register D pins take 20,568 um2, 13,499 of it in 1,502
synchronous reset gates from ``rst``. Placement repair takes 19,933 um2,
mostly in fanout trees, of which ``scan_en`` and ``rst`` hold 1,389 cells.
The routed partition adds 16,286 um2 of clock tree and 4,121 um2 of hold
buffers. Spare cells take 13,227 um2, and the tie cells 10,807 um2, 762 of
them on SRAM pins and 725 on the RESET_B pins of registers without reset.

Cases
-----

``make area-breakdown-case`` gives the script a placed DEF in which the
decoder's clock gate names a master without an area, and one in which that
component is deleted. Both are refused:

.. code-block:: text

   FAIL master sg13g2_slgcp_9 has no area in the LEF files
   FAIL groups hold 24496 cells against 24497 in the DEF

A standard-cell LEF with the 1.92 um cells widened to 2.40 um was refused
too (``FAIL master sg13g2_buf_1: LEF area 9.0720 against Liberty 7.2576``).
That input is not kept as a case.
