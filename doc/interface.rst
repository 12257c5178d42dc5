Bukoba-RX interface
===================

Bukoba-RX takes chips from the analog front end on a 64-bit bus in the clk_fe
domain, delivers decoded codewords to the MAC on a 32-bit stream in the
clk_core domain and is configured over APB in the clk_apb domain. The three
clocks are asynchronous to each other. This document gives every port and
register of the top level `bukoba_rx` and of the decoder partition `ldpc_dec`
with the behaviour that a testbench checks. The algorithms behind the LLRs and
the decoded bits are given in the plan, section Function.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - core clock, 137 MHz (7.299 ns); 150 MHz (6.666 ns) in the 150 MHz grade
   * - ``clk_fe``
     - in
     - 
     - front-end clock, 124.8 MHz (8.012 ns)
   * - ``clk_apb``
     - in
     - 
     - APB clock, 50 MHz (20 ns)
   * - ``rst_core_n``, ``rst_fe_n``, ``rst_apb_n``
     - in
     - async
     - active-low reset of each domain, see Resets
   * - ``fe_valid``
     - in
     - clk_fe
     - beat valid
   * - ``fe_start``
     - in
     - clk_fe
     - first beat of a frame's payload, read only with ``fe_valid``
   * - ``fe_data[63:0]``
     - in
     - clk_fe
     - four chips; chip k has I in bits 16k+7:16k and Q in bits 16k+15:16k+8, two's complement, chip 0 first
   * - ``mac_valid``
     - out
     - clk_core
     - beat valid
   * - ``mac_data[31:0]``
     - out
     - clk_core
     - decoded bits, bit n of beat b is information bit 32b+n
   * - ``mac_last``
     - out
     - clk_core
     - last (ninth) beat of a codeword
   * - ``mac_status[15:0]``
     - out
     - clk_core
     - with ``mac_last``: sequence number in 15:8, converged in 4, iterations in 3:0, zero in 7:5; zero on other beats
   * - ``mac_ready``
     - in
     - clk_core
     - MAC accepts the beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - clk_apb
     - APB3 control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - clk_apb
     - byte address (bits 1:0 ignored), write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - clk_apb
     - read data, ready, error
   * - ``apb_irq``
     - out
     - clk_apb
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in[71:0]``, ``scan_out[71:0]``
     - in, out
     - 
     - scan chains, each shifted on the clock of its own domain; chains 0 to 63 are the four partitions' on clk_core (sixteen each, partition ``u_decN`` on chains 16N to 16N+15), chains 64 to 71 the top's own (64 to 66 on clk_fe, 67 to 69 on clk_core, 70 and 71 on clk_apb)

Streams
-------

The MAC stream and the partition links use valid/ready. A beat moves in each
cycle in which valid and ready are both high at the rising edge. Once valid is
high it stays high, with data, last and status unchanged, until the beat moves.
Ready may change at any time and never depends on valid in the same cycle.
Valid and data leave registers, and ready is registered by the receiver. Every
codeword on the MAC stream has exactly 9 beats, with ``mac_last`` on the ninth.
Beats are never lost or repeated, whatever the pattern of ``mac_ready``. The
one exception is a core reset, which can end a codeword before its
``mac_last``; the MAC must discard beats that no ``mac_last`` follows before
``mac_valid`` falls for the reset. ``mac_data``, ``mac_last`` and
``mac_status`` are undefined while ``mac_valid`` is low.

Codewords leave in the order in which they started in the deinterleaver.
Sequence numbers are 8 bits, start at 0 after a core reset, and count every
codeword that starts, including those dropped or truncated, so a gap in the
sequence numbers seen by the MAC tells how many were lost, modulo 256.

Front-end bus
-------------

A beat is taken in every clk_fe cycle with ``fe_valid`` high while the
receiver is enabled; beats with ``fe_valid`` low are ignored and do not count.
``fe_start`` on a valid beat marks the first beat of a frame. While the
receiver is enabled and after a frame start, every valid beat belongs to a
symbol: BURST_BEATS beats at burst position 0, BURST_BEATS beats at burst
position 1, then GUARD_BEATS ignored beats. A frame runs until the next
``fe_start``, a disable or a reset. Each symbol gives two LLRs, and every 288
symbols of a frame give one codeword.

