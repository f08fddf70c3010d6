#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: every cell with its group and place, and the totals."""
import argparse
import collections
import re
import sys

NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z]+)([0-9]+)$")
TIE_KIND = "tie"

Cell = collections.namedtuple("Cell", "name master status x y orient")


def kind_of(name):
    found = NAME.match(name)
    return found.group(2) if found else None


def fail(text):
    sys.exit(f"spare_cells: FAIL, {text}")


def read_lef(paths):
    # size and signal pin directions of every macro
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        fail("no macro in the LEF files")
    return masters


def statements(lines, section):
    # the statements of one DEF section, each joined up to its semicolon
    inside = False
    current = []
    for line in lines:
        text = line.strip()
        if not inside:
            inside = text.startswith(section + " ")
            continue
        if text.startswith("END " + section):
            return
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = None
    for line in lines[:100]:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
    if not units:
        fail(f"{path} gives no DEF units")

    cells = {}
    for statement in statements(lines, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or not words[1].startswith("spare_"):
            continue
        placed = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        cells[words[1]] = Cell(words[1], words[2], status, x, y, orient)

    pins = collections.defaultdict(dict)
    nets = {}
    for statement in statements(lines, "NETS"):
        head = statement.split(" + ")[0].rstrip(" ;")
        found = re.match(r"^- (\S+)\s*(.*)$", head)
        if not found:
            fail(f"{path} holds a net that cannot be read: {statement[:80]}")
        name = found.group(1)
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
        if not any(inst.startswith("spare_") for inst, pin in members):
            continue
        nets[name] = members
        for inst, pin in members:
            if inst.startswith("spare_"):
                pins[inst][pin] = name
    return cells, nets, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEF files")
    parser.add_argument("--placed", help="DEF from global placement, where the spares were made")
    parser.add_argument("--list", help="file to write the list to, one spare a line")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    cells, nets, pins = read_def(options.def_file)
    if not cells:
        fail(f"{options.def_file} holds no spare cell")

    problems = []
    rows = []
    for name in sorted(cells):
        cell = cells[name]
        found = NAME.match(name)
        if not found:
            problems.append(f"{name} does not follow spare_GROUP_KINDn")
            continue
        group, kind = found.group(1), found.group(2)
        master = masters.get(cell.master)
        if master is None:
            problems.append(f"{name} is a {cell.master}, which no LEF defines")
            continue
        if cell.status != "FIXED":
            problems.append(f"{name} is {cell.status}, not FIXED")
        signal_pins = {pin: info for pin, info in master["pins"].items() if info["use"] not in ("POWER", "GROUND")}
        inputs = [pin for pin, info in signal_pins.items() if info["direction"] == "INPUT"]
        outputs = [pin for pin, info in signal_pins.items() if info["direction"] == "OUTPUT"]
        connected = pins.get(name, {})
        if kind == TIE_KIND:
            state = "tie"
        elif any(pin in connected for pin in outputs):
            state = "used"
        else:
            state = "free"
            for pin in inputs:
                net = connected.get(pin)
                ties = [inst for inst, other in nets.get(net, []) if kind_of(inst) == TIE_KIND]
                if net is None:
                    problems.append(f"{name}/{pin} is open")
                elif not ties:
                    problems.append(f"{name}/{pin} is on {net}, which no spare tie cell drives, though its outputs are open")
        rows.append((name, group, kind, cell.master, cell.x, cell.y, cell.orient, state))

    if options.placed:
        placed, _, _ = read_def(options.placed)
        if not placed:
            problems.append(f"{options.placed} holds no spare cell")
        for name, before in sorted(placed.items()):
            after = cells.get(name)
            if after is None:
                problems.append(f"{name} of {options.placed} is gone")
            elif (after.master, after.x, after.y, after.orient) != (before.master, before.x, before.y, before.orient):
                problems.append(f"{name} was a {before.master} at {before.x} {before.y} {before.orient}, now a"
                                f" {after.master} at {after.x} {after.y} {after.orient}")
        for name in sorted(set(cells) - set(placed)):
            problems.append(f"{name} is not in {options.placed}")

    if options.list:
        with open(options.list, "w") as listing:
            listing.write("name\tgroup\tkind\tmaster\tx_um\ty_um\torient\tstate\n")
            for name, group, kind, master, x, y, orient, state in rows:
                listing.write(f"{name}\t{group}\t{kind}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{state}\n")

    by_master = collections.Counter(row[3] for row in rows)
    print(f"{'master':24} {'cells':>6} {'area um2':>9}")
    total_area = 0.0
    for master, count in sorted(by_master.items()):
        width, height = masters[master]["size"]
        area = count * width * height
        total_area += area
        print(f"{master:24} {count:6d} {area:9.3f}")
    print(f"{'all':24} {sum(by_master.values()):6d} {total_area:9.3f}")

    print(f"{'group':10} {'cells':>6} {'ties':>5} {'flops':>6} {'x um':>8} {'y um':>8}")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row[1]].append(row)
    for group, members in sorted(groups.items()):
        spares = [row for row in members if row[2] != TIE_KIND]
        flops = [row for row in members if row[3].startswith("SDF")]
        x = sum(row[4] for row in members) / len(members)
        y = sum(row[5] for row in members) / len(members)
        print(f"{group:10} {len(spares):6d} {len(members) - len(spares):5d} {len(flops):6d} {x:8.2f} {y:8.2f}")
    states = collections.Counter(row[7] for row in rows)
    print(f"spare_cells: {states['free']} free, {states['used']} used, {states['tie']} tie cells in {len(groups)} groups")

    for problem in problems:
        print(f"spare_cells: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print("spare_cells: PASS")


if __name__ == "__main__":
    main()
