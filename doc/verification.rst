Bukoba-RX verification
======================

The design is verified against the specification (Bukoba-RX plan and
Bukoba-RX interface) in four ways. Two self-checking testbenches run the
reference model's cases on the RTL and on the netlists of the partition and
the top (Testbenches, in tb/). The protocol models check the codeword
protocol and the decoder's posterior loop exhaustively (document Protocol
models). The sign-off command judges each level as a whole and gives the
project's sign-off. The project's own checks, which this document describes,
cover what the sign-off command does not look at.

Checks beside sign-off
----------------------

The sign-off command does not trace scan chains, run the design from an
unknown state, time the two levels flat or measure the floorplan targets.
These and the other checks below are the project's own, in checks/, flow/ and
formal/. A check passes only when it runs to its end and reports a pass. A
timing session must end with its own PASS line, a proof with a pass, and a
script or simulation without an error. A missing or empty input, an unparsed
line, a session that stops early and a proof that is not decided therefore
fail the check, as any miss does.

Each check in the table below has a case, a bad input made from the real
files by a script in tests/cases, which the check must refuse. A case passes
only when the check fails with the message that its bad input calls for. An
edit that no longer matches the design therefore fails the case too.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Case
     - Check run by
     - Case run by
   * - Scan shift
     - ``ldpc_dec-scan``, ``bukoba_rx-scan``
     - ``scan-case``
     - ``make ci`` (placed), ``make checks``
     - ``make ci``, ``make check-cases``
   * - Four-state run
     - ``ldpc_dec-known``, ``bukoba_rx-known``
     - ``known-case``
     - ``make ci``, ``make checks``
     - ``make ci``, ``make check-cases``
   * - Check-node function at zero
     - ``scale-zero``
     - ``scale-zero-case``
     - ``make ci``, ``make checks``
     - ``make ci``, ``make check-cases``
   * - Placed designs
     - ``ldpc_dec-check``, ``bukoba_rx-check``
     - ``ldpc_dec-check-case``, ``bukoba_rx-check-case``
     - layout after placement
     - ``make ci``, ``make check-cases``
   * - Placed netlist against the RTL
     - ``ldpc_dec-equivalence``
     - ``ldpc_dec-equivalence-case``
     - layout after placement
     - ``make ci``, ``make check-cases``
   * - Partition floorplan
     - ``floorplan-check``, ``floorplan-check-routed``
     - ``floorplan-case``, ``floorplan-case-routed``
     - ``make ci`` (placed), ``make checks``
     - ``make ci`` (placed), ``make check-cases``, ``make check-cases-150``
   * - Top floorplan
     - ``top-floorplan-check``, ``top-floorplan-check-routed``
     - ``top-floorplan-case``
     - ``make ci`` (placed), ``make checks``
     - ``make ci``, ``make check-cases``
   * - Partition distribution networks
     - ``networks-check``
     - ``networks-case``
     - ``make checks``
     - ``make check-cases``, ``make check-cases-150``
   * - Flat timing
     - ``flat-timing``
     - ``flat-case``, ``flat-budget-case``
     - ``make checks``
     - ``make check-cases``, ``make check-cases-150``
   * - Clock skew across levels
     - ``clock-skew``
     - ``skew-case``
     - ``make checks``
     - ``make check-cases``, ``make check-cases-150``
   * - Top clock trunk
     - ``clock-trunk-check``
     - ``clock-trunk-case``
     - ``make checks``
     - ``make checks``
   * - Scan enable and test mode window
     - ``scan-enable-window``
     - ``scan-enable-window-case``
     - ``make checks``
     - ``make check-cases``, ``make check-cases-150``
   * - IR drop across levels
     - ``ir-total``
     - ``ir-case``
     - ``make checks``
     - ``make check-cases``
   * - Antennas of the merged top
     - ``top-antenna``
     - ``antenna-case``
     - ``make checks``
     - ``make check-cases``
   * - The ECO's own checks
     - ``eco`` (inside the ECO session)
     - ``eco-wire-case``, ``eco-pin-case``, ``eco-path-case``
     - ``make signoff``
     - ``make signoff``, ``make check-cases``
   * - ECO'd netlist against the patched RTL
     - ``eco-equivalence``
     - ``eco-equivalence-case``
     - ``make signoff``
     - ``make check-cases``
   * - Frozen table of the ECO'd partition
     - ``eco-frozen-compare``
     - ``eco-frozen-case``
     - ``make signoff``
     - ``make check-cases``
   * - Abstract of the ECO'd partition and of the grade's
     - ``eco-lef-compare``, ``lef-compare-150``
     - ``lef-case``, ``lef-case-150``
     - ``make signoff``, alone
     - ``make check-cases``, ``make check-cases-150``
   * - Hand-off constraints
     - ``handoff``
     - ``handoff-sdc-case``
     - ``make handoff``
     - alone, after ``make handoff``
   * - Where the partition's area goes
     - ``area-breakdown``
     - ``area-breakdown-case``
     - alone
     - ``make check-cases``
   * - Where the power goes
     - ``power-breakdown``
     - ``power-breakdown-case``
     - alone
     - ``make check-cases``
   * - Supply estimate
     - ``power-estimate``
     - ``power-estimate-case``
     - alone
     - ``make check-cases``
   * - Proofs of equivalent mutants
     - ``mutant-proofs``, ``mutant-proofs-eco``
     - ``mutant-proof-case-lanes``, ``mutant-proof-case-29``, ``mutant-proof-case-eco``; ``mutant-proof-case``, ``mutant-proof-case-11``, ``mutant-proof-case-13``, ``mutant-proof-case-28``
     - alone
     - ``make check-cases``; ``make check-cases-long``
   * - Write-back bound of the decoder loop
     - the assertion in ``layer_ctrl``
     - ``write-loop-case``
     - every bench run
     - ``make ci``, ``make check-cases``
   * - A MAC slower than the stream
     - ``slow-mac-bench``
     - ``drop-write-case``
     - ``make ci``
     - ``make ci``, ``make check-cases``

