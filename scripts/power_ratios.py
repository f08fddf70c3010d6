#!/usr/bin/env python3
"""Idle and two-read standard-cell power as shares of full load."""
import argparse
import re
import sys

from core_period import PeriodError, activity_line, check_period, design_period_ns

LIMITS = {"idle": 15.0, "tworead": 65.0}
NAMES = ("workload", "idle", "tworead")
FIELDS = ("total_mw", "macro_mw", "pass_through_mw", "cell_mw")


def fail(message):
    print(f"power_ratios: FAIL, {message}")
    sys.exit(1)


def read_report(path, workload, period_ns):
    values = {}
    window = None
    period = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("POWER "):
            match = re.match(rf"^POWER {workload} (\w+) (-?\d+(?:\.\d+)?)$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif not re.match(rf"^POWER {workload} (annotated_pins|active_srams) \d+ of \d+$", line) \
                    and line != f"POWER {workload} corner TT":
                fail(f"unparsed line in {path}: {line}")
        elif line.startswith("activity: "):
            try:
                kind, value = activity_line(line)
            except PeriodError as error:
                fail(f"{path}: {error}")
            if kind == "window":
                window = value
            else:
                period = value
    try:
        check_period(period, period_ns, path)
    except PeriodError as error:
        fail(str(error))
    missing = [field for field in FIELDS if field not in values]
    if missing:
        fail(f"{path} has no {', '.join(missing)} for {workload}")
    if window is None:
        fail(f"{path} does not say which window it measured")
    return values, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs=3, help="power reports of workload, idle and tworead")
    parser.add_argument("--design-json", default="design.json", help="design description with the core period")
    args = parser.parse_args()
    try:
        period_ns = design_period_ns(args.design_json)
    except PeriodError as error:
        fail(str(error))
    reports = {name: read_report(path, name, period_ns) for name, path in zip(NAMES, args.reports)}

    print("standard-cell power at the typical corner, SRAMs and pass-through left out")
    print(f"{'run':10} {'window ns':>17} {'cells mW':>9} {'SRAMs mW':>9} {'pass mW':>8} {'all mW':>8}")
    for name in NAMES:
        values, (start, end) = reports[name]
        print(f"{name:10} {start:>8}-{end:<8} {values['cell_mw']:9.3f} {values['macro_mw']:9.3f}"
              f" {values['pass_through_mw']:8.3f} {values['total_mw']:8.3f}")

    full_load = reports["workload"][0]["cell_mw"]
    if full_load <= 0.0:
        fail(f"full-load power is {full_load} mW")
    missed = []
    for name, limit in LIMITS.items():
        share = 100.0 * reports[name][0]["cell_mw"] / full_load
        print(f"FIGURE {name}_power_pct {share:.1f}")
        if share > limit:
            missed.append(f"{name} at {share:.1f}% of full load, above {limit:.0f}%")
    if missed:
        fail("; ".join(missed))
    print("power_ratios: PASS, idle at most 15% and two-read at most 65% of full load")


if __name__ == "__main__":
    main()
