bukoba_rx shift-mode timing by chain clock
==========================================

The first shift constraints counted every scan port against clk_core. The
paths from the scan inputs into the three clk_fe chains and the two clk_apb
chains, and from their last flops to the scan outputs, were then held only by
the functional crossing bound of 7.299 ns (setup slack +0.031 ns at the slow
corner), and their hold was not checked at all, because hold was cut between
every pair of clocks. The tester shifts every chain on the clock pin of its
own domain.

Fix
---

The top's own chains now have fixed ports by clock (64 to 66 on clk_fe, 67 to
69 on clk_core, 70 and 71 on clk_apb), which the stitch step takes from the
flow settings and the interface specification lists. Each scan port is timed
against the clock of its chain, and shift mode has no exception between the
clocks, which run at one period and phase. The first timing run of the new
constraints on the routed top then missed hold on 62 endpoints at the slow
corner (worst -1.177 ns) and 92 at the fast corner, every one a data input of
a crossing receiver: the first stage of a synchronizer, a word held by a
configuration or status handshake, or the FIFO's read word, launched in
another domain. In shift mode these flops take their scan input, so their
data inputs lose the hold check, by name, and keep setup. No scan path needed
an exception.

Result
------

Top sign-off timing groups on the routed top with the routed partition views
(``--only slack,sdc,exceptions,constrained``, run timing2). Every group
passed: shift setup +25.48 ns and hold +0.249 ns at the slow corner, hold
+0.056 ns at the fast corner; functional setup +0.727 ns at the slow corner
and hold +0.076 ns at the fast corner.

Scan ports of the clk_fe and clk_apb chains (worst path through each port,
slack in ns; scan_in paths end at the chain's first flop, scan_out paths
start at its last):

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - scan_in[64]
     - clk_fe
     - 34.076
     - 0.282
     - 34.530
     - 0.056
   * - scan_in[65]
     - clk_fe
     - 33.937
     - 0.400
     - 34.473
     - 0.107
   * - scan_in[66]
     - clk_fe
     - 33.779
     - 0.521
     - 34.409
     - 0.161
   * - scan_in[70]
     - clk_apb
     - 34.231
     - 0.281
     - 34.571
     - 0.084
   * - scan_in[71]
     - clk_apb
     - 34.264
     - 0.249
     - 34.583
     - 0.073
   * - scan_out[64]
     - clk_fe
     - 33.719
     - 0.858
     - 34.407
     - 0.283
   * - scan_out[65]
     - clk_fe
     - 33.828
     - 0.783
     - 34.444
     - 0.256
   * - scan_out[66]
     - clk_fe
     - 33.246
     - 1.294
     - 34.141
     - 0.526
   * - scan_out[70]
     - clk_apb
     - 33.983
     - 0.651
     - 34.494
     - 0.216
   * - scan_out[71]
     - clk_apb
     - 34.040
     - 0.604
     - 34.504
     - 0.205

The thinnest figure is hold into the first flop of chain 64 at the fast
corner, +0.056 ns. The layout's own hold repair works on the functional
constraints, in which scan_en is held low, so these paths were not repaired
and their margin is what placement gave them.
