Bukoba-RX verification
======================

The design is verified against the specification (Bukoba-RX plan and
Bukoba-RX interface) by two self-checking testbenches, the reference model's
cases, the protocol models, the sign-off command and the project's own checks
below. The testbenches and their runs are described in the testbench notes (tb/README.rst).

Checks beside sign-off
----------------------

The sign-off command does not trace scan chains, run the design in four
states, time both levels flat or measure the floorplan targets below. The
project's own checks cover them, and ``make checks`` runs them all. Each
check fails on any miss, on a missing input and on a run that does not
finish, and ``make check-cases`` shows each one refusing a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Reads
     - Bad case
   * - Scan shift
     - ``ldpc_dec-scan``, ``bukoba_rx-scan``
     - placed netlists, later the routed ones
     - partition with scan_in[0] and scan_in[1] swapped
   * - Four-state run
     - ``ldpc_dec-known``, ``bukoba_rx-known``
     - RTL and synthesized netlists
     - dec_unload.sv without the reset of res_valid
   * - Flat timing
     - ``flat-timing``
     - both levels' netlists and SPEF, the top's constraints of each mode
     - core clock tightened to 5 ns
   * - Clock skew across levels
     - ``clock-skew``
     - both levels' routed netlists and SPEF at slow and fast, the top's functional constraints
     - the driver of the u_dec1 clock pin (the tree's leaf buffer, or the trunk's since release 1.7) replaced by a delay cell
   * - Antennas of the merged top
     - ``top-antenna``
     - the top's merged GDS, with the kit's antenna deck changed to credit no diode that only a higher metal joins
     - one gate under 10,000 um2 of Metal1 with no diode
   * - Abstract of the ECO'd partition
     - ``eco-lef-compare``
     - the ECO'd and the base partition's LEF: outline, pin names, directions, shapes and layers
     - res_valid moved by one routing pitch
   * - Proofs of equivalent mutants
     - ``mutant-proofs``, ``mutant-proofs-eco``
     - the RTL with one survivor's change applied, the SRAMs modelled (formal/), on the base RTL and on the offset-patched RTL of the ECO
     - a check_ctrl that fetches every other row-state word, refused by the mutant 2 proof (``mutant-proof-case``); cases of the proofs of 11, 13 and 28 (``mutant-proof-case-11``, ``-13``, ``-28``); patched RTL whose loader runs on the decoder clock, refused by the mutant 13 proof (``mutant-proof-case-eco``)
   * - Release 1.2 against release 1.1
     - ``rtl-equivalence``
     - the current RTL and the 1.1 RTL (commit 7494372) at each level, registers paired by name, the SRAMs modelled, the partitions black boxes at the top (formal/rtl_release)
     - Q-buffer entries 0, 3, 6 and onward written with zeros (``rtl-equivalence-case``)
   * - Release 1.4 against release 1.3
     - ``rtl-equivalence-1-3``
     - the current RTL and the 1.3 RTL (commit b21901d) at each level, in the same way (formal/rtl_release)
     - a reset that clears only the selected snapshot row group (``rtl-equivalence-case-1-3``)
   * - Where the partition's area goes
     - ``area-breakdown``
     - the placed and routed partition DEF, the synthesized netlist and the cells' LEF and Liberty areas
     - a cell whose master has no area, and a DEF that lost a cell (``area-breakdown-case``)
   * - Where the power goes
     - ``power-breakdown``
     - both levels' whole sign-off runs: instance power, activity and final netlist
     - an instance table that lost the row of one SRAM (``power-breakdown-case``)
   * - Spare outputs kept clear, new paths of the ECO
     - ``eco-pin-case``, ``eco-path-case``
     - the ECO's checks in its session on the routed base
     - a wire laid over a spare output; half the period taken as setup uncertainty
   * - IR drop across levels
     - ``ir-total``
     - both levels' whole sign-off reports
     - top's drop raised over its share
   * - Partition floorplan
     - ``floorplan-check``, ``floorplan-check-routed``
     - placed and routed DEF and flow settings of the partition
     - u_post0 flipped; a partition just over 56% utilization refused, one just under passed; a chain whose scan input buffer inverts (``floorplan-case``); fill cells of the routed partition turned into gates of their footprint just over the open item's bound (``floorplan-case-routed``)
   * - Top floorplan
     - ``top-floorplan-check``, ``top-floorplan-check-routed``
     - placed and routed DEF and flow settings of the top
     - u_dec1 placed in R0
   * - Partition distribution networks
     - ``networks-check``
     - the routed partition's database and the sign-off extraction at the slow and fast corners, with the functional constraints
     - a repair buffer on a leaf net of the scan enable tree (``networks-case``)
   * - Top clock trunk
     - ``clock-trunk-check``
     - the routed top's database
     - a buffer put between a trunk leaf and ``u_dec1``'s clock pin (``clock-trunk-case``); the 1.5 top, whose pins hang in its tree, is refused too
   * - Scan enable and test mode window
     - ``scan-enable-window``
     - both levels' routed netlists and sign-off extraction at the slow and fast corners, flat, with the clocks, uncertainty, port driver and derates of the shift constraints
     - shift clocks of 4 ns, whose falling edge comes before the enable reaches its slowest loads (``scan-enable-window-case``)