Scan shift
~~~~~~~~~~

The chains are traced in the netlist from each scan input through buffers and
scan flops. Every chain must end at the scan output of its own index without
a fork or an inversion, every scan flop must lie on exactly one chain, and no
chain may hold more than 360 flops. At the top the trace enters a partition
at its scan input pin and continues from the matching scan output pin. Chains
0 to 15 must then hold only the flops of ``u_dec0``, chains 16 to 31 only
those of ``u_dec1``, and so on to chain 63, and chains 64 to 71 only the
top's. The netlist is then simulated in shift mode, with test_mode and
scan_en high and every clock at 40 ns, and a random pattern on every chain
must come out after exactly the traced length. At the top the partition's own
netlist stands in all four places. The kit's models run without their specify
blocks, so the check covers connection and clocking, not timing.

The check reads the placed netlists unless ``LDPC_DEC_SCAN_NETLIST`` and
``BUKOBA_RX_SCAN_NETLIST`` name others, and ``make signoff`` names the final
netlists of the sign-off runs. Both the trace and the simulation must end
without an error. The case swaps scan_in[0] and scan_in[1] of the partition
(tests/cases/scan). The trace must then find chain 0 ending at scan_out[1],
and the simulation must find that the pattern of chain 0 never comes back.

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
released. A transfer that times out, a wrong ID or a failed assertion fails
the run as well.

The case removes the reset of res_valid from dec_unload.sv
(tests/cases/known), and the partition's RTL run must report res_valid
unknown.

Check-node function at zero
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset loads zeros into the snapshot registers through ``cn_scale``, so
every check-node function must map a magnitude of 0 to 0 (plan, section Area
recovery). ``make scale-zero`` proves this by SAT on the base ``cn_scale``
and on the offset-patched one of the ECO. The case gives a function that maps
0 to 1 (tests/cases/formal), and the proof must fail.

Floorplans
~~~~~~~~~~

flow/check_floorplan.py holds each level's placed or routed DEF and its flow
settings to the floorplan and scan targets. It reads a net's connections and
not its wiring, and leaves physical cells (fill, decap, tap and antenna
diodes) out of the utilization. A chain may pass through buffers and inverter
pairs, and a chain that inverts fails.

For the partition these are the 56% utilization, the SRAM orientations, edges
and keep-outs, the pins on the south edge with the LLR and result pins in the
east half, pin offsets on the 0.48 um track, signal pins and routing from
Metal1 to Metal5, supply pins on TopMetal1, and 16 chains of at most 360
flops that hold every scan flop (plan, section Partition). A check listed in
flow/ldpc_dec/open, with its reason, is reported as open in place of failed.
The utilization stands there with a bound on the placed figure, and in
flow/ldpc_dec/open_routed with a bound on the routed one, since the partition
does not reach 56% (plan, sections Area recovery and Distribution networks).
A figure over its bound fails, and so does a listed check that passes or that
no longer runs.

