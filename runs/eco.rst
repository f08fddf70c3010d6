Release 1.1 ECO
===============

The sector quality counts were added to the released layout of release 1.0 by
a functional ECO. ``eco/rtl.patch`` adds ``mrc_quality`` and the REL_LOW
field and read paths in ``mrc_registers``. The patched copy of the RTL was
synthesized with the release's own script into 48,525 cells and 8,465
registers, against 47,960 and 8,420 for release 1.0, by the synthesis' own
count (sign-off counts 48,518 cells, and 48,399 with buffers and ties aside). The released routed
database was then edited in place by ``flow/eco/function.tcl`` (flow variant
``eco11``), with the 1.0 sign-off parasitics read for each corner.

Changed registers
-----------------

The script compares the support of every register's next-state cone, the
registers, ports and macro pins that it starts from, between the patched
netlist and the database. It found 47 new registers and clock gates and 76
changed endpoints:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Why
   * - ``u_quality``
     - 45
     - the new unit: two 16-bit counts, the registered stage and its two
       clock gates
   * - ``u_registers``
     - 20
     - ``acc_rdata[15:0]``, whose read mux gains 0x0B, 0x0C and REL_LOW, and
       the four REL_LOW flops. ``acc_rdata[31:16]`` kept its support and was
       left alone
   * - ``u_combiner.u_serializer``
     - 8
     - RTL unchanged; the patched synthesis built these cones from other
       registers, so their support differs
   * - ``u_output``
     - 3
     - RTL unchanged, as above (``closing``, ``close_loaded``,
       ``close_done``)

A matching support does not prove that a cone is unchanged, so the
equivalence checks are the guard. Sign-off's equiv proved the ECO layout's
netlist equal to the patched synthesis register by register. Its rtl check
proved 7,176 of the 8,472 registers equal to the patched RTL and left 1,296 of
26,299 compare points to its random runs of 20,000 cycles, with ``scan_en`` at
0, as in release 1.0. The project's equivalence checker proved the netlist
equal to the patched RTL (EQUIVALENT, exit 0, 49 s).

OpenROAD has no command that compares or copies netlists, so the comparison,
the copies, the placement of the new cells and the stitch are the script's own
Tcl over the database.

The eleven registers of the serializer and the output were brought in because
the comparison is structural. Their new cones are equivalent to the old ones,
and they are part of the cells added and removed below.

The edit
--------

The cones of the changed registers were copied from the patched netlist with
new names (``eco_*``), their leaves joined to the database's nets of the same
registers, ports and macro pins. An input port is taken behind its port
buffer, and a source with more than 16 pins through its nearest buffered copy
(30 inputs). The new flops were swapped to scan flops under their netlist
names. Flops behind an existing clock gate went on the nearest leaf net of
that gate's branch, and each new clock gate one buffer above the nearest leaf
of ``core_clk`` (``eco_clkbuf_*``). Cells that drove nothing any more were
swept. The new cells were placed next to the cells they connect to, with every
other cell locked, and the 45 new flops were stitched as runs into chains 3
and 4. Hold and setup were repaired on the changed nets only, with every other
cell and net held. The changed nets lost their wires and were routed again
incrementally, globally and in detail, and fill was placed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Sign-off, frozen
   * - Cells added
     - 542: 477 cone copies, 47 registers and clock gates, 2 clock buffers, 16
       hold buffers
     - 542
   * - Cells removed
     - 121
     - 121
   * - Cells resized
     - 0
     - 0
   * - Start cells moved
     - 0
     - 0
   * - Nets rerouted
     - 916 whose pins changed
     - 1,155, with the neighbours whose wires the router moved
   * - Routing violations
     - 0
     -
   * - Scan
     - chain 3 from 971 to 1,012 flops, chain 4 from 971 to 975
     -

The ECO itself ran in about a minute.

Problems met on the way
-----------------------

- The first patch added each beat's sums to the counts in the same cycle.
  Placed next to the counts, the path from the output register and REL_LOW
  through the comparisons and adders missed setup at SS by 483 ps after
  repair, in a partial sign-off run of that version. The beat's sums are now registered first and added a cycle later
  (specification, Sector quality counts).
- The first copy tied both outputs of a full or half adder to one net.
  Sign-off's equiv failed on the counts and the equivalence checker refused
  the netlist (exit 3). Each output now has its own net.
- New logic on the bare net of ``m_axis_tready`` failed the port buffer rule.
  Ports are now taken behind their buffer.
- A new clock gate hung below a leaf buffer put ``u_quality.pending``, which
  samples ``m_axis_tready``, 75.7 ps from the mean arrival against 55.6 ps
  allowed, in a partial sign-off run of that version. New clock gates now hang one buffer above the leaf.

Timing before and after
-----------------------

Both from sign-off with its own extraction, setup at SS in the functional
mode and hold at FF in either mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Setup, func SS
     - +51.1 ps
     - +26.0 ps
   * - Hold, FF
     - +5.6 ps
     - +3.6 ps

The setup loss is on paths of release 1.0 from ``u_registers.read_en[0]`` to
``u_pass.mean``, whose source net gained the loads of the copied read mux.
The ECO times the start nets on the sign-off parasitics of release 1.0, also
those that gained loads, and repairs before its own routing, so its timing
reports before and after the edit are the same (setup +47.5 ps at SS, hold
+5.7 ps at FF). The 25 ps lost on that path was first seen by sign-off.

Sign-off
--------

Lines of the log of the sign-off run with the record (``signoff run
signoff/batten_mrc_eco.toml --record``) on this layout, in the working tree,
before the rebuilt power table of release 1.1 was committed, with the item
texts of clocks, ir and goals taken from its report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 697 s
           note: placement: frozen.except allows 121 changes
           note: clock_tree: frozen.except allows 49 changes
   PASS  slack        36 of 36 items passed, 491 s
   PASS  clocks: port_skew/func/SS/core_clk 0.044397 ns (at most 0.05555),
           u_quality/pending$_SDFF_PP0_/CLK at 0.2651, mean 0.2207
   PASS  equiv        6 of 6 items passed, 527 s
   PASS  lvs          7 of 7 items passed, 909 s
   PASS  drc          3 of 3 items passed, 1524 s
   PASS  ir: drop/VDD 0.93486 %, drop/VSS 0.79814 % (at most 3)
   PASS  goals: cells_moved 0 (at most 0), cells_added 542 (at most 800),
           bench_sector_cycles 37655, bench_stream_cycles 36856, die_area_um2 26886
   ERROR rebuilt      1 of 2 items passed, 0 s
   SIGNOFF FAIL batten_mrc_eco (not signed off): 29 passed; failed: rebuilt

The only failure was the committed copy of the new power table, which did not
exist yet. It was then committed from the same build. ``u_quality.pending``
samples ``m_axis_tready`` and is the farthest port register from the mean
clock arrival, 44.4 ps at SS against 55.6 ps allowed (9.4 ps in release 1.0).

The project's checks on the ECO layout, in the same build:

.. code-block:: text

   power_ratios: FAIL, tworead at 87.4% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 4.8% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   SCAN PASS 9 chains flushed together in 3164 shifts
   scan_shift: PASS
   eco equivalence: verdict: EQUIVALENT (exit 0)
   port_slack: port delays, 9504 compared, largest difference 0.0000 ps
   port_slack: port slacks, largest difference 0.0080 ps, tolerance 0.5 ps
   port_slack: PASS

Two-read recovery rose from 87.3% to 87.4% of full-load standard-cell power,
since the quality unit works in both loaded runs. Idle stays at 6.5%.
