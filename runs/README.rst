Runs
====

Every synthesis and layout run that reached a result is listed here, named by
its folder under ``build/``. Layout runs A to F were made one after another in
``flow``, so only the results of the last remain there. The synthesis runs of
the power attempts were made in folders of their own. Setup is taken at SS and hold at FF. Timing before the clock tree is
taken with ideal clocks and the placer's parasitic estimates, and from the
clock tree on with propagated clocks, estimated parasitics in the flow and
extracted ones in sign-off. Area counts the standard cells and SRAMs without
taps and end caps, and the percentage is of the core, 22,633 um² up to run B
and 22,691 um² from run C on. Synthesis counts the SRAMs by their Liberty area
(688 um² each) and the layout by their outline (702 um²).

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - First synthesis
     - ``flow/synth``
     - netlist
     - -117 ps, wires by fan-out, before repair
     - -9,781 ps
     - not timed
     -
     - not run
     - 11,706 um² (49,025 cells)
   * - CI flow
     - ``ci``
     - global placement
     - +21 ps, the placer's own estimate
     - not reported
     - not timed
     - 0.0961
     - not run
     - 12,766 um² (56.4%)
   * - Placement
     - ``flow``
     - detailed placement
     - +53.0 ps ``core_clk``, +617 ps ``fabric_clk``
     - 0
     - -8.8 ps worst, -402 ps over 64 endpoints (``core_clk``)
     - 0.0961
     - not run
     - 12,767 um² (56.4%)
   * - Layout run A
     - ``flow``
     - clock tree
     - +31.9 ps after the clock tree
     - 0
     - +5.9 ps after 4,551 hold buffers
     - not run
     - not run
     - not recorded
   * - Layout run B
     - ``flow``
     - clock tree, global routing stopped at SRAM pin access
     - +35.1 ps after the clock tree
     - 0
     - 666 ends before repair, 2,307 hold buffers
     - not reached
     - not reached
     - not recorded
   * - Layout run C
     - ``flow``
     - GDS
     - +14.3 ps after global routing
     - 0
     - +7.8 ps after global routing
     - none
     - 3 routing violations
     - not recorded
   * - Layout run D
     - ``flow``
     - GDS
     - +64.2 ps sign-off (functional mode), +29.2 ps after global routing
     - 0
     - +3.8 ps sign-off (both modes), 3,620 hold buffers
     - none
     - 0 routing violations
     - 13,164 um² (58.0%), 58.5% as the placer counts it with taps and end caps
   * - Sign-off of run D
     - ``signoff_full``
     - every check but crossings and record passed
     - +64.2 ps (functional mode)
     - 0
     - +3.8 ps (both modes)
     -
     - 0 markers outside the stock classes
     - as run D
   * - Sign-off of run D with the record
     - ``signoff/full``
     - SIGNOFF PASS, 28 checks
     - +64.2 ps (functional mode)
     - 0
     - +3.8 ps (both modes)
     -
     - 0 markers outside the stock classes
     - as run D
   * - ``make signoff`` from a clean checkout of commit 3bc4fb3
     - ``clean``
     - GDS, views, SIGNOFF PASS with the record compared
     - +64.2 ps (functional mode)
     - 0
     - +3.8 ps (both modes)
     - none
     - 0 markers outside the stock classes
     - as run D, the same DEF byte for byte
   * - Fixed outline, run E
     - ``flow``
     - GDS
     - +64.7 ps after placement, +29.2 ps after global routing
     - 0
     - +6.2 ps after global routing
     - 7 gcell edges after global routing
     - 0 routing violations
     - as run D
   * - Baseline of the power attempts, commit b3e8976
     - ``flow/synth``
     - netlist, power on 36-window runs
     - as first synthesis
     -
     - not timed
     -
     - not run
     - 11,706 um² (49,025 cells); two-read 87.4% of full-load cell power
   * - Power attempt a, survivors merged at depth 14 (not kept)
     - ``survivor``
     - netlist, power
     - -137.8 ps, wires by fan-out, before repair
     - -15,420 ps
     - not timed
     -
     - not run
     - 11,544 um² (47,800 cells); two-read 86.4%
   * - Power attempt b, metric precision
     - ``metric``
     - netlist, power
     - -105.7 ps, wires by fan-out, before repair
     - -23,365 ps
     - not timed
     -
     - not run
     - 11,502 um² (48,122 cells); two-read 86.75%
   * - Power attempt c, division tail
     - ``divider``
     - detailed routing
     - +22.0 ps after the clock tree, +25.6 ps after global routing
     - 0
     - +6.1 ps after global routing
     - not recorded
     - not recorded
     - 11,678 um² (48,997 cells) synthesized; two-read 87.05%
   * - Closing layout, run F (attempts b and c)
     - ``flow``
     - GDS
     - +51.1 ps sign-off (functional mode), +31.5 ps after global routing
     - 0
     - +5.6 ps sign-off (both modes), 2,254 hold buffers
     - 7 gcell edges on M6 after global routing
     - 0 routing violations
     - 11,500 um² (47,960 cells) synthesized, 55,003 cells routed (51.1%
       of the core at the floorplan); two-read 87.3% routed
   * - Sign-off of run F with the record
     - ``signoff/full``
     - SIGNOFF PASS, 29 checks
     - +51.1 ps (functional mode)
     - 0
     - +5.6 ps (both modes)
     -
     - 0 markers outside the stock classes
     - 7,949 um² of standard cells
   * - ``make signoff`` from a clean checkout of commit 81296e8, release 1.0
     - ``release``
     - GDS, views, power table, SIGNOFF PASS with the record compared
     - +51.1 ps (functional mode)
     - 0
     - +5.6 ps (both modes)
     - 7 gcell edges on M6 after global routing
     - 0 markers outside the stock classes
     - as run F, the same DEF byte for byte
   * - Release 1.1 ECO on the layout of release 1.0
     - ``flow/results/asap7/batten_mrc/eco11``
     - GDS
     - the ECO's own repair on the sign-off parasitics of release 1.0
     - 0
     - 16 hold buffers on the changed nets
     -
     - 0 routing violations
     - 542 cells added, 121 removed, none moved, 916 nets routed again
   * - Sign-off of the ECO layout with the record
     - ``signoff/eco``
     - 29 checks passed, rebuilt power table not yet committed
     - +26.0 ps (functional mode)
     - 0
     - +3.6 ps (both modes)
     -
     - 0 markers outside the stock classes
     - 8,002 um² of standard cells, 55,417 cells placed
   * - ``make signoff`` from a clean checkout of commit 8b76c30, release 1.1
     - ``release11``
     - release 1.0 rebuilt with SIGNOFF PASS, then the ECO, its views and
       SIGNOFF PASS on the ECO configuration with the record compared
     - +26.0 ps (functional mode)
     - 0
     - +3.6 ps (both modes)
     -
     - 0 markers outside the stock classes
     - as the ECO run, the same DEF byte for byte
   * - Release 1.2 recovery runs ``S0`` to ``H1``
     - ``exp``
     - GDS, each measured for power
     - +22.8 to +35.0 ps after global routing
     - 0
     - 554 to 3,111 hold buffers
     -
     - 0 routing violations
     - 53,171 to 55,430 cells routed (runs/recovery_1_2.rst)
   * - Release 1.2 layout, run ``G1``
     - ``flow``
     - GDS
     - +28.6 ps after global routing
     - 0
     - 683 hold buffers
     -
     - 0 routing violations
     - 48,518 cells synthesized, 53,352 placed with 540 spare and tie cells
   * - Sign-off of run ``G1`` with the record
     - ``signoff/full``
     - 28 checks passed, rebuilt power table not yet committed
     - +46.4 ps (functional mode)
     - 0
     - +7.3 ps (both modes)
     -
     - 0 markers outside the stock classes
     - 7,827 um² of standard cells
   * - ``make signoff`` from a clean checkout of commit eb36fb6, release 1.2
     - ``release12``
     - layout rebuilt with the DEF of run ``G1``, views, SIGNOFF PASS with 30
       checks, the record, goals and rebuilt tables compared
     - +46.4 ps (functional mode)
     - 0
     - +7.3 ps (both modes)
     -
     - 0 markers outside the stock classes
     - as run ``G1``
   * - Release 1.3 ECO on the release 1.2 layout
     - ``flow/results/asap7/batten_mrc/eco13``
     - GDS, 15 spares connected, 37 nets routed again on M2 to M4
     - changed nets +236 ps or more before routing (estimate)
     - 0
     - changed nets +19 ps or more
     -
     - 0 routing violations
     - no cell added, removed, moved or resized
   * - Sign-off of the ECO layout with the record
     - ``signoff/eco``
     - SIGNOFF PASS, 30 checks, the [frozen] table and 11 goals
     - +46.4 ps (functional mode)
     - 0
     - +7.3 ps (both modes)
     -
     - 0 markers outside the stock classes
     - 7,827 um² of standard cells
   * - ``make signoff`` from a clean checkout of commit bcf6622, release 1.3
     - ``release13``
     - release 1.2 rebuilt with the same DEF and SIGNOFF PASS with 30 checks,
       then the ECO layout with the same DEF as the record's and SIGNOFF PASS
       with 31 checks, the record, the [frozen] table, goals and rebuilt
       tables compared
     - +46.4 ps (functional mode)
     - 0
     - +7.3 ps (both modes)
     -
     - 0 markers outside the stock classes
     - no cell added, removed, moved or resized
   * - Release 1.4 first report, run P0 (release 1.3 function, flow of release 1.2)
     - ``p0``
     - GDS, sign-off's slack, electrical and clocks groups
     - -106.8 ps after placement, -140.3 ps after the tree before its repair,
       +25.6 ps after it, +46.4 ps at sign-off
     - -8,851 ps after placement, -13,101 ps after the tree before repair
     - +6.9 ps at sign-off, 1,162 hold buffers
     - not recorded
     - 0 routing violations
     - 11,726 um² synthesized (50,350 cells), 52.0%
   * - Release 1.4 step 1, run P1 (branch-metric enable)
     - ``p1``
     - GDS, sign-off's slack, electrical and clocks groups
     - -2.7 ps after placement, +25.8 ps after the tree, +35.9 ps at sign-off
     - not recorded
     - +2.9 ps at sign-off
     - not recorded
     - 0 routing violations
     - not recorded
   * - Release 1.4 step 2, run P2 (third division stage; the RTL freeze)
     - ``p2``
     - GDS, sign-off's slack, electrical and clocks groups, power
     - +4.2 ps after placement, +18.9 ps after the tree, +30.9 ps at sign-off
     - not recorded
     - +4.9 ps at sign-off, 848 hold buffers
     - not recorded
     - 0 routing violations
     - 54,344 placed cells, spare and tie cells aside
   * - Release 1.4 hold runs ``H0`` to ``H2``
     - ``flow``
     - global routing
     - +29.7, +13.6 and +25.3 ps at global routing
     - 0
     - 685, 345 and 212 hold buffers, +8.0 to +10.5 ps at FF
     - not recorded
     - not run
     - not recorded
   * - Release 1.4 hold run ``H3``
     - ``flow``, ``signoff/timing``
     - GDS, sign-off's slack, electrical and clocks groups
     - +41.3 ps (functional mode)
     - 0
     - +6.3 ps (both modes), 369 hold buffers
     - none over capacity
     - 0 routing violations
     - 7,954 um² of standard cells
   * - Release 1.4 layout, run L1 (frozen RTL, step 3 of the layout)
     - ``l1``
     - GDS, sign-off's slack, electrical and clocks groups, power, the
       project's checks
     - +32.1 ps (functional mode), +818.7 ps (shift mode)
     - 0
     - +6.6 ps (both modes), 462 hold buffers
     - not recorded
     - 0 routing violations
     - 11,698 um² synthesized (49,937 cells), 51.9%; 54,511 placed cells,
       spare and tie cells aside
   * - Sign-off of the release 1.4 layout with the record
     - ``signoff/full``
     - the whole sign-off command with ``--record``: 28 checks passed, the
       rebuilt power table failed until its committed copy was written from
       the same build; every project check but ``power_ratios`` passed
     - +32.1 ps (functional mode), +818.7 ps (shift mode)
     - 0
     - +6.6 ps (both modes), 462 hold buffers
     -
     - 0 markers outside the stock classes
     - 7,970.6 um² of standard cells, 55,051 placed cells
   * - ``make signoff`` from a clean checkout of commit 63156bf, release 1.4
     - ``release14``
     - layout rebuilt with the DEF of the sign-off build with the record,
       views, SIGNOFF PASS with 30 checks, the record, eight goals and the
       rebuilt tables compared; every project check but ``power_ratios``
       passed
     - +32.1 ps (functional mode), +818.7 ps (shift mode)
     - 0
     - +6.6 ps (both modes), 462 hold buffers
     -
     - 0 markers outside the stock classes
     - as the sign-off build with the record
   * - ``make signoff`` at the head, commit 7456d5c, after the hand-off tidy
       of release 1.4
     - ``signoff/full``
     - the routed DEF of release 1.4, views, SIGNOFF PASS with 31 checks
       (the planted faults included); every project check but
       ``power_ratios`` passed
     - +32.1 ps (functional mode)
     - 0
     - +6.6 ps, 462 hold buffers
     -
     - 0 markers outside the stock classes
     - as release 1.4
   * - Derivative ``batten_mrc_r5``, first synthesis
     - ``r5/flow/synth``
     - netlist
     - -151.6 ps, wires by fan-out, before repair
     - -28,213 ps
     - not timed
     -
     - not run
     - 14,697 um² (56,073 cells)
   * - Derivative, SRAM block centred under the combiner
     - ``r5/trial_centre``
     - global routing
     - +51.3 ps after placement, +24.3 ps after the clock tree
     - 0
     - +7.8 ps after the clock tree
     - 114 edges
     - not run
     - as run R5-1
   * - Derivative, first full pass, run R5-1 (SRAM block in the west)
     - ``r5/flow``, ``r5/signoff/full``
     - GDS, SIGNOFF PASS with 28 checks and ``--record``; every project
       check but ``power_ratios`` passed
     - +19.7 ps after placement, +31.8 ps after the clock tree, +48.1 ps
       routed
     - 0
     - +6.9 ps routed, 231 hold buffers
     - 12 edges
     - 0 markers outside the stock classes
     - 9,019.9 um² of standard cells, 60,675 placed cells (57.0%)
   * - Derivative, run R5-2, the same build on commit ecfcf35
     - ``r5/flow``, ``r5/signoff/full``
     - as run R5-1, with the register port driver of the testbench changed;
       sign-off figures equal but the power, 42.42 mW against 42.41 mW
     - +48.1 ps routed
     - 0
     - +6.9 ps routed
     - 12 edges
     - 0 markers outside the stock classes
     - as run R5-1
   * - Derivative, capture registers held at the foot of each lower channel
     - ``r5/trial_capture`` (``SRAM_CAPTURE=foot``)
     - global routing
     - -58.3 ps after placement, +32.4 ps after the clock tree
     - -120 ps over 3 endpoints after placement, 0 after the tree
     - +2.2 ps after the clock tree
     - 572 edges
     - not run
     - as run R5-1
   * - Derivative, capture registers held north of each channel's mouth
     - ``r5/trial_mouth`` (``SRAM_CAPTURE=mouth``)
     - global routing
     - +36.0 ps after placement, +24.7 ps after the clock tree
     - 0
     - +3.9 ps after the clock tree
     - 90 edges
     - not run
     - as run R5-1
   * - Derivative, the fifth sample buffer's capture and pass registers held
       beside its pins (``SRAM_CAPTURE=open``, lifted 0, 8.1 and 16.2 um, and
       lifted 0 in its own channel alone)
     - ``r5/trial_open``, ``r5/trial_open8``, ``r5/trial_open16``,
       ``r5/trial_open0``
     - global routing
     - +7.4, +52.5, +56.9 and +60.9 ps after placement, +27.1, +32.8, +27.4
       and +23.9 ps after the clock tree
     - 0
     - +4.1, +4.0, +3.9 and +3.1 ps after the clock tree
     - 34, 26, 16 and 35 edges
     - not run
     - as run R5-1
   * - Derivative, run R5-3, the first pass's build again, with its hand-off
       views
     - ``r5/flow``, ``r5/views``, ``r5/signoff/timing``, ``r5/handoff``
     - GDS, views, power table, hand-off; sign-off's slack, electrical and
       clocks checks
     - +48.1 ps routed
     - 0
     - +6.9 ps routed
     - not recorded
     - not run
     - as run R5-1
   * - ``make signoff`` of both blocks from a clean checkout of commit
       3ec7d1d, before release 1.5
     - ``pre15``
     - both blocks to GDS and views; SIGNOFF PASS with 31 checks (four
       reads) and 30 (derivative), the record and goals of both compared;
       every project check but the two power ratios passed
     - +32.1 ps and +48.1 ps
     - 0
     - +6.6 ps and +6.9 ps, 462 and 231 hold buffers
     - not recorded
     - 0 markers outside the stock classes
     - as release 1.4 and run R5-1
   * - ``make signoff`` of both blocks from a clean checkout of commit
       1f1e498, release 1.5
     - ``release15``
     - as run ``pre15``, in 65 minutes 21 seconds, with the bench's ABORT
       sweep; SIGNOFF PASS with 31 and 30 checks
     - +32.1 ps and +48.1 ps
     - 0
     - +6.6 ps and +6.9 ps
     - not recorded
     - 0 markers outside the stock classes
     - as release 1.4 and run R5-1
   * - Derivative at 1.000 ns, synthesis at five SLVT prices
     - ``/var/cache`` trial folders and ``r5/flow/synth``
     - netlist
     - +13 to +24 ps by synthesis's estimate
     -
     - not timed
     -
     - not run
     - 14,735.6 to 14,891.5 um² (56,773 to 58,225 cells); 14,735.6 um² kept
   * - Derivative at 1.000 ns, run R6-1, commit b354cff
     - ``r5/flow``, ``r5/signoff/timing``
     - routed and final; sign-off's slack, electrical and clocks checks
     - -113.1 ps after placement, +28.2 ps after the clock tree, +34.9 ps
       routed
     - -11,940.5 ps over 323 endpoints after placement, 0 after the tree
     - -3.4 ps after placement, +8.7 ps after the tree, +9.1 ps routed
     - 63 edges (62 on M6)
     - not run
     - 52.4% at the floorplan, 56.5% placed
   * - Derivative at 1.000 ns, run R6-2, ``make r5-signoff`` with
       ``--record`` on the content of commit 8afe5d4
     - ``r5/flow``, ``r5/signoff/full``, ``r5/checks/final``, ``r5/handoff``
     - GDS, views, power table, hand-off; 28 sign-off checks passed, rebuilt
       failed on the power table of 1.111 ns, which was then committed; every
       project check but ``power_ratios`` passed
     - +34.9 ps routed
     - 0
     - +9.1 ps routed, 669 hold buffers
     - 63 edges
     - 0 markers outside the stock classes
     - 9,204.4 um² of standard cells, 63,229 placed cells (57.7%)
   * - ``make signoff`` of both blocks from a clean checkout of commit
       06d79c4, release 1.6
     - ``release16``
     - both blocks to GDS and views in 156 minutes 16 seconds; SIGNOFF PASS
       with 31 checks (four reads, release 1.4's DEF) and 30 (derivative);
       every project check but the two power ratios passed
     - +32.1 ps and +34.9 ps
     - 0
     - +6.6 ps and +9.1 ps, 462 and 669 hold buffers
     - not recorded
     - 0 markers outside the stock classes
     - as release 1.4 and run R6-2
   * - ``make signoff`` of both blocks from a clean checkout of commit
       018f44c, run R7-1, under the come-up guard bounds
     - ``rel17``
     - both blocks laid out again from their netlists in 66 minutes 39
       seconds; rebuilt and record failed on release 1.6's figures, and the
       derivative missed its hold goal
     - +41.4 ps and +34.4 ps
     - 0
     - +7.4 ps and +2.9 ps (missed), 302 and 118 hold buffers
     - not recorded
     - 0 markers outside the stock classes
     - 54,367 and 62,481 placed cells
   * - ``make signoff SIGNOFF_RUN_ARGS=--record`` of both blocks from a clean
       checkout of commit 6f48382, run R7-2, hold guard 16 ps
     - ``rel17b``
     - both blocks to GDS, views and hand-off in 74 minutes 2 seconds; the
       record written, rebuilt failed on release 1.6's power tables, which
       were then committed; every project check but the two power ratios
       passed
     - +37.8 ps and +42.3 ps
     - 0
     - +7.4 ps and +3.3 ps, 442 and 230 hold buffers
     - not recorded
     - 0 markers outside the stock classes
     - 7,946.0 and 9,173.4 um² of standard cells, 54,519 and 62,847 placed
       cells
   * - ``make signoff`` of both blocks from a clean checkout of commit
       26276b5, release 1.7
     - ``release17``
     - both blocks to GDS and views in 75 minutes 56 seconds; SIGNOFF PASS
       with 31 checks (four reads) and 30 (derivative); every project check
       but the two power ratios passed
     - +37.8 ps and +42.3 ps
     - 0
     - +7.4 ps and +3.3 ps, 442 and 230 hold buffers
     - not recorded
     - 0 markers outside the stock classes
     - as run R7-2
   * - ``make signoff`` of both blocks from a clean checkout of commit
       1caf69e, release 1.8
     - ``release18``
     - both blocks to GDS and views in 80 minutes 7 seconds; SIGNOFF PASS
       with 31 checks (four reads) and 30 (derivative); every project check
       but the two power ratios passed; netlists and routed DEFs those of
       release 1.7
     - +37.8 ps and +42.3 ps
     - 0
     - +7.4 ps and +3.3 ps, 442 and 230 hold buffers
     - not recorded
     - 0 markers outside the stock classes
     - as run R7-2

The records of the runs that decided something stand beside this table. First
synthesis set ``N_READS`` and the core size, and Placement gave the first
placed design with timing. Layout runs A and B settled how the SRAMs are
clocked (Clock tree), runs B and C moved the core edge and spaced the SRAMs
for the router (Routing), and the whole sign-off of run D is recorded in First
sign-off. The run with the record and the build from a clean checkout are in
Sign-off with the record. Fixed outline and run F are in Closure after the
power changes, the power attempts in Power ratios, and the surviving mutants
in Surviving mutants, and the release build in Release 1.0. The ECO of
release 1.1 and its sign-off are in Release 1.1 ECO, and its release build in
Release 1.1. The breakdown of release 1.1's power is in Power breakdown, the
layout changes of release 1.2 with their power figures in Power and area
recovery of release 1.2, and its release build in Release 1.2. The ECO of
release 1.3 is in Release 1.3 ECO, and its release build in Release 1.3.
The power of the release 1.3 layout with the core at 1.0 GHz, the baseline of
release 1.4, is in Release 1.3 at 1.0 GHz, and the hold buffers of the 1.0 GHz
speed grade are in Hold buffers at 1.0 GHz. Run P0 is in First report at
1.0 GHz, runs P1, P2 and L1 with the RTL freeze in Release 1.4 steps, the
checks that the release 1.4 scripts brought in Own checks on bad inputs, and
the release build of release 1.4 in Release 1.4. The planted register port
faults and the bench runs at drifting phase follow the own checks in the same
record. The derivative's first synthesis, floorplan trial and first full pass
are in First pass of the five-read derivative, and run R5-3, which wrote its
first hand-off views, in Hand-off views of the five-read derivative. The
capture register trials, the build of both blocks before release 1.5 and the
release build of release 1.5 are in Release 1.5. The derivative's synthesis at 1.000 ns,
its first report by class (run R6-1), its build with the record (run R6-2)
and the release build of release 1.6 are in Release 1.6. The register port's
crossing test, the builds under the come-up guard bounds (runs R7-1 and R7-2)
and the release build of release 1.7 are in Release 1.7. The crossing test
at the core reset minimum and the release build of release 1.8 are in
Release 1.8.

``runs/signoff.csv`` is generated: the sign-off command writes it when it runs
with ``--record``, and its record check compares later runs with it. Its rows
of both blocks were last written by run R7-2 (before it, by the sign-off of
the release 1.4 layout with the record and by run R6-2).
Those of the ECO configurations of releases 1.1 and 1.3, ``batten_mrc_eco``,
are at their release commits.
