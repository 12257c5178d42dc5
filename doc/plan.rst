Bukoba-RX plan
==============

Bukoba-RX is the coded data receiver of an 802.15.4ab UWB positioning anchor,
between the analog front end and the MAC. It despreads each burst at both
burst positions, derotates the sums by a tracked carrier phase, forms two 6-bit
LLRs a symbol, deinterleaves each 576-bit codeword and deals codewords round
robin to four identical layered min-sum LDPC decoders. Decoded codewords leave
in arrival order on a 32-bit stream to the MAC. The design is built in IHP
SG13G2 with the kit's standard cells and SRAMs. Ports and registers are given
in the interface document, Bukoba-RX interface.

There are two levels. The partition ``ldpc_dec`` is hardened once and placed
four times in the top level ``bukoba_rx`` as ``u_dec0`` to ``u_dec3``.

Function
--------

All arithmetic below is two's complement and bit exact. The reference model in
model/ follows it and produces the testbench's expected results. ``>>>`` is an
arithmetic right shift (a floor division by a power of two), ``sat(x, m)``
limits x to the range -m to m, and LLRs are positive for a bit of 0.

Despreader
~~~~~~~~~~

A symbol is BURST_BEATS beats at burst position 0, BURST_BEATS beats at burst
position 1 and GUARD_BEATS beats that are ignored. Chip n of a position
(n = 4 x beat + k, with k the chip within the beat) is weighted by -1 where bit
n of SPREAD is set and by +1 otherwise. Each position p gives the complex sum

    S_p = sum over n of w_n (I_n + j Q_n)

of at most 32 chips, held in 14 bits for each part.

Derotator and LLR mapper
~~~~~~~~~~~~~~~~~~~~~~~~

The tracked phase is a 16-bit register ``phase``. Its top 8 bits index a table
of C(t) = round(127 cos(2 pi t / 256)) and S(t) = round(127 sin(2 pi t / 256)),
rounded half away from zero. For each position

    Yr_p = (Re S_p x C + Im S_p x S) >>> 7
    Yi_p = (Im S_p x C - Re S_p x S) >>> 7

The stronger position is 0 if ``|Yr_0| >= |Yr_1|``, else 1. The two LLRs of the
symbol are::

    position LLR = sat((|Yr_0| - |Yr_1|) >>> LLR_SHIFT, 31)
    polarity LLR = sat(Yr_strong >>> LLR_SHIFT, 31)

so a pulse at position 0 and a positive real part are both bits of 0.

Phase tracker
~~~~~~~~~~~~~

After the LLRs of a symbol are formed, the phase moves by the decision-directed
error of the stronger position:

    err = Yi_strong if Yr_strong >= 0, else -Yi_strong
    phase = (phase + (err >>> GAIN_SHIFT)) mod 65536

The next symbol uses the new phase. On every ``fe_start`` beat the phase is
loaded with PHASE_INIT x 256, and that beat is the first beat of position 0 of
a new symbol. The front end must present the payload within 45 degrees of the
phase given by PHASE_INIT; the sign of a real part is then right, and the
tracker pulls the error in.

Arrival order and deinterleaver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within a codeword, symbol m (0 to 287) gives arrival LLRs i = 2m (position)
and i = 2m + 1 (polarity). The deinterleaver undoes the 24 x 24 block
transpose: arrival index i goes to code position k = 24 (i mod 24) +
floor(i / 24). A transmitter therefore sends code bit k at the arrival index i
that this maps to k.

Code
~~~~

The code is rate 1/2 with 576 bits, 288 of them information bits, from a 12 x
24 base matrix with lifting Z = 24. The base matrix is the rate-1/2 matrix of
IEEE Std 802.16e-2005, section 8.4.9.2.5, with each shift p scaled to Z = 24 by
that section's rule, floor(p x 24 / 96). It has 76 nonzero blocks, with row
weights 6 and 7 and a dual-diagonal parity part, and no block-level four-cycle
after scaling (model/ldpc_code.py counts them). Block column c holds code bits
24c to 24c + 23, and the information bits are block columns 0 to 11. Check row
r (0 to 23) of layer L is joined to bit 24c + ((r + s) mod 24) for each block
(c, s) of base row L.

Decoder
~~~~~~~

The decoder runs layered min-sum over the layers 0 to 11 in order. Posteriors
P are 8 bits, saturated at 127, and start as the channel LLRs. Each check row
keeps a compressed state: scaled first minimum m1 and second minimum m2 (5
bits each), the index of the first minimum (3 bits) and the sign of each of its
up to seven messages. All states are zero before the first iteration, so R_old
is zero there. The message of edge e of a row is

    magnitude = m2 if e is the index, else m1
    sign      = (xor of the row's signs) xor sign_e
    R_e       = -magnitude if sign, else magnitude

For each row of a layer, for each edge e in schedule order, with v the bit on
that edge::

    Q_e = sat(P_v - R_old_e, 127)
    a_e = min(|Q_e|, 31)

The new first minimum is the smallest a_e, its index the first edge that has
it, and the new second minimum the smallest a_e of the other edges. Both are
scaled by f(m) = (3 m) >>> 2, the normalized min-sum factor of 3/4. The new
signs are sign_e = (Q_e < 0). Each posterior is then written back as

    P_v = sat(Q_e + R_new_e, 127)

The order of the edges inside a row does not change any result, because equal
minima give equal messages.

Stop rule
~~~~~~~~~

The hard decision of a posterior is 1 where it is negative. During an
iteration the decoder notes whether any write changed a hard decision and
whether any check row's parity, taken over the hard decisions of the
posteriors read for it, was 1. After iteration k the decoder stops with
converged = 1 if neither happened, else with converged = 0 if k has reached the
limit latched from ``cfg_max_iter`` when the codeword started. The result is
the hard decisions of bits 0 to 287 and the status (converged, k). Because no
decision changed in a converged iteration, the decisions read are the ones
returned, so the returned bits have a zero syndrome whenever converged is 1.

Codeword order and drops
~~~~~~~~~~~~~~~~~~~~~~~~

A codeword starts at its first LLR pair. It takes a free deinterleaver bank if
there is one; otherwise it is dropped whole. Every start takes the next 8-bit
sequence number. The n-th codeword accepted after a core reset goes to decoder
n mod 4; the dealer waits for that decoder and never skips it. The collector
takes results in the same order, so codewords reach the MAC in sequence
order. A codeword cut short by ``fe_start``, by clearing RX_EN or by a reset is
discarded.

The deinterleaver's write pointer moves to the other bank when a codeword
completes, not when it starts, so a codeword cut short leaves the pointer on
its bank and the next codeword reuses it. The dealer reads the banks in strict
alternation. It pushes a codeword's sequence number into the in-order queue
when it opens the bank, and the collector pops the number when it takes the
last result beat and puts it on ``mac_last``. With a result, a decoded and a
loaded codeword in each of D decoders and two banks, the queue holds at most
3D + 2 = 14 entries, so the 16 entries are never full, and the dealer still
waits for a free entry.

Reference model
---------------

The reference model in model/ is plain Python and follows section Function bit
for bit. front_end.py holds the symbol framer, despreader, derotator with its
cosine and sine table, phase tracker, LLR mapper and the deinterleaver map.
ldpc_decoder.py holds the layered decoder, which takes the check-node
magnitude function as a parameter, so the planned change to offset min-sum is
a change of argument. ldpc_encoder.py is a systematic encoder whose parity bits
are solved from the parity-check matrix. bukoba_model.py works at the level of
codewords. It numbers codewords in start order, marks one cut short by a frame
start as truncated, and gives the expected MAC stream. Drops depend on timing,
so the caller names them. Clearing RX_EN in mid-frame and all cycle timing are
not modelled.

The channel (channel.py) sends arrival bit 2m of symbol m as the burst
position and bit 2m + 1 as the polarity. Each chip at the pulse position is
the amplitude times the polarity times its spreading weight, turned by a
carrier phase that ramps with a frequency offset. Gaussian noise is added to I
and Q at both positions, and the result is rounded half away from zero and
clipped to 8 bits. model/gen_cases.py writes the testbench cases in
tests/cases/ from random codewords sent through this channel, and the suite in
model/tests/ checks the model against hand-worked rows and symbols, decoding at
moderate noise, zero syndromes on convergence, every format at high SNR, the
tracker and the committed cases.

.. list-table:: Decoder schedule (``python3 model/bukoba_model.py report``)
   :header-rows: 1

   * - Figure
     - Value
   * - Scoreboard stalls per iteration
     - 0
   * - Last read to first write of a layer
     - 9 edges
   * - Cycles per iteration
     - 336
   * - Cycles per codeword at 8 iterations
     - 2,744 (8 x 336 + 56, an estimate)
   * - Codeword interval over four decoders
     - 686

Decoder schedule and loop
-------------------------

The decoder has 8 lanes (``LANES`` = 8). A block of 24 posteriors is three
memory words of 8, read in the order a, a + 1, a + 2 (mod 3) with a the shift
divided by 8. Lane l handles check row 8g + l of every row group g, so each
lane keeps the running minima of three row groups. Each word is rotated by the
shift remainder r alone, so lane l takes posterior (l + r) mod 8 of every word.
That posterior belongs to the lane's row in the word's own row group where
l + r < 8, and in the row group before it otherwise. A word is therefore
consumed in the cycle after it is captured, with no window of words, and the
forward and inverse shifters are single 8-of-16 selects. The schedule ROM
(rtl/sched_rom.sv, generated from model/ldpc_code.py) gives the block order of
every layer. Every layer ends on a block whose shift is a multiple of 8, and a
column that the previous layer also uses is read after that layer has written
it, so the column scoreboard never stalls with this order.

.. list-table:: Decoder loop, edges counted from the read of the layer's last word
   :header-rows: 1

   * - Edge
     - Stage
     - Registered result
   * - 0
     - posterior read
     - address of the layer's last word sampled
   * - 1
     - read capture
     - DOUT in registers beside the SRAM pins, no logic before them
   * - 2
     - forward rotate
     - last word in lane order
   * - 3
     - subtract
     - Q saturated and written to the Q buffer
   * - 4
     - running minimum
     - minima, index and sign product final for the last row group
   * - 5
     - message
     - scaled minima from ``cn_scale`` and R_new for the layer's first word
   * - 6
     - update
     - P_new = Q + R_new for the first word
   * - 7
     - inverse rotate
     - eight posteriors in memory order
   * - 8
     - write drive
     - data, mask and address in registers beside the SRAM pins
   * - 9
     - posterior write
     - first updated word of the layer written

The first write of a layer is sampled at edge 9, and the word is in the array
at edge 10. Counted with the SRAM read and write, as the requirements count
it, the bound of 10 cycles is therefore met with no cycle to spare, so no
stage can be added to the loop. The RTL assertion counts from the cycle in
which the layer's last read is issued to the cycle in which its first write is
issued, and fails above 10. The next layer waits on that write, as the
requirements state, so its first read is sampled at edge 10 at the earliest. A read of a column that
still has a write pending is held by the column scoreboard, one bit per
column and shared by both slots, so no read meets a write of the same word in
one cycle (a two-port SRAM gives no defined read then). An assertion in the RTL
checks the 10-edge bound on every layer. The running-minimum update of a lane
takes one cycle (edge 3 to edge 4).

Iterations overlap, because layer 0 of the next iteration starts reading
while the last layer of the current one is still writing. The change and
parity flags are therefore kept for each iteration by layer: the writes of
layer 11 count towards the iteration that read them. The stop decision is
taken when the iteration's last write lands. Reads that were already issued
for the next iteration are dropped together with their scoreboard entries,
and a stop suppresses every write of the next iteration to the posteriors and
the row states; none has been issued by then, because the next iteration's
first write would land 10 edges later. Row states read in the first iteration
are forced to zero, because ``u_check`` still holds the previous codeword's
states (or nothing defined after power-up). Each lane keeps a second set of
row states, because the next layer's running minima start while the current
layer's messages are still being formed. A slot goes back to the
loader only after the decoder's last write to it has landed, and decoding
starts only after the loader's last write has landed.

The write side writes the first block of a layer in the word order 1, 0, 2
relative to its read order, so the first word written needs only row groups 0
and 1, which close first. ``cn_scale`` scales a row group's minima as soon as
the group closes.

A layer of weight d takes 3d + 9 cycles from its first read to the next
layer's first read, an iteration 76 x 3 + 12 x 9 = 336 cycles and eight
iterations 2,688 cycles. The last layer's writes drain 16 cycles past the
last iteration's 336, and the stop decision and the hand-over to the result
buffer add about 40 more, so a codeword takes about 2,750 cycles against the
bound of 3,400, and four decoders sustain one codeword per about 690 cycles
against the bound of 850. Unloading the nine result beats overlaps the next
decode. The partition bench measures the interval (run test=max_iter).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content and packing
   * - ``u_deint.u_bank0``, ``u_bank1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one codeword each; code position k in word k / 4, byte k mod 4, as a sign-extended 8-bit LLR; 144 words
   * - ``u_post0``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - posteriors 24c + 8w to 24c + 8w + 3 of slot s at word 72s + 3c + w, byte j in bits 8j+7:8j
   * - ``u_post1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - posteriors 24c + 8w + 4 to 24c + 8w + 7, same addresses
   * - ``u_check``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - row states of one codeword: layer L, row group g in words 15L + 5g to 15L + 5g + 4; row 8g + l in bits 20l+19:20l of the 160-bit word group, with m1 in 4:0, m2 in 9:5, index in 12:10, signs in 19:13

Each SRAM is behind a wrapper (``sram_1p_256x32``, ``sram_2p_256x32``) that
ties the BIST pins off and DLY to 1 and holds the macro idle in test mode. On
the two-port macros port A reads and port B writes; the decoder has the write
port first and the loader writes in the other cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
     - Estimate (cells)
   * - ``fe_rx``
     - top
     - clk_fe
     - input register, symbol framer, despreader at both burst positions, derotator, phase tracker, LLR mapper
     - 5,000
   * - ``llr_fifo``
     - top
     - clk_fe, clk_core
     - asynchronous FIFO of LLR pairs and frame flags, Gray pointers
     - 600
   * - ``deint``
     - top
     - clk_core
     - ping-pong banks, permuted writes, code-order reads packed into 48-bit beats
     - 1,800
   * - ``cw_deal``
     - top
     - clk_core
     - round-robin dealer to the four LLR links, sequence queue
     - 800
   * - ``cw_collect``
     - top
     - clk_core
     - in-order result collector, a sampling register on each result link, MAC output stage
     - 900
   * - ``apb_regs``
     - top
     - clk_apb
     - register file, counters' copies, interrupt
     - 2,500
   * - ``cfg_sync``, ``stat_sync``
     - top
     - all three
     - handshake transfer of configuration and status between domains
     - 1,200
   * - ``ldpc_dec``
     - partition
     - clk_core
     - layered min-sum decoder
     - 15,000 planned, 17,221 at first synthesis

At first synthesis the partition had 17,221 cells and the top's own logic
10,675 (runs ldpc_dec_synth and bukoba_rx_synth). The partition is larger than
planned because each lane keeps four sets of row states and 21-entry Q
buffers; the top is smaller mainly because the counters live in clk_core and
the APB side holds only their copies (``apb_regs`` 668 cells against 2,500).
The planned sizes are corrected to about 17,000 and 11,000 cells.

.. list-table::
   :header-rows: 1

   * - Decoder unit
     - Function
   * - ``dec_load``
     - LLR link input, writes channel LLRs as initial posteriors into the free slot
   * - ``dec_ctrl``
     - the two codeword slots and the codeword state machine
   * - ``layer_ctrl``
     - schedule ROM, iteration and layer counters, read addresses, column scoreboard
   * - ``write_ctrl``
     - write side: write order, addresses and the write drive registers
   * - ``check_ctrl``
     - prefetch of the next layer's row states from ``u_check`` and their write-back
   * - ``shift_fwd``
     - rotator of each word by the shift remainder (an 8-of-16 select)
   * - ``cn_lane`` (8)
     - Q = P - R_old, running minimum for three row groups, R_new, P_new = Q + R_new, Q buffer of 21 entries (the most a layer of weight 7 holds)
   * - ``cn_scale``
     - check-message magnitude function, one instance for each minimum in each lane
   * - ``shift_inv``
     - inverse rotator on the write side
   * - ``stop_check``
     - hard decisions and check parities, stop rule, iteration count
   * - ``dec_unload``
     - result buffer and the 288 decoded bits in 9 beats, status on the last beat

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - clk_core
     - 7.299 ns (137 MHz)
     - 0.219 ns
     - FIFO read side, deinterleaver, dealer, collector, MAC stream, all partitions
   * - clk_fe
     - 8.012 ns (124.8 MHz)
     - 0.2404 ns
     - ``fe_rx``, FIFO write side
   * - clk_apb
     - 20 ns (50 MHz)
     - 0.6 ns
     - ``apb_regs``

The setup uncertainty is 3% of each period and the hold uncertainty 50 ps for
every clock. The three clocks are asynchronous. Data crosses between them only
in four places: the LLR FIFO (Gray pointers through two-flop synchronizers),
the configuration from clk_apb to clk_fe and clk_core (held data qualified by
a synchronized toggle), the status and counters back to clk_apb (the same
scheme), and the three reset inputs. Each crossing path has a
``set_max_delay -ignore_clock_latency`` of at most 7.299 ns with
``set_false_path -hold``. Every synchronizer, clock gate and SRAM is behind a
wrapper (``sync_2ff``, ``rst_sync``, ``clk_gate``, ``sram_1p_256x32``,
``sram_2p_256x32``).

Both levels count the partition's port budgets from the mean clk_core
arrival at their own registers, with minimum delays of 0 ns on both sides
(section Port budgets). What allows for the two means to differ is the 50 ps
hold uncertainty and the 0.1 ns hold margin that each level's repair keeps
beyond it. In the flat design with extracted parasitics, the mean arrival at
the registers of every partition copy must therefore lie within 0.15 ns of
the mean arrival at the top's own registers, at the slow and the fast corner.
The top's own run times the boundary against the partition's views, and flat
timing times the boundary paths themselves. SRAM clock pins are left out,
because every SRAM connects only to registers of its own level.

Resets
~~~~~~

Each domain has its own reset input, asserted and released through the
domain's two-flop reset synchronizer, and every register uses the synchronized
reset synchronously. Because the assertion is synchronized too, every output of
a domain changes on one clock edge when reset is asserted, so no receiver can
take a beat whose fields are partly cleared. A crossing is cleared in sequence
(interface document, section Resets): the side in reset raises a flag, the
other side synchronizes it, stops reading and acknowledges, and only then are
the pointers or toggles of both sides cleared.

The minimum lengths follow from that round trip. For an fe reset: two clk_fe
cycles to enter reset, two clk_core cycles to synchronize the flag and one to
act, two clk_fe cycles to synchronize the acknowledgement and one to clear,
about 5 clk_fe and 3 clk_core cycles (64 ns). The configuration handshake then
resends from the APB side after release and needs no reset time. 32 clk_fe
cycles (256 ns) leave a margin of four. The core reset has the same round trip
with clk_fe and clk_apb on the far side, about 3 clk_core and 3 clk_apb cycles
(82 ns), so 32 clk_core cycles (234 ns) leave a margin of almost three. The
APB reset reaches clk_fe and clk_core through the handshakes, about 3 clk_apb
and 3 clk_core cycles (82 ns); 16 clk_apb cycles (320 ns) leave a margin of
four. The partition's reset is the top's synchronized core reset, registered
once at the partition pin.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - every clock 40 ns (25 MHz)

Scan uses mux-D scan flops, stitched by location after global placement, one
clock domain a chain, at most 360 flops a chain against the limit of 400. The
first synthesis of the partition gave 5,029 flops, which need at least 14
chains, so the partition has 16 chains of about 315 flops. The top's own logic
has about 1,900 flops in three domains and eight chains, so the top has 72
scan inputs and outputs, sixteen for each partition and eight of its own. Clock gates
are sg13g2_slgcp_1 cells with the test enable on ``scan_en``. Unit gates stop
the lanes and shifters of an idle decoder, the loader and unloader, ``fe_rx``
while the receiver is disabled and the idle deinterleaver, and synthesis infers
gates on register banks. ``test_mode`` bypasses the reset synchronizers and
holds the SRAMs idle.

Floorplan and power
-------------------

Partition
~~~~~~~~~

The partition is one rectangle of 1,473.12 by 914.76 um (die), with a core of
1,463.52 by 907.2 um. Its width is that of the two posterior SRAMs side by
side (2 x 702.83 um) with a 9.6 um gap between them and a 24 um channel at
each end. Its height follows from 56% utilization of the synthesized
partition: the cells (about 377,000 um2), about 73,000 um2 more for the scan
flops that replace the plain ones after the floorplan, and 288,800 um2 of
SRAMs make about 739,000 um2, which at 56% over the core width of 1,463.52 um
needs about 903 um, rounded up to whole rows and margins. The outline and
every pin offset are multiples of the routing pitches (0.48 um across, 0.42
um up), so mirrored copies stay on track. Placed with its spare cells, the
partition was at 58.7% in release 1.1; the clock tree, hold and slew buffers
of the routed partition brought it to 59.7% (cell area 504,470 um2 with
288,800 um2 of SRAMs in the core of 1,327,705 um2, whole partition sign-off
run of release 1.1). From release 1.2 on the outline stays at these 240 rows
whatever the netlist's area. The 1.2 partition, with its isolation gates,
more clock gates and a deeper clock tree, is at 59.8% placed and 61.2%
routed (cell area 524,370 um2). Release 1.4 takes area out again (section
Area recovery), and the floorplan check holds the placed utilization to the
plan's 56%.

``u_post0`` and ``u_post1`` lie side by side on the north edge (R0, pins
facing south) and ``u_check`` on the west half of the south edge (MX, pins
facing north), so the datapath lies between the pin edges. The capture and
write-drive registers line the SRAM pin edges, the lanes fill the middle, and
the loader and unloader sit by the signal pins, which are all on the south
edge with the LLR and result pins in its east half. The partition routes on
Metal1 to Metal5.

The partition's grid is on Metal5 and TopMetal1. The cell rails on Metal1
reach the TopMetal1 straps (2.2 um wide, 75.6 um apart), which are the
partition's supply pins, through a via stack at every crossing. Over the cells
a pair of Metal5 straps (VDD and VSS, 1.8 um wide) runs every eight rows
(30.24 um), midway between two rails, and joins every TopMetal1 strap that it
crosses. Because Metal5 runs parallel to the rails, the straps meet the rails
only through the TopMetal1 stacks: a stack along a whole strap would close
Metal2 to Metal4 along it. The straps were sized from the routing demand. At
global route before them Metal5 carried 16.5% of its capacity, against 35.9%
on Metal2 and 32.5% on Metal3. With them, its capacity falls by 13% to
267,962 tracks and its use is 16.1%, so Metal5 keeps the most room of any
layer. Over the SRAMs, Metal5 straps 2.0 um wide at a 12 um pitch cross the
SRAMs' Metal4 supply pins and reach TopMetal1.

Spare cells
~~~~~~~~~~~

Spare cells let a late change of the lanes or the control be made in the
metal layers alone, after the base layers are fixed. They are placed with the
design, after global placement and before the scan chains are stitched, in
clusters of one mix. Their inputs are tied low through ``sg13g2_tielo`` cells
at eight pins each, the library's default fanout limit, and their outputs
are open. Gates and tie cells are marked so that no repair step removes or
resizes them. The flops are left free, because the clock tree builder stops
on a fixed flop.

The mix follows the gates of a synthesized lane's cones (lane 0,
``flow/ldpc_dec/lane_gates.py``): the check-node update (``running`` and
``parity``, 199 cells), the snapshot (167) and the posterior update
(``new_message``, ``queue_out``, ``posterior_new`` and ``decision_flip``,
492). Without buffers they hold 656 gates:

