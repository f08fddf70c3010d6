# Batten-MRC

Batten-MRC is the multi-read combiner and noise-predictive detector of a
hard-disk controller's read-channel error-recovery path. It takes up to four
re-reads of a failed sector, flags thermal asperities and dropouts in each,
weights every sample by its agreement with the other reads, and detects the
weighted, normalized sum with a whitening filter and a 16-state Viterbi
detector. Eight decisions, erasure flags and reliabilities leave per beat for
the LDPC decoder. It is one flat block on ASAP7 with seven 256x64 SRAMs and
about 48,000 cells, clocked at 900 MHz.

![Routed layout of release 1.2](doc/images/batten_mrc.png)

The picture is made by `make picture` from the routed layout of release 1.2.

## Release 1.3

Release 1.3 adds STATUS bit 21, ERR_ADDR: a register write to an address that
holds no writable register (ID, the two quality counts, each SCALE_r and
every unmapped address) sets it, writing 1 to it clears it, and a core reset
clears it (doc/interface.rst, Address errors). Release 1.2 ignored such a
write without a trace. The change is a metal-only ECO on the routed layout of
release 1.2: 15 of its spare cells carry it (13 in group `registers`, 2 in
grid group `c3r1`), no cell is added, removed, moved or resized, and only the
37 nets whose pins change are routed again, on M2 to M4 with V1 to V3
(runs/eco_1_3.rst). The masks to make again are V1, M2, V2, M3, V3 and M4;
M1 and every layer from V4 up, the base layers, the pins, the pin order and
the outline are those of release 1.2.

![M2 to M4 around the change, with the shapes that differ from release 1.2 in red](doc/images/eco_1_3.png)

The picture, made by `make eco-picture` from the two GDS files, shows
37 x 20 um around the change, which holds all 788 shapes that differ: the
`registers` spare group and the sticky status bits at the top left, the read
data register of bit 21 and grid group `c3r1` at the bottom right. Red marks
every shape on M2 to M4 and V1 to V3 that was added or taken off.

`rtl/`, the flow and `signoff/batten_mrc.toml` stay those of release 1.2, so
`make signoff` first rebuilds the release 1.2 layout unchanged and signs it
off. The change to the RTL, the reference model and the testbench is kept as
patches in `eco/`, which the build applies to a copy; the ECO's own
configuration, `signoff/batten_mrc_eco.toml`, names that copy and holds the
ECO layout to release 1.2 in its [frozen] table. The testbench of `tb/` gained
tests for the mutants that earlier draws left alive, and runs on both
layouts.

Release 1.3 is commit `bcf6622`. `make signoff` on a clean checkout of it,
beside the locked limits and with an empty `build/`, took 133 minutes. It
rebuilt the release 1.2 layout with the same routed DEF as release 1.2's and
gave SIGNOFF PASS on `signoff/batten_mrc.toml` (30 checks, record compared).
It then made the ECO layout, with the same routed DEF as the run that wrote
the record, and gave SIGNOFF PASS on `signoff/batten_mrc_eco.toml` (31
checks): the [frozen] table with all 19 items, no cell added, removed, moved
or resized, 37 nets rerouted against the 37 that the change touches,
equivalence with the synthesis of the patched RTL, the bench, gate
simulation, coverage and mutants over the patched RTL, timing, DRC, LVS, IR
drop, the record and the rebuilt pin order, pin table and power table. Every
project check passed in both configurations but `power_ratios` and the
full-load goal of release 1.2 (runs/release_1_3.rst). The figures below come
from that run.