Scan shift
~~~~~~~~~~

The chains are traced in the netlist from each scan input through buffers
and scan flops. Every chain must end at the scan output of its own index
without a fork or an inversion, every scan flop must lie on exactly one
chain, and no chain may hold more than 360 flops. At the top the trace
enters a partition at its scan input pin and continues from the matching
scan output pin, so chains 0 to 63 must hold only that partition's flops and
chains 64 to 71 only the top's. The netlist is then simulated in shift mode,
with test_mode and scan_en high and every clock at 40 ns, and a random
pattern on every chain must come out after exactly the traced length. At the
top the partition's own netlist stands in all four places. The kit's models
run without their specify blocks, so the check covers connection and
clocking, not timing.

Four-state run
~~~~~~~~~~~~~~

Each level runs from an unknown state in the RTL and in the synthesized
netlist (at the top, the top's netlist with the partition's). The resets are
asserted together and released after the minimum lengths of the interface
document, section Resets. 300 idle core cycles, one transfer and 300 more
cycles follow. The partition's transfer is one codeword and its nine result
beats, and the top's is an APB write of CTRL, a read of ID and 64 front-end
beats from a frame start. llr_ready, res_valid and res_last at the partition
and mac_valid, mac_last, apb_pready, apb_pslverr and apb_irq at the top must
be 0 or 1 at every falling edge of their clock once their domain's reset is
released.

Flat timing
~~~~~~~~~~~

The timer links the top's netlist with the partition's netlist in each of
u_dec0 to u_dec3. It reads the top's parasitics and the partition's once for
each copy, and then the top's committed constraints of the mode. Each mode
and each corner (slow and fast) runs in a session of its own. The run fails
on negative setup or hold slack, on a loaded net without parasitics, and on
an overrun budget. For each partition pin the worst setup path through it is
split at the boundary. The launching side runs from its clock edge to the
first cell inside the partition (an input) or to the last cell inside it (an
output). The capturing side runs from there to the capture edge or to the
end of its set_max_delay, setup and uncertainty included. The top's side must
fit the port's budget for the mode from the partition's budget file, and the
partition's side the rest of the period, so the budgets of the two levels add
up to the period. The wire between a partition pin and the top's logic
counts to the top. test_mode and scan_en are constant in both modes and are
reported as such. Until both levels are extracted, placement estimates of
each placed DEF stand in for the SPEF and the clocks stay ideal. Every
report names the parasitics that were read.

IR drop across levels
~~~~~~~~~~~~~~~~~~~~~

The sign-off command holds each level's static drop to its share of 1.5%.
The drops of the two levels add on every rail, because the partition is fed
at its TopMetal1 pins through the top's grid, so checks/ir_total.py reads both
levels' sign-off reports and holds each rail's sum to 3% of the supply. An
unreadable or missing drop item fails the check.

Floorplans
~~~~~~~~~~

flow/check_floorplan.py holds each level's placed or routed DEF and its flow
settings to the floorplan and scan targets. It reads a net's connections and
not its wiring, and leaves physical cells (fill, decap, tap and antenna
diodes) out of the utilization. A chain may pass through buffers and
inverter pairs, and a chain that inverts fails. For the partition these are the 56%
utilization, the SRAM orientations and keep-outs, the pin sides and track
offsets, the routing layers Metal1 to Metal5, supply pins on TopMetal1 and
16 chains of at most 360 flops. A check listed in flow/ldpc_dec/open, with
its reason, is reported as open in place of failed; the utilization stands
there with a bound on the placed figure, and in flow/ldpc_dec/open_routed
with a bound on the routed one, since the partition does not reach 56%
(plan, sections Area recovery and Distribution networks). A listed check
that passes, or that no longer runs, fails. For the top, each partition must stand in its
quadrant with its orientation (u_dec0 R0, u_dec1 MY, u_dec2 MX, u_dec3 R180).
Every top cell and SRAM must lie in the band between the partitions, and the
band must be 250 to 350 um high. The channels between the west and east
partitions must be at most 50 um wide and hold no cell. The centres of the
units must follow the data flow from west to east (fe_rx and the FIFO, then
the deinterleaver and dealer, then the collector, registers and
synchronizers), with the deinterleaver banks within 10% of the die width of
its centre. The fe_* pins must lie on the west edge, and the mac_* and apb_*
pins and clk_core on the east edge, all within the band. Routing must reach
TopMetal1, and the supply pins must lie on TopMetal2. The top's eight own
chains must hold at most 360 flops each.

