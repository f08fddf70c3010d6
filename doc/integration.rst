Batten-MRC integration notes
============================

Batten-MRC is delivered as one flat hard block, ``batten_mrc``, on ASAP7. The
die is 203.555 x 132.082 um, with seven SRAMs along its south edge and the
logic north of them. Its signals use M1 to M7 and its supply grid M8 and M9,
so no wire of the chip can cross it. The chip's host-to-media buffer bus
passes through it instead, by the pass-through. The block sustains one
combined sample per core cycle. In the sustained workload simulation a sector
of 36 windows took 37,658 core cycles from START to its last output beat and
36,856 from its first output beat to its last in release 1.4 (37,655 and
36,856 in releases 1.1 to 1.3), against limits of 37,888 and 36,900. A
derivative that combines five reads, ``batten_mrc_r5``, is delivered as a
block of its own with ten SRAMs, at 1.0 GHz from release 1.6 on (Release 1.6,
and Five-read derivative at the end of these notes).

Release 1.8
-----------

Release 1.8 changes one requirement on the chip and nothing in either block:
``core_rst_n`` must be held low for at least five ``core_clk`` cycles, one
more than before, so that the reset synchronizer sees it on four edges
whatever its phase, which the register port's come-up guard needs (Clocks
and resets; Batten-MRC specification, Crossings). ``fabric_rst_n`` keeps its
four ``fabric_clk`` cycles. The RTL logic, constraints, layouts, views,
insertion delays and power of both blocks are those of release 1.7.

Release 1.7
-----------

Release 1.7 changes both blocks' functional constraints and layouts, not
their RTL logic, netlists, ports or pins. The register port's come-up after a
core reset needs the delay of ``up`` into the front end, added to that of
``confirm`` or ``request`` into the core, under five core periods less two
fabric periods; the functional constraints now bound each of the three paths
to 400 ps, and both blocks were laid out again under them from the
synthesized netlists of releases 1.4 and 1.6 (Batten-MRC specification,
Crossings).

What changes for the chip team:

* Clocks: ``fabric_clk`` must run at 500 MHz while a register access is
  pending, ``core_clk`` must be at least as fast as ``fabric_clk``, and
  ``fabric_clk`` may stop while the register port is idle (Clocks and
  resets). The insertion delays change with the layouts: 224.7 ps on
  ``core_clk`` and 153.6 ps on ``fabric_clk`` at SS for the four-read block,
  239.0 and 139.7 ps for the derivative, so the chip's clock balance for the
  blocks is redone from the new views.
* Ports: the same ports, budgets, drive and load; the outline, pin tables
  and pass-through pin orders are unchanged, as sign-off checks.
* Power at full load, TT: cells and clock trees 13.95 mW for the four-read
  block (21.70 mW with the SRAMs by their model) and 15.47 mW for the
  derivative (25.92 mW, 26.6 pJ a sample); the drop at sign-off is 0.91% and
  0.88% on ``VDD`` and ``VSS`` for the four-read block and 0.59% and 0.52%
  for the derivative.
* Views: every view of both blocks comes from the new layouts (GDS, LEF,
  netlist, Liberty, SPEF, stand-alone SDC with the three new bounds, power
  tables, scan chain descriptions). The chains are stitched again from the
  new placements. ``make signoff`` builds them into ``build/handoff`` and
  ``build/r5/handoff``.

Figures below that name release 1.4 or 1.6 are of those layouts; those of
release 1.7 are in Batten-MRC runs, Release 1.7.

Release 1.6
-----------

Release 1.6 is the five-read derivative ``batten_mrc_r5`` closed at 1.0 GHz:
``core_clk`` at 1.000 ns, for the drive that moves to the 4.0 GS/s channel.
It replaces the derivative of release 1.5 (900 MHz), since the part closed at
1.0 GHz also serves the 900 MHz drive. Its RTL and its behaviour at the ports
are those of release 1.5, held by the testbench that release 1.5 ran. The
outline, every pin shape and the pass-through pin order are those of release
1.5: the sign-off command holds the layout's pin table and pin order to
``doc/pin_table_r5.txt`` and ``doc/pt_pin_order_r5.txt``. The chip's
floorplan and routing to the block stand. The four-read block is unchanged:
it keeps release 1.4's netlist and routed layout, and its views are those of
release 1.4.

What changes for the chip team, for the derivative:

* Clock: ``core_clk`` may run at up to 1.0 GHz (1.000 ns) with the
  uncertainty, derates and port budgets of the four-read block at 1.000 ns.
  ``fabric_clk`` stays at 500 MHz and the shift clock at 100 MHz. The
  insertion delay of ``core_clk`` to the registers is 272.8 ps at SS, 17.1 ps
  more than in release 1.5, and that of ``fabric_clk`` 161.0 ps, 22.0 ps
  more, so the chip's clock balance for the block is redone from the new
  views.
* Ports: the same ports, budgets, drive and load. The functional-mode scan
  port budget, a quarter of the period, is 250 ps, against 278 ps at
  1.111 ns. Nothing else is seen at the ports but the period: the worst
  margins of the port groups in the SS model moved by -118 to +35 ps against
  release 1.5, with the new layout, and every one stays positive, the least
  89.0 ps at ``s_axis_tuser[0]`` (Five-read derivative, Clocks and
  constraints). A sector takes 37,802 core cycles from START to its last
  beat in the sustained workload at 1.000 ns, within the limit of 37,888,
  against 37,799 at 1.111 ns; the stream of 36,856 cycles and the adaptation
  loop of 15 are unchanged.
* Power and energy per combined sample, at full load with five reads and TT:
  the block takes 26.11 mW with the SRAMs by their typical-only model,
  26.8 pJ for each of the 36,864 samples of a sector over its 37,803 ns
  window (release 1.5 at 900 MHz: 23.36 mW and 26.6 pJ). Cells and clock
  trees take 15.69 mW, 16.1 pJ a sample (release 1.5: 13.73 mW and
  15.6 pJ), within the release goal of 16.0 mW. Two-read recovery takes
  18.90 mW and idle 2.77 mW (Five-read derivative, Power and IR drop).
* SRAM power: the specification's 2.0 mW for each active SRAM is its figure
  at 900 MHz. At 1.0 GHz it is about 2.22 mW, an estimate, which puts the
  derivative at about 38.8 mW at full load (39.8 pJ a sample) with cells,
  trees and the pass-through as measured. The static drop that sign-off
  gives, with 2.0 mW for each SRAM, is 0.53% on ``VDD`` and 0.63% on ``VSS``;
  with 2.22 mW it is estimated at 0.56% to 0.59% on ``VDD`` and 0.66% to
  0.70% on ``VSS``, scaled from that figure by the block's total power (1.05
  times) and, at most, by the SRAMs' own (1.11 times), against the limit of
  3%. The routed drop of sign-off is the figure of record.

Every view of the derivative must be replaced:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.6
   * - GDS, LEF, netlist
     - from the new layout; the LEF's pins and outline are unchanged, and the
       netlist holds the 480 spare cells and 60 ties, all unused
   * - Liberty, SS and FF
     - from the new layout, with the arcs and insertion delays at 1.000 ns
   * - SPEF
     - sign-off's own extraction at SS, TT and FF
   * - SDC
     - one file for each mode and corner, with the core clock at 1.000 ns
       and every port budget as a number
   * - Power table
     - the three workloads at five reads and 1.0 GHz,
       ``doc/power_table_r5.rst``
   * - Scan chain description
     - ``batten_mrc_r5_scan_chains.txt``; the chains are stitched again from
       the new placement, with the same lengths (1,146 or 1,147 flops on the
       core clock, 659 on the fabric clock) and a new order

