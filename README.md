# Batten-MRC

Batten-MRC is the multi-read combiner and noise-predictive detector of a
hard-disk controller's read-channel error-recovery path. It takes up to four
re-reads of a failed sector, flags thermal asperities and dropouts in each,
weights every sample by its agreement with the other reads, and detects the
weighted, normalized sum with a whitening filter and a 16-state Viterbi
detector. Eight decisions, erasure flags and reliabilities leave per beat for
the LDPC decoder. It is one flat block on ASAP7 with seven 256x64 SRAMs and
about 48,000 cells, clocked at 900 MHz.

![Routed layout](doc/images/batten_mrc.png)

The picture is made by `make picture` from the routed layout of the sign-off
run below.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit `81296e8`,
release 1.0, which rebuilt the closing layout (run F) byte for byte and gave
SIGNOFF PASS with 29 checks and the record compared, and from the project's
own checks named in the last column, run in the same build on the routed
netlist with its parasitics unless the column says otherwise
(runs/release.rst, runs/closure.rst). Power and IR drop rest on the
SRAM's typical-only model and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, 30 ps uncertainty | +51.1 ps slack | sign-off, func SS |
| Fabric clock | 2.0 ns, 50 ps uncertainty | met | sign-off, func SS |
| Hold at SS, TT and FF | 8 ps uncertainty | +5.6 ps slack (FF) | sign-off, both modes |
| Scan shift mode | 100 MHz | setup +938 ps, hold +5.6 ps | sign-off, shift |
| Port budgets | 500, 450, 1,100 and 1,000 ps | met, port registers within 9.4 ps of the mean | sign-off clocks |
| Sector of 36 windows, START to last beat | at most 37,888 cycles | 37,657 | testbench, workload |
| First to last output beat | at most 36,900 cycles | 36,856 | testbench, workload |
| Tentative decision to branch metric | at most 20 cycles | 15 | testbench, workload |
| Cells | about 50,000 | 47,819 synthesized (buffers and ties aside), 55,003 routed | sign-off size, routed netlist |
| SLVT share | at most 25% of cells | 4.8% (LVT 95.2%) | `make vt_share`, final netlist |
| Gated flip-flops | at least 90% of the block's own | 99.6% of 7,844 | `make gated_share`, final netlist |
| Idle standard-cell power | at most 15% of full load | 6.5% | `make power_ratios` |
| Two-read standard-cell power | at most 65% of full load | 87.3%, open | `make power_ratios` |
| Static IR drop | at most 3% per rail | 0.94% VDD, 0.80% VSS | sign-off ir |
| Outline and starting utilization | 52%, 1.6:1, die at most 26,900 um² | die 26,886 um², 51.1% of the fixed core | floorplan check, sign-off goals |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, power M8 and M9 | sign-off routing |
| DRC and LVS | clean | 0 markers beyond the stock classes, LVS clean | sign-off drc, lvs |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | sign-off |

Block power of the three workloads, from the routed netlist with its
parasitics and each run's activity, at TT (SS in parentheses); the SRAMs are
counted by their typical-only model, so every total is an estimate:

- Full load, four reads: 19.97 mW (18.30 mW), of which standard cells and
  clock trees 12.83 mW, pass-through 0.86 mW, SRAMs 6.27 mW.
- Two-read recovery: 16.57 mW (15.24 mW), of which standard cells and clock
  trees 11.21 mW, pass-through 0.86 mW, SRAMs 4.50 mW.
- Idle: 2.10 mW (2.79 mW), of which standard cells and clock trees 0.83 mW,
  pass-through 0.37 mW, SRAMs 0.90 mW.

At the specification's 2.0 mW for each active SRAM the totals are 27.69,
22.07 and 1.20 mW at TT. The integration notes (doc/integration.rst, Power)
give every part and the leakage at both corners.

## Release 1.0

Release 1.0 is commit `81296e8`, the closing commit of the power attempts.
`make signoff` on a clean checkout of it, with an empty `build/`, took 44
minutes. It rebuilt the layout, the hand-off views and the power table, and
the sign-off command gave SIGNOFF PASS with 29 checks, the record and the
rebuilt pin order and power table compared. The project's own checks passed
but for the two-read power ratio, so the build fails on that ratio alone. The
targets table above is that run's. The final Vt mix is 95.2% LVT and 4.8%
SLVT cells (4.4% of the cell area), and 99.6% of the block's own flip-flops
(7,814 of 7,844) are behind clock gates.

Release 1.0 is not signed off: two-read recovery takes 87.3% of full-load
standard-cell power against the specification's 65%. Its best figure, the
three attempts and the cause are below and in signoff/pending.

## Status

Closed: function and testbench, equivalence, crossings, timing in both modes
at every corner, electrical rules, clocks, placement, routing, grid, IR drop,
DRC, LVS, coverage, mutants, the throughput and outline goals, the Vt mix,
the gated share, the idle power ratio, the scan shift and four-state reset
checks. The hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, the
SDC of both modes, the pass-through pin order and the power of the three
workloads) are built and checked by `make views` and `make power_table`.

Open, listed in signoff/pending:

- Two-read recovery takes 87.3% of full-load standard-cell power against 65%
  on the routed netlist, over 36-window runs of both loaded workloads. The two
  reads that are switched off save 0.55 mW each, while the detector, filter,
  output and combiner tail work on every sample; the detector alone takes
  4.3 to 4.5 mW. The target needs all shared logic under 0.94 mW. Three
  attempts at the shared logic were made (runs/power.rst): survivors merged
  at a fixed depth gave 86.4% on its synthesized netlist and was not kept,
  since targets with a spectral null need the full depth; 8-bit branch and
  12-bit path metrics gave 86.75% and a regrouped division 87.05%, and both
  are kept.

The block is not signed off, because two-read recovery misses its target.
The RTL was frozen at commit `7046102`; the two kept power changes came after
it, each with its reason in runs/power.rst. The outline is fixed since the
freeze: die 203.555 x 132.082 um (26,886 um²), core 190.566 x 119.07 um
(22,691 um²), starting utilization 51.9% at the freeze and 51.1% with the
present netlist. The final Vt mix is 95.2% LVT and 4.8% SLVT cells, and 99.6%
of the block's own flip-flops are behind clock gates.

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
- The delivered constraints source the sign-off command's helper
  (`/opt/signoff/sdc.tcl`), which the chip's tools must be able to read.

## Use

The test command, also run by continuous integration:

    make ci

It runs the model's self-tests, checks the generated cases against the model,
runs the sign-off command's lock, design and bench checks, the flow through
global placement with its constraint, macro, supply and equivalence checks,
the floorplan and scan check, and the early sign-off on the placed design.

    make signoff

rebuilds synthesis and layout to GDS from a clean checkout, writes and
checks the hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, the
SDC of both modes and the pass-through pin order) and the power table of the
three workloads, runs the whole sign-off command and the project's own
checks (power ratios, gated share, Vt mix, four-state reset simulation, scan
shift simulation), and fails while any of them fails. `make views` and `make
power_table` build the hand-off alone from a routed layout.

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
