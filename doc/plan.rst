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
four times in the top level ``bukoba_rx`` as ``u_dec0`` to ``u_dec3``. The
137 MHz product has a base design and an ECO'd design, which carries the
offset min-sum change in the metal layers alone (section Offset min-sum
change). The 150 MHz grade is laid out anew from the offset min-sum RTL in
the same outlines (section 150 MHz grade).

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

The hard decision of a posterior is 1 where it is negative. After iteration k
the decoder takes the syndrome of the hard decisions of all 576 bits as they
stand after that iteration. It stops with converged = 1 if the syndrome is
zero, also when k is the limit, and otherwise with converged = 0 once k has
reached the limit latched from ``cfg_max_iter`` when the codeword started. The
result is the hard decisions of bits 0 to 287 after iteration k and the
status (converged, k).

The syndrome is formed from the writes. Within an iteration, the last layer
that uses a block column writes that column's decisions as the iteration
leaves them (the ``last_use`` flag of the schedule ROM). Each such word toggles
the parity of every check row that holds one of its eight bits, in every layer
that holds the block column, so after the iteration's last write the 288 row
parities are the syndrome. ``syndrome_map`` gives, for each word of a block
column, the layers that hold it and the rotation of its eight bits into each
layer's 24 rows. Both are generated from the code by model/gen_sched_rom.py.

Codeword order and drops
~~~~~~~~~~~~~~~~~~~~~~~~

A codeword starts at its first LLR pair. It takes a free deinterleaver bank if
there is one; otherwise it is dropped whole. Every start takes the next 8-bit
sequence number. The n-th codeword accepted after a core reset goes to decoder
n mod 4; the dealer waits for that decoder and never skips it. The collector
takes results in the same order, so codewords reach the MAC in sequence
order. A codeword cut short by ``fe_start``, by clearing RX_EN or by a reset is
discarded.

Every ``fe_start`` taken while the receiver is enabled crosses to the core
domain as a marker entry of the LLR FIFO, which carries no LLRs and is
delayed as a symbol is, so it follows the previous frame's last pair. The
deinterleaver ends an open codeword on the marker and counts it as truncated
then, also when the new frame forms no symbol, and the next pair starts a
codeword. A marker is taken in any core cycle, a pair in any but the one
after a pair, so the reader keeps ahead of one-symbol frames at the fastest
format.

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
magnitude function as a parameter, so the offset min-sum change is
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
     - 2,745 (8 x 336 + 57, an estimate)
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
stage can be added to the loop. An RTL assertion counts, on every layer,
the edges from the layer's last read to the edge that samples its first
write, and fails above 9. A copy of the partition with one more register on
the write drive and the column release still decodes bit exact, and fails on
it (make write-loop-case). The next layer waits on that
write, as the requirements state, so its first read is sampled at edge 10 at
the earliest. A read of a column that still has a write pending is held by
the column scoreboard, one bit per column and shared by both slots, so no
read meets a write of the same word in one cycle (a two-port SRAM gives no
defined read then). The running-minimum update of a lane takes one cycle
(edge 3 to edge 4).

Iterations overlap, because layer 0 of the next iteration starts reading
while the last layer of the current one is still writing. The stop decision
is registered one cycle after the iteration's last write is issued, once the
row parities have taken that write, and the parities are cleared for the next
iteration in the same cycle. Reads that were already issued for the next
iteration are dropped together with their scoreboard entries, and a stop
suppresses every write of the next iteration to the posteriors and the row
states. None has been issued by then, because layers 0 and 11 both have
weight 6 and the next iteration's first write comes 10 cycles after the last
one, so the parities hold one iteration's writes alone. Row states read in the first iteration
are forced to zero, because ``u_check`` still holds the previous codeword's
states (or nothing defined after power-up). Each lane keeps a second set of
row states, because the next layer's running minima start while the current
layer's messages are still being formed. A slot goes back to the loader
only after the decoder's last write to it has landed, and decoding
starts only after the loader's last write has landed.

The write side writes the first block of a layer in the word order 1, 0, 2
relative to its read order, so the first word written needs only row groups 0
and 1, which close first. ``cn_scale`` scales a row group's minima as soon as
the group closes.

A layer of weight d takes 3d + 9 cycles from its first read to the next
layer's first read, an iteration 76 x 3 + 12 x 9 = 336 cycles and eight
iterations 2,688 cycles. The last layer's writes drain 16 cycles past the
last iteration's 336, and the stop decision and the hand-over to the result
buffer add about 41 more, so a codeword takes about 2,750 cycles against the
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
     - Level and clock
     - Function
   * - ``fe_rx``
     - top, clk_fe
     - input register, symbol framer, despreader at both burst positions, derotator, phase tracker, LLR mapper
   * - ``llr_fifo``
     - top, clk_fe, clk_core
     - asynchronous FIFO of LLR pairs and frame-start markers, Gray pointers
   * - ``deint``
     - top, clk_core
     - ping-pong banks, permuted writes, code-order reads packed into 48-bit beats
   * - ``cw_deal``
     - top, clk_core
     - round-robin dealer to the four LLR links, sequence queue
   * - ``cw_collect``
     - top, clk_core
     - in-order result collector, a sampling register on each result link, MAC output stage
   * - ``apb_regs``
     - top, clk_apb
     - register file, counters' copies, interrupt
   * - ``cfg_sync``, ``stat_sync``
     - top, all three
     - handshake transfer of configuration and status between domains
   * - ``ldpc_dec``
     - partition, clk_core
     - layered min-sum decoder

