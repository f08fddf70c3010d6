First report at 1.0 GHz
=======================

Run P0 took the release 1.3 function (STATUS.ERR_ADDR folded into the RTL,
commit 1ef6cf0) through synthesis, placement and the clock tree with the
flow of release 1.2 unchanged and the core clock at 1.000 ns. It is the
reason for every RTL change of release 1.4. The failing endpoints were sorted
into classes by ``make timing-classes`` (scripts/timing_classes.tcl), which
times the database at SS with the functional constraints (scan flops, clock
gates, 5% derates and the 30 ps setup uncertainty in) and gives each endpoint
the class of its worst path. Three states were timed: after placement with
ideal clocks, after the clock tree with propagated clocks before its timing
repair (the tree step run again on the same placement and stopped ahead of
repair), and after that repair.

Synthesis gave 50,350 cells, 8,466 of them registers, and 11,726 um² with
the SRAMs (6,896 um² of standard cells). The floorplan check measured 52.0%
of the core as synthesized, against 52.5%, so the area budget of release 1.2
holds at 1.000 ns without any upsizing in synthesis.

.. list-table:: Setup at SS, run P0
   :header-rows: 1

   * - State
     - WNS
     - TNS
     - Failing endpoints
   * - after placement, ideal clocks
     - -106.8 ps
     - -8,851 ps
     - 122
   * - after the tree, before repair
     - -140.3 ps
     - -13,101 ps
     - 150
   * - after the tree and its repair
     - +25.6 ps
     - 0
     - 0

.. list-table:: Worst setup slack by class in ps, run P0 (failing endpoints in brackets)
   :header-rows: 1

   * - Class
     - Placement
     - Tree, before repair
     - Tree, after repair
   * - add-compare-select loop
     - +122.7
     - +104.4
     - +82.0
   * - path-metric normalization
     - none
     - none
     - none
   * - branch metrics and whitening
     - +18.7
     - -13.6 (8)
     - +26.0
   * - combiner division and result ring
     - +58.0
     - +42.0
     - +44.5
   * - weight and scale units
     - +38.7
     - +20.4
     - +39.2
   * - defect scanners
     - +24.0
     - -7.1 (3)
     - +25.6
   * - clock-gate enables
     - +121.0
     - -23.5 (3)
     - +153.6
   * - SRAM inputs
     - +149.8
     - +77.5
     - +230.6
   * - SRAM read data into their capture registers
     - +585.2
     - +612.2
     - +612.2
   * - ports
     - +127.5
     - +102.3
     - +90.2
   * - crossings
     - +806.6
     - +803.8
     - +803.5
   * - pipeline advance and clear
     - -106.8 (122)
     - -140.3 (136)
     - +141.5

The path metrics wrap and are compared by the top bit of their difference, so
the detector has no normalization logic to time. Three classes were added to
the planned ones: pipeline advance and clear (a control register of the
output unit or sequencer into the combiner, whitening filter or detector),
scan shift and control registers. Neither of the last two came within 90 ps.

Worst paths
-----------

- Pipeline advance and clear, -106.8 ps after placement:
  ``u_output/sector_formed`` into ``u_viterbi/metric_one[8][4]``, 17 cells of
  which 9 repeaters. The path runs through the sequencer's drain into
  ``advance`` and ``load_metric``, which drove the 256 enable multiplexers of
  the branch-metric registers as well as their clock gate. Every one of the
  122 failing endpoints was a ``metric_one`` or ``metric_zero`` bit.
- Branch metrics, -13.6 ps before repair: ``u_viterbi/ideal_square[7][7]``
  into ``metric_one[7][2]`` (25 cells), the weighted square, lead and trail
  terms and their sum. After repair the worst was ``product_g[2]`` into
  ``metric_one[6][3]`` at +26.0 ps, through the buffer tree of the weight.
- Clock-gate enables, -23.5 ps before repair: ``u_sequencer/clear`` into the
  gate of ``g_sample[1]``'s SRAM, whose clock arrived at 111 ps against 244 ps
  at the launching register. It shows only after the tree, as the design
  review's finding R14-4 expected, and repair took it to +154 ps.
- Defect scanners, -7.1 ps before repair: ``current[47]`` into
  ``envelope_part[86]`` of scanner 2.
- Combiner, +42.0 ps before repair: ``s_weight`` into ``d1_partial``
  (division steps 1 and 2). The path of release 1.3's worst slack,
  ``d1_partial`` into the result ring, had +44.5 ps after repair.
- The add-compare-select loop itself, path metric to path metric, had
  +123.8 ps after placement, +111.9 ps before repair and +82.0 ps after.
- SRAM read data had 585 ps or more in every state: a register between an
  SRAM and its capture register (plan review finding R14-2) is not needed.

Hold at FF missed by 9.7 ps after placement at 79 SRAM inputs (ideal
clocks), and by 6.4 ps before repair after the tree at 10 scan inputs and 4
port captures.

The report times each gate input alone, as sign-off's timer does. The layout
tool's default times inputs that carry one signal as switching together, and
a first version of the report with that default read -17.2 ps after repair,
46 ps of it on the squarer's gates behind ``trail_term``.

Run P0 routed
-------------

Run P0 was routed without change to see where the flow of release 1.2 ends
at 1.000 ns. Global routing gave +26.3 ps at SS and hold +6.5 ps at FF, the
router left no violation, and sign-off's timing (``--only
slack,electrical,clocks``) passed: setup +46.4 ps at SS in the functional
mode, hold +6.9 ps at FF in both modes. The cost was in the repairs: 1,772
setup buffers, 1,162 hold buffers (target 1,000) and 12.4% SLVT cells, against
683 hold buffers and 3.3% SLVT in release 1.3.

What was not run: the bench, power and the other sign-off checks on run P0.