The front end must align each frame's payload to the phase given by
PHASE_INIT within 45 degrees, because the tracker starts from that phase at
every ``fe_start``. At the fastest format (BURST_BEATS = 1, GUARD_BEATS = 0)
a symbol takes 2 beats and a codeword 576 beats.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk_core``
     - in
     - clock
   * - ``rst_core_n``
     - in
     - synchronous reset, active low, registered at the pin
   * - ``llr_valid``, ``llr_last``
     - in
     - beat valid, last (72nd) beat of a codeword
   * - ``llr_data[47:0]``
     - in
     - eight 6-bit LLRs, LLR j of beat b is code bit 8b+j in bits 6j+5:6j
   * - ``llr_ready``
     - out
     - the loader accepts the beat
   * - ``res_valid``, ``res_last``
     - out
     - result beat valid, last (ninth) beat
   * - ``res_data[31:0]``
     - out
     - decoded bits, bit n of beat b is information bit 32b+n
   * - ``res_status[4:0]``
     - out
     - with ``res_last``: converged in 4, iterations in 3:0; zero on other beats
   * - ``res_ready``
     - in
     - the collector accepts the beat
   * - ``cfg_max_iter[3:0]``
     - in
     - iteration limit, 1 to 8, latched when a codeword starts decoding
   * - ``scan_en``, ``test_mode``
     - in
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan chains

A partition has two codeword slots, one being decoded and one being loaded,
and a result buffer, so it holds at most three codewords: one whose result is
being unloaded, one being decoded and one being loaded. ``llr_ready`` is low
while no slot is free. While a codeword is being loaded it can fall for up to
21 cycles, because the decoder has the write port first (a layer of weight 7
writes 21 words back to back). It is high at most every other cycle while the
next beat can be a codeword's last, and it stays low from a codeword's last
beat until that beat is written. Results leave in the order in which
codewords were loaded. At 8 iterations, with ``res_ready`` high and a
codeword always loaded, a partition delivers a result at least every 3,400
cycles. Every input other than the links' ready is registered at its pin.

While ``res_valid`` is low, ``res_last`` is low and ``res_status`` is zero.
``res_data`` is zero as well, except in the three cycles before the first beat
of a result is offered. The result buffer fills from the top in those cycles,
so ``res_data`` holds that first beat shifted left by 24, 16 and then 8 bits.

Because ``rst_core_n`` is registered at the pin, the partition enters and
leaves reset one edge late. Every output is zero from the second rising edge
of ``clk_core`` at which ``rst_core_n`` is low until the second rising edge at
which it is high again. A reset discards every codeword held, but it does not
clear the memories.

Partition in test mode
~~~~~~~~~~~~~~~~~~~~~~

While ``test_mode`` is high, the SRAM wrappers hold all three memories idle,
so no word is read or written. The loader, the decoder and the unloader
otherwise run as in functional mode, and every read returns the word that was
last read before ``test_mode`` rose. A codeword that is loaded, decoded or
unloaded while ``test_mode`` is high has no defined result, but it still
leaves in order as nine beats under the link rules. Two properties follow:

- Every beat of a result unloaded entirely in test mode is one byte repeated
  four times, and all such results of one test-mode period are the same.
- A codeword decoded entirely in test mode stops after one or two iterations
  with converged set, or at its iteration limit with converged clear.

After ``test_mode`` falls, every codeword loaded from then on is decoded
normally, with no reset in between.

Registers
---------

