Bukoba-RX integration notes
===========================

Bukoba-RX is delivered as one hardened top level, ``bukoba_rx``, that holds
four copies of the hardened decoder partition ``ldpc_dec``. The chip sees only
the top's ports, which the interface document (Bukoba-RX interface) gives in
full. Two products are handed over. The 137 MHz product is the top laid out
in release 1.11 on the partitions of the same release, which carry the offset
min-sum change as a metal-only ECO. The 150 MHz grade of release 1.11 (levels
``ldpc_dec_150`` and ``bukoba_rx_150``) is laid out from the offset min-sum
RTL in the same outlines and pins. Both products therefore have the same
function, and they differ in the core clock and in their layouts.

Clocks and resets
-----------------

The block takes three clocks that have no phase relation to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency (period)
     - Pin edge
     - Interface
   * - ``clk_core``
     - 137 MHz (7.299 ns), 150 MHz (6.666 ns) in the 150 MHz grade
     - east
     - MAC stream
   * - ``clk_fe``
     - 124.8 MHz (8.012 ns)
     - west
     - front-end bus
   * - ``clk_apb``
     - 50 MHz (20 ns)
     - east
     - APB

Every reset is taken through a two-flop synchronizer in its own domain, and
the crossings between domains are cleared in sequence. Each clock must
therefore run while any reset is asserted. The resets may be asserted and
released in any order and at any time. In functional mode the constraints
bound each reset input to one core period and check no hold on it, because
of the synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_fe_n``
     - 32 clk_fe cycles
   * - ``rst_core_n``
     - 32 clk_core cycles
   * - ``rst_apb_n``
     - 16 clk_apb cycles

Interfaces
----------

