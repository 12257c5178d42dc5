Protocol models
===============

Two rules of the design decide whether codewords arrive intact and in order:
the codeword protocol between the deinterleaver, the dealer, the decoders and
the collector, and the posterior loop inside each decoder. Both are written as
Murphi models in model/murphi and checked exhaustively with Rumur. A short
Python script checks the real decoder schedule against the loop rules that
the loop model takes as given. ``make model`` runs all three outside CI, and a
model that runs for more than five minutes fails. A model that runs past that
limit must be cut down, and this page then says what it leaves out.

Each unit in the models is a state machine that reacts to the messages
(beats, pairs, writes) that reach it. A message that arrives in a state that
does not expect it is an error, and every field that a state does not use is
undefined, so reading one is an error too.

Codeword protocol model
-----------------------

The model holds the LLR source, the deinterleaver with two banks, the dealer,
two decoders with two codeword slots and an unloader each, the collector with
its sequence queue and output register, the MAC and one core reset. The
source sends ``fe_start`` and LLR pairs in any order, and the MAC takes a
beat whenever it likes, so ``mac_ready`` may stay low for any time. The core
reset may fire at any point. It returns every unit in clk_core to its reset
state, and the source carries on with the frame it was sending.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Decoders
     - 2
     - 4
   * - LLR pairs a codeword, link beats a codeword
     - 2, 2
     - 288, 72
   * - Result beats a codeword
     - 2
     - 9
   * - Codeword starts in a run
     - 8
     - unbounded
   * - Frame starts in a run
     - 2
     - unbounded
   * - Core resets in a run
     - 1
     - unbounded
   * - Sequence queue entries
     - 8 (3D + 2)
     - 16

Each pair carries the number of the source codeword it belongs to and its
place in that codeword, and the deinterleaver records which source codeword
each accepted sequence number stands for. The MAC side checks every delivered
codeword against that record.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No bank is written while the dealer reads it, and the dealer reads only a full bank.
   * - Data
     - Every slot holds the pairs of one source codeword in their places, and every delivered codeword carries the data of the codeword that was accepted under its sequence number.
   * - Order
     - Sequence numbers at the MAC strictly increase between core resets.
   * - Loss
     - No codeword that was written completely into a bank is missing at the MAC, unless a core reset came first.
   * - Drops
     - A codeword is dropped only when neither bank is free.
   * - Sizing
     - The sequence queue never overflows.
   * - Deadlock
     - From every reachable state, a state with every bank, slot, link and queue empty can be reached (Rumur liveness).

Decisions
~~~~~~~~~

The model needed the following rules, which the interface specification and
the plan must state.

1. The bank write pointer advances when a codeword completes, not when it
   starts. A codeword cut by ``fe_start`` leaves the pointer on its bank, so
   the next codeword starts there. The dealer reads the banks in strict
   alternation. With these rules a codeword starts in the bank that the
   pointer names, and it is dropped only if that bank is full, which then
   holds for the other bank too.
2. Every codeword start takes the next sequence number, whether it is
   accepted or dropped. The number travels with the bank. The dealer pushes it
   into the sequence queue when it opens the bank, and the collector pops it
   when it takes the last result beat from the decoder it is waiting for. The
   collector attaches the popped number to the codeword's last MAC beat.
3. The queue holds at most 3D + 2 entries with D decoders (14 at D = 4). With
   every MAC beat stalled, each decoder can hold a loaded codeword, one being
   decoded and a result in its unloader, the decoder that the collector
   waits for can hold one more whose last beat sits in its output register,
   and the dealer pushes one more when it opens the next bank. A queue of 16
   entries is never full. The dealer must still wait for a free entry, so that
   an error elsewhere cannot corrupt the queue.
4. A decoder takes a codeword only into a free slot, decodes its slots in
   turn and keeps a decoded slot until the unloader has room for the result.
   A decoder that keeps its slot until the whole result has left is a special
   case of this and is covered by the same run.
5. A core reset can end a MAC codeword before ``mac_last``. The MAC must
   discard beats that were not followed by ``mac_last`` before the reset.
   Sequence numbers restart at 0, so order is checked only between resets.

Left out
~~~~~~~~

The model leaves out the LLR FIFO and the clock crossing (the deinterleaver
never holds the FIFO back, so the FIFO adds only delay), the receiver enable,
the configuration handshake, the fe and APB resets, the cycle timing of
valid/ready with registered ready and skid entries, the deinterleaver
permutation, the decoding itself and the drop and truncation counters.
Sequence numbers do not wrap, because a run has at most 8 codeword starts.

Decoder loop model
------------------

The loop model runs one decoder cycle by cycle. It holds the posterior memory
as one two-port SRAM with read port A and write port B and two codeword slots,
the schedule ROM, the column scoreboard, the layer gap, the write side with
its fixed depth, the loader and the stop decision. One rule fires for each
clock edge, with two free choices: whether an LLR beat reaches the loader and,
at the end of an iteration, whether the codeword has converged.

The read side reads each block as three words in the order a, a + 1, a + 2
(mod 3). It holds the first read of a block while the scoreboard marks its
column pending, and the first read of a layer until 10 edges after the
previous layer's last read. The first read of a block marks its column. The
write side writes the layer's words 9 to 9 + 3d - 1 edges after its last read,
block by block in read order, and the last word of a block clears its column.
The loader writes its slot in any edge without a decoder write. The decoder
starts a slot in the edge after the loader's last write to it.