Offsets are byte addresses on APB. Every access takes one wait state:
``apb_pready`` is low in the first cycle of the access phase and high in the
second. An access to an address not listed, a write to a read-only register,
or a write of a value that a field refuses, ends with ``apb_pslverr`` high and
changes nothing. Reads of unlisted addresses return zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x42525801
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0: RX_EN, receiver enable
   * - 0x008
     - MAX_ITER
     - RW
     - 8
     - 3:0: iteration limit; values outside 1 to 8 are refused
   * - 0x00C
     - FORMAT
     - RW
     - 0
     - 2:0: BURST_BEATS minus one; 11:8: GUARD_BEATS
   * - 0x010
     - SPREAD
     - RW
     - 0
     - 31:0: spreading code, bit n set negates chip n of a burst position
   * - 0x014
     - TRACK
     - RW
     - 0x00002600
     - 7:0: PHASE_INIT; 11:8: GAIN_SHIFT; 15:12: LLR_SHIFT
   * - 0x018
     - STATUS
     - RO
     - 0
     - 0: receiver running, high from an ``fe_start`` taken while RX_EN is set until RX_EN is cleared or an fe or APB reset; 1: configuration transfer in progress
   * - 0x020
     - CW_COUNT
     - RO
     - 0
     - 31:0: codewords delivered to the MAC
   * - 0x024
     - DROP_COUNT
     - RO
     - 0
     - 15:0: codewords dropped with no free bank; 31:16: codewords truncated by ``fe_start``
   * - 0x028
     - FAIL_COUNT
     - RO
     - 0
     - 31:0: codewords delivered without convergence
   * - 0x030
     - IRQ_STATUS
     - RW1C
     - 0
     - 0: drop; 1: truncation; 2: delivery without convergence
   * - 0x034
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS

``apb_irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE.
Unused fields read as zero and ignore writes.

The counters count in clk_core, stop at full scale instead of wrapping, and
are cleared only by a core reset. Every codeword that starts is counted once,
as delivered, dropped or truncated, and one cut short by clearing RX_EN is
counted when the next frame starts. A dropped codeword that ``fe_start`` cuts
short counts as dropped only, and a codeword that starts in the cycle in which
a bank is freed is dropped. The counters are copied to the APB side as a whole
by the status handshake, at least once every 64 clk_apb cycles. A read returns
the last copy, never a mix of two. IRQ_STATUS bits are set on the APB side
when a new copy shows that the matching counter moved. The first copy after a
core or APB reset sets no bit, so counters that restart from zero raise no
interrupt. IRQ_STATUS bits set before the first core reset after power-up are
undefined, so software clears IRQ_STATUS once every reset has been applied.

Configuration reaches the other domains through the configuration handshake.
STATUS bit 1 is high from a configuration write until its transfer has
landed. A transfer carries every configuration field at once and lands within
16 clk_apb cycles while clk_fe and clk_core run and neither is in reset; a
write made meanwhile lands with the transfer that follows, and STATUS bit 1
stays high until then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB read of a counter in the cycle in which a new copy lands
     - the read returns the old or the new copy, each complete
   * - Two APB reads around a counter update
     - the second value is never below the first, except across a core or APB reset; after an APB reset the counters read zero until the first copy has landed
   * - Event and IRQ_STATUS write-one-to-clear in the same cycle
     - the bit stays set
   * - Configuration write while a transfer is in flight
     - a second transfer follows with every field, so the last write always lands
   * - Configuration write during traffic
     - FORMAT, SPREAD and TRACK take effect at the next ``fe_start``; MAX_ITER at the next codeword that starts decoding in each partition; clearing RX_EN at once
   * - MAX_ITER changed while a codeword is being decoded
     - that codeword keeps the limit latched when it started
   * - Drop and delivery in the same core cycle
     - both counters move
   * - Loader write and decoder write to the posterior memory in the same cycle
     - the decoder writes and the loader waits a cycle; they never address the same codeword slot
   * - ``fe_start`` inside a codeword
     - the partial codeword is discarded and counted as truncated, its sequence number is skipped, and a new codeword starts with this beat
   * - A codeword starts while neither bank is free
     - the whole codeword is dropped and counted, and its sequence number is skipped
   * - Receiver disabled in mid-frame
     - beats are ignored from the next cycle, the partial codeword is discarded and counted as truncated when the next frame starts, and beats are ignored after enable until ``fe_start``

Receiver enable
---------------

