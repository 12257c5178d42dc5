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

The constraints hold ``scan_en`` and ``test_mode`` constant in both timed
modes. The tester must change ``scan_en`` only at the falling edge of the
shift clock, 20 ns from either rising edge, with every clock at 25 MHz, and
``test_mode`` likewise. ``make scan-enable-window`` times that change on the
whole block, from the port through the top's distribution and each
partition's network to every scan flop and scan clock gate (25,459 loads),
and ``test_mode`` to its 663 loads, with sign-off's netlists and extraction
(release 1.7, clean run of ``make signoff``; 150 MHz grade, release 1.6
files).

.. list-table:: Arrival after the falling edge and slack against the window (ns)
   :header-rows: 1

   * - Port, corner
     - Latest arrival
     - Earliest arrival
     - Least setup slack
     - Least hold slack
     - 150 MHz grade, latest / least setup slack
   * - ``scan_en``, slow
     - 9.25 (``u_dec3`` clock gate)
     - 0.71
     - 10.67
     - 18.23
     - 7.49 / 12.10
   * - ``scan_en``, fast
     - 3.43
     - 0.17
     - 15.86
     - 19.29
     - 2.68 / 16.48
   * - ``test_mode``, slow
     - 8.87
     - 0.77
     - 10.24
     - 18.02
     - 6.68 / 12.43
   * - ``test_mode``, fast
     - 3.53
     - 0.32
     - 15.39
     - 19.19
     - 2.45 / 16.47

The partition pins of ``u_dec1`` and ``u_dec3`` are reached 7.2 and 7.4 ns
after the edge at the slow corner, and those of ``u_dec0`` and ``u_dec2``
3.8 and 3.6 ns, since the top's distribution is the timing repair's buffers
behind a ``sg13g2_buf_2`` port buffer; each partition's network then takes
up to 1.9 ns. The window holds by more than 10 ns at every load, so the
enable's change needs no timed mode of its own.

Power and floorplan
-------------------

The block is about 3.0 by 2.2 mm, with the front-end bus on the west edge and
the MAC stream and APB on the east edge. It routes on Metal1 to TopMetal1, and
its supply grid is on TopMetal2.

The static drop of the block is limited to 3% of the supply on each rail.
Because the drops of the partition and the top add, the sign-off limits of
each level allow it 1.5% of its own (``ir_drop_pct`` of ldpc_dec and of
bukoba_rx), and the IR sum check (``make ir-total``) holds the sum of both
levels to 3% on each rail. On release 1.0 the sum is 0.316% on VDD and 0.245%
on VSS, and on the base design 0.316% and 0.246% (run record make signoff from
a clean checkout). These figures run from the top's TopMetal2 straps down to
the cells. The drop in the chip's own grid up to those straps is outside them.

Supply power
~~~~~~~~~~~~

The power goals of the specification (31.0 mW a partition, 138.0 mW for the
top with its four partitions) are judged on the sign-off's power analysis of
the workload runs, at the typical corner in func mode. That analysis weighs
each state of an SRAM's clock pin with the enables taken as independent
signals. In the partition each port's memory enable is the same net as its
read or write enable, and the deinterleaver SRAMs' read and write enables
are their memory enable gated by the write select, behind a gated clock. The
analysis therefore gives the three SRAMs of a partition 9.46 mW of internal
power where their counted states give 15.02 mW (release 1.2), and each
deinterleaver SRAM 0.74 mW where its states give 2.02 mW. The supply estimate
(``make power-estimate``, method in the run record of the power breakdown)
counts each SRAM's states at its own clock edges in a rerun of the same
workload and puts that in place of the analysis' SRAM internal power. A
supply budget should take the estimate. The goals stay judged like for like
on the sign-off figure, on which they were set.

