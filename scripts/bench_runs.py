#!/usr/bin/env python3
"""Runs of the testbench in a design description, and the judgement of their logs at other core periods.

    bench_runs.py names DESIGN_JSON                  a file name for each run
    bench_runs.py plusargs DESIGN_JSON NAME          the plusargs of one run
    bench_runs.py judge DESIGN_JSON DIR PERIOD...    DIR/PERIOD/NAME.log and .status of every run
"""
import json
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
STATUS = re.compile(r"^exit (\d+)$")
TIMEOUT_EXIT = 124


class RunError(Exception):
    pass


def bench_runs(path):
    """(name, plusargs) of each run, named as the sign-off command names them but with '-' for '='."""
    try:
        with open(path) as description:
            plusargs = json.load(description)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RunError(f"cannot read the bench runs of {path}: {error}")
    if not isinstance(plusargs, list) or not plusargs:
        raise RunError(f"{path} gives no bench runs")
    runs = []
    for entry in plusargs:
        words = entry.split() if isinstance(entry, str) else []
        if not words or any(not word.startswith("+") for word in words):
            raise RunError(f"{path}: cannot read the run {entry!r}")
        name = ",".join(word[1:] for word in words).replace("=", "-")
        if not re.fullmatch(r"[\w.,-]+", name):
            raise RunError(f"{path}: the run {entry!r} gives no usable file name")
        runs.append((name, " ".join(words)))
    names = [name for name, _ in runs]
    if len(set(names)) != len(names):
        raise RunError(f"{path}: two runs share a name")
    return runs


def judge_run(log_path, status_path):
    """(passed, outcome, figures) of one run."""
    try:
        with open(status_path) as status_file:
            status_lines = status_file.read().splitlines()
    except OSError:
        return False, "no exit status, so the simulation did not end", {}
    status = STATUS.match(status_lines[0]) if len(status_lines) == 1 else None
    if not status:
        return False, f"cannot parse the exit status {status_lines!r}", {}
    code = int(status.group(1))

    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError:
        return False, "no log", {}

    figures = {}
    failures = []
    for line in lines:
        if line.startswith("FIGURE"):
            figure = FIGURE.match(line)
            if not figure:
                return False, f"cannot parse: {line}", figures
            figures[figure.group(1)] = int(figure.group(2))
        elif line.startswith("BENCH FAIL"):
            failures.append(line)
        elif line.startswith("BENCH") and line != "BENCH PASS":
            return False, f"cannot parse: {line}", figures

    if code == TIMEOUT_EXIT:
        return False, "timed out", figures
    if code != 0:
        return False, f"the simulator stopped with exit {code}", figures
    if failures:
        return False, failures[0], figures
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        return False, f"last line is not BENCH PASS: {last or 'empty log'}", figures
    return True, "BENCH PASS", figures


def judge(path, folder, periods):
    runs = bench_runs(path)
    if not periods:
        raise RunError("no periods given")
    failed = 0
    for period in periods:
        for name, plusargs in runs:
            base = f"{folder}/{period}/{name}"
            passed, outcome, figures = judge_run(f"{base}.log", f"{base}.status")
            failed += not passed
            shown = " ".join(f"{key} {value}" for key, value in figures.items()
                             if key in ("sector_cycles", "stream_cycles", "adapt_loop_cycles"))
            print(f"bench_drift: {plusargs:24} {period:>6} ns  {'PASS' if passed else 'FAIL'}  {outcome}"
                  + (f"  ({shown})" if shown else ""))
    total = len(runs) * len(periods)
    if failed:
        print(f"bench_drift: FAIL, {failed} of {total} runs failed")
        return 1
    print(f"bench_drift: PASS, {total} runs at {' and '.join(periods)} ns")
    return 0


def main(arguments):
    try:
        if len(arguments) == 2 and arguments[0] == "names":
            print(" ".join(name for name, _ in bench_runs(arguments[1])))
            return 0
        if len(arguments) == 3 and arguments[0] == "plusargs":
            found = [plusargs for name, plusargs in bench_runs(arguments[1]) if name == arguments[2]]
            if not found:
                raise RunError(f"{arguments[1]} has no run named {arguments[2]}")
            print(found[0])
            return 0
        if len(arguments) >= 3 and arguments[0] == "judge":
            for period in arguments[3:]:
                if not re.fullmatch(r"\d+\.\d+", period):
                    raise RunError(f"cannot read the period {period!r}")
            return judge(arguments[1], arguments[2], arguments[3:])
    except RunError as error:
        print(f"bench_runs: {error}", file=sys.stderr)
        return 1
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
