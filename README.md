# Batten-MRC

Batten-MRC is the multi-read combiner and noise-predictive detector of a
hard-disk controller's read-channel error-recovery path. It takes up to four
re-reads of a failed sector, flags thermal asperities and dropouts in each,
weights every sample by its agreement with the other reads, and detects the
weighted, normalized sum with a whitening filter and a 16-state Viterbi
detector. Eight decisions, erasure flags and reliabilities leave per beat for
the LDPC decoder. It is one flat block on ASAP7 with seven 256x64 SRAMs and
about 50,000 cells. Release 1.4 is closed in timing at 1.0 GHz (1.000 ns),
and the same layout serves a 900 MHz chip.

![Routed layout of release 1.4](doc/images/batten_mrc.png)

The picture is made by `make picture` from the routed layout of release 1.4.

## Release 1.4

Release 1.4 is the 1.0 GHz speed grade of the block, for a channel that
samples at 4.0 GS/s: the same outline, pins and pass-through pin order as
releases 1.1 to 1.3, so that a chip's floorplan stands, built again from
synthesis with STATUS.ERR_ADDR of release 1.3 folded into `rtl/` and the
reference model. The function seen at the ports is that of release 1.3, and
the testbench is the one release 1.3 ran. The core clock is 1.000 ns with the
uncertainty, derates and port budgets of release 1.3; the fabric clock stays
at 500 MHz and scan shift at 100 MHz. Every figure derived from the core
period was derived again: the functional-mode scan port budgets (250 ps), the
bound that the shift-mode constraints take from it, and design.json's period
and target, at which every bench, gate-simulation, mutant and activity run
clocks the core (doc/interface.rst, Port budgets; the configuration's
comments give each reason).

Release 1.4 is commit `63156bf`. `make signoff` on a clean checkout of it,
beside the locked limits and with an empty `build/`, took 30 minutes. It
rebuilt the layout with the same routed DEF as the sign-off build that wrote
the record (committed in `2cd7384`), the hand-off views, the power table and
breakdowns, and the sign-off command gave SIGNOFF PASS with 30 checks, the
record, the eight goals and the rebuilt pin order, pin table of release 1.1
and power table compared. Every project check passed but `power_ratios`
(runs/release_1_4.rst). The figures below come from that run.