Distribution networks
~~~~~~~~~~~~~~~~~~~~~

checks/networks.tcl reads the routed partition and fails unless the scan
enable tree, the reset tree and every tie cell outside the spares are
dont_touch, no driver on them holds more than 8 loads, no repair buffer
stands in the trees, every SCE pin takes ``scan_en`` with its polarity, and
every register's RESET_B is held high by a tie. It reports, without judging
them, the scan enable's delay from the pin to its slowest load and its
worst slew at the slow corner, its delay to the fastest load at the fast
corner, and the setup and hold slack of the reset release through the tree
at each corner, since the sign-off command judges timing.

Clock trunk
~~~~~~~~~~~

checks/clock_trunk.tcl reads the routed top and follows each partition's
clock pin back to the clk_core port. It fails unless every cell on the way
is one of the planned trunk cells (``clock_trunk_*``) under dont_touch, and
unless all four pins are reached. The arrivals are the clock skew check's.

Scan enable window
~~~~~~~~~~~~~~~~~~

Both timed modes hold ``scan_en`` and ``test_mode`` by case analysis, so
checks/scan_enable_window.tcl times their change on its own. It links the
top's routed netlist with the partition's in all four places, reads each
level's extraction, and takes the clocks, their uncertainty, the port driver
and the derates of the shift constraints, with propagated clocks. Each port
changes at the falling edge of the shift clocks, 20 ns from either rising
edge, and every load gets a setup check at the next rising edge of its own
clock and a hold check at the last one. ``scan_en`` is timed with
``test_mode`` high, and ``test_mode`` with ``scan_en`` free. The expected
``scan_en`` loads are every instance of a cell with a scan enable pin in
both netlists (scan flops and scan clock gates). The check fails if one of
them has no timed path from the port, if a clock captures no load, if a
level or a partition pin has no arrival, if ``test_mode`` reaches no load,
if a driver with loads has no parasitics, if an input cannot be read, or if
any slack is negative. It reports the latest and earliest arrival after the
falling edge by level (the top and each partition, with the arrival at the
partition pin) and names the slowest load.

The 150 MHz grade
~~~~~~~~~~~~~~~~~

``make checks-150`` runs every check above on the grade's routed files and
sign-off runs, with the grade's constraints, budget file and open lists. Flat timing reads the budget
file of the level that it is given. The cases of the other checks run on
the 137 MHz files only.

Results
-------

Flat timing first ran on placement estimates and failed: at commit d142391
functional mode at the slow corner had setup -0.079 ns inside ``fe_rx``, hold
-0.652 ns into the SRAM write pins before hold repair, and 119 partition pins
over a side, among them ``u_dec2``'s ``res_valid`` and ``res_last`` on the
top's side. The collector's input registers and the despreader's weight stage
(commits 00446c9 and 33072e4), the scan and reset budgets by mode (commits
45c0f06 and 6e19b82) and hold repair in both layouts followed. With extracted
parasitics of both routed levels, the third top layout (commit d51f0fe) still
had the core reset to the west partitions 0.103 ns over the top's side, and
the repair after the top's clock tree now holds every partition input to that
side. On the fourth layout (commit b18cc95) every mode and corner passes
(run record bukoba_rx flat timing):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
     - Least budget margin (ns)
   * - func, slow
     - 0.711
     - 0.168
     - 0.095 (``u_dec2/llr_ready``, partition side)
   * - shift, slow
     - 0.127
     - 0.227
     -
   * - func, fast
     - 3.027
     - 0.079
     -
   * - shift, fast
     - 1.927
     - 0.079
     -

After the partition gained its Metal5 straps and spare cells and the top's
shift constraints were timed by chain clock, ``make signoff`` from a clean
checkout (run record make_signoff_clean, commit ac9d7cf) gave, for the base
and the ECO'd design alike within 1 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
     - Least budget margin (ns)
   * - func, slow
     - 0.726
     - 0.207
     - 0.168 base, 0.167 ECO (``u_dec0/llr_ready``)
   * - shift, slow
     - 25.426
     - 0.249
     - 13.038
   * - func, fast
     - 3.047
     - 0.065
     - 1.488 base, 1.480 ECO
   * - shift, fast
     - 26.302
     - 0.056
     - 14.407 base, 14.399 ECO

The scan shift passes through all 16 chains of the partition and all 72 of
the top on the routed netlists of both designs (longest chain 347 flops). The
four-state runs pass on the RTL and synthesized netlists of both levels, the
ECO'd design on its patched RTL. The static drops of both levels add to
0.316% on VDD and 0.246% on VSS, the clock skew check places every partition
copy within 0.080 ns of the top's registers, the strict antenna deck finds
nothing on either merged top, and the ECO'd abstract equals the base one in
outline and pins. Not run: flat timing at the typical corner.