The partition synthesizes to 20,988 cells and the top's own logic to 10,614
(clean run of fb78f66, runs/make_signoff_clean_1_11.rst). The first estimates and counts, and why they
differ, are given in runs/ldpc_dec_synth.rst and runs/bukoba_rx_synth.rst.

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
     - syndrome of the decisions after each iteration (288 row parities), stop rule, iteration count
   * - ``syndrome_map``
     - rows of every layer that each written word reaches, generated from the code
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

Clock trees
~~~~~~~~~~~

The tree builder uses buffers of drive 1 to 4 only, to save clock power
(section Power recovery). The partition's tree aims at a register clock slew
of 0.1 ns (section Distribution networks). Its registers sit 2.02 ns (slow)
and 0.79 ns (fast) behind the partition's clock pin, in a session of the
partition alone (runs/grade_150.rst, clean run of 948125b).

The top plans its clk_core trunk to the four partition clock pins before the
tree step (flow/bukoba_rx/clock_trunk.tcl). A ``sg13g2_buf_8`` every 500 um
leads from the clk_core port to a hub between the two columns of partition
pins, each column has a hub of its own, and each pin has a leaf buffer, ten
cells in all under dont_touch. The tree builder keeps the trunk's nets and
builds the rest, balancing the top's registers against the trunk's arrival
at the pins plus the insertion delay of the partition's timing model. The
trunk is needed because the builder otherwise places the partition pins
anywhere from one buffer below the root to six levels down the top's own
H-tree. The top's registers follow that choice, and on the placement of
release 1.5 a change of 1 ps in the model's arcs moved them by 0.34 ns
(runs/grade_150.rst, section Review findings of release 1.5). ``make
clock-trunk-check`` fails unless each partition pin of the routed top is fed
by the trunk alone.

No global skew target is set, because it moves no latency and would pull
the top's SRAM clocks, which arrive about 0.7 ns ahead of their capture
registers, level with them. The tree builder keeps its own cells but not a
clock port within the fanout limit of 8, so the step after the tree puts the
surplus of any clock port behind one ``sg13g2_buf_4`` at the loads that lie
closest together (flow/bukoba_rx/post_cts.tcl). In the 137 MHz top this
takes two of the nine loads of clk_apb.

.. list-table:: Clock arrival at the registers (``make clock-skew``, mean arrival, ns)
   :header-rows: 1

   * - Figure
     - 137 MHz top, clean run of 01f69d4
     - 150 MHz grade, clean run of 60a73af
   * - clk_core, port to the top's registers, slow / fast
     - 3.120 / 1.236
     - 3.088 / 1.215
   * - Partitions' registers against the top's, slow
     - -0.080 to -0.068
     - -0.044 to -0.037
   * - Partitions' registers against the top's, fast
     - -0.017 to -0.012
     - 0.000 to +0.002
   * - Trunk cells and clk_core tree buffers below them
     - 10 and 278
     - 10 and 293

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
chains, so the partition has 16 chains. As built they hold 5,064 scan flops,
the 27 spare flops among them, at most 317 a chain. The top's own logic has
about 1,900 flops in three domains and eight chains (64 to 66 on clk_fe, 67
to 69 on clk_core, 70 and 71 on clk_apb), at most 348 a chain. The top
therefore has 72 scan inputs and outputs, sixteen for each partition and
eight of its own. Chains 16N to 16N + 15 run through ``u_decN``. Clock gates are
sg13g2_slgcp_1 cells with the test enable on ``scan_en``. Unit gates stop the
lanes and shifters of an idle decoder, the loader and unloader, ``fe_rx``
while the receiver is disabled and the idle deinterleaver, and synthesis
infers gates on register banks. ``test_mode`` bypasses the reset
synchronizers and holds the SRAMs idle.

``scan_en`` and ``test_mode`` are held by case analysis in both timed modes (0
in func and capture, 1 in shift), so no timing mode reads their change. The
tester changes them only at the falling edge of the 25 MHz shift clock, 20 ns
from either rising edge, so the latest arrival at every load, with the capture
flop's setup and the clock's insertion delay, must come before the next rising
edge, and the earliest after the hold time past the last one. ``make
scan-enable-window`` times both controls on the flat design of both levels at
the slow and the fast corner and fails on a load that is not reached, a report
that cannot be read or an arrival outside the window. The top distributes
``scan_en`` through the timing repair's buffers behind a ``sg13g2_buf_2`` port
buffer, and each partition through its own inverter tree (section Distribution
networks). Every load keeps more than 10 ns of the window (integration notes,
section Test, Scan enable window).

