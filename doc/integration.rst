Batten-MRC integration notes
============================

Batten-MRC is delivered as one flat hard block, ``batten_mrc``, on ASAP7. The
die is 202.595 x 131.122 um, with seven SRAMs along its south edge and the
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

The clock trees are not yet built, so the block's insertion delay is not yet
known. The port budgets count from the mean clock arrival at the block's
registers, and the chip's clock must be balanced to that point. The block's
Liberty views will carry the insertion delay.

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
edge (x = 0) and bit *i* of ``pt_out`` on the east edge (x = 202.595) stand
at the same height, bit 0 lowest. The height of bit *i*, in um above the
die's south edge, is

   y(i) = 6.732 + 0.048 x floor((i + 0.5) x 854 / 288)

which spreads the 288 bits over 854 M4 tracks of 0.048 um pitch. Neighbouring
bits are 0.096 or 0.144 um apart, 0.142 um on average. Every pin is an M4
shape of 0.084 x 0.024 um at the die edge.

.. list-table::
   :header-rows: 1

   * - Bit
     - y (um)
   * - 0
     - 6.780
   * - 1
     - 6.924
   * - 2
     - 7.068
   * - 143
     - 27.132
   * - 144
     - 27.276
   * - 287
     - 47.628

Power
-----

``VDD`` and ``VSS`` are pins on M9, running the height of the block. Each
net has 1.2 um straps every 5.4 um, the two nets alternating every 2.7 um,
and a 1.6 um side of the supply ring at the west and east edges of the die.
The chip's grid connects to them on M9.

The block's static drop may be at most 3% per rail at full load, from its M9
pins to its cells, with 2.0 mW for each active SRAM. The chip's grid adds its
own drop up to these pins, so the chip's budget must leave 3% to the block.
The block's drop has not been analysed yet.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - the routed layout merged with the kit's cells
     - not yet built (``make final``)
   * - LEF
     - abstract with pins on M4, M5 and M9 and obstructions
     - not yet built, no make target yet
   * - Liberty
     - timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C)
     - not yet built, no make target yet
   * - Netlist
     - routed Verilog netlist with the scan chains
     - not yet built (``make final``)
   * - SPEF
     - extracted parasitics of the routed layout
     - not yet built, no make target yet
   * - SDC
     - constraints of the functional and the shift mode
     - in the repository, under ``constraints/``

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
been generated yet.

SRAM timing view
----------------

The SRAM macro, ``fakeram_256x64``, has a typical Liberty view only (0.7 V,
25 C). It is used at both corners with its cell delays derated by 10%, twice
the margin of the other cells. Every figure that rests on it is therefore an
estimate: the timing of paths to and from the SRAMs at SS and FF, the SRAM
arcs in the block's Liberty views, and the power and static drop that take
2.0 mW for each active SRAM.