| Target | Specification or release goal | Release 1.4 at 1.000 ns | Release 1.3 at 1.111 ns | Source |
|---|---|---|---|---|
| Core clock period | at most 1.000 ns | 1.000 ns | 1.111 ns | sign-off goal `period_core_clk_ns` |
| Setup at SS, functional mode | at least +15 ps | +32.1 ps, combiner `s_weight` into `d1_partial` | +46.4 ps | sign-off goal |
| Hold at FF, both modes | at least +3 ps | +6.6 ps, a scan link in defect scanner 0 | +7.3 ps | sign-off goals |
| Scan shift mode, 100 MHz, setup at SS | met | +818.7 ps | +909.7 ps | sign-off, shift |
| Fabric clock, 2.0 ns | met | met | met | sign-off slack |
| Port budgets | 500, 450, 1,100 and 1,000 ps; scan 250 ps (278 ps at 1.111 ns) | met, port registers within 9.6 ps of the mean | met, within 18.6 ps | sign-off clocks, `make views` |
| Sector, stream, adaptation loop | at most 37,888 and 36,900 cycles; 20 cycles | 37,658, 36,856 and 15 | 37,655, 36,856 and 15 | testbench at the core period |
| Cells | about 50,000 | 49,930 synthesized (49,765 logic), 55,051 placed | 48,518 synthesized, 53,352 placed | sign-off size and placement |
| Placed cells, spare and tie cells aside | at most 58,100 | 54,511 | 52,812 | `make release_targets`; sign-off goal of 58,640 with the 540 |
| Starting utilization | at most 52.5% | 51.9% | 51.1% to 51.9% over releases 1.0 to 1.2 | floorplan check |
| Hold buffers in the final netlist | at most 1,000 | 462 | 683 | `make release_targets` |
| Cells and clock trees, full load, four reads, TT | at most 14.2 mW at 1.0 GHz | 13.97 mW | 12.19 mW at 900 MHz; 13.44 mW at 1.0 GHz | `make release_targets` |
| Idle standard-cell power | at most 15% of full load | 6.4% | 6.1% | `make release_targets`, `make power_ratios` |
| Two-read standard-cell power | reported; 65% open | 87.7% | 87.3% | `make power_ratios` |
| SLVT share | at most 25% of cells | 10.2% (8.0% of cell area) | 3.3% | `make vt_share` |
| Leakage of cells and trees, full load | reported | 0.105 mW at TT, 0.846 mW at SS | 0.076 mW and 0.673 mW | power table |
| Gated flip-flops | at least 90% | 99.6% of 7,926 | 99.6% of 7,890 | `make gated_share` |
| Static IR drop | at most 3% per rail, 2.0 mW an SRAM | 0.95% VDD, 0.84% VSS | 0.81% VDD, 0.91% VSS | sign-off ir |
| Outline, pins and pass-through pin order | those of release 1.1 | unchanged | unchanged | sign-off rebuilt pin table and pin order |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | the same | sign-off routing |
| DRC and LVS | clean | 0 markers beyond the stock classes, LVS clean | the same | sign-off drc, lvs |
| Equivalence | RTL and netlist | passed | passed | sign-off equiv |
| Coverage and mutants | 90%; 26 of 30, 14 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | the same | sign-off |
| Scan chains | each of one clock, balanced within 2% | 9 chains, 980 or 981 flops on `core_clk`, 659 on `fabric_clk`; all shift | 9 chains | floorplan check, `make scan_shift` |
| Four-state reset | RTL and netlist | passed | passed | `make reset_xcheck` |

Power and energy per combined sample at full load, four reads, TT, 1.0 GHz:

- The block, with the SRAMs by their typical-only model: 21.72 mW, or 22.2 pJ
  for each of the 36,864 combined samples of a sector over its 37,653 ns
  window (release 1.3 at 900 MHz: 19.34 mW and 22.0 pJ).
- Cells and clock trees, pass-through aside: 13.97 mW, 14.3 pJ a sample
  (release 1.3: 12.19 mW and 13.8 pJ).
- With each active SRAM at about 2.22 mW, its 2.0 mW at 900 MHz scaled to
  1.0 GHz: about 30.4 mW, 31.0 pJ a sample, an estimate.
- Two-read recovery takes 18.03 mW and idle 2.17 mW at TT (19.99, 16.67 and
  2.99 mW at SS for the three workloads; doc/power_table.rst).

Of the 0.53 mW of cells and trees that release 1.4 adds to the release 1.3
layout clocked at 1.0 GHz (13.44 mW), 0.23 mW is repair buffers, 0.16 mW the
detector's logic, upsized and partly SLVT, 0.11 mW the flops' clock pins and
the clock buffers, with 36 more registers, and 0.03 mW leakage
(runs/steps_1_4.rst, runs/power_1_4_baseline.rst). The breakdown of release
1.2 taken again at 1.0 GHz, with every repair buffer traced to its net and the
stage that put it in, is in runs/power_1_4_baseline.rst and `make
power_breakdown`.

What changed, each step measured with the same kind of run as the first
report (runs/first_1_4.rst, runs/steps_1_4.rst):

- First report. The release 1.3 function with the release 1.2 flow at
  1.000 ns (run P0) failed by -106.8 ps after placement at 122 endpoints,
  every one a branch-metric register behind the pipeline advance, and by
  -140.3 ps after the tree before its repair, where clock-gate enables
  (-23.5 ps), branch metrics (-13.6 ps) and defect scanners (-7.1 ps) showed
  as well. Routed, it closed at +46.4 ps, but with 1,162 hold buffers and
  12.4% SLVT.