| Target | Specification or release goal | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Core clock, setup at SS, functional mode | +30 ps | +46.4 ps | +46.4 ps | sign-off goal |
| Hold at FF, both modes | +3 ps | +7.3 ps | +7.3 ps | sign-off goals |
| Scan shift mode, setup at SS | 100 MHz | +909.7 ps | +911.6 ps | sign-off, shift |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | | sign-off [frozen] goals |
| Nets rerouted | at most the 37 the change touches | 37 | | sign-off [frozen] goal, runs/eco_1_3.rst |
| Layers | M2 to M4 with V1 to V3 | V1, M2, V2, M3, V3, M4 changed; M1 and V4 up equal | | sign-off [frozen] layers, `make eco-masks` |
| Pins, pin order, outline | those of release 1.1 | unchanged | unchanged | sign-off [frozen], rebuilt pin table |
| Equivalence | with the synthesized patched RTL | passed; equivalent in the project's own check too | | sign-off equiv, `make eco-equivalence` |
| Gated flip-flops | at least 90% | 99.6% of 7,890 | 99.6% of 7,889 | `make gated_share` |
| SLVT share | at most 25% | 3.3% | 3.3% | `make vt_share` |
| Cells and clock trees, full load, TT | within 0.05 mW of 12.19 mW | 12.19 mW (+0.00) | 12.19 mW | `make release_targets` |
| Two-read standard-cell power | reported; 65% open | 87.3% | 87.3% | `make power_ratios` |
| Scan chains | every chain shifts | 9 chains, chain 3 of 977 flops | 9 chains | `make scan_shift` |
| Four-state reset | RTL and netlist | passed | passed | `make reset_xcheck` |
| Coverage and mutants | 90%; 26 of 30, 14 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | the same | sign-off, over the patched RTL |
| Sector and stream | at most 37,888 and 36,900 cycles | 37,655 and 36,856 | the same | testbench, workload |

Release 1.3 is not signed off either: two-read recovery takes 87.3% of
full-load standard-cell power against 65%, and full-load cell power stays at
12.19 mW against the 11.6 mW goal of release 1.2. The project's checks of
the ECO layout fail on these two alone. No better test found a fault in the
design.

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

## Building a release

| Release | Commit | Command on a clean checkout with an empty `build/` |
|---|---|---|
| 1.3 | `bcf6622` | `git checkout bcf6622 && make signoff` (builds release 1.2, then its ECO; also `make signoff` at the head of this branch) |
| 1.2 | `eb36fb6` | `git checkout eb36fb6 && make signoff` |
| 1.1 | `8b76c30` | `git checkout 8b76c30 && make signoff` (builds release 1.0, then its ECO) |
| 1.0 | `81296e8` | `git checkout 81296e8 && make signoff` |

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

## Status

Closed in release 1.2: function and testbench, equivalence, crossings,
timing in both modes at every corner with the release goals on setup and
hold, electrical rules, clocks, placement, routing, grid, IR drop, DRC, LVS,
coverage, mutants, the throughput, outline and placed-cell goals, the pin
table of release 1.1, the Vt mix, the gated share, the idle power ratio, the
hold buffers and the two-read share against release 1.1, the scan shift and
four-state reset checks. The hand-off views of release 1.2 (GDS, LEF, SS and
FF Liberty, netlist, the SPEF and the stand-alone SDC of each mode at each
corner, the pin order, the pin table, the scan chain description and the
power of the three workloads) are built and checked by the sign-off build and
gathered in `build/handoff`.

Closed in release 1.3: ERR_ADDR in specification, model, patched RTL and
bench; the metal-only ECO with its [frozen] table, cell and net goals and the
mask comparison; everything closed in release 1.2, again on the ECO layout;
the full-load power target of release 1.3; the better tests for the
survivors of the extra mutant draws that a port can see. The hand-off of
release 1.3 is gathered in `build/handoff13`.

Open:

- Two-read recovery takes 87.3% of full-load standard-cell power against
  65% (signoff/pending). The two reads that are switched off save about
  0.55 mW each, while the detector, filter, output and combiner tail work on
  every sample; the detector alone takes about 4.3 to 4.5 mW. The target
  needs all shared logic under 0.94 mW. The attempts of release 1.0 on the
  shared logic are in runs/power.rst; release 1.2 lowered both loaded runs
  but not their ratio.
- Full-load cells and clock trees take 12.19 mW against the release goal of
  11.6 mW (`make release_targets`). The attempts on hold, the clock tree,
  placement and recovery after routing are in runs/recovery_1_2.rst, with
  what limits the figure.

