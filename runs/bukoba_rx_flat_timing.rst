bukoba_rx flat timing, extracted
================================

The flat timing check (``make flat-timing``) was run on the routed levels:
the top's and the partition's final netlists and their extracted SPEF files
from the sign-off runs, the partition's read once for each of the four
copies, with clocks propagated. The rule reads one SPEF a level, so it was
run once a corner, with the slow SPEF files for the slow corner and the fast
ones for the fast corner. Both modes were run at both corners.

.. code-block:: text

   make flat-timing FLAT_CORNERS=slow FLAT_PARASITICS=extracted FLAT_PROPAGATED=1 \
     LDPC_DEC_FLAT_NETLIST=build/signoff/ldpc_dec/layout/final.v \
     LDPC_DEC_FLAT_SPEF=build/signoff/ldpc_dec/parasitics/slow_1p08V_125C.spef \
     BUKOBA_RX_FLAT_NETLIST=build/signoff/bukoba_rx.full5/layout/final.v \
     BUKOBA_RX_FLAT_SPEF=build/signoff/bukoba_rx.full5/parasitics/slow_1p08V_125C.spef

and the same with ``FLAT_CORNERS=fast`` and the ``fast_1p32V_m40C`` files.
The partition's files are those of its sign-off run on its layout after the
loop-bound assertion fix.

First run
---------

On the top's third layout (commit d51f0fe) setup and hold passed in every
mode and corner, and the budget split failed at the slow corner in
functional mode:

.. code-block:: text

   port                       dir    budget      top partition     slack    margin status
   u_dec0/rst_core_n          input    3.650    3.746    1.188     2.365    -0.096 FAIL
   u_dec2/rst_core_n          input    3.650    3.753    1.189     2.357    -0.103 FAIL
   FAIL budgets: 520 partition pins, 2 over a side, 0 untimed, 0 without a budget, least margin -0.103 ns at u_dec2/rst_core_n
   flat timing func slow: FAIL, parasitics extracted

The core reset is synchronized beside its pin on the east edge and runs
through the whole band to the west partitions. Placement had buffered it
with a chain of small cells (``sg13g2_buf_1``, ``sg13g2_buf_2``,
``sg13g2_inv_1``, 0.24 to 0.54 ns each). The partitions' models check that
pin against the whole period, so the top's repairs saw 2.55 ns of slack and
left the chain alone.

The repair after the clock tree (flow/bukoba_rx/post_cts.tcl) now bounds
every timed partition input at the top's side of its budget, 3.65 ns after
the mean clk_core arrival less 0.4 ns kept for extraction. The scan inputs,
whose functional budget is 5.0 ns, and the constant test controls are left
out. The repair sized the reset chain up (``sg13g2_buf_16``,
``sg13g2_inv_8``), and the fourth layout (commit b18cc95) brings the reset to
the west partitions in 2.14 ns of its 3.65 ns side.

Second run
----------

On the fourth layout every mode and corner passed.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ns)
     - Hold slack (ns)
     - Least budget margin (ns)
     - Third layout
   * - func, slow
     - 0.711
     - 0.168
     - 0.095 at ``u_dec2/llr_ready``
     - FAIL, -0.103 at ``u_dec2/rst_core_n``
   * - shift, slow
     - 0.127
     - 0.227
     - 13.744
     - PASS, setup 0.113
   * - func, fast
     - 3.027
     - 0.079
     - 1.584
     - PASS, hold 0.079
   * - shift, fast
     - 1.927
     - 0.079
     - 14.503
     - PASS, hold 0.079

Every loaded driver was annotated in every run. The least functional margin
is now on the partition's side of ``llr_ready`` (3.555 ns of 3.65), which the
top's layout does not change. The worst shift setup path runs from a top scan
input, with its 4.0 ns test budget, into a clk_fe chain under the 7.299 ns
crossing bound.

Not checked here: the typical corner, and crosstalk. The partition's SPEF is
one extraction for all four copies, so coupling between the top's wires and
the partitions' wires below them is left out.

Runs on placement estimates
---------------------------

Flat timing first ran on placement estimates of the placed levels, and it
failed. At commit d142391 functional mode at the slow corner had setup -0.079
ns inside ``fe_rx``, hold -0.652 ns into the SRAM write pins before hold
repair, and 119 partition pins over a side, among them ``u_dec2``'s
``res_valid`` and ``res_last`` on the top's side. The collector's input
registers and the despreader's weight stage followed (commits 00446c9 and
33072e4, runs/bukoba_rx_rtl_timing.rst), then the scan and reset budgets by
mode (commits 45c0f06 and 6e19b82) and hold repair in both layouts. The runs
on extracted parasitics above begin with the third top layout (commit
d51f0fe).
