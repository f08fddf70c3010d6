Release 1.3 ECO
===============

Release 1.3 adds STATUS bit 21, ERR_ADDR, to the routed layout of release 1.2
in metal alone. The change is mapped by hand onto 15 spare cells
(``flow/eco/err_addr.tcl``), and ``make eco-layout`` applies it in three
sessions of the layout tool on a copy of the release 1.2 database (flow variant
``eco13``), then runs the flow's final report and GDS merge. No cell is added,
removed, moved or resized.

Mapping
-------

The set term joins the enable of the sticky bits' clock gate, and the flop
takes that gate's clock, so it sees an edge at a set, at a STATUS write and in
reset, like the other sticky bits. The patched RTL (``eco/rtl.patch``) adds
``addr_refused`` to ``status_event`` in the same way, so equivalence proves the
gate as an enable. Every input is a decode that the layout already had:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs from the layout
   * - ``spare_registers_nor0``
     - neither a CONTROL nor a STATUS write
     - the CONTROL and STATUS write decodes (``_1705_``, ``_0066_``)
   * - ``spare_registers_nand0``
     - no write
     - ``acc_we`` and ``acc_valid`` (``_1674_``, ``_1675_``)
   * - ``spare_registers_nor1``
     - a write outside the configuration range
     - the configuration write decode (``_0125_``)
   * - ``spare_registers_nand1``, ``inv0``
     - ``addr_refused``, inverted and true
     -
   * - ``spare_registers_nor2``, ``inv2``
     - the clock gate's enable with ``addr_refused`` added
     - the old enable (``u_status_gate/_03_``)
   * - ``spare_registers_nor3``
     - the W1C clear of bit 21
     - the STATUS write, inverted (``_0065_``), and ``acc_wdata[21]``,
       inverted (``_0596_``)
   * - ``spare_registers_nor4``
     - ERR_ADDR kept
     -
   * - ``spare_registers_andor0``
     - next state, 0 in core reset
     - the core reset, inverted (``net3432``)
   * - ``spare_registers_flop0``
     - ERR_ADDR; QN gives it inverted
     - the sticky bits' gated clock, ``scan_en`` buffer ``net2843``
   * - ``spare_registers_nor5``, ``inv3``
     - ERR_ADDR when the address is STATUS
     - the STATUS address decode, inverted (``_0064_``)
   * - ``spare_c3r1_nor0``
     - the same on a read
     - a read, inverted (``net1750``)
   * - ``spare_c3r1_xor0``
     - bit 21 of the read data register's input
     - the old input (``_0319_``), which is 0 on a STATUS read

The read data register of bit 21 stands 17 um east of the ``registers`` group,
so its two gates come from the grid group ``c3r1``, the nearest one to it. The
spare flop joins chain 3 after ``u_registers/err_config``, ahead of
``u_registers/err_start``, both on the same gated clock; chain 3 grows from
976 to 977 flops.

Spares used: 13 of the 48 in group ``registers`` and 2 of the 16 in group
``c3r1``, 15 in all; 465 stay free, with their 60 tie cells.

Nets
----

37 nets change their pins, and only these are routed again:

* 15 new nets, named ``eco_*``.
* 15 nets of the layout that gain a load or lose one: ``_0596_``, ``_1674_``,
  ``_1675_``, ``_1705_``, ``clknet_0_u_registers__0017_``, ``net1750``,
  ``net2843``, ``net3432``, ``u_registers/_0007_``, ``u_registers/_0064_``,
  ``u_registers/_0065_``, ``u_registers/_0066_``, ``u_registers/_0125_``,
  ``u_registers/_0319_`` and ``u_registers/u_status_gate/_03_``. Each was
  chosen so that its old route lay on M2 to M4 already; ``_0120_`` and
  ``_0318_``, the other places where the read term could join bit 21, use M5
  and M6, and the first reset net found, ``_1679_``, uses M5.
* 7 tie nets that lose the inputs of the used spares.

Routing
-------

``flow/eco/route.tcl`` reads the connected DEF in a session of its own, makes
every other signal net special, with its wires as special shapes, and routes
the 37 nets on M2 to M4. The router took 15 s and left no violation:
277 um of wire (79 on M2, 111 on M3, 86 on M4) and 569 vias (244 V1, 227 V2,
98 V3). ``flow/eco/splice_routes.py`` then puts these 37 routes into the
connected DEF in place of the old ones and stops on a wire or via outside
M2 to M4 and V1 to V3 (seen to fail with the layers set to M2 and M3, on
``_0596_``). The spliced DEF is read back as the final database.

Layers
------

