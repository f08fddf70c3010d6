#!/usr/bin/env python3
"""Cells of a routed netlist that the layout added, each with the stage and step that made it."""
import argparse
import os
import re
import sys

# the layout's stage DEFs in flow order; the floorplan one still holds the synthesized cells
STAGES = ("2_1_floorplan", "3_3_place_gp", "3_5_place_dp", "4_cts", "5_1_grt", "5_2_route")
# physical cells, which no item counts
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = ("slew", "capacitance", "fanout", "wire_length", "near_limit")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    sys.exit(f"repair_cells: FAIL, {message}")


def plain(name):
    return name.replace("\\", "")


def leaf(name):
    return name.rsplit("/", 1)[-1]


def netlist_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {plain(name): master for master, name in INSTANCE.findall(text) if master != "module"}
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def def_cells(path):
    cells = {}
    inside = False
    try:
        with open(path) as lines:
            for line in lines:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return cells
                elif inside and line.lstrip().startswith("- "):
                    words = line.split()
                    cells[plain(words[1])] = words[2]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fail(f"{path} has no complete COMPONENTS section")


def stage_key(stem):
    """(major, minor) of a stage or log name; a stage without a minor number ends its major stage."""
    match = re.match(r"^(\d+)_(\d+)_", stem)
    if match:
        return int(match.group(1)), int(match.group(2))
    match = re.match(r"^(\d+)_", stem)
    if not match:
        fail(f"unparsed stage name {stem}")
    return int(match.group(1)), 99


def read_steps(path):
    """Figures of the repair steps by log, from the layout's logs."""
    steps = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^STEP (\d+_\S+) (\w+) (-?\d+(?:\.\d+)?)$", line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        steps.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    if not steps:
        fail(f"{path} names no log")
    return steps


def stage_figures(steps, low, high):
    """The figures of every log after stage low up to stage high, added up."""
    figures = {}
    logs = [log for log in steps if low < stage_key(log) <= high]
    for log in logs:
        for name, value in steps[log].items():
            figures[name] = figures.get(name, 0.0) + value
    return logs, figures


def reason_of(figures):
    """The reason that a stage's logs give for the buffers of its repairs."""
    design_rules = figures.get("design_rule_buffers", 0.0) > 0
    setup = figures.get("setup_buffers", 0.0) > 0
    placement = figures.get("placement_area_um2", 0.0) != 0
    if placement and not design_rules and not setup:
        return "placement"
    if design_rules and not setup and not placement:
        kinds = [kind for kind in KINDS if figures.get(kind, 0.0) > 0]
        return "+".join(kinds) if kinds else "unrecorded"
    if setup and not design_rules and not placement:
        return "setup"
    return "unrecorded"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of the layout's stage DEFs")
    parser.add_argument("--steps", help="figures of the repair steps, from the layout's logs")
    parser.add_argument("--synthesized", action="store_true", help="the netlist comes from synthesis alone")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = netlist_cells(args.netlist)
    rows = []
    if args.synthesized:
        print(f"repair_cells: {args.netlist} is taken as synthesized, {len(cells)} cells and no repairs")
    else:
        if not args.stages or not args.steps:
            fail("a netlist of the layout needs --stages and --steps")
        steps = read_steps(args.steps)
        first_stage = {}
        for stage in STAGES:
            stage_cells = def_cells(os.path.join(args.stages, f"{stage}.def"))
            for name, master in stage_cells.items():
                if name not in first_stage and not FILL.match(master):
                    first_stage[name] = stage
        last_key = stage_key(STAGES[-1])

        counts = {}
        for name, master in sorted(cells.items()):
            stage = first_stage.get(name, "final")
            if stage == STAGES[0]:
                continue
            if stage == "final":
                low, high = last_key, (99, 99)
            else:
                index = STAGES.index(stage)
                low, high = stage_key(STAGES[index - 1]), stage_key(stage)
            logs, figures = stage_figures(steps, low, high)
            if not logs and stage != "final":
                fail(f"no log of the steps that made stage {stage}")
            name_leaf = leaf(name)
            if name.startswith("spare_"):
                step, reason = "spares", "spare"
            elif name_leaf.startswith("clkbuf"):
                step, reason = "clock_tree", "clock"
            elif re.fullmatch(r"hold\d+", name_leaf):
                step, reason = "hold", "hold"
            elif re.fullmatch(r"(input|output)\d+", name_leaf) or re.fullmatch(r"scan_(in|out)_buffer\d+", name_leaf):
                step, reason = "ports", "ports"
            elif re.fullmatch(r"(remap|clone)\d+", name_leaf):
                # rebuilt and copied logic carries its unit's function
                step, reason = "setup_logic", "setup"
            else:
                step, reason = "repair", reason_of(figures)
            rows.append((name, master, stage, step, reason))
            counts[stage, step, reason] = counts.get((stage, step, reason), 0) + 1

        # the logs' counts bound what the stage DEFs show: a cell may be taken out again, never added unseen
        for stage in STAGES[1:]:
            index = STAGES.index(stage)
            _, figures = stage_figures(steps, stage_key(STAGES[index - 1]), stage_key(stage))
            for step, figure in (("hold", "hold_buffers"), ("ports", "port_buffers")):
                found = sum(count for (where, kind, _), count in counts.items() if where == stage and kind == step)
                logged = figures.get(figure, 0.0)
                if step == "ports":
                    found -= sum(1 for row in rows if row[2] == stage and row[3] == "ports"
                                 and leaf(row[0]).startswith("scan_"))
                if found > logged:
                    fail(f"stage {stage} holds {found} new {step} cells, its logs insert {logged:g}")
        for (stage, step, reason), count in sorted(counts.items()):
            print(f"repair_cells: {stage:14} {step:12} {reason:12} {count:6d}")

    with open(args.output, "w") as out:
        for row in rows:
            out.write(" ".join(row) + "\n")
    print(f"repair_cells: {len(rows)} cells added by the layout, listed in {args.output}")


if __name__ == "__main__":
    main()
