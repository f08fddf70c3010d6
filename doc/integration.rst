Batten-MRC integration notes
============================

Batten-MRC is delivered as one flat hard block, ``batten_mrc``, on ASAP7. The
die is 203.555 x 132.082 um, with seven SRAMs along its south edge and the
logic north of them. Its signals use M1 to M7 and its supply grid M8 and M9,
so no wire of the chip can cross it. The chip's host-to-media buffer bus
passes through it instead, by the pass-through. The block sustains one
combined sample per core cycle. In the sustained workload simulation a sector
of 36 windows took 37,659 core cycles from START to its last output beat and
36,857 from its first output beat to its last, against limits of 37,888 and
36,900.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
     - Notes
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
     - the channel's sample clock divided by four
   * - ``fabric_clk``
     - 500 MHz (2.0 ns)
     - 100 MHz (10 ns)
     - asynchronous to ``core_clk``
   * - ``core_rst_n``
     - active low
     - active low
     - at least four ``core_clk`` cycles, with ``core_clk`` running
   * - ``fabric_rst_n``
     - active low
     - active low
     - at least four ``fabric_clk`` cycles, with ``fabric_clk`` running

The two clocks need no phase or frequency relation. Inside the block they
meet only at the register port's handshake and at the core's reset state,
both through two-flop synchronizers.

Each reset pin may be asserted and released at any time relative to its
clock, because it passes a two-flop synchronizer in its own domain. Every
flip-flop resets synchronously, so the clock must run throughout the reset.
Either domain may be reset alone. What the ports do during and after each
reset, and what the register port's requester must do, is stated in the
Resets section of the Batten-MRC interface.

The port budgets count from the mean clock arrival at the block's registers,
and the chip's clock must be balanced to that point. On the routed block that
arrival, the insertion delay from the clock pin, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 252.5 ps
     - 187.0 ps
     - 149.8 ps
   * - ``fabric_clk``
     - 174.5 ps
     - 129.5 ps
     - 103.8 ps

The block's timing models carry these delays in their arcs, so the level that
places the block adds only its own latency up to the clock pins.

Port budgets
------------

The input and output delays of every port, in each mode, are given in the Port
budgets section of the Batten-MRC interface. They count from the mean clock
arrival at the registers, with every input driven by a BUFx4_ASAP7_75t_L and
every output loaded with 5 fF. Every port but the two clocks has a BUFx2
buffer inside the block next to its pin. The register port and the
pass-through budgets are on ``fabric_clk``, and the sample and decision ports
on ``core_clk``.

Pins
----

The sample input and the decision output are on the north edge, the sample
input in the west half and the output in the east half. The register port,
the clocks, the resets and the scan ports are on the south edge, below the
channels between the SRAMs. ``pt_in`` enters on the west edge and ``pt_out``
leaves on the east edge. The spans and layers of every group are listed in
the Floorplan section of the Batten-MRC specification.

Pass-through pin order
~~~~~~~~~~~~~~~~~~~~~~

``pt_out`` carries ``pt_in`` two ``fabric_clk`` cycles later, in the same bit
order. Both buses take the same M4 tracks, so bit *i* of ``pt_in`` on the west
edge (x = 0) and bit *i* of ``pt_out`` on the east edge (x = 203.555) stand
at the same height, bit 0 lowest. The height of bit *i*, in um above the
die's south edge, is

   y(i) = 7.020 + 0.048 x floor((i + 0.5) x 854 / 288)

which spreads the 288 bits over 854 M4 tracks of 0.048 um pitch. Neighbouring
bits are 0.096 or 0.144 um apart, 0.142 um on average. Every pin is an M4
shape of 0.084 x 0.024 um at the die edge.

.. list-table::
   :header-rows: 1

   * - Bit
     - y (um)
   * - 0
     - 7.068
   * - 1
     - 7.212
   * - 2
     - 7.356
   * - 143
     - 27.420
   * - 144
     - 27.564
   * - 287
     - 47.916

The order of every bit is generated from the routed layout into
``pt_pin_order.txt`` with the other hand-off views (below). It lists, for each
bit, the edge, centre and layer of its ``pt_in`` and ``pt_out`` pins. The
generator stops if a bit is missing, off its edge or out of order. The copy
in doc/pt_pin_order.txt is that generated file, from the routed layout of the
signed-off build, committed for the chip team; ``make views`` writes it anew.

