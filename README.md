# Batten-MRC

Batten-MRC is the multi-read combiner and noise-predictive detector of a
hard-disk controller's read-channel error-recovery path. It takes up to four
re-reads of a failed sector, flags thermal asperities and dropouts in each,
weights every sample by its agreement with the other reads, and detects the
weighted, normalized sum with a whitening filter and a 16-state Viterbi
detector. Eight decisions, erasure flags and reliabilities leave per beat for
the LDPC decoder. It is one flat block on ASAP7 with seven 256x64 SRAMs and
about 49,000 cells, clocked at 900 MHz.

![Routed layout](doc/images/batten_mrc.png)

The picture is made by `make picture` from the routed layout of the sign-off
run below.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit `3bc4fb3`,
which rebuilt the layout byte for byte and gave SIGNOFF PASS, and from the
project's own checks named in the last column, run on that routed netlist
with its parasitics unless the column says otherwise. Power and IR drop rest
on the SRAM's typical-only model and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, 30 ps uncertainty | +64.2 ps slack | sign-off, func SS |
| Fabric clock | 2.0 ns, 50 ps uncertainty | met | sign-off, func SS |
| Hold at SS, TT and FF | 8 ps uncertainty | +3.8 ps slack (FF) | sign-off, both modes |
| Scan shift mode | 100 MHz | setup +824 ps, hold +3.8 ps | sign-off, shift |
| Port budgets | 500, 450, 1,100 and 1,000 ps | met, port registers within 10.7 ps of the mean | sign-off clocks |
| Sector of 36 windows, START to last beat | at most 37,888 cycles | 37,657 | testbench, workload |
| First to last output beat | at most 36,900 cycles | 36,856 | testbench, workload |
| Tentative decision to branch metric | at most 20 cycles | 15 | testbench, workload |
| Cells | about 50,000 | 48,875 synthesized (buffers aside), 56,784 placed | sign-off size, placement |
| SLVT share | at most 25% of cells | 8.3% (LVT 91.7%) | `make vt_share`, final netlist |
| Gated flip-flops | at least 90% of the block's own | 99.6% of 8,256 | `make gated_share`, final netlist |
| Idle standard-cell power | at most 15% of full load | 7.1% (1.8% on the synthesized netlist) | `make power_ratios` |
| Two-read standard-cell power | at most 65% of full load | 81.4%, open (80.3% on the synthesized netlist) | `make power_ratios` |
| Static IR drop | at most 3% per rail | 0.94% VDD, 0.79% VSS | sign-off ir |
| Starting utilization and outline | 52%, 1.6:1 | 51.9%, core 190.566 x 119.07 um | floorplan check |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, power M8 and M9 | sign-off routing |
| DRC and LVS | clean | 0 markers beyond the stock classes, LVS clean | sign-off drc, lvs |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | sign-off |

## Status

Closed: function and testbench, equivalence, crossings, timing in both modes
at every corner, electrical rules, clocks, placement, routing, grid, IR drop,
DRC, LVS, coverage, mutants, throughput goals, the Vt mix and the gated share.
The hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC and the
pass-through pin order) are built by `make views`.

Open, listed in signoff/pending:

- Two-read recovery takes 81.4% of full-load standard-cell power against 65%.
  The detector alone takes 51% of full-load cell power and works on every
  sample whatever the number of reads, so even without it the ratio would be
  63% (runs/power.rst). No reduction was tried, since none of the shared
  chain can fall far enough.

The sign-off command passes, but the project's power check does not, so the
block is not signed off. The RTL is frozen at commit `7046102`. The die is
203.555 x 132.082 um (26,886 um²) and the core 190.566 x 119.07 um
(22,691 um²), with a measured starting utilization of 51.9%. The final Vt mix
is 91.7% LVT and 8.3% SLVT cells, and 99.6% of the block's own flip-flops are
behind clock gates.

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
- The scan stitch keeps chains off a synchronizer's first stage only where
  that stage's input comes straight from a port or the other domain; the scan
  shift check confirms that no chain ends on one, but the stitch does not
  guarantee it.
- The four-state reset check is X-optimistic on the RTL; its run on the
  netlist is the one that counts.
- The pass-through bus is not held to M6 and the SRAMs' own registers are not
  held to their channels, as the plan proposed; both routed clean without it.
- The two-read ratio is measured on a four-window sector against the 36-window
  workload, since the specification names no sector length for it.

## Use

The test command, also run by continuous integration:

    make ci

It runs the model's self-tests, checks the generated cases against the model,
runs the sign-off command's lock, design and bench checks, the flow through
global placement with its constraint, macro, supply and equivalence checks,
the floorplan and scan check, and the early sign-off on the placed design.

    make signoff

rebuilds synthesis and layout to GDS from a clean checkout, writes the
hand-off views, runs the whole sign-off command and the project's own checks
(power ratios, gated share, Vt mix, four-state reset simulation, scan shift
simulation), and fails while any of them fails.

## Tools

The project needs the `signoff` command (version 1.6d), the team's synthesis,
layout, simulation and equivalence tools (tools/README.rst lists them with
their versions and the step each runs), OpenROAD and OpenSTA, the installed
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench and simulation models of the kit clock gate and SRAM |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the project's small test benches |
| `constraints/` | functional, shift and view constraints |
| `flow/` | floorplan, grid, clock tree, routing and view scripts and settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table and records of the runs |