.. list-table:: Gates of a lane's cones
   :header-rows: 1

   * - Cell
     - Count
     - Share
   * - ``sg13g2_a22oi_1``
     - 164
     - 25.0%
   * - ``sg13g2_inv_1``
     - 134
     - 20.4%
   * - ``sg13g2_nand2_1``
     - 64
     - 9.8%
   * - ``sg13g2_o21ai_1``
     - 63
     - 9.6%
   * - ``sg13g2_nor2_1``
     - 57
     - 8.7%
   * - ``sg13g2_xnor2_1``
     - 30
     - 4.6%
   * - ``sg13g2_nand4_1``
     - 28
     - 4.3%
   * - ``sg13g2_nor2b_1``
     - 20
     - 3.0%
   * - ``sg13g2_a221oi_1``
     - 19
     - 2.9%
   * - ``sg13g2_a21oi_1``
     - 12
     - 1.8%
   * - ``sg13g2_and2_1``
     - 11
     - 1.7%
   * - ``sg13g2_nand2b_1``
     - 10
     - 1.5%
   * - ``sg13g2_nor3_1``
     - 9
     - 1.4%
   * - ``sg13g2_or2_1``
     - 8
     - 1.2%
   * - ``sg13g2_and3_1``
     - 7
     - 1.1%
   * - others (XOR2, NAND3, A21O, AND4, NAND3B)
     - 19
     - 2.9%

Every type above 1% is in the mix except NAND4, A221OI and NOR3, which a
change builds from two-input gates (a NAND4 from two NAND2 and a NOR2, for
example). XOR2 joins XNOR2 for arithmetic, MUX2 serves as the hold path of a
spare flop that must act as an enabled register, and two BUF_2 drive new
loads. The counts are sized with the offset min-sum change known (section
Offset min-sum change). In the lane that needs most, its synthesis takes 8
inverters, 6 NOR2, 6 A21OI, 4 NAND2B and 2 each of NAND2, O21AI, OR2 and AND3.
The rule is that the two clusters by a lane's snapshot registers hold at
least one and a half times that of each type, so that a change of this size
fits in every lane at once and leaves a third of each type. A cluster holds
39 cells:

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell
     - In a cluster
     - In a lane's two snapshot clusters
     - Offset change, most in one lane
   * - ``sg13g2_inv_1``
     - 6
     - 12
     - 8
   * - ``sg13g2_nor2_1``
     - 5
     - 10
     - 6
   * - ``sg13g2_a21oi_1``
     - 5
     - 10
     - 6
   * - ``sg13g2_nand2_1``
     - 3
     - 6
     - 2
   * - ``sg13g2_o21ai_1``
     - 3
     - 6
     - 2
   * - ``sg13g2_nand2b_1``
     - 3
     - 6
     - 4
   * - ``sg13g2_a22oi_1``
     - 2
     - 4
     - 0
   * - ``sg13g2_or2_1``
     - 2
     - 4
     - 2
   * - ``sg13g2_and3_1``
     - 2
     - 4
     - 2
   * - ``sg13g2_buf_2``
     - 2
     - 4
     - 0
   * - ``sg13g2_nor2b_1``, ``sg13g2_and2_1``, ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - 2 each
     - 0
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 2
     - 0

A gate of a change whose type has run out in its lane is rebuilt from the
types that are left, two cells for one. A new load on an existing net is put
on the nearest copy of that net of the same value with room under the
fanout limit: the registered reset, for example, reaches the lanes through
the inverter levels of its tree (section Distribution networks), whose nets
alternate in value. A spare BUF_2 serves where no copy has room.

Each lane gets three clusters. A change of the check-node function ends at
the ``snapshot`` registers, whose data bits of one minimum (bits 0 to 4 of
each row group) lie within about 50 um of each other, apart from those of the
other minimum (bits 5 to 9). One cluster goes to the median point of each of
these two register groups. The third goes to the median point of the lane's
posterior update cone. Three more clusters sit beside the loader, the
unloader and the controller (``u_ctrl``, ``u_layer``, ``u_check_ctrl`` and
``u_write``), at the median point of their cells. The cells of a cluster are
set on a grid of 6 by 7.56 um about its point, about 40 um across, so that
legalization moves them and their neighbours by little, in a region where
the lanes' cells are already at about 70% density.

That is 27 clusters, 1,053 cells, 297 ``sg13g2_tielo`` and 27
``sg13g2_tiehi`` cells, about 12,800 um2. Inside the same outline the placed
utilization rises from 58.1% to 58.7% and the routed one from 59.0% to 59.7%,
and legalization moves no cell by more than 14.5 um. A constant 1 that a
change needs is taken from the cluster's ``sg13g2_tiehi``.