For the top, each partition must stand in its quadrant with its orientation
(u_dec0 R0, u_dec1 MY, u_dec2 MX, u_dec3 R180). Every top cell and SRAM must
lie in the band between the partitions, and the band must be 250 to 350 um
high. The channels between the west and east partitions must be at most 50 um
wide and hold no cell. The centres of the units must follow the data flow
from west to east (fe_rx and the FIFO, then the deinterleaver and dealer,
then the collector, registers and synchronizers), with the deinterleaver
banks within 10% of the die width of its centre. The fe_* pins must lie on
the west edge, and the mac_* and apb_* pins and clk_core on the east edge,
all within the band. Routing must reach TopMetal1, and the supply pins must
lie on TopMetal2. The top's eight own chains must hold at most 360 flops
each.

The cases of the placed partition (``floorplan-case``) turn ``u_post0``'s
SRAM over, which the check must refuse by its orientation, and make an
inverting chain from scan_in[0]. They also fill the partition to just over
56%, which must fail, and to just under, which must pass, and lower the open
item's bound below the placed figure, which must fail. The case of the routed
partition (``floorplan-case-routed``) turns fill cells into logic gates of
their footprint until the routed figure lies just over the open item's bound,
and the utilization must be the one failure. The top's case
(``top-floorplan-case``) places u_dec1 in R0.

Distribution networks
~~~~~~~~~~~~~~~~~~~~~

checks/networks.tcl reads the routed partition with the functional
constraints and the sign-off extraction, in one session at the slow corner
and one at the fast corner. It fails unless the scan enable tree, the reset
tree and every tie cell outside the spares are dont_touch, no driver on them
holds more than 8 loads, no repair buffer stands in the trees, every SCE pin
takes ``scan_en`` with its polarity, and every register's RESET_B is held
high by a tie. A reset tree that reaches no load, or a reset register with no
setup or hold path through the tree, fails it too. It reports, without
judging them, the scan enable's delay from the pin to its slowest load and
its worst slew at the slow corner, its delay to the fastest load at the fast
corner, and the setup and hold slack of the reset release through the tree at
each corner, since the sign-off command judges timing.

The case (``networks-case``) puts a repair buffer on a leaf net of the scan
enable tree in the session, and the check must name it.

Flat timing
~~~~~~~~~~~

The timer links the top's netlist with the partition's netlist in each of
u_dec0 to u_dec3. It reads the top's parasitics and the partition's once for
each copy, and then the top's committed constraints of the mode. Each mode
and each corner (slow and fast) runs in a session of its own. The run fails
on negative setup or hold slack, on a loaded driver without parasitics, on a
partition pin without a budget in the mode or without a path through it
(test_mode and scan_en aside), and on an overrun budget. For each partition
pin the worst setup path through it is split at the boundary. The launching
side runs from its clock edge to the first cell inside the partition (an
input) or to the last cell inside it (an output). The capturing side runs
from there to the capture edge or to the end of its set_max_delay, setup and
uncertainty included. The top's side must fit the port's budget for the mode
from the partition's budget file, and the partition's side the rest of the
period, so the budgets of the two levels add up to the period (plan, section
Port budgets). With propagated clocks both sides count from the mean clk_core
arrival. The wire between a partition pin and the top's logic counts to the
top. test_mode and scan_en are constant in both modes and are reported as
such.

Until both levels are extracted, placement estimates of each placed DEF stand
in for the SPEF and the clocks stay ideal. ``make signoff`` gives the final
netlists and the slow extraction of both sign-off runs with propagated
clocks, and then runs the fast corner with the fast extraction. Every report
names the parasitics that were read.

The case (``flat-case``) tightens the core clock to 5 ns (tests/cases/flat),
and functional mode at the slow corner must fail on setup. The budget case
(``flat-budget-case``) runs functional mode at the slow corner twice, with the
committed budget file and with the llr inputs' budget cut to 0.5 ns. The
first must pass its budgets, and the second must fail them at an llr input.

Clock skew across levels
~~~~~~~~~~~~~~~~~~~~~~~~

checks/clock_skew.tcl links and annotates the design as flat timing does,
with the top's functional constraints and propagated clocks, at the slow and
the fast corner. Its inputs default to the final netlists and extraction of
both levels' sign-off runs. It takes each clock sink's arrival midway between
its early and late arrival and groups the sinks by level and kind (registers
and SRAMs). The mean register arrival of each partition copy must lie within
0.15 ns of the mean of the top's registers. The bound is the partition's hold
uncertainty (0.05 ns) and the hold margin that its repair keeps (0.1 ns),
both read from the partition's constraints and flow settings (plan, section
Clocks and crossings). The check also fails on an unreadable input, a loaded
driver without parasitics, a clock with no sink, a sink on a falling edge or
a latch, a sink without a single arrival of its clock, and a partition copy
without clocked registers or SRAMs.