Each view of release 1.6 is built by ``make r5-signoff`` (and by ``make
signoff`` with the four-read block) and gathered in ``build/r5/handoff``.

Release 1.4
-----------

Release 1.4 is the block closed at 1.0 GHz: ``core_clk`` at 1.000 ns, for a
channel that samples at 4.0 GS/s. It is built again from synthesis, with
ERR_ADDR of release 1.3 in the RTL, and its behaviour at the ports is that of
release 1.3, held by the testbench that release 1.3 ran. The
outline, every pin shape and the pass-through pin order are those of release
1.1: the sign-off command holds the layout's pin table to the committed table
of release 1.1, ``doc/pin_table_1_1.txt``. The chip's floorplan and routing
to the block stand. The layout closed at 1.0 GHz also serves a chip that
clocks the block at 900 MHz, with more margin on every path.

What changes for the chip team:

* Clock: ``core_clk`` may run at up to 1.0 GHz (1.000 ns) with the
  uncertainty, derates and port budgets of release 1.3 (Clocks and resets,
  Port budgets). ``fabric_clk`` stays at 500 MHz and the shift clock at
  100 MHz. The insertion delay of ``core_clk`` to the registers is 221.6 ps
  at SS, 3.0 ps more than in releases 1.2 and 1.3, so the chip's clock
  balance for the block is redone from the new views.
* Ports: the same ports, budgets, drive and load. The functional-mode scan
  port budget, a quarter of the period, is 250 ps, against 278 ps at
  1.111 ns. Nothing else is seen at the ports but the period: the worst
  margins of the core clock's port groups in the SS model are 68 to 115 ps
  smaller than in release 1.2, as the period lost 111 ps, and those of the
  fabric clock's ports, whose clock is unchanged, from 51 ps less to 20 ps
  more, with the new placement (What was run). A sector takes 37,658 core cycles from START to its
  last beat in the sustained workload, within the limit of 37,888, against
  37,655 for release 1.3 at 1.111 ns. The function of release 1.3 clocked at
  1.000 ns took the same 37,658 in that bench before any change of release
  1.4, so the three cycles come with the period, not with a change of the
  RTL (Batten-MRC runs, Release 1.4 steps). The stream of 36,856 cycles and the adaptation loop of
  15 are unchanged.
* Power and energy per combined sample, at full load with four reads and TT:
  the block takes 21.72 mW with the SRAMs by their typical-only model, 22.2 pJ
  for each of the 36,864 samples of a sector over its 37,653 ns window
  (release 1.3 at 900 MHz: 19.34 mW and 22.0 pJ). Cells and clock trees take
  13.97 mW, 14.3 pJ a sample (release 1.3: 12.19 mW and 13.8 pJ). Two-read
  recovery takes 18.03 mW and idle 2.17 mW (Power).
* SRAM power: the specification's 2.0 mW for each active SRAM is its figure at
  900 MHz. Its dynamic power scales with the clock to about 2.22 mW at
  1.0 GHz, an estimate, which puts the block at about 30.4 mW at full load
  (31.0 pJ a sample) with cells, trees and the pass-through as measured. The
  static drop that sign-off gives, with 2.0 mW for each SRAM, is 0.95% on
  ``VDD`` and 0.84% on ``VSS``; with 2.22 mW it is estimated at 0.99% to
  1.05% on ``VDD`` and 0.87% to 0.93% on ``VSS``, scaled from that figure by
  the block's total power (1.04 times) and, at most, by the SRAMs' own (1.11
  times), against the limit of 3% (Power).

Every view must be replaced:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4
   * - GDS, LEF, netlist
     - from the new layout; the LEF's pins and outline are unchanged, and the
       netlist holds the 480 spare cells and 60 ties, all unused
   * - Liberty, SS and FF
     - from the new layout, with the arcs and insertion delays at 1.000 ns
   * - SPEF
     - sign-off's own extraction at SS, TT and FF, one file for each corner
   * - SDC
     - one file for each mode and corner, with the core clock at 1.000 ns
       and every port budget as a number (Hand-off views)
   * - Power table
     - the three workloads at 1.0 GHz (Power)
   * - Scan chain description
     - ``batten_mrc_scan_chains.txt``; the chains are stitched again from the
       new placement, so their order and lengths are new (Scan test)

Each view of release 1.4 is built by ``make signoff`` and gathered in
``build/handoff``.

Release 1.3
-----------

Release 1.3 adds one bit, ERR_ADDR in STATUS bit 21: a register write to an
address that holds no writable register sets it, writing 1 to it clears it,
and a core reset clears it (Batten-MRC interface, Registers). Every other
behaviour is that of release 1.2. The change is made in metal alone on the
routed layout of release 1.2, with 15 of its spare cells: no cell is added,
removed, moved or resized, and the outline, every pin shape, the
pass-through pin order and the base layers are those of release 1.2 (and of
release 1.1). The chip's floorplan and routing to the block need no change.

Masks to make again: V1, M2, V2, M3, V3 and M4. The change's vias land on M1
within the cells' pins, so the M1 mask is unchanged, as are V4 and every layer
above it (the release commit's mask comparison, ``make eco-masks``, compared
the two GDS files layer by layer).

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
   * - GDS, netlist
     - from the ECO layout; the netlist connects the used spares, which keep
       their ``spare_*`` names
   * - LEF
     - the same pins, obstructions and outline as release 1.2; only the
       supply pins stand first in the file
   * - Liberty, SS and FF
     - from the ECO layout; the ports' timing is that of release 1.2 within
       1 ps, and the clock insertion delays are those of release 1.2
   * - SPEF
     - sign-off's own extraction of the ECO layout at SS, TT and FF
   * - SDC
     - one file for each mode and corner, rebuilt for the ECO layout
   * - Power table
     - the three workloads on the ECO layout (Power)
   * - Scan chain description
     - chain 3 has 977 flops: the spare flop that holds ERR_ADDR follows
       ``u_registers/err_config`` (Scan test)

Spares used, by group: 13 of the 48 in ``registers`` (6 NOR2, 2 NAND2,
3 inverters, 1 AO22 and 1 scan flop) and 2 of the 16 in ``c3r1`` (1 NOR2 and
1 XOR2), which leaves 35 and 14 free there. The other 20 groups are
untouched, with 48 free in each of ``sequencer``, ``output`` and ``quality``
and 16 in each grid group. 465 spares and their 60 tie cells stay free
(Spare cells). Each view of release 1.3 is built by ``make signoff`` at
its release commit and gathered in ``build/handoff13``. Release 1.4, built
from synthesis, holds all 480 spares unused again.

Release 1.2
-----------