Release 1.4 sizes the partition's clusters again from what the offset change
takes on its base (section Area recovery): 20 gates a lane, 10 from each
snapshot cluster, with no AND2 now that the reset no longer passes through a
gate in front of ``snapshot``. Every cluster holds twice that by type, so the
change and one more of its size fit in the snapshot clusters with no gate
rebuilt, two BUF_2 for new loads on nets that a second change would take past
the fanout limit, and one each of a few general types. The posterior and
control clusters take the same mix, and the top's clusters keep the mix
above. A reset clears ``snapshot`` through ``cn_scale``, so every change of
the check-node function must map a magnitude of 0 to 0 (``make scale-zero``).

.. list-table:: Partition spare cluster from release 1.4
   :header-rows: 1

   * - Cell
     - In a cluster
     - Offset change, from one snapshot cluster
   * - ``sg13g2_nor2_1``, ``sg13g2_nor2b_1``
     - 4 each
     - 2 each
   * - ``sg13g2_inv_1``
     - 3
     - 1
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``,
       ``sg13g2_or3_1``, ``sg13g2_xor2_1``
     - 2 each
     - 1 each
   * - ``sg13g2_nand2_1``, ``sg13g2_or2_1``, ``sg13g2_buf_2``
     - 2 each
     - 0
   * - ``sg13g2_nand2b_1``, ``sg13g2_and2_1``, ``sg13g2_xnor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_sdfrbpq_1``
     - 1 each
     - 0

That is 864 cells and 270 tie cells in the 27 clusters, 11,659 um2 placed.

Before global routing each open spare output gets a Metal2 obstruction over
its longest Metal1 shape (flow/ldpc_dec/spare_pins.tcl), and the spares are
made FIRM so that the repairs of global routing cannot move them from under
it. No other net is then routed over a spare's output on Metal1 or Metal2,
so a metal-only change reaches every spare with all other wires held. The
change removes the obstructions of the spares that it uses and no other. A
larger obstruction, over the whole pin or with a margin, left tie nets
unrouted inside the NOR cells, whose output wraps round an input. The
obstructions live in the database only, and the DEF and GDS do not carry
them.

The spare flop of each cluster is a scan flop on ``clk_core``, with its data
input tied low, its reset held high and its scan enable on ``scan_en``. It is
stitched into the chains with the other flops, so scan tests it and a change
that uses it keeps the partition full scan. The 27 flops add one or two to
each of the 16 chains and 27 sinks to the clock tree, which the base layout
already holds, so using one changes no cell of the tree.

A change removes no cell. The gate that drove a changed data pin loses its
output wire, and the rest of the old cone stays placed and wired, so no pin
floats and no kept net changes its load. The old cone still switches, which
the power figure of the changed design includes.

The top's band gets six clusters of the same mix, sized from the top's own
logic (7,922 gates without flops, buffers and clock gates, of the same
types, led by A22OI, inverters, O21AI, NAND2, NOR2, A21OI and XNOR2): two
beside ``fe_rx`` with flops on ``clk_fe``, one each beside the deinterleaver
and the dealer and one beside the collector with flops on ``clk_core``, and
one beside the APB registers with its flop on ``clk_apb``. That is 234 cells
and 72 tie cells, about 2,850 um2, 3% of the band's logic.

Top
~~~

The top is 3,017.28 by 2,169.72 um (its routed die, commit b18cc95). A band of 80 rows (302.4 um) runs west to
east through the middle and holds all of the top's own logic in data-flow
order: ``fe_rx`` and the FIFO at the west edge beside the fe_* pins, the
deinterleaver SRAMs side by side in the middle with their pins down towards
the dealer, and the collector, APB registers and synchronizers at the east
edge beside the mac_* and apb_* pins. ``u_dec0`` (north-west, R0) and
``u_dec1`` (north-east, MY) lie north of the band, ``u_dec2`` (south-west, MX)
and ``u_dec3`` (south-east, R180) south of it, so that in every orientation the
partitions' LLR and result pins face the band. The plain channel between the
west and east partitions is 30.72 um, under the limit of 50 um, and rows
outside the band are removed so that the channels hold no cells. Scan and
clock pins share the west and east edges within the band, with clk_core on the
east edge.

The top routes to TopMetal1. Its grid is on TopMetal2 across the die, joined
to the partitions' TopMetal1 supply pins by a macro grid, with Metal5 straps
over the deinterleaver SRAMs' supply pins.

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

At the slow corner a two-port SRAM's clock-to-DOUT is 5.26 to 5.57 ns and the
single-port's up to 5.44 ns. With the 5% derate that is 5.85 ns, and with the
0.219 ns uncertainty and a capture setup of about 0.15 ns, 1.08 ns of the
7.299 ns period remains for wire and skew. DOUT therefore feeds a register
with no logic before it, placed at the pins, and an SRAM clock must not arrive
later than its capture registers. Write setup is at most 0.85 ns, so write
data, mask, address and enables come from registers beside the pins.

Port budgets
~~~~~~~~~~~~

The top's ports are budgeted by the specification: the front-end bus 4.0 ns,
the MAC stream 2.9 ns in and out, APB 8 ns in and out, minimum delays 0, all
from the mean clock arrival. Every partition port is budgeted at half the core
period, 3.65 ns, on each side of the boundary, so the two sides add up to one
period. Because every partition port is registered at its pin, and the top
drives and takes every link from registers, each side has one register, a
buffer chain and the wire to the pin in its 3.65 ns. The collector samples
every result link in plain registers, with no reset, enable or select before
them, and raises ``res_ready`` from a register at most every other cycle and
only while its output stage can take the beat. A link therefore delivers at
most one beat in two cycles, and a codeword's nine result beats take 18
cycles against an interval of about 690.

