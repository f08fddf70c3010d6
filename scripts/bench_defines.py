#!/usr/bin/env python3
"""Defines of the bench in a design description, as -DNAME=VALUE options."""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: bench_defines.py DESIGN_JSON")
try:
    with open(sys.argv[1]) as description:
        defines = json.load(description)["bench"].get("defines") or {}
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"bench_defines: cannot read the bench of {sys.argv[1]}: {error}")
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
print(" ".join(f"-D{define}" for define in defines))
