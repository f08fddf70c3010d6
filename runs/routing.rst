Routing
=======

Layout runs B, C and D took the design from the clock tree through global and
detailed routing, in ``flow``. Run B failed at the SRAM pins, run C left
three spacing violations between SRAMs, and run D routed clean.

Pin access in run B
-------------------

Global routing in run B stopped because the router found no access to 973
SRAM pins. The SRAMs stand on the core's south edge and have their pins on
M4. With a core margin of 6 um the edge was snapped to the row grid at
y = 6.210 um, which is not a multiple of the M4 pitch of 0.048 um, so every
SRAM pin lay 18 nm off its M4 track.

The core margin is now 6.48 um, which is 24 rows of 0.27 um and 135 M4 tracks,
so the core edge lies on both grids and the SRAM pins on their tracks. The
floorplan stops if the core's south edge leaves the SRAM pins off the M4
tracks. The die grew from 202.595 x 131.122 um to 203.555 x 132.082 um, and
the core from 190.512 x 118.800 um to 190.566 x 119.070 um.

SRAM spacing in run C
---------------------

Global routing in run C ended without overflow, with 37 gcell edges over the
capacity reduced by 0.25, each with free tracks left. Detailed routing
ended with three M4 spacing violations, each between two SRAMs that stand back
to back. Their blockages were 20 nm apart, where the wide-metal M4 rule asks
for 72 nm. The floorplan now adds that spacing to the step from one SRAM to
the next before it snaps the position to the site grid, which puts
back-to-back SRAMs 74 nm apart. The same step makes each channel 12.116 um
wide.

Run D
-----

Run D routed clean. Global routing left 19 gcell edges over the reduced
capacity, each with free tracks, and detailed routing ended with no
violation and no antenna violation. Sign-off then found, on the routed
layout::

    0 of 62633 signal nets open
    0 violations
    0 shorts
    0 nets above M7

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B
     - Run C
     - Run D
   * - core edge (south)
     - 6.210 um, SRAM pins 18 nm off M4
     - 6.480 um
     - 6.480 um
   * - gap between back-to-back SRAMs
     - 20 nm
     - 20 nm
     - 74 nm
   * - global routing
     - stopped at 973 SRAM pins
     - no overflow, 37 edges over reduced capacity
     - no overflow, 19 edges over reduced capacity
   * - detailed routing
     - not reached
     - 3 violations (M4 spacing)
     - 0 violations
   * - setup at SS, hold at FF after global routing
     - not reached
     - +14.3 ps, +7.8 ps
     - +29.2 ps, +4.7 ps

Run D's wires total 410,610 um with 546,099 vias, on M2 to M7 only.

Not checked
-----------

Runs B and C were overwritten by run D, so their figures come from the runs'
own summaries. Sign-off's DRC takes each SRAM as a black box with only the
pins of its abstract, so spacing from the wires to the SRAM's inner shapes
was not checked.