The scan ports carry nothing in functional mode, but they are still timed. In
that mode the top's scan ports keep the MAC stream's 2.9 ns, and at the
partition boundary the top takes 5.0 ns and the partition 2.299 ns: the top's
side is the wire from the partition pin to the die edge and a port buffer (up
to 4.1 ns on placement estimates), the partition's side the chain's last flop
and a buffer (up to 1.9 ns). In shift mode every partition port takes half of
the 40 ns period, 20 ns on each side. The tester shifts every chain on the clock pin
of its own domain, all three at 25 MHz with one phase, and drives the scan
inputs and the resets and strobes the scan outputs on that chain's clock.
Each of the top's scan ports is therefore timed against the clock of its
chain (the chain numbers and clocks are in the interface specification) with
a budget of 4.0 ns, which leaves room for the port buffer and the wire, and
hold is checked on every scan path. Paths between the clocks are timed as
single-cycle paths in shift mode. The one exception is hold at the data
inputs of the crossing receivers (each synchronizer's first stage, the words
that the handshakes hold and the FIFO's read word), which shift mode never
selects and which another domain's tree launches. Because ``test_mode`` bypasses the reset
synchronizers, each reset is timed as an input of its own domain's clock in
shift mode, and as an asynchronous input only in functional mode. The budgets are kept in
the partition's budget file, which both of the partition's sign-off
configurations include, and flat timing across both levels checks that the
sides add up.

IR drop
~~~~~~~

The static drop limit of 3% of 1.2 V (36 mV) is shared as 1.5% (18 mV) in the
partition and 1.5% in the top, because the drops of the two levels add. The
top is fed at stated points of its TopMetal2 grid.

Throughput
~~~~~~~~~~

At the fastest format a codeword arrives every 576 clk_fe cycles (4.61 us),
that is every 632 clk_core cycles. Four decoders at about 2,750 cycles a
codeword at 8 iterations take one codeword per about 690 cycles, so the
deinterleaver drops a codeword that starts while both banks are full. The
sustained workload measures the mean MAC interval, against the bound of 850
cycles.

Offset min-sum change
---------------------

After closure the check-node function of every lane changes from normalized
to offset min-sum. The change is taken as an ECO on the frozen, signed-off
partition database, and the top is reused with the new partition views.

Function
~~~~~~~~

Both minima of a closed row are scaled by

    f(m) = m - 1 if m > 0, else 0

in place of f(m) = (3 m) >>> 2, on the same 5-bit magnitudes (section
Decoder). Nothing else in the decoder changes: the index, the signs, the
saturation of Q and P, the schedule and the stop rule are as before. The
reference model's offset check function is this rule, bit-exact, and the
cases in tests/cases/offset are generated from it with the inputs and seeds
of the base cases.

Place in the loop
~~~~~~~~~~~~~~~~~

``cn_scale`` sits between the lane's running minima, selected by the closing
row group, and the ``snapshot`` register that holds the row states of the
layer. Both instances of every lane change (``u_scale_first`` and
``u_scale_second``), so the new function reaches bits 0 to 9 of each of the
three row-group states of ``snapshot`` in all eight lanes, 240 registers in
all. The path stays within one cycle and no register is added, so the loop's
cycle count and the 10-cycle write-back bound (section Decoder schedule and
loop) are unchanged. The new path has as many gates after the kept select as
the old one, but the ECO builds every new gate at drive strength 1 and does
no sizing, so it is slower (below).

Cells and placement
~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the base settings, and the registers
whose input function differs are found by comparing the base and the patched
netlists. Their new input cones are built against the routed netlist: a node
whose function already exists on a routed net takes that net, so the row-group
select of ``closing`` and its isolation gate stay, and only the decrement and
the final selection are new. On the release 1.2 base these are 240 gates (30
a lane); the 1.1 base, without the isolation gate, took 230. On the 1.4 base,
whose snapshot takes its reset through the closing gate, the reset gates in
front of the snapshot bits are gone, and the change is 160 gates (20 a lane). A register that
the layout dropped because nothing reads it (four that only feed an
assertion) may stay out of the layout, provided no new cone reads it.

The change is metal-only. Every new gate takes a free spare of its type in
the cluster of its own minimum (section Spare cells), or is rebuilt from
other types in that cluster, and only if neither fits does it go to another
cluster of its lane. A rebuild makes an AND2 from an AND3 with one input
doubled or from a NAND2 and an inverter, an OR3 from two OR2, and a NOR2B
from an inverter and a NOR2. On the 1.2 base 96 gates are rebuilt so, 304
spares are used and no gate leaves its cluster; the spares lie a median of
34.5 um and at most 170 um from their targets. On the 1.4 base every one of
the 160 gates takes a spare of its own type in its own cluster, none rebuilt,
a median of 34.7 um and at most 118.5 um from its target. Every existing input is taken
from the nearest copy of its net with room under the fanout limit of 8. The
spares' tie pins are released by rewiring, and a tie net that would be left
without a load takes a tied pin of an unused spare of its cluster. The gate
that drove each changed data pin loses its output wire (80 gates on the 1.2
base, 64 on the 1.4 base), and the
rest of the old cones stays placed and wired. No cell is added, removed,
moved or resized, and the fill stays.

The change removes the obstructions over the spares that it uses. Before the
route it times every path into the rewired registers with placement
parasitics, and it stops if one has negative setup slack at the slow corner
or negative hold slack at the fast corner. Only the nets whose pins changed
lose their wires, and they are routed again incrementally. Every other net,
clock nets included, keeps its wires FIXED during that route, and the session
stops if a fixed wire comes back changed or if any net covers a released
spare output. On the 1.2 base no net had to be freed and none moved.

Timing
~~~~~~

On the 1.2 base, at the slow corner, the worst path into the changed snapshot
bits has 2.724 ns of setup slack in the base and 1.629 ns after the change
(7.299 ns period), against 2.060 and 1.130 ns on the 1.1 base, whose mapping
took spares from the other minimum's cluster. Its hold slack at the fast
corner goes from 0.327 to 0.263 ns. These are the layout flow's figures with
extracted parasitics; the check before the route gives +1.450 ns. The port
budgets are the same file (runs/ldpc_dec_eco.rst). On the 1.4 base the path
has 2.317 ns before and 1.676 ns after the change (+1.560 ns at the check
before the route), and its hold slack goes from 0.339 to 0.373 ns, with the
closing gates shut in reset by ``snap_reset`` (section Area recovery).

The partition's timing models change with its database. The top is therefore
timed again with the new views in its own sign-off, and flat timing and the
clock skew check are run again across both levels with the ECO'd partition's
netlist and SPEF, in both modes at both corners.

What stays fixed
~~~~~~~~~~~~~~~~

The outline, the pins (names, order, shapes and layers), the SRAM places, the
clock tree and every cell of the base layers stay as in the signed-off base.
The ECO's sign-off configuration includes the same locked limits and budget
file and holds these fixed against the base database in its ``[frozen]``
table (``base_layers`` with ports, pins, pin order, outline and clock tree),
with no exception listed, and an own check compares the ECO'd partition's
LEF with the base one. The top's own layout is not rebuilt: its sign-off
configuration for the ECO'd design takes the base top database with the new
partition views and GDS.

Equivalence
~~~~~~~~~~~

The ECO'd routed netlist is proved equal to the patched RTL by the
equivalence step of the ECO (outputs, with registers free) and, register by
register, by the equiv and rtl groups of the ECO'd partition's sign-off,
against the patched synthesis and the patched RTL. The base routed netlist is
proved equal to the base RTL in the same way by the base sign-off. Both
proofs hold ``scan_en`` low and leave the scan outputs out, with the SRAMs
compared at their pins, so shift mode is covered by the scan shift check on
the ECO'd routed netlist instead. The benches of both levels run on the
patched RTL with the offset cases.

Power recovery
--------------

Release 1.1 takes 36.52 mW in the partition on its sign-off power run (the
bench's ``test=converge``, func mode, typical corner) and 161.64 mW in the
top with its four partitions (``test=workload``). The goals are 31.0 and
138.0 mW at the same period, outline, pins, SRAM places, port budgets, clock
plan and spare plan, with nothing changed at any port in any cycle. The top
counts each partition at its own run's power, so the top's goal is met when
four times the partition's power and the top's own logic (15.56 mW in 1.1)
stay within 138.0 mW. At a partition of 31.0 mW the top's own logic has
14.0 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``checks/power_breakdown.py`` reads a sign-off run's power figures, its
instance table, its activity and its layout netlist, and splits the power
into the clock tree, register clock pins, the rest of the registers,
combinational logic by unit, SRAMs by port, spare and tie cells and
leakage. It also gives the share of cycles in which each clock gate is open.
For release 1.1 (runs/power.rst) the partition splits into these groups.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - What the activity shows
   * - Clock buffers and inverters
     - 6.85
     - 1,349 buffers; the open part of the tree ends in 257 leaf buffers of
       drive 8 and 16 at an aimed slew of 84 ps
   * - Clock gates
     - 2.28
     - 900 gates, each with 4 or 5 registers, each clocked on every cycle
       of the decoder clock (open 96.6%)
   * - Lane registers other than clock pins
     - 6.76
     - the Q buffer's 1,512 registers take 3.38 mW with their clocks open
       3% of cycles, because their common data input toggles 0.36 times a
       cycle; ``prefetch`` (480, 0.66 mW) and ``snapshot`` (480, 0.70 mW)
       likewise, at 3 and 4% open
   * - SRAMs
     - 9.47
     - reads and writes on 66% of cycles in each posterior SRAM, 42 and 50%
       in the row-state SRAM
   * - Combinational logic
     - 4.05
     - 3.06 mW in the lanes
   * - Register clock pins
     - 4.41
     - 536 pipeline registers behind the decoder gate are clocked on 97% of
       cycles

No SRAM access is dropped. The row-state SRAM is already left unread in the
first iteration, but for the prefetch of layer 0 for the second iteration.
The writes after every layer of the last iteration, and that iteration's
prefetch, are never read, since the stop flushes the decoder and the next
codeword clears its row states. In the ``converge`` case nearly every
codeword stops by convergence, which is known only at the end of its last
iteration, so holding these accesses low would save little there. It would
also change what the SRAM holds, and the proof against 1.1 below compares
register states.

Measures
~~~~~~~~

Each measure acts on one line of the table. None changes a register's value
in any cycle, so the registers of 1.2 pair one to one with those of 1.1. The
figures are those of trial runs that took the layout flow and the sign-off's
power, slack and clocks checks after each step, on the partition alone, with
the outline sized by each netlist as in 1.1 (up to 248 rows). The outline is
then held at the 240 rows of 1.1 (section Partition), where the last step
gives 30.53 mW and a clock latency of 2.08 ns.

.. list-table::
   :header-rows: 1

   * - Measure
     - Acts on
     - Partition after it
     - Risk
   * - None (release 1.1)
     -
     - 36.52 mW
     -
   * - Clock gates of up to eight registers (synthesis, ``-max_bits 8``;
       eight is the cells' fanout limit)
     - clock gates, clock buffers
     - 35.20 mW (900 to 713 gates, and fewer sinks for the tree)
     - 8 clock pins on a gate's output, about 0.11 ns of slew at the
       typical corner against 0.150
   * - Q-buffer write data held low outside its group of three entries
       (``cn_lane``, seven ``operand_gate`` instances of 9 bits a lane) and
       prefetch data held low outside the row group being loaded
       (``ldpc_dec``, three ``operand_gate`` instances of 32 bits shared by
       the lanes)
     - Q buffer, ``prefetch``
     - 32.60 mW
     - 504 and 96 AND gates on register-to-register paths with a cycle to
       spare
   * - Closing row state held low outside a layer's last block
       (``cn_lane``, ``operand_gate`` on ``closing``, enabled by the new
       ``snap_block`` of ``layer_ctrl``), and a clock tree of buffers of
       drive 1 to 4 only (``CTS_BUF_LIST``)
     - ``snapshot``, clock buffers
     - 30.91 mW (the tree alone 1.0 mW)
     - one AND gate on the path from ``running`` into ``snapshot``, which
       the offset change also lengthens; a clock latency of about 1.9 in
       place of 1.43 ns at the slow corner
   * - Bank clock gates in each lane: ``u_update_gate`` (Q buffer,
       ``running``, ``parity``, enabled by ``update_valid``),
       ``u_snap_gate`` (``snapshot``, by ``snap_valid``) and
       ``u_prefetch_gate`` (``prefetch``, by any ``check_load``), each also
       open in reset, in front of the registers' own gates
     - clock gates
     - 30.61 mW
     - 24 gates and a third level of gating under the decoder gate; the
       registers' own enables stay, so nothing loads in another cycle; the
       clock latency grows to about 2.05 ns

``operand_gate`` is an AND of a bus with an enable. Synthesis keeps each
instance as a module of its own, because an isolation term that the
register's own enable implies would otherwise be taken out again as a
don't-care (the first trial lost the ``closing`` gate so). The enables are
supersets of the registers' load enables: a group of three entries for the Q
buffer, any word of a row group for ``prefetch``, and the whole last block of
a layer for ``snapshot``. On a cycle in which a register loads, its gate is
therefore open and it loads the same value as in 1.1; on every other cycle
its input is not sampled. The new gates' own power is in the figures above.

The same synthesis setting and tree take the top's own logic from 15.56 to
13.99 mW in the trial, against the partition at 30.61 mW, so the top would
take about 136.4 mW. The top's RTL does not change. Without the bank gates
the partition's tree is shallower than the top's by about 0.3 ns and the
cross-level skew check fails at the slow corner, so they are needed for the
clock plan as well as for power. The top's worst setup path, from the scan
inputs of the clk_fe and clk_apb chains, has about 0.5 ns of slack, which a
deeper top tree would take away.

Measures that were tried and dropped: splitting ``running`` by row group
gave no saving (32.61 against 32.60 mW), because each group's input then
toggles on every change of the update group; a tree without non-default
rules gave none either (32.61); a tree of buffers of drive 1 and 2 only gave
30.53 against 30.91 mW, but a clock latency of 2.24 ns, a skew of 0.44 ns
and a clock slew of 94 ps, too much for the top's tree to follow.

Checks
~~~~~~

The locked benches run unchanged at both levels, with the cycle figures of
1.1 (decode interval 2,747, 680 cycles a codeword). ``make rtl-equivalence``
proves the 1.2 RTL equal to the 1.1 RTL at each level with the SRAMs modelled
(formal/rtl_release). That proof is the only check that sees the reset term of
each bank gate's enable: without it a reset in mid-decode leaves old values
in ``running``, ``parity`` and the Q buffer, which no port shows, since every
codeword starts by writing them. Scan sees no new register, and every gate keeps its test
enable on ``scan_en``. The spare plan, counts and places, is unchanged, and
the offset change is taken again on the new base with the same scripts.

The partition's deeper tree moves the mean clock arrival at its registers by
about half a nanosecond. The top is therefore built again on the new
partition views: its tree balances its own registers against the views'
insertion delay, and its sign-off, flat timing in both modes at both
corners, the clock skew check across the levels at both corners and the
hand-off views are all run again. The integration notes give the new
insertion delays.

Area recovery
-------------

The partition's outline was drawn for 56% utilization (section Partition),
but the spare clusters of release 1.1 and the power measures of release 1.2
filled it to 59.8% placed and 61.2% routed. Release 1.4 takes cell area out
of the same outline, with the same pins, SRAM places, port budgets, clock
plan and function at every port in every cycle, and without giving back
timing, power or the metal-only offset change.

Where the area goes
~~~~~~~~~~~~~~~~~~~

``checks/area_breakdown.py`` (``make area-breakdown``) splits the used area
of the placed and the routed partition into groups, from the DEF, the
synthesized netlist and the cells' areas, and adds them up to the
utilization that the floorplan check computes. For release 1.3 (runs/area.rst)
the placed partition splits as follows, in um2 and in percent of the core of
1,327,705 um2.

.. list-table::
   :header-rows: 1

   * - Group
     - Placed, release 1.3
     - What it holds
   * - SRAMs
     - 288,800 (21.75)
     - three two-port macros
   * - Registers
     - 319,837 (24.09)
     - 5,036 scan flops, all ``sg13g2_sdfrbpq`` (Q only), 3,768 of them in
       the lanes
   * - Clock gates
     - 22,733 (1.71)
     - 710 inferred on register banks and 27 instantiated
   * - Reset, hold and isolation gates in front of D
     - 20,568 (1.55)
     - 1,502 synchronous reset gates (13,499), 760 isolation ANDs and 18
       hold multiplexers
   * - Other logic
     - 97,424 (7.34)
     - 66,610 in the lanes, about 8,300 a lane
   * - Placement repair buffers
     - 19,933 (1.50)
     - fanout trees, 1,013 cells of them for ``scan_en`` and 376 for the
       registered reset ``rst``
   * - Spare cells
     - 13,227 (1.00)
     - 1,026 gates, 27 flops and 324 ties in 27 clusters
   * - Tie cells
     - 10,807 (0.81)
     - 762 on SRAM pins, one a pin, and 725 on register RESET_B pins
   * - Used
     - 793,561 (59.77)
     -

The routed partition adds 16,286 um2 of clock tree and 4,121 um2 of hold
buffers, 61.25% in all.

At 56% the core holds 743,515 um2, so 50,046 um2 must go at placement. The
SRAMs, the registers and the clock gates alone take 47.55% of the core, which
leaves 112,145 um2 for all logic, buffers, spares and ties, against the
162,191 um2 that they take in release 1.3. No measure of 1.4 removes a
register. The registers are listed by unit in section Distribution
networks, with the forty bits that follow from other state.

Measures
~~~~~~~~

The figures are those of trial layouts of the partition with the 1.3 flow and
each change, placed and routed, with the layout flow's own timing report
(extracted, 5% OCV, func mode) and the ECO's timing of the loop path.

.. list-table::
   :header-rows: 1

   * - Measure
     - Acts on
     - Saving, placed and routed
     - Risk
   * - The Q buffer, ``prefetch`` and ``snapshot`` take their reset through
       the isolation gates in front of them: each group's ``operand_gate``
       (``g_queue_gate``, ``g_check_gate`` and ``u_closing_gate``) is
       closed in reset, and each register loads in reset (enable ``rst`` or
       its own load) the zeros that the gate gives. The closing gates take
       ``snap_reset``, a copy of the reset register in ``ldpc_dec`` whose
       loads are the eight lanes' gates and its successor on its scan chain
     - reset gates in front of D, and the ``rst`` tree
     - 13,400 um2 (1.01 points) placed, about 13,500 um2 routed
     - Each register holds the value of release 1.3 in every cycle. A reset
       clears ``snapshot`` only because the check-node function maps 0 to 0,
       which every later change of it must keep (``make scale-zero``). With
       ``rst`` itself in the closing gates, the loop path into the changed
       bits started at the reset register and crossed its tree: 1.274 ns
       after the offset change. With the copy, 2.317 ns before and 1.676 ns
       after it (1.3: 2.724 and 1.629 ns). Hold on the paths into these
       registers loses a gate in both modes and is repaired as before
       (fast corner: func +0.067, shift +0.081 ns at sign-off). Power falls
       with the gates; the denser placement raises the partition's static
       drop from 0.062% to 0.087%. Scan keeps every register, and
       ``snap_reset`` joins a chain. The offset change loses the reset gate
       of each snapshot bit, so it takes 160 gates in place of 240
   * - Each spare cluster holds 32 cells in place of 40: twice by type what
       the offset change takes from one snapshot cluster, two BUF_2, and
       one each of a few general types (section Spare cells)
     - spare cells
     - 1,570 um2 (0.12 points), placed and routed
     - A change outside the check-node function finds 32 cells a
       cluster. The posterior-update and control clusters stay, and so does
       each cluster's spare flop on its chain. Spare gates sit idle, so
       timing, hold, power and IR do not move

Together they give 779,116 um2, 58.68% placed, and 798,039 um2, 60.11%
routed (1.3: 793,561 and 813,162 um2). The flow's report gives +0.835 ns of
setup and +0.080 ns of hold slack (1.3: 0.700 and 0.075 ns). The release's
clean run (runs/make_signoff_clean_1_4.rst) repeats these layouts and gives
30.143 mW in the partition and 134.607 mW in the top (1.3: 30.532 and
136.358 mW). The offset change on this base takes 160 gates
on 160 spares, each of its own type in the cluster of its own minimum, with
+1.560 ns at the check before the route. As in 1.3, the flow's repair
after the clock tree sizes some 200 cells down on paths that meet.

Tried and dropped:

- Tie cells merged after placement repair, up to eight loads within a
  square of 60 um, took 679 ties out of the placed partition (4,930 um2),
  but the timing repair of the clock tree step then split 659 ties off
  again where its own rule found a tie to hold too many pins or too much
  wire, since the merged ties were not dont_touch (section Distribution
  networks), so the routed area did not fall. Squares of
  30 um with up to six or four loads a tie gave 569 to 625 such ties back.
- Synthesis at high effort gave 1,357 um2 less at placement but only 423
  um2 routed, and took 65 ps of setup slack.
- Global placement without timing-driven repair keeps the synthesized
  buffers, and placement repair then adds 1,605 more: 7,000 um2 more than
  with it.

Not taken:

- The power measures of release 1.2 stay. The partition has 0.47 mW of
  margin to its goal, and the top's goal leaves each partition 0.41 mW,
  while each measure saved more than that.
- Down-sizing as a stage of its own. The placed partition holds 28
  registers and 52 gates above the drive that synthesis gave, 215 um2 in
  all, and the repair after the clock tree already sizes down where slack
  allows.
- A clock gate of eight bits and a hold multiplexer in place of the two
  gates of each 9-bit Q-buffer entry would save about 2,100 um2 but would
  clock 168 more registers in every update cycle.
- Clock tree and hold buffers act on the routed figure only.

The limit
~~~~~~~~~

With the two measures the partition is at 58.68% placed, 2.7 points over
the plan. The SRAMs, the scan flops and the clock gates take 631,400 um2,
47.6% of the core, and leave 112,100 um2 at 56%. The rest of the 1.4
netlist takes about 147,700 um2: 96,800 of logic, 10,100 of reset, hold and
isolation gates, 18,400 of placement repair and scan port buffers, 11,700 of
spare cells and 10,800 of tie cells. The plan's 56% was sized from the first synthesis
and its scan swap (section Partition), before the spare clusters, the clock
gates and isolation gates of the power recovery, and the buffers and ties of
placement. Reaching it would take another 35,600 um2, a quarter of all the
logic outside the registers, clock gates and SRAMs, or fewer registers. The
floorplan check reports the placed figure against 56% as a miss, which
flow/ldpc_dec/open lists with its reason and a bound of 59%.

Checks
~~~~~~

``make rtl-equivalence-1-3`` proves the release 1.4 RTL equal to that of
release 1.3 at both levels, with the SRAMs modelled, and refuses a copy in
which a reset clears the selected snapshot row group alone. ``make
scale-zero`` proves that the base and the offset check-node functions map 0
to 0. The locked benches run unchanged at both levels with the cycle
figures of 1.3, and the mutant draws run again on the new RTL, with the
survivor proofs on the base and the patched RTL. The partition, its offset
change and the top are built again and run through their whole sign-off,
flat timing in both modes at both corners, the clock skew check, the IR sum
and the scan and antenna checks. The top's RTL, constraints and scripts do
not change; it is built again on the new partition views.

Distribution networks
---------------------

Three networks of the partition reach thousands of pins with one value each:
the scan enable, the registered reset and the tie-offs. Up to release 1.4
the placement repair built them like any other net, at the library's
fanout limit of 8, with buffer and inverter pairs and one tie cell for each
pin that it did not merge. Release 1.5 builds them from their placed loads,
as the clock tree and the grid are built, in ``flow/ldpc_dec/networks.tcl``.
The script runs at the start of placement repair, on the globally placed
partition with its spares and scan chains. It takes out the buffers that
timing-driven global placement put on each net, builds the network, and
marks every cell and net of it dont_touch.

Loads
~~~~~

The loads are those of the 1.4 global placement (clean build of fb6a0f2),
from which the networks are built, counted behind the buffers of its
timing-driven repair.

.. list-table::
   :header-rows: 1

   * - Region
     - ``scan_en``
     - ``rst``
     - Tie high
     - Tie low
   * - Each lane (8)
     - 551
     - 325 in all
     - 471
     - 0
   * - Unloader
     - 448
     - 44
     - 397
     - 6
   * - Loader
     - 245
     - 58
     - 220
     - 0
   * - Top level (SRAM capture and write)
     - 184
     - 4
     - 184
     - 0
   * - Layer control, write control, check control
     - 335
     - 8
     - 318
     - 0
   * - Shifters, stop check, controller, bank gate
     - 154
     - 13
     - 150
     - 0
   * - Spare flops
     - 27
     - 0
     - 0
     - 0
   * - Each SRAM (3)
     - 0
     - 0
     - 34
     - 220
   * - All
     - 5,801
     - 452
     - 5,139
     - 666

The ``scan_en`` loads are the SCE pins of 5,037 scan flops, 27 spare flops
and 737 clock gates. The ``rst`` loads are the reset gates, the isolation
gates and the clock-gate enables that take the registered reset, seven
synthesized inverters of it and the scan data pin of the register's
successor on its chain. Every
register of the partition resets synchronously, so each has its RESET_B
pin tied high. The tied SRAM pins are the BIST inputs, the bit masks, the
unused write data of port A and the delay selects, all on the macro's pin
edge.

Scan enable
~~~~~~~~~~~

``scan_en`` is held by case analysis in both timed modes (0 in func and
capture, 1 in shift), so no timing check reads it. That is deliberate: it is
a static test control, and the test protocol, not a clock, places its
change. The tester changes it only at the falling edge of the 25 MHz shift
clock, 20 ns from either rising edge (integration notes, section Test), and
it has to settle at every load within that time. The tree therefore needs
no balance, only the electrical limits. It is an
inverter tree of even depth from the port buffer: the loads are split in
halves across the longer side of their spread until a group holds at most 8,
each group is driven by an inverter at its middle, and the inverters are
grouped the same way a level up. The levels are 726 ``sg13g2_inv_1``, 91
``sg13g2_inv_2``, 12 ``sg13g2_inv_4`` and 2 ``sg13g2_inv_8``, 831 cells
against 1,004 in 1.4. An inverter of drive 1 is 5.44 um2 against 7.26 um2
for a buffer.

In the trial layout (below), with the case analysis taken off, the slowest
load sees scan enable 1.71 ns after the partition pin at the slow corner and
the fastest 0.29 ns after it at the fast corner. The worst slew is 0.648 ns,
at a leaf that drives 0.103 pF, against the library's limits of 8 loads and
a 2.51 ns slew. Both delays lie far inside the 20 ns that the protocol
gives.

Registered reset
~~~~~~~~~~~~~~~~

Reset release is timed in func mode at 137 MHz, from the reset register
``rst`` through its network into reset gates, isolation gates and
clock-gate enables. Copies of the reset register per lane, as
``snap_reset`` is for the closing gates, would each be a 63.5 um2 scan flop
and would still need a tree of their own beyond eight loads, so the reset
gets a planned tree instead. The repair's tree holds both polarities: 223
loads take ``rst`` and 228 take it inverted, because the repair folded an
inversion into some of the loads. The scan data pin of the register's chain
successor stays on the register's output, outside the tree, so that no
shift path crosses a net that hold repair cannot buffer. Each polarity gets its own inverter tree
from the register, of even depth for the first (32 inverters) and of odd
depth for the second (34), 66 cells against 90 in 1.4. ``snap_reset``,
nine loads on the decoder loop path of the offset change, stays with the
repair. In the trial layout the reset release has +1.57 ns of setup slack
at the slow corner with the constraints' OCV derates, and its hold at the
fast corner is not near its limit, since the path crosses the whole tree.

Tie-offs
~~~~~~~~

One tie cell serves up to 8 pins of one value, grouped by the same halving:
SRAM pins of either value along their own macro's pin edge within 40 um,
with the tie placed 2 um off the edge at the group's middle, and register
RESET_B pins within 150 um. The tie nets carry no signal, so only the
fanout limit and the routing they take bound them. The spares keep their
own ties. The partition then has 772 tie cells against 1,484 in 1.4: 88
low (1.4: 661) and 684 high (823).

Release 1.4 merged ties after placement repair and lost 659 of them in the
clock tree stage. The timing repair of that stage applies the router's own
rule for ties, which splits a tie that it finds to hold too many pins or
too much wire, and gives each SRAM pin a tie of its own. It leaves only
cells and nets under dont_touch as they are, and the 1.4 merge set none.
The repair still reports the SRAM ties as over its rule and leaves them.

Kept from the later steps
~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell and net of the three networks is dont_touch from the moment it
is wired. Placement repair, the timing repair after the clock tree, hold
repair and repair at global routing neither size, buffer nor remove them.
Detailed placement still legalizes their cells, and the timing repair after
the tree still swaps pins and rebuilds cones at their loads (18 load pins of
the reset tree change in the trial), so a network stands as built at its
drivers and is checked at its loads on the routed layout. The clock tree step reads
only clock nets. The offset change touches only spares and the nets of the
changed cones, and holds every other net as before. A change that needs a
constant cannot take it from these ties, which are full and dont_touch. The
cone mapping refuses a constant input today, and the offset change needs
none. A later change would take a constant 0 from a low tie of the same
spare cluster with room and a constant 1 from the cluster's high tie (a
spare gate taken into use frees a place on its tie). The mapping does not
do this yet.

Expected saving and risk
~~~~~~~~~~~~~~~~~~~~~~~~

A trial layout of the 1.4 RTL with the networks, built with the flow and
script as committed, gave these figures from the area breakdown and the
flow's report.

.. list-table::
   :header-rows: 1

   * - Network
     - 1.4, placed
     - Trial, placed
     - Saving
   * - ``scan_en``
     - 1,004 cells, 6,708 um2
     - 831 cells, 4,779 um2
     - 1,929 um2 (0.15 points)
   * - ``rst``
     - 90 cells, 677 um2
     - 66 cells, 379 um2
     - 298 um2 (0.02 points)
   * - Tie cells
     - 1,484 cells, 10,770 um2
     - 772 cells, 5,603 um2
     - 5,167 um2 (0.39 points)
   * - Partition
     - 22,767 cells, 779,116 um2 (58.68%)
     - 21,853 cells, 771,713 um2 (58.12%)
     - 7,403 um2 (0.56 points)

Routed, the trial has 791,329 um2 (59.60%) against 798,039 um2 (60.11%).
The risks, and what covers them:

- Timing. The reset release keeps +1.57 ns of setup at the slow corner
  with the constraints' OCV derates and about +0.4 ns of hold at the fast
  corner. The flow's report gives +0.753 ns of setup and +0.046 ns of hold
  for the whole partition (1.4: +0.835 and +0.080 ns), the hold at an SRAM
  data pin that the networks do not reach. ``scan_en`` is held constant in
  both modes. Sign-off times both modes at every corner, and flat timing
  times the partition in the top.
- Hold. The reset paths cross the tree and stay far from hold, and no scan
  data pin hangs on a network net.
- IR drop and density. 914 fewer cells sit spread over the core, and the new
  inverters are no larger than the buffers they replace. The ties gather
  at the SRAM pin edges, where the cell density of a 15 um band still falls
  (about 36% to 23% in the first trial). The IR sum is run again.
- Scan. Every SCE pin stays on ``scan_en`` with its polarity. The scan
  checks trace the chains and the floorplan check counts them.
- Spares. Their cells and ties are not touched. Their flops' SCE pins join
  the tree like any other.

The clock tree builder puts more leaves where rows have room, and the area
that the networks free went that way: the trial's tree had 1,351 leaf
buffers against 1,239 in 1.4 (1,505 clock buffers against 1,356), and the
partition's clock power rose from 5.95 to 6.12 mW at sign-off. The tree
therefore aims at a register clock slew of 0.1 ns in place of the
library's 0.084 ns (flow/ldpc_dec/config.mk), well inside the 150 ps that
sign-off allows at the typical corner. On the same placement that gives
1,175 leaves and 1,378 clock buffers, 5.98 mW of clock power and 30.118 mW
in all (1.4: 30.143 mW), and 790,295 um2 routed (59.52%), with +0.677 ns
of setup and +0.052 ns of hold at sign-off (1.4: +0.772 and +0.067 ns).
The lower slacks are on paths that the networks do not touch: an input port
into the first flop of a chain, and the SRAM write data. The release's clean
run (runs/make_signoff_clean_1_5.rst) repeats this layout, and gives 134.701
mW at the top (1.4: 134.607 mW), whose own trees came later when it was laid
out again on the new views (runs/distribution_networks.rst).

The partition stays over the plan's 56% after three attempts. The SRAMs,
scan flops and clock gates alone take 47.6% of the core (section Area
recovery, The limit).

Registers
~~~~~~~~~

The partition of release 1.4 holds 5,041 register bits in its synthesized
netlist and 5,037 scan flops after placement. The lanes hold 3,768 of them,
471 a lane. The figures come from the clean ``make signoff`` build of release
1.4 (commit fb6a0f2). Each register bit of the synthesized netlist is an
``sg13g2_dfrbpq`` cell named after its RTL register, and the placed DEF keeps
these names on the ``sg13g2_sdfrbpq`` cells of the scan swap. The bits were
counted by name prefix in both, with the 27 spare flops (``spare_*``) left
out. At the floorplan the layout removes four one-bit registers that have no
load (the first-write flags below), so the placed figure is four lower than
the synthesized one. The 5,036 scan flops of the area breakdown are those of
release 1.3, which had no ``snap_reset``.

.. list-table:: Register bits by unit
   :header-rows: 1

   * - Unit
     - Synthesized, 1.4
     - Placed, 1.4
     - Placed, 1.3
   * - Lanes (``cn_lane``, 8 x 471)
     - 3,768
     - 3,768
     - 3,768
   * - Unloader (``dec_unload``)
     - 397
     - 397
     - 397
   * - Loader (``dec_load``)
     - 220
     - 220
     - 220
   * - Top level (``ldpc_dec``)
     - 185
     - 184
     - 183
   * - Layer control (``layer_ctrl``)
     - 131
     - 131
     - 131
   * - Shifters (``shift_fwd``, ``shift_inv``)
     - 128
     - 128
     - 128
   * - Write control (``write_ctrl``)
     - 100
     - 97
     - 97
   * - Check control (``check_ctrl``)
     - 90
     - 90
     - 90
   * - Stop check (``stop_check``)
     - 16
     - 16
     - 16
   * - Controller (``dec_ctrl``)
     - 6
     - 6
     - 6
   * - Total
     - 5,041
     - 5,037
     - 5,036

The table below gives the bits of the synthesized netlist, so each unit adds
up to its first column above. For the lanes the bits are given for one lane
and, in parentheses, for all eight.

.. list-table:: Registers of the partition
   :header-rows: 1
   :widths: 12 22 9 27 30

   * - Unit
     - Register group (RTL name)
     - Bits
     - What it holds
     - Why it is a register
   * - Lanes
     - ``prefetch``
     - 60 (480)
     - Row states of the next layer, three row groups of 20 bits, gathered
       from ``u_check``
     - The 15 words of a layer arrive over 15 cycles from one 32-bit port,
       which is longer than the 9-cycle gap between layers, so they collect
       beside the set in use. It holds the next layer, so it copies no other
       register.
   * - Lanes
     - ``old_state``
     - 60 (480)
     - Row states of the layer being read, zero in the first iteration
     - Every lane reads one of its row groups in every read cycle, 480 bits a
       cycle against a 32-bit SRAM port. It equals ``prefetch`` only in the
       few cycles between its load and the next prefetched word.
   * - Lanes
     - ``old_message``
     - 6 (48)
     - R_old of the posterior that the forward rotator delivers
     - It is formed from ``old_state`` in the capture stage and used the
       next cycle. No other register holds it.
   * - Lanes
     - ``q_value``
     - 8 (64)
     - Q = P - R_old, saturated
     - Subtract stage of the loop. The running minimum reads it the next
       cycle and the Q buffer takes it then.
   * - Lanes
     - ``q_decision``
     - 1 (8)
     - Hard decision of P at the subtract stage
     - It feeds the parity and enters the Q buffer with Q. It cannot be taken
       from ``q_value``, whose sign can differ from that of P.
   * - Lanes
     - ``running``
     - 60 (480)
     - Running minima, index and signs of the three row groups
     - Read and written in the same cycle in every update cycle, as the
       one-cycle running minimum requires. A group starts again as soon as
       it closes, so it is not the snapshot.
   * - Lanes
     - ``parity``
     - 3 (24)
     - Parity of the hard decisions of each row group
     - Read and written in every update cycle. Nothing else records it
       before the group closes.
   * - Lanes
     - ``queue``
     - 189 (1,512)
     - Q buffer, 21 entries of Q and its decision
     - All lanes write one 72-bit entry and read another in every cycle. The
       specification gives the partition three SRAMs, all in use, and three
       64x32 two-port macros would take 157,900 um2 against the 96,000 um2 of
       these flops. Q cannot be formed again from P, because the posterior
       read port is busy.
   * - Lanes
     - ``snapshot``
     - 60 (480)
     - Scaled state of each row group of the last closed layer
     - Every lane reads it in every write cycle for R_new, and it is written
       back to ``u_check`` over 15 cycles. ``running`` already holds the next
       layer by then.
   * - Lanes
     - ``new_message``
     - 6 (48)
     - R_new of the word being written
     - Message stage of the loop. No other register holds it.
   * - Lanes
     - ``queue_out``
     - 9 (72)
     - Q buffer entry of the word being written
     - It is the entry read the cycle before, held beside ``new_message`` so
       that the 21-way select does not sit in front of the adder.
   * - Lanes
     - ``posterior_new``
     - 8 (64)
     - P_new = Q + R_new, saturated
     - Update stage of the loop, read by the inverse rotator the next cycle.
   * - Lanes
     - ``decision_flip``
     - 1 (8)
     - Whether P_new changed the hard decision
     - Update stage. It is read only through the OR of all lanes in front of
       the stop check.
   * - Top level
     - ``rst``
     - 1
     - Reset, registered at the pin
     - The specification registers the reset at the pin.
   * - Top level
     - ``snap_reset``
     - 1
     - Copy of ``rst``
     - A deliberate copy whose only loads are the lanes' closing gates, so
       the loop path into ``snapshot`` does not wait for the reset tree
       (section Area recovery). It equals ``rst`` in every cycle after the
       first.
   * - Top level
     - ``max_iter``
     - 4
     - ``cfg_max_iter`` at the pin
     - Every input other than the links' ready is registered at its pin. The
       stop check's ``limit`` holds the value of the codeword's start, which
       differs once the input changes.
   * - Top level
     - ``post_read_enable``, ``post_read_address``
     - 9
     - Read port of ``u_post0`` and ``u_post1``, from the layer reads or the
       unload reads
     - Registers at the SRAM pins. The enable always equals
       ``u_layer.address_valid`` or ``u_unload.read_valid`` (see Findings).
       The address is held nowhere else.
   * - Top level
     - ``post_capture``
     - 64
     - DOUT of the posterior SRAMs
     - Read capture stage of the loop. DOUT arrives late in the cycle, so no
       logic may sit in front of these registers.
   * - Top level
     - ``check_capture``
     - 32
     - DOUT of ``u_check``
     - DOUT arrives late and fans out to 480 prefetch bits in eight lanes,
       so it is captured beside the pins first.
   * - Top level
     - ``post_write_enable``, ``post_write_address``, ``post_write_data``
     - 73
     - Write port of ``u_post0`` and ``u_post1``, the decoder first and the
       loader otherwise
     - Write drive stage of the loop, registered beside the SRAM pins. No
       other register holds the chosen word.
   * - Top level
     - ``post_write_first``
     - 1
     - First write of a layer
     - Read only by the RTL assertion on the 10-cycle bound. It has no load
       in the netlist, and the layout removes it.
   * - Layer control
     - ``running``
     - 1
     - The read side is active
     - It equals ``u_ctrl.state == DECODE`` in every cycle (see Findings).
   * - Layer control
     - ``next_index``
     - 7
     - Schedule ROM index of the next block
     - State of the read side's walk through the schedule.
   * - Layer control
     - ``column``, ``shift``, ``layer_end``, ``iteration_end``
     - 12
     - ROM entry of the current block
     - Registered ROM output, a function of ``next_index`` while reading,
       kept so that the ROM stays off the read address path.
   * - Layer control
     - ``base``
     - 8
     - First SRAM word of the block, the slot offset plus 3 x ``column``
     - Registered sum in front of the read address. Bit 0 always equals
       ``column[0]`` and bits 2:1 follow from ``column`` (see Findings).
   * - Layer control
     - ``word``, ``position``
     - 5
     - Word within the block and block within the layer
     - State of the walk. ``position`` is also a function of ``next_index``.
   * - Layer control
     - ``layer``, ``first_pass``
     - 5
     - Layer number and the first-iteration flag
     - ``first_pass`` is held nowhere else. ``layer`` is a function of
       ``next_index``.
   * - Layer control
     - ``pending``
     - 24
     - Column scoreboard, one bit a column
     - Set by a column's read and cleared by its write. No other register
       holds it.
   * - Layer control
     - ``since_last_read``
     - 4
     - Cycles since the last read of a layer
     - It holds the next layer's first read for the 9-cycle gap.
   * - Layer control
     - ``queue_write_index``
     - 5
     - Q buffer write pointer of every lane
     - It counts update cycles modulo 21 and copies no other counter.
   * - Layer control
     - ``address_valid``, ``address_word``, ``address_shift``,
       ``address_position``, ``address_last_block``, ``address_layer_first``,
       ``address_first_pass``, ``address_layer``
     - 16
     - Tags of the read whose address the SRAM samples
     - Tags travel with each read, and a new read enters every cycle.
       ``address_layer`` and ``address_first_pass`` equal ``layer`` and
       ``first_pass`` whenever they are used (see Findings).
   * - Layer control
     - ``memory_*``, ``capture_*``, ``posterior_*``, ``update_*`` (valid,
       word, shift, position, last block)
     - 40
     - Tags of the read in the SRAM, capture, rotate and subtract stages, 10
       bits a stage
     - Each stage holds the tags of a different read. The ``capture_*`` and
       ``update_*`` tags drive every lane.
   * - Layer control
     - ``closed_valid``, ``closed_word``, ``closed_last_block``
     - 4
     - Tags at the running-minimum stage
     - They give ``snap_valid``, ``snap_group`` and ``layer_done``.
   * - Write control
     - ``active``, ``next_index``, ``column``, ``shift``, ``layer_end``,
       ``iteration_end``, ``base``, ``word``, ``position``
     - 33
     - Walk of the write side through the schedule
     - The write side works on the layer before the one being read, so it
       copies no register of layer control. ``base[0]`` always equals
       ``column[0]`` (see Findings).
   * - Write control
     - ``queue_base``, ``queue_index``
     - 10
     - Q buffer read position of the layer and of the word
     - ``queue_index`` always equals ``queue_base`` + 3 x ``position`` +
       ``word`` modulo 21 (see Findings).
   * - Write control
     - ``message_valid``, ``message_shift``, ``message_address``,
       ``message_block_done``, ``message_column``,
       ``message_iteration_done``
     - 19
     - Tags of the word in the message stage
     - Tags travel with each word, and a new word enters every cycle.
   * - Write control
     - ``posterior_valid``, ``inverse_shift``, ``posterior_address``,
       ``posterior_block_done``, ``posterior_column``,
       ``posterior_iteration_done``
     - 19
     - Tags of the word in the update stage
     - As above, one word later.
   * - Write control
     - ``post_write``, ``post_write_address``, ``shifted_block_done``,
       ``shifted_column``, ``shifted_iteration_done``
     - 16
     - Write request and address, column completion and iteration end
     - As above. ``iteration_done`` times the stop decision.
   * - Write control
     - ``message_first``, ``posterior_first``, ``post_write_first``
     - 3
     - First write of a layer
     - They feed only the top level's ``post_write_first``, so they have no
       load in the netlist, and the layout removes them.
   * - Check control
     - ``fetching``, ``fetch_word``, ``fetch_base``
     - 13
     - Prefetch of a layer's 15 row-state words
     - Sequencer state, held nowhere else.
   * - Check control
     - ``read_enable``, ``read_address``
     - 9
     - Read port of ``u_check``
     - Registers at the SRAM pins.
   * - Check control
     - ``read_word``, ``fetch_valid_memory``, ``fetch_word_memory``,
       ``fetch_valid_capture``, ``fetch_word_capture``
     - 14
     - Tags of each prefetch read through the SRAM and the capture
     - Each stage holds a different word. They select the lanes' prefetch
       loads.
   * - Check control
     - ``storing``, ``store_word``, ``store_base``
     - 13
     - Write-back of a closed layer
     - Sequencer state. ``store_base`` follows the closed layer, which
       differs from the one being fetched.
   * - Check control
     - ``write_enable``, ``write_address``, ``write_data``
     - 41
     - Write port of ``u_check``
     - Registers at the SRAM pins. ``write_data`` is the 32-bit slice of the
       lanes' snapshots chosen the cycle before.
   * - Controller
     - ``state``, ``full``, ``load_slot``, ``decode_slot``
     - 6
     - Codeword state and the two slots
     - ``decode_slot`` always equals ``load_slot`` xor ``full[0]`` xor
       ``full[1]`` (see Findings).
   * - Stop check
     - ``limit``
     - 4
     - Iteration limit latched at the start
     - ``max_iter`` may change during a decode.
   * - Stop check
     - ``count``, ``failed``, ``changed``, ``stop``, ``converged``
     - 8
     - Iteration count, flags of the iteration and the stop decision
     - The flags clear at each iteration's end and ``converged`` keeps the
       last one.
   * - Stop check
     - ``iterations``
     - 4
     - Iteration count of the stopped codeword
     - It equals ``count`` whenever the unloader samples it (see Findings).
   * - Loader
     - ``valid_pin``, ``data_pin``, ``last_pin``
     - 50
     - LLR link inputs at the pins
     - Every input other than the links' ready is registered at its pin.
   * - Loader
     - ``ready_pin``
     - 1
     - ``llr_ready`` of the cycle before
     - It tells whether the beat in the pin registers was accepted.
   * - Loader
     - ``entries``
     - 147
     - Three beats of 48 LLR bits and the last flag
     - Beats wait here while the decoder holds the posterior write port, and
       one more beat may arrive after ``llr_ready`` falls.
   * - Loader
     - ``count``, ``head``, ``tail``
     - 6
     - Fill and pointers of the beat buffer
     - ``tail`` always equals ``head`` + ``count`` modulo 3, so ``count``
       adds only the difference between empty and full.
   * - Loader
     - ``taken``
     - 7
     - Beats of the codeword seen at the pins
     - It equals ``beat`` + ``count`` outside a codeword's closing and 0
       during it, under the link rule that ``llr_last`` marks the 72nd beat
       (see Findings).
   * - Loader
     - ``closing``, ``llr_ready``
     - 2
     - Last beat not yet written, and the output ready
     - ``llr_ready`` is an output register.
   * - Loader
     - ``beat``
     - 7
     - SRAM word of the next beat written
     - Write address counter, held nowhere else.
   * - Unloader
     - ``reading``, ``word``, ``base``
     - 15
     - Reads of the 36 information words
     - Sequencer state. ``base`` is only ever 0 or 72 (see Findings).
   * - Unloader
     - ``read_valid``, ``read_last``, ``memory_valid``, ``memory_last``,
       ``capture_valid``, ``capture_last``
     - 6
     - Tags of the unload reads
     - Each ``*_last`` equals its own valid and not the valid of the stage
       before (see Findings).
   * - Unloader
     - ``result``
     - 288
     - The decided bits, filled a byte a cycle and sent 32 bits a beat
     - The slot and the posterior read port go back to the decoder while the
       collector drains, so the bits cannot stay in the SRAM.
   * - Unloader
     - ``result_converged``, ``result_iterations``
     - 5
     - Status of the codeword being sent
     - The stop check's figures change with the next decode before the last
       beat may leave.
   * - Unloader
     - ``draining``, ``beat``
     - 5
     - Drain state and beat count
     - Held nowhere else.
   * - Unloader
     - ``res_valid``, ``res_data``, ``res_last``, ``res_status``
     - 39
     - Result link outputs
     - Output registers.
   * - Unloader
     - ``skid_valid``, ``skid_data``, ``skid_last``, ``skid_status``
     - 39
     - A beat taken while the output was stalled
     - ``res_ready`` enables only the output loads. Without the skid entry
       the buffer would keep its last beat until the collector takes it and
       become free later, which moves the next unload and ``llr_ready``.
   * - Shifters
     - ``u_shift_fwd.lanes``
     - 64
     - Word in lane order
     - Forward rotate stage of the loop.
   * - Shifters
     - ``u_shift_inv.word``
     - 64
     - Eight posteriors in memory order
     - Inverse rotate stage of the loop.

Findings
^^^^^^^^

Most registers hold state that exists nowhere else or a stage of the decoder
loop, whose depth the requirements' 10-cycle bound fixes. Forty bits are
constant or always follow from other registers, as the table below gives.
Each relation holds in every cycle from the first reset on in functional
mode. Each held under k-induction in a scratch proof of the whole
partition's RTL with the SRAM read data left free, which is not kept in the
repository, and ``taken`` also needs the link rule. Without
the keep policy, synthesis itself drops or joins the constant and equal bits
of ``u_unload.base``, ``u_write.base[0]`` and ``snap_reset``.

.. list-table:: Register bits that follow from other state
   :header-rows: 1

   * - Register
     - Bits
     - Relation
   * - ``u_unload.base`` bits 0, 1, 2, 4, 5 and 7
     - 6
     - always 0
   * - ``u_unload.base[6]``
     - 1
     - equals ``base[3]``
   * - ``u_layer.base[0]``, ``u_write.base[0]``
     - 2
     - equal ``column[0]``
   * - ``u_layer.base[2:1]``, ``u_write.base[2:1]``
     - 4
     - bits 2:1 of 3 x ``column``
   * - ``post_read_enable``
     - 1
     - ``u_layer.address_valid`` or ``u_unload.read_valid``
   * - ``u_unload.read_last``, ``memory_last``, ``capture_last``
     - 3
     - own valid and not the valid of the stage before
   * - ``u_layer.running``
     - 1
     - ``u_ctrl.state == DECODE``
   * - ``u_ctrl.decode_slot``
     - 1
     - ``load_slot`` xor ``full[0]`` xor ``full[1]``
   * - ``u_stop.iterations``
     - 4
     - equals ``count`` whenever the unloader samples it
   * - ``u_layer.address_layer``, ``address_first_pass``
     - 5
     - equal ``layer`` and ``first_pass`` whenever they are used
   * - ``u_write.queue_index``
     - 5
     - ``queue_base`` + 3 x ``position`` + ``word`` modulo 21
   * - ``u_load.taken``
     - 7
     - 0 while ``closing``, else ``beat`` + ``count``

The forty bits are about 2,540 um2 of scan flops, 7% of the 35,600 um2 that
56% would still take. Removing one means changing the RTL so that the
register goes away as function, and then proving the partition equal to
release 1.4 at every port in every cycle from reset with ``scan_en`` low. That
is a sequential proof, because the register correspondence breaks. A scan
flop may not be dropped from the netlist alone. ``taken`` may go only under
the link rule, which the interface states, and a codeword cut short breaks
the relation. The other relations replace a register by gates, which then sit
on the read address path (``base``, ``queue_index``), on the SRAM enable
(``post_read_enable``) or on ``llr_ready`` (``taken``), and each needs its
timing checked again.

The four first-write flags serve only the RTL assertion on the 10-cycle
bound, and the layout already removes them. ``snap_reset`` is a copy by
design and stays. A few stages look as if they could be retimed with no
change at any port, though none was proved, and each would put logic back
where the plan keeps a register. These stages are ``old_message`` (48 bits, formed a cycle later from ``old_state``),
``queue_out`` (72 bits for a 5-bit delayed read index), ``decision_flip`` (8
bits for one after the OR), ``check_capture`` and the ``u_check`` write port.
Removing them would need the same sequential proof, with the SRAMs modelled.
None of this reaches the 56% outline. A register saving of that size would
have to come from the row-state sets, the Q buffer or the result buffer,
which all hold function.

Release 1.5 removes none of the forty bits, and the removal stays open. The
project's proof of unchanged function pairs registers by correspondence,
and a removed register has no partner. The remaining proof by k-induction
leaves the unpaired register free, so it can end only where the relation
is itself given to the proof as an invariant, which the project's proof
does not take today. This was reasoned from the proof's method and not run.
The whole saving, at most 2,540 um2 (0.19 points), would not bring the
partition to 56%, and most of the bits would put gates back on paths that
the plan registers on purpose.

Checks
~~~~~~

``make networks-check`` reads the routed partition and fails unless the
three networks stand as built: every driver on them is a network cell under
dont_touch, no driver holds more than 8 loads, no repair cell stands in
them, and every scan flop, clock gate and tied pin is reached. It also
reports the scan enable's delay and worst slew and the reset release's
setup and hold slack at the slow and fast corners. Its case runs it on a
layout whose ``scan_en`` tree was built by the repair and must be refused.


150 MHz grade
-------------

The grade is a second sign-off of the same block at a core clock of 150 MHz
(6.666 ns), with its own layouts of both levels, named ``ldpc_dec_150`` and
``bukoba_rx_150``. It is built from the offset min-sum RTL, the RTL of the
137 MHz product with the offset change of section Offset min-sum change
applied, which a new layout takes into the netlist as a new tape-out would.
The grade therefore has no metal-only change of its own, and it keeps the
spare plan (section Spare cells) for later ones.

The partition's outline, pins and pin order, the SRAM places, the top's
outline, the partitions' places and channels, clk_fe, clk_apb, the shift
clock, the top's port budgets and the one-period bound on the crossings are
those of the 137 MHz product. Its RTL, constraints, flow and figures stay as
they are, and ``make signoff`` still builds and signs it off.

Slack at 6.666 ns
~~~~~~~~~~~~~~~~~

The starting point is the routed 137 MHz layout of release 1.5 (clean build of
948125b): the ECO'd partition, which carries the offset logic, and the top
with the ECO'd partition's netlist in all four places, timed flat. Each group
below was measured at 7.299 ns with the sign-off extraction, one corner a
session, and its worst path is then shifted to 6.666 ns by arithmetic. A path
captured one core period after its launch loses 0.633 ns of period and gains
0.019 ns of uncertainty, 0.614 ns in all. A crossing or reset bound of one
core period loses 0.633 ns, and paths on clk_fe and clk_apb alone keep their
slack. Hold does not depend on the period and is given as measured, at the
fast corner.

.. list-table:: Partition, ECO'd 1.5 layout
   :header-rows: 1

   * - Group
     - Worst setup path
     - Setup at 7.299 ns
     - At 6.666 ns
     - Hold func / shift
   * - Register to register
     - ``u_write.shift[2]`` to ``g_lane[4].u_lane.new_message[4]``
     - +1.106
     - +0.492
     - +0.152 / +0.152
   * - SRAM read
     - ``u_check.u_mem`` A_DOUT[6] to ``check_capture[6]``
     - +1.795
     - +1.181
     - +1.410 / +1.410
   * - SRAM write and address
     - ``post_write_enable`` to ``u_post0.u_mem`` B_MEN
     - +4.154
     - +3.540
     - +0.053 / untimed
   * - Clock gate enable
     - ``res_ready`` to ``u_unload`` clock gate
     - +1.121
     - +0.824 (with the new budget)
     - +0.260 / +0.260
   * - Write-back loop (240 snapshot bits)
     - ``u_layer.closed_word[1]`` to ``g_lane[1].u_lane.snapshot[26]``
     - +1.484
     - +0.870
     - +0.365 / +0.365
   * - Functional ports
     - ``res_ready``, ``llr_ready`` and ``res_data``
     - +1.121
     - +0.824 and more (with the new budget)
     - +0.080 / +0.080
   * - Scan input into a chain
     - ``scan_in[2]`` to ``check_capture[10]`` SCD
     - +0.679
     - +0.065
     - +0.089 / +0.089
   * - Chain end to scan output
     - ``check_capture[11]`` to ``scan_out[2]``
     - +0.844
     - +0.230
     - +0.087 / +0.087
   * - Reset release
     - ``rst`` to ``g_lane[5].u_lane.queue_out[6]``
     - +1.354
     - +0.740
     - +0.111 / +0.111

.. list-table:: Top, flat with the ECO'd partition
   :header-rows: 1

   * - Group
     - Worst setup path
     - Setup at 7.299 ns
     - At 6.666 ns
     - Hold func / shift
   * - clk_core register to register in the top
     - ``u_collect.turn[0]`` to ``u_collect.mac_data[18]``
     - +1.210
     - +0.596
     - +0.068 / +0.068
   * - Deinterleaver SRAM read
     - ``u_deint.u_bank0.u_mem`` A_DOUT[29] to ``u_deint.capture[0][23]``
     - +1.917
     - +1.303
     - +1.485 / +1.485
   * - clk_fe register to register
     - ``u_fe_rx.phase[8]`` to ``u_fe_rx.yr[1][13]``
     - +0.249
     - +0.249 (clk_fe unchanged)
     - +0.098 / +0.098
   * - Partition internal, flat
     - ``u_dec0`` ``u_write.shift[2]`` to ``new_message[4]``
     - +1.113
     - +0.499
     - +0.053 / +0.078
   * - Top into the partitions
     - ``u_deal.llr_data[29]`` to ``u_dec3`` ``u_load.data_pin[29]``
     - +3.291
     - +2.677
     - +0.327 / +0.327
   * - Partitions into the top
     - ``u_dec0`` ``u_load.llr_ready`` to ``u_deal`` clock gate
     - +4.068
     - +3.454
     - +0.125 / +0.125
   * - Crossing clk_fe to clk_core
     - ``u_llr_fifo.entries[12][1]`` to ``u_llr_fifo.rd_data[1]``
     - +5.239
     - +4.606
     - false path
   * - Other crossings
     - clk_apb to clk_fe, ``u_cfg_sync.u_fe_send.held[2]``
     - +5.873 and more
     - +5.240 and more
     - false path
   * - MAC stream
     - ``mac_ready`` to ``u_collect.out_status[8]``
     - +1.820
     - +1.206
     - +0.107 / +0.107
   * - Scan input into a clk_fe chain
     - ``scan_in[66]`` to ``u_llr_fifo.entries[12][9]`` SCD
     - +0.255
     - -0.378
     - untimed / +0.052
   * - Scan input into a clk_apb chain
     - ``scan_in[70]`` to ``u_cfg_sync.u_fe_send.held[47]`` SCD
     - +0.300
     - -0.333
     - untimed / +0.054
   * - Scan input into a clk_fe chain, shift hold
     - ``scan_in[64]`` to ``u_fe_rx.chip_imag[3][8]`` SCD
     - 
     - 
     - untimed / +0.016

The partition's worst path at 6.666 ns is the scan input into the first flop
of a chain, at +0.065 ns with the scan ports' 137 MHz split. Its port buffer
is a ``sg13g2_buf_1`` that drives 111 fF of wire with a 0.7 ns slew, so the
capture flop's setup is 0.51 ns, and the repair had no reason to size it at
137 MHz. The grade gives the partition more of the scan budget (section Port
budgets below), which puts the path at about +0.77 ns. The next paths have
about 0.5 ns. An SRAM read leaves 0.58 ns for wire and skew at 6.666 ns
(1.20 ns at 7.299 ns): the measured clock-to-output with derate is 5.56 ns
and the capture setup 0.32 ns. With the datasheet's worst clock-to-output
(5.85 ns with derate) it would leave 0.30 ns. The capture registers sit
behind the decoder's clock gate ``u_dec_gate`` and the SRAM clocks do not,
so the SRAM clocks arrive 0.6 ns ahead of their capture registers, and the
read gains that by the tree's structure. The loop with the offset logic in
place keeps +0.870 ns by the sign-off extraction (+1.07 ns by the flow's own
extraction, which reads about 0.2 ns more optimistic on this path).

At the top, only the two scan input paths fail, and both are the first review
finding below. The worst path that functional operation can exercise is on
clk_fe, which the grade does not change, and the worst clk_core path has
about 0.5 ns.

Means
~~~~~

No group needs more than the flow's own repair at the grade's period. Both
levels are synthesized and laid out with the scripts of the 137 MHz product
and the grade's constraints, which give the period, the uncertainty, the
port budgets and the crossing bounds. The repair at every stage then sizes
and buffers against 6.666 ns. The port buffer of the scan inputs is the only
path under 0.1 ns by arithmetic, and sizing it is the repair's routine work.
Useful skew on the SRAM clocks, register placement at the SRAM pins and a
change of the floorplan inside the outline are not needed by these figures,
and no RTL change is planned. An RTL change would need a report's path as its
reason and a proof that it equals the offset RTL at every port in every
cycle.

Synthesis at 6.666 ns estimates the partition at 18,953 cells with 0.33 ns
to spare (0.58 ns at 7.299 ns). The layout is judged after placement and
after the clock tree, before any detailed route, and a run that does not
converge is stopped and its paths read. The flow's estimates read up to
0.2 ns more optimistic than the sign-off extraction on these paths (0.732
against 0.677 ns on the scan input of 1.5, 1.684 against 1.484 ns on the
loop), while the repair keeps no setup margin. A level goes on to detailed
routing only with at least +0.2 ns of setup in the flow's report after the
tree and no global routing overflow; otherwise the repair is given a setup
margin, as a named difference of the grade's settings.

Port budgets
~~~~~~~~~~~~

Every functional port of the partition takes half of the 6.666 ns period,
3.333 ns, on each side of the boundary, counted from the mean clock arrival
at each level's registers as before. Of the scan ports' functional budget
the top took 5.0 ns at 137 MHz, but its side (the die-edge wire and a
buffer) used at most 3.66 ns there, while the partition's side left only
+0.065 ns at 6.666 ns. The grade gives the top 4.3 ns and the partition
2.366 ns. Shift mode keeps 20 ns on each side. The grade's budget file holds these figures, and the top's repair
keeps its side of each partition output to the partition's budget less 0.4
ns, read from that file. Its bound on the partition inputs ends at the
model's setup check and leaves the top more than its side, so flat timing
alone holds the inputs to their budget. Flat timing of both levels in both
modes at both corners shows that the sides add up.

Power and area
~~~~~~~~~~~~~~

Power scales with the part that runs on clk_core. In the ECO'd partition of
release 1.5 that is all but 0.007 mW of leakage, so the 29.828 mW at 137 MHz
become 32.66 mW at 150 MHz, 1.24 mW under the grade's 33.9 mW. The top
counts each partition with the partition's own run (4 x 32.66 = 130.64 mW).
Of the top's own 14.23 mW, the front end (4.12 mW) and the APB registers
(0.35 mW) run on clk_fe and clk_apb, and the other 9.76 mW are scaled as a
whole, though the crossings and the LLR FIFO are partly on the other clocks.
That gives at most 145.8 mW against the goal of 151.0 mW. The repair at the
shorter period and the top's clock trunk (section Review findings of release
1.5) add cells and take some of this margin.

The 1.5 partition is 58.12% placed and 59.52% routed, and the metal-only
change left both figures. The grade is expected a few tenths of a point
higher, from sizing at the scan inputs and on the paths near 0.5 ns. Its
own open list bounds its utilization at its figure rounded up by at most
0.3 points.

Review findings of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's worst functional setup path at 137 MHz (+0.213 ns in the top's
report) is ``scan_in[66]`` into the scan input of ``u_llr_fifo.entries[12][9]``,
a clk_fe flop. With ``scan_en`` held low the path cannot occur, but the
functional constraints count every ``scan_in`` from clk_core's mean
arrival, so the timer takes it as a clk_core to clk_fe crossing under the
one-period bound, with the launch at clk_core's late insertion delay. At
6.666 ns it fails by 0.378 ns, and ``scan_in[70]`` into a clk_apb chain by
0.333 ns. The grade's functional constraints count each scan input and output
against the clock of its chain, as shift mode does (chains 64 to 66 on
clk_fe, 70 and 71 on clk_apb, the rest on clk_core), with the same 2.9 ns.
The reports then give the top's worst path that functional operation can
exercise, ``u_fe_rx.phase[8]`` to ``u_fe_rx.yr[1][13]`` on clk_fe at +0.249
ns in 1.5. The 137 MHz constraints keep the old form in this release.