Floorplan and power
-------------------

Partition
~~~~~~~~~

The partition is one rectangle of 1,473.12 by 914.76 um (die), with a core of
1,463.52 by 907.2 um (1,327,705 um2, 240 rows). Its width is that of the two
posterior SRAMs side by side (2 x 702.83 um) with a 9.6 um gap between them
and a 24 um channel at each end. Its height follows from 56% utilization of
the first synthesized partition: the cells (about 377,000 um2), about
73,000 um2 more for the scan flops that replace the plain ones after the
floorplan, and 288,800 um2 of SRAMs make about 739,000 um2, which at 56% over
the core width of 1,463.52 um needs about 903 um, rounded up to whole rows
and margins. The outline and every pin offset are multiples of the routing
pitches (0.48 um across, 0.42 um up), so mirrored copies stay on track. The
outline stays at these 240 rows whatever the netlist's area. The spare
clusters, the gates of the power recovery and the buffers and ties of
placement take the built partition over the 56% that sized it, and the
syndrome logic of release 1.11 adds about 1.5 points, to 59.61% placed and
61.05% routed (section Area recovery).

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
clusters. Their inputs are tied low through ``sg13g2_tielo`` cells at eight
pins each, the library's default fanout limit, and their outputs are open.
Gates and tie cells are marked so that no repair step removes or resizes
them. The flops are left free, because the clock tree builder stops on a
fixed flop. A constant 1 that a change needs is taken from the cluster's
``sg13g2_tiehi``.

Each lane of the partition gets three clusters. A change of the check-node
function ends at the ``snapshot`` registers, whose data bits of one minimum
(bits 0 to 4 of each row group) lie within about 50 um of each other, apart
from those of the other minimum (bits 5 to 9). One cluster goes to the median
point of each of these two register groups, and the third to the median
point of the lane's posterior update cone. Three more clusters sit beside the
loader, the unloader and the controller (``u_ctrl``, ``u_layer``,
``u_check_ctrl`` and ``u_write``), at the median point of their cells. The
cells of a cluster are set on a grid of 6 by 7.56 um about its point, about
40 um across, so that legalization moves them and their neighbours by little
in a region where the lanes' cells are already at about 70% density.

The partition's clusters are sized from what the offset change takes on the
present base (section Offset min-sum change), 20 gates a lane, 10 from each
snapshot cluster. Every cluster holds twice that by type, so the change and
one more of its size fit in the snapshot clusters with no gate rebuilt. Two
BUF_2 drive new loads on nets that a second change would take past the
fanout limit, and one each of a few general types serves other changes. The
posterior and control clusters take the same mix. That is 27 clusters of 32
cells, 864 cells and 270 tie cells, 11,659 um2 placed.

The top's band gets six clusters: two beside ``fe_rx`` with flops on
``clk_fe``, one each beside the deinterleaver, the dealer and the collector
with flops on ``clk_core``, and one beside the APB registers with its flop on
``clk_apb``. They hold a mix of 39 cells that follows the gate types of a
synthesized lane's cones, in which A22OI gates are a quarter and inverters a
fifth of the 656 gates (runs/area_recovery.rst, section Plan of the release,
Spare clusters). The top's own logic, 7,922 gates without flops, buffers and
clock gates, is led by the same types: A22OI, inverters, O21AI, NAND2, NOR2,
A21OI and XNOR2. That is 234 cells and 72 tie cells, about 2,850 um2, 3% of
the band's logic.

.. list-table:: Spare clusters (``sg13g2_`` cells of drive 1 unless named)
   :header-rows: 1

   * - Cluster
     - Cells
   * - Partition, 32 cells and 10 ties
     - 4 each of NOR2 and NOR2B, 3 INV, 2 each of A21OI, O21AI, A22OI, OR3,
       XOR2, NAND2, OR2 and ``buf_2``, 1 each of NAND2B, AND2, XNOR2, MUX2
       and the scan flop ``sdfrbpq_1``
   * - Top, 39 cells and 12 ties
     - 6 INV, 5 each of NOR2 and A21OI, 3 each of NAND2, O21AI and NAND2B, 2
       each of A22OI, OR2, AND3 and ``buf_2``, 1 each of NOR2B, AND2, XNOR2,
       XOR2, MUX2 and the scan flop ``sdfrbpq_1``
   * - Offset change, taken from one snapshot cluster
     - 2 each of NOR2 and NOR2B, 1 each of INV, A21OI, O21AI, A22OI, OR3 and
       XOR2, 10 in all