Release 1.2 is built again from synthesis, with the sector quality counts of
release 1.1 in the RTL, so the registers, ports and behaviour are those of
release 1.1. Its layout was changed to recover power and hold buffers, and it
holds spare cells for a later metal-only change (Spare cells). The outline,
every pin shape and the pass-through pin order are those of release 1.1: the
sign-off command holds the layout's pin table to the committed table of
release 1.1, ``doc/pin_table_1_1.txt``. The chip's floorplan and routing to
the block need no change, but every view must be replaced:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
   * - GDS, LEF, netlist
     - from the new layout; the LEF's pins and outline are unchanged, and the
       netlist holds the spare cells, named ``spare_*``
   * - Liberty, SS and FF
     - from the new layout; the clock insertion delay to the registers is
       34 ps shorter on ``core_clk`` and 23 ps shorter on ``fabric_clk`` at
       SS than in release 1.0, so the chip's clock balance for the block is
       redone (Clocks and resets)
   * - SPEF
     - sign-off's own extraction at SS, TT and FF, one file for each corner
   * - SDC
     - one file for each mode and corner, with every port budget as a number
       (Hand-off views)
   * - Power table
     - the three workloads on the new layout (Power)
   * - Scan chain description
     - ``batten_mrc_scan_chains.txt``; the chains are stitched by clock
       branch, so their order and lengths are new (Scan test)

Cells and clock trees take 12.19 mW at full load and TT, against 12.88 mW in
release 1.1, and 10.64 mW in two-read recovery, against 11.26 mW. The block's
total in the sustained workload at TT is 19.34 mW by the SRAMs' model,
against 20.02 mW (Power). Each view of release 1.2 is built by ``make
signoff`` and gathered in ``build/handoff``.

Release 1.1
-----------

Release 1.1 adds the sector quality counts: two read-only registers,
SECTOR_ERASURES at 0x0B and SECTOR_LOW_REL at 0x0C, and the field REL_LOW in
bits 15:12 of WEIGHT (Batten-MRC interface, Registers and Sector quality
counts). WEIGHT therefore reads 0x0000_5502 after reset, where release 1.0
read 0x0000_0502. A write of WEIGHT now also sets REL_LOW, so software
written for release 1.0, which writes 0 to bits 15:12, sets REL_LOW to 0, and
SECTOR_LOW_REL then stays 0.

The counts were brought into the released layout by a functional ECO. No cell
of release 1.0 moved, and the ports, pin shapes, pass-through pin order and
outline are those of release 1.0, which the sign-off command compared with the
released layout. The chip's floorplan and routing to the block need no change,
but every view must be replaced:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - GDS, LEF, netlist
     - from the ECO layout; the LEF's pins and outline are unchanged
   * - Liberty, SS and FF
     - from the ECO layout, with the new paths behind ``cfg_rdata``
   * - SPEF
     - sign-off's own extraction at SS, TT and FF, one file for each corner
   * - SDC
     - one file for each mode and corner, with every port budget as a number
       and no file sourced (Hand-off views)
   * - Power table
     - the three workloads on the ECO layout (Power)
   * - Scan chain description
     - ``batten_mrc_scan_chains.txt``, the order of every chain of the ECO
       layout; chains 3 and 4 are longer and chain 3 no longer inverts (Scan
       test)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
     - Notes
   * - ``core_clk``
     - up to 1.0 GHz (1.000 ns)
     - 100 MHz (10 ns)
     - the channel's sample clock divided by four; 900 MHz (1.111 ns) in
       releases 1.0 to 1.3, and the layout of release 1.4 serves it too
   * - ``fabric_clk``
     - 500 MHz (2.0 ns)
     - 100 MHz (10 ns)
     - asynchronous to ``core_clk``; no slower while a register access is
       pending, since the register port's come-up after a core reset counts
       on two fabric periods of 2.0 ns (Batten-MRC specification, Crossings)
   * - ``core_rst_n``
     - active low
     - active low
     - at least five ``core_clk`` cycles, with ``core_clk`` running
   * - ``fabric_rst_n``
     - active low
     - active low
     - at least four ``fabric_clk`` cycles, with ``fabric_clk`` running

The two clocks need no phase relation, and ``core_clk`` must be at least as
fast as ``fabric_clk``. ``fabric_clk`` may stop while the register port is
idle (``cfg_req`` and ``cfg_ack`` 0). Inside the block they meet only at the
register port's handshake and at the core's reset state, both through
two-flop synchronizers.

Each reset pin may be asserted and released at any time relative to its
clock, because it passes a two-flop synchronizer in its own domain. Every
flip-flop resets synchronously, so the clock must run throughout the reset.
Either domain may be reset alone. A core reset stops the sector, returns every
core register to its reset value and withdraws ``s_axis_tready`` and
``m_axis_tvalid``. A register request that the core has not yet carried out is
carried out once after the reset. A fabric reset clears the register port's
front end, so ``cfg_ack`` falls and an access in flight is carried out once or
not at all, and the requester must issue it again. The pass-through has no
reset and keeps running through either reset. What the ports do in each
case, and what the register port's requester must do, is stated in the Resets
section of the Batten-MRC interface.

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
     - 224.7 ps
     - 166.5 ps
     - 134.0 ps
   * - ``fabric_clk``
     - 153.6 ps
     - 116.4 ps
     - 95.3 ps

These are the figures of the release 1.7 layout in the sign-off run of its
build with the record (run R7-2). The layout of release 1.4 had 221.6, 162.7
and 129.4 ps on ``core_clk`` and 150.9, 112.8 and 91.8 ps on ``fabric_clk``;
that of release 1.2, which release 1.3 kept, had 218.6, 160.8 and 128.4 ps
and 151.6, 113.1 and 91.6 ps, and that of release 1.0 252.5, 187.0 and 149.8 ps and 174.5,
129.5 and 103.8 ps, so the chip's clock balance for the block changes with
the views of each release.

The block's timing models carry the insertion delay in their arcs, for the
slew at the clock pin, so the level that places the block adds only its own
latency up to the clock pins. The models must then be timed with propagated
clocks (Hand-off views).

Port budgets
------------

The input and output delays of every port, in each mode, are given in the Port
budgets section of the Batten-MRC interface. They count from the mean clock
arrival at the registers, with every input driven by a BUFx4_ASAP7_75t_L and
every output loaded with 5 fF. Every port but the two clocks has a buffer
inside the block next to its pin. Those of ``pt_in`` and the register port's
inputs are HB4 delay cells and those of the sample input's data, user and
last bits HB3, which carry these inputs' hold time; timing repair may size
any of them again. The register port and the pass-through budgets are on
``fabric_clk``, and the sample and decision ports on ``core_clk``. ``make
views`` holds the slow timing model to these budgets.

Pins
----

The sample input and the decision output are on the north edge, the sample
input in the west half and the output in the east half. The register port,
the clocks, the resets and the scan ports are on the south edge, below the
channels between the SRAMs. ``pt_in`` enters on the west edge and ``pt_out``
leaves on the east edge. The pins on the north and south edges are on M5, the
pass-through pins on M4 and the supply pins on M9. The span of every group is
listed in the Floorplan section of the Batten-MRC specification.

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

The place of every bit is generated from the routed layout into
``pt_pin_order.txt`` with the other hand-off views (below). One row for each
bit, from bit 0 upwards, gives the edge, the centre height and the layer of its
``pt_in`` and ``pt_out`` pins, in um from the block's lower left corner. The
generator stops if a bit is missing, off its edge or out of order.

The copy in doc/pt_pin_order.txt is the file generated from the routed layout
of the sign-off build, committed for the chip team. The views check holds
every pass-through pin of the abstract to that copy by edge, height and layer,
and fails on a row out of order. The sign-off command compares the copy with
the file that ``make views`` writes anew.

Power
-----

``VDD`` and ``VSS`` are pins on M9, running the height of the block. Each
net has 1.2 um straps every 5.4 um, the two nets alternating every 2.7 um,
and a 1.6 um side of the supply ring at the west and east edges of the die.
The chip's grid connects to them on M9.

