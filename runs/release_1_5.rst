Release 1.5
===========

Release 1.5 adds the five-read derivative ``batten_mrc_r5`` beside the
four-read block of release 1.4, whose routed DEF it keeps.

Capture registers of the sample buffers
---------------------------------------

In the first pass the fifth sample buffer's read nets took 4,543 of the
8,666 um of SRAM read wiring (half-perimeter length on the placed DEF). The
cause was read on ``3_place.odb`` of the first pass by tracing each read pin
to the registers that it reaches through at most two gates
(``scripts/sram_wires.tcl``):

* The capture registers of every sample buffer stand 60 to 100 um from its
  read pins, not only the fifth's. They are pulled north by the logic that
  reads them: the serializer's two words per read by the combiner's head
  selection, and each defect scanner's current word by the rest of its
  scanner. The row of defect maps and weights above the sample buffers leaves
  only the 12 um channels between them.
* For the first four sample buffers, synthesis put a gate on each read bit
  that feeds both the serializer and the scanner, and the placer left it
  beside the pins. The read net ends there, and the long wire is the gate's
  output, which the read-net length does not count. On 44 of the fifth's 64
  bits the pins drive the serializer's and its scanner's capture gates
  directly, so the whole run to the registers, up to 110 um north, is read
  net.

So the fifth is not placed worse than the others: its registers stand 74.7 um
from its pins on average, against 59.3 to 97.6 um for the other four. The
regions of ``flow/r5/floorplan.tcl`` (``SRAM_CAPTURE``) held the capture
registers beside the pins in three ways, each judged at placement, after the
clock tree and at global routing with the same netlist:

.. list-table:: Sample buffer capture registers, derivative, same netlist
   :header-rows: 1

   * - Measure
     - First pass (``free``)
     - Foot of each lower channel (``foot``)
     - North of each channel (``mouth``)
     - Fifth beside its pins, raised 8.1 um (``open``)
     - Fifth beside its pins, raised 16.2 um (``open``)
   * - SRAM read nets, all
     - 8,666 um
     - 8,034 um
     - 27,821 um
     - 6,449 um
     - 6,421 um
   * - of which the fifth sample buffer's
     - 4,543 um
     - 4,412 um
     - 5,552 um
     - 1,075 um
     - 1,528 um
   * - fifth's registers from its pins, mean
     - 74.7 um
     - 38.0 um
     - 80.5 um
     - 16.3 um
     - 23.5 um
   * - setup at SS after placement
     - +19.7 ps
     - -58.3 ps
     - +36.0 ps
     - +52.5 ps
     - +56.9 ps
   * - setup at SS after the clock tree
     - +31.8 ps
     - +32.4 ps
     - +24.7 ps
     - +32.8 ps
     - +27.4 ps
   * - global routing, overflowing edges
     - 12
     - 572
     - 90
     - 26
     - 16
   * - global routing, wire length
     - 566,925 um
     - 590,869 um
     - 589,006 um
     - 576,600 um
     - 568,188 um

Held at the foot of the channels, the registers' two words per read double
the wires that climb each 12 um channel, and the router overflowed there
(109% at the tightest place, in the first channel). North of the block the
read nets themselves climb the channels, as long as before. The fifth sample
buffer alone has open core to the east of its channel, so its serializer and
scanner registers were held there (404 cells in 8.9 um by 24 um). That took
its read nets from 4,543 to about 1,100 um and its registers to within 16 to
24 um of the pins. The overflow rose in every form of it: the added edges lie
on M6 in the lower row's height, where the pass-through bus crosses the block,
spread from the first channel to the fifth sample buffer. Held at the core's
edge (raised 0 um) the port cells of the register port were pushed out of the
channel, with 34 edges; raised 16.2 um, clear of them, it still had 16.
Runs ``r5/trial_open`` and ``r5/trial_open0`` (the same, within the channel
alone) are in the table of runs.