A gate of a change whose type has run out in its cluster is rebuilt from
the types that are left, two cells for one. A new load on an existing net is
put on the nearest copy of that net of the same value with room under the
fanout limit. The registered reset, for example, reaches the lanes through
the inverter levels of its tree (section Distribution networks), whose nets
alternate in value. A spare BUF_2 serves where no copy has room. A reset
clears ``snapshot`` through ``cn_scale``, so every change of the check-node
function must map a magnitude of 0 to 0 (``make scale-zero``).

Before global routing each open spare output gets a Metal2 obstruction over
its longest Metal1 shape (flow/ldpc_dec/spare_pins.tcl), and the spares are
made FIRM so that the repairs of global routing cannot move them from under
it. No other net is then routed over a spare's output on Metal1 or Metal2,
so a metal-only change reaches every spare with all other wires held, and
removes the obstructions of the spares that it uses and no other. A larger
obstruction, over the whole pin or with a margin, leaves tie nets unrouted
inside the NOR cells, whose output wraps round an input. The obstructions
live in the database only, not in the DEF and GDS.

The spare flop of each cluster is a scan flop on the clock of its unit, with
its data input tied low, its reset held high and its scan enable on
``scan_en``. It is stitched into the chains with the other flops, so scan
tests it and a change that uses it keeps the level full scan. The
partition's 27 flops add one or two to each of its 16 chains and 27 sinks to
the clock tree, which the base layout already holds, so using one changes no
cell of the tree.

A change removes no cell. The gate that drove a changed data pin loses its
output wire, and the rest of the old cone stays placed and wired, so no pin
floats and no kept net changes its load. The old cone still switches, which
the power figure of the changed design includes.

Top
~~~

The top is 3,017.28 by 2,169.72 um (its routed die, commit b18cc95). A band of
80 rows (302.4 um) runs west to east through the middle and holds all of the
top's own logic in data-flow order: ``fe_rx`` and the FIFO at the west edge
beside the fe_* pins, the deinterleaver SRAMs side by side in the middle with
their pins down towards the dealer, and the collector, APB registers and
synchronizers at the east edge beside the mac_* and apb_* pins. ``u_dec0``
(north-west, R0) and ``u_dec1`` (north-east, MY) lie north of the band,
``u_dec2`` (south-west, MX) and ``u_dec3`` (south-east, R180) south of it, so
that in every orientation the partitions' LLR and result pins face the band.
The plain channel between the west and east partitions is 30.72 um, under the
limit of 50 um, and rows outside the band are removed so that the channels
hold no cells. Scan and clock pins share the west and east edges within the
band, with clk_core on the east edge.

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

The top's timing repair holds its side of each partition output to the budget
less 0.4 ns, counted from the mean arrival at its registers, because
extraction at the slow corner adds about 0.3 ns over the placement estimates
on the long reset wire to the west partitions. Its bound on the partition
inputs ends at the timing model's setup check, which adds the pin's clock
arrival and the model's negative setup, so it leaves the top more than its
side (design review, row 87). Flat timing alone holds the inputs to their
budget.

The scan ports carry nothing in functional mode, but they are still timed.
Each of the top's scan inputs and outputs is counted against the clock of
its chain, as in shift mode, with the MAC stream's 2.9 ns (chains 0 to 63 and
67 to 69 on clk_core, 64 to 66 on clk_fe, 70 and 71 on clk_apb), and
``scan_en`` and ``test_mode`` are counted against clk_core. Counted against
clk_core, an input into a clk_fe or clk_apb chain would be a crossing under
the one-period bound, a path that cannot occur with ``scan_en`` low, and its
hold would go unchecked by the flow's hold repair, which reads only the
functional constraints. No scan port therefore crosses between clocks in
functional mode. At the partition boundary the top takes 5.0 ns of
a scan port's functional budget and the partition 2.299 ns. The top's side is
the wire from the partition pin to the die edge and a port buffer (up to
4.1 ns on placement estimates), the partition's side the chain's last flop
and a buffer (up to 1.9 ns).