The case (``skew-case``) makes the driver of u_dec1's clock pin slower. It
turns the trunk's leaf buffer into a delay cell, or, on a top built with a
clock tree, the tree's leaf buffer into a delay cell and a leaf inverter into
the smallest inverter. At the fast corner the check must then report u_dec1
at least 0.1 ns late.

Clock trunk
~~~~~~~~~~~

checks/clock_trunk.tcl reads the routed top and follows each partition's
clock pin back to the clk_core port. It fails unless every cell on the way is
one of the planned trunk cells (``clock_trunk_*``) under dont_touch, and
unless all four pins are reached. An undriven net on the way fails it as
well. A top built with the clock tree of release 1.5
(``BUKOBA_RX_CLOCK_TRUNK=0``) has no trunk and fails. The arrivals are the
clock skew check's. The case (``clock-trunk-case``) puts a buffer between the
trunk's leaf and u_dec1's clock pin in the session, and the check must find
u_dec1 behind one cell outside the trunk. ``make checks`` runs the case after
the check.

Scan enable window
~~~~~~~~~~~~~~~~~~

Both timed modes hold ``scan_en`` and ``test_mode`` by case analysis, so
checks/scan_enable_window.tcl times their change on its own. It links the
top's routed netlist with the partition's in all four places, reads each
level's extraction (the clock skew check's inputs), and takes only the
clocks, their uncertainty, the port driver and the derates of the shift
constraints, with propagated clocks. All three clocks must run there at one
period and phase. Each port changes at the falling edge of the shift clocks,
20 ns from either rising edge, and every load gets a setup check at the next
rising edge of its own clock and a hold check at the last one. ``scan_en`` is
timed with ``test_mode`` high, and ``test_mode`` with ``scan_en`` free. The
expected ``scan_en`` loads are every instance of a cell with a scan enable
pin in both netlists (scan flops and scan clock gates).

The check fails if one of them has no timed path from the port, if a clock
captures no load, if a level or a partition pin has no arrival, if
``test_mode`` reaches no load, if a driver with loads has no parasitics, if
an input cannot be read, or if any slack is negative. It reports the latest
and earliest arrival after the falling edge by level (the top and each
partition, with the arrival at the partition pin) and names the slowest load.

The case (``scan-enable-window-case``) sets the shift clocks to 4 ns, whose
falling edge comes 2 ns after the rising edge, before the enable reaches its
slowest loads. At the slow corner ``scan_en`` must fail on setup slack.

IR drop across levels
~~~~~~~~~~~~~~~~~~~~~

The sign-off command holds each level's static drop to its share of 1.5%. The
partition is fed at its TopMetal1 pins through the top's grid, and the drops
of the two levels add on every rail. checks/ir_total.py therefore reads both
levels' sign-off reports and holds each rail's sum to 3% of the supply and
each level to its share. A report without the IR check, a rail given for one
level only and an unparsed drop item fail the check. The case (``ir-case``)
raises the top's drop to 1.62%, and the check must fail VDD.

Antennas of the merged top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck lets a net pass once any diode touches it, even where
the diode is joined only through a metal above the layer being judged. Across
the partition's edge this hides real faults. checks/antenna_strict.py
therefore runs a copy of the kit's deck, written beside the report at run
time, that credits no such diode, on the top's merged GDS. Any violation
fails it, and so does a deck edit that does not match the kit's deck exactly
once, a run that ends without its report, or a report without antenna rules.
The case (``antenna-case``) draws one gate under 10,000 um2 of Metal1 with no
diode, and the check must report the Metal1 ratio.

The ECO's checks
~~~~~~~~~~~~~~~~

The metal-only ECO on the routed partition checks itself in its session.
Every net that it does not touch keeps its wire shape for shape, no kept wire
lies over the output of a spare that it uses, and the new paths into the
loop's snapshot registers must meet setup and hold before the detailed route.
Each of these stops the ECO. Their cases run on the routed base partition.
``eco-wire-case`` moves one fixed wire by a Metal2 pitch, and the wire check
must name that net alone. ``eco-pin-case`` lays a wire over an open spare
output, which the spare check must find. ``eco-path-case`` takes half the
period as setup uncertainty, and the timing check must stop the ECO.

