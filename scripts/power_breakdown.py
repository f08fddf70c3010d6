#!/usr/bin/env python3
"""Standard-cell power by item for two or more runs, as reStructuredText tables."""
import argparse
import re
import sys

from core_period import PeriodError, activity_line, check_period, design_period_ns

TOLERANCE = 0.005
ITEMS = (("clock_buffers", "Clock buffers and wires"),
         ("clock_gates", "Clock gates"),
         ("flop_clock_pins", "Flop clock pins"),
         ("flop_data", "Flop data"),
         ("logic_detector", "Logic, detector (``u_viterbi``)"),
         ("logic_combiner", "Logic, combiner (``u_combiner``)"),
         ("logic_per_read", "Logic, per-read units (``u_pass``)"),
         ("logic_other", "Logic, other units"),
         ("hold_buffers", "Hold buffers"),
         ("repair_buffers", "Other repair buffers"),
         ("spare_cells", "Spare cells, switching"),
         ("leakage", "Leakage"))
STAGES = {"3_3_place_gp": "global placement",
          "3_5_place_dp": "repair after placement",
          "4_cts": "repair after the clock tree",
          "5_1_grt": "repair after global routing",
          "5_2_route": "detailed routing",
          "final": "after routing"}
REASONS = {"ports": "port buffers",
           "placement": "not recorded: the placer's repair buffers for design rules and for setup alike",
           "setup": "setup",
           "hold": "hold",
           "slew": "slew",
           "capacitance": "capacitance",
           "fanout": "fanout",
           "wire_length": "wire length",
           "near_limit": "a limit met with too little margin for routing",
           "unrecorded": "not recorded"}
KIND_WORDS = {"slew": "slew", "capacitance": "capacitance", "fanout": "fanout", "wire_length": "wire length",
              "near_limit": "near a limit"}
