# Batten-MRC

Batten-MRC is the multi-read combiner and noise-predictive detector of a
hard-disk controller's read-channel error-recovery path. It combines up to four
re-reads of a failed sector, weighting each sample by its defect flags and its
agreement with the other reads, and detects the sum with a whitening filter and
a 16-state Viterbi detector. It is one flat ASAP7 block, `batten_mrc`, with
seven 256x64 SRAMs and about 50,000 cells at 1.0 GHz, and a five-read
derivative, `batten_mrc_r5`, with ten SRAMs, also at 1.0 GHz from release 1.6.

![Routed layout of the four-read block](doc/images/batten_mrc.png)

The derivative's layout is `doc/images/batten_mrc_r5.png`.

## Targets and results

Neither block is signed off while a row is open, and the two-read power row
is open in both. Release 1.8 raises the shortest `core_rst_n` to five
`core_clk` cycles, so that the register port's come-up guard sees every
allowed core reset on four edges, and changes no RTL logic, constraint or
layout. The figures are those of release 1.8, commit `1caf69e`, from `make
signoff` on a clean checkout (run `release18`, Batten-MRC runs, Release
1.8), which gave `SIGNOFF PASS batten_mrc: 31 passed` and `SIGNOFF PASS
batten_mrc_r5: 30 passed`; every project check passed but the two power
ratios. The crossing test's figures are from continuous integration on the
same commit. Its netlists and routed DEFs are those of release 1.7, commit
`26276b5` (run `release17`), which gave the same figures; release 1.7 laid
both blocks out from unchanged synthesized netlists (the four-read block's
is release 1.4's, the derivative's release 1.6's). SRAM power and IR drop
rest on a typical-only model.

| Target | Goal | Four-read, 1.000 ns | Five-read, 1.000 ns | Source |
|---|---|---|---|---|
| Setup at SS, functional | at least +15 ps | +37.8 ps | +42.3 ps | sign-off goal |
| Hold at FF, both modes | at least +3 ps | +7.4 ps | +3.3 ps | sign-off goals |
| Scan shift, setup at SS | met | +831.3 ps | +772.6 ps | sign-off |
| Come-up guard paths: `up`, `confirm`, `request` | at most 400 ps each | 85 to 100 ps | 89 to 94 ps | sign-off |
| Write pending across two close core resets | executed once at the constraints' bounds, second reset of five core cycles | 43,200 of 43,200 trials, half with the reset's edges resolved short | 43,200 of 43,200 trials | `make crossing-test`, `make r5-crossing-test` |
| Sector, stream, adaptation loop | at most 37,888, 36,900, 20 cycles | 37,658, 36,856, 15 | 37,802, 36,856, 15 | testbench |
| Die | fixed; five-read at most 33,020 um² | 26,886 um² | 33,002 um² | sign-off |
| Cells, synthesized and placed | about 50,000 at four reads | 49,930; 54,519 | 56,826; 62,847 | sign-off |
| Placed cells with spare and tie cells | at most 58,640; 66,689 | 54,519 | 62,847 | sign-off goal |
| Starting utilization | at most 52.5% | 51.9% | 52.4% | floorplan check |
| Hold buffers | at most 1,000 | 442 | 230 | release targets |
| Cells and clock trees, full load, TT | at most 14.2 mW; 16.0 mW | 13.95 mW | 15.47 mW | release targets |
| Idle standard-cell power | at most 15% of full load | 6.3% | 6.9% | release targets |
| Two-read standard-cell power | at most 65% of full load | 87.7%, open | 81.0%, open | `make power_ratios` |
| SLVT share of the cells | at most 25% | 10.9% | 14.9% | `make vt_share` |
| Gated flip-flops | at least 90% | 99.6% of 7,926 | 99.7% of 9,252 | `make gated_share` |
| Static IR drop, VDD and VSS | at most 3% per rail | 0.91%, 0.88% | 0.59%, 0.52% | sign-off |
| Outline, pin table, pass-through pin order | committed | equal | equal to release 1.5's | sign-off |
| Routing, DRC, LVS, equivalence | signals to M7, clean | passed | passed | sign-off |
| Line and branch coverage | at least 90% | 100%, 99.8% | 100%, 99.8% | sign-off |
| Mutants, all and control | at least 85%, 70% | 28/30, 20/20 | 29/30, 17/20 | sign-off |
| Scan chains, four-state reset | every chain shifts, no unknown output | passed | passed | `make scan_shift`, `make reset_xcheck` |

## Open rows and known weaknesses

Each is detailed in Batten-MRC releases, Release 1.7, Release 1.6 and
Release 1.5.

- `power_ratios` and `batten_mrc_r5.power_ratios`, open in `signoff/pending`:
  the detector and combiner work on every sample whatever the number of
  reads. `make signoff` fails on them alone.
- The register port's come-up after a core reset needs `fabric_clk` at
  500 MHz while an access is pending.
- The come-up guard's bounds name the register port's registers by their
  synthesized names, and synthesis leaves them out. The crossing test wires
  the front end and core itself, with one delay for each bus at 0, half or
  the whole bound, and models neither setup windows nor metastability.
- The derivative's hold at FF passes by 0.3 ps, on pass-through inputs. Its
  global routing ends with 101 overflow edges, which detailed routing clears,
  and in release 1.6's layout its fourth and fifth sample buffers had 10,500
  of its 15,845 um of SRAM read wiring (not measured again since).
- The derivative starts 4.7 um² under the utilization bound.
- SRAM power at 1.0 GHz (about 2.22 mW) and the drop scaled with it are
  estimates; sign-off counts 2.0 mW.
- Mutants 24 and 27 of the four-read draw and 16, 90, 95 and 112 of the
  derivative's survive (Batten-MRC runs, Surviving mutants).
- The four-state reset check is X-optimistic on the RTL.
- The pass-through is not held to M6, nor SRAM registers to their channels.
- The delivered constraints fit one layout, and shift mode needs an edited kit
  Liberty. The derivative's take its period from `CORE_PERIOD_PS`.
- A clear branch of the quality unit and the cycle of a count update are not
  visible at the ports.
- 480 spare cells and 60 tie cells stand unused in each block.
- Sign-off's DRC runs on a sample of windows.
- The testbench, locked for release 1.6, leaves 3 to 8 of the 40 ABORTs of
  its sweep unresolved at the drifting periods, where the marker beats do not
  tell whether the ABORT met a registered beat; a later bench should settle
  each one.

## Building a release

| Release | Commit | Command on a clean checkout with an empty `build/` |
|---|---|---|
| 1.8 | `1caf69e` | `git checkout 1caf69e && make signoff` (both blocks) |
| 1.7 | `26276b5` | `git checkout 26276b5 && make signoff` (both blocks) |
| 1.6 | `06d79c4` | `git checkout 06d79c4 && make signoff` (both blocks) |
| 1.5 | `1f1e498` | `git checkout 1f1e498 && make signoff` (both blocks) |
| 1.4 | `63156bf` | `git checkout 63156bf && make signoff` |
| 1.3 | `bcf6622` | `git checkout bcf6622 && make signoff` (builds release 1.2, then its ECO) |
| 1.2 | `eb36fb6` | `git checkout eb36fb6 && make signoff` |
| 1.1 | `8b76c30` | `git checkout 8b76c30 && make signoff` (builds release 1.0, then its ECO) |
| 1.0 | `81296e8` | `git checkout 81296e8 && make signoff` |

Each release commit holds its own RTL, flow, constraints and sign-off
configuration; the lock holds the limits of both blocks, the testbench and
the test cases (Batten-MRC releases, Rebuilding a release).

## Use

The test command, also run by continuous integration:

    make ci

For both blocks side by side, it runs the model's self-tests and the case
check, the register port's crossing test, the sign-off command's lock,
design, bench, coverage and mutant checks, every bench run at drifting
phase, the flow through global placement with its
constraint, macro, supply and equivalence checks, the floorplan and scan
check, the early sign-off and the comparison of the four-read synthesized
netlist with release 1.4's. It took 4 minutes 48 seconds on 15 cores at
release 1.8.

`make signoff` (80 minutes at release 1.8) builds both blocks to GDS and their hand-off views (in
`build/handoff` and `build/r5/handoff`), runs the whole sign-off command on
each configuration and the project's checks, and fails while any of them
fails. `make signoff-block` and `make r5-signoff` build one block, and any
target runs on the derivative as `make r5-TARGET` (Batten-MRC releases, Build
targets).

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
| `tests/` | generated cases, the project's small test benches and proofs |
| `constraints/` | functional, shift and view constraints |
| `flow/` | layout and view scripts and settings; `flow/r5/` for the derivative |
| `designs/` | the derivative's design description |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, releases and design review |
| `runs/` | table and records of the runs |