The block's static drop may be at most 3% per rail at full load, from its M9
pins to its cells, with 2.0 mW for each active SRAM. The drop of the chip's
grid up to these pins adds to it, so the chip's IR-drop budget must hold the
block's 3% on top of its own grid's share. On the routed block, with the power
of the sustained workload fed over the M9 pins, the block's own drop in
release 1.7 is 0.91% on ``VDD`` and 0.88% on ``VSS`` (0.95% and 0.84% in
release 1.4, 0.81% and 0.91% in release 1.2). The block then draws 34.8 mW at TT by sign-off's count, which
takes 2.0 mW for each active SRAM. Both figures are estimates (SRAM timing
view below).

At 1.0 GHz the SRAMs' dynamic power scales with the clock, from the
specification's 2.0 mW at 900 MHz to about 2.22 mW for each active SRAM. That
adds about 1.5 mW, 4.4% of sign-off's total, and puts the static drop at an
estimated 0.95% on ``VDD`` and 0.92% on ``VSS`` if it grows with the whole
block's power, or 1.02% and 0.98% if the worst point's drop grew with the
SRAMs' own 11%. Either stays under the 3% limit. The sign-off limits keep the
specification's 2.0 mW, so no sign-off run has timed or dropped the block
with 2.22 mW; these are estimates scaled from the sign-off figure, not
measured.

The table below gives the block's power in the sustained workload, two-read
recovery and idle runs of the testbench, in total and by part, at TT and at
SS. Each figure comes from the routed netlist with its extracted parasitics
and the activity of its run. The SRAMs are counted twice, by their
typical-only model, which makes that figure an estimate, and at the
specification's 2.0 mW for each active SRAM.

.. include:: power_table.rst

The table is that of release 1.7 at 1.0 GHz, each activity run clocked at
design.json's period of 1.000 ns, and its last column counts the SRAMs at
the specification's 2.0 mW. With about 2.22 mW for each active SRAM at
1.0 GHz (above), the full-load total is about 30.4 mW at TT. Release 1.2,
whose table release 1.3 kept, took 12.19 mW of cells and clock trees at
900 MHz, 19.34 mW in all by the SRAMs' model.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed layout into
``build/views/``, checks each of them and fails if a check fails. It takes the
layout from the flow's results unless ``VIEWS_SOURCE`` names another folder
that holds a routed layout's final odb, def, gds and spef files.
``VIEWS_DIR`` and ``VIEWS_CHECK_DIR`` move the views and the checks' logs. The
sign-off build writes the views of the release into ``build/views/`` and
gathers the delivered files in ``build/handoff/`` (``make handoff``).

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
     - every port bit of the RTL with the DEF's shapes, two supply pins, and
       every pass-through pin where the committed pin order puts it
   * - Liberty
     - ``batten_mrc_ss.lib``, ``batten_mrc_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - every port bit of the RTL, both clocks with their setup checks and
       clock-to-output arcs, setup on every input, an arc to every output,
       every output faster in the FF model, and every port budget met in the
       SS model
   * - Netlist
     - ``batten_mrc.v``
     - routed Verilog netlist with the scan chains and the SRAMs, without
       taps, fillers and decaps
     - every cell linked, every port bit of the RTL
   * - SPEF
     - ``batten_mrc_ss.spef``, ``batten_mrc_tt.spef``, ``batten_mrc_ff.spef``
     - parasitics of each corner as sign-off extracted them
     - read by the constraint check below
   * - SDC
     - ``batten_mrc_func_ss.sdc`` and the same for TT and FF, and for
       ``shift``
     - the constraints of the functional mode and of the scan shift mode at
       one corner, every port budget written as a number
     - each read alone into OpenSTA, with the netlist and the parasitics and
       Liberty of its corner, reproduces sign-off's slack of every port path
       and sign-off's delay at every port
   * - Pass-through pin order
     - ``pt_pin_order.txt``
     - edge, height and layer of every ``pt_in`` and ``pt_out`` bit
     - all 288 bits in order on both edges

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with both corners loaded the fast model takes the
slow clock-to-output delays. The models are written with the functional
constraints, so they already hold the derates of 5% on cells and nets and of
10% on the SRAMs, and the level that places the block must not derate them
again. They leave out the driving cells of the inputs, which that level sets,
and the timing exceptions that name a path by its end or by a point on it, so
those paths may be modelled tighter than they are. The resets have setup arcs
but no hold arcs, because their constraints bound them by a maximum delay
alone. ``scan_en`` is left free in the models, so it and the scan ports have
arcs too.

The arcs are measured from the block's clock pins and include its clock trees.
Each model also gives the insertion delay at its clock pins, by the slew
there, as minimum and maximum clock tree paths. The models must be timed with
propagated clocks, because with ideal clocks OpenSTA takes that insertion
delay off every arc of the model.

The check of the port budgets follows their definition. The session that
writes the slow model also measures the mean clock arrival at the registers,
from an ideal edge at the clock pin. The check then times the slow model with
propagated clocks and the period, setup uncertainty, driving cell and load of
the functional constraints. Each input arrives at the mean arrival plus its
budget, and each output is captured at the period plus the mean arrival, less
its budget. It prints the worst margin of each port group and fails on a
negative one, or on a port with no budget, no arc or a missing clock. The
resets, which a maximum delay bounds, and ``scan_en``, which case analysis
holds in both modes, have no budget.

Each constraint file stands alone and states its mode and corner. A port
budget counts from the clock arrival at the block's register nearest the mean
arrival of its clock at that corner, as sign-off counts it, so the file holds
the budget plus that register's late arrival as the ``-max`` delay and its
early arrival as the ``-min`` delay. The ``-min`` output delays are therefore
negative. Each file must be used with the Liberty and parasitics of its own
corner and with propagated clocks. ``make views-sdc`` writes the files from a
sign-off run's parasitics, and ``make views-sdc-check`` reads each into
OpenSTA in a fresh session and compares every port path's slack and every
port delay with that sign-off run, within 0.5 ps. In release 1.0 the
constraints sourced a Tcl file of the sign-off command instead, and the
project's own constraints still do.

With the kit's sequential Liberty as it stands, OpenSTA passes no clock edge
through a clock gate whose ``SE`` is held at 1, so in the shift mode the gated
registers are left untimed. Sign-off and the constraint check read copies of
those libraries without the ``when`` condition of the gate's arcs. The chip
team must do the same to time the shift mode.

The block has no hardened partition inside it, so its sign-off timing is
already flat.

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
   * - 0 to 2
     - ``core_clk``
     - 981 each
   * - 3 to 7
     - ``core_clk``
     - 980 each
   * - 8
     - ``fabric_clk``
     - 659

These are the chains of release 1.4, with ERR_ADDR a register of the RTL
like the other sticky status bits. Release 1.2 had chains of 976 and 975
flops on ``core_clk``, and in release 1.3 chain 3 had 977, with the spare
flop that held ERR_ADDR. The flops are stitched by clock branch:
each chain takes the flops of one clock gate's branch in one piece, in
location order, and crosses to another branch only where a piece ends, so
that a flop's scan input seldom follows a flop of another branch. Their
order changes with each placement. The flow writes the order of every chain
to ``scan_chains.txt`` beside the routed layout, and the tester's chain
description must be taken from the delivered layout, as
``batten_mrc_scan_chains.txt``. Each flop's scan input is
driven by the inverted output of the flop before it, so a bit is inverted at
each flop, and a chain of odd length returns its input inverted.

A test runs in three steps:

1. ``scan_en`` is set to 1. It also holds every clock gate open, so every flop
   shifts on every edge.