- Step 1, RTL: the branch-metric registers lost a data enable that their
  clock gate already gives. The pipeline-advance class went from -106.8 to
  +163.6 ps after placement (run P1).
- Step 2, RTL: the combiner's division got a third stage and the result ring
  went from three entries to two, so the adaptation loop keeps its 24-sample
  distance and the cycle counts stay. Release 1.3's worst path, `d1_partial`
  into the result ring, went from -0.8 to +197.2 ps in synthesis, and the
  whole block from -2.7 to +4.2 ps after placement and to +18.9 ps after the
  tree with its repair (run P2). The RTL was frozen there, within 5% of
  1.000 ns after the tree.
- Step 3, layout: hold is repaired only at ends that miss a 13 ps guard in the
  flow, the data inputs' port buffers are delay cells, and the clock branches
  of port registers and SRAM gates are set by measured arrival after the tree.
  Hold buffers went from 848 to 462 and setup at sign-off from +30.9 to
  +32.1 ps (run L1, the release layout; runs/hold_1_4.rst).

Open rows of release 1.4 (signoff/pending): one, `power_ratios`. Two-read
recovery takes 87.7% of full-load standard-cell power against the
specification's 65%; idle takes 6.4% against 15% and is checked on its own by
`make release_targets`. The block is not signed off while this row is open:
SIGNOFF PASS covers every other item, and `make signoff` fails on this
project check alone.

Estimated, not measured: the locked limits take the specification's 2.0 mW
for each active SRAM, its figure at 900 MHz. At 1.0 GHz it scales to about
2.22 mW, and the integration notes give that figure and the IR drop that it
implies, 0.99% to 1.05% on VDD, scaled from the sign-off figure
(doc/integration.rst, Power).

## Release 1.3

Release 1.3 added STATUS bit 21, ERR_ADDR: a register write to an address that
holds no writable register (ID, the two quality counts, each SCALE_r and
every unmapped address) sets it, writing 1 to it clears it, and a core reset
clears it (doc/interface.rst, Address errors). It was a metal-only ECO on the
routed layout of release 1.2: 15 of its spare cells carried it, no cell was
added, removed, moved or resized, and only the 37 nets whose pins changed were
routed again, on M2 to M4 with V1 to V3 (runs/eco_1_3.rst). The masks made
again were V1, M2, V2, M3, V3 and M4. At its release commit the change to the
RTL, the reference model and the testbench was kept as patches in `eco/`,
with the ECO's own sign-off configuration and scripts; release 1.4 folded the
change into `rtl/` and took them off the head.

Release 1.3 is commit `bcf6622`. `make signoff` on a clean checkout of it,
beside the locked limits of its time and with an empty `build/`, took 133
minutes. It rebuilt the release 1.2 layout with the same routed DEF and gave
SIGNOFF PASS on its configuration (30 checks, record compared), then made the
ECO layout and gave SIGNOFF PASS on the ECO configuration (31 checks: the
[frozen] table with all 19 items, equivalence, bench, gate simulation,
coverage and mutants over the patched RTL, timing, DRC, LVS, IR drop, the
record and the rebuilt tables). Every project check passed in both
configurations but `power_ratios` and the full-load goal of release 1.2
(runs/release_1_3.rst).

