# Batten-MRC

Batten-MRC is the multi-read combiner and noise-predictive detector of a
hard-disk controller's read-channel error-recovery path. It takes up to four
re-reads of a failed sector, flags thermal asperities and dropouts in each,
weights every sample by its agreement with the other reads, and detects the
weighted, normalized sum with a whitening filter and a 16-state Viterbi
detector. Eight decisions, erasure flags and reliabilities leave per beat for
the LDPC decoder. It is one flat block on ASAP7 with seven 256x64 SRAMs and
about 48,000 cells, clocked at 900 MHz.

![Routed layout of release 1.1](doc/images/batten_mrc_1_1.png)

The picture is made by `make picture
LAYOUT_RESULTS=build/flow/results/asap7/batten_mrc/eco11
README_PICTURE=doc/images/batten_mrc_1_1.png` from the routed layout of
release 1.1, the ECO layout below; `doc/images/batten_mrc.png` is that of
release 1.0.

## Release 1.2

Release 1.2 implements the block again from synthesis, with the sector
quality counts of release 1.1 in `rtl/`, to recover power and area in its
layout and to place spare cells for a metal-only ECO. Its RTL is frozen at
commit `9f2f1dc`, which folds the quality counts of release 1.1 into `rtl/`
(one module per file) and runs all twelve runs of the release 1.1 testbench
on the RTL. After the freeze an RTL change needs a reason from the power
breakdown or a failing report, recorded in runs/. `make signoff` builds
release 1.2.

## Building a release

| Release | Commit | Command on a clean checkout with an empty `build/` |
|---|---|---|
| 1.2 | this branch | `make signoff` |
| 1.1 | `8b76c30` | `git checkout 8b76c30 && make signoff` (builds release 1.0, then its ECO) |
| 1.0 | `81296e8` | `git checkout 81296e8 && make signoff` |

## Release 1.1

Release 1.1 adds the sector quality counts, which firmware reads after each
sector to choose between another re-read and the LDPC decoder:
SECTOR_ERASURES (0x0B) counts the erased samples of the output beats since
the last START taken, and SECTOR_LOW_REL (0x0C) the unerased samples whose
reliability is at or below REL_LOW, a new field in WEIGHT bits 15:12 that
resets to 5 (doc/interface.rst, doc/specification.rst). It is a functional
ECO on the released layout of release 1.0. The RTL, testbench, scripts and
layout of release 1.0 are unchanged and `make` still rebuilds them byte for
byte. The change is kept as patches in `eco/`, which the build applies to a
copy in `build/eco/src`, and `flow/eco/function.tcl` brings the patched
synthesis' cones of the changed registers into the released routed database
(runs/eco.rst). Its sign-off configuration, `signoff/batten_mrc_eco.toml`,
includes the same locked limits and holds the ports, pins, pin order,
outline, placement and clock tree to the released layout, with the swept
cells and the new clock sinks named as exceptions.

The ECO added 542 cells (477 cone copies, 47 registers and clock gates, 2
clock buffers, 16 hold buffers), removed 121, moved none of the released
cells and routed 916 nets again (1,155 by sign-off's count, with the
neighbours that the router moved). The delivered constraints now stand
alone, one file for each mode and corner with every port budget as a
number, and reproduce sign-off's port slacks within 0.01 ps. The chip team
replaces every view, while pins and outline stay as in release 1.0
(doc/integration.rst, Release 1.1).

Release 1.1 is commit `8b76c30`. `make signoff` on a clean checkout of it,
with an empty `build/`, rebuilt release 1.0 and gave SIGNOFF PASS on its
configuration (29 checks, the record compared), then applied the ECO and gave
SIGNOFF PASS on the ECO configuration: 30 checks, with the [frozen] table,
the ECO's goals, the record and the rebuilt pin order, power table and
[frozen] exceptions compared (runs/release_1_1.rst). The release 1.1 column
below is that run's, and equals the sign-off run with the record on the same
ECO layout (runs/eco.rst); the release 1.0 column is the clean-checkout build
of commit `81296e8` (runs/release.rst). Power and IR drop rest on the SRAM's
typical-only model and are estimates.