In shift mode every partition port takes half of the 40 ns period, 20 ns on
each side. The tester shifts every chain on the clock pin of its own domain,
all three at 25 MHz with one phase, and drives the scan inputs and the resets
and strobes the scan outputs on that chain's clock. Each of the top's scan
ports is therefore timed against the clock of its chain with a budget of 4.0
ns, which leaves room for the port buffer and the wire, and hold is checked on
every scan path. Paths between the clocks are timed as single-cycle paths in
shift mode. The one exception is hold at the data inputs of the crossing
receivers (each synchronizer's first stage, the words that the handshakes hold
and the FIFO's read word), which shift mode never selects and which another
domain's tree launches. Because ``test_mode`` bypasses the reset
synchronizers, each reset is timed as an input of its own domain's clock in
shift mode, and as an asynchronous input only in functional mode. The budgets
are kept in the partition's budget file, which both of the partition's
sign-off configurations include, and flat timing across both levels checks
that the sides add up.

IR drop
~~~~~~~

The static drop limit of 3% of 1.2 V (36 mV) is shared as 1.5% (18 mV) in the
partition and 1.5% in the top, because the drops of the two levels add. The
top is fed at stated points of its TopMetal2 grid. The sum of the two levels
is 0.271% on VDD and 0.198% on VSS in the 137 MHz product (``make ir-total``,
clean run of fb78f66).

Throughput
~~~~~~~~~~

At the fastest format a codeword arrives every 576 clk_fe cycles (4.61 us),
that is every 632 clk_core cycles. Four decoders at about 2,750 cycles a
codeword at 8 iterations take one codeword per about 690 cycles, so the
deinterleaver drops a codeword that starts while both banks are full. The
sustained workload measures the mean MAC interval, against the bound of 850
cycles. It gives 680 cycles at 137 MHz (clean run of fb78f66) and 692 at
150 MHz (clean run of c4e093f). With 288 information bits a codeword, that
is 58.0 and 62.4 Mb/s of information bits, or 116.1 and 124.9 Mb/s of code
bits.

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
whose function already exists on a routed net takes that net, so the
row-group select of ``closing`` and its isolation gate stay, and only the
decrement and the final selection are new. The snapshot takes its reset
through the closing gate (section Area recovery), so no reset gate stands in
front of the snapshot bits, and the change is 160 gates, 20 a lane. A
register that the layout dropped because nothing reads it (four that only
feed an assertion) may stay out of the layout, provided no new cone reads
it.

The change is metal-only and is mapped by the rules of section Spare cells.
Every new gate takes a free spare of its type in the cluster of its own
minimum, or is rebuilt from other types in that cluster (an AND2 from an
AND3 with one input doubled or from a NAND2 and an inverter, an OR3 from two
OR2, a NOR2B from an inverter and a NOR2), and only if neither fits does it
go to another cluster of its lane. On the present base every one of the 160
gates takes a spare of its own type in its own cluster. The spares' tie pins
are released by rewiring, and a tie net that would be left without a load
takes a tied pin of an unused spare of its cluster. No cell is added,
removed, moved or resized, and the fill stays.

The change removes the obstructions over the spares that it uses. Before the
route it times every path into the rewired registers with placement
parasitics, and it stops if one has negative setup slack at the slow corner
or negative hold slack at the fast corner. Only the nets whose pins changed
lose their wires, and they are routed again incrementally. Every other net,
clock nets included, keeps its wires FIXED during that route, and the session
stops if a fixed wire comes back changed or if any net covers a released
spare output. On the present base the change holds 22,701 nets and moves
none.

Timing
~~~~~~

At the slow corner the worst path into the changed snapshot bits has
+2.337 ns of setup in the base and +1.684 ns after the change, at the
7.299 ns period, by the ECO's routed timing with extracted parasitics
(runs/distribution_networks.rst, clean run of 948125b, which the clean run of
01f69d4 repeats). The 0.653 ns lost is that of the drive-1 spares on the
path. The port budgets are the same file as the base's. The changes on
earlier bases are recorded in runs/ldpc_dec_eco.rst and
runs/area_recovery.rst.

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

The partition's power goal is 31.0 mW on its sign-off power run (the bench's
``test=converge``, func mode, typical corner) and the top's 138.0 mW with its
four partitions (``test=workload``). The top counts each partition at its own
run's power, so at a partition of 31.0 mW the top's own logic has 14.0 mW.
The registers of a lane's Q buffer share one data input, and so do those of
``prefetch`` and of ``snapshot``. Left alone, that input toggles about 0.36
times a cycle while each register's clock is open on 3 or 4% of cycles, so
the banks' power lies in their data pins (runs/power.rst, section Release
1.1). Four measures of release 1.2 act on these banks and on the clock
network. None changes a register's value in any cycle, and ``make
rtl-equivalence`` proved the RTL of releases 1.2 to 1.10 equal to that of
release 1.1 at each level with the SRAMs modelled (formal/rtl_release, at
commit d5c870a; release 1.11 changes the stop rule).

``operand_gate`` is an AND of a bus with an enable. It holds the Q buffer's
write data low outside its group of three entries (seven instances of 9 bits
a lane in ``cn_lane``), the prefetch data low outside the row group being
loaded (three instances of 32 bits in ``ldpc_dec``, shared by the lanes) and
the closing row state low outside a layer's last block (``u_closing_gate``,
enabled by ``snap_block`` of ``layer_ctrl``). The enables are supersets of the
registers' load enables, so on a cycle in which a register loads its gate is
open and it loads the same value as without the gate, and on every other
cycle its input is not sampled. Synthesis keeps each instance as a module of
its own, because it would otherwise take out an isolation term that the
register's own enable implies as a don't-care.

