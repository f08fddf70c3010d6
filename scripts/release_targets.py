#!/usr/bin/env python3
"""Release targets that the sign-off command does not measure."""
import argparse
import re
import sys

# release 1.2: 10% below the 12.88 mW of release 1.1, under its 87.4% two-read share, and
# at most 1,000 of its 3,372 hold buffers
CELL_POWER_MW = 11.6
TWOREAD_SHARE_PCT = 87.4
HOLD_BUFFERS = 1000


def fail(message):
    print(f"release_targets: FAIL, {message}")
    sys.exit(1)


def cell_power(path, workload):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.findall(rf"^POWER {workload} cell_mw (\d+(?:\.\d+)?)$", text, re.M)
    if len(found) != 1:
        fail(f"{path} has {len(found)} cell_mw lines for {workload}, not one")
    return float(found[0])


def hold_buffers(path):
    """Cells that hold repair inserted, which it names hold followed by a number."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", text, re.M)
    cells = [name for master, name in instances if master not in ("module", "input", "output", "wire")]
    if not cells:
        fail(f"{path} holds no cells")
    return sum(1 for name in cells if re.fullmatch(r"hold\d+", name)), len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True)
    parser.add_argument("--tworead", required=True)
    parser.add_argument("--netlist", required=True)
    # a later release on the same layout: full-load power near that of the release it changes
    parser.add_argument("--base-mw", type=float)
    parser.add_argument("--within-mw", type=float)
    args = parser.parse_args()
    if (args.base_mw is None) != (args.within_mw is None):
        fail("--base-mw and --within-mw go together")

    full_load = cell_power(args.workload, "workload")
    two_read = cell_power(args.tworead, "tworead")
    if full_load <= 0.0:
        fail(f"full-load power is {full_load} mW")
    share = 100.0 * two_read / full_load
    holds, cells = hold_buffers(args.netlist)

    rows = [
        ("full-load cell power at TT", f"{full_load:.2f} mW", f"at most {CELL_POWER_MW} mW",
         full_load <= CELL_POWER_MW),
        ("two-read share", f"{share:.1f}%", f"under {TWOREAD_SHARE_PCT}%", share < TWOREAD_SHARE_PCT),
        ("hold buffers", f"{holds} of {cells} cells", f"at most {HOLD_BUFFERS}", holds <= HOLD_BUFFERS),
    ]
    if args.base_mw is not None:
        change = full_load - args.base_mw
        rows.append(("full-load change", f"{change:+.2f} mW", f"within {args.within_mw} mW",
                     abs(change) <= args.within_mw))
    for name, value, limit, passed in rows:
        print(f"release_targets: {name:28} {value:>22}  {limit:18} {'pass' if passed else 'MISSED'}")
    missed = [name for name, _, _, passed in rows if not passed]
    if missed:
        fail(f"missed: {', '.join(missed)}")
    print("release_targets: PASS")


if __name__ == "__main__":
    main()
