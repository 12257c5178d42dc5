Clock skew across both levels
=============================

The clock skew check (``make clock-skew``, checks/clock_skew.tcl) reads the
top's final netlist with the partition's final netlist in u_dec0 to u_dec3,
the top's SPEF and the partition's SPEF once for each copy, and the top's
functional constraints with clocks propagated, as flat timing does. The files
are those of the whole sign-off runs of both levels on the base layout with
the partition's Metal5 straps and spare cells and the top built on those
routed views (partition commit cea5634; top run of commit 5127fea). Each
corner took about 5 seconds, and every loaded driver was annotated.

The bound
---------

The first bound allowed the hold uncertainty alone (50 ps) between the mean
register arrival of a partition copy and that of the top's registers. On the
earlier layout the partitions' registers led the top's by up to 0.101 ns at
the slow corner and trailed by 0.037 ns at the fast one, so the slow corner
failed although no path did (least hold slack through a partition output
0.466 ns at slow and 0.229 ns at fast). The two trees do not scale alike
between corners, and no delay in the top's tree alone could hold the offset
inside a 0.1 ns window at both. The bound now also counts the 0.1 ns hold
margin that each level's repair keeps, 0.15 ns in all (Bukoba-RX plan,
section Clocks and crossings), and flat timing checks the boundary paths
themselves.

Figures
-------

Arrival is the clock's rising edge at the sink, midway between its early and
late arrival, counted from the clock port. The offset is a group's mean less
the mean of the top's own registers.

.. list-table:: clk_core, min / mean / max arrival (ns)
   :header-rows: 1

   * - Sinks
     - Count
     - Slow
     - Offset, slow
     - Fast
     - Offset, fast
   * - top registers
     - 1,041
     - 2.142 / 2.230 / 2.268
     - +0.000
     - 0.946 / 0.988 / 1.012
     - +0.000
   * - top SRAMs
     - 2
     - 1.630 / 1.717 / 1.805
     - -0.512
     - 0.734 / 0.774 / 0.814
     - -0.214
   * - u_dec0 SRAMs
     - 6
     - 1.423 / 1.489 / 1.596
     - -0.741
     - 0.665 / 0.699 / 0.756
     - -0.289
   * - u_dec1 SRAMs
     - 6
     - 1.372 / 1.438 / 1.545
     - -0.792
     - 0.634 / 0.668 / 0.725
     - -0.320
   * - u_dec2 SRAMs
     - 6
     - 1.423 / 1.489 / 1.596
     - -0.741
     - 0.665 / 0.699 / 0.756
     - -0.289
   * - u_dec3 SRAMs
     - 6
     - 1.373 / 1.439 / 1.546
     - -0.791
     - 0.634 / 0.668 / 0.725
     - -0.320
   * - u_dec0 registers
     - 5,060
     - 2.147 / 2.201 / 2.263
     - -0.029
     - 0.980 / 1.005 / 1.030
     - +0.017
   * - u_dec1 registers
     - 5,060
     - 2.097 / 2.150 / 2.212
     - -0.080
     - 0.949 / 0.974 / 0.999
     - -0.014
   * - u_dec2 registers
     - 5,060
     - 2.147 / 2.201 / 2.263
     - -0.029
     - 0.980 / 1.005 / 1.030
     - +0.017
   * - u_dec3 registers
     - 5,060
     - 2.098 / 2.151 / 2.213
     - -0.079
     - 0.949 / 0.975 / 0.999
     - -0.014
   * - all sinks
     - 21,307
     - 1.372 / 2.178 / 2.268
     - -0.052
     - 0.634 / 0.989 / 1.030
     - +0.001

The SRAM clock pins are clocked ahead of the registers in every level, which
sets the skew over all sinks (0.895 ns at slow, 0.395 ns at fast). The east
copies u_dec1 and u_dec3, nearer the clk_core pin on the east edge, are
clocked about 50 ps earlier than the west copies at slow and 30 ps earlier at
fast. clk_fe and clk_apb reach only the top's registers:

.. list-table:: clk_fe and clk_apb, top registers, min / mean / max arrival (ns)
   :header-rows: 1

   * - Clock
     - Count
     - Slow
     - Fast
   * - clk_fe
     - 710
     - 1.245 / 1.282 / 1.345
     - 0.538 / 0.565 / 0.608
   * - clk_apb
     - 366
     - 0.560 / 0.570 / 0.581
     - 0.242 / 0.250 / 0.259

Result
------

.. code-block:: text

   PASS clk_core u_dec0: offset -0.029 ns from the top's registers, bound 0.150 ns
   PASS clk_core u_dec1: offset -0.080 ns from the top's registers, bound 0.150 ns
   PASS clk_core u_dec2: offset -0.029 ns from the top's registers, bound 0.150 ns
   PASS clk_core u_dec3: offset -0.079 ns from the top's registers, bound 0.150 ns
   clock skew slow: PASS
   clock skew fast: PASS

Bad case
--------

``make skew-case`` edits the top's netlist with tests/cases/skew/slow_leaf.sed,
which turns the leaf buffer of the u_dec1 clock pin (``clkbuf_leaf_2_clk_core``,
sg13g2_buf_4) into the delay cell sg13g2_dlygate4sd3_1, and runs the check at
the fast corner. An earlier form of the case, which only weakened that buffer
to sg13g2_buf_1, moved u_dec1 by 30 ps and was not refused, so it was
replaced. The check refuses the delay cell (offset +0.231 ns against the
bound of 0.150 ns), and the target passes.

Not checked
-----------

The typical corner and the shift mode were not run. The shift mode has the
same clock network. The partition's SPEF is one extraction for all four
copies, so coupling between the top's wires and the partitions' is left out.