In 1.5 the top's clk_core reached its registers at 3.48 ns at the slow corner
against 3.00 ns in 1.4, with the top's scripts unchanged. The partition's
timing model is not the cause: its ``max_clock_tree_path`` rise arc, the only
arc that the tree builder balances against, rose from 1.885 to 1.941 ns, and
the partition's registers sit 1.93 ns behind its pin in the top against 1.91
ns. The cause is where the builder put the four partition clock pins. In 1.4
the root drove a leaf buffer at each pin, and the pins were reached at 1.08
to 1.17 ns. In 1.5 the pins became leaves six levels down the H-tree of the
top's own registers and were reached at 1.50 to 1.52 ns, and the top's
registers, balanced to the pin arrival plus the model's insertion delay,
followed them. Of the 0.48 ns, 0.39 ns is the later pins, 0.02 ns the
partition's own insertion and 0.07 ns the balance. The choice is not smooth
in its inputs: with the 1.5 placement and model, a 1 ps change of the model's
arcs moved the top's registers by 0.34 ns, and the flow set no latency target
that would hold it. This was found by rebuilding 1.4 (4bdde87) and running
the tree step on each placement with each model.

The grade's top therefore plans the clk_core trunk to the partitions before
the tree step (flow/bukoba_rx/clock_trunk.tcl): from the clk_core port a
``sg13g2_buf_8`` every 500 um to a hub between the two columns of partition
pins, a hub for each column and a leaf buffer at each pin. Its cells are
dont_touch, and the tree builder keeps its nets and builds the rest. The
insertion delay target of the top's registers is then the trunk's arrival at
the pins plus the partition's insertion delay, which the builder takes from
the grade's own partition model. The skew target is the clock skew check's
bound, which judges the result rather than steering the builder: the mean
arrival at each partition's registers within 0.15 ns (the hold uncertainty
and the repair's hold margin) of that at the top's.
On the 1.5 top and views, a trial with this trunk reached the pins at 1.23 to
1.24 ns and the top's registers at 3.11 ns (slow) and 1.23 ns (fast), with
the partitions 0.02 to 0.04 ns after them, in place of 3.48 and 1.36 ns. It
took 371 clock buffers against 324. A check of the routed top fails unless
each partition pin is fed by the trunk alone, and the clock skew check
reports the insertion delay of every group of sinks at both levels. A global skew target is not set,
because it moves no latency and would pull the top's SRAM clocks, which
arrive 0.7 ns ahead of their capture registers, level with the registers.
The 137 MHz top keeps the tree of release 1.5.

