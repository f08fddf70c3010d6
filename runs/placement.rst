Placement
=========

The netlist of the first synthesis was taken through detailed placement on
the core of 190.512 x 118.800 um. The run is ``flow``.

The floorplan placed the seven SRAMs in their row, the two pass-through fences
and every pin. The 134 buffers of synthesis were removed and 9 tie cells
added. All 8,832 flops were swapped for scan flops, and 977 taps and 2,184 end
caps were inserted before the grid. Global placement was timing- and
routability-driven at a target density of 0.60, with the fences as regions of
their own, and 775 port buffers were added. The nine scan chains were then
stitched by location. Repair found six slew violations, inserted 56 buffers in
55 nets and resized 74 cells, and detailed placement legalized the result.

Results
-------

From the run's timing summary::

    slow  core_clk   setup worst 52.96 ps, total negative 0.0 ps over 0 endpoints
    slow  fabric_clk setup worst 617.39 ps, total negative 0.0 ps over 0 endpoints
    fast  core_clk   hold  worst -8.83 ps, total negative -402.0 ps over 64 endpoints
    fast  fabric_clk hold  worst 1.48 ps, total negative 0.0 ps over 0 endpoints

From the floorplan and scan check on the placed design::

    check_floorplan: core 190.5 x 118.8 um, 52.1% of it cells and SRAMs as synthesized, 1.60:1
    check_floorplan: 56.4% of the core is taken by the placed cells and SRAMs
    check_floorplan: 9 chains over 8832 scan flops
    check_floorplan: pass

The worst setup path at SS runs in the detector, from a register of the
squared ideal values (``ideal_square``) through an adder tree to a branch
metric (``metric_one``). Its data arrives at 999 ps against a required time of
1,052 ps. Hold is repaired after the clock tree, once the clocks are
propagated, so the 64 hold violations at FF were left as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - As synthesized
     - After placement
   * - standard cell area
     - 6,890 um²
     - 7,852 um²
   * - share of the core, cells and SRAMs
     - 52.2%
     - 56.4%
   * - standard cells, taps and end caps excluded
     - 49,018
     - 52,769
   * - worst setup slack at SS, ideal clocks
     - -117 ps (synthesis, wires by fan-out)
     - +53 ps
   * - global placement overflow
     -
     - 0.0961

The early sign-off on this run's global placement passed its lock, placement,
exceptions, constrained and sdc checks. Only taps were judged in placement, by
the rows and by 52,488 of the 52,713 cells that lie on one.

Not checked
-----------

The clock trees, routing, DRC, extraction, static IR drop and power were not
part of this run. The pass-through wires are not yet held to M6, and the SRAM
registers are not yet held to their channels. Every path to or from an SRAM
rests on the SRAM's typical-only timing view, so its slack is an estimate.
