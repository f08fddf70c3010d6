# Batten-MRC

Batten-MRC is the multi-read combiner and noise-predictive detector of a
hard-disk controller's read-channel error-recovery path. It combines up to four
re-reads of a failed sector, weighting each sample by its defect flags and its
agreement with the other reads, and detects the sum with a whitening filter and
a 16-state Viterbi detector. It is one flat ASAP7 block with seven 256x64 SRAMs
and about 50,000 cells, closed in timing at 1.0 GHz in release 1.4.

![Routed layout of release 1.4](doc/images/batten_mrc.png)

## Targets and results

The block is not signed off while a row is open, and `power_ratios` is open.
The figures are those of release 1.4, commit `63156bf`, from `make signoff` on
a clean checkout (run `release14`, Batten-MRC runs, Release 1.4). It gave
SIGNOFF PASS with 30 checks, and every project check passed but
`power_ratios`. At the head (`7456d5c`) the same DEF gives SIGNOFF PASS with
31 checks, the planted faults included. Power and IR drop rest on the SRAM's typical-only model and are
estimates.

| Target | Specification or release goal | Release 1.4 | Source |
|---|---|---|---|
| Core clock period | at most 1.000 ns | 1.000 ns | sign-off goal |
| Setup at SS, functional mode | at least +15 ps | +32.1 ps | sign-off goal |
| Hold at FF, both modes | at least +3 ps | +6.6 ps | sign-off goals |
| Scan shift at 100 MHz, setup at SS | met | +818.7 ps | sign-off |
| Fabric clock and port budgets | met | met, port registers within 9.6 ps of the mean | sign-off |
| Sector, stream, adaptation loop | at most 37,888, 36,900 and 20 cycles | 37,658, 36,856 and 15 | testbench |
| Cells | about 50,000 | 49,930 synthesized, 55,051 placed | sign-off |
| Placed cells, spare and tie cells aside | at most 58,100 | 54,511 | `make release_targets` |
| Starting utilization | at most 52.5% | 51.9% | floorplan check |
| Hold buffers | at most 1,000 | 462 | `make release_targets` |
| Cells and clock trees, full load, TT | at most 14.2 mW | 13.97 mW | `make release_targets` |
| Idle standard-cell power | at most 15% of full load | 6.4% | `make power_ratios` |
| Two-read standard-cell power | at most 65% of full load | 87.7%, open | `make power_ratios` |
| SLVT share | at most 25% of cells | 10.2% | `make vt_share` |
| Gated flip-flops | at least 90% | 99.6% of 7,926 | `make gated_share` |
| Static IR drop | at most 3% per rail | 0.95% VDD, 0.84% VSS | sign-off |
| Outline, pins, pass-through pin order | those of release 1.1 | unchanged | sign-off |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | sign-off |
| DRC, LVS, equivalence | clean | no DRC beyond the stock classes, passed | sign-off |
| Coverage and mutants | 90%; 26 of 30, 14 of 20 | 100% and 99.8%; 28 of 30, 20 of 20 | sign-off |
| Scan chains and four-state reset | every chain shifts, no unknown control output | 9 chains, both passed | `make scan_shift`, `make reset_xcheck` |

## Open row and known weaknesses

The detail of each line, and the figures beside release 1.3, are in Batten-MRC
releases, Release 1.4.

- `power_ratios`, open in `signoff/pending`. Two-read recovery takes 87.7% of
  full-load standard-cell power against 65%. `make signoff` fails on it alone.
- Hold at FF is 3.6 ps over the goal, on a margin that follows each placement.
- The placer's logs give no reason for buffers taking three quarters of repair power.
- The SRAMs' 2.22 mW at 1.0 GHz and the IR drop that it implies are scaled
  estimates.
- Two mutants of the default draw, and nine of the extra draws, survive.
- The four-state reset check is X-optimistic on the RTL.
- The pass-through is not held to M6, nor SRAM registers to their channels.
- The delivered constraints fit one layout, and shift mode needs an edited kit
  Liberty.
- A clear branch of the quality unit and the cycle of a count update are not
  visible at the ports.
- Power differences under 0.1 mW between layouts are within run spread.
- 480 spare cells and 60 tie cells stand unused.
- Sign-off's DRC runs on 59 of the die's 294 windows.

## Five-read derivative

`batten_mrc_r5` is the block at five reads and 900 MHz, a top of its own
around `batten_mrc` with ten SRAMs in two rows on the south edge (Batten-MRC
specification, Five-read derivative). Its first full pass, run again as R5-2 by
`make r5-signoff` on commit `ecfcf35`, gave SIGNOFF PASS with 28 checks:
56,073 cells synthesized, core 28,349 um² and die 33,002 um², setup +48.1 ps
at SS, hold +6.9 ps at FF, static drop 1.19%. Its project checks pass but
the two-read share, 80.7% against 65%, open in `signoff/pending`. Four
mutants of its draw survive. Its views come from that layout (R5-3)
and it has no release yet (Batten-MRC runs, First pass of the five-read
derivative). Its picture is `doc/images/batten_mrc_r5.png`.

## Building a release

| Release | Commit | Command on a clean checkout with an empty `build/` |
|---|---|---|
| 1.4 | `63156bf` | `git checkout 63156bf && make signoff` (or `make signoff` at the head) |
| 1.3 | `bcf6622` | `git checkout bcf6622 && make signoff` (builds release 1.2, then its ECO) |
| 1.2 | `eb36fb6` | `git checkout eb36fb6 && make signoff` |
| 1.1 | `8b76c30` | `git checkout 8b76c30 && make signoff` (builds release 1.0, then its ECO) |
| 1.0 | `81296e8` | `git checkout 81296e8 && make signoff` |

Each release commit holds its own RTL, flow, constraints and sign-off
configuration. The lock holds the limits of the four-read block and of a
five-read derivative, and the four-read test cases. The testbench is not locked. Copied into a clean checkout of release
1.3 or 1.4, the lock only adds the five-read limits. At releases 1.0 to 1.2 it
also adds case `spread` (and at 1.0 the `quality.hex` files), which their own
generator does not write, so the case check of their `make ci` fails. The
sign-off command's lock check passes at all five commits. No earlier release
was rebuilt beside the current lock (Batten-MRC releases, Rebuilding a
release).

## Use

The test command, also run by continuous integration:

    make ci

It runs the model's self-tests, checks the generated cases of both blocks
against the model, and runs the sign-off command's lock, design, bench,
coverage and mutant checks, every bench run at drifting phase, the flow
through global placement with its constraint, macro, supply and equivalence
checks, the floorplan and scan check, and the early sign-off. It then runs
the derivative's bench, also at drifting phase.

`make r5-signoff` builds the derivative with its hand-off in `build/r5`,
and any target runs on the derivative as `make r5-TARGET`.
`make signoff` builds release 1.4 to GDS and the hand-off views, runs the whole
sign-off command and the project's checks, and fails while any of them fails
(Batten-MRC releases, Build targets).

## Tools

The project needs the `signoff` command (version 1.6d), OpenROAD and OpenSTA,
the installed OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout
and Python 3. The team's synthesis, layout, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench and simulation models of the kit clock gate and SRAM |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the project's small test benches |
| `constraints/` | functional, shift and view constraints |
| `flow/` | layout and view scripts and settings, floorplan to routing |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, releases and design review |
| `runs/` | table and records of the runs |
