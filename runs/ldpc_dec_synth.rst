ldpc_dec first synthesis
========================

The partition was synthesized at the slow corner from the RTL of commit
d06d9c8 with LANES = 8, the three SRAMs as macros and clock gates inferred on
register banks. It is the count that the plan's estimate of 15,000 cells is
held to.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, SRAMs and buffers included
     - 17,221
   * - Cells without buffers
     - 16,061
   * - Flip-flops
     - 5,029
   * - Inferred clock gates
     - 898
   * - Standard-cell area (um2)
     - 377,168
   * - Slack by synthesis's layout estimate (ns)
     - +0.10

The count is 15% over the estimate, and the flip-flops explain it: they are
246,000 um2 of the 377,000. The Q buffers hold 8 lanes x 21 entries x 9 bits
(1,512 flops), and each lane keeps four sets of row states for its three row
groups (running minima, the snapshot of a closed group, the current layer's
final state and the prefetched next state; 1,920 flops in all). The plan
counted one set of minima and one of states. The second and prefetch sets are
needed because the next layer's running minima start while the current
layer's messages are still formed and its row states arrive from the SRAM
ahead of use. The rest are the SRAM capture and write-drive registers, the
loader's buffer, the 288-bit result buffer and the control.

The planned size is corrected to about 17,000 cells, which is within the
specification's ceiling of 30,000. The outline follows from 56% utilization
of this count (run ldpc_dec_place_16_chains).
