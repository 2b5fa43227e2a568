#!/usr/bin/env python3
"""Writes a run-time copy of an SRAM Liberty view with its internal and leakage power taken out."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
args = parser.parse_args()

text = args.source.read_text()
lines = text.splitlines(keepends=True)
kept = []
removed_groups = 0
removed_leakage = 0
depth_skip = 0
for line in lines:
    if depth_skip:
        depth_skip += line.count("{") - line.count("}")
        continue
    if re.match(r"\s*internal_power\s*\(\s*\)\s*\{", line):
        removed_groups += 1
        depth_skip = line.count("{") - line.count("}")
        continue
    if re.match(r"\s*cell_leakage_power\s*:", line):
        removed_leakage += 1
        continue
    kept.append(line)

if depth_skip != 0:
    print(f"strip_macro_power: unbalanced braces in {args.source}")
    sys.exit(1)
result = "".join(kept)
if removed_groups == 0 or removed_leakage != 1 or "internal_power" in result or "leakage_power (" in result:
    print(f"strip_macro_power: {args.source} has {removed_groups} internal power groups and "
          f"{removed_leakage} leakage lines; expected at least one and exactly one")
    sys.exit(1)
args.target.parent.mkdir(parents=True, exist_ok=True)
args.target.write_text(result)
print(f"strip_macro_power: {args.target} without {removed_groups} internal power groups and its leakage")