2. Both clocks run at 10 ns for as many cycles as the longest chain has flops.
   ``scan_in`` and ``scan_out`` have 2,500 ps of budget each at this clock.
3. ``scan_en`` is set to 0 and the clocks capture in the functional mode.

Case analysis holds ``scan_en`` in both modes, so sign-off does not time its
changes. It reaches every flop and clock gate through a buffer tree, and the
timing models carry its arcs. It should change at least one shift period
before the next clock edge.

Only the shift mode is constrained as a test mode, and no test patterns have
been generated yet. A simulation of the routed netlist in the shift mode
passed a pattern through all nine chains together without an error.

The SRAMs are in no chain and have no bypass. In the shift mode their clock
gates are open and their enables come from flops that are shifting, so they
may be written at random, and a pattern must take their outputs at capture as
unknown.

Spare cells
-----------

The block holds 480 spare cells, about 1% of its 49,765 logic cells in
release 1.4 (48,525 synthesized in release 1.2, which introduced them), so
that a later functional change can be made in metal alone. Release 1.4, built
from synthesis, has all 480 and their 60 ties unused, in the same groups and
kinds. They stand in 22
groups. Eighteen groups of 16 lie on a grid of six columns and three rows over
the logic north of the SRAM row, and four groups of 48 lie at the centres that
the registers, the sequencer, the output and the sector quality counts had at
global placement, since a change most likely touches these units. The SRAM
channels and the pass-through fences hold no spares. The grid's groups are
31.8 um apart from west to east and 25.0 um from south to north, the first
centred at (22.4, 63.0) um. The unit groups follow their units' placement,
and in release 1.4 are centred at:

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Centre (um)
   * - ``registers``
     - ``u_registers``
     - (91.0, 98.2)
   * - ``sequencer``
     - ``u_sequencer``
     - (97.2, 87.5)
   * - ``output``
     - ``u_output``
     - (154.6, 85.9)
   * - ``quality``
     - ``u_quality``
     - (109.4, 95.5)

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Grid group
     - Unit group
     - In all
   * - ``nand``
     - NAND2x1_ASAP7_75t_L
     - 3
     - 9
     - 90
   * - ``nor``
     - NOR2x1_ASAP7_75t_L
     - 3
     - 9
     - 90
   * - ``inv``
     - INVx1_ASAP7_75t_L, INVx2_ASAP7_75t_L
     - 2, 1
     - 5, 2
     - 56, 26
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - 2
     - 6
     - 60
   * - ``andor``
     - AO22x1_ASAP7_75t_L
     - 2
     - 6
     - 60
   * - ``xor``
     - XOR2x1_ASAP7_75t_L
     - 1
     - 5
     - 38
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 1
     - 4
     - 34
   * - ``gate``
     - ICGx1_ASAP7_75t_L
     - 1
     - 2
     - 26
   * - ``tie``
     - TIELOx1_ASAP7_75t_L
     - 2
     - 6
     - 60

The kit has no two-input multiplexer. An AO22x1 with an inverter on its
select serves as one. Every spare is LVT and is named ``spare_GROUP_KINDn``,
where GROUP is ``registers``, ``sequencer``, ``output``, ``quality`` or
``cCrR`` for grid column C (0 at the west) and row R (0 at the south), for
example ``spare_sequencer_nand4`` or ``spare_c2r1_flop0``. Every input is
tied low to the group's tie cell ``spare_GROUP_tieN`` on the net
``spare_GROUP_lowN``, one tie for each eight spares, and every output is
open. The spares are made after global placement and are FIXED on their rows
before detailed placement, so the placer works around them. The
combinational spares, the tie cells and the tie nets are dont_touch, so
repair neither sizes nor removes them. Spare flops and clock gates are not,
because the tree builder stops on a dont_touch flop. Their clock pins are
tied, so they join no clock tree, no scan chain and no timed path.

On the routed layout the spares, ties included, take 60.4 um2, 0.75% of the
8,073 um2 of standard cells. By OpenSTA on their tied inputs they leak
0.545 uW at TT and 4.87 uW at SS, against 77.5 uW and 685.5 uW for all
standard cells. Their leakage stays in every power figure. Some of the
project's checks leave them out, each for its own reason:

.. list-table::
   :header-rows: 1

   * - Check
     - What is left out
     - Reason
   * - floorplan and scan chain checks
     - spare flops with a tied clock pin
     - they join no chain until a change clocks them, and are held to the
       chains from then on
   * - gated share
     - spare flops with a tied clock pin
     - the change that uses one decides its gate, and it is counted from then
       on
   * - Vt mix
     - all spares
     - they are LVT and serve no path, so they would only lower the SLVT share
   * - constraint check
     - unclocked clock pins of spare flops
     - they are the only unclocked registers allowed

``scripts/spare_cells.py`` lists the spares of a DEF, one a line, with group,
kind, master, place and state (free, used or tie), and gives the totals by
master and by group. Given the DEF of global placement with ``--placed``, it
fails if a spare has moved, changed its master or gone. It also fails on a
spare that is not FIXED and on a free spare with an open input or an input
off its tie net::

    python3 scripts/spare_cells.py build/flow/results/asap7/batten_mrc/base/6_final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        --placed build/flow/results/asap7/batten_mrc/base/3_3_place_gp.def --list spare_cells.tsv

``scripts/spare_leakage.tcl`` gives their leakage at one corner, in OpenSTA
with ``NETLIST`` and ``CHECK_CORNER`` set.

A metal-only change uses the free spares nearest to the logic that it
changes:

1. Clear dont_touch on each chosen spare and on its tie net, since the
   database refuses to connect either while it is set.
2. Move the inputs that the change needs from the tie net to their new nets,
   and connect the output. Unused inputs stay on the tie.
3. A spare flop takes its clock from the leaf clock net of the registers
   beside it or from a spare clock gate, and ``scan_en`` on its ``SE``. The
   SDFHx1 has only the inverted output ``QN``. A spare clock gate takes
   ``scan_en`` on its ``SE``, like every other gate. Full scan is required,
   so a spare flop that is put to use is stitched into a chain of its clock,
   and the scan chain description changes with it.
4. Only the changed nets are routed again, by incremental global routing and
   detailed routing. The change's own sign-off configuration can hold the
   cells to the released layout with ``base_layers`` in its [frozen] table.

After the change the list shows the spares in use as used.

The figures above come from the flow run that introduced the spares, from
the synthesized netlist of 48,525 cells to the GDS. On that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the netlist after global placement with the RTL
     - equivalent, spares included, with registers free
   * - sign-off equiv, lvs and drc on the routed layout
     - passed, spare flops and clock gates included
   * - sign-off structure and placement on the routed layout
     - passed
   * - early sign-off on the DEF of global placement
     - SIGNOFF PARTIAL, its four checks passed
   * - floorplan, constraint and layout checks
     - passed
   * - scan shift simulation of the routed netlist
     - passed, nine chains
   * - gated share and Vt mix of the routed netlist
     - passed, 99.6% gated and 4.2% SLVT
   * - spare cell list against the DEF of global placement
     - passed, no spare moved, resized or removed

The sign-off DRC deck runs on 59 of the die's 294 windows of 10 um. Its run
and a second draw (``--seed 2``) together held 14 of the 22 groups, about 360
of the 540 spares and ties. The router found no violation on the whole die.
The timing, power and IR-drop checks of the sign-off command were not run on
this layout. Release 1.3 is the first change made with them (Release 1.3 and
Batten-MRC runs, Release 1.3 ECO); the steps above are those it took, with
the changed nets routed alone while every other net was held as special
wiring, so that no other wire moved.

