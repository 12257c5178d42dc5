RTL freeze
==========

The RTL is frozen at commit d51f0fe. Both levels have been taken from that
RTL through routing to GDS and through a whole sign-off run each (partition:
SIGNOFF OPEN on the bench's mutant draw alone; top: SIGNOFF OPEN, its levels
check open through the partition), and flat timing across both routed levels
passes at both corners in both modes. Later RTL changes need a reason from a
report, a review or a failing test.

The last RTL changes before the freeze, each with the report that called for
it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 0d24588
     - the loader takes no beat of the next codeword while no slot is free
     - partition bench, test=backpressure
   * - a3830b6
     - the MAC stream's last and status registers are reset
     - four-state run of the top: mac_last unknown after reset
   * - 00446c9
     - the collector samples each result link in plain registers
     - flat timing: u_dec2 res_valid 0.17 ns over the top's side
   * - 33072e4
     - the despreader weights each beat's chips into registers
     - placed top's worst path inside fe_rx, flat timing -0.079 ns
   * - f2e2876
     - the loop-bound assertion waits for a reset
     - top's gate-level runs from seed 2
   * - d51f0fe
     - the reset bypass is a kit mux
     - top's crossings check: raw rst_core_n reached the partitions

The partition's outline follows from 56% utilization of its synthesized
cells (Bukoba-RX plan, section Floorplan and power): die 1,473.12 by 914.76 um,
core 1,463.52 by 907.2 um. The top's die is 3,017.28 by 2,169.72 um.