The top's shift hold at the fast corner was +0.016 ns in 1.5 (+0.023 ns in
1.4), on ``scan_in[64]`` into ``u_fe_rx.chip_imag[3][8]``. The path has one
port buffer and 0.052 ns of delay from the input's zero minimum delay at
clk_fe's early arrival, and the capture clock comes late behind the clock
gate ``u_fe_rx.u_gate``. The flow's hold repair reads only the functional
constraints, and there the input counted from clk_core, so the path was a
clk_core to clk_fe crossing, whose hold is not checked. The repair never saw
it. With the scan inputs counted against their chain's clock, the
functional constraints give these paths the same hold check as shift mode,
and the repair keeps its 0.1 ns margin on them. Shift mode alone still
times the resets as inputs of their own domain (1.5: ``rst_apb_n`` +0.118
ns, ``rst_core_n`` +0.219 ns, ``rst_fe_n`` +0.437 ns), which the repair does
not see; the grade's record gives their figures. The
grade's figure is recorded beside those of 1.4 and 1.5, and a path under
+0.020 ns is named with its cause.

Review cases
~~~~~~~~~~~~

These cases were worked through this plan before the grade's layout.

- A posterior SRAM read at the slow corner. ``u_post0.u_mem`` A_DOUT into its
  capture register has +1.826 ns at 7.299 ns and about +1.21 ns at 6.666 ns:
  5.56 ns of clock to output with the derate, 0.32 ns of setup, no wire to
  speak of, and the SRAM's clock 0.6 ns ahead of the capture register's. The
  grade's sign-off times it at every corner.
