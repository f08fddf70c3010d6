#!/usr/bin/env python3
"""Core clock period of the design description, and the period that an activity window was measured at."""
import json
import re
import sys

CLOCK = "core_clk"
WINDOW = re.compile(r"^activity: \S+ holds (\d+) to (\d+) ns, \d+ cell pins$")
PERIOD = re.compile(rf"^activity: {CLOCK} period (\d+\.\d+) to (\d+\.\d+) ns over (\d+) cycles, dump unit (\d+\.\d+) ns$")


class PeriodError(Exception):
    pass


def design_period_ns(path, port=CLOCK):
    try:
        with open(path) as description:
            clocks = json.load(description)["clocks"]
    except (OSError, ValueError, KeyError) as error:
        raise PeriodError(f"cannot read the clocks of {path}: {error}")
    periods = [clock.get("period_ns") for clock in clocks if isinstance(clock, dict) and clock.get("port") == port]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise PeriodError(f"{path} gives no single period_ns for {port}")
    return float(periods[0])


def activity_line(line):
    """('window', (start, end)) or ('period', (shortest, longest, cycles, unit)) of a cut log line."""
    window = WINDOW.match(line)
    if window:
        return "window", (int(window.group(1)), int(window.group(2)))
    period = PERIOD.match(line)
    if period:
        return "period", (float(period.group(1)), float(period.group(2)), int(period.group(3)), float(period.group(4)))
    raise PeriodError(f"unparsed line: {line}")


def check_period(period, design_ns, path):
    """A window measured at another period than the design's, or not measured at all, is refused."""
    if period is None:
        raise PeriodError(f"{path} gives no {CLOCK} period of its window")
    shortest, longest, cycles, unit = period
    if cycles < 1:
        raise PeriodError(f"{path} measured {CLOCK} over no cycle")
    # the dump's time unit rounds every edge, so a cycle may be off by one unit
    for value in (shortest, longest):
        if abs(value - design_ns) > unit * 1.001:
            raise PeriodError(f"{path} was measured with a {CLOCK} period of {shortest:g} to {longest:g} ns, "
                              f"the design's is {design_ns:g} ns")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: core_period.py DESIGN.json")
    try:
        print(f"{design_period_ns(sys.argv[1]):g}")
    except PeriodError as error:
        sys.exit(f"core_period: {error}")
