Bukoba-RX integration notes
===========================

Bukoba-RX is delivered as one hardened top level, ``bukoba_rx``, that holds
four copies of the hardened decoder partition ``ldpc_dec``. The chip sees only
the top's ports, which the interface document (Bukoba-RX interface) gives in
full. This note lists what the surrounding chip must provide and what it
receives.

Clocks and resets
-----------------

The block takes three clocks that have no phase relation to each other:
clk_core at 137 MHz, clk_fe at 124.8 MHz from the analog front end and clk_apb
at 50 MHz. clk_core enters on the east edge, clk_fe on the west edge and
clk_apb on the east edge. Each clock must run while any reset is asserted,
because every reset is taken through a two-flop synchronizer and the crossings
are cleared in sequence. The minimum reset lengths are 32 clk_fe cycles for
``rst_fe_n``, 32 clk_core cycles for ``rst_core_n`` and 16 clk_apb cycles for
``rst_apb_n``. The resets may be asserted and released in any order and at any
time.

Front end
---------

The front end drives ``fe_valid``, ``fe_start`` and ``fe_data`` from clk_fe
registers, with at most 4.0 ns from the clock edge to the pins. It must
present each frame's payload within 45 degrees of the carrier phase that
PHASE_INIT gives, because the phase tracker restarts from that value at every
``fe_start``.

MAC
---

The MAC stream is a valid/ready stream in clk_core with 2.9 ns budgets in both
directions. Each codeword is nine beats with the status on the last. A core
reset can end a codeword before its last beat, so the MAC must discard beats
that no ``mac_last`` follows before ``mac_valid`` falls for the reset.
Sequence numbers show codewords that were dropped or cut short.

APB
---

The register interface is APB3 in clk_apb with one wait state on every access
and 8 ns budgets. ``apb_irq`` is a level interrupt.

Test
----

``test_mode`` and ``scan_en`` are both 0 in functional use. In scan shift both
are 1, every clock runs at 25 MHz, and the 72 chains (at most 360 flops each)
are loaded through ``scan_in[71:0]`` and unloaded through ``scan_out[71:0]``.
Chains 16N to 16N+15 run through partition ``u_decN`` and chains 64 to 71
through the top's own logic, one clock domain a chain. ``test_mode`` bypasses
the reset synchronizers and holds every SRAM idle.

Power and floorplan
-------------------

The block is about 3.0 by 2.2 mm, with the front-end bus on the west edge and
the MAC stream and APB on the east edge. It routes on Metal1 to TopMetal1, and
its supply grid is on TopMetal2. The static drop inside the block is held to
1.5% of the supply, half of the 3% budget, so the chip's grid must deliver the
supply to the TopMetal2 straps with no more than the other 1.5%.

Hand-off views
--------------

``make signoff`` rebuilds from a clean checkout the routed databases, the GDS,
the LEF abstract and per-corner Liberty of the partition and of the top, the
netlists, the SPEF of each level and the SDC of each mode. The views are
written under build/ and are not kept in the repository.