``make eco-lef-compare`` holds the ECO'd partition's abstract to the base one
(checks/lef_compare.py). Outline, class, origin, symmetry, and every pin's
direction, use and port shapes with their layers must be equal. Obstructions
and antenna figures may change. A port line that it cannot read fails it. The
case (``lef-case``) moves ``res_valid`` by one routing pitch.
``lef-compare-150`` holds the grade's abstract to the 137 MHz one with the
same script, and its case (``lef-case-150``) moves the same pin of the
grade's abstract.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the constraints of each level and mode for the
integrator and reads each file back alone, with only the hand-off netlist and
Liberty and the kit's cell and SRAM Liberty (checks/handoff_sdc.tcl). A file
that reads another file, a helper that is already defined, a read error, a
set of clocks other than the level's own, and any warning or error of the
timer fail it. The hand-off then checks its checksum list. The case
(``handoff-sdc-case``) reads the committed partition constraints, which
source the sign-off command's helper procedures, and must be refused at the
read. It needs the hand-off folder.

Area, power and supply estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These three break figures down for the run records and fail when their own
sums do not close. checks/area_breakdown.py reads the partition's placed or
routed DEF, its synthesized netlist and the cells' LEF and Liberty areas. It
fails on a cell master without an area, a LEF and Liberty area that differ
(two known cells aside), groups that do not hold every cell of the DEF or do
not add up to its area, an unplaced cell and an unparsed component. Its case
(``area-breakdown-case``) gives a master with no area and a DEF that lost a
cell.

checks/power_breakdown.py reads each level's whole sign-off run (instance
power, activity and final netlist), with the partition's run for the top's
four copies. The instance table and the partitions must add up to the run's
power figure within 0.1%. Its case (``power-breakdown-case``) removes the row
of one SRAM from the instance table.

``make power-estimate`` counts the state of each SRAM at its own clock edges
in a rerun of the sign-off's workload and puts that in place of the SRAM
internal power of the sign-off's analysis. It fails if an SRAM pin lacks
activity, if the analysis' SRAM power cannot be reproduced from the SRAM's
Liberty view, if an SRAM has no counts, if the counted edges at a clock pin
fall short of the activity's, if an edge latched an unknown state, or if the
counted power disagrees with the shared-net figure by more than two edges.
Its case (``power-estimate-case``) gives one bad input for each of these.

Proofs of equivalent mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five mutants of the partition's sign-off draw change no output, and formal/
proves each of them equal to the design: survivors 2, 12, 14, 29 and 30 of
the ``all`` draw. The proofs' folders keep the numbers that these mutants had
in the draws of releases 1.3 to 1.10 (2, 11, 13, 28 and 29), and so do the
case targets. Each proof applies
the survivor's change to a copy of its RTL file and compares the copy with
the original in a miter, with the SRAMs and clock gates modelled as the notes
beside each proof in formal/ describe. ``make mutant-proofs`` proves them on
the base RTL and ``make mutant-proofs-eco`` on the offset-patched RTL of the
ECO. A change script that no longer applies to the RTL, a schedule table that
cannot be written, and a proof that fails, times out or stays undecided fail
the target.

The proof of survivor 2 holds lanes 0 and 1 only. A second proof in the same
target, ``ldpc_dec_mutant_02_lanes``, shows why the other lanes may be left
out. It takes two copies of all eight lanes and the three row group operand
gates, with words 1 to 14 of ``check_load`` common and word 0 free in each
copy. Every prefetch bit must be equal in both copies, except the 32 bits of
lanes 0 and 1 that must load under word 0, and those must load the captured
word. It takes about 10 seconds. Its miter repeats the partition's wiring of
``check_load`` and the operand gates, so a change of that wiring in
``ldpc_dec`` must be made there too.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Refused by
   * - ``mutant-proof-case``
     - a check_ctrl that fetches every other row-state word
     - the proof of mutant 2
   * - ``mutant-proof-case-lanes``
     - a cn_lane whose lane 2 loads prefetch bit 0 of row group 0 under word 0
     - the lanes proof of mutant 2
   * - ``mutant-proof-case-11``
     - a dec_ctrl whose decoder clock stops when the decode ends
     - the induction step of the proof of mutant 12 (formal/ldpc_dec_mutant_11)
   * - ``mutant-proof-case-13``
     - a mutant that also opens the loader's clock gate
     - the induction step of the proof of mutant 14 (formal/ldpc_dec_mutant_13)
   * - ``mutant-proof-case-28``
     - a layer_ctrl copy that samples a layer's first read three edges early
     - the proof of mutant 29 (formal/ldpc_dec_mutant_28)
   * - ``mutant-proof-case-29``
     - a mutant 30 that also loads ``memory_last_block`` with 1 on every read
     - the proof of mutant 30 (formal/ldpc_dec_mutant_29), at the outputs (``snap_valid``) at step 8
   * - ``mutant-proof-case-eco``
     - patched RTL whose loader runs on the decoder clock
     - the proof of mutant 14 through ``mutant-proofs-eco``

