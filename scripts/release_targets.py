#!/usr/bin/env python3
"""Release targets that the sign-off command does not measure."""
import argparse
import json
import re
import sys

from core_period import PeriodError, activity_line, check_period, design_period_ns

# Targets of each block at its 1.0 GHz speed grade: the four-read block's of release 1.4 and the
# five-read derivative's of release 1.6. The derivative's full-load figure is release 1.5's
# 13.73 mW at 1.111 ns scaled to 1.000 ns, plus 5%; its placed cells are release 1.5's ceiling of
# 66,689 less its 540 spare and tie cells, which are counted apart.
TARGETS = {
    "batten_mrc": {"period_ns": 1.0, "cell_power_mw": 14.2, "placed_cells": 58100},
    "batten_mrc_r5": {"period_ns": 1.0, "cell_power_mw": 16.0, "placed_cells": 66149},
}
IDLE_SHARE_PCT = 15.0
TWOREAD_SHARE_PCT = 65.0
HOLD_BUFFERS = 1000
# cells that the layout places without a function: taps, fill and decaps
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"release_targets: FAIL, {message}")
    sys.exit(1)


def power_report(path, workload, period_ns):
    """Cell power of one run at TT, from a report whose window ran at the design's core period."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = []
    corner = None
    period = None
    for line in lines:
        if line.startswith("activity: "):
            try:
                kind, value = activity_line(line)
            except PeriodError as error:
                fail(f"{path}: {error}")
            if kind == "period":
                period = value
        elif re.match(rf"^POWER {workload} cell_mw ", line):
            match = re.match(rf"^POWER {workload} cell_mw (\d+(?:\.\d+)?)$", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            found.append(float(match.group(1)))
        elif line.startswith(f"POWER {workload} corner "):
            corner = line.split()[-1]
    if len(found) != 1:
        fail(f"{path} has {len(found)} cell_mw lines for {workload}, not one")
    if corner != "TT":
        fail(f"{path} is not a report of the typical corner")
    try:
        check_period(period, period_ns, path)
    except PeriodError as error:
        fail(str(error))
    return found[0]


def netlist_cells(path, macros):
    """Standard cells of the netlist by name, with their library cells; SRAMs and physical cells aside."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    # names repeat across the modules of a hierarchical netlist, so only a flat one can be counted
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    if modules != 1:
        fail(f"{path} holds {modules} modules, not the one of a flat final netlist")
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master == "module" or master in macros or PHYSICAL.match(master):
            continue
        cells[name.replace("\\", "")] = master
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="power report of the full-load run at TT")
    parser.add_argument("--idle", required=True, help="power report of the idle run at TT")
    parser.add_argument("--tworead", required=True, help="power report of the two-read run at TT")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--design-json", default="design.json", help="design description with the core period")
    parser.add_argument("--block", default="batten_mrc", help="block whose targets apply: " + ", ".join(TARGETS))
    args = parser.parse_args()
    if args.block not in TARGETS:
        fail(f"no targets for the block {args.block}")
    target_period_ns = TARGETS[args.block]["period_ns"]
    cell_power_mw = TARGETS[args.block]["cell_power_mw"]
    placed_cells = TARGETS[args.block]["placed_cells"]

    try:
        period_ns = design_period_ns(args.design_json)
        macros = set(json.load(open(args.design_json)).get("macros", []))
    except (PeriodError, OSError, ValueError) as error:
        fail(str(error))
    if abs(period_ns - target_period_ns) > 1e-9:
        fail(f"{args.design_json} clocks the core at {period_ns:g} ns, the targets are set at {target_period_ns:g} ns")
    if not macros:
        fail(f"{args.design_json} names no SRAM macro")

    full_load = power_report(args.workload, "workload", period_ns)
    idle = power_report(args.idle, "idle", period_ns)
    two_read = power_report(args.tworead, "tworead", period_ns)
    if full_load <= 0.0:
        fail(f"full-load power is {full_load} mW")
    idle_share = 100.0 * idle / full_load
    two_read_share = 100.0 * two_read / full_load

    cells = netlist_cells(args.netlist, macros)
    # hold repair names its cells hold<N>, also inside the name of the unit that holds the net
    holds = sum(1 for name in cells if re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1]))
    spares = sum(1 for name in cells if name.startswith("spare_"))
    ties = sum(1 for name, master in cells.items() if TIE.match(master) and not name.startswith("spare_"))
    placed = len(cells) - spares - ties

    rows = [
        ("full-load cell power at TT", f"{full_load:.2f} mW", f"at most {cell_power_mw} mW",
         full_load <= cell_power_mw),
        ("idle share", f"{idle_share:.1f}%", f"at most {IDLE_SHARE_PCT:.0f}%", idle_share <= IDLE_SHARE_PCT),
        ("two-read share", f"{two_read_share:.1f}%", f"{TWOREAD_SHARE_PCT:.0f}% (power_ratios)", None),
        ("hold buffers", f"{holds} of {len(cells)} cells", f"at most {HOLD_BUFFERS:,}", holds <= HOLD_BUFFERS),
        ("placed cells", f"{placed:,} ({spares} spare, {ties} other tie aside)", f"at most {placed_cells:,}",
         placed <= placed_cells),
    ]
    print(f"release_targets: {args.block}, core clock {period_ns:g} ns, windows measured at it")
    for name, value, limit, passed in rows:
        verdict = "not judged" if passed is None else "pass" if passed else "MISSED"
        print(f"release_targets: {name:28} {value:>34}  {limit:24} {verdict}")
    missed = [name for name, _, _, passed in rows if passed is False]
    if missed:
        fail(f"missed: {', '.join(missed)}")
    print("release_targets: PASS")


if __name__ == "__main__":
    main()
