#!/usr/bin/env python3
"""Port path slack of the stand-alone constraints against a sign-off run."""
import argparse
import fnmatch
import json
import os
import re
import sys

CORE_SCAN_IN = [f"scan_in[{index}]" for index in range(8)]
CORE_SCAN_OUT = [f"scan_out[{index}]" for index in range(8)]
GROUPS = [
    ("sample input", "in", ["s_axis_tdata[*]", "s_axis_tuser[*]", "s_axis_tlast", "s_axis_tvalid"]),
    ("sample ready", "out", ["s_axis_tready"]),
    ("decision output", "out", ["m_axis_tdata[*]", "m_axis_tlast", "m_axis_tvalid"]),
    ("decision ready", "in", ["m_axis_tready"]),
    ("register port", "in", ["cfg_req", "cfg_we", "cfg_addr[*]", "cfg_wdata[*]"]),
    ("register port", "out", ["cfg_ack", "cfg_rdata[*]"]),
    ("pass-through", "in", ["pt_in[*]"]),
    ("pass-through", "out", ["pt_out[*]"]),
    ("core scan", "in", CORE_SCAN_IN),
    ("core scan", "out", CORE_SCAN_OUT),
    ("fabric scan", "in", ["scan_in[8]"]),
    ("fabric scan", "out", ["scan_out[8]"]),
    ("resets", "in", ["core_rst_n", "fabric_rst_n"]),
    ("scan enable", "in", ["scan_en"]),
]
SIDES = {"max": "setup", "min": "hold"}


def group_of(port, direction):
    for name, way, patterns in GROUPS:
        if way == direction and any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns):
            return name
    return re.sub(r"\[\d+\]$", "", port)


def port_figures(rows, source, faults):
    """{(side, direction, port): worst slack in ns} from (side, slack, endpoint, startpoint) rows."""
    figures = {}
    for side, slack, finish, start in rows:
        if side not in SIDES:
            faults.append(f"{source}: unknown side {side}")
            continue
        for port, direction in ((start, "in"), (finish, "out")):
            if "/" in port:
                continue
            key = (side, direction, port)
            figures[key] = min(slack, figures.get(key, slack))
    return figures


def read_signoff(path, faults):
    rows = []
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return None
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            faults.append(f"unparsed line in {path}: {line}")
            continue
        side, _, _, slack, finish, start = fields[1:]
        if "/" not in finish or "/" not in start:
            rows.append((side, float(slack), finish, start))
    if not ended:
        faults.append(f"{path} has no end line")
    if not rows:
        faults.append(f"{path} has no port path")
    return port_figures(rows, path, faults)


def read_own(path, faults):
    rows = []
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return None, None
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 5:
            rows.append((fields[1], float(fields[2]), fields[3], fields[4]))
        elif fields[0] == "arrival" and len(fields) == 4:
            arrivals[fields[1]] = {"min": float(fields[2]), "max": float(fields[3])}
        else:
            faults.append(f"unparsed line in {path}: {line}")
    if not rows:
        faults.append(f"{path} has no port path")
    return port_figures(rows, path, faults), arrivals


DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+(?:e-?\d+)?) (.*)\[get_ports \{([^}]*)\}\]$")


def read_delays(path, faults):
    """{(command, port, clock, flags, side): (ns, reference pin)} from write_sdc's output."""
    delays = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return None
    for line in lines:
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            faults.append(f"unparsed line in {path}: {line}")
            continue
        command, value, options, port = match.groups()
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", options)
        reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", options)
        words = set(re.sub(r"\[[^]]*\]", "", options).split())
        flags = " ".join(sorted(words & {"-clock_fall", "-rise", "-fall"}))
        sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
        for side in sides:
            delays[(command, port, clock.group(1) if clock else "", flags, side)] = \
                (float(value), reference.group(1) if reference else None)
    if not delays:
        faults.append(f"{path} sets no port delay")
    return delays


def compare_delays(where, reference, own, arrivals, tolerance, faults):
    """Each of sign-off's port delays, counted from its reference pin, against the stand-alone one."""
    worst = 0.0
    for key in sorted(set(reference) | set(own)):
        command, port, clock, flags, side = key
        label = f"{command} -{side} {flags} {port} ({clock})".replace("  ", " ")
        if key not in own:
            faults.append(f"{where}: no stand-alone {label}")
            continue
        if key not in reference:
            faults.append(f"{where}: sign-off has no {label}")
            continue
        value, pin = reference[key]
        if pin is not None:
            if pin not in arrivals:
                faults.append(f"{where}: no clock arrival at sign-off's reference {pin}")
                continue
            arrival = arrivals[pin][side]
            value += arrival if command == "set_input_delay" else -arrival
        gap = abs(own[key][0] - value)
        worst = max(worst, gap)
        if gap > tolerance:
            faults.append(f"{where}: {label} {own[key][0]:.6f} ns, sign-off's counts to {value:.6f} ns")
    return worst, len(reference)