Sign-off's [frozen] table first held M1 as well, and failed with 36 changes
on M1: each is a V1 via, new or taken off, whose landing lies on M1. The
landings lie within the cells' M1 pins, so the M1 mask is unchanged. The table
now holds M5 to M9 and V4 to V9, and ``make eco-masks`` compares the two GDS
files layer by layer, merged, and fails if any layer outside V1, M2, V2, M3,
V3 and M4 differs:

.. code-block:: text

   mask_changes: M2 drawing       20/0       144 shapes differ,    1.1229 um2
   mask_changes: V1 drawing       21/0       139 shapes differ,    0.0450 um2
   mask_changes: V2 drawing       25/0       205 shapes differ,    0.0664 um2
   mask_changes: M3 drawing       30/0       146 shapes differ,    1.8126 um2
   mask_changes: V3 drawing       35/0       106 shapes differ,    0.0458 um2
   mask_changes: M4 drawing       40/0        48 shapes differ,    2.0640 um2
   mask_changes: 25 layers compared, changed: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
   mask_changes: PASS

It compares the metal and via layers, M1 to M9 and V1 to V9, in 4 minutes;
the layers below M1 lie inside the cells, which sign-off's ``base_layers``
holds. With V3 and M4 left out of the allowed layers it fails on both. M1 and every layer from V4 up are equal. The masks to make again are V1, M2,
V2, M3, V3 and M4.

Timing of the changed nets
--------------------------

Before routing, ``flow/eco/connect.tcl`` times every changed net with wires
estimated from placement, so that the loads that the change adds to old nets
are seen. After routing, ``make eco-compare`` times the same nets on the ECO
layout with sign-off's extraction, under the same constraints (the flow's).
Worst setup slack at SS and hold slack at FF through each net's driver, in ps:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, estimate
     - Setup, sign-off
     - Hold, estimate
     - Hold, sign-off
   * - ``u_registers/u_status_gate/_03_`` (gate enable)
     - 449.3
     - 487.3
     - 111.2
     - 110.5
   * - ``eco_read_bit21``
     - 481.9
     - 499.4
     - 52.3
     - 50.1
   * - ``u_registers/_0125_``
     - 498.9
     - 507.9
     - 67.4
     - 67.2
   * - ``eco_err_addr_next``
     - 576.3
     - 579.3
     - 40.3
     - 38.8
   * - ``eco_err_addr_n`` (the flop's output)
     - 809.7
     - 816.4
     - 23.7
     - 24.1
   * - ``_0596_``
     - 858.1
     - 861.3
     - 21.3
     - 20.7
   * - ``u_registers/_0007_`` (scan input)
     - 858.8
     - 858.9
     - 18.9
     - 19.0
   * - ``net3432`` (core reset)
     - 417.3
     - 442.6
     - 114.5
     - 105.8

The estimate was pessimistic for setup on every net, by 0 to 54 ps, and
optimistic for hold by up to 2.2 ps, and by 8.7 ps on the reset net. No
changed net comes near the block's worst paths, so no hold buffer was needed.
The whole table, 37 nets, is ``eco_signoff_slacks.txt`` in the flow
variant's results.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off frozen (ports, pins, pin order, outline, placement, base
       layers, clock tree, layers M5 to M9 and V4 to V9)
     - passed; the clock tree's one exception is the spare flop
   * - sign-off equiv against the synthesis of the patched RTL
     - passed
   * - equivalence of the ECO netlist with the patched RTL
     - equivalent in 42 s, with the spare flop renamed to its register in a
       copy of the netlist; under its own name the search found no partner
       for it in its 600 s and gave no answer
   * - the router's own check
     - no violation

Sign-off with the record
------------------------

``signoff run signoff/batten_mrc_eco.toml --record`` on this layout, with the
views of ``build/views13`` and the power table built beforehand, gave SIGNOFF
PASS and wrote the rows of ``batten_mrc_eco`` in ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       19 of 19 items passed, 409 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  bench        16 of 16 items passed, 1026 s
   PASS  gatesim      24 of 24 items passed, 1708 s
   PASS  drc          3 of 3 items passed, 1988 s
   PASS  mutants      2 of 2 items passed, 2051 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS batten_mrc_eco: 30 passed; not applicable: antenna, levels, faults, record

   cells_added 0 (at most 0)          cells_removed 0 (at most 0)
   cells_moved 0 (at most 0)          cells_resized 0 (at most 0)
   nets_rerouted 37 (at most 37)      setup_slack_func_SS_ns 0.046404 (at least 0.03)
   hold_slack_func_FF_ns 0.007306     hold_slack_shift_FF_ns 0.007306 (at least 0.003)

The mutant draw over the patched RTL caught 28 of 30 and 20 of 20; its two
survivors are those of release 1.2's default draw (runs/mutants.rst).