Each check that the spares brought was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - spare cell list
     - the routed DEF with one spare PLACED, one resized and moved, and one
       input taken off its tie net
     - fails on each of the three
   * - constraint check
     - the placed database with a register's clock pin tied low
     - fails on that register's unclocked clock pin
   * - floorplan check
     - the placed DEF with a spare flop clocked and in no chain
     - fails, one scan flop in no chain
   * - scan chain check
     - the netlist with that spare flop clocked
     - fails, one scan flop in no chain
   * - floorplan check
     - the chain list with a spare flop added to chain 0
     - fails, since a spare flop stands in a chain

SRAM timing view
----------------

The SRAM macro, ``fakeram_256x64``, has a typical Liberty view only (0.7 V,
25 C). It is used at both corners with its cell delays derated by 10%, twice
the margin of the other cells. Every figure that rests on it is therefore an
estimate: the timing of paths to and from the SRAMs at SS and FF, the SRAM
arcs in the block's Liberty views, and the power and static drop, which take
the SRAMs' power from that view.

Known weaknesses
----------------

* The block is not signed off. Two-read recovery takes 87.7% of full-load
  standard-cell power on the sign-off build of release 1.7, against a limit
  of 65%. Every other target is met.
* The SRAMs' 2.22 mW at 1.0 GHz and the static drop that it implies are
  estimates scaled from the sign-off figures, which take the specification's
  2.0 mW (Power).
* At 1.000 ns the fabric clock is exactly half the core clock, so the
  testbench of release 1.4 sees the crossings of the register port and the
  resets at one phase only (Batten-MRC specification, Crossings).
* The register port's come-up after a core reset needs ``fabric_clk`` at
  500 MHz while an access is pending (Clocks and resets).
* The exceptions that name the register port's registers by their
  synthesized names (the come-up guard's bounds) match only a netlist with
  those names; a rename of the registers makes the constraints fail to
  match, which the flow's constraint check and sign-off report.
* Every figure that rests on the SRAM's typical view is an estimate (SRAM
  timing view above).
* The stand-alone constraints hold numbers for one layout and its
  parasitics, so they are rebuilt with every layout. In the shift mode they
  need the kit's sequential Liberty without the clock gate's ``when``
  condition (Hand-off views).
* The timing models leave out the exceptions that name a path by its end or
  by a point on it, so those paths are modelled tighter than they are.
* The views check holds only setup in the SS model to the port budgets. Hold
  at the ports is checked by sign-off on the block, not on the FF model.
* The check counts the budgets from the mean clock arrival. Sign-off places an
  input's budget at the late clock arrival of the register nearest that mean,
  so its margins at inputs are 13 to 20 ps smaller (table below).
* The scan stitch keeps a chain from ending on a flop whose data input sees a
  port or a flop of the other clock through any logic, a synchronizer's first
  stage among them, and the shift simulation found no chain that ends on one.
* No test patterns exist, and the SRAMs have no test of their own.

What was run
------------

For release 1.4, the sign-off build with the record passed every check of
the sign-off command but the rebuilt power table, whose committed copy was
then written from the same build. The release build, ``make signoff`` on a
clean checkout of commit 63156bf, then rebuilt the same layout (the same
routed DEF), wrote every view of it into ``build/views`` with every check
passing, gave SIGNOFF PASS with 30 checks, the record, the goals of 1.000 ns
and the rebuilt pin order, pin table and power table compared, wrote the
stand-alone constraints of both modes at SS, TT and FF and reproduced that
run's port slacks with them within 0.003 ps, and gathered the hand-off in
``build/handoff`` (Batten-MRC runs, Release 1.4). The project's checks passed
but for the two-read power ratio. The figures of these notes for release 1.4
come from that build.

For release 1.3, the sign-off run with the record on the ECO layout passed
every check. The release build, ``make signoff`` on a clean checkout of
commit bcf6622, then rebuilt release 1.2 with the same routed DEF and gave
SIGNOFF PASS on it, made the same ECO layout, wrote every view of it into
``build/views13`` with every check passing, gave SIGNOFF PASS on the ECO
configuration with the record and the rebuilt pin order, pin table and power
table compared, wrote the stand-alone constraints of both modes at SS, TT and
FF and reproduced that run's port slacks with them, and gathered the hand-off
in ``build/handoff13``. The project's checks of both layouts passed but for
the two-read power ratio and the full-load goal of release 1.2, and the mask
comparison, the equivalence check, the scan shift and the changed nets'
timing against sign-off passed (Batten-MRC runs, Release 1.3).

For release 1.2, the sign-off run with the record on its layout passed every
check but the rebuilt power table, whose committed copy was then written from
the same build (Batten-MRC runs). The release build, ``make signoff`` on a
clean checkout of commit eb36fb6, then rebuilt the same layout, wrote every
view of it into ``build/views`` with every check passing, gave SIGNOFF PASS
with the rebuilt pin order, pin table and power table compared, wrote the
stand-alone constraints of both modes at SS, TT and FF and reproduced that
run's port slacks with them within 0.003 ps, and gathered the hand-off in
``build/handoff`` (Batten-MRC runs, Release 1.2). The project's checks passed
but for the two-read power ratio and the full-load power goal.

Release 1.1 was checked in the same way on its ECO layout, with its views in
``build/views11`` and its stand-alone constraints reproducing its sign-off
run's port slacks within 0.008 ps (Batten-MRC runs, Release 1.1).

The worst margin of each port group in the SS model, from the views check of
the release 1.4 build at 1.000 ns, and of the release 1.2 and 1.0 builds at
1.111 ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Worst margin in the SS model, release 1.4 (ps)
     - Release 1.2 (ps)
     - Release 1.0 (ps)
   * - ``s_axis_*`` inputs
     - 500
     - 112.2
     - 180.3
     - 181.3
   * - ``s_axis_tready``
     - 500
     - 276.1
     - 390.7
     - 434.2
   * - ``m_axis_tready``
     - 450
     - 176.5
     - 255.3
     - 224.1
   * - ``m_axis_*`` outputs
     - 450
     - 243.7
     - 315.8
     - 449.7
   * - ``cfg_*`` inputs
     - 1,100
     - 568.3
     - 563.6
     - 631.0
   * - ``cfg_*`` outputs
     - 1,100
     - 655.8
     - 635.7
     - 650.1
   * - ``pt_in``
     - 1,000
     - 771.8
     - 823.0
     - 788.3
   * - ``pt_out``
     - 1,000
     - 748.6
     - 739.8
     - 760.6
   * - ``scan_in``, functional mode
     - 250 (278 before release 1.4)
     - 491.2
     - 585.5
     - 635.7
   * - ``scan_out``, functional mode
     - 250 (278 before release 1.4)
     - 397.5
     - 481.7
     - 538.7

Sign-off timed the same ports on the block with its parasitics and passed
them in both modes. Its margins at inputs come out 13 to 20 ps smaller, since
it places an input's budget at the late clock arrival of the register nearest
the mean. The mean clock arrival measured for the check, from an ideal edge at
the clock pin, was 196.6 ps on ``core_clk`` and 129.0 ps on ``fabric_clk`` at
SS in release 1.4 (196.8 and 127.8 ps in release 1.2, 196.8 and 126.8 ps in
release 1.0). It is lower than the insertion delay in Clocks and resets, which sign-off
measures with the clock pins driven by a BUFx4_ASAP7_75t_L.