The proof of control mutant 91 of the draws up to release 1.10
(formal/ldpc_dec_mutant_91, the reset value of the former stop rule's
``failed`` flag) and its case ``mutant-proof-case-91`` run at commit d5c870a
(release 1.10). That flag is gone, so they are in no target list.

Equivalence with earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rtl-equivalence`` proves the RTL equal to that of release 1.1 (commit
7494372) at each level, and ``make rtl-equivalence-1-3`` to that of release
1.3 (commit b21901d). Both passed up to commit d5c870a (release 1.10), and
run there. Release 1.11 changes what the ports show (plan, sections Stop
rule and Codeword order and drops), so the targets and their cases are in no
target list after it. Registers are paired by name, the SRAMs are
modelled so that every access is compared, and the partitions are black boxes
at the top (formal/rtl_release). A difference at a port or an SRAM access, a
proof that is not decided and a release commit missing from the checkout fail
the target. Each case changes one line of cn_lane.sv in a copy of the RTL,
and the partition proof must find the counterexample.
``rtl-equivalence-case`` writes zeros to Q-buffer entries 0, 3, 6 and onward,
and ``rtl-equivalence-case-1-3`` gives a reset that clears only the selected
snapshot row group.

Write-back bound
~~~~~~~~~~~~~~~~

The requirements bound a layer's first write-back to 10 cycles after its
last posterior read, SRAM read and write included, and the loop meets it
with no cycle to spare (plan, section Decoder schedule and loop). An
assertion in ``layer_ctrl`` counts, on every layer of every bench run, the
edges from the layer's last read to the edge that samples its first write
at the SRAM pins, and fails above 9. Its case (``write-loop-case``) patches
a copy of the partition RTL with one more register on the posterior write
drive and on the column release (tests/cases/loop/deeper_write.patch), runs
the partition bench's test converge on it in the simulator, and passes only
when the copy decodes bit exact (BENCH PASS) and the run fails on that
assertion.

Slow MAC
~~~~~~~~

The top bench's runs take the MAC's beats at once, at random or with long
stalls, and no run meets a drop just after a codeword that was delivered
while that codeword's bank is being read. A third bench of the top,
tb/bukoba_rx_slow_mac_tb.sv (Testbenches, section Slow-MAC bench), sends the
``workload`` case twice with a MAC that takes one codeword and then nothing
for 1,000 to 1,400 cycles, so that about every other codeword is dropped, and
compares every delivered codeword with the case. ``slow-mac-bench`` runs it
in the simulator on the base RTL with its cases at 7.299 ns, and on the offset
RTL with the offset cases at 7.299 ns and at the grade's 6.666 ns. Each run
passes only on a log whose one verdict is BENCH PASS. The sign-off counts
the bench for its coverage and mutant draw at the three top configurations,
but its bench item runs only the twelve runs of the top bench.

Its case (``drop-write-case``) patches a copy of the top's RTL so that the
deinterleaver's write enable follows the open codeword instead of the
accepted pair (tests/cases/deint/drop_write.patch). When a codeword is
dropped right after one that was taken, that copy writes the dropped
codeword's first LLR into the bank it found taken; if that bank's codeword
is being read out to a decoder in the same cycle, the write takes the
read's place. The copy passes all twelve runs of the top bench. The case
runs the slow-MAC bench on it and passes only when the run fails on a
delivered codeword's data.

Checks in the flow
~~~~~~~~~~~~~~~~~~

The layout of each level stops at two checks of its own. After placement the
placed design is read with its committed constraints (flow/check_placed.tcl).
It must be legally placed on a connected grid with every supply pin joined,
and the constraints must time every port and endpoint and match something.
The timer's lists of input ports without an input delay and of unconstrained
endpoints are read line by line, and only a port or endpoint that a
set_max_delay bounds is let through. Any warning of the timer fails the check
too (``ldpc_dec-check``, ``bukoba_rx-check``). The placed partition netlist,
and later the ECO'd one, must be equivalent to the RTL with scan_en held low
(``ldpc_dec-equivalence``, ``eco-equivalence``).