| Target | Specification or release goal | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Core clock, setup at SS, functional mode | +30 ps at 1.111 ns | +46.4 ps | +46.4 ps | sign-off goal |
| Hold at FF, both modes | +3 ps | +7.3 ps | +7.3 ps | sign-off goals |
| Scan shift mode, setup at SS | 100 MHz | +909.7 ps | +911.6 ps | sign-off, shift |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | | sign-off [frozen] goals |
| Nets rerouted | at most the 37 the change touches | 37 | | sign-off [frozen] goal, runs/eco_1_3.rst |
| Pins, pin order, outline | those of release 1.1 | unchanged | unchanged | sign-off [frozen], rebuilt pin table |
| Gated flip-flops | at least 90% | 99.6% of 7,890 | 99.6% of 7,889 | `make gated_share` |
| SLVT share | at most 25% | 3.3% | 3.3% | `make vt_share` |
| Cells and clock trees, full load, TT, 900 MHz | within 0.05 mW of 12.19 mW | 12.19 mW (+0.00) | 12.19 mW | `make release_targets` |
| Two-read standard-cell power | reported; 65% open | 87.3% | 87.3% | `make power_ratios` |
| Coverage and mutants | 90%; 26 of 30, 14 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | the same | sign-off, over the patched RTL |
| Sector and stream | at most 37,888 and 36,900 cycles | 37,655 and 36,856 | the same | testbench, workload |

Release 1.3 is not signed off either: two-read recovery takes 87.3% of
full-load standard-cell power against 65%, and full-load cell power stayed at
12.19 mW against the 11.6 mW goal of release 1.2.

## Release 1.2

Release 1.2 implements the block again from synthesis, with the sector
quality counts of release 1.1 in `rtl/`, to recover power and area in its
layout and to place spare cells for a metal-only ECO. Its RTL is frozen at
commit `9f2f1dc`, which folds the quality counts of release 1.1 into `rtl/`
(one module per file) and runs all twelve runs of the release 1.1 testbench
on the RTL; no RTL change followed. The testbench, its models and the cases
are those of release 1.1 and are locked.

The layout changes, each measured on its own routed netlist
(runs/recovery_1_2.rst):

- The scan chains are stitched by clock branch, so that a flop's scan input
  follows a flop of the same clock gate's branch (142 links between branches,
  against 3,222).
- Hold is repaired with the kit's HB delay cells, which the platform had
  barred.
- The pass-through's `pt_in` port buffers are HB3 delay cells and its west
  stage is clocked a level higher in the fabric tree, so its hold budget of
  0 ps needs no hold buffer.
- The root buffer below each clock gate is sized by its loads, and placement
  runs at a density of 0.70.
- 480 spare cells in 22 groups, with 60 tie cells, stand FIXED over the
  logic, more of them at the registers, sequencer, output and quality counts
  (doc/integration.rst, Spare cells).

Outline, pins and pass-through pin order are those of release 1.1; sign-off
holds the layout's pin table to the committed table of release 1.1
(`doc/pin_table_1_1.txt`).

Release 1.2 is commit `eb36fb6`. `make signoff` on a clean checkout of it,
beside the locked limits and with an empty `build/`, took 67 minutes: it
rebuilt the layout (its routed DEF equal to that of run `G1`, which wrote the
record), the hand-off views and the power table, and the sign-off command
gave SIGNOFF PASS with 30 checks, the lock, the record, the seven goals and
the rebuilt pin order, pin table of release 1.1 and power table compared.
Every project check passed but `power_ratios` and the full-load power goal
of `release_targets` (runs/release_1_2.rst). The figures below come from that
run. Power and IR drop rest on the SRAM's typical-only model and are
estimates.