Each new check was also seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - LEF
     - the pin order with the rows of bits 100 and 101 swapped
     - fails, each bit standing in the other's row
   * - LEF
     - the pin order with the heights of bits 100 and 101 exchanged
     - fails, each bit at another height in the abstract than in the order
   * - Liberty
     - the SS model without the arcs of ``fabric_clk`` and its clock attribute
     - fails, ``fabric_clk`` not a clock pin and without setup checks or
       clock-to-output arcs
   * - Liberty
     - the SS model with the setup of ``s_axis_tvalid`` raised by 300 ps
     - fails, ``s_axis_tvalid`` missing its budget by 127.1 ps
   * - timing model
     - an SS library among the FF libraries
     - stops before the layout is read
   * - SDC
     - the shift constraints naming ``scan_out[9]``
     - fails on both lines that name it

The power table was rebuilt by ``make power_table`` in the same build, and
the sign-off command held the committed copy to it. Not run: any timing, DRC
or LVS of the views at the level that places the block, and reading the SDC
files in the synthesis or layout tools.

Five-read derivative
--------------------

``batten_mrc_r5`` is the block at five reads and 1.0 GHz (900 MHz in release
1.5), delivered as a hard block of its own for a drive whose firmware re-reads a failed sector up to
five times. Its top module of that name holds the RTL of release 1.4 at
``N_READS`` = 5 as ``u_core``, so its views carry their own cell name and a
chip library can hold both blocks. It has the ports of ``batten_mrc``, with
the same widths, edges, layers, drive, load and port budgets, and the
function of the specification at five reads (Batten-MRC specification,
Five-read derivative). In the sustained workload simulation at five reads and
1.000 ns a sector of 36 windows takes 37,802 core cycles from START to its
last output beat and 36,856 from its first output beat to its last, against
limits of 37,888 and 36,900. The adaptation loop stays at 15 cycles.

The figures of this section come from the derivative's layout of release 1.6
(Figures of the derivative, at the end of this section).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 225.936 x 146.070 um (33,002 um2). The core is 212.976 x
133.110 um, a 1.6:1 outline wide east to west, inside a margin of 6.48 um
that holds the supply ring. Signals use M1 to M7 and the supply grid M8 and
M9, so no wire of the chip can cross the block. The pin groups keep the
edges, layers and bit order of the four-read block at places that follow the
new outline. The south groups stand below the three channels of the lower
SRAM row.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Pin centres (um)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - north, west half
     - M5
     - x = 6.396 to 106.572
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - north, east half
     - M5
     - x = 119.580 to 219.324
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, first channel
     - M5
     - x = 37.308 to 46.812
   * - ``core_clk``, ``core_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata``
     - south, second channel
     - M5
     - x = 82.812 to 92.556
   * - ``fabric_clk``, ``fabric_rst_n``, ``cfg_ack``, ``cfg_rdata``
     - south, third channel
     - M5
     - x = 128.412 to 138.204
   * - ``pt_in``
     - west
     - M4
     - y = 7.068 to 47.916
   * - ``pt_out``
     - east
     - M4
     - y = 7.068 to 47.916
   * - ``VDD``, ``VSS``
     - straps over the whole block
     - M9
     - 41 shapes each

``doc/pin_table_r5.txt`` lists the outline and every pin shape of the
derivative, written from the routed layout by the generator of the four-read
table. The outline, the pin sides and the pin order are fixed from this
hand-off on. The sign-off command holds the pin table of every later layout
of the derivative to the committed copy, so a moved, resized or renamed pin,
or another outline, fails it. The pins are placed by the floorplan script
before placement, and the floorplan, the placed and the routed layouts give
the same table.

Pass-through pin order
~~~~~~~~~~~~~~~~~~~~~~

``pt_out`` carries ``pt_in`` two ``fabric_clk`` cycles later, in the same bit
order, with bit 0 lowest on both edges. Every bit stands at the height that
it has in the four-read block, so a chip bus that passes through either block
keeps its tracks. The height of bit *i*, in um above the die's south edge, is

   y(i) = 7.020 + 0.048 x floor((i + 0.5) x 854 / 288)

on M4, with ``pt_in[i]`` at x = 0 and ``pt_out[i]`` at x = 225.936. Every pin
is an M4 shape of 0.084 x 0.024 um at the die edge. ``doc/pt_pin_order_r5.txt``
gives the edge, the centre height and the layer of every bit, written from the
routed layout like ``doc/pt_pin_order.txt``. The views check holds every
pass-through pin of the derivative's abstract to it, and the sign-off command
compares it with the file that ``make r5-views`` writes anew.

SRAMs and supply
~~~~~~~~~~~~~~~~

The ten ``fakeram_256x64`` SRAMs stand in two rows as one block on the south
edge, from x = 19.332 to 139.428 um and y = 6.480 to 90.960 um. The lower row
holds the five sample buffers. The upper row holds the two defect maps and the
three weight SRAMs, 0.48 um above the lower row so that their pins also sit on
M4 tracks. In each row the SRAMs pair across 12 um channels with the west one
mirrored, and the last is mirrored with a channel of its own on its east side,
so every SRAM's pins face a channel. The lower row's channels lie at x =
36.052 to 48.052, 81.682 to 93.682 and 127.312 to 139.312 um. The
pass-through stages are fenced at the west and east ends of the lower row, at
x = 9.48 to 17.28 um and 208.656 to 216.456 um, and the bus crosses above the
SRAMs between them.

The supply grid is that of the four-read block. ``VDD`` and ``VSS`` are M9
straps of 1.2 um every 5.4 um, the two nets alternating every 2.7 um, with a
ring of 1.6 um on M8 and M9 inside the die margin. Each SRAM's M4 supply
stripes reach the M9 straps above it through via stacks, and the cells'
followpin rails reach them the same way. The chip's grid connects to the M9
pins.

Power and IR drop
~~~~~~~~~~~~~~~~~

The table gives the block's power in the sustained workload (36 windows of
five reads), two-read recovery (reads 0 and 2) and idle runs of the
testbench, at TT and at SS. Each figure comes from the routed netlist with
its extracted parasitics and the activity of its run, clocked at 1.000 ns.
The SRAM columns rest on the SRAM's typical-only view and are estimates. The
last column counts each active SRAM at the specification's 2.0 mW at
900 MHz instead.

.. include:: power_table_r5.rst

At full load and TT the block takes 26.11 mW by the SRAMs' model, 26.8 pJ
for each of the 36,864 samples of a sector over its 37,803 ns window, or
36.57 mW (37.5 pJ) with 2.0 mW for each active SRAM, and about 38.8 mW
(39.8 pJ) with the 2.22 mW that an SRAM takes at 1.0 GHz, an estimate. Cells
and clock trees take 15.69 mW, 16.1 pJ a sample. Idle standard-cell power is
7.1% of full load, within the 15% limit. Two-read recovery takes 81.1% of it,
above the limit of 65%, for the reason given for the four-read block: the detector
works on every sample, whatever the number of reads (Known weaknesses).

