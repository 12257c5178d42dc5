Bukoba-RX design review
=======================

The plan was reviewed before design work against the requirements alone, for
faults in normal operation, at limits, on errors and mode changes, and against
its budgets. A second review of the plan added three cases. The decoder loop
was then changed (lanes take a rotated posterior of every word, with no window
of words) and reviewed again in the same way; rows 14 to 18 are that review's
findings. Rows 19 to 25 come from reading the routed design at closure, and
rows 26 to 31 from the review of the offset min-sum change (plan, section
Offset min-sum change) before its edits were taken. Rows 32 to 40 come from
the review of the spare-cell plan (plan, section Spare cells) before the
layouts that carry it were built. Rows 41 to 47 come from the review of the
power recovery (runs/power.rst, section Plan of release 1.2) before its
RTL and layout changes were taken, and rows 48 and 49 from the review of
the bank clock gates that were added to it, which worked reset, the enables' edges, scan,
three levels of gating, the offset change and the clock tree through two
builds with and without the gates, and found no fault in the gates
themselves. Rows 50 to 63 come from the review of the area recovery
(runs/area_recovery.rst, section Plan of the release) before its RTL and
layout changes were taken, which
worked a down-sized cell on the decoder loop, the registers that lose their
reset gate through reset, power-up, scan and the four-state run, shift-mode
hold at the fast corner, the offset change and one more of its size on the
re-sized spare clusters, and static IR drop through the trial layout of that
section. Rows 64 to 72 come from the review of the distribution networks
(runs/distribution_networks.rst, sections Plan of the release and
Registers) before their layout changes were taken, which worked scan enable
falling at its slowest load before the capture edge, reset release into a lane's gates at both corners, a merged
tie net through the clock tree step, hold repair and the ECO, the offset
change needing a constant, and IR drop and density where the buffers were,
through a trial layout. Rows 73 to 86 come from the review of the 150 MHz
grade (runs/grade_150.rst, section Plan of the release) before any layout
of the grade, which
worked a posterior SRAM read at the slow corner, the write-back loop with
the offset logic, a partition output into the top across the channel in
flat timing, the LLR FIFO's Gray pointers under the 6.666 ns bound and hold
at the fast corner after upsizing in both modes, on the 1.5 layouts timed
with the grade's constraints. Rows 87 to 90 come from the review of release
1.7 (runs/top_1_7.rst, section Plan of the release) before its layout,
which worked the scan
inputs of the clk_fe chains in both modes at both corners, hold at the fast
corner in shift mode between a partition fed by the clock trunk and the
top's registers that exchange data with it, the result data into the
collector against the port budgets with the trunk's insertion delays, and
the ECO'd top on an unchanged trunk, on the 1.5 and 150 MHz layouts timed
flat and with the partition's timing model, and found no fault in the
first, second and fourth. Row 91 comes from reading the project's own checks
for the verification notes of release 1.8 (Bukoba-RX verification), and
row 92 from the clean rebuild of release 1.10. Rows 93 to 95 are faults of
the RTL of release 1.10, mended in release 1.11, and row 96 comes from the
first clean run of the grade in that release. Each row gives the
failing case, its severity, the fix (or the reason for none) and the test or
run that covers it. Bench runs are named as ``bench:test=NAME`` of the
partition bench (``ldpc_dec_tb``) or the top bench (``bukoba_rx_tb``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A layer that ends on a block whose shift is not a multiple of 8 (row 0, column 12, shift 1): its last word completes two sub-blocks, so the last row group closes at edge 5, the first write lands at edge 10 and the next read at 11.
     - major
     - Three-word read window; every layer ends on a block whose shift is a multiple of 8; the write side writes first the word whose row groups close first.
     - The schedule script checks the rule and reports zero stalls (plan, Decoder schedule and loop); the RTL assertion on the bound in every bench run (row 95); the decoder-loop protocol model.
   * - 2
     - With 6 lanes a block is four row groups, the Q buffer needs 28 entries, a word needs three sub-blocks and 8 iterations take about 3,437 cycles, over the bound.
     - major
     - 8 lanes only (7 does not divide 24); the cell count at first synthesis is recorded against the plan.
     - First synthesis count in runs/; ``ldpc_dec_tb`` test=max_iter prints decode_interval_cycles.
   * - 3
     - With a registered ready the unloader sends a beat of the next result after the collector drops ready, so a result reaches the MAC with 8 beats.
     - major
     - Valid and data from registers, ready from a register, and the sender's ready input drives only the load enable of an output stage with a skid entry.
     - ``ldpc_dec_tb`` test=converge and test=backpressure (random res_ready); ``bukoba_rx_tb`` test=basic and test=mac_stall (random mac_ready); every beat checked.
   * - 4
     - A reset of one domain loses the configuration: MAX_ITER = 4 becomes 8 after a core reset, the receiver enable is lost after an fe reset, and a write in the first APB cycle after release is dropped.
     - major
     - On release of either half of a handshake the APB side sends the whole configuration again; the receiver stays disabled and the dealer stopped until it lands.
     - ``bukoba_rx_tb`` test=reset_core, test=reset_fe and test=reset_apb.
   * - 5
     - Registers behind a unit clock gate miss the synchronous reset, so the unloader can send garbage from a random start.
     - major
     - Every unit gate's enable includes the domain's reset; control and port registers use the ungated clock.
     - ``bukoba_rx_tb`` test=reset_all from a random start; the gate-level runs of both whole sign-off runs from three random starts and all ones pass; the four-state runs of both levels pass on RTL and netlists (they found the MAC stream's last flag unreset, since fixed).
   * - 6
     - The iteration limit changes from 8 to 4 at iteration 6, and an equality compare runs to iteration 20; a limit of 0 runs 16 iterations.
     - minor
     - Limit latched at codeword start and compared with at least; APB refuses values outside 1 to 8.
     - ``bukoba_rx_tb`` test=iter_change; ``ldpc_dec_tb`` test=iter_change and test=limit1.
   * - 7
     - A core reset in mid-frame misaligns every later codeword of the frame.
     - minor
     - After a core reset the deinterleaver discards pairs until the next frame start; the rest of the frame is lost.
     - ``bukoba_rx_tb`` test=reset_core.
   * - 8
     - An fe reset clears the FIFO's read side while the deinterleaver runs, and a bank flag can settle busy for good.
     - minor
     - Sequenced reset: a synchronized qualifier empties the read side first, then the pointers clear.
     - ``bukoba_rx_tb`` test=reset_fe, with a sweep of reset offsets across a transfer; the crossing list in the top's sign-off configuration.
   * - 9
     - The partition's port budgets are not locked, so a partition constrained with 0.5 ns port delays passes alone while the top assumes 3.65 ns.
     - major
     - The budgets stand in one project file that the partition's base and ECO configurations both include; flat timing checks that both sides add up.
     - The budget file included by the partition's sign-off configuration; flat timing across both routed levels with extracted parasitics passes at both corners in both modes, each port's two sides within its budget (least margin 0.095 ns).
   * - 10
     - The locked cell counts are twice the estimates, so a partition of 45,000 cells would pass the size check without fitting at 56%.
     - major
     - No change to the limit; the count at first synthesis is recorded against 15,000 and 14,000, the outline follows from 56%, and the die area becomes a goal at RTL freeze.
     - First synthesis counts in runs/ and the README; the die area goal after freeze.
   * - 11
     - The carrier phase at frame start is undefined, so a frame whose payload arrives 180 degrees from the tracked phase decodes with every polarity bit inverted.
     - major
     - The tracker loads PHASE_INIT at every ``fe_start``; the front end must align the payload within 45 degrees of it.
     - ``bukoba_rx_tb`` test=phase45, frames at plus and minus 45 degrees.
   * - 12
     - An asynchronous reset assertion clears the MAC output registers at different times, so the MAC can take a beat with valid, last and converged high and data partly cleared; the FIFO's read side can sample a write pointer that an fe reset clears at once.
     - major
     - Reset assertion is synchronized as well as release; a crossing's pointers clear only after the other side has stopped reading and acknowledged.
     - ``bukoba_rx_tb`` test=reset_core and test=reset_fe.
   * - 13
     - Clearing RX_EN in mid-frame while a FIFO write request is high freezes the request behind the closed gate, so the FIFO writes the same pair every cycle; a framer that keeps its position resumes misaligned.
     - major
     - On disable the receiver stops taking beats, clears the framer and drains; the gate closes only with no write pending; after enable it waits for ``fe_start``.
     - ``bukoba_rx_tb`` test=truncate.
   * - 14
     - Iterations overlap, so a flip written by layer 11 after the next iteration has started could be credited to the next iteration, and an iteration could report convergence over decisions that changed.
     - minor
     - Change and parity flags kept for each iteration by layer; the decision taken after the last write of layer 11; a stop suppresses the next iteration's writes.
     - ``ldpc_dec_tb`` test=converge, test=limit4 and test=limit1 (status bit-exact with the model on every codeword); decoder-loop protocol model.
   * - 15
     - ``u_check`` holds the previous codeword's row states, so the first iteration of the second codeword would not start from R_old = 0.
     - minor
     - Row states read in the first iteration are forced to zero.
     - ``ldpc_dec_tb`` runs with several codewords a case, bit-exact with the model.
   * - 16
     - The plan claimed a spare cycle in the 10-cycle bound, but counted with the SRAM write the first write completes exactly 10 cycles after the last read.
     - minor
     - The plan states the bound as met with no cycle to spare and says what the RTL assertion compares.
     - RTL assertion in every bench run, bounded at 9 edges to the sampled first write (row 95); ``make write-loop-case``.
   * - 17
     - The finishing cycles after the last iteration were quoted as 45, 60 and implied 56 in different places.
     - minor
     - One derivation (16-cycle drain and about 41 for the stop and hand-over since release 1.11), and the measured interval from the bench.
     - ``ldpc_dec_tb`` test=max_iter prints decode_interval_cycles.
   * - 18
     - The interface said ``llr_ready`` falls for a few cycles while the decoder writes, but a layer of weight 7 writes 21 words back to back.
     - minor
     - The interface states up to 21 cycles.
     - ``ldpc_dec_tb`` test=converge with random gaps on the LLR link.
   * - 19
     - In shift mode every top scan port was timed against clk_core, so the ports of the clk_fe and clk_apb chains were held only by the functional crossing bound (setup +0.031 ns) and their hold was never checked, because hold was cut between every pair of clocks. The tester shifts each chain on its own clock pin.
     - major
     - The top's chains have fixed ports by clock, each scan port is timed against its chain's clock, and shift mode keeps hold between the clocks except at the data inputs of the crossing receivers, which shift mode never selects.
     - Top sign-off slack in shift mode at every corner; runs/bukoba_rx_shift_timing.rst.
   * - 20
     - The partition's grid had Metal5 only over the SRAMs, while the requirements put it on Metal5 and TopMetal1 and the plan said it had Metal5 straps.
     - minor
     - Metal5 strap pairs every eight rows over the cells, between rails and joined to TopMetal1, sized from the Metal5 use at global route.
     - Partition sign-off (grid, routing, DRC, LVS, IR).
   * - 21
     - The layout had no spare cells, so the late ECO would need new cells in a placement at 59% with no room added.
     - major
     - 336 spare cells in three clusters a lane, inputs tied and flops on the core clock.
     - Partition sign-off (structure, constrained, placement); the ECO's run record.
   * - 22
     - No check reported clock insertion and skew across the two levels, so the partitions' registers could be clocked far from the top's without notice.
     - minor
     - An own check reads the flat design and bounds each copy's mean register arrival against the top's by the hold uncertainty and repair margin (0.15 ns).
     - ``make checks`` (clock-skew) and its bad case.
   * - 23
     - The top could be routed on timing views written from the placed partition, which happened once.
     - major
     - Placed and routed views in separate folders; the top follows its views by content and a routed top takes the routed folder only.
     - ``make signoff`` from a clean checkout.
   * - 24
     - The top's synthesis misses clk_fe on its estimate of the tracker loop, which could mean that synthesis worked to a relaxed clock.
     - minor
     - None needed: no clock was relaxed, a high-effort rebuild was no better, and the path meets after routing.
     - runs/bukoba_rx_synth_estimate.rst.
   * - 25
     - The kit's antenna deck credits a diode that only a higher metal joins, so faults on nets across a partition's edge can pass in the merged top.
     - minor
     - An own check runs the deck without that credit on the merged top GDS.
     - ``make checks`` (top-antenna) and its bad case.
   * - 26
     - The partition's timing models change with the ECO'd database (421 of 528 tables at the slow corner, up to 23 ps on ``scan_en`` setup, and the clock insertion delay), but the change planned timing only through the views and no flat run of the ECO'd design.
     - major
     - The top is timed again with the new views in its own sign-off, and flat timing and the clock skew check run again with the ECO'd partition's netlist and SPEF, both modes, both corners.
     - ``make signoff`` (ECO part): bukoba_rx_eco sign-off, flat-timing and clock-skew on the ECO'd files.
   * - 27
     - The ECO's own equivalence step leaves registers free and the scan outputs and shift mode out, and the section did not say so.
     - minor
     - The section names the register-level proof (equiv and rtl groups of the ECO'd partition's sign-off) and the scan shift check on the ECO'd netlist as the cover for shift mode.
     - ldpc_dec_eco sign-off (equiv, rtl); ``ldpc_dec-scan`` on the ECO'd netlist.
   * - 28
     - The spares could never hold the change (six A21OI needed a lane against three, no NAND2B, AND3 or buffer), the cost of using spares was understated, and the change is not metal-only.
     - minor
     - The section gives the shortfall first, the measured cost (1.56 ns with 78 spares) and that the new cells change the base layers.
     - The ECO's change list (eco_changes.txt) and run record.
   * - 29
     - The top's GDS rule compared the base abstract with itself, so it could never refuse a changed ECO abstract.
     - minor
     - The comparison was removed from that rule, and the own LEF comparison of the ECO'd abstract with the base one runs before the top is merged.
     - ``make eco-lef-compare`` and its bad case ``make lef-case`` (one pin moved by a pitch).
   * - 30
     - The timing paragraph covered only the changed bits, while rerouting moved 5,395 other endpoints (worst 66 ps of setup at ``u_check_ctrl.write_data[6]``).
     - minor
     - The section gives the largest setup and hold change over all endpoints.
     - The ECO'd partition's sign-off slack group.
   * - 31
     - The section said the decrement was shorter than the adder it replaced, and the run record called the reset net a row-group select; the new path has as many gates and loses 0.357 ns because no new gate is sized.
     - minor
     - Both sentences corrected.
     - None needed.
   * - 32
     - The snapshot-cone clusters stood at the medians of the cone's halves, which shared select and control cells pull towards the ``running`` registers: 77 to 315 um from the registers that a change of the check-node function feeds, where X1 spares would lose about 0.5 ns on the last stage alone. The expected loop slack had no basis.
     - major
     - The two clusters go to the median points of the snapshot registers of each minimum; the expected slack was removed until measured.
     - The spare mapping's report (distance from each spare to the registers it feeds) and the loop slack of the metal-only ECO (runs/ldpc_dec_eco.rst).
   * - 33
     - The registered reset gains a load in every lane's new cone; with the old cones left in place its driver would pass the fanout limit of 8, as in the first layout of the all-layer ECO.
     - major
     - A new load goes on the nearest of the reset's 82 buffered copies with room under the limit, and a spare BUF_2 where none has room.
     - The fanout check of the ECO'd partition's sign-off.
   * - 34
     - The plan said nothing of the gates of the old cones, which a metal-only change cannot remove.
     - major
     - The gate that drove a changed data pin loses its output wire; the rest stays placed and wired, so no pin floats and no kept net changes its load.
     - The structure group and the equiv and rtl groups of the ECO'd partition's sign-off; the four-state run on its netlist.
   * - 35
     - The spare flops had no scan input and were placed after stitching, so a change that used one would leave the partition short of full scan, which metal alone cannot mend.
     - major
     - The spare flop is a scan flop with its reset held high, placed before the chains are stitched and on them.
     - The scan shift check through every chain of both levels, with the chain lengths.
   * - 36
     - A cluster of about 50 cells dropped at one point after global placement falls where the lanes' cells are at about 70% density, so legalization would push loop cells aside by tens of um.
     - major
     - The cells of a cluster are set on a 6 by 7.56 um grid about their point, about 40 um across.
     - The largest displacement of the partition's detailed placement.
   * - 37
     - The tie fanout was called the tie cell's own limit; it is the library's default. No source of a constant 1 was planned.
     - minor
     - Wording fixed; each cluster's ``sg13g2_tiehi`` (the spare flop's reset) gives a constant 1.
     - The fanout and structure checks of the base partition's sign-off.
   * - 38
     - The inverter count of the lane's cones was 142 (cones counted with overlap) against 134.
     - minor
     - Recounted by ``flow/ldpc_dec/lane_gates.py``; the counts are a table.
     - None needed.
   * - 39
     - MUX2 does not occur in the synthesized partition and XOR2 is under 1% of the cones, so the claim that the mix follows the lanes' logic needed reasons for both; the AND3 example named a type in the mix; the flops were said to be protected from repair, which they are not.
     - minor
     - Reasons given (hold path of a spare flop, arithmetic with XNOR2), the example is a NAND4, and the flops are said to be left free for the clock tree builder.
     - None needed.
   * - 40
     - The section told how the counts came about rather than the sizing rule.
     - minor
     - The rule is stated: the two snapshot clusters hold one and a half times the largest need of each type.
     - None needed.
   * - 41
     - The expected savings of the measures added up to 5.5 mW, so the partition would end at 31.02 mW, over the goal of 31.0, before the new AND gates' own power (760 gates, about 0.27 mW at the lanes' mean power per cell).
     - major
     - The section gives the partition's power after each measure as measured in trial runs, with the new gates' power included, and a fourth measure (bank clock gates); the trial ends at 30.61 mW.
     - The partition's whole sign-off run, figure ``power_mw`` against its goal.
   * - 42
     - No measure acted on the top's own logic (15.56 mW in 1.1), so four partitions at 31.02 mW and the top's logic would take 139.64 mW against 138.0.
     - major
     - The synthesis setting and the tree of buffers of drive 1 to 4 hold at the top too; the trial gives the top's own logic 13.99 mW.
     - The top's whole sign-off run, figure ``power_mw`` against its goal; ``make power-breakdown``.
   * - 43
     - A partition clock latency of about 1.9 in place of 1.43 ns moves the mean arrival at the partition's registers by about 0.47 ns against the 1.1 top's tree, past the 0.15 ns bound of the cross-level clock skew check, and the checks listed no new top.
     - major
     - The top is built again on the new views, and its sign-off, flat timing, the skew check at both corners and the hand-off views are run again; the integration notes give the new insertion delays.
     - ``make clock-skew`` at both corners, flat timing in both modes at both corners, the top's sign-off, ``make handoff``.
   * - 44
     - ``CTS_ARGS`` replaces the flow's whole argument list, so a list with only ``-buf_list`` drops the cluster size of 8 (the tree then aims at 64 pins a leaf).
     - minor
     - The buffers are set with ``CTS_BUF_LIST``, which keeps ``CTS_CLUSTER_SIZE``; the tree step's command line shows ``-sink_clustering_size 8``.
     - The tree step's log of the partition and the top; the fanout items of the electrical check.
   * - 45
     - The mutant proofs behind the open mutant row do not elaborate on the 1.2 RTL (no ``operand_gate`` in their file lists, ``check_word`` renamed), and the draw on 1.2 numbers the survivors differently.
     - major
     - The proofs take the 1.2 file lists and ports and are run again; the pending row is renewed to the 1.2 draw.
     - ``make mutant-proofs`` and the proofs' cases; the mutant check of the partition's sign-off.
   * - 46
     - The plan said every row-state SRAM access is used; the writes after every layer of the last iteration and its prefetch of layer 0 are never read (15 reads and 180 writes in ``test=limit1``).
     - minor
     - The sentence is corrected; the accesses stay, because the last iteration is known only at its end when a codeword converges, and holding them low would change what the SRAM holds.
     - None needed.
   * - 47
     - The 1.3 mW saved by gates of eight registers could not be derived from the section's figures: 187 fewer gates at 2.5 uW each make 0.47 mW, and the rest was counted again under the clock tree.
     - minor
     - The section gives the trial run's figure after each measure in place of estimates, so nothing is counted twice.
     - The trial runs named in the section; the 1.2 power breakdown (runs/power.rst).
   * - 48
     - The figures of the bank-gate row (30.61 mW, 2.05 ns) come from a partition on the outline that its netlist's area gave (248 rows); on that outline the top missed setup by 0.198 ns from the scan inputs of the clk_fe and clk_apb chains. On the 240 rows of 1.1 the same RTL gives 30.53 mW and 2.08 ns and the top passes.
     - minor
     - The section states which outline the trial figures had, and gives the 240-row figures and the top's worst path.
     - The partition's and the top's whole sign-off runs, figures ``power_mw`` and ``clock_latency_ns`` and the slack check.
   * - 49
     - A bank gate enabled without its reset term leaves old values in ``running``, ``parity`` and the Q buffer after a reset in mid-decode; the locked benches, the four-state run and 200,000 cycles with 61 resets show no port difference, so only a register-level comparison sees it.
     - minor
     - No RTL change; the reset term keeps 1.2 equal to 1.1 register by register. The proof of 1.2 against 1.1 covers it, and its case is this enable without the reset term.
     - ``make rtl-equivalence`` and its case.
   * - 50
     - The section takes no down-sizing step, but the flow's own repair sizes cells down on paths that meet. In the trial layout 470 registers and 11 gates are already below the synthesized drive at placement, the repair after the clock tree takes 201 cells down and the one at global routing 21 more (1.3: 224 after the tree). Of the 136 cells that end smaller than placed, the worst path through one reaches ``g_lane[7].u_lane.running[5]`` with 1.219 ns at the slow corner with 5% OCV, and 1.460 ns with ``rebuffer7750`` back at drive 4. The worst such path in 1.3 had 1.361 ns.
     - minor
     - No change to the flow, since every path meets. The plan says that the repair sizes cells down on met paths, and the loop's margin is read from the routed layout.
     - The partition's whole sign-off run (slack group, both corners with 5% OCV); ``make flat-timing``.
   * - 51
     - The Measures table says setup gains where the reset gate leaves the data path. In the trial the worst path into ``snapshot`` loses 0.303 ns at the slow corner (2.724 to 2.421 ns): the last gate of ``cn_scale`` now drives the three group registers itself (0.298 ns slew at D, setup 0.417 against 0.371 ns) and the launch-to-D delay grew by 0.224 ns. The offset change on this base gives 1.728 ns (1.3: 1.629), and that figure is the ECO's routed timing with extracted parasitics, not the check before the route as the section says.
     - minor
     - A second trial showed the cause: with ``~rst`` in the enable of ``u_closing_gate`` the worst path into the changed bits starts at the reset register and crosses its whole tree (2.4 ns), and after the offset change it kept 1.274 ns. The closing gates now take ``snap_reset``, a copy of the reset register in ``ldpc_dec`` with the lanes' eight gates as its only loads. The trial with it gives 2.317 ns into ``snapshot`` before the change and 1.676 ns after it, in the ECO's routed timing (1.3: 2.724 and 1.629 ns). The plan gives these figures and names them.
     - The ECO's timing runs on the base and the ECO'd database (``loop max slow``); the ldpc_dec_eco sign-off slack group; ``make rtl-equivalence-1-3``, which pairs ``snap_reset`` with ``rst``.
   * - 52
     - A reset in mid-decode, a reset at power-up from X, scan shift and capture with the Q buffer, ``prefetch`` and ``snapshot`` loading zeros through their closed isolation gates.
     - none
     - Each register loads under ``rst`` or its own load the output of a gate that ``~rst`` closes, which gives 0 even with X on the data (1 or X is 1, 0 and X is 0), and ``cn_scale`` maps 0 to 0 in both functions. The decoder gate, the bank gates and the inferred gates are open in reset as in 1.3. In capture, ``rst`` is a scan flop whose value closes the gates as the old reset gate did. The trial's routed netlist holds 5,063 scan flops (5,036 and 27 spares) on 16 chains of 308 to 317, so no register lost its scan flop or chain.
     - ``make rtl-equivalence-1-3`` and its case; ``make ldpc_dec-known`` (four-state run); ``make ldpc_dec-scan``; the gate-level runs of the whole sign-off run.
   * - 53
     - The change rewrites expressions that the sign-off's mutant draw reads (control mutants 93 and 108 sit on the load condition of ``prefetch`` and 107 on that of the Q buffer), so the draw on 1.4 can differ from the one that signoff/pending names. The proof of survivor 2 copies ``ldpc_dec``'s row-group gates into its miter with the 1.3 enable, while the 1.4 ``prefetch`` has no reset term of its own, so on 1.4 it proves a design that is neither release (it still passes there, in 18 minutes 33 seconds). The new reset terms (``rst |`` and ``~rst &``) show at no port after a reset in mid-decode, as in row 49, so a mutant on them can survive. The Checks list names none of these runs.
     - major
     - The miter's gates take the reset term. The mutants group on the 1.4 RTL draws the same six survivors of 30 (24 caught) and catches 17 of 20 control mutants, so the pending rows stand. ``make mutant-proofs`` and ``make mutant-proofs-eco`` run on 1.4.
     - The mutants group of the partition's and the ECO's whole sign-off runs; ``make mutant-proofs``, ``make mutant-proofs-eco`` and ``make mutant-proof-case``.
   * - 54
     - Shift-mode hold at the fast corner after the chains are stitched again by placement, the reset gates leave the register inputs and the reset tree shrinks (``rst`` reaches 184 nets through buffers and inverters placed).
     - none
     - The flow repairs hold with the functional constraints, but the cells' hold check on the scan data input holds in both modes, so the restitched pairs are repaired too (0.114 ns into ``snapshot`` scan inputs in both modes). Trial, routed with SPEF, fast corner: shift 0.091 ns at ``post_capture[48]`` (1.3: 0.078), func 0.062 ns at ``u_post0.u_mem/B_DIN[28]`` (1.3: 0.075). Into the data pins of ``snapshot``, the Q buffer and ``prefetch`` hold goes from 0.281, 0.219 and 0.360 to 0.261, 0.193 and 0.303 ns. Tie nets carry no transition.
     - The whole sign-off run (slack in both modes at the fast corner); ``make flat-timing`` in both modes; ``make ldpc_dec-scan``.
   * - 55
     - In the trial the offset change takes 10 gates from each snapshot cluster (160 spares, none rebuilt or outside its cluster), and each cluster keeps one more set by type, with 7 free pins on its ``sg13g2_tiehi`` for a constant 1. The gates of the first change stay wired, so each snapshot cluster has two outputs of ``u_closing_gate`` at 6 loads. The same change again adds 3 loads to each, past the fanout limit of 8 on 32 nets of the partition, and the cluster holds one ``sg13g2_buf_2`` (1.3: two).
     - minor
     - Two ``sg13g2_buf_2`` a cluster, as in 1.3, so a cluster has 32 cells.
     - The fanout check of the ldpc_dec_eco sign-off covers the first change only. No test takes a second change; the ECO's spare report gives what is left by type in each lane after the first.
   * - 56
     - A reset now clears ``snapshot`` only because the check-node function maps 0 to 0. A later function that does not would load f(0) in reset, and a metal-only reset gate takes 10 gates with the reset a lane (5 a snapshot cluster) against the 2 ``sg13g2_nor2b_1`` that the offset change leaves, with new loads on the reset.
     - minor
     - The plan states the condition for every change of the check-node function, and ``make scale-zero`` proves it on the base and the offset-patched ``cn_scale``.
     - ``make scale-zero`` (in CI and in ``make checks``) and ``make scale-zero-case``, which refuses a function that maps 0 to 1.
   * - 57
     - The tie merge removes 679 ties after placement repair (``sg13g2_tielo`` 102 of 662 kept, ``sg13g2_tiehi`` 700 of 819), but the clock tree step splits 659 off again where a tie holds too many pins or too much wire, named after the SRAM pins they serve. The routed trial holds 1,529 tie cells (11,097 um2) against 1,489 (10,807 um2) in 1.3, so the 4,930 um2 exist only in the placed DEF that the floorplan check reads, and the 58.29% placed figure and the open item of the floorplan check rest on them.
     - major
     - The measure is dropped. Trials with squares of 30 um and up to 6 or 4 loads a tie still had 569 to 625 ties split off again by the tree step. The section lists it among the measures tried and dropped, and gives each measure's saving routed as well as placed.
     - ``make area-breakdown`` on the placed and routed DEF; ``make floorplan-check``.
   * - 58
     - Antenna on the longer tie nets, up to about 85 um.
     - none
     - Both tie cells' outputs carry diffusion on Metal1 in the kit's LEF (``ANTENNADIFFAREA`` 0.2992), so every layer of a tie net is protected from Metal1 up, which the strict deck also credits. The trial's router reports no antenna fault and no DRC.
     - ``make top-antenna``; the antenna group of the partition's whole sign-off run.
   * - 59
     - Static IR drop with fewer cells on the same grid.
     - none
     - The routed trial at the typical corner with the flow's default activity gives 2.87 mV on VDD and 1.91 mV on VSS, against 1.57 and 1.67 mV for 1.3 in the same run and the partition's share of 18 mV.
     - ``make ir-total``; the IR group of the whole sign-off runs.
   * - 60
     - The section claims that no power is given back but gives no power figure of the trial, while the partition has 0.47 mW to its goal. The default-activity estimate of the routed trial, with the reset held static, is 22.9 mW against 21.0 mW for 1.3 (clock 5.07 against 4.03 mW), which the bench's activity may not repeat.
     - minor
     - The partition's whole sign-off run on a trial build of the change gave 30.175 mW, and the release's clean run 30.143 mW in the partition and 134.607 mW in the top (1.3: 30.532 and 136.358 mW); the section gives them.
     - The partition's and the top's whole sign-off runs, figure ``power_mw`` against 31.0 and 138.0 mW; ``make power-breakdown``.
   * - 61
     - The partition's views change. The mean clock arrival at its registers moves from 1.999 to 1.905 ns at the slow corner and the tree has one level fewer, so a top built on the 1.3 views would spend 0.094 ns of the 0.15 ns cross-level bound.
     - none
     - The Checks list builds the top again on the new views and runs the skew check at both corners, and the outline and pins are unchanged. The integration notes give the new insertion delays.
     - ``make clock-skew`` at both corners; ``make flat-timing``; the top's whole sign-off run; ``make handoff``.
   * - 62
     - With the utilization check listed open against 56%, the floorplan check has no bound left on the placed figure: the ceiling of 62% is gone, so a netlist at 61% passes as open.
     - minor
     - The open item carries a bound (``utilization up to 0.59``), and the check fails a figure over it.
     - ``make floorplan-check``; ``make floorplan-case``, which refuses the placed partition against an open item bounded at 0.561.
   * - 63
     - The section's sums do not hold: the logic, buffers, spares and ties of 1.3 take 161,959 um2 (162,191 with the scan port buffers, 793,561 less 631,370) and not 173,959, the room at 56% is 112,145 um2 (given as 112,200 and 112,150), and the 1.4 parts add up to 142,515 against 142,535 because the 1.4 registers take 319,857 um2.
     - minor
     - The section's figures come from the area breakdown of each build.
     - ``make area-breakdown``.
   * - 64
     - ``scan_en`` is held by case analysis in both modes, so no check times its change, and the integration notes gave the tester no window. With the case analysis taken off, the trial's tree takes 1.71 ns to its slowest load at the slow corner (the 1.50 ns of the section was the delay to the worst-slack load) and 0.29 ns to its fastest at the fast corner. A tester that changed ``scan_en`` with the clock edge at the pin would reach the fastest loads inside their hold window.
     - major
     - The constraints keep ``scan_en`` constant in both modes, because it is a static test control whose change the test protocol places, not a clock. The integration notes now give the window: ``scan_en`` changes only at the falling edge of the 25 MHz shift clock, 20 ns from either rising edge, which covers the partition's tree at both corners and the top's distribution. ``make networks-check`` reports the delay to the slowest load at the slow corner and to the fastest at the fast corner.
     - ``make networks-check`` at both corners; the scan shift benches (``make ldpc_dec-scan``, ``make bukoba_rx-scan``).
   * - 65
     - The trial layout of the section was built with a version of the script that also built a tree on ``snap_reset``, which the section leaves to the repair, so its figures do not belong to the script to be committed.
     - major
     - The figures of the section come from a layout built with the script as committed, and the release's clean run gives them again. ``snap_reset`` is named in no network.
     - The clean ``make signoff`` of the release; ``make area-breakdown``.
   * - 66
     - The ``rst`` column of the loads table adds up to 422 (the 1.4 placement after repair) while the text gives 452 (the global placement that the networks start from), and the loads are not only reset, isolation and clock-gate gates: they include seven synthesized inverters and one scan data pin.
     - minor
     - The column gives the 452 loads of the global placement by unit, and the text names what they are.
     - ``make networks-check``, which counts the loads of each polarity on the routed partition.
   * - 67
     - The reset register's successor on its scan chain took its scan data from a leaf of the reset tree, so a shift-mode hold path ran through a dont_touch net that hold repair cannot buffer, against the section's claim that the networks do not touch scan data pins.
     - minor
     - A scan data pin stays on the register's own output, outside the tree.
     - The partition's sign-off hold in shift mode at the fast corner; ``make networks-check``.
   * - 68
     - The tie grouping took its reach by the tie's value (40 um for low, 150 um for high), so the tie-high groups of the SRAM pins spanned up to 138 um where the section states 40 um.
     - minor
     - The reach follows the kind of load: 40 um for SRAM pins of either value, 150 um for register pins.
     - The networks' log of the layout; the antenna group of the sign-off runs and ``make top-antenna``.
   * - 69
     - The section gave 1,430 fewer cells and no IR figure; the flow's counts give 948 fewer, and only the flow's own drop report was read (1.79 mV against 1.74 mV on VDD).
     - minor
     - The section takes the cell counts of the build, and the IR sum of the release's runs.
     - ``make ir-total``; the IR group of the sign-off runs.
   * - 70
     - A later change that needs a constant has no way to get one: the cone mapping refuses a constant input. The section's answer named only the clusters' low ties, and a spare gate taken into use frees a place on its tie rather than costing one.
     - minor
     - The section states the rule: a constant 0 from a low tie of the same spare cluster with room, a constant 1 from the cluster's high tie, never from a network tie. The mapping is not extended, since the offset change needs no constant.
     - None in this release; listed open in the plan.
   * - 71
     - Timing repair after the clock tree still swaps pins and rebuilds cones at the loads of dont_touch nets (18 load pins of the reset tree changed by the routed layout), so a network stands as built at its drivers, not at its loads.
     - note
     - The section says so, and the check counts loads on the routed layout rather than comparing them with the placed one.
     - ``make networks-check``; the equivalence of the final netlist (the equivalence tool, and the sign-off equivalence group).
   * - 72
     - Three statements of other sections disagree: ``snap_reset`` has nine loads (the eight closing gates and its chain successor), the reset now reaches the lanes through the inverter levels of its tree, and the 1.4 ties were split by the timing repair within the clock tree step.
     - note
     - The sections are corrected.
     - None; text only.
   * - 73
     - The scan ports' functional budget gave the top 5.0 ns and the partition 1.666 ns. With the grade's constraints the partition's ten worst endpoints on the 1.5 layout are scan ports, from +0.065 ns (``scan_in[2]`` into ``check_capture[10]``), while the top's side of these ports used at most 3.66 ns. The repair keeps no setup margin and the flow read this path 0.055 ns optimistic.
     - major
     - The grade's budget file and partition constraints give the top 4.3 ns and the partition 2.366 ns, about +0.77 ns on the same path.
     - The grade's partition sign-off (slack and budgets); flat timing of the grade in both modes at both corners.
   * - 74
     - ``signoff/pending`` had no row for the grade's partition, whose mutant draw is that of the ECO'd partition on the same RTL, so its run would fail and ``make signoff-150`` would stop before the top.
     - major
     - A row for ``ldpc_dec_150:mutants:all``, with the reason of the ECO'd partition's row and the grade's own figures, and the survivor proofs on the offset RTL standing in. The mutants group of both grade levels ran before the layout.
     - ``signoff run signoff/ldpc_dec_150.toml --only mutants`` and the same for the top; ``make mutant-proofs-eco``.
   * - 75
     - The grade's open lists of the floorplan check were named but not written, so ``make checks`` would stop at the floorplan check and run none of the checks after it.
     - major
     - flow/ldpc_dec/open_150 and open_routed_150 are committed before the layout, bounded at 58.7% placed and 60.2% routed (1.5 plus 0.3 points), and brought to the grade's own figures rounded up by at most 0.3 points once the layout has them.
     - ``make floorplan-check-150``, ``make floorplan-check-routed-150``, inside ``make signoff-150``.
   * - 76
     - The repair keeps no setup margin, while the flow's estimates read up to 0.2 ns more optimistic than the sign-off extraction on the paths near the limit.
     - minor
     - The plan gives the acceptance figure for going on to detailed routing (+0.2 ns of setup in the flow's report after the tree, no global routing overflow) and adds a setup margin as a named setting of the grade if it is missed.
     - The grade's layout logs after placement and after the tree; the grade's sign-off slack.
   * - 77
     - The section gave 0.47 ns for wire and skew on an SRAM read with the datasheet's worst clock-to-output; with the measured 0.32 ns setup it is 0.30 ns, and the 0.6 ns that the read gains comes from the capture registers sitting behind the decoder's clock gate.
     - minor
     - The section gives both figures and names the structural early SRAM clock.
     - The grade's partition sign-off setup at the slow corner.
   * - 78
     - The top's power arithmetic summed to 145.80 mW, not 145.7 mW, and left out the clock trunk's buffers.
     - minor
     - Corrected, and the trunk named among what takes the margin.
     - The grade's top sign-off power; ``make power-estimate-150``.
   * - 79
     - Shift mode alone times the resets as inputs of their domain (1.5: ``rst_apb_n`` +0.118 ns hold at the fast corner), and the flow's hold repair reads only the functional constraints.
     - minor
     - The section says so, and the grade's record gives the figures of these paths.
     - The grade's top sign-off hold in shift mode at the fast corner; flat timing at the fast corner.
   * - 80
     - Neither ``make signoff`` nor CI touched the grade.
     - minor
     - CI runs the grade's benches on the offset RTL at 6.666 ns (``make bench-150``). ``make signoff`` stays the 137 MHz product's, and ``make signoff-150`` the grade's.
     - ``make ci``.
   * - 81
     - Nothing checked that the grade's partition abstract keeps the 137 MHz outline, pins and pin order.
     - minor
     - ``make lef-compare-150`` compares the grade's abstract with the 137 MHz one, as the ECO's comparison does.
     - ``make lef-compare-150`` after both products' routed views.
   * - 82
     - The cases of the flat timing and clock skew checks cannot run on the grade's files: one rewrites the 7.299 ns period, the other a leaf net that the trunk renames.
     - minor
     - Not changed. The checks are the same scripts as the 137 MHz product's, whose cases run on the 137 MHz files (``make check-cases``); the trunk check has a case of its own.
     - ``make check-cases``; ``make clock-trunk-case-150``.
   * - 83
     - The integrator's documents covered 137 MHz only.
     - minor
     - The integration notes get a section on the grade and the README a targets table for it.
     - None; text only.
   * - 84
     - The trunk's text claimed a skew target set in the flow and a trunk check that reports arrivals; the skew bound is only judged afterwards, and the arrivals are the clock skew check's.
     - minor
     - Reworded.
     - ``make clock-skew`` and ``make clock-trunk-check`` on the grade.
   * - 85
     - The third finding's cause was misstated: in the 1.5 functional constraints the scan input into a clk_fe chain was a clk_core to clk_fe crossing, whose hold is not checked, not a path counted from a later arrival.
     - minor
     - Reworded.
     - The grade's top sign-off hold in both modes at the fast corner.
   * - 86
     - The 137 MHz product keeps the +0.016 ns shift hold path that its own flow never repairs, so a rebuild of it could go below zero.
     - minor
     - Left for a later release of the 137 MHz product, which would take the grade's form of the scan port constraints; the README says so.
     - The 137 MHz product's sign-off hold in shift mode at the fast corner.
   * - 87
     - The top's repair is to hold its side of every partition port to the budget less 0.4 ns, but the maximum delay that flow/bukoba_rx/post_cts.tcl sets on a partition input ends at the timing model's setup check, so the timer adds the clock arrival at the partition's clock pin and takes off the model's setup arc, which is negative. Timed with the 1.5 partition model at the slow corner, the repair holds the 224 inputs only to 4.06 to 5.50 ns of top side against the 3.25 ns aimed at, and on the 150 MHz top, which has the trunk, to 3.69 to 4.74 ns against 2.933 ns, where ``u_dec0`` ``llr_data[39]`` used 3.115 ns in flat timing. The outputs are held as planned, to 3.25 ns plus the partitions' offset from the top's registers (at most 3.40 ns inside the skew bound). The 1.5 inputs used at most 2.771 ns of 3.65 ns, so nothing fails at 137 MHz.
     - minor
     - Not changed in release 1.7, because the 150 MHz grade's top runs the same script and its layout would change with it. The plan and the script's comment say that the repair holds the outputs only and flat timing holds the inputs, and the README lists the repair's bound on the inputs for the next layout of both tops.
     - Flat timing of the 1.7 top in both modes at both corners (least input margin on 1.5: 0.879 ns at ``u_dec2`` ``cfg_max_iter[2]``); the repair's path groups in the layout log after the tree.
   * - 88
     - The section derives the trunk's arrival at the partition pins, about 1.1 ns (slow) and 0.43 ns (fast), from the partition's insertion delay in a session of its own (2.02 and 0.79 ns). In the top the 1.5 partition's registers sit 1.928 and 0.761 ns behind its pin, so with the trial's 3.11 and 1.23 ns the pins are reached at about 1.2 and 0.47 ns. The trial reached them at 1.23 to 1.24 ns at the slow corner, and the 150 MHz top at 1.183 to 1.189 and 0.487 to 0.489 ns. A layout that repeats the trial would read more than 0.1 ns from the section's figure.
     - minor
     - The section gives the insertion delay behind the pin in the top and pin arrivals of about 1.2 and 0.47 ns.
     - ``make clock-skew`` on the routed 1.7 top (runs/top_1_7.rst); the tree step's log.
   * - 89
     - The section expects flat timing to name ``u_fe_rx.phase[8]`` to ``u_fe_rx.yr[1][13]`` or a clk_core path of about +0.5 ns, which is the 150 MHz grade's figure at 6.666 ns. With the new functional constraints on the 1.5 layouts, flat timing names that clk_fe path at +0.249 ns, and its worst clk_core path has +1.123 ns (``g_lane[4].u_lane.new_message[4]`` in each partition).
     - minor
     - Reworded to a clk_core path of about +1.1 ns.
     - Flat timing of the 1.7 top in functional mode at the slow corner.
   * - 90
     - The section says that ``make signoff`` runs the clock trunk check and its case for both products. It runs them on the 137 MHz top alone, once for the base and once in the ECO'd run, which reads the same database because the ECO'd top is a copy of it. The 150 MHz grade's top is checked by ``make signoff-150``, whose ``checks-150`` calls ``checks``.
     - minor
     - Reworded.
     - ``make signoff`` and ``make signoff-150``.
   * - 91
     - Some of the project's own checks had never been seen to fail on a bad input: the proofs of mutants 29 and 91, the checks of the placed designs, the equivalence of the placed and the ECO'd partition netlists, the frozen table of ``make signoff-eco`` and the grade's abstract comparison, and no case ran on the grade's own constraints, budget file or open lists.
     - minor
     - Release 1.9 gives each a case, and runs the cases of the checks that read the grade's own inputs on the grade's files. The placed-design case found that the check took the timer's heading for a single port as a gap, so it named no port and would also have refused one port that a set_max_delay bounds. The frozen table's case found that the table's script did not read the base layout and took a list that named cells it does not hold. Both scripts were corrected.
     - ``make check-cases``, ``make check-cases-150``, ``make check-cases-long`` and ``make ci`` (runs/check_cases.rst).
   * - 92
     - Two targets that the README names failed when run alone from a clean clone. ``make checks`` ran flat timing on placement estimates with ideal clocks, where hold fails on any layout, since only ``make signoff`` gave it the routed files. The grade's abstract comparison and its case read the 137 MHz abstract without naming it as a prerequisite, so in a build that holds the grade alone the case stopped on a missing file.
     - minor
     - Release 1.10: ``make checks`` now names the routed levels and their sign-off runs itself, and ``make signoff`` calls it; the list is ``make own-checks``. ``lef-compare-150`` and ``lef-case-150`` build the 137 MHz abstract first where it is missing.
     - ``make checks`` and ``make check-cases-150`` in the clean clones of release 1.10 (runs/make_signoff_clean_1_10.rst).
   * - 93
     - The decoder stopped with converged only after an iteration in which no write changed a hard decision and no row's parity over the posteriors read was 1, as the plan's stop rule then said. A zero syndrome reached after iteration k was seen only in iteration k+1, and one reached after the limit's iteration was reported unconverged, although the bits were right: FAIL_COUNT counted it, IRQ_STATUS bit 2 was set, and every converging codeword took one iteration more.
     - major
     - Release 1.11: ``stop_check`` keeps the 288 row parities of the decisions as each iteration leaves them, from the last write of each column in the iteration (``last_use`` of the schedule ROM, ``syndrome_map``), and stops after the first iteration with a zero syndrome, also at the limit. The reference model, the plan's stop rule and every case follow.
     - ``bench:test=syndrome`` (``ldpc_dec_tb``) and ``bench:test=iter_change`` (``bukoba_rx_tb``), at the limit of 8 and at the iteration of the first zero syndrome; every case with the model's statuses.
   * - 94
     - A frame start that formed no symbol never reached the core domain, because the front end marked a frame start only on the LLR pair of its first symbol. A codeword cut by ``fe_start`` followed by silence, or by a re-enable after RX_EN was cleared in mid-frame, was not counted as truncated until a later frame formed a symbol.
     - minor
     - Release 1.11: every taken ``fe_start`` crosses as a marker entry of the LLR FIFO, and the deinterleaver counts the truncation on it (plan, section Codeword order and drops).
     - ``bench:test=truncate`` (``bukoba_rx_tb``): a lone ``fe_start`` after 287 and after 1 symbol, and after a clear and set of RX_EN, each counted with IRQ_STATUS bit 1.
   * - 95
     - The write-back assertion allowed 10 edges from a layer's last read to its sampled first write, one more than the design has. A loop one register deeper, whose first word lands at edge 11 and over the requirement, passed every bench run bit exact.
     - minor
     - Release 1.11: the bound is 9, as the plan's loop table has it.
     - ``make write-loop-case`` (in ``make ci`` and ``make check-cases``): the deeper copy decodes bit exact and fails on the assertion.
   * - 96
     - The grade's top side of five partition scan outputs took up to 4.434 ns in func mode against its budget of 4.3 ns (``u_dec1/scan_out[3]``), although every path met with at least 0.88 ns of slack. The top's repair bounds the other partition outputs to their budgets but skips the scan outputs, so that side follows the top's placement.
     - minor
     - Release 1.11: the grade's split becomes 4.6 ns top and 2.066 ns partition, from the 4.434 ns of the top and the 1.65 ns that the partition's side took at most. The repair still does not bound the scan outputs.
     - Flat timing of the grade in both modes (``make checks-150``).