Each case of a placed design (``ldpc_dec-check-case``,
``bukoba_rx-check-case``) runs the check on copies of the placed database and
constraints in a folder of its own, with three bad inputs in turn. A load on
llr_first, a port that neither level has, must give the timer's warning that
the port is not found. The first placed cell of lane 0 (at the top, of the
dealer) is moved up by half its height, and the placement check must find
that cell off its site. The input delays of one port (res_ready in the
partition, mac_ready at the top) are removed, and the check must name that
port as a gap.

The equivalence cases (``ldpc_dec-equivalence-case``,
``eco-equivalence-case``) turn the first NAND2 of lane 0 in the placed or the
ECO'd netlist into a NOR2 of the same drive and run the check's own steps in
a folder of their own. The checker must find the netlists not equivalent and
exit with its failing status, and any other answer fails the case.

Frozen table
~~~~~~~~~~~~

``make signoff-eco`` writes the frozen table that the ECO's change list gives
(eco/frozen_except.py) and compares it with the committed table of the ECO'd
partition's sign-off configuration (``eco-frozen-compare``). The script
refuses a list that adds, removes, moves or resizes a cell, an unknown or
short line, a spare or dead gate that the base layout does not hold with
that cell type, a register that it does not hold, and a summary whose counts
differ from the lines. The case (``eco-frozen-case``) first passes the ECO's
own list. A list that lost its first spare cell must then fail on the
summary's gate count, and one whose first spare is renamed to a cell that the
layout does not hold must fail on that line. A list with an unused spare gate
added and the summary raised to match must fail the comparison.

Where the checks run
--------------------

``make ci`` runs at every landing on the placed levels alone. It runs the
checks and cases that need no routed file: the check-node proof, the checks
of both placed designs and the equivalence of the placed partition (within
the layout steps), the placed floorplan checks of both levels, the scan shift
on the placed netlists and the four-state runs, each with its case, and the
case of the write-back bound. Beside
them CI runs the reference model's tests and the sign-off command's lock,
bench (both products), coverage and mutant groups and its early run.

``make checks`` runs every check in its list on the routed levels and their
sign-off runs: the final netlists, their extraction with propagated clocks,
and flat timing at both corners. ``make signoff`` calls it after the top's
sign-off. The list itself is ``make own-checks``, which reads the files that
its variables name, the placed ones by default. ``make signoff-eco``, the
last step of ``make signoff``, runs that list again on the ECO'd files
(build/checks_eco) with the ECO's cases, the ECO'd netlist's equivalence, the
frozen table and the abstract comparison. The area
and power breakdowns, the supply estimate, the mutant proofs and the
equivalence with earlier releases run alone. ``make group-slack`` and ``make
reset-leaves`` print figures for the run records and judge nothing.

Every case of the table runs in one of the targets below. The times are those
of the clean runs of release 1.11 (runs/make_signoff_clean_1_11.rst); the
runs of each case are in runs/check_cases.rst.

.. list-table::
   :header-rows: 1

   * - Target
     - Cases
     - Needs
     - Time
   * - ``make ci``
     - scale-zero, write-back bound, placed designs, placed equivalence, floorplans, scan shift and four-state cases
     - nothing; CI lays out the placed levels
     - within CI
   * - ``make check-cases``
     - every other case of the 137 MHz product that takes seconds, the write-back bound's case and the proof cases of mutant 30 (``mutant-proof-case-29``), of the lanes and of the patched RTL among them
     - the routed files and sign-off runs of ``make signoff``
     - about 3.5 minutes
   * - ``make check-cases-150``
     - the cases of the checks that read the grade's own inputs (below), and ``lef-case-150``
     - the grade's routed files and sign-off runs of ``make signoff-150``, and the 137 MHz abstract, which it builds where it is missing
     - about a minute with that abstract built
   * - ``make check-cases-long``
     - the proof cases of mutants 2, 12, 14 and 29 (``mutant-proof-case``, ``-11``, ``-13``, ``-28``)
     - nothing beyond the RTL
     - about 12 minutes
   * - ``make checks``
     - ``clock-trunk-case``, after the trunk check
     - the routed files and sign-off runs of ``make signoff``
     - seconds
   * - ``make handoff-sdc-case``
     - the hand-off constraints case
     - the hand-off folder of ``make handoff``
     - seconds