Each lane has three bank clock gates in front of the registers' own gates:
``u_update_gate`` (Q buffer and ``running``, enabled by
``update_valid``), ``u_snap_gate`` (``snapshot``, by ``snap_valid``) and
``u_prefetch_gate`` (``prefetch``, by any ``check_load``). Each is also open
in reset. The registers' own enables stay, so nothing loads in another cycle.
The reset term matters although no port shows it. Without it a reset in
mid-decode would leave old values in ``running`` and the Q
buffer, which every codeword overwrites before use, and only the RTL proof
sees the difference. The bank gates also deepen the partition's clock tree
to match the top's, because without them the partition's tree is about
0.3 ns shallower and the clock skew check across the levels fails at the
slow corner.

Synthesis infers clock gates of up to eight registers, the cells' fanout
limit, which gives fewer gates and fewer sinks for the tree than gates of
four or five. Both levels build their clock trees from buffers of drive 1 to
4 only (``CTS_BUF_LIST``). The partition's tree is then deeper, 2.02 ns at
the slow corner (section Clock trees) against about 1.43 ns with the larger
buffers of release 1.1 (runs/power.rst, section Plan of release 1.2).

No SRAM access is dropped. The row-state writes of the last iteration and
its prefetch are never read, but a codeword that converges is known to stop
only at the end of that iteration, so holding them would save little and
would change what the SRAM holds.

.. list-table:: Power on the sign-off runs (mW)
   :header-rows: 1

   * - Level
     - Goal
     - Base
     - ECO'd
   * - Partition
     - 31.0
     - 30.118
     - 29.828
   * - Top with its four partitions
     - 138.0
     - 134.635
     - 133.474

The partition's figures come from the clean run of 948125b, which the clean
run of 01f69d4 repeats byte for byte, and the top's from the clean run of
01f69d4. The power breakdown of both levels and the figures of each release
are in runs/power.rst, and the supply estimate for an integrator in the
integration notes.

Area recovery
-------------

Two measures of release 1.4 take cell area out of the partition, with the
same function at every port in every cycle.

The lanes' Q buffer, ``prefetch`` and ``snapshot`` take their reset through
the isolation gates in front of them. Each group's ``operand_gate``
(``g_queue_gate``, ``g_check_gate`` and ``u_closing_gate``) is closed in
reset, and each register loads in reset (enable ``rst`` or its own load) the
zeros that the gate gives. These registers therefore need no reset gate of
their own, and 349 synchronous reset gates remain in the partition where
there were 1,502. Each register holds the same value as before in every
cycle, and a reset clears ``snapshot`` only because the check-node function
maps 0 to 0 (section Spare cells). The closing gates take ``snap_reset``, a
copy of the reset register in ``ldpc_dec`` whose loads are the eight lanes'
gates and its successor on its scan chain. With ``rst`` itself in the closing
gates, the loop path into the changed snapshot bits would start at the reset
register and cross its whole tree, which left 1.274 ns of setup after the
offset change in a trial of release 1.4, against 1.676 ns with the copy
(runs/area_recovery.rst). The
second measure is the spare cluster of 32 cells (section Spare cells).
``make rtl-equivalence-1-3`` proved the RTL of releases 1.4 to 1.10 equal to
that of release 1.3 at both levels with the SRAMs modelled (at commit
d5c870a).

The partition still does not reach the 56% that sized its outline (section
Partition). It stands at 59.61% placed and 61.05% routed (clean run of
fb78f66, area breakdown of its placed DEF). The SRAMs, the 5,118 scan flops
and the clock gates alone take 631,437 um2, 47.6% of the core, which leaves
112,078 um2 at 56%. The rest of the netlist takes 160,050 um2 placed: logic,
gates in front of D, repair and scan port buffers, network inverters, spare
cells and tie cells. The stop check of release 1.11 (section Stop rule)
takes 40,071 um2 of the placed partition, 3.0 points, and the partition grew
by 1.5 points with it, since it replaced the lanes' flag logic. The 56% was
sized from the first synthesis and its scan swap, before the spare clusters,
the gates of the power recovery, the buffers and ties of placement and the
syndrome logic. Reaching it would take another 48,000 um2, about 30% of that
logic, or fewer registers. Forty register bits follow from other state, but
their removal would give at most 2,540 um2 and is not taken, because the
project's proof of unchanged function pairs registers by correspondence
(runs/distribution_networks.rst, section Registers). The floorplan check
reports the placed and the routed figure against 56% as a miss, which
flow/ldpc_dec/open and flow/ldpc_dec/open_routed list with their reasons and
bounds of 59.7% and 61.1%. The routed figure adds the clock tree, the hold
buffers and the cells of timing repair.

Distribution networks
---------------------

Three networks of the partition reach thousands of pins with one value each:
the scan enable, the registered reset and the tie-offs. They are built from
their placed loads, as the clock tree and the grid are, by a hook at the
start of placement repair (flow/ldpc_dec/networks.tcl). The hook works on the
globally placed partition with its spares and scan chains. It takes out the
buffers that timing-driven global placement put on each net, builds the
network, and marks every cell and net of it dont_touch. Built by the
placement repair like any other net, the same networks took 7,403 um2 more,
0.56 points of the core placed (runs/distribution_networks.rst).