| Target | Specification or release goal | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, 30 ps uncertainty; release goal +30 ps | +46.4 ps | +26.0 ps | sign-off, func SS, goal |
| Fabric clock | 2.0 ns, 50 ps uncertainty | met | met | sign-off, func SS |
| Hold at SS, TT and FF | 8 ps uncertainty; release goal +3 ps at FF in both modes | +7.3 ps (FF, both modes) | +3.6 ps (FF) | sign-off, goals |
| Scan shift mode | 100 MHz | setup +912 ps, hold +7.3 ps | setup +931 ps, hold +3.6 ps | sign-off, shift |
| Port budgets | 500, 450, 1,100 and 1,000 ps | met, port registers within 18.6 ps of the mean | met, within 44.4 ps | sign-off clocks |
| Sector of 36 windows, START to last beat | at most 37,888 cycles | 37,655 | 37,655 | testbench, workload |
| First to last output beat | at most 36,900 cycles | 36,856 | 36,856 | testbench, workload |
| Tentative decision to branch metric | at most 20 cycles | 15 | 15 | testbench, workload |
| Cells | about 50,000 | 48,399 synthesized (buffers and ties aside), 53,352 placed | 48,399 synthesized, 55,417 placed | sign-off size and placement |
| Placed cells | at most 55,417 (release 1.1), spares aside | 52,812 without the 540 spare and tie cells, 53,352 with them | 55,417 | sign-off goal on the count with them |
| Hold buffers in the final netlist | at most 1,000 | 683 | 3,372 (2,270 counted after the clock tree alone) | `make release_targets` |
| Cells and clock trees at full load, four reads, TT | at most 11.6 mW | 12.19 mW, missed | 12.88 mW | `make release_targets` |
| Two-read standard-cell power | at most 65% of full load; release goal under 87.4% | 87.3%, 65% open | 87.4%, open | `make power_ratios`, `make release_targets` |
| Idle standard-cell power | at most 15% of full load | 6.1% | 6.5% | `make power_ratios` |
| SLVT share | at most 25% of cells | 3.3% | 4.8% | `make vt_share`, final netlist |
| Gated flip-flops | at least 90% of the block's own | 99.6% of 7,889 | 99.6% of 7,889 | `make gated_share`, final netlist |
| Static IR drop | at most 3% per rail | 0.81% VDD, 0.91% VSS | 0.93% VDD, 0.80% VSS | sign-off ir |
| Outline, pins and pin order | those of release 1.1; die at most 26,900 um² | unchanged, die 26,886 um² | die 26,886 um² | sign-off rebuilt pin table, goals |
| Spare cells | about 1% of the cells | 480 and 60 ties, 60.4 um² | none | `scripts/spare_cells.py` |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, power M8 and M9 | the same | sign-off routing |
| DRC and LVS | clean | 0 markers beyond the stock classes, LVS clean | the same | sign-off drc, lvs |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | sign-off |

Cells and clock trees at full load and TT, by item, in release 1.1 and 1.2
(same measurement, runs/power_breakdown.rst and runs/recovery_1_2.rst; the
release build's breakdowns of release 1.2 gave the same figures):

| Item | Release 1.1, full load (mW) | Release 1.2, full load (mW) | Change | Release 1.1, two-read (mW) | Release 1.2, two-read (mW) |
|---|---|---|---|---|---|
| Clock buffers and wires | 1.18 | 0.98 | -0.20 | 1.02 | 0.86 |
| Clock gates | 0.25 | 0.25 | -0.00 | 0.23 | 0.23 |
| Flop clock pins | 2.95 | 2.95 | +0.00 | 2.51 | 2.51 |
| Flop data | 1.93 | 1.91 | -0.01 | 1.58 | 1.57 |
| Logic, detector | 2.75 | 2.77 | +0.02 | 2.96 | 2.98 |
| Logic, combiner | 1.20 | 1.19 | -0.01 | 0.81 | 0.80 |
| Logic, per-read units | 0.68 | 0.68 | -0.00 | 0.39 | 0.40 |
| Logic, other units | 0.39 | 0.40 | +0.01 | 0.30 | 0.31 |
| Hold buffers | 0.39 | 0.02 | -0.37 | 0.35 | 0.02 |
| Other repair buffers | 1.08 | 0.96 | -0.11 | 1.02 | 0.91 |
| Spare cells, switching | 0.00 | 0.00 | +0.00 | 0.00 | 0.00 |
| Leakage | 0.09 | 0.08 | -0.01 | 0.09 | 0.08 |
| Cells and clock trees | 12.88 | 12.19 | -0.69 | 11.26 | 10.64 |

Block power of the three workloads in release 1.2, from the routed netlist
with its parasitics and each run's activity, at TT (SS in parentheses); the
SRAMs are counted by their typical-only model, so every total is an
estimate (doc/power_table.rst):

- Full load, four reads: 19.34 mW (17.68 mW).
- Two-read recovery: 16.02 mW (14.67 mW).
- Idle: 2.02 mW (2.62 mW).

The pass-through's own cells take 0.87 mW of each loaded total, against
0.86 mW in release 1.1, and are left out of the cell figures above.

Release 1.2 is not signed off. Two-read recovery takes 87.3% of
full-load standard-cell power against the specification's 65%, and
full-load cell power is 12.19 mW against the release goal of 11.6 mW, after
the attempts on hold, the clock tree and placement. What limits it is the
flops' clock pins (2.95 mW, 2.39 mW of it their own internal power at each
edge), the detector's logic and the flops' data, which the layout cannot
reduce; a further 5% needs fewer clocked flops or less switching logic in
the detector, a change of the RTL (runs/recovery_1_2.rst). `make signoff`
fails on these two checks alone.

