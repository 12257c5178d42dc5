bukoba_rx first synthesis
=========================

The top was synthesized from the RTL with 72 scan ports, the four
``ldpc_dec`` instances as black boxes timed by the placed partition's slow
model, and the two deinterleaver SRAMs as macros.

.. list-table:: Cells of the top's own logic against the planned 14,000
   :header-rows: 1

   * - Count
     - Cells
     - Share of plan
   * - All cells less the six macros
     - 10,675
     - 76%
   * - Without buffers (404)
     - 10,271
     - 73%
   * - Without buffers and the two tie cells
     - 10,269
     - 73%
   * - Registers
     - 1,883
     -
   * - Clock gates
     - 214
     -

The flops split into three clock domains: 884 on clk_core, 633 on clk_fe and
366 on clk_apb. The estimate of 14,000 is about a third high, and the plan's
size is corrected to about 11,000 cells. Synthesized alone, the units came to
``fe_rx`` 6,131 (5,000 planned), ``llr_fifo`` 1,148 (600), ``cfg_sync`` and
``stat_sync`` 1,247 (1,200), ``apb_regs`` 668 (2,500), ``deint`` 938 (1,800),
``cw_deal`` 575 (800) and ``cw_collect`` 687 (900). The register file is the
largest difference: the counters count in clk_core and the APB side keeps
only their copies. ``fe_rx`` is over because the tracker loop needs eight
14 x 8 multipliers. The count stays well under the
limit in the sign-off configuration.

The early sign-off run on this netlist passed lock, constrained, sdc and
exceptions (4 passed, placement not applicable).

Not checked: equivalence of the top, and timing with wires (taken up at
placement).