def report_items(path, faults):
    try:
        report = json.load(open(path))
        return {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"cannot read the slack items of {path}: {error}")
        return {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--own", required=True, help="folder of the stand-alone sessions' MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="sign-off's corner names")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()
    tolerance = arguments.tolerance_ps / 1000.0
    faults = []
    table = []
    worst = 0.0
    delay_worst = 0.0
    delay_count = 0

    items = report_items(os.path.join(arguments.signoff, "report.json"), faults)
    for mode in arguments.modes:
        timed = sorted({name.split("/")[2] for name in items if re.match(rf"^setup/{mode}/[^/]+$", name)})
        if not timed:
            faults.append(f"sign-off report has no setup figure of mode {mode}")
        for corner in timed:
            if corner not in arguments.corners:
                faults.append(f"sign-off timed {mode} at {corner}, which has no stand-alone constraints")

    for mode in arguments.modes:
        for corner in arguments.corners:
            where = f"{mode}/{corner}"
            timing = os.path.join(arguments.signoff, "timing", mode, corner)
            reference = read_signoff(os.path.join(timing, "sta.tsv"), faults)
            own, arrivals = read_own(os.path.join(arguments.own, f"{mode}_{corner.lower()}.tsv"), faults)
            reference_delays = read_delays(os.path.join(timing, "effective.sdc"), faults)
            own_delays = read_delays(os.path.join(arguments.own, f"{mode}_{corner.lower()}.sdc"), faults)
            if None in (reference, own, reference_delays, own_delays):
                continue

            # every port delay of sign-off, counted from its reference register
            gap, count = compare_delays(where, reference_delays, own_delays, arrivals, tolerance, faults)
            delay_worst = max(delay_worst, gap)
            delay_count += count

            # every port figure of sign-off, and no other
            groups = {}
            for key in sorted(set(reference) | set(own)):
                side, direction, port = key
                if key not in own:
                    faults.append(f"{where}: no stand-alone {SIDES[side]} figure of {port} ({direction})")
                    continue
                if key not in reference:
                    faults.append(f"{where}: sign-off has no {SIDES[side]} figure of {port} ({direction})")
                    continue
                gap = abs(own[key] - reference[key])
                worst = max(worst, gap)
                if gap > tolerance:
                    faults.append(f"{where}: {SIDES[side]} of {port} ({direction}) {own[key]:.6f} ns,"
                                  f" sign-off {reference[key]:.6f} ns")
                group = groups.setdefault((group_of(port, direction), direction), {})
                own_worst, reference_worst = group.get(side, (own[key], reference[key]))
                group[side] = (min(own_worst, own[key]), min(reference_worst, reference[key]))

            # the report's own output figures
            for side, label in (("max", "output_setup"), ("min", "output_hold")):
                name = f"{label}/{mode}/{corner}"
                match = re.match(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", items.get(name, ""))
                if not match:
                    faults.append(f"sign-off report has no figure {name}")
                    continue
                outputs = [value for (way, direction, _), value in own.items() if way == side and direction == "out"]
                if not outputs:
                    faults.append(f"{where}: no stand-alone output figure for {name}")
                elif abs(min(outputs) - float(match.group(1))) > tolerance:
                    faults.append(f"{where}: worst output {SIDES[side]} {min(outputs):.6f} ns, report {name} {match.group(1)} ns")

            for (name, direction), sides in sorted(groups.items()):
                cells = []
                for side in ("max", "min"):
                    own_value, reference_value = sides.get(side, (None, None))
                    cells += ["-" if own_value is None else f"{reference_value * 1000:.3f}",
                              "-" if own_value is None else f"{own_value * 1000:.3f}"]
                table.append([mode, corner, f"{name} {direction}"] + cells)

    heads = ["Mode", "Corner", "Ports", "Setup (ps), sign-off", "stand-alone", "Hold (ps), sign-off", "stand-alone"]
    widths = [max(len(str(row[column])) for row in table + [heads]) for column in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in table]
    lines.append(rule)
    with open(arguments.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"port_slack: port delays, {delay_count} compared, largest difference {delay_worst * 1000:.4f} ps")
    print(f"port_slack: port slacks, largest difference {worst * 1000:.4f} ps, tolerance {arguments.tolerance_ps} ps")
    for fault in faults[:30]:
        print(f"port_slack: {fault}")
    if faults:
        print(f"port_slack: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("port_slack: PASS")


if __name__ == "__main__":
    main()