.. list-table:: Power on the sign-off workloads (mW)
   :header-rows: 1

   * - Level
     - Release
     - Sign-off figure (goals)
     - Supply estimate
   * - Partition
     - 1.1
     - 36.520
     - 42.081
   * - Top with four partitions
     - 1.1
     - 161.641
     - 186.444
   * - Partition, ECO'd
     - 1.1
     - 36.180
     - 41.741
   * - Top, ECO'd
     - 1.1
     - 160.281
     - 185.087
   * - Partition
     - 1.2 and 1.3
     - 30.532
     - 36.093
   * - Top with four partitions
     - 1.2 and 1.3
     - 136.358
     - 161.161
   * - Partition, ECO'd
     - 1.2 and 1.3
     - 30.258
     - 35.820
   * - Top, ECO'd
     - 1.2 and 1.3
     - 135.261
     - 160.067
   * - Partition
     - 1.4
     - 30.143
     - 35.704
   * - Top with four partitions
     - 1.4
     - 134.607
     - 159.410
   * - Partition, ECO'd
     - 1.4
     - 29.854
     - 35.416
   * - Top, ECO'd
     - 1.4
     - 133.451
     - 158.258
   * - Partition
     - 1.5
     - 30.118
     - 35.679
   * - Top with four partitions
     - 1.5
     - 134.701
     - 159.504
   * - Partition, ECO'd
     - 1.5
     - 29.828
     - 35.389
   * - Top, ECO'd
     - 1.5
     - 133.540
     - 158.346
   * - Top with four partitions
     - 1.7 (partitions of 1.5)
     - 134.635
     - 159.438
   * - Top, ECO'd
     - 1.7
     - 133.474
     - 158.280

The hand-off is the ECO'd design, so a supply budget for release 1.7 takes
158.3 mW for the block on the workload, of which 35.4 mW is each partition. Both
figures are typical-corner averages over the workload run and include no
margin for a busier traffic pattern or the slow or fast corner's leakage.

Hand-off views
--------------

Release 1.0 is the ECO'd design (plan, section Offset min-sum change): the
base top's own routed database with four copies of the ECO'd partition.
``make handoff`` collects its views into build/handoff, one folder a level,
with a SHA256SUMS file. They are built by ``make signoff`` from a clean
checkout and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Comes from
   * - ``ldpc_dec.def``, ``ldpc_dec.odb``, ``ldpc_dec.v``
     - the ECO'd partition database (``make eco``), written by the layout tool; the ODB is the layout tool's own format
   * - ``ldpc_dec.gds``
     - the same database streamed and merged with the SRAM layouts
   * - ``ldpc_dec.lef``
     - abstract of the ECO'd database; equal in outline and pins to the base abstract (``make eco-lef-compare``)
   * - ``ldpc_dec_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the ECO'd database, one session a corner, from its final extraction and the functional constraints less port drivers and case analysis
   * - ``ldpc_dec_CORNER.spef``
     - the extraction of the partition's whole sign-off run at each corner
   * - ``ldpc_dec.func.sdc``, ``ldpc_dec.shift.sdc``
     - written from the ECO'd database with the committed constraints of each mode (see Hand-off constraints)
   * - ``ldpc_dec.budgets.toml``
     - the port budgets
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

The checksum list covers every other file of the folder. ``make handoff``
verifies it with ``sha256sum --check`` once it is written and fails on any
mismatch.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints count every port budget from the mean clock arrival
at the level's own registers, through procedures that they read from the
sign-off installation of the build machine, which an integrator's timing
tool cannot read. The hand-off SDC of each level and mode is written by a timing
session of the hand-off folder's own views: the slow corner's Liberty (for the
top, with the partition's), the routed database, the slow corner's SPEF and
the committed SDC of the mode, read with the clock tree marked as built, and
then ``write_sdc``. In the written file the clocks are propagated, and each
port delay names as its reference pin (``-reference_pin``) the register clock
pin that lies nearest the mean arrival at the slow corner. The file reads no
other file. The reasons for the exceptions stand only in the committed
constraints.

``make handoff`` then reads each written file alone, in a new session with
only the level's hand-off netlist, the kit's cell and SRAM Liberty and, for
the top, the partition's hand-off Liberty. The session refuses any
``source``. The target fails on an error or a timer warning while the file is
read, and when the clocks defined differ from the level's (``clk_core`` for
ldpc_dec, and ``clk_core``, ``clk_fe`` and ``clk_apb`` for bukoba_rx).
``make handoff-sdc-case`` shows the check refusing the committed partition
SDC, which sources the helper procedures.