Power
-----

``VDD`` and ``VSS`` are pins on M9, running the height of the block. Each
net has 1.2 um straps every 5.4 um, the two nets alternating every 2.7 um,
and a 1.6 um side of the supply ring at the west and east edges of the die.
The chip's grid connects to them on M9.

The block's static drop may be at most 3% per rail at full load, from its M9
pins to its cells, with 2.0 mW for each active SRAM. The chip's grid adds its
own drop up to these pins, so the chip's budget must leave 3% to the block.
On the routed block, with the power of the sustained workload fed over the M9
pins, the drop is 0.94% on ``VDD`` and 0.79% on ``VSS``. The block then draws
34.5 mW at TT. Both figures are estimates (SRAM timing view below).

Hand-off views
--------------

``make views`` writes the hand-off views of the routed layout into
``build/views/`` and checks each of them, and fails if a check fails.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Check
   * - GDS
     - ``batten_mrc.gds``
     - the routed layout merged with the kit's cells
     - one top cell, the block, with the outline of the abstract
   * - LEF
     - ``batten_mrc.lef``
     - abstract of 203.555 x 132.082 um with pins on M4, M5 and M9 and
       obstructions on M1 to M9
     - every port bit of the RTL, two supply pins
   * - Liberty
     - ``batten_mrc_ss.lib``, ``batten_mrc_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - every port bit of the RTL, both clocks, setup on every input, an arc to
       every output, and every output faster in the FF model
   * - Netlist
     - ``batten_mrc.v``
     - routed Verilog netlist with the scan chains and the SRAMs
     - every port bit of the RTL, read with the constraints and parasitics
   * - SPEF
     - ``batten_mrc.spef``
     - parasitics extracted from the routed layout
     - every driver that drives a load has parasitics
   * - SDC
     - ``batten_mrc.sdc``
     - the constraints of the functional mode
     - read with the netlist, both clocks defined
   * - Pass-through pin order
     - ``pt_pin_order.txt``
     - height and layer of every ``pt_in`` and ``pt_out`` bit
     - all 288 bits in order on both edges

The constraints of the shift mode are in the repository under
``constraints/``. The resets have setup arcs in the models but no hold arcs,
because their constraints bound them by a maximum delay alone.

The timing models are written with the functional constraints, so they
already hold the derates of 5% on cells and nets and of 10% on the SRAMs. The
level that places the block must not derate them again. The models leave out
the driving cells of the inputs, which that level sets, and the timing
exceptions that name a path by its end or by a point on it, so those paths may
be modelled tighter than they are. ``scan_en`` is left free in the models, so
the scan ports have arcs too.

The block is one flat level with no hardened partition inside it, so timing
across a hierarchy of levels does not apply to it: the sign-off timing of the
block is already flat. The level that places the block times it by these
models, and the IR-drop limit of 3% is to be shared out between that level
and the block, since their drops add.

Scan test
---------

Every flip-flop is in one of nine chains. Chains 0 to 7 shift on ``core_clk``
and chain 8 on ``fabric_clk``, so no chain mixes clocks. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``core_clk``
     - 1,022 each
   * - 7
     - ``core_clk``
     - 1,019
   * - 8
     - ``fabric_clk``
     - 659

The chains are stitched by location, so their lengths and order change with
each placement. The flow writes the order of every chain to its results, and
the tester's chain description must be taken from the delivered layout.
Each flop's scan input is driven by the inverted output of the flop before
it, so a bit is inverted at each flop, and a chain of odd length returns its
input inverted.

In the shift mode ``scan_en`` is 1 and both clocks run at 10 ns. ``scan_en``
also holds every clock gate open, so every flop shifts on every edge. In the
functional mode ``scan_en`` must be 0. Capture uses the functional mode.
Only the shift mode is constrained as a test mode, and no test patterns have
been generated yet. A simulation of the routed netlist in the shift mode
passed a pattern through all nine chains together without an error.

SRAM timing view
----------------

The SRAM macro, ``fakeram_256x64``, has a typical Liberty view only (0.7 V,
25 C). It is used at both corners with its cell delays derated by 10%, twice
the margin of the other cells. Every figure that rests on it is therefore an
estimate: the timing of paths to and from the SRAMs at SS and FF, the SRAM
arcs in the block's Liberty views, and the power and static drop, which take
the SRAMs' power from that view.