## Release 1.1

Release 1.1 added the sector quality counts, which firmware reads after each
sector to choose between another re-read and the LDPC decoder:
SECTOR_ERASURES (0x0B) counts the erased samples of the output beats since
the last START taken, and SECTOR_LOW_REL (0x0C) the unerased samples whose
reliability is at or below REL_LOW, a field in WEIGHT bits 15:12 that resets
to 5 (doc/interface.rst, doc/specification.rst). It was a functional ECO on
the released layout of release 1.0: the change was kept as patches, which
the build applied to a copy of the RTL and testbench, and the patched
synthesis' cones of the changed registers were brought into the released
routed database (runs/eco.rst). Its sign-off configuration held the ports,
pins, pin order, outline, placement and clock tree to the released layout.
The patches, the ECO scripts and that configuration are at the release
commit.

Release 1.1 is commit `8b76c30`. `make signoff` on a clean checkout of it,
with an empty `build/`, rebuilt release 1.0 and gave SIGNOFF PASS on its
configuration (29 checks), then applied the ECO and gave SIGNOFF PASS on the
ECO configuration (30 checks) (runs/release_1_1.rst). The ECO added 542
cells and moved none. Its figures are the release 1.1 column above; block
power was 20.02, 16.62 and 2.11 mW at TT for full load, two-read recovery
and idle. Release 1.1 is not signed off, for the two-read power ratio.

## Release 1.0

Release 1.0 is commit `81296e8`, the closing commit of the power attempts.
`make signoff` on a clean checkout of it, with an empty `build/`, took 44
minutes. It rebuilt the layout, the hand-off views and the power table, and
the sign-off command gave SIGNOFF PASS with 29 checks, the record and the
rebuilt pin order and power table compared. The project's own checks passed
but for the two-read power ratio. Its figures are in runs/release.rst, and
its block power was 19.97, 16.57 and 2.10 mW at TT for
full load, two-read recovery and idle. Release 1.0 is not signed off, for the
same two-read power ratio.

## Building a release

| Release | Commit | Command on a clean checkout with an empty `build/` |
|---|---|---|
| 1.4 | `63156bf` | `git checkout 63156bf && make signoff` (also `make signoff` at the head of this branch) |
| 1.3 | `bcf6622` | `git checkout bcf6622 && make signoff` (builds release 1.2, then its ECO) |
| 1.2 | `eb36fb6` | `git checkout eb36fb6 && make signoff` |
| 1.1 | `8b76c30` | `git checkout 8b76c30 && make signoff` (builds release 1.0, then its ECO) |
| 1.0 | `81296e8` | `git checkout 81296e8 && make signoff` |

