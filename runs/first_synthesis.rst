First synthesis
===============

The full RTL at ``N_READS`` = 4 was synthesized against the functional
constraints at the slow corner, with LVT cells first and SLVT where a path
needed it, the hierarchy kept and no register merged or dropped. The run is
``flow/synth``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 49,025, of them 7 SRAMs
   * - registers
     - 8,832
   * - area
     - 11,706 um², 6,890 um² of standard cells and 4,816 um² of SRAM
   * - SLVT cells
     - 872 of 49,018 standard cells (1.8%)
   * - worst setup slack, ideal clocks, wires by fan-out, before repair
     - -117 ps
   * - total negative slack, same conditions
     - -9,781 ps

The worst path runs inside the detector's branch metrics. Synthesis's own
estimate of the layout, with wires, clock tree and port buffers, put the
worst path 2 ps inside the 1,111 ps period. The cells of each unit, from the
report of this run::

    mrc_viterbi                  1   15541    2091.8
    mrc_defect_scan              4   13321    1966.9
    mrc_weight                   4    3395     499.5
    mrc_combiner                 1    2951     402.4
    mrc_scale                    4     991     135.7
    mrc_sram                     7     243    4830.7

The full table is in the Size section of the specification's Floorplan.

Decision
--------

One read costs about 4,460 cells: 3,330 in its defect scanner, 849 in its
weight unit, 248 in its scale unit and about 35 in its sample buffer's
wrapper.

.. list-table::
   :header-rows: 1

   * - ``N_READS``
     - Cells
     - SRAMs
     - Distance from 50,000
   * - 3
     - about 44,600
     - 6
     - about -5,400
   * - 4
     - 49,025
     - 7
     - -975
   * - 5
     - about 53,500
     - 10
     - about +3,500

``N_READS`` stays at 4. It comes nearest to 50,000 cells, and its seven SRAMs
fit one row, where five reads would need ten SRAMs in two rows and a new
floorplan. The core was sized from this netlist (Floorplan section of the
specification).

Not checked in this run: timing with placed wires, equivalence of this
netlist with the RTL, and power.
