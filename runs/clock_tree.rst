Clock tree
==========

Layout runs A and B took the placed design through the clock tree and its
timing repair, in ``flow``. Run A clocked the SRAMs far behind their
registers, and run B tried the fix that runs C and D kept.

Run A
-----

The SRAM clock pins are taken off their gated nets while the tree is built, so
that the SRAMs do not get a macro tree of their own, and are joined again
afterwards. In run A the gate of each SRAM, an ICGx1, was balanced as if it
were a register. Once its SRAM was joined again, the gate drove the 25 fF
clock pin with an edge of 143 ps, and the SRAMs were clocked about 170 ps after
the registers' mean at SS. An SRAM needs about 50 ps of hold on each input, so
every SRAM input needed about 220 ps of hold padding. Repair inserted 4,551
hold buffers, after which setup met by +31.9 ps at SS and hold by +5.9 ps at
FF.

Fix
---

After the tree is built, each SRAM gate is swapped for an ICGx4, which gives
the clock pin a sharp edge, and its clock input is moved to the net of the
register tree that brings the SRAM clock about 60 ps before the registers'
mean at SS. Of the tree's nets within 15 ps of the wanted arrival, the nearest
is taken. An SRAM clocked early needs no hold padding on its inputs, which
keep enough setup slack, and its outputs gain time. The hold of ``scan_en`` is
no longer timed in the flow, because ``scan_en`` is constant in both modes.

In run B the SRAM clocks came 42 to 56 ps before the registers' mean at SS and
28 to 42 ps before it at FF. Before repair 362 data inputs and 304 scan inputs
failed hold, none of them at an SRAM, and repair inserted 2,307 hold buffers.
Setup met by +35.1 ps at SS. Global routing then stopped at the SRAM pins
(Routing).

Run D
-----

Run D builds the trees in the same way. From its clock report after the
tree::

    core_clk   slow  registers  8173  insertion mean  266.7  min  257.2  max  281.3  spread  24.2
    core_clk   slow    SRAM g_defect[0].u_sram/u_ram/clk             arrival  204.7  from mean  -62.1
    core_clk   slow    SRAM g_sample[1].u_sram/u_ram/clk             arrival  232.2  from mean  -34.5
    core_clk   fast  registers  8173  insertion mean  156.7  min  150.0  max  164.4  spread  14.4
    fabric_clk slow  registers   659  insertion mean  191.0  min  180.5  max  194.7  spread  14.1

The same report gives 203 ps of setup skew for ``core_clk``, because the
timer's skew counts the clock pins of the clock gates, which the tree reaches
up to 159 ps before the last register. The spread of the registers is the
figure that the limits apply to.

Before repair, hold failed at::

    register SI                 425 endpoints, worst   -20.9 ps
    register D                  378 endpoints, worst   -16.9 ps

Repair inserted 2,743 hold buffers after the tree and 930 after global
routing, and 3,620 remain in the final netlist. Of these, 2,494 are on scan
shift paths, where a flop's scan input follows a flop of another gated branch.
548 are between ``pt_in`` and the first pass-through stage, and 481 are on
``s_axis`` and other port inputs and on short data paths in the pass and input
units. The rest were not classified. None is at an SRAM.

A flow variant that repaired hold to -0.1 ps instead of +3 ps inserted 3,094
hold buffers against 3,673 (2,707 after the tree and 387 after global
routing), with hold at +5.3 ps at FF after global routing. The margin of 3 ps
therefore costs little, and the scan shift paths need the delay. The variant
was not used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
     - Run D
   * - SRAM gate
     - ICGx1, balanced as a register
     - ICGx4 on a net of the register tree
     - ICGx4 on a net of the register tree
   * - SRAM clock against the registers' mean at SS
     - about 170 ps late
     - 42 to 56 ps early
     - 35 to 62 ps early
   * - the same at FF
     - not recorded
     - 28 to 42 ps early
     - 22 to 38 ps early
   * - hold failures before repair
     - every SRAM input
     - 362 data, 304 scan inputs
     - 378 data, 425 scan inputs
   * - hold buffers
     - 4,551
     - 2,307
     - 2,743 after the tree, 3,620 in the final netlist
   * - setup at SS after the tree
     - +31.9 ps
     - +35.1 ps
     - +42.5 ps
   * - hold at FF after the tree
     - +5.9 ps
     - not recorded
     - +4.9 ps ``core_clk``, +3.1 ps ``fabric_clk``

Not checked
-----------

The databases of runs A and B were overwritten by the later runs, so their
figures come from the runs' own summaries and not from kept reports. The
SRAM's hold and setup times come from its typical-only timing view, so the
lead that the SRAM clocks need, and every slack at an SRAM pin, is an
estimate. The figures after the tree rest on estimated parasitics. The
routed figures are in First sign-off.