The schedule is reduced to 3 layers on 4 columns with the structure of the
real one: every layer ends on a block with word offset 0, a column that the
previous layer wrote is read first in the next (column 1 in layer 1, and
column 0 across the iteration boundary), a parity-like column ends two
consecutive layers, and a layer of weight 2 follows one of weight 3, so its
last read falls while the previous layer is still writing.

.. list-table:: Reduced schedule (column, word offset a)
   :header-rows: 1

   * - Layer
     - Blocks in read order
   * - 0
     - (0, 1), (1, 2), (2, 0)
   * - 1
     - (1, 0), (3, 1), (2, 0)
   * - 2
     - (0, 2), (3, 0)

The limit is 2 iterations, and a codeword may converge after the first.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every posterior read returns the value written by the last layer that read the same column, or the channel value before that, never an undefined word and never a word of the slot's previous codeword.
   * - Undefined read
     - No read addresses a word that the decoder or the loader writes in the same edge.
   * - Ownership
     - The loader writes only a slot that it is loading, never the slot being decoded and never a slot with decoder writes still scheduled. The decoder writes nothing to a slot after the stop decision has freed it.
   * - Write port
     - The writes of two layers never fall in the same edge.
   * - Deadlock
     - From every reachable state an edge in which a codeword finishes can be reached (Rumur liveness).

Decisions
~~~~~~~~~

1. The stop decision is taken when the last write of an iteration has landed.
   The read side does not wait for it and goes on with the first layer of the
   next iteration. On a stop, those reads are dropped and their scoreboard
   entries cleared. Nothing needs to be cancelled on the write side, because
   the next iteration's first write comes later than the decision. In the
   real schedule the decision lands at edge 26 after the last read of layer
   11 and the first write of layer 0 is at edge 36.
2. A slot returns to the loader only after the decoder's last write to it
   has landed, and the decoder starts a loaded slot only after the loader's
   last write has landed.
3. The scoreboard is one bit a column, shared by both slots. It may hold the
   first read of a new codeword for a write of the previous one, which costs
   a few cycles and nothing else.
4. The gap of 10 edges between layers is not needed for posterior data. A
   column that the previous layer still writes is held by the scoreboard, and
   any other column is not written in that edge. The model passes with a gap
   of 1 as well. The gap therefore serves the lane pipeline, and the plan's
   reason for it should say so.

Left out
~~~~~~~~

The loop model leaves out the lane arithmetic, the Q buffer, the check-state
memory and its prefetch, the word order inside a block on the write side, the
unloader's reads, the split of the posteriors over two SRAMs (both take the
same address) and reset. The real schedule is not run in Murphi, because its
12 layers and 24 columns add nothing to the rules above and only lengthen the
run. It is checked by the script below.

Schedule check
--------------

The script reads the schedule from the decoder's code description and fails
if a layer ends on a block whose shift is not a multiple of 8. It prints the
edges from each layer's last read to its first write (9 for every layer, bound
10), the stop-decision margin above and the scoreboard stalls of one iteration
(0).

Results
-------

The runs below used the verifier's default thread count on a 15-thread host.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Codeword protocol
     - 5,000,423
     - 23,396,890
     - 39 s
     - no error
   * - Decoder loop
     - 26,760
     - 107,040
     - 1 s
     - no error
   * - Schedule check
     - 
     - 
     - 
     - pass

The bound of item 3 on the queue was measured with the codeword model at 11
codeword starts, one frame and no reset, outside ``make model``. With 7
entries the queue overflows. With 8 the run found no error in 9,785,677
states (96 s).

Each check was also seen to fail on a copy of its model with one rule
changed: no scoreboard (stale read), scoreboard entries kept on a stop (no
progress), a slot started before the loader's last write (ownership), a write
pointer moved by truncation (drop with a free bank), no discard after a core
reset (pair out of place) and a collector that starts at the wrong decoder
(data).

Counterexamples
---------------

Each counterexample below is kept as a directed test in tests/cases/protocol.

.. list-table::
   :header-rows: 1

   * - Case
     - Model and rule
     - Trace
   * - ``queue_occupancy``
     - Codeword protocol with a queue of 3 entries a decoder (6).
     - The MAC takes nothing. Seven codewords are accepted. Each decoder holds a result in its unloader, a codeword being decoded and a loaded one, and the dealer opens the bank of the seventh codeword for decoder 0, so a seventh entry is pushed. This set the bound of item 3.
   * - ``truncate_bank_full``
     - Codeword protocol with the write pointer moved when ``fe_start`` cuts a codeword.
     - Codeword 0 fills bank 0 and waits for the dealer. Codeword 1 starts in bank 1 and is cut. The pointer moves to bank 0, so codeword 2 is dropped while bank 1 is free.
   * - ``reset_mid_codeword``
     - Codeword protocol without the discard after a core reset.
     - A core reset falls after the first pair of a codeword. The deinterleaver takes the next pair, the second of that codeword, as the start of a new one, and the decoder receives pairs out of place.
   * - ``stop_drops_reads``
     - Decoder loop with scoreboard entries kept when the stop drops the next iteration's reads.
     - The codeword converges after iteration 1 while layer 0 of iteration 2 has read column 0. Its entry stays pending, the next codeword's first read of column 0 waits for a write that never comes, and no codeword finishes again.