| Target | Specification | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, 30 ps uncertainty | +26.0 ps | +51.1 ps | sign-off, func SS |
| Fabric clock | 2.0 ns, 50 ps uncertainty | met | met | sign-off, func SS |
| Hold at SS, TT and FF | 8 ps uncertainty | +3.6 ps (FF) | +5.6 ps (FF) | sign-off, both modes |
| Scan shift mode | 100 MHz | setup +931 ps, hold +3.6 ps | setup +938 ps, hold +5.6 ps | sign-off, shift |
| Port budgets | 500, 450, 1,100 and 1,000 ps | met, port registers within 44.4 ps of the mean | met, within 9.4 ps | sign-off clocks |
| Sector of 36 windows, START to last beat | at most 37,888 cycles | 37,655 | 37,657 | testbench, workload |
| First to last output beat | at most 36,900 cycles | 36,856 | 36,856 | testbench, workload |
| Tentative decision to branch metric | at most 20 cycles | 15 | 15 | testbench, workload |
| Cells | about 50,000 | 48,399 synthesized (buffers and ties aside), 55,417 placed | 47,819 and 54,996 | sign-off size and placement |
| ECO | no released cell moved, at most 800 cells added | 0 moved, 542 added | | sign-off frozen and goals |
| SLVT share | at most 25% of cells | 4.8% | 4.8% | `make vt_share`, final netlist |
| Gated flip-flops | at least 90% of the block's own | 99.6% of 7,889 | 99.6% of 7,844 | `make gated_share`, final netlist |
| Idle standard-cell power | at most 15% of full load | 6.5% | 6.5% | `make power_ratios` |
| Two-read standard-cell power | at most 65% of full load | 87.4%, open | 87.3%, open | `make power_ratios` |
| Static IR drop | at most 3% per rail | 0.93% VDD, 0.80% VSS | 0.94%, 0.80% | sign-off ir |
| Outline and starting utilization | 52%, 1.6:1, die at most 26,900 um² | die 26,886 um², unchanged | die 26,886 um², 51.1% of the fixed core | sign-off frozen and goals |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, power M8 and M9 | the same | sign-off routing |
| DRC and LVS | clean | 0 markers beyond the stock classes, LVS clean | the same | sign-off drc, lvs |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | the same | sign-off |

Block power of the three workloads in release 1.1, from the routed netlist
with its parasitics and each run's activity, at TT (SS in parentheses); the
SRAMs are counted by their typical-only model, so every total is an
estimate:

- Full load, four reads: 20.02 mW (18.34 mW).
- Two-read recovery: 16.62 mW (15.28 mW).
- Idle: 2.11 mW (2.80 mW).

The integration notes (doc/integration.rst, Power) give every part and the
leakage at both corners, and the power at the specification's 2.0 mW for
each active SRAM.

Release 1.1 is not signed off: two-read recovery takes 87.4% of full-load
standard-cell power against the specification's 65%. Every check of the
sign-off command and every other check of the project passes on the ECO
layout, so `make signoff` fails on that ratio alone.

## Release 1.0

Release 1.0 is commit `81296e8`, the closing commit of the power attempts.
`make signoff` on a clean checkout of it, with an empty `build/`, took 44
minutes. It rebuilt the layout, the hand-off views and the power table, and
the sign-off command gave SIGNOFF PASS with 29 checks, the record and the
rebuilt pin order and power table compared. The project's own checks passed
but for the two-read power ratio. Its figures are in the table above and in
runs/release.rst, and its block power was 19.97, 16.57 and 2.10 mW at TT for
full load, two-read recovery and idle. Release 1.0 is not signed off, for the
same two-read power ratio.

## Status

Closed, in both releases: function and testbench, equivalence, crossings,
timing in both modes at every corner, electrical rules, clocks, placement,
routing, grid, IR drop, DRC, LVS, coverage, mutants, the throughput and
outline goals, the Vt mix, the gated share, the idle power ratio, the scan
shift and four-state reset checks. In release 1.1 also the [frozen] table and
the ECO's goals, and the equivalence of the ECO layout's netlist with the
patched RTL. The hand-off views of release 1.1 (GDS, LEF, SS and FF Liberty,
netlist, the SPEF and the stand-alone SDC of each mode at each corner, the
pass-through pin order and the power of the three workloads) are built and
checked by the sign-off build and gathered in `build/handoff11`.

Open, listed in signoff/pending:

- Two-read recovery takes 87.4% of full-load standard-cell power against 65%
  on the routed netlist of release 1.1 (87.3% in release 1.0), over 36-window
  runs of both loaded workloads. The two
  reads that are switched off save 0.55 mW each, while the detector, filter,
  output and combiner tail work on every sample; the detector alone takes
  4.3 to 4.5 mW. The target needs all shared logic under 0.94 mW. Three
  attempts at the shared logic were made (runs/power.rst): survivors merged
  at a fixed depth gave 86.4% on its synthesized netlist and was not kept,
  since targets with a spectral null need the full depth; 8-bit branch and
  12-bit path metrics gave 86.75% and a regrouped division 87.05%, and both
  are kept.

The block is not signed off, in either release, because two-read recovery
misses its target. The RTL of release 1.0 was frozen at commit `7046102`; the two kept power changes came after
it, each with its reason in runs/power.rst. The outline is fixed since the
freeze: die 203.555 x 132.082 um (26,886 um²), core 190.566 x 119.07 um
(22,691 um²), starting utilization 51.9% at the freeze and 51.1% with the
netlist of release 1.0. The final Vt mix is 95.2% LVT and 4.8% SLVT cells in
both releases, and 99.6% of the block's own flip-flops are behind clock gates.

Known weaknesses:

- Two mutants of the default draw survive because no port can see them. The
  erased flag of a weight lane stuck at 0 changes only the base weight of an
  erased sample, which is written with its defect flags in the same cycle and
  never enters the combiner, since an erased read is left out of the weight
  and product sums. The missing clear of the survivors' stored bits 4 to 14
  leaves old bits that are shifted out at least five places before any
  tentative decision or decision reads them, at every depth. A further search
  (a sector after another depth, ABORT or a core reset in mid-sector then a
  new sector, a sector right after a drain, all reads erased on a lane) found
  no run that sees either one (runs/mutants.rst).
- The testbench does not see the twelfth bit of the path metrics: with 11
  bits every case gives the same decisions, so only the model's spread test
  guards that width.
- The scan stitch keeps chains off a synchronizer's first stage only where
  that stage's input comes straight from a port or the other domain; the scan
  shift check confirms that no chain ends on one, but the stitch does not
  guarantee it.
- The four-state reset check is X-optimistic on the RTL; its run on the
  netlist is the one that counts.
- The pass-through bus is not held to M6 and the SRAMs' own registers are not
  held to their channels, as the plan proposed; both routed clean without it.
- The constraints delivered with release 1.0 source a Tcl file of the sign-off
  command (`/opt/signoff/sdc.tcl`). Those of release 1.1 stand alone, but
  they hold numbers for one layout and must be rebuilt with it, and in the
  shift mode they need the kit's sequential Liberty without the clock gate's
  `when` condition, as sign-off reads it.
- The quality unit's registered stage has a clear branch that no port can
  see: no beat can be transferred around a START, and during a core reset the
  other branch loads 0 anyway. With that branch changed every run still
  passes, so a mutant drawn there would survive. The exact cycle of a read
  against a count update is not visible at the ports either; the quality run
  checks its bounds and order.
- The ECO's comparison of supports is structural. It brought in the cones of
  eleven registers of the serializer and the output whose RTL is unchanged,
  and a cone with the same support but another function would be missed;
  the equivalence checks are the guard (runs/eco.rst).
- Extra mutant draws on the patched design, with seeds 2 and 3 in partial
  sign-off runs, left survivors outside the change: in the sequencer
  (`body_write`, `combine_done`), the input's `err_last` clear, the
  detector's `depth_32`, `tent_pending` and path-metric clear, the
  pass-through widening and a synchronizer. They are weaknesses of the
  release 1.0 bench that the default draw does not show, and they have no
  better test yet. Each draw's one mutant in `mrc_quality` was caught.
- In the clean-checkout build of release 1.1, the equivalence step reran the
  timing groups of the release 1.0 sign-off and redid the ECO, because its
  prerequisites named another parasitics folder; the redone layout equals the
  first byte for byte (runs/release_1_1.rst). `tools/eco.mk` passes the same
  folder to that step since, a change made after the release commit and not
  yet run from a clean checkout.
- The ECO times the start nets on the sign-off parasitics of release 1.0 and
  repairs before its own routing, so its own timing cannot see loads that it
  adds to old nets. The 25 ps of setup lost from `u_registers.read_en[0]` to
  `u_pass.mean` was first seen by sign-off (runs/eco.rst).

## Use

The test command, also run by continuous integration:

    make ci

It runs the model's self-tests, checks the generated cases against the model,
runs the sign-off command's lock, design and bench checks of both releases
(release 1.1 on the patched copy), the flow through
global placement with its constraint, macro, supply and equivalence checks,
the floorplan and scan check, and the early sign-off on the placed design.

    make signoff

rebuilds release 1.0 from a clean checkout (synthesis, layout to GDS, its
hand-off views and power table, the whole sign-off command on
`signoff/batten_mrc.toml` and the project's own checks), then release 1.1
(`make signoff-eco`): it applies `eco/*.patch` to a copy of the RTL and
testbench, synthesizes it, runs the ECO on the released layout, writes and
checks the views and the power table of the ECO layout, runs the whole
sign-off command on `signoff/batten_mrc_eco.toml`, writes and checks the
stand-alone constraints, and runs the project's checks (power ratios, gated
share, Vt mix, four-state reset simulation), the equivalence of the ECO
layout with the patched RTL and the scan shift simulation on it. It fails
while any of them fails. `make views` and `make power_table` build the
hand-off alone from a routed layout, and `make views-sdc-check` the
stand-alone constraints from a layout and its sign-off run.

## Tools

The project needs the `signoff` command (version 1.6d), the team's synthesis,
layout, simulation and equivalence tools (tools/README.rst lists them with
their versions and the step each runs), OpenROAD and OpenSTA, the installed
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout, Python 3
and `patch`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of release 1.0, one module per file |
| `eco/` | release 1.1 as patches of `rtl/` and `tb/`, and its design file |
| `tb/` | top-level testbench and simulation models of the kit clock gate and SRAM |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the project's small test benches |
| `constraints/` | functional, shift and view constraints |
| `flow/` | floorplan, grid, clock tree, routing and view scripts and settings; the ECO in `flow/eco/` |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table and records of the runs |