.. list-table:: Networks of the partition (cells of the clean run of 948125b)
   :header-rows: 1

   * - Network
     - Loads
     - Cells
   * - ``scan_en``
     - 5,801 SCE pins of 5,037 scan flops, 27 spare flops and 737 clock gates
     - 726 ``sg13g2_inv_1``, 91 ``sg13g2_inv_2``, 12 ``sg13g2_inv_4`` and 2
       ``sg13g2_inv_8``
   * - ``rst``
     - 452, of which 223 take it true and 228 inverted, and the scan data pin
       of its chain successor
     - 32 and 34 inverters
   * - Tie high
     - 5,139, the RESET_B pins of every register and 34 pins of each SRAM
     - 684 ``sg13g2_tiehi``
   * - Tie low
     - 666, 220 pins of each SRAM and 6 in the unloader
     - 88 ``sg13g2_tielo``

The ``rst`` loads are the reset gates, the isolation gates and the clock-gate
enables that take the registered reset, and seven synthesized inverters of
it. Every register of the partition resets synchronously, so each has its
RESET_B pin tied high. The tied SRAM pins are the BIST inputs, the bit masks,
the unused write data of port A and the delay selects, all on the macro's pin
edge.

Scan enable
~~~~~~~~~~~

``scan_en`` is held by case analysis in both timed modes, and the test
protocol places its change (section Modes), so the tree needs no balance,
only the electrical limits. It is an inverter tree of even depth from the
port buffer. The loads are split in halves across the longer side of their
spread until a group holds at most 8, each group is driven by an inverter at
its middle, and the inverters are grouped the same way a level up. An
inverter of drive 1 is 5.44 um2 against 7.26 um2 for a buffer. The slowest
load sees the enable 1.881 ns after the partition pin at the slow corner and
the fastest 0.275 ns after it at the fast corner, and the worst slew is
0.684 ns, against the library's limits of 8 loads and a 2.51 ns slew (``make
networks-check``, clean run of 948125b).

Registered reset
~~~~~~~~~~~~~~~~

Reset release is timed in func mode, from the reset register ``rst`` through
its network into reset gates, isolation gates and clock-gate enables. Copies
of the reset register per lane, as ``snap_reset`` is for the closing gates,
would each be a 63.5 um2 scan flop and would still need a tree of their own
beyond eight loads, so the reset has a planned tree instead. The loads take
``rst`` in both polarities, because the repair folded an inversion into some
of them, and each polarity has its own inverter tree from the register, of
even depth for the first and of odd depth for the second. The scan data pin
of the register's chain successor stays on the register's output, outside
the tree, so that no shift path crosses a net that hold repair cannot
buffer. ``snap_reset``, nine loads on the decoder loop path of the offset
change, stays with the repair. The reset release has +1.368 ns of setup at
the slow corner and +0.456 ns of hold at the fast corner (``make
networks-check``, clean run of 948125b).

The hook sizes each level of a tree with one cell type, not each cell by its
load, so a leaf far from its loads keeps drive 1. The most loaded such leaf
of the 137 MHz partition, ``rst_odd_tree0_0``, drives 0.134 pF with a
0.865 ns slew at the slow corner, inside the cell's limits of 0.3 pF and
2.51 ns (runs/top_1_7.rst, section Reset tree leaf).

Tie-offs
~~~~~~~~

One tie cell serves up to 8 pins of one value, grouped by the same halving:
SRAM pins of either value along their own macro's pin edge within 40 um,
with the tie placed 2 um off the edge at the group's middle, and register
RESET_B pins within 150 um. The tie nets carry no signal, so only the fanout
limit and the routing they take bound them. The spares keep their own ties.
The ties must be dont_touch, because the timing repair after the clock tree
applies the router's own rule for ties. That rule splits a tie that holds too
many pins or too much wire and gives each SRAM pin a tie of its own, and the
repair leaves only cells and nets under dont_touch as they are. The repair
still reports the SRAM ties as over its rule and leaves them.

Kept from the later steps
~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell and net of the three networks is dont_touch from the moment it
is wired, so no later repair sizes, buffers or removes them. Detailed
placement still legalizes their cells, and the timing repair after the tree
still swaps pins and rebuilds cones at their loads, so a network stands as
built at its drivers and is checked at its loads on the routed layout. The
offset change touches only spares and the nets of the changed cones.

A change that needs a constant takes it from the ties of its spare cluster
(a spare gate taken into use frees a place on its tie), never from these
ties, which are full and dont_touch. The cone mapping refuses a constant
input today, and the offset change needs none.

``make networks-check`` reads the routed partition and fails unless the
three networks stand as built: every driver on them is a network cell under
dont_touch, no driver holds more than 8 loads, no repair cell stands in
them, and every scan flop, clock gate and tied pin is reached. It also
reports the scan enable's delay and worst slew and the reset release's setup
and hold slack at the slow and fast corners.