Assembly and timing
~~~~~~~~~~~~~~~~~~~

The top instantiates the partition four times (``u_dec0`` R0, ``u_dec1`` MY,
``u_dec2`` MX, ``u_dec3`` R180) from the one abstract and GDS. Inside the top,
each partition is timed by its Liberty model at the corner in use. Every
partition port has a budget of 3.65 ns on each side of the boundary in
functional mode and 20 ns in shift mode (``ldpc_dec.budgets.toml``), counted
from the mean clock arrival at each level's registers, and the top's
constraints keep the top's side within it. For flat timing, link the top's
netlist with the partition's in all four places and read the top's SPEF once
and the partition's SPEF once for each copy (``read_spef -path u_decN``), with
the top's SDC of the mode.

The partition's clock pin reaches its registers in about 2.02 ns at the slow
corner, 1.24 ns at the typical and 0.79 ns at the fast corner (mean arrival at
its registers, release 1.5), and its SRAMs earlier. The top's clk_core trunk
to the four partition clock pins is planned: from the clk_core port,
``sg13g2_buf_8`` repeaters to a hub between the columns of partitions and a
leaf at each pin (cells ``clock_trunk_*``). The tree below is built against
the pins' arrival plus the insertion delay that the models give, so that each
copy's registers lie within 0.15 ns of the mean arrival at the top's own
registers (the clock skew check).

The top's functional constraints count each scan input and output against
the clock of its chain, as shift mode does: chains 64 to 66 on clk_fe, 70
and 71 on clk_apb and the rest on clk_core, each with 2.9 ns. ``scan_en``
and ``test_mode`` are counted against clk_core and held by case analysis.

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
clk_core at 6.666 ns and is built from the offset min-sum RTL, so its
function is that of the ECO'd 137 MHz design, with its own layouts of both
levels. Its pins, their order, shapes and layers, the outlines, the SRAM
places, the partition places and channels, clk_fe, clk_apb, the shift clock
and the top's port budgets are those of the 137 MHz product, and the
crossings are bounded to one core period of 6.666 ns. The two products are
not mixed: a top of one grade takes only the partition views of the same
grade. ``make handoff-150`` writes the same file set as ``make handoff``,
from the grade's own databases and sign-off runs, into build/grade_150/handoff
with its own SHA256SUMS. The partition's budget file of the grade is
``ldpc_dec_150.budgets.toml``.

At 150 MHz each functional partition port takes 3.333 ns on each side of
the boundary. The scan ports take 4.3 ns on the top's side and 2.366 ns on
the partition's in functional mode (5.0 and 2.299 ns at 137 MHz), and 20 ns
on each side in shift mode as before. The scan port constraints and the
planned clk_core trunk are those of the 137 MHz top since release 1.7
(section Assembly and timing).

Insertion delays of the grade (mean arrival at the registers, release 1.6,
clean run of ``make signoff-150``; the clock skew check gives them by group):

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow corner (ns)
     - Fast corner (ns)
     - 137 MHz, release 1.5 (slow / fast)
   * - clk_core, partition pin to its registers
     - 2.01
     - 0.78
     - 2.02 / 0.79
   * - clk_core, top port to the top's registers
     - 3.09
     - 1.22
     - 3.48 / 1.36
   * - clk_core, top port to the partitions' registers
     - 3.04 to 3.05
     - 1.22
     - 3.43 to 3.45 / 1.35 to 1.36
   * - clk_fe, top port to its registers
     - 1.75
     - 0.68
     - 2.08 / 0.81
   * - clk_apb, top port to its registers
     - 0.69
     - 0.27
     - 0.79 / 0.31

The tester's window for ``scan_en`` is that of section Test: it changes only
at the falling edge of the 25 MHz shift clock. Inside each partition of the
grade it reaches its slowest load 2.12 ns after the pin at the slow corner
and its fastest 0.37 ns after it at the fast corner (``make
networks-check-150``), well inside the 20 ns half period.