Clearing RX_EN stops the receiver from taking beats, clears the symbol framer
and lets LLRs already formed reach the FIFO. The front-end clock gate closes
only once no FIFO write is pending. Setting RX_EN again has effect from the
next ``fe_start``. The dealer does not start a codeword until the
configuration has landed in the core domain after a reset.

Resets
------

In functional mode each reset input is asserted and released through a
two-flop synchronizer in its own domain, so every register of a domain enters
and leaves reset on one clock edge and no output changes between edges. All
clocks must run while any reset is asserted. A clock may stop outside reset
while nothing is in flight in its domain, and transfers to that domain wait
until it runs again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_fe_n``
     - 32 clk_fe cycles
     - receiver, framer, tracker and the FIFO's write side; the FIFO's read side is emptied in sequence
   * - ``rst_core_n``
     - 32 clk_core cycles
     - FIFO read side, deinterleaver, dealer, collector, all partitions, counters; the FIFO's write side is emptied in sequence
   * - ``rst_apb_n``
     - 16 clk_apb cycles
     - registers to their reset values, the APB side of both handshakes

A reset of one domain alone clears only that domain and the crossings that
touch it. A crossing is cleared in sequence: the side in reset raises a flag,
the other side synchronizes it, stops reading (the FIFO reads as empty, the
handshake idles) and acknowledges, and only then are the pointers or toggles
on both sides cleared. No running register samples a pointer or toggle while it
changes. The minimum lengths cover that round trip with margin.

While a domain is in reset its ports accept nothing: ``mac_valid`` is low,
``apb_pready`` is low and front-end beats are ignored. After a core reset the
deinterleaver discards LLRs until the next frame start, so the rest of an
interrupted frame is lost, and sequence numbers restart at 0. After either half
of a configuration handshake leaves reset, the APB side sends the whole
configuration again, including writes made during the reset. After the fe half
leaves reset the receiver stays disabled, and after the core half the dealer
stays stopped, until that half's transfer has landed. A core reset leaves the
receiver and an open frame running. After an APB reset the registers hold
their reset values, so the receiver is disabled.
An APB access in the first clk_apb cycle after the release of ``rst_apb_n``
completes normally. An access under way when ``rst_apb_n`` is asserted has no
defined outcome, and the master starts it again after the release.

Test mode
---------

``test_mode`` high bypasses the reset synchronizers, so the reset pins act
directly, holds every SRAM idle and opens every clock gate through its test
enable while ``scan_en`` is high. In test mode each reset pin is a
synchronous input of its own domain and must meet setup and hold at that
domain's clock.

A reset pin that is low while ``test_mode`` is high puts its domain into
reset at the first rising edge of the domain's clock at which the pin is low,
two edges earlier than through the synchronizer, and takes it out at the
first rising edge at which the pin is high again. The partitions follow one
edge later, because each registers its reset at its pin. With ``scan_en``
low, a core reset in test mode acts as follows.

.. list-table::
   :header-rows: 1

   * - Rising edge of clk_core
     - Effect
   * - first with ``rst_core_n`` low
     - the top's core registers are in reset, so from this edge ``mac_valid`` and ``mac_last`` are low, ``mac_status`` is zero and a beat waiting for the MAC is withdrawn
   * - second with ``rst_core_n`` low
     - the partitions are in reset
   * - first with ``rst_core_n`` high
     - the top's core registers leave reset, and ``mac_valid`` stays low until a codeword is delivered
   * - second with ``rst_core_n`` high
     - the partitions leave reset

The minimum length of 32 clk_core cycles holds in test mode as well, because
the crossings are still cleared in sequence through their own synchronizers.
The reset clears what a core reset in functional mode clears, and the same
holds afterwards: the counters read zero once the next copy has landed,
sequence numbers restart at 0, LLRs are discarded until the next frame start
and the dealer waits for the configuration to land again. A codeword decoded
while ``test_mode`` is high has no defined result (see Partition in test
mode), so traffic that must decode waits until ``test_mode`` has fallen.

``test_mode`` may change only while every reset pin has kept its level for at
least three rising edges of its clock, so that the synchronizer and the pin
agree. A change within two edges of a change of a reset pin can end a reset
early or start a second one shorter than the minimum length.