No form kept setup and overflow both at the first pass's figures, so the
default holds no registers and the derivative keeps the first pass's layout.
The read nets of the fifth sample buffer stay long, listed as a weakness. Any
form is rebuilt with, for example,
``SRAM_CAPTURE=open SRAM_CAPTURE_LIFT=8.1 make r5-grt R5_WORK=build/r5/trial_open8``.

Build of both blocks before the release
---------------------------------------

Run ``pre15``: ``make signoff`` on a clean checkout of commit ``3ec7d1d``,
beside the locked limits, with an empty ``build/`` and 8 layout threads, the
first build of both blocks by one command. It took 71 minutes 29 seconds.
The four-read block's routed DEF had the MD5 sum of release 1.4
(``f8e904f56d6d548bd2035932c8bdbeae``), and the derivative's layout gave the
figures of its first pass (run R5-2): setup +48.1 ps at SS, hold +6.9 ps at
FF, 60,675 placed cells. Its rebuilt pin order, pin table and power table
were equal to the committed ones.

.. code-block:: text

   SIGNOFF PASS batten_mrc: 31 passed; not applicable: frozen, antenna, levels
   power_ratios: FAIL, tworead at 87.7% of full load, above 65%
   SIGNOFF PASS batten_mrc_r5: 30 passed; not applicable: frozen, antenna, levels, faults
   power_ratios: FAIL, tworead at 80.7% of full load, above 65%
   signoff: failed: batten_mrc,batten_mrc_r5

Every other project check of both blocks passed. The record check compared
22 figures of each block with ``runs/signoff.csv`` and passed, so the record
was not written again.

Release build
-------------

Run ``release15``: ``make signoff`` on a clean checkout of commit
``1f1e498``, the release commit, beside the locked limits, with an empty
``build/`` and 8 layout threads, in 65 minutes 21 seconds. The four-read
block's routed DEF had the MD5 sum of release 1.4
(``f8e904f56d6d548bd2035932c8bdbeae``), and the derivative's layout gave the
figures of runs R5-2 and ``pre15``. Both blocks' rebuilt pin order, pin
table and power table equalled the committed ones, and the record and the
eight goals of each passed:

.. code-block:: text

   SIGNOFF PASS batten_mrc: 31 passed; not applicable: frozen, antenna, levels
   power_ratios: FAIL, tworead at 87.7% of full load, above 65%
   release_targets: PASS
   SIGNOFF PASS batten_mrc_r5: 30 passed; not applicable: frozen, antenna, levels, faults
   power_ratios: FAIL, tworead at 80.7% of full load, above 65%
   gated_share: PASS, 99.7% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 3.4% of the standard cells are SLVT (at most 25%)
   signoff: failed: batten_mrc,batten_mrc_r5

Every other project check of both blocks passed (gated share, Vt share,
four-state reset on RTL and netlist, scan shift, port slacks), and each
hand-off holds 17 files. ``make signoff`` fails on the two power ratios
alone, which stand in ``signoff/pending``.

Continuous integration
----------------------

``make ci`` runs both blocks' parts side by side under ``make -k -j 8``: the
model's self-tests, the case check, the sign-off command's lock, design,
bench, coverage and mutant checks of each block, each block's bench runs at
drifting phase (0.997 and 1.003 ns; 1.108 and 1.114 ns), and each block's
flow through global placement with its constraint, macro, supply and
equivalence checks, floorplan and scan check and early sign-off. Each run
below was ``.ci/run`` in a fresh clone, with an empty ``HOME``, on 15 cores:

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Outcome
   * - ``71a6ea8``
     - 4 min 41 s
     - failed: the derivative's layout check found its five upper SRAMs off
       the placement grid in y. Its upper row stands ten M4 pitches above the
       lower one so that its pins sit on M4 tracks, which the check did not
       allow for. Every other part passed.
   * - ``3ec7d1d``
     - 4 min 45 s
     - passed, with the layout check holding the derivative's SRAMs to the M4
       tracks (``MACRO_ROWS=tracks``)
   * - ``1f1e498``, release 1.5
     - 4 min 22 s
     - passed, with the ABORT sweep in both blocks' benches