The power on the sign-off workloads at 150 MHz is 32.6 mW a partition
(goal 33.9 mW) and 145.6 mW for the top with its four partitions (goal
151.0 mW). A supply budget should take the estimate, 38.7 mW a
partition and 172.7 mW for the top (``make power-estimate-150``). The static
drop is 0.066% in the partition and 0.244% in the top, 0.310% in all on VDD
and 0.215% on VSS, against 3%.

Changes from release 1.0
------------------------

Release 1.1 changes nothing at the pins of either level: the ports, their
order, shapes and layers, the outlines, the clocks, the port budgets and the
constraints are those of 1.0, and so is the function of the ECO'd design. The
layouts are new, because both levels now carry spare cells for metal-only
changes (27 clusters in the partition, six in the top). The integrator must
therefore take every view of 1.1 together: the partition's abstract, Liberty
of each corner, GDS and SPEF, and the top's database, GDS, abstract, Liberty
and SPEF. The partition's timing models differ from those of 1.0 by a few ps
on the port arcs and the clock insertion delay, and the spare flops add one
or two flops to each scan chain (at most 317 a partition chain and 348 a top
chain). A later change of the check-node update can be taken in the metal
layers on these layouts.

Changes from release 1.1
------------------------

Release 1.2 takes the power down at the same function and pins. The ports,
their order, shapes and layers, the outlines, the SRAM places, the clocks, the
port budgets and the constraints are those of 1.1, and what is seen at every
port in every cycle is unchanged. The partition's RTL holds the inputs of its
register banks still between their loads and gates three more banks' clocks,
and both levels' clock trees are built from smaller buffers, so every layout
and view is new. The integrator takes every view of 1.2 together: the
partition's abstract, Liberty of each corner, GDS and SPEF, and the top's
database, GDS, abstract, Liberty and SPEF.

The clock insertion delay grows. The partition's registers are reached about
2.08 ns after its clock pin at the slow corner (1.44 ns in 1.1), and the top's
clk_core registers about 3.18 ns after the top's clk_core port (slow), 1.93 ns
(typical) and 1.21 ns (fast). A chip-level tree that balances against the
top's Liberty models takes the new insertion delay from them. The power on the
sign-off workloads is 30.5 mW a partition and 136.4 mW for the top with its
four partitions, against 36.5 and 161.6 mW in 1.1, and the static drop falls
with it (section Power and floorplan).

Changes from release 1.2
------------------------

Release 1.3 changes nothing that the integrator takes. The RTL, constraints
and scripts are those of 1.2, and a clean rebuild gave byte-identical DEF
files for the base partition, the base top and the ECO'd partition, and
identical abstracts and timing models. Each timing model is written in a
session that loads its own corner alone, so the fast model carries the fast
corner's clock-to-output arcs (about 1.08 ns on the first output arc of the
partition, against 2.62 ns in the slow model). The sign-off power figures are
unchanged. New is the supply estimate beside them (section Supply power),
which a supply budget should take.

Changes from release 1.4
------------------------

Release 1.5 changes nothing at the pins and nothing in function. The RTL,
constraints, ports, their order, shapes and layers, the outlines, the SRAM
places, the clocks and the port budgets are those of 1.4. The partition's
scan enable and reset are now inverter trees built from their loads, its
tie cells serve up to eight pins each, and its clock tree aims at a slower
register slew, so the partition's layout and every view of it are new, and
the top is built again on them with its own scripts. The integrator takes
every view of 1.5 together: the partition's abstract, Liberty of each
corner, GDS and SPEF, and the top's database, GDS, abstract, Liberty and
SPEF.