- The write-back loop with the offset logic in place keeps about +0.87 ns by
  the sign-off extraction. ``make signoff-150`` reports the loop's slack on
  the routed partition, and the sign-off times it.
- A partition output into the top across the channel. ``llr_ready`` of
  ``u_dec0`` into the dealer's clock gate has +3.45 ns at 6.666 ns flat, and
  ``res_data`` into the collector +4.45 ns. The top's repair keeps its side
  of each partition output within 2.933 ns of the mean arrival (the 3.333 ns
  budget less 0.4 ns), and flat timing checks the whole path in both modes
  at both corners.
- The LLR FIFO across clk_fe to clk_core. The worst path under the bound, a
  FIFO word into ``rd_data``, has +5.24 ns at 7.299 ns and +4.61 ns under the
  6.666 ns bound, and the Gray pointers into their synchronizers' first stage
  have more. The bound ignores clock latency, so the later trees of the top
  do not move it. The sign-off's crossings check and flat timing cover it.
- Hold at the fast corner after upsizing. The flow repairs hold at both
  corners with a 0.1 ns margin after the tree and after global routing, on
  the functional constraints. These time the scan stitches too, since the
  scan data pin's check stays with ``scan_en`` held, and now also the top's
  scan inputs against their chain's clock. Shift mode adds only the resets
  as inputs of their domain, and the crossing receivers' data inputs, whose
  hold is not checked in that mode. The sign-off times hold in both modes at
  every corner, and flat timing across both levels at the fast corner.