Clock tree slew
~~~~~~~~~~~~~~~

The partition's clock tree aims at a register clock slew of 0.1 ns in place
of the library's 0.084 ns (flow/ldpc_dec/config.mk), well inside the 150 ps
that sign-off allows at the typical corner. The builder puts more leaves
where rows have room, and with the library's aim it filled the rows that the
networks free with 1,351 leaf buffers where the aim leaves 1,175, at
0.14 mW more clock power (runs/distribution_networks.rst).

150 MHz grade
-------------

The grade is a second sign-off of the same block at a core clock of 150 MHz
(6.666 ns), with its own layouts of both levels, named ``ldpc_dec_150`` and
``bukoba_rx_150`` and built in build/grade_150 by ``make signoff-150``. It is
built from the offset min-sum RTL, the RTL of the 137 MHz product with the
offset change of section Offset min-sum change applied, which a new layout
takes into the netlist as a new tape-out would. The grade therefore has no
metal-only change of its own, and it keeps the spare plan (section Spare
cells) for later ones. The partition's mutant draw and its survivor proofs
on the offset RTL are those of the ECO'd partition.

The outlines, pins, SRAM places, partition places, clock trunk, clk_fe,
clk_apb, shift clock and top's port budgets are those of the 137 MHz
product, and so are the scripts. The grade's own files are its constraints,
budget file, sign-off configurations, locked limits and open lists.

Timing
~~~~~~

The clk_core period is 6.666 ns with a setup uncertainty of 0.2 ns (3%), and
the crossings and the reset inputs are bounded to one period of 6.666 ns. A
path captured one core period after its launch loses 0.614 ns against
7.299 ns (0.633 ns of period less 0.019 ns of uncertainty), and paths on
clk_fe and clk_apb alone keep their slack. The flow's repair at every stage
sizes and buffers against 6.666 ns, no group needs more than that, and the
RTL is that of the offset change.

Every functional port of the partition takes half the period, 3.333 ns, on
each side of the boundary, counted from the mean clock arrival at each
level's registers. Of a scan port's functional budget the 137 MHz split gives
the top 5.0 ns, of which its side (the die-edge wire and a buffer) uses at
most 3.66 ns, while the partition's side would keep only +0.065 ns at
6.666 ns. The grade gives the top 4.6 ns and the partition 2.066 ns, since
the top's repair does not bound its side of the scan ports and that side took
up to 4.43 ns in the grade's top of release 1.11, where the partition's took
up to 1.65 ns. Shift
mode keeps 20 ns on each side. The top's repair reads its bounds from the
grade's budget file.

An SRAM read leaves about 0.58 ns for wire and skew at 6.666 ns, with the
measured clock-to-output of 5.56 ns with derate and a capture setup of
0.32 ns (runs/grade_150.rst, section Plan of the release). The read also
gains about 0.6 ns, because the SRAM clocks are not behind the decoder's
clock gate ``u_dec_gate`` and arrive that much ahead of their capture
registers. The grade synthesizes and sizes the offset logic, where the ECO
builds it from drive-1 spares, so the loop into the snapshot bits has
+1.508 ns in the flow's routed timing (clean run of 60a73af).

A level goes on to detailed routing only with at least +0.2 ns of setup in
the flow's report after the tree and no global routing overflow, and
otherwise the repair is given a setup margin as a named difference of the
grade's settings. The rule allows for the flow's estimates, which read up to
0.2 ns more optimistic than the sign-off extraction on these paths while the
repair keeps no setup margin. The partition had +0.310 ns and the top
+0.637 ns after the tree, and both were routed with no margin
(runs/grade_150.rst).

Power and area
~~~~~~~~~~~~~~

The power goals are 33.9 mW for the partition and 151.0 mW for the top with
its four partitions, on the same bench runs as at 137 MHz. The partition's
utilization is bounded by its own open lists at its figure rounded up by at
most 0.3 points.

.. list-table:: The grade against its goals (clean run of c4e093f)
   :header-rows: 1

   * - Figure
     - Goal or bound
     - Grade
   * - Partition power, sign-off
     - 33.9 mW
     - 32.152 mW
   * - Top power with its partitions, sign-off
     - 151.0 mW
     - 144.035 mW
   * - Partition utilization, placed and routed
     - 59.6% and 61% (flow/ldpc_dec/open_150, open_routed_150)
     - 59.59% and 60.88%
   * - IR sum, VDD and VSS
     - 3%
     - 0.310% and 0.223%

``make signoff-150`` builds both levels of the grade from a clean checkout to
GDS and runs the whole sign-off of each with the project's own checks, and
``make handoff-150`` and ``make power-estimate-150`` write its hand-off views
and supply estimate (Bukoba-RX verification, section The 150 MHz grade).

Protocol models
---------------

The codeword protocol and the decoder loop are model-checked in Murphi by
``make model``, outside CI. What the models check, what they leave out and
the counterexamples that became tests are given in the document Protocol
models.