The partition's registers are reached about 2.02 ns after its clock pin at
the slow corner and 0.79 ns at the fast corner (1.98 and 0.77 ns in 1.4), and
the top's clk_core registers about 3.48 ns after the top's clk_core port at
the slow corner and 1.36 ns at the fast corner (3.00 and 1.11 ns in 1.4). A
chip-level tree that balances against the top's Liberty models takes the new
insertion delay from them. The power on the sign-off workloads is 30.1 mW a
partition and 134.7 mW for the top with its four partitions (ECO'd 29.8 and
133.5 mW), against 30.1 and 134.6 mW in 1.4, and the supply estimates are
35.7 and 159.5 mW (ECO'd 35.4 and 158.3 mW). The static drop is 0.058% in the
partition and 0.183% in the top, 0.241% in all on VDD and 0.204% on VSS.
The tester's window for ``scan_en`` is given in section Test.

Changes from release 1.5
------------------------

Release 1.6 changes nothing of the 137 MHz product: its RTL, constraints,
layouts and views are those of 1.5, rebuilt by the same scripts (section
150 MHz grade gives what the scripts now also build). It adds the 150 MHz
grade, whose views are a set of their own (section 150 MHz grade).

Changes from release 1.6
------------------------

Release 1.7 lays out the 137 MHz top again on the partitions of 1.5, whose
layouts, views and ECO are unchanged (rebuilt byte for byte). The top's
pins, their order, shapes and layers, its outline, SRAM and partition
places, clocks and port budgets are those of 1.5, and so is its synthesized
netlist. Its functional constraints count each scan port against its
chain's clock, and its clk_core trunk to the partitions is planned (section
Assembly and timing). The integrator takes the top's new database, GDS,
abstract, Liberty and SPEF together, with the 1.5 partition views.

.. list-table:: Mean arrival at the registers (ns), slow / fast corner
   :header-rows: 1

   * - Clock and sinks
     - Release 1.7
     - Release 1.5
     - Release 1.4
   * - clk_core, top port to the top's registers
     - 3.12 / 1.24
     - 3.48 / 1.36
     - 3.00 / 1.11
   * - clk_core, top port to the partitions' registers
     - 3.04 to 3.05 / 1.22
     - 3.42 to 3.45 / 1.35 to 1.36
     -
   * - clk_fe, top port to its registers
     - 1.87 / 0.72
     - 2.08 / 0.81
     -
   * - clk_apb, top port to its registers
     - 0.75 / 0.29
     - 0.79 / 0.31
     -

A chip-level tree that balances against the top's Liberty models takes the
new insertion delay from them. The scan enable's window is given in section
Test. The power on the sign-off workloads is 134.6 mW for the top with its
four partitions (ECO'd 133.5 mW), against 134.7 and 133.5 mW in 1.5, and the
supply estimates are 159.4 and 158.3 mW. The static drop is 0.058% in the
partition and 0.208% in the top, 0.266% in all on VDD and 0.197% on VSS
(ECO'd 0.265% and 0.196%).

Changes from release 1.3
------------------------

Release 1.4 takes cell area out of the partition at the same function and
pins. The ports, their order, shapes and layers, the outlines, the SRAM
places, the clocks, the port budgets and the constraints are those of 1.3,
and what is seen at every port in every cycle is unchanged (proved against
the 1.3 RTL at both levels). The partition's RTL takes the reset of three
register banks through the isolation gates in front of them, and its spare
clusters are smaller, so the partition's layout and every view of it are
new, and the top is built again on them. The integrator takes every view of
1.4 together: the partition's abstract, Liberty of each corner, GDS and
SPEF, and the top's database, GDS, abstract, Liberty and SPEF.

The partition's registers are reached about 1.98 ns after its clock pin at
the slow corner and 0.77 ns at the fast corner (2.08 and 0.81 ns in 1.3), and
the top's clk_core registers about 3.00 ns after the top's clk_core port at
the slow corner and 1.11 ns at the fast corner (3.18 and 1.21 ns in 1.3). A
chip-level tree that balances against the top's Liberty models takes the new
insertion delay from them. The power on the sign-off workloads falls to
30.1 mW a partition and 134.6 mW for the top with its four partitions (ECO'd
29.9 and 133.5 mW), against 30.5 and 136.4 mW in 1.3. The static drop of the
partition rises from 0.062% to 0.087% of the supply and that of the top falls
from 0.236% to 0.218%, 0.305% in all on VDD.