The tight-period case of flat timing in ``make check-cases`` reads the placed
netlists with placement estimates, which are the check's defaults, and the
budget case (``flat-budget-case-routed``) the routed levels' sign-off
netlists and extraction, on which the committed budgets hold. ``make
check-cases-150`` reads the grade's sign-off netlists and extraction. The
mutant proof cases of ``make check-cases-long`` share the proof folders of
``make mutant-proofs`` and must not run beside it.

The 150 MHz grade
~~~~~~~~~~~~~~~~~

``make checks-150`` runs every check of ``make checks`` on the grade's routed
files and sign-off runs, with the grade's constraints, budget file and open
lists, and ``make signoff-150`` ends with it. Flat timing reads the budget
file of the level that it is given. ``make lef-compare-150`` holds the
grade's partition abstract to the 137 MHz one.

``make check-cases-150`` runs a case on the grade's files for every check
that reads an input of the grade's own, with its outputs in
build/grade_150/cases.

.. list-table::
   :header-rows: 1

   * - Check
     - Grade's own input
     - Case on the grade
   * - Partition floorplan
     - open lists flow/ldpc_dec/open_150 and open_routed_150
     - ``floorplan-case``, ``floorplan-case-routed``
   * - Distribution networks
     - the partition's constraints
     - ``networks-case``
   * - Flat timing
     - constraints of both levels, the 6.666 ns period, the budget file
     - ``flat-case`` with the grade's period edit, ``flat-budget-case``
   * - Clock skew
     - constraints of both levels
     - ``skew-case``
   * - Scan enable window
     - none, the shift constraints are common
     - ``scan-enable-window-case``
   * - Abstract comparison
     - the grade's abstract
     - ``lef-case-150``
   * - Clock trunk
     - none
     - ``clock-trunk-case``, within ``make checks-150``

The other checks read no input of the grade's own. On the grade they run the
same script on the same kind of input as their 137 MHz case, which does not
run on the grade's files: the SAT proof on ``cn_scale`` for ``scale-zero``,
flow/check_floorplan.py with the top's settings for the top floorplan,
checks/scan_chains.py and checks/scan_shift.sv for the scan shift, the
four-state testbenches in checks/ for the four-state runs, checks/ir_total.py
for the IR drop and checks/antenna_strict.py for the antennas.

Not checked
~~~~~~~~~~~

Flat timing, the clock skew and the scan enable window run at the slow and
fast corners only, not at the typical corner. The partition's extraction is
read once for all four copies, so coupling between the top's wires and the
partition's wires below them is left out. The distribution networks are
checked in the partition alone. The top's scan enable and test mode
distribution is checked only through the scan enable window. The strict
antenna deck is run on the merged top, not on the partition alone.

Every own check has a case, but some cases show less than a trace. The
cases of the proofs of mutants 12, 14 and 29 are refused by the induction
step, with the base case passing to its depth, so they show that the proof
cannot be closed on the bad input rather than a difference reached from
reset. In the cases of 12 and 14 the proof tool then stops with an error
while it writes the trace as a witness file, and the targets do not look at
the final status. The cases of the
scan shift, the four-state runs, the top floorplan, the IR drop and the
antennas run on the 137 MHz files only, since these checks read no input of
the grade's own.

Results
-------

Each run of the checks is recorded with the run that made it, in runs/. The
layouts handed over were checked by these runs:

.. list-table::
   :header-rows: 1

   * - Product
     - Run
     - Run record
   * - 137 MHz (release 1.11)
     - clean ``make signoff`` of commit fb78f66 (which runs ``make checks``), ``make handoff`` and ``make power-estimate``, then ``make check-cases`` at 35e1378
     - runs/make_signoff_clean_1_11.rst
   * - 150 MHz grade (release 1.11)
     - clean ``make signoff-150`` of commit c4e093f, then ``make checks-150``, ``make handoff-150`` and ``make lef-compare-150``, and ``make check-cases-150`` at 599bd30
     - runs/make_signoff_clean_1_11.rst
   * - Proof cases (release 1.11)
     - ``make check-cases-long`` in a clean clone of 2a7cd6e
     - runs/make_signoff_clean_1_11.rst

Earlier releases are recorded in runs/make_signoff_clean.rst (releases 1.0
and 1.1) and runs/make_signoff_clean_1_2.rst to
runs/make_signoff_clean_1_10.rst. The first runs of flat timing and the clock
skew check, with their causes and fixes, are in
runs/bukoba_rx_flat_timing.rst and runs/clock_skew.rst.
