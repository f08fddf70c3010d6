Power ratios
============

The power check ran the testbench's ``workload``, ``tworead`` and ``idle``
runs on the synthesized netlist in the simulator, read the activity of every
cell pin over each run's window, and reported standard-cell power at the
typical corner without the SRAMs and without the pass-through flops
(``make power_ratios``, ``build/checks/power`` and ``build/checks/unit``).

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Cell power
     - Share of full load
     - Target
   * - workload, four reads, 36 windows
     - 294 to 42,135 ns
     - 8.73 mW
     - 100%
     -
   * - idle
     - 162 to 11,272 ns
     - 0.16 mW
     - 1.8%
     - at most 15%
   * - tworead, two reads, 4 windows
     - 294 to 5,401 ns
     - 7.01 mW
     - 80.3%
     - at most 65%

The check's own lines for the two loaded runs on the synthesized netlist:

.. code-block:: text

   POWER workload cell_mw 8.7325
   POWER tworead cell_mw 7.0085

The same check on the routed netlist of run D, with its extracted parasitics
and the clock tree (``build/checks/final``), gives a higher idle share,
because the ungated clock trunk now counts, and the same two-read share:

.. list-table::
   :header-rows: 1

   * - Run
     - Cell power
     - Share of full load
   * - workload
     - 14.22 mW
     - 100%
   * - idle
     - 1.01 mW
     - 7.1%
   * - tworead
     - 11.57 mW
     - 81.4%

.. code-block:: text

   FIGURE idle_power_pct 7.1
   FIGURE tworead_power_pct 81.4
   power_ratios: FAIL, tworead at 81.4% of full load, above 65%

Cause
-----

The share of each unit shows where the power goes. The SRAM wrappers are left
out, since their power is the macros'.

.. list-table::
   :header-rows: 1

   * - Unit
     - workload (mW)
     - tworead (mW)
   * - ``u_viterbi``
     - 4.47
     - 4.33
   * - ``u_combiner``
     - 1.95
     - 1.24
   * - ``u_pass``
     - 1.48
     - 0.76
   * - ``u_whiten``
     - 0.28
     - 0.26
   * - ``u_output``
     - 0.16
     - 0.14
   * - ``u_input``
     - 0.11
     - 0.05

The detector alone takes 51% of full-load cell power, and it works on every
combined sample whatever the number of reads. The per-read units, the
scanners and weight lanes in ``u_pass`` and the per-read lanes of the
combiner, halve as expected with two reads. With the detector taken out
altogether the ratio would still be (7.01 - 4.33) / (8.73 - 4.47) = 63%, so
the target of 65% cannot be met by trimming the detector: it needs the shared
logic of combiner tail, filter, detector and output to be almost free. The
design review predicted this case (R2-5).

The shared chain is already lean where the plan asked: 19-bit path metrics,
shared antipodal branch terms, metric operands held at zero reliability, and
survivor columns beyond the programmed depth not clocked. No further
reduction was tried. The miss stands in signoff/pending with this figure.

Not checked
-----------

The figures rest on zero-delay simulation, so glitches are not counted, and
on the typical corner only.