Each release commit holds its own RTL, flow, constraints and sign-off
configuration, and rebuilds its layout from them. The sign-off command
compares a build with the locked limits beside the checkout. Those limits now
hold the testbench of release 1.3 as release 1.4 runs it, which is newer than
the bench of every earlier release: a rebuild of release 1.0, 1.1, 1.2 or 1.3
beside the current lock therefore fails its lock check and gives no SIGNOFF
PASS there; its SIGNOFF PASS holds beside the lock of its own time. No older
release was rebuilt beside the current lock for release 1.4.

## Status

Closed in release 1.4, by the run of `make signoff` on a clean checkout of
its release commit `63156bf`: function and testbench at 1.000 ns, equivalence,
crossings, timing in both modes at every corner with the goals of 1.000 ns,
+15 ps of setup at SS and +3 ps of hold at FF, electrical rules, clocks, port
budgets, placement, routing, grid, IR drop, DRC, LVS, coverage, mutants, the
throughput and die area, the outline, pins and pin order of release 1.1, the
placed-cell ceiling, the starting utilization, the hold-buffer ceiling, the
full-load power goal at 1.0 GHz, the idle share, the Vt mix, the gated share,
the scan shift and four-state reset checks. The hand-off views of release 1.4
(GDS, LEF, SS and FF Liberty, netlist, the SPEF and the stand-alone SDC of
each mode at each corner, the pin order, the scan chain description and the
power of the three workloads at 1.0 GHz) are built and checked by the
sign-off build and gathered in `build/handoff`; the pin table that sign-off
holds to release 1.1's stays in `build/views`.

Open:

- Two-read recovery takes 87.7% of full-load standard-cell power against
  65% (signoff/pending). The two reads that are switched off save 0.86 mW
  each at 1.0 GHz, while the detector, filter, output and combiner tail work
  on every sample; the detector's logic alone takes 3.15 mW. The attempts of release 1.0 on the shared logic are in
  runs/power.rst; releases 1.2 and 1.4 lowered or raised both loaded runs
  together and left their ratio where it was.

The RTL of release 1.4 is frozen at commit `9d5f899`; the commits after it
change the flow, the constraints of the layout, the checks and the records.
The outline is fixed since the freeze of release 1.0: die 203.555 x
132.082 um (26,886 um²), core 190.566 x 119.07 um (22,691 um²).

Known weaknesses:

- At 1.000 ns the fabric clock is exactly half the core clock with a fixed
  phase, so every bench run of release 1.4 sees the register port's and the
  reset's crossings at one phase only (doc/specification.rst, Crossings).
  The bench of release 1.3, at 1.111 ns, saw them at drifting phases on the
  same synchronizers.
- Hold at FF is +6.6 ps at its worst, 3.6 ps over the goal. The sign-off
  report's five worst hold ends of each clock are all scan links between
  neighbouring flops (+6.6 to +8.9 ps, runs/release_1_4.rst). The margin,
  and that of the `pt_in` ends, whose hold budget in the specification is
  0 ps, rests on the flow's hold guard, the HB4 port buffers and the
  measured clock branches, all of which follow the placement of a run
  (runs/hold_1_4.rst).
- Three quarters of the repair buffers' power comes from the repair passes
  inside timing-driven placement, whose logs do not say which buffer went in
  for slew, capacitance, fanout or setup, so the power breakdown traces those
  buffers to their nets but gives their reason as not recorded
  (runs/release_1_4.rst, `make power_breakdown`).
- The SRAMs' power and the IR drop rest on the SRAM's typical-only model and
  the specification's 2.0 mW an active SRAM at 900 MHz; the 2.22 mW at 1.0 GHz
  and the drop that it implies are estimates scaled by hand
  (doc/integration.rst, Power).
- Two mutants of the default draw survive because no port can see them. The
  erased flag of a weight lane stuck at 0 changes only the base weight of an
  erased sample, which is written with its defect flags in the same cycle and
  never enters the combiner, since an erased read is left out of the weight
  and product sums. The missing clear of one state's stored survivor bits 4 to
  14 leaves old bits that are shifted out at least five places before any
  tentative decision or decision reads them, at every depth. The extra draws
  with seeds 2 and 3 leave eight more that no port can see, and one that only
  delays an acknowledge by a fabric cycle (runs/mutants.rst).
