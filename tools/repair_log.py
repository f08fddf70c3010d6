#!/usr/bin/env python3
"""What the repair steps of each laypnr stage log say they did, one STEP line a figure."""
import glob
import os
import re
import sys

# buffer_ports, the repair inside timing-driven global placement (which counts no reason),
# repair_design with its kinds, repair_timing's setup and hold parts
# RSZ-9914 counts nets that meet a limit with less margin than routing may take, which are
# repaired too, so they are a kind of their own.
FIGURES = (
    (re.compile(r"Inserted (\d+) \S+ (?:input|output) buffers\."), "port_buffers"),
    (re.compile(r"Timing-driven: repair_design delta area: (-?[\d.]+) um\^2"), "placement_area_um2"),
    (re.compile(r"Found (\d+) slew violations\."), "slew"),
    (re.compile(r"Found (\d+) capacitance violations\."), "capacitance"),
    (re.compile(r"Found (\d+) fanout violations\."), "fanout"),
    (re.compile(r"Found (\d+) long wires\."), "wire_length"),
    (re.compile(r"RSZ-9914\] (\d+) nets meet their limits too narrowly"), "near_limit"),
    (re.compile(r"Inserted (\d+) buffers in \d+ nets\."), "design_rule_buffers"),
    (re.compile(r"RSZ-0040\] Inserted (\d+) buffers\."), "setup_buffers"),
    (re.compile(r"RSZ-0059\] Removed (\d+) buffers\."), "removed_buffers"),
    (re.compile(r"Rebuilt (\d+) cones of logic"), "rebuilt_cones"),
    (re.compile(r"RSZ-9930\] The repair is (taken back)"), "setup_taken_back"),
    (re.compile(r"Inserted (\d+) hold buffers\."), "hold_buffers"),
)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: repair_log.py LOG_FOLDER")
    logs = sorted(glob.glob(os.path.join(sys.argv[1], "[0-9]_*.log")))
    if not logs:
        sys.exit(f"repair_log: no stage log in {sys.argv[1]}")
    for path in logs:
        stem = os.path.basename(path)[:-len(".log")]
        totals = {}
        with open(path, errors="replace") as log:
            for line in log:
                for pattern, figure in FIGURES:
                    match = pattern.search(line)
                    if match:
                        value = 1.0 if figure == "setup_taken_back" else float(match.group(1))
                        totals[figure] = totals.get(figure, 0.0) + value
                        break
        for figure, value in totals.items():
            print(f"STEP {stem} {figure} {value:g}")
        print(f"STEP {stem} read 1")


if __name__ == "__main__":
    main()