TOP_NETS = 5
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    print(f"power_breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def print_table(header, rows, title=None):
    print(f".. list-table::{' ' + title if title else ''}")
    print("   :header-rows: 1")
    print()
    for cells in [header] + rows:
        lines = [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
        print("\n".join(line.rstrip() for line in lines))
    print()


def reason_title(reason):
    if reason in REASONS:
        return REASONS[reason]
    kinds = reason.split("+")
    if len(kinds) > 1 and all(kind in KIND_WORDS for kind in kinds):
        return f"design rules ({' or '.join(KIND_WORDS[kind] for kind in kinds)}), not told apart by net"
    fail(f"unknown repair reason {reason}")


def read_breakdown(path, period_ns):
    run = None
    items, totals, cells, units, repairs, net_counts, nets = {}, {}, {}, {}, {}, {}, {}
    window = None
    period = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    def same_run(name):
        nonlocal run
        if run is None:
            run = name
        elif name != run:
            fail(f"{path} mixes the runs {run} and {name}")

    for line in lines:
        match = re.match(rf"^(BREAKDOWN|TOTAL|CELLS|DETAIL|CLOCK) (\w+) (\S+) ({NUMBER})$", line)
        unit = re.match(rf"^UNIT (\w+) (\S+) (\d+) ({NUMBER})$", line)
        repair = re.match(rf"^REPAIR (\w+) (\S+) ([\w+]+) (\d+) ({NUMBER})$", line)
        net_count = re.match(r"^NETS (\w+) (\S+) ([\w+]+) (\d+)$", line)
        net = re.match(rf"^NET (\w+) (\S+) ([\w+]+) (\S+) (\d+) (\d+) ({NUMBER})$", line)
        if match:
            kind, name, key, value = match.groups()
            same_run(name)
            if kind == "BREAKDOWN":
                if key in items:
                    fail(f"{path} gives {key} twice")
                items[key] = float(value)
            elif kind == "TOTAL":
                totals[key] = float(value)
            elif kind == "CELLS":
                cells[key] = int(value)
        elif unit:
            same_run(unit.group(1))
            units[unit.group(2)] = (int(unit.group(3)), float(unit.group(4)))
        elif repair:
            same_run(repair.group(1))
            repairs[repair.group(2), repair.group(3)] = (int(repair.group(4)), float(repair.group(5)))
        elif net_count:
            same_run(net_count.group(1))
            net_counts[net_count.group(2), net_count.group(3)] = int(net_count.group(4))
        elif net:
            same_run(net.group(1))
            nets.setdefault((net.group(2), net.group(3)), []).append(
                (net.group(4), int(net.group(5)), int(net.group(6)), float(net.group(7))))
        elif line.startswith("activity: "):
            try:
                kind, value = activity_line(line)
            except PeriodError as error:
                fail(f"{path}: {error}")
            if kind == "window":
                window = value
            else:
                period = value
        else:
            fail(f"unparsed line in {path}: {line}")
    if run is None:
        fail(f"{path} holds no breakdown")
    try:
        check_period(period, period_ns, path)
    except PeriodError as error:
        fail(str(error))
    missing = [key for key, _ in ITEMS if key not in items]
    missing += [key for key in ("cell_mw", "pass_through_mw") if key not in totals]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    if window is None:
        fail(f"{path} does not say which window it measured")
    strange = [key for key in items if key not in dict(ITEMS)]
    if strange:
        fail(f"{path} has unknown items {', '.join(strange)}")
    total = sum(items.values())
    if totals["cell_mw"] <= 0.0 or abs(total - totals["cell_mw"]) > TOLERANCE * totals["cell_mw"]:
        fail(f"the items of {path} add up to {total:.4f} mW, not to the cell total of {totals['cell_mw']:.4f} mW")
    # the repairs by stage and reason must give the two repair items
    for item, hold in (("hold_buffers", True), ("repair_buffers", False)):
        share = sum(mw for (_, reason), (_, mw) in repairs.items() if (reason == "hold") == hold)
        if abs(share - items[item]) > max(0.0005, TOLERANCE * items[item]):
            fail(f"the repairs of {path} give {share:.4f} mW of {item}, the item {items[item]:.4f} mW")
    missing_nets = [key for key in repairs if key not in net_counts or key not in nets]
    if missing_nets:
        fail(f"{path} names no net for the repairs {missing_nets[0]}")
    for key in ("logic_detector", "logic_combiner", "logic_per_read", "logic_other"):
        if key not in cells and items[key] > 0.0:
            fail(f"{path} counts no cells for {key}")
    return run, items, totals, cells, window, units, repairs, net_counts, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("breakdowns", nargs="+", help="breakdown files of power_breakdown.tcl, one a run")
    parser.add_argument("--design-json", default="design.json", help="design description with the core period")
    args = parser.parse_args()
    if len(args.breakdowns) < 2:
        fail("give two or more breakdown files")
    try:
        period_ns = design_period_ns(args.design_json)
    except PeriodError as error:
        fail(str(error))
    runs = [read_breakdown(path, period_ns) for path in args.breakdowns]
    names = [run[0] for run in runs]
    if len(set(names)) != len(names):
        fail(f"runs named twice: {' '.join(names)}")
    same_cells = all(run[3] == runs[0][3] for run in runs)

    print(".. generated by scripts/power_breakdown.py (make power_breakdown); do not edit")
    print()

    # items
    header = ["Item"] + (["Cells"] if same_cells else [])
    for name, _, _, _, (start, end), *_ in runs:
        header += [f"{name}, {start:,} to {end:,} ns (mW)", f"Share of {name}"]
    rows = []
    for key, title in ITEMS:
        row = [title] + ([f"{runs[0][3][key]:,}" if key in runs[0][3] else ""] if same_cells else [])
        for _, items, totals, *_ in runs:
            row += [f"{items[key]:.2f}", f"{100.0 * items[key] / totals['cell_mw']:.1f}%"]
        rows.append(row)
    footer = (("Sum of the items", lambda items, totals: sum(items.values())),
              ("Cells and clock trees, measured", lambda items, totals: totals["cell_mw"]),
              ("Pass-through, not in the total", lambda items, totals: totals["pass_through_mw"]))
    for title, value_of in footer:
        row = [title] + ([""] if same_cells else [])
        for _, items, totals, *_ in runs:
            value = value_of(items, totals)
            row += [f"{value:.2f}", f"{100.0 * value / totals['cell_mw']:.1f}%"]
        rows.append(row)
    print_table(header, rows, f"Cells and clock trees by item at TT, core clock {period_ns:.3f} ns")

    # logic by unit
    units = sorted({unit for run in runs for unit in run[5]}, key=lambda unit: (-runs[0][5].get(unit, (0, 0.0))[1], unit))
    header = ["Unit", "Cells"] + [f"{run[0]} (mW)" for run in runs]
    rows = [[f"``{unit}``" if unit != "top" else "top level", f"{runs[0][5].get(unit, (0, 0.0))[0]:,}"]
            + [f"{run[5].get(unit, (0, 0.0))[1]:.3f}" for run in runs] for unit in units]
    print_table(header, rows, "Logic by unit")

    # repairs by the step that made them
    keys = sorted({key for run in runs for key in run[6]},
                  key=lambda key: (list(STAGES).index(key[0]) if key[0] in STAGES else 99, key[1]))
    header = ["Step", "Reason", "Cells", "Nets"] + [f"{run[0]} (mW)" for run in runs]
    rows = []
    for stage, reason in keys:
        count = runs[0][6].get((stage, reason), (0, 0.0))[0]
        rows.append([STAGES.get(stage, stage), reason_title(reason), f"{count:,}",
                     f"{runs[0][7].get((stage, reason), 0):,}"]
                    + [f"{run[6].get((stage, reason), (0, 0.0))[1]:.3f}" for run in runs])
    rows.append(["Hold and other repair buffers", "", f"{sum(runs[0][6].get(key, (0, 0.0))[0] for key in keys):,}", ""]
                + [f"{run[1]['hold_buffers'] + run[1]['repair_buffers']:.3f}" for run in runs])
    print_table(header, rows, "Hold and repair buffers by the step that made them")

    # the nets that took the most
    name, *_, nets = runs[0]
    rows = []
    for stage, reason in keys:
        for net, count, loads, mw in nets.get((stage, reason), [])[:TOP_NETS]:
            rows.append([STAGES.get(stage, stage), reason_title(reason), f"``{net}``", f"{count:,}", f"{loads:,}",
                         f"{mw:.3f}"])
    print_table(["Step", "Reason", "Net", "Cells", "Loads", f"{name} (mW)"], rows,
                f"Nets with the most repair power, up to {TOP_NETS} a step")


if __name__ == "__main__":
    main()