Each port budget below is the chip's share of the clock period outside the
block, counted from the mean clock arrival at the top's registers (section
Hand-off constraints). The constraints take the chip's minimum delay as
0.0 ns on every port, in both modes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Pin edge
     - Budget outside the block
   * - Front end
     - ``fe_valid``, ``fe_start``, ``fe_data[63:0]`` (in)
     - clk_fe
     - west
     - 4.0 ns from the clock edge to the pins
   * - MAC
     - ``mac_valid``, ``mac_data[31:0]``, ``mac_last``, ``mac_status[15:0]`` (out), ``mac_ready`` (in)
     - clk_core
     - east
     - 2.9 ns in each direction
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` (in), ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``apb_irq`` (out)
     - clk_apb
     - east
     - 8.0 ns in each direction

Front end
~~~~~~~~~

The front end drives ``fe_valid``, ``fe_start`` and ``fe_data`` from clk_fe
registers. It must present each frame's payload within 45 degrees of the
carrier phase that PHASE_INIT gives, because the phase tracker restarts from
that value at every ``fe_start``.

MAC
~~~

The MAC stream is a valid/ready stream. Each codeword is nine beats with the
status on the last. A core reset can end a codeword before its last beat, so
the MAC must discard beats that no ``mac_last`` follows before ``mac_valid``
falls for the reset. Sequence numbers show codewords that were dropped or
cut short.

APB
~~~

The register interface is APB3 with one wait state on every access.
``apb_irq`` is a level interrupt.

Test
----

``test_mode`` and ``scan_en`` are both 0 in functional use. In scan shift both
are 1, and every clock runs at 25 MHz, the three at one period and phase. The
72 chains are loaded through ``scan_in[71:0]`` and unloaded through
``scan_out[71:0]``, one clock domain a chain, with at most 360 flops each.
``test_mode`` bypasses the reset synchronizers, so each reset pin is then a
synchronous input of its own domain, and it holds every SRAM idle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Shift clock
   * - 16N to 16N+15
     - partition ``u_decN``
     - clk_core
   * - 64 to 66
     - top
     - clk_fe
   * - 67 to 69
     - top
     - clk_core
   * - 70 and 71
     - top
     - clk_apb

The longest chain has 322 flops in a partition and 348 in the top (scan
shift check in the clean run of ``make signoff`` at commit fb78f66).

Each scan input and output is counted against the clock of its chain, in
functional mode as in shift mode. ``scan_en`` and ``test_mode`` are counted
against clk_core. In shift mode each reset pin is an input of its own domain
with 4.0 ns outside the block.

.. list-table:: Test port budgets outside the block (ns)
   :header-rows: 1

   * - Ports
     - Functional mode
     - Shift mode
   * - ``scan_in``, ``scan_out``
     - 2.9
     - 4.0
   * - ``scan_en``, ``test_mode``
     - 2.9, held at 0
     - 4.0, held at 1

Scan enable window
~~~~~~~~~~~~~~~~~~

The constraints hold ``scan_en`` and ``test_mode`` constant in both timed
modes. The tester must change ``scan_en`` only at the falling edge of the
shift clock, 20 ns from either rising edge, with every clock at 25 MHz, and
``test_mode`` likewise. ``make scan-enable-window`` times that change on the
whole block, from the port through the top's distribution and each
partition's network to every scan flop and scan clock gate (25,116 loads),
and ``test_mode`` to its 664 loads. It reads the sign-off netlists and
extraction of the clean run of ``make signoff`` at commit fb78f66 for the
137 MHz product, and those of the clean run of ``make signoff-150`` at
commit c4e093f for the 150 MHz grade.

.. list-table:: Arrival after the falling edge and slack against the window (ns)
   :header-rows: 1

   * - Port, corner
     - Latest arrival
     - Earliest arrival
     - Least setup slack
     - Least hold slack
     - 150 MHz grade, latest / least setup slack
   * - ``scan_en``, slow
     - 6.03 (``u_deint`` register)
     - 0.31
     - 13.70 (``u_dec3`` clock gate)
     - 18.01
     - 7.71 / 12.15
   * - ``scan_en``, fast
     - 2.42
     - 0.12
     - 16.91
     - 19.20
     - 2.78 / 16.46
   * - ``test_mode``, slow
     - 5.74
     - 0.87
     - 13.43
     - 17.96
     - 6.41 / 12.82
   * - ``test_mode``, fast
     - 2.29
     - 0.36
     - 16.65
     - 19.19
     - 2.44 / 16.52

The partition pins of ``u_dec1`` and ``u_dec3`` are reached 3.9 and 4.2 ns
after the edge at the slow corner, and those of ``u_dec0`` and ``u_dec2``
3.3 and 2.2 ns, because the top's distribution is the timing repair's
buffers behind a ``sg13g2_buf_1`` port buffer. Each partition's network then
takes up to 1.9 ns. The window holds by more than 12 ns at every load, so the
enable's change needs no timed mode of its own.

Power and floorplan
-------------------

The block is about 3.0 by 2.2 mm. The four partitions, each 1,473.12 by
914.76 um, sit in the corners round a band of the top's own logic that runs
from the west to the east edge, with the two deinterleaver SRAMs in its
middle. The block routes on Metal1 to TopMetal1, and its supply grid is on
TopMetal2. Its signal pins are on Metal3 on the west and east edges, inside
the band.

.. list-table:: Pins from north to south
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - scan ports of ``u_dec0``, then ``clk_fe``, ``rst_fe_n`` and the front-end bus, then ``scan_en``, ``test_mode`` and half of the top's own chains, then scan ports of ``u_dec2``
   * - East
     - scan ports of ``u_dec1``, then ``clk_core``, ``rst_core_n`` and the MAC stream, then ``clk_apb``, ``rst_apb_n`` and APB, then the other chains of the top, then scan ports of ``u_dec3``

The static drop of the block is limited to 3% of the supply on each rail.
Because the drops of the partition and the top add, the sign-off limits of
each level allow it 1.5% of its own (``ir_drop_pct`` of ldpc_dec and of
bukoba_rx), and the IR sum check (``make ir-total``) holds the sum of both
levels to 3% on each rail. These figures run from the top's TopMetal2 straps
down to the cells. The drop in the chip's own grid up to those straps is
outside them.

.. list-table:: Static IR drop (percent of the supply)
   :header-rows: 1

   * - Level
     - 137 MHz, VDD
     - 137 MHz, VSS
     - 150 MHz grade, VDD
     - 150 MHz grade, VSS
   * - Partition
     - 0.069
     - 0.049
     - 0.065
     - 0.056
   * - Top
     - 0.202
     - 0.149
     - 0.244
     - 0.167
   * - Sum (``make ir-total``)
     - 0.271 (ECO'd 0.270)
     - 0.198 (ECO'd 0.196)
     - 0.310
     - 0.223

The 137 MHz figures come from the clean run of ``make signoff`` at commit
fb78f66, and the grade's from the clean run of ``make signoff-150`` at
commit c4e093f.

Supply power
~~~~~~~~~~~~

The power goals of the specification (31.0 mW a partition, 138.0 mW for the
top with its four partitions, and 33.9 and 151.0 mW for the 150 MHz grade)
are judged on the sign-off's power analysis of the workload runs, at the
typical corner in func mode. That analysis weighs each state of an SRAM's
clock pin with the enables taken as independent signals. In the partition
each port's memory enable is the same net as its read or write enable, and
the deinterleaver SRAMs' read and write enables are their memory enable
gated by the write select, behind a gated clock. In the clean run of ``make
signoff`` and ``make power-estimate`` at commit fb78f66 the analysis
therefore gives the three SRAMs of a partition 9.31 mW of internal power
where their counted states give 14.87 mW, and each deinterleaver SRAM
0.74 mW where its states give 2.02 mW.

The supply estimate (``make power-estimate``, method in the run record of
the power breakdown) counts each SRAM's states at its own clock edges in a
rerun of the same workload and puts that in place of the analysis' SRAM
internal power. A supply budget should take the estimate. The goals stay
judged like for like on the sign-off figure, on which they were set.

.. list-table:: Power on the sign-off workloads (mW)
   :header-rows: 1

   * - Level
     - 137 MHz, sign-off figure (goal)
     - 137 MHz, supply estimate
     - 150 MHz grade, sign-off figure (goal)
     - 150 MHz grade, supply estimate
   * - Partition
     - 29.669 (31.0)
     - 35.230
     - 32.152 (33.9)
     - 38.231
   * - Partition, ECO'd
     - 29.287 (31.0)
     - 34.838
     -
     -
   * - Top with four partitions
     - 132.836 (138.0)
     - 157.640
     - 144.035 (151.0)
     - 171.032
   * - Top, ECO'd
     - 131.305 (138.0)
     - 156.072
     -
     -

The 137 MHz figures come from the clean run of ``make signoff`` and ``make
power-estimate`` at commit fb78f66. The grade's sign-off figures come from
the clean run of ``make signoff-150`` at commit c4e093f, and its supply
estimates from ``make power-estimate-150`` on that run's build. The grade takes
the offset change in its netlist and has no ECO'd level.

The hand-off of the 137 MHz product is the ECO'd design, so a supply budget
takes 156.1 mW for the block on the workload, of which 34.8 mW is each
partition. For the 150 MHz grade it takes 171.0 mW, of which 38.2 mW is each
partition. These figures are typical-corner
averages over the workload run and include no margin for a busier traffic
pattern or the slow or fast corner's leakage.

Hand-off views
--------------

The 137 MHz product is handed over as its ECO'd design. That is the base
top's own routed database of release 1.11 with four copies of the ECO'd
partition of the same release, which carries the offset min-sum change (plan,
section Offset min-sum change).
``make handoff`` collects its views into build/handoff, one folder a level,
with a SHA256SUMS file. They are built by ``make signoff`` from a clean
checkout and are not kept in the repository. In the clean run of commit
fb78f66, ``make handoff`` wrote 27 files and verified their checksums.

No level of either product is signed off. Each partition's sign-off run
passes every check but its mutant draw (24 of 30 caught against 26), and each
top's run is open through its partition. Every level therefore ends in
SIGNOFF OPEN in the clean runs of commits fb78f66 and c4e093f.

.. list-table::
   :header-rows: 1

   * - File
     - Comes from
   * - ``ldpc_dec.def``, ``ldpc_dec.odb``, ``ldpc_dec.v``
     - the ECO'd partition database (``make eco``) as the layout tool writes it, the ODB in the layout tool's own format
   * - ``ldpc_dec.gds``
     - the same database streamed and merged with the SRAM layouts
   * - ``ldpc_dec.lef``
     - abstract of the ECO'd database, equal in outline and pins to the base abstract (``make eco-lef-compare``)
   * - ``ldpc_dec_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the ECO'd database, one session a corner, from its final extraction and the functional constraints less port drivers and case analysis
   * - ``ldpc_dec_CORNER.spef``
     - the extraction of the partition's whole sign-off run at each corner
   * - ``ldpc_dec.func.sdc``, ``ldpc_dec.shift.sdc``
     - written from the ECO'd database with the committed constraints of each mode (see Hand-off constraints)
   * - ``ldpc_dec.budgets.toml``
     - the port budgets (section Assembly and timing)
   * - ``bukoba_rx.def``, ``bukoba_rx.odb``, ``bukoba_rx.v``
     - the base top's routed database, unchanged by the ECO
   * - ``bukoba_rx.gds``
     - the top's database merged with the ECO'd partition's GDS and the SRAMs' (``make eco-top``)
   * - ``bukoba_rx.lef``, ``bukoba_rx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the top's abstract and timing models for a parent level, timed with the ECO'd partition's models
   * - ``bukoba_rx_CORNER.spef``
     - the extraction of the top's whole sign-off run at each corner
   * - ``bukoba_rx.func.sdc``, ``bukoba_rx.shift.sdc``
     - written from the top's database with the committed constraints of each mode (see Hand-off constraints)

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. The
checksum list covers every other file of the folder. ``make handoff``
verifies it with ``sha256sum --check`` once it is written and fails on any
mismatch.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints count every port budget from the mean clock arrival
at the level's own registers, through procedures that they read from the
sign-off installation of the build machine, which an integrator's timing
tool cannot read. The hand-off SDC of each level and mode is written by a
timing session of the hand-off folder's own views: the slow corner's Liberty
(for the top, with the partition's), the routed database, the slow corner's
SPEF and the committed SDC of the mode, read with the clock tree marked as
built, and then ``write_sdc``. In the written file the clocks are propagated,
and each port delay names as its reference pin (``-reference_pin``) the
register clock pin that lies nearest the mean arrival at the slow corner.
The file reads no other file. The reasons for the exceptions stand only in
the committed constraints.

``make handoff`` then reads each written file alone, in a new session with
only the level's hand-off netlist, the kit's cell and SRAM Liberty and, for
the top, the partition's hand-off Liberty. The session refuses any
``source``. The target fails on an error or a timer warning while the file is
read, and when the clocks defined differ from the level's (``clk_core`` for
ldpc_dec, and ``clk_core``, ``clk_fe`` and ``clk_apb`` for bukoba_rx).
``make handoff-sdc-case`` shows the check refusing the committed partition
SDC, which sources the helper procedures.

Assembly and timing
-------------------

The top instantiates the partition four times from the one abstract and GDS.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Scan chains of the top
   * - ``u_dec0``
     - north-west
     - R0
     - 0 to 15
   * - ``u_dec1``
     - north-east
     - MY
     - 16 to 31
   * - ``u_dec2``
     - south-west
     - MX
     - 32 to 47
   * - ``u_dec3``
     - south-east
     - R180
     - 48 to 63

Inside the top, each partition is timed by its Liberty model at the corner in
use. Every partition port has a budget on each side of the boundary, counted
from the mean clock arrival at each level's registers, and the top's
constraints keep the top's side within it. The partition's budget file in the
hand-off folder holds the budgets.

.. list-table:: Partition port budgets, top's side / partition's side (ns)
   :header-rows: 1

   * - Ports
     - Mode
     - 137 MHz
     - 150 MHz grade
   * - ``rst_core_n``, ``cfg_max_iter``, ``llr_*``, ``res_*``
     - functional
     - 3.65 / 3.65
     - 3.333 / 3.333
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - functional
     - 5.0 / 2.299
     - 4.6 / 2.066
   * - every port
     - shift
     - 20 / 20
     - 20 / 20

For flat timing, link the top's netlist with the partition's in all four
places and read the top's SPEF once and the partition's SPEF once for each
copy (``read_spef -path u_decN``), with the top's SDC of the mode.

The top's clk_core trunk to the four partition clock pins is planned. From
the clk_core port, ``sg13g2_buf_8`` repeaters run to a hub between the
columns of partitions, and a leaf drives each pin (cells ``clock_trunk_*``).
The tree below is built against the pins' arrival plus the insertion delay
that the partition models give, so that each copy's registers lie within
0.15 ns of the mean arrival at the top's own registers (the clock skew
check). The partition's SRAMs are clocked before its registers. A chip-level
tree that balances against the top's Liberty models takes the insertion
delay from them.

.. list-table:: Mean clock arrival at the registers (ns), slow / fast corner
   :header-rows: 1

   * - Clock and sinks
     - 137 MHz
     - 150 MHz grade
   * - clk_core, partition pin to its registers
     - 2.08 / 0.81 (1.27 at the typical corner)
     - 2.04 / 0.79
   * - clk_core, top port to the top's registers
     - 3.20 / 1.27
     - 3.21 / 1.26
   * - clk_core, top port to the partitions' registers
     - 3.13 to 3.16 / 1.24 to 1.26
     - 3.17 / 1.26
   * - clk_fe, top port to its registers
     - 1.90 / 0.74
     - 2.01 / 0.78
   * - clk_apb, top port to its registers
     - 0.76 / 0.29
     - 0.78 / 0.30

The 137 MHz figures come from ``make clock-skew`` in the clean run of ``make
signoff`` at commit fb78f66. The partition's own row is that of its session
alone in the same run. The grade's figures come from the clean run of ``make
signoff-150`` at commit c4e093f.

Resets enter each partition at ``rst_core_n``, which is registered at the pin
and synchronized in the top. The scan ports of each partition are chains 16N
to 16N+15 of the top, shifted on clk_core. Supply pins are VDD and VSS on
TopMetal1 straps of the partition, joined by the top's TopMetal2 grid, and the
top's own pins are its TopMetal2 straps, fed from both the west and east die
edges. The static drop of each level and of the block is given in section
Power and floorplan.

150 MHz grade
-------------

The 150 MHz grade (levels ``ldpc_dec_150`` and ``bukoba_rx_150``) runs
clk_core at 6.666 ns. It is built from the offset min-sum RTL, so its function
is that of the ECO'd 137 MHz design, with its own layouts of both levels and
no metal-only change. Its pins, their order, shapes and layers, the outlines,
the SRAM places, the partition places and channels, clk_fe, clk_apb, the
shift clock, the top's port budgets, the scan port constraints and the
clk_core trunk are those of the 137 MHz product. The crossings and the reset
inputs are bounded to one core period of 6.666 ns.

The two products are not mixed. A top of one grade takes only the partition
views of the same grade. ``make handoff-150`` writes the same file set as
``make handoff``, under the same file names but for the budget file, from the grade's own databases
and sign-off runs, into build/grade_150/handoff with its own SHA256SUMS. Its
partition files come from the grade's routed partition, which has no ECO.
The partition's budget file of the grade is ``ldpc_dec_150.budgets.toml``, with
the grade's budgets of section Assembly and timing. In the clean run of
commit c4e093f, ``make handoff-150`` wrote 27 files and verified their
checksums.

The grade's scan enable window, static drop, power and insertion delays
stand beside those of the 137 MHz product in sections Test, Power and
floorplan, Supply power and Assembly and timing. Inside each partition of
the grade ``scan_en`` reaches its slowest load 1.93 ns after the pin at the
slow corner and its fastest 0.34 ns after it at the fast corner (``make
networks-check-150`` in the clean run of commit c4e093f), well inside the
20 ns half period.