- The four-state reset check is X-optimistic on the RTL; its run on the
  netlist is the one that counts.
- The pass-through bus is not held to M6 and the SRAMs' own registers are not
  held to their channels, as the plan proposed; both routed clean without it.
- The delivered constraints stand alone but hold numbers for one layout and
  must be rebuilt with it, and in the shift mode they need the kit's
  sequential Liberty without the clock gate's `when` condition, as sign-off
  reads it.
- The quality unit's registered stage has a clear branch that no port can
  see: no beat can be transferred around a START, and during a core reset the
  other branch loads 0 anyway. With that branch changed every run still
  passes, so a mutant drawn there would survive. The exact cycle of a read
  against a count update is not visible at the ports either; the quality run
  checks its bounds and order.
- Three ERR_ADDR checks of the bench were never seen to fail on a planted
  fault: that `cfg_ack` rises for a write pending during a core reset, that
  such a write is never acknowledged twice, and that a STATUS read gives no
  extra `cfg_ack`. They follow the pattern of the bench's existing checks of
  the register port.
- The power of each step is one activity run of each workload on each
  layout; differences under 0.1 mW between layouts are within the spread
  that small moves of placement and tree cause.
- 480 spare cells in 22 groups and 60 tie cells stand unused in the layout, as
  in release 1.2 (doc/integration.rst, Spare cells).
- Sign-off's DRC deck runs on 59 of the die's 294 windows of its default
  draw; the router found no violation on the whole die, and other draws were
  not run for release 1.4.
- The weaknesses that concerned only the metal-only ECO of release 1.3 (its
  timing estimate before routing, the renamed spare flop of its own
  equivalence check, the DRC windows over its changed nets) are recorded in
  runs/eco_1_3.rst and in the README of its release commit.

## Use

The test command, also run by continuous integration:

    make ci

It runs the model's self-tests, checks the generated cases against the model,
runs the sign-off command's lock, design, bench, coverage and mutant checks,
the flow through
global placement with its constraint, macro, supply and equivalence checks,
the floorplan and scan check, and the early sign-off on the placed design.

    make signoff

builds release 1.4 from a clean checkout: synthesis, the layout to GDS, its
hand-off views and power table with the power breakdowns, the whole sign-off
command on `signoff/batten_mrc.toml`, the project's own checks (power ratios,
release targets, gated share, Vt mix, four-state reset simulation), the scan
shift simulation, the stand-alone constraints checked against the sign-off
run, and the hand-off in `build/handoff`. It fails while any of them fails.
`SIGNOFF_RUN_ARGS=--record` makes the sign-off command write its record,
`runs/signoff.csv`. `make views`, `make power_table` and `make
power_breakdown` build parts of the hand-off and the records alone from a
routed layout, and `make timing-classes` sorts a placed or clock-tree
database's failing endpoints by class. The scripted ECO stage on the routed
layout, `make build/flow/results/asap7/batten_mrc/eco/6_final.gds`, repairs
slew, setup and hold on the parasitics that sign-off extracted
(`ECO_SPEF`, by default that of `make signoff-timing`) and places and
routes only the new and resized cells; release 1.4 closed without it.

## Tools

The project needs the `signoff` command (version 1.6d), the team's synthesis,
layout, simulation and equivalence tools (tools/README.rst lists them with
their versions and the step each runs), OpenROAD and OpenSTA, the installed
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout and
Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench and simulation models of the kit clock gate and SRAM |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the project's small test benches |
| `constraints/` | functional, shift and view constraints |
| `flow/` | floorplan, scan, spare cells, grid, clock tree, routing and view scripts and settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table and records of the runs |