The RTL of release 1.2 is frozen at commit `9f2f1dc`. The outline is fixed
since the freeze of release 1.0: die 203.555 x 132.082 um (26,886 um²), core
190.566 x 119.07 um (22,691 um²).

Known weaknesses:

- Two mutants of the default draw survive because no port can see them. The
  erased flag of a weight lane stuck at 0 changes only the base weight of an
  erased sample, which is written with its defect flags in the same cycle and
  never enters the combiner, since an erased read is left out of the weight
  and product sums. The missing clear of one state's stored survivor bits 4 to
  14 leaves old bits that are shifted out at least five places before any
  tentative decision or decision reads them, at every depth. The extra draws
  with seeds 2 and 3 leave eight more that no port can see, and one that only
  delays an acknowledge by a fabric cycle. A search of all of them on the
  mutated netlist (sectors after another depth, ABORT or a core reset while
  the pipeline advances, then new sectors, both resets together) found no
  other change at the ports (runs/mutants.rst).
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
- The ECO's timing estimate before routing, with wires estimated from
  placement, was optimistic for hold by up to 2.2 ps on the changed nets and
  by 8.7 ps on the core reset net, against sign-off's extraction
  (runs/eco_1_3.rst). The changed nets had 19 ps of hold or more, so no
  repair was needed.
- The project's equivalence check of the ECO layout proves it only with the
  spare flop renamed to its register in a copy of the netlist; under its own
  name the search gave no answer in its 600 s. Sign-off's equivalence passes
  on the netlist as it is.
- Sign-off's DRC deck runs on 59 of the die's 294 windows. Whether those hold
  the changed nets was not checked; the router found no violation with every
  other net in place as special wiring.
- 465 spares stay free. Groups `registers` and `c3r1` have 35 and 14 left.
- Each new ERR_ADDR check of the patched bench was seen to fail on a copy of
  the patched RTL with a fault planted for it, but for three: that `cfg_ack`
  rises for a write pending during a core reset, that such a write is never
  acknowledged twice, and that a STATUS read gives no extra `cfg_ack`. They
  follow the pattern of the bench's existing checks of the register port and
  had no fault of their own planted.
- The power measurements of the recovery steps are one activity run of each
  workload on each layout; differences under 0.1 mW between layouts of
  different settings are within the spread that small moves of placement and
  tree cause (runs/recovery_1_2.rst).

## Use

The test command, also run by continuous integration:

    make ci

It runs the model's self-tests, checks the generated cases against the model,
runs the sign-off command's lock, design and bench checks, the flow through
global placement with its constraint, macro, supply and equivalence checks,
the floorplan and scan check, and the early sign-off on the placed design.

    make signoff

builds releases 1.2 and 1.3 from a clean checkout. For release 1.2 it runs
synthesis, the layout to GDS, its hand-off views and power table with the
power breakdowns, the whole sign-off command on `signoff/batten_mrc.toml`,
the project's own checks (power ratios, release targets, gated share, Vt mix,
four-state reset simulation), the scan shift simulation, the stand-alone
constraints checked against the sign-off run, and the hand-off in
`build/handoff`. For release 1.3 it then applies the patches of `eco/` to a
copy, synthesizes it, makes the ECO layout from the release 1.2 database,
and runs the same steps on it with `signoff/batten_mrc_eco.toml`, together
with the mask comparison, the equivalence check and the changed nets' timing
against sign-off, gathering `build/handoff13`. It fails while any of them
fails. `make views`, `make power_table` and `make power_breakdown` build parts
of the hand-off and the records alone from a routed layout.

The continuous-integration command also runs the patched model's self-tests
and the lock, design and bench checks of the ECO configuration.

## Tools

The project needs the `signoff` command (version 1.6d), the team's synthesis,
layout, simulation and equivalence tools (tools/README.rst lists them with
their versions and the step each runs), OpenROAD and OpenSTA, the installed
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout, Python 3
and `patch`.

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