Checks
~~~~~~

``make signoff-150`` builds both levels of the grade in build/grade_150 from
a clean checkout to GDS and runs the whole sign-off of each
(configurations ``ldpc_dec_150`` and ``bukoba_rx_150``, which include the
grade's locked limits). It also runs the partition's networks check, the
floorplan checks placed and routed against the grade's own open lists, the
scan shift and four-state checks, flat timing of both levels in both modes
at both corners, the clock skew check, the clock trunk check and its case,
the IR sum and the strict antenna deck on the top's GDS, and it reports the
loop's slack on the routed partition. ``make lef-compare-150`` compares the
grade's partition abstract with the 137 MHz one, and CI runs the grade's
benches on the offset RTL at 6.666 ns (``make bench-150``). The placed netlist is proved equal to the offset RTL, and the
sign-off proves the routed netlists. ``make handoff-150`` and ``make
power-estimate-150`` write the grade's hand-off views and supply estimate.
The partition's mutant draw is that of the ECO'd partition on the same RTL,
and its survivor proofs on the offset RTL (``make mutant-proofs-eco``) stand
for the grade too.


Release 1.7
-----------

Release 1.7 lays out the 137 MHz top again on the unchanged partitions of
release 1.5, base and ECO'd, and gives it the two changes that the 150 MHz
grade made to its top (section 150 MHz grade, Review findings of release
1.5). The partitions' RTL, constraints, scripts, layouts and views, the
metal-only ECO with its patch and frozen table, the port budgets with the
137 MHz scan split (5.0 ns top, 2.299 ns partition), the locked limits and
the grade's files stay as they are. The ECO'd top is, as before, the new top
database with the ECO'd partition's view merged.

Constraints
~~~~~~~~~~~

constraints/bukoba_rx.func.sdc counts each scan input and output against
the clock of its chain, as shift mode and the grade do: chains 0 to 63 (the
partitions') and 67 to 69 on clk_core, 64 to 66 on clk_fe, 70 and 71 on
clk_apb, with the same 2.9 ns on each side and ``scan_en`` and
``test_mode`` still counted against clk_core. No port budget changes.

The top's worst functional setup path is then one that functional operation
can exercise. In 1.5 that was ``u_fe_rx.phase[8]`` to ``u_fe_rx.yr[1][13]``
on clk_fe at +0.249 ns, behind the false ``scan_in[66]`` crossing at
+0.213 ns; the new layout is repaired against the new constraints and
gives its own figure, which the record names. Flat timing reads the same
constraints and should name the same path or a clk_core path of about
+1.1 ns, the worst that it finds on the 1.5 layouts with these constraints.

With every scan output counted against its chain's clock, no scan port
crosses between clocks in functional mode. The crossings entry of the clk_fe
and clk_apb chains' outputs (signoff/bukoba_rx.scan_out.toml) would then
match nothing, which fails the crossings check, so the file goes and
``bukoba_rx`` and ``bukoba_rx_eco`` include only the limits and the common
file, as the grade's top does. No scan input had an entry: the inputs into
the clk_fe and clk_apb chains were timed under the one-period crossing bound.

Clock trunk
~~~~~~~~~~~

The top plans its clk_core trunk to the four partition clock pins before
the tree step (flow/bukoba_rx/clock_trunk.tcl), which becomes the default of
both products. The trunk is that of the grade, unchanged: a ``sg13g2_buf_8``
every 500 um from the clk_core port to a hub between the two columns of
partition pins, a hub for each column and a leaf at each pin, dont_touch,
with the tree builder building the rest of the tree and balancing the top's
registers against the pins' arrival plus the partition model's insertion
delay.

Expected figures, from the trial of this trunk on the 1.5 top and views (run
for the grade's review) and from the grade itself:

- Insertion delay. The top's clk_core registers at 3.11 ns (slow) and 1.23
  ns (fast), the trial's figures, against 3.00 and 1.11 ns in 1.4 and 3.48
  and 1.36 ns in 1.5. The grade, with its own partition model and
  extraction, came to 3.09 and 1.22 ns. In the top the 1.5 partition's
  registers sit 1.93 ns (slow) and 0.76 ns (fast) behind its pin (2.02 and
  0.79 ns in a session of the partition alone), so the trunk should reach
  the pins at about 1.2 ns and 0.47 ns. A result more than
  0.1 ns from the trial's figures is read before the route.
- Skew. The bound is that of the clock skew check: the mean arrival at each
  partition's registers within 0.15 ns of that at the top's registers at
  both corners. The trial gave 0.02 to 0.04 ns, the grade -0.044 to
  -0.037 ns (slow) and 0.000 to +0.002 ns (fast).
- Clock buffers and clock power. The trial's tree step built 371 clock
  buffers against 324 in 1.5, and the grade 293 clk_core buffers and the
  ten trunk cells. The sign-off's clock power of the 1.5 ECO'd top is
  3.636 mW; the grade's 3.859 mW at 150 MHz is 3.52 mW at 137 MHz. The new
  top is expected between 3.5 and 3.8 mW, and its total within 0.5 mW of
  1.5's 133.540 mW, under the goal of 138.0 mW.
- Hold buffers. The 1.5 top has 292 in its routed layout and the grade's
  top 371. The scan inputs into the clk_fe and clk_apb chains now get a
  hold check in the functional constraints, so the repair sees them and a
  few more buffers are expected, about 300 to 380.
- Shift hold. The repair keeps its 0.1 ns margin on the scan inputs in the
  functional constraints, so the top's shift hold at the fast corner should
  be near the grade's +0.079 ns, against +0.016 ns in 1.5. Any path under
  +0.020 ns is named with its cause.

The tree builder keeps its own cells within the cells' fanout limit of 8
but not the clock port. On the first layout of the top with the trunk the
clk_apb port drove nine cells, which the sign-off's fanout limit refuses, so
the step after the tree puts the surplus of any clock port behind one buffer
at the loads that lie closest together (flow/bukoba_rx/post_cts.tcl). The
1.5 top drives at most three cells from a clock port and the grade's top at
most seven, so the step leaves both as they were.

``make clock-trunk-check`` and its case run in ``make checks``, so ``make
signoff`` runs them on the 137 MHz top (once for the base and once in the
ECO'd run, which reads the same database) and ``make signoff-150`` on the
grade's top.

Scan enable window
~~~~~~~~~~~~~~~~~~

The constraints hold ``scan_en`` and ``test_mode`` constant in both timed
modes, and the interface leaves the top's share of the enable's arrival
unmeasured. A project check, ``make scan-enable-window``, times the enable
on the flat design of both levels, from sign-off's netlists and extraction,
at the slow and the fast corner, for both products. It reports the latest
and earliest arrival from the ``scan_en`` port at every scan flop's enable
pin and every clock gate's test enable, for the top's own loads and for each
partition, and does the same for ``test_mode`` at its loads. It judges the
arrivals against the tester's window of the interface's Test section: the
enable changes at the falling edge of the 25 MHz shift clock, 20 ns from
either rising edge, so the latest arrival with the capture flop's setup and
the clock's insertion delay must come before the next rising edge, and the
earliest after the hold time past the last one. It fails if a load is not
reached, if a report cannot be read or if an arrival leaves the window, and
its case gives it a window too short for the measured arrival. In 1.5 the
partition's own network took 1.88 ns to its slowest load at the slow corner,
so the whole block is expected at a few nanoseconds, well inside the
window, and the enable's change then needs no timed mode of its own.

Reset tree leaf
~~~~~~~~~~~~~~~

The grade's partition showed a reset tree leaf, an ``sg13g2_inv_1``
driving 0.20 pF, because the partition's network hook sizes leaves by their
level in the tree and not by their load. Release 1.7 reports whether the
1.5 partition has the same leaf, with its load and slew at the slow corner,
and lists it for the partition's next layout; the hook is not changed,
since a change would lay out both products' partitions anew.

Review cases
~~~~~~~~~~~~

These cases were worked through this section before the layout, on the 1.5
and 150 MHz layouts timed flat and with the partition's timing model (design
review, rows 87 to 90):

- ``scan_in[64]`` into the top's clk_fe chain. On the 1.5 layout with the new
  constraints it has +4.162 ns of setup (slow) and +0.126 and +0.016 ns of
  hold (slow and fast) in functional mode, which shift mode already gave.
  The functional constraints timed it before as a crossing under the
  one-period bound, with no hold check, and the setup repair sized its port
  buffer up. The flow's hold repair now sees it.
- A partition clock pin at the end of the trunk against a top register
  beside it, for hold at the fast corner in shift mode. The registers next to
  the west pins are clk_fe front-end registers that exchange nothing with the
  partitions, and those on the data links lie 460 to 700 um from the pins. No
  scan stitch crosses the boundary. The trunk takes away the clock path that
  top and partition registers shared (0.021 to 0.051 ns of pessimism credit
  in 1.5), and the functional repair sees that loss as flat timing does. The
  grade's worst boundary hold in shift mode at the fast corner is +0.188 ns.
- ``res_data`` into the collector in flat timing at the slow corner. On 1.5
  the top's side takes at most 1.375 ns of 3.65 ns, and the trunk adds about
  0.07 ns to it (0.19 ns with the partitions at the skew bound). The repair's
  bound on the partition inputs is looser than its aim (row 87), and the 1.5
  inputs use at most 2.771 ns.
- The ECO'd top on the unchanged trunk. The ECO'd partition model's clock
  insertion is 2.0 ps (slow) and 1.25 ps (fast) later than the base's, and
  its changed arcs take 6 to 8 ps of hold near the partition pins at the
  fast corner. The trunk check reads the base top's database, which the
  ECO'd top copies.

Checks
~~~~~~

``make signoff`` from a clean checkout rebuilds both levels, and the
partition DEFs and GDS are compared byte for byte with 1.5's. The top is
judged after placement and after the tree before its route. The whole
sign-off of all four levels runs with ``--record``, then the release runs
of both ECO'd levels, ``make handoff`` and ``make power-estimate``. The
grade's scripts change only where its settings were already explicit: the
trunk is the grade's and the grade passes its own constraints and trunk
setting, so its effective settings stay those of 1.6.


Protocol models
---------------

The codeword protocol and the decoder loop are model-checked in Murphi by
``make model``, outside CI. What the models check, what they leave out and
the counterexamples that became tests are given in the document Protocol
models.