The block's own static drop may be at most 3% per rail at full load, with
2.0 mW for each active SRAM, and the drop of the chip's grid up to the M9
pins adds to it. With the sign-off workload fed over the M9 pins, ten SRAMs
active and 45.09 mW in all by sign-off's count, the derivative's drop is
0.53% on ``VDD`` and 0.63% (4.41 mV) on ``VSS``, an estimate that rests on
the SRAM's typical-only view, and the figure of record. With 2.22 mW for each
SRAM it is estimated at 0.56% to 0.59% on ``VDD`` and 0.66% to 0.70% on
``VSS`` (Release 1.6).

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
   * - ``core_clk``
     - 1.0 GHz (1.000 ns)
     - 100 MHz (10 ns)
   * - ``fabric_clk``
     - 500 MHz (2.0 ns)
     - 100 MHz (10 ns)

The clocks are asynchronous to each other, the resets are those of the
four-read block, and the uncertainty, derates, drivers, loads and port
budgets are those of Clocks and resets and Port budgets above with a core
period of 1.000 ns. The functional-mode scan port budget, a quarter of the
period, is 250 ps, and the core reset and the crossings into the core clock
are bounded by 1,000 ps. The project's constraints read the core period from
``CORE_PERIOD_PS``. The delivered constraints of each mode and corner hold it
as a number, and the copies of the mode constraints among the views set it on
their first line.

The port budgets count from the mean clock arrival at the registers, and the
chip's clock must be balanced to that point. On the routed block, with the
clock pins driven by a BUFx4_ASAP7_75t_L, that insertion delay is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 272.8 ps
     - 203.5 ps
     - 164.2 ps
   * - ``fabric_clk``
     - 161.0 ps
     - 120.6 ps
     - 97.4 ps

The timing models carry the insertion delay in their arcs and must be timed
with propagated clocks, as the four-read models (Hand-off views). The views
check times the SS model against every port budget of the functional
constraints, from a mean clock arrival of 259.9 ps on ``core_clk`` and
149.3 ps on ``fabric_clk``, measured from an ideal edge at the clock pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Worst margin in the SS model (ps)
   * - ``s_axis_*`` inputs
     - 500
     - 89.0
   * - ``s_axis_tready``
     - 500
     - 228.0
   * - ``m_axis_tready``
     - 450
     - 195.5
   * - ``m_axis_*`` outputs
     - 450
     - 304.4
   * - ``cfg_*`` inputs
     - 1,100
     - 566.5
   * - ``cfg_*`` outputs
     - 1,100
     - 691.2
   * - ``pt_in``
     - 1,000
     - 767.0
   * - ``pt_out``
     - 1,000
     - 741.4
   * - ``scan_in``, functional mode
     - 250
     - 506.3
   * - ``scan_out``, functional mode
     - 250
     - 403.0

Sign-off timed the block with its own parasitics in both modes at SS, TT
and FF: setup +34.9 ps at SS and hold +9.1 ps at FF in the functional mode,
and setup +762.4 ps at SS in the shift mode, whose worst path is the
register port's crossing, bounded by the functional core period.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports and the register port's protocol are those of the four-read block.
What software and the buffer manager see differently is the read count:

.. list-table::
   :header-rows: 1

   * - Item
     - ``batten_mrc``
     - ``batten_mrc_r5``
   * - ID (0x00)
     - 0x4D524304
     - 0x4D524305
   * - READ_EN in CONFIG (0x03), and CONFIG after reset
     - bits 3:0, 0x0003240F
     - bits 4:0, 0x0003241F
   * - scale registers, read only
     - SCALE_0 to SCALE_3 at 0x10 to 0x13
     - SCALE_0 to SCALE_4 at 0x10 to 0x14
   * - unmapped addresses above the scales, whose writes set ERR_ADDR
     - 0x14 to 0xFF
     - 0x15 to 0xFF
   * - ``s_axis_tuser`` values accepted as reads
     - 0 to 3
     - 0 to 4
   * - ``s_axis_tuser`` values that set ERR_READ whatever READ_EN holds
     - 4 to 7
     - 5 to 7
   * - input beats of a window; cycles from its first beat to its last, both
       counted, at full input rate
     - 512; at most 585
     - 640; at most 732

A beat for read 4, like one for any read, sets ERR_READ and is dropped while
its READ_EN bit is 0. Every other register, field and reset value is that of
the four-read block (Batten-MRC interface, Registers).

Scan chains and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the nine chains of the four-read block, stitched from its
own placement: chain 0 holds 1,147 flops and chains 1 to 7 hold 1,146 each,
all on ``core_clk``, and chain 8 holds the 659 flops of ``fabric_clk``. The
test runs as in Scan test above, for 1,147 shift cycles. The chain
description is delivered as ``batten_mrc_r5_scan_chains.txt``. The block holds
480 spare cells and 60 ties in the groups and kinds of the four-read block
(Spare cells), placed by the derivative's own placement, all unused.

Hand-off views
~~~~~~~~~~~~~~

``make r5-views`` writes the derivative's views into ``build/r5/views/`` and
checks them as the four-read views are checked. ``make r5-signoff`` builds
the derivative from a clean checkout to GDS with its views and power table,
runs the sign-off command on its own configuration, and gathers the hand-off
in ``build/r5/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, LEF, netlist
     - ``batten_mrc_r5.gds``, ``batten_mrc_r5.lef`` (225.936 x 146.070 um,
       pins on M4, M5 and M9, obstructions on M1 to M9), ``batten_mrc_r5.v``
   * - Liberty
     - ``batten_mrc_r5_ss.lib``, ``batten_mrc_r5_ff.lib``
   * - SPEF
     - ``batten_mrc_r5_ss.spef``, ``batten_mrc_r5_tt.spef``,
       ``batten_mrc_r5_ff.spef``
   * - SDC
     - ``batten_mrc_r5_func_ss.sdc`` and the same for TT and FF, and for
       ``shift``
   * - pass-through pin order, power table, scan chains
     - ``pt_pin_order.txt``, ``power_table.rst``,
       ``batten_mrc_r5_scan_chains.txt``

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of this section comes from the derivative's layout of release
1.6, built by ``make r5-signoff`` (run R6-2, Batten-MRC runs, Release 1.6)
and again by the release build of both blocks. The outline, the pins and the
pass-through pin order are those of release 1.5, held by the sign-off
command to their committed copies.

Known weaknesses of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The derivative is not signed off. Two-read recovery takes 81.1% of
  full-load standard-cell power against a limit of 65%.
* The power of the SRAMs and the static drop rest on the SRAM's typical-only
  view and are estimates. The specification's 2.0 mW for each SRAM is its
  figure at 900 MHz; the 2.22 mW at 1.0 GHz is scaled, not measured.
* The fourth and fifth sample buffers' read nets take 10,500 of the
  15,845 um of SRAM read wiring, since their capture registers stand 78 to
  103 um from their pins (Batten-MRC runs, Release 1.6). Read data keeps
  about +500 ps of setup, so this costs wire and power, not timing.
* The copies of the mode constraints among the views set ``CORE_PERIOD_PS``
  in the environment of the session that reads them. The delivered
  constraints of each mode and corner do not.
* The weaknesses of the four-read views hold for the derivative's too
  (Known weaknesses above).

What was run for the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R6-2 built the derivative from synthesis to GDS with ``make r5-signoff``,
wrote and checked its views, built its power table, ran the whole sign-off
command on its configuration, the project's checks, the scan shift and the
hand-off, which reproduced the port slacks of the delivered constraints
within 0.002 ps and gathered 17 files in ``build/r5/handoff``. The sign-off
command passed every check but the rebuilt power table, which was then
committed from that run, and the project's checks failed only on the
two-read share. The release build repeats all of it on a clean checkout.
Not run: any timing, DRC or LVS of the views at the level that places the
block.
